set ::env(FLOW_LEVEL) trk_bank
source flow/settings.tcl
set started [clock seconds]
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
    puts "power_report: cannot run"
    exit 1
}

proc fail {text} {
    puts "FAIL $text"
    puts "power_report: fail"
    exit 1
}

# MODE AND CORNER
set mode [setting SIGNOFF_MODE ""]
set corner [setting FLOW_CORNER ""]
if {$mode ni {func_hr func_sv}} { refuse "SIGNOFF_MODE must be func_hr or func_sv, not '$mode'" }
if {$corner ni {typ slow fast}} { refuse "FLOW_CORNER must be typ, slow or fast, not '$corner'" }

# INPUTS
# Each mode takes the activity of its own run of the testbench: the workload
# for high rate, the survey run for survey.
set test [dict get {func_hr workload func_sv survey} $mode]
set out [setting POWER_OUT $build_root/power]
set top_netlist [input_file POWER_TOP_NETLIST $build_root/trk_bank/final.v]
set top_spef [input_file POWER_TOP_SPEF $build_root/trk_bank/final_$corner.spef]
set partition_netlist [input_file POWER_PARTITION_NETLIST $build_root/trk_ant/final.v]
set partition_spef [input_file POWER_PARTITION_SPEF $build_root/trk_ant/final_$corner.spef]
set saif [input_file POWER_ACTIVITY $build_root/power_activity/$test.saif]
set scope [setting POWER_SCOPE trk_bank_tb/dut]
if {[llength $missing]} {
    foreach text $missing { puts "FAIL $text" }
    puts "power_report: cannot run"
    exit 1
}
file mkdir $out
set key ${mode}_$corner

# VIEWS
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
foreach name [dict get $corner_libs $corner] {
    read_liberty [liberty_file $name]
}

