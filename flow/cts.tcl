source flow/common.tcl
source flow/backend.tcl

read_db $out_dir/place.odb
read_constraints constraints/$design.func.sdc

# SETTINGS
routing_settings
set block [ord::get_db_block]

# PORT BUFFERS
# Every input except the clock gets a buffer at its pin. Synthesis and stitching left some ports straight on
# logic (dist_valid and dist_first on AND and OR gates, scan inputs on the first flop's SI pin).
buffer_ports -inputs

# CLOCK ARRIVALS
# A register's clock arrival, and the register that drives a pin through buffers and inverters only.
proc clock_arrival_ps {pin_name corner {clock rx_clk}} {
    # The arrivals are read from the timing graph, which an edit to the netlist leaves out of date.
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise]
    return [expr {[dict get $times $clock $corner] * 1e12}]
}

proc driving_register {iterm} {
    for {set hops 0} {$hops < 20} {incr hops} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match SDF* $master_name]} {
            return $inst
        }
        if {![regexp {^(BUF|INV|HB)} $master_name]} {
            return ""
        }
        set iterm [lindex [lmap candidate [$inst getITerms] {
            if {![$candidate isInputSignal]} continue
            set candidate
        }] 0]
    }
    return ""
}

# CLOCK TREES
# The top builds its own trunk and balances its groups (flow/cts_top.tcl); the partition takes the tree builder's
# tree whole.
if {$design eq "scfr_top"} {
    source flow/cts_top.tcl
} else {
    # SRAM CLOCK PINS
    # The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the registers around
    # them. Their clock pins leave the net here and join the register tree after it is built.
    foreach inst [instances_of $sram_master] {
        foreach pin {wclk rclk} {
            set iterm [$inst findITerm $pin]
            if {[[$iterm getNet] getName] ne "rx_clk"} {
                error "[$inst getName]/$pin is not on rx_clk"
            }
            $iterm disconnect
        }
    }

    # CLOCK TREE
    # BUFx12 at every level gives about 40 ps a level. Clusters of up to 20 sinks within 60 um keep the register
    # tree at four to five levels. The tree builder puts the clock gates on a tree of their own and delays the free
    # registers to match the gated ones (12 delay buffers in the partition, 83 at the top). Taking the gates as
    # sinks like the registers instead (-no_insertion_delay) clocked the top's gated registers up to 420 ps after
    # the free ones.
    clock_tree_synthesis -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L \
        -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 60 \
        -repair_clock_nets

    # ROOT DRIVERS
    # The port's driver in the SDC (BUFx2) would drive the trunk from the edge to the tree's centre, which costs
    # about 110 ps. A BUFx16f just inside the pin takes the trunk and leaves the port a short stub.
    proc inside_pin {bterm distance} {
        set box [$bterm getBBox]
        set die [[ord::get_db_block] getDieArea]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set step [ord::microns_to_dbu $distance]
        set gaps [list [expr {$x - [$die xMin]}] [expr {[$die xMax] - $x}] \
                       [expr {$y - [$die yMin]}] [expr {[$die yMax] - $y}]]
        switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
            0 { set x [expr {[$box xMax] + $step}] }
            1 { set x [expr {[$box xMin] - $step}] }
            2 { set y [expr {[$box yMax] + $step}] }
            3 { set y [expr {[$box yMin] - $step}] }
        }
        return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
    foreach clock $tree_clocks {
        insert_buffer -net $clock -buffer_cell BUFx16f_ASAP7_75t_L \
            -location [inside_pin [$block findBTerm $clock] 1.0] \
            -buffer_name ${clock}_root -net_name ${clock}_trunk
    }
    # insert_buffer appends a number to the names it is given, so the trunk is found from the port: the net of the
    # one buffer that the port drives.
    proc trunk_net {clock} {
        set loads [[[[ord::get_db_block] findBTerm $clock] getNet] getITerms]
        if {[llength $loads] != 1} {
            error "FLOW CHECK FAILED: $clock drives [llength $loads] pins, not its root buffer alone"
        }
        foreach iterm [[[lindex $loads 0] getInst] getITerms] {
            if {[$iterm isOutputSignal]} {
                return [[$iterm getNet] getName]
            }
        }
        error "FLOW CHECK FAILED: the root buffer of $clock drives no net"
    }
    set clock_port [$block findBTerm rx_clk]

    # SRAMS ON THE REGISTER TREE
    # An SRAM's two clock pins load 50 fF, a leaf's worth of flops, so each SRAM gets a BUFx16f of its own near
    # its pins. The buffer is fed from the net that feeds an ungated leaf buffer, which puts the SRAM one buffer
    # stage from the tree's leaves, as its registers are. Of the leaf buffers within 80 um of the SRAM's clock pin,
    # the one whose output is clocked nearest the mean arrival of the registers that drive the SRAM's inputs is
    # taken; the nearest one alone left the top's SRAMs up to 94 ps after those registers. Ungated nets are found
    # from the port through buffers only, so no SRAM lands behind a clock gate.
    set leaf_buffers {}
    set pending [list [$clock_port getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {![string match BUFx* $master_name]} continue
            set output [lindex [lmap candidate [$inst getITerms] {
                if {![$candidate isOutputSignal]} continue
                set candidate
            }] 0]
            set output_net [$output getNet]
            if {$output_net eq "NULL"} continue
            lappend pending $output_net
            foreach load [$output_net getITerms] {
                if {[string match SDF* [[[$load getInst] getMaster] getName]]} {
                    lappend leaf_buffers [list $inst $net]
                    break
                }
            }
        }
    }
    if {![llength $leaf_buffers]} {
        error "no ungated leaf buffer found on the clock tree"
    }
    set sram_buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
    set strap_centres {}
    foreach swire [[$block findNet VDD] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box getDY] > [ord::microns_to_dbu 50]} {
                lappend strap_centres [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
    foreach inst [instances_of $sram_master] {
        set name [$inst getName]
        set clock_pin [$inst findITerm rclk]
        lassign [$clock_pin getAvgXY] found pin_x pin_y
        set sources {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {wclk rclk}} continue
            set source [driving_register $iterm]
            if {$source ne ""} {
                dict set sources [$source getName] 1
            }
        }
        set target ""
        if {[dict size $sources]} {
            set total 0.0
            foreach source [dict keys $sources] {
                set total [expr {$total + [clock_arrival_ps $source/CLK slow]}]
            }
            set target [expr {$total / [dict size $sources]}]
        }
        set best ""
        foreach leaf $leaf_buffers {
            lassign $leaf buffer feed
            lassign [$buffer getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance > [ord::microns_to_dbu 80] || $target eq ""} {
                set score [expr {1e6 + $distance}]
            } else {
                set score [expr {abs([clock_arrival_ps [$buffer getName]/Y slow] - $target)}]
            }
            if {$best eq "" || $score < $best_score} {
                set best $feed
                set best_score $score
                set best_distance $distance
            }
        }
        regsub -all {[^A-Za-z0-9]+} [string map {u_input_buffer "" u_bank.u_macro ""} $name] _ suffix
        set buffer [odb::dbInst_create $block $sram_buffer_master clkbuf_sram[string trimright $suffix _]]
        set sram_net [odb::dbNet_create $block "[$buffer getName]_net"]
        $sram_net setSigType CLOCK
        [$buffer findITerm A] connect $best
        [$buffer findITerm Y] connect $sram_net
        foreach pin {wclk rclk} {
            [$inst findITerm $pin] connect $sram_net
        }
        # Under the nearest core M5 supply strap on the pin side, clear of the keep-out; detailed placement
        # legalizes it. Right at the keep-out edge only the M1 and M2 rails fed it, and the static drop there read
        # 0.95% against the partition's 0.75%.
        set sram_box [$inst getBBox]
        set mirrored [expr {[$inst getOrient] eq "MY"}]
        if {$mirrored} {
            set edge [expr {[$sram_box xMax] + [ord::microns_to_dbu $sram_halo]}]
        } else {
            set edge [expr {[$sram_box xMin] - [ord::microns_to_dbu $sram_halo]}]
        }
        set strap_x ""
        foreach x $strap_centres {
            if {$mirrored ? $x <= $edge : $x >= $edge} continue
            if {$strap_x eq "" || abs($x - $edge) < abs($strap_x - $edge)} {
                set strap_x $x
            }
        }
        set buffer_x [expr {$strap_x - [$sram_buffer_master getWidth] / 2}]
        $buffer setLocation $buffer_x $pin_y
        $buffer setPlacementStatus PLACED
        puts [format "SRAM clock: %s fed from %s, its leaf buffer %.1f um away, its registers at %s ps, buffer at x = %.2f um" \
            $name [$best getName] [ord::dbu_to_microns $best_distance] \
            [expr {$target eq "" ? "-" : [format %.1f $target]}] [ord::dbu_to_microns $buffer_x]]
    }
}
global_connect

