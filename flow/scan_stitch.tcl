set input_db $::env(INPUT_DB)
set output_db $::env(OUTPUT_DB)
set chain_file $::env(CHAIN_FILE)
if {[info exists ::env(KIT)] && $::env(KIT) ne ""} {
    set kit $::env(KIT)
} else {
    set kit $::env(FLOW_HOME)/platforms/asap7
}
set scan_in_port [expr {[info exists ::env(SCAN_IN_PORT)] ? $::env(SCAN_IN_PORT) : "scan_in"}]
set scan_out_port [expr {[info exists ::env(SCAN_OUT_PORT)] ? $::env(SCAN_OUT_PORT) : "scan_out"}]
set max_length [expr {[info exists ::env(SCAN_MAX_LENGTH)] ? $::env(SCAN_MAX_LENGTH) : 1000}]
set scan_order [expr {[info exists ::env(SCAN_ORDER)] && $::env(SCAN_ORDER) ne "" ? $::env(SCAN_ORDER) : "snake"}]
if {$scan_order ni {snake bands}} {
    error "SCAN_ORDER is snake or bands, not $scan_order"
}
set_thread_count 4

# LIBERTY
# Flip-flops, clock gates, buffers and ties are known by their functions in the kit's slow-corner Liberty.
source [file join [file dirname [info script]] scan_liberty.tcl]

set cell_functions {}
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SEQ SIMPLE} {
        set files [glob -nocomplain -directory $kit/lib/NLDM asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
        if {[llength $files] != 1} {
            error "expected one Liberty file for $group $vt in $kit/lib/NLDM, found [llength $files]"
        }
        set cell_functions [dict merge $cell_functions [read_cell_functions [lindex $files 0]]]
    }
}

# CLOCK DOMAINS
# A clock pin's net is followed back through buffers, inverters and clock gates to its input port. An odd
# number of inverters on the way puts the flip-flop on the other edge, which a chain can't mix.
proc clock_root {iterm} {
    set start "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set inverted 0
    for {set hops 0} {$hops < 100} {incr hops} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "clock pin $start is unconnected"
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                if {$inverted} {
                    error "clock of $start is [$bterm getName] inverted"
                }
                return [$bterm getName]
            }
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            error "clock net [$net getName] of $start has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set next ""
        if {[dict exists $::cell_functions $master]} {
            set info [dict get $::cell_functions $master]
            set inputs [input_pins $info]
            if {[dict get $info icg]} {
                dict for {pin pin_info} [dict get $info pins] {
                    if {[dict get $pin_info role] eq "clock_gate_clock_pin"} {
                        set next $pin
                    }
                }
            } elseif {[llength $inputs] == 1 && [dict get $info ff] eq "" && ![dict get $info latch]} {
                set next [lindex $inputs 0]
                set function [dict get $info pins [[$driver getMTerm] getName] function]
                set inverted [expr {$inverted ^ [liberty_value $function [list $next 0]]}]
            }
        }
        if {$next eq ""} {
            error "clock of $start comes from [$inst getName] ($master), which is no buffer or clock gate"
        }
        set iterm [$inst findITerm $next]
    }
    error "clock of $start loops"
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc net_loads {net} {
    return [lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
    }]
}

# Single-input cells and ties, by their Liberty function: 0 or 1 for a tie, "buffer" or "inverter".
proc simple_kind {master_name} {
    if {![dict exists $::cell_functions $master_name]} {
        return ""
    }
    set info [dict get $::cell_functions $master_name]
    if {[dict get $info ff] ne "" || [dict get $info latch] || [dict get $info icg]} {
        return ""
    }
    set inputs [input_pins $info]
    set outputs [lmap {pin pin_info} [dict get $info pins] {
        if {[dict get $pin_info direction] ne "output"} continue
        dict get $pin_info function
    }]
    if {[llength $outputs] != 1} {
        return ""
    }
    set function [lindex $outputs 0]
    if {[llength $inputs] == 0 && $function in {0 1}} {
        return $function
    }
    if {[llength $inputs] == 1} {
        set input [lindex $inputs 0]
        set low [liberty_value $function [list $input 0]]
        set high [liberty_value $function [list $input 1]]
        if {$low != $high} {
            return [expr {$low ? "inverter" : "buffer"}]
        }
    }
    return ""
}

