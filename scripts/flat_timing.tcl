# The clock tree check sources this file for the design alone.
if {![info exists flat_level]} { set flat_level trk_bank }
if {![info exists check_name]} { set check_name flat_timing }
if {![info exists design_only]} { set design_only 0 }
set ::env(FLOW_LEVEL) $flat_level
source flow/settings.tcl
set started [clock seconds]
set misses 0
set missing {}

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

proc input_file {name default} {
    global missing
    set path [setting $name $default]
    if {![file isfile $path] || ![file readable $path] || [file size $path] == 0} {
        lappend missing "$name: no readable input at '$path'"
    }
    return $path
}

proc refuse {text} {
    puts "FAIL $text"
    puts "$::check_name: cannot run"
    exit 1
}

proc miss {text} {
    global misses
    puts "FAIL $text"
    incr misses
}

# MODE AND CORNER
set mode [setting SIGNOFF_MODE ""]
set corner [setting FLOW_CORNER ""]
if {$mode ni {func_hr func_sv shift}} { lappend missing "SIGNOFF_MODE must be func_hr, func_sv or shift, not '$mode'" }
if {$corner ni {slow fast}} { lappend missing "FLOW_CORNER must be slow or fast, not '$corner'" }

# INPUTS
# The partition's routed netlist stands in for its abstract under every
# instance. The parasitics are the final stage's copies for the corner, with
# the capacitance scaled as sign-off scales it. For a top that is not yet routed, FLAT_TOP_ESTIMATE names its
# placed database, whose netlist is written out and whose parasitics are
# estimated from the placement.
set out [setting FLAT_OUT $build_root/flat]
set partition_netlist [input_file FLAT_PARTITION_NETLIST $build_root/trk_ant/final.v]
set partition_spef [input_file FLAT_PARTITION_SPEF $build_root/trk_ant/final_$corner.spef]
set estimate [expr {$flat_level eq "trk_bank" && [setting FLAT_TOP_ESTIMATE ""] ne ""}]
if {$estimate} {
    set top_database [input_file FLAT_TOP_ESTIMATE ""]
    set top_netlist $out/top_estimate_${mode}_$corner.v
    set top_spef $out/top_estimate_${mode}_$corner.spef
} elseif {$flat_level eq "trk_bank"} {
    set top_netlist [input_file FLAT_TOP_NETLIST $build_root/trk_bank/final.v]
    set top_spef [input_file FLAT_TOP_SPEF $build_root/trk_bank/final_$corner.spef]
}
if {!$design_only} { set pending_file [input_file FLAT_PENDING signoff/pending] }
if {[llength $missing]} {
    foreach text $missing { puts "FAIL $text" }
    puts "$check_name: cannot run"
    exit 1
}
file mkdir $out
if {$estimate} {
    puts "ESTIMATE: the top's parasitics are estimated from the placement in $top_database, so every figure of this run is an estimate"
}

# VIEWS
# Liberty comes first, so that an estimate's SPEF is written in its units.
foreach name [dict get $corner_libs $corner] {
    read_liberty [liberty_file $name]
}
if {$estimate} {
    if {[catch {read_db $top_database} message]} { refuse "top database $top_database: $message" }
} else {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs { read_lef $lef }
}

# TOP ESTIMATE
# The placed top holds the partition as its abstract. Its netlist and
# parasitics are written here, and read back like routed ones once the link
# below has replaced the placed design. The database keeps the flow's routing
# layers, which the estimate follows.
if {$estimate} {
    read_rc
    estimate_parasitics -placement -spef_file $top_spef
    write_verilog $top_netlist
}

# NETLISTS
# The hierarchy is kept, so that each partition's SPEF can be read under its
# instance and joined to the top's at the partition's pins.
if {$flat_level eq "trk_bank"} {
    if {[catch {read_verilog $top_netlist} message]} { refuse "top netlist $top_netlist: $message" }
}
if {[catch {read_verilog $partition_netlist} message]} { refuse "partition netlist $partition_netlist: $message" }
if {[catch {link_design -hier $flat_level} message]} { refuse "cannot link $flat_level: $message" }

