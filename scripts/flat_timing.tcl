# Flat timing of subiaco_rp with every lane's netlist and parasitics under its instance, one corner a session

set mode $::env(SIGNOFF_MODE)
set corner $::env(FLAT_CORNER)
set without_top_parasitics [expr {$::env(FLAT_WITHOUT_TOP_PARASITICS) eq "1"}]
set failures {}
set started [clock seconds]

# Text that one command reports, with its errors passed on
proc capture {script} {
    sta::redirect_string_begin
    set code [catch {uplevel 1 $script} result options]
    set text [sta::redirect_string_end]
    if {$code} {
        puts $text
        return -options $options $result
    }
    return $text
}

proc warnings {text} {
    lsearch -all -inline -regexp [split $text \n] {^(Warning|Error)}
}

proc picoseconds {seconds} {
    format %.1f [sta::time_sta_ui $seconds]
}

# Inputs
set top_netlist $::env(FLAT_TOP_NETLIST)
set lane_netlist $::env(FLAT_LANE_NETLIST)
set top_parasitics $::env(FLAT_TOP_PARASITICS)
set lane_parasitics $::env(FLAT_LANE_PARASITICS)
set libraries $::env(FLAT_LIBERTY)
set sdc $::env(FLAT_SDC)
if {![llength $libraries]} {
    error "no Liberty file for corner $corner"
}
set inputs [concat $libraries [list $sdc $top_netlist $lane_netlist $lane_parasitics]]
if {!$without_top_parasitics} {
    lappend inputs $top_parasitics
}
foreach file $inputs {
    if {![file isfile $file]} {
        error "missing input $file"
    }
}

# Libraries
# Standard cells come first, since the first library sets the SDC's units (ps, fF). The kit's
# timing groups on a few output pins are dropped with warning 1212, as sign-off drops them.
suppress_msg 1212
foreach library $libraries {
    foreach line [warnings [capture { read_liberty $library }]] {
        lappend failures "Liberty $library: $line"
    }
}

# Netlists
# The netlists may still hold filler, decap and tap cells, which have no timing view.
read_verilog $top_netlist
read_verilog $lane_netlist
set link_text [capture { link_design subiaco_rp }]
set physical_cells {}
foreach line [warnings $link_text] {
    if {[regexp {module (\S+) not found} $line -> cell] && [regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
        lappend physical_cells $cell
    } else {
        lappend failures "link: $line"
    }
}
set lanes [get_cells -filter "ref_name == rp_lane" *]
if {![llength $lanes]} {
    error "no rp_lane instance in $top_netlist"
}
foreach lane $lanes {
    if {![get_property $lane is_hierarchical]} {
        error "[get_full_name $lane] did not link to the lane netlist"
    }
}

# Parasitics
set spef_warnings {}
if {!$without_top_parasitics} {
    dict set spef_warnings top [warnings [capture { read_spef $top_parasitics }]]
}
foreach lane $lanes {
    set path [get_full_name $lane]
    dict set spef_warnings $path [warnings [capture { read_spef -path $path $lane_parasitics }]]
}
dict for {scope lines} $spef_warnings {
    if {[llength $lines]} {
        lappend failures "parasitics of $scope: [llength $lines] warnings, first: [lindex $lines 0]"
    }
}

# Annotation
# A driver without a load needs no parasitics (unused ports and SRAM outputs). Without the top's
# SPEF only the lanes' own nets are judged.
proc lane_of {pin} {
    foreach lane $::lanes {
        set path [get_full_name $lane]/
        if {[string first $path [get_full_name $pin]] == 0} {
            return $path
        }
    }
    return ""
}

set annotation_text [capture { report_parasitic_annotation -report_unannotated }]
set unannotated {}
set partial {}
set section ""
set driver ""
foreach line [split $annotation_text \n] {
    if {[regexp {^Found \d+ unannotated} $line]} {
        set section unannotated
    } elseif {[regexp {^Found \d+ partially unannotated} $line]} {
        set section partial
    } elseif {[regexp {^ (\S.*)$} $line -> name]} {
        set driver [sta::find_pin $name]
        if {$driver eq "NULL"} {
            lappend failures "annotation: pin $name not found"
            continue
        }
        if {$section ne "unannotated" || ($without_top_parasitics && [lane_of $driver] eq "")} {
            continue
        }
        set net [expr {[$driver is_top_level_port] ? [[$driver term] net] : [$driver net]}]
        if {$net ne "NULL" && [llength [sta::net_load_pins $net]]} {
            lappend unannotated [get_full_name $driver]
        }
    } elseif {[regexp {^  (\S.*)$} $line -> name] && $section eq "partial" && $driver ne "NULL"} {
        set load [sta::find_pin $name]
        set lane [lane_of $driver]
        if {!$without_top_parasitics || ($lane ne "" && $load ne "NULL" && [lane_of $load] eq $lane)} {
            dict lappend partial [get_full_name $driver] $name
        }
    }
}
if {[llength $unannotated]} {
    lappend failures "[llength $unannotated] loaded drivers without parasitics, first: [lindex $unannotated 0]"
}
if {[dict size $partial]} {
    lappend failures "[dict size $partial] drivers with loads missing from their parasitics, first: [lindex [dict keys $partial] 0]"
}
set loaded [clock seconds]

# Port reference
# Port budgets count from the clock arrival at the top's own registers, which chip integration
# balances to. Here the lanes' registers would join the mean, so the reference register of each
# clock is taken from the constraints that the top's sign-off run resolved at this mode and corner.
set reference_sdc $::env(FLAT_REFERENCE_SDC)
if {![file isfile $reference_sdc]} {
    error "missing input $reference_sdc"
}
set ::port_reference {}
set reference_file [open $reference_sdc]
while {[gets $reference_file line] >= 0} {
    if {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{(\S+)\}\]} \
             $line -> clock pin]} {
        dict lappend references $clock $pin
    }
}
close $reference_file
foreach clock {clk axi_clk} {
    if {![info exists references] || ![dict exists $references $clock]} {
        error "no reference pin for $clock in $reference_sdc"
    }
    set pins [lsort -unique [dict get $references $clock]]
    if {[llength $pins] != 1} {
        error "[llength $pins] reference pins for $clock in $reference_sdc"
    }
    dict set ::port_reference $clock [lindex $pins 0]
}

