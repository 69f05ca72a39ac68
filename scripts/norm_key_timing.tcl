# Setup and hold into the lane's 64 normalized-key flip-flops, for the release 1.3 plan.
# Reads a routed lane (NORM_DB), its parasitics (NORM_SPEF) and constraints (NORM_SDC) with the
# Liberty files in NORM_LIBS; without NORM_DB it reads the netlist NORM_NETLIST with ideal
# clocks and no wires. Prints one line per figure.

foreach lib $::env(NORM_LIBS) { read_liberty $lib }

if {[info exists ::env(NORM_DB)]} {
  read_db $::env(NORM_DB)
  read_spef $::env(NORM_SPEF)
  set_cmd_units -time ns -capacitance fF
  read_sdc $::env(NORM_SDC)
} else {
  read_verilog $::env(NORM_NETLIST)
  link_design rp_lane
  set_cmd_units -time ns -capacitance fF
  create_clock -name clk -period 0.9009 [get_ports clk]
  set_clock_uncertainty -setup 0.027 [get_clocks clk]
  set_clock_uncertainty -hold 0.008 [get_clocks clk]
  set_timing_derate -late 1.05
  set_timing_derate -early 0.95
}

# Bits 63:0 of the cycle-2 register are the normalized key
set ends {}
for {set bit 0} {$bit < 64} {incr bit} {
  lappend ends [get_pins "norm.stage.data\\\[$bit\\\]\$_DFF_P_/D"]
}
if {[llength $ends] != 64} {
  puts "norm key timing: found [llength $ends] of 64 endpoints"
  exit 1
}

foreach side {max min} name {setup hold} {
  set worst 1e9
  foreach pin $ends {
    set slack [get_property $pin slack_$side]
    if {$slack < $worst} {
      set worst $slack
      set where [get_full_name $pin]
    }
  }
  puts [format "norm key %s: %+.1f ps at %s" $name [expr {$worst * 1000}] $where]
}
report_checks -path_delay max -to $ends -digits 3
