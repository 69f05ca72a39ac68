# Hand-off SDC of one level and mode, which reads without the sign-off installation
#
# tclsh scripts/handoff_sdc.tcl SDC MODE SIGNOFF_RUN OUTPUT CHECKOUT

lassign $argv source_sdc mode run output checkout
set corners {SS TT FF}
if {[llength $argv] != 5 || $mode ni {func shift}} {
    error "usage: handoff_sdc.tcl SDC func|shift SIGNOFF_RUN OUTPUT CHECKOUT"
}

# Reference pins that sign-off chose at each corner
set references {}
foreach corner $corners {
    set path $run/timing/$mode/$corner/effective.sdc
    set file [open $path]
    set found {}
    while {[gets $file line] >= 0} {
        if {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{(\S+)\}\]} \
                 $line -> clock pin]} {
            dict set found $clock $pin 1
        }
    }
    close $file
    if {![dict size $found]} {
        error "$path: no reference pin"
    }
    dict for {clock pins} $found {
        if {[dict size $pins] != 1} {
            error "$path: [dict size $pins] reference pins for $clock"
        }
        dict set references $corner $clock [lindex [dict keys $pins] 0]
    }
    if {[lsort [dict keys [dict get $references $corner]]] ne [lsort [dict keys [dict get $references SS]]]} {
        error "$path: other clocks than at SS"
    }
}

# Top-level pieces of a script: comment lines, blank lines and whole commands
proc pieces {script} {
    set result {}
    set command ""
    foreach line [split $script \n] {
        if {$command eq "" && [regexp {^\s*(#.*)?$} $line]} {
            lappend result [expr {[string trim $line] eq "" ? "blank" : "comment"}] $line
            continue
        }
        append command $line \n
        if {[info complete $command]} {
            lappend result command [string trimright $command]
            set command ""
        }
    }
    if {$command ne ""} {
        error "incomplete command at the end: [string range $command 0 60]"
    }
    return $result
}

proc dedent {text} {
    set lines [split [string trim $text \n] \n]
    set margin 1000
    foreach line $lines {
        if {[string trim $line] ne ""} {
            regexp {^ *} $line indent
            set margin [expr {min($margin, [string length $indent])}]
        }
    }
    join [lmap line $lines { string range $line $margin end }] \n
}

# An if on the mode or on port_reference is decided here, and its chosen branch is kept. Any other
# command stays as written.
proc decide {command} {
    if {![regexp {^if\s} $command]} {
        return [list keep $command]
    }
    set branches {}
    set rest [lrange $command 1 end]
    while {[llength $rest]} {
        lassign $rest condition body
        lappend branches $condition $body
        set rest [lrange $rest 2 end]
        if {[lindex $rest 0] eq "elseif"} {
            set rest [lrange $rest 1 end]
        } elseif {[lindex $rest 0] eq "else"} {
            lappend branches 1 [lindex $rest 1]
            set rest {}
        } elseif {[llength $rest]} {
            error "cannot read: [string range $command 0 60]"
        }
    }
    if {![regexp {\$mode\M|SIGNOFF_MODE|port_reference} [join [dict keys $branches]]]} {
        return [list keep $command]
    }
    set judge [interp create -safe]
    $judge eval [list set mode $::mode]
    $judge eval [list set ::SIGNOFF_MODE $::mode]
    $judge eval {set ::port_reference {}}
    foreach {condition body} $branches {
        if {[$judge eval [list expr $condition]]} {
            interp delete $judge
            return [list [expr {[string match *SIGNOFF_MODE* $condition] ? "mode" : "body"}] \
                        [string map [list {$::SIGNOFF_MODE} $::mode] [dedent $body]]]
        }
    }
    interp delete $judge
    return [list drop ""]
}

# Comments stand with the command below them, and go where it goes
proc resolve {script} {
    set lines {}
    set comments {}
    foreach {kind text} [pieces $script] {
        if {$kind eq "comment"} {
            lappend comments $text
            continue
        }
        if {$kind eq "blank"} {
            lappend lines {*}$comments $text
            set comments {}
            continue
        }
        lassign [decide $text] verdict kept
        if {$verdict eq "keep"} {
            lappend lines {*}$comments $text
        } elseif {$verdict eq "body"} {
            lappend lines {*}$comments {*}[resolve $kept]
        } elseif {$verdict eq "mode"} {
            lappend lines "# Mode" $kept
        }
        set comments {}
    }
    lappend lines {*}$comments
    return $lines
}

# Blank lines left in pairs where a command was dropped are closed up
set file [open $source_sdc]
set body {}
foreach line [resolve [read $file]] {
    if {$line ne "" || [lindex $body end] ne ""} {
        lappend body $line
    }
}
close $file

set header {# Hand-off constraints of LEVEL in mode MODE, written by scripts/handoff_sdc.tcl from
# SOURCE and the reference registers of the sign-off run RUN, checkout CHECKOUT.
# Set SIGNOFF_CORNER to SS, TT or FF, as a Tcl global or in the environment, before reading this
# file: port delays count from the clock arrival at that corner's reference register.

# Corner
if {[info exists ::SIGNOFF_CORNER]} {
    set handoff_corner $::SIGNOFF_CORNER
} elseif {[info exists ::env(SIGNOFF_CORNER)]} {
    set handoff_corner $::env(SIGNOFF_CORNER)
} else {
    error "NAME: set SIGNOFF_CORNER to SS, TT or FF"
}

# Reference register of each clock, the one nearest the mean clock arrival at that corner
set handoff_references {
TABLE
}
if {![dict exists $handoff_references $handoff_corner]} {
    error "NAME: no corner $handoff_corner, only SS, TT or FF"
}
set ::port_reference [dict get $handoff_references $handoff_corner]
}
set table [join [lmap corner $corners { format "    %s {%s}" $corner [dict get $references $corner] }] \n]
set out [open $output w]
puts $out [string map [list LEVEL [file rootname [file tail $source_sdc]] MODE $mode \
    SOURCE [file tail [file dirname $source_sdc]]/[file tail $source_sdc] RUN $run CHECKOUT $checkout \
    NAME [file tail $output] TABLE $table] $header]
puts $out [join $body \n]
close $out
