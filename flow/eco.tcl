source flow/common.tcl
source flow/backend.tcl

# Round 1 starts from the route stage's database, extraction and router report; a later round starts from the
# last round's routed database and extraction (flow/eco_rounds.sh).
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {$eco_round == 1} {
    set eco_input route
    set eco_markers route_drc.rpt
} else {
    set eco_input eco_in
    set eco_markers eco_in_drc.rpt
}
puts "eco: round $eco_round from $eco_input.odb"
read_db $out_dir/$eco_input.odb
routing_settings
set block [ord::get_db_block]
remove_fillers

# MARKED NETS
# The route stage passes on a few markers that its last passes could not clear (flow/detail_route.tcl). Each
# signal net named by a marker gets new guides, loses its wires below and is routed again; a marker that names no
# signal net cannot be mended so, and stops the stage. The ECO's own route gets one such round as well.
proc marker_nets {report} {
    set block [ord::get_db_block]
    set names {}
    set markers 0
    set stream [open $report]
    foreach line [split [read $stream] \n] {
        if {[regexp {^violation type:} $line]} {
            incr markers
        } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            set marker_has_net 0
            foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
                set net [$block findNet $name]
                if {$net eq "NULL"} {
                    error "ECO FAILED: marker net $name of reports/[file tail $report] is not in the routed database"
                }
                if {![$net isSpecial]} {
                    dict set names $name 1
                    set marker_has_net 1
                }
            }
            if {!$marker_has_net} {
                error "ECO FAILED: a marker of reports/[file tail $report] names no signal net: $sources"
            }
        }
    }
    close $stream
    puts "eco: $markers markers in reports/[file tail $report] on [dict size $names] nets: [join [dict keys $names] {, }]"
    return [dict keys $names]
}
# The incremental global route reroutes only nets whose pins changed, so one pin of each marked net is taken off
# and put back, and the net gets new guides.
proc reguide {names} {
    set block [ord::get_db_block]
    foreach name $names {
        set net [$block findNet $name]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $net
                break
            }
        }
    }
}
set marked_nets [marker_nets $out_dir/reports/$eco_markers]
# A later round at the top that starts from a database whose route is clean (a round's or the cleanup's, with
# timing or electrical misses left, flow/eco_rounds.sh) keeps the wires of every net it does not touch: it adds no
# edge obstructions, which the cleanup may have taken out and which the kept wires would then break, and routes
# only what it changes (DETAILED ROUTE). A whole route of the level brought the same crowded north-east corner back
# each time (runs/closure.rst, fifteenth round), where a clean database has none left.
set eco_keep_wires [expr {$design eq "scfr_top" && $eco_round > 1 && ![llength $marked_nets]}]
if {$eco_keep_wires} {
    puts "eco: round $eco_round starts from a clean route and keeps the wires of the nets that it does not touch"
}

# BUFFER CHAINS
# At the top a long net's repair buffers end up in an order that doubles back along the bands: a buffer that
# repair placed over a partition is moved down or up to the band with its x kept, and a later legalization gives
# the net a channel buffer at a channel's mouth, ahead of those already on it. In the fence trial (build/t3) the
# enable of each rotation store's tail clock gate ran from channel 3 along the south band to x 236 um, back to
# 296, to 236, to 320 and to 277 before it went up channel 2 to its gate, 599 um of wire for a 316 um way, and
# repair could not mend the 106.7 ps that it missed at SS. A chain is a run of buffers joined by nets of one
# load each; its cells keep their places, and only the order in which the signal passes them changes, to the one
# with the least delay from the first driver to the last loads (timed below), where a partition is crossed only
# in a band. The chains so rewired have their nets routed again.
# The wire between two points (dbu) that goes round the partitions: a leg crosses a partition only outside it.
proc chain_distance {p q} {
    lassign $p px py
    lassign $q qx qy
    set best ""
    foreach yh [list $py $qy $::chain_south_y $::chain_north_y] {
        set ok 1
        foreach part $::chain_parts {
            lassign $part x0 y0 x1 y1
            if {$yh > $y0 && $yh < $y1 && max($px,$qx) > $x0 && min($px,$qx) < $x1} { set ok 0; break }
            foreach {x ya yb} [list $px $py $yh $qx $yh $qy] {
                if {$x > $x0 && $x < $x1 && max($ya,$yb) > $y0 && min($ya,$yb) < $y1} { set ok 0; break }
            }
            if {!$ok} break
        }
        if {!$ok} continue
        set d [expr {abs($px - $qx) + abs($py - $yh) + abs($qy - $yh)}]
        if {$best eq "" || $d < $best} { set best $d }
    }
    if {$best eq ""} { set best [expr {abs($px - $qx) + abs($py - $qy) + 1000000}] }
    return $best
}
proc chain_centre {obj} {
    set box [$obj getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc chain_is_link {inst} {
    if {[$inst isFixed] || [$inst isDoNotTouch]} { return 0 }
    if {![regexp {^BUF} [[$inst getMaster] getName]] || [regexp {^(clk|cts)} [$inst getName]]} { return 0 }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ([$net getSigType] eq "CLOCK" || [$net isDoNotTouch])} { return 0 }
    }
    return 1
}
proc chain_pins {inst} {
    set a ""; set y ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { set a $iterm } elseif {[$iterm isOutputSignal]} { set y $iterm }
    }
    list $a $y
}
# Where the net's driver stands, or "" with none.
proc chain_driver_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            return [chain_centre [expr {[[$inst getMaster] isBlock] ? $iterm : $inst}]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [chain_centre $bterm] }
    }
    return ""
}
proc chain_loads_point {net} {
    set xs {}; set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set inst [$iterm getInst]
            lassign [chain_centre [expr {[[$inst getMaster] isBlock] ? $iterm : $inst}]] x y
            lappend xs $x; lappend ys $y
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lassign [chain_centre $bterm] x y; lappend xs $x; lappend ys $y }
    }
    if {![llength $xs]} { return "" }
    list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}
