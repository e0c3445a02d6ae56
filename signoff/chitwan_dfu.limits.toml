kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "tck"
modes = ["func", "mbist", "shift"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = ["core*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["cmd_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["axi_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[power]
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
macro_mw = { fakeram7_256x256 = 4.5, fakeram7_128x64 = 0.9 }

[[goal]]
figure = "bench_descriptors_per_cycle"
min = 3.2

[[goal]]
figure = "bench_hit_latency_cycles"
max = 8

[[goal]]
figure = "bench_fill_latency_cycles"
max = 13
