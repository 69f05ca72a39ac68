# Subiaco-RP top (subiaco_rp): the specification's limits for the top level, with the eight lanes as hardened blocks.
kind = "block"
kit = "asap7"

# Planned size of the top's own logic: twice the estimate of 30,000 instances.
cells = 60000

[limits]
# The 3% static drop per rail is shared between the levels: 2.25% at the top, 0.75% inside the lane.
ir_drop_pct = 2.25

[routing]
top_layer = "M7"

# Core clock, 1.11 GHz in the functional mode.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9009
uncertainty_ns = [0.008, 0.027]

# AXI4-Lite clock, 555 MHz, divided from the core clock outside the block.
[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.8018
uncertainty_ns = [0.008, 0.027]

# Scan shift at 200 MHz on both clock ports.
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "axi_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# Tuple interfaces: the abutting scan engine.
[[timing.port]]
name = ["tin_*", "tout_*"]
modes = ["func"]
input_ns = [0.0, 0.405]
output_ns = [0.0, 0.360]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# AXI4-Lite: the distant fabric.
[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 0.990]
output_ns = [0.0, 0.990]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6.0

# Outline: a 2:1 rectangle.
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.99
max = 2.01

# Eight tuples per cycle, sustained: tuples out per 1,000 cycles in the workload run's steady window.
[[goal]]
figure = "bench_tuples_per_kcycle"
min = 8000

# Tuple in to tagged tuple out, without backpressure.
[[goal]]
figure = "bench_latency_cycles"
max = 22

# Outline at RTL freeze: eight lanes of 54.864 x 192.24 um in one row with plain channels, the
# south and north bands, and the 2:1 rectangle give 576.72 x 288.36 um (166,303 um2).
[[goal]]
figure = "die_area_um2"
max = 166500
