source flow/common.tcl
source flow/backend.tcl

read_db $out_dir/cts.odb
set ::clock_tree_built 1
read_constraints constraints/$design.func.sdc

# SETTINGS
routing_settings

# GLOBAL ROUTE
# At the platform's 0.25 on every layer the router put 36% and 42% of M2 and M3 to use and left M4 to M6 under
# 10%. M2 and M3 keep more tracks free for pin access, the upper layers give theirs up, and resistance-aware
# routing lifts the long nets onto M5 and M6, which took 12 ps off the worst setup path.
# The top's cells stand in its bands and channels at a third to half of their rows, and every route across
# the block has to pass there, so it keeps less of M2 and M3 back: at the partition's figures, 50 iterations
# left several hundred overflows in the bands beside the SRAM pairs' mouths and along partition 1.
# At 0.30 on M2 the south band under partition 1, where the pass-through stage's row meets the distributor's
# registers, was short of horizontal tracks, and its short nets went round over the partition (about 100
# overflows there after 20 iterations, build/t); at 0.20, 7 (build/t2, the same clock-tree database).
if {$design eq "scfr_top"} {
    set_global_routing_layer_adjustment M2 0.20
    set_global_routing_layer_adjustment M3 0.30
} else {
    set_global_routing_layer_adjustment M2 0.50
    set_global_routing_layer_adjustment M3 0.40
}
# The top's bands carry every horizontal route past the partitions on M2, M4 and M6 alone, and 15% kept back on M4
# to M6 left the south band under partition 1 short by one or two tracks a row (263 overflows there at the 15th
# congestion iteration, 43 with 5% kept back; trZ against build/k).
if {$design eq "scfr_top"} {
    set_global_routing_layer_adjustment M4-M6 0.05
} else {
    set_global_routing_layer_adjustment M4-M6 0.15
}
# The tree builder gives each local tree's root net a double-spaced rule. In the top's full bands such a net found
# no room and was routed across a partition's edge at a usage of 200 on edges of no capacity (1,600 of 2,405
# overflows at the 35th iteration, trY), and the iterations diverged. The top's clock nets take plain tracks.
if {$design eq "scfr_top"} {
    set plain 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
            incr plain
        }
    }
    puts "global route: $plain clock nets without their non-default rule"
    source flow/fences.tcl
    legalize_top
}
# A first pass that is to reach the layout however congested sets ROUTE_ALLOW_CONGESTION=1, which keeps the
# overflow instead of stopping, and may set fewer ROUTE_CONGESTION_ITERATIONS.
set congestion_options {}
if {[info exists ::env(ROUTE_ALLOW_CONGESTION)] && $::env(ROUTE_ALLOW_CONGESTION)} {
    set congestion_options -allow_congestion
}
# At the top the iterations settle after about 25 at some hundred overflows in one spot, the south band under
# partition 1's pass-through stage (229, 161, 154, 122, 110 and 115 at iterations 5 to 30, build/k), where one or
# two tracks a row are short. The top takes 30 iterations and goes on with at most max_overflow, which the
# detailed router, with its own rip-up over the whole band, must clear to zero violations.
set max_overflow 0
set default_iterations 50
if {$design eq "scfr_top"} {
    set max_overflow 200
    set default_iterations 30
    set congestion_options -allow_congestion
}
set congestion_iterations [expr {[info exists ::env(ROUTE_CONGESTION_ITERATIONS)] ? \
    $::env(ROUTE_CONGESTION_ITERATIONS) : $default_iterations}]
pin_access
# ROUTE_REPORT_STEP=n writes the congestion report every n iterations as well, to follow a long run.
if {[info exists ::env(ROUTE_REPORT_STEP)] && $::env(ROUTE_REPORT_STEP) ne ""} {
    lappend congestion_options -congestion_report_iter_step $::env(ROUTE_REPORT_STEP)
}
file delete $out_dir/reports/route_congestion.rpt
global_route -congestion_iterations $congestion_iterations -resistance_aware -verbose {*}$congestion_options \
    -congestion_report_file $out_dir/reports/route_congestion.rpt

# The router writes its congestion report only when overflow is left.
set overflow 0
if {[file exists $out_dir/reports/route_congestion.rpt]} {
    set stream [open $out_dir/reports/route_congestion.rpt]
    foreach {match value} [regexp -all -inline {overflow:(\d+)} [read $stream]] {
        incr overflow $value
    }
    close $stream
}
puts "global route: $overflow overflows left, at most $max_overflow go on to detailed routing"
if {$overflow > $max_overflow && !([info exists ::env(ROUTE_ALLOW_CONGESTION)] && $::env(ROUTE_ALLOW_CONGESTION))} {
    error "ROUTE STOPPED: $overflow overflows after global routing, more than $max_overflow"
}

