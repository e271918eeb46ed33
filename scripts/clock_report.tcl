proc fail {message} {
    puts "CLOCK REPORT FAILED: $message"
    exit 1
}

try {
    set report_file $::env(OUT)
    file delete -force $report_file
    if {![info exists ::env(OUT_DIR)]} {
        set ::env(OUT_DIR) [file dirname $report_file]
    }
    source flow/common.tcl
    # Sign-off holds the scan controls by case analysis in the functional mode, and so does this report.
    unset -nocomplain ::flow_scan_free

    # INPUTS
    # One SPEF serves every corner. Without one, wires are estimated from the global route's guides that the
    # database holds, or else from placement.
    set database $::env(ODB)
    set constraints constraints/$design.func.sdc
    set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
    foreach file [list $database $constraints {*}$spef] {
        if {![file readable $file]} {
            fail "$file can't be read"
        }
    }
    read_db $database
    set ::clock_tree_built 1
    read_constraints $constraints

    # CLOCK TREES
    # Every sink must be reached from its clock's port through at least one buffer or inverter. Before the tree is
    # built, the port's net drives the registers, clock gates and SRAMs directly.
    set block [ord::get_db_block]
    set clocks {}
    foreach clock [sta::all_clocks] {
        set name [sta::get_name $clock]
        if {[$clock is_virtual]} continue
        if {![$clock is_propagated]} {
            fail "$name is an ideal clock"
        }
        set levels {}
        set pending [lmap source [$clock sources] {list [[$block findBTerm [sta::get_full_name $source]] getNet] 0}]
        while {[llength $pending]} {
            set pending [lassign $pending next]
            lassign $next net depth
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {![regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName] -> kind]} {
                    lappend levels $depth
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [list [$output getNet] [expr {$kind eq "ICG" ? $depth : $depth + 1}]]
                    }
                }
            }
        }
        set unbuffered [llength [lsearch -all -exact $levels 0]]
        if {![llength $levels]} {
            fail "$name has no sinks"
        } elseif {$unbuffered} {
            fail "$name reaches $unbuffered of [llength $levels] sinks through no buffer, so its tree is not built"
        }
        dict set clocks $name "[tcl::mathfunc::min {*}$levels] to [tcl::mathfunc::max {*}$levels]"
    }

    # PARASITICS
    if {$spef ne ""} {
        foreach corner $corners {
            read_spef -corner $corner $spef
        }
        set parasitics "extracted ($spef)"
    } else {
        source $kit/setRC.tcl
        set_wire_rc -clock -layer M5
        set routed 0
        foreach net [$block getNets] {
            if {[llength [$net getGuides]]} {
                set routed 1
                break
            }
        }
        if {$routed} {
            estimate_parasitics -global_routing
            set parasitics "estimated from global routing"
        } else {
            estimate_parasitics -placement
            set parasitics "estimated from placement"
        }
    }

    # PARTITION INSERTION DELAY
    # The partition's view gives its registers' insertion delay as its min and max clock tree paths on rx_clk.
    set internal {}
    foreach corner [expr {$design eq "scfr_top" ? $corners : {}}] {
        set file $part_dir/scfr_part_$corner.lib
        set stream [open $file]
        set text [read $stream]
        close $stream
        set start [string first {pin("rx_clk")} $text]
        if {![regexp {time_unit\s*:\s*"1ps"} $text] || $start < 0} {
            fail "$file gives no rx_clk pin in ps"
        }
        foreach side {min max} {
            set pattern [string cat {timing_type\s*:\s*} $side {_clock_tree_path;\s*cell_rise\(\w+\)\s*\{\s*}]
            if {![regexp -start $start [string cat $pattern {values\("([-0-9.]+)}] $text -> value]} {
                fail "$file gives no ${side}_clock_tree_path on rx_clk"
            }
            dict lappend internal $corner $value
        }
    }

    # SINKS
    # A register file's write clock has no arc to an output, so STA lists no register pin for it, and the macros'
    # clock inputs are added here. A partition's registers are clocked at its pin's arrival plus its insertion delay.
    sta::worst_slack_cmd max
    set pins [sta::all_registers -clock_pins]
    foreach inst [concat [instances_of $sram_master] [instances_of $partition_master]] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {[sta::is_clock $pin] && $pin ni $pins} {
                lappend pins $pin
            }
        }
    }
    set arrivals {}
    set sink_of {}
    set kinds [list $sram_master SRAM $partition_master partition]
    foreach pin $pins {
        set master [[[$pin instance] cell] name]
        set kind [expr {[dict exists $kinds $master] ? [dict get $kinds $master] : "register"}]
        set vertex [lindex [$pin vertices] 0]
        set edge [::clock_arrival::active_edge $vertex]
        if {$edge eq "" && $kind ne "register"} {
            set edge rise
        }
        if {$edge eq ""} continue
        set name [sta::get_full_name $pin]
        dict for {clock times} [::clock_arrival::at_vertex $vertex $edge] {
            dict for {corner seconds} $times {
                dict set arrivals $clock $kind $name $corner [expr {$seconds * 1e12}]
            }
            dict set sink_of [[sta::sta_to_db_inst [$pin instance]] getName] [list $clock $kind $name]
        }
    }

    # INSERTION DELAY AND SKEW
    set lines [list "clock report of $design: $database, parasitics $parasitics"]
    dict for {corner range} $internal {
        lappend lines [format "partition insertion delay at %s: %.1f to %.1f ps" $corner {*}$range]
    }
    dict for {clock range} $clocks {
        lappend lines "$clock: $range buffer levels from the port to a sink"
    }
    lappend lines "" "CLOCK ARRIVAL (ps)" \
        [format "%-8s %-6s %-30s %6s %8s %8s %8s %8s" clock corner sinks pins min mean max skew]
    proc row {clock corner label values {inner {0 0}}} {
        lassign $inner early late
        set low [expr {[tcl::mathfunc::min {*}$values] + $early}]
        set high [expr {[tcl::mathfunc::max {*}$values] + $late}]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values] + ($early + $late) / 2}]
        lappend ::lines [format "%-8s %-6s %-30s %6d %8.1f %8.1f %8.1f %8.1f" $clock $corner $label \
                             [llength $values] $low $mean $high [expr {$high - $low}]]
        return $mean
    }
    set means {}
    set partition_means {}
    foreach clock [dict keys $clocks] {
        if {![dict exists $arrivals $clock register]} {
            fail "$clock has no register sinks"
        }
        foreach corner $corners {
            set values {}
            foreach kind {register SRAM partition} {
                set sinks [expr {[dict exists $arrivals $clock $kind] ? [dict get $arrivals $clock $kind] : {}}]
                dict set values $kind [lmap {pin times} $sinks {dict get $times $corner}]
            }
            dict set means $clock $corner [row $clock $corner registers [dict get $values register]]
            if {[llength [dict get $values SRAM]]} {
                row $clock $corner "SRAM clock pins" [dict get $values SRAM]
                row $clock $corner "registers and SRAMs" [concat [dict get $values register] [dict get $values SRAM]]
            }
            set partitions [dict get $values partition]
            if {[llength $partitions]} {
                row $clock $corner "partition clock pins" $partitions
                dict set partition_means $clock $corner \
                    [row $clock $corner "partition registers (estimate)" $partitions [dict get $internal $corner]]
            }
        }
    }

    # LEVELS
    # The partitions' registers against the top's own, and cfg_clk, which is timed with rx_clk, against it
    lappend lines "" "INSERTION BY LEVEL (ps, mean register arrival)"
    foreach corner $corners {
        set line [format "%-6s" $corner]
        dict for {clock values} $means {
            append line [format "  %s top %.1f" $clock [dict get $values $corner]]
            if {[dict exists $partition_means $clock]} {
                set inner [dict get $partition_means $clock $corner]
                append line [format ", partitions %.1f (%+.1f)" $inner [expr {$inner - [dict get $values $corner]}]]
            }
        }
        lappend lines $line
    }
    if {[dict exists $means rx_clk] && [dict exists $means cfg_clk]} {
        lappend lines "cfg_clk against rx_clk:[join [lmap corner $corners {format { %s %+.1f} $corner \
            [expr {[dict get $means cfg_clk $corner] - [dict get $means rx_clk $corner]}]}] ,]"

        # SKEW ALLOWANCE AT THE PINS
        # Any skew between the rx_clk and cfg_clk pins comes off the paths between the two clocks. A cfg_clk edge
        # early at its pin takes it off the setup into cfg_clk and the hold back to rx_clk, a late one off the
        # other two, so each allowance is the worst of its two slacks.
        lappend lines "" "RX_CLK AND CFG_CLK PIN SKEW ALLOWANCE (ps, worst slack of the paths between them)"
        foreach corner $corners {
            set slacks {}
            foreach {from to} {rx_clk cfg_clk cfg_clk rx_clk} {
                foreach {check delay} {setup max hold min} {
                    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
                                  -scenes $corner -group_path_count 1]
                    if {![llength $ends]} {
                        fail "no $check path from $from to $to at $corner"
                    }
                    dict set slacks "$from $check" [expr {[[lindex $ends 0] slack] * 1e12}]
                }
            }
            set early [tcl::mathfunc::min [dict get $slacks "rx_clk setup"] [dict get $slacks "cfg_clk hold"]]
            set late [tcl::mathfunc::min [dict get $slacks "rx_clk hold"] [dict get $slacks "cfg_clk setup"]]
            lappend lines [format "%-6s cfg_clk early %.1f, late %.1f (rx to cfg setup %.1f, hold %.1f; cfg to rx setup %.1f, hold %.1f)" \
                $corner $early $late [dict get $slacks "rx_clk setup"] [dict get $slacks "rx_clk hold"] \
                [dict get $slacks "cfg_clk setup"] [dict get $slacks "cfg_clk hold"]]
        }
    }

    # PORT REGISTERS
    # A data port is an output, or an input with an input delay (STA names the port in its arrival's tag). Its
    # registers are found through buffers and inverters only, because every data port is registered at its pin.
    set groups {}
    set unregistered {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set pin [sta::get_port_pin [get_ports [$bterm getName]]]
        set input [expr {[$bterm getIoType] eq "INPUT"}]
        if {[sta::is_clock_src $pin] || [sta::pin_case_logic_value $pin] ne "X"} continue
        if {$input} {
            set paths [[lindex [$pin vertices] 0] path_iterator rise max]
            set clocked 0
            while {[$paths has_next]} {
                incr clocked [regexp { input } [[$paths next] tag]]
            }
            $paths finish
            if {!$clocked} continue
        }
        set group [regsub {\[\d+\]$} [$bterm getName] ""]
        set found 0
        set pending [list [$bterm getNet]]
        while {[llength $pending]} {
            set pending [lassign $pending net]
            foreach iterm [expr {$net eq "NULL" ? {} : [$net getITerms]}] {
                if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[dict exists $sink_of [$inst getName]]} {
                    lassign [dict get $sink_of [$inst getName]] clock kind sink
                    dict set groups [list $group [expr {$input ? "input" : "output"}] $clock] $sink $kind
                    incr found
                } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                    foreach next [$inst getITerms] {
                        if {$input ? [$next isOutputSignal] : [$next isInputSignal]} {
                            lappend pending [$next getNet]
                        }
                    }
                }
            }
        }
        if {!$found} {
            dict incr unregistered $group
        }
    }

    lappend lines "" "PORT REGISTERS (ps from the clock's mean register arrival, * with a partition's estimate)"
    set header [format "%-16s %-6s %-8s %9s" "port group" dir clock registers]
    foreach corner $corners {
        append header [format " %12s" "$corner worst"]
    }
    lappend lines $header
    dict for {key sinks} $groups {
        lassign $key group direction clock
        set line [format "%-16s %-6s %-8s %9d" $group $direction $clock [dict size $sinks]]
        foreach corner $corners {
            set worst 0.0
            set mark ""
            dict for {sink kind} $sinks {
                set offset [expr {[dict get $arrivals $clock $kind $sink $corner] - [dict get $means $clock $corner]}]
                if {$kind eq "partition"} {
                    set offset [expr {$offset + [tcl::mathop::+ {*}[dict get $internal $corner]] / 2}]
                    set mark *
                }
                if {abs($offset) >= abs($worst)} {
                    set worst $offset
                }
            }
            append line [format " %11.1f%1s" $worst $mark]
        }
        lappend lines $line
    }
    set names [lmap {group count} $unregistered {string cat $group " ($count)"}]
    if {[llength $names]} {
        lappend lines "data ports that reach no register through buffers alone: [join $names {, }]"
    }

    set stream [open $report_file w]
    puts $stream [join $lines \n]
    close $stream
    puts [join $lines \n]
} on error {message} {
    fail $message
}
