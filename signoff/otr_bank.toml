include = "signoff/otr_bank.limits.toml"
name = "otr_bank"
design = "designs/otr_bank.json"

[vars]
build = "build/otr_bank"

[[mode]]
name = "func"
sdc = ["constraints/otr_bank.sdc"]
vars = { TIMING_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/otr_bank.sdc"]
vars = { TIMING_MODE = "shift" }

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# The register files are read from copies of the kit's Liberty without internal
# power (tools/flow.mk signoff-libs): power.macro_mw gives their power instead.
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]
lib = { slow = "$build/signoff_libs/fakeregfile_128x64.lib", typical = "$build/signoff_libs/fakeregfile_128x64.lib", fast = "$build/signoff_libs/fakeregfile_128x64.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]
lib = { slow = "$build/signoff_libs/fakeregfile_64x64.lib", typical = "$build/signoff_libs/fakeregfile_64x64.lib", fast = "$build/signoff_libs/fakeregfile_64x64.lib" }

# PORT BUDGETS
# The bank's ports are registered on both sides of the boundary, and each
# interface has its own split of the period, derived in the specification's
# budget table from the boundary paths of all eight placements. The first entry
# holds every port to the shortest window, and the named ones widen the outside's
# share where the top needs it. The scan enables keep the first entry's window.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.020, 0.37]
output_ns = [0.0, 0.30]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ar_req_valid"
modes = ["func"]
input_ns = [0.020, 0.37]

[[timing.port]]
name = "aw_req_valid"
modes = ["func"]
input_ns = [0.020, 0.37]

[[timing.port]]
name = "ar_req_id*"
modes = ["func"]
input_ns = [0.020, 0.50]

[[timing.port]]
name = "ar_req_len"
modes = ["func"]
input_ns = [0.020, 0.50]

[[timing.port]]
name = "ar_req_final"
modes = ["func"]
input_ns = [0.020, 0.50]

[[timing.port]]
name = "aw_req_id*"
modes = ["func"]
input_ns = [0.020, 0.50]

[[timing.port]]
name = "ar_tag*"
modes = ["func"]
output_ns = [-0.020, 0.39]

[[timing.port]]
name = "aw_tag*"
modes = ["func"]
output_ns = [-0.020, 0.39]

[[timing.port]]
name = "ar_credit"
modes = ["func"]
output_ns = [-0.020, 0.31]

[[timing.port]]
name = "aw_credit"
modes = ["func"]
output_ns = [-0.020, 0.31]

[[timing.port]]
name = "r_rsp_credit"
modes = ["func"]
input_ns = [0.020, 0.56]

[[timing.port]]
name = "b_rsp_credit"
modes = ["func"]
input_ns = [0.020, 0.56]

[[timing.port]]
name = "r_ret_valid"
modes = ["func"]
input_ns = [0.020, 0.52]

[[timing.port]]
name = "b_ret_valid"
modes = ["func"]
input_ns = [0.020, 0.52]

[[timing.port]]
name = "r_ret_tag*"
modes = ["func"]
input_ns = [0.020, 0.50]

[[timing.port]]
name = "r_ret_data*"
modes = ["func"]
input_ns = [0.020, 0.50]

[[timing.port]]
name = "r_ret_resp*"
modes = ["func"]
input_ns = [0.020, 0.50]

[[timing.port]]
name = "b_ret_tag*"
modes = ["func"]
input_ns = [0.020, 0.50]

[[timing.port]]
name = "b_ret_resp*"
modes = ["func"]
input_ns = [0.020, 0.50]

[[timing.port]]
name = "r_rsp_valid"
modes = ["func"]
output_ns = [-0.040, 0.65]

[[timing.port]]
name = "r_rsp_id*"
modes = ["func"]
output_ns = [-0.070, 0.36]

[[timing.port]]
name = "r_rsp_data*"
modes = ["func"]
output_ns = [-0.070, 0.36]

[[timing.port]]
name = "r_rsp_resp*"
modes = ["func"]
output_ns = [-0.070, 0.36]

[[timing.port]]
name = "r_rsp_last"
modes = ["func"]
output_ns = [-0.070, 0.36]

[[timing.port]]
name = "b_rsp_valid"
modes = ["func"]
output_ns = [-0.040, 0.58]

[[timing.port]]
name = "b_rsp_id*"
modes = ["func"]
output_ns = [-0.070, 0.34]

[[timing.port]]
name = "b_rsp_resp*"
modes = ["func"]
output_ns = [-0.070, 0.34]

[[timing.port]]
name = "stray_r"
modes = ["func"]
output_ns = [-0.020, 0.30]

[[timing.port]]
name = "stray_b"
modes = ["func"]
output_ns = [-0.020, 0.30]

[[timing.port]]
name = "ready"
modes = ["func"]
output_ns = [-0.020, 0.30]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.020, 0.44]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.020, 0.70]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.000, 0.63]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.020, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# In shift the response, tag, credit and status outputs keep their hold windows.
[[timing.port]]
name = "ar_tag*"
modes = ["shift"]
output_ns = [-0.020, 4.0]

