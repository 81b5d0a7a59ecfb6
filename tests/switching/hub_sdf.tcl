source flow/settings.tcl

# VIEWS AND LAYOUT
set corner $::env(HUB_CORNER)
read_views $corner
read_def $::env(HUB_DEF)
read_sdc constraints/trk_bank.sdc

# The mode's case analysis on the mux enables would leave the other source's
# arcs out of the file, and the simulation runs both sources. The CLKH enable
# is the Q_N output of its flop, and both outputs are freed.
unset_case_analysis [get_pins {u_hub.u_mux_*.u_sync_h2/Q u_hub.u_mux_*.u_sync_h2/Q_N}]
unset_case_analysis [get_pins u_hub.u_mux_*.u_sync_s2/Q]

# PARASITICS
# A routed top brings its SPEF, read with the capacitance of each corner as
# sign-off reads it, in a copy beside the SDF. Before routing the wires are
# estimated from the placement, and the run says so.
if {[info exists ::env(HUB_SPEF)] && $::env(HUB_SPEF) ne ""} {
    set scale [dict get $corner_cap_scale $corner]
    set scaled [file rootname $::env(HUB_SDF)].spef
    exec python3 flow/spef_scale.py $::env(HUB_SPEF) $scaled $scale >@ stdout
    read_spef $scaled
    file delete $scaled
    puts "HUB PARASITICS extracted $::env(HUB_SPEF), capacitance times $scale"
} else {
    read_rc
    estimate_parasitics -placement
    puts "HUB PARASITICS estimated from the placement"
}

write_sdf -divider . $::env(HUB_SDF)
