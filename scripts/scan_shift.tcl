#!/usr/bin/env tclsh
# Usage: tclsh scripts/scan_shift.tcl LEVEL LAYOUT [PARTITION_LAYOUT]
# A layout is a DEF or a Verilog netlist. The top takes the partition's into
# each of its four blocks.

set margin 64
set seed 1
set start [clock seconds]

proc run {log args} {
    if {[catch {exec {*}$args >& $log} message]} {
        error "[lindex $args 0] failed, see $log"
    }
}

# Chain table of one layout: index -> {flops inverted end blocks}, and the
# layout's scan flop count.
proc read_table {file} {
    set chains {}
    set total -1
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        if {[regexp {^total (\d+)} $line -> total]} continue
        if {[llength $line] >= 4} {
            dict set chains [lindex $line 0] [lrange $line 1 end]
        }
    }
    close $handle
    return [list $chains $total]
}

if {[catch {

lassign $argv level layout partition_layout
if {$level ni {trk_ant trk_bank} || $layout eq "" || ($level eq "trk_bank" && $partition_layout eq "")} {
    error "usage: tclsh scripts/scan_shift.tcl trk_ant LAYOUT | trk_bank LAYOUT PARTITION_LAYOUT"
}
foreach file [list $layout $partition_layout] {
    if {$file ne "" && ![file readable $file]} { error "cannot read $file" }
}
set work [file join [expr {[info exists env(SCAN_BUILD)] ? $env(SCAN_BUILD) : "build/scan"}] $level]
file delete -force $work
file mkdir $work

# NETLISTS AND CHAINS
# Each layout is written out as a netlist, and its chains are traced in it.
set sources [expr {$level eq "trk_bank" ? [list trk_ant $partition_layout trk_bank $layout] : [list trk_ant $layout]}]
dict for {module source} $sources {
    set env(FLOW_LEVEL) $module
    set env(SCAN_LAYOUT) $source
    set env(SCAN_NETLIST) $work/$module.v
    set env(SCAN_TABLE) $work/$module.chains
    run $work/$module.layout.log openroad -threads 1 -no_splash -exit scripts/scan_shift_layout.tcl
    lassign [read_table $work/$module.chains] chains($module) total($module)
    puts "$module: [dict size $chains($module)] chains and $total($module) scan flops in $source"
}

# EXPECTED LENGTHS
# A chain through a block adds the block's own chain, which must end on the
# block's scan output of the same bit.
set faults {}
set on_chains 0
set expected [open $work/expected.txt w]
set longest 0
dict for {index entry} $chains($level) {
    lassign $entry flops inverted end
    set blocks [lrange $entry 3 end]
    incr on_chains $flops
    if {$end ne "scan_out\[$index\]"} { lappend faults "chain $index ends at $end in the layout" }
    foreach segment $blocks {
        lassign [split $segment :] inst bit
        lassign [dict get $chains(trk_ant) $bit] inner_flops inner_inverted inner_end
        if {$inner_end ne "scan_out\[$bit\]"} { lappend faults "chain $index: $inst chain $bit ends at $inner_end" }
        incr flops $inner_flops
        set inverted [expr {$inverted ^ $inner_inverted}]
    }
    puts $expected "$index $flops $inverted"
    set longest [expr {max($longest, $flops)}]
}
close $expected
if {$level eq "trk_bank"} {
    set inner 0
    dict for {bit entry} $chains(trk_ant) { incr inner [lindex $entry 0] }
    if {$inner != $total(trk_ant)} { lappend faults "partition: $inner of $total(trk_ant) scan flops on chains" }
}
if {$on_chains != $total($level)} { lappend faults "$level: $on_chains of $total($level) scan flops on chains" }

# CELL MODELS
# Functional models from the kit's Liberty. The clock gates' statetables
# give no function, so their models come from tests/scan. The macros are
# empty shells: in shift no flop takes their outputs.
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cells_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set macro_libs [list \
    $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib]
set commands [list \
    "read_liberty -ignore_miss_func $cells_lib" \
    "select -assert-none sg13g2_lgcp_1 sg13g2_slgcp_1" \
    "check -assert" \
    "write_verilog -noattr $work/cells.v" \
    "design -reset" \
    "read_liberty -lib $macro_libs" \
    "write_verilog -noattr -blackboxes $work/macros.v"]
run $work/cells.log yosys -q -p [join $commands "; "]

# CYCLE MODEL
# At the top the partition is built once, as a hierarchical block, and serves
# all four instances: that takes half the time of a flat build. The model
# runs for well under a second, so its C++ is compiled without optimization.
set chain_count [dict size $chains($level)]
set cycles [expr {$longest + $margin}]
set files [list $work/cells.v $work/macros.v {*}[lsort [glob tests/scan/sg13g2_*.sv]]]
foreach module [dict keys $sources] { lappend files $work/$module.v }
lappend files tests/scan/trk_scan_shift_tb.sv
set options {}
if {$level eq "trk_bank"} {
    set handle [open $work/hierarchy.vlt w]
    puts $handle "`verilator_config\nhier_block -module \"trk_ant\""
    close $handle
    set options [list --hierarchical +define+SCAN_TOP $work/hierarchy.vlt]
}
run $work/verilate.log verilator --binary --timing --timescale 1ns/1ps -j 4 --threads 1 \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --top-module trk_scan_shift_tb -GCHAINS=$chain_count -GCYCLES=$cycles -GMARGIN=$margin {*}$options \
    --Mdir $work/model -o trk_scan_shift {*}$files
puts "cycle model built after [expr {[clock seconds] - $start}] s"

# SHIFT
# The bench reports each chain and stops with an error on any miss.
set shift_failed [catch {
    exec $work/model/trk_scan_shift +verilator+rand+reset+2 +verilator+seed+$seed +expected=$work/expected.txt >& $work/shift.log
}]
set handle [open $work/shift.log]
set shift_log [read $handle]
close $handle
foreach line [split $shift_log \n] {
    if {[regexp {^chain|scan shift:} $line]} { puts $line }
}
if {$shift_failed || ![regexp {scan shift: \d+ chains pass} $shift_log]} {
    lappend faults "the shift simulation fails, see $work/shift.log"
}

foreach fault $faults { puts "FAIL $fault" }
puts "scan_shift $level: [expr {[llength $faults] ? "fail" : "pass"}] in [expr {[clock seconds] - $start}] s"
exit [expr {[llength $faults] > 0}]

} message]} {
    puts "scan_shift: $message"
    exit 1
}
