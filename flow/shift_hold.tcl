source flow/settings.tcl

# DESIGN
# Shift mode alone. The functional modes leave the crossings between the
# tracking and fabric registers without a hold check, and in shift both run
# on SCLK, so their hold is set right here, in a session of its own.
read_views {*}$repair_corners
read_db $build_dir/cts.odb
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) shift
read_sdc constraints/$level.sdc
read_rc
apply_routing_layers
estimate_parasitics -placement
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# FABRIC CLOCK
# At the top, cells after the HCLK mux bring the AHB slave's registers level
# with the tracking registers in shift. The fabric's tree is much smaller, so
# without them it reached its registers about 2.3 ns ahead, and every
# crossing needed that much delay in its data path.
proc mean_arrival {pins} {
    set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}
if {$level eq "trk_bank"} {
    set fabric {}
    set tracking {}
    set fabric_root [get_pins $fabric_root_pin]
    set fabric_sinks [get_fanout -from $fabric_root -flat -endpoints_only]
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set cell [get_name [get_property [get_property $pin instance] liberty_cell]]
        if {[string match RM_* $cell] || $cell eq "trk_ant" || [string match u_hub.* [get_full_name $pin]]} continue
        if {$pin in $fabric_sinks} { lappend fabric $pin } else { lappend tracking $pin }
    }
    set target [mean_arrival $tracking]
    set root_net [get_nets -of_objects $fabric_root]
    set location [lmap value [[$block findInst [get_name [get_property $fabric_root instance]]] getLocation] { expr {$value / double($micron)} }]
    for {set count 0} {$count <= $root_delay_cells} {incr count} {
        set arrival [mean_arrival $fabric]
        if {$arrival >= $target - $partition_clock_tolerance || $count == $root_delay_cells} break
        insert_buffer -buffer_cell $root_delay_cell -net $root_net -location $location \
            -buffer_name fabric_root_delay -net_name fabric_root_delay
        estimate_parasitics -placement
    }
    puts [format "shift: %d fabric registers at %.3f ns against %.3f ns, %d cells at the root" \
        [llength $fabric] $arrival $target $count]
    detailed_placement
}

# REPAIR
# The new cells are kept from later repairs, which read the functional modes,
# where these paths have no hold check.
report_corners shift_tree
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
set kept 0
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} { $inst setDoNotTouch 1; incr kept }
}
puts "shift: $kept hold cells kept from later repairs"

# RESULTS
estimate_parasitics -placement
report_corners shift
write_db $build_dir/cts.odb
write_def $build_dir/cts.def
