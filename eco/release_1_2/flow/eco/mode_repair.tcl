source flow/settings.tcl

# ECO AND MODE
# A release 1.2 ECO's routed database, timed in the mode that SIGNOFF_MODE
# names. The constraints are read afresh in this session, so the mode's case
# analysis is the only one in force. Only the ECO's own cells (ECO_PREFIX) and
# the nets that its edit touched may change; every other cell and net is held.
set mode $::env(SIGNOFF_MODE)
set eco_dir $::env(ECO_DIR)
set eco_prefix $::env(ECO_PREFIX)

read_views {*}$repair_corners
read_db $eco_dir/eco.odb
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
read_rc
apply_routing_layers
read_corner_spef $eco_dir/eco.spef $repair_corners
report_corners "mode_repair $mode start"
set block [ord::get_db_block]

set touched {}
set channel [open $eco_dir/eco_nets.txt]
foreach net_name [split [string trim [read $channel]] "\n"] { dict set touched $net_name 1 }
close $channel

# A round runs while setup keeps less than half the ECO's setup margin, hold
# fails or a pin breaks its fanout, slew or capacitance limit, as in the
# partition's edit stage.
proc clean {} {
    global eco_setup_margin
    set electrical [expr {[sta::max_fanout_violation_count] + [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    return [expr {[worst_slack -max] >= $eco_setup_margin / 2.0 && [worst_slack -min] >= 0 && $electrical == 0}]
}

set rerouted 0
set created {}
set resized {}
for {set round 1} {$round <= $eco_rounds} {incr round} {
    if {[clean]} break
    remove_fillers
    set before {}
    set held {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {![string match $eco_prefix* [$inst getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && ![dict exists $touched [$net getName]] && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    global_route -start_incremental
    repair_design
    repair_timing -setup -skip_pin_swap -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $hold_margin
    foreach object $held { $object setDoNotTouch 0 }

    # Cells of the start stay where they are while new and resized ones are legalized.
    set statuses {}
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]] || [string match $eco_prefix* [$inst getName]]} continue
        dict set statuses [$inst getName] [$inst getPlacementStatus]
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    }
    detailed_placement
    set nets {}
    foreach inst [$block getInsts] {
        set inst_name [$inst getName]
        if {[dict exists $statuses $inst_name]} { $inst setPlacementStatus [dict get $statuses $inst_name] }
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {[dict exists $before $inst_name] && [dict get $before $inst_name] eq $now} continue
        if {![dict exists $before $inst_name]} {
            lappend created [list $inst_name [[$inst getMaster] getName]]
        } elseif {[lindex [dict get $before $inst_name] 0] ne [lindex $now 0]} {
            lappend resized [list $inst_name [lindex [dict get $before $inst_name] 0] [lindex $now 0]]
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set touched [$net getName] 1
                lappend nets [$net getName]
            }
        }
    }

    # The nets of moved, new and resized cells are routed again.
    foreach net_name [lsort -unique $nets] {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} continue
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        incr rerouted
    }
    global_route -end_incremental
    filler_placement $filler_cells
    global_connect
    check_placement -verbose
    detailed_route -output_drc $eco_dir/mode_repair_${mode}_drc.rpt -verbose 1
    check_antennas
    write_db $eco_dir/eco.odb
    extract_spef $eco_dir/eco.spef $repair_corners
    report_corners "mode_repair $mode round $round"
}

# RESULTS
# Added and resized cells join the ECO's list of changes.
if {[llength $created] || [llength $resized]} {
    write_def $eco_dir/eco.def
    set report [open $eco_dir/eco_changes.txt a]
    foreach entry $created { puts $report "added [join $entry]" }
    foreach entry $resized { puts $report "resized [join $entry]" }
    puts $report "rerouted $rerouted"
    close $report
    set report [open $eco_dir/eco_nets.txt w]
    foreach net_name [lsort [dict keys $touched]] { puts $report $net_name }
    close $report
}
report_corners "mode_repair $mode"
puts [format "mode_repair %s: setup wns %.3f, hold wns %.3f, %d fanout, %d slew and %d capacitance violations, %d cells added, %d resized, %d nets routed again" \
    $mode [worst_slack -max] [worst_slack -min] [sta::max_fanout_violation_count] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] [llength $created] [llength $resized] $rerouted]
if {![clean]} { puts "mode_repair $mode: slack or electrical limits left unmet after $eco_rounds rounds" }
