set check_name port_timing

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

proc refuse {text} {
    puts "FAIL $text"
    puts "$::check_name: cannot run"
    exit 1
}

set out [setting PORT_TIMING_OUT build/port_timing]
set step [setting PORT_TIMING_STEP time]
if {$step ni {time compare}} { refuse "PORT_TIMING_STEP must be time or compare, not '$step'" }

# Port groups of the top in the order of the table. A pattern matches a port's
# name without its bit index. Clock ports carry no data path and are not timed.
set port_groups {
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
# Groups that have no path: the test inputs are held by case analysis, and
# the resets and rate acknowledges carry no hold check.
set pathless {setup {test} hold {test resets rate_ack}}
set group_directions {}
foreach {group direction patterns} $port_groups { dict set group_directions $group $direction }

# COMPARE
# Runs in tclsh on the slack files of the timing sessions. Every mode and
# corner named must have a file for each set of constraints, and both files
# must list the same groups.
if {$step eq "compare"} {
    set modes [setting PORT_TIMING_MODES "func_hr func_sv shift"]
    set corners [setting PORT_TIMING_CORNERS "slow fast"]

    proc read_slacks {path} {
        if {![file isfile $path]} { refuse "no slack file at '$path'; its timing session did not finish" }
        set channel [open $path]
        set sources {}
        set rows {}
        set finished 0
        while {[gets $channel line] >= 0} {
            if {[string match "# source *" $line]} {
                lappend sources [string range $line 9 end]
                continue
            }
            if {[string match "# release *" $line]} {
                dict set ::releases [lindex $line 2] [lindex $line 3]
                continue
            }
            if {[string match "# latency *" $line]} {
                lappend sources [string range $line 2 end]
                continue
            }
            if {$line eq "# end"} {
                set finished 1
                continue
            }
            if {[string index $line 0] eq "#"} continue
            if {[llength $line] != 5} { refuse "$path: unreadable line '$line'" }
            lassign $line group direction side value port
            if {$direction ni {input output} || $side ni {setup hold}
                    || !($value eq "none" || [string is double -strict $value])} {
                refuse "$path: unreadable line '$line'"
            }
            dict set rows $group $side [list $value $port]
        }
        close $channel
        if {!$finished || ![dict size $rows]} { refuse "$path is not a finished slack file" }
        return [list $sources $rows]
    }

    set releases {}
    set sessions {}
    foreach mode $modes {
        foreach corner $corners {
            foreach constraints {project handoff} {
                dict set sessions $mode $corner $constraints [read_slacks $out/${constraints}_${mode}_$corner.slack]
            }
        }
    }
    if {[dict size $releases] != 1} { refuse "the slack files come from more than one release: [dict keys $releases]" }

    set misses {}
    set differences {}
    set table [open $out/port_timing.txt w]
    puts $table "Port slack of trk_bank under the project's constraints and the chip's hand-off constraints"
    dict for {release manifest} $releases { puts $table "Release $release, hand-off views as listed in $manifest" }
    puts $table "(ns, hand-off minus project in diff, worst port of the group under the hand-off constraints)"
    foreach mode $modes {
        foreach corner $corners {
            lassign [dict get $sessions $mode $corner project] project_sources project
            lassign [dict get $sessions $mode $corner handoff] handoff_sources handoff
            if {[lsort [dict keys $project]] ne [lsort [dict keys $handoff]]} { refuse "$mode $corner: the two sets of constraints list different port groups" }
            set project_design [lsort [lsearch -all -inline -regexp $project_sources {^(netlist|spef|model) }]]
            if {$project_design ne [lsort [lsearch -all -inline -regexp $handoff_sources {^(netlist|spef|model) }]]} {
                refuse "$mode $corner: the two sets of constraints were timed on different netlists, parasitics or models"
            }

            puts $table ""
            puts $table "$mode $corner"
            foreach source [lsort -unique [concat $project_sources $handoff_sources]] { puts $table "  $source" }
            puts $table [format "  %-15s %-5s %9s %9s %8s  %s" group check project handoff diff port]
            foreach {group direction patterns} $port_groups {
                if {![dict exists $project $group]} continue
                foreach side {setup hold} {
                    lassign [dict get $project $group $side] project_slack project_port
                    lassign [dict get $handoff $group $side] handoff_slack handoff_port
                    if {($project_slack eq "none") != ($handoff_slack eq "none")} {
                        refuse "$mode $corner $group $side: a path under one set of constraints only (project $project_slack, hand-off $handoff_slack)"
                    }
                    if {$project_slack eq "none"} {
                        puts $table [format "  %-15s %-5s %9s %9s" $group $side none none]
                        continue
                    }
                    set difference [expr {$handoff_slack - $project_slack}]
                    dict set differences $mode $group "$side $corner" $difference
                    puts $table [format "  %-15s %-5s %9.3f %9.3f %+8.3f  %s" $group $side $project_slack $handoff_slack $difference $handoff_port]
                    if {$handoff_slack < 0} {
                        lappend misses [format "%s %s %s %s %.3f ns at %s (project %.3f ns)" $mode $corner $group $side $handoff_slack $handoff_port $project_slack]
                    }
                }
            }
        }
    }

    # DIFFERENCES PER MODE
    foreach mode $modes {
        puts $table ""
        puts $table "$mode, hand-off minus project"
        set header [format "  %-15s" group]
        foreach corner $corners { foreach side {setup hold} { append header [format " %11s" "$side $corner"] } }
        puts $table $header
        foreach {group direction patterns} $port_groups {
            if {![dict exists $differences $mode $group]} continue
            set row [format "  %-15s" $group]
            foreach corner $corners {
                foreach side {setup hold} {
                    if {[dict exists $differences $mode $group "$side $corner"]} {
                        append row [format " %+11.3f" [dict get $differences $mode $group "$side $corner"]]
                    } else {
                        append row [format " %11s" none]
                    }
                }
            }
            puts $table $row
        }
    }

    puts $table ""
    puts $table "Misses under the hand-off constraints"
    if {![llength $misses]} { puts $table "  none" }
    foreach miss $misses { puts $table "  $miss" }
    close $table
    foreach miss $misses { puts "miss $miss" }
    puts "port_timing: [llength $misses] misses under the hand-off constraints, table in $out/port_timing.txt"
    exit 0
}

# TIMING SESSION
# The top as the chip sees it: its routed netlist and parasitics with the
# partition's hand-off model of the same mode and corner in each of its four
# places, as the hand-off constraints were written on.
set ::env(FLOW_LEVEL) trk_bank
source flow/settings.tcl
set started [clock seconds]
set constraints [setting PORT_TIMING_CONSTRAINTS ""]
set mode [setting SIGNOFF_MODE ""]
set corner [setting FLOW_CORNER ""]
if {$constraints ni {project handoff}} { refuse "PORT_TIMING_CONSTRAINTS must be project or handoff, not '$constraints'" }
if {$mode ni {func_hr func_sv shift}} { refuse "SIGNOFF_MODE must be func_hr, func_sv or shift, not '$mode'" }
if {$corner ni {slow typ fast}} { refuse "FLOW_CORNER must be slow, typ or fast, not '$corner'" }

proc input_file {name default} {
    set path [setting $name $default]
    if {![file isfile $path] || ![file readable $path] || [file size $path] == 0} { refuse "$name: no readable input at '$path'" }
    return $path
}

# INPUTS
# The final stage writes the top's parasitics for the slow and fast corners
# already scaled by read_corner_spef, and the typical corner is its nominal
# extraction.
set handoff [setting PORT_TIMING_HANDOFF $build_root/handoff]
set spef [dict get {slow final_slow.spef typ final.spef fast final_fast.spef} $corner]
set top_netlist [input_file PORT_TIMING_TOP_NETLIST $build_root/trk_bank/final.v]
set top_spef [input_file PORT_TIMING_TOP_SPEF $build_root/trk_bank/$spef]
set model [input_file PORT_TIMING_MODEL $handoff/trk_ant_${mode}_$corner.lib]
set partition_lef [input_file PORT_TIMING_LEF $handoff/trk_ant.lef]
if {$constraints eq "project"} {
    set sdc [input_file PORT_TIMING_PROJECT_SDC constraints/trk_bank.sdc]
} else {
    set sdc [input_file PORT_TIMING_HANDOFF_SDC $handoff/trk_bank_$mode.sdc]
}
file mkdir $out
set report $out/${constraints}_${mode}_$corner.rpt
set slack_file $out/${constraints}_${mode}_$corner.slack
file delete $report $slack_file

# HAND-OFF RELEASE
# Every hand-off view that the session reads must be the one that the
# manifest lists, so that the figures name the release they were taken on.
set manifest [input_file PORT_TIMING_MANIFEST $handoff/MANIFEST.txt]
set channel [open $manifest]
set listed {}
set release ""
while {[gets $channel line] >= 0} {
    if {[regexp {^# release (\S+)$} $line -> release]} continue
    if {[llength $line] == 4 && [regexp {^[0-9a-f]{64}$} [lindex $line 0]]} {
        dict set listed [lindex $line 3] [list [lindex $line 0] [lindex $line 2]]
    }
}
close $channel
if {$release eq "" || ![dict size $listed]} { refuse "$manifest names no release or no views" }
set views [list $model $partition_lef]
if {$constraints eq "handoff"} { lappend views $sdc }
foreach path $views {
    set name [file tail $path]
    if {![dict exists $listed $name]} { refuse "$manifest does not list $name" }
    lassign [dict get $listed $name] sum view_release
    if {[lindex [exec sha256sum $path] 0] ne $sum} { refuse "$path is not the view that $manifest lists" }
    if {$view_release ne $release} {
        puts "port_timing: $name is release $view_release's view, unchanged in release $release"
    }
}

# VIEWS
foreach name [dict get $corner_libs $corner] {
    read_liberty [liberty_file $name]
}
if {[catch {read_liberty $model} message]} { refuse "partition model $model: $message" }
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
if {[catch {read_lef $partition_lef} message]} { refuse "partition LEF $partition_lef: $message" }

# NETLIST
if {[catch {read_verilog $top_netlist} message]} { refuse "top netlist $top_netlist: $message" }
if {[catch {link_design trk_bank} message]} { refuse "cannot link trk_bank: $message" }
set partitions {}
foreach cell [get_cells *] {
    if {[string match trk_ant* [get_property $cell ref_name]]} { lappend partitions [get_full_name $cell] }
}
if {[llength $partitions] != 4} { refuse "[llength $partitions] instances of trk_ant in $top_netlist, not 4" }
foreach partition $partitions {
    if {[llength [get_cells -quiet $partition/*]]} { refuse "$partition is linked as a netlist, not as the model $model" }
}
if {[catch {read_spef $top_spef} message]} { refuse "top SPEF $top_spef: $message" }

# CONSTRAINTS
# The project's file reads SIGNOFF_MODE and, with the tree built, counts the
# budgets from the register nearest the mean arrival. The hand-off file takes
# its virtual clocks' latency for the corner named in trk_corner, and falls back
# to the slow corner's without it.
if {$constraints eq "project"} {
    set ::clock_tree_built 1
} else {
    set ::trk_corner $corner
}
if {[catch {read_sdc $sdc} message]} { refuse "$sdc: $message" }
set latencies {}
if {$constraints eq "handoff"} {
    foreach {clock variable} {CORRELATOR correlator_insertion FABRIC fabric_insertion} {
        set found [get_clocks -quiet $clock]
        if {![llength $found]} { refuse "$sdc defines no virtual clock $clock" }
        if {![get_property [lindex $found 0] is_virtual]} { refuse "$clock in $sdc is not a virtual clock" }
        if {![info exists ::$variable] || ![string is double -strict [set ::$variable]]} {
            refuse "$sdc sets no $corner latency for $clock"
        }
        lappend latencies $clock [set ::$variable]
    }
}

# Every timed driver must have parasitics, or the SPEF does not belong to the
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

# PORTS BY GROUP
set members {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    regexp {^(.*?)(\[\d+\])?$} $name -> base
    set owner ""
    foreach {group direction patterns} $port_groups {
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

# WORST SLACK PER GROUP
# An input group is timed from its ports and an output group to them, and the
# port named is the one on the worst path. The report holds that path in full.
set slacks [open $slack_file w]
puts $slacks "# port_timing $constraints $mode $corner"
puts $slacks "# release $release $manifest"
foreach {kind path} [list sdc $sdc netlist $top_netlist spef $top_spef model $model] {
    puts $slacks "# source $kind $path sha256 [lindex [exec sha256sum $path] 0]"
}
foreach {clock latency} $latencies {
    puts $slacks [format "# latency %s %.4f ns" $clock $latency]
}
puts $slacks "# group direction side slack port"
foreach {group direction patterns} $port_groups {
    if {$group eq "clocks" || ![dict exists $members $group]} continue
    set ports [dict get $members $group]
    set key [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach side {setup hold} {
        set worst none
        set worst_port -
        foreach path [find_timing_paths $key $ports -path_delay [dict get {setup max hold min} $side] -group_path_count 1] {
            set slack [get_property $path slack]
            if {$slack eq "INF" || $slack eq ""} continue
            if {$worst eq "none" || $slack < $worst} {
                set worst $slack
                set point [get_property $path [expr {$direction eq "input" ? "startpoint" : "endpoint"}]]
                set worst_port [get_full_name $point]
            }
        }
        if {$worst ne "none"} {
            set channel [open $report a]
            puts $channel "PORT GROUP $group $side, worst port $worst_port"
            close $channel
            report_checks $key [get_ports $worst_port] -path_delay [dict get {setup max hold min} $side] -format full_clock_expanded >> $report
        }
        if {$worst eq "none" && $group ni [dict get $pathless $side]} {
            refuse "$constraints $mode $corner: no $side path for the port group $group"
        }
        puts $slacks [list $group $direction $side [expr {$worst eq "none" ? "none" : [format %.4f $worst]}] $worst_port]
    }
}
puts $slacks "# end"
close $slacks
puts [format "port_timing: %s %s %s, %d port groups, setup wns %.3f, hold wns %.3f, in %d s" $constraints $mode $corner \
    [dict size $members] [worst_slack -max] [worst_slack -min] [expr {[clock seconds] - $started}]]
