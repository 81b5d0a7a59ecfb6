# MODE
# SIGNOFF_MODE picks func_hr, func_sv or shift. Synthesis and the router read the
# file without it, and then take high-rate timing with the scan inputs left free.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
set rate [dict get {flow func_hr func_hr func_hr func_sv func_sv shift shift} $mode]
set tracking_period [dict get {func_hr 6.5167 func_sv 16.2919 shift 40.0} $rate]

# SOURCE CLOCKS
# All four are defined in every mode, so that the muxes' synchronizers are timed.
create_clock -name CLKH -period 6.5167 [get_ports clkh]
create_clock -name CLKS -period 16.2919 [get_ports clks]
create_clock -name HCLK -period 20.0 [get_ports hclk]
create_clock -name SCLK -period 40.0 [get_ports sclk]
set_clock_uncertainty -setup 0.2 [get_clocks CLKH]
set_clock_uncertainty -setup 0.5 [get_clocks CLKS]
set_clock_uncertainty -setup 0.6 [get_clocks HCLK]
set_clock_uncertainty -setup 0.5 [get_clocks SCLK]

# MUX OUTPUTS
# Each mux output carries one source per mode: CLKH in high-rate, CLKS in
# survey and SCLK in shift. The HCLK test mux passes HCLK as HCLK_T in the
# functional modes. In shift it passes SCLK, which then reaches the fabric's
# registers as itself.
set source [dict get {func_hr {CLKH clkh} func_sv {CLKS clks} shift {SCLK sclk}} $rate]
foreach name {TCLK_A0 TCLK_A1 TCLK_A2 TCLK_A3 TCLK_T} mux {a0 a1 a2 a3 t} {
    create_generated_clock -name $name -master_clock [lindex $source 0] -source [get_ports [lindex $source 1]] \
        -divide_by 1 -combinational [get_pins u_hub.u_mux_$mux.u_scan_mux/X]
}
if {$rate eq "shift"} {
    set fabric_clock SCLK
} else {
    create_generated_clock -name HCLK_T -master_clock HCLK -source [get_ports hclk] \
        -divide_by 1 -combinational [get_pins u_hub.u_mux_h.u_cell/X]
    set_clock_uncertainty -setup 0.6 [get_clocks HCLK_T]
    set fabric_clock HCLK_T
}

set tracking_clocks [get_clocks {TCLK_A* TCLK_T}]
set_clock_uncertainty -setup [dict get {func_hr 0.2 func_sv 0.5 shift 0.5} $rate] $tracking_clocks
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MUX ENABLES
# In high-rate mode the handover has settled on CLKH: every mux holds its CLKH
# enable at 1 and its CLKS enable at 0. The CLKH enable is the inverted output
# of its flop, so that the clock-source clear leaves CLKH running. In survey mode it has settled on CLKS.
# In shift the scan mux passes SCLK whatever the enables hold, so they stay free.
if {$rate ne "shift"} {
    set clkh_enabled [expr {$rate eq "func_hr"}]
    set_case_analysis $clkh_enabled [get_pins u_hub.u_mux_*.u_sync_h2/Q_N]
    set_case_analysis [expr {!$clkh_enabled}] [get_pins u_hub.u_mux_*.u_sync_s2/Q]
}

# CLOCK CROSSINGS
# Clocks of different sources are asynchronous. Every path between them ends in
# a two-flop synchronizer or carries data held behind a request handshake, so
# it is bounded to the shorter period of the two, from launch to capture
# without the trees, and has no hold check.
set families [dict get {
    func_hr {{CLKH TCLK_A0 TCLK_A1 TCLK_A2 TCLK_A3 TCLK_T} {CLKS} {HCLK HCLK_T}}
    func_sv {{CLKH} {CLKS TCLK_A0 TCLK_A1 TCLK_A2 TCLK_A3 TCLK_T} {HCLK HCLK_T}}
    shift   {{CLKH} {CLKS} {SCLK TCLK_A0 TCLK_A1 TCLK_A2 TCLK_A3 TCLK_T}}
} $rate]
foreach launch $families {
    foreach capture $families {
        if {$launch eq $capture} continue
        set bound [expr {min([get_property [lindex [get_clocks [lindex $launch 0]] 0] period], \
                             [get_property [lindex [get_clocks [lindex $capture 0]] 0] period])}]
        set_max_delay $bound -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
        set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
    }
}

