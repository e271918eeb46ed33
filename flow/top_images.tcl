# Generates the top's pictures for runs/: runs/scfr_top_bands.png from the placed database (IMAGE=bands; DB=final
# takes the finished database instead) and runs/scfr_top_congestion.png from the globally routed one
# (IMAGE=congestion), and a clock's routed tree (IMAGE=clock, runs/scfr_top_tx_clock.png), in the GUI without a
# display,
# with a stage's environment (KIT, THREADS, PART_DIR as the Makefile sets them):
#   QT_QPA_PLATFORM=offscreen DESIGN=scfr_top OUT_DIR=build/scfr_top IMAGE=bands PNG=runs/scfr_top_bands.png \
#       openroad -gui -no_init -no_splash -exit flow/top_images.tcl
source flow/common.tcl

set image $::env(IMAGE)
set png $::env(PNG)
set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 800}]

if {$image eq "bands"} {

    # PLACED BANDS
    # Supply nets and fill stay hidden, so that cells, macros and the fenced units show. Standard cells are far
    # below a pixel at this width, so every one is highlighted: each fence's members in a colour of their own
    # (the select chain's stages, the rotation unit, the output register, the pass-through stages, the distributor's
    # front end and cutter, the collector columns and the read sequencer) and the unfenced cells in one more.
    read_db $out_dir/[expr {[info exists ::env(DB)] ? $::env(DB) : "place"}].odb
    set block [ord::get_db_block]
    set colours {select_chain 0 rotation 1 collector_output 2 passthrough 3 distributor 4 collector_column 5 read_sequencer 5}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
        if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
        set colour 6
        set group [$inst getGroup]
        if {$group ne "NULL"} {
            dict for {prefix index} $colours {
                if {[string match $prefix* [$group getName]]} {
                    set colour $index
                }
            }
        }
        gui::highlight_inst [$inst getName] $colour
    }
    set options {{Nets/Power} false {Nets/Ground} false {Instances/Physical/Fill cell} false {Misc/Regions} true}

} elseif {$image eq "congestion"} {

    # GLOBAL ROUTE CONGESTION
    # The heat map needs the router's grid in this session, so the database is routed again with the settings
    # and layer adjustments of flow/global_route.tcl, read from that file. ROUTE_DB names the database, the
    # routed one by default.
    source flow/backend.tcl
    read_db [expr {[info exists ::env(ROUTE_DB)] ? $::env(ROUTE_DB) : "$out_dir/grt.odb"}]
    routing_settings
    set stream [open flow/global_route.tcl]
    set adjustments [regexp -all -inline -line {^set_global_routing_layer_adjustment .*$} [read $stream]]
    close $stream
    if {![llength $adjustments]} {
        error "flow/global_route.tcl sets no layer adjustment"
    }
    foreach line $adjustments {
        eval $line
    }
    # ROUTE_CONGESTION_ITERATIONS as in flow/global_route.tcl; 0 shows the first pattern route.
    set congestion_iterations [expr {[info exists ::env(ROUTE_CONGESTION_ITERATIONS)] ? \
        $::env(ROUTE_CONGESTION_ITERATIONS) : 50}]
    pin_access
    global_route -congestion_iterations $congestion_iterations -resistance_aware -allow_congestion
    # The heat map is filled when it is first read, which save_image alone doesn't do. The dump holds its
    # values, in per cent of each gcell's capacity.
    gui::dump_heatmap Routing $out_dir/reports/congestion_heatmap.csv
    set options {{Heat Maps/Routing Congestion} true {Nets/Power} false {Nets/Ground} false}

} elseif {$image eq "clock"} {

    # ONE CLOCK'S TREE
    # The routed wires of every clock net of CLOCK (tx_clk by default) from its pin to the registers, in one colour,
    # over the other signal nets; supplies and fill hidden. DB names the database, the route stage's by default.
    read_db $out_dir/[expr {[info exists ::env(DB)] ? $::env(DB) : "route"}].odb
    set clock [expr {[info exists ::env(CLOCK)] ? $::env(CLOCK) : "tx_clk"}]
    # The tree's nets, from the pin's net through buffers, inverters and clock gates to the registers
    set pending [list [[[ord::get_db_block] findBTerm $clock] getNet]]
    set seen {}
    set count 0
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        gui::highlight_net [$net getName] 0
        incr count
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV|ICG|HB)} [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    if {!$count} {
        error "no net carries $clock"
    }
    puts "clock picture: $count nets of $clock"
    # Other nets are hidden; the highlight draws the tree's wires.
    set options {{Nets/Signal} false {Nets/Clock} false {Nets/Power} false {Nets/Ground} false \
        {Instances/Physical/Fill cell} false}

} else {
    error "IMAGE must be bands, congestion or clock, not $image"
}

# PICTURE
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
set display {}
foreach {control value} $options {
    lappend display -display_option [list $control $value]
}
save_image -area $area -width $width {*}$display $png
if {![file exists $png]} {
    error "no picture written to $png"
}
puts "wrote $png"
