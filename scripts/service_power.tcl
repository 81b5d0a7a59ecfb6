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
    puts "service_power: cannot run"
    exit 1
}

# WINDOW, MODE AND CORNER
set window [setting SERVICE_WINDOW ""]
set mode [setting SIGNOFF_MODE ""]
set corner [setting FLOW_CORNER ""]
if {$window eq ""} { refuse "SERVICE_WINDOW names no window" }
if {$mode ni {func_hr func_sv}} { refuse "SIGNOFF_MODE must be func_hr or func_sv, not '$mode'" }
if {$corner ni {typ slow}} { refuse "FLOW_CORNER must be typ or slow, not '$corner'" }

# INPUTS
set out [setting SERVICE_OUT $build_root/service_power]
set top_netlist [input_file SERVICE_TOP_NETLIST $build_root/trk_bank/final.v]
set top_spef [input_file SERVICE_TOP_SPEF $build_root/trk_bank/final_$corner.spef]
set partition_netlist [input_file SERVICE_PARTITION_NETLIST $build_root/trk_ant/final.v]
set partition_spef [input_file SERVICE_PARTITION_SPEF $build_root/trk_ant/final_$corner.spef]
set saif [input_file SERVICE_SAIF ""]
set scope [setting SERVICE_SCOPE trk_power_tb/dut]
if {[llength $missing]} {
    foreach text $missing { puts "FAIL $text" }
    puts "service_power: cannot run"
    exit 1
}
file mkdir $out
set key ${window}_$corner

# VIEWS
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
foreach name [dict get $corner_libs $corner] {
    read_liberty [liberty_file $name]
}

# NETLISTS
# The partition's routed netlist stands under each of the four instances,
# with the hierarchy kept for the partition's SPEF.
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

# PARASITICS
if {[catch {read_spef $top_spef} message]} { refuse "top SPEF $top_spef: $message" }
foreach partition $partitions {
    if {[catch {read_spef -path $partition $partition_spef} message]} { refuse "partition SPEF $partition_spef under $partition: $message" }
}

# CONSTRAINTS
set ::clock_tree_built 1
if {[catch {read_sdc constraints/trk_bank.sdc} message]} { refuse "constraints/trk_bank.sdc: $message" }

# ACTIVITY
if {[catch {read_saif -scope $scope $saif} message]} { refuse "activity $saif: $message" }

# Pins of leaf cells, and clock pins of registers, latches and macros, with
# their activity's origin. Only pins annotated from the SAIF count.
set pins 0
set pins_saif 0
set clock_pins 0
set clock_pins_saif 0
foreach pin [get_pins -hierarchical * -filter "is_hierarchical == false"] {
    incr pins
    set origin [lindex [get_property $pin activity] 2]
    if {$origin eq "saif"} { incr pins_saif }
    if {[get_property $pin is_register_clock]} {
        incr clock_pins
        if {$origin eq "saif"} { incr clock_pins_saif }
    }
}
if {$pins == 0 || $clock_pins == 0} { refuse "$key: no pins or no register clock pins found" }
set pin_share [expr {100.0 * $pins_saif / $pins}]
set clock_share [expr {100.0 * $clock_pins_saif / $clock_pins}]
puts [format "service_power: %s pins from the SAIF %d of %d (%.2f%%), register clock pins %d of %d (%.2f%%)" \
    $key $pins_saif $pins $pin_share $clock_pins_saif $clock_pins $clock_share]

# POWER OF EVERY LEAF INSTANCE
# Internal, switching and leakage power in W, with the master's name. The
# allocation to units is made from the netlists afterwards.
set scene [sta::cmd_scene]
set table $out/$key.power
set handle [open $table w]
puts $handle "# window $window mode $mode corner $corner saif $saif pins_saif $pins_saif pins $pins clock_pins_saif $clock_pins_saif clock_pins $clock_pins"
set instances 0
set sum 0.0
foreach cell [get_cells -hierarchical * -filter "is_hierarchical == false"] {
    lassign [sta::instance_power $cell $scene] internal switching leakage total
    puts $handle [format "%s %s %.6e %.6e %.6e" [get_full_name $cell] [get_property $cell ref_name] $internal $switching $leakage]
    set sum [expr {$sum + $internal + $switching + $leakage}]
    incr instances
}
close $handle

# The instances must add up to the design's total.
with_output_to_variable report { report_power -digits 6 }
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $report -> total] || ![string is double -strict $total]} {
    refuse "$key: no Total row in the power report"
}
if {$total <= 0 || abs($sum - $total) > 0.001 * $total} {
    puts [format "FAIL %s: the instances add up to %.6f W against a total of %.6f W" $key $sum $total]
    puts "service_power: fail"
    exit 1
}
puts [format "service_power: %s %d instances, %.3f mW, table %s, %d s" $key $instances [expr {1000.0 * $total}] $table \
    [expr {[clock seconds] - $started}]]
