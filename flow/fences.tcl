# An input that reaches thousands of flops over every band and channel (scan_en) gets one BUFx16f for each run
# of at most group_size loads along a band or channel, standing at the run's centroid, before the timing-driven
# placement. Left to repair, scan_en became one chain of about 80 BUFx12f through the whole top (5.4 ns against its
# 5 ns bound at the first global route).
proc split_fanout {port_name group_size} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $port_name] getNet]
    set boxes [lsort -integer -index 0 [lmap inst [instances_of $::partition_master] {
        set box [$inst getBBox]
        list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]]
    set south [lindex $boxes 0 1]
    set north [lindex $boxes 0 3]
    set zones {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$y < $south} {
            dict lappend zones S [list $x $iterm]
        } elseif {$y > $north} {
            dict lappend zones N [list $x $iterm]
        } else {
            set channel 0
            foreach box $boxes {
                if {$x > ([lindex $box 0] + [lindex $box 2]) / 2} {
                    incr channel
                }
            }
            dict lappend zones C$channel [list $y $iterm]
        }
    }
    set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
    set count 0
    dict for {zone members} $zones {
        set sorted [lsort -integer -index 0 $members]
        for {set first 0} {$first < [llength $sorted]} {incr first $group_size} {
            set run [lrange $sorted $first [expr {$first + $group_size - 1}]]
            set name ${port_name}_fan$count
            set buffer [odb::dbInst_create $block $master $name]
            set output [odb::dbNet_create $block ${name}_net]
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $output
            set sum_x 0
            set sum_y 0
            foreach member $run {
                set iterm [lindex $member 1]
                set box [[$iterm getInst] getBBox]
                incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
                incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
                $iterm disconnect
                $iterm connect $output
            }
            $buffer setLocation [expr {$sum_x / [llength $run]}] [expr {$sum_y / [llength $run]}]
            $buffer setPlacementStatus PLACED
            incr count
        }
    }
    puts "fences: $port_name split over $count buffers of at most $group_size loads"
}

# The pass-through bits cross partition 1 on M7 alone, one straight track a bit from the south stage to the north
# stage (235 um). The placement estimate takes the average wire (32 ohm/um, where M7 has 13), so repair buffered
# each bit four times along a line over the partition; those buffers could only stand in the bands, 1,284 of them
# under partition 1, where they crowded the distributor's registers and overflowed the band. Placement and the
# tree stage keep these nets whole (dont_touch); scan stitching, which joins them, and the global-route stage's
# repair, which judges them on their routed layers, take the mark off.
proc keep_passthrough {keep} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match u_passthrough.south_stage* [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [set net [$iterm getNet]] ne "NULL"} {
                $net setDoNotTouch $keep
                incr count
            }
        }
    }
    puts "fences: $count pass-through nets [expr {$keep ? "kept from" : "open to"}] repair"
}

# Cells that repair or the tree put inside an exclusive region join its group before each legalization. Left
# out, they are legalized outside the fence, into a band that may have no room for them.
proc join_fences {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set fenced 0
    foreach region [$block getRegions] {
        set groups [$region getGroups]
        if {[$region getRegionType] ne "EXCLUSIVE" || ![llength $groups]} continue
        # The strips beside the SRAM pairs hold their tie cells alone (flow/regions.tcl): a buffer that repair
        # put there is legalized out of them.
        if {[string match sram_strip* [$region getName]]} continue
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
            # Port buffers and their hold buffers stand at the pin, outside the core, until legalized. Judged
            # there, the input register's were left out of the west channel's fence and legalized into the
            # bands, 110 um from the pins (600 ps of input setup).
            set box [$inst getBBox]
            set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1)}]
            set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1)}]
            foreach boundary [$region getBoundaries] {
                if {$x >= [$boundary xMin] && $x < [$boundary xMax] && $y >= [$boundary yMin] && $y < [$boundary yMax]} {
                    [lindex $groups 0] addInst $inst
                    incr fenced
                    break
                }
            }
        }
    }
    puts "fences: $fenced cells joined the group of the region they stand in"
}

