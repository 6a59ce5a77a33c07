# Key-tag resolver top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 38000

[limits]
ir_drop_pct = 1.7

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["func", "capture", "mbist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "aclk"
modes = ["func", "mbist"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "aclk"
modes = ["capture"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]
optional = true

[[timing.clock]]
name = "aclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]
optional = true

[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture", "mbist"]
period_ns = 40.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["req*", "rsp*", "cpl*"]
modes = ["func", "shift", "capture", "mbist"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["inj_*"]
modes = ["func", "shift", "capture", "mbist"]
input_pct = [0, 55]
output_pct = [0, 55]

[[timing.port]]
name = ["axi_*"]
modes = ["func", "shift", "capture", "mbist"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["tdi", "tms", "tdo*"]
modes = ["func", "shift", "capture", "mbist"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift", "capture", "mbist"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_beats_per_cycle"
min = 3.8

[[goal]]
figure = "bench_first_key_cycles"
max = 12
