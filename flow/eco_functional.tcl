# FUNCTIONAL ECO: the configuration port's READY flops
# The top's layout is synthesized from the RTL of commit d4249d7, with scfr_config, scfr_reset_sync and scfr_top
# read from flow/eco_base/ (Makefile, TOP_LAYOUT_RTL). The RTL since sets write_ready and read_ready only while
# the configuration reset one cfg_clk edge ahead is high (early_rst_n of u_cfg_reset_sync: test_mode ? pin :
# stage3), so that READY is 0 at every edge at which the reset clears the port. In the layout each flop's D
# becomes (test_mode | stage3) & D, one OA21 cell before it. That equals the RTL's next state, since D already
# holds the synchronized reset (test_mode ? pin : stage4): with test_mode at 1 both read the pin, and at 0 the
# new term adds stage3. The ECO applies it to a database that lacks it, between its incremental global route's
# start and end, so that the changed nets get new guides; sign-off's equiv and rtl checks compare the result
# with the RTL.
proc eco_net_is_port_buffered {net port} {
    # The net carries the port through buffers alone.
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return 1
            }
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        if {![string match BUFx* [[$inst getMaster] getName]]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 0
}

proc eco_functional_config_ready {} {
    set block [ord::get_db_block]
    if {[$block findInst eco_config_write_ready_gate] ne "NULL"} {
        puts "eco functional: the READY gates are in the database already"
        return 0
    }
    set stage3 [$block findNet u_cfg_reset_sync.stage3]
    set stage4 [$block findInst {u_cfg_reset_sync.stage4$_DFF_P_}]
    if {$stage3 eq "NULL" || $stage4 eq "NULL"} {
        error "ECO FAILED: functional ECO: u_cfg_reset_sync.stage3 or stage4 not found"
    }
    # test_mode as the synchronizer's own bypass gate reads it, beside the flops
    set test_mode "NULL"
    foreach iterm [[[$stage4 findITerm QN] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential] || ![$iterm isInputSignal]} continue
        foreach input [$inst getITerms] {
            set net [$input getNet]
            if {[$input isInputSignal] && $net ne "NULL" && [eco_net_is_port_buffered $net test_mode]} {
                set test_mode $net
                break
            }
        }
        if {$test_mode ne "NULL"} break
    }
    if {$test_mode eq "NULL"} {
        error "ECO FAILED: functional ECO: no net of port test_mode at the configuration reset synchronizer"
    }
    set master [[ord::get_db] findMaster OA21x2_ASAP7_75t_R]
    set added 0
    foreach {flop_name tag} [list {u_config.write_ready$_SDFF_PN0_} write {u_config.read_ready$_SDFF_PN0_} read] {
        set flop [$block findInst $flop_name]
        if {$flop eq "NULL"} {
            error "ECO FAILED: functional ECO: $flop_name not found"
        }
        set d_pin [$flop findITerm D]
        set d_before [$d_pin getNet]
        set gate [odb::dbInst_create $block $master eco_config_${tag}_ready_gate]
        set d_after [odb::dbNet_create $block eco_config_${tag}_ready_d]
        $d_pin disconnect
        $d_pin connect $d_after
        [$gate findITerm A1] connect $test_mode
        [$gate findITerm A2] connect $stage3
        [$gate findITerm B] connect $d_before
        [$gate findITerm Y] connect $d_after
        set location [$flop getLocation]
        $gate setLocation [lindex $location 0] [lindex $location 1]
        $gate setPlacementStatus PLACED
        puts "eco functional: $flop_name/D = ([$test_mode getName] | [$stage3 getName]) & [$d_before getName]"
        incr added
    }
    return $added
}
