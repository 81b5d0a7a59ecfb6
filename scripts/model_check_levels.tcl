set check_name model_check_levels
set limit 0.020                             ;# ns, model against flat, per port group

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

proc refuse {text} {
    puts "FAIL $text"
    puts "$::check_name: cannot run"
    exit 1
}

set out [setting MODEL_CHECK_OUT build/model_check_levels]
set step [setting MODEL_CHECK_STEP time]
if {$step ni {time compare}} { refuse "MODEL_CHECK_STEP must be time or compare, not '$step'" }

# PORT GROUPS
# Top: a pattern matches a port's name without its bit index. Clock ports
# carry no data path and are not timed.
set top_groups {
    correlator_in  input  {a[0-3]_tick a[0-3]_dump_valid a[0-3]_dump_chan a[0-3]_dump_[pel][iq]}
    correlator_out output {a[0-3]_dump_ready a[0-3]_nco_*}
    stream_in      input  {rec_ready}
    stream_out     output {rec_valid rec_last rec_data}
    rate_out       output {rate_req rate_sel}
    rate_ack       input  {rate_ack_cor rate_ack_fmt}
    ahb_in         input  {hsel haddr htrans hwrite hsize hburst hprot hmastlock hready hwdata}
    ahb_out        output {hreadyout hresp hrdata}
    scan_in        input  {scan_in}
    scan_out       output {scan_out}
    resets         input  {rst_n hresetn}
    test           input  {scan_mode scan_en}
    clocks         input  {clkh clks hclk sclk}
}
# Partition: one group per port or bus, in each of the four instances.
set partition_groups {
    tick dump_valid dump_ready dump_chan dump_pi dump_pq dump_ei dump_eq dump_li dump_lq
    nco_valid nco_chan nco_carr nco_code obs_valid obs_ready obs_data
    wr_valid wr_ready wr_addr wr_data busy hold rst_n scan_mode scan_en scan_in scan_out
}
# Groups without a path in either view, at both levels: the test inputs are
# held by case analysis in every mode, and the resets and rate acknowledges
# carry no hold check. Any other group must have a path in both views.
set pathless {
    top       {test_setup test_hold resets_hold rate_ack_hold}
    partition {scan_mode_setup scan_mode_hold scan_en_setup scan_en_hold rst_n_hold}
}

