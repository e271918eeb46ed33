source flow/common.tcl

# NETLIST
read_lef -tech $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef -library $lef
}
read_verilog $out_dir/synth.v
link_design $design
read_constraints constraints/$design.func.sdc

set block [ord::get_db_block]
set site asap7sc7p5t
foreach lib [[ord::get_db] getLibs] {
    set site_db [$lib findSite $site]
    if {$site_db ne "NULL"} break
}
set site_width [ord::dbu_to_microns [$site_db getWidth]]
set row_height [ord::dbu_to_microns [$site_db getHeight]]

# Round up to a multiple of the step
proc snap {value step} {
    return [expr {round(ceil($value / $step - 1e-9)) * $step}]
}

if {$design eq "scfr_part"} {

    # OUTLINE
    # The core holds the cells and the eight SRAMs at 54% utilization. Four partitions in one row, with 12 um
    # channels around and between them, fill the block's 2:1 outline when 4W + 60 = 2(H + 24), that is
    # H = 2W + 6. With a margin m round the core, a core of A um2 is then u wide and 2u + 2m + 6 high, so
    # u = (sqrt((2m + 6)^2 + 8A) - 2m - 6) / 4. The plan's 3,650 um2 of cells and 2,250 um2 of SRAMs gave
    # about 72 x 151 um; the synthesized cell area takes their place.
    set utilization 0.54
    set margin 0.54
    set srams [instances_of $sram_master]
    set sram_master_db [[lindex $srams 0] getMaster]
    set sram_width [ord::dbu_to_microns [$sram_master_db getWidth]]
    set sram_height [ord::dbu_to_microns [$sram_master_db getHeight]]
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        }
    }
    set sram_area [expr {[llength $srams] * $sram_width * $sram_height}]
    set core_area [expr {($cell_area + $sram_area) / $utilization}]
    set core_width [expr {(sqrt(pow(2 * $margin + 6, 2) + 8 * $core_area) - 2 * $margin - 6) / 4}]
    set width [snap [expr {$core_width + 2 * $margin}] $site_width]
    set height [snap [expr {2 * $width + 6}] $row_height]
    # The outline is frozen with the RTL; until then the synthesized area sets it.
    if {[info exists ::env(PART_OUTLINE)] && $::env(PART_OUTLINE) ne ""} {
        lassign $::env(PART_OUTLINE) width height
    }
    set core [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
    puts [format "outline: cells %.0f um2, SRAMs %.0f um2, block %.3f x %.3f um" $cell_area $sram_area $width $height]
    if {$height - 2 * $margin < 4 * $sram_height + 10} {
        error "outline $width x $height um can't hold a column of four SRAMs and the col_* pins above it"
    }
    initialize_floorplan -site $site -die_area [list 0 0 $width $height] -core_area $core
    source $kit/openRoad/make_tracks.tcl

    # INPUT BUFFER SRAMS
    # Two upright columns of four, banks 0 to 3 from the south edge. Lane 0 stands on the west edge mirrored and
    # lane 1 on the east edge, so both pin edges face the logic and the M5 straps cross their M4 supply pins.
    # Netlist names keep the generate indices, escaped (g_lane\[1\].u_input_buffer.g_bank\[2\]...).
    set lane_key {g_lane\\?\[(\d+)\\?\]}
    set bank_key {g_bank\\?\[(\d+)\\?\]}
    if {[llength $srams] != 8} {
        error "expected eight input-buffer SRAMs, found [llength $srams]"
    }
    # The columns start on the 48 nm M4 grid, which puts every SRAM pin on a track.
    set column_bottom [snap $margin 0.048]
    foreach inst $srams {
        set name [$inst getName]
        if {![regexp $lane_key $name -> lane] || ![regexp $bank_key $name -> bank]} {
            error "can't tell lane and bank of SRAM $name"
        }
        set y [expr {$column_bottom + $bank * $sram_height}]
        if {$lane == 0} {
            place_macro -macro_name $name -location [list $margin $y] -orientation MY -exact
        } else {
            place_macro -macro_name $name -location [list [expr {$width - $margin - $sram_width}] $y] \
                -orientation R0 -exact
        }
        $inst setPlacementStatus FIRM
    }

} else {

    # OUTLINE
    # Four partitions in one row, west to east in rotation order, with a channel of at most 12 um along every
    # edge and between neighbours. The outline follows the partition's abstract.
    set channel 12.0
    set partitions [lsort -command {apply {{a b} {
        regexp {(\d+)$} [$a getName] -> i
        regexp {(\d+)$} [$b getName] -> j
        expr {$i - $j}
    }}} [instances_of $partition_master]]
    if {[llength $partitions] != 4} {
        error "expected four partitions, found [llength $partitions]"
    }
    set part_master [[lindex $partitions 0] getMaster]
    set part_width [ord::dbu_to_microns [$part_master getWidth]]
    set part_height [ord::dbu_to_microns [$part_master getHeight]]
    # Partition origins sit on the 48 nm grid of M4 and M5, so that their pins stay on the top's tracks. Each
    # origin rounds down, so no channel grows past 12 um.
    set track 0.048
    set origins {}
    set x $channel
    foreach inst $partitions {
        lappend origins [expr {floor($x / $track + 1e-6) * $track}]
        set x [expr {[lindex $origins end] + $part_width + $channel}]
    }
    set margin 0.54
    set width [expr {[lindex $origins end] + $part_width + $channel}]
    set height [expr {$part_height + 2 * $channel}]
    puts [format "outline: partition %.3f x %.3f um, block %.3f x %.3f um" $part_width $part_height $width $height]
    # The core reaches the east edge, where partition 3's SRAM pair stands flush with it. With the 0.54 um margin
    # there too, the strip beside that pair was 2.6 um against 3.6 um in the channels between partitions, too
    # narrow for the pair's signal pins (2,149 upright overflows there at the first pattern route, build/trF).
    set core [list $margin $margin $width [expr {$height - $margin}]]
    initialize_floorplan -site $site -die_area [list 0 0 $width $height] -core_area $core
    source $kit/openRoad/make_tracks.tcl

    # PARTITIONS
    foreach inst $partitions x $origins {
        place_macro -macro_name [$inst getName] -location [list $x $channel] -orientation R0 -exact
        $inst setPlacementStatus FIRM
    }
    # The partitions' abstract leaves M6 open (flow/abstract.tcl), since FastRoute would take an M6 obstruction
    # there as blocking M7 too, and the top may cross a partition on M7 alone. A routing obstruction on M6 over
    # each partition keeps the top off it; made here, before the grid, it also keeps the top's M6 straps off the
    # partitions' own M6 wires (made after the grid, it left 79 straps across them).
    set m6 [[[ord::get_db] getTech] findLayer M6]
    foreach inst $partitions {
        set box [$inst getBBox]
        odb::dbObstruction_create $block $m6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }

    # COLLECTOR SRAMS
    # Partition k's pair stands upright in the channel east of it, flush with the next partition (with the core's
    # east edge for partition 3) and level with the partitions' north edge, beside their col_* pins. Lane 0 is
    # the lower one. Pins face west, and the 3.6 um left beside the pair holds the lane writers. Both are
    # mirrored about x (MX), which puts the read-data pins, the macro's lowest, at its north end, nearest the
    # select chain's stage in the north band.
    set part_key {g_column\\?\[(\d+)\\?\].*g_lane\\?\[(\d+)\\?\]}
    set srams [instances_of $sram_master]
    if {[llength $srams] != 8} {
        error "expected eight collector SRAMs, found [llength $srams]"
    }
    set sram_master_db [[lindex $srams 0] getMaster]
    set sram_width [ord::dbu_to_microns [$sram_master_db getWidth]]
    set sram_height [ord::dbu_to_microns [$sram_master_db getHeight]]
    # Mirrored about x, the pair's pins lie on the M4 tracks (0.012 um plus multiples of 0.048) only when its bottom
    # edge sits half a track off the grid. On the grid, every pin was 0.024 um off its track (DRT-0418), and the
    # detailed router found no way onto the pins beside column 1's pair (DRT-0255, build/k).
    set pair_bottom [expr {floor(($channel + $part_height - 2 * $sram_height) / $track) * $track - $track / 2}]
    foreach inst $srams {
        set name [$inst getName]
        if {![regexp $part_key $name -> part lane]} {
            error "can't tell partition and lane of SRAM $name"
        }
        if {$part < 3} {
            set x [expr {[lindex $origins [expr {$part + 1}]] - $sram_width}]
        } else {
            set x [expr {[ord::dbu_to_microns [[$block getCoreArea] xMax]] - $sram_width}]
        }
        set y [expr {$pair_bottom + $lane * $sram_height}]
        place_macro -macro_name $name -location [list $x $y] -orientation MX -exact
        $inst setPlacementStatus FIRM
    }
}

