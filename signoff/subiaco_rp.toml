include = ["signoff/subiaco_rp.limits.toml", "signoff/subiaco_rp.bumps.toml"]
design = "designs/subiaco_rp.json"
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/subiaco_rp/synth/synth.v"
def = "build/subiaco_rp/layout/final.def"
gds = "build/subiaco_rp/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/subiaco_rp.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/subiaco_rp.sdc"]

[[macro]]
name = "rp_lane"
lef = "build/rp_lane/views/rp_lane.lef"
gds = "build/rp_lane/layout/final.gds"
lib = { slow = "build/rp_lane/views/rp_lane_ss.lib", typical = "build/rp_lane/views/rp_lane_tt.lib", fast = "build/rp_lane/views/rp_lane_ff.lib" }

[[macro]]
name = "fakeram_32x46"
lef = "build/platform/asap7_rvt_lvt/lef/fakeram_32x46.lef"
lib = "build/platform/asap7_rvt_lvt/lib/NLDM/fakeram_32x46.lib"
model = ["rtl/macros/fakeram_32x46.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "build/platform/asap7_rvt_lvt/lef/fakeregfile_64x64.lef"
lib = "build/platform/asap7_rvt_lvt/lib/NLDM/fakeregfile_64x64.lib"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_128x64"
lef = "build/platform/asap7_rvt_lvt/lef/fakeram7_128x64.lef"
lib = "build/platform/asap7_rvt_lvt/lib/NLDM/fakeram7_128x64.lib"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
lef = "build/platform/asap7_rvt_lvt/lef/fakeram_256x64.lef"
lib = "build/platform/asap7_rvt_lvt/lib/NLDM/fakeram_256x64.lib"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "build/platform/asap7_rvt_lvt/lef/fakeregfile_128x64.lef"
lib = "build/platform/asap7_rvt_lvt/lib/NLDM/fakeregfile_128x64.lib"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# Scan chains are stitched by the layout flow, so the RTL has the ports and
# no chain; functional mode holds the enable low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after the floorplan"

# AXI4-Lite: address bits 1:0 and the protection attributes are ignored (Subiaco-RP interface,
# AXI4-Lite port).
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awprot", "s_axil_arprot"]
reason = "registers are 32-bit words, so address bits 1:0 select nothing, and the protection attributes are ignored"

# Both resets assert asynchronously and enter only their own two-flop synchronizers.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_core_sync.meta"]
modes = ["func", "shift"]
reason = "rst_n enters only the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
to = ["u_reset.u_axi_sync.meta"]
modes = ["func", "shift"]
reason = "axi_rst_n enters only the AXI reset synchronizer"

# The lanes' scan inputs are cut for setup in the functional mode and timed as data in shift.
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["g_lane[*].u_lane.scan_in"]
modes = ["func"]
reason = "with scan_en held low every scan mux in the lanes selects its data input, so a lane's scan inputs reach no register in the functional mode"

[platform]
lef = ["build/platform/asap7_rvt_lvt/lef/asap7_tech_1x_201209.lef", "build/platform/asap7_rvt_lvt/lef/asap7sc7p5t_28_R_1x_220121a.lef", "build/platform/asap7_rvt_lvt/lef/asap7sc7p5t_28_L_1x_220121a.lef"]
gds = ["build/platform/asap7_rvt_lvt/gds/asap7sc7p5t_28_R_220121a.gds", "build/platform/asap7_rvt_lvt/gds/asap7sc7p5t_28_L_220121a.gds"]

# Port entries beyond the specification's: shift mode keeps the functional
# budgets, scan ports take a quarter of the period, and clock and reset ports
# carry no budget of their own.
[[timing.port]]
name = ["tin_*", "tout_*"]
modes = ["shift"]
input_ns = [0.0, 0.405]
output_ns = [0.0, 0.360]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = ["s_axil_*"]
modes = ["shift"]
input_ns = [0.0, 0.990]
output_ns = [0.0, 0.990]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6.0

[[timing.port]]
name = ["scan_en", "scan_in", "scan_out"]
input_pct = [0, 25]
output_pct = [0, 25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = ["clk", "axi_clk", "rst_n", "axi_rst_n"]
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"

# Release 1.2 outline: the bands sized by the wires along them (Subiaco-RP specification, top
# outline of release 1.2), at least 10% below the locked outline of release 1.1
[[goal]]
figure = "die_area_um2"
max = 150000