# COMPARE
# Runs in tclsh on the slack files of both levels' timing sessions. The
# partition's come from the model check of release 1.1, which is run
# unchanged into $out/partition.
if {$step eq "compare"} {
    set modes [setting MODEL_CHECK_MODES "func_hr func_sv shift"]
    set corners [setting MODEL_CHECK_CORNERS "slow typ fast"]
    set levels [setting MODEL_CHECK_LEVELS "partition top"]
    set reasons_file [setting MODEL_CHECK_REASONS signoff/model_reasons]
    foreach level $levels {
        if {$level ni {partition top}} { refuse "MODEL_CHECK_LEVELS names '$level', not partition or top" }
    }
    if {![file isfile $reasons_file]} { refuse "no reasons file at '$reasons_file'" }
    set channel [open $reasons_file]
    set reasons {}
    foreach line [split [read $channel] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set key [lindex [split $line] 0]
        set text [string trim [string range $line [string length $key] end]]
        if {$text eq ""} { refuse "$reasons_file: $key gives no reason" }
        dict set reasons $key $text
    }
    close $channel

    # A partition file holds "instance group direction side slack" and a top
    # file "group direction side slack port" and "pin port group side slack".
    proc read_slacks {path level} {
        if {![file isfile $path]} { refuse "no slack file at '$path'; its timing session did not finish" }
        set channel [open $path]
        set header [gets $channel]
        set rows {}
        set pins {}
        set finished [expr {$level eq "partition"}]
        while {[gets $channel line] >= 0} {
            if {$line eq "# end"} {
                set finished 1
                continue
            }
            if {[string index $line 0] eq "#"} continue
            if {$level eq "partition"} {
                lassign $line instance group direction side value
                set key [list $instance $group $side]
                set fields 5
            } elseif {[lindex $line 0] eq "pin"} {
                lassign $line - port group side value
                if {[llength $line] != 5 || $side ni {setup hold}
                        || !($value eq "none" || [string is double -strict $value])} {
                    refuse "$path: unreadable line '$line'"
                }
                dict set pins [list $port $side] $value
                dict set ::pin_groups $port $group
                continue
            } else {
                lassign $line group direction side value port
                set key [list top $group $side]
                dict set ::group_ports $path [list $group $side] $port
                set fields 5
            }
            if {[llength $line] != $fields || $direction ni {input output} || $side ni {setup hold early late}
                    || !($value eq "none" || [string is double -strict $value])} {
                refuse "$path: unreadable line '$line'"
            }
            dict set rows $key $value
            dict set ::directions $level $group $direction
        }
        close $channel
        set expected [dict get {partition "# instance group direction side slack" top "# level top"} $level]
        if {![string match "$expected*" $header] || !$finished || ![dict size $rows]} { refuse "$path is not a finished slack file" }
        return [list $rows $pins]
    }

    # A reason may be listed for one mode and corner or for all of them, and
    # only for a model on the pessimistic side.
    proc reason {prefix mode corner name} {
        global reasons
        foreach key [list ${prefix}_${mode}_${corner}_$name ${prefix}_$name] {
            if {[dict exists $reasons $key]} { return $key }
        }
        return ""
    }
    proc verdict {difference key} {
        global limit
        if {abs($difference) <= $limit} { return pass }
        if {$difference < 0 && $key ne ""} { return listed }
        return FAIL
    }

    set directions {}
    set pin_groups {}
    set group_ports {}
    set failures 0
    set used {}
    set summary {}
    file mkdir $out
    set table [open $out/model_check_levels.txt w]
    puts $table "# Written by scripts/model_check_levels.tcl: model minus flat slack (ns) per port group, at the worst instance or port"
    puts $table [format "%-9s %-8s %-5s %-14s %-5s %8s %8s %8s  %-7s %s" level mode corner group check model flat diff verdict at]
    foreach level $levels {
        set prefix [dict get {partition model top model_top} $level]
        foreach mode $modes {
            foreach corner $corners {
                set directory $out/$level
                lassign [read_slacks $directory/model_${mode}_$corner.slack $level] model model_pins
                lassign [read_slacks $directory/flat_${mode}_$corner.slack $level] flat flat_pins
                if {[lsort [dict keys $model]] ne [lsort [dict keys $flat]]} { refuse "$level $mode $corner: the two views list different port groups" }
                set worst_here 0.0

                # Every expected group in every instance, with both checks.
                set instances [lsort -unique [lmap key [dict keys $model] { lindex $key 0 }]]
                if {$level eq "partition"} {
                    if {[llength $instances] != 4} { refuse "$level $mode $corner: [llength $instances] partition instances, not 4" }
                    set expected_groups $partition_groups
                } else {
                    set expected_groups {}
                    foreach {group direction patterns} $top_groups {
                        if {$group ne "clocks"} { lappend expected_groups $group }
                    }
                }
                foreach instance $instances {
                    foreach group $expected_groups {
                        foreach side {setup hold} {
                            if {![dict exists $model [list $instance $group $side]]} {
                                puts "FAIL ${prefix}_${mode}_${corner}_${group}_$side: no $side row for $group of $instance"
                                incr failures
                            }
                        }
                    }
                }

                # Partition: the clock at each instance's pin. A later capture
                # gives an input more setup slack and less hold slack, a later
                # launch the reverse at an output.
                set shift {}
                set clock_key ""
                if {$level eq "partition"} {
                    set clock_key [reason $prefix $mode $corner tclk]
                    foreach instance $instances {
                        foreach side {early late} {
                            set key [list $instance tclk $side]
                            if {![dict exists $model $key]} { refuse "$level $mode $corner: no $side clock arrival at $instance" }
                            dict set shift $instance $side [expr {[dict get $model $key] - [dict get $flat $key]}]
                        }
                    }
                    foreach side {early late} {
                        set worst ""
                        dict for {instance sides} $shift {
                            if {$worst eq "" || abs([dict get $sides $side]) > abs([lindex $worst 1])} { set worst [list $instance [dict get $sides $side]] }
                        }
                        lassign $worst instance difference
                        set verdict [verdict [expr {-abs($difference)}] $clock_key]
                        if {abs($difference) > $limit && $clock_key ne ""} { dict set used $clock_key 1 }
                        if {$verdict eq "FAIL"} {
                            puts [format "FAIL %s_%s_%s_tclk: the clock reaches the pin of %s %+.3f ns apart (%s), over %.3f ns, not listed" \
                                $prefix $mode $corner $instance $difference $side $limit]
                            incr failures
                        }
                        puts $table [format "%-9s %-8s %-5s %-14s %-5s %8.3f %8.3f %+8.3f  %-7s %s" $level $mode $corner tclk $side \
                            [dict get $model [list $instance tclk $side]] [dict get $flat [list $instance tclk $side]] $difference $verdict $instance]
                    }
                }

                # The worst difference of each group over the instances.
                set worst {}
                set timed {}
                dict for {key model_slack} $model {
                    lassign $key instance group side
                    if {$group eq "tclk"} continue
                    set flat_slack [dict get $flat $key]
                    if {$model_slack eq "none" && $flat_slack eq "none"} {
                        if {"${group}_$side" ni [dict get $pathless $level]} {
                            puts "FAIL ${prefix}_${mode}_${corner}_${group}_$side: $instance has no $side path in either view"
                            incr failures
                        }
                        continue
                    }
                    if {$model_slack eq "none" || $flat_slack eq "none"} {
                        puts "FAIL ${prefix}_${mode}_${corner}_${group}_$side: $instance has a path in one view only (model $model_slack, flat $flat_slack)"
                        incr failures
                        continue
                    }
                    if {"${group}_$side" in [dict get $pathless $level]} {
                        puts "FAIL ${prefix}_${mode}_${corner}_${group}_$side: $instance has a $side path where the constraints leave none"
                        incr failures
                    }
                    set difference [expr {$model_slack - $flat_slack}]
                    set rest $difference
                    if {$level eq "partition"} {
                        set input [expr {[dict get $directions $level $group] eq "input"}]
                        set moved [dict get $shift $instance [expr {$input == ($side eq "setup") ? "early" : "late"}]]
                        set rest [expr {$difference - ($input == ($side eq "setup") ? $moved : -$moved)}]
                    }
                    if {![dict exists $worst "$group $side"] || abs($difference) > abs([lindex [dict get $worst "$group $side"] 2])} {
                        dict set worst "$group $side" [list $model_slack $flat_slack $difference $rest $instance]
                    }
                }
                foreach key [lsort [dict keys $worst]] {
                    lassign $key group side
                    lassign [dict get $worst $key] model_slack flat_slack difference rest instance
                    set group_key [reason $prefix $mode $corner ${group}_$side]
                    set verdict [verdict $difference $group_key]
                    if {$verdict eq "FAIL" && $level eq "partition" && $clock_key ne "" && abs($rest) <= $limit} { set verdict clock }
                    if {$verdict eq "listed"} { dict set used $group_key 1 }
                    if {$verdict eq "FAIL"} {
                        puts [format "FAIL %s_%s_%s_%s_%s: model %.3f ns, flat %.3f ns at %s, %+.3f ns, over %.3f ns%s" \
                            $prefix $mode $corner $group $side $model_slack $flat_slack $instance $difference $limit \
                            [expr {$difference > 0 ? ", optimistic" : ", not listed"}]]
                        incr failures
                    }
                    if {abs($difference) > abs($worst_here)} { set worst_here $difference }
                    if {$level eq "top"} { set instance [dict get $group_ports $directory/model_${mode}_$corner.slack [list $group $side]] }
                    puts $table [format "%-9s %-8s %-5s %-14s %-5s %8.3f %8.3f %+8.3f  %-7s %s" \
                        $level $mode $corner $group $side $model_slack $flat_slack $difference $verdict $instance]
                }

                # Top: no single port may read more than the limit of slack
                # over flat timing, which a group's worst slack could hide.
                if {$level eq "top"} {
                    if {[lsort [dict keys $model_pins]] ne [lsort [dict keys $flat_pins]]} { refuse "$level $mode $corner: the two views list different ports" }
                    set optimistic {0.0 -}
                    dict for {key model_slack} $model_pins {
                        set flat_slack [dict get $flat_pins $key]
                        if {$model_slack eq "none" && $flat_slack eq "none"} continue
                        if {$model_slack eq "none" || $flat_slack eq "none"} {
                            puts "FAIL ${prefix}_${mode}_${corner}_pins: [join $key] has a path in one view only (model $model_slack, flat $flat_slack)"
                            incr failures
                            continue
                        }
                        set difference [expr {$model_slack - $flat_slack}]
                        if {$difference > [lindex $optimistic 0]} { set optimistic [list $difference [join $key]] }
                        if {$difference > $limit} {
                            puts [format "FAIL %s_%s_%s_pins: %s reads %+.3f ns over flat timing (model %.3f ns, flat %.3f ns)" \
                                $prefix $mode $corner [join $key] $difference $model_slack $flat_slack]
                            incr failures
                        }
                    }
                    puts $table [format "%-9s %-8s %-5s %-14s %-5s %8s %8s %+8.3f  %-7s %s" $level $mode $corner pins worst "" "" \
                        [lindex $optimistic 0] [expr {[lindex $optimistic 0] > $limit ? "FAIL" : "pass"}] [lindex $optimistic 1]]
                }
                dict set summary "$level $mode $corner" $worst_here
            }
        }
    }

    # Largest difference of any group, per level, mode and corner.
    puts $table ""
    puts $table [format "%-9s %-8s %-5s %9s" level mode corner "worst diff"]
    dict for {key value} $summary {
        puts $table [format "%-9s %-8s %-5s %+9.3f" {*}$key $value]
    }
    close $table
    foreach key [dict keys $reasons] {
        if {![dict exists $used $key]} { puts "note $key in $reasons_file is not needed by this run" }
    }
    puts "model_check_levels: table in $out/model_check_levels.txt"
    if {$failures} {
        puts "model_check_levels: $failures misses"
        exit 1
    }
    puts "model_check_levels: pass"
    exit 0
}