# VARIATION
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# ELECTRICAL
set_max_fanout 8 [current_design]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# TEST
# scan_mode selects SCLK at every mux, bypasses the reset synchronizers and
# keeps the clock source from being cleared: held at 0 in the functional modes
# and at 1 in shift. scan_en selects the scan input of every flop and opens the
# clock gates: held at 0 in the functional modes and at 1 in shift.
if {$mode ne "flow"} {
    set test_level [expr {$mode eq "shift" ? 1 : 0}]
    set_case_analysis $test_level [get_ports scan_mode]
    set_case_analysis $test_level [get_ports scan_en]
}

# RESETS AND RATE HANDSHAKE
# rst_n and hresetn are asserted asynchronously and released through
# synchronizers on TCLK_T and HCLK_T (in shift they reach the flops directly).
# The neighbours' rate acknowledges arrive asynchronously into synchronizers on
# TCLK_T. All are bounded to one tracking period and carry no hold check.
set asynchronous [get_ports {rst_n hresetn rate_ack_cor rate_ack_fmt}]
set_max_delay $tracking_period -ignore_clock_latency -from $asynchronous
set_false_path -hold -from $asynchronous

# PORT BUDGETS
# The stream and the rate request count from TCLK_T, and AHB-Lite from the
# fabric's clock. Each antenna's correlator and scan ports lead straight to its
# partition, whose registers sit inside the partition's model, so that its own
# mux output clocks no register that the mean arrival can be taken from. Those
# ports count from the mean arrival of TCLK_T instead, from the same source,
# because the tree holds the partitions' registers level with the top's
# tracking registers.
source /opt/signoff/sdc.tcl
proc port_budget {clock max inputs outputs} {
    set outside [at_mean_arrival $clock]
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $max $inputs
        set_input_delay {*}$outside -min 0.0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $max $outputs
        set_output_delay {*}$outside -min 0.0 $outputs
    }
}

# Correlator, antennas 0 to 3
set correlator_ns [dict get {func_hr 2.6 func_sv 6.5 shift 20.0} $rate]
foreach n {0 1 2 3} {
    port_budget TCLK_T $correlator_ns \
        [get_ports "a${n}_tick a${n}_dump_valid a${n}_dump_chan* a${n}_dump_p* a${n}_dump_e* a${n}_dump_l*"] \
        [get_ports "a${n}_dump_ready a${n}_nco_*"]
}

# Formatter stream
port_budget TCLK_T [dict get {func_hr 2.9 func_sv 7.3 shift 20.0} $rate] \
    [get_ports rec_ready] [get_ports {rec_valid rec_last rec_data*}]

# Rate request to the neighbours
port_budget TCLK_T [dict get {func_hr 2.6 func_sv 6.5 shift 20.0} $rate] {} [get_ports {rate_req rate_sel}]

# AHB-Lite
port_budget $fabric_clock [dict get {func_hr 10.0 func_sv 10.0 shift 20.0} $rate] \
    [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hready hwdata*}] \
    [get_ports {hreadyout hresp hrdata*}]

# Scan chains: bits 4n to 4n+3 run through partition n and bits 16 to 18 through
# the top's tracking registers. Bit 19 takes the AHB slave's registers, the
# smallest tree, which the scan step stitches last.
set scan_ns [dict get {func_hr 2.6 func_sv 6.5 shift 20.0} $rate]
port_budget TCLK_T $scan_ns \
    [get_ports [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18} { string cat "scan_in\[$bit\]" }]] \
    [get_ports [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18} { string cat "scan_out\[$bit\]" }]]
port_budget $fabric_clock $scan_ns [get_ports {scan_in[19]}] [get_ports {scan_out[19]}]

# C/N0 ESTIMATE IN FLAT TIMING
# Read with the partitions' netlists in place of their models (the flat
# checks), the top sees each partition's two-cycle path from the logarithm
# registers to the cn0 register, whose reason the partition's constraints
# give. With the partitions' models nothing matches, and nothing is set.
set cn0_logs [get_cells -quiet {u_ant*/u_eng*.u_cn0.log_*}]
if {[llength $cn0_logs]} {
    set cn0_inputs [get_pins {u_ant*/u_eng*.u_cn0.cn0*/D}]
    # log_i and log_q load in cycle 3 of a pass and cn0 in cycle 5
    set_multicycle_path -setup 2 -from $cn0_logs -to $cn0_inputs
    set_multicycle_path -hold 1 -from $cn0_logs -to $cn0_inputs
}
