proc setting {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}

proc fatal {text} {
    puts "FAIL $text"
    exit 1
}

proc need {args} {
    foreach file $args {
        if {![file readable $file]} { fatal "cannot read $file" }
    }
}

set out_dir [setting IR_SPLIT_OUT build/ir_split]
file mkdir $out_dir

# Every level is analyzed at the slow corner, where the requirements hold all
# their targets, so the drop is taken against 1.08 V rather than the typical
# 1.2 V, and the current comes from the slow libraries.
set corner slow
set supply 1.08
set mode func_hr                        ;# fastest tracking clock, most current

# Sources along each supply pin on the layer that carries the level's pins:
# squares as wide as the pin, end to end, written as the analysis reads them.
proc write_sources {net layer volts file} {
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set handle [open $file w]
    set count 0
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer} continue
                set x0 [expr {[$box xMin] / double($micron)}]
                set y0 [expr {[$box yMin] / double($micron)}]
                set x1 [expr {[$box xMax] / double($micron)}]
                set y1 [expr {[$box yMax] / double($micron)}]
                set size [expr {min($x1 - $x0, $y1 - $y0)}]
                set steps [expr {max(1, int(ceil(max($x1 - $x0, $y1 - $y0) / $size)))}]
                for {set step 0} {$step < $steps} {incr step} {
                    set along [expr {$steps == 1 ? 0.5 : double($step) / ($steps - 1)}]
                    set x [expr {$x1 - $x0 > $size ? $x0 + $size / 2 + $along * ($x1 - $x0 - $size) : ($x0 + $x1) / 2}]
                    set y [expr {$y1 - $y0 > $size ? $y0 + $size / 2 + $along * ($y1 - $y0 - $size) : ($y0 + $y1) / 2}]
                    puts $handle [format "%.3f,%.3f,%.3f,%.3f" $x $y $size $volts]
                    incr count
                }
            }
        }
    }
    close $handle
    if {!$count} { fatal "[$net getName] has no pin on $layer" }
}

# Worst drop of one supply net, in percent of the supply, at the instances'
# supply pins. Instances named in the list form their own group; the rest are
# the level's own cells.
proc worst_drop {name layer {group {}}} {
    global out_dir supply level
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { fatal "$level has no net $name" }
    set ground [expr {[$net getSigType] eq "GROUND"}]
    set sources $out_dir/$level.$name.sources
    set voltages $out_dir/$level.$name.voltages.csv
    file delete $voltages
    write_sources $net $layer [expr {$ground ? 0.0 : $supply}] $sources
    if {[catch {analyze_power_grid -net $name -vsrc $sources -voltage_file $voltages} message]} {
        fatal "$level $name: analyze_power_grid stopped: $message"
    }
    if {[catch {open $voltages} handle]} { fatal "$level $name: analyze_power_grid gave no result" }
    gets $handle
    set worst {}
    while {[gets $handle line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] < 6} continue
        set inst [join [lrange $fields 0 end-5] ,]
        set volts [lindex $fields end]
        set drop [expr {100.0 * ($ground ? $volts : $supply - $volts) / $supply}]
        set where [expr {$inst in $group ? "partition_pins" : "cells"}]
        if {![dict exists $worst $where] || $drop > [lindex [dict get $worst $where] 0]} {
            dict set worst $where [list $drop $inst [lindex $fields end-2] [lindex $fields end-1]]
        }
    }
    close $handle
    if {![dict size $worst]} { fatal "$level $name: analyze_power_grid gave no result" }
    dict for {where figure} $worst {
        puts "result $name $where [join $figure { }]"
    }
}

# Total power in watts from the report's last row.
proc total_power {report} {
    set handle [open $report]
    set text [read $handle]
    close $handle
    if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> watts] || ![string is double -strict $watts] || $watts <= 0} {
        fatal "no power in $report"
    }
    return $watts
}

# ACTIVITY
# Propagated activity multiplies through the adder chains of the CORDIC and
# the multipliers (54 transitions a cycle at one CORDIC register's input), so
# every net takes 0.5 transitions a cycle instead: fresh random data in every
# cycle of the epoch pass, the busiest state, without glitches. Clock nets keep
# their clocks' rates, gated or not.
set activity 0.5

