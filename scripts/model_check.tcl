set check_name model_check
set limit 0.020                             ;# ns, model against flat, per port group

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

proc refuse {text} {
    puts "FAIL $text"
    puts "$::check_name: cannot run"
    exit 1
}

set out [setting MODEL_CHECK_OUT build/model_check]
set step [setting MODEL_CHECK_STEP time]
if {$step ni {time compare}} { refuse "MODEL_CHECK_STEP must be time or compare, not '$step'" }

# COMPARE
# Runs in tclsh on the slack files of the timing sessions. Every mode and
# corner named must have both files, and every group with a path in one view
# must have one in the other.
if {$step eq "compare"} {
    set modes [setting MODEL_CHECK_MODES "func_hr func_sv shift"]
    set corners [setting MODEL_CHECK_CORNERS "slow typ fast"]
    set pending [setting MODEL_CHECK_REASONS signoff/pending]
    if {![file isfile $pending]} { refuse "no reasons file at '$pending'" }
    set channel [open $pending]
    set reasons {}
    foreach line [split [read $channel] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        dict set reasons [lindex [split $line] 0] [string trim [string range $line [string length [lindex [split $line] 0]] end]]
    }
    close $channel

    proc read_slacks {path} {
        if {![file isfile $path]} { refuse "no slack file at '$path'; its timing session did not finish" }
        set channel [open $path]
        set header [gets $channel]
        set rows {}
        while {[gets $channel line] >= 0} {
            lassign $line instance group direction side value
            if {[llength $line] != 5 || $direction ni {input output} || $side ni {setup hold early late}
                    || !($value eq "none" || [string is double -strict $value])} {
                refuse "$path: unreadable line '$line'"
            }
            dict set rows [list $instance $group $side] $value
            dict set ::directions $group $direction
        }
        close $channel
        if {$header ne "# instance group direction side slack" || ![dict size $rows]} { refuse "$path is not a finished slack file" }
        return $rows
    }

    # A reason may be listed for one mode and corner or for all of them.
    proc reason {mode corner name} {
        global reasons
        foreach key [list model_${mode}_${corner}_$name model_$name] {
            if {[dict exists $reasons $key]} { return $key }
        }
        return ""
    }

    set directions {}
    set failures 0
    set table [open $out/model_check.txt w]
    puts $table [format "%-8s %-5s %-12s %-5s %8s %8s %8s %8s  %-7s %s" mode corner group check model flat diff rest at verdict]
    foreach mode $modes {
        foreach corner $corners {
            set model [read_slacks $out/model_${mode}_$corner.slack]
            set flat [read_slacks $out/flat_${mode}_$corner.slack]
            if {[lsort [dict keys $model]] ne [lsort [dict keys $flat]]} { refuse "$mode $corner: the two views list different port groups" }

            # The clock at each partition's pin, and what its shift does to a
            # group: a later capture gives an input more setup slack and less
            # hold slack, a later launch the reverse at an output.
            set shift {}
            dict for {key model_time} $model {
                lassign $key instance group side
                if {$group ne "tclk"} continue
                dict set shift $instance $side [expr {$model_time - [dict get $flat $key]}]
            }
            set clock_key [reason $mode $corner tclk]
            foreach side {early late} {
                set worst ""
                dict for {instance sides} $shift {
                    if {$worst eq "" || abs([dict get $sides $side]) > abs([lindex $worst 1])} { set worst [list $instance [dict get $sides $side]] }
                }
                lassign $worst instance difference
                set model_time [dict get $model [list $instance tclk $side]]
                set flat_time [dict get $flat [list $instance tclk $side]]
                if {abs($difference) <= $limit} {
                    set verdict pass
                } elseif {$clock_key ne ""} {
                    set verdict listed
                    puts [format "note model_%s_%s_tclk: %+.3f ns (%s), listed in %s under %s" $mode $corner $difference $side $pending $clock_key]
                } else {
                    set verdict FAIL
                    puts [format "FAIL model_%s_%s_tclk: the clock reaches the pin of %s %+.3f ns apart (%s), over %.3f ns, not listed in %s" \
                        $mode $corner $instance $difference $side $limit $pending]
                    incr failures
                }
                puts $table [format "%-8s %-5s %-12s %-5s %8.3f %8.3f %+8.3f %8s  %-7s %s" \
                    $mode $corner tclk $side $model_time $flat_time $difference "" $instance $verdict]
            }

            # The worst difference of each group over the four partitions.
            set worst {}
            dict for {key model_slack} $model {
                lassign $key instance group side
                if {$group eq "tclk"} continue
                set flat_slack [dict get $flat $key]
                if {$model_slack eq "none" && $flat_slack eq "none"} continue
                if {$model_slack eq "none" || $flat_slack eq "none"} {
                    puts "FAIL model_${mode}_${corner}_${group}_$side: $instance has a path in one view only (model $model_slack, flat $flat_slack)"
                    incr failures
                    continue
                }
                set difference [expr {$model_slack - $flat_slack}]
                set input [expr {[dict get $directions $group] eq "input"}]
                set moved [dict get $shift $instance [expr {$input == ($side eq "setup") ? "early" : "late"}]]
                set rest [expr {$difference - ($input == ($side eq "setup") ? $moved : -$moved)}]
                if {![dict exists $worst "$group $side"] || abs($difference) > abs([lindex [dict get $worst "$group $side"] 2])} {
                    dict set worst "$group $side" [list $model_slack $flat_slack $difference $rest $instance]
                }
            }
            foreach key [lsort [dict keys $worst]] {
                lassign $key group side
                lassign [dict get $worst $key] model_slack flat_slack difference rest instance
                set group_key [reason $mode $corner ${group}_$side]
                if {abs($difference) <= $limit} {
                    set verdict pass
                } elseif {$group_key ne ""} {
                    set verdict listed
                    puts [format "note model_%s_%s_%s_%s: %+.3f ns, listed in %s under %s" $mode $corner $group $side $difference $pending $group_key]
                } elseif {$clock_key ne "" && abs($rest) <= $limit} {
                    set verdict clock
                } else {
                    set verdict FAIL
                    puts [format "FAIL model_%s_%s_%s_%s: model %.3f ns, flat %.3f ns at %s, %+.3f ns (%+.3f ns beside the clock pin), over %.3f ns, not listed in %s" \
                        $mode $corner $group $side $model_slack $flat_slack $instance $difference $rest $limit $pending]
                    incr failures
                }
                puts $table [format "%-8s %-5s %-12s %-5s %8.3f %8.3f %+8.3f %+8.3f  %-7s %s" \
                    $mode $corner $group $side $model_slack $flat_slack $difference $rest $instance $verdict]
            }
        }
    }
    close $table
    puts "model_check: table in $out/model_check.txt"
    if {$failures} {
        puts "model_check: $failures misses"
        exit 1
    }
    puts "model_check: pass"
    exit 0
}

