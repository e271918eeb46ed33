# SETTINGS
# Every sink leaves its port's net. The trunk is built here from the floorplan, the tree builder grows only the
# local trees below it, and each local tree is then delayed to the partitions' registers.
set block [ord::get_db_block]
set trunk_master BUFx16f_ASAP7_75t_L
set group_master BUFx12_ASAP7_75t_L
set pad_master BUFx4_ASAP7_75t_L
set repeater_um 120.0
# A group farther than branch_um from its tap is fed by repeaters at that pitch, along the band and then up its
# channel. Cell delay scales between the corners as the padding stages do and wire delay hardly at all, so a
# branch made mostly of wire that is balanced at SS misses its target at FF (144 ps at the input register, fed by
# 100 um of bare wire, against four padding stages at its reference).
set branch_um 45.0
set segment_um 60.0
set tap_pitch_um 30.0

proc dbu {microns} {
    return [ord::microns_to_dbu $microns]
}
proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}
proc centre_of {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list [um $x] [um $y]]
}

# A clock cell centred at x y (um), kept inside the core; detailed placement legalizes it later.
proc place_cell {master_name name x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    set core [$block getCoreArea]
    set left [expr {min(max([dbu $x] - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set bottom [expr {min(max([dbu $y] - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
    return $inst
}

proc clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# A buffer fed from source, driving a new net of its own name; returns that net.
proc clock_buffer {master_name name x y source} {
    set inst [place_cell $master_name $name $x $y]
    set net [clock_net ${name}_net]
    [$inst findITerm A] connect $source
    [$inst findITerm Y] connect $net
    return $net
}

# SCAN OUTPUTS
# The buffer that drives a scan output stands beside its port, and the stitch fed it from the chain's last flip-
# flop, whose output is a functional net as well: repair then buffered that net along its own loads, and the
# port's buffer hung at the far end of that tree, six buffers and about 300 um from the flip-flop (scan_out[49]
# and scan_out[51] missed the functional mode's output budget by 304 and 132 ps after the tree, build/t). Each
# port's buffer is fed from the flip-flop's own output net and stands beside the flip-flop, so that the long wire
# to the port is the buffer's own net, which the tree stage's repair buffers for itself.
proc scan_output_drivers {} {
    set block [ord::get_db_block]
    set moved 0
    foreach bterm [$block getBTerms] {
        if {![string match {scan_out*} [$bterm getName]]} continue
        set driver ""
        foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
        set input [$driver findITerm A]
        # Back through buffers to the first cell that is not one: the chain's last flip-flop
        set source [$input getNet]
        set hops 0
        while {1} {
            set source_driver ""
            foreach iterm [$source getITerms] {
                if {[$iterm isOutputSignal]} {
                    set source_driver $iterm
                }
            }
            if {$source_driver eq ""} break
            set cell [$source_driver getInst]
            if {![string match BUF* [[$cell getMaster] getName]]} break
            set source [[$cell findITerm A] getNet]
            incr hops
        }
        if {$source_driver eq "" || ![string match SDF* [[[$source_driver getInst] getMaster] getName]]} {
            error "FLOW CHECK FAILED: [$bterm getName] is not fed from a scan flip-flop through buffers"
        }
        if {$hops == 0} continue
        set old_net [$input getNet]
        $input disconnect
        $input connect $source
        # A buffer of the functional tree left without loads goes.
        set net $old_net
        while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
            set only [lindex [$net getITerms] 0]
            if {![$only isOutputSignal]} break
            set cell [$only getInst]
            if {![string match BUF* [[$cell getMaster] getName]]} break
            set next [[$cell findITerm A] getNet]
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $net
            set net $next
        }
        set box [[$source_driver getInst] getBBox]
        $driver setLocation [$box xMin] [$box yMin]
        $driver setPlacementStatus PLACED
        puts "scan outputs: [$bterm getName] fed from [[$source_driver getInst] getName] past $hops buffers"
        incr moved
    }
    puts "scan outputs: $moved port buffers moved beside their chain's last flip-flop"
}
scan_output_drivers

# FLOORPLAN GEOMETRY
# The partitions stand in one row. The channels are the bands below and above them and the upright channels
# beside each one, the west and east edge channels included.
set partitions [lsort -command {apply {{a b} {
    expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
}}} [instances_of $partition_master]]
set core [$block getCoreArea]
set row_bottom [tcl::mathfunc::min {*}[lmap inst $partitions {[$inst getBBox] yMin}]]
set row_top [tcl::mathfunc::max {*}[lmap inst $partitions {[$inst getBBox] yMax}]]
set channels [list \
    [list south x [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um $row_bottom]] \
    [list north x [um [$core xMin]] [um $row_top] [um [$core xMax]] [um [$core yMax]]]]
set left [$core xMin]
foreach inst [concat $partitions [list ""]] {
    set right [expr {$inst eq "" ? [$core xMax] : [[$inst getBBox] xMin]}]
    lappend channels [list upright[llength $channels] y [um $left] [um $row_bottom] [um $right] [um $row_top]]
    if {$inst ne ""} {
        set left [[$inst getBBox] xMax]
    }
}
set south_y [expr {([lindex $channels 0 3] + [lindex $channels 0 5]) / 2}]
set north_y [expr {([lindex $channels 1 3] + [lindex $channels 1 5]) / 2}]

# The channel that holds a point, or the nearest one
proc channel_of {x y} {
    set best ""
    foreach channel $::channels {
        lassign $channel name axis x0 y0 x1 y1
        set dx [expr {max($x0 - $x, 0, $x - $x1)}]
        set dy [expr {max($y0 - $y, 0, $y - $y1)}]
        set distance [expr {$dx + $dy}]
        if {$best eq "" || $distance < $best_distance} {
            set best $channel
            set best_distance $distance
        }
    }
    return $best
}

# Sinks split by channel, then into runs of at most segment_um along the channel. A run of under four sinks
# joins the nearest other run of its own channel, or stays a run of its own where its channel has no other: a
# reset copy in one vertical channel that joined the nearest run, a copy in the next channel, put their clock net
# across the partition between them at mid-height, where the top has no horizontal track (181 of the 286
# overflows left after global routing, build/t). Sinks that lie within segment_um of each other stay together.
proc clusters_of {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [centre_of $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] <= $::segment_um &&
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] <= $::segment_um} {
        return [list $iterms]
    }
    set by_channel {}
    foreach iterm $iterms {
        lassign [centre_of $iterm] x y
        set channel [channel_of $x $y]
        set position [expr {[lindex $channel 1] eq "x" ? $x : $y}]
        dict lappend by_channel [lindex $channel 0] [list $position $iterm]
    }
    set clusters {}
    set names {}
    dict for {name members} $by_channel {
        set runs {}
        set run {}
        foreach member [lsort -real -index 0 $members] {
            lassign $member position iterm
            if {[llength $run] && $position - $start > $::segment_um} {
                lappend runs $run
                set run {}
            }
            if {![llength $run]} {
                set start $position
            }
            lappend run $iterm
        }
        lappend runs $run
        foreach run $runs {
            lappend clusters $run
            lappend names $name
        }
    }
    set alone {}
    while {[llength $clusters] > 1} {
        set index [lsearch -exact [lmap run $clusters {expr {[llength $run] < 4}}] 1]
        if {$index < 0} break
        set run [lindex $clusters $index]
        set name [lindex $names $index]
        set clusters [lreplace $clusters $index $index]
        set names [lreplace $names $index $index]
        lassign [centroid $run] x y
        set nearest ""
        for {set i 0} {$i < [llength $clusters]} {incr i} {
            if {[lindex $names $i] ne $name} continue
            lassign [centroid [lindex $clusters $i]] other_x other_y
            set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$nearest eq "" || $distance < $nearest_distance} {
                set nearest $i
                set nearest_distance $distance
            }
        }
        if {$nearest eq ""} {
            lappend alone $run
        } else {
            lset clusters $nearest [concat [lindex $clusters $nearest] $run]
        }
    }
    return [concat $clusters $alone]
}

proc centroid {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [centre_of $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# TRUNK
# Repeaters at even steps of at most repeater_um along a path of waypoints, the last one at its end; returns
# the net of the last one.
proc repeat_along {source waypoints name master_name {step_um ""}} {
    if {$step_um eq ""} {
        set step_um $::repeater_um
    }
    set length 0.0
    for {set i 1} {$i < [llength $waypoints]} {incr i} {
        lassign [lindex $waypoints [expr {$i - 1}]] x0 y0
        lassign [lindex $waypoints $i] x1 y1
        set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set steps [expr {max(1, int(ceil($length / $step_um - 1e-6)))}]
    set net $source
    for {set step 1} {$step <= $steps} {incr step} {
        # The point at this share of the path
        set left [expr {$length * $step / $steps}]
        for {set i 1} {$i < [llength $waypoints]} {incr i} {
            lassign [lindex $waypoints [expr {$i - 1}]] x0 y0
            lassign [lindex $waypoints $i] x1 y1
            set piece [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            if {$left <= $piece + 1e-6 || $i == [llength $waypoints] - 1} break
            set left [expr {$left - $piece}]
        }
        set share [expr {$piece > 0 ? min(1.0, $left / $piece) : 1.0}]
        set x [expr {$x0 + ($x1 - $x0) * $share}]
        set y [expr {$y0 + ($y1 - $y0) * $share}]
        lassign [clear_of_macros $x $y] x y
        set net [clock_buffer $master_name ${name}_[expr {$step - 1}] $x $y $net]
    }
    return $net
}

# A point over a hardened block or SRAM, or in a strip that holds an SRAM pair's tie cells alone, moves up or
# down to the nearer end of the blocked span at its x (a stacked SRAM pair is one span), where legalization would
# put a clock cell anyway. The arrivals that the balancing below reads then come from the wire that will be
# routed, not from short stages over a block that no cell can stand on.
proc clear_of_macros {x y} {
    set block [ord::get_db_block]
    set spans {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend boxes [$inst getBBox]
        }
    }
    foreach region [$block getRegions] {
        if {[string match sram_strip* [$region getName]]} {
            lappend boxes {*}[$region getBoundaries]
        }
    }
    foreach box $boxes {
        if {$x > [um [$box xMin]] && $x < [um [$box xMax]]} {
            lappend spans [list [um [$box yMin]] [um [$box yMax]]]
        }
    }
    # Spans that touch or overlap are merged.
    set merged {}
    foreach span [lsort -real -index 0 $spans] {
        lassign $span low high
        if {[llength $merged] && $low <= [lindex $merged end 1] + 0.5} {
            lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
        } else {
            lappend merged [list $low $high]
        }
    }
    foreach span $merged {
        lassign $span low high
        if {$y >= $low && $y <= $high} {
            set to [expr {$y - $low < $high - $y ? $low - 1.0 : $high + 1.0}]
            puts [format "clock repeater at %.1f %.1f moved to %.1f, clear of a block" $x $y $to]
            return [list $x $to]
        }
    }
    return [list $x $y]
}

# A binary tree along a band: from the source point, repeaters to the middle of the points' span, then one
# half each way, until a node serves at most leaf_size points. Evenly spaced points give every leaf the same
# path. Returns {x y net points} for each leaf.
proc band_tree {source source_xy points band_y leaf_size name} {
    set xs [lsort -real $points]
    set middle [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
    lassign $source_xy x0 y0
    set net [repeat_along $source [list $source_xy [list $x0 $band_y] [list $middle $band_y]] $name $::trunk_master]
    if {[llength $xs] <= $leaf_size} {
        return [list [list $middle $band_y $net $xs]]
    }
    set half [expr {[llength $xs] / 2}]
    return [concat \
        [band_tree $net [list $middle $band_y] [lrange $xs 0 [expr {$half - 1}]] $band_y $leaf_size ${name}0] \
        [band_tree $net [list $middle $band_y] [lrange $xs $half end] $band_y $leaf_size ${name}1]]
}

# Evenly spaced tap points along a band
proc tap_points {band} {
    lassign $band name axis x0 y0 x1 y1
    set count [expr {max(1, int(round(($x1 - $x0) / $::tap_pitch_um)))}]
    set points {}
    for {set i 0} {$i < $count} {incr i} {
        lappend points [expr {$x0 + ($x1 - $x0) * ($i + 0.5) / $count}]
    }
    return $points
}

# ROOT DRIVERS
# A BUFx16f just inside each clock pin takes the whole load, so the port's driver in the SDC (BUFx2) sees a
# short stub.
proc inside_pin {bterm distance} {
    set box [$bterm getBBox]
    set die [[ord::get_db_block] getDieArea]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set step [dbu $distance]
    set gaps [list [expr {$x - [$die xMin]}] [expr {[$die xMax] - $x}] \
                   [expr {$y - [$die yMin]}] [expr {[$die yMax] - $y}]]
    switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
        0 { set x [expr {[$box xMax] + $step}] }
        1 { set x [expr {[$box xMin] - $step}] }
        2 { set y [expr {[$box yMax] + $step}] }
        3 { set y [expr {[$box yMin] - $step}] }
    }
    return [list [um $x] [um $y]]
}

# Every load leaves the port's net, which then drives the root buffer alone. Returns the loads.
proc take_loads {clock} {
    set net [[[ord::get_db_block] findBTerm $clock] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
            $iterm disconnect
        }
    }
    lassign [inside_pin [[ord::get_db_block] findBTerm $clock] 1.5] x y
    set trunk [clock_buffer $::trunk_master ${clock}_root $x $y $net]
    return [list $loads $trunk [list $x $y]]
}

# GROUPS
# A group is one local tree: the registers behind one clock gate within one run of a channel, the free
# registers of one run, or one SRAM. Each group has a root pin that the trunk feeds through its own padding.
set groups {}
proc add_group {name kind root sinks} {
    lassign [centre_of $root] x y
    dict set ::groups $name [dict create kind $kind root $root sinks $sinks x $x y $y]
}
proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Clock gates are cloned, one for each run of their registers, and each copy stands at its run's centroid,
# so that the gated trees stay local. Clones share the enable and test enable.
proc split_gates {gates clock} {
    set block [ord::get_db_block]
    set local_nets {}
    foreach gate $gates {
        set output [$gate findITerm GCLK]
        set gated [$output getNet]
        set sinks [lmap iterm [$gated getITerms] {
            if {![$iterm isInputSignal]} continue
            set iterm
        }]
        set copy 0
        foreach run [clusters_of $sinks] {
            if {$copy == 0} {
                set inst $gate
                set net $gated
            } else {
                set inst [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_run$copy"]
                foreach pin {ENA SE} {
                    [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
                }
                set net [clock_net "[$gated getName]_run$copy"]
                [$inst findITerm GCLK] connect $net
                foreach iterm $run {
                    $iterm disconnect
                    $iterm connect $net
                }
            }
            lassign [centroid $run] x y
            set master [$inst getMaster]
            $inst setLocation [expr {[dbu $x] - [$master getWidth] / 2}] [expr {[dbu $y] - [$master getHeight] / 2}]
            $inst setPlacementStatus PLACED
            # A gate in a fence leaves it, since its run may stand in another unit's region; the fences
            # (flow/fences.tcl) give it the group of the region that it now stands in. Kept in its own, the gate of
            # registers in two channels went back to its region and drove the other run across a partition.
            set group [$inst getGroup]
            if {$group ne "NULL"} {
                $group removeInst $inst
            }
            add_group [$inst getName] gate [$inst findITerm CLK] [lmap iterm $run {pin_name $iterm}]
            lappend local_nets [$net getName]
            incr copy
        }
        puts [format "%s: %d registers in %d runs" [$gate getName] [llength $sinks] $copy]
    }
    return $local_nets
}

# Free registers of each run hang on a BUFx12 at the run's centroid.
proc group_free {registers clock {label group}} {
    set local_nets {}
    set index 0
    foreach run [clusters_of $registers] {
        lassign [centroid $run] x y
        set name ${clock}_$label$index
        set inst [place_cell $::group_master $name $x $y]
        set net [clock_net ${name}_net]
        [$inst findITerm Y] connect $net
        foreach iterm $run {
            $iterm connect $net
        }
        add_group $name free [$inst findITerm A] [lmap iterm $run {pin_name $iterm}]
        lappend local_nets [$net getName]
        incr index
    }
    return $local_nets
}

# Sinks by kind: partitions, SRAMs, clock gates and registers
proc sort_loads {loads} {
    set sorted [dict create partition {} sram {} gate {} register {}]
    foreach iterm $loads {
        set master [[$iterm getInst] getMaster]
        set name [$master getName]
        if {$name eq $::partition_master} {
            dict lappend sorted partition $iterm
        } elseif {$name eq $::sram_master} {
            dict lappend sorted sram $iterm
        } elseif {[string match ICG* $name]} {
            dict lappend sorted gate [$iterm getInst]
        } else {
            dict lappend sorted register $iterm
        }
    }
    return $sorted
}

# RECEIVE CLOCK
lassign [take_loads rx_clk] rx_loads rx_trunk rx_root_xy
set rx_sorted [sort_loads $rx_loads]

# Partition trunk: a binary tree along the south band to the partitions' clock pins, which stand at one
# pitch, so that every pin has the same path. Each last node drives two pins. It leaves the root first, and the top's own registers are
# delayed to the partitions' registers instead.
set partition_pins [dict get $rx_sorted partition]
set pin_xs {}
foreach iterm $partition_pins {
    lappend pin_xs [lindex [centre_of $iterm] 0]
}
set partition_leaves [band_tree $rx_trunk $rx_root_xy $pin_xs $south_y 2 clkbuf_partition]
foreach iterm $partition_pins {
    set x [lindex [centre_of $iterm] 0]
    foreach leaf $partition_leaves {
        if {[lsearch -real [lindex $leaf 3] $x] >= 0} {
            $iterm connect [lindex $leaf 2]
        }
    }
    if {[$iterm getNet] eq "NULL"} {
        error "FLOW CHECK FAILED: no trunk leaf below [pin_name $iterm]"
    }
}

# Local trees of the top's registers
# The top's rx reset copies (rtl/top/scfr_top.sv) have groups of their own, clocked reset_lead_ps early: each
# drives the synchronous resets and clock-gate overrides of a whole unit, and a gate's enable is due a setup
# time before the gate's own clock, which runs ahead of its registers. In a run with other free registers, the
# rotation unit's copy was clocked 230 ps after the target, and its gates' enables missed by 129 ps.
set reset_copies {}
set free_registers {}
foreach iterm [dict get $rx_sorted register] {
    if {[regexp {^[a-z]+_rst_n} [[$iterm getInst] getName]]} {
        lappend reset_copies $iterm
    } else {
        lappend free_registers $iterm
    }
}
set local_nets [concat [split_gates [dict get $rx_sorted gate] rx_clk] \
                       [group_free $free_registers rx_clk] [group_free $reset_copies rx_clk reset]]

# SRAMs: both clock pins of each on a BUFx16f beside its pin edge
set srams {}
foreach iterm [dict get $rx_sorted sram] {
    dict lappend srams [$iterm getInst] $iterm
}
dict for {inst pins} $srams {
    lassign [centre_of [$inst findITerm rclk]] pin_x pin_y
    set box [$inst getBBox]
    set side [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
    set edge [um [expr {$side > 0 ? [$box xMax] : [$box xMin]}]]
    set x [expr {$edge + $side * ($sram_halo + 1.0)}]
    regsub -all {[^A-Za-z0-9]+} [string map {u_collector. "" u_lane_writer.u_ram.u_macro ""} [$inst getName]] _ suffix
    set name clkbuf_sram_[string trim $suffix _]
    set buffer [place_cell $trunk_master $name $x $pin_y]
    set net [clock_net ${name}_net]
    [$buffer findITerm Y] connect $net
    foreach iterm $pins {
        $iterm connect $net
    }
    add_group $name sram [$buffer findITerm A] [list "[$inst getName]/rclk"]
}

# Top trunk: one binary tree along each band to evenly spaced taps. Each group is fed from its nearest tap.
set rx_taps [concat \
    [band_tree $rx_trunk $rx_root_xy [tap_points [lindex $channels 0]] $south_y 1 clkbuf_south] \
    [band_tree $rx_trunk $rx_root_xy [tap_points [lindex $channels 1]] $north_y 1 clkbuf_north]]
# A branch runs along its tap's band, then up or down at its group's x. Where the group stands on the other side
# of the partitions' row from its tap, the branch crosses the row in the upright channel that gives the shorter
# path, so that its repeaters stand every branch_um all the way: over a partition no cell can stand, and a run
# across one is a single stage of over 200 um on M7, mostly wire, whose delay hardly scales between the corners
# while the padding stages that balance it do.
proc branch_path {tap_xy x y} {
    lassign $tap_xy tap_x tap_y
    set bottom [lindex $::channels 0 5]
    set top [lindex $::channels 1 3]
    if {!(($tap_y < $bottom && $y > $top) || ($tap_y > $top && $y < $bottom))} {
        return [list $tap_xy [list $x $tap_y] [list $x $y]]
    }
    set best ""
    foreach channel [lrange $::channels 2 end] {
        lassign $channel name axis x0 y0 x1 y1
        set middle [expr {($x0 + $x1) / 2.0}]
        set length [expr {abs($middle - $tap_x) + abs($y - $tap_y) + abs($x - $middle)}]
        if {$best eq "" || $length < $best_length} {
            set best $middle
            set best_length $length
        }
    }
    puts [format "clock branch from %.1f %.1f to %.1f %.1f crosses the partitions' row at x = %.1f" \
        $tap_x $tap_y $x $y $best]
    return [list $tap_xy [list $best $tap_y] [list $best $y] [list $x $y]]
}
proc feed_groups {names taps} {
    foreach name $names {
        set x [dict get $::groups $name x]
        set y [dict get $::groups $name y]
        set best ""
        foreach tap $taps {
            lassign $tap tap_x tap_y net
            set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_xy [list $tap_x $tap_y]
                set best_distance $distance
            }
        }
        if {$best_distance > $::branch_um} {
            lassign $best_xy tap_x tap_y
            regsub -all {[^A-Za-z0-9]+} $name _ suffix
            set best [repeat_along $best [branch_path $best_xy $x $y] \
                clkbranch_[string trim $suffix _] $::trunk_master $::branch_um]
        }
        [dict get $::groups $name root] connect $best
    }
}
set rx_groups [dict keys $groups]
# The sample input register's groups are fed from the band trunk like the rest. Fed from the root itself, they
# needed 15 padding stages to reach the target at the slow corner, and since those scale between the corners
# as cells do, and the trunk's wires hardly at all, the register arrived 250 ps early at the fast corner.
proc input_group {name} {
    set inputs 0
    set sinks [dict get $::groups $name sinks]
    foreach pin $sinks {
        if {[string match {u_distributor.in_*} $pin]} {
            incr inputs
        }
    }
    return [expr {2 * $inputs > [llength $sinks]}]
}
feed_groups $rx_groups $rx_taps

# CONFIGURATION CLOCK
# cfg_clk's registers sit in the north band near its pin, so its groups are fed from the root directly.
lassign [take_loads cfg_clk] cfg_loads cfg_trunk cfg_root_xy
set cfg_sorted [sort_loads $cfg_loads]
set local_nets [concat $local_nets [split_gates [dict get $cfg_sorted gate] cfg_clk] \
                       [group_free [dict get $cfg_sorted register] cfg_clk]]
set cfg_groups [lmap name [dict keys $groups] {
    if {$name in $rx_groups} continue
    set name
}]
feed_groups $cfg_groups [list [list {*}$cfg_root_xy $cfg_trunk]]

# PASS-THROUGH CLOCK
# tx_clk clocks the two pass-through stages, the south one beside pt_in under partition 1 and the north one
# beside pt_out above it, and the chain and synchronizer of its own domain. Its runs hang on group buffers fed
# from its root, the north ones by repeaters up the channel beside partition 1 (branch_path). Built whole by the
# tree builder, with the port's net first buffered as one long wire, the south stage was clocked 75 ps after the
# north one at the slow corner, and pt_in's hold (0 ps from the mean arrival) took four buffers a bit.
lassign [take_loads tx_clk] tx_loads tx_trunk tx_root_xy
set tx_sorted [sort_loads $tx_loads]
set local_nets [concat $local_nets [split_gates [dict get $tx_sorted gate] tx_clk] \
                       [group_free [dict get $tx_sorted register] tx_clk]]
set tx_groups [lmap name [dict keys $groups] {
    if {$name in $rx_groups || $name in $cfg_groups} continue
    set name
}]
feed_groups $tx_groups [list [list {*}$tx_root_xy $tx_trunk]]
proc group_clock {name} {
    if {$name in $::rx_groups} {
        return rx_clk
    }
    return [expr {$name in $::cfg_groups ? "cfg_clk" : "tx_clk"}]
}

# ENABLES
# A gate that moved to its registers, and every clone, may now sit far from the logic that drives its enable.
estimate_parasitics -placement
repair_design

# LOCAL TREES
# The names go to the tree builder as plain words, since a Tcl list would brace the escaped brackets in them.
# The tree builder grows a tree below each group's root. BUFx12 at every level, up to
# 20 sinks within 60 um a leaf.
global_connect
estimate_parasitics -placement
clock_tree_synthesis -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 60 \
    -repair_clock_nets -clk_nets [join $local_nets " "]
global_connect

# Arrivals from here on are the propagated clocks'.
set ::clock_tree_built 1
read_constraints constraints/$design.func.sdc
estimate_parasitics -placement

# ARRIVALS
# A group's arrival is the mean clock arrival at its sinks, in ps; a partition's adds the insertion delay that
# its timing view states, midway between min_clock_tree_path and max_clock_tree_path of its rx_clk pin.
proc view_insertion_ps {corner} {
    set file $::part_dir/scfr_part_$corner.lib
    set stream [open $file]
    set text [read $stream]
    close $stream
    set found {}
    # \x7b is the opening brace of the cell_rise group.
    set pattern {timing_type\s*:\s*KIND_clock_tree_path\s*;\s*cell_rise\s*\(scalar\)\s*\x7b\s*values\("([0-9.eE+-]+)"\)}
    foreach kind {min max} {
        if {![regexp [string map [list KIND $kind] $pattern] $text -> value]} {
            error "FLOW CHECK FAILED: $file states no ${kind}_clock_tree_path"
        }
        lappend found $value
    }
    return [expr {([lindex $found 0] + [lindex $found 1]) / 2.0}]
}
set view_ps [dict create]
foreach corner $corners {
    dict set view_ps $corner [view_insertion_ps $corner]
}

proc arrivals_ps {pins clock} {
    sta::worst_slack_cmd max
    set sums [dict create]
    foreach corner $::corners {
        dict set sums $corner 0.0
    }
    foreach pin $pins {
        set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
        foreach corner $::corners {
            dict set sums $corner [expr {[dict get $sums $corner] + [dict get $times $clock $corner] * 1e12}]
        }
    }
    return [dict map {corner sum} $sums {expr {$sum / [llength $pins]}}]
}
proc group_arrival {name clock} {
    return [arrivals_ps [dict get $::groups $name sinks] $clock]
}
proc partition_arrival {iterm} {
    set pin [arrivals_ps [list [pin_name $iterm]] rx_clk]
    return [dict map {corner value} $pin {expr {$value + [dict get $::view_ps $corner]}}]
}

# BALANCING
# The partitions' registers set the target: their pins' arrival plus the view's insertion delay, at the slow
# corner. BUFx4 stages go in at each group's root until its sinks' mean arrival is within half a stage of the
# target, and cfg_clk first gets a common run of stages after its root. An SRAM's target is the mean arrival of
# the registers that drive its inputs.
proc add_stage {iterm master_name} {
    set net [$iterm getNet]
    lassign [centre_of $iterm] x y
    set index [incr ::stage_count]
    set stage [place_cell $master_name clkpad$index [expr {$x - 1.0}] $y]
    set output [clock_net clkpad${index}_net]
    $iterm disconnect
    [$stage findITerm A] connect $net
    [$stage findITerm Y] connect $output
    $iterm connect $output
}
proc remove_stage {iterm} {
    set net [$iterm getNet]
    set stage ""
    foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
            set stage [$candidate getInst]
        }
    }
    if {$stage eq "" || ![string match clkpad* [$stage getName]]} {
        return 0
    }
    set input [[$stage findITerm A] getNet]
    $iterm disconnect
    $iterm connect $input
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $net
    return 1
}
set stage_count 0

set partition_ps [lmap iterm $partition_pins {dict get [partition_arrival $iterm] slow}]
set target [tcl::mathfunc::max {*}$partition_ps]
puts [format "rx_clk: partition pins at %s ps, their registers at %s ps at the slow corner" \
    [join [lmap iterm $partition_pins {format %.1f [dict get [arrivals_ps [list [pin_name $iterm]] rx_clk] slow]}] ", "] \
    [join [lmap value $partition_ps {format %.1f $value}] ", "]]

# Common run of cfg_clk, up to 40 ps short of the target; the group stages make up the rest.
set cfg_loads [lmap iterm [$cfg_trunk getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
}]
set earliest [tcl::mathfunc::min {*}[lmap name $cfg_groups {dict get [group_arrival $name cfg_clk] slow}]]
set run 0
while {$earliest < $target - 40.0} {
    if {[incr run] > 40} {
        error "FLOW CHECK FAILED: cfg_clk is still [format %.1f [expr {$target - $earliest}]] ps early after 40 stages"
    }
    lassign $cfg_root_xy x y
    set cfg_trunk [clock_buffer $group_master cfg_clk_run$run $x [expr {$y - 2.0}] $cfg_trunk]
    foreach iterm $cfg_loads {
        $iterm disconnect
        $iterm connect $cfg_trunk
    }
    estimate_parasitics -placement
    set earliest [tcl::mathfunc::min {*}[lmap name $cfg_groups {dict get [group_arrival $name cfg_clk] slow}]]
}
puts [format "cfg_clk: %d stages after its root, earliest group at %.1f ps" $run $earliest]

# Group stages
# A BUFx4 stage at a group's root adds about 29 ps at the slow corner.
set stage_ps 29.0
set stages [dict create]
foreach name [dict keys $groups] {
    dict set stages $name 0
}
# The sample input register is clocked input_lead_ps before the rest. Its inputs' hold budget (0 ps) counts from
# the mean arrival, so an earlier clock there is hold margin that no buffer has to pay for, and setup has over
# 500 ps to spare between the pin and the register beside it. The lead stays within the sign-off limit on port
# registers (5% of the period, 45.5 ps, from the mean) with room for the local trees' own skew.
set input_lead_ps 25.0
# The pass-through stages balance to the later of tx_clk's groups; the south stage, which samples pt_in, leads
# by input_lead_ps as the sample input register does, and pt_out's budget (500 ps) pays for the north stage's
# later clock.
proc passthrough_input_group {name} {
    set inputs 0
    set sinks [dict get $::groups $name sinks]
    foreach pin $sinks {
        if {[string match {u_passthrough.south_stage*} $pin]} {
            incr inputs
        }
    }
    return [expr {2 * $inputs > [llength $sinks]}]
}
set reset_lead_ps 60.0
proc group_target {name} {
    if {[string match rx_clk_reset* $name]} {
        return [expr {$::target - $::reset_lead_ps}]
    }
    if {[group_clock $name] eq "tx_clk"} {
        return [expr {$::tx_target - ([passthrough_input_group $name] ? $::input_lead_ps : 0.0)}]
    }
    if {[dict get $::groups $name kind] ne "sram"} {
        if {[input_group $name]} {
            return [expr {$::target - $::input_lead_ps}]
        }
        return $::target
    }
    set sram [[get_pins [lindex [dict get $::groups $name sinks] 0]] instance]
    set sources {}
    foreach iterm [[sta::sta_to_db_inst $sram] getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {wclk rclk}} continue
        set source [driving_register $iterm]
        if {$source ne ""} {
            dict set sources "[$source getName]/CLK" 1
        }
    }
    if {![dict size $sources]} {
        return $::target
    }
    return [dict get [arrivals_ps [dict keys $sources] rx_clk] slow]
}
set tx_target [tcl::mathfunc::max {*}[lmap name $tx_groups {dict get [group_arrival $name tx_clk] slow}]]
puts [format "tx_clk: target %.1f ps at the slow corner, the south stage %.1f ps ahead" $tx_target $input_lead_ps]
for {set round 1} {$round <= 4} {incr round} {
    set changed 0
    foreach name [dict keys $groups] {
        set clock [group_clock $name]
        set arrival [dict get [group_arrival $name $clock] slow]
        set count [expr {int(round(([group_target $name] - $arrival) / $stage_ps))}]
        set root [dict get $groups $name root]
        for {set i 0} {$i < $count} {incr i} {
            add_stage $root $pad_master
            dict incr stages $name
            incr changed
        }
        for {set i 0} {$i < -$count} {incr i} {
            if {![remove_stage $root]} break
            dict incr stages $name -1
            incr changed
        }
    }
    if {!$changed} break
    estimate_parasitics -placement
    puts "balancing round $round: $changed stages added or removed"
}
foreach name [dict keys $groups] {
    set clock [group_clock $name]
    set arrival [group_arrival $name $clock]
    puts [format "group %s (%s, %d sinks): %d stages, slow %.1f ps, fast %.1f ps, target %.1f ps" $name \
        [dict get $groups $name kind] [llength [dict get $groups $name sinks]] [dict get $stages $name] \
        [dict get $arrival slow] [dict get $arrival fast] [group_target $name]]
}
puts [format "rx_clk: target %.1f ps at the slow corner, %d stages in %d groups" $target \
    [tcl::mathop::+ {*}[dict values $stages]] [dict size $groups]]
global_connect
