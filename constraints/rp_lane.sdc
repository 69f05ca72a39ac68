# Subiaco-RP lane (rp_lane): times in ps, loads in fF

# Mode
# Sign-off names func or shift. Synthesis and layout read the file without a mode and get the
# functional clock with scan_en left free, so that shift paths get hold repair too.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
if {$mode ni {func shift flow}} {
    error "rp_lane.sdc: unknown mode $mode"
}

# Core clock
if {$mode eq "shift"} {
    set period 5000.0
} else {
    set period 900.9
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable
# In shift mode scan_en is data with its port budget below, so that its switches between shift
# and capture are timed at the shift period.
if {$mode eq "func"} {
    # Capture: scan_en is held low for the whole functional mode.
    set_case_analysis 0 [get_ports scan_en]
}

# Port groups
set tuple_inputs [get_ports {in_valid in_key[*] in_rid[*] out_ready}]
set tuple_outputs [get_ports {in_ready out_valid out_key[*] out_rid[*] out_part[*]}]
set control_inputs [get_ports {rst_n cfg_* reb_count_sel reb_table_sel reb_cnt_read reb_cnt_clear reb_cnt_addr[*] reb_map_*}]
set control_outputs [get_ports {reb_cnt_data[*] sts_*}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set inputs [concat $tuple_inputs $control_inputs $scan_inputs]
set outputs [concat $tuple_outputs $control_outputs $scan_outputs]

# Drivers and loads
# Every lane pin faces a repeater of the top. SDC_DRIVERS=0 leaves the drivers out for the lane's
# timing views, which must not count a driver into their arcs.
if {![info exists ::env(SDC_DRIVERS)] || $::env(SDC_DRIVERS)} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [concat [get_ports clk] $inputs]
}
set_load 3 $outputs

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only.
foreach macro {fakeram_32x46 fakeregfile_64x64 fakeram7_128x64 fakeram_256x64 fakeregfile_128x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Port budgets
# Every lane port is registered on both sides of the boundary. The top's register and its wire
# across the die take 60% of the period outside the lane, and the lane's own pin path the rest.
# A session may name the reference register in port_reference (clock to clock pin), as the
# hand-off constraints do.
if {[info exists ::port_reference]} {
    set outside [list -clock clk -reference_pin [get_pins [dict get $::port_reference clk]]]
} else {
    source /opt/signoff/sdc.tcl
    set outside [at_mean_arrival clk]
}
set boundary [expr {0.6 * $period}]
set_input_delay {*}$outside -max $boundary $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $boundary $outputs
set_output_delay {*}$outside -min 0 $outputs

# Flow mode only: scan_en switches only in shift mode, where sign-off times it at the shift
# period. The flow keeps its hold check, so shift paths get hold repair, but setup from scan_en
# would chase a functional-period budget that no mode has.
if {$mode eq "flow"} {
    set_false_path -setup -from [get_ports scan_en]
}