# CONSTRAINTS AFTER THE TREE
# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints constraints/$design.func.sdc
estimate_parasitics -placement
report_corners "cts before repair"

# CLOCK REPORT

set stream [open $out_dir/reports/cts_clock.txt w]
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
foreach clock $tree_clocks {
    foreach corner $corners {
        puts $stream [format "%s mean register clock arrival, %s: %.1f ps" $clock $corner \
            [mean_clock_arrival $clock $corner]]
    }
    set arrivals {}
    dict for {pin values} [dict get $latencies $clock] {
        dict for {corner seconds} $values {
            dict lappend arrivals $corner [expr {$seconds * 1e12}]
        }
    }
    dict for {corner values} $arrivals {
        puts $stream [format "%s register clock arrival, %s: %d pins, %.1f to %.1f ps" $clock $corner \
            [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
}
# A partition's registers are clocked at its pin's arrival plus the insertion delay that its view states.
foreach inst [instances_of $partition_master] {
    set line [format "partition %s rx_clk" [$inst getName]]
    foreach corner $corners {
        set pin [clock_arrival_ps [$inst getName]/rx_clk $corner]
        append line [format "  %s: pin %.1f ps, registers %.1f ps" $corner $pin \
            [expr {$pin + [view_insertion_ps $corner]}]]
    }
    puts $stream $line
}
puts $stream "SRAM clock arrival against the registers that drive its inputs (ps)"
foreach inst [instances_of $sram_master] {
    set name [$inst getName]
    set sources {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {wclk rclk}} continue
        set source [driving_register $iterm]
        if {$source ne ""} {
            dict set sources [$source getName] 1
        }
    }
    set line [format "  %-55s %4d registers" $name [dict size $sources]]
    foreach corner $corners {
        set total 0.0
        foreach source [dict keys $sources] {
            set total [expr {$total + [clock_arrival_ps $source/CLK $corner]}]
        }
        set mean [expr {[dict size $sources] ? $total / [dict size $sources] : 0.0}]
        append line [format "  %s %.1f against %.1f" $corner [clock_arrival_ps $name/rclk $corner] $mean]
    }
    puts $stream $line
}
close $stream

# The tree before repair, for reading its paths.
write_db $out_dir/cts_tree.odb

# TIMING REPAIR
repair_timing -setup -repair_tns 100 -verbose
report_corners "cts after setup repair"
# Hold keeps 5 ps at every corner for flat timing at the top, which reads a few ps worse than the partition
# alone. Extracted wires read up to 11 ps worse at the fast corner than the routing estimate on a few endpoints,
# but margins of 10 and 16 ps, which would cover that, took 4,094 and 7,720 hold buffers, and global routing
# then overflowed along the south edge.
# Hold repair may use the kit's delay cells (HB1 to HB4), which the platform's *xp* pattern bars: at the top one
# of them stands for several buffers on the scan paths between gated branches. Where the buffer budget runs out
# (RSZ-0060), the stage goes on with what is left, and the misses show in the reports and at sign-off.
repair_hold 5.0
report_corners "cts after hold repair"

# DETAILED PLACEMENT
if {$design eq "scfr_top"} {
    source flow/fences.tcl
    legalize_top
    # Repair buffers that stood over a partition went to a band, and legalization moved others out of full
    # channels: setup fell from -56.6 to -183.5 ps and hold from +17.4 to -184.5 ps at the slow corner on one trial
    # floorplan. A second round repairs from the legal places, and its few new cells are legalized again.
    estimate_parasitics -placement
    report_corners "cts after legalization"
    repair_timing -setup -repair_tns 100
    repair_hold 5.0
    report_corners "cts after second repair"
    legalize_top
} else {
    detailed_placement
}
optimize_mirroring
global_connect
estimate_parasitics -placement
report_corners "cts final"

# REPORTS
set report $out_dir/reports/cts_timing.txt
report_paths $report
report_clock_skew -setup >> $report
report_clock_skew -hold >> $report
utl::redirectFileBegin $out_dir/reports/cts_area.txt
report_design_area
report_cell_usage -verbose
utl::redirectFileEnd

# CHECKS
check_placement -verbose
check_supplies
check_constrained
if {$design eq "scfr_top"} {
    check_isolated_clock tx_clk {rx_clk cfg_clk}
}

write_db $out_dir/cts.odb
