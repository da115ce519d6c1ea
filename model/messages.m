-- SIZES
const
  TAG_COUNT: 3;
  ID_COUNT: 3;
  SHARED_SLOT: false;  -- true: IDs 0 and 2 share one slot, as with fewer than 8 banks

type
  tag_t: scalarset(TAG_COUNT);
  id_t: 0..ID_COUNT - 1;
  slot_t: 0..ID_COUNT - 1;
  seq_t: 0..TAG_COUNT - 1;  -- place in the ID's queue of open pieces
  beat_t: 0..1;
  length_t: 1..2;
  count_t: 0..2;

  data_t: record      -- stands for the read data of one beat
    id: id_t;
    seq: seq_t;
    beat: beat_t;
    piece_end: boolean;
    rlast: boolean;
  end;

  tag_entry_t: record
    live: boolean;
    id: id_t;
    slot: slot_t;
    length: length_t;
    final: boolean;
    head: boolean;
    next_valid: boolean;
    next: tag_t;
    received: count_t;
    released: count_t;
    data: array[beat_t] of data_t;
  end;

  downstream_state_t: enum { IDLE, AR_SENT, OPEN };

  downstream_entry_t: record   -- controller's view of one tag
    state: downstream_state_t;
    id: id_t;
    seq: seq_t;
    length: length_t;
    final: boolean;
    sent: count_t;
  end;

var
  tags: array[tag_t] of tag_entry_t;
  tail: array[slot_t] of tag_t;
  controller: array[tag_t] of downstream_entry_t;
  credits: 0..TAG_COUNT;
  expect_beat: array[id_t] of beat_t;
  open_pieces: array[id_t] of 0..TAG_COUNT;

-- HELPERS
function slot_of(id: id_t): slot_t;
begin
  if SHARED_SLOT & id = 2 then
    return 0;
  end;
  return id;
end;

procedure clear_tag(t: tag_t);
begin
  undefine tags[t];
  tags[t].live := false;
end;

procedure clear_downstream(t: tag_t);
begin
  undefine controller[t];
  controller[t].state := IDLE;
end;

function chain_open(s: slot_t): boolean;
var tail_tag: tag_t;
begin
  if isundefined(tail[s]) then
    return false;
  end;
  tail_tag := tail[s];
  return tags[tail_tag].live & tags[tail_tag].slot = s;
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

-- Sequence numbers count from the oldest open piece of the ID, so that the
-- absolute count does not multiply the state space.
procedure advance_queue(id: id_t);
begin
  for t: tag_t do
    if controller[t].state != IDLE & controller[t].id = id then
      controller[t].seq := controller[t].seq - 1;
    end;
    if tags[t].live & tags[t].id = id then
      for b: beat_t do
        if !isundefined(tags[t].data[b].seq) then
          tags[t].data[b].seq := tags[t].data[b].seq - 1;
        end;
      end;
    end;
  end;
end;

-- START
startstate
begin
  for t: tag_t do
    clear_tag(t);
    clear_downstream(t);
  end;
  undefine tail;  -- stands for the sweep value, which names no live tag
  credits := TAG_COUNT;
  for i: id_t do
    expect_beat[i] := 0;
    open_pieces[i] := 0;
  end;
end;

-- REQUEST AND TAG ALLOCATION
-- The front end sends a piece only with a tag credit. The bank takes any free
-- tag, so every free-list order is covered.
ruleset id: id_t; length: length_t; final: boolean; t: tag_t do
  rule "request"
    credits > 0 & !tags[t].live
  ==>
  var s: slot_t;
  begin
    assert controller[t].state = IDLE "tag allocated while open downstream";
    s := slot_of(id);
    credits := credits - 1;

    cover "stale tail names a tag of another slot" !isundefined(tail[s]) & tags[tail[s]].live & tags[tail[s]].slot != s;
    if chain_open(s) then
      assert !tags[tail[s]].next_valid "tail already has a successor";
      tags[tail[s]].next_valid := true;
      tags[tail[s]].next := t;
      tags[t].head := false;
    else
      tags[t].head := true;
    end;

    tags[t].live := true;
    tags[t].id := id;
    tags[t].slot := s;
    tags[t].length := length;
    tags[t].final := final;
    tags[t].next_valid := false;
    tags[t].received := 0;
    tags[t].released := 0;
    tail[s] := t;

    controller[t].state := AR_SENT;
    controller[t].id := id;
    controller[t].seq := open_pieces[id];
    controller[t].length := length;
    controller[t].final := final;
    controller[t].sent := 0;

    open_pieces[id] := open_pieces[id] + 1;
  end;
