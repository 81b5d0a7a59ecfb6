source flow/settings.tcl
set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "placed"}]

# VIEWS
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
if {$level eq "trk_bank"} { read_lef $build_root/trk_ant/trk_ant.lef }
read_def $build_dir/$stage.def

# PICTURE
save_image -width 1600 $build_dir/$stage.png
