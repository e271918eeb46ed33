proc stop {status message} {
    puts "LIBERTY VS FLAT [expr {$status == 1 ? "FAILED" : "ERROR"}]: $message"
    exit $status
}

proc require_env {names} {
    foreach name $names {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            stop 2 "$name is not set"
        }
    }
}

# A pin group is every connected pin of one instance that shares the name's first word and its direction
# (dist_* in).
proc pin_groups {instances} {
    set groups {}
    foreach instance $instances {
        foreach pin [get_pins $instance/*] {
            if {[get_nets -quiet -of_objects $pin] in {"" NULL}} {
                continue
            }
            set name [get_property $pin lib_pin_name]
            set direction [expr {[get_property $pin direction] eq "input" ? "in" : "out"}]
            dict lappend groups [list $instance [regsub {_.*} $name {_*}] $direction] $pin
        }
    }
    return $groups
}

# A pin whose net on the top's side comes from or goes to a top port, the clock pin included.
proc reaches_port {pin} {
    set net [get_nets -of_objects $pin]
    if {[get_property $pin direction] eq "input"} {
        set ends [get_fanin -to $net -startpoints_only -flat]
    } else {
        set ends [get_fanout -from $net -endpoints_only -flat]
    }
    foreach end $ends {
        if {[$end is_top_level_port]} {
            return 1
        }
    }
    return 0
}

# The worst path through any of the pins: {slack startpoint endpoint}, or {} where none is timed.
proc worst_path {side pins} {
    set worst {}
    foreach end [find_timing_paths -path_delay $side -through $pins -group_path_count 1 -endpoint_path_count 1] {
        set slack [sta::time_sta_ui [$end slack]]
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set start [sta::get_full_name [[[$end path] start_path] pin]]
            set worst [list $slack $start [sta::get_full_name [$end pin]]]
        }
    }
    return $worst
}

proc format_slack {slack} {
    if {$slack eq ""} {
        return [format %9s untimed]
    }
    return [format %9.1f $slack]
}

# An error of STA or of this script is status 2, never the status 1 of a difference.
try {
    source [file join [file dirname [info script]] sta_read.tcl]

    # INPUTS
    require_env {SIDE MODE CORNER}
    set side $::env(SIDE)
    set mode $::env(MODE)
    set corner $::env(CORNER)
    if {$side ni {liberty flat compare} || $mode ni {func shift} || $corner ni {slow typical fast}} {
        stop 2 "SIDE must be liberty, flat or compare, MODE func or shift and CORNER slow, typical or fast"
    }
    set top scfr_top
    set part_instances {u_part0 u_part1 u_part2 u_part3}
    # A view that is off by more than the 10 ps of hold uncertainty can let the top pass a real hold miss.
    set tolerance 10.0 ;# ps

    if {$side ne "compare"} {
        require_env {KIT TOP_NETLIST TOP_SPEF RESULT}
        set kit $::env(KIT)
        set constraints [list constraints/$top.$mode.sdc]
        set netlists [list $::env(TOP_NETLIST)]
        set files [list {*}$netlists {*}$constraints $::env(TOP_SPEF)]
        if {$side eq "flat"} {
            require_env {PART_NETLIST PART_SPEF}
            lappend netlists $::env(PART_NETLIST)
            lappend files $::env(PART_NETLIST) $::env(PART_SPEF)
        } else {
            require_env PART_LIBERTY
            lappend files $::env(PART_LIBERTY)
        }

        # LIBRARIES
        # One corner a session, because a session with both corners mixes their clock latencies.
        set libraries [corner_libraries $kit $corner]
        if {$side eq "liberty"} {
            lappend libraries $::env(PART_LIBERTY)
        }
        require_files [concat $files $libraries]
        read_libraries $libraries

        # NETLISTS
        set part_view [dict get {liberty liberty flat netlist} $side]
        set drivers [read_netlists $top $netlists $part_instances $part_view]

        # CONSTRAINTS
        read_constraints $constraints

        # PARASITICS
        if {$side eq "flat"} {
            read_parasitics $::env(TOP_SPEF) $::env(PART_SPEF) $part_instances $drivers
        } else {
            read_parasitics $::env(TOP_SPEF) "" {} $drivers
        }

        # CROSS-LEVEL PATHS
        # A path between a partition pin and a top port is timed against the port's budget, which counts from the
        # mean clock arrival at the session's registers, and the partition's registers enter that mean only in the
        # flat session. Such pins are left out.
        set rows {}
        set port_groups {}
        set timed 0
        dict for {key pins} [pin_groups $part_instances] {
            set register_pins [lmap pin $pins {expr {[reaches_port $pin] ? [continue] : $pin}}]
            if {![llength $register_pins]} {
                lappend port_groups $key
                continue
            }
            if {[llength $register_pins] < [llength $pins]} {
                puts "$key: [expr {[llength $pins] - [llength $register_pins]}] pins that reach a top port left out"
            }
            set row {}
            foreach {delay check} {max setup min hold} {
                set worst [worst_path $delay $register_pins]
                dict set row $check $worst
                if {[llength $worst]} {
                    incr timed
                    puts [format "%-22s %-5s %9.1f  %s -> %s" $key $check {*}$worst]
                }
            }
            dict set rows $key $row
        }
        if {!$timed} {
            stop 2 "no path between a top register and a partition pin is timed"
        }
        set stream [open $::env(RESULT) w]
        puts $stream [list side $side mode $mode corner $corner top_netlist $::env(TOP_NETLIST) \
                          top_spef $::env(TOP_SPEF) files $files rows $rows port_groups $port_groups]
        close $stream
        puts "$side timing of the cross-level paths written to $::env(RESULT)"
        exit 0
    }

    # COMPARISON
    require_env {LIBERTY_RESULT FLAT_RESULT}
    set results {}
    foreach {name file} [list liberty $::env(LIBERTY_RESULT) flat $::env(FLAT_RESULT)] {
        require_files [list $file]
        set stream [open $file]
        set result [read $stream]
        close $stream
        if {[catch {dict get $result side} found] || $found ne $name} {
            stop 2 "$file holds no $name result"
        }
        dict set results $name $result
    }
    foreach field {mode corner top_netlist top_spef} {
        set values [lmap name {liberty flat} {dict get $results $name $field}]
        if {[lindex $values 0] ne [lindex $values 1]} {
            stop 2 "the two results were timed on different inputs, $field [join $values { and }]"
        }
    }
    if {[dict get $results liberty mode] ne $mode || [dict get $results liberty corner] ne $corner} {
        stop 2 "the results are of [dict get $results liberty mode] at [dict get $results liberty corner]"
    }
    set liberty_rows [dict get $results liberty rows]
    set flat_rows [dict get $results flat rows]
    set keys [lsort -unique [concat [dict keys $liberty_rows] [dict keys $flat_rows]]]

    puts ""
    puts "cross-level paths of $top, mode $mode, corner $corner (ps)"
    puts "worst slack with the partition's Liberty view (lib) and flat, diff = lib - flat"
    foreach name {liberty flat} {
        puts [format "%-8s %s" $name: [join [dict get $results $name files] {, }]]
    }
    puts [format "%-8s %-12s %-3s  %9s %9s %7s  %9s %9s %7s" instance group dir "setup lib" "flat" diff \
              "hold lib" "flat" diff]
    set misses {}
    set untimed {}
    set compared 0
    foreach key $keys {
        set line [format "%-8s %-12s %-3s" {*}$key]
        set row_timed 0
        foreach check {setup hold} {
            set slacks {}
            foreach rows [list $liberty_rows $flat_rows] {
                set worst [expr {[dict exists $rows $key $check] ? [dict get $rows $key $check] : {}}]
                lappend slacks [lindex $worst 0]
            }
            lassign $slacks liberty flat
            if {$liberty eq "" && $flat eq ""} {
                append line [format "  %9s %9s %7s" - - -]
                continue
            }
            set row_timed 1
            if {$liberty eq "" || $flat eq ""} {
                append line [format "  %s %s %7s" [format_slack $liberty] [format_slack $flat] one-way]
                lappend misses "$key $check timed one way only"
                continue
            }
            incr compared
            set difference [expr {$liberty - $flat}]
            append line [format "  %9.1f %9.1f %7.1f" $liberty $flat $difference]
            if {abs($difference) > $tolerance} {
                lappend misses [format "%s %s differs by %.1f ps" $key $check $difference]
            }
        }
        if {$row_timed} {
            puts $line
        } else {
            lappend untimed $key
        }
    }
    if {[llength $untimed]} {
        puts "untimed both ways: [join $untimed {, }]"
    }
    set port_groups [lsort -unique [concat [dict get $results liberty port_groups] [dict get $results flat port_groups]]]
    if {[llength $port_groups]} {
        puts "left out, joined to a top port: [join $port_groups {, }]"
    }
    if {!$compared} {
        stop 2 "no cross-level path is timed both ways"
    }
    puts [format "%d slacks compared, tolerance %.0f ps" $compared $tolerance]
    if {[llength $misses]} {
        foreach miss $misses {
            puts "over the tolerance: $miss"
        }
        stop 1 "[llength $misses] of the cross-level slacks differ by more than $tolerance ps"
    }
    puts "LIBERTY VS FLAT PASSED"
} on error {message} {
    stop 2 $message
}
