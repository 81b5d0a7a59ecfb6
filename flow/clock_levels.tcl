# CLOCK LEVELS
# The tree stage levels the top's tracking registers at the insertion target,
# and each partition's registers with them, on placement parasitics. Routed
# wires then add about 0.2 ns to the top's own tree and little to the
# partitions' delay chains, so the port budgets, which count from the top's
# mean arrival, moved 0.2 ns late. Once routed parasitics are known, cells
# come out of or go into the root's delay chain and each partition's chain,
# each cell's own delay counted, until every mean lies within the tolerance.

proc clock_register_mean {clock} {
    set arrivals {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        if {[string match RM_* [get_name [get_property [get_property $pin instance] liberty_cell]]]} continue
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# Instances of a delay chain, by the name stem that the tree stage gave them.
proc delay_chain {stem} {
    set block [ord::get_db_block]
    set chain {}
    foreach inst [$block getInsts] {
        if {[string match ${stem}* [$inst getName]]} { lappend chain [$inst getName] }
    }
    return [lsort -dictionary $chain]
}

proc chain_cell_delay {chain} {
    if {![llength $chain]} { error "clock levels: an empty delay chain" }
    set delays {}
    foreach name $chain {
        lappend delays [expr {[get_property [get_pins $name/X] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
    }
    expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}
}

# Takes count cells out of the chain, or puts -count cells in ahead of the
# load pins, and routes the changed nets again.
proc change_chain {stem chain count load_pins location} {
    global root_delay_cell
    set block [ord::get_db_block]
    if {$count > 0} {
        # Cells come out of the chain's middle, where each drives the next
        # over a short wire, so that each takes the delay out that the chain's
        # mean counts. The last cell drives the tree or the pin: taken out, it
        # left its load to the cell before it, and the top's registers came
        # out 0.10 ns later than counted in run r16.
        if {$count <= [llength $chain] - 3} {
            set names [lrange $chain 2 [expr {$count + 1}]]
        } else {
            set names [lrange $chain end-[expr {$count - 1}] end]
        }
        if {[llength $names] != $count} { error "clock levels: $stem has [llength $chain] cells, $count to remove" }

        # The nets on both sides of a removed cell are joined, and the joined
        # net loses its wire, so that a routed design routes it again.
        set nets {}
        foreach name $names {
            foreach iterm [[$block findInst $name] getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} { lappend nets [[$iterm getNet] getName] }
            }
        }
        remove_buffers {*}$names
        foreach net_name [lsort -unique $nets] {
            set net [$block findNet $net_name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
    } elseif {$count < 0} {
        for {set added 0} {$added < -$count} {incr added} {
            insert_buffer -buffer_cell $root_delay_cell -load_pins $load_pins -location $location \
                -buffer_name ${stem}_level -net_name ${stem}_level
        }
    }
}

# The chain's cells come in steps of about 0.14 ns, so that a tree could stay
# up to 0.07 ns off its aim (run r16 left u_ant3 0.06 ns late). The chain's
# first cell, whose input and output wires no change touches, then takes the
# size among the buffers that brings the arrival nearest the aim, each size
# timed in place on the wires of the moment. The arrival is taken where the
# level is judged (the registers' mean, or the partition's clock pin), since
# a size's output slew also changes the next cell's delay: timed at the next
# cell's input, a sg13g2_buf_1 read 0.03 ns faster than the sg13g2_buf_4.
proc trim_chain {label first measure residual} {
    global chain_trim_cells
    set inst [get_cells $first]
    set original [get_name [get_property $inst liberty_cell]]
    set base [uplevel #0 $measure]
    set best $original
    set best_error [expr {abs($residual)}]
    set best_after $residual
    foreach cell $chain_trim_cells {
        if {$cell eq $original} continue
        replace_cell $inst $cell
        set after [expr {$residual + [uplevel #0 $measure] - $base}]
        if {abs($after) < $best_error} {
            set best $cell
            set best_error [expr {abs($after)}]
            set best_after $after
        }
    }
    replace_cell $inst $best
    puts [format "clock levels: %s %.3f ns off its aim before the trim, %.3f ns after, first cell %s as %s" \
        $label $residual $best_after $first $best]
}

# Late arrivals of the top's registers and at each partition's clock pin in
# survey mode, where CLKS reaches the muxes by its own source tree. The
# constraints are read again in survey mode for the measurement and then in
# the flow's own mode.
proc survey_arrivals {partitions} {
    global level top_tracking_clock
    set ::env(SIGNOFF_MODE) func_sv
    read_sdc constraints/$level.sdc
    set arrivals [dict create $top_tracking_clock [clock_register_mean $top_tracking_clock]]
    foreach partition $partitions {
        dict set arrivals $partition [get_property [get_pins $partition/tclk] arrival_max_rise]
    }
    unset ::env(SIGNOFF_MODE)
    read_sdc constraints/$level.sdc
    return $arrivals
}

proc level_clocks {refresh} {
    global insertion_late_target partition_clock_tolerance top_tracking_clock build_root
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set file [open $build_root/trk_ant/trk_ant_slow.insertion]
    set insertion [string trim [read $file]]
    close $file
    set partitions [lmap inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "trk_ant"} continue
        $inst getName
    }]

    # Each tree is centred between its two functional modes: the high-rate
    # arrival aims at the target plus half of its lead over survey mode.
    set survey [survey_arrivals $partitions]

    # TOP REGISTERS
    set stem [string tolower $top_tracking_clock]_root_delay
    set chain [delay_chain $stem]
    set mean [clock_register_mean $top_tracking_clock]
    set aim [expr {$insertion_late_target + ($mean - [dict get $survey $top_tracking_clock]) / 2.0}]
    set cell_delay [chain_cell_delay $chain]
    set count [expr {round(($mean - $aim) / $cell_delay)}]
    if {abs($mean - $aim) <= $partition_clock_tolerance} { set count 0 }
    set count [expr {min($count, [llength $chain])}]
    puts [format "clock levels: %s registers at %.3f ns against %.3f ns, %d cells of %.3f ns out of %d at the root" \
        $top_tracking_clock $mean $aim $count $cell_delay [llength $chain]]
    set location [lmap value [[$block findInst [lindex $chain 0]] getLocation] { expr {$value / double($micron)} }]
    if {$count >= 0 && $count <= [llength $chain] - 3} {
        trim_chain $top_tracking_clock [lindex $chain 0] [list clock_register_mean $top_tracking_clock] \
            [expr {$mean - $count * $cell_delay - $aim}]
    }
    change_chain $stem $chain $count [get_pins [lindex $chain end]/A] $location

    # In shift the fabric's registers run on the same clock as the tracking
    # registers, levelled with them by the fabric's own chain in the shift
    # hold stage, so that chain loses or gains as many cells.
    set fabric_chain [delay_chain fabric_root_delay]
    if {[llength $fabric_chain]} {
        set fabric_count [expr {min($count, [llength $fabric_chain])}]
        set fabric_location [lmap value [[$block findInst [lindex $fabric_chain 0]] getLocation] { expr {$value / double($micron)} }]
        change_chain fabric_root_delay $fabric_chain $fabric_count [get_pins [lindex $fabric_chain end]/A] $fabric_location
        puts [format "clock levels: %d cells of %d taken from the fabric's chain" $fabric_count [llength $fabric_chain]]
    }

    # PARTITIONS
    foreach partition $partitions {
        set pin [get_pins $partition/tclk]
        set pstem [string map {. _} $partition]_clock_delay
        set pchain [delay_chain $pstem]
        set pin_arrival [get_property $pin arrival_max_rise]
        set arrival [expr {$pin_arrival + $insertion}]
        set target [expr {$insertion_late_target + ($pin_arrival - [dict get $survey $partition]) / 2.0}]
        set pdelay [chain_cell_delay $pchain]
        set pcount [expr {round(($arrival - $target) / $pdelay)}]
        if {abs($arrival - $target) <= $partition_clock_tolerance} { set pcount 0 }
        set pcount [expr {min($pcount, [llength $pchain])}]
        puts [format "clock levels: %s registers at %.3f ns against %.3f ns, %d cells of %.3f ns out of %d" \
            $partition $arrival $target $pcount $pdelay [llength $pchain]]
        set box [[[$block findInst $partition] findITerm tclk] getBBox]
        set location [list [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron) - 8.0}]]
        if {$pcount >= 0 && $pcount <= [llength $pchain] - 3} {
            trim_chain $partition [lindex $pchain 0] [list get_property [get_pins $partition/tclk] arrival_max_rise] \
                [expr {$arrival - $pcount * $pdelay - $target}]
        }
        change_chain $pstem $pchain $pcount $pin $location
    }

    # RESULT
    if {$refresh ne ""} {
        uplevel #0 $refresh
        puts [format "clock levels: %s registers now at %.3f ns" $top_tracking_clock [clock_register_mean $top_tracking_clock]]
        foreach partition $partitions {
            puts [format "clock levels: %s registers now at %.3f ns" $partition \
                [expr {[get_property [get_pins $partition/tclk] arrival_max_rise] + $insertion}]]
        }
    }
}

proc report_clock_levels {stage} {
    global top_tracking_clock build_root
    set block [ord::get_db_block]
    set file [open $build_root/trk_ant/trk_ant_slow.insertion]
    set insertion [string trim [read $file]]
    close $file
    puts [format "clock levels %s: %s registers at %.3f ns" $stage $top_tracking_clock [clock_register_mean $top_tracking_clock]]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "trk_ant"} continue
        puts [format "clock levels %s: %s registers at %.3f ns" $stage [$inst getName] \
            [expr {[get_property [get_pins [$inst getName]/tclk] arrival_max_rise] + $insertion}]]
    }
}
