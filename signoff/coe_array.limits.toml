kind = "block"
kit = "asap7"
# Planned size: the requirement's about 48,000 standard cells.
cells = 48000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x64 = 1.6
fakeregfile_128x64 = 1.1

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

[[timing.port]]
name = "ev*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "wr_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "cfg_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rsp_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[goal]]
figure = "bench_wr_per_cycle"
min = 1.0

[[goal]]
figure = "bench_ev_per_cycle"
min = 1.0

[[goal]]
figure = "bench_wake_latency_cycles"
max = 8

[[goal]]
figure = "bench_mbist_cycles"
max = 6000

# Outline fixed at RTL freeze: 54% starting utilization, 2:1 (die 252.72 x 126.36 um).
[[goal]]
figure = "die_area_um2"
min = 31933.0
max = 31934.0