# Chains: the longest runs of buffers joined by nets with one driver and one load.
proc find_chains {block} {
    set next {}
    set prev {}
    foreach inst [$block getInsts] {
        if {![chain_is_link $inst]} continue
        lassign [chain_pins $inst] a y
        if {$a eq "" || $y eq ""} continue
        set net [$y getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] != 1} continue
        set load [[lindex $loads 0] getInst]
        if {![chain_is_link $load]} continue
        dict set next $inst $load
        dict set prev $load $inst
    }
    set chains {}
    dict for {inst load} $next {
        if {[dict exists $prev $inst]} continue
        set chain [list $inst]
        set cur $inst
        while {[dict exists $next $cur]} { set cur [dict get $next $cur]; lappend chain $cur }
        lappend chains $chain
    }
    return $chains
}
# Wire (dbu) along the chain in the given order of its points.
proc chain_cost {start points end order} {
    set cost 0
    set p $start
    foreach i $order { set q [lindex $points $i]; incr cost [chain_distance $p $q]; set p $q }
    incr cost [chain_distance $p $end]
    return $cost
}
# Each hop of a chain is timed as its driver's resistance and the wire's Elmore delay: rd * c * L + r * c * L^2 / 2
# (ps, with rd in kohm, L in um). The order with the least wire put a BUFx3 on the longest hop of the rotation
# stores' tail-gate enables (40 fF and 234.9 ps on extracted wires in the seventh ECO, build/t3), since the cells
# keep their sizes; timed so, the strong buffers of a chain take its long hops. The wire is the platform's M4 to
# M6 (0.017 kohm/um, 0.17 fF/um, setRC.tcl), and a buffer's resistance scales from the BUFx3's 2.1 kohm at SS
# (slope of its rise delay over load, 23 to 46 fF) by its drive strength; a driver that is not a buffer or an
# inverter is counted as a BUFx3.
set chain_wire_r 0.017
set chain_wire_c 0.17
set chain_rd_x1 6.4
proc chain_drive {inst} {
    if {[regexp {^(?:BUF|INV|HB)x(\d+)} [[$inst getMaster] getName] -> strength]} {
        return [expr {$::chain_rd_x1 / $strength}]
    }
    expr {$::chain_rd_x1 / 3.0}
}
proc chain_hop {p q rd} {
    set length [ord::dbu_to_microns [chain_distance $p $q]]
    expr {$rd * $::chain_wire_c * $length + $::chain_wire_r * $::chain_wire_c * $length * $length / 2.0}
}
proc chain_delay {start start_rd points rds end order} {
    set delay 0.0
    set p $start
    set rd $start_rd
    foreach i $order {
        set q [lindex $points $i]
        set delay [expr {$delay + [chain_hop $p $q $rd]}]
        set p $q
        set rd [lindex $rds $i]
    }
    expr {$delay + [chain_hop $p $end $rd]}
}
# The order of the points from start to end with the least delay, exact over subsets, for up to 9 points.
proc chain_best_order {start start_rd points rds end} {
    set n [llength $points]
    if {$n > 9} { return "" }
    set full [expr {(1 << $n) - 1}]
    for {set i 0} {$i < $n} {incr i} {
        set cost([expr {1 << $i}],$i) [chain_hop $start [lindex $points $i] $start_rd]
        set from([expr {1 << $i}],$i) -1
        for {set j 0} {$j < $n} {incr j} {
            set d($i,$j) [chain_hop [lindex $points $i] [lindex $points $j] [lindex $rds $i]]
        }
    }
    for {set mask 1} {$mask <= $full} {incr mask} {
        for {set i 0} {$i < $n} {incr i} {
            if {![info exists cost($mask,$i)]} continue
            for {set j 0} {$j < $n} {incr j} {
                if {$mask & (1 << $j)} continue
                set m2 [expr {$mask | (1 << $j)}]
                set c [expr {$cost($mask,$i) + $d($i,$j)}]
                if {![info exists cost($m2,$j)] || $c < $cost($m2,$j)} { set cost($m2,$j) $c; set from($m2,$j) $i }
            }
        }
    }
    set bestc ""; set last -1
    for {set i 0} {$i < $n} {incr i} {
        set c [expr {$cost($full,$i) + [chain_hop [lindex $points $i] $end [lindex $rds $i]]}]
        if {$bestc eq "" || $c < $bestc} { set bestc $c; set last $i }
    }
    set order {}
    set mask $full
    while {$last >= 0} { set order [linsert $order 0 $last]; set p $from($mask,$last); set mask [expr {$mask & ~(1 << $last)}]; set last $p }
    return $order
}
# A chain is rewired when its timed delay falls by more than chain_gain_ps.
set chain_gain_ps 10.0
set reorders {}
if {$design eq "scfr_top"} {
    set chain_parts {}
    foreach inst [instances_of $partition_master] {
        set box [$inst getBBox]
        lappend chain_parts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set chain_south_y [expr {[lindex $chain_parts 0 1] / 2}]
    set chain_north_y [expr {([lindex $chain_parts 0 3] + [[$block getCoreArea] yMax]) / 2}]
    set chains [find_chains $block]
    foreach chain $chains {
        set head [lindex [chain_pins [lindex $chain 0]] 0]
        set tail [lindex [chain_pins [lindex $chain end]] 1]
        set start [chain_driver_point [$head getNet]]
        set end [chain_loads_point [$tail getNet]]
        if {$start eq "" || $end eq ""} continue
        set start_rd [expr {$chain_rd_x1 / 3.0}]
        foreach iterm [[$head getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set start_rd [chain_drive [$iterm getInst]] }
        }
        set points [lmap inst $chain {chain_centre $inst}]
        set rds [lmap inst $chain {chain_drive $inst}]
        set order [chain_best_order $start $start_rd $points $rds $end]
        if {$order eq ""} {
            puts "eco: chain from [[lindex $chain 0] getName] has [llength $chain] buffers, more than are ordered"
            continue
        }
        set same [lsearch -all $chain *]
        set delay_now [chain_delay $start $start_rd $points $rds $end $same]
        set delay_best [chain_delay $start $start_rd $points $rds $end $order]
        if {$delay_now - $delay_best > $chain_gain_ps} {
            lappend reorders [list $chain [lmap i $order {lindex $chain $i}] \
                [chain_cost $start $points $end $same] [chain_cost $start $points $end $order] $delay_now $delay_best]
        }
    }
    puts "eco: [llength $reorders] of [llength $chains] buffer chains gain more than $chain_gain_ps ps on their timed wire"
}
proc rewire_chain {old new} {
    set first [lindex [chain_pins [lindex $old 0]] 0]
    set input [$first getNet]
    set nets [lmap inst $old {[lindex [chain_pins $inst] 1] getNet}]
    foreach inst $old {
        foreach iterm [chain_pins $inst] {
            $iterm disconnect
        }
    }
    foreach inst $new net $nets {
        lassign [chain_pins $inst] a y
        $a connect $input
        $y connect $net
        set input $net
    }
}

# PARASITICS
# The route stage's extraction of this database, the same as the finish stage's and sign-off's, which share the
# kit's one rule set at every corner. It is read, not made again here: extraction rewrites the wires of the
# session's database and drops the router's patches, and the top's first ECO that rerouted on such a database
# started from 1.2 million violations and stopped on broken nets (checkConnectivity, build/t3).
foreach corner $corners {
    read_spef -corner $corner $out_dir/$eco_input.spef
}

# CONSTRAINTS
# The SDC is read after the SPEF, as sign-off reads it, because the port budgets count from the register nearest
# the mean clock arrival: read before the wires are annotated, it picked another register and timed scan_in[5]
# 7.7 ps better than sign-off did at the slow corner.
set ::clock_tree_built 1
read_constraints constraints/$design.func.sdc

# TIMING BEFORE
report_corners "eco before"
report_paths $out_dir/reports/eco_before_timing.txt
set before {}
foreach corner $corners {
    set scene [sta::find_scene $corner]
    dict set before $corner setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    dict set before $corner hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
}

# VT SWAPS
# A hold miss is mended first by slower flavours of the cells on its path (LVT and SLVT to RVT). They keep their
# footprint and pins, so no wire changes. A swap that costs setup below zero at either corner is undone. One
# session with both corners picks one reference register for the port budgets, which reads port paths up to
# 0.7 ps off sign-off's one-corner sessions, so endpoints under 3 ps are taken.
set swap_margin 3.0
proc hold_ends {margin} {
    set ends {}
    foreach corner $::corners {
        foreach end [find_timing_paths -path_delay min -scenes $corner -slack_max [expr {$margin * 1e-12}]                 -group_path_count 1000 -endpoint_path_count 1] {
            lappend ends [list [get_full_name [$end pin]] $corner]
        }
    }
    return [lsort -unique $ends]
}
proc end_slack {pin_name corner type} {
    set ends [find_timing_paths -path_delay $type -scenes $corner -to [get_pins $pin_name] -endpoint_path_count 1]
    if {![llength $ends]} {
        return 1e6
    }
    return [expr {[[lindex $ends 0] slack] * 1e12}]
}
proc worst_setup {} {
    tcl::mathfunc::min {*}[lmap corner $::corners {
        sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]}]
}
set swaps {}
set setup_floor [expr {min(0.0, [worst_setup])}]
foreach item [hold_ends $swap_margin] {
    lassign $item pin_name corner
    set end [lindex [find_timing_paths -path_delay min -scenes $corner -to [get_pins $pin_name]] 0]
    set drivers {}
    foreach pin [[$end path] pins] {
        # The path's pins run from the clock's source, so its launch clock's buffers are among them. A slower clock
        # buffer mends this path's hold and takes as much off every path that it clocks at capture: build/t7's
        # first ECO read hold -5.6 ps at SS before the swaps and -64.0 ps after them. Clock cells are never swapped.
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port] && ![sta::is_clock $pin]} {
            set drivers [linsert $drivers 0 [get_full_name [get_cells -of_objects $pin]]]
        }
    }
    foreach name $drivers {
        if {[end_slack $pin_name $corner min] >= $swap_margin} break
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set old [[$inst getMaster] getName]
        if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $old -> base flavour] || [string match SDF* $base] \
                || [string match ICG* $base] || [string match DFF* $base]} continue
        set master [[ord::get_db] findMaster ${base}_ASAP7_75t_R]
        if {$master eq "NULL" || [$master getWidth] != [[$inst getMaster] getWidth]} continue
        $inst swapMaster $master
        if {[worst_setup] < $setup_floor} {
            $inst swapMaster [[ord::get_db] findMaster $old]
            continue
        }
        lappend swaps [list $name $old [$master getName]]
    }
}
report_corners "eco after swaps"