if {[info exists ::env(IR_SPLIT_LEVEL)]} {
    set level $::env(IR_SPLIT_LEVEL)
    set ::env(FLOW_LEVEL) $level
    set ::env(SIGNOFF_MODE) $mode
    source flow/settings.tcl
    set pin_layer [dict get $grid $level pins]

    if {$level eq "trk_ant"} {
        # PARTITION
        # Fed at its TopMetal1 pins alone, as the top feeds it. Its Metal1 rail
        # ends at the west edge are pins too, but the top joins none of them.
        set layout [setting IR_PARTITION_DEF $build_root/trk_ant/final.def]
        set parasitics [file rootname $layout].spef
        need $layout $parasitics
        read_views $corner
        read_def $layout
        set ::clock_tree_built 1
        read_sdc constraints/$level.sdc
        read_spef $parasitics

        set_power_activity -global -activity $activity -duty 0.5
        report_power > $out_dir/$level.power.rpt
        puts "result power [total_power $out_dir/$level.power.rpt]"

        set_pdnsim_net_voltage -net VDD -voltage $supply
        worst_drop VDD $pin_layer
        worst_drop VSS $pin_layer
    } else {
        # TOP
        # Each partition is a load on its TopMetal1 pins, drawing the power of
        # its own analysis. The abstract is read with its supply pins on
        # TopMetal1 only: its Metal1 rail ends meet no wire of the top, and the
        # analysis would otherwise hang the whole load on them.
        set layout [setting IR_TOP_DEF $build_root/trk_bank/final.def]
        set abstract $build_root/trk_ant/trk_ant.lef
        set partition_lib $build_root/trk_ant/trk_ant_$corner.lib
        need $layout $abstract $partition_lib
        if {![info exists ::env(IR_PARTITION_POWER)] || ![string is double -strict $::env(IR_PARTITION_POWER)]} {
            fatal "no partition power given"
        }

        set handle [open $abstract]
        set text [read $handle]
        close $handle
        set pin ""
        set skip 0
        set kept {}
        foreach line [split $text \n] {
            set words [string trim $line]
            if {[regexp {^PIN (\S+)} $words -> name]} { set pin $name }
            if {$pin in {VDD VSS}} {
                if {[regexp {^LAYER (\S+)} $words -> layer]} { set skip [expr {$layer ne [dict get $grid trk_ant pins]}] }
                if {$skip && [regexp {^(LAYER|RECT|POLYGON|VIA) } $words]} continue
            }
            if {$words eq "END $pin"} { set pin "" }
            lappend kept $line
        }
        set supply_abstract $out_dir/trk_ant.supply.lef
        set handle [open $supply_abstract w]
        puts $handle [join $kept \n]
        close $handle

        read_lef $tech_lef
        read_lef $cell_lef
        foreach lef $macro_lefs { read_lef $lef }
        read_lef $supply_abstract
        foreach name [dict get $corner_libs $corner] {
            read_liberty $kit/[expr {[string match RM_* $name] ? "sg13g2_sram" : "sg13g2_stdcell"}]/lib/$name.lib
        }
        read_liberty $partition_lib
        read_def $layout
        set ::clock_tree_built 1
        read_sdc constraints/$level.sdc
        # The mux enables' case analysis crashes OpenROAD's activity
        # propagation, and under one global activity it changes no power.
        set enables [get_pins -quiet {u_hub.u_mux_*.u_sync_h2/Q u_hub.u_mux_*.u_sync_s2/Q}]
        if {[llength $enables]} { unset_case_analysis $enables }
        source $platform/setRC.tcl
        # A routed top brings its parasitics beside its DEF; before routing
        # they are estimated from the placement.
        set parasitics [file rootname $layout].spef
        if {[file readable $parasitics]} {
            read_spef $parasitics
        } else {
            estimate_parasitics -placement
        }

        set_power_activity -global -activity $activity -duty 0.5
        report_power > $out_dir/$level.power.rpt
        puts "result power [total_power $out_dir/$level.power.rpt]"
        set partitions {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] getName] eq "trk_ant"} { lappend partitions [$inst getName] }
        }
        if {[llength $partitions] != 4} { fatal "[llength $partitions] partitions in $layout, 4 planned" }
        foreach name $partitions {
            set_pdnsim_inst_power -inst $name -power $::env(IR_PARTITION_POWER)
        }

        set_pdnsim_net_voltage -net VDD -voltage $supply
        worst_drop VDD $pin_layer $partitions
        worst_drop VSS $pin_layer $partitions
    }
    exit 0
}

