-- SIZES AND SWITCHES
const
  TAG_COUNT: 3;
  ID_COUNT: 3;
  ROW_BYPASS: true;  -- false: the tail bypass compares slots instead of rows
  FREE_CLOSES: true; -- false: the chain-open test ignores a free at the same edge

type
  tag_t: 0..TAG_COUNT - 1;
  tag_pick_t: 0..TAG_COUNT;  -- TAG_COUNT: none
  request_pick_t: 0..2 * ID_COUNT;  -- 0: none, else id and length packed
  unknown_t: 0..(ROW_BYPASS ? 0 : TAG_COUNT - 1);
  id_t: 0..ID_COUNT - 1;
  slot_t: 0..3;              -- slots 0 and 1 share row 0
  row_t: 0..1;
  half_t: 0..1;
  seq_t: 0..TAG_COUNT - 1;   -- place in the ID's queue of open pieces
  beat_t: 0..1;
  length_t: 1..2;
  count_t: 0..2;

  row_value_t: array[half_t] of tag_t;

  data_t: record
    id: id_t;
    seq: seq_t;
    beat: beat_t;
    piece_end: boolean;
    rlast: boolean;
  end;

  tag_flops_t: record
    live: boolean;
    slot: slot_t;
    head: boolean;
    next_valid: boolean;
    next: tag_t;
    length: length_t;
    received: count_t;
    released: count_t;
  end;

  tag_row_t: record
    id: id_t;
    final: boolean;
  end;

  request_t: record
    valid: boolean;
    id: id_t;
    length: length_t;
    final: boolean;
    seq: seq_t;
  end;

  downstream_entry_t: record
    open: boolean;
    id: id_t;
    seq: seq_t;
    length: length_t;
    final: boolean;
    sent: count_t;
  end;

var
  -- bank flops
  tags: array[tag_t] of tag_flops_t;
  next_tag_valid: boolean;
  next_tag: tag_t;
  stage: request_t;           -- bank input register
  bypass_select: boolean;
  bypass_row: row_value_t;

  -- bank macros
  tail: array[row_t] of row_value_t;
  tail_read: row_value_t;     -- registered read data of the tail macro
  tag_table: array[tag_t] of tag_row_t;
  data: array[tag_t] of array[beat_t] of data_t;

  -- front end and controller
  credits: 0..TAG_COUNT;
  controller: array[tag_t] of downstream_entry_t;

  -- upstream checker
  open_pieces: array[id_t] of 0..TAG_COUNT;
  expect_beat: array[id_t] of beat_t;

-- HELPERS
function slot_of(id: id_t): slot_t;
begin
  return id;
end;

function row_of(s: slot_t): row_t;
begin
  return s / 2;
end;

function half_of(s: slot_t): half_t;
begin
  return s % 2;
end;

function free_tags(): 0..TAG_COUNT;
var n: 0..TAG_COUNT;
begin
  n := 0;
  for t: tag_t do
    if !tags[t].live then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure clear_tag(t: tag_t);
begin
  undefine tags[t];
  tags[t].live := false;
  undefine tag_table[t];
  undefine data[t];
end;

procedure clear_downstream(t: tag_t);
begin
  undefine controller[t];
  controller[t].open := false;
end;

procedure clear_stage();
begin
  undefine stage;
  stage.valid := false;
end;

-- Sequence numbers count from the oldest open piece of the ID, so that the
-- absolute count does not multiply the state space.
procedure advance_queue(id: id_t);
begin
  for t: tag_t do
    if controller[t].open & controller[t].id = id then
      controller[t].seq := controller[t].seq - 1;
    end;
    if tags[t].live & tag_table[t].id = id then
      for b: beat_t do
        if !isundefined(data[t][b].seq) then
          data[t][b].seq := data[t][b].seq - 1;
        end;
      end;
    end;
  end;
  if stage.valid & stage.id = id then
    stage.seq := stage.seq - 1;
  end;
end;

-- START
-- The sweep after reset leaves tag 0 in every tail entry.
startstate
begin
  for t: tag_t do
    clear_tag(t);
    clear_downstream(t);
  end;
  next_tag_valid := false;
  undefine next_tag;
  clear_stage();
  bypass_select := false;
  undefine bypass_row;
  for r: row_t do
    for h: half_t do
      tail[r][h] := 0;
    end;
  end;
  undefine tail_read;
  credits := TAG_COUNT;
  for i: id_t do
    open_pieces[i] := 0;
    expect_beat[i] := 0;
  end;
end;

-- CLOCK INPUTS
-- The pick takes the next beat of a head, from the return register (bypass)
-- or from the data macros (held). A tail read returns an unknown value only
-- where it meets a write of its row. The next-tag register loads from the
-- free-list flops as they stand before the edge.
function free_list_count(): 0..TAG_COUNT;
var n: 0..TAG_COUNT;
begin
  n := 0;
  for t: tag_t do
    if !tags[t].live & !(next_tag_valid & next_tag = t) then
      n := n + 1;
    end;
  end;
  return n;
