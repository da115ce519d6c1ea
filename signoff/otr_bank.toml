include = "signoff/otr_bank.limits.toml"
name = "otr_bank"
design = "designs/otr_bank.json"

[[mode]]
name = "func"
sdc = ["constraints/otr_bank.sdc"]
vars = { TIMING_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/otr_bank.sdc"]
vars = { TIMING_MODE = "shift" }

[files]
synth = "build/otr_bank/synth.v"
def = "build/otr_bank/final.def"
gds = "build/otr_bank/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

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

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched into chains after global placement"
