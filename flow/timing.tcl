source flow/settings.tcl
set mode $::env(SIGNOFF_MODE)

# DESIGN
read_views slow
read_db $build_dir/placed.odb
read_sdc constraints/$level.sdc
read_rc
estimate_parasitics -placement

# REPORTS
# Ideal clocks before the tree, slow corner, derates and uncertainties as the
# constraints give them.
set report $build_dir/timing_$mode.rpt
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} >> $report
puts "timing $level $mode: wns [format %.3f [worst_slack -max]] tns [format %.2f [total_negative_slack -max]]"