# TIMING SESSION OF THE TOP
# The top's model in a chip-level wrapper, or the routed top flat on the
# partition's netlist and parasitics, one mode and corner a session. Both
# views read the hand-off constraints of the mode, the model view with the
# top's own clocks and exceptions moved to its ports.
set ::env(FLOW_LEVEL) trk_bank
source flow/settings.tcl
set started [clock seconds]
set level [setting MODEL_CHECK_LEVEL top]
set view [setting MODEL_CHECK_VIEW ""]
set mode [setting SIGNOFF_MODE ""]
set corner [setting FLOW_CORNER ""]
if {$level ne "top"} { refuse "MODEL_CHECK_LEVEL must be top in a timing session; the partition's sessions run scripts/model_check.tcl" }
if {$view ni {model flat}} { refuse "MODEL_CHECK_VIEW must be model or flat, not '$view'" }
if {$mode ni {func_hr func_sv shift}} { refuse "SIGNOFF_MODE must be func_hr, func_sv or shift, not '$mode'" }
if {$corner ni {slow typ fast}} { refuse "FLOW_CORNER must be slow, typ or fast, not '$corner'" }

proc input_file {name default} {
    set path [setting $name $default]
    if {![file isfile $path] || ![file readable $path] || [file size $path] == 0} { refuse "$name: no readable input at '$path'" }
    return $path
}
set models [setting MODEL_CHECK_MODELS $build_root/handoff]
set spef [dict get {slow final_slow.spef typ final.spef fast final_fast.spef} $corner]
set top_netlist [input_file MODEL_CHECK_TOP_NETLIST $build_root/trk_bank/final.v]
set sdc [input_file MODEL_CHECK_SDC $models/trk_bank_$mode.sdc]
if {$view eq "model"} {
    set model [input_file MODEL_CHECK_TOP_LIB $models/trk_bank_${mode}_$corner.lib]
    set sources [list sdc $sdc netlist $top_netlist model $model]
} else {
    set top_spef [input_file MODEL_CHECK_TOP_SPEF $build_root/trk_bank/$spef]
    set partition_netlist [input_file MODEL_CHECK_PARTITION_NETLIST $build_root/trk_ant/final.v]
    set partition_spef [input_file MODEL_CHECK_PARTITION_SPEF $build_root/trk_ant/$spef]
    set sources [list sdc $sdc netlist $top_netlist spef $top_spef netlist $partition_netlist spef $partition_spef]
}
set directory $out/top
file mkdir $directory
set slack_file $directory/${view}_${mode}_$corner.slack
file delete $slack_file