# Cells of the constant tree that drives a net: ties and the buffers or inverters between them and the net.
proc constant_tree {net} {
    set cells {}
    while 1 {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set kind [simple_kind [[$inst getMaster] getName]]
        if {$kind in {buffer inverter}} {
            lappend cells $inst
            set input [lindex [lmap iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set iterm
            }] 0]
            set net [$input getNet]
            if {$net eq "NULL"} {
                return ""
            }
        } elseif {$kind in {0 1}} {
            return [lappend cells $inst]
        } else {
            return ""
        }
    }
}

# Removes the cells of a constant tree whose outputs drive nothing any more, with their nets.
proc remove_dead {cells} {
    foreach inst $cells {
        set output [lindex [lmap iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set iterm
        }] 0]
        set net [$output getNet]
        if {$net ne "NULL" && ([llength [net_loads $net]] > 0 || [llength [$net getBTerms]] > 0)} {
            return
        }
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
}

# The block pin behind a port, through buffers, for a chain that passes straight to a partition.
proc block_pin_behind {net direction} {
    for {set hops 0} {$hops < 20} {incr hops} {
        if {$direction eq "in"} {
            set loads [net_loads $net]
            if {[llength $loads] != 1} {
                return ""
            }
            set iterm [lindex $loads 0]
        } else {
            set iterm [net_driver $net]
            if {$iterm eq ""} {
                return ""
            }
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            return [list [$inst getName] [[$iterm getMTerm] getName]]
        }
        if {[simple_kind [[$inst getMaster] getName]] ne "buffer"} {
            return ""
        }
        set next [lindex [lmap term [$inst getITerms] {
            if {$direction eq "in" ? ![$term isOutputSignal] : ![$term isInputSignal]} continue
            set term
        }] 0]
        set net [$next getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

# A flip-flop whose data comes, through buffers or inverters, from another domain's flip-flop or from one with
# clear or preset, as a synchronizer's first stage does.
proc crossing_first_stage {inst domain data_pin} {
    set net [[$inst findITerm $data_pin] getNet]
    for {set hops 0} {$net ne "NULL" && $hops < 20} {incr hops} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return 0
        }
        set source [$driver getInst]
        set name [$source getName]
        if {[dict exists $::flop_domain $name]} {
            return [expr {[dict get $::flop_domain $name] ne $domain}]
        }
        if {[simple_kind [[$source getMaster] getName]] ni {buffer inverter}} {
            return 0
        }
        set input [lindex [lmap iterm [$source getITerms] {
            if {![$iterm isInputSignal]} continue
            set iterm
        }] 0]
        set net [$input getNet]
    }
    return 0
}

# Recursive bisection along the longer side into regions of equal flip-flop counts (within one).
proc split_regions {points count} {
    if {$count == 1} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -real -index $axis $points]
    set total [llength $points]
    set first [expr {$count / 2}]
    set base [expr {$total / $count}]
    set extra [expr {$total % $count}]
    set split [expr {$first * $base + min($first, $extra)}]
    return [concat [split_regions [lrange $sorted 0 $split-1] $first] \
                   [split_regions [lrange $sorted $split end] [expr {$count - $first}]]]
}

# Snake through a region: bands across its longer side, each band walked along the shorter side in turn.
proc snake_order {points} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], 1.0)}]
    set height [expr {max([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys], 1.0)}]
    if {$height >= $width} {
        set long 1
        set short 0
        set long_size $height
        set short_size $width
    } else {
        set long 0
        set short 1
        set long_size $width
        set short_size $height
    }
    set count [llength $points]
    set bands [expr {max(1, int(round(sqrt($count * $long_size / $short_size))))}]
    set origin [tcl::mathfunc::min {*}[lmap point $points {lindex $point $long}]]
    set band_size [expr {$long_size / $bands + 1e-9}]
    set banded {}
    foreach point $points {
        lappend banded [list [expr {min($bands - 1, int(([lindex $point $long] - $origin) / $band_size))}] $point]
    }
    set order {}
    for {set band 0} {$band < $bands} {incr band} {
        set members [lmap entry $banded {
            if {[lindex $entry 0] != $band} continue
            lindex $entry 1
        }]
        set direction [expr {$band % 2 ? "-decreasing" : "-increasing"}]
        lappend order {*}[lsort -real $direction -index $short $members]
    }
    return $order
}