# NETLISTS
# The partition's routed netlist stands in for its abstract under each of the
# four instances, with the hierarchy kept for the partition's SPEF.
if {[catch {read_verilog $top_netlist} message]} { refuse "top netlist $top_netlist: $message" }
if {[catch {read_verilog $partition_netlist} message]} { refuse "partition netlist $partition_netlist: $message" }
if {[catch {link_design -hier trk_bank} message]} { refuse "cannot link trk_bank: $message" }
set partitions {}
foreach cell [get_cells *] {
    if {[get_property $cell is_hierarchical] && [string match trk_ant* [get_property $cell ref_name]]} {
        lappend partitions [get_full_name $cell]
    }
}
if {[llength $partitions] != 4} { refuse "[llength $partitions] instances of trk_ant in $top_netlist, 4 expected" }
foreach partition $partitions {
    if {![llength [get_cells -quiet $partition/*]]} { refuse "$partition is linked as an empty box" }
}

# PARASITICS
if {[catch {read_spef $top_spef} message]} { refuse "top SPEF $top_spef: $message" }
foreach partition $partitions {
    if {[catch {read_spef -path $partition $partition_spef} message]} { refuse "partition SPEF $partition_spef under $partition: $message" }
}

# Every driver of a net with loads must have parasitics, or a SPEF does not
# belong to its netlist. Outputs left open, such as the unused read port of
# the partition's macros, have none.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach name [lrange [split $annotation \n] 1 end] {
    set name [string trim $name]
    if {$name eq ""} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { set pin [get_ports -quiet $name] }
    if {![llength $pin]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input && is_hierarchical == false"]]} {
        lappend unannotated $name
    }
}
if {[llength $unannotated]} {
    refuse "[llength $unannotated] drivers of loaded nets have no parasitics, so a SPEF does not match its netlist (first [lindex $unannotated 0])"
}

# CONSTRAINTS
set ::clock_tree_built 1
if {[catch {read_sdc constraints/trk_bank.sdc} message]} { refuse "constraints/trk_bank.sdc: $message" }
puts [format "power: %s %s read in %d s" $mode $corner [expr {[clock seconds] - $started}]]

# ACTIVITY
# Every pin takes its activity from the SAIF. The timer keeps the clocks'
# own rates on the source clocks' nets ahead of the muxes, where the bench
# runs the same rates.
if {[catch {read_saif -scope $scope $saif} message]} { refuse "activity $saif: $message" }
with_output_to_variable annotation { report_activity_annotation }
if {![regexp -line {^saif\s+(\d+)$} $annotation -> annotated_pins] || ![regexp -line {^unannotated\s+(\d+)$} $annotation -> unannotated_pins]} {
    refuse "no annotation counts from the SAIF under $scope in $saif"
}

# Nets by the origin of the activity that the power takes at their driver.
# Only the source clocks' trees take their clocks' rates instead, so a SAIF
# of the same netlists reaches well over 99%.
set origins {}
set drivers [concat [get_pins -hierarchical * -filter "direction == output && is_hierarchical == false"] [all_inputs]]
foreach driver $drivers {
    if {![llength [get_nets -quiet -of_objects $driver]]} continue
    dict incr origins [lindex [get_property $driver activity] 2]
}
set nets [tcl::mathop::+ 0 {*}[dict values $origins]]
set from_saif [expr {[dict exists $origins saif] ? [dict get $origins saif] : 0}]
set share [expr {$nets ? 100.0 * $from_saif / $nets : 0.0}]
puts [format "power: %s %s pins from the SAIF %d, without %d; nets %d by origin: %s" $mode $corner \
    $annotated_pins $unannotated_pins $nets [join [lmap {origin count} $origins { string cat $origin " " $count }] ", "]]
if {$share < 99.0} {
    fail [format "%s: %.2f%% of the nets take their activity from %s under %s, at least 99%% expected" \
        $key $share $saif $scope]
}

# Each mux output must have toggled at the mode's tracking rate in the
# window, or the SAIF comes from the other run or its duration is wrong.
foreach clock [get_clocks {TCLK_A* TCLK_T}] {
    set period [get_property $clock period]
    set expected [expr {2.0 / ($period * 1e-9)}]
    foreach pin [get_property $clock sources] {
        lassign [get_property $pin activity] rate duty origin
        if {$origin ne "saif" || abs($rate / $expected - 1.0) > 0.01} {
            fail [format "%s: %s toggled %.4g times a second at %s (%s) in %s, %.4g expected at %.4f ns" \
                $key [get_name $clock] $rate [get_full_name $pin] $origin $saif $expected $period]
        }
    }
}

# POWER
# Categories from the timer's groups: clock network is the Clock group's
# internal and switching power, registers the Sequential group's, logic the
# Combinational group's and macros the Macro group's. Leakage is the Total
# row's leakage, of every group together.
set report $out/power_$key.rpt
report_power -digits 4 > $report
set handle [open $report]
set text [read $handle]
close $handle
set groups {}
foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
        fail "$key: no $group row in $report"
    }
    foreach figure [list $internal $switching $leakage $total] {
        if {![string is double -strict $figure]} { fail "$key: $group row of $report reads '$figure'" }
    }
    dict set groups $group [list $internal $switching $leakage $total]
}
if {[lindex [dict get $groups Pad] 3] != 0} { fail "$key: the timer puts power into pads, which the block does not have" }

proc dynamic {group} {
    lassign [dict get $::groups $group] internal switching
    expr {1000.0 * ($internal + $switching)}
}
set figures [list \
    clock [dynamic Clock] \
    registers [dynamic Sequential] \
    logic [dynamic Combinational] \
    macros [dynamic Macro] \
    leakage [expr {1000.0 * [lindex [dict get $groups Total] 2]}]]
set total [expr {1000.0 * [lindex [dict get $groups Total] 3]}]
set sum [tcl::mathop::+ {*}[dict values $figures]]
if {$total <= 0 || abs($sum - $total) > 0.001 * $total} {
    fail [format "%s: the categories add up to %.3f mW against a total of %.3f mW" $key $sum $total]
}

# RESULT
set line "power $mode $corner"
dict for {name figure} $figures { append line [format " %s %.3f" $name $figure] }
append line [format " total %.3f mW saif_nets %.2f%%" $total $share]
puts $line
puts "power_report: report in $report, [expr {[clock seconds] - $started}] s"
