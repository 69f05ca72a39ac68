# Worst setup and hold slack of the paths through each port of one level, at one corner and mode

set level $::env(PORT_SLACK_LEVEL)
set lefs $::env(PORT_SLACK_LEF)
set layout $::env(PORT_SLACK_DEF)
set parasitics $::env(PORT_SLACK_PARASITICS)
set sdc $::env(PORT_SLACK_SDC)
set libraries $::env(PORT_SLACK_LIBERTY)
foreach file [concat $libraries $lefs [list $layout $parasitics $sdc]] {
    if {![file isfile $file]} {
        error "missing input $file"
    }
}

# Layout
# The kit's timing groups on a few output pins are dropped with warning 1212, as sign-off drops them.
# The design is read as a database, as in sign-off, since the mean clock arrival of the project's
# SDC leaves the macros' clock pins out only where it finds one.
suppress_message STA 1212
foreach library $libraries {
    read_liberty $library
}
foreach lef $lefs {
    read_lef $lef
}
read_def $layout
if {[[ord::get_db_block] getName] ne $level} {
    error "$layout holds [[ord::get_db_block] getName], not $level"
}
read_spef $parasitics

# Constraints, read as sign-off reads them
# The parasitics are read again behind the SDC, as sign-off does, since a net's reduced model is
# kept from the first arrival that an SDC asks for.
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $parasitics

# Slack at every port that is not a clock source, in ps. A port under case analysis is held. The
# timer gives a port that meets no cell a slack of its own, which is taken as no path.
set out [open $::env(PORT_SLACK_OUT) w]
puts $out "# port\tsetup_ps\thold_ps, for $level with $sdc at corner $::env(SIGNOFF_CORNER), mode $::env(SIGNOFF_MODE)"
set rows {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    set pin [sta::find_pin $name]
    if {[sta::is_clock_src $pin] || [sta::pin_direction $pin] ni {input output bidirect tristate}} {
        continue
    }
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    set row [list $name]
    foreach side {slack_max slack_min} {
        set slack [get_property $port $side]
        if {[sta::pin_sim_logic_value $pin] in {0 1}} {
            lappend row held
        } elseif {$net eq "NULL" || ![llength [$net getITerms]]} {
            lappend row none
        } elseif {[string is double -strict $slack] && abs($slack) < 1e20} {
            lappend row [format %.4f $slack]
        } else {
            lappend row none
        }
    }
    lappend rows [join $row \t]
}
foreach row [lsort -dictionary $rows] {
    puts $out $row
}
close $out
puts "port slack: [llength $rows] ports written to $::env(PORT_SLACK_OUT)"
