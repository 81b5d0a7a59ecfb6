# MODE
# SIGNOFF_MODE picks func_hr, func_sv or shift. Synthesis and the router read the
# file without it, and then take high-rate timing with the scan inputs left free.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
set rate [dict get {flow func_hr func_hr func_hr func_sv func_sv shift shift} $mode]

# TCLK
set period [dict get {func_hr 6.5167 func_sv 16.2919 shift 40.0} $rate]
set setup_margin [dict get {func_hr 0.2 func_sv 0.5 shift 0.5} $rate]

create_clock -name TCLK -period $period [get_ports tclk]
set_clock_uncertainty -setup $setup_margin [get_clocks TCLK]
set_clock_uncertainty -hold 0.05 [get_clocks TCLK]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# VARIATION
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# ELECTRICAL
set_max_fanout 8 [current_design]

# DRIVERS AND LOADS
# A timing view leaves the clock port undriven, because the model would otherwise
# count that driver into every arc.
if {[info exists ::timing_view] && $::timing_view} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
} else {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# TEST
# scan_mode selects the test clock and reset at the top, and bypasses the reset
# synchronizer here: held at 0 in the functional modes and at 1 in shift.
# scan_en selects the scan input of every flop and opens the clock gates: held at
# 0 in the functional modes and at 1 in shift.
if {$mode ne "flow"} {
    set test_level [expr {$mode eq "shift" ? 1 : 0}]
    set_case_analysis $test_level [get_ports scan_mode]
    set_case_analysis $test_level [get_ports scan_en]
}

# RESET
# rst_n is asserted asynchronously and released through the synchronizer on
# tclk (in shift it reaches the flops directly). Its paths are bounded to one
# period so that a reset of the minimum length reaches every flop, and carry no
# hold check because the release is synchronized.
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# PORT BUDGETS
# Outside delays are the top's budgets plus the top's own wires up to this
# partition's pins.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival TCLK]

# The correlator's inputs and outputs are held to a hold budget 0.3 ns tighter
# than the top's. At the top the partition's registers and the top's port
# registers share the clock only up to the clock hub, and 5% OCV on both sides
# of the 5.1 ns trees costs about 0.3 ns of hold at the fast corner. The
# partition pads these ports itself, because the strip above the partitions
# has no room for the delay cells: with the outputs left to the top, 644 delay
# cells filled it and global routing overflowed. The link and scan inputs,
# whose budgets leave no room for the delay at the slow corner, are padded at
# the top, beside the partition's south edge.
set input_hold_ns -0.3
set output_hold_ns -0.3

# Correlator: tick, dump handshake and fields, NCO words
set correlator_ns [dict get {func_hr 2.8 func_sv 6.7 shift 22.0} $rate]
set correlator_in [get_ports {dump_chan* dump_p* dump_e* dump_l*}]
set correlator_out [get_ports {dump_ready nco_*}]
set_input_delay {*}$outside -max $correlator_ns $correlator_in
set_input_delay {*}$outside -min $input_hold_ns $correlator_in
set_output_delay {*}$outside -max $correlator_ns $correlator_out
set_output_delay {*}$outside -min $output_hold_ns $correlator_out

# dump_valid loads all 117 input registers of the dispatch, and tick the epoch
# logic. At the top, OCV between the top's reference register and the
# partition's registers takes about 0.47 ns of their budget at the slow corner,
# and the top has no logic on them to spare, so the partition times both 0.5 ns
# tighter.
set correlator_early [get_ports {tick dump_valid}]
set_input_delay {*}$outside -max [expr {$correlator_ns + 0.5}] $correlator_early
set_input_delay {*}$outside -min $input_hold_ns $correlator_early

# Top link: records, state writes, busy and hold
set link_ns [dict get {func_hr 3.9 func_sv 9.8 shift 22.0} $rate]
set link_in [get_ports {obs_ready wr_valid wr_addr* wr_data* hold}]
set link_out [get_ports {obs_valid obs_data* wr_ready busy}]
set_input_delay {*}$outside -max $link_ns $link_in
set_input_delay {*}$outside -min 0.0 $link_in
set_output_delay {*}$outside -max $link_ns $link_out
set_output_delay {*}$outside -min 0.0 $link_out

# Scan chains
set scan_ns [dict get {func_hr 3.9 func_sv 9.8 shift 22.0} $rate]
set_input_delay {*}$outside -max $scan_ns [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_ns [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# C/N0 ESTIMATE
# log_i and log_q load in cycle 3 of a pass and cn0 in cycle 5, and an engine
# starts a pass at most every 4 cycles, so the log registers hold for at least
# four cycles and nothing else loads cn0 from them in between. The logic from
# them to cn0 therefore has two TCLK cycles in every mode. The hold check
# stays on the launching edge.
set cn0_logs [get_cells {u_eng*.u_cn0.log_*}]
set cn0_inputs [get_pins {u_eng*.u_cn0.cn0*/D}]
set_multicycle_path -setup 2 -from $cn0_logs -to $cn0_inputs
set_multicycle_path -hold 1 -from $cn0_logs -to $cn0_inputs