# Repair buffers a long top-level wire along its straight route, which can run over a partition. Legalized from
# there, the buffer lands in the nearest vertical channel, often at mid-height, and its nets then have to cross a
# partition sideways, where the top has no horizontal layer (most of the first floorplan's overflow lay on such
# nets). A cell over a partition goes instead to the band on its side of the partitions' middle, just outside the
# partition's edge, at its own x: its nets then run up or down a channel and along a band.
proc to_bands {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $::partition_master} {
            lappend boxes [$inst getBBox]
        }
    }
    set moved 0
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || [$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE"} continue
        set cell [$inst getBBox]
        set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
        set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
        foreach box $boxes {
            if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} continue
            set step [ord::microns_to_dbu 1.0]
            if {$y < ([$box yMin] + [$box yMax]) / 2} {
                set target [expr {[$box yMin] - $step - [$cell getDY]}]
            } else {
                set target [expr {[$box yMax] + $step}]
            }
            $inst setLocation [$cell xMin] $target
            incr moved
            break
        }
    }
    puts "fences: $moved cells moved from over a partition to its band"

    # A net that spans a partition's centre line with no pin in either band has to cross it sideways. Its
    # buffers go to the band nearer its pins, again until no such net has a buffer left at mid-height.
    set south [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set north [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    set middle [expr {($south + $north) / 2}]
    set centres [lmap box $boxes {expr {([$box xMin] + [$box xMax]) / 2}}]
    for {set pass 1} {$pass <= 6} {incr pass} {
        set moved 0
        foreach net [$block getNets] {
            if {[$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getBTerms]]} continue
            set cells {}
            set xs {}
            set ys {}
            foreach iterm [$net getITerms] {
                set cell [[$iterm getInst] getBBox]
                lappend xs [expr {([$cell xMin] + [$cell xMax]) / 2}]
                lappend ys [expr {([$cell yMin] + [$cell yMax]) / 2}]
                lappend cells [$iterm getInst]
            }
            if {[llength $xs] < 2} continue
            set west [tcl::mathfunc::min {*}$xs]
            set east [tcl::mathfunc::max {*}$xs]
            if {![llength [lmap centre $centres {expr {$centre > $west && $centre < $east ? 1 : [continue]}}]]} continue
            if {[tcl::mathfunc::min {*}$ys] < $south || [tcl::mathfunc::max {*}$ys] > $north} continue
            set mean [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
            foreach inst $cells {
                if {[$inst isFixed] || [$inst getGroup] ne "NULL"} continue
                if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
                set cell [$inst getBBox]
                set step [ord::microns_to_dbu 1.0]
                set target [expr {$mean < $middle ? $south - $step - [$cell getDY] : $north + $step}]
                $inst setLocation [$cell xMin] $target
                incr moved
            }
        }
        puts "fences: pass $pass moved $moved buffers of nets across a partition at mid-height to a band"
        if {!$moved} break
    }
}

# The legalizer may move a cell 60 um across and 120 um up or down at the top.
proc legalize_top {} {
    split_by_channel
    pull_into_fences
    to_bands
    join_fences
    detailed_placement -max_displacement {60 120}
}

# A buffer that the timing-driven placement or repair adds between cells of one fenced unit is placed by the
# global placer outside every exclusive region, since it joins no group: beside the east edge channel's output
# register and collector column, whose fences fill the channel, such buffers were legalized 60 to 110 um away,
# in the bands, and each of their nets crossed the channel twice (about 190 of the 310 to 400 nets across the
# channel at the heights of the column and the SRAM pair, build/g). Buffers and inverters are taken in clusters
# that share nets; a cluster whose every other neighbour is a cell of one group, or a pin of the SRAM pair that
# the group's column writes, joins that group, each cell moved to its neighbours' centre inside the fence. A
# cluster that reaches a port, a partition pin, free logic or a second group stays where it is: it carries a
# long wire that repair buffered on purpose. Clock-tree cells stay out.
proc pull_into_fences {} {
    set block [ord::get_db_block]
    set candidates {}
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed]} continue
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
        if {[regexp {^(clk|cts)} [$inst getName]]} continue
        set clock 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                set clock 1
            }
        }
        if {!$clock} {
            dict set candidates $inst $inst
        }
    }
    # Clusters by union over shared nets
    proc find_root {parents_name inst} {
        upvar $parents_name parents
        while {[dict get $parents $inst] ne $inst} {
            set inst [dict get $parents $inst]
        }
        return $inst
    }
    set parents $candidates
    dict for {inst unused} $candidates {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {$cell ne $inst && [dict exists $candidates $cell]} {
                    set a [find_root parents $inst]
                    set b [find_root parents $cell]
                    if {$a ne $b} {
                        dict set parents $a $b
                    }
                }
            }
        }
    }
    set clusters {}
    dict for {inst unused} $candidates {
        dict lappend clusters [find_root parents $inst] $inst
    }
    set joined 0
    dict for {root members} $clusters {
        set groups {}
        set free 0
        foreach inst $members {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                if {[llength [$net getBTerms]]} {
                    set free 1
                }
                foreach other [$net getITerms] {
                    set cell [$other getInst]
                    if {[dict exists $candidates $cell]} continue
                    set group [$cell getGroup]
                    if {[[$cell getMaster] getName] eq $::sram_master} {
                        regexp {g_column\\?\[(\d+)\\?\]} [$cell getName] -> column
                        set group [$block findGroup collector_column$column]
                    }
                    if {$group eq "NULL" || [string match sram_strip* [$group getName]]} {
                        set free 1
                    } else {
                        dict set groups [$group getName] $group
                    }
                }
            }
        }
        if {$free || [dict size $groups] != 1} continue
        set group [lindex [dict values $groups] 0]
        foreach inst $members {
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                foreach other [$net getITerms] {
                    if {[$other getInst] eq $inst} continue
                    set box [expr {[[[$other getInst] getMaster] isBlock] ? [$other getBBox] : [[$other getInst] getBBox]}]
                    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
                }
            }
            set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
            set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
            set best {}
            foreach boundary [[$group getRegion] getBoundaries] {
                set cx [expr {min(max($x, [$boundary xMin]), [$boundary xMax] - [[$inst getMaster] getWidth])}]
                set cy [expr {min(max($y, [$boundary yMin]), [$boundary yMax] - [[$inst getMaster] getHeight])}]
                set distance [expr {abs($cx - $x) + abs($cy - $y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $cx $cy]
                }
            }
            $group addInst $inst
            $inst setLocation [lindex $best 1] [lindex $best 2]
            incr joined
        }
    }
    puts "fences: $joined buffers in [dict size $clusters] clusters; those wholly within one fence joined its group"
}

