include = "signoff/otr_top.limits.toml"
design = "design.json"

# The bank's views as its own flow writes them
[vars]
bank = "build/otr_bank"

[[mode]]
name = "func"
sdc = ["constraints/otr_top.sdc"]
vars = { TIMING_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/otr_top.sdc"]
vars = { TIMING_MODE = "shift" }

[files]
synth = "build/otr_top/synth.v"
def = "build/otr_top/final.def"
gds = "build/otr_top/final.gds"

# MACROS
[[macro]]
name = "otr_bank"
lef = "$bank/views/otr_bank.lef"
gds = "$bank/final.gds"
lib = { slow = "$bank/views/otr_bank_SS.lib", typical = "$bank/views/otr_bank_TT.lib", fast = "$bank/views/otr_bank_FF.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_block.request"]
reason = "APB operation request, a level held until the acknowledge, into the core through u_sync_request"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_block.acknowledge", "core_ready"]
reason = "acknowledge level and core ready status into the APB side through u_sync_acknowledge and u_sync_core_ready"

[[crossing]]
scheme = "qualified"
from = ["u_apb_block.hold_address", "u_apb_block.hold_write", "u_apb_block.hold_read_limit", "u_apb_block.hold_write_limit"]
reason = "operation held stable by the APB side while the request is high; the core copies it after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_block.result_data", "u_apb_block.result_error"]
reason = "result loaded with the acknowledge and held until the next request; read by the APB side after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asserted asynchronously, released through u_reset_sync_core, u_reset_sync_south and u_reset_sync_apb"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "scan_mode holds both synchronizers' outputs inactive during shift, so the raw resets reach no chain"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own flops are swapped to scan flops after the floorplan and stitched into chains 64 to 95 after global placement"