# LIMITS
# The per-level shares stand in the levels' limits files, and their sum is
# the requirements' 3% per rail.
set total_limit 3.0
foreach level {trk_ant trk_bank} variable {IR_PARTITION_LIMITS IR_TOP_LIMITS} {
    set file [setting $variable signoff/$level.limits.toml]
    if {[catch {open $file} handle]} { fatal "cannot read $file" }
    set text [read $handle]
    close $handle
    if {![regexp -line {^\s*ir_drop_pct\s*=\s*([0-9.]+)} $text -> limit]} { fatal "no ir_drop_pct in $file" }
    dict set limits $level $limit
}

# LEVELS
# Each level is analyzed in a session of its own, the partition first, since
# its power is the top's load.
set results {}
foreach level {trk_ant trk_bank} {
    set ::env(IR_SPLIT_LEVEL) $level
    set log $out_dir/$level.log
    set start [clock seconds]
    if {[catch {exec [info nameofexecutable] -threads [ord::thread_count] -no_splash -exit [info script] >& $log}]} {
        set handle [open $log]
        set lines [split [string trim [read $handle]] \n]
        close $handle
        puts [join [lrange $lines end-5 end] \n]
        fatal "$level analysis stopped, see $log"
    }
    set handle [open $log]
    foreach line [split [read $handle] \n] {
        if {[string match "result power *" $line]} {
            dict set results $level power [lindex $line 2]
        } elseif {[string match "result *" $line]} {
            dict set results $level [lindex $line 1] [lindex $line 2] [lrange $line 3 end]
        }
    }
    close $handle
    if {![dict exists $results $level power]} { fatal "$level analysis gave no power, see $log" }
    puts [format "%s analyzed in %d s, %.1f mW" $level [expr {[clock seconds] - $start}] [expr {1000 * [dict get $results $level power]}]]
    if {$level eq "trk_ant"} { set ::env(IR_PARTITION_POWER) [dict get $results trk_ant power] }
}
unset ::env(IR_SPLIT_LEVEL)

# SPLIT
set misses 0
proc judge {label figure limit} {
    global misses supply
    lassign $figure drop inst x y
    set verdict [expr {$drop <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr misses }
    puts [format "%s %-28s %5.2f %% of %.2f V, limit %.1f %%, worst at %s (%s, %s)" $verdict $label $drop $supply $limit $inst $x $y]
}
puts "static IR drop at the $corner corner, $mode, activity $activity a cycle"
foreach net {VDD VSS} {
    foreach key [list "trk_ant $net cells" "trk_bank $net partition_pins" "trk_bank $net cells"] {
        if {![dict exists $results {*}$key]} { fatal "no figure for [join $key { }]" }
    }
    set partition [dict get $results trk_ant $net cells]
    set at_pins [dict get $results trk_bank $net partition_pins]
    set own [dict get $results trk_bank $net cells]
    judge "$net partition" $partition [dict get $limits trk_ant]
    judge "$net top at partition pins" $at_pins [dict get $limits trk_bank]
    judge "$net top at own cells" $own [dict get $limits trk_bank]
    set sum [expr {[lindex $partition 0] + [lindex $at_pins 0]}]
    judge "$net partition and top" [list $sum [lindex $partition 1] [lindex $partition 2] [lindex $partition 3]] $total_limit
}

if {$misses} {
    puts "ir_split: $misses misses"
    exit 1
}
puts "ir_split: pass"
exit 0