# Constraints
# The top's SDC drives the lanes' clocks, so the lane's own SDC is not read.
set ::clock_tree_built 1
foreach line [warnings [capture { source $sdc }]] {
    lappend failures "SDC: $line"
}
set_propagated_clock [all_clocks]

# A planted miss, for the test that this script fails on one
set planted_hold [expr {[info exists ::env(FLAT_PLANTED_HOLD)] ? $::env(FLAT_PLANTED_HOLD) : 0}]
if {$planted_hold != 0} {
    set_clock_uncertainty -hold [expr {8 + $planted_hold}] [get_clocks {clk axi_clk}]
}

# The SRAM macros have a typical view only. The lane's SDC derates them, and the top's SDC
# never sees them, so their derate is repeated here.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fake*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fake*]

# Path classes
# Each lane gets groups for its own paths and for those into and out of it, and the top one for
# its own. Paths from lane to lane stay in the clocks' groups, which count as boundary paths.
set top_cells [get_cells -filter "ref_name != rp_lane" *]
set top_starts [concat $top_cells [all_inputs -no_clocks]]
set top_ends [concat $top_cells [all_outputs]]
set lane_index 0
foreach lane $lanes {
    set cells {}
    set children [$lane child_iterator]
    while {[$children has_next]} {
        lappend cells [$children next]
    }
    $children finish
    group_path -name lane${lane_index}_internal -from $cells -to $cells
    group_path -name lane${lane_index}_in -from $top_starts -to $cells
    group_path -name lane${lane_index}_out -from $cells -to $top_ends
    incr lane_index
}
group_path -name top_internal -from $top_starts -to $top_ends

# Timing
set setup_check [capture { check_setup -verbose }]
set unconstrained 0
foreach line [split $setup_check \n] {
    regexp {There (?:are|is) (\d+) unconstrained endpoint} $line -> unconstrained
}
foreach line [warnings $setup_check] {
    lappend failures "check_setup: $line"
}

set pulse_check [capture { report_check_types -min_pulse_width -min_period -violators -digits 1 }]
set pulse_violations [lsearch -all -inline [split $pulse_check \n] *VIOLATED*]
if {[llength $pulse_violations]} {
    lappend failures "[llength $pulse_violations] pulse width or period violations"
}

set figures {}
foreach side {max min} {
    dict set figures $side worst [sta::worst_slack_cmd $side]
    dict set figures $side tns [sta::total_negative_slack_cmd $side]
    dict set figures $side failing [sta::endpoint_violation_count $side]
}
set timed [clock seconds]

# Class figures
set lane_names [lmap lane $lanes { get_full_name $lane }]
set lane_groups {}
set boundary_groups {}
for {set index 0} {$index < [llength $lanes]} {incr index} {
    lappend lane_groups lane${index}_internal
    lappend boundary_groups lane${index}_in lane${index}_out
}
foreach group [sta::path_group_names] {
    if {$group ni [concat $lane_groups $boundary_groups top_internal unconstrained]} {
        lappend boundary_groups $group
    }
}
set classes [list lane-internal $lane_groups boundary $boundary_groups top-internal top_internal]

