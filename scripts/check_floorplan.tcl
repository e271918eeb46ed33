set design $::env(DESIGN)
set database $::env(CHECK_ODB)
if {![file readable $database]} {
    puts "FAIL database: $database can't be read"
    exit 1
}
read_db $database
set block [ord::get_db_block]

# TARGETS
set sram_master fakeregfile_128x64
set partition_master scfr_part
set partition_clock_pin rx_clk
set max_chain_flops 1000
if {$design eq "scfr_part"} {
    set utilization_band {0.50 0.62}
    set sram_keepout 2.0
    set top_signal_layer M6
    set top_supply_layer M6
} else {
    set sram_keepout 0.54
    set max_channel 12.0
    set top_signal_layer M7
    set top_supply_layer M9
}

set results {}
proc record {item status detail} {
    lappend ::results [list $item $status $detail]
    puts [format "%-8s %-12s %s" $status $item $detail]
}

proc um {value} {
    return [ord::dbu_to_microns $value]
}

proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc grow {box margin} {
    lassign $box x0 y0 x1 y1
    return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

proc layer_number {name} {
    return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

set die [box_um [$block getDieArea]]
lassign $die die_x0 die_y0 die_width die_height
set core [box_um [$block getCoreArea]]
set srams [instances_of $sram_master]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

# UTILIZATION
# Cells, taps and macros over the core.
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst isPlaced] && ![string match FILLER* [$master getName]]} {
        set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
lassign $core core_x0 core_y0 core_x1 core_y1
set utilization [expr {$used / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
if {$design eq "scfr_part"} {
    lassign $utilization_band low high
    set status [expr {$utilization >= $low && $utilization <= $high ? "PASS" : "FAIL"}]
    record utilization $status [format "%.1f%% of the core (band %.0f%% to %.0f%%)" [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]
} else {
    # The top's own utilization is not planned: its outline and channels are.
    set ratio [expr {$die_width / $die_height}]
    set status [expr {abs($ratio - 2.0) <= 0.02 ? "PASS" : "FAIL"}]
    record outline $status [format "%.3f x %.3f um, %.3f:1 (2:1 planned), utilization %.1f%%" $die_width $die_height $ratio [expr {100 * $utilization}]]

    set partitions [lsort -real -index 0 [lmap inst [instances_of $partition_master] {box_um [$inst getBBox]}]]
    set gaps {}
    set previous_east $die_x0
    foreach box $partitions {
        lassign $box x0 y0 x1 y1
        lappend gaps [expr {$x0 - $previous_east}] [expr {$y0 - $die_y0}] [expr {$die_height - $y1}]
        set previous_east $x1
    }
    lappend gaps [expr {$die_width - $previous_east}]
    set widest [tcl::mathfunc::max {*}$gaps]
    set status [expr {[llength $partitions] == 4 && $widest <= $max_channel + 1e-6 ? "PASS" : "FAIL"}]
    record channels $status [format "%d partitions, widest channel %.3f um (at most %.1f)" [llength $partitions] $widest $max_channel]
}

# KEEP-OUTS
# No cell other than a tap or end cap within the keep-out of an SRAM, and none on a partition.
set intruders {}
set keepouts {}
foreach inst $srams {
    lappend keepouts [list [$inst getName] [grow [box_um [$inst getBBox]] [expr {$sram_keepout - 0.001}]]]
}
foreach inst [instances_of $partition_master] {
    lappend keepouts [list [$inst getName] [grow [box_um [$inst getBBox]] -0.001]]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    if {![$inst isPlaced]} continue
    set box [box_um [$inst getBBox]]
    foreach keepout $keepouts {
        if {[overlaps $box [lindex $keepout 1]]} {
            lappend intruders "[$inst getName] in [lindex $keepout 0]"
            break
        }
    }
}
set status [expr {[llength $keepouts] && ![llength $intruders] ? "PASS" : "FAIL"}]
record keep-outs $status "[llength $keepouts] macros, $sram_keepout um round each SRAM, [llength $intruders] cells inside [lrange $intruders 0 2]"

# MACRO ORIENTATION
# Partition: lane 0 mirrored (MY) on the west edge, lane 1 upright (R0) on the east edge, pins facing the logic.
# Top: partitions upright, collector SRAMs mirrored about x (MX), pins facing west with read data at the north end.
set wrong {}
foreach inst $macros {
    set name [$inst getName]
    set orient [$inst getOrient]
    if {[[$inst getMaster] getName] eq $sram_master && $design eq "scfr_part"} {
        if {![regexp {g_lane\\?\[(\d+)\\?\]} $name -> lane]} {
            lappend wrong "$name has no lane"
            continue
        }
        set expected [expr {$lane == 0 ? "MY" : "R0"}]
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        set edge_ok [expr {$lane == 0 ? abs($x0 - $core_x0) < 0.01 : abs($x1 - $core_x1) < 0.01}]
        if {!$edge_ok} {
            lappend wrong "$name is off its edge"
        }
    } elseif {[[$inst getMaster] getName] eq $sram_master} {
        set expected MX
    } else {
        set expected R0
    }
    if {$orient ne $expected} {
        lappend wrong "$name is $orient, not $expected"
    }
}
set status [expr {[llength $macros] && ![llength $wrong] ? "PASS" : "FAIL"}]
record orientation $status "[llength $macros] macros, [llength $wrong] wrong: [join [lrange $wrong 0 2] {; }]"

# MACRO PINS
# Every SRAM's pin edge faces open channel: the 2 um strip beyond it lies in the core and clear of partitions and
# other macros. At the top the read-data pins also sit at the end of the pin edge nearer the cells that load
# them, which is the select chain's stage in the north band.
proc signal_pin_box {inst pattern} {
    set box {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK} || ![string match $pattern [[$iterm getMTerm] getName]]} {
            continue
        }
        set pin [box_um [$iterm getBBox]]
        if {![llength $box]} {
            set box $pin
        } else {
            set box [list [expr {min([lindex $box 0], [lindex $pin 0])}] [expr {min([lindex $box 1], [lindex $pin 1])}] \
                          [expr {max([lindex $box 2], [lindex $pin 2])}] [expr {max([lindex $box 3], [lindex $pin 3])}]]
        }
    }
    return $box
}

# Mean centre of the cells on the nets of an instance's pins that match a pattern
proc connected_centre {inst pattern} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {![string match $pattern [[$iterm getMTerm] getName]] || [set net [$iterm getNet]] eq "NULL"} continue
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || [[$cell getMaster] isBlock]} continue
            lassign [box_um [$cell getBBox]] x0 y0 x1 y1
            set sum_x [expr {$sum_x + ($x0 + $x1) / 2}]
            set sum_y [expr {$sum_y + ($y0 + $y1) / 2}]
            incr count
        }
    }
    return [expr {$count ? [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] : {}}]
}

