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

# Drop of one supply net, in percent of the supply, at the instances' supply
# pins: the worst and the next four. Instances named in the list form their
# own group; the rest are the level's own cells. Fill, decap and antenna cells
# draw nothing and are left out.
proc worst_drop {name layer {group {}}} {
    global out_dir supply level stem
    set passive {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] in {CORE_SPACER CORE_ANTENNACELL}} { dict set passive [$inst getName] 1 }
    }
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { fatal "$level has no net $name" }
    set ground [expr {[$net getSigType] eq "GROUND"}]
    set sources $out_dir/$stem.$name.sources
    set voltages $out_dir/$stem.$name.voltages.csv
    file delete $voltages
    write_sources $net $layer [expr {$ground ? 0.0 : $supply}] $sources
    if {[catch {analyze_power_grid -net $name -vsrc $sources -voltage_file $voltages} message]} {
        fatal "$level $name: analyze_power_grid stopped: $message"
    }
    if {[catch {open $voltages} handle]} { fatal "$level $name: analyze_power_grid gave no result" }
    gets $handle
    set drops {}
    while {[gets $handle line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] < 6} continue
        set inst [join [lrange $fields 0 end-5] ,]
        if {[dict exists $passive $inst]} continue
        set volts [lindex $fields end]
        set drop [expr {100.0 * ($ground ? $volts : $supply - $volts) / $supply}]
        set where [expr {$inst in $group ? "partition_pins" : "cells"}]
        dict lappend drops $where [list $drop $inst [lindex $fields end-2] [lindex $fields end-1]]
    }
    close $handle
    if {![dict size $drops]} { fatal "$level $name: analyze_power_grid gave no result" }
    dict for {where figures} $drops {
        set ranked [lrange [lsort -real -decreasing -index 0 $figures] 0 4]
        puts "result $name $where [join [lindex $ranked 0] { }]"
        foreach figure $ranked { puts "worst $name $where [join $figure { }]" }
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

# Views of the level at the corner. On the workload the macros' libraries are
# read as copies whose clock-to-output arcs are combinational: the timer
# carries activity forward from ports and registers only and never across
# such an arc, so the nets from a macro's outputs to the next registers would
# otherwise draw no power whatever the SAIF gives them. Where clocks are
# defined the copies would carry them into those nets, so the other sessions
# read the libraries as they are.
proc read_views_for_power {extra_libs} {
    global tech_lef cell_lef macro_lefs corner_libs corner kit out_dir stem basis
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs { read_lef $lef }
    set libs {}
    foreach name [dict get $corner_libs $corner] {
        lappend libs $kit/[expr {[string match RM_* $name] ? "sg13g2_sram" : "sg13g2_stdcell"}]/lib/$name.lib
    }
    foreach file [concat $libs $extra_libs] {
        if {$basis ne "workload" || [string match sg13g2_stdcell* [file tail $file]]} {
            read_liberty $file
            continue
        }
        set handle [open $file]
        set text [read $handle]
        close $handle
        if {![regsub -all {timing_type\s*:\s*(rising|falling)_edge\s*;} $text {timing_type : combinational ;} text]} {
            fatal "no clock-to-output arc in $file"
        }
        set copy $out_dir/$stem.[file tail $file]
        set handle [open $copy w]
        puts -nonewline $handle $text
        close $handle
        read_liberty $copy
    }
}

# ACTIVITY
# The check is judged on the bench's workload, simulated on the routed
# netlists of both levels (scripts/ir_activity.sh writes the SAIF), because
# that is the load that the specification gives for power. Every net then
# takes the rate that it toggled at, and every pin of a clock net two
# transitions a period of the fastest clock that reaches it in this mode,
# gated or not. The second basis puts 0.5 transitions a cycle on every other
# net, fresh random data in every cycle, and is printed for reference only.
# Propagated activity would multiply through the CORDIC's adder chains (54
# transitions a cycle at one register's input), so neither basis propagates.
set bases {workload 0.5}
set saif_root trk_bank_tb/dut

# A SAIF whose window or clocks differ from this mode would misstate every
# net, so each source clock must have toggled at its own rate in it. The
# counts are read from the file, where the scope's own nets come before the
# instances below it.
proc check_saif_clocks {saif scope} {
    set handle [open $saif]
    set path {}
    set counts {}
    set duration 0
    set scale 0
    while {[gets $handle line] >= 0} {
        set line [string trim $line]
        if {[regexp {^\(DURATION (\d+)\)$} $line -> duration]} continue
        if {[regexp {^\(TIMESCALE 1(ps|ns)\)$} $line -> unit]} { set scale [dict get {ps 1e-12 ns 1e-9} $unit]; continue }
        if {[regexp {^\(INSTANCE (\S+)$} $line -> name]} {
            lappend path $name
        } elseif {$line eq "(NET"} {
            lappend path NET
        } elseif {$line eq ")"} {
            if {[join $path /] eq "$scope/NET"} break
            set path [lrange $path 0 end-1]
        } elseif {[join $path /] eq "$scope/NET" && [regexp {^\((\S+) .*\(TC (\d+)\)\)$} $line -> net count]} {
            dict set counts $net $count
        }
    }
    close $handle
    if {!$duration || !$scale} { fatal "$::level: no duration or time scale in $saif" }
    if {![dict size $counts]} { fatal "$::level: no scope $scope in $saif" }
    foreach clock [all_clocks] {
        if {[get_property $clock is_generated]} continue
        set period [get_property $clock period]
        foreach source [get_property $clock sources] {
            set port [get_full_name $source]
            if {![dict exists $counts $port]} { fatal "$::level: clock port $port not in $saif" }
            set rate [expr {[dict get $counts $port] / ($duration * $scale)}]
            if {abs($rate * $period * 1e-9 / 2.0 - 1.0) > 0.01} {
                fatal [format "%s: clock %s toggled %.4g times a second in the SAIF, %.4g expected" \
                    $::level [get_name $clock] $rate [expr {2e9 / $period}]]
            }
            puts [format "activity %s clock %s %.4g a second" $scope [get_name $clock] $rate]
        }
    }
}

# Rates of the pins on the layout's clock nets, written to a file. A
# clock-gate output counts too, since the tree after it is built for that
# rate.
proc write_clock_rates {file} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "CLOCK"} { lappend names [$net getName] }
    }
    set count 0
    set handle [open $file w]
    foreach pin [get_pins -of_objects [get_nets $names]] {
        set clocks [get_property $pin clocks]
        if {![llength $clocks]} { fatal "$::level: no clock at [get_full_name $pin] on a clock net" }
        set period [lindex [lsort -real [lmap clock $clocks {get_property $clock period}]] 0]
        puts $handle [list [get_full_name $pin] [expr {2.0 / $period}]]
        incr count
    }
    close $handle
    puts "activity clock nets [llength $names], pins $count"
}

