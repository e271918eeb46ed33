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
# The top's own abstract, for the chip, keeps every obstruction that write_abstract_lef gives.
if {$design ne "scfr_part"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
} else {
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
}
# A view is written in a session of its own corner: with several loaded, the fast view takes the slow corner's
# clock-to-output and hides hold misses at the top.
if {[llength $corners] != 1} {
    error "write the timing views one corner a session (CORNERS=slow, then fast)"
}
set lib_file $out_dir/${design}_$corners.lib
write_timing_model -library_name ${design}_$corners -cell_name $design $lib_file.model
file delete -force $lib_file

# THE DERATES' SHARE OF EACH INPUT'S CHECKS
# write_timing_model sets the SDC's derates aside, and the top's derates reach only the view's delay arcs, never
# its setup and hold values: each input's checks would lack the partition's own derate on the data path from the
# pin and on the capture clock's tree. Each input is timed here from the pin (input delay 0) to its registers with
# the derates and again without them, and the difference of the worst slacks, rise and fall, is added to the
# pin's setup_rising and hold_rising values. Without the derates each margin is computed as the model computes it
# (data arrival plus the register's setup, less the capture clock's arrival; for hold the reverse), and it must
# match the written value within 1 ps, or the stage stops. Reconvergence pessimism is left off, since no path from
# an input shares the capture clock's tree.
set check_tolerance 1.0
# The written value of each check: {pin related_pin} -> {setup|hold} -> {rise|fall} -> ps. The top's reset inputs
# have checks against two clocks.
proc model_checks {file} {
    set checks [dict create]
    set stream [open $file]
    set pin ""
    set related ""
    set type ""
    set edge ""
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
            set pin $name
            set type ""
        } elseif {[regexp {^\s*timing\(\)} $line]} {
            set related ""
            set type ""
        } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> name]} {
            set related $name
        } elseif {[regexp {^\s*timing_type : (setup|hold)_rising;} $line -> kind]} {
            if {$related eq ""} {
                error "FLOW CHECK FAILED: $pin has a $kind check without a related pin"
            }
            set type $kind
        } elseif {[regexp {^\s*timing_type : } $line]} {
            set type ""
        } elseif {$type ne "" && [regexp {^\s*(rise|fall)_constraint\(([^)]*)\)} $line -> direction template]} {
            if {$template ne "scalar"} {
                error "FLOW CHECK FAILED: $pin $type $direction check is a table ($template), not a scalar"
            }
            set edge $direction
        } elseif {$type ne "" && $edge ne "" && [regexp {^\s*values\("([^"]+)"\);} $line -> value]} {
            dict set checks [list $pin $related] $type $edge $value
            set edge ""
        }
    }
    close $stream
    return $checks
}
# The clock that a clock port defines
proc port_clock {port_name} {
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            if {[get_full_name $source] eq $port_name} {
                return [get_name $clock]
            }
        }
    }
    error "FLOW CHECK FAILED: no clock is defined on $port_name, the related pin of a check"
}
# The worst check of one clock from a pin's rising or falling data: {slack margin} in ps, or {} where no clock
# check of that clock ends a path from the pin
proc worst_check {pin clock type direction} {
    set worst {}
    set port [get_ports -quiet $pin]
    if {[llength $port] != 1} {
        error "FLOW CHECK FAILED: the model's pin $pin is not one port of the block"
    }
    set path_delay [expr {$type eq "setup" ? "max" : "min"}]
    foreach pe [find_timing_paths -path_delay $path_delay -${direction}_from $port -group_path_count 1 \
                    -endpoint_path_count 1] {
        if {![$pe is_check] || [$pe is_path_delay]} continue
        set target [$pe target_clk]
        if {$target eq "NULL" || [get_name $target] ne $clock} continue
        set slack [expr {[$pe slack] * 1e12}]
        if {$type eq "setup"} {
            set margin [expr {([$pe data_arrival_time] + [$pe margin] - [$pe target_clk_delay]) * 1e12}]
        } else {
            set margin [expr {([$pe target_clk_delay] + [$pe margin] - [$pe data_arrival_time]) * 1e12}]
        }
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack $margin]
        }
    }
    return $worst
}
set checks [model_checks $lib_file.model]
sta::set_crpr_enabled 0
set delayed {}
foreach key [dict keys $checks] {
    lassign $key pin related
    set clock [port_clock $related]
    dict set clock_of $key $clock
    if {[dict exists $delayed $pin $clock]} continue
    set_input_delay 0 -clock $clock {*}[expr {[dict exists $delayed $pin] ? "-add_delay" : ""}] [get_ports $pin]
    dict set delayed $pin $clock 1
}
set derated [dict create]
dict for {key types} $checks {
    dict for {type edges} $types {
        foreach direction [dict keys $edges] {
            dict set derated $key $type $direction \
                [worst_check [lindex $key 0] [dict get $clock_of $key] $type $direction]
        }
    }
}
unset_timing_derate
set corrected [dict create]
set untimed {}
set shares {setup {} hold {}}
dict for {key types} $checks {
    lassign $key pin related
    dict for {type edges} $types {
        dict for {direction written} $edges {
            set with [dict get $derated $key $type $direction]
            set without [worst_check $pin [dict get $clock_of $key] $type $direction]
            if {$with eq "" || $without eq ""} {
                # No clock check ends a path from this pin (scan_en, bounded by a path delay): left as written.
                lappend untimed "$pin ($related) $type $direction"
                dict set corrected $key $type $direction $written
                continue
            }
            lassign $without slack margin
            if {abs($margin - $written) > $check_tolerance} {
                error "FLOW CHECK FAILED: $pin ($related) $direction [expr {$type eq {setup} ? {max} : {min}}]\
                       times to $margin ps without derates, against $written ps in the written model"
            }
            set share [expr {$slack - [lindex $with 0]}]
            dict lappend shares $type $share
            dict set corrected $key $type $direction [format %.5f [expr {$written + $share}]]
        }
    }
}
foreach type {setup hold} {
    set values [dict get $shares $type]
    if {[llength $values]} {
        puts [format "check derates: %d %s values raised by %.1f to %.1f ps" [llength $values] $type \
                  [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
}
if {[llength $untimed]} {
    puts "check derates: left as written, no clock check from the pin: [join $untimed {, }]"
}

# The view with the corrected values, line for line as written otherwise
set input [open $lib_file.model]
set output [open $lib_file w]
set pin ""
set related ""
set type ""
set edge ""
while {[gets $input line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
        set pin $name
        set type ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
        set related ""
        set type ""
    } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> name]} {
        set related $name
    } elseif {[regexp {^\s*timing_type : (setup|hold)_rising;} $line -> kind]} {
        set type $kind
    } elseif {[regexp {^\s*timing_type : } $line]} {
        set type ""
    } elseif {$type ne "" && [regexp {^\s*(rise|fall)_constraint\(} $line -> direction]} {
        set edge $direction
    } elseif {$type ne "" && $edge ne "" && [regexp {^(\s*values\(")[^"]+("\);.*)$} $line -> head tail]} {
        set line "$head[dict get $corrected [list $pin $related] $type $edge]$tail"
        set edge ""
    }
    puts $output $line
}
close $input
close $output
file delete $lib_file.model
