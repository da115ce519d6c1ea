kind = "block"
kit = "asap7"
cells = 70000

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.909

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name = ["m_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

[[timing.port]]
name = ["cpu_*"]
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_ar_per_cycle"
min = 0.98

[[goal]]
figure = "bench_aw_per_cycle"
min = 0.98

[[goal]]
figure = "bench_read_beats_per_cycle"
min = 0.98

[[goal]]
figure = "bench_write_beats_per_cycle"
min = 0.98

[[goal]]
figure = "bench_request_latency_max_cycles"
max = 7

[[goal]]
figure = "bench_release_latency_max_cycles"
max = 7

# Outline: eight banks at 62%, channels of at most 10 um, the spine and the two strips
[[goal]]
figure = "die_area_um2"
max = 110000

# The outline is about 1.6 times as tall as it is wide
[[goal]]
figure = "die_aspect"
value = "die_height_um / die_width_um"
min = 1.5
max = 1.7
