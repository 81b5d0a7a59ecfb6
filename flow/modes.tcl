# TIMING MODES
# From the tree on, every repair times the three modes at both repair corners
# at once. Each mode and corner is a timing mode of its own with one scene, so
# that its constraints can carry that corner's port references. The session's
# first mode keeps the library corners of read_views and loses the flow's own
# constraints, so nothing is timed there.
set timing_modes {func_hr func_sv shift}

proc mode_scenes {} {
    global timing_modes repair_corners
    set scenes {}
    foreach mode $timing_modes {
        foreach corner $repair_corners { lappend scenes [list ${mode}_$corner $mode $corner] }
    }
    return $scenes
}

proc corner_libraries {corner} {
    global corner_libs level build_root
    set files [lmap name [dict get $corner_libs $corner] { liberty_file $name }]
    if {$level eq "trk_bank"} { lappend files $build_root/trk_ant/trk_ant_$corner.lib }
    return $files
}

# Each call reads every mode's constraints again, as the port budgets count
# from the registers nearest the mean clock arrival of the moment.
proc read_modes {} {
    global level
    set new [expr {![info exists ::mode_scenes_made]}]
    if {$new} { set_mode libraries }
    foreach entry [mode_scenes] {
        lassign $entry name mode corner
        set_mode $name
        if {$new} { define_scene $name -mode $name -liberty [corner_libraries $corner] }
        set ::env(SIGNOFF_MODE) $mode
        uplevel #0 [list read_sdc constraints/$level.sdc]
        if {$level eq "trk_bank"} { port_hold_references $mode $corner }
    }
    unset ::env(SIGNOFF_MODE)
    set ::mode_scenes_made 1
}

# Each corner's scaled copy of a SPEF serves the scenes of that corner.
proc read_mode_spef {spef} {
    global repair_corners corner_cap_scale
    foreach corner $repair_corners {
        set scaled [file rootname $spef]_$corner.spef
        exec python3 flow/spef_scale.py $spef $scaled [dict get $corner_cap_scale $corner] >@ stdout
        foreach entry [mode_scenes] {
            lassign $entry name mode scene_corner
            if {$scene_corner eq $corner} { read_spef -corner $name $scaled }
        }
    }
}

# PORT HOLD AT THE TOP
# The chip's constraints count the ports from virtual clocks at the bank's
# mean insertion under the late and early derates, with no common path to
# credit: CORRELATOR at 5.1 ns at the slow corner and at the bank's own
# high-rate arrival at the others, in shift too, and FABRIC at the arrival of
# the AHB registers. Each output also gets a hold check against these, so
# that hold at the ports is repaired in the flow. Inputs keep the project's
# budgets alone.
set correlator_outputs {a*_dump_ready a*_nco_* rec_valid rec_last rec_data* rate_req rate_sel}
set fabric_outputs {hreadyout hresp hrdata*}

proc port_hold_references {mode corner} {
    global correlator_outputs fabric_outputs top_tracking_clock
    set scene ${mode}_$corner
    if {$mode eq "func_hr"} {
        set ::correlator_arrival($corner) [expr {$corner eq "slow" ? 5.1 : [mean_clock_arrival $top_tracking_clock $scene]}]
    }
    if {![info exists ::correlator_arrival($corner)]} { error "modes: func_hr must be read before $mode" }
    set fabric_clock [expr {$mode eq "shift" ? "SCLK" : "HCLK_T"}]
    set references [dict create CORRELATOR $::correlator_arrival($corner) \
        FABRIC [mean_clock_arrival $fabric_clock $scene]]
    set scan_outputs [get_ports {scan_out[*]}]
    dict for {name latency} $references {
        set period [get_property [lindex [get_clocks [expr {$name eq "CORRELATOR" ? $top_tracking_clock : $fabric_clock}]] 0] period]
        create_clock -name $name -period $period
        set_clock_latency -source -early [expr {0.95 * $latency}] [get_clocks $name]
        set_clock_latency -source -late [expr {1.05 * $latency}] [get_clocks $name]
        set_clock_uncertainty -hold 0.05 [get_clocks $name]
    }
    set correlator_ports [get_ports $correlator_outputs]
    foreach port $scan_outputs {
        if {[get_name $port] ne "scan_out\[19\]"} { lappend correlator_ports $port }
    }
    set fabric_ports [concat [get_ports $fabric_outputs] [get_ports {scan_out[19]}]]
    set_output_delay -min -add_delay 0.0 -clock CORRELATOR $correlator_ports
    set_output_delay -min -add_delay 0.0 -clock FABRIC $fabric_ports
    puts [format "modes: %s port references CORRELATOR %.3f ns, FABRIC %.3f ns" $scene \
        [dict get $references CORRELATOR] [dict get $references FABRIC]]
}

# Worst slacks of every scene, or of the library corners before the modes.
proc report_corners {stage} {
    global level repair_corners
    if {[info exists ::mode_scenes_made]} {
        foreach entry [mode_scenes] {
            lassign $entry name mode corner
            puts [format "%s %s %s %s: setup wns %.3f tns %.2f, hold wns %.3f tns %.2f" $level $stage $mode $corner \
                [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] \
                [worst_slack -min -scene $name] [total_negative_slack -min -scene $name]]
        }
        return
    }
    foreach corner $repair_corners {
        puts [format "%s %s %s: setup wns %.3f tns %.2f, hold wns %.3f tns %.2f" $level $stage $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
}
