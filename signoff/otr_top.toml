include = "signoff/otr_top.limits.toml"
design = "design.json"

# The audit of the constraints took over 60 minutes on the top beside other runs.
patience = 6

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

# HAND-OFF VIEWS
# The CPU bus pin order, written by the top's pin script at the floorplan.
[[rebuilt]]
committed = "doc/cpu_pin_order.csv"
built = "build/otr_top/cpu_pin_order.csv"

# MACROS
[[macro]]
name = "otr_bank"
lef = "$bank/views/otr_bank.lef"
gds = "$bank/final.gds"
lib = { slow = "$bank/views/otr_bank_SS.lib", typical = "$bank/views/otr_bank_TT.lib", fast = "$bank/views/otr_bank_FF.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]
lib = { slow = "build/otr_top/signoff_libs/fakeregfile_64x64.lib", typical = "build/otr_top/signoff_libs/fakeregfile_64x64.lib", fast = "build/otr_top/signoff_libs/fakeregfile_64x64.lib" }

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
from = ["u_apb_block.acknowledge", "u_apb_block.refusal", "core_ready"]
reason = "acknowledge and refusal levels and core ready status into the APB side through u_sync_acknowledge, u_sync_refusal and u_sync_core_ready"

[[crossing]]
scheme = "qualified"
from = ["u_apb_block.hold_address", "u_apb_block.hold_write", "u_apb_block.hold_read_limit", "u_apb_block.hold_write_limit"]
reason = "operation held stable by the APB side while the request is high; the core copies it after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_block.result_data", "u_apb_block.result_error"]
reason = "result loaded only on the edge that raises the acknowledge, never by a reset or a refusal, and held until the next acknowledge, which needs a new request; read by the APB side after the synchronized acknowledge"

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

# PORTS WITHOUT LOGIC
[[allow]]
what = "constant_output"
names = ["apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]", "apb_prdata[31]"]
reason = "no register has bits above 26; unlisted bits read as 0 by the register map"

[[allow]]
what = "constant_output"
names = ["m_axi_arlen[1]", "m_axi_arlen[2]", "m_axi_arlen[3]", "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]"]
reason = "reads are forwarded in pieces of one or two beats, so ARLEN is 0 or 1"

[[allow]]
what = "constant_output"
names = ["m_axi_arlock", "m_axi_awlock"]
reason = "exclusive accesses are not supported and AxLOCK is cleared on forwarded requests"

[[allow]]
what = "unread_input"
names = ["s_axi_arlock", "s_axi_awlock"]
reason = "exclusive accesses are not supported; an exclusive access is forwarded as a normal one and answered OKAY"

[[allow]]
what = "unread_input"
names = ["m_axi_rlast"]
reason = "each bank counts the beats of its own read pieces, so the controller's RLAST is not needed"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the only writable register, LIMIT, has 10-bit fields in bits [9:0] and [25:16]; other bits are ignored on write"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own flops are swapped to scan flops after the floorplan and stitched into chains 64 to 95 after global placement"

