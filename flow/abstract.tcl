source flow/common.tcl

# The routed database gives the views that the top signs off with; placement gives it an early abstract.
set stage $::env(ABSTRACT_STAGE)
set routed [expr {$stage eq "final"}]
read_db $out_dir/$stage.odb

# The views carry no input driver: write_timing_model would count the clock port's driving cell into every arc.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
if {$routed} {
    set ::clock_tree_built 1
}
read_constraints constraints/$design.func.sdc
if {$routed} {
    read_spef $out_dir/final.spef
} else {
    source $kit/setRC.tcl
    estimate_parasitics -placement
}

# Before the tree is built, the block's clocks stay ideal, as the top's own do. The clock gates' arcs get no
# delay, or each unbuffered gated net would enter the view as up to 2 ns of insertion.
if {$stage in {floorplan scan pdn gpl stitch place}} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set name [$inst getName]
            set_assigned_delay -cell -from [get_pins $name/CLK] -to [get_pins $name/GCLK] 0
        }
    }
}

# M1 to M5 are obstructed whole and M6 not at all: the top covers the partitions with M6 routing obstructions of
# its own (flow/regions.tcl). The global router takes a block's obstruction on a layer as blocking the layer above
# it too, so an M6 obstruction in the abstract, whole or drawn as the partition's wires, left the top no M7 over
# the partitions, the only layer it may cross them on.
write_abstract_lef -bloat_occupied_layers $out_dir/$design.bloated.lef
set stream [open $out_dir/$design.bloated.lef]
set text [read $stream]
close $stream
set start [string first "  OBS" $text]
if {$start < 0 || ![regexp -start $start -indices {\n    LAYER M6 ;\n[^\n]*(?=\n)} $text range]} {
    error "FLOW CHECK FAILED: the abstract has no single M6 obstruction to take out"
}
set stream [open $out_dir/$design.lef w]
puts -nonewline $stream [string replace $text {*}$range]
close $stream
file delete $out_dir/$design.bloated.lef
# A view is written in a session of its own corner: with several loaded, the fast view takes the slow corner's
# clock-to-output and hides hold misses at the top.
if {[llength $corners] != 1} {
    error "write the timing views one corner a session (CORNERS=slow, then fast)"
}
write_timing_model -library_name ${design}_$corners -cell_name $design $out_dir/${design}_$corners.lib
