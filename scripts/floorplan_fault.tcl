# Selftest input: a placed level with faults that the floorplan check must catch. Both levels get the rotated
# SRAM and the two chain faults; the top also gets a select-chain flop out of its fence and a collector SRAM whose
# pins face the next partition.
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]

# The first SRAM of a lane turned in place: its outline stays where it was.
proc turn_sram {lane orient} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "fakeregfile_128x64" || ![regexp "g_lane\\\\?\\\[$lane\\\\?\\\]" [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        set x [$box xMin]
        set y [$box yMin]
        puts "turning [$inst getName] from [$inst getOrient] to $orient"
        $inst setPlacementStatus PLACED
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        return
    }
    error "no SRAM of lane $lane"
}

# ORIENTATION
# The first lane-0 SRAM turned upright (R0)
turn_sram 0 R0

# CHAINS
# flop lines of the chain file: position, parity, instance, scan input pin, output pin
set chains {}
set stream [open $::env(CHAIN_FILE)]
while {[gets $stream line] >= 0} {
    if {[regexp {^chain (\d+) clock} $line -> index]} {
        set current $index
    } elseif {[regexp {^flop \d+ \d+ (\S+) (\S+) (\S+)$} $line -> name scan_input output]} {
        dict lappend chains $current [list $name $scan_input $output]
    }
}
close $stream
# The level's own first three chains: 0 to 2 in the partition, 48 to 50 at the top
set own [lrange [lsort -integer [dict keys $chains]] 0 2]
if {[llength $own] != 3} {
    error "chain file $::env(CHAIN_FILE) has [llength $own] chains of flops, not three"
}
lassign $own chain_a chain_b chain_c

proc chain_flop {entry} {
    set inst [[ord::get_db_block] findInst [lindex $entry 0]]
    if {$inst eq "NULL"} {
        error "no instance [lindex $entry 0] in the database"
    }
    return $inst
}

# The second chain hung behind the first: the first chain's last flop drives the second chain's first scan input
# on a net of its own, so the first scan output loses its driver and the second scan input its load.
set last [lindex [dict get $chains $chain_a] end]
set first [lindex [dict get $chains $chain_b] 0]
set link [odb::dbNet_create $block selftest_chain_link]
set output [[chain_flop $last] findITerm [lindex $last 2]]
$output disconnect
$output connect $link
set scan_input [[chain_flop $first] findITerm [lindex $first 1]]
$scan_input disconnect
$scan_input connect $link
puts "chain $chain_b now follows chain $chain_a after [lindex $last 0]"

# One flop in the middle of the third chain clocked from test_mode
set middle [lindex [dict get $chains $chain_c] [expr {[llength [dict get $chains $chain_c]] / 2}]]
set test_mode [$block findBTerm test_mode]
set test_net [$test_mode getNet]
if {$test_net eq "NULL"} {
    set test_net [odb::dbNet_create $block selftest_test_mode]
    $test_mode connect $test_net
}
set clock [[chain_flop $middle] findITerm CLK]
$clock disconnect
$clock connect $test_net
puts "[lindex $middle 0] of chain $chain_c now clocked from test_mode"

# TOP FENCES AND MACRO PINS
# The first select-chain flop moved to mid-height in the vertical channel east of partition 0, where the frozen
# placement had the chain, and the first lane-1 collector SRAM mirrored (MY) so that its pins face the partition
# east of it.
if {[$block findInst u_part0] ne "NULL"} {
    foreach inst [$block getInsts] {
        if {[string match u_collector.u_select_chain.chain_data* [$inst getName]]} {
            set part [[$block findInst u_part0] getBBox]
            set x [expr {[$part xMax] + [ord::microns_to_dbu 4.0]}]
            set y [expr {([$part yMin] + [$part yMax]) / 2}]
            $inst setLocation $x [expr {$y - $y % [ord::microns_to_dbu 0.27]}]
            puts "moving [$inst getName] to ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
            break
        }
    }
    turn_sram 1 MY
    # A logic cell in the strip beside the first SRAM pair, and a region over the last column's fence
    foreach group [$block getGroups] {
        if {[$group getName] eq "sram_strip0"} {
            set strip [lindex [[$group getRegion] getBoundaries] 0]
        }
        if {[$group getName] eq "collector_column3"} {
            set column [lindex [[$group getRegion] getBoundaries] 0]
        }
    }
    foreach inst [$block getInsts] {
        if {[string match u_collector.g_column* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
            $inst setLocation [$strip xMin] [expr {[$strip yMin] + [ord::microns_to_dbu 2.7]}]
            puts "moving [$inst getName] into sram_strip0"
            break
        }
    }
    set region [odb::dbRegion_create $block selftest_overlap]
    odb::dbBox_create $region [$column xMin] [$column yMin] [$column xMax] [expr {[$column yMin] + [ord::microns_to_dbu 5.4]}]
    puts "region selftest_overlap over the foot of collector_column3"
}

write_db $::env(FAULT_ODB)
