source flow/common.tcl
source flow/backend.tcl

# ROUTER CLEANUP ON THE ECO'S DATABASE
# The last round of the top's ECO (flow/eco_rounds.sh) can end with a few router markers where its repair and
# timing are done. Its route and its marker round each end after iteration 11 (flow/eco.tcl, DETAILED ROUTE), and
# the marker round routes the marked nets again from new guides, which at the top brought them back to the same
# congested places. Here the router runs once more on that database as it stands: no cell, guide or wire is
# changed beforehand, so the untouched wires stay and the router's repair passes work only where markers are.
# The router's guide-tile passes begin at iteration 12 and may leave the guides; they grew the session by about
# 4 GB a thread at the top, so this stage runs at ECO_CLEANUP_THREADS (4 unless set) and ends after
# ECO_CLEANUP_ITER passes (30 unless set), since its stubborn-tile passes have no end of their own.
# Input: eco_in.odb and eco_in.spef (the unclean round's database and extraction, as eco_rounds.sh hands them on).
# Output: eco.odb when the route is clean, no antenna rule is broken and the extracted timing meets at both
# corners; the electrical and clock figures are reported for sign-off, as the ECO's last round leaves them.
set cleanup_threads [expr {[info exists ::env(ECO_CLEANUP_THREADS)] ? $::env(ECO_CLEANUP_THREADS) : 4}]
set cleanup_iter [expr {[info exists ::env(ECO_CLEANUP_ITER)] ? $::env(ECO_CLEANUP_ITER) : 30}]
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
for {set attempt 1} {1} {incr attempt} {
    file delete $out_dir/reports/eco_cleanup_drc.rpt
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $out_dir/reports/eco_cleanup_drc.rpt {*}$route_options} message]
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
set violations [detailed_route_num_drvs]
puts "eco cleanup: detailed route: $violations violations"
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
    error "ECO CLEANUP FAILED: negative slack at [join $misses {, }]"
}
if {$design eq "scfr_top"} {
    source flow/eco_electrical.tcl
    set electrical_after [electrical_misses $corners rx_clk]
    puts "eco cleanup: electrical after: [expr {[llength $electrical_after] ? [join $electrical_after {; }] : {none}}]"
}
file rename -force $out_dir/eco_cleanup.odb $out_dir/eco.odb
puts "eco cleanup: eco.odb written"