# Hold under 1 ps after the swaps (the session's offset from sign-off, with some room) needs new cells, and their
# nets are routed again. Those cells are repaired to the swap margin.
set route_floor 1.0
set hold_margin $swap_margin
# The nets that the reordered chains and the repair change lose their extracted parasitics with their pins, and
# the repair sees them without wire (2.2 fF on the reordered tail-gate enable hop that extraction put at 40 fF,
# build/t3): the first ECO that routed clean read +2.1 ps of setup and +3.0 ps of hold on them, and -4.3 ps (SS)
# and -0.2 ps (FF) on the extracted wires. The top's repair keeps 10 ps of setup and 6 ps of hold in hand, and a
# round that still misses hands its routed database to the next (flow/eco_rounds.sh).
set setup_margin 0.0
if {$design eq "scfr_top"} {
    set setup_margin 10.0
    set hold_margin 6.0
}
# A later round reads the extracted wires of the nets that the last round changed, and repairs hold to the swap
# margin.
if {$eco_round > 1} {
    set hold_margin $swap_margin
}
set after {}
foreach corner $corners {
    set scene [sta::find_scene $corner]
    dict set after $corner setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    dict set after $corner hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
}
set setup_worst [tcl::mathfunc::min {*}[lmap corner $corners {dict get $after $corner setup}]]
set hold_worst [tcl::mathfunc::min {*}[lmap corner $corners {dict get $after $corner hold}]]
set summary $out_dir/reports/eco_summary.txt
# ELECTRICAL
# At the top every round mends slew, capacitance, port clock skew and far clock sinks on the extracted wires
# (flow/eco_electrical.tcl). Each round routes the whole level again, so a first round that left them to a
# second cost a whole route: build/t7's route stage had 950 pins over a limit at SS on its extraction, which its
# first round would have handed on. The nets of the router's markers are read from their extraction as well,
# which their shorts may make a little light.
source flow/eco_electrical.tcl
set electrical_before {}
set eco_electrical [expr {$design eq "scfr_top"}]
if {$eco_electrical} {
    set electrical_before [electrical_misses $corners rx_clk]
    puts "eco electrical before: [expr {[llength $electrical_before] ? [join $electrical_before {; }] : {none}}]"
}
if {$setup_worst >= 0.0 && $hold_worst >= $route_floor && ![llength $marked_nets] && ![llength $reorders] \
        && ![llength $electrical_before]} {
    # The swaps go onto a fresh copy of the routed database, as the route stage (or the last round) wrote it.
    set routed [odb::dbDatabase_create]
    odb::read_db $routed $out_dir/$eco_input.odb
    set routed_block [[$routed getChip] getBlock]
    foreach item $swaps {
        lassign $item name old new
        [$routed_block findInst $name] swapMaster [$routed findMaster $new]
    }
    odb::write_db $routed $out_dir/eco.odb
    set stream [open $summary w]
    puts $stream [format "%-6s %12s %12s %12s %12s" corner "setup before" "setup after" "hold before" "hold after"]
    foreach corner $corners {
        puts $stream [format "%-6s %9.1f ps %9.1f ps %9.1f ps %9.1f ps" $corner [dict get $before $corner setup] \
            [dict get $after $corner setup] [dict get $before $corner hold] [dict get $after $corner hold]]
    }
    puts $stream "[llength $swaps] cells swapped to RVT, no cell added, no wire changed"
    foreach item $swaps {
        puts $stream "  [join $item { }]"
    }
    close $stream
    puts [exec cat $summary]
    exit
}

