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
# the band, and hands its word east along the band to stage k + 1.
set stage_reach 12.0
set stage_groups {}
set stage_boxes {}
foreach channel $channels {
    lassign $channel west east
    set box [list [expr {$west - $stage_reach}] $north_fence_bottom [expr {min($east + $stage_reach, $core_x1)}] \
        $north_fence_top]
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
# bits, but its 960 store flops meet in wide 4:1 selects, so its own nets are many and short. It stands in the
# lower part of the vertical channel between partitions 2 and 3, whose upright layers (M3, M5, M7) carry those
# nets. In the outer rows of the south band its selects ran along the band, under partitions 2 and 3 beside the
# distributor's 240-bit bus, and doubled the band's horizontal load there (429 nets across partition 2's centre
# line against 252 across partition 0's). The channel's mouth at the band and the 16 um below the SRAM pair, where
# the lane writers' hold buffers go, stay free.
set rotation_channel 2
lassign [lindex $channels $rotation_channel] west east
set rotation_group [fence rotation [list [list [expr {$west + $sram_halo}] [row_above [expr {$south_band_top + 2.0}]] \
    [expr {$east - $sram_halo}] [row_below [expr {[lindex $pair_bottoms $rotation_channel] - 16.0}]]]]]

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
lassign [pin_span pt_in*] bus_west bus_east
set passthrough_south [fence passthrough_south [list [list [expr {$bus_west - 1.0}] $core_y0 \
    [expr {$bus_east + 1.0}] [expr {$core_y0 + $stage_rows * $row_height}]]]]
lassign [pin_span pt_out*] bus_west bus_east
set passthrough_north [fence passthrough_north [list [list [expr {$bus_west - 1.0}] \
    [expr {$north_fence_top - $stage_rows * $row_height}] [expr {$bus_east + 1.0}] $north_fence_top]]]

# The output register stands in the east edge channel below partition 3's SRAM pair, beside the out_* pins,
# which flow/pins.tcl puts from 30 to 70 um below the pair. The 30 um under the pair stay free for its lane
# writers and the hold buffers on its inputs: with the fence right below the pair, they crowded the 3.6 um
# beside it and 90 cells found no legal site after hold repair.
set pair_bottom [lindex $pair_bottoms 3]
set output_group [fence collector_output [list [list [expr {[lindex $channels 3 0] + $sram_halo}] \
    [row_below [expr {$pair_bottom - 74.0}]] $core_x1 [row_below [expr {$pair_bottom - 26.0}]]]]]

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

set members {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match SDF* $master_name] && ![string match DFF* $master_name] && ![string match ICG* $master_name]} {
        continue
    }
    set name [$inst getName]
    if {[string match u_collector.u_select_chain.* $name]} {
        dict set members $inst [lindex $stage_groups [select_stage $name]]
    } elseif {[string match u_collector.u_rotation.* $name]} {
        dict set members $inst $rotation_group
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

# A gate whose every load is a member of one group joins it, until no more join.
set joined 1
while {$joined} {
    set joined 0
    foreach inst [$block getInsts] {
        if {[dict exists $members $inst]} continue
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isFixed]} continue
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
                set load_group [expr {[dict exists $members $load_inst] ? [dict get $members $load_inst] : "none"}]
                if {$group eq ""} {
                    set group $load_group
                } elseif {$group ne $load_group} {
                    set group none
                }
                incr loads
            }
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

# ROUTING OBSTRUCTIONS
# The partitions' abstract leaves M6 open (flow/abstract.tcl), and the top may cross a partition on M7 alone.
set m6 [[[ord::get_db] getTech] findLayer M6]
foreach inst [instances_of $partition_master] {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $m6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
