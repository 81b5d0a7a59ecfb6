source flow/settings.tcl

# ECO FOLDERS
# One mode a session, func_hr first: it measures the functional insertion
# that the shift session times against. Each later session starts from the
# database that the one before it wrote.
set mode $::env(SIGNOFF_MODE)
set start_db $::env(ECO_START)
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir
if {$mode ni {func_hr func_sv shift}} { error "port_hold: SIGNOFF_MODE must be func_hr, func_sv or shift, not '$mode'" }

# DESIGN
# The start's parasitics are copied first, because the scaled corner copies
# are written beside the file that is read.
read_views {*}$repair_corners
read_db $start_db
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
read_rc
apply_routing_layers
file copy -force [file rootname $start_db].spef $eco_dir/port_hold_start.spef
read_corner_spef $eco_dir/port_hold_start.spef $repair_corners
set db [ord::get_db]
set block [ord::get_db_block]

# CHIP'S CORRELATOR CLOCK
# The chip keeps one tree for the correlator's and the formatter's port
# registers in every mode, so in shift they see the insertion of the
# functional modes: 5.1 ns at the slow corner and the bank's own functional
# arrival at the fast one. The bank's own shift arrival is about 0.36 ns
# earlier at the slow corner, because SCLK skips the CLKH pin's path to the
# muxes.
set latency_file $eco_dir/port_hold_latency.txt
if {$mode eq "shift"} {
    if {![file isfile $latency_file]} { error "port_hold: no $latency_file; run func_hr first" }
    set input [open $latency_file]
    set chip_latency [string trim [read $input]]
    close $input
} else {
    set chip_latency {}
    foreach corner $repair_corners {
        dict set chip_latency $corner [format %.4f [mean_clock_arrival $top_tracking_clock $corner]]
    }
    dict set chip_latency slow $insertion_target
    if {$mode eq "func_hr"} {
        set output [open $latency_file w]
        puts $output $chip_latency
        close $output
    }
}
puts "port_hold: $mode CORRELATOR latency $chip_latency"

# The virtual clock carries the mode's tracking period, the hold
# uncertainty and the 5% derates of the bank's own trees. Its latency is set
# for one corner at a time, because a latency holds for every corner of the
# session.
set tracking_period [get_property [lindex [get_clocks $top_tracking_clock] 0] period]
create_clock -name CORRELATOR -period $tracking_period
set_clock_uncertainty -hold 0.05 [get_clocks CORRELATOR]
set correlator_outputs [get_ports {a*_dump_ready a*_nco_* rec_valid rec_last rec_data* rate_req rate_sel}]
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18} {
    lappend correlator_outputs [get_ports "scan_out\[$bit\]"]
}
set_output_delay -min 0.0 -clock CORRELATOR -add_delay $correlator_outputs

proc use_corner {corner} {
    global chip_latency
    set latency [dict get $chip_latency $corner]
    set_clock_latency -source -early [expr {0.95 * $latency}] [get_clocks CORRELATOR]
    set_clock_latency -source -late [expr {1.05 * $latency}] [get_clocks CORRELATOR]
}

