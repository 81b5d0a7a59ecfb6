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

# REPEATERS
# At the top, the scan, reset and test nets run from the west pins along the
# corridor under the partitions to their south pins, up to 3.5 mm. Every path
# between a partition pin and a pin more than the spacing away gets repeaters
# of its own at even steps, in the corridor 6 um below the partitions.
set spacing [dict get $repeater_spacing $level]
if {$spacing > 0} {
    set micron [$block getDbUnitsPerMicron]
    proc pin_point {object} {
        set box [$object getBBox]
        list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set paths {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { set driver $bterm }
        }
        if {$driver eq "" || [string match *clk* [$net getName]]} continue
        if {[$driver getObjectType] eq "dbITerm" && [string match u_hub.* [[$driver getInst] getName]]} continue
        set driver_on_partition [expr {[$driver getObjectType] eq "dbITerm" && [[[$driver getInst] getMaster] getName] eq "trk_ant"}]
        lassign [pin_point $driver] dx dy
        foreach load $loads {
            set load_on_partition [expr {[[[$load getInst] getMaster] getName] eq "trk_ant"}]
            if {[string match -nocase *clk* [[$load getMTerm] getName]]} continue
            if {!$driver_on_partition && !$load_on_partition} continue
            lassign [pin_point $load] lx ly
            set length [expr {(abs($lx - $dx) + abs($ly - $dy)) / double($micron)}]
            if {$length <= $spacing} continue
            lappend paths [list $load [expr {int($length / $spacing)}] $dx $lx [expr {($load_on_partition ? $ly : $dy) / double($micron) - 6.0}]]
        }
    }
    set repeaters 0
    foreach path $paths {
        lassign $path load count dx lx y
        set name [[$load getInst] getName]/[[$load getMTerm] getName]
        for {set step 1} {$step <= $count} {incr step} {
            set x [expr {($dx + ($lx - $dx) * $step / ($count + 1.0)) / $micron}]
            insert_buffer -buffer_cell $repeater_cell -load_pins [get_pins $name] -location [list $x $y] \
                -buffer_name repeater -net_name repeater
            incr repeaters
        }
    }
    puts "place: $repeaters repeaters on [llength $paths] paths longer than $spacing um"
}
estimate_parasitics -placement
repair_design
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
