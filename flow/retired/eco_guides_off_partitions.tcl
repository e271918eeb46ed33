# NOT PART OF THE BUILD. Neither make nor CI reads this file. These procedures were part of the top's ECO stage
# (flow/eco.tcl, called on the marked nets' guides after each incremental global route) from the ninth round
# (build/t3) to commit f98b287. In build/t5 the router stopped on the guides that they wrote (DRT-0229, a guide
# box on M3 and on M6 that it could not split), also with every new box grown to the gcell grid, and the ECO now
# routes the marked nets on the incremental global route's own guides. To run them again, check out f98b287.
#
# New guides alone did not move net6766 (build/t3): its guides stack M4 to M7 in the first gcell column inside
# partition 2 and land there again, where the partition's obstruction and M6 supply pin leave the router no room.
# Below M7, a marked net's guide boxes that reach into a partition are cut back to its edge, or moved to the
# first gcell column outside it when nothing is left; an M7 box within two columns of the edge is widened to
# that column, so that the net changes layer in its channel. Moving a one- or two-column M7 run to that column
# instead left net6766's guides unconnected (DRT-0218) in the top's ninth ECO (build/t3): its lower boxes in the
# bands keep their column.
# A guide box that covers no whole gcell stops the router's guide split (DRT-0229 on M3 and M6 in the top's ECO,
# build/t5, where a box was cut at a partition's edge, 12.0 um, inside a gcell row): each new box grows outward to
# the gcell grid.
proc gcell_box {x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set grid [$block getGCellGrid]
    set die [$block getDieArea]
    set xs [lsort -integer -unique [concat [$grid getGridX] [list [$die xMin] [$die xMax]]]]
    set ys [lsort -integer -unique [concat [$grid getGridY] [list [$die yMin] [$die yMax]]]]
    set low_x [lindex $xs [lsearch -integer -sorted -bisect $xs $x0]]
    set low_y [lindex $ys [lsearch -integer -sorted -bisect $ys $y0]]
    set i [lsearch -integer -sorted -bisect $xs $x1]
    set high_x [lindex $xs [expr {[lindex $xs $i] == $x1 ? $i : $i + 1}]]
    set i [lsearch -integer -sorted -bisect $ys $y1]
    set high_y [lindex $ys [expr {[lindex $ys $i] == $y1 ? $i : $i + 1}]]
    return [list $low_x $low_y $high_x $high_y]
}
proc guides_off_partitions {names} {
    set block [ord::get_db_block]
    set top_layer [lindex [split $::signal_layers -] 1]
    set parts [lmap inst [instances_of $::partition_master] {
        set box [$inst getBBox]
        list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    set changed 0
    foreach name $names {
        set net [$block findNet $name]
        set guides [$net getGuides]
        if {![llength $guides]} continue
        set gcell [tcl::mathfunc::min {*}[lmap guide $guides {[$guide getBox] dx}]]
        foreach guide $guides {
            set box [$guide getBox]
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
            set layer [[$guide getLayer] getName]
            # The parts of a moved box in a band keep their place, for the layers that join it there.
            set kept {}
            foreach part $parts {
                lassign $part px0 py0 px1 py1
                if {$x0 >= $px1 || $x1 <= $px0 || $y0 >= $py1 || $y1 <= $py0} continue
                set west [expr {($px0 / $gcell) * $gcell}]
                set east [expr {(($px1 + $gcell - 1) / $gcell) * $gcell}]
                set to_west [expr {abs(($x0 + $x1) / 2 - $px0) <= abs(($x0 + $x1) / 2 - $px1)}]
                if {$layer eq $top_layer} {
                    if {$to_west && $x0 < $west + 2 * $gcell} {
                        set x0 [expr {min($x0, $west - $gcell)}]
                    } elseif {!$to_west && $x1 > $east - 2 * $gcell} {
                        set x1 [expr {max($x1, $east + $gcell)}]
                    }
                } else {
                    if {$y0 < $py0} {
                        lappend kept [list $x0 $y0 $x1 $py0]
                    }
                    if {$y1 > $py1} {
                        lappend kept [list $x0 $py1 $x1 $y1]
                    }
                    if {$to_west} {
                        set x0 [expr {min($x0, $west - $gcell)}]
                        set x1 $west
                    } else {
                        set x1 [expr {max($x1, $east + $gcell)}]
                        set x0 $east
                    }
                }
            }
            if {$x0 == [$box xMin] && $x1 == [$box xMax]} continue
            foreach area [concat [list [list $x0 $y0 $x1 $y1]] $kept] {
                set rect [odb::Rect]
                $rect init {*}[gcell_box {*}$area]
                set new [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] $rect [$guide isCongested]]
                $new setIsConnectedToTerm [$guide isConnectedToTerm]
            }
            odb::dbGuide_destroy $guide
            incr changed
        }
    }
    puts "eco: $changed guide boxes of [llength $names] marked nets kept off the partitions below $top_layer"
}