# VIEWS
foreach name [dict get $corner_libs $corner] {
    read_liberty [liberty_file $name]
}
if {$view eq "model"} {
    if {[catch {read_liberty $model} message]} { refuse "top model $model: $message" }
}

# NETLISTS
# The wrapper takes the top's ports, by name and width, from its netlist, so
# that both views have the same ports.
set channel [open $top_netlist]
set header ""
while {![string match "*;*" $header] && [gets $channel line] >= 0} { append header $line " " }
set declarations {}
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
        lappend declarations [list $direction [string trim $range] $name]
    } elseif {[regexp {^\s*(wire|[a-z]\w*\s+\w+\s*\()} $line]} {
        break
    }
}
close $channel
if {![regexp {^module trk_bank\s*\(} $header] || ![llength $declarations]} { refuse "$top_netlist does not open with the ports of trk_bank" }
if {$view eq "model"} {
    set wrapper $directory/trk_chip_$mode.v
    set channel [open $wrapper w]
    puts $channel "// Written by scripts/model_check_levels.tcl from the ports of $top_netlist"
    puts $channel "module trk_chip ([join [lmap declaration $declarations { lindex $declaration 2 }] {, }]);"
    foreach declaration $declarations {
        lassign $declaration direction range name
        puts $channel "  $direction [expr {$range eq "" ? "" : "$range "}]$name;"
    }
    puts $channel "  trk_bank u_bank ([join [lmap declaration $declarations { set name [lindex $declaration 2]; string cat ".$name" "($name)" }] {, }]);"
    puts $channel "endmodule"
    close $channel
    if {[catch {read_verilog $wrapper} message]} { refuse "wrapper $wrapper: $message" }
    if {[catch {link_design trk_chip} message]} { refuse "cannot link trk_chip: $message" }
    if {[get_property [get_cells u_bank] ref_name] ne "trk_bank" || [llength [get_cells -quiet u_bank/*]]} {
        refuse "u_bank is not linked as the model $model"
    }
} else {
    if {[catch {read_verilog $top_netlist} message]} { refuse "top netlist $top_netlist: $message" }
    if {[catch {read_verilog $partition_netlist} message]} { refuse "partition netlist $partition_netlist: $message" }
    if {[catch {link_design -hier trk_bank} message]} { refuse "cannot link trk_bank: $message" }
    set partitions {}
    foreach cell [get_cells *] {
        if {[string match trk_ant* [get_property $cell ref_name]]} { lappend partitions [get_full_name $cell] }
    }
    if {[llength $partitions] != 4} { refuse "[llength $partitions] instances of trk_ant in $top_netlist, not 4" }
    foreach partition $partitions {
        if {![llength [get_cells -quiet $partition/*]]} { refuse "$partition is linked as an empty box, not as $partition_netlist" }
    }
    if {[catch {read_spef $top_spef} message]} { refuse "top SPEF $top_spef: $message" }
    foreach partition $partitions {
        if {[catch {read_spef -path $partition $partition_spef} message]} { refuse "partition SPEF $partition_spef under $partition: $message" }
    }
}

# CONSTRAINTS
# The hand-off file takes its virtual clocks' latency for the corner named in
# trk_corner. In the model view the mux outputs do not exist: each generated
# clock is replaced by its master, whose uncertainty must be the same, and
# the case analysis on the hub's pins is already folded into the model.
set ::trk_corner $corner
if {$view eq "model"} {
    set channel [open $sdc]
    set lines [split [string map [list "\\\n" ""] [read $channel]] "\n"]
    close $channel
    set masters {}
    set uncertainties {}
    foreach line $lines {
        if {[regexp {^create_generated_clock -name (\S+) .*-master_clock \[get_clocks \{(\S+)\}\]} $line -> name master]} {
            dict set masters $name $master
        } elseif {[regexp {^set_clock_uncertainty (-setup|-hold) (\S+) (\S+)$} $line -> side value clock]} {
            dict set uncertainties $clock $side $value
        }
    }
    if {![dict size $masters]} { refuse "$sdc defines no generated clock" }
    dict for {name master} $masters {
        if {[dict get $uncertainties $name] ne [dict get $uncertainties $master]} {
            refuse "$sdc gives $name another uncertainty than its master $master"
        }
    }
    set moved $directory/trk_chip_${mode}.sdc
    set channel [open $moved w]
    puts $channel "# Written by scripts/model_check_levels.tcl from $sdc for the model in trk_chip"
    set dropped 0
    foreach line $lines {
        if {[string match "current_design *" $line]} continue
        if {[regexp {^create_generated_clock -name (\S+) } $line]} { incr dropped; continue }
        if {[regexp {^set_clock_uncertainty \S+ \S+ (\S+)$} $line -> clock] && [dict exists $masters $clock]} continue
        if {[regexp {^set_propagated_clock \[get_clocks \{(\S+)\}\]$} $line -> clock] && [dict exists $masters $clock]} continue
        if {[regexp {^set_case_analysis \S+ \[get_pins } $line]} { incr dropped; continue }
        if {[string match "*get_pins*" $line] || [string match "*get_cells*" $line] || [string match "*get_nets*" $line]} {
            refuse "$sdc names an object inside the top, which the model does not have: $line"
        }
        set line [regsub -all {\[get_clocks \{([^\}]*)\}\]} $line {[get_clocks {<<\1>>}]}]
        while {[regexp {<<([^>]*)>>} $line -> names]} {
            set names [lsort -unique [lmap clock $names { expr {[dict exists $masters $clock] ? [dict get $masters $clock] : $clock} }]]
            set line [regsub {<<[^>]*>>} $line [join $names " "]]
        }
        puts $channel $line
    }
    close $channel
    set sdc_read $moved
} else {
    set sdc_read $sdc
}
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_read} message]} { refuse "$sdc_read: $message" }
foreach {clock variable} {CORRELATOR correlator_insertion FABRIC fabric_insertion} {
    set found [get_clocks -quiet $clock]
    if {![llength $found] || ![get_property [lindex $found 0] is_virtual]} { refuse "$sdc defines no virtual clock $clock" }
    if {![info exists ::$variable] || ![string is double -strict [set ::$variable]]} { refuse "$sdc sets no $corner latency for $clock" }
}

# Every timed driver of the flat view must have parasitics, or a file does
# not belong to its netlist. Tie cells and the buffers behind them carry no
# timing.
if {$view eq "flat"} {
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
}

# PORTS BY GROUP
set group_directions {}
foreach {group direction patterns} $top_groups { dict set group_directions $group $direction }
set members {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    regexp {^(.*?)(\[\d+\])?$} $name -> base
    set owner ""
    foreach {group direction patterns} $top_groups {
        foreach pattern $patterns {
            if {[string match $pattern $base]} { set owner $group }
        }
        if {$owner ne ""} break
    }
    if {$owner eq ""} { refuse "port $name belongs to no port group" }
    if {[get_property $port direction] ne [dict get $group_directions $owner]} {
        refuse "port $name is an [get_property $port direction], unlike the group $owner"
    }
    dict lappend members $owner $port
}

# WORST SLACK PER PORT AND GROUP
# An input is timed from its port and an output to it.
set slacks [open $slack_file w]
puts $slacks "# level top view $view mode $mode corner $corner"
foreach {kind path} $sources {
    puts $slacks "# source $kind $path sha256 [lindex [exec sha256sum $path] 0]"
}
puts $slacks "# group direction side slack port"
foreach {group direction patterns} $top_groups {
    if {$group eq "clocks"} continue
    if {![dict exists $members $group]} { refuse "no port of the group $group" }
    set key [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach side {setup hold} {
        set worst none
        set worst_port -
        foreach port [dict get $members $group] {
            set port_worst none
            foreach path [find_timing_paths $key $port -path_delay [dict get {setup max hold min} $side] -group_path_count 1] {
                set slack [get_property $path slack]
                if {$slack eq "INF" || $slack eq ""} continue
                if {$port_worst eq "none" || $slack < $port_worst} { set port_worst $slack }
            }
            set name [get_full_name $port]
            puts $slacks [list pin $name $group $side [expr {$port_worst eq "none" ? "none" : [format %.4f $port_worst]}]]
            if {$port_worst ne "none" && ($worst eq "none" || $port_worst < $worst)} {
                set worst $port_worst
                set worst_port $name
            }
        }
        puts $slacks [list $group $direction $side [expr {$worst eq "none" ? "none" : [format %.4f $worst]}] $worst_port]
    }
}
puts $slacks "# end"
close $slacks
puts [format "model_check_levels: top %s %s %s, %d port groups, setup wns %.3f, hold wns %.3f, in %d s" $view $mode $corner \
    [expr {[dict size $members] - 1}] [worst_slack -max] [worst_slack -min] [expr {[clock seconds] - $started}]]
