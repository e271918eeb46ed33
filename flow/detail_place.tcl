source flow/common.tcl

read_db $out_dir/stitch.odb
read_constraints constraints/$design.func.sdc

# SETTINGS
# Scan flops may be resized from here on; synthesis alone keeps them out of mapping.
source $kit/setRC.tcl
set_routing_layers -signal $signal_layers -clock M4-[lindex [split $signal_layers -] 1]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}

# ELECTRICAL REPAIR
if {$design eq "scfr_top"} {
    source flow/fences.tcl
    keep_passthrough 1
}
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
if {$design eq "scfr_top"} {
    source flow/fences.tcl
    legalize_top
} else {
    detailed_placement
}
optimize_mirroring

# Repair adds buffers, which join the supply nets here.
global_connect

# REPORTS
estimate_parasitics -placement
set report $out_dir/reports/place_timing.txt
set stream [open $report w]
foreach corner $corners {
    set scene [sta::find_scene $corner]
    puts $stream [format "%-5s setup WNS %7.1f ps  TNS %10.1f ps  hold WNS %7.1f ps  TNS %10.1f ps" $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
close $stream
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format summary >> $report
report_checks -path_delay max -fields {slew capacitance fanout} >> $report
report_checks -path_delay min -format end -group_path_count 10 >> $report
utl::redirectFileBegin $out_dir/reports/place_area.txt
report_design_area
report_cell_usage -verbose
utl::redirectFileEnd

# Vt mix: SLVT may hold at most 28% of the cells
set flavours {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
        dict incr flavours $flavour
    }
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]
set stream [open $out_dir/reports/place_area.txt a]
dict for {flavour count} $flavours {
    puts $stream [format "%-3s %7d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
close $stream

# CHECKS
check_placement -verbose
check_macros
check_supplies
check_constrained
if {$design eq "scfr_top"} {
    check_isolated_clock tx_clk {rx_clk cfg_clk}
}

write_db $out_dir/place.odb
write_def $out_dir/place.def
write_verilog $out_dir/place.v
