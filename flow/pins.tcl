# Pin regions follow the macros already in place, so the floorplan and the placement read them alike.
set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

proc macro_boxes {master_name} {
    set boxes {}
    foreach inst [instances_of $master_name] {
        set box [$inst getBBox]
        lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
    }
    return $boxes
}

if {$design eq "scfr_part"} {

    # dist_* and the clock, reset and scan pins enter the south edge between the columns, cfg_* and sts_* the
    # north edge, and col_* the east edge above the lane-1 column.
    set inner_west 0.0
    set inner_east $die_width
    set column_top 0.0
    foreach box [macro_boxes $sram_master] {
        lassign $box x0 y0 x1 y1
        if {$x1 < $die_width / 2} {
            set inner_west [expr {max($inner_west, $x1 + $sram_halo)}]
        } else {
            set inner_east [expr {min($inner_east, $x0 - $sram_halo)}]
            set column_top [expr {max($column_top, $y1 + $sram_halo)}]
        }
    }
    set_io_pin_constraint -pin_names {dist_* rx_clk rst_n scan_* test_mode} -region bottom:$inner_west-$inner_east
    set_io_pin_constraint -pin_names {cfg_* sts_*} -region top:$inner_west-$inner_east
    set_io_pin_constraint -pin_names {col_*} -region right:$column_top-$die_height

} else {

    # The pass-through buses run in index order from west to east, pt_out straight above pt_in, so the bus
    # crosses the die on straight M7 tracks. They are centred on partition 1 and clear of the vertical channels,
    # whose ends in the north band hold the select chain's stages. The samples sit on the west edge at
    # mid-height with in_data[0] southmost, so the symbols rise from south to north, and in_valid above them.
    set pitch 0.192
    set bus_partition [lindex [lsort -real -index 0 [macro_boxes $partition_master]] 1]
    set bus_centre [expr {([lindex $bus_partition 0] + [lindex $bus_partition 2]) / 2}]
    set bus_west [expr {round(($bus_centre - 160 * $pitch) / 0.048) * 0.048}]
    for {set bit 0} {$bit < 320} {incr bit} {
        set x [expr {$bus_west + $bit * $pitch}]
        place_pin -pin_name "pt_in\[$bit\]" -layer M5 -location [list $x 0] -pin_size {0.024 0.192} \
            -force_to_die_boundary
        place_pin -pin_name "pt_out\[$bit\]" -layer M5 -location [list $x $die_height] -pin_size {0.024 0.192} \
            -force_to_die_boundary
    }
    set sample_south [expr {round(($die_height / 2 - 121 * $pitch) / 0.048) * 0.048}]
    for {set bit 0} {$bit <= 240} {incr bit} {
        set name [expr {$bit < 240 ? "in_data\[$bit\]" : "in_valid"}]
        place_pin -pin_name $name -layer M4 -location [list 0 [expr {$sample_south + $bit * $pitch}]] \
            -pin_size {0.192 0.024} -force_to_die_boundary
    }

    # The output pins take the east edge beside the north band, where the output register stands, in bit order
    # from south to north: even bits on M4 every second track, odd bits on M6 every second track, then out_valid
    # and out_phase_restart on M4. The band's 12 um of edge holds 65 pins a layer at that pitch, not 130 on one.
    # The configuration block sits in the north channel under its AXI4-Lite pins. The scan ports take the whole
    # south edge beside pt_in, so that each partition's chains leave the block below it. Kept west of pt_in,
    # partition 3's scan outputs missed their functional budget by 48 ps at placement.
    set channel [ord::dbu_to_microns [[[lindex [instances_of $partition_master] 0] getBBox] yMin]]
    set output_south [expr {$die_height - $channel + 0.6}]
    set m4_first [expr {0.012 + ceil(($output_south - 0.012) / 0.048) * 0.048}]
    set m6_first [expr {0.016 + ceil(($output_south - 0.016) / 0.064) * 0.064}]
    set names {}
    for {set bit 0} {$bit < 128} {incr bit} {
        lappend names "out_data\[$bit\]"
    }
    lappend names out_valid out_phase_restart
    for {set index 0} {$index < [llength $names]} {incr index} {
        set slot [expr {$index / 2}]
        if {$index % 2 == 0 || $index >= 128} {
            set slot [expr {$index < 128 ? $slot : 64 + $index - 128}]
            set layer M4
            set y [expr {$m4_first + $slot * 0.096}]
            set size {0.192 0.024}
        } else {
            set layer M6
            set y [expr {$m6_first + $slot * 0.128}]
            set size {0.192 0.032}
        }
        place_pin -pin_name [lindex $names $index] -layer $layer -location [list $die_width $y] -pin_size $size \
            -force_to_die_boundary
    }
    set west_part [expr {$bus_west - 2}]
    set_io_pin_constraint -pin_names {rx_clk rx_rst_n} -region left:[expr {$sample_south - 10}]-$sample_south
    set_io_pin_constraint -pin_names {s_axi_* cfg_clk cfg_rst_n} -region top:$channel-$west_part
    set_io_pin_constraint -pin_names {tx_clk tx_rst_n test_mode} -region bottom:$channel-$west_part
    set_io_pin_constraint -pin_names {scan_*} -region bottom:$channel-[expr {$die_width - $channel}]
}

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
