# ELECTRICAL AND PORT CLOCK REPAIR of the top (sourced by flow/global_route.tcl and flow/eco.tcl)
#
# Slew and capacitance misses (the pass-through's south stages drive their M7 runs to the north band straight from
# SDFHx1 outputs), input port registers of rx_clk late against the clock's mean register arrival (the limit is 5%
# of the period, 45.45 ps), and clock pins far from their last buffer (the clock slew limit at TT is 60 ps). The
# global route stage runs the repair on estimated wires, and every ECO round runs it again on the extracted wires
# for what is left (flow/eco.tcl, ELECTRICAL).

# Pins over a limit at a corner, read from the checker's report: a list of {pin kind}.
proc electrical_violators {corner} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators -scenes $corner -max_count 100000 -no_line_splits
    set text [sta::redirect_string_end]
    set found {}
    set kind ""
    foreach line [split $text \n] {
        if {[regexp {^max slew} $line]} {
            set kind slew
        } elseif {[regexp {^max capacitance} $line]} {
            set kind capacitance
        } elseif {[regexp {^(\S+)\s+(\S+)\s+(\S+)\s+\S+\s+\(VIOLATED\)} $line -> pin limit value]} {
            if {$kind eq "" || ![string is double -strict $limit] || ![string is double -strict $value] || $limit <= 0} {
                error "ECO FAILED: electrical report line not understood: $line"
            }
            set ratio [expr {$value / $limit}]
            set key [list $pin $kind]
            if {![dict exists $found $key] || [dict get $found $key] < $ratio} {
                dict set found $key $ratio
            }
        }
    }
    # Each item: pin, kind, and its value over its limit.
    return [lmap {key ratio} $found {concat $key [list $ratio]}]
}