# Every pin of the layout must be found in the SAIF, or the layout and the
# simulated netlist differ.
proc check_saif_cover {} {
    sta::redirect_string_begin
    report_activity_annotation
    set text [sta::redirect_string_end]
    if {![regexp -line {^saif\s+(\d+)$} $text -> found] || ![regexp -line {^unannotated\s+(\d+)$} $text -> left]} {
        fatal "$::level: no annotation report"
    }
    puts "activity pins from the SAIF $found, not in it $left"
    if {$left} { fatal "$::level: $left pins have no activity in the SAIF" }
}

# Every pin must take its activity from the SAIF, its clock or a constant.
proc check_reached {} {
    set count 0
    foreach pin [get_pins -hierarchical *] {
        if {[lindex [get_property $pin activity] 2] in {unknown propagated}} {
            if {!$count} { puts "no activity at [get_full_name $pin]" }
            incr count
        }
    }
    if {$count} { fatal "$::level: $count pins keep no activity of their own" }
}

# The workload's sessions read no constraints. The timer takes no annotation
# on a pin that it sees as a clock, and starts its activity search at no
# clock pin, so with clocks defined it would not reach the cells behind the
# trees' macros. The clock pins take the rates of the clocks session instead.
proc apply_activity {} {
    global basis
    if {$basis eq "0.5"} {
        set_power_activity -global -activity 0.5 -duty 0.5
        return
    }
    read_saif -scope $::env(IR_SPLIT_SCOPE) $::env(IR_ACTIVITY)
    check_saif_cover
    set rates $::env(IR_CLOCK_RATES)
    need $rates
    set handle [open $rates]
    set count 0
    while {[gets $handle line] >= 0} {
        lassign $line name density
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} { fatal "$::level: no pin $name of $rates" }
        set_power_activity -pins $pin -density $density -duty 0.5
        incr count
    }
    close $handle
    if {!$count} { fatal "$::level: no clock rates in $rates" }
    check_reached
}

