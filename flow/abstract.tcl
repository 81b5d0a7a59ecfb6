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
read_rc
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

    # One TopMetal1 strap ends 0.13 um beyond the die, and the abstract's
    # bloated obstructions take that extent on every layer, which shuts the
    # north pins in at the top. The obstructions below TopMetal1 are clipped to
    # the die, where their shapes lie.
    set die [[ord::get_db_block] getDieArea]
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set width [expr {[$die xMax] / double($micron)}]
    set height [expr {[$die yMax] / double($micron)}]
    set file [open $build_dir/$level.lef]
    set lines [split [read $file] "\n"]
    close $file
    set output [open $build_dir/$level.lef w]
    set in_obs 0
    set layer ""
    set clipped 0
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
        if {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {}
        if {$in_obs && [regexp {^\s*END\s*$} $line]} { set in_obs 0 }
        if {$in_obs && $layer ne "TopMetal1" && [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;.*)$} $line -> lead x0 y0 x1 y1 tail]} {
            set box [list [expr {max(0.0, $x0)}] [expr {max(0.0, $y0)}] [expr {min($width, $x1)}] [expr {min($height, $y1)}]]
            if {$x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height} { incr clipped }
            set line "$lead[join [lmap value $box { format %g $value }] " "]$tail"
        }
        puts $output $line
    }
    close $output
    puts "abstract: $clipped obstructions clipped to the die"
}
