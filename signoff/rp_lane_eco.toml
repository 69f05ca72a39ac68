# Release 1.3 of the lane: the frozen sources with the patches in eco/, applied to a copy under
# build/eco by make eco-copy, and the layout change on release 1.2's routed lane (Subiaco-RP
# specification, Release 1.3 engineering change). The limits are release 1.2's.
include = "signoff/rp_lane.limits.toml"
design = "designs/rp_lane_eco.json"

# files.synth is the patched RTL's synthesis, which equiv proves the changed layout against
[files]
synth = "build/rp_lane_eco/synth/synth.v"
def = "build/rp_lane_eco/layout/final.def"
gds = "build/rp_lane_eco/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rp_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rp_lane.sdc"]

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

[platform]
lef = ["build/platform/asap7_rvt_lvt/lef/asap7_tech_1x_201209.lef", "build/platform/asap7_rvt_lvt/lef/asap7sc7p5t_28_R_1x_220121a.lef", "build/platform/asap7_rvt_lvt/lef/asap7sc7p5t_28_L_1x_220121a.lef"]
gds = ["build/platform/asap7_rvt_lvt/gds/asap7sc7p5t_28_R_220121a.gds", "build/platform/asap7_rvt_lvt/gds/asap7sc7p5t_28_L_220121a.gds"]

# Lane ports are registered on both sides, and the top takes 60% of each
# boundary path (Subiaco-RP specification, lane port budgets).
[[timing.port]]
name = "*"
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# Release 1.2's routed lane is the start, as its DEF, since sign-off reads no database of the
# router. The new cone, its repair and the fill of the patch's rows are added.
[frozen]
start = "build/rp_lane/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# The old cone's cells, as the stage's record lists them (make eco-except-check compares)
except = ["_22184_", "_22186_", "_22188_", "_22189_", "_22191_", "_22194_", "_22197_", "_22198_",
"_22199_", "_22202_", "_22205_", "_22208_", "_22211_", "_22212_", "_22214_", "_22217_",
"_22220_", "_22223_", "_22226_", "_22229_", "_22232_", "_22235_", "_22238_", "_22241_",
"_22244_", "_22247_", "_22250_", "_22253_", "_22256_", "_22259_", "_22262_", "_22265_",
"_22268_", "_22271_", "_22274_", "_22277_", "_22280_", "_22283_", "_22286_", "_22287_",
"_22288_", "_22289_", "_22290_", "_22291_", "_22292_", "_22293_", "_22294_", "_22295_",
"_22296_", "_22297_", "_22298_", "_22299_", "_22300_", "_22301_", "_22302_", "_22303_",
"_22304_", "_22305_", "_22306_", "_22307_", "_22308_", "_22309_", "_22310_", "_22311_",
"_22312_", "_22313_", "_22314_", "_22315_", "_22316_", "_22317_", "_22318_", "_22319_",
"rebuffer1226", "rebuffer1870", "rebuffer555", "rebuffer556", "rebuffer934"]
reason = "the listed cells are the old normalized-key cone, which serves nothing once the new cone drives the 64 flip-flops; release 1.3 changes only that cone of lane cycle 1"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_removed"
max = 200

# Release 1.2's die
[[goal]]
figure = "die_area_um2"
min = 10547.05
max = 10547.06
