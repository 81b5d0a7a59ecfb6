source flow/settings.tcl

# DESIGN
read_views {*}$repair_corners
read_db $build_dir/placed.odb
read_sdc constraints/$level.sdc
read_rc
apply_routing_layers

# PORT BUFFERS
# The placer can leave a port's buffer far along the edge, in a channel between
# blocks, and its wires then run along the edge in the narrow strip outside
# the blocks. Each buffer that is the only cell on its port's net moves beside
# its pin, and the legalizer finds it the nearest free site.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} continue
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [$inst isFixed]} continue
    set box [$bterm getBBox]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {max([$core xMin], min([$core xMax] - $width, [$box xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - $height, [$box yMin]))}]
    $inst setLocation $x $y
    incr moved
}
puts "cts: $moved port buffers beside their pins"
detailed_placement

# MACRO CHANNELS
# Where the level asks for it, soft blockages cover each SRAM's pin channel but
# the strip along its pins, and the cells are placed again from where they
# stand.
set micron [$block getDbUnitsPerMicron]
if {[dict get $clear_channels $level]} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni [list $sram_2p $sram_1p]} continue
        set box [$inst getBBox]
        if {[$inst getOrient] eq "MX"} {
            set y0 [expr {[$box yMax] + int($channel_pin_strip * $micron)}]
            set y1 [expr {min([$box yMax] + int($channel_depth * $micron), [[$block getDieArea] yMax])}]
        } else {
            set y0 [expr {max([$box yMin] - int($channel_depth * $micron), 0)}]
            set y1 [expr {[$box yMin] - int($channel_pin_strip * $micron)}]
        }
        [odb::dbBlockage_create $block [$box xMin] $y0 [$box xMax] $y1] setSoft
    }
    global_placement -incremental -timing_driven -routability_driven -density [dict get $place_density $level]
    estimate_parasitics -placement
    repair_design
    detailed_placement
}

# MACRO CLOCKS
# The macros' clock pins leave the clock net while the tree is built, so that
# the tree balances the registers alone.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni [list $sram_2p $sram_1p]} continue
    foreach pin {A_CLK B_CLK} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        dict lappend macro_clocks [[$iterm getNet] getName] $iterm
        $iterm disconnect
    }
}

# CLOCK GATES
# Each clock gate of the RTL moves to the centre of the registers that it
# clocks, and the tree is built below it from there. The tree builder copies
# a gate where that pays, in a form that the equivalence check proves; copies
# of our own were left without a partner in that check.
set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
set gates_moved 0
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $gate_master} continue
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} { error "cts: [$inst getName] clocks nothing" }
    $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {int([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setPlacementStatus PLACED
    incr gates_moved
}
global_connect
detailed_placement
puts "cts: $gates_moved clock gates at the centre of their registers"

# TREE
set tree_options {}
if {[llength [dict get $clock_tree_buffers $level]]} {
    lappend tree_options -buf_list [dict get $clock_tree_buffers $level]
}
clock_tree_synthesis \
    -sink_clustering_size [dict get $clock_tree cluster_size] \
    -sink_clustering_max_diameter [dict get $clock_tree cluster_diameter] \
    -apply_ndr none -clone_clock_gates {*}$tree_options

# CLOCK HUB SOURCES
# Each mux's two gates take their source straight from the clock pin's net,
# beside which the hub stands, so that every gate sees both edges through the
# same short wire and no tree buffer ends a phase early. The tree keeps the
# synchronizers' flops, and a tree buffer left without loads is taken out.
set hub_gates 0
foreach inst [$block getInsts] {
    if {![regexp {^u_hub\.u_mux_[^.]+\.u_gate_([hs])$} [$inst getName]  -> side]} continue
    set port_net [[$block findBTerm [expr {$side eq "h" ? "clkh" : "clks"}]] getNet]
    set iterm [$inst findITerm CLK]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $port_net
    $inst setDoNotTouch 1
    incr hub_gates
}

# SCAN CLOCK SOURCES
# SCLK has only the five scan muxes and the fabric's test mux as sinks, and
# the tree builder strung them on a cascade of buffers, so that in shift the
# muxes took SCLK from 0.23 to 2.52 ns after the pin and the block's registers
# spread over 1.3 ns. Each mux's SCLK input takes the pin's net itself, as the
# gates do with CLKH and CLKS, and every mux sees the same short wire.
set scan_inputs 0
foreach inst [$block getInsts] {
    if {![regexp {^u_hub\.u_mux_[^.]+\.(u_scan_mux|u_cell)$} [$inst getName]]} continue
    set iterm [$inst findITerm A1]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set port_net [[$block findBTerm sclk] getNet]
    if {[[$iterm getNet] getName] eq [$port_net getName]} continue
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $port_net
    $inst setDoNotTouch $kept
    incr scan_inputs
}

# One buffer beside the pin drives them, so that the pin meets no logic
# directly.
if {$scan_inputs} {
    set sclk_bterm [$block findBTerm sclk]
    set box [$sclk_bterm getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - 4000, [$box xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - 4000, [$box yMin]))}]
    insert_buffer -buffer_cell $scan_clock_buffer -net [get_nets [[$sclk_bterm getNet] getName]] \
        -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
        -buffer_name sclk_port_buffer -net_name sclk_port
}