# TIMING SESSION
# One view, one mode and one corner a session. The top's own netlist and
# parasitics are read in both views, so that the two differ only in what
# stands for the partition.
set ::env(FLOW_LEVEL) trk_bank
source flow/settings.tcl
set started [clock seconds]
set view [setting MODEL_CHECK_VIEW ""]
set mode [setting SIGNOFF_MODE ""]
set corner [setting FLOW_CORNER ""]
if {$view ni {model flat}} { refuse "MODEL_CHECK_VIEW must be model or flat, not '$view'" }
if {$mode ni {func_hr func_sv shift}} { refuse "SIGNOFF_MODE must be func_hr, func_sv or shift, not '$mode'" }
if {$corner ni {slow typ fast}} { refuse "FLOW_CORNER must be slow, typ or fast, not '$corner'" }

proc input_file {name default} {
    set path [setting $name $default]
    if {![file isfile $path] || ![file readable $path] || [file size $path] == 0} { refuse "$name: no readable input at '$path'" }
    return $path
}
set spef [dict get {slow final_slow.spef typ final.spef fast final_fast.spef} $corner]
set top_netlist [input_file MODEL_CHECK_TOP_NETLIST $build_root/trk_bank/final.v]
set top_spef [input_file MODEL_CHECK_TOP_SPEF $build_root/trk_bank/$spef]
if {$view eq "model"} {
    set models [setting MODEL_CHECK_MODELS $build_root/handoff]
    set model [input_file MODEL_CHECK_LIB $models/trk_ant_${mode}_$corner.lib]
    set partition_lef [input_file MODEL_CHECK_LEF $build_root/trk_ant/trk_ant.lef]
} else {
    set partition_netlist [input_file MODEL_CHECK_PARTITION_NETLIST $build_root/trk_ant/final.v]
    set partition_spef [input_file MODEL_CHECK_PARTITION_SPEF $build_root/trk_ant/$spef]
}
file mkdir $out

