# Release 1.3 of the lane: the frozen sources with the patches in eco/, applied to a
# copy under build/eco by make eco-copy. The limits are release 1.2's; the layout ECO adds the
# files, modes and the frozen table.
include = "signoff/rp_lane.limits.toml"
design = "designs/rp_lane_eco.json"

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