set strip 2.0
set faults {}
foreach inst $srams {
    set name [$inst getName]
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    lassign [signal_pin_box $inst *] px0 py0 px1 py1
    if {abs($px0 - $x0) < 0.01 && $px1 - $px0 < 1.0} {
        set side west
        set facing [list [expr {$x0 - $strip}] $y0 $x0 $y1]
    } elseif {abs($px1 - $x1) < 0.01 && $px1 - $px0 < 1.0} {
        set side east
        set facing [list $x1 $y0 [expr {$x1 + $strip}] $y1]
    } else {
        lappend faults "$name has its pins on no single vertical edge"
        continue
    }
    lassign $facing fx0 fy0 fx1 fy1
    if {$fx0 < $core_x0 - 0.001 || $fx1 > $core_x1 + 0.001} {
        lappend faults "$name faces the core's $side edge"
    }
    foreach other $macros {
        if {$other ne $inst && [overlaps [grow $facing -0.001] [box_um [$other getBBox]]]} {
            lappend faults "$name faces [$other getName] on its $side"
            break
        }
    }
    if {$design eq "scfr_top"} {
        lassign [signal_pin_box $inst rdata_out*] rx0 ry0 rx1 ry1
        set loads [connected_centre $inst rdata_out*]
        set middle [expr {($y0 + $y1) / 2}]
        if {![llength $loads]} {
            lappend faults "$name has no loads on its read-data pins"
        } elseif {(($ry0 + $ry1) / 2 - $middle) * ([lindex $loads 1] - $middle) <= 0} {
            lappend faults [format "%s has its read data at y %.1f to %.1f, away from its loads at y %.1f" $name \
                $ry0 $ry1 [lindex $loads 1]]
        }
    }
}
set status [expr {[llength $srams] && ![llength $faults] ? "PASS" : "FAIL"}]
record macro-pins $status "[llength $srams] SRAMs, [llength $faults] faults: [join [lrange $faults 0 2] {; }]"

