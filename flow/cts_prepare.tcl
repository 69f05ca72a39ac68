# Clock tree: the SRAMs' clock pins, ahead of the tree builder

# The tree builder would give the SRAMs a tree of their own, clocked well apart from the registers.
# We take their clock pins off the clock nets here, and cts.tcl joins them to the register tree.
set block [ord::get_db_block]
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if { $bterm != "NULL" && [$bterm getNet] != "NULL" } {
      lappend clock_nets [$bterm getNet]
    }
  }
}

set ::macro_clock_pins {}
foreach net $clock_nets {
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      lappend ::macro_clock_pins [list [$iterm getInst] [$iterm getMTerm] [$net getName]]
    }
  }
}
foreach pin $::macro_clock_pins {
  lassign $pin inst mterm net_name
  [$inst getITerm $mterm] disconnect
}
utl::info FLW 951 "Took [llength $::macro_clock_pins] macro clock pins off the clock nets for the tree."