end;

-- CONTROLLER
ruleset t: tag_t do
  rule "controller accepts AR"
    controller[t].state = AR_SENT
  ==>
  begin
    controller[t].state := OPEN;
  end;

  -- Beats of one tag come back in order (one AXI ID). Tags are picked in
  -- any order and beats of different tags interleave.
  rule "controller returns beat"
    controller[t].state = OPEN
  ==>
  var beat: data_t;
  begin
    beat.id := controller[t].id;
    beat.seq := controller[t].seq;
    beat.beat := controller[t].sent;
    beat.piece_end := controller[t].sent = controller[t].length - 1;
    beat.rlast := beat.piece_end & controller[t].final;
    controller[t].sent := controller[t].sent + 1;
    if controller[t].sent = controller[t].length then
      clear_downstream(t);
    end;

    -- bank receives it
    assert tags[t].live "beat for a free tag";
    assert tags[t].received < tags[t].length "beat beyond the burst";
    tags[t].data[tags[t].received] := beat;
    tags[t].received := tags[t].received + 1;
  end;
end;

-- RELEASE
-- A head releases its beats as they arrive or from the buffer. The upstream
-- side checks each beat against the next one it expects for that ID.
ruleset t: tag_t do
  rule "release beat"
    tags[t].live & tags[t].head & tags[t].released < tags[t].received
  ==>
  var beat: data_t;
      id: id_t;
      last: boolean;
      successor: tag_t;
  begin
    id := tags[t].id;
    beat := tags[t].data[tags[t].released];
    last := tags[t].released = tags[t].length - 1 & tags[t].final;

    -- upstream receives it
    assert open_pieces[id] > 0 "response for an ID with nothing open";
    assert beat.id = id "data of another ID";
    assert beat.seq = 0 "response out of request order";
    assert beat.beat = expect_beat[id] "beat out of order";
    assert last = beat.rlast "wrong RLAST";
    cover "beats of two tags interleave upstream" expect_beat[id] = 0 & beat.beat = 0 & !beat.piece_end
      & exists other: tag_t do other != t & tags[other].live & tags[other].head & tags[other].released = 1 end;
    undefine tags[t].data[tags[t].released];
    tags[t].released := tags[t].released + 1;
    if beat.piece_end then
      expect_beat[id] := 0;
      open_pieces[id] := open_pieces[id] - 1;
      advance_queue(id);
    else
      expect_beat[id] := 1;
    end;

    -- free the tag, pass the head on
    if tags[t].released = tags[t].length then
      assert controller[t].state = IDLE "tag freed while open downstream";
      if tags[t].next_valid then
        successor := tags[t].next;
        assert tags[successor].live & !tags[successor].head & tags[successor].slot = tags[t].slot
          "successor is not a waiting member of the chain";
        cover "successor promoted with a beat held" tags[successor].received > 0;
        tags[successor].head := true;
      end;
      clear_tag(t);
      credits := credits + 1;
    end;
  end;
end;

-- PROPERTIES
invariant "one head per slot"
  forall s: slot_t do
    forall a: tag_t do
      forall b: tag_t do
        (a != b & tags[a].live & tags[b].live & tags[a].head & tags[b].head)
          -> (tags[a].slot != s | tags[b].slot != s)
      end
    end
  end;

invariant "tag open downstream is live in the bank"
  forall t: tag_t do
    controller[t].state != IDLE -> tags[t].live
  end;

invariant "credits match free tags"
  credits = free_tags();

liveness "everything drains"
  forall i: id_t do open_pieces[i] = 0 end;
