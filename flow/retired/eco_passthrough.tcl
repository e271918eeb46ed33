# NOT PART OF THE BUILD. Neither make nor CI reads this file. It ran inside the top's ECO stage (sourced by
# flow/eco.tcl) at commit 94314e1, on the layout of build/t4, whose tree fed the pass-through's north stages over
# partition 1. The tree now feeds them up the channel beside that partition (flow/cts_top.tcl, branch_path), and
# the layout needs no balance. To run it again, check out 94314e1.
#
# PASS-THROUGH CLOCK BALANCE
# The tree builder balances the pass-through's north stages on an estimate of their feed over partition 1, whose
# routed M7 run is far slower: 151 ps at FF in one stage, which clocked the north stages 120 ps after the south
# ones and left every bit's hold at FF up to 72 ps short, with no room in the north band for the hold buffers
# (build/t4). Buffers in series above the south stages' branch, next to its first buffer, clock them later by the
# difference at FF. Setup from south to north had 851 ps to spare at SS, and pt_in over 500 ps.
set passthrough_clock_buffer BUFx4_ASAP7_75t_L
set passthrough_clock_tolerance_ps 15.0
proc passthrough_stages {stage} {
    lmap inst [[ord::get_db_block] getInsts] {
        if {![string match "u_passthrough.${stage}_stage*" [$inst getName]]} continue
        set inst
    }
}
proc passthrough_mean_arrival {insts corner} {
    if {![llength $insts]} {
        error "ECO FAILED: no pass-through stage"
    }
    set sum 0.0
    foreach inst $insts {
        set sum [expr {$sum + [electrical_arrival $inst $corner tx_clk]}]
    }
    return [expr {$sum / [llength $insts]}]
}
# The buffer below the clock's root buffer on the way from a register up to it
proc passthrough_branch {inst} {
    set net [[$inst findITerm CLK] getNet]
    set chain {}
    for {set hops 0} {$hops < 40} {incr hops} {
        set driver [electrical_driver $net]
        if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} break
        lappend chain [$driver getInst]
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} break
    }
    if {[llength $chain] < 2} {
        error "ECO FAILED: the clock branch of [$inst getName] was not found"
    }
    return [lindex $chain end-1]
}
# With apply 0 it only counts the branches beyond the tolerance.
proc passthrough_clock_balance {corner {apply 1}} {
    set north [passthrough_mean_arrival [passthrough_stages north] $corner]
    set branches {}
    foreach inst [passthrough_stages south] {
        dict lappend branches [[passthrough_branch $inst] getName] $inst
    }
    set block [ord::get_db_block]
    set total 0
    dict for {name insts} $branches {
        set first [$block findInst $name]
        set late [expr {$north - [passthrough_mean_arrival $insts $corner]}]
        if {!$apply} {
            incr total [expr {$late > $::passthrough_clock_tolerance_ps}]
            continue
        }
        lassign [electrical_point [$first findITerm A]] x y
        set loads [list [$first findITerm A]]
        set count 0
        set after $late
        # A buffer takes about 13.5 ps at FF; the chain grows until the difference is within the tolerance.
        for {set pass 0} {$pass < 4 && $after > $::passthrough_clock_tolerance_ps} {incr pass} {
            set more [expr {max(1, int(round($after / 13.5)))}]
            for {set k 0} {$k < $more} {incr k} {
                set feed [[lindex $loads 0] getNet]
                set buffer [electrical_buffer_loads $::passthrough_clock_buffer $feed $loads $x $y]
                [[$buffer findITerm Y] getNet] setSigType CLOCK
            }
            incr count $more
            set after [expr {$north - [passthrough_mean_arrival $insts $corner]}]
        }
        incr total $count
        puts [format "eco pass-through clock: %d south stages under %s %.1f ps before the north stages at %s;\
            %d buffers above it, %.1f ps after" [llength $insts] $name $late $corner $count $after]
    }
    return $total
}
