source flow/settings.tcl

# DESIGN
read_views {*}$repair_corners
read_db $build_dir/eco.odb
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
read_rc

# CHECKS
check_placement -verbose
check_antennas
check_power_grid -net VDD
check_power_grid -net VSS

# Every signal net with two pins or more carries a wire, or the stage stops.
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} { lappend unrouted [$net getName] }
}
puts "final: [llength $unrouted] unrouted nets"
if {[llength $unrouted]} { error "final: unrouted nets [lrange $unrouted 0 9]" }

# HAND-OFF
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# PARASITICS
extract_spef $build_dir/final.spef $repair_corners
report_corners final
report_clock_skew
report_design_area

# GDS
# The cells' and macros' layouts are merged into the routed DEF by KLayout. The
# top takes the partition's own GDS for its instances.
set lefs [list $tech_lef $cell_lef {*}$macro_lefs]
set layouts $gds_files
if {$level eq "trk_bank"} {
    lappend lefs $build_root/trk_ant/trk_ant.lef
    lappend layouts $build_root/trk_ant/final.gds
}
exec $::env(PYTHON_EXE) flow/gds.py $build_dir/final.def $build_dir/final.gds $gds_tech $platform/sg13g2.map \
    {*}$lefs -- {*}$layouts >@ stdout 2>@ stderr