# At a level whose cells stand only in the bands and channels between hardened blocks (SCAN_ORDER=bands), the
# chains follow one path that never crosses a block: east along the south band, up the east channel, and west
# along the north band, going down each vertical channel and back where the band passes its mouth. The path's
# flip-flops are cut into chains of equal counts (within one). A bisection over the whole outline instead walks
# its snake across the blocks at every turn, and the router must carry each such link round through a band.
# The clock gate that drives a flip-flop's clock pin, or an empty string for a flip-flop on its clock's own net
proc clock_gate_of {inst} {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [set net [$clock_pin getNet]] eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            return [[$iterm getInst] getName]
        }
    }
    return ""
}
proc band_regions {points count} {
    # The hardened blocks are the macros taller than half the core; SRAMs stand inside the channels.
    set core [[ord::get_db_block] getCoreArea]
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock] && [$box getDY] > [$core dy] / 2} {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set boxes [lsort -real -index 0 $boxes]
    if {![llength $boxes]} {
        error "SCAN_ORDER=bands at a level without hardened blocks"
    }
    set south [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set north [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    # Channel centres, west to east: the west edge channel, those between blocks, and the east edge channel.
    set centres [list [expr {([$core xMin] + [lindex $boxes 0 0]) / 2.0}]]
    foreach box [lrange $boxes 0 end-1] next [lrange $boxes 1 end] {
        lappend centres [expr {([lindex $box 2] + [lindex $next 0]) / 2.0}]
    }
    set east_centre [expr {([lindex $boxes end 2] + [$core xMax]) / 2.0}]
    set keyed {}
    foreach point $points {
        lassign $point x y
        if {$y < $south} {
            # south band, west to east
            lappend keyed [list 0 $x 0 $point]
            continue
        }
        if {$y > $north} {
            # north band, east to west
            lappend keyed [list 2 [expr {-$x}] 0 $point]
            continue
        }
        set nearest $east_centre
        foreach centre $centres {
            if {abs($x - $centre) < abs($x - $nearest)} {
                set nearest $centre
            }
        }
        if {$nearest == $east_centre} {
            # east channel, south to north
            lappend keyed [list 1 $y 0 $point]
        } else {
            # a channel hanging from the north band, walked down from its mouth
            lappend keyed [list 2 [expr {-$nearest}] [expr {-$y}] $point]
        }
    }
    # Within each band and channel the flip-flops behind one clock gate follow each other, in walking order, and
    # the gates' runs follow in the order of their mean positions. A link between the branches of two gates is
    # a hold path across their skew, and ordered by position alone the rotation unit's stores and the lane
    # writers changed gate at almost every link (1,900 scan inputs within 5 ps of a hold miss after the tree).
    set gate_ids [dict create]
    set sums [dict create]
    set counts [dict create]
    set walked {}
    foreach entry $keyed {
        lassign $entry k0 k1 k2 point
        set gate [clock_gate_of [lindex $point 2]]
        # A channel hanging from the north band walks its third key; the bands and the east channel their second.
        set channel [expr {$k2 != 0}]
        set walk [expr {$channel ? $k2 : $k1}]
        set group [expr {$gate eq "" ? "" : [list $k0 [expr {$channel ? $k1 : "band"}] $gate]}]
        if {$group ne ""} {
            if {![dict exists $gate_ids $gate]} {
                dict set gate_ids $gate [expr {[dict size $gate_ids] + 1}]
            }
            dict set sums $group [expr {([dict exists $sums $group] ? [dict get $sums $group] : 0.0) + $walk}]
            dict incr counts $group
        }
        lappend walked [list $entry $channel $walk $group $gate]
    }
    set keyed {}
    foreach item $walked {
        lassign $item entry channel walk group gate
        lassign $entry k0 k1 k2 point
        set mean [expr {$group eq "" ? $walk : [dict get $sums $group] / [dict get $counts $group]}]
        set id [expr {$gate eq "" ? 0 : [dict get $gate_ids $gate]}]
        if {$channel} {
            lappend keyed [list $k0 $k1 $mean $id $k2 $point]
        } else {
            lappend keyed [list $k0 $mean 0 $id $k1 $point]
        }
    }
    set sorted [lmap entry [lsort -command {apply {{a b} {
        foreach i {0 1 2 3 4} {
            set d [expr {[lindex $a $i] - [lindex $b $i]}]
            if {$d < 0} {return -1}
            if {$d > 0} {return 1}
        }
        return 0
    }}} $keyed] {lindex $entry 5}]
    set regions {}
    set total [llength $sorted]
    set start 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set size [expr {$total / $count + ($chain < $total % $count ? 1 : 0)}]
        lappend regions [lrange $sorted $start [expr {$start + $size - 1}]]
        incr start $size
    }
    return $regions
}

proc bit_index {name} {
    if {![regexp {\[(\d+)\]$} $name -> index]} {
        return -1
    }
    return $index
}

# DATABASE
read_db $input_db
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLIP-FLOPS
# Every flip-flop without clear or preset must be a scan flip-flop by now. Per master, the chain needs the
# enable, the scan input, the output and whether that output inverts the scan input.
set scan_masters {}
set flops {}
set async_flops {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || ![dict exists $cell_functions $master_name]} continue
    set info [dict get $cell_functions $master_name]
    set ff [dict get $info ff]
    if {$ff eq ""} continue
    if {[dict get $ff clear] ne "" || [dict get $ff preset] ne ""} {
        lappend async_flops $inst
        continue
    }
    if {![dict exists $scan_masters $master_name]} {
        set roles [scan_roles $info]
        if {$roles eq ""} {
            error "[$inst getName] ($master_name) is no scan flip-flop: run the scan swap first"
        }
        lassign $roles enable scan_input others
        if {[string match !* [dict get $ff clocked_on]]} {
            error "[$inst getName] ($master_name) takes the falling edge, which no chain here allows"
        }
        set outputs [lmap {pin pin_info} [dict get $info pins] {
            if {[dict get $pin_info direction] ne "output"} continue
            set pin
        }]
        set output [lindex $outputs 0]
        set values [list $enable 1 $scan_input 0]
        foreach other $others {
            dict set values $other 0
        }
        set state [liberty_value [dict get $ff next_state] $values]
        set inversion [liberty_value [dict get $info pins $output function] \
            [list [dict get $ff state] $state [dict get $ff state_bar] [expr {!$state}]]]
        dict set scan_masters $master_name [dict create enable $enable scan_input $scan_input \
            output $output inversion $inversion clock [lindex [clock_pins $info] 0]]
    }
    lappend flops $inst
}
if {[llength $flops] == 0} {
    error "design has no scan flip-flop"
}

