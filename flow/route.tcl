source flow/settings.tcl

# DESIGN
read_views {*}$repair_corners
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
read_rc
apply_routing_layers

# PARTITION PINS
# The router sees a net that crosses the partition's edge only up to the
# abstract's pin, and the kit's deck has seen such nets break the antenna rule
# where the router's check passed. Each partition input and each gate that a
# partition output drives gets a diode beside it.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_diode]
set protected 0

proc add_diode {iterm x y} {
    global block diode_master protected
    set name "partition_diode_$protected"
    set diode [odb::dbInst_create $block $diode_master $name]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$iterm getNet]
    incr protected
}

foreach partition [$block getInsts] {
    if {![[$partition getMaster] isBlock] || [[$partition getMaster] getName] ne "trk_ant"} continue
    foreach iterm [$partition getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            add_diode $iterm [$box xMin] [$box yMin]
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {$load eq $iterm || ![$load isInputSignal] || [[$load getInst] isBlock]} continue
                lassign [[$load getInst] getLocation] x y
                add_diode $load $x $y
            }
        }
    }
}
if {$protected > 0} {
    puts "route: $protected diodes at partition pins"
    global_connect
    detailed_placement
}

# GLOBAL ROUTE
# The route stops with an error on overflow, which ends the stage here.
global_route -congestion_report_file $build_dir/congestion.rpt
estimate_parasitics -global_routing
report_corners groute

# CLOCK LEVELS
# At the top the delay chains are set again on the global routes' parasitics.
if {$level eq "trk_bank"} {
    source flow/clock_levels.tcl
    global_route -start_incremental
    level_clocks {
        detailed_placement
        global_route -end_incremental
        estimate_parasitics -global_routing
    }
    report_corners levelled
}

# REPAIR AT GLOBAL ROUTE
# The clock levels are set in the flow's own mode; the repairs time every mode.
read_modes
estimate_parasitics -global_routing
refresh_port_references
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_corners repaired

# ANTENNAS
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement -verbose
write_db $build_dir/groute.odb
write_def $build_dir/groute.def

# GATE
# Detailed routing is worth its time only near timing closure. The gate reads
# the paths between registers, which routing decides. Port paths are judged by
# the constraints' own budgets in the reports and at sign-off.
set worst [lindex [find_timing_paths -path_delay max -from [all_registers -clock_pins] \
    -to [all_registers -data_pins] -group_path_count 1 -sort_by_slack] 0]
set wns [get_property $worst slack]
puts [format "route: register paths %.3f ns, all paths %.3f ns at global route" $wns [worst_slack -max]]
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 5 -format end
if {$wns < $route_setup_gate} {
    error "route: setup slack [format %.3f $wns] ns between registers at global route, past the gate of $route_setup_gate ns"
}

# FILLERS
# Fillers go in ahead of detailed routing, so that the router sees their rails.
filler_placement $filler_cells
global_connect
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1
check_antennas

# RESULTS
# The database is written before extraction, which drops the router's patches.
write_db $build_dir/routed.odb
write_def $build_dir/routed.def
extract_spef $build_dir/routed.spef $repair_corners
report_corners routed
report_design_area