proc chip_hold {port corner} {
    set worst INF
    foreach path [find_timing_paths -to $port -path_delay min -corner $corner -group_path_count 4] {
        if {[get_name [get_property $path endpoint_clock]] ne "CORRELATOR"} continue
        set slack [get_property $path slack]
        if {$worst eq "INF" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Worst hold of the correlator outputs against the chip's clock, and the
# session's worst slack with that clock included, per corner.
proc report_port_hold {stage} {
    global level mode repair_corners correlator_outputs
    foreach corner $repair_corners {
        use_corner $corner
        set worst INF
        set worst_port -
        foreach port $correlator_outputs {
            set slack [chip_hold $port $corner]
            if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} {
                set worst $slack
                set worst_port [get_full_name $port]
            }
        }
        puts [format "port_hold: %s %s %s %s: setup wns %.3f, hold wns %.3f, ports against CORRELATOR hold %.3f at %s" \
            $level $stage $mode $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner] $worst $worst_port]
    }
}
report_port_hold before

# PORTS SHORT OF HOLD
# A port is repaired when it misses hold against the chip's clock at either
# corner, and the repair takes it to the margin at both.
set port_hold_margin 0.05
set short {}
foreach corner $repair_corners {
    use_corner $corner
    foreach port $correlator_outputs {
        if {$port ni $short && [chip_hold $port $corner] < 0} { lappend short $port }
    }
}
puts "port_hold: $mode, [llength $short] ports miss hold against CORRELATOR: [join [lmap port $short { get_full_name $port }] {, }]"

# DELAY CELLS
# Each cell goes between the port and the cell that drives it, and takes
# over the port's own net. The driver's output gets a net named after the
# cell, since a netlist cannot give a cell and a net one name.
# A cell is made larger until the port holds at both corners, and a second
# one follows when the largest is not enough. The estimate leaves out the
# new wires, and the west edge has no free site within about 50 um of the
# port drivers, so a port reads more hold after routing than here.
set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set delay_cells_per_port 3
set micron [$block getDbUnitsPerMicron]

proc port_driver {port} {
    set net [[ord::get_db_block] findNet [get_name [get_nets -of_objects $port]]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "port_hold: no driver on [get_full_name $port]"
}

proc port_slack {port} {
    global repair_corners
    set worst INF
    foreach corner $repair_corners {
        use_corner $corner
        set slack [chip_hold $port $corner]
        if {$worst eq "INF" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

if {[llength $short]} {
    set fillers {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
        lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus] [$inst getSourceType]]
    }
    remove_fillers
    global_route -start_incremental
}

set changes {}
foreach port $short {
    set port_name [get_full_name $port]
    set stem [string map {[ _ ] {}} $port_name]
    for {set count 1} {$count <= $delay_cells_per_port} {incr count} {
        set output [port_driver $port]
        set port_net [$output getNet]
        set name port_hold_${stem}_$count
        set inst [odb::dbInst_create $block [$db findMaster [lindex $delay_cells 0]] $name]
        set net [odb::dbNet_create $block ${name}_input]
        $net setSigType SIGNAL
        set driver [$output getInst]
        set kept [$driver isDoNotTouch]
        $driver setDoNotTouch 0
        $output disconnect
        $output connect $net
        $driver setDoNotTouch $kept
        [$inst findITerm A] connect $net
        [$inst findITerm X] connect $port_net
        $inst setLocation {*}[$driver getLocation]
        $inst setPlacementStatus PLACED
        foreach master_name $delay_cells {
            if {![$inst swapMaster [$db findMaster $master_name]]} { error "port_hold: $name does not take $master_name" }
            if {[port_slack $port] >= $port_hold_margin} break
        }
        $inst setDoNotTouch 1
        dict lappend changes $port_name $name
        if {[port_slack $port] >= $port_hold_margin} break
    }
    puts [format "port_hold: %s takes %s, estimated hold %.3f ns" $port_name \
        [join [lmap name [dict get $changes $port_name] { [[$block findInst $name] getMaster] getName }] " + "] [port_slack $port]]
}

# LEGALIZE
# Every other instance is locked, so that only the delay cells move into
# free sites beside the port buffers.
if {[dict size $changes]} {
    set added [concat {*}[dict values $changes]]
    set statuses {}
    foreach inst [$block getInsts] {
        if {[$inst getName] in $added} continue
        dict set statuses [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    dict for {name status} $statuses {
        [$block findInst $name] setPlacementStatus $status
    }

    # NETS
    set rerouted {}
    foreach name $added {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            if {[$net getName] in $rerouted} continue
            lappend rerouted [$net getName]
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
    }
    global_route -end_incremental

    # REFILL
    set covered {}
    foreach name $added {
        set box [[$block findInst $name] getBBox]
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
    filler_placement -prefix port_hold_filler_ $filler_cells
    global_connect
    check_placement -verbose
    puts "port_hold: [expr {[llength $fillers] - [llength $dropped]}] of [llength $fillers] fillers back in place, [llength $dropped] under the delay cells"

    # ROUTE
    detailed_route -output_drc $eco_dir/port_hold_${mode}_drc.rpt -verbose 1
    check_antennas
}

# CHANGES MADE
set changes_file [open $eco_dir/port_hold_$mode.txt w]
puts $changes_file "$mode: delay cells added, none removed or resized"
puts $changes_file [format "%-14s %-28s %-22s %-18s %s" port cell master "place (um)" "nets routed again"]
dict for {port_name names} $changes {
    foreach name $names {
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        set nets [lmap iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            $net getName
        }]
        set line [format "%-14s %-28s %-22s %-18s %s" $port_name $name [[$inst getMaster] getName] \
            [format "%.2f %.2f" [expr {$x / double($micron)}] [expr {$y / double($micron)}]] [join $nets " "]]
        puts $changes_file $line
        puts "port_hold: $line"
    }
}
if {![dict size $changes]} { puts $changes_file "none" }

# RESULTS
# The database is written before extraction, which drops the router's
# patches. The slack after is read on the new extraction.
write_db $eco_dir/eco.odb
write_def $eco_dir/eco.def
write_verilog $eco_dir/eco.v
extract_spef $eco_dir/eco.spef $repair_corners
report_port_hold after
foreach port $short {
    set slack [port_slack $port]
    puts [format "port_hold: %s %s hold %.3f ns against CORRELATOR after routing" $mode [get_full_name $port] $slack]
    puts $changes_file [format "%s hold %.3f ns against CORRELATOR after routing" [get_full_name $port] $slack]
    if {$slack < 0} { error "port_hold: [get_full_name $port] still misses hold after routing" }
}
close $changes_file

# The nets of every delay cell, for the repairs per mode that follow
# (flow/eco/mode_repair.tcl).
set eco_nets {}
foreach inst [$block getInsts] {
    if {![string match port_hold_* [$inst getName]] || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set eco_nets [$net getName] 1 }
    }
}
set nets_file [open $eco_dir/eco_nets.txt w]
foreach net_name [lsort [dict keys $eco_nets]] { puts $nets_file $net_name }
close $nets_file
report_design_area