# Tree buffers left without loads go, until none is left, since taking out a
# leaf can leave the buffer ahead of it idle.
set idle_count 0
while 1 {
    set idle {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf* [$inst getName]]} continue
        set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
        if {$output eq "" || [$output getNet] eq "NULL"} continue
        if {[llength [[$output getNet] getITerms]] == 1 && [llength [[$output getNet] getBTerms]] == 0} { lappend idle $inst }
    }
    if {![llength $idle]} break
    foreach inst $idle {
        set net [[lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
    incr idle_count [llength $idle]
}
puts "cts: $hub_gates hub gates on the clock pins' nets, $scan_inputs scan mux inputs on SCLK's, $idle_count idle tree buffers taken out"

# Each macro goes back on its old net behind a buffer of its own beside its
# clock pins. The SRAMs' read data then leaves early enough for the registers
# in the pin channel, at the cost of the write side's ample margin.
dict for {net_name iterms} $macro_clocks {
    set net [$block findNet $net_name]
    set by_macro {}
    foreach iterm $iterms {
        $iterm connect $net
        dict lappend by_macro [[$iterm getInst] getName] $iterm
    }
    dict for {macro pins} $by_macro {
        set box [[lindex $pins 0] getBBox]
        set outward [expr {[[$block findInst $macro] getOrient] eq "MX" ? 6.0 : -6.0}]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron + $outward}]
        set names [lmap iterm $pins { string cat $macro / [[$iterm getMTerm] getName] }]
        set stem [string map {. _} $macro]_clock
        insert_buffer -buffer_cell $macro_clock_buffer -load_pins [get_pins $names] \
            -location [list $x $y] -buffer_name $stem -net_name $stem
    }

    # The kit's fanout limit of 8 holds on the clock too. Where the tree's root
    # and the macros' buffers would load one net with more, the buffers go
    # behind one more buffer for each group of six, west to east.
    set buffers [lmap iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![regexp {_clock\d*$} [$inst getName]] || [$iterm isOutputSignal]} continue
        list [lindex [$inst getLocation] 0] [$inst getName]
    }]
    if {[llength $buffers] + 1 > 8} {
        set buffers [lsort -integer -index 0 $buffers]
        for {set first 0} {$first < [llength $buffers]} {incr first 6} {
            set group [lrange $buffers $first [expr {$first + 5}]]
            set xs [lmap entry $group { lindex $entry 0 }]
            set ys [lmap entry $group { lindex [[$block findInst [lindex $entry 1]] getLocation] 1 }]
            set location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / double($micron)}] \
                [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / double($micron)}]]
            set stem [string map {. _} $net_name]_macros_[expr {$first / 6}]
            insert_buffer -buffer_cell $macro_group_buffer -location $location \
                -load_pins [get_pins [lmap entry $group { string cat [lindex $entry 1] /A }]] \
                -buffer_name $stem -net_name $stem

            # A group far from the root is reached through repeaters at the
            # level's repeater spacing. Without them the eastern group's
            # buffer, 3.2 mm from the hub, took the clock 0.69 ns after the
            # western one, and the macros' read paths there kept 17 ps of
            # setup slack in sign-off.
            set load [get_name [get_property [get_pins -of_objects [get_nets -of_objects [get_pins [lindex $group 0 1]/A]] -filter "direction == output"] instance]]
            set root_driver [get_pins -of_objects [get_nets $net_name] -filter "direction == output"]
            set spacing [dict get $repeater_spacing $level]
            if {[llength $root_driver] == 1 && $spacing > 0} {
                lassign [[$block findInst $load] getLocation] gx gy
                lassign [[$block findInst [get_name [get_property $root_driver instance]]] getLocation] rx ry
                set distance [expr {(abs($gx - $rx) + abs($gy - $ry)) / double($micron)}]
                set count [expr {int($distance / $spacing)}]
                for {set step $count} {$step >= 1} {incr step -1} {
                    set share [expr {double($step) / ($count + 1)}]
                    insert_buffer -buffer_cell $macro_group_buffer -load_pins [get_pins $load/A] \
                        -location [list [expr {($rx + ($gx - $rx) * $share) / double($micron)}] [expr {($ry + ($gy - $ry) * $share) / double($micron)}]] \
                        -buffer_name ${stem}_repeater -net_name ${stem}_repeater
                    set load [get_name [get_property [get_pins -of_objects [get_nets -of_objects [get_pins $load/A]] -filter "direction == output"] instance]]
                }
                puts [format "cts: %s %.0f um from the root, %d repeaters" $stem $distance $count]
            }
        }
        puts "cts: [llength $buffers] macro clock buffers on $net_name behind [expr {([llength $buffers] + 5) / 6}] more"
    }
}
detailed_placement