end;

function request_id_of(request: request_pick_t): id_t;
begin
  return request = 0 ? 0 : (request - 1) / 2;
end;

function request_length_of(request: request_pick_t): length_t;
begin
  return request = 0 ? 1 : (request - 1) % 2 + 1;
end;

function inputs_allowed(request: request_pick_t; arrive: tag_pick_t; pick: tag_pick_t;
                        fill: tag_t; unknown: unknown_t): boolean;
var request_slot: slot_t;
    collide: boolean;
    used: boolean;
begin
  if request != 0 & credits = 0 then
    return false;
  end;

  if arrive < TAG_COUNT & !controller[arrive].open then
    return false;
  end;

  if pick < TAG_COUNT then
    if !(tags[pick].live & tags[pick].head & tags[pick].released < tags[pick].length) then
      return false;
    end;
    if tags[pick].received = tags[pick].released & arrive != pick then
      return false;
    end;
  end;

  request_slot := slot_of(request_id_of(request));
  collide := request != 0 & stage.valid & row_of(request_slot) = row_of(slot_of(stage.id));
  used := collide & !ROW_BYPASS & request_slot != slot_of(stage.id);
  if !used & unknown != 0 then
    return false;
  end;

  if (stage.valid | !next_tag_valid) & free_list_count() > 0 then
    if tags[fill].live | (next_tag_valid & next_tag = fill) then
      return false;
    end;
  elsif fill != 0 then
    return false;
  end;

  return true;
end;

