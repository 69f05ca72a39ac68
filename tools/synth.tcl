# Synthesis of one level with gatesyn: gatesyn tools/synth.tcl LEVEL OUT_DIR
# The make include sets PLATFORM_DIR, SYNTH_RTL (sources, package first), SYNTH_BLACKBOXES and,
# for the top once the lane has views, SYNTH_EXTRA_LIBS.

lassign $argv level out
set platform $::env(PLATFORM_DIR)
file mkdir $out $out/reports

set_thread_count 8

# Libraries: slow corner, RVT then LVT, macros last
# The first library sets the time unit, so a standard-cell library (ps) leads.
set libraries {}
foreach vt {RVT LVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        lappend libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
foreach macro {fakeram_32x46 fakeregfile_64x64 fakeram7_128x64 fakeram_256x64 fakeregfile_128x64} {
    lappend libraries $platform/lib/NLDM/$macro.lib
}
if {[info exists ::env(SYNTH_EXTRA_LIBS)]} {
    lappend libraries {*}$::env(SYNTH_EXTRA_LIBS)
}
read_liberty $libraries
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library [list $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef]

# Cells barred
# The layout flow bars the same cells. DFFHQx4 has no scan twin, and no SLVT cell may appear.
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7_75t_*]
set_dont_use -quiet [list *_ASAP7_75t_SL]

# Sources
set blackboxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
    set blackboxes $::env(SYNTH_BLACKBOXES)
}
set options [list -top $level -ignore_assertions]
foreach box $blackboxes {
    lappend options -blackbox $box
}
read_rtl {*}$options {*}$::env(SYNTH_RTL)

# Registers
# Every register of the RTL stays under its own name and polarity, so that equivalence and the
# RTL check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gates
# Gates instantiated in the RTL stay. More are inferred for enabled registers that are not behind
# one already. Their test enable is tied low here and joined to scan_en after synthesis.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8 -max_bits 32 -not_behind_gates

# Constraints of the flow (functional clocks, scan_en free)
# Port budgets count from the registers' mean clock arrival, whereas gatesyn counts them from the
# clock source and adds its own tree estimate. A zero latency makes it time ports as sign-off does.
read_sdc -read_dir /opt/signoff constraints/$level.sdc
set_clock_latency 0 [all_clocks]

# Margin for layout
# A late derate 5% above the layout's leaves room for what placement and routing lose.
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -late 1.10 -net_delay

synthesize -effort high -stages $out/stages
write_hints $out/hints
write_netlist $out/synth_gates.v
write_register_record $out/reports/registers.tsv

# Reports
report_results > $out/reports/results.rpt
report_estimate -path_count 4 > $out/reports/estimate.rpt
report_checks -path_count 20 -digits 1 > $out/reports/paths.rpt
report_checks -path_count 200 -format end -digits 1 > $out/reports/endpoints.rpt
report_wns -digits 1 > $out/reports/wns.rpt
report_tns -digits 1 > $out/reports/tns.rpt
report_cell_usage -flat > $out/reports/cells.rpt
report_design_area > $out/reports/area.rpt
