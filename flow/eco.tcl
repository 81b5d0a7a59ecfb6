source flow/settings.tcl

# DESIGN
# The routed database with its extracted parasitics at both corners.
read_views {*}$repair_corners
read_db $build_dir/routed.odb
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
source $platform/setRC.tcl
apply_routing_layers
read_corner_spef $build_dir/routed.spef $repair_corners
report_corners eco_start

# ROUNDS
# Each round repairs setup and hold on the parasitics extracted after the one
# before. Every instance's master and place are taken before the repairs, so
# that the nets of new, resized or moved cells lose their wires and are routed
# again. The rounds stop once setup and hold are met at both corners.
set block [ord::get_db_block]
for {set round 1} {$round <= $eco_rounds} {incr round} {
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    remove_fillers
    global_route -start_incremental
    repair_design
    repair_timing -setup -skip_pin_swap -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set touched [$net getName] $net }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "eco: round $round, [dict size $touched] nets routed again"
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
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build_dir/eco.spef
    read_corner_spef $build_dir/eco.spef $repair_corners
    report_corners "eco round $round"
    if {[worst_slack -max] >= 0 && [worst_slack -min] >= 0} break
}

# RESULTS
report_corners eco
report_design_area
