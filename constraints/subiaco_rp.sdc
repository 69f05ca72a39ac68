# Subiaco-RP top (subiaco_rp): times in ps, loads in fF

# Mode
# Sign-off names func or shift. Synthesis and layout read the file without a mode and get the
# functional clocks with scan_en left free, so that shift paths get hold repair too.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
if {$mode ni {func shift flow}} {
    error "subiaco_rp.sdc: unknown mode $mode"
}

# Clocks
# axi_clk is divided from clk outside the block with every rising edge on a rising edge of clk, so
# both are created from time 0 and timed together. In shift the tester pulses both at 200 MHz.
if {$mode eq "shift"} {
    set period 5000.0
    set axi_period 5000.0
} else {
    set period 900.9
    set axi_period 1801.8
}
create_clock -name clk -period $period [get_ports clk]
create_clock -name axi_clk -period $axi_period [get_ports axi_clk]
set_clock_uncertainty -setup 27 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk axi_clk}]

# Scan enable
# In shift mode scan_en is data from the tester with the scan port budget below, so that its
# switches between shift and capture are timed at the shift period.
if {$mode eq "func"} {
    # Capture: scan_en is held low for the whole functional mode.
    set_case_analysis 0 [get_ports scan_en]
}

# Port groups
set tuple_inputs [get_ports {tin_valid[*] tin_key[*] tin_rid[*] tout_ready[*]}]
set tuple_outputs [get_ports {tin_ready[*] tout_valid[*] tout_key[*] tout_rid[*] tout_part[*]}]
set axi_inputs [get_ports {s_axil_awaddr[*] s_axil_awprot[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*]
                           s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arprot[*] s_axil_arvalid s_axil_rready}]
set axi_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
                            s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set reset_inputs [get_ports {rst_n axi_rst_n}]
# The top's last chain port pair carries the axi_clk flip-flops (the flow stitches it so).
set chain_count [llength [get_ports {scan_in[*]}]]
set clk_scan_in {}
set clk_scan_out {}
for {set bit 0} {$bit < $chain_count - 1} {incr bit} {
    lappend clk_scan_in "scan_in\[$bit\]"
    lappend clk_scan_out "scan_out\[$bit\]"
}
set axi_scan_input [get_ports "scan_in\[[expr {$chain_count - 1}]\]"]
set axi_scan_output [get_ports "scan_out\[[expr {$chain_count - 1}]\]"]
set scan_inputs [get_ports [concat scan_en $clk_scan_in]]
set scan_outputs [get_ports $clk_scan_out]

# Drivers and loads
# SDC_DRIVERS=0 leaves the drivers out, as for timing views.
if {![info exists ::env(SDC_DRIVERS)] || $::env(SDC_DRIVERS)} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [concat [get_ports {clk axi_clk}] \
        $tuple_inputs $axi_inputs $reset_inputs $scan_inputs $axi_scan_input]
}
set_load 3 [concat $tuple_outputs $scan_outputs $axi_scan_output]
set_load 6 $axi_outputs

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets from the mean clock arrival at the top's own registers. A session may name the
# reference register of each clock in port_reference (clock to clock pin), as the hand-off
# constraints and flat timing do, where the lanes' registers would otherwise move the mean.
if {[info exists ::port_reference]} {
    set core_outside [list -clock clk -reference_pin [get_pins [dict get $::port_reference clk]]]
    set axi_outside [list -clock axi_clk -reference_pin [get_pins [dict get $::port_reference axi_clk]]]
} else {
    source /opt/signoff/sdc.tcl
    set core_outside [at_mean_arrival clk]
    set axi_outside [at_mean_arrival axi_clk]
}

# Tuple ports, the abutting scan engine
set_input_delay {*}$core_outside -max 405 $tuple_inputs
set_input_delay {*}$core_outside -min 0 $tuple_inputs
set_output_delay {*}$core_outside -max 360 $tuple_outputs
set_output_delay {*}$core_outside -min 0 $tuple_outputs

# AXI4-Lite, the distant fabric
set_input_delay {*}$axi_outside -max 990 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 990 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# Scan ports
# The tester drives and strobes scan ports a quarter period from the clock edge, which leaves the
# rest for the wire to a lane pin and the lane's own budget there. scan_en takes the same budget.
set scan_budget [expr {0.25 * $period}]
set_input_delay {*}$core_outside -max $scan_budget $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max $scan_budget $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs
set axi_scan_budget [expr {0.25 * $axi_period}]
set_input_delay {*}$axi_outside -max $axi_scan_budget $axi_scan_input
set_input_delay {*}$axi_outside -min 0 $axi_scan_input
set_output_delay {*}$axi_outside -max $axi_scan_budget $axi_scan_output
set_output_delay {*}$axi_outside -min 0 $axi_scan_output

# Flow mode only: scan_en switches only in shift mode, where sign-off times it at the shift
# period. The flow keeps its hold check, so shift paths get hold repair, but setup from scan_en
# would chase a functional-period budget that no mode has.
if {$mode eq "flow"} {
    set_false_path -setup -from [get_ports scan_en]
}

# Functional and flow modes: with scan_en low the scan inputs reach no register, and the tester
# strobes the scan outputs only in shift mode, where they are timed at the shift period. Their
# setup in functional mode would only pull the chain ends of the east lanes to the west edge.
# The hold check stays.
if {$mode in {func flow}} {
    set_false_path -setup -from [get_ports {scan_in[*]}]
    set_false_path -setup -to [get_ports {scan_out[*]}]
}

# Resets
# rst_n and axi_rst_n assert asynchronously and go only to two-flop synchronizers in their own
# domain. The input delay of 0 only names that domain.
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$axi_outside 0 [get_ports axi_rst_n]
# rst_n is bound to one clk period from the port to the synchronizer, without clock latency.
set_max_delay -ignore_clock_latency $period -from [get_ports rst_n]
# axi_rst_n is bound to one axi_clk period from the port to its synchronizer, without clock latency.
set_max_delay -ignore_clock_latency $axi_period -from [get_ports axi_rst_n]
# No hold check on the asynchronous resets, since a synchronizer takes any arrival.
set_false_path -hold -from $reset_inputs
