source flow/common.tcl
source flow/backend.tcl

# ROUTER CLEANUP ON THE ECO'S DATABASE
# A round of the top's ECO (flow/eco_rounds.sh) can end with a few router markers where its repair and timing are
# done. Its route and its marker round each end after iteration 11 (flow/eco.tcl, DETAILED ROUTE), and the marker
# round routes the marked nets again from new guides, which at the top brought them back to the same congested
# places. Here the router runs once more on that database as it stands: no cell, guide or wire is changed
# beforehand, so the untouched wires stay and the router's repair passes work only where markers are. Where that
# run leaves violations, the routing obstructions that the ECO adds at the partitions' edges (flow/eco.tcl,
# PARTITION EDGES) are taken out, each marked net whose pins all stand in one band or channel gets guides on M1 to
# M4 over its pins' gcells alone and loses its wires, and the router runs a second time (BAND-LOCAL GUIDES below).
# Each run ends after ECO_CLEANUP_ITER passes (11 unless set), as the ECO's own routes do: the router's guide-tile
# passes begin at iteration 12 and grew the session by about 4 GB a thread at the top, and its stubborn-tile
# passes have no end of their own. The stage runs at ECO_CLEANUP_THREADS (8 unless set).
# Input: eco_in.odb and eco_in.spef (the unclean round's database and extraction) and reports/eco_in_drc.rpt, as
# eco_rounds.sh hands them on.
# Output: eco.odb when the route is clean, no antenna rule is broken, the extracted timing meets at both corners
# and, at the top, no pin is over its slew or capacitance limit and no port register beyond the clock skew limit.
# A clean route that misses timing or leaves electrical misses is written as eco_candidate.odb with its extraction
# (eco.spef), and the stage fails with "ECO CLEANUP FAILED: negative slack" or "ECO CLEANUP FAILED: electrical", so
# that the next round repairs them on these wires (flow/eco_rounds.sh).
set cleanup_threads [expr {[info exists ::env(ECO_CLEANUP_THREADS)] ? $::env(ECO_CLEANUP_THREADS) : 8}]
set cleanup_iter [expr {[info exists ::env(ECO_CLEANUP_ITER)] ? $::env(ECO_CLEANUP_ITER) : 11}]
set_thread_count $cleanup_threads
foreach input [list $out_dir/eco_in.odb $out_dir/eco_in.spef] {
    if {![file exists $input]} {
        error "ECO CLEANUP FAILED: $input is missing"
    }
}
read_db $out_dir/eco_in.odb
routing_settings
set block [ord::get_db_block]

# SETUP VT SWAPS
# The unclean round's extraction is read with the SDC after it, as sign-off reads them. Each setup endpoint under
# swap_setup_target at SS gets the cells of its worst path in the super-low Vt flavour of the same cell, which has
# the same footprint and pins, so no wire changes. A swap that takes the worst hold at either corner below
# swap_hold_floor, or below where it stood, if lower, is undone. Clock cells are never swapped (a launch clock buffer
# mends one path and takes as much off every path that it clocks at capture, flow/eco.tcl, VT SWAPS).
foreach corner $corners {
    read_spef -corner $corner $out_dir/eco_in.spef
}
set ::clock_tree_built 1
read_constraints constraints/$design.func.sdc
report_corners "eco cleanup before"
set swap_setup_target 5.0
set swap_hold_floor 1.0
proc worst_hold {} {
    tcl::mathfunc::min {*}[lmap corner $::corners {sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]}]
}
proc setup_slack_to {pin_name} {
    set ends [find_timing_paths -path_delay max -scenes slow -to [get_pins $pin_name] -endpoint_path_count 1]
    expr {[llength $ends] ? [[lindex $ends 0] slack] * 1e12 : 1e6}
}
set hold_floor [expr {min($swap_hold_floor, [worst_hold])}]
set swaps {}
set ends [find_timing_paths -path_delay max -scenes slow -slack_max [expr {$swap_setup_target * 1e-12}] \
    -group_path_count 1000 -endpoint_path_count 1]
