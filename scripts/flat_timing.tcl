proc stop {status message} {
    puts "FLAT TIMING [expr {$status == 1 ? "FAILED" : "ERROR"}]: $message"
    exit $status
}

# An error of STA or of this script is status 2, never the status 1 of a timing miss.
try {
    source [file join [file dirname [info script]] sta_read.tcl]

    # INPUTS
    foreach name {TOP_NETLIST TOP_SPEF KIT MODE CORNER} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            stop 2 "$name is not set"
        }
    }
    set top [expr {[info exists ::env(TOP)] ? $::env(TOP) : "scfr_top"}]
    set part_instances "u_part0 u_part1 u_part2 u_part3"
    if {[info exists ::env(PART_INSTANCES)]} {
        set part_instances $::env(PART_INSTANCES)
    }
    set mode $::env(MODE)
    set corner $::env(CORNER)
    set kit $::env(KIT)
    if {$mode ni {func shift} || $corner ni {slow typical fast}} {
        stop 2 "MODE must be func or shift and CORNER slow, typical or fast"
    }
    set netlists [list $::env(TOP_NETLIST)]
    set constraints [list constraints/$top.$mode.sdc]
    if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
        lappend constraints $::env(EXTRA_SDC)
    }
    set files [list {*}$netlists {*}$constraints $::env(TOP_SPEF)]
    set part_spef ""
    if {[llength $part_instances]} {
        foreach name {PART_NETLIST PART_SPEF} {
            if {![info exists ::env($name)] || $::env($name) eq ""} {
                stop 2 "$name is not set"
            }
        }
        lappend netlists $::env(PART_NETLIST)
        set part_spef $::env(PART_SPEF)
        lappend files $::env(PART_NETLIST) $part_spef
    }

    # LIBRARIES
    # One corner a session, because a session with both corners mixes their clock latencies.
    set libraries [corner_libraries $kit $corner]
    require_files [concat $files $libraries]
    read_libraries $libraries

    # NETLISTS
    set drivers [read_netlists $top $netlists $part_instances netlist]

    # CONSTRAINTS
    read_constraints $constraints

    # PARASITICS
    read_parasitics $::env(TOP_SPEF) $part_spef $part_instances $drivers

    # TIMING
    set results {}
    foreach {side label} {max setup min hold} {
        set worst [sta::worst_slack_cmd $side]
        if {$worst > 1e20} {
            stop 2 "no $label path is timed"
        }
        set total [sta::total_negative_slack_cmd $side]
        dict set results $label [list [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
        run "report_checks $label" 0 [list report_checks -path_delay $side -group_path_count 10 \
                                          -endpoint_path_count 1 -format summary]
        run "report_checks $label" 0 [list report_checks -path_delay $side -format full_clock_expanded]
    }

    # CLOCK PAIRS
    # Worst slack of the paths between rx_clk and cfg_clk each way: the skew that the chip may spend between the two
    # pins, cfg_clk early taking it from rx_clk to cfg_clk setup and cfg_clk to rx_clk hold, late the other two.
    set pairs {}
    if {$mode eq "func" && [llength [get_clocks -quiet cfg_clk]] && [llength [get_clocks -quiet rx_clk]]} {
        foreach {from to} {rx_clk cfg_clk cfg_clk rx_clk} {
            foreach {side label} {max setup min hold} {
                set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
                    -group_path_count 1 -endpoint_path_count 1]
                if {![llength $paths]} {
                    stop 2 "no $label path from $from to $to is timed"
                }
                lappend pairs [format "clock pair %-7s to %-7s %-5s WNS %8.1f" $from $to $label \
                    [sta::time_sta_ui [[lindex $paths 0] slack]]]
            }
        }
    }

    # HOLD INSIDE THE PARTITIONS
    set inside 0
    set ends [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 1000000 -endpoint_path_count 1]
    foreach end $ends {
        set pin [sta::get_full_name [[$end vertex] pin]]
        foreach name $part_instances {
            if {[string match $name/* $pin]} {
                incr inside
                break
            }
        }
    }

    puts ""
    puts "flat timing of $top, mode $mode, corner $corner (ps)"
    dict for {label figures} $results {
        puts [format "%-6s WNS %8.1f  TNS %10.1f" $label {*}$figures]
    }
    foreach line $pairs {
        puts $line
    }
    puts "hold endpoints with negative slack: [llength $ends], of which $inside inside a partition"
    set missed [lmap {label figures} $results {expr {[lindex $figures 0] < 0.0 ? $label : [continue]}}]
    if {[llength $missed]} {
        stop 1 "negative [join $missed { and }] slack"
    }
    puts "FLAT TIMING PASSED"
} on error {message} {
    stop 2 $message
}
