# Subiaco-RP lane (rp_lane): the specification's limits for the hardened lane partition.
# Port budgets of the partition are derived by the project from the top's, so none stand here.
kind = "block"
kit = "asap7"

# Planned size: twice the lane estimate of 35,000 instances (synthesis settings alone move the count by half).
cells = 70000

[limits]
# The 3% static drop per rail is shared between the levels: 0.75% inside the lane, 2.25% at the top.
ir_drop_pct = 0.75

[routing]
top_layer = "M6"

# Every SRAM macro is taken at 2 mW for power and static drop.
[power]
macro_mw.fakeram_32x46 = 2.0
macro_mw.fakeregfile_64x64 = 2.0
macro_mw.fakeram7_128x64 = 2.0
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeregfile_128x64 = 2.0

# Core clock, 1.11 GHz in the functional mode.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9009
uncertainty_ns = [0.008, 0.027]

# Scan shift at 200 MHz.
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# Outline at RTL freeze: 62% starting utilization gives 54.864 x 192.24 um (10,547 um2).
# The window holds the start within one point of 62%.
[[goal]]
figure = "die_area_um2"
min = 10380
max = 10720