set tie_net [$block findNet scan_si_tie]
if {$tie_net eq "NULL"} {
    error "design has no scan_si_tie net: the chains are stitched already, or the swap did not run"
}
set domains {}
foreach inst $flops {
    set roles [dict get $scan_masters [[$inst getMaster] getName]]
    set si_net [[$inst findITerm [dict get $roles scan_input]] getNet]
    if {$si_net ne $tie_net} {
        error "scan input of [$inst getName] is on [expr {$si_net eq "NULL" ? "no net" : [$si_net getName]}], not the swap's tie"
    }
    if {[$inst getPlacementStatus] eq "NONE"} {
        error "[$inst getName] is not placed: stitch after global placement"
    }
    dict lappend domains [clock_root [$inst findITerm [dict get $roles clock]]] $inst
}

# Such first stages may not end a chain, since the scan output would then load them.
set flop_domain {}
dict for {domain members} $domains {
    foreach inst $members {
        dict set flop_domain [$inst getName] $domain
    }
}
foreach inst $async_flops {
    dict set flop_domain [$inst getName] asynchronous
}
# CHAIN PLAN
# SCAN_CHAINS names each domain's chains by port index ("rx_clk:48-53 cfg_clk:54 tx_clk:55"). Without it,
# every free chain port goes to the design's one clock domain.
set scan_inputs {}
set scan_outputs {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match ${scan_in_port}\\\[* $name]} {
        dict set scan_inputs [bit_index $name] $bterm
    } elseif {[string match ${scan_out_port}\\\[* $name]} {
        dict set scan_outputs [bit_index $name] $bterm
    }
}
if {[dict size $scan_inputs] == 0 || [lsort -integer [dict keys $scan_inputs]] ne [lsort -integer [dict keys $scan_outputs]]} {
    error "ports $scan_in_port and $scan_out_port don't pair up bit for bit"
}
set free {}
set through {}
foreach index [lsort -integer [dict keys $scan_inputs]] {
    set in_net [[dict get $scan_inputs $index] getNet]
    set out_net [[dict get $scan_outputs $index] getNet]
    if {[llength [net_loads $in_net]] == 0 && [constant_tree $out_net] ne ""} {
        lappend free $index
        continue
    }
    set entry [block_pin_behind $in_net in]
    set exit [block_pin_behind $out_net out]
    if {$entry eq "" || $exit eq "" || [lindex $entry 0] ne [lindex $exit 0]
        || [bit_index [lindex $entry 1]] != [bit_index [lindex $exit 1]]} {
        error "chain $index is neither free nor passed straight to one partition's chain"
    }
    dict set through $index [list [lindex $entry 0] [bit_index [lindex $entry 1]]]
}

