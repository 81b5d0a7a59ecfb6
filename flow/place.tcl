source flow/settings.tcl

# DESIGN
read_views slow
read_db $build_dir/floorplan.odb
read_sdc constraints/$level.sdc
read_rc

# CLOCK HUB
# The muxes' gates, NOR pair and scan mux are sized for rise and fall balance,
# so repair and the tree builder leave the cells and the nets between them as
# they are.
set block [ord::get_db_block]
set hub_cells 0
foreach inst [$block getInsts] {
    if {![regexp {^u_hub\.u_mux_[^.]+\.(u_gate_h|u_gate_s|u_or|u_func_nor|u_scan_mux)$} [$inst getName]]} continue
    $inst setDoNotTouch 1
    incr hub_cells
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        set inside 1
        foreach load [$net getITerms] {
            if {![regexp {^u_hub\.u_mux_} [[$load getInst] getName]]} { set inside 0 }
        }
        if {$inside} { $net setDoNotTouch 1 }
    }
}
puts "place: $hub_cells clock hub cells kept as written"

# ROUTING LAYERS
# The placer reads the routing adjustments too, so they are set before it.
apply_routing_layers

# FIRST PLACEMENT AND SCAN CHAINS
# The target density never falls below the cells' share of the free rows, with
# room for repair, or the placer refuses to start.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} { set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}] }
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box getDX] * double([$box getDY])}]
}
set density [expr {max([dict get $place_density $level], $cell_area / $row_area + 0.08)}]
puts "place: cells fill [format %.1f [expr {100 * $cell_area / $row_area}]]% of the rows, target density [format %.2f $density]"
global_placement -density $density -skip_io
source flow/scan.tcl
scan_stitch [dict get $scan_chains $level] [dict get $scan_first_port $level]

# TIMING-DRIVEN PLACEMENT
global_placement -density $density -timing_driven -routability_driven
buffer_ports
estimate_parasitics -placement
repair_design -max_wire_length [dict get $repeater_spacing $level]
detailed_placement
repair_timing -setup -skip_pin_swap
detailed_placement
improve_placement
check_placement -verbose

# SUPPLIES
# Every supply shape must reach the grid in one piece, or the stage stops here.
check_power_grid -net VDD
check_power_grid -net VSS

# RESULTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
write_db $build_dir/placed.odb
write_def $build_dir/placed.def
