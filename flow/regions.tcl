# Fences of the top's units, sourced by flow/global_place.tcl after the scan swap, which re-creates every flop.
# Each unit is a group on an exclusive region: its flops and clock gates by name, and the gates whose every load
# lies in the unit. Clock and repair buffers join no group, so the fences leave room around them.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set row_height 0.27

# Down and up to the rows, which start at the core's south edge
proc row_below {y} {
    return [expr {$::core_y0 + floor(($y - $::core_y0) / $::row_height + 1e-6) * $::row_height}]
}
proc row_above {y} {
    return [expr {$::core_y0 + ceil(($y - $::core_y0) / $::row_height - 1e-6) * $::row_height}]
}

# BANDS AND CHANNELS
set partition_boxes [lsort -real -index 0 [lmap inst [instances_of $partition_master] {
    set box [$inst getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}
}]]
set north_band_bottom [row_above [lindex $partition_boxes 0 3]]
set south_band_top [row_below [lindex $partition_boxes 0 1]]
# The vertical channel east of each partition, the east edge channel for partition 3
set channels {}
foreach box $partition_boxes next [lrange $partition_boxes 1 end] {
    set east [expr {$next eq "" ? $core_x1 : [lindex $next 0]}]
    lappend channels [list [lindex $box 2] $east]
}

# The lowest rows of the north band stay free along the partitions' north edge, for the block-set registers
# that drive their cfg_* pins and for the clock and hold buffers of the fenced units.
set free_rows 8
set north_fence_bottom [expr {$north_band_bottom + $free_rows * $row_height}]
set north_fence_top [row_below $core_y1]

# REGIONS
proc fence {name boxes} {
    set region [odb::dbRegion_create $::block $name]
    $region setRegionType EXCLUSIVE
    foreach box $boxes {
        lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
        odb::dbBox_create $region $x0 $y0 $x1 $y1
    }
    return [odb::dbGroup_create $region $name]
}

# Stage k of the select chain stands above the channel of partition k's SRAM pair, whose read-data pins end at
# the band, and hands its word east along the band to stage k + 1. A stage below the AXI port's pins ends at its
# channel's east edge, so that the configuration unit and the port's buffers have the band east of it: with the
# stage's fence to x = 139 um they were held to x = 139 to 147 um, 80% full, where the route stage left 34 of its
# 93 markers (build/t5).
set stage_reach 12.0
set axi_west [tcl::mathfunc::min {*}[lmap bterm [$block getBTerms] {
    expr {[string match s_axi_* [$bterm getName]] ? [ord::dbu_to_microns [[$bterm getBBox] xMin]] : 1e9}
}]]
set stage_groups {}
set stage_boxes {}
foreach channel $channels {
    lassign $channel west east
    set box_east [expr {min($east + $stage_reach, $core_x1)}]
    if {$box_east > $axi_west && $west < $axi_west} {
        set box_east $east
    }
    set box [list [expr {$west - $stage_reach}] $north_fence_bottom $box_east $north_fence_top]
    lappend stage_groups [fence select_chain_stage[llength $stage_boxes] [list $box]]
    lappend stage_boxes $box
}

# The lowest edge of the SRAM pair in each vertical channel
set pair_bottoms [lrepeat [llength $channels] $core_y1]
foreach inst [instances_of $sram_master] {
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    for {set k 0} {$k < [llength $channels]} {incr k} {
        lassign [lindex $channels $k] west east
        if {$x > $west && $x < $east} {
            lset pair_bottoms $k [expr {min([lindex $pair_bottoms $k], [ord::dbu_to_microns [$box yMin]])}]
        }
    }
}