if {[info exists ::env(IR_SPLIT_LEVEL)]} {
    set level $::env(IR_SPLIT_LEVEL)
    set basis $::env(IR_SPLIT_BASIS)
    set stem $::env(IR_SPLIT_STEM)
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
        read_views_for_power {}
        read_def $layout
        if {$basis ne "workload"} {
            set ::clock_tree_built 1
            read_sdc constraints/$level.sdc
        }
        read_spef $parasitics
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
        set supply_abstract $out_dir/$stem.supply.lef
        set handle [open $supply_abstract w]
        puts $handle [join $kept \n]
        close $handle

        read_views_for_power $partition_lib
        read_lef $supply_abstract
        read_def $layout
        if {$basis ne "workload"} {
            set ::clock_tree_built 1
            read_sdc constraints/$level.sdc
            # The mux enables' case analysis crashes OpenROAD's activity
            # propagation, and at one global activity it changes no power.
            set enables [get_pins -quiet {u_hub.u_mux_*.u_sync_h2/Q u_hub.u_mux_*.u_sync_s2/Q}]
            if {[llength $enables]} { unset_case_analysis $enables }
        }
        source $platform/setRC.tcl
        # A routed top brings its parasitics beside its DEF; before routing
        # they are estimated from the placement.
        set parasitics [file rootname $layout].spef
        if {[file readable $parasitics]} {
            read_spef $parasitics
        } else {
            estimate_parasitics -placement
        }
    }

    # CLOCKS SESSION
    if {$basis eq "clocks"} {
        foreach scope $::env(IR_SPLIT_SCOPE) { check_saif_clocks $::env(IR_ACTIVITY) $scope }
        write_clock_rates $out_dir/$stem.rates
        exit 0
    }

    # POWER AND DROP
    apply_activity
    report_power > $out_dir/$stem.power.rpt
    puts "result power [total_power $out_dir/$stem.power.rpt]"
    set_pdnsim_net_voltage -net VDD -voltage $supply
    if {$level eq "trk_ant"} {
        worst_drop VDD $pin_layer
        worst_drop VSS $pin_layer
    } else {
        set partitions {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] getName] eq "trk_ant"} { lappend partitions [$inst getName] }
        }
        if {[llength $partitions] != 4} { fatal "[llength $partitions] partitions in $layout, 4 planned" }
        set loads $::env(IR_PARTITION_POWER)
        foreach name $partitions {
            if {![dict exists $loads $name] || ![string is double -strict [dict get $loads $name]]} {
                fatal "no power given for partition $name"
            }
            set_pdnsim_inst_power -inst $name -power [dict get $loads $name]
        }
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

# ACTIVITY INPUT
set ::env(IR_ACTIVITY) [setting IR_ACTIVITY [setting FLOW_BUILD build]/ir_activity/workload.saif]
if {![file isfile $::env(IR_ACTIVITY)] || ![file readable $::env(IR_ACTIVITY)] || [file size $::env(IR_ACTIVITY)] == 0} {
    fatal "cannot read activity $::env(IR_ACTIVITY)"
}

# SESSIONS
# Each analysis runs in a session of its own. On the workload a clocks
# session per level checks the SAIF and writes the clock pins' rates, then
# each antenna's partition is analyzed on its own activity, and the top draws
# the four partitions' powers. At 0.5 one partition analysis serves all four.
proc analyze {level basis scope stem} {
    global out_dir
    set ::env(IR_SPLIT_LEVEL) $level
    set ::env(IR_SPLIT_BASIS) $basis
    set ::env(IR_SPLIT_SCOPE) $scope
    set ::env(IR_SPLIT_STEM) $stem
    set ::env(IR_CLOCK_RATES) $out_dir/$level.clocks.rates
    set log $out_dir/$stem.log
    set start [clock seconds]
    if {[catch {exec [info nameofexecutable] -threads [ord::thread_count] -no_splash -exit [info script] >& $log}]} {
        set handle [open $log]
        set lines [split [string trim [read $handle]] \n]
        close $handle
        puts [join [lrange $lines end-5 end] \n]
        fatal "$stem analysis stopped, see $log"
    }
    set found {}
    set handle [open $log]
    foreach line [split [read $handle] \n] {
        if {[string match "result power *" $line]} {
            dict set found power [lindex $line 2]
        } elseif {[string match "result *" $line]} {
            dict set found [lindex $line 1] [lindex $line 2] [lrange $line 3 end]
        } elseif {[string match "worst *" $line]} {
            dict lappend found worst [lrange $line 1 end]
        }
    }
    close $handle
    if {$basis eq "clocks"} {
        puts [format "%-24s checked in %3d s" $stem [expr {[clock seconds] - $start}]]
        return
    }
    if {![dict exists $found power]} { fatal "$stem analysis gave no power, see $log" }
    puts [format "%-24s analyzed in %3d s, %6.1f mW" $stem [expr {[clock seconds] - $start}] [expr {1000 * [dict get $found power]}]]
    return $found
}

