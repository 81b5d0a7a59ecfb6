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

# CLOCK SLEW
# A leaf buffer of the tree can stand far from a lone sink: at release 2.0's
# top a sg13g2_buf_1 drove one S4 read register 186 um away, 294 ps of slew
# at the slow corner and 172 ps at the typical one, where the clock slew limit
# is 150 ps. Each clock buffer whose sinks see more than the limit at the slow
# corner takes the next larger cell.
proc repair_clock_slew {limit} {
    set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    set drivers {}
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max_rise]
        if {$slew eq "" || $slew <= $limit} continue
        set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
        if {$driver eq ""} continue
        set inst [get_property $driver instance]
        set master [get_name [get_property $inst liberty_cell]]
        set index [lsearch -exact $sizes $master]
        if {$index < 0 || $index == [llength $sizes] - 1} continue
        dict set drivers [get_full_name $inst] [lindex $sizes [expr {$index + 1}]]
        puts [format "eco: %s sees %.3f ns of clock slew, its driver %s goes from %s to %s" \
            [get_full_name $pin] $slew [get_full_name $inst] $master [lindex $sizes [expr {$index + 1}]]]
    }
    dict for {inst master} $drivers { replace_cell $inst $master }
    return [dict size $drivers]
}

# HUB CELLS
# The repairs resize cells and make room for them by moving their neighbours.
# On the top's first round of run r20 that pushed the NOR of antenna 0's clock
# mux (u_hub.u_mux_a0.u_or) 187 um from the rest of its mux, after the chains
# had been levelled, and antenna 0's registers came out 0.36 ns later than the
# other partitions'. The clock mux cells of the hub therefore keep their
# masters and places through the repairs.
proc hub_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[regexp {^u_hub\.u_mux_[a-z0-9]+\.u_(gate_h|gate_s|or|func_nor|scan_mux|cell)$} $name]} { lappend cells $inst }
    }
    return $cells
}