# CELLS AND NETS BEFORE
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
}
proc net_pins {net} {
    lsort -integer [concat [lmap iterm [$net getITerms] {$iterm getId}] \
                          [lmap bterm [$net getBTerms] {expr {-1 - [$bterm getId]}}]]
}
set pins_before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}

# REPAIR
# The global route stage's settings (flow/global_route.tcl)
if {$design eq "scfr_top"} {
    set_global_routing_layer_adjustment M2 0.20
    set_global_routing_layer_adjustment M3 0.30
    set_global_routing_layer_adjustment M4-M6 0.05
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
        }
    }
} else {
    set_global_routing_layer_adjustment M2 0.50
    set_global_routing_layer_adjustment M3 0.40
    set_global_routing_layer_adjustment M4-M6 0.15
}
# The router left its last markers where a net drops from M7 over a partition to M6 beside it (net6766 at x =
# 242.2 to 242.8 um, build/t3; 30 of the 73 markers of build/t7's route stage). The guides of such a net run M7
# down the column of gcells (0.57 um) that holds the partition's upright edge, and change layer in it or in the
# next gcell inside: net8049 of build/t7 stacks M4 to M7 at x = 242.25 to 242.82 um, wholly inside partition 2.
# Here M2 to M7 get no capacity in each edge column, from about 1.2 um above the partition's south edge to 1.2 um
# below its north edge, where its pins are: a net then runs M7 over the partition's inside, where no layer below
# is free, or in its channel, where it can change layer. The global router leaves the first and last gcells of a
# region at full capacity when the adjustment is 1.0 (it takes off the reduction times one less the adjustment),
# so each region runs from the middle of the gcell before the edge column to the middle of the one after it, and
# only the edge column is cut. An earlier adjustment of M3 to M6 within 1 um of each edge therefore cut only the
# gcells wholly inside that band, and the first ECO of build/t7 brought the same nets back to the same places.
# The top's global route is then run again for every net (DETAILED ROUTE below), since the route stage's guides,
# which the untouched nets would keep, were made without these columns.
set edge_columns {}
if {$design eq "scfr_top"} {
    set grid_x [[$block getGCellGrid] getGridX]
    set tile [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
    set pin_clear [ord::microns_to_dbu 1.2]
    foreach inst [instances_of $partition_master] {
        set box [$inst getBBox]
        foreach x [list [$box xMin] [$box xMax]] {
            set i [lsearch -integer -bisect $grid_x $x]
            if {$i < 1 || $i + 2 >= [llength $grid_x]} {
                error "ECO FAILED: no gcell column with neighbours holds the edge of [$inst getName] at $x"
            }
            lappend edge_columns [list [lindex $grid_x $i] [lindex $grid_x [expr {$i + 1}]] \
                [expr {[lindex $grid_x [expr {$i - 1}]] + $tile / 2}] [expr {[$box yMin] + $pin_clear}] \
                [expr {[lindex $grid_x [expr {$i + 1}]] + $tile / 2}] [expr {[$box yMax] - $pin_clear}]]
        }
    }
    foreach column $edge_columns {
        lassign $column cx0 cx1 x0 y0 x1 y1
        set area [lmap v [list $x0 $y0 $x1 $y1] {ord::dbu_to_microns $v}]
        foreach layer {M2 M3 M4 M5 M6 M7} {
            set_global_routing_region_adjustment $area -layer $layer -adjustment 1.0
        }
    }
    puts "eco: [llength $edge_columns] gcell columns at the partitions' upright edges get no routing capacity:\
        [join [lmap c $edge_columns {format {%.3f-%.3f} [ord::dbu_to_microns [lindex $c 0]] [ord::dbu_to_microns [lindex $c 1]]}] {, }]"
}
# PARTITION EDGES
# The route stage's markers and those of build/t7's first ECO stood at the partitions' upright edges. The
# abstract obstructs M1 to M5 from 0.325 um inside the west edge, and the top's M6 obstruction covers the whole
# outline (flow/regions.tcl), so routes came down from M7 over that open strip, dropped a via onto M6 inside the
# obstruction and jogged on M4 and M5 in the strip: shorts against the partition's obstruction and the top's, and
# against the channel SRAMs that abut partitions 1 to 3 (M4 at x = 241.9 um). Here each open strip of the abstract
# is obstructed on its layers at the top, and V6 is obstructed from 0.1 um outside each upright edge to 1.5 um
# inside, where M6 is never free. The nearest supply via on V6 stands 0.73 um outside an edge and 3.1 um inside.
# M7 gets no track between the two straps of a supply pair (0.096 um apart), where the wide straps' spacing
# leaves no legal wire: four new nets of that ECO ran there over their whole length.
proc edge_obstructions {} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set made 0
    set have {}
    foreach obs [$block getObstructions] {
        set box [$obs getBBox]
        dict set have [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
    }
    set boxes {}
    set outside [ord::microns_to_dbu 0.1]
    set inside [ord::microns_to_dbu 1.5]
    foreach inst [instances_of $::partition_master] {
        if {[$inst getOrient] ne "R0"} {
            error "ECO FAILED: partition [$inst getName] is placed [$inst getOrient]; the edge obstructions take R0"
        }
        set master [$inst getMaster]
        lassign [$inst getOrigin] ox oy
        set width [$master getWidth]
        set height [$master getHeight]
        foreach obs [$master getObstructions] {
            set layer [$obs getTechLayer]
            if {[$layer getType] ne "ROUTING"} continue
            set strips {}
            if {[$obs xMin] > 0} { lappend strips [list 0 [$obs xMin]] }
            if {[$obs xMax] < $width} { lappend strips [list [$obs xMax] $width] }
            foreach strip $strips {
                lassign $strip x0 x1
                foreach mterm [$master getMTerms] {
                    foreach mpin [$mterm getMPins] {
                        foreach pin_box [$mpin getGeometry] {
                            if {[$pin_box getTechLayer] eq $layer && [$pin_box xMin] < $x1 && [$pin_box xMax] > $x0} {
                                error "ECO FAILED: pin [$mterm getName] of $::partition_master lies in its open\
                                    [$layer getName] strip"
                            }
                        }
                    }
                }
                lappend boxes [list [$layer getName] [expr {$ox + $x0}] [expr {$oy + [$obs yMin]}] \
                    [expr {$ox + $x1}] [expr {$oy + [$obs yMax]}]]
            }
        }
        set box [$inst getBBox]
        foreach {x0 x1} [list [expr {[$box xMin] - $outside}] [expr {[$box xMin] + $inside}] \
                             [expr {[$box xMax] - $inside}] [expr {[$box xMax] + $outside}]] {
            lappend boxes [list V6 $x0 [$box yMin] $x1 [$box yMax]]
        }
    }
    # M7 supply straps: gaps between a VDD and a VSS strap narrower than two spacings and a wire.
    set straps {}
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia] || [$sbox getTechLayer] eq "NULL"} continue
                if {[[$sbox getTechLayer] getName] ne "M7"} continue
                lappend straps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
    set straps [lsort -integer -index 0 $straps]
    set m7 [$tech findLayer M7]
    set narrow [expr {2 * [$m7 getSpacing] + [$m7 getWidth]}]
    for {set i 1} {$i < [llength $straps]} {incr i} {
        lassign [lindex $straps [expr {$i - 1}]] ax0 ay0 ax1 ay1
        lassign [lindex $straps $i] bx0 by0 bx1 by1
        set gap [expr {$bx0 - $ax1}]
        set y0 [expr {max($ay0, $by0)}]
        set y1 [expr {min($ay1, $by1)}]
        if {$gap > 0 && $gap <= $narrow && $y1 > $y0} {
            lappend boxes [list M7 $ax1 $y0 $bx0 $y1]
        }
    }
    foreach item $boxes {
        if {[dict exists $have $item]} continue
        lassign $item layer x0 y0 x1 y1
        odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
        dict set have $item 1
        incr made
    }
    puts "eco: [llength $boxes] edge obstructions, $made of them new"
}
if {$design eq "scfr_top" && !$eco_keep_wires} {
    edge_obstructions
}

