# Run as: HUB_DUTY_NETLIST=HUB.v HUB_DUTY_CORNER=slow|typ|fast openroad -no_splash -exit -threads 1 scripts/hub_duty.tcl
# HUB.v is the hub cut from a top netlist by tests/switching/hub_cut.py.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set corner $::env(HUB_DUTY_CORNER)
set library [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set minimum_phase 3.2

# CELLS AND NETLIST
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_liberty $kit/lib/sg13g2_stdcell_$library.lib
read_verilog $::env(HUB_DUTY_NETLIST)
link_design trk_bank

# CONDITIONS
# The pins get ideal clocks of 50% duty with a 0.15 ns edge, so that the figures
# are the hub's own. Each mux output drives the root buffer of its tree
# (sg13g2_buf_8, 8 fF) and about 2 fF of wire.
set input_slew [expr {[info exists ::env(HUB_DUTY_SLEW)] ? $::env(HUB_DUTY_SLEW) : 0.15}]
set_input_transition $input_slew [get_ports {clkh clks sclk}]
set_case_analysis 0 [get_ports scan_mode]
set muxes {a0 a1 a2 a3 t}
foreach mux $muxes {
    set_load 0.010 [get_nets -of_objects [get_pins u_hub.u_mux_$mux.u_scan_mux/X]]
}

# ARRIVALS
# One source at a time, so that each output carries one clock. The arrival
# report gives min:max for each edge, and the shortest high phase takes the
# earliest fall after the latest rise.
proc arrivals {pin clock} {
    sta::redirect_string_begin
    report_arrival -digits 4 $pin
    set text [sta::redirect_string_end]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> rise_min rise_max] ||
        ![regexp "\\($clock v\\) r \[^ \]+ f (\[-0-9.\]+):(\[-0-9.\]+)" $text -> fall_min fall_max]} {
        puts "FAIL no $clock arrivals at [get_full_name $pin]: $text"
        exit 2
    }
    return [list $rise_min $rise_max $fall_min $fall_max]
}

set short 0
puts [format "%-6s %-6s %-9s %15s %15s %8s %8s" corner clock mux "rise min:max" "fall min:max" high low]
foreach {clock port period} {CLKH clkh 6.5167 CLKS clks 16.2919} {
    create_clock -name $clock -period $period -waveform [list 0 [expr {$period / 2.0}]] [get_ports $port]
    set_propagated_clock [get_clocks $clock]
    foreach mux $muxes {
        lassign [arrivals [get_pins u_hub.u_mux_$mux.u_scan_mux/X] $clock] rise_min rise_max fall_min fall_max
        set high [expr {$fall_min - $rise_max}]
        set low [expr {$period - ($fall_max - $rise_min)}]
        puts [format "%-6s %-6s %-9s %7.4f:%7.4f %7.4f:%7.4f %8.4f %8.4f" \
            $corner $clock u_mux_$mux $rise_min $rise_max $fall_min $fall_max $high $low]
        if {min($high, $low) < $minimum_phase} { incr short }
    }
    delete_clock [get_clocks $clock]
}

if {$short} {
    puts "HUB DUTY FAIL $corner: $short mux outputs with a phase under $minimum_phase ns"
    exit 1
}
puts "HUB DUTY PASS $corner"
