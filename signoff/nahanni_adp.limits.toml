# Nahanni-ADP, one flat level in ASAP7: the specification's limits
kind = "block"
kit = "asap7"
cells = 80000                  # planned size

[limits]
ir_drop_pct = 2                # VDD and VDDA alike

[routing]
top_layer = "M7"               # signals on M1-M7, power on M8-M9

[power]
macro_mw = { fakeregfile_32x46 = 1.2, fakeregfile_128x64 = 2.5, fakeram7_64x256 = 4.0 }

# Clocks, functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.68965            # 1.45 GHz
uncertainty_ns = [0.008, 0.0207]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 1.66666            # 600 MHz
uncertainty_ns = [0.008, 0.05]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 10.0               # 100 MHz
uncertainty_ns = [0.008, 0.3]

# Clocks, scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0               # 100 MHz
uncertainty_ns = [0.008, 0.3]

# Port budgets, functional mode
[[timing.port]]
name = ["eq_*", "det_*"]
modes = ["func"]
input_ns = [0.0, 0.276]
output_ns = [0.0, 0.276]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["m_axi_*", "s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.83]
output_ns = [0.0, 0.83]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Throughput: two samples per reader per cycle outside the drain
[[goal]]
figure = "bench_samples_per_cycle"
min = 2.0

# At most 64 cycles lost to a drain
[[goal]]
figure = "bench_max_drain_cycles"
max = 64

# AXI: exactly 2 fabric cycles pin to pin, one beat a cycle
[[goal]]
figure = "bench_min_axi_latency_cycles"
min = 2

[[goal]]
figure = "bench_max_axi_latency_cycles"
max = 2

[[goal]]
figure = "bench_axi_beats_per_cycle"
min = 1.0

# Outline fixed at RTL freeze: 62% starting utilization, 1.6:1, die 240.84 x 151.74 um
[[goal]]
figure = "die_area_um2"
max = 36546