# Paths found before a swap are stale after it (the session crashed reading one), so each endpoint's path is
# found again when its turn comes.
set end_names [lmap end $ends {get_full_name [$end pin]}]
foreach pin_name $end_names {
    set path_end [lindex [find_timing_paths -path_delay max -scenes slow -to [get_pins $pin_name]] 0]
    if {$path_end eq ""} continue
    set cells {}
    foreach pin [[$path_end path] pins] {
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port] && ![sta::is_clock $pin]} {
            lappend cells [get_full_name [get_cells -of_objects $pin]]
        }
    }
    foreach name $cells {
        if {[setup_slack_to $pin_name] >= $swap_setup_target} break
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set old [[$inst getMaster] getName]
        if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $old -> base flavour] || [string match ICG* $base]} continue
        set master [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
        if {$master eq "NULL" || [$master getWidth] != [[$inst getMaster] getWidth]} continue
        set before [setup_slack_to $pin_name]
        $inst swapMaster $master
        if {[worst_hold] < $hold_floor || [setup_slack_to $pin_name] <= $before} {
            $inst swapMaster [[ord::get_db] findMaster $old]
            continue
        }
        lappend swaps [list $name $old [$master getName]]
    }
}
puts "eco cleanup: [llength $swaps] cells swapped to SLVT on [llength $end_names] setup endpoints under $swap_setup_target ps"
report_corners "eco cleanup after swaps"
set stream [open $out_dir/reports/eco_cleanup_swaps.txt w]
puts $stream "# instance, old cell, new cell (setup Vt swaps before the router cleanup)"
foreach item $swaps { puts $stream [join $item " "] }
close $stream

# The access points are computed again by pin_access, as the ECO does (flow/eco.tcl): the swapped cells' masters
# have none stored, and the router stopped on them (an index out of range in its pin access), while its own pin
# access had not ended after 50 minutes at the top (flow/detail_route.tcl). The router can stop on a pin without
# an access point (DRT-1231) where a net's old wires reach it; that net loses its wires and the router runs again,
# up to three times, as in the ECO.
set route_options [list -droute_end_iter $cleanup_iter -verbose 1]
if {$design eq "scfr_top"} {
    pin_access
    lappend route_options -no_pin_access
}
set released {}
proc cleanup_route {report} {
    global out_dir route_options released
    set block [ord::get_db_block]
    for {set attempt 1} {1} {incr attempt} {
        file delete $report
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $report {*}$route_options} message]
        set log [utl::teeStringEnd]
        if {!$failed} break
        set pins [lmap {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] {set pin}]
        if {$attempt == 3 || ![llength $pins]} {
            error "ECO CLEANUP FAILED: detailed route stopped: $message"
        }
        foreach pin $pins {
            set split [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
            if {$split < 0 || $inst eq "NULL"} {
                set net [[$block findBTerm $pin] getNet]
            } else {
                set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
            }
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            lappend released [$net getName]
        }
        puts "eco cleanup: no access point on [join $pins {, }]; their nets lose their wires and the router runs again"
    }
    return [detailed_route_num_drvs]
}
set violations [cleanup_route $out_dir/reports/eco_cleanup_drc_first.rpt]
puts "eco cleanup: detailed route: $violations violations"
file copy -force $out_dir/reports/eco_cleanup_drc_first.rpt $out_dir/reports/eco_cleanup_drc.rpt

# BAND-LOCAL GUIDES
# On build/t7's first ECO round the first run left 5 violations on 4 nets through all its passes. Three were
# spacings against the routing obstructions that the ECO adds at the partitions' edges (M4 and V6), which are not
# layout shapes: the partition's own metal stands at least 0.325 um further in. The fourth was a short of
# _00384_, two cells 3 um apart in the north band, with partition 3's VSS pin: its guides took it up to M7 and down
# into the partition's outline, since the band there had no capacity left on M2 to M6, and a new global route gave
# it the same path. With the added obstructions taken out, and _00384_ given guides on M1 to M4 over the gcells of
# its pins alone, without its wires, the router ended clean after its sixth pass. So where the first run leaves
# violations: every obstruction that is not on M6 is removed (the top's own obstructions, over the partitions, are
# all on M6, flow/floorplan.tcl; every other one is the ECO's), and each signal net named by a marker whose pins'
# box, grown by a gcell, meets no partition gets such guides; the other marked nets keep theirs.
proc cleanup_marker_nets {report} {
    set block [ord::get_db_block]
    set names {}
    set stream [open $report]
    foreach line [split [read $stream] \n] {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
                set net [$block findNet $name]
                if {$net eq "NULL"} {
                    error "ECO CLEANUP FAILED: marker net $name of [file tail $report] is not in the database"
                }
                if {![$net isSpecial]} {
                    dict set names $name 1
                }
            }
        }
    }
    close $stream
    return [dict keys $names]
}
# The box of a net's pins (dbu), from their shapes
proc cleanup_pin_box {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    if {![llength $xs]} {
        return ""
    }
    list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}
