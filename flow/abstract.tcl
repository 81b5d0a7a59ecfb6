source flow/settings.tcl
set corner $::env(FLOW_CORNER)

# DESIGN
# One corner a session, so that each view keeps its own clock-to-output.
read_views $corner
read_db $build_dir/placed.odb

# The views are written in high-rate mode, with scan_mode held at 0. Left free,
# the reset synchronizer's test bypass would put the whole reset tree into the
# rst_n arc that the top sees.
set ::env(SIGNOFF_MODE) func_hr
set ::timing_view 1
read_sdc constraints/$level.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# VIEWS
write_timing_model -library_name ${level}_$corner $build_dir/${level}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
}
