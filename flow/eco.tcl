source flow/common.tcl
source flow/backend.tcl

read_db $out_dir/route.odb
routing_settings
set block [ord::get_db_block]
remove_fillers

# PARASITICS
# The same extraction as the finish stage and sign-off, which share the kit's one rule set at every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $out_dir/eco_route.spef
foreach corner $corners {
    read_spef -corner $corner $out_dir/eco_route.spef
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
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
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
set after {}
foreach corner $corners {
    set scene [sta::find_scene $corner]
    dict set after $corner setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    dict set after $corner hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
}
set setup_worst [tcl::mathfunc::min {*}[lmap corner $corners {dict get $after $corner setup}]]
set hold_worst [tcl::mathfunc::min {*}[lmap corner $corners {dict get $after $corner hold}]]
set summary $out_dir/reports/eco_summary.txt
if {$setup_worst >= 0.0 && $hold_worst >= $route_floor} {
    # Extraction dropped the router's patches from this session's database, so the swaps go onto a fresh copy of
    # the routed one.
    set routed [odb::dbDatabase_create]
    odb::read_db $routed $out_dir/route.odb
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
global_route -start_incremental
if {$setup_worst < 0.0} {
    repair_timing -setup -repair_tns 100 -verbose
}
repair_hold $hold_margin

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
set route_options {}
if {$design eq "scfr_top"} {
    pin_access
    lappend route_options -no_pin_access
}
set unreachable {}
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
set violations [detailed_route_num_drvs]
puts "eco detailed route: $violations violations"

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
puts $stream "# nets rerouted for a pin without an access point"
foreach name [lsort -unique $unreachable] { puts $stream $name }
close $stream

if {$violations > 0} {
    error "ECO FAILED: detailed route left $violations violations"
}
if {$antenna_nets > 0} {
    error "ECO FAILED: $antenna_nets nets break the antenna rules"
}

# The database is written before extraction, which drops the router's patches.
write_db $out_dir/eco.odb

# TIMING AFTER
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