set partitions {}
if {$flat_level eq "trk_bank"} {
    foreach cell [get_cells *] {
        if {[get_property $cell is_hierarchical] && [string match trk_ant* [get_property $cell ref_name]]} {
            lappend partitions [get_full_name $cell]
        }
    }
    if {![llength $partitions]} { refuse "no instance of trk_ant in $top_netlist" }
    foreach partition $partitions {
        if {![llength [get_cells -quiet $partition/*]]} { refuse "$partition is linked as an empty box, not as the netlist $partition_netlist" }
    }
}

# PARASITICS
if {$flat_level eq "trk_bank"} {
    if {[catch {read_spef $top_spef} message]} { refuse "top SPEF $top_spef: $message" }
    foreach partition $partitions {
        if {[catch {read_spef -path $partition $partition_spef} message]} { refuse "partition SPEF $partition_spef under $partition: $message" }
    }
} elseif {[catch {read_spef $partition_spef} message]} {
    refuse "partition SPEF $partition_spef: $message"
}

# CONSTRAINTS
# The SDC reads SIGNOFF_MODE, and with the tree built it propagates every
# clock and takes the port budgets from the mean arrival at the registers.
set ::clock_tree_built 1
if {[catch {read_sdc constraints/$flat_level.sdc} message]} { refuse "constraints/$flat_level.sdc: $message" }

# ANNOTATION
# Every timed driver must have parasitics, or a file does not belong to its
# netlist. Tie cells and the buffers behind them carry no timing, and an
# estimate leaves them out.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach name [lrange [split $annotation \n] 1 end] {
    set name [string trim $name]
    if {$name eq ""} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { set pin [get_ports -quiet $name] }
    if {![llength $pin]} continue
    if {[get_property $pin slack_max] eq "INF" && [get_property $pin slack_min] eq "INF"} continue
    lappend unannotated $name
}
if {[llength $unannotated]} {
    refuse "[llength $unannotated] timed drivers have no parasitics, so a SPEF does not match its netlist (first [lindex $unannotated 0])"
}
puts [format "flat: %s %s %s read in %d s" $flat_level $mode $corner [expr {[clock seconds] - $started}]]

if {$design_only} return

# ALLOWANCES
set channel [open $pending_file]
set listed {}
foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    dict set listed [lindex [split $line] 0] 1
}
close $channel
set key flat_${mode}_$corner

# SLACK
set report $out/flat_${mode}_$corner.rpt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_checks -path_delay max >> $report
report_checks -path_delay min >> $report
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "flat: %s %s %s setup wns %.3f tns %.2f, hold wns %.3f tns %.2f" $flat_level $mode $corner \
    $setup [total_negative_slack -max] $hold [total_negative_slack -min]]

# BOUNDARY PATHS
# Paths through any pin of a partition: ports into a partition, partition to
# top and back, and the top's own paths that pass through one.
set boundary [get_pins [lmap partition $partitions { string cat $partition /* }]]
foreach side {max min} {
    report_checks -path_delay $side -through $boundary -group_path_count 5 -format end >> $report
    report_checks -path_delay $side -through $boundary -group_path_count 1 -fields {capacitance slew} >> $report
    set worst ""
    foreach path [find_timing_paths -path_delay $side -through $boundary -group_path_count 1] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
    }
    if {$worst eq ""} {
        miss "$key: no $side path crosses a partition's boundary"
        continue
    }
    puts [format "flat: %s %s %s worst %s path across a boundary %.3f ns, %s to %s" $flat_level $mode $corner \
        [dict get {max setup min hold} $side] [get_property $worst slack] \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}

# CLOCK GATES
# Setup and hold of every clock gate's enable against its own clock, with the
# worst path of each side written to the gates' report. A gate without a
# timed enable is a miss.
set gate_report $out/gates_${mode}_$corner.rpt
set gate_pins [get_pins -quiet -hierarchical * -filter "lib_pin_name == GATE && is_hierarchical == false"]
set gate_pins [lsearch -all -inline -regexp [lmap pin $gate_pins {
    expr {[string match sg13g2_slgcp* [get_property [get_cells -of_objects $pin] ref_name]] ? [get_full_name $pin] : ""}
}] {.}]
if {![llength $gate_pins]} { refuse "$key: no clock gate in the design" }
set channel [open $gate_report w]
set worst {setup {INF {}} hold {INF {}}}
foreach name $gate_pins {
    foreach {side delay} {setup max hold min} {
        set paths [find_timing_paths -path_delay $delay -to [get_pins $name] -group_path_count 1]
        if {![llength $paths]} {
            miss "$key: clock gate enable $name has no timed $side path"
            continue
        }
        set slack [get_property [lindex $paths 0] slack]
        puts $channel [format "%-6s %8.3f %s" $side $slack $name]
        if {[lindex [dict get $worst $side] 0] eq "INF" || $slack < [lindex [dict get $worst $side] 0]} {
            dict set worst $side [list $slack $name]
        }
    }
}
foreach {side delay} {setup max hold min} {
    lassign [dict get $worst $side] slack name
    if {$name eq ""} continue
    puts $channel "\nworst $side path to a clock gate's enable"
    close $channel
    report_checks -path_delay $delay -to [get_pins $name] -fields {capacitance slew} >> $gate_report
    set channel [open $gate_report a]
}
close $channel
lassign [dict get $worst setup] gate_setup gate_setup_pin
lassign [dict get $worst hold] gate_hold gate_hold_pin
puts [format "gates %s %s %s: %d enables, setup %.3f at %s, hold %.3f at %s" $flat_level $mode $corner \
    [llength $gate_pins] $gate_setup $gate_setup_pin $gate_hold $gate_hold_pin]
if {$gate_setup < 0 || $gate_hold < 0} {
    miss "$key: a clock gate's enable misses, setup [format %.3f $gate_setup] ns, hold [format %.3f $gate_hold] ns"
}

# UNCONSTRAINED ENDPOINTS
# An input port that drives nothing is no path. An endpoint that the timer
# lists but that a set_max_delay still bounds is reported and passes.
with_output_to_variable setup_check { check_setup -verbose -unconstrained_endpoints -no_clock }
set channel [open $report a]
puts $channel $setup_check
close $channel
set found {clock {} endpoint {}}
set section ""
foreach line [split $setup_check \n] {
    if {[regexp {^\S} $line]} {
        set section [expr {[regexp {unconstrained endpoints} $line] ? "endpoint" : [regexp {unclocked} $line] ? "clock" : ""}]
        continue
    }
    set name [string trim $line]
    if {$section eq "" || $name eq ""} continue
    if {$section eq "clock"} {
        dict lappend found clock $name
        continue
    }
    set port [get_ports -quiet $name]
    if {[llength $port] && [get_property $port direction] eq "input"} {
        set net [get_nets -quiet -of_objects $port]
        if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            dict lappend found endpoint $name
        } else {
            puts "note $key: input $name drives nothing"
        }
        continue
    }
    set target [expr {[llength $port] ? $port : [get_pins -quiet $name]}]
    set bound [expr {[llength $target] ? [find_timing_paths -path_delay max -to $target -group_path_count 1] : {}}]
    if {[llength $bound]} {
        puts [format "note %s: %s has no clocked check but is bounded, slack %.3f ns" $key $name [get_property [lindex $bound 0] slack]]
    } else {
        dict lappend found endpoint $name
    }
}
dict for {section names} $found {
    if {![llength $names]} continue
    set label [dict get {clock "register clock pins without a clock" endpoint "unconstrained endpoints"} $section]
    miss "$key: [llength $names] $label: [join [lrange $names 0 9] " "][expr {[llength $names] > 10 ? " and more" : ""}]"
}

# VERDICT
set line "flat $flat_level $mode $corner setup [format %.3f $setup] hold [format %.3f $hold]"
puts [expr {$estimate ? "$line estimate" : $line}]
if {$setup < 0 || $hold < 0} {
    if {[dict exists $listed $key]} {
        puts "note $key: negative slack allowed by $pending_file"
    } else {
        miss "$key: setup [format %.3f $setup] ns, hold [format %.3f $hold] ns, not listed in $pending_file"
    }
} elseif {[dict exists $listed $key]} {
    puts "note $key: met, so its row in $pending_file can go"
}
puts "flat: report in $report, [expr {[clock seconds] - $started}] s"
if {$misses > 0} {
    puts "flat_timing: $misses misses"
    exit 1
}
puts "flat_timing: pass"
