source flow/settings.tcl

# ECO FOLDERS
# The start is the top's 1.0 final database. The build folder is the ECO's, so
# the partition's LEF and Liberty are the ECO partition's.
set start_db $::env(ECO_START)
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir

# DESIGN
read_views {*}$repair_corners
read_db $start_db
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
read_rc
apply_routing_layers
set db [ord::get_db]
set block [ord::get_db_block]

# HUB SIZES
# Each output edge passes one slow NOR rise, that of u_or on a falling edge
# and that of u_func_nor on a rising one. In these three muxes the wire from
# u_func_nor to u_scan_mux is long against the one from u_or to u_func_nor,
# and the rise delay to the output exceeded the fall delay by 29 to 47 ps at
# the slow corner, against 11 to 13 ps in u_mux_a1 and u_mux_a2. A
# sg13g2_nor2_1 as u_or slows the falling edge to match and leaves the rising
# edge, which the registers take, where it was. A sg13g2_nor2_2 as u_func_nor
# would need two more sites, and the hub has none free within 24 um.
set hub_sizes {
    u_mux_a0 {u_or sg13g2_nor2_1}
    u_mux_a3 {u_or sg13g2_nor2_1}
    u_mux_t  {u_or sg13g2_nor2_1}
}
set hub_muxes [lsort [lmap inst [$block getInsts] {
    if {![regexp {^u_hub\.(u_mux_[^.]+)\.u_scan_mux$} [$inst getName] -> mux]} continue
    set mux
}]]
puts "hub: muxes [join $hub_muxes {, }]"

set changes {}
dict for {mux cells} $hub_sizes {
    if {$mux ni $hub_muxes} { error "hub: no mux $mux in the top" }
    dict for {cell master_name} $cells {
        set name u_hub.$mux.$cell
        set inst [$block findInst $name]
        set master [$db findMaster $master_name]
        if {$inst eq "NULL"} { error "hub: no instance $name" }
        if {$master eq "NULL"} { error "hub: no master $master_name" }
        dict set changes $name [list $inst $master]
    }
}

# FILLERS
# Every filler is noted before all are taken out for the legalizer, and each
# one that the resized cells leave room for goes back under its own name.
set fillers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus] [$inst getSourceType]]
}
remove_fillers
global_route -start_incremental

# RESIZE
set before {}
dict for {name change} $changes {
    lassign $change inst master
    dict set before $name [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {![$inst swapMaster $master]} { error "hub: $name does not take [$master getName]" }
    $inst setDoNotTouch $kept
}

# LEGALIZE
# Every other instance is locked, so that only the resized cells move.
set statuses {}
foreach inst [$block getInsts] {
    if {[dict exists $changes [$inst getName]]} continue
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
}

# NETS
set rerouted {}
dict for {name change} $changes {
    set inst [lindex $change 0]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        dict lappend rerouted $name [$net getName]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
}
global_route -end_incremental

# REFILL
# A filler goes back unless a resized cell now covers part of it. The gaps
# that the hub's cells leave get new fillers named in the hub.
set covered {}
dict for {name change} $changes {
    set box [[lindex $change 0] getBBox]
    lappend covered [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set dropped {}
foreach filler $fillers {
    lassign $filler name master_name x y orient status source
    set master [$db findMaster $master_name]
    set x1 [expr {$x + [$master getWidth]}]
    set y1 [expr {$y + [$master getHeight]}]
    set overlap 0
    foreach box $covered {
        lassign $box bx0 by0 bx1 by1
        if {$x < $bx1 && $x1 > $bx0 && $y < $by1 && $y1 > $by0} { set overlap 1 }
    }
    if {$overlap} {
        lappend dropped $name
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    $inst setSourceType $source
}
filler_placement -prefix u_hub.eco_filler_ $filler_cells
global_connect
check_placement -verbose
puts "hub: [expr {[llength $fillers] - [llength $dropped]}] of [llength $fillers] fillers back in place, [llength $dropped] under the resized cells: [join $dropped {, }]"

# ROUTE
detailed_route -output_drc $eco_dir/eco_drc.rpt -verbose 1
check_antennas

# CHANGES MADE
puts [format "%-28s %-15s %-15s %-17s %s" cell "old master" "new master" "shift (um)" "nets rerouted"]
set micron [$block getDbUnitsPerMicron]
dict for {name change} $changes {
    set inst [lindex $change 0]
    lassign [dict get $before $name] old_master x y
    lassign [$inst getLocation] new_x new_y
    puts [format "%-28s %-15s %-15s %-17s %s" $name $old_master [[$inst getMaster] getName] \
        [format "%+.2f %+.2f" [expr {($new_x - $x) / double($micron)}] [expr {($new_y - $y) / double($micron)}]] \
        [join [dict get $rerouted $name] " "]]
}
puts "hub: [llength [lsort -unique [concat {*}[dict values $rerouted]]]] nets rerouted"

# RESULTS
# The database is written before extraction, which drops the router's
# patches.
write_db $eco_dir/eco.odb
write_def $eco_dir/eco.def
write_verilog $eco_dir/eco.v
extract_spef $eco_dir/eco.spef $repair_corners
report_corners hub_eco
report_worst_slack -max
report_worst_slack -min
report_design_area
