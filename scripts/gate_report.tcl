# Run as: laypnr scripts/gate_report.tcl, with FLOW_LEVEL, FLOW_BUILD and GATE_REPORT
source flow/settings.tcl

proc refuse {text} {
    puts "FAIL $text"
    puts "gate_report: cannot run"
    exit 1
}

set database $build_dir/final.odb
if {![file isfile $database]} { refuse "no final database at $database" }
set output [expr {[info exists ::env(GATE_REPORT)] ? $::env(GATE_REPORT) : "$build_dir/gates.txt"}]
read_db $database
set block [ord::get_db_block]
set unit [$block getDefUnits]

# SINKS BELOW A NET
# Through the tree's buffers and inverters to the clock pins of registers,
# latches and macros.
proc sinks_below {net} {
    set sinks {}
    set nets [list $net]
    set buffers 0
    while {[llength $nets]} {
        set next {}
        foreach current $nets {
            foreach iterm [$current getITerms] {
                if {[$iterm getIoType] ne "INPUT"} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)} $master]} {
                    incr buffers
                    foreach out [$inst getITerms] {
                        if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                    }
                } else {
                    lappend sinks $inst
                }
            }
        }
        set nets $next
    }
    return [list $sinks $buffers]
}

set channel [open $output w]
puts $channel [format "%-44s %9s %9s %6s %8s %9s %9s %9s" gate x_um y_um sinks buffers centre_um farthest span_um]
set gates 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
    set gclk [$inst findITerm GCLK]
    if {$gclk eq "NULL" || [$gclk getNet] eq "NULL"} { refuse "[$inst getName] drives no net" }
    lassign [sinks_below [$gclk getNet]] sinks buffers
    if {![llength $sinks]} { refuse "[$inst getName] clocks no register" }
    lassign [$inst getLocation] gx gy
    set xs {}
    set ys {}
    foreach sink $sinks {
        lassign [$sink getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set cx [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set cy [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
    set farthest 0.0
    foreach x $xs y $ys {
        set d [expr {abs($x - $gx) + abs($y - $gy)}]
        if {$d > $farthest} { set farthest $d }
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    puts $channel [format "%-44s %9.1f %9.1f %6d %8d %9.1f %9.1f %9.1f" [$inst getName] \
        [expr {double($gx) / $unit}] [expr {double($gy) / $unit}] [llength $sinks] $buffers \
        [expr {(abs($cx - $gx) + abs($cy - $gy)) / $unit}] [expr {$farthest / $unit}] [expr {$span / $unit}]]
    incr gates
}
close $channel
if {!$gates} { refuse "no clock gate in $database" }
puts "gate_report: $level $gates gates, table in $output"