estimate_parasitics -global_routing
report_corners "global route"

# TIMING REPAIR
# The tree's estimate gave way to routed wires, so setup and hold are repaired again where they now miss, and the
# changed nets are routed incrementally. Legalizing and rerouting move the figures again (a repair that reached
# 0 ps of setup read -24 ps after it), so up to three rounds run. Hold keeps the tree stage's margin (see cts.tcl).
set hold_margin 5.0
# ROUTE_REPAIR_ROUNDS=0 keeps the tree stage's repair, for a level whose cells can't take more buffers.
# At the top, repair_design on global-route parasitics had not passed its first report after 30 minutes (build/k,
# 25,721 nets), so the top leaves its repair to the ECO stage on extracted wires.
set repair_rounds [expr {[info exists ::env(ROUTE_REPAIR_ROUNDS)] ? $::env(ROUTE_REPAIR_ROUNDS) : \
    ($design eq "scfr_top" ? 0 : 3)}]
if {$design eq "scfr_top"} {
    source flow/fences.tcl
    keep_passthrough 0
}
for {set round 1} {$round <= $repair_rounds} {incr round} {
    set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
    if {$setup_worst >= 0.0 && $hold_worst >= $hold_margin} break
    repair_design
    if {$setup_worst < 0.0} {
        repair_timing -setup -repair_tns 100 -verbose
    }
    repair_hold $hold_margin
    global_route -start_incremental
    if {$design eq "scfr_top"} {
        source flow/fences.tcl
        legalize_top
    } else {
        detailed_placement
    }
    global_route -end_incremental -resistance_aware {*}$congestion_options \
        -congestion_report_file $out_dir/reports/route_congestion_repair$round.rpt
    estimate_parasitics -global_routing
    report_corners "global route after repair round $round"
}
# ELECTRICAL AND PORT CLOCK REPAIR
# At the top the ECO's repair of slew, capacitance, port clock skew and far clock sinks (flow/eco_electrical.tcl)
# runs here first, on the global route's wires, so that the detailed router routes its few hundred buffers with
# everything else instead of an ECO rerouting their nets through a routed top. What the estimate misses is left to
# the ECO's later rounds on extracted wires.
if {$design eq "scfr_top"} {
    source flow/eco_electrical.tcl
    set electrical_before [electrical_misses $corners rx_clk]
    puts "global route electrical before: [expr {[llength $electrical_before] ? [join $electrical_before {; }] : {none}}]"
    if {[llength $electrical_before]} {
        file delete $out_dir/reports/route_congestion_electrical.rpt
        global_route -start_incremental
        electrical_port_skew rx_clk slow
        electrical_clock_sinks
        electrical_repair $corners
        legalize_top
        global_route -end_incremental -resistance_aware {*}$congestion_options \
            -congestion_report_file $out_dir/reports/route_congestion_electrical.rpt
        set overflow 0
        if {[file exists $out_dir/reports/route_congestion_electrical.rpt]} {
            set stream [open $out_dir/reports/route_congestion_electrical.rpt]
            foreach {match value} [regexp -all -inline {overflow:(\d+)} [read $stream]] {
                incr overflow $value
            }
            close $stream
        }
        puts "global route: $overflow overflows left after the electrical repair"
        estimate_parasitics -global_routing
        report_corners "global route after electrical repair"
        set electrical_after [electrical_misses $corners rx_clk]
        puts "global route electrical after: [expr {[llength $electrical_after] ? [join $electrical_after {; }] : {none}}]"
    }
}
global_connect

report_paths $out_dir/reports/grt_timing.txt

# Detailed routing takes about half an hour, so a global route that misses setup by more than detailed routing
# has been seen to recover (25 ps) stops here, before the database is written. ROUTE_STOP_PS sets another bound,
# for a first pass that is to reach the layout however far it misses.
# The top, which is not repaired here, goes on within 250 ps: -207.1 ps over 445.8 ps of TNS at SS on the
# seventh round's global route, of which 409 ps on two clock-gate enables of the rotation unit's first store,
# fed from column 0's write control across three channels, and the rest within 12.3 ps; the ECO stage repairs them
# on extracted wires.
set stop_ps [expr {[info exists ::env(ROUTE_STOP_PS)] ? $::env(ROUTE_STOP_PS) : \
    ($design eq "scfr_top" ? -250.0 : -25.0)}]
set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$setup_worst < $stop_ps} {
    error "ROUTE STOPPED: setup misses by [format %.1f $setup_worst] ps at global route"
}
write_db $out_dir/grt.odb

