# EXTRACTION RULES
# The kit's own OpenRCX rules, which sign-off reads. The platform's
# rcx_patterns.rules is the same file today. Wires take their resistance from
# these rules, not from the LEF.
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# VIA RESISTANCE
# Ohms per cut, as the kit's technology LEF gives them (RESISTANCE of each CUT
# layer in libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef). set_layer_rc -via in
# the platform's setRC.tcl writes a tenth of these into the technology's cut
# layers, the databases keep them, and extraction takes its vias from there:
# the routed top's resistance came out at 0.27 of sign-off's, and a 1.6 mm
# scan net at 894 ohm against 1,916. The kit's values go back in as soon as
# setRC.tcl has been read, for the estimates as well.
set cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

proc read_rc {} {
    global platform cut_resistance
    uplevel #0 [list source $platform/setRC.tcl]
    set tech [ord::get_db_tech]
    dict for {name ohms} $cut_resistance {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} { error "extraction: no cut layer $name in the technology" }
        $layer setResistance $ohms
    }
}

# Extracts the routed design into SPEF, then writes and reads each corner's
# copy through read_corner_spef. Sign-off's slow and fast SPEFs are its nominal
# one with every capacitance scaled by 1.12 and 0.88 and resistance unchanged,
# as corner_cap_scale has them.
proc extract_spef {spef corners} {
    global extraction_rules
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $spef
    read_corner_spef $spef $corners
}
