# SAGITTA-BPS top level, 1.2 GHz speed grade: the specification's limits
kind = "block"
kit = "asap7"
cells = 17000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Samples from the equalizer
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.425]

# LLRs to the FEC decoder
[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.470]

# Configuration ring
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

# Test ports, and every port in scan shift
[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Throughput and latency from the workload run
[[goal]]
figure = "bench_symbols_per_cycle"
min = 8.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 31

# The 1.06 GHz grade's outline, so that either grade fits the same slot
[[goal]]
figure = "die_area_um2"
max = 78600