# PARTITION CLOCKS
# The tree sees a partition's clock pin through its model, whose insertion
# table does not hold the partition's registers level with the top's. Each
# partition's clock pin gets buffers ahead of it until the partition's
# registers, at the pin's arrival plus their own mean insertion, meet the mean
# arrival of the top's registers on the same source. Late arrivals are
# compared, because with the muxes free every clock reaches the registers and
# the early ones come from other sources.
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
estimate_parasitics -placement
set partitions [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "trk_ant"} continue
    $inst getName
}]
if {[llength $partitions]} {
    set file [open $build_root/trk_ant/trk_ant_slow.insertion]
    set insertion [string trim [read $file]]
    close $file

    # INSERTION
    # The correlator's port registers see 5.1 ns, so the top's tracking
    # registers are brought to it by cells at the root, right after the mux,
    # where both functional modes share them.
    proc mean_register_arrival {clock} {
        set arrivals {}
        foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
            if {[string match RM_* [get_name [get_property [get_property $pin instance] liberty_cell]]]} continue
            lappend arrivals [get_property $pin arrival_max_rise]
        }
        expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
    }
    proc delay_root {clock pin_name target} {
        global block micron root_delay_cell root_delay_cells partition_clock_tolerance
        set root_pin [get_pins $pin_name]
        set root_net [get_nets -of_objects $root_pin]
        set location [lmap value [[$block findInst [get_name [get_property $root_pin instance]]] getLocation] { expr {$value / double($micron)} }]
        set stem [string tolower $clock]_root_delay
        for {set count 0} {$count <= $root_delay_cells} {incr count} {
            set arrival [mean_register_arrival $clock]
            if {$arrival >= $target - $partition_clock_tolerance || $count == $root_delay_cells} break
            # The hub's scan mux is kept as written, which would also refuse a
            # cell on its output net, so it is freed for the insertion alone.
            set driver [$block findInst [get_name [get_property $root_pin instance]]]
            $driver setDoNotTouch 0
            insert_buffer -buffer_cell $root_delay_cell -net $root_net -location $location \
                -buffer_name $stem -net_name $stem
            $driver setDoNotTouch 1
            estimate_parasitics -placement
        }
        puts [format "cts: %s registers at %.3f ns, %d cells at the root" $clock $arrival $count]
        return $arrival
    }
    set target [delay_root $top_tracking_clock $top_root_pin $insertion_late_target]

    foreach partition $partitions {
        set pin [get_pins $partition/tclk]
        set box [[[$block findInst $partition] findITerm tclk] getBBox]
        set location [list [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron) - 8.0}]]
        for {set count 0} {$count < $partition_clock_delay_cells} {incr count} {
            set arrival [expr {[get_property $pin arrival_max_rise] + $insertion}]
            if {$arrival >= $target - $partition_clock_tolerance} break
            set stem [string map {. _} $partition]_clock_delay
            insert_buffer -buffer_cell $partition_clock_delay_cell -load_pins $pin -location $location \
                -buffer_name $stem -net_name $stem
            estimate_parasitics -placement
        }
        set arrival [expr {[get_property $pin arrival_max_rise] + $insertion}]
        puts [format "cts: %s registers at %.3f ns against %.3f ns, %d cells ahead of the pin" $partition $arrival $target $count]
    }
    detailed_placement
}