set plan {}
if {[info exists ::env(SCAN_CHAINS)] && $::env(SCAN_CHAINS) ne ""} {
    foreach item $::env(SCAN_CHAINS) {
        if {![regexp {^([^:]+):(\d+)(?:-(\d+))?$} $item -> domain low high]} {
            error "can't read SCAN_CHAINS item $item"
        }
        if {$high eq ""} {
            set high $low
        }
        for {set index $low} {$index <= $high} {incr index} {
            dict lappend plan $domain $index
        }
    }
} elseif {[dict size $domains] == 1} {
    dict set plan [lindex [dict keys $domains] 0] $free
} else {
    error "flip-flops in clocks [dict keys $domains]: SCAN_CHAINS must share out chains $free"
}
set planned [lsort -integer [concat {*}[dict values $plan]]]
if {$planned ne [lsort -integer $free]} {
    error "SCAN_CHAINS names chains $planned, the free chain ports are $free"
}
foreach domain [dict keys $domains] {
    if {![dict exists $plan $domain]} {
        error "clock $domain has [llength [dict get $domains $domain]] scan flip-flops and no chain"
    }
}
foreach domain [dict keys $plan] {
    if {![dict exists $domains $domain]} {
        error "SCAN_CHAINS gives chains to $domain, which clocks no scan flip-flop"
    }
}

set first_stages {}
dict for {domain members} $domains {
    foreach inst $members {
        set roles [dict get $scan_masters [[$inst getMaster] getName]]
        set data_pin [lsearch -inline -not -regexp [data_pins [dict get $cell_functions [[$inst getMaster] getName]]] \
            "^([dict get $roles enable]|[dict get $roles scan_input])\$"]
        if {[crossing_first_stage $inst $domain $data_pin]} {
            dict set first_stages [$inst getName] 1
        }
    }
}

# ORDER
set chains {}
set moved_ends 0
dict for {domain indices} $plan {
    set members [dict get $domains $domain]
    set count [llength $indices]
    if {[llength $members] > $count * $max_length} {
        error "clock $domain has [llength $members] scan flip-flops, more than $count chains of $max_length"
    }
    set points {}
    foreach inst $members {
        set box [$inst getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}] $inst]
    }
    if {$scan_order eq "bands"} {
        set regions [band_regions $points $count]
    } else {
        set regions [lmap region [split_regions $points $count] {snake_order $region}]
    }
    foreach index [lsort -integer $indices] region $regions {
        set order [lmap point $region {lindex $point 2}]
        set last [expr {[llength $order] - 1}]
        for {set position $last} {$position >= 0} {incr position -1} {
            if {![dict exists $first_stages [[lindex $order $position] getName]]} break
        }
        if {$position < 0} {
            error "chain $index holds only first stages of crossings"
        }
        if {$position != $last} {
            set order [concat [lreplace $order $position $position] [list [lindex $order $position]]]
            incr moved_ends
        }
        dict set chains $index [dict create domain $domain order $order]
    }
}