# The rotation unit reads 14 bits of codes from each partition's lane writers and gives the output stage three
# bits, but its 960 store flops meet in wide 4:1 selects, so its own nets are many and short. Its rotation queue
# (rho_*, restart_queue), which turns every output word, stands with the output register. Its two lanes are
# apart until the match counts: each lane's code stores, selects and matches (pairs 0 to 11 for lane 0, 12 to 23
# for lane 1) stand in the lower part of a vertical channel of their own, lane 0 with the count pipeline and the
# rotation queue between partitions 2 and 3, lane 1 between partitions 1 and 2. Only the lane's matches of the
# middle count group and its last partial counts cross between them, through the south band. In one 11 um
# channel the stores and selects of both lanes overflowed its upright layers (M3, M5 and M7). The channel's
# mouth at the band and the collector column below each SRAM pair stay free.
set column_reach 36.0
set rotation_groups {}
foreach lane {0 1} channel_index {2 1} {
    lassign [lindex $channels $channel_index] west east
    lappend rotation_groups [fence rotation_lane$lane [list [list [expr {$west + $sram_halo}] \
        [row_above [expr {$south_band_top + 2.0}]] [expr {$east - $sram_halo}] \
        [row_below [expr {[lindex $pair_bottoms $channel_index] - $column_reach - 2.0}]]]]]
}

# Each collector column (the write control and lane writers of partition k) stands in the channel below its SRAM
# pair, over the channel's whole width. Unfenced, the columns' write controls were pulled to the read sequencer
# and the lane writers spread into the neighbouring channels, and their nets crossed the partitions at the height
# of the pairs. Fenced beside the pair as well, the lane writers filled the strip that carries the pair's pins,
# and global routing could not clear it (228 overflows left after 50 iterations, all beside the pairs).
set column_groups {}
foreach channel $channels pair_bottom $pair_bottoms {
    lassign $channel west east
    lappend column_groups [fence collector_column[llength $column_groups] [list [list [expr {$west + $sram_halo}] \
        [row_below [expr {$pair_bottom - $column_reach}]] $east [row_below [expr {$pair_bottom - 0.6}]]]]]
}