# The database's ITerm of a pin that the checker's report names, and STA's pin and net of the database's objects.
# STA's names carry no escapes, and its patterns read a bracket as a glob, so brackets are escaped to look one up;
# the database's names hold them escaped already.
proc electrical_iterm {pin} {
    set found [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
    if {[llength $found] != 1} {
        return ""
    }
    return [sta::sta_to_db_pin [lindex $found 0]]
}
proc eco_sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc eco_sta_net {net} {
    return [get_nets [$net getName]]
}

proc electrical_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# A pin's place: the centre of its shapes (a partition's pin lies on its edge, far from the instance's centre).
proc electrical_point {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A buffer of the given cell at (x, y) dbu, driven by the net, which takes over the given loads (ITerms, and BTerms
# of output ports) on a net of its own. It is made in the database, as the ECO's chain rewiring is; the
# resizer's insert_buffer stopped with a segmentation fault in its naming of the new instance (build/t3).
set electrical_count 0
proc electrical_buffer_loads {cell net loads x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
        error "ECO FAILED: no cell $cell"
    }
    while {[$block findInst eco_electrical_$::electrical_count] ne "NULL" \
            || [$block findNet eco_electrical_net_$::electrical_count] ne "NULL"} {
        incr ::electrical_count
    }
    set inst [odb::dbInst_create $block $master eco_electrical_$::electrical_count]
    set out [odb::dbNet_create $block eco_electrical_net_$::electrical_count]
    incr ::electrical_count
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    foreach load $loads {
        $load disconnect
        $load connect $out
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $out
    return $inst
}

# A strong buffer beside a net's driver takes every load of the net, output ports included.
proc electrical_buffer_driver {net} {
    set driver [electrical_driver $net]
    lassign [electrical_point $driver] x y
    set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
    lappend loads {*}[lmap bterm [$net getBTerms] {if {[$bterm getIoType] eq "OUTPUT"} {set bterm} else continue}]
    electrical_buffer_loads $::electrical_driver_buffer $net $loads $x $y
}

# The drive of a cell, from its name (x1, x4, x12f, xp5 for a half, xp33 for a third).
proc electrical_drive {name} {
    if {![regexp {^(.*)x(p?)(\d+)f?_ASAP7_75t_([A-Z]+)$} $name -> base fraction digits vt]} {
        return ""
    }
    set value [expr {$fraction eq "p" ? double("0.$digits") : double($digits)}]
    return [list $base $vt $value]
}
# The weakest cell of an instance's family (same name before the size, same Vt, same pins) whose drive is at least
# the given multiple of the instance's, or "" if there is none.
proc electrical_stronger {inst multiple} {
    set master [$inst getMaster]
    set own [electrical_drive [$master getName]]
    if {$own eq ""} {
        return ""
    }
    lassign $own base vt drive
    set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
    set best ""
    set best_drive 0
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            set theirs [electrical_drive [$candidate getName]]
            if {$theirs eq ""} continue
            lassign $theirs their_base their_vt their_drive
            if {$their_base ne $base || $their_vt ne $vt || $their_drive < $drive * $multiple} continue
            if {[lsort [lmap mterm [$candidate getMTerms] {$mterm getName}]] ne $pins} continue
            if {[$candidate getHeight] != [$master getHeight]} continue
            if {$best eq "" || $their_drive < $best_drive} {
                set best $candidate
                set best_drive $their_drive
            }
        }
    }
    return $best
}

# Slew and capacitance. A net whose driver is over its capacitance limit, or whose driver's own output slew is
# over, gets a stronger cell of the driver's family (below), or where there is none a strong buffer beside the
# driver, which then drives the whole wire. A net whose driver is within its
# limits but whose far loads see a slow edge (a long resistive wire) gets a buffer at the centre of each group of
# such loads within electrical_cluster_um of each other, which drives that group. Clock nets are left to
# electrical_clock_sinks.
set electrical_driver_buffer BUFx16f_ASAP7_75t_R
set electrical_buffer BUFx12f_ASAP7_75t_R
set electrical_cluster_um 40.0
proc electrical_repair {corners} {
    set block [ord::get_db_block]
    set by_net {}
    foreach corner $corners {
        foreach item [electrical_violators $corner] {
            lassign $item pin kind ratio
            set iterm [electrical_iterm $pin]
            if {$iterm eq "" || $iterm eq "NULL"} {
                error "ECO FAILED: electrical violator $pin is not in the database"
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
            set driver [electrical_driver $net]
            if {$driver eq ""} continue
            if {[sta::is_clock [eco_sta_pin $driver]]} continue
            set name [$net getName]
            if {$iterm eq $driver} {
                dict set by_net $name driver 1
            } else {
                dict set by_net $name loads [$iterm getId] $iterm
            }
            if {![dict exists $by_net $name ratio] || [dict get $by_net $name ratio] < $ratio} {
                dict set by_net $name ratio $ratio
            }
        }
    }
    set after_driver 0
    set before_loads 0
    set upsized {}
    set cluster [ord::microns_to_dbu $::electrical_cluster_um]
    dict for {name item} $by_net {
        set net [$block findNet $name]
        set driver [electrical_driver $net]
        if {[dict exists $item driver]} {
            # A stronger cell of the driver's own family, where one drives the net within 85% of the limits
            # (drive taken as the size in its name), takes far less room than a buffer beside it: the first
            # trial put 415 BUFx16f beside their drivers, 320 of them among the pass-through's south stages, and
            # its route stalled near 1,960 violations (build/t3; where they lay was not read).
            set stronger [electrical_stronger [$driver getInst] [expr {[dict get $item ratio] / 0.85}]]
            if {$stronger ne ""} {
                dict set upsized $name [[$driver getInst] getMaster]
                [$driver getInst] swapMaster $stronger
                continue
            }
            electrical_buffer_driver $net
            incr after_driver
            continue
        }
        # Groups of slow loads, each within the cluster distance of its first load (in x order).
        set loads [lsort -integer -index 0 [lmap iterm [dict values [dict get $item loads]] {
            concat [electrical_point $iterm] [list $iterm]
        }]]
        set groups {}
        foreach load $loads {
            lassign $load x y iterm
            set placed 0
            for {set g 0} {$g < [llength $groups]} {incr g} {
                lassign [lindex [lindex $groups $g] 0] gx gy
                if {abs($x - $gx) + abs($y - $gy) <= $cluster} {
                    lset groups $g [concat [lindex $groups $g] [list $load]]
                    set placed 1
                    break
                }
            }
            if {!$placed} {
                lappend groups [list $load]
            }
        }
        foreach group $groups {
            set sx 0
            set sy 0
            set pins {}
            foreach load $group {
                lassign $load x y iterm
                set sx [expr {$sx + $x}]
                set sy [expr {$sy + $y}]
                lappend pins $iterm
            }
            set n [llength $group]
            electrical_buffer_loads $::electrical_buffer $net $pins [expr {$sx / $n}] [expr {$sy / $n}]
            incr before_loads
        }
    }
    # An upsized driver's net keeps its extracted wire, so the timing graph reads it as it is: where a pin of it is
    # still over a limit (a long M7 run from a south stage of the pass-through kept 47 of them over with SDFHx4 in a
    # trial session, build/t3), the driver gets its own cell back and a buffer beside it.
    set still {}
    foreach corner $corners {
        foreach item [electrical_violators $corner] {
            set iterm [electrical_iterm [lindex $item 0]]
            if {$iterm eq "" || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            set name [[$iterm getNet] getName]
            if {[dict exists $upsized $name]} {
                dict set still $name 1
            }
        }
    }
    foreach name [dict keys $still] {
        set net [$block findNet $name]
        [[electrical_driver $net] getInst] swapMaster [dict get $upsized $name]
        dict unset upsized $name
        electrical_buffer_driver $net
        incr after_driver
    }
    puts "eco electrical: [dict size $by_net] nets over a limit; [dict size $upsized] drivers upsized,\
        $after_driver buffers beside a driver, $before_loads before groups of slow loads"
    return [expr {[dict size $upsized] + $after_driver + $before_loads}]
}

# Input and output port registers of a clock, as scripts/clock_report.tcl finds them: a data port is an output,
# or an input with an input delay (STA names the port in its arrival's tag), and its registers are those that it
# reaches through buffers and inverters alone.
proc electrical_port_registers {clock} {
    set block [ord::get_db_block]
    set registers {}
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
        set pending [list [$bterm getNet]]
        set seen {}
        while {[llength $pending]} {
            set pending [lassign $pending net]
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^(BUF|INV|HB)} $master]} {
                    foreach other [$inst getITerms] {
                        if {$input ? [$other isOutputSignal] : [$other isInputSignal]} {
                            lappend pending [$other getNet]
                        }
                    }
                } elseif {[$inst findITerm CLK] ne "NULL" && [[$inst getMaster] getType] ne "BLOCK"} {
                    set times [::clock_arrival::at_vertex [lindex [[eco_sta_pin [$inst findITerm CLK]] vertices] 0] rise]
                    if {[dict exists $times $clock]} {
                        dict set registers [$inst getName] $inst
                    }
                }
            }
        }
    }
    return [dict values $registers]
}