# STITCH
$tie_net setDoNotTouch 0
set buffer_master ""
set buffer_counts {}
foreach inst [$block getInsts] {
    if {[simple_kind [[$inst getMaster] getName]] eq "buffer"} {
        dict incr buffer_counts [[$inst getMaster] getName]
    }
}
foreach {name count} [lsort -stride 2 -integer -index 1 -decreasing $buffer_counts] {
    set buffer_master $name
    break
}
foreach index [lsort -integer [dict keys $chains]] {
    set order [dict get $chains $index order]
    set previous_net [[dict get $scan_inputs $index] getNet]
    foreach inst $order {
        set roles [dict get $scan_masters [[$inst getMaster] getName]]
        set si [$inst findITerm [dict get $roles scan_input]]
        $si disconnect
        $si connect $previous_net
        set output [$inst findITerm [dict get $roles output]]
        set previous_net [$output getNet]
        if {$previous_net eq "NULL"} {
            set previous_net [odb::dbNet_create $block "scan_link_[$inst getName]"]
            $output connect $previous_net
        }
    }

    # The RTL's constant gives way to the last flip-flop. A buffer that drove the port stays and takes the
    # chain's end; any other constant tree goes, and a new buffer drives the port.
    set port_net [[dict get $scan_outputs $index] getNet]
    set tree [constant_tree $port_net]
    set port_driver [lindex $tree 0]
    if {[simple_kind [[$port_driver getMaster] getName]] eq "buffer"} {
        set input [lindex [lmap iterm [$port_driver getITerms] {
            if {![$iterm isInputSignal]} continue
            set iterm
        }] 0]
        $input disconnect
        $input connect $previous_net
        remove_dead [lrange $tree 1 end]
    } else {
        [net_driver $port_net] disconnect
        remove_dead $tree
        if {$buffer_master eq ""} {
            error "design has no buffer to copy for the scan outputs"
        }
        set buffer [odb::dbInst_create $block [$db findMaster $buffer_master] "scan_out_buffer_$index"]
        foreach iterm [$buffer getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $previous_net
            } elseif {[$iterm isOutputSignal]} {
                $iterm connect $port_net
            }
        }
        set last_box [[lindex $order end] getBBox]
        $buffer setLocation [$last_box xMin] [$last_box yMin]
        $buffer setPlacementStatus PLACED
    }
}

if {[llength [net_loads $tie_net]] > 0} {
    error "[llength [net_loads $tie_net]] scan inputs are still tied"
}
set tie_driver [net_driver $tie_net]
if {$tie_driver ne ""} {
    odb::dbInst_destroy [$tie_driver getInst]
}
odb::dbNet_destroy $tie_net
if {[llength [$block getGlobalConnects]] > 0} {
    global_connect
}

# CHAIN FILE
# One header line a chain, then its flip-flops from scan input to scan output. A flip-flop's parity is the
# inversion from the chain's scan input to its output pin, so the chain's last parity is that of the port.
set stream [open $chain_file w]
puts $stream "# Scan chains of [$block getName], written by flow/scan_stitch.tcl"
puts $stream "# chain INDEX clock CLOCK length N scan_in PORT scan_out PORT parity P"
puts $stream "# flop POSITION PARITY INSTANCE SCAN_INPUT_PIN OUTPUT_PIN"
puts $stream "# chain INDEX through INSTANCE CHAIN scan_in PORT scan_out PORT"
set total_wire 0.0
foreach index [lsort -integer [concat [dict keys $chains] [dict keys $through]]] {
    set in_name [[dict get $scan_inputs $index] getName]
    set out_name [[dict get $scan_outputs $index] getName]
    if {[dict exists $through $index]} {
        lassign [dict get $through $index] partition sub_chain
        puts $stream "chain $index through $partition $sub_chain scan_in $in_name scan_out $out_name"
        continue
    }
    set order [dict get $chains $index order]
    set parity 0
    set lines {}
    set wire 0.0
    set previous ""
    set position 0
    foreach inst $order {
        set roles [dict get $scan_masters [[$inst getMaster] getName]]
        set parity [expr {$parity ^ [dict get $roles inversion]}]
        lappend lines "flop $position $parity [$inst getName] [dict get $roles scan_input] [dict get $roles output]"
        set location [$inst getLocation]
        if {$previous ne ""} {
            set wire [expr {$wire + abs([lindex $location 0] - [lindex $previous 0]) + abs([lindex $location 1] - [lindex $previous 1])}]
        }
        set previous $location
        incr position
    }
    set wire [ord::dbu_to_microns [expr {int($wire)}]]
    set total_wire [expr {$total_wire + $wire}]
    puts $stream "chain $index clock [dict get $chains $index domain] length [llength $order] scan_in $in_name scan_out $out_name parity $parity"
    puts $stream [join $lines \n]
    puts [format "  chain %2d  %-8s %5d flip-flops  %8.1f um between flip-flops  %s ... %s" $index \
        [dict get $chains $index domain] [llength $order] $wire [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $stream

# REPORT
puts "scan stitch: [llength $flops] scan flip-flops in [dict size $chains] chains, [dict size $through] chains through partitions"
puts [format "  %.0f um of chain wire between flip-flops (Manhattan, centres)" $total_wire]
puts "  [dict size $first_stages] flip-flops take data from another domain, $moved_ends chain ends moved off them"
foreach inst $async_flops {
    puts "  not scanned: [$inst getName]"
}

write_db $output_db
if {[info exists ::env(NETLIST)] && $::env(NETLIST) ne ""} {
    write_verilog $::env(NETLIST)
}