global_route -start_incremental
reguide $marked_nets
if {$design eq "scfr_top"} {
    source flow/eco_functional.tcl
    if {[eco_functional_config_ready]} {
        report_corners "eco after the functional change"
    }
}
foreach item $reorders {
    lassign $item old new
    rewire_chain $old $new
}
# A rewired net has no extracted wire, so neither the electrical repair nor the timing repair sees the hop that
# the new order gives a weak buffer: in build/t7's first ECO a BUFx3 of a reordered chain drove 61 fF on the
# extracted wires, and its path missed by 45 ps at SS. Each buffer of a reordered chain whose hop is longer than
# chain_strong_um (timed wire, chain_distance) and that is weaker than a BUFx12f becomes one, in its own flavour.
set chain_strong_um 80.0
set chain_upsized {}
foreach item $reorders {
    set new [lindex $item 1]
    set tail [lindex [chain_pins [lindex $new end]] 1]
    set end [chain_loads_point [$tail getNet]]
    for {set i 0} {$i < [llength $new]} {incr i} {
        set inst [lindex $new $i]
        set next [expr {$i + 1 < [llength $new] ? [chain_centre [lindex $new [expr {$i + 1}]]] : $end}]
        set hop [ord::dbu_to_microns [chain_distance [chain_centre $inst] $next]]
        set old [[$inst getMaster] getName]
        if {$hop <= $chain_strong_um || ![regexp {^BUFx(\d+)[f]?_ASAP7_75t_(L|R|SL)$} $old -> strength flavour] \
                || $strength >= 12} continue
        $inst swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$flavour]
        lappend chain_upsized [format "%s %s %.0f um" [$inst getName] $old $hop]
    }
}
if {[llength $chain_upsized]} {
    puts "eco: [llength $chain_upsized] chain buffers upsized for their hops: [join $chain_upsized {, }]"
}
if {[llength $reorders]} {
    report_corners "eco after reordered chains"
}
if {[llength $electrical_before]} {
    electrical_port_skew rx_clk slow
    electrical_clock_sinks
    electrical_repair $corners
    report_corners "eco after electrical repair"
    set setup_worst [worst_setup]
}
if {$setup_worst < 0.0} {
    repair_timing -setup -repair_tns 100 -setup_margin $setup_margin -verbose
}
repair_hold $hold_margin
# The hold repair puts each new delay cell at the driver that it follows, and sees its output net without wire. On
# a long net the delay cell then drives the whole wire: in build/t7's first ECO an HB4xp67 beside a pass-through
# register drove 62.6 fF, with 1.5 ns of slew, and its path missed setup by 162 ps at SS on the extracted wires. A
# delay cell whose loads lie within hold_local_um of each other, and more than hold_local_um from it, moves to
# their centre before legalization, so that the old driver keeps the long wire, as it had before the repair.
set hold_local_um 30.0
set hold_moved 0
foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]] || ![string match hold* [$inst getName]]} continue
    lassign [chain_pins $inst] a y
    if {$y eq "" || [$y getNet] eq "NULL"} continue
    set xs {}
    set ys {}
    foreach iterm [[$y getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        lassign [chain_centre [expr {[[$load getMaster] isBlock] ? $iterm : $load}]] x y_
        lappend xs $x
        lappend ys $y_
    }
    foreach bterm [[$y getNet] getBTerms] {
        lassign [chain_centre $bterm] x y_
        lappend xs $x
        lappend ys $y_
    }
    if {![llength $xs]} continue
    set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    set cx [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set cy [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    lassign [chain_centre $inst] bx by
    set away [ord::dbu_to_microns [expr {abs($bx - $cx) + abs($by - $cy)}]]
    if {$span > $hold_local_um || $away <= $hold_local_um} continue
    set master [$inst getMaster]
    $inst setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    incr hold_moved
}
puts "eco: $hold_moved delay cells moved to their loads"

# LEGALIZATION
# Every cell that repair left alone is locked, so that only new and resized cells move.
set statuses {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
        dict set statuses $name [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
if {$design eq "scfr_top"} {
    source flow/fences.tcl
    legalize_top
} else {
    detailed_placement
}
dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose
global_connect

# CHANGED CELLS
set added {}
set resized {}
set moved {}
set touched_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $cells_before $name]} {
        lappend added [list $name $master]
    } else {
        lassign [dict get $cells_before $name] old_master origin orient
        if {$old_master ne $master} {
            lappend resized [list $name $old_master $master]
        } elseif {$origin ne [$inst getOrigin] || $orient ne [$inst getOrient]} {
            lappend moved $name
        } else {
            continue
        }
    }
    lappend touched_cells $inst
}
set removed [lmap name [dict keys $cells_before] {
    if {[$block findInst $name] ne "NULL"} continue
    set name
}]

# REROUTED NETS
# Every net whose pins changed or moved loses its wires, so that the router routes it afresh on new guides.
set touched_nets {}
foreach inst $touched_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched_nets [$net getName] 1
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set touched_nets $name 1
    }
}
foreach name $marked_nets {
    dict set touched_nets $name 1
}
proc destroy_wires {names} {
    foreach name $names {
        set wire [[[ord::get_db_block] findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
destroy_wires [dict keys $touched_nets]
global_route -end_incremental -resistance_aware -congestion_report_file $out_dir/reports/eco_congestion.rpt

# DETAILED ROUTE
# The router's first pass reroutes the whole level, which takes about as much memory as the route stage. Holding
# the untouched nets as special wires kept it at 11 GB but crashed the router as it wrote access points back.
# The router can stop on a pin without an access point (DRT-1231) on a net that the ECO did not touch. That net
# is released, loses its wires, and the router runs again.
# At the top that stop came back with each start. After this stage's pin_access every signal pin of build/t5 had a
# preferred access point, yet the router stopped on two scan enable pins in turn (DRT-1231 is raised where a
# net's old wires reach a pin inside a router tile and none of the pin's access points lies in that tile), and
# each start cost the 20-minute first pass. Since that pass reroutes the whole level anyway, the top's nets all
# lose their wires here and keep their guides: the router then starts as the route stage does, from the access
# points computed below, where no such stop was met.
set route_options {}
# The clock nets that the ECO did not touch keep their wires, so that the tree's timing stays as extracted: in
# build/t7's first ECO, which rerouted them too, 128 rx_clk port registers came out beyond the 45.45 ps skew
# limit at SS, within it before, and hold at FF moved from +6 ps to -12.3 ps on a path launched from the north
# tree and captured from the south one. ECO_KEEP_CLOCK_WIRES=0 reroutes them as well; make never sets it.
set keep_clock_wires [expr {![info exists ::env(ECO_KEEP_CLOCK_WIRES)] || $::env(ECO_KEEP_CLOCK_WIRES)}]
# A round that keeps the wires (eco_keep_wires above) routes only the nets that it touched, whose wires are gone
# and whose guides the incremental global route made, and the nets of the cells that stand beside a new, resized
# or moved cell in its row, within neighbour_um: the router picks each cell's access points with its row
# neighbours, so a new neighbour can move them away from where the old wires end (DRT-1231, above). Those nets
# lose their wires and keep their guides. Clock nets keep their wires; the router's retry mends any that stops it.
set neighbour_um 0.5
if {$design eq "scfr_top" && $eco_keep_wires} {
    set reach [ord::microns_to_dbu $neighbour_um]
    set touched_boxes {}
    set touched_names {}
    foreach inst $touched_cells {
        dict set touched_names [$inst getName] 1
        set box [$inst getBBox]
        lappend touched_boxes [list [expr {[$box xMin] - $reach}] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]
    }
    set neighbour_nets {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [dict exists $touched_names [$inst getName]]} continue
        set box [$inst getBBox]
        set near 0
        foreach t $touched_boxes {
            lassign $t x0 y0 x1 y1
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                set near 1
                break
            }
        }
        if {!$near} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" \
                    || [dict exists $touched_nets [$net getName]]} continue
            dict set neighbour_nets [$net getName] 1
        }
    }
    destroy_wires [dict keys $neighbour_nets]
    puts "eco: [dict size $touched_nets] touched nets rerouted on new guides, [dict size $neighbour_nets] nets of their\
        cells' row neighbours lose their wires and keep their guides; every other net keeps its wires"
    pin_access
    lappend route_options -no_pin_access
} elseif {$design eq "scfr_top"} {
    set wired {}
    set kept 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            if {$keep_clock_wires && [$net getSigType] eq "CLOCK" && ![dict exists $touched_nets [$net getName]]} {
                incr kept
                continue
            }
            lappend wired [$net getName]
        }
    }
    destroy_wires $wired
    puts "eco: [llength $wired] nets lose their wires; $kept clock nets keep their wires"
    pin_access
    lappend route_options -no_pin_access
    # Every net gets new guides, with the edge columns above, at the global route stage's settings
    # (flow/global_route.tcl: 30 congestion iterations, up to 200 overflows go on).
    file delete $out_dir/reports/eco_congestion_full.rpt
    global_route -congestion_iterations 30 -resistance_aware -allow_congestion \
        -congestion_report_file $out_dir/reports/eco_congestion_full.rpt
    set overflow 0
    if {[file exists $out_dir/reports/eco_congestion_full.rpt]} {
        set stream [open $out_dir/reports/eco_congestion_full.rpt]
        foreach {match value} [regexp -all -inline {overflow:(\d+)} [read $stream]] {
            incr overflow $value
        }
        close $stream
    }
    puts "eco: global route of every net: $overflow overflows"
    if {$overflow > 200} {
        error "ECO FAILED: $overflow overflows after the global route of every net, more than 200"
    }
}
set unreachable {}
proc route_eco {} {
    global out_dir route_options unreachable
    set block [ord::get_db_block]
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $out_dir/reports/eco_drc.rpt -verbose 1 {*}$route_options} message]
        set log [utl::teeStringEnd]
        if {!$failed} break
        set pins [lmap {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] {set pin}]
        if {$attempt == 3 || ![llength $pins]} {
            error "ECO FAILED: detailed route stopped: $message"
        }
        set names {}
        foreach pin $pins {
            set split [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
            if {$split < 0 || $inst eq "NULL"} {
                set net [[$block findBTerm $pin] getNet]
            } else {
                set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
            }
            lappend names [$net getName]
        }
        puts "eco: no access point on [join $pins {, }]; their nets are rerouted and the router runs again"
        set names [lsort -unique $names]
        destroy_wires $names
        lappend unreachable {*}$names
    }
    return [detailed_route_num_drvs]
}
# At the top each route ends after its twelve optimization passes (iterations 0 to 11), as the route stage's does
# (flow/detail_route.tcl): the router's guide-tile passes, from iteration 12, take about 4 GB a thread there, and
# its stubborn-tile passes after them have no end of their own. In build/t7's first ECO (four threads) the router
# came to 100 violations after iteration 11, 22 after iteration 14 and 18 after iteration 29, and sat at 18 in
# its 43rd pass, 2 h 45 min in, with no marker report, since the router writes one only when it returns. Ended
# after iteration 11, the route returns its markers, whose nets the marker round below gives new guides, and the
# session stays under 20 GB at eight threads.
if {$design eq "scfr_top"} {
    lappend route_options -droute_end_iter 11
}
set violations [route_eco]
puts "eco detailed route: $violations violations"
# One round for the markers that the ECO's route leaves: their nets get new guides and are routed again.
set marker_rounds {}
if {$violations > 0} {
    file copy -force $out_dir/reports/eco_drc.rpt $out_dir/reports/eco_drc_first.rpt
    set names [marker_nets $out_dir/reports/eco_drc.rpt]
    global_route -start_incremental
    reguide $names
    destroy_wires $names
    global_route -end_incremental -resistance_aware -congestion_report_file $out_dir/reports/eco_congestion_markers.rpt
    lappend marker_rounds [list $violations $names]
    set violations [route_eco]
    puts "eco detailed route, marker round: $violations violations"
}