[[timing.port]]
name = "aw_tag*"
modes = ["shift"]
output_ns = [-0.020, 4.0]

[[timing.port]]
name = "ar_credit"
modes = ["shift"]
output_ns = [-0.020, 4.0]

[[timing.port]]
name = "aw_credit"
modes = ["shift"]
output_ns = [-0.020, 4.0]

[[timing.port]]
name = "r_rsp_valid"
modes = ["shift"]
output_ns = [-0.040, 4.0]

[[timing.port]]
name = "r_rsp_id*"
modes = ["shift"]
output_ns = [-0.070, 4.0]

[[timing.port]]
name = "r_rsp_data*"
modes = ["shift"]
output_ns = [-0.070, 4.0]

[[timing.port]]
name = "r_rsp_resp*"
modes = ["shift"]
output_ns = [-0.070, 4.0]

[[timing.port]]
name = "r_rsp_last"
modes = ["shift"]
output_ns = [-0.070, 4.0]

[[timing.port]]
name = "b_rsp_valid"
modes = ["shift"]
output_ns = [-0.040, 4.0]

[[timing.port]]
name = "b_rsp_id*"
modes = ["shift"]
output_ns = [-0.070, 4.0]

[[timing.port]]
name = "b_rsp_resp*"
modes = ["shift"]
output_ns = [-0.070, 4.0]

[[timing.port]]
name = "stray_r"
modes = ["shift"]
output_ns = [-0.020, 4.0]

[[timing.port]]
name = "stray_b"
modes = ["shift"]
output_ns = [-0.020, 4.0]

[[timing.port]]
name = "ready"
modes = ["shift"]
output_ns = [-0.020, 4.0]

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the bank keeps the scan interface of both levels; it has no reset synchronizer or test mux for scan_mode to hold"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched into chains after global placement"

