source flow/settings.tcl
set stage $::env(FLOW_STAGE)
set mode $::env(SIGNOFF_MODE)
set corner $::env(FLOW_CORNER)

# DESIGN
# One mode and one corner a session, as sign-off times them.
read_views $corner
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
read_rc
if {$stage eq "final"} {
    read_corner_spef $build_dir/final.spef $corner
} else {
    estimate_parasitics -placement
}

# SLACK
set report $build_dir/report_${stage}_${mode}_$corner.rpt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_checks -path_delay max >> $report
report_checks -path_delay min >> $report
report_clock_latency >> $report

# CLOCK ARRIVAL AT REGISTERS
# Late arrivals at the flops' clock pins, derates included; the macros' pins
# are tapped early on purpose and stay out of these figures.
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[string match RM_* [get_name [get_property [get_property $pin instance] liberty_cell]]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} { lappend arrivals $arrival }
}
set arrivals [lsort -real $arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

puts [format "%s %s %s %s: setup wns %.3f tns %.2f, hold wns %.3f tns %.2f, clock at flops %.3f / %.3f / %.3f ns" \
    $level $stage $mode $corner [worst_slack -max] [total_negative_slack -max] \
    [worst_slack -min] [total_negative_slack -min] \
    [lindex $arrivals 0] $mean [lindex $arrivals end]]
