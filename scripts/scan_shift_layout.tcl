# Run in OpenROAD with FLOW_LEVEL, SCAN_LAYOUT (a DEF or a Verilog netlist),
# SCAN_NETLIST and SCAN_TABLE set. Any error ends with exit status 1.

if {[catch {

# VIEWS
source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
if {$level eq "trk_bank"} { read_lef $build_root/trk_ant/trk_ant.lef }

# LAYOUT
set layout $::env(SCAN_LAYOUT)
if {[string match *.def $layout]} {
    read_def $layout
    write_verilog $::env(SCAN_NETLIST)
} else {
    read_verilog $layout
    link_design $level
    file copy -force $layout $::env(SCAN_NETLIST)
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} { error "no design in $layout" }

# CHAINS
# Each chain is followed from its scan input through the buffers and inverters
# that repair adds to the next scan flop's SCD, or into a block's scan input
# and on from the block's matching scan output, until a scan output port.
set scan_masters [dict values $scan_twins]

# The next step from a net: {flop INST NET PARITY}, {block INST BIT NET PARITY},
# {port NAME NET PARITY} or {open "" NET PARITY}.
proc next_step {net parity} {
    global scan_masters
    set frontier [list [list $net $parity]]
    for {set depth 0} {$depth < 20 && [llength $frontier]} {incr depth} {
        set through {}
        foreach entry $frontier {
            lassign $entry net parity
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName] $net $parity] }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SCD" && [$master getName] in $scan_masters} {
                    return [list flop $inst $net $parity]
                }
                if {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
                    return [list block $inst $bit $net $parity]
                }
                if {[regexp {^sg13g2_(buf_|dlygate)} [$master getName]]} {
                    set output [[$inst findITerm X] getNet]
                    if {$output ne "NULL"} { lappend through [list $output $parity] }
                }
                if {[regexp {^sg13g2_inv_} [$master getName]]} {
                    set output [[$inst findITerm Y] getNet]
                    if {$output ne "NULL"} { lappend through [list $output [expr {!$parity}]] }
                }
            }
        }
        set frontier $through
    }
    return [list open "" $net $parity]
}

# One line a chain: its index, the scan flops on it, whether it inverts,
# where it ends and the blocks' chains that it passes through.
set table [open $::env(SCAN_TABLE) w]
set on_chains 0
set scan_ins [lsort -dictionary [lmap bterm [$block getBTerms] {
    if {![regexp {^scan_in\[\d+\]$} [$bterm getName]]} continue
    $bterm getName
}]]
foreach name $scan_ins {
    regexp {\[(\d+)\]} $name -> index
    set net [[$block findBTerm $name] getNet]
    set flops 0
    set parity 0
    set blocks {}
    set end open
    while {$net ne "NULL" && $flops <= 100000} {
        set step [next_step $net $parity]
        set kind [lindex $step 0]
        if {$kind eq "flop"} {
            lassign $step kind inst net parity
            incr flops
            set net [[$inst findITerm Q] getNet]
        } elseif {$kind eq "block"} {
            lassign $step kind inst bit net parity
            lappend blocks "[$inst getName]:$bit"
            set net [[$inst findITerm "scan_out\[$bit\]"] getNet]
        } else {
            lassign $step kind end net parity
            if {$kind eq "open"} { set end open }
            break
        }
    }
    puts $table "$index $flops $parity $end $blocks"
    puts "scan chain $index: $flops flops, ends at $end [expr {[llength $blocks] ? "through $blocks" : ""}]"
    incr on_chains $flops
}

# Every scan flop of the layout, to hold the chains' sum against.
set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} { incr scan_flops }
}
puts $table "total $scan_flops"
close $table
puts "scan flops: $scan_flops in the layout, $on_chains on chains"

} message]} {
    puts "scan_shift_layout: $message"
    exit 1
}
exit 0