# The strip between a partition and the SRAM pair beside it carries wires alone: every signal pin of the pair,
# the read data up to the band and the write data up from the column. It is fenced for the pair's tie cells
# only, which drive the write-mask pins along its edge, so that no other cell is placed there. (A placement
# blockage there would serve as well, but the global placer then miscounts the room in every fence.)
set strip_groups {}
foreach channel $channels pair_bottom $pair_bottoms {
    lassign $channel west east
    set pair_west $east
    foreach inst [instances_of $sram_master] {
        set box [$inst getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        if {$x > $west && $x < $east} {
            set pair_west [expr {min($pair_west, [ord::dbu_to_microns [$box xMin]])}]
        }
    }
    lappend strip_groups [fence sram_strip[llength $strip_groups] [list [list $west [row_above $pair_bottom] \
        $pair_west $north_band_bottom]]]
}

# The read sequencer takes every column's counts and gives the chain its requests and the rotation unit its
# compares: it stands in the north band between chain stages 1 and 2.
set sequencer_group [fence read_sequencer [list [list [expr {[lindex $stage_boxes 1 2] + 1.0}] $north_fence_bottom \
    [expr {[lindex $stage_boxes 2 0] - 1.0}] $north_fence_top]]]

# The distributor's input register, cutter and first channel stage stand in the west channel beside the in_data
# pins. Its control flops, unfenced, were pulled into the vertical channels between the block-set gates of the
# north band and the partition stages of the south band, and their nets crossed the partitions.
set distributor_group [fence distributor_front [list [list $core_x0 $south_band_top \
    [expr {[lindex $partition_boxes 0 0] - $sram_halo}] $north_band_bottom]]]

# Both pass-through stages stand at their pins, in the outer rows of the south and the north band, so that each
# bit crosses the die on one M7 track between them.
proc pin_span {pattern} {
    set xs {}
    foreach bterm [$::block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        set box [$bterm getBBox]
        lappend xs [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]
    }
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}
set stage_rows 20
# The south stage's fence reaches 15 um past its pins at each end: held to the pins' span it was 62% full, and the
# placer piled the stage's 320 reset gates in two spots within it, where the detailed route left 363 of its 469
# markers after 10 iterations (the seventh round's build).
set south_reach 15.0
lassign [pin_span pt_in*] bus_west bus_east
set passthrough_south [fence passthrough_south [list [list [expr {$bus_west - $south_reach}] $core_y0 \
    [expr {$bus_east + $south_reach}] [expr {$core_y0 + $stage_rows * $row_height}]]]]
lassign [pin_span pt_out*] bus_west bus_east
set passthrough_north [fence passthrough_north [list [list [expr {$bus_west - 1.0}] \
    [expr {$north_fence_top - $stage_rows * $row_height}] [expr {$bus_east + 1.0}] $north_fence_top]]]

# The output register and the rotation queue stand in the north band west of the last chain stage, beside the
# out_* pins at the band's east end. Below partition 3's SRAM pair, in the east edge channel, the chain's word
# came down past the pair, where the channel has only the 3.6 um strip and M7 over the macros upright: about 300
# nets at the pair's height, and global routing left 153 overflows there after 50 iterations (trWi).
set output_east [expr {[lindex $stage_boxes 3 0] - 1.0}]
set output_group [fence collector_output [list [list [expr {$output_east - 36.0}] $north_fence_bottom \
    $output_east $north_fence_top]]]

# MEMBERS
# Flops and clock gates by name. Netlist names keep the generate indices, escaped (chain_data\[130\]$_DFF_P_).
# chain_data is [3:0][127:0], so bit n belongs to stage n / 128. A hop register carries the request of stage
# j + 1, which addresses that stage's SRAM pair; the last one and the word marks go with stage 3.
proc select_stage {name} {
    if {[regexp {chain_data\\?\[(\d+)\\?\]} $name -> bit]} {
        return [expr {$bit / 128}]
    }
    if {[regexp {g_chain\\?\[(\d)\\?\]} $name -> stage]} {
        return $stage
    }
    set widths {hop_valid 1 hop_first 1 hop_partition 2 hop_word 7}
    foreach {register width} $widths {
        if {[regexp "${register}\\\\?\\\[(\\d+)\\\\?\\\]" $name -> bit]} {
            return [expr {min($bit / $width + 1, 3)}]
        }
    }
    if {[regexp {word_(valid|first)} $name]} {
        return 3
    }
    error "can't tell the select-chain stage of $name"
}

# The rotation unit's lane of a flop or clock gate: lane 1's code stores, its matches (match_q is [3:0][23:0], so
# bit b is pair b % 24) and the last partial count group (partial_count is [3:0][2:0][3:0]) are lane 1; the
# rest, the store clock gates, the count pipeline and the queue, lane 0.
proc rotation_lane {name} {
    if {[regexp {g_store\\?\[\d\\?\]\.g_lane\\?\[(\d)\\?\]} $name -> lane]} {
        return $lane
    }
    if {[regexp {match_q\\?\[(\d+)\\?\]} $name -> bit]} {
        return [expr {$bit % 24 >= 12}]
    }
    if {[regexp {partial_count\\?\[(\d+)\\?\]} $name -> bit]} {
        return [expr {($bit / 4) % 3 == 2}]
    }
    return 0
}

set members {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match SDF* $master_name] && ![string match DFF* $master_name] && ![string match ICG* $master_name]} {
        continue
    }
    set name [$inst getName]
    # The rx reset copies of the top (rtl/top/scfr_top.sv) stand with the units that they reset; the chain's
    # stands with the sequencer, midway along the north band.
    if {[regexp {^column_rst_n\\?\[(\d)\\?\]} $name -> column]} {
        dict set members $inst [lindex $column_groups $column]
    } elseif {[regexp {^(chain|sequencer)_rst_n} $name]} {
        dict set members $inst $sequencer_group
    } elseif {[string match rotation_rst_n* $name]} {
        dict set members $inst [lindex $rotation_groups 0]
    } elseif {[string match output_rst_n* $name]} {
        dict set members $inst $output_group
    } elseif {[string match distributor_rst_n* $name]} {
        dict set members $inst $distributor_group
    } elseif {[string match u_collector.u_select_chain.* $name]} {
        dict set members $inst [lindex $stage_groups [select_stage $name]]
    } elseif {[regexp {^u_collector\.g_column\\?\[(\d)\\?\]\.} $name -> column]} {
        dict set members $inst [lindex $column_groups $column]
    } elseif {[string match u_collector.u_read_sequencer.* $name]} {
        dict set members $inst $sequencer_group
    } elseif {[regexp {^u_collector\.u_rotation\.(rho_|restart_queue)} $name]} {
        dict set members $inst $output_group
    } elseif {[string match u_collector.u_rotation.* $name]} {
        dict set members $inst [lindex $rotation_groups [rotation_lane $name]]
    } elseif {[regexp {^u_distributor\.(in_|cut_|word_index|block_|previous_kept|drop_event|busy|channel_|u_cut_gate|u_channel_gate)} $name]} {
        dict set members $inst $distributor_group
    } elseif {[string match u_collector.u_output.* $name]} {
        dict set members $inst $output_group
    } elseif {[string match u_passthrough.south_stage* $name]} {
        dict set members $inst $passthrough_south
    } elseif {[string match u_passthrough.north_stage* $name]} {
        dict set members $inst $passthrough_north
    }
}
set named [dict size $members]

