source flow/settings.tcl

# DESIGN
# The routed database with its extracted parasitics at both corners.
read_views {*}$repair_corners
read_db $build_dir/routed.odb
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
read_rc
apply_routing_layers
read_corner_spef $build_dir/routed.spef $repair_corners
report_corners eco_start
if {$level eq "trk_bank"} {
    source flow/clock_levels.tcl
    report_clock_levels extracted
}

# PORT BUFFERS
# Every port meets a buffer first. A repair at the tree stage can take out the
# buffer that a port's net had, as it did on rec_ready, whose pin then drove a
# gate of the packer; each such port gets a buffer of its own in round 1.
proc buffer_bare_ports {} {
    set block [ord::get_db_block]
    set added 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clkh clks sclk hclk}} continue
        set bare 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || [$master getName] eq "sg13g2_antennanp"} continue
            if {![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_dlygate* [$master getName]]} { set bare 1 }
        }
        if {!$bare} continue
        set box [$bterm getBBox]
        set micron [$block getDbUnitsPerMicron]
        insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [$net getName]] \
            -location [list [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}]] \
            -buffer_name port_buffer -net_name port_buffer
        puts "eco: [$bterm getName] had no buffer, one added beside its pin"
        incr added
    }
    return $added
}

# ROUNDS
# Each round repairs on the parasitics extracted after the one before. Every
# instance's master and place are taken before the repairs, so that the nets of
# new, resized or moved cells lose their wires and are routed again.
proc eco_round {name repairs} {
    global build_dir filler_cells platform repair_corners
    set block [ord::get_db_block]
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    remove_fillers
    global_route -start_incremental
    uplevel #0 $repairs
    detailed_placement
    set touched {}
    foreach inst [$block getInsts] {
        set inst_name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {[dict exists $before $inst_name] && [dict get $before $inst_name] eq $now} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set touched [$net getName] $net }
        }
    }
    dict for {net_name net} $touched {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "eco: $name, [dict size $touched] nets routed again"
    global_route -end_incremental

    # ROUTE
    filler_placement $filler_cells
    global_connect
    check_placement -verbose
    detailed_route -output_drc $build_dir/eco_drc.rpt -verbose 1
    check_antennas

    # PARASITICS
    # The database is written before extraction, which drops the router's
    # patches.
    write_db $build_dir/eco.odb
    write_def $build_dir/eco.def
    extract_spef $build_dir/eco.spef $repair_corners
    report_corners "eco $name"
}

# The repair rounds stop once setup and hold are met at both corners.
# At the top the first round also levels the clock chains again, on the
# extracted parasitics: the top's own tree read 0.22 ns later extracted than on
# the global routes.
for {set round 1} {$round <= $eco_rounds} {incr round} {
    eco_round "round $round" {
        if {$level eq "trk_bank" && $round == 1} { level_clocks {} }
        if {$round == 1} {
            buffer_bare_ports
            read_modes
            read_mode_spef $build_dir/routed.spef
        }
        repair_design
        repair_timing -setup -skip_pin_swap -setup_margin $eco_setup_margin
        repair_timing -hold -hold_margin $hold_margin
    }
    if {[worst_slack -max] >= 0 && [worst_slack -min] >= 0} break
}

# AREA RECOVERY
# Where the level asks for it, cells off the critical paths are sized down in
# one more round, for the area that the tree and the repairs added. The round
# is kept only if setup and hold stay met at both corners.
if {[dict get $eco_recover $level] > 0 && [worst_slack -max] >= 0 && [worst_slack -min] >= 0} {
    write_db $build_dir/eco_repaired.odb
    file copy -force $build_dir/eco.def $build_dir/eco_repaired.def
    file copy -force $build_dir/eco.spef $build_dir/eco_repaired.spef
    report_design_area
    eco_round recovery {
        repair_timing -recover_power [dict get $eco_recover $level] -setup_margin $eco_setup_margin
    }
    if {[worst_slack -max] < 0 || [worst_slack -min] < 0} {
        puts "eco: recovery broke timing, the repaired database stands"
        file copy -force $build_dir/eco_repaired.odb $build_dir/eco.odb
        file copy -force $build_dir/eco_repaired.def $build_dir/eco.def
        file copy -force $build_dir/eco_repaired.spef $build_dir/eco.spef
    }
}

# RESULTS
if {$level eq "trk_bank"} { report_clock_levels final }
report_corners eco
report_design_area