proc hold_hub {hold} {
    foreach inst [hub_cells] {
        $inst setDoNotTouch $hold
        $inst setPlacementStatus [expr {$hold ? "FIRM" : "PLACED"}]
    }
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
    hold_hub 1
    uplevel #0 $repairs
    detailed_placement
    hold_hub 0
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
# A round's routes can detour round congestion and lose more than its repairs
# gained (the top's third round in r18 gave a 1.15 ns slew on one multiplier
# operand, -0.21 ns after -0.03 ns). The rounds therefore stop at the first one
# that loses setup slack, and the best round's database stands.
proc eco_files {} {
    global build_dir
    return [glob -nocomplain $build_dir/eco.odb $build_dir/eco.def $build_dir/eco*.spef]
}

# USEFUL SKEW
# After the first round the repairs can leave a few registers that miss setup
# by tens of picoseconds on long logic (the S4 multiplier's low sum in r18, by
# 0.03 ns), while every path that they launch has nanoseconds to spare. A
# later round's repair_timing then gains nothing and its trial moves reroute
# about a thousand nets, which loses slack elsewhere. Such a register's clock
# is delayed instead: one buffer before its clock pin, shared by the
# registers of the same clock net, where the paths that they launch keep
# twice the delay spare at the slow corner and hold at their inputs keeps its
# margin and the delay at the fast one.
proc late_captures {} {
    global skew_buffer skew_delay hold_margin
    set captures {}
    foreach path [find_timing_paths -path_delay max -to [all_registers -data_pins] -slack_max 0 \
            -group_path_count 50 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        set cell [get_cells -of_objects $pin]
        if {[string match RM_* [get_name [get_property $cell liberty_cell]]]} { return {} }
        set missing [expr {-[get_property $path slack]}]
        if {$missing > $skew_delay / 2} { return {} }
        set launched [lindex [find_timing_paths -path_delay max -from $cell -group_path_count 1 -sort_by_slack] 0]
        if {$launched ne "" && [get_property $launched slack] < 2 * $skew_delay} { return {} }
        set held [lindex [find_timing_paths -path_delay min -to $pin -group_path_count 1 -sort_by_slack] 0]
        if {$held ne "" && [get_property $held slack] < $hold_margin + $skew_delay} { return {} }
        foreach cell_pin [get_pins -of_objects $cell] {
            if {[get_property $cell_pin is_clock]} { dict set captures [get_full_name $cell_pin] $cell_pin }
        }
    }
    return $captures
}

proc delay_late_captures {captures} {
    global skew_buffer
    set by_net {}
    dict for {name pin} $captures {
        dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
    }
    set index 0
    dict for {net pins} $by_net {
        puts "eco: clock of [llength $pins] registers on $net delayed by one $skew_buffer:\
            [join [lmap pin $pins {get_full_name $pin}] { }]"
        insert_buffer -buffer_cell $skew_buffer -load_pins $pins -buffer_name eco_skew_$index -net_name eco_skew_$index
        incr index
    }
}

set skew_buffer sg13g2_buf_1
set skew_delay 0.12
set late_captures {}
set best_setup ""
set best_round 0
for {set round 1} {$round <= $eco_rounds} {incr round} {
    if {$round > 1} { set late_captures [late_captures] }
    eco_round "round $round" {
        if {$level eq "trk_bank" && $round == 1} { level_clocks {} }
        if {$round == 1} { repair_clock_slew $clock_slew_limit }
        if {$round == 1} {
            buffer_bare_ports
            read_modes
            read_mode_spef $build_dir/routed.spef
        }
        if {[dict size $late_captures]} {
            delay_late_captures $late_captures
        } else {
            repair_design -cap_margin [dict get $eco_cap_margin $level]
            repair_timing -setup -skip_pin_swap -setup_margin $eco_setup_margin
        }
        repair_timing -hold -hold_margin $hold_margin
    }
    report_checks -path_delay max -group_path_count 3 -format end
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    if {$best_round > 0 && ($hold < 0 || $setup < $best_setup)} {
        puts "eco: round $round lost slack ([format %.3f $setup] ns against [format %.3f $best_setup] ns), round $best_round stands"
        foreach file [glob -nocomplain $build_dir/eco_best/*] {
            file copy -force $file $build_dir/[file tail $file]
        }
        break
    }
    set best_setup $setup
    set best_round $round
    file delete -force $build_dir/eco_best
    file mkdir $build_dir/eco_best
    foreach file [eco_files] { file copy -force $file $build_dir/eco_best/ }
    if {$setup >= 0 && $hold >= 0} break
}
set restored [expr {$best_round != $round && $round <= $eco_rounds}]

# AREA RECOVERY
# Where the level asks for it, cells off the critical paths are sized down in
# one more round, for the area that the tree and the repairs added. A net
# whose driver was sized down can route longer than before and break its
# capacitance limit on the new extraction, so up to two more rounds repair
# the design on it. The result is kept only if setup and hold stay met at
# both corners.
proc capacitance_violations {} {
    with_output_to_variable text { report_check_types -max_capacitance -violators }
    regexp -all {VIOLATED} $text
}
if {!$restored && [dict get $eco_recover $level] > 0 && [worst_slack -max] >= 0 && [worst_slack -min] >= 0} {
    write_db $build_dir/eco_repaired.odb
    file copy -force $build_dir/eco.def $build_dir/eco_repaired.def
    file copy -force $build_dir/eco.spef $build_dir/eco_repaired.spef
    report_design_area
    eco_round recovery {
        repair_timing -recover_power [dict get $eco_recover $level] -setup_margin $eco_setup_margin
    }
    for {set round 1} {$round <= 2 && [capacitance_violations] > 0} {incr round} {
        puts "eco: [capacitance_violations] pins over their capacitance limit after recovery"
        eco_round "electrical $round" {
            repair_design -cap_margin [dict get $eco_cap_margin $level]
        }
    }
    if {[worst_slack -max] < 0 || [worst_slack -min] < 0 || [capacitance_violations] > 0} {
        puts "eco: recovery broke timing or a capacitance limit, the repaired database stands"
        file copy -force $build_dir/eco_repaired.odb $build_dir/eco.odb
        file copy -force $build_dir/eco_repaired.def $build_dir/eco.def
        file copy -force $build_dir/eco_repaired.spef $build_dir/eco.spef
    }
}

# RESULTS
# After a restored round the session still holds the later one, so its
# figures are not printed; the final stage reports the database that stands.
if {$restored} {
    puts "eco: round $best_round's database stands, setup [format %.3f $best_setup] ns"
} else {
    if {$level eq "trk_bank"} { report_clock_levels final }
    report_corners eco
    report_design_area
}