# POWER
# The top feeds the bank through via stacks where its M9 straps, VDD and VSS side
# by side every 15 um, cross the bank's M6 straps: six straps of each net cross a
# bank. The points are those of the west banks (R0); in the mirrored east banks
# each VSS strap lies 3.1 um to the other side of its VDD strap. Generated from
# the routed bank by
#   python3 scripts/bank_power_sources.py --def build/otr_bank/final.def --bank-x 1.152 \
#     --strap-offset 10 --strap-pitch 15 --strap-width 0.8
[power]
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeregfile_64x64 = 1.0
sources.VDD = [
  ["M6", 8.848, 1.693], ["M6", 23.848, 1.693], ["M6", 38.848, 1.693], ["M6", 53.848, 1.693], ["M6", 68.848, 1.693], ["M6", 83.848, 1.693],
  ["M6", 8.848, 7.093], ["M6", 23.848, 7.093], ["M6", 38.848, 7.093], ["M6", 53.848, 7.093], ["M6", 68.848, 7.093], ["M6", 83.848, 7.093],
  ["M6", 8.848, 12.493], ["M6", 23.848, 12.493], ["M6", 38.848, 12.493], ["M6", 53.848, 12.493], ["M6", 68.848, 12.493], ["M6", 83.848, 12.493],
  ["M6", 8.848, 17.893], ["M6", 23.848, 17.893], ["M6", 38.848, 17.893], ["M6", 53.848, 17.893], ["M6", 68.848, 17.893], ["M6", 83.848, 17.893],
  ["M6", 8.848, 23.293], ["M6", 23.848, 23.293], ["M6", 38.848, 23.293], ["M6", 53.848, 23.293], ["M6", 68.848, 23.293], ["M6", 83.848, 23.293],
  ["M6", 8.848, 28.693], ["M6", 23.848, 28.693], ["M6", 38.848, 28.693], ["M6", 53.848, 28.693], ["M6", 68.848, 28.693], ["M6", 83.848, 28.693],
  ["M6", 8.848, 34.093], ["M6", 23.848, 34.093], ["M6", 38.848, 34.093], ["M6", 53.848, 34.093], ["M6", 68.848, 34.093], ["M6", 83.848, 34.093],
  ["M6", 8.848, 39.493], ["M6", 23.848, 39.493], ["M6", 38.848, 39.493], ["M6", 53.848, 39.493], ["M6", 68.848, 39.493], ["M6", 83.848, 39.493],
  ["M6", 8.848, 44.893], ["M6", 23.848, 44.893], ["M6", 38.848, 44.893], ["M6", 53.848, 44.893], ["M6", 68.848, 44.893], ["M6", 83.848, 44.893],
  ["M6", 8.848, 50.293], ["M6", 23.848, 50.293], ["M6", 38.848, 50.293], ["M6", 53.848, 50.293], ["M6", 68.848, 50.293], ["M6", 83.848, 50.293],
  ["M6", 8.848, 55.693], ["M6", 23.848, 55.693], ["M6", 38.848, 55.693], ["M6", 53.848, 55.693], ["M6", 68.848, 55.693], ["M6", 83.848, 55.693],
  ["M6", 8.848, 61.093], ["M6", 23.848, 61.093], ["M6", 38.848, 61.093], ["M6", 53.848, 61.093], ["M6", 68.848, 61.093], ["M6", 83.848, 61.093],
  ["M6", 8.848, 66.493], ["M6", 23.848, 66.493], ["M6", 38.848, 66.493], ["M6", 53.848, 66.493], ["M6", 68.848, 66.493], ["M6", 83.848, 66.493],
  ["M6", 8.848, 71.893], ["M6", 23.848, 71.893], ["M6", 38.848, 71.893], ["M6", 53.848, 71.893], ["M6", 68.848, 71.893], ["M6", 83.848, 71.893],
  ["M6", 8.848, 77.293], ["M6", 23.848, 77.293], ["M6", 38.848, 77.293], ["M6", 53.848, 77.293], ["M6", 68.848, 77.293], ["M6", 83.848, 77.293],
  ["M6", 8.848, 82.693], ["M6", 23.848, 82.693], ["M6", 38.848, 82.693], ["M6", 53.848, 82.693], ["M6", 68.848, 82.693], ["M6", 83.848, 82.693],
  ["M6", 8.848, 88.093], ["M6", 23.848, 88.093], ["M6", 38.848, 88.093], ["M6", 53.848, 88.093], ["M6", 68.848, 88.093], ["M6", 83.848, 88.093],
]
sources.VSS = [
  ["M6", 10.448, 1.053], ["M6", 25.448, 1.053], ["M6", 40.448, 1.053], ["M6", 55.448, 1.053], ["M6", 70.448, 1.053], ["M6", 85.448, 1.053],
  ["M6", 10.448, 6.453], ["M6", 25.448, 6.453], ["M6", 40.448, 6.453], ["M6", 55.448, 6.453], ["M6", 70.448, 6.453], ["M6", 85.448, 6.453],
  ["M6", 10.448, 11.853], ["M6", 25.448, 11.853], ["M6", 40.448, 11.853], ["M6", 55.448, 11.853], ["M6", 70.448, 11.853], ["M6", 85.448, 11.853],
  ["M6", 10.448, 17.253], ["M6", 25.448, 17.253], ["M6", 40.448, 17.253], ["M6", 55.448, 17.253], ["M6", 70.448, 17.253], ["M6", 85.448, 17.253],
  ["M6", 10.448, 22.653], ["M6", 25.448, 22.653], ["M6", 40.448, 22.653], ["M6", 55.448, 22.653], ["M6", 70.448, 22.653], ["M6", 85.448, 22.653],
  ["M6", 10.448, 28.053], ["M6", 25.448, 28.053], ["M6", 40.448, 28.053], ["M6", 55.448, 28.053], ["M6", 70.448, 28.053], ["M6", 85.448, 28.053],
  ["M6", 10.448, 33.453], ["M6", 25.448, 33.453], ["M6", 40.448, 33.453], ["M6", 55.448, 33.453], ["M6", 70.448, 33.453], ["M6", 85.448, 33.453],
  ["M6", 10.448, 38.853], ["M6", 25.448, 38.853], ["M6", 40.448, 38.853], ["M6", 55.448, 38.853], ["M6", 70.448, 38.853], ["M6", 85.448, 38.853],
  ["M6", 10.448, 44.253], ["M6", 25.448, 44.253], ["M6", 40.448, 44.253], ["M6", 55.448, 44.253], ["M6", 70.448, 44.253], ["M6", 85.448, 44.253],
  ["M6", 10.448, 49.653], ["M6", 25.448, 49.653], ["M6", 40.448, 49.653], ["M6", 55.448, 49.653], ["M6", 70.448, 49.653], ["M6", 85.448, 49.653],
  ["M6", 10.448, 55.053], ["M6", 25.448, 55.053], ["M6", 40.448, 55.053], ["M6", 55.448, 55.053], ["M6", 70.448, 55.053], ["M6", 85.448, 55.053],
  ["M6", 10.448, 60.453], ["M6", 25.448, 60.453], ["M6", 40.448, 60.453], ["M6", 55.448, 60.453], ["M6", 70.448, 60.453], ["M6", 85.448, 60.453],
  ["M6", 10.448, 65.853], ["M6", 25.448, 65.853], ["M6", 40.448, 65.853], ["M6", 55.448, 65.853], ["M6", 70.448, 65.853], ["M6", 85.448, 65.853],
  ["M6", 10.448, 71.253], ["M6", 25.448, 71.253], ["M6", 40.448, 71.253], ["M6", 55.448, 71.253], ["M6", 70.448, 71.253], ["M6", 85.448, 71.253],
  ["M6", 10.448, 76.653], ["M6", 25.448, 76.653], ["M6", 40.448, 76.653], ["M6", 55.448, 76.653], ["M6", 70.448, 76.653], ["M6", 85.448, 76.653],
  ["M6", 10.448, 82.053], ["M6", 25.448, 82.053], ["M6", 40.448, 82.053], ["M6", 55.448, 82.053], ["M6", 70.448, 82.053], ["M6", 85.448, 82.053],
  ["M6", 10.448, 87.453], ["M6", 25.448, 87.453], ["M6", 40.448, 87.453], ["M6", 55.448, 87.453], ["M6", 70.448, 87.453], ["M6", 85.448, 87.453],
]