# ROWS AND TAPS
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $sram_halo -halo_width_y $sram_halo

# PINS
source flow/pins.tcl

# TIE CELLS
# Synthesis leaves one tie cell a module; every load gets its own.
foreach tie {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
    repair_tie_fanout -separation 0.5 $tie
}
# An SRAM's constant pins (its 64 write-mask bits) share one tie cell of each kind: a tie cell each put 128 cells
# and nets into the 2.6 to 3.6 um beside a collector pair, which carries all of the pair's signal pins. The
# partition's SRAMs keep theirs: it is signed off that way.
set merged 0
foreach inst [expr {$design eq "scfr_top" ? [instances_of $sram_master] : {}}] {
    set keep {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} continue
        set driver [lindex [lmap other [$net getITerms] {expr {$other eq $iterm ? [continue] : $other}}] 0]
        set tie [$driver getInst]
        if {[[$tie getMaster] getType] ni {CORE_TIEHIGH CORE_TIELOW}} continue
        set kind [[$tie getMaster] getName]
        if {![dict exists $keep $kind]} {
            dict set keep $kind $net
            continue
        }
        $iterm disconnect
        $iterm connect [dict get $keep $kind]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
        incr merged
    }
}
puts "floorplan: $merged SRAM tie cells merged into one of each kind a macro"

# CHECKS
check_macros
report_design_area
write_db $out_dir/floorplan.odb
