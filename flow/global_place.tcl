source flow/common.tcl

read_db $out_dir/pdn.odb
read_constraints constraints/$design.func.sdc

# SETTINGS
source $kit/setRC.tcl
set_routing_layers -signal $signal_layers -clock M4-[lindex [split $signal_layers -] 1]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}
set placement_density 0.62
# The floorplan check reads the routing setting back from the database.
odb::dbStringProperty_create [ord::get_db_block] flow_signal_layers $signal_layers

# FENCES
# The select chain, the rotation unit, the output register and both pass-through stages are fenced to their
# bands at the top (flow/regions.tcl).
if {$design eq "scfr_top"} {
    source flow/regions.tcl
}

# PASS-THROUGH NETS
# Kept whole through the timing-driven pass (flow/fences.tcl, keep_passthrough), and open again for stitching.
if {$design eq "scfr_top"} {
    source flow/fences.tcl
    keep_passthrough 1
}

# GLOBAL PLACEMENT
# A first pass without pins places the cells, the pins then follow their loads, and the final pass is timing
# driven. Macros stay where the floorplan fixed them. The scan inputs still share one tie net, which the
# congestion estimate reports as a large net (GRT-0281) until the chains are stitched.
global_placement -skip_io -density $placement_density
source flow/pins.tcl
if {$design eq "scfr_top"} {
    split_fanout scan_en 150
}
global_placement -timing_driven -routability_driven -density $placement_density

if {$design eq "scfr_top"} {
    keep_passthrough 0
    stretch_fence rotation_lane0
    stretch_fence rotation_lane1
}

# The timing-driven pass keeps the buffers of its repair, which join the supply nets here.
global_connect

# REPORTS
estimate_parasitics -placement
set report $out_dir/reports/global_place_timing.txt
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report

write_db $out_dir/gpl.odb