# FENCES
# The top's fenced units (flow/regions.tcl): each unit's flops and clock gates, found by name, are members of
# its group, every member lies inside its region, and each region lies in its band. Gates that join a group by
# their loads are held to their region like the flops.
if {$design eq "scfr_top"} {
    set partition_boxes [lsort -real -index 0 [lmap inst [instances_of $partition_master] {box_um [$inst getBBox]}]]
    set north_band [lindex $partition_boxes 0 3]
    set south_band [lindex $partition_boxes 0 1]
    set east_channel [lindex $partition_boxes end 2]
    set west_channel [lindex $partition_boxes 0 0]
    # A box inside a vertical channel between two neighbouring partitions, within the partitions' row
    proc in_upright {partition_boxes bx0 by0 bx1 by1} {
        foreach box $partition_boxes next [lrange $partition_boxes 1 end] {
            if {$next eq ""} break
            if {$bx0 >= [lindex $box 2] - 0.001 && $bx1 <= [lindex $next 0] + 0.001 &&
                $by0 >= [lindex $box 1] - 0.001 && $by1 <= [lindex $box 3] + 0.001} {
                return 1
            }
        }
        return 0
    }
    # unit: name pattern (a regular expression), group pattern, where its region must lie (north or south band,
    # east or west edge channel, upright: a vertical channel between two partitions, or channel: either of the last
    # two)
    set fenced_units {
        select-chain   {^u_collector\.u_select_chain\.}                        select_chain_stage* north
        rotation       {^u_collector\.u_rotation\.(?!rho_|restart_queue)}      rotation_lane*      upright
        rotation-queue {^u_collector\.u_rotation\.(rho_|restart_queue)}       collector_output    north
        column         {^u_collector\.g_column\\?\[\d\\?\]\.}                collector_column*   channel
        sequencer      {^u_collector\.u_read_sequencer\.}                      read_sequencer      north
        distributor    {^u_distributor\.cut_data}                              distributor_front   west
        output         {^u_collector\.u_output\.}                              collector_output    north
        pt-south       {^u_passthrough\.south_stage}                           passthrough_south   south
        pt-north       {^u_passthrough\.north_stage}                           passthrough_north   north
    }
    set faults {}
    set groups {}
    foreach group [$block getGroups] {
        dict set groups [$group getName] $group
    }
    foreach {unit pattern group_pattern band} $fenced_units {
        set unit_groups [lmap name [dict keys $groups] {
            expr {[string match $group_pattern $name] ? [dict get $groups $name] : [continue]}
        }]
        if {![llength $unit_groups]} {
            lappend faults "$unit has no group"
            continue
        }
        foreach group $unit_groups {
            set region [$group getRegion]
            if {$region eq "NULL" || ![llength [$region getBoundaries]]} {
                lappend faults "[$group getName] has no region"
                continue
            }
            foreach box [$region getBoundaries] {
                lassign [box_um $box] bx0 by0 bx1 by1
                set inside [switch $band {
                    north { expr {$by0 >= $north_band - 0.001} }
                    south { expr {$by1 <= $south_band + 0.001} }
                    east  { expr {$bx0 >= $east_channel - 0.001} }
                    west  { expr {$bx1 <= $west_channel + 0.001} }
                    upright { in_upright $partition_boxes $bx0 $by0 $bx1 $by1 }
                    channel { expr {[in_upright $partition_boxes $bx0 $by0 $bx1 $by1] || $bx0 >= $east_channel - 0.001} }
                }]
                if {!$inside} {
                    lappend faults [format "%s region (%.1f %.1f %.1f %.1f) leaves the %s band" [$group getName] \
                        $bx0 $by0 $bx1 $by1 $band]
                }
            }
        }
        set flops 0
        set outside 0
        foreach inst [$block getInsts] {
            set master_name [[$inst getMaster] getName]
            if {![regexp {^(SDF|DFF|ICG)} $master_name] || ![regexp $pattern [$inst getName]]} continue
            incr flops
            set group [$inst getGroup]
            if {$group eq "NULL" || $group ni $unit_groups} {
                lappend faults "[$inst getName] of $unit is in no group of its unit"
                incr outside
            }
        }
        if {!$flops} {
            lappend faults "$unit has no flops"
        }
        puts [format "         fence: %-12s %4d flops and clock gates, %d outside their groups" $unit $flops $outside]
    }
    set members 0
    foreach group [dict values $groups] {
        set region [$group getRegion]
        if {$region eq "NULL"} continue
        set boxes [lmap box [$region getBoundaries] {box_um $box}]
        foreach inst [$group getInsts] {
            incr members
            if {![$inst isPlaced]} {
                lappend faults "[$inst getName] is not placed"
                continue
            }
            set cell [box_um [$inst getBBox]]
            lassign $cell cx0 cy0 cx1 cy1
            set inside 0
            foreach box $boxes {
                lassign $box bx0 by0 bx1 by1
                if {$cx0 >= $bx0 - 0.001 && $cy0 >= $by0 - 0.001 && $cx1 <= $bx1 + 0.001 && $cy1 <= $by1 + 0.001} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                lappend faults [format "%s at (%.2f, %.2f) outside region %s" [$inst getName] $cx0 $cy0 [$group getName]]
            }
        }
    }
    # No two fences overlap: the placer and the legalizer serve one region's cells first, and the output
    # register's fence over the last collector column's packed it into a third of its rows.
    set region_boxes {}
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend region_boxes [list [$region getName] {*}[box_um $box]]
        }
    }
    foreach a $region_boxes {
        foreach b $region_boxes {
            lassign $a name_a ax0 ay0 ax1 ay1
            lassign $b name_b bx0 by0 bx1 by1
            if {[string compare $name_a $name_b] >= 0} continue
            if {$ax0 < $bx1 - 0.001 && $bx0 < $ax1 - 0.001 && $ay0 < $by1 - 0.001 && $by0 < $ay1 - 0.001} {
                lappend faults "region $name_a overlaps region $name_b"
                puts "fence fault: region $name_a overlaps region $name_b"
            }
        }
    }
    # The strip between a partition and the SRAM pair beside it carries the pair's wires and holds no cell
    # but the pair's tie cells.
    set strips [lmap name [dict keys $groups] {expr {[string match sram_strip* $name] ? $name : [continue]}}]
    if {[llength $strips] != [llength [instances_of $sram_master]] / 2} {
        lappend faults "[llength $strips] strips fenced beside [expr {[llength [instances_of $sram_master]] / 2}] SRAM pairs"
    }
    foreach name $strips {
        foreach box [[[dict get $groups $name] getRegion] getBoundaries] {
            lassign [box_um $box] bx0 by0 bx1 by1
            foreach inst [$block getInsts] {
                set master [$inst getMaster]
                if {[$master isBlock] || [$master getType] in {CORE_TIEHIGH CORE_TIELOW CORE_WELLTAP ENDCAP}} continue
                lassign [box_um [$inst getBBox]] cx0 cy0 cx1 cy1
                if {$cx0 < $bx1 - 0.001 && $bx0 < $cx1 - 0.001 && $cy0 < $by1 - 0.001 && $by0 < $cy1 - 0.001} {
                    lappend faults "[$inst getName] stands in $name"
                    puts "fence fault: [$inst getName] ([$master getName]) stands in $name"
                }
            }
        }
    }
    set status [expr {[dict size $groups] && ![llength $faults] ? "PASS" : "FAIL"}]
    record fences $status "[dict size $groups] groups, $members members, [llength $faults] faults: [join [lrange $faults 0 2] {; }]"
}