proc group_worst {side group} {
    set ends [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 1]
    if {![llength $ends]} {
        return ""
    }
    [lindex $ends 0] slack
}

proc failing_endpoints {side groups} {
    set pins {}
    foreach end [find_timing_paths -path_delay $side -path_group $groups -group_path_count 100000000 \
                     -endpoint_path_count 1 -slack_max 0] {
        if {[$end slack] < 0} {
            dict set pins [get_full_name [[$end vertex] pin]] 1
        }
    }
    dict size $pins
}

set worst {}
foreach side {max min} {
    foreach group [concat $lane_groups $boundary_groups top_internal] {
        dict set worst $side $group [group_worst $side $group]
    }
    foreach {class groups} $classes {
        set class_worst ""
        set class_group ""
        foreach group $groups {
            set slack [dict get $worst $side $group]
            if {$slack ne "" && ($class_worst eq "" || $slack < $class_worst)} {
                set class_worst $slack
                set class_group $group
            }
        }
        dict set figures $side $class worst $class_worst
        dict set figures $side $class group $class_group
        dict set figures $side $class failing [failing_endpoints $side $groups]
    }
}

# Judgement
foreach side {max min} check {setup hold} {
    if {[dict get $figures $side worst] < 0} {
        lappend failures "$check: worst slack [picoseconds [dict get $figures $side worst]] ps,\
            [dict get $figures $side failing] failing endpoints"
    }
}
if {$unconstrained} {
    lappend failures "$unconstrained unconstrained endpoints"
}
if {$without_top_parasitics} {
    lappend failures "development run without the top's parasitics, not a sign-off result"
}

# Report
proc slack_text {slack} {
    if {$slack eq ""} {
        return "no path"
    }
    picoseconds $slack
}

proc input_line {file} {
    if {![file isfile $file]} {
        return "$file (not read)"
    }
    format "%s (sha256 %s, %s)" $file [string range [exec sha256sum $file] 0 15] \
        [clock format [file mtime $file] -format "%Y-%m-%d %H:%M:%S" -gmt 1]
}

set primary [expr {$corner eq "FF" ? "min" : "max"}]
set primary_check [expr {$primary eq "min" ? "hold" : "setup"}]
set root [file dirname [file dirname [file normalize [info script]]]]
if {[catch { exec python3 $root/scripts/checkout.py } checkout]} {
    set checkout "no checkout"
}
set memory "unknown"
catch {
    regexp -line {^VmHWM:\s+(\d+)} [exec cat /proc/[pid]/status] -> kilobytes
    set memory "[format %.1f [expr {$kilobytes / 1048576.0}]] GB"
}

set out [open $::env(FLAT_REPORT) w]
puts $out "Flat timing of subiaco_rp, mode $mode, corner $corner ($primary_check judged first), checkout $checkout"
if {$without_top_parasitics} {
    puts $out "DEVELOPMENT RUN: the top's nets have no parasitics. This is not a sign-off result."
}
puts $out "\nInputs"
puts $out "  top netlist      [input_line $top_netlist]"
puts $out "  top parasitics   [expr {$without_top_parasitics ? "not read" : [input_line $top_parasitics]}]"
puts $out "  lane netlist     [input_line $lane_netlist]"
puts $out "  lane parasitics  [input_line $lane_parasitics]"
puts $out "  constraints      [input_line $sdc] with SIGNOFF_MODE=$mode"
foreach library $libraries {
    puts $out "  liberty          [input_line $library]"
}
puts $out "  lanes            [llength $lanes]: [join $lane_names {, }]"
dict for {clock pin} $::port_reference {
    set arrival [capture { report_arrival -digits 1 [get_pins $pin] }]
    set latency "unknown"
    regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $arrival -> early late
    if {[info exists late]} {
        set latency "[format %.1f [expr {($early + $late) / 2.0}]] ps"
        unset early late
    } else {
        lappend failures "no rising arrival of $clock at its reference pin $pin"
    }
    puts $out "  port reference   $clock at $pin, clock arrival $latency"
}
if {$planted_hold != 0} {
    puts $out "  planted miss     hold uncertainty raised by $planted_hold ps"
}
puts $out "  cells            [sta::network_leaf_instance_count] leaf instances"
if {[llength $physical_cells]} {
    puts $out "  no timing view   [join [lsort $physical_cells] {, }] (physical only)"
}

puts $out "\nParasitics"
dict for {scope lines} $spef_warnings {
    puts $out "  $scope: [llength $lines] warnings"
    foreach line [lrange $lines 0 4] {
        puts $out "    $line"
    }
}
puts $out "  loaded drivers without parasitics: [llength $unannotated]"
foreach pin [lrange $unannotated 0 4] {
    puts $out "    $pin"
}
puts $out "  drivers with loads missing from their parasitics: [dict size $partial]"
foreach pin [lrange [dict keys $partial] 0 4] {
    puts $out "    $pin ([llength [dict get $partial $pin]] loads)"
}

