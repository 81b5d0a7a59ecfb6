source flow/settings.tcl
set corner $::env(FLOW_CORNER)

# DESIGN
# One corner a session, so that each view keeps its own clock-to-output.
read_views $corner
read_db $build_dir/final.odb

# CONSTRAINTS
# The views are written in high-rate mode, with scan_mode held at 0. Left free,
# the reset synchronizer's test bypass would put the whole reset tree into the
# rst_n arc that the top sees. No port gets a driving cell, because the model
# would count it into every arc, and the top brings its own drivers.
set constraints [open constraints/$level.sdc]
set text [read $constraints]
close $constraints
set view_sdc $build_dir/views.sdc
set output [open $view_sdc w]
foreach line [split $text "\n"] {
    if {![string match "*set_driving_cell*" $line]} { puts $output $line }
}
close $output

set ::env(SIGNOFF_MODE) func_hr
set ::clock_tree_built 1
read_sdc $view_sdc
source $platform/setRC.tcl
read_corner_spef $build_dir/final.spef $corner

# VIEWS
# The mean late clock arrival at the registers goes beside the views, for the
# top's tree and repairs.
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[string match RM_* [get_name [get_property [get_property $pin instance] liberty_cell]]]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
}
set insertion [open $build_dir/${level}_$corner.insertion w]
puts $insertion [format %.4f [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
close $insertion
write_timing_model -library_name ${level}_$corner $build_dir/${level}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
}