# PIN SIDES
proc pin_place {bterm} {
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        return {}
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    lassign [box_um $box] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    if {$x0 <= $::die_x0 + 0.001} {
        set side west
    } elseif {$x1 >= $::die_width - 0.001} {
        set side east
    } elseif {$y0 <= $::die_y0 + 0.001} {
        set side south
    } elseif {$y1 >= $::die_height - 0.001} {
        set side north
    } else {
        set side inside
    }
    return [list $side $x $y $layer]
}

if {$design eq "scfr_part"} {
    set lane0_east 0.0
    set lane1_west $die_width
    set lane1_top 0.0
    foreach inst $srams {
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        if {$x1 < $die_width / 2} {
            set lane0_east [expr {max($lane0_east, $x1)}]
        } else {
            set lane1_west [expr {min($lane1_west, $x0)}]
            set lane1_top [expr {max($lane1_top, $y1)}]
        }
    }
    # pattern, side, and a condition on the pin's centre
    set rules [list \
        {dist_*}        south {$x > $lane0_east && $x < $lane1_west} \
        {rx_clk}        south 1 \
        {rst_n}         south 1 \
        {scan_*}        south 1 \
        {test_mode}     south 1 \
        {cfg_*}         north 1 \
        {sts_*}         north 1 \
        {col_*}         east  {$y > $lane1_top} \
        {VDD}           supply 1 \
        {VSS}           supply 1]
} else {
    set rules [list \
        {in_*}          west  {$y > 0.25 * $die_height && $y < 0.75 * $die_height} \
        {rx_clk}        west  1 \
        {rx_rst_n}      west  1 \
        {out_*}         east  1 \
        {s_axi_*}       north 1 \
        {pt_out*}       north 1 \
        {cfg_clk}       north 1 \
        {cfg_rst_n}     north 1 \
        {pt_in*}        south 1 \
        {tx_clk}        south 1 \
        {tx_rst_n}      south 1 \
        {scan_*}        south 1 \
        {test_mode}     south 1 \
        {VDD}           supply 1 \
        {VSS}           supply 1]
}
set misplaced {}
set signal_pins 0
set places [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set matched 0
    foreach {pattern side condition} $rules {
        if {![string match $pattern $name]} continue
        set matched 1
        if {$side eq "supply"} break
        incr signal_pins
        set place [pin_place $bterm]
        if {![llength $place]} {
            lappend misplaced "$name unplaced"
            break
        }
        lassign $place actual x y layer
        dict set places $name [list $x $y]
        if {$actual ne $side || ![expr $condition]} {
            lappend misplaced [format "%s on %s at (%.2f, %.2f)" $name $actual $x $y]
        }
        break
    }
    if {!$matched} {
        lappend misplaced "$name has no rule"
    }
}
set status [expr {$signal_pins && ![llength $misplaced] ? "PASS" : "FAIL"}]
record pin-sides $status "$signal_pins signal pins, [llength $misplaced] misplaced: [join [lrange $misplaced 0 2] {; }]"