set results {}
set worst {}
set partitions {u_ant0 u_ant1 u_ant2 u_ant3}
foreach basis $bases {
    set loads {}
    if {$basis eq "workload"} {
        analyze trk_ant clocks [lmap name $partitions {string cat $saif_root/$name}] trk_ant.clocks
        analyze trk_bank clocks $saif_root trk_bank.clocks
        foreach name $partitions {
            set found [analyze trk_ant $basis $saif_root/$name trk_ant.$name.$basis]
            dict set loads $name [dict get $found power]
            # The partition's figure is its worst antenna's.
            foreach net {VDD VSS} {
                set figure [dict get $found $net cells]
                set figure [lreplace $figure 1 1 $name/[lindex $figure 1]]
                if {![dict exists $results $basis trk_ant $net cells]
                    || [lindex $figure 0] > [lindex [dict get $results $basis trk_ant $net cells] 0]} {
                    dict set results $basis trk_ant $net cells $figure
                    set ranked {}
                    foreach entry [dict get $found worst] {
                        lassign $entry rail where drop inst x y
                        if {$rail eq $net && $where eq "cells"} { lappend ranked [list $rail trk_ant $drop $name/$inst $x $y] }
                    }
                    dict set worst $basis "trk_ant $net cells" $ranked
                }
            }
        }
    } else {
        set found [analyze trk_ant $basis "" trk_ant.$basis]
        foreach name $partitions { dict set loads $name [dict get $found power] }
        foreach net {VDD VSS} { dict set results $basis trk_ant $net cells [dict get $found $net cells] }
    }
    set ::env(IR_PARTITION_POWER) $loads
    set found [analyze trk_bank $basis $saif_root trk_bank.$basis]
    foreach net {VDD VSS} {
        foreach where {partition_pins cells} {
            if {![dict exists $found $net $where]} { fatal "no figure for trk_bank $net $where at $basis" }
            dict set results $basis trk_bank $net $where [dict get $found $net $where]
            set ranked {}
            foreach entry [dict get $found worst] {
                lassign $entry rail place drop inst x y
                if {$rail eq $net && $place eq $where} { lappend ranked [list $rail trk_bank $drop $inst $x $y] }
            }
            dict set worst $basis "trk_bank $net $where" $ranked
        }
    }
}
foreach name {IR_SPLIT_LEVEL IR_SPLIT_BASIS IR_SPLIT_SCOPE IR_SPLIT_STEM IR_CLOCK_RATES IR_PARTITION_POWER} { unset ::env($name) }

# SPLIT
# Judged on the workload. The 0.5 column is for reference.
set misses 0
set failed {}
puts "static IR drop at the $corner corner, $mode, in % of $supply V"
puts [format "%-7s %-4s %-28s %8s %6s %6s  %s" verdict rail figure workload 0.5 limit "worst on the workload"]
foreach net {VDD VSS} {
    foreach label {partition "top at partition pins" "top at own cells" "partition and top"} \
            key [list "trk_ant $net cells" "trk_bank $net partition_pins" "trk_bank $net cells" sum] \
            limit [list [dict get $limits trk_ant] [dict get $limits trk_bank] [dict get $limits trk_bank] $total_limit] {
        set figures {}
        foreach basis $bases {
            if {$key eq "sum"} {
                set partition [dict get $results $basis trk_ant $net cells]
                set at_pins [dict get $results $basis trk_bank $net partition_pins]
                dict set figures $basis [lreplace $partition 0 0 [expr {[lindex $partition 0] + [lindex $at_pins 0]}]]
            } else {
                dict set figures $basis [dict get $results $basis {*}$key]
            }
        }
        lassign [dict get $figures workload] drop inst x y
        set verdict [expr {$drop <= $limit ? "PASS" : "FAIL"}]
        if {$verdict eq "FAIL"} {
            incr misses
            lappend failed $key
        }
        puts [format "%-7s %-4s %-28s %8.2f %6.2f %6.1f  %s (%s, %s)" $verdict $net $label $drop \
            [lindex [dict get $figures 0.5] 0] $limit $inst $x $y]
    }
}

# The five worst instances of every figure that failed on the workload.
foreach key $failed {
    if {![dict exists $worst workload $key]} continue
    foreach entry [dict get $worst workload $key] {
        lassign $entry rail level drop inst x y
        puts [format "worst %-4s %-8s %5.2f %%  %s (%s, %s)" $rail $level $drop $inst $x $y]
    }
}

if {$misses} {
    puts "ir_split: $misses misses"
    exit 1
}
puts "ir_split: pass"
exit 0