# VIEWS
foreach name [dict get $corner_libs $corner] {
    read_liberty [liberty_file $name]
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
if {$view eq "model"} {
    if {[catch {read_liberty $model} message]} { refuse "partition model $model: $message" }
    read_lef $partition_lef
}

# NETLISTS
# Flat, the hierarchy is kept, so that the partition's parasitics can be read
# under each of its instances and joined to the top's at its pins.
if {[catch {read_verilog $top_netlist} message]} { refuse "top netlist $top_netlist: $message" }
if {$view eq "flat"} {
    if {[catch {read_verilog $partition_netlist} message]} { refuse "partition netlist $partition_netlist: $message" }
    if {[catch {link_design -hier trk_bank} message]} { refuse "cannot link trk_bank: $message" }
} elseif {[catch {link_design trk_bank} message]} {
    refuse "cannot link trk_bank: $message"
}
set partitions {}
foreach cell [get_cells *] {
    if {[string match trk_ant* [get_property $cell ref_name]]} { lappend partitions [get_full_name $cell] }
}
if {[llength $partitions] != 4} { refuse "[llength $partitions] instances of trk_ant in $top_netlist, not 4" }
foreach partition $partitions {
    set inside [llength [get_cells -quiet $partition/*]]
    if {$view eq "flat" && !$inside} { refuse "$partition is linked as an empty box, not as $partition_netlist" }
    if {$view eq "model" && $inside} { refuse "$partition is linked as a netlist, not as the model $model" }
}

# PARASITICS AND CONSTRAINTS
if {[catch {read_spef $top_spef} message]} { refuse "top SPEF $top_spef: $message" }
if {$view eq "flat"} {
    foreach partition $partitions {
        if {[catch {read_spef -path $partition $partition_spef} message]} { refuse "partition SPEF $partition_spef under $partition: $message" }
    }
}
set ::clock_tree_built 1
if {[catch {read_sdc constraints/trk_bank.sdc} message]} { refuse "constraints/trk_bank.sdc: $message" }

# Every timed driver must have parasitics, or a file does not belong to its
# netlist. Tie cells and the buffers behind them carry no timing.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach name [lrange [split $annotation \n] 1 end] {
    set pin [get_pins -quiet [string trim $name]]
    if {![llength $pin]} { set pin [get_ports -quiet [string trim $name]] }
    if {![llength $pin]} continue
    if {[get_property $pin slack_max] eq "INF" && [get_property $pin slack_min] eq "INF"} continue
    lappend unannotated [string trim $name]
}
if {[llength $unannotated]} {
    refuse "[llength $unannotated] timed drivers have no parasitics, so a SPEF does not match its netlist (first [lindex $unannotated 0])"
}

# PORT GROUPS
# A group is one port of the partition or one bus, in each instance. An input
# ends in the model's check at its pin and passes the pin in the flat view.
# The clock pin carries no data path and stays out.
set slacks [open $out/${view}_${mode}_$corner.slack w]
puts $slacks "# instance group direction side slack"
set groups 0
foreach partition $partitions {
    # The clock's arrival at the cell that drives the partition's clock pin,
    # which the model's pin load moves.
    set net [get_nets -of_objects [get_pins $partition/tclk]]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} { refuse "$partition/tclk has [llength $driver] drivers, not 1" }
    puts $slacks [list $partition tclk input early [format %.4f [get_property $driver arrival_min_rise]]]
    puts $slacks [list $partition tclk input late [format %.4f [get_property $driver arrival_max_rise]]]

    set members {}
    foreach pin [get_pins $partition/*] {
        set name [string range [get_full_name $pin] [string length $partition/] end]
        regexp {^(.*?)(\[\d+\])?$} $name -> group
        if {$group eq "tclk"} continue
        dict lappend members $group $pin
    }
    foreach group [lsort [dict keys $members]] {
        set pins [dict get $members $group]
        set direction [get_property [lindex $pins 0] direction]
        set key [expr {$view eq "model" && $direction eq "input" ? "-to" : "-through"}]
        foreach side {setup hold} {
            set worst none
            foreach path [find_timing_paths $key $pins -path_delay [dict get {setup max hold min} $side] -group_path_count 1] {
                set slack [get_property $path slack]
                if {$slack eq "INF" || $slack eq ""} continue
                if {$worst eq "none" || $slack < $worst} { set worst $slack }
            }
            puts $slacks [list $partition $group $direction $side [expr {$worst eq "none" ? "none" : [format %.4f $worst]}]]
        }
        incr groups
    }
}
close $slacks
puts [format "model_check: %s %s %s, %d port groups, setup wns %.3f, hold wns %.3f, in %d s" $view $mode $corner $groups \
    [worst_slack -max] [worst_slack -min] [expr {[clock seconds] - $started}]]
