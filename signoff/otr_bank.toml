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

# The bank's ports are registered on both sides, and each side of the channel
# gets 40% of the period, so one budget holds in every placement.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.020, 0.364]
output_ns = [0.0, 0.364]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.020, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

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
# The top feeds the bank through via stacks where its M9 straps, VDD and VSS side by
# side every 30 um, cross the bank's M6 straps. Three straps of each net cross the
# bank, centred on it, and the drop is judged from those crossings.
[power]
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeregfile_64x64 = 1.0
sources.VDD = [
  ["M6", 16.6, 1.693], ["M6", 46.6, 1.693], ["M6", 76.6, 1.693],
  ["M6", 16.6, 7.093], ["M6", 46.6, 7.093], ["M6", 76.6, 7.093],
  ["M6", 16.6, 12.493], ["M6", 46.6, 12.493], ["M6", 76.6, 12.493],
  ["M6", 16.6, 17.893], ["M6", 46.6, 17.893], ["M6", 76.6, 17.893],
  ["M6", 16.6, 23.293], ["M6", 46.6, 23.293], ["M6", 76.6, 23.293],
  ["M6", 16.6, 28.693], ["M6", 46.6, 28.693], ["M6", 76.6, 28.693],
  ["M6", 16.6, 34.093], ["M6", 46.6, 34.093], ["M6", 76.6, 34.093],
  ["M6", 16.6, 39.493], ["M6", 46.6, 39.493], ["M6", 76.6, 39.493],
  ["M6", 16.6, 44.893], ["M6", 46.6, 44.893], ["M6", 76.6, 44.893],
  ["M6", 16.6, 50.293], ["M6", 46.6, 50.293], ["M6", 76.6, 50.293],
  ["M6", 16.6, 55.693], ["M6", 46.6, 55.693], ["M6", 76.6, 55.693],
  ["M6", 16.6, 61.093], ["M6", 46.6, 61.093], ["M6", 76.6, 61.093],
  ["M6", 16.6, 66.493], ["M6", 46.6, 66.493], ["M6", 76.6, 66.493],
  ["M6", 16.6, 71.893], ["M6", 46.6, 71.893], ["M6", 76.6, 71.893],
  ["M6", 16.6, 77.293], ["M6", 46.6, 77.293], ["M6", 76.6, 77.293],
  ["M6", 16.6, 82.693], ["M6", 46.6, 82.693], ["M6", 76.6, 82.693],
]
sources.VSS = [
  ["M6", 19.8, 1.053], ["M6", 49.8, 1.053], ["M6", 79.8, 1.053],
  ["M6", 19.8, 6.453], ["M6", 49.8, 6.453], ["M6", 79.8, 6.453],
  ["M6", 19.8, 11.853], ["M6", 49.8, 11.853], ["M6", 79.8, 11.853],
  ["M6", 19.8, 17.253], ["M6", 49.8, 17.253], ["M6", 79.8, 17.253],
  ["M6", 19.8, 22.653], ["M6", 49.8, 22.653], ["M6", 79.8, 22.653],
  ["M6", 19.8, 28.053], ["M6", 49.8, 28.053], ["M6", 79.8, 28.053],
  ["M6", 19.8, 33.453], ["M6", 49.8, 33.453], ["M6", 79.8, 33.453],
  ["M6", 19.8, 38.853], ["M6", 49.8, 38.853], ["M6", 79.8, 38.853],
  ["M6", 19.8, 44.253], ["M6", 49.8, 44.253], ["M6", 79.8, 44.253],
  ["M6", 19.8, 49.653], ["M6", 49.8, 49.653], ["M6", 79.8, 49.653],
  ["M6", 19.8, 55.053], ["M6", 49.8, 55.053], ["M6", 79.8, 55.053],
  ["M6", 19.8, 60.453], ["M6", 49.8, 60.453], ["M6", 79.8, 60.453],
  ["M6", 19.8, 65.853], ["M6", 49.8, 65.853], ["M6", 79.8, 65.853],
  ["M6", 19.8, 71.253], ["M6", 49.8, 71.253], ["M6", 79.8, 71.253],
  ["M6", 19.8, 76.653], ["M6", 49.8, 76.653], ["M6", 79.8, 76.653],
  ["M6", 19.8, 82.053], ["M6", 49.8, 82.053], ["M6", 79.8, 82.053],
]