# A net whose loads stand at mid-height in two vertical channels (control nets shared by the rotation unit's two
# lanes, a reset copy feeding two columns) was routed straight across the partition between them, on no capacity
# (180 overflows each, 720 of 780 at the 15th congestion iteration, trZ), and the iterations never moved it.
# Each channel's loads other than the driver's get a buffer of their own at that channel's mouth in the band
# nearer them, so the net runs along the band and the buffers' nets up or down their channels.
proc split_by_channel {} {
    set block [ord::get_db_block]
    set boxes [lsort -integer -index 0 [lmap inst [instances_of $::partition_master] {
        set box [$inst getBBox]
        list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]]
    set south [lindex $boxes 0 1]
    set north [lindex $boxes 0 3]
    set middle [expr {($south + $north) / 2}]
    set core [$block getCoreArea]
    # Channel k lies east of k partitions; its centre is the buffers' x.
    set centres [list [expr {([$core xMin] + [lindex $boxes 0 0]) / 2}]]
    foreach box $boxes next [lrange $boxes 1 end] {
        set east [expr {$next eq "" ? [$core xMax] : [lindex $next 0]}]
        lappend centres [expr {([lindex $box 2] + $east) / 2}]
    }
    set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
    set step [ord::microns_to_dbu 1.0]
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch] || [llength [$net getBTerms]]} continue
        set driver_channel ""
        set groups {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set box [expr {[[$inst getMaster] isBlock] ? [$iterm getBBox] : [$inst getBBox]}]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set channel 0
            foreach part $boxes {
                if {$x > [lindex $part 2]} {
                    incr channel
                }
            }
            if {[$iterm isOutputSignal]} {
                set driver_channel [expr {$y > $south && $y < $north ? $channel : "band"}]
            } elseif {$y > $south && $y < $north && ![[$inst getMaster] isBlock]} {
                dict lappend groups $channel [list $iterm $y]
            }
        }
        if {[dict size $groups] < 2} continue
        dict for {channel members} $groups {
            if {$channel eq $driver_channel} continue
            set mean [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
            regsub -all {[^A-Za-z0-9_]} [$net getName]_channel$channel _ stem
            set name $stem
            for {set copy 1} {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {incr copy} {
                set name ${stem}_$copy
            }
            set buffer [odb::dbInst_create $block $master $name]
            set output [odb::dbNet_create $block ${name}_net]
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $output
            foreach member $members {
                set iterm [lindex $member 0]
                $iterm disconnect
                $iterm connect $output
            }
            set y [expr {$mean < $middle ? $south - $step - [$master getHeight] : $north + $step}]
            $buffer setLocation [expr {round([lindex $centres $channel]) - [$master getWidth] / 2}] $y
            $buffer setPlacementStatus PLACED
            incr count
        }
    }
    puts "fences: $count channel buffers for nets whose loads stand in several vertical channels"
}

