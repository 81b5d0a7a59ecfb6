source flow/settings.tcl
set view $::env(HANDOFF_VIEW)
if {$view ni {physical model}} { error "handoff: HANDOFF_VIEW must be physical or model, not $view" }
set handoff $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)
file mkdir $handoff $work
set started [clock seconds]

# PHYSICAL VIEWS
# The netlists and, for the top, the abstract come from the final database
# alone.
if {$view eq "physical"} {
    read_db $build_dir/final.odb
    set block [ord::get_db_block]

    # Fill, decap, tap, end cap and antenna diode masters, found by their LEF
    # class, carry no function and stay out of the logical netlist.
    set physical_only {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
                lappend physical_only [$master getName]
            }
        }
    }
    set removed 0
    foreach instance [$block getInsts] {
        if {[[$instance getMaster] getName] in $physical_only} { incr removed }
    }
    write_verilog -remove_cells $physical_only $handoff/$level.v
    write_verilog -include_pwr_gnd $handoff/${level}_physical.v
    puts "handoff: $level netlists, $removed physical-only instances of [llength [$block getInsts]] left out of $level.v"

    # The partition's abstract is the one the top was built on. The top's
    # blocks every layer that it uses over the whole die, so that the chip
    # routes nothing over it and joins it only at its pins.
    if {$level eq "trk_bank"} {
        write_abstract_lef -bloat_occupied_layers $handoff/$level.lef
    }
    puts "handoff: $level physical views in [expr {[clock seconds] - $started}] s"
}

# TIMING MODEL
# One level, one mode and one corner a session. With several corners in one
# session the fast model would take the slow clock-to-output and hide hold.
if {$view eq "model"} {
    set mode $::env(SIGNOFF_MODE)
    set corner $::env(FLOW_CORNER)
    foreach name [dict get $corner_libs $corner] {
        read_liberty [liberty_file $name]
    }
    if {$level eq "trk_bank"} { read_liberty $handoff/trk_ant_${mode}_$corner.lib }
    read_db $build_dir/final.odb

    # No port gets a driving cell, because the model would count it into every
    # arc, and the chip brings its own drivers.
    set constraints [open constraints/$level.sdc]
    set text [read $constraints]
    close $constraints
    set model_sdc $work/${level}_${mode}_model.sdc
    set output [open $model_sdc w]
    foreach line [split $text "\n"] {
        if {![string match "*set_driving_cell*" $line]} { puts $output $line }
    }
    close $output
    set ::clock_tree_built 1
    read_sdc $model_sdc
    read_rc

    # The typical corner reads the nominal extraction, the others its scaled copies.
    read_spef $build_dir/[dict get {slow final_slow.spef typ final.spef fast final_fast.spef} $corner]
    write_timing_model -library_name ${level}_${mode}_$corner $handoff/${level}_${mode}_$corner.lib
    puts [format "handoff: %s %s %s model, setup wns %.3f, hold wns %.3f, in %d s" $level $mode $corner \
        [worst_slack -max] [worst_slack -min] [expr {[clock seconds] - $started}]]
}