puts $out "\nSummary (ps)"
puts $out [format "  %-6s %12s %14s %18s" check "worst slack" TNS "failing endpoints"]
foreach side {max min} check {setup hold} {
    puts $out [format "  %-6s %12s %14s %18s" $check [picoseconds [dict get $figures $side worst]] \
        [picoseconds [dict get $figures $side tns]] [dict get $figures $side failing]]
}
puts $out "  unconstrained endpoints: $unconstrained"
puts $out "  pulse width and period violations: [llength $pulse_violations]"

puts $out "\nPaths by class (ps): inside one lane, across a lane boundary, inside the top"
puts $out [format "  %-14s %14s %18s %14s %18s" class "setup worst" "setup failing" "hold worst" "hold failing"]
foreach {class groups} $classes {
    puts $out [format "  %-14s %14s %18s %14s %18s" $class \
        [slack_text [dict get $figures max $class worst]] [dict get $figures max $class failing] \
        [slack_text [dict get $figures min $class worst]] [dict get $figures min $class failing]]
}

puts $out "\nWorst slack by lane (ps): own paths, paths in from the top, paths out to the top"
puts $out [format "  %-20s %10s %10s %10s %10s %10s %10s" lane "setup own" "setup in" "setup out" \
    "hold own" "hold in" "hold out"]
for {set index 0} {$index < [llength $lanes]} {incr index} {
    set row [list [lindex $lane_names $index]]
    foreach side {max min} {
        foreach kind {internal in out} {
            lappend row [slack_text [dict get $worst $side lane${index}_$kind]]
        }
    }
    puts $out [format "  %-20s %10s %10s %10s %10s %10s %10s" {*}$row]
}
puts $out "\nBoundary paths outside those groups, such as lane to lane (ps)"
puts $out [format "  %-20s %10s %10s" group setup hold]
foreach group [lrange $boundary_groups [expr {2 * [llength $lanes]}] end] {
    puts $out [format "  %-20s %10s %10s" $group [slack_text [dict get $worst max $group]] \
        [slack_text [dict get $worst min $group]]]
}

puts $out "\nConstraint checks, first 30 lines"
set setup_lines [split [string trim $setup_check] \n]
if {![llength $setup_lines]} {
    puts $out "  clean"
}
foreach line [lrange $setup_lines 0 29] {
    puts $out "  $line"
}
puts $out "\nPulse width and period violations, worst ten"
foreach line [lrange $pulse_violations 0 9] {
    puts $out "  $line"
}

puts $out "\nWorst $primary_check path of each class"
foreach {class groups} $classes {
    set group [dict get $figures $primary $class group]
    if {$group ne ""} {
        puts $out "\n$class (group $group)"
        puts $out [capture { report_checks -path_delay $primary -path_group $group -group_path_count 1 \
            -format full_clock_expanded -fields {slew cap fanout} -digits 1 }]
    }
}
set secondary [expr {$primary eq "max" ? "min" : "max"}]
set secondary_group ""
set secondary_worst ""
foreach {class groups} $classes {
    set slack [dict get $figures $secondary $class worst]
    if {$slack ne "" && ($secondary_worst eq "" || $slack < $secondary_worst)} {
        set secondary_worst $slack
        set secondary_group [dict get $figures $secondary $class group]
    }
}
if {$secondary_group ne ""} {
    puts $out "\nWorst [expr {$secondary eq "min" ? "hold" : "setup"}] path (group $secondary_group)"
    puts $out [capture { report_checks -path_delay $secondary -path_group $secondary_group -group_path_count 1 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1 }]
}

set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts $out "\nRun: load [expr {$loaded - $started}] s, timing [expr {$timed - $loaded}] s,\
    total [expr {[clock seconds] - $started}] s, peak memory $memory, [sta::thread_count] threads"
puts $out "\nVerdict: $verdict"
foreach failure $failures {
    puts $out "  $failure"
}
close $out

foreach failure $failures {
    puts "FAIL $failure"
}
set classes_line [join [lmap class {lane-internal boundary top-internal} {
    format "%s %s" $class [slack_text [dict get $figures $primary $class worst]]
}] ", "]
set inputs_note [expr {$without_top_parasitics ? ", development run without the top's parasitics" : ""}]
puts "flat timing $mode $corner: $verdict, $primary_check [picoseconds [dict get $figures $primary worst]] ps\
    ($classes_line), TNS [picoseconds [dict get $figures $primary tns]] ps,\
    [dict get $figures $primary failing] failing, $unconstrained unconstrained$inputs_note"
exit [expr {[llength $failures] ? 1 : 0}]