if {$design eq "scfr_top"} {
    # Bus order: in_data rises from south to north by index, pt_in and pt_out run west to east and line up.
    set faults {}
    for {set bit 1} {$bit < 240} {incr bit} {
        if {[lindex [dict get $places "in_data\[$bit\]"] 1] <= [lindex [dict get $places "in_data\[[expr {$bit - 1}]\]"] 1]} {
            lappend faults "in_data\[$bit\] not north of bit [expr {$bit - 1}]"
        }
    }
    for {set bit 0} {$bit < 320} {incr bit} {
        set in_x [lindex [dict get $places "pt_in\[$bit\]"] 0]
        set out_x [lindex [dict get $places "pt_out\[$bit\]"] 0]
        if {abs($in_x - $out_x) > 0.001} {
            lappend faults "pt_out\[$bit\] not above pt_in\[$bit\]"
        }
        if {$bit > 0 && $in_x <= [lindex [dict get $places "pt_in\[[expr {$bit - 1}]\]"] 0]} {
            lappend faults "pt_in\[$bit\] not east of bit [expr {$bit - 1}]"
        }
    }
    set status [expr {![llength $faults] ? "PASS" : "FAIL"}]
    record bus-order $status "in_data south to north, pt west to east: [llength $faults] faults [lrange $faults 0 2]"
}

