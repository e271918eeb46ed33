# A warning while the netlists, constraints or parasitics are read means a name that matched nothing or a line
# that was dropped, so it stops the run as an error does. The sourcing script defines stop {status message}.
proc run {label allow_warnings command} {
    sta::redirect_string_begin
    set failed [catch {uplevel #0 $command} message]
    set log [sta::redirect_string_end]
    puts -nonewline $log
    if {$failed} {
        stop 2 "$label: $message"
    }
    set warnings [regexp -all -inline -line {^\s*(?:\[WARNING[^\]]*\]|Warning:?\s*\d*:?).*$} $log]
    if {!$allow_warnings && [llength $warnings]} {
        stop 2 "$label gave [llength $warnings] warnings, first: [string trim [lindex $warnings 0]]"
    }
    return $log
}

proc require_files {files} {
    foreach file $files {
        if {![file readable $file]} {
            stop 2 "$file can't be read"
        }
    }
}

# LIBRARIES
# The kit's standard cells and the register file at one corner
proc corner_libraries {kit corner} {
    set liberty_releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
    set tag [dict get {slow SS typical TT fast FF} $corner]
    set libraries {}
    foreach vt {LVT RVT SLVT} {
        dict for {group release} $liberty_releases {
            set pattern asap7sc7p5t_${group}_${vt}_${tag}_nldm_${release}.lib*
            lappend libraries {*}[glob -nocomplain $kit/lib/NLDM/$pattern]
        }
    }
    if {[llength $libraries] != 15} {
        stop 2 "$kit holds [llength $libraries] of the 15 standard-cell Liberty files at $tag"
    }
    lappend libraries $kit/lib/NLDM/fakeregfile_128x64.lib
    return $libraries
}

proc read_libraries {libraries} {
    # The kit's SIMPLE libraries carry timing groups on output pins, which STA ignores (STA-1212).
    suppress_msg 1212
    foreach file $libraries {
        run "read_liberty $file" 1 [list read_liberty $file]
    }
}

# NETLISTS
# Links the top and returns the number of driving pins, ports included. Each partition instance must be a
# hierarchical instance where the partition's netlist is read, and a leaf of its Liberty view otherwise.
proc read_netlists {top netlists part_instances part_view} {
    foreach file $netlists {
        run "read_verilog $file" 0 [list read_verilog $file]
    }
    run "link_design $top" 0 [list link_design -no_black_boxes $top]
    set unlinked {}
    set iterator [sta::leaf_instance_iterator]
    set drivers 0
    while {[$iterator has_next]} {
        set instance [$iterator next]
        if {[$instance liberty_cell] eq "NULL"} {
            lappend unlinked [sta::get_full_name $instance]
        }
        set pins [$instance pin_iterator]
        while {[$pins has_next]} {
            incr drivers [[$pins next] is_driver]
        }
        $pins finish
    }
    $iterator finish
    incr drivers [llength [get_ports -quiet -filter "direction == input" *]]
    if {[llength $unlinked]} {
        stop 2 "[llength $unlinked] instances have no Liberty cell, first: [lrange $unlinked 0 4]"
    }
    foreach name $part_instances {
        set instance [sta::find_instance $name]
        if {$instance eq "NULL"} {
            stop 2 "$name is no partition instance of $top"
        }
        if {$part_view eq "netlist" && [$instance is_leaf]} {
            stop 2 "$name is no partition instance of $top"
        }
        if {$part_view eq "liberty" && ![$instance is_leaf]} {
            stop 2 "$name is linked to a netlist, not to the partition's Liberty view"
        }
    }
    return $drivers
}

# CONSTRAINTS
# Clocks are propagated, and the scan controls are held by case analysis as in sign-off.
proc read_constraints {files} {
    set ::clock_tree_built 1
    foreach file $files {
        run "read_sdc $file" 0 [list read_sdc $file]
    }
}

# PARASITICS
# The top's SPEF, then the partition's under each instance; under 95% of the drivers annotated stops the run.
proc read_parasitics {top_spef part_spef part_instances drivers} {
    run "read_spef $top_spef" 0 [list read_spef $top_spef]
    foreach name $part_instances {
        run "read_spef -path $name" 0 [list read_spef -path $name $part_spef]
    }
    set log [run report_parasitic_annotation 1 report_parasitic_annotation]
    if {![regexp {Found (\d+) unannotated drivers} $log -> unannotated] ||
        ![regexp {Found (\d+) partially unannotated drivers} $log -> partial]} {
        stop 2 "report_parasitic_annotation gave no counts"
    }
    set annotated [expr {100.0 * ($drivers - $unannotated - $partial) / max($drivers, 1)}]
    puts [format "parasitics: %d of %d drivers unannotated, %d partly, %.2f%% annotated" $unannotated $drivers \
              $partial $annotated]
    if {$annotated < 95.0} {
        stop 2 [format "only %.2f%% of the drivers are annotated" $annotated]
    }
}