# The global placer fills a fence from the side its nets pull towards up to the placement density and leaves the
# rest empty: the rotation unit's lanes took the upper 70 um of their 105 um fences, at up to 6,700 pins in 25 um
# of an 11 um channel, and 458 of the 549 nets that overflowed at global route lay wholly within lane 0's channel
# and went round over the partitions beside it (891 overflows after 30 iterations, build/t). Their cells are
# spread upright over the whole fence, each keeping its order and its distance from the fence's top: y is mapped
# linearly from the cells' span onto the fence's, and legalization follows.
proc stretch_fence {region_name} {
    set block [ord::get_db_block]
    set region [$block findRegion $region_name]
    if {$region eq "NULL"} {
        error "FLOW CHECK FAILED: no region $region_name to stretch"
    }
    set boxes [$region getBoundaries]
    if {[llength $boxes] != 1} {
        error "FLOW CHECK FAILED: region $region_name has [llength $boxes] boxes, not one"
    }
    set box [lindex $boxes 0]
    set members {}
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            if {[$inst isFixed]} continue
            lappend members $inst
        }
    }
    if {![llength $members]} {
        error "FLOW CHECK FAILED: region $region_name has no movable cells"
    }
    set low [tcl::mathfunc::min {*}[lmap inst $members {lindex [$inst getLocation] 1}]]
    set high [tcl::mathfunc::max {*}[lmap inst $members {expr {[lindex [$inst getLocation] 1] + [[$inst getMaster] getHeight]}}]]
    set fence_low [$box yMin]
    set fence_high [expr {min($high, [$box yMax])}]
    if {$high - $low <= 0 || $fence_high - $fence_low <= $high - $low} {
        puts "fences: $region_name already spans [expr {($high - $low) / 1000.0}] um of its fence"
        return
    }
    set scale [expr {double($fence_high - $fence_low) / ($high - $low)}]
    foreach inst $members {
        lassign [$inst getLocation] x y
        set bottom [expr {$fence_high - round(($high - $y) * $scale)}]
        $inst setLocation $x [expr {max($fence_low, $bottom)}]
    }
    puts [format "fences: %s, %d cells spread from %.1f-%.1f um to %.1f-%.1f um" $region_name [llength $members] \
        [expr {$low / 1000.0}] [expr {$high / 1000.0}] [expr {$fence_low / 1000.0}] [expr {$fence_high / 1000.0}]]
}