# ROUTING LAYERS
# Signal pins and the flow's routing setting stay at or below the level's top layer; supply shapes reach the
# level's top supply layer and nothing else uses M8 and M9.
set top_signal [layer_number $top_signal_layer]
set faults {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_signal} {
                lappend faults "pin [$bterm getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
set setting [odb::dbStringProperty_find $block flow_signal_layers]
if {$setting eq "NULL"} {
    lappend faults "the placement recorded no routing-layer setting"
} else {
    set setting [$setting getValue]
    if {[lindex [split $setting -] 1] ne $top_signal_layer} {
        lappend faults "the flow routes signals on $setting"
    }
}
set supply_top 0
foreach net [$block getNets] {
        foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set level [[$box getTechLayer] getRoutingLevel]
            if {$level == 0} continue
            set supply_top [expr {max($supply_top, $level)}]
        }
    }
}
# The layers of routed signal wires are judged by sign-off's routing check (routing.top_layer), which reads them
# afresh; this check reads the flow's setting above.
# Over a partition the top may use M7 alone, for signals and supply alike.
if {$design eq "scfr_top"} {
    set partition_boxes [lmap inst [instances_of $partition_master] {box_um [$inst getBBox]}]
    set below [layer_number M6]
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getRoutingLevel] > $below} continue
                foreach partition $partition_boxes {
                    if {[overlaps [box_um $box] $partition]} {
                        lappend faults "[$net getName] [[$box getTechLayer] getName] over a partition"
                        break
                    }
                }
            }
        }
    }
}
if {$supply_top != [layer_number $top_supply_layer]} {
    lappend faults "supply grid tops out at level $supply_top, not $top_supply_layer"
}
set status [expr {![llength $faults] ? "PASS" : "FAIL"}]
record layers $status "signals to $top_signal_layer, supply to $top_supply_layer: [llength $faults] faults [lrange $faults 0 2]"

# SCAN CHAINS
# A chain runs from a scan_in port through the SI pins of scan flops to a scan_out port. Each must hold at
# most 1,000 flops and one clock domain, traced back from the flops' clock pins to a clock port. At the top a
# chain may pass through a partition, from its scan_in pin to the scan_out pin of the same index; the chain
# inside is held to the same rules by the partition's own check, and its clock is the partition's clock pin.
proc clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return "unconnected"
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            return "undriven"
        }
        set inst [$driver getInst]
        set next ""
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
                set next $input
                break
            }
        }
        if {$next eq ""} {
            return "[$inst getName]"
        }
        set iterm $next
    }
    return "too deep"
}