# A gate whose every load is a member of one group joins it, until no more join. An SRAM counts as a member of
# its column's group here, so that the tie cells of its constant pins and the gates that only it reads join the
# column; the SRAM itself stays placed.
set anchors {}
foreach inst [instances_of $sram_master] {
    if {![regexp {g_column\\?\[(\d)\\?\]} [$inst getName] -> column]} {
        error "can't tell the column of SRAM [$inst getName]"
    }
    dict set anchors $inst [lindex $column_groups $column]
}
# A gate whose every load is a member of one group joins it, until no more join.
set joined 1
while {$joined} {
    set joined 0
    foreach inst [$block getInsts] {
        if {[dict exists $members $inst]} continue
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [$inst isFixed]} continue
        set group ""
        set loads 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
            if {[llength [$net getBTerms]]} {
                set group none
                break
            }
            foreach load [$net getITerms] {
                if {$load eq $iterm} continue
                set load_inst [$load getInst]
                if {[dict exists $members $load_inst]} {
                    set load_group [dict get $members $load_inst]
                } elseif {[dict exists $anchors $load_inst]} {
                    set load_group [dict get $anchors $load_inst]
                } else {
                    set load_group none
                }
                if {$group eq ""} {
                    set group $load_group
                } elseif {$group ne $load_group} {
                    set group none
                }
                incr loads
            }
        }
        # A tie cell that holds only a pair's pins stands in the strip beside the pair.
        if {$loads && $group ne "" && $group ne "none" && [$master getType] in {CORE_TIEHIGH CORE_TIELOW}} {
            set group [lindex $strip_groups [lsearch -exact $column_groups $group]]
        }
        if {$loads && $group ne "" && $group ne "none"} {
            dict set members $inst $group
            set joined 1
        }
    }
}
dict for {inst group} $members {
    $group addInst $inst
}

# REPORT
foreach group [$block getGroups] {
    set area 0.0
    foreach inst [$group getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    set room 0.0
    foreach box [[$group getRegion] getBoundaries] {
        set room [expr {$room + [ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
    }
    puts [format "fence %-22s %5d cells %7.1f um2 in %7.1f um2 (%.0f%%)" [$group getName] \
        [llength [$group getInsts]] $area $room [expr {100.0 * $area / $room}]]
}
puts "fences: $named flops and clock gates by name, [expr {[dict size $members] - $named}] gates by their loads"