# MACRO CLOCK LEAD
# The macros' buffers tap the clock at the root, ahead of the tree. At the top
# the tree is deep, and they led the registers by 2.5 ns, which the read path
# does not need and the macros' enables and data then missed. Cells go ahead
# of each macro buffer until it leads the mean register arrival of its clock
# by the level's lead at most.
set lead [dict get $macro_clock_lead $level]
if {$lead ne ""} {
    estimate_parasitics -placement
    dict for {net_name iterms} $macro_clocks {
        foreach iterm $iterms {
            set macro [[$iterm getInst] getName]
            set macro_pin [get_pins $macro/[[$iterm getMTerm] getName]]
            set clock [lindex [get_property $macro_pin clocks] 0]
            set arrivals {}
            foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
                set cell [get_name [get_property [get_property $pin instance] liberty_cell]]
                if {[string match RM_* $cell] || $cell eq "trk_ant"} continue
                lappend arrivals [get_property $pin arrival_max_rise]
            }
            set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $lead}]
            set driver [get_pins -of_objects [get_nets -of_objects $macro_pin] -filter "direction == output"]
            set buffer [get_name [get_property $driver instance]]
            lassign [[$block findInst $buffer] getLocation] x y
            set stem [string map {. _} $macro]_clock_delay
            for {set count 0} {$count < $macro_clock_delay_cells} {incr count} {
                if {[get_property $macro_pin arrival_max_rise] >= $target} break
                insert_buffer -buffer_cell $root_delay_cell -load_pins [get_pins $buffer/A] \
                    -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
                    -buffer_name $stem -net_name $stem
                estimate_parasitics -placement
            }
            puts [format "cts: %s at %.3f ns, %.3f ns ahead of its registers, %d cells" [get_full_name $macro_pin] \
                [get_property $macro_pin arrival_max_rise] [expr {$target + $lead - [get_property $macro_pin arrival_max_rise]}] $count]
        }
    }
    detailed_placement
}

# CLOCK PORT
# In the partition the tree's root and the macros' buffers hang on the clock
# port's net, whose 0.39 pF of wire the timing model lumps at the pin, so that
# the top read the last cell ahead of the pin 66 ps slower than flat timing
# did. One buffer beside the pin drives them, and the pin sees only its input.
set port_buffer [dict get $clock_port_buffer $level]
if {$port_buffer ne ""} {
    foreach bterm [$block getBTerms] {
        if {[$bterm getName] ne [dict get $clock_port_name $level]} continue
        set box [$bterm getBBox]
        set x [expr {max([$core xMin], min([$core xMax] - 4000, [$box xMin]))}]
        set y [expr {max([$core yMin], [$box yMin])}]
        insert_buffer -buffer_cell $port_buffer -net [get_nets [[$bterm getNet] getName]] \
            -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
            -buffer_name clock_port_buffer -net_name clock_port
        puts "cts: [$bterm getName] drives one $port_buffer beside its pin"
    }
    detailed_placement
}

# REPAIR
# Port budgets count from the mean clock arrival once the tree exists, so the
# constraints are read again, now in every mode.
read_modes
estimate_parasitics -placement
refresh_port_references
report_corners tree
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# RESULTS
estimate_parasitics -placement
report_corners cts
report_clock_skew
report_design_area
write_db $build_dir/cts.odb
write_def $build_dir/cts.def