-- CLOCK
-- One rule firing is one clock edge. The parameters are this cycle's inputs
-- and choices: a request at the bank pins, a beat in the bank return
-- register, the release pick (none also stands for no response credit),
-- the free tag the next-tag register loads, and the value a tail read returns
-- when it meets a write of the same row.
ruleset request: request_pick_t; arrive: tag_pick_t; pick: tag_pick_t; fill: tag_t; unknown: unknown_t do
  rule "cycle"
    inputs_allowed(request, arrive, pick, fill, unknown)
  ==>
  var
    request_valid: boolean;
    request_id: id_t;
    request_length: length_t;
    request_final: boolean;
    arrive_data: data_t;
    arrive_bypass: boolean;
    beat: data_t;
    id: id_t;
    last: boolean;
    freeing: boolean;
    freed: tag_pick_t;
    successor: tag_t;
    s: slot_t;
    row_value: row_value_t;
    tail_tag: tag_t;
    chain_open: boolean;
    new_tag: tag_t;
    written_row: row_value_t;
    request_slot: slot_t;
    collide: boolean;
    refill: boolean;
    any_free: boolean;
  begin
    request_valid := request != 0;
    request_id := request_id_of(request);
    request_length := request_length_of(request);
    request_final := true;
    arrive_bypass := false;
    freeing := false;
    freed := TAG_COUNT;
    if pick < TAG_COUNT then
      arrive_bypass := tags[pick].received = tags[pick].released;
      freeing := tags[pick].released + 1 = tags[pick].length;
      if freeing then
        freed := pick;
      end;
    end;
    request_slot := slot_of(request_id);
    collide := request_valid & stage.valid & row_of(request_slot) = row_of(slot_of(stage.id));
    refill := stage.valid | !next_tag_valid;
    any_free := free_list_count() > 0;

    -- CHAIN-OPEN TEST
    -- The chain is open when the tail tag is live, holds the same slot and is
    -- not freed at this edge.
    chain_open := false;
    if stage.valid then
      s := slot_of(stage.id);
      if bypass_select then
        row_value := bypass_row;
      else
        row_value := tail_read;
      end;
      tail_tag := row_value[half_of(s)];
      chain_open := tags[tail_tag].live & tags[tail_tag].slot = s & (freed != tail_tag | !FREE_CLOSES);
      cover "chain linked through the bypass" bypass_select & chain_open;
      cover "chain closed by a free at this edge" tags[tail_tag].live & tags[tail_tag].slot = s & freed = tail_tag;
      cover "stale tail names a tag of another slot" tags[tail_tag].live & tags[tail_tag].slot != s;
    end;

    -- BEAT ARRIVAL
    if arrive < TAG_COUNT then
      arrive_data.id := controller[arrive].id;
      arrive_data.seq := controller[arrive].seq;
      arrive_data.beat := controller[arrive].sent;
      arrive_data.piece_end := controller[arrive].sent = controller[arrive].length - 1;
      arrive_data.rlast := arrive_data.piece_end & controller[arrive].final;
      controller[arrive].sent := controller[arrive].sent + 1;
      if controller[arrive].sent = controller[arrive].length then
        clear_downstream(arrive);
      end;

      assert tags[arrive].live "beat for a free tag";
      assert tags[arrive].received < tags[arrive].length "beat beyond the burst";
      assert tags[arrive].received = arrive_data.beat "beat count differs from controller";
      if !arrive_bypass then
        data[arrive][tags[arrive].received] := arrive_data;
      end;
      tags[arrive].received := tags[arrive].received + 1;
    end;

    -- RELEASE
    if pick < TAG_COUNT then
      cover "beat released on arrival" arrive_bypass;
      cover "held beat released" !arrive_bypass;
      id := tag_table[pick].id;
      if arrive_bypass then
        beat := arrive_data;
      else
        beat := data[pick][tags[pick].released];
        undefine data[pick][tags[pick].released];
      end;
      last := tags[pick].released = tags[pick].length - 1 & tag_table[pick].final;

      assert open_pieces[id] > 0 "response for an ID with nothing open";
      assert beat.id = id "data of another ID";
      assert beat.seq = 0 "response out of request order";
      assert beat.beat = expect_beat[id] "beat out of order";
      assert last = beat.rlast "wrong RLAST";

      tags[pick].released := tags[pick].released + 1;
      if beat.piece_end then
        expect_beat[id] := 0;
        open_pieces[id] := open_pieces[id] - 1;
        advance_queue(id);
      else
        expect_beat[id] := 1;
      end;

      if freeing then
        assert !controller[pick].open "tag freed while open downstream";
        if tags[pick].next_valid then
          cover "successor promoted with a beat held" tags[tags[pick].next].received > 0;
          successor := tags[pick].next;
          assert tags[successor].live & !tags[successor].head
                 & tags[successor].slot = tags[pick].slot
            "successor is not a waiting member of the chain";
          tags[successor].head := true;
        end;
        clear_tag(pick);
        credits := credits + 1;
      end;
    end;

    -- LINK AND ALLOCATION
    if stage.valid then
      assert next_tag_valid "no pre-allocated tag";
      new_tag := next_tag;
      assert !tags[new_tag].live "pre-allocated tag is live";
      assert !controller[new_tag].open "tag allocated while open downstream";

      if chain_open then
        assert tags[tail_tag].live "link behind a tag freed at this edge";
        assert !tags[tail_tag].next_valid "tail already has a successor";
        tags[tail_tag].next_valid := true;
        tags[tail_tag].next := new_tag;
      end;

      tags[new_tag].live := true;
      tags[new_tag].slot := s;
      tags[new_tag].head := !chain_open;
      tags[new_tag].next_valid := false;
      tags[new_tag].length := stage.length;
      tags[new_tag].received := 0;
      tags[new_tag].released := 0;
      tag_table[new_tag].id := stage.id;
      tag_table[new_tag].final := stage.final;

      controller[new_tag].open := true;
      controller[new_tag].id := stage.id;
      controller[new_tag].seq := stage.seq;
      controller[new_tag].length := stage.length;
      controller[new_tag].final := stage.final;
      controller[new_tag].sent := 0;

      -- masked write of one half; the bypass register keeps the whole row
      tail[row_of(s)][half_of(s)] := new_tag;
      written_row := row_value;
      written_row[half_of(s)] := new_tag;
    end;

    -- NEXT-TAG REGISTER
    cover "every tag in use" refill & !any_free;
    if refill then
      if any_free then
        next_tag_valid := true;
        next_tag := fill;
      else
        next_tag_valid := false;
        undefine next_tag;
      end;
    end;

    -- TAIL READ AND BYPASS SELECT FOR THE REQUEST AT THE PINS
    if request_valid then
      cover "sibling slots back to back" collide & request_slot != slot_of(stage.id);
      if ROW_BYPASS then
        bypass_select := collide;
      else
        bypass_select := stage.valid & request_slot = slot_of(stage.id);
      end;
      if bypass_select then
        bypass_row := written_row;
        undefine tail_read;
      elsif collide then
        tail_read[0] := unknown;
        tail_read[1] := unknown;
        undefine bypass_row;
      else
        tail_read := tail[row_of(request_slot)];
        undefine bypass_row;
      end;
    else
      bypass_select := false;
      undefine bypass_row;
      undefine tail_read;
    end;

    -- STAGE LOAD
    if request_valid then
      credits := credits - 1;
      stage.valid := true;
      stage.id := request_id;
      stage.length := request_length;
      stage.final := request_final;
      stage.seq := open_pieces[request_id];
      open_pieces[request_id] := open_pieces[request_id] + 1;
    else
      clear_stage();
    end;
  end;
end;

-- PROPERTIES
invariant "one head per slot"
  forall a: tag_t do
    forall b: tag_t do
      (a != b & tags[a].live & tags[b].live & tags[a].head & tags[b].head)
        -> tags[a].slot != tags[b].slot
    end
  end;

invariant "tag open downstream is live in the bank"
  forall t: tag_t do
    controller[t].open -> tags[t].live
  end;

invariant "credits match free tags"
  credits + (stage.valid ? 1 : 0) = free_tags();

invariant "next tag is free"
  next_tag_valid -> !tags[next_tag].live;

liveness "everything drains"
  forall i: id_t do open_pieces[i] = 0 end;
