# The top's steps after its clock tree is built, sourced by flow/cts.tcl: the partitions' trunk, the match of the
# top's registers to the partitions' own, and the match of cfg_clk to rx_clk. All arrivals are the slow corner's.

# PARTITION INSERTION DELAY
# Each partition's registers are clocked at its pin's arrival plus the insertion delay that its timing view
# states: midway between min_clock_tree_path and max_clock_tree_path of its rx_clk pin.
proc view_insertion_ps {corner} {
    set file $::part_dir/scfr_part_$corner.lib
    set stream [open $file]
    set text [read $stream]
    close $stream
    set found {}
    # \x7b is the opening brace of the cell_rise group.
    set pattern {timing_type\s*:\s*KIND_clock_tree_path\s*;\s*cell_rise\s*\(scalar\)\s*\x7b\s*values\("([0-9.eE+-]+)"\)}
    foreach kind {min max} {
        if {![regexp [string map [list KIND $kind] $pattern] $text -> value]} {
            error "FLOW CHECK FAILED: $file states no ${kind}_clock_tree_path"
        }
        lappend found $value
    }
    return [expr {([lindex $found 0] + [lindex $found 1]) / 2.0}]
}
set insertion_ps [view_insertion_ps slow]
puts [format "partition view: %.1f ps from the rx_clk pin to its registers at the slow corner" $insertion_ps]

proc partition_register_ps {iterm} {
    return [expr {[clock_arrival_ps [[$iterm getInst] getName]/rx_clk slow] + $::insertion_ps}]
}

# PARTITION TRUNK
# The partitions stand in a row, west to east, and the clock port is on the west edge. A BUFx16f below each
# partition's clock pin drives that pin and the next partition's buffer, so the trunk runs along the row on the
# tree's layers and each partition is one stage later than its western neighbour.
set trunk [$block findNet [trunk_net rx_clk]]
set partition_clock_pins [lsort -command {apply {{a b} {
    expr {[lindex [$a getAvgXY] 1] < [lindex [$b getAvgXY] 1] ? -1 : 1}
}}} $partition_clock_pins]
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set feed $trunk
set index 0
foreach iterm $partition_clock_pins {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set buffer [odb::dbInst_create $block $trunk_master clkbuf_partition$index]
    set net [odb::dbNet_create $block "clknet_partition$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [expr {$pin_x - [$trunk_master getWidth] / 2}] \
        [expr {$pin_y - [ord::microns_to_dbu 3.0] - [$trunk_master getHeight]}]
    $buffer setPlacementStatus PLACED
    set feed $net
    incr index
}
global_connect
estimate_parasitics -placement

# MATCHING THE REGISTERS
# The later side sets the target: the partitions' registers at their pin plus the view's insertion delay, or the
# top's registers at their mean. Each earlier partition gets BUFx4 stages at its pin, and the top's tree gets
# BUFx12 stages at its root, on the trunk ahead of the clock gates, so that the gates keep their place in the
# tree. Both stop within 8 ps of the target.
proc top_tree_loads {trunk} {
    set loads {}
    foreach iterm [$trunk getITerms] {
        if {[$iterm isInputSignal] && ![string match clkbuf_partition* [[$iterm getInst] getName]]} {
            lappend loads $iterm
        }
    }
    return $loads
}
set partition_ps [lmap iterm $partition_clock_pins {partition_register_ps $iterm}]
set target [tcl::mathfunc::max [mean_clock_arrival rx_clk slow] {*}$partition_ps]
puts [format "rx_clk: top registers %.1f ps, partitions' registers %s ps, target %.1f ps" \
    [mean_clock_arrival rx_clk slow] [join [lmap value $partition_ps {format %.1f $value}] ", "] $target]

set stages 0
while {[mean_clock_arrival rx_clk slow] < $target - 8.0} {
    if {[incr stages] > 30} {
        error "FLOW CHECK FAILED: the top's registers are still [format %.1f \
            [expr {$target - [mean_clock_arrival rx_clk slow]}]] ps early after 30 stages"
    }
    set loads [top_tree_loads $trunk]
    lassign [[lindex $loads 0] getAvgXY] found x y
    insert_buffer -net [$trunk getName] -load_pins [lmap iterm $loads {
        string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }] -buffer_cell BUFx12_ASAP7_75t_L -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name rx_clk_top_delay -net_name rx_clk_top_delayed
    estimate_parasitics -placement
}
puts [format "rx_clk: %d stages ahead of the top's tree, its registers at %.1f ps" $stages \
    [mean_clock_arrival rx_clk slow]]

foreach iterm $partition_clock_pins {
    set name [[$iterm getInst] getName]
    set stages 0
    while {[partition_register_ps $iterm] < $target - 8.0} {
        if {[incr stages] > 30} {
            error "FLOW CHECK FAILED: $name is still early after 30 stages"
        }
        lassign [$iterm getAvgXY] found x y
        insert_buffer -net [[$iterm getNet] getName] -load_pins [list $name/rx_clk] \
            -buffer_cell BUFx4_ASAP7_75t_L \
            -location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] - 2.0}]] \
            -buffer_name ${name}_clock_delay -net_name ${name}_clock_delayed
        estimate_parasitics -placement
    }
    puts [format "rx_clk: %s pin at %.1f ps after %d stages, its registers at %.1f ps" $name \
        [clock_arrival_ps $name/rx_clk slow] $stages [partition_register_ps $iterm]]
}

# CONFIGURATION CLOCK
# cfg_clk is rx_clk divided by two outside the block with its rising edges aligned, and paths between the two
# are timed as synchronous, so its registers must be clocked when rx_clk's are. Its tree is far smaller, so
# BUFx4 stages go in after its root buffer until its registers' mean arrival at the slow corner lies within
# 8 ps of rx_clk's.
set rx_mean [mean_clock_arrival rx_clk slow]
set padding 0
while {1} {
    set gap [expr {$rx_mean - [mean_clock_arrival cfg_clk slow]}]
    puts [format "cfg_clk: %d padding stages, %.1f ps behind rx_clk at the slow corner" $padding $gap]
    if {$gap < 8.0} break
    if {$padding >= 40} {
        error "FLOW CHECK FAILED: cfg_clk is still [format %.1f $gap] ps behind rx_clk after 40 stages"
    }
    insert_buffer -net [trunk_net cfg_clk] -buffer_cell BUFx4_ASAP7_75t_L \
        -location [inside_pin [$block findBTerm cfg_clk] 2.0] \
        -buffer_name cfg_clk_pad$padding -net_name cfg_clk_padded$padding
    incr padding
    estimate_parasitics -placement
}

# The port budgets name a register near each clock's mean arrival, which the padding moved.
read_constraints constraints/$design.func.sdc
estimate_parasitics -placement
