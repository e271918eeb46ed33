source flow/common.tcl
source flow/backend.tcl

read_db $out_dir/grt.odb
set ::clock_tree_built 1
read_constraints constraints/$design.func.sdc

# SETTINGS
routing_settings

# DETAILED ROUTE
# ROUTE_END_ITER bounds the router's passes, and ROUTE_ALLOW_VIOLATIONS=1 writes the routed database with the
# violations that are left, for a first pass that is to reach the layout however congested.
set end_options {}
if {[info exists ::env(ROUTE_END_ITER)] && $::env(ROUTE_END_ITER) ne ""} {
    set end_options [list -droute_end_iter $::env(ROUTE_END_ITER)]
}
# At the top the router's guide-tile passes, which begin at iteration 12 once few violations are left, grew the
# session from 19 GB to over 48 GB at 8 threads, and the kernel stopped it (build/t4 in iteration 13, build/t5 in
# iteration 12).
# The top's route therefore ends after its twelve optimization passes (iterations 0 to 11) and hands its markers
# to the ECO stage, whose route runs at fewer threads (flow/eco.tcl).
set carry_limit 25
if {$design eq "scfr_top"} {
    if {![llength $end_options]} {
        set end_options [list -droute_end_iter 11]
    }
    set carry_limit 200
}
# At the top the router's own pin access had not finished after 50 minutes (row patterns of the packed channels),
# so it takes the access points that pin_access stored in the global route stage.
if {$design eq "scfr_top"} {
    lappend end_options -no_pin_access
}
detailed_route -output_drc $out_dir/reports/route_drc.rpt -drc_report_iter_step 10 -verbose 1 {*}$end_options
set violations [detailed_route_num_drvs]
puts "detailed route: $violations violations"

# ANTENNAS
# The kit has no antenna diode, so a violation stops the flow here.
set antenna_nets [check_antennas -report_file $out_dir/reports/route_antennas.txt]
if {$antenna_nets > 0} {
    error "FLOW CHECK FAILED: $antenna_nets nets break the antenna rules"
}

# The database is written before extraction, which drops the router's patches.
write_db $out_dir/route.odb

# TIMING ON EXTRACTED WIRES
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $out_dir/route.spef
read_spef $out_dir/route.spef
report_corners "detailed route"

report_paths $out_dir/reports/route_timing.txt

# A few markers that the router's last passes could not clear go to the ECO stage, which takes their nets' wires
# away and routes them again on new guides (flow/eco.tcl, MARKED NETS); it fails unless it ends with none. The
# top's route in the fence trial ended with 2 markers on one net after 64 passes, where a rerun of the whole stage
# would have repeated them exactly.
if {$violations > 0} {
    if {[info exists ::env(ROUTE_ALLOW_VIOLATIONS)] && $::env(ROUTE_ALLOW_VIOLATIONS)} {
        puts "FIRST PASS: detailed route left $violations violations, kept by ROUTE_ALLOW_VIOLATIONS"
    } elseif {$violations <= $carry_limit} {
        puts "detailed route: $violations violations carried to the ECO stage, which reroutes their nets\
            (reports/route_drc.rpt)"
    } else {
        error "FLOW CHECK FAILED: detailed route left $violations violations"
    }
}