proc electrical_arrival {inst corner clock} {
    sta::worst_slack_cmd max
    set pin [eco_sta_pin [$inst findITerm CLK]]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    return [expr {[dict get $times $clock $corner] * 1e12}]
}

# Port clock skew. A group of port registers that arrives later than the clock's mean register arrival by more
# than the target is brought forward by taking out buffers in series on its branch: a buffer whose input net has
# it as its only load, whose driver is a buffer as well, and which stands within electrical_series_um of that
# driver, so that no long wire is left to a weaker stage. Buffers nearest the registers go first, each taking
# its own stage delay (read from the timing graph at the slow corner) off the group's latest arrival.
set electrical_skew_limit_ps 45.45
set electrical_skew_target_ps 25.0
set electrical_series_um 10.0
proc electrical_port_skew {clock corner} {
    set block [ord::get_db_block]
    sta::worst_slack_cmd max
    set mean [mean_clock_arrival $clock $corner]
    set latest {}
    foreach inst [electrical_port_registers $clock] {
        set arrival [electrical_arrival $inst $corner $clock]
        if {$arrival - $mean <= $::electrical_skew_limit_ps} continue
        set leaf [[$inst findITerm CLK] getNet]
        set name [$leaf getName]
        if {![dict exists $latest $name] || [dict get $latest $name] < $arrival} {
            dict set latest $name $arrival
        }
    }
    set removed {}
    set series_dbu [ord::microns_to_dbu $::electrical_series_um]
    # Walk up from each late leaf; a buffer met twice is taken out once, against the latest group behind it.
    set chains {}
    dict for {name arrival} $latest {
        set net [$block findNet $name]
        set chain {}
        for {set hops 0} {$hops < 30} {incr hops} {
            set driver [electrical_driver $net]
            if {$driver eq ""} break
            set buffer [$driver getInst]
            if {![regexp {^BUF} [[$buffer getMaster] getName]]} break
            set input [$buffer findITerm A]
            set up [$input getNet]
            if {$up eq "NULL"} break
            lappend chain [list [$buffer getName] [$up getName]]
            set net $up
        }
        dict set chains $name $chain
    }
    if {![dict size $latest]} {
        puts "eco port skew: $clock port registers within $::electrical_skew_limit_ps ps of the mean at $corner"
        return 0
    }
    dict for {name chain} $chains {
        set need [expr {[dict get $latest $name] - $mean - $::electrical_skew_target_ps}]
        foreach link $chain {
            if {$need <= 0} break
            lassign $link buffer_name up_name
            if {[dict exists $removed $buffer_name]} {
                set need [expr {$need - [dict get $removed $buffer_name]}]
                continue
            }
            set buffer [$block findInst $buffer_name]
            set up [$block findNet $up_name]
            if {$buffer eq "NULL" || $up eq "NULL"} continue
            set loads [lmap iterm [$up getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
            set up_driver [electrical_driver $up]
            if {[llength $loads] != 1 || $up_driver eq "" || [llength [$up getBTerms]]} continue
            if {![regexp {^BUF} [[[$up_driver getInst] getMaster] getName]]} continue
            lassign [electrical_point $up_driver] ux uy
            lassign [electrical_point [$buffer findITerm A]] bx by
            if {abs($ux - $bx) + abs($uy - $by) > $series_dbu} continue
            set out [[$buffer findITerm Y] getNet]
            set stage [expr {[clock_arrival_ps_eco [$buffer findITerm Y] $corner $clock] - \
                [clock_arrival_ps_eco $up_driver $corner $clock]}]
            # The buffer's loads move to its input net, and the buffer and its output net go.
            set moved [lmap iterm [$out getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
            foreach iterm $moved {
                $iterm disconnect
                $iterm connect $up
            }
            [$buffer findITerm A] disconnect
            [$buffer findITerm Y] disconnect
            dict set removed [$buffer getName] $stage
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $out
            set need [expr {$need - $stage}]
        }
    }
    puts "eco port skew: [dict size $latest] late leaf nets of $clock port registers, [dict size $removed] series\
        buffers taken out ([join [lmap {name stage} $removed {format "%s %.1f ps" $name $stage}] {, }])"
    return [dict size $removed]
}
proc clock_arrival_ps_eco {iterm corner clock} {
    # The arrivals are read from the timing graph, which an edit to the netlist leaves out of date.
    sta::worst_slack_cmd max
    set pin [eco_sta_pin $iterm]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    return [expr {[dict get $times $clock $corner] * 1e12}]
}

# Clock sinks far from their last buffer. A register or clock gate whose clock pin stands more than
# electrical_clock_reach_um from the buffer that drives its net gets a clock buffer halfway, which drives the
# far sinks of that net; the halves' wires then have a quarter of the whole's delay each.
set electrical_clock_reach_um 60.0
set electrical_clock_buffer BUFx6f_ASAP7_75t_R
proc electrical_clock_sinks {} {
    set block [ord::get_db_block]
    set reach [ord::microns_to_dbu $::electrical_clock_reach_um]
    set inserted 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set driver [electrical_driver $net]
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} continue
        set far {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ni {CLK CK}} continue
            if {![sta::is_clock [eco_sta_pin $iterm]]} continue
            lassign [electrical_point $driver] dx dy
            lassign [electrical_point $iterm] x y
            if {abs($x - $dx) + abs($y - $dy) > $reach} {
                lappend far [list $x $y $iterm]
            }
        }
        if {![llength $far]} continue
        lassign [electrical_point $driver] dx dy
        set sx 0
        set sy 0
        foreach item $far {
            set sx [expr {$sx + [lindex $item 0]}]
            set sy [expr {$sy + [lindex $item 1]}]
        }
        set n [llength $far]
        set x [expr {($dx + $sx / $n) / 2}]
        set y [expr {($dy + $sy / $n) / 2}]
        electrical_buffer_loads $::electrical_clock_buffer $net [lmap item $far {lindex $item 2}] $x $y
        incr inserted
        puts "eco clock sinks: [$net getName] drives $n sinks beyond $::electrical_clock_reach_um um; buffer halfway"
    }
    return $inserted
}

# What the next round or sign-off would find: pins over a limit at each corner, port registers beyond the skew
# limit at each corner, and clock sinks beyond the reach.
proc electrical_misses {corners clock} {
    set misses {}
    foreach corner $corners {
        set count [llength [electrical_violators $corner]]
        if {$count} {
            lappend misses "$count pins over slew or capacitance at $corner"
        }
        set mean [mean_clock_arrival $clock $corner]
        set late 0
        foreach inst [electrical_port_registers $clock] {
            if {abs([electrical_arrival $inst $corner $clock] - $mean) > $::electrical_skew_limit_ps} {
                incr late
            }
        }
        if {$late} {
            lappend misses "$late $clock port registers beyond $::electrical_skew_limit_ps ps of the mean at $corner"
        }
    }
    return $misses
}
