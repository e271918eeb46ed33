# Procedures and settings of the stages from the clock tree on, after flow/common.tcl.
# Setup and hold at each corner, one line a corner, for the logs.
proc report_corners {label} {
    foreach corner $::corners {
        set scene [sta::find_scene $corner]
        puts [format "%s, %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    }
}

# The summary of the worst paths at each corner, and the worst setup and hold paths in full.
proc report_paths {report} {
    set stream [open $report w]
    foreach corner $::corners {
        set scene [sta::find_scene $corner]
        puts $stream [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    }
    close $stream
    foreach corner $::corners {
        report_checks -path_delay max -scenes $corner -group_path_count 10 -endpoint_path_count 1 \
            -format summary >> $report
        report_checks -path_delay min -scenes $corner -group_path_count 10 -endpoint_path_count 1 \
            -format summary >> $report
    }
    report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew capacitance fanout} \
        >> $report
    report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {slew capacitance fanout} \
        >> $report
}

# The clocks that each level's tree serves, and the settings every stage from the tree on reads.
if {$design eq "scfr_part"} {
    set tree_clocks {rx_clk}
} else {
    set tree_clocks {rx_clk cfg_clk tx_clk}
}
proc routing_settings {} {
    source $::kit/setRC.tcl
    set top_layer [lindex [split $::signal_layers -] 1]
    set_routing_layers -signal $::signal_layers -clock M4-$top_layer
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}
    # The platform estimates clock wires at 51 ohm/um, while the tree is routed on M4 and up (19 ohm/um on M5).
    set_wire_rc -clock -layer M5
}

# Hold repair with the kit's delay cells allowed for its span alone; a buffer budget that runs out (RSZ-0060)
# ends the repair, not the stage.
proc repair_hold {margin} {
    set delay_cells {HB*_ASAP7_75t_L HB*_ASAP7_75t_R}
    unset_dont_use $delay_cells
    if {[catch {repair_timing -hold -hold_margin $margin -verbose} message]} {
        puts "hold repair stopped: $message"
    }
    set_dont_use $delay_cells
}