# The next links of a chain from a net: scan_out ports, scan inputs of scan flops and partition scan inputs,
# found through buffers, inverters and lockup latches. A functional output port or gate on the same net is no
# link. A sound chain has exactly one.
proc chain_successors {net depth} {
    set found {}
    if {$net eq "NULL" || $depth > 16} {
        return $found
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend found [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SI" && [string match SDF* $master]} {
            lappend found [list flop $inst]
        } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
            lappend found [list partition [list $inst $index]]
        } elseif {[regexp {^(BUF|INV|HB)} $master] && $pin eq "A"} {
            lappend found {*}[chain_successors [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
        } elseif {[regexp {^(DLL|DHL)} $master] && $pin eq "D"} {
            lappend found {*}[chain_successors [[$inst findITerm Q] getNet] [expr {$depth + 1}]]
        }
    }
    return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set scan_inputs [lsort -dictionary [lmap bterm [$block getBTerms] {
    expr {[string match scan_in* [$bterm getName]] ? [$bterm getName] : [continue]}
}]]
if {$scan_flops == 0} {
    record scan NOT-RUN "no scan flops in the database: chains are not inserted yet, so chain length and clock domains are unchecked"
} else {
    set faults {}
    set lengths {}
    set through 0
    foreach port $scan_inputs {
        set net [[$block findBTerm $port] getNet]
        set flops 0
        set clocks {}
        set partitions {}
        set ended ""
        while {$ended eq ""} {
            set next [chain_successors $net 0]
            if {[llength $next] != 1} {
                set ended [expr {[llength $next] ? "in [llength $next] branches" : "open"}]
                break
            }
            lassign [lindex $next 0] kind item
            switch $kind {
                port {
                    set ended $item
                }
                flop {
                    incr flops
                    dict set clocks [clock_root [$item findITerm CLK]] 1
                    set net [[$item findITerm QN] getNet]
                }
                partition {
                    lassign $item inst index
                    lappend partitions "[$inst getName]/$index"
                    dict set clocks [clock_root [$inst findITerm $partition_clock_pin]] 1
                    set net [[$inst findITerm "scan_out\[$index\]"] getNet]
                }
            }
            if {$flops > 100000} {
                set ended "loop"
            }
        }
        lappend lengths $flops
        if {[llength $partitions]} {
            incr through
        }
        if {![string match scan_out* $ended]} {
            lappend faults "$port ends $ended after $flops flops"
        }
        if {[llength $partitions] > 1 || ([llength $partitions] && $flops)} {
            lappend faults "$port joins [join $partitions { and }] with $flops flops of this level"
        }
        if {$flops > $max_chain_flops} {
            lappend faults "$port holds $flops flops"
        }
        if {[dict size $clocks] > 1} {
            lappend faults "$port mixes [dict keys $clocks]"
        }
    }
    set chained [tcl::mathop::+ {*}$lengths]
    if {$chained != $scan_flops} {
        lappend faults "[expr {$scan_flops - $chained}] scan flops on no chain"
    }
    set status [expr {[llength $scan_inputs] && ![llength $faults] ? "PASS" : "FAIL"}]
    record scan $status "[llength $scan_inputs] chains, $through through partitions, $chained of $scan_flops scan flops, longest [tcl::mathfunc::max 0 {*}$lengths], [llength $faults] faults"
    foreach fault $faults {
        puts "         scan fault: $fault"
    }
}

# VERDICT
set failed [llength [lsearch -all -index 1 $results FAIL]]
set not_run [llength [lsearch -all -index 1 $results NOT-RUN]]
if {$failed} {
    puts "FLOORPLAN CHECK FAILED: $failed item(s) failed, $not_run not run ($database)"
    exit 1
}
if {$not_run} {
    puts "FLOORPLAN CHECK INCOMPLETE: $not_run item(s) not run, which is no pass ($database)"
    exit 3
}
puts "FLOORPLAN CHECK PASSED ($database)"