set antenna_nets [check_antennas -report_file $out_dir/reports/eco_antennas.txt]

# CHANGES
set stream [open $out_dir/reports/eco_changes.txt w]
puts $stream "# added"
foreach item [lsort -index 0 $added] { puts $stream [join $item " "] }
puts $stream "# resized: instance, old cell, new cell"
foreach item [lsort -index 0 $resized] { puts $stream [join $item " "] }
puts $stream "# moved"
foreach name [lsort $moved] { puts $stream $name }
puts $stream "# removed"
foreach name [lsort $removed] { puts $stream $name }
puts $stream "# rerouted nets"
foreach name [lsort [dict keys $touched_nets]] { puts $stream $name }
puts $stream "# buffer chains in their new order: wire before and after (um), timed delay before and after (ps),"
puts $stream "# buffers from the first driver on"
foreach item $reorders {
    lassign $item old new now best delay_now delay_best
    puts $stream [format "%.1f %.1f %.1f %.1f %s" [ord::dbu_to_microns $now] [ord::dbu_to_microns $best] \
        $delay_now $delay_best [join [lmap inst $new {$inst getName}] " "]]
}
puts $stream "# marker round: the first route's violations and the nets given new guides"
foreach item $marker_rounds { puts $stream [join [concat [lindex $item 0] [lindex $item 1]] " "] }
puts $stream "# nets rerouted for a pin without an access point"
foreach name [lsort -unique $unreachable] { puts $stream $name }
close $stream