# The gcell lines at or below and at or above a coordinate
proc cleanup_grid_down {lines v} {
    set i [lsearch -integer -bisect $lines $v]
    return [lindex $lines [expr {max($i, 0)}]]
}
proc cleanup_grid_up {lines v} {
    set i [lsearch -integer -bisect $lines $v]
    if {$i >= 0 && [lindex $lines $i] == $v} {
        return $v
    }
    return [lindex $lines [expr {min($i + 1, [llength $lines] - 1)}]]
}
set removed_obstructions 0
set band_local {}
if {$violations > 0 && $design eq "scfr_top"} {
    foreach obs [$block getObstructions] {
        if {[[[$obs getBBox] getTechLayer] getName] ne "M6"} {
            odb::dbObstruction_destroy $obs
            incr removed_obstructions
        }
    }
    set grid [$block getGCellGrid]
    set grid_x [$grid getGridX]
    set grid_y [$grid getGridY]
    set tile [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
    set parts [lmap inst [instances_of $partition_master] {$inst getBBox}]
    set tech [[ord::get_db] getTech]
    foreach name [cleanup_marker_nets $out_dir/reports/eco_cleanup_drc_first.rpt] {
        set net [$block findNet $name]
        set pins [cleanup_pin_box $net]
        if {$pins eq ""} continue
        lassign $pins x0 y0 x1 y1
        set local 1
        foreach box $parts {
            if {$x0 - $tile < [$box xMax] && $x1 + $tile > [$box xMin] && $y0 - $tile < [$box yMax] \
                    && $y1 + $tile > [$box yMin]} {
                set local 0
                break
            }
        }
        if {!$local} continue
        set gx0 [cleanup_grid_down $grid_x $x0]
        set gy0 [cleanup_grid_down $grid_y $y0]
        set gx1 [cleanup_grid_up $grid_x $x1]
        set gy1 [cleanup_grid_up $grid_y $y1]
        $net clearGuides
        foreach layer {M1 M2 M3 M4} {
            set tech_layer [$tech findLayer $layer]
            odb::dbGuide_create $net $tech_layer $tech_layer [odb::new_Rect $gx0 $gy0 $gx1 $gy1] 0
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend band_local [format "%s (%.3f %.3f %.3f %.3f)" $name [ord::dbu_to_microns $gx0] \
            [ord::dbu_to_microns $gy0] [ord::dbu_to_microns $gx1] [ord::dbu_to_microns $gy1]]
    }
    puts "eco cleanup: $removed_obstructions obstructions of the ECO removed; [llength $band_local] marked nets get\
        band-local guides on M1 to M4: [join $band_local {, }]"
    pin_access
    set violations [cleanup_route $out_dir/reports/eco_cleanup_drc.rpt]
    puts "eco cleanup: detailed route after the band-local guides: $violations violations"
}
set antenna_nets [check_antennas -report_file $out_dir/reports/eco_cleanup_antennas.txt]
if {$violations > 0} {
    write_db $out_dir/eco_cleanup_unclean.odb
    error "ECO CLEANUP FAILED: detailed route left $violations violations"
}
if {$antenna_nets > 0} {
    error "ECO CLEANUP FAILED: $antenna_nets nets break the antenna rules"
}
# Written before extraction, which drops the router's patches.
write_db $out_dir/eco_cleanup.odb

# TIMING AFTER, on the extracted wires (the SDC stays as read above, after the first SPEF).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $out_dir/eco.spef
foreach corner $corners {
    read_spef -corner $corner $out_dir/eco.spef
}
report_corners "eco cleanup after"
report_paths $out_dir/reports/eco_timing.txt
set misses {}
foreach corner $corners {
    set scene [sta::find_scene $corner]
    if {[sta::time_sta_ui [sta::worst_slack_scene $scene max]] < 0.0
            || [sta::time_sta_ui [sta::worst_slack_scene $scene min]] < 0.0} {
        lappend misses $corner
    }
}
if {[llength $misses]} {
    file rename -force $out_dir/eco_cleanup.odb $out_dir/eco_candidate.odb
    error "ECO CLEANUP FAILED: negative slack at [join $misses {, }]"
}
if {$design eq "scfr_top"} {
    source flow/eco_electrical.tcl
    set electrical_after [electrical_misses $corners rx_clk]
    puts "eco cleanup: electrical after: [expr {[llength $electrical_after] ? [join $electrical_after {; }] : {none}}]"
    if {[llength $electrical_after]} {
        file rename -force $out_dir/eco_cleanup.odb $out_dir/eco_candidate.odb
        error "ECO CLEANUP FAILED: electrical: [join $electrical_after {; }]"
    }
}
file rename -force $out_dir/eco_cleanup.odb $out_dir/eco.odb
puts "eco cleanup: eco.odb written"
