include = "signoff/rp_lane.limits.toml"
design = "designs/rp_lane.json"

[files]
synth = "build/rp_lane/synth/synth.v"
def = "build/rp_lane/layout/final.def"
gds = "build/rp_lane/layout/final.gds"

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
