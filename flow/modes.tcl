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
    refresh_port_references
}

# PORT REFERENCES AT THE TOP
# The chip's constraints count the ports from virtual clocks at the bank's
# mean insertion under the late and early derates, with no common path to
# credit: CORRELATOR at 5.1 ns at the slow corner and at the bank's own
# high-rate arrival at the others, in shift too, and FABRIC at the arrival of
# the AHB registers. Each output also gets setup and hold checks against
# these, with the port budgets of the constraints, so that the outputs meet
# the chip's constraints inside the flow. Inputs keep the project's budgets
# alone.
set correlator_outputs {a*_dump_ready a*_nco_* rate_req rate_sel}
set stream_outputs {rec_valid rec_last rec_data*}
set fabric_outputs {hreadyout hresp hrdata*}
# Output budgets of the constraints, in ns, by mode.
set correlator_budget {func_hr 2.6 func_sv 6.5 shift 20.0}
set stream_budget {func_hr 2.9 func_sv 7.3 shift 20.0}
set fabric_budget {func_hr 10.0 func_sv 10.0 shift 20.0}
# Setup uncertainty of each reference, that of the clock it stands for.
set reference_setup_uncertainty {
    CORRELATOR {func_hr 0.2 func_sv 0.5 shift 0.5}
    FABRIC {func_hr 0.6 func_sv 0.6 shift 0.5}
}

proc port_hold_references {mode corner} {
    global correlator_outputs stream_outputs fabric_outputs top_tracking_clock
    global correlator_budget stream_budget fabric_budget reference_setup_uncertainty
    foreach name {CORRELATOR FABRIC} {
        set period [get_property [lindex [get_clocks [expr {$name eq "CORRELATOR" ? $top_tracking_clock : [fabric_clock $mode]}]] 0] period]
        create_clock -name $name -period $period
        set_clock_uncertainty -setup [dict get $reference_setup_uncertainty $name $mode] [get_clocks $name]
        set_clock_uncertainty -hold 0.05 [get_clocks $name]
    }
    reference_crossings $mode
    set correlator_ports [get_ports $correlator_outputs]
    foreach port [get_ports {scan_out[*]}] {
        if {[get_name $port] ne "scan_out\[19\]"} { lappend correlator_ports $port }
    }
    set stream_ports [get_ports $stream_outputs]
    set fabric_ports [get_ports $fabric_outputs]
    set scan_fabric [get_ports {scan_out[19]}]
    foreach {ports clock budget} [list $correlator_ports CORRELATOR [dict get $correlator_budget $mode] \
            $stream_ports CORRELATOR [dict get $stream_budget $mode] \
            $fabric_ports FABRIC [dict get $fabric_budget $mode] \
            $scan_fabric FABRIC [dict get $correlator_budget $mode]] {
        set_output_delay -min -add_delay 0.0 -clock $clock $ports
        set_output_delay -max -add_delay $budget -clock $clock $ports
    }
    port_reference_latencies $mode $corner
}

# Each reference joins the family of the clock that it stands for, as the
# chip's constraints have it: paths between it and the other families are
# bounded like the constraints' clock crossings (the constraints' own table of
# families, left by each reading) and have no hold check. Without this, an
# output that the AHB slave's registers launch was timed against CORRELATOR as
# if synchronous, 3.8 ns short.
proc reference_crossings {mode} {
    global top_tracking_clock
    if {![info exists ::families]} { error "modes: the constraints left no table of clock families" }
    foreach {reference clock} [list CORRELATOR $top_tracking_clock FABRIC [fabric_clock $mode]] {
        set found 0
        foreach family $::families {
            if {$clock in $family} { incr found; continue }
            set bound [expr {min([get_property [lindex [get_clocks $clock] 0] period], \
                                 [get_property [lindex [get_clocks [lindex $family 0]] 0] period])}]
            set_max_delay $bound -ignore_clock_latency -from [get_clocks $reference] -to [get_clocks $family]
            set_max_delay $bound -ignore_clock_latency -from [get_clocks $family] -to [get_clocks $reference]
            set_false_path -hold -from [get_clocks $reference] -to [get_clocks $family]
            set_false_path -hold -from [get_clocks $family] -to [get_clocks $reference]
        }
        if {$found != 1} { error "modes: $clock stands in $found clock families in $mode" }
    }
}

proc fabric_clock {mode} {
    expr {$mode eq "shift" ? "SCLK" : "HCLK_T"}
}

# The references' latencies follow the clock arrivals of the moment, so they
# are measured again once the scenes carry parasitics: measured before, with
# no wire delay, they stood 0.3 to 0.6 ns early, which made the outputs' hold
# look easier than the chip's constraints make it.
proc port_reference_latencies {mode corner} {
    global top_tracking_clock
    set scene ${mode}_$corner
    if {$mode eq "func_hr"} {
        set ::correlator_arrival($corner) [expr {$corner eq "slow" ? 5.1 : [mean_clock_arrival $top_tracking_clock $scene]}]
    }
    if {![info exists ::correlator_arrival($corner)]} { error "modes: func_hr must be read before $mode" }
    set references [dict create CORRELATOR $::correlator_arrival($corner) \
        FABRIC [mean_clock_arrival [fabric_clock $mode] $scene]]
    dict for {name latency} $references {
        set_clock_latency -source -early [expr {0.95 * $latency}] [get_clocks $name]
        set_clock_latency -source -late [expr {1.05 * $latency}] [get_clocks $name]
    }
    puts [format "modes: %s port references CORRELATOR %.3f ns, FABRIC %.3f ns" $scene \
        [dict get $references CORRELATOR] [dict get $references FABRIC]]
}

# Called once the scenes' parasitics are estimated or read.
proc refresh_port_references {} {
    global level
    if {$level ne "trk_bank" || ![info exists ::mode_scenes_made]} return
    foreach entry [mode_scenes] {
        lassign $entry name mode corner
        set_mode $name
        port_reference_latencies $mode $corner
    }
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
