# Run as: laypnr scripts/cn0_hold_check.tcl, with CN0_HOLD_NETLIST, SIGNOFF_MODE
# and FLOW_LEVEL=trk_ant set (from the root of the twice-patched copy)
source flow/settings.tcl

proc refuse {text} {
    puts "FAIL $text"
    puts "cn0_hold_check: cannot run"
    exit 1
}

# DESIGN
# The netlist alone, at the slow corner, with the partition's constraints of
# the mode. Wires do not matter here, only which paths the constants leave.
set netlist [expr {[info exists ::env(CN0_HOLD_NETLIST)] ? $::env(CN0_HOLD_NETLIST) : ""}]
if {$netlist eq "" || ![file isfile $netlist]} { refuse "no netlist at '$netlist' (CN0_HOLD_NETLIST)" }
set level_held [expr {[info exists ::env(CN0_HOLD_LEVEL)] ? $::env(CN0_HOLD_LEVEL) : 0}]
if {$level_held ni {0 1}} { refuse "CN0_HOLD_LEVEL must be 0 or 1, not '$level_held'" }
foreach name [dict get $corner_libs slow] { read_liberty [liberty_file $name] }
if {[catch {read_verilog $netlist} message]} { refuse "netlist $netlist: $message" }
if {[catch {link_design trk_ant} message]} { refuse "cannot link trk_ant: $message" }
if {[catch {read_sdc constraints/trk_ant.sdc} message]} { refuse "constraints/trk_ant.sdc: $message" }

# ENGINES
# Each engine's estimator loads cn0 while the engine's pass[5] register is
# high. Its logarithm registers must reach every bit of cn0 with load free,
# or the check sees nothing to judge, and none with load held low.
set engines [lsort -unique [lmap cell [get_cells -quiet {u_eng*.u_cn0.cn0*}] { lindex [split [get_full_name $cell] .] 0 }]]
if {![llength $engines]} { refuse "no cn0 register of an estimator in $netlist" }
set misses 0
foreach engine $engines {
    set logs [get_cells -quiet "$engine.u_cn0.log_*"]
    set loads [get_pins -quiet "$engine.u_cn0.cn0*/D"]
    set load_pin [get_pins -quiet "$engine.pass\\\[5\\\]*/Q"]
    if {[llength $logs] != 20 || [llength $loads] != 8 || [llength $load_pin] != 1} {
        refuse "$engine: [llength $logs] logarithm registers, [llength $loads] cn0 inputs and [llength $load_pin] load registers, not 20, 8 and 1"
    }
    set free [llength [find_timing_paths -from $logs -to $loads -group_path_count 1000 -endpoint_path_count 1]]
    if {$free != 8} { refuse "$engine: with load free the logarithms reach $free of the 8 cn0 inputs" }
    set_case_analysis $level_held $load_pin
    set reached [lmap path [find_timing_paths -from $logs -to $loads -group_path_count 1000 -endpoint_path_count 1] {
        get_full_name [get_property $path endpoint]
    }]
    unset_case_analysis $load_pin
    if {[llength $reached]} {
        puts "FAIL $engine: with load at $level_held the logarithms reach [join $reached {, }]"
        incr misses
    } else {
        puts "PASS $engine: with load at $level_held the logarithms reach no cn0 input, with load free all 8"
    }
}
if {$misses} {
    puts "cn0_hold_check: $misses engines fail"
    exit 1
}
puts "cn0_hold_check: pass"