if {$violations > 0} {
    # Kept for reading the markers on the layout, and with its extraction for the next round (flow/eco_rounds.sh),
    # which gives the marked nets new guides. The database is written before extraction, which drops the router's
    # patches.
    write_db $out_dir/eco_unclean.odb
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
    write_spef $out_dir/eco.spef
    foreach corner $corners {
        read_spef -corner $corner $out_dir/eco.spef
    }
    report_corners "eco after, route not clean"
    report_paths $out_dir/reports/eco_timing.txt
    error "ECO FAILED: detailed route left $violations violations"
}
if {$antenna_nets > 0} {
    error "ECO FAILED: $antenna_nets nets break the antenna rules"
}

# The database is written before extraction, which drops the router's patches. A copy that no make target names
# stays when the timing below fails the stage.
write_db $out_dir/eco.odb
file copy -force $out_dir/eco.odb $out_dir/eco_candidate.odb

# TIMING AFTER
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $out_dir/eco.spef
foreach corner $corners {
    read_spef -corner $corner $out_dir/eco.spef
}
report_corners "eco after"
report_paths $out_dir/reports/eco_timing.txt

# SUMMARY
set stream [open $summary w]
puts $stream [format "%-6s %12s %12s %12s %12s" corner "setup before" "setup after" "hold before" "hold after"]
set misses {}
foreach corner $corners {
    set scene [sta::find_scene $corner]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    puts $stream [format "%-6s %9.1f ps %9.1f ps %9.1f ps %9.1f ps" $corner [dict get $before $corner setup] $setup \
        [dict get $before $corner hold] $hold]
    if {$setup < 0.0 || $hold < 0.0} {
        lappend misses $corner
    }
}
set counts {}
foreach item $added {
    dict incr counts [lindex $item 1]
}
puts $stream [format "%d cells added, %d resized, %d moved, %d removed; %d nets rerouted" [llength $added] \
    [llength $resized] [llength $moved] [llength $removed] [dict size $touched_nets]]
dict for {master count} $counts {
    puts $stream [format "  %-24s %d" $master $count]
}
puts $stream "detailed route: $violations violations, $antenna_nets antenna nets"
close $stream
puts [exec cat $summary]

if {[llength $misses]} {
    error "ECO FAILED: negative slack after the ECO at [join $misses {, }]"
}
# At the top, what sign-off's electrical and clock checks would find on the extracted wires hands the database to
# a later round; in the last round it is written down and left to sign-off.
if {$design eq "scfr_top"} {
    set electrical_after [electrical_misses $corners rx_clk]
    set stream [open $summary a]
    puts $stream "electrical after: [expr {[llength $electrical_after] ? [join $electrical_after {; }] : {none}}]"
    close $stream
    if {[llength $electrical_after]} {
        set last [expr {[info exists ::env(ECO_LAST_ROUND)] ? $::env(ECO_LAST_ROUND) : $eco_round}]
        if {$eco_round < $last} {
            error "ECO FAILED: electrical: [join $electrical_after {; }]"
        }
        puts "eco: the last round leaves electrical misses to sign-off: [join $electrical_after {; }]"
    }
}