# POWER
# Flip-chip bumps on a 50 um grid of rows, VDD and VSS alternating every 25 um along each row, with 16 um pads.
# The rows stand at 8.5 um and every 50 um from there, so that one row lies over each strip, and the ten bumps of
# a row are centred on the die. Each bump feeds every M9 strap of its net under its pad at three points. Generated from the
# routed top by:
#   python3 scripts/power_sources.py --def build/otr_top/final.def --bump-pitch 50 --pad 16 --origin 18.882 8.5 --along-rows
[power]
macro_mw.fakeregfile_64x64 = 1.0
sources.VDD = [
  ["M9", 25.000, 3.167], ["M9", 25.000, 8.500], ["M9", 25.000, 13.833], ["M9", 70.000, 3.167],
  ["M9", 70.000, 8.500], ["M9", 70.000, 13.833], ["M9", 115.000, 3.167], ["M9", 115.000, 8.500],
  ["M9", 115.000, 13.833], ["M9", 121.800, 3.167], ["M9", 121.800, 8.500], ["M9", 121.800, 13.833],
  ["M9", 166.800, 3.167], ["M9", 166.800, 8.500], ["M9", 166.800, 13.833], ["M9", 175.000, 3.167],
  ["M9", 175.000, 8.500], ["M9", 175.000, 13.833], ["M9", 220.000, 3.167], ["M9", 220.000, 8.500],
  ["M9", 220.000, 13.833], ["M9", 25.000, 53.167], ["M9", 25.000, 58.500], ["M9", 25.000, 63.833],
  ["M9", 70.000, 53.167], ["M9", 70.000, 58.500], ["M9", 70.000, 63.833], ["M9", 115.000, 53.167],
  ["M9", 115.000, 58.500], ["M9", 115.000, 63.833], ["M9", 121.800, 53.167], ["M9", 121.800, 58.500],
  ["M9", 121.800, 63.833], ["M9", 166.800, 53.167], ["M9", 166.800, 58.500], ["M9", 166.800, 63.833],
  ["M9", 175.000, 53.167], ["M9", 175.000, 58.500], ["M9", 175.000, 63.833], ["M9", 220.000, 53.167],
  ["M9", 220.000, 58.500], ["M9", 220.000, 63.833], ["M9", 25.000, 103.167], ["M9", 25.000, 108.500],
  ["M9", 25.000, 113.833], ["M9", 70.000, 103.167], ["M9", 70.000, 108.500], ["M9", 70.000, 113.833],
  ["M9", 115.000, 103.167], ["M9", 115.000, 108.500], ["M9", 115.000, 113.833], ["M9", 121.800, 103.167],
  ["M9", 121.800, 108.500], ["M9", 121.800, 113.833], ["M9", 166.800, 103.167], ["M9", 166.800, 108.500],
  ["M9", 166.800, 113.833], ["M9", 175.000, 103.167], ["M9", 175.000, 108.500], ["M9", 175.000, 113.833],
  ["M9", 220.000, 103.167], ["M9", 220.000, 108.500], ["M9", 220.000, 113.833], ["M9", 25.000, 153.167],
  ["M9", 25.000, 158.500], ["M9", 25.000, 163.833], ["M9", 70.000, 153.167], ["M9", 70.000, 158.500],
  ["M9", 70.000, 163.833], ["M9", 115.000, 153.167], ["M9", 115.000, 158.500], ["M9", 115.000, 163.833],
  ["M9", 121.800, 153.167], ["M9", 121.800, 158.500], ["M9", 121.800, 163.833], ["M9", 166.800, 153.167],
  ["M9", 166.800, 158.500], ["M9", 166.800, 163.833], ["M9", 175.000, 153.167], ["M9", 175.000, 158.500],
  ["M9", 175.000, 163.833], ["M9", 220.000, 153.167], ["M9", 220.000, 158.500], ["M9", 220.000, 163.833],
  ["M9", 25.000, 203.167], ["M9", 25.000, 208.500], ["M9", 25.000, 213.833], ["M9", 70.000, 203.167],
  ["M9", 70.000, 208.500], ["M9", 70.000, 213.833], ["M9", 115.000, 203.167], ["M9", 115.000, 208.500],
  ["M9", 115.000, 213.833], ["M9", 121.800, 203.167], ["M9", 121.800, 208.500], ["M9", 121.800, 213.833],
  ["M9", 166.800, 203.167], ["M9", 166.800, 208.500], ["M9", 166.800, 213.833], ["M9", 175.000, 203.167],
  ["M9", 175.000, 208.500], ["M9", 175.000, 213.833], ["M9", 220.000, 203.167], ["M9", 220.000, 208.500],
  ["M9", 220.000, 213.833], ["M9", 25.000, 253.167], ["M9", 25.000, 258.500], ["M9", 25.000, 263.833],
  ["M9", 70.000, 253.167], ["M9", 70.000, 258.500], ["M9", 70.000, 263.833], ["M9", 115.000, 253.167],
  ["M9", 115.000, 258.500], ["M9", 115.000, 263.833], ["M9", 121.800, 253.167], ["M9", 121.800, 258.500],
  ["M9", 121.800, 263.833], ["M9", 166.800, 253.167], ["M9", 166.800, 258.500], ["M9", 166.800, 263.833],
  ["M9", 175.000, 253.167], ["M9", 175.000, 258.500], ["M9", 175.000, 263.833], ["M9", 220.000, 253.167],
  ["M9", 220.000, 258.500], ["M9", 220.000, 263.833], ["M9", 25.000, 303.167], ["M9", 25.000, 308.500],
  ["M9", 25.000, 313.833], ["M9", 70.000, 303.167], ["M9", 70.000, 308.500], ["M9", 70.000, 313.833],
  ["M9", 115.000, 303.167], ["M9", 115.000, 308.500], ["M9", 115.000, 313.833], ["M9", 121.800, 303.167],
  ["M9", 121.800, 308.500], ["M9", 121.800, 313.833], ["M9", 166.800, 303.167], ["M9", 166.800, 308.500],
  ["M9", 166.800, 313.833], ["M9", 175.000, 303.167], ["M9", 175.000, 308.500], ["M9", 175.000, 313.833],
  ["M9", 220.000, 303.167], ["M9", 220.000, 308.500], ["M9", 220.000, 313.833], ["M9", 25.000, 353.167],
  ["M9", 25.000, 358.500], ["M9", 25.000, 363.833], ["M9", 70.000, 353.167], ["M9", 70.000, 358.500],
  ["M9", 70.000, 363.833], ["M9", 115.000, 353.167], ["M9", 115.000, 358.500], ["M9", 115.000, 363.833],
  ["M9", 121.800, 353.167], ["M9", 121.800, 358.500], ["M9", 121.800, 363.833], ["M9", 166.800, 353.167],
  ["M9", 166.800, 358.500], ["M9", 166.800, 363.833], ["M9", 175.000, 353.167], ["M9", 175.000, 358.500],
  ["M9", 175.000, 363.833], ["M9", 220.000, 353.167], ["M9", 220.000, 358.500], ["M9", 220.000, 363.833],
  ["M9", 25.000, 403.167], ["M9", 25.000, 408.500], ["M9", 25.000, 413.833], ["M9", 70.000, 403.167],
  ["M9", 70.000, 408.500], ["M9", 70.000, 413.833], ["M9", 115.000, 403.167], ["M9", 115.000, 408.500],
  ["M9", 115.000, 413.833], ["M9", 121.800, 403.167], ["M9", 121.800, 408.500], ["M9", 121.800, 413.833],
  ["M9", 166.800, 403.167], ["M9", 166.800, 408.500], ["M9", 166.800, 413.833], ["M9", 175.000, 403.167],
  ["M9", 175.000, 408.500], ["M9", 175.000, 413.833], ["M9", 220.000, 403.167], ["M9", 220.000, 408.500],
  ["M9", 220.000, 413.833],
]
sources.VSS = [
  ["M9", 41.600, 3.167], ["M9", 41.600, 8.500], ["M9", 41.600, 13.833], ["M9", 86.600, 3.167],
  ["M9", 86.600, 8.500], ["M9", 86.600, 13.833], ["M9", 139.800, 3.167], ["M9", 139.800, 8.500],
  ["M9", 139.800, 13.833], ["M9", 146.600, 3.167], ["M9", 146.600, 8.500], ["M9", 146.600, 13.833],
  ["M9", 191.600, 3.167], ["M9", 191.600, 8.500], ["M9", 191.600, 13.833], ["M9", 236.600, 3.167],
  ["M9", 236.600, 8.500], ["M9", 236.600, 13.833], ["M9", 41.600, 53.167], ["M9", 41.600, 58.500],
  ["M9", 41.600, 63.833], ["M9", 86.600, 53.167], ["M9", 86.600, 58.500], ["M9", 86.600, 63.833],
  ["M9", 139.800, 53.167], ["M9", 139.800, 58.500], ["M9", 139.800, 63.833], ["M9", 146.600, 53.167],
  ["M9", 146.600, 58.500], ["M9", 146.600, 63.833], ["M9", 191.600, 53.167], ["M9", 191.600, 58.500],
  ["M9", 191.600, 63.833], ["M9", 236.600, 53.167], ["M9", 236.600, 58.500], ["M9", 236.600, 63.833],
  ["M9", 41.600, 103.167], ["M9", 41.600, 108.500], ["M9", 41.600, 113.833], ["M9", 86.600, 103.167],
  ["M9", 86.600, 108.500], ["M9", 86.600, 113.833], ["M9", 139.800, 103.167], ["M9", 139.800, 108.500],
  ["M9", 139.800, 113.833], ["M9", 146.600, 103.167], ["M9", 146.600, 108.500], ["M9", 146.600, 113.833],
  ["M9", 191.600, 103.167], ["M9", 191.600, 108.500], ["M9", 191.600, 113.833], ["M9", 236.600, 103.167],
  ["M9", 236.600, 108.500], ["M9", 236.600, 113.833], ["M9", 41.600, 153.167], ["M9", 41.600, 158.500],
  ["M9", 41.600, 163.833], ["M9", 86.600, 153.167], ["M9", 86.600, 158.500], ["M9", 86.600, 163.833],
  ["M9", 139.800, 153.167], ["M9", 139.800, 158.500], ["M9", 139.800, 163.833], ["M9", 146.600, 153.167],
  ["M9", 146.600, 158.500], ["M9", 146.600, 163.833], ["M9", 191.600, 153.167], ["M9", 191.600, 158.500],
  ["M9", 191.600, 163.833], ["M9", 236.600, 153.167], ["M9", 236.600, 158.500], ["M9", 236.600, 163.833],
  ["M9", 41.600, 203.167], ["M9", 41.600, 208.500], ["M9", 41.600, 213.833], ["M9", 86.600, 203.167],
  ["M9", 86.600, 208.500], ["M9", 86.600, 213.833], ["M9", 139.800, 203.167], ["M9", 139.800, 208.500],
  ["M9", 139.800, 213.833], ["M9", 146.600, 203.167], ["M9", 146.600, 208.500], ["M9", 146.600, 213.833],
  ["M9", 191.600, 203.167], ["M9", 191.600, 208.500], ["M9", 191.600, 213.833], ["M9", 236.600, 203.167],
  ["M9", 236.600, 208.500], ["M9", 236.600, 213.833], ["M9", 41.600, 253.167], ["M9", 41.600, 258.500],
  ["M9", 41.600, 263.833], ["M9", 86.600, 253.167], ["M9", 86.600, 258.500], ["M9", 86.600, 263.833],
  ["M9", 139.800, 253.167], ["M9", 139.800, 258.500], ["M9", 139.800, 263.833], ["M9", 146.600, 253.167],
  ["M9", 146.600, 258.500], ["M9", 146.600, 263.833], ["M9", 191.600, 253.167], ["M9", 191.600, 258.500],
  ["M9", 191.600, 263.833], ["M9", 236.600, 253.167], ["M9", 236.600, 258.500], ["M9", 236.600, 263.833],
  ["M9", 41.600, 303.167], ["M9", 41.600, 308.500], ["M9", 41.600, 313.833], ["M9", 86.600, 303.167],
  ["M9", 86.600, 308.500], ["M9", 86.600, 313.833], ["M9", 139.800, 303.167], ["M9", 139.800, 308.500],
  ["M9", 139.800, 313.833], ["M9", 146.600, 303.167], ["M9", 146.600, 308.500], ["M9", 146.600, 313.833],
  ["M9", 191.600, 303.167], ["M9", 191.600, 308.500], ["M9", 191.600, 313.833], ["M9", 236.600, 303.167],
  ["M9", 236.600, 308.500], ["M9", 236.600, 313.833], ["M9", 41.600, 353.167], ["M9", 41.600, 358.500],
  ["M9", 41.600, 363.833], ["M9", 86.600, 353.167], ["M9", 86.600, 358.500], ["M9", 86.600, 363.833],
  ["M9", 139.800, 353.167], ["M9", 139.800, 358.500], ["M9", 139.800, 363.833], ["M9", 146.600, 353.167],
  ["M9", 146.600, 358.500], ["M9", 146.600, 363.833], ["M9", 191.600, 353.167], ["M9", 191.600, 358.500],
  ["M9", 191.600, 363.833], ["M9", 236.600, 353.167], ["M9", 236.600, 358.500], ["M9", 236.600, 363.833],
  ["M9", 41.600, 403.167], ["M9", 41.600, 408.500], ["M9", 41.600, 413.833], ["M9", 86.600, 403.167],
  ["M9", 86.600, 408.500], ["M9", 86.600, 413.833], ["M9", 139.800, 403.167], ["M9", 139.800, 408.500],
  ["M9", 139.800, 413.833], ["M9", 146.600, 403.167], ["M9", 146.600, 408.500], ["M9", 146.600, 413.833],
  ["M9", 191.600, 403.167], ["M9", 191.600, 408.500], ["M9", 191.600, 413.833], ["M9", 236.600, 403.167],
  ["M9", 236.600, 408.500], ["M9", 236.600, 413.833],
]
