# LEVEL AND FOLDERS
set level $::env(FLOW_LEVEL)
set build_root [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build"}]
set build_dir $build_root/$level
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# VIEWS
# Technology and cell LEF are the platform's, which sign-off reads too: its via
# rules differ from the kit's copy, and a DEF written with the kit's rules
# (viaTop1Array) cannot be read against the platform's.
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set macro_lefs [list \
    $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
    $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef]
set corner_libs {
    slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C}
    typ  {sg13g2_stdcell_typ_1p20V_25C RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C}
}
set sram_2p RM_IHPSG13_2P_256x32_c2_bm_bist
set sram_1p RM_IHPSG13_1P_256x32_c2_bm_bist

# The top reads the partition's abstract beside the kit's views.
proc read_views {corner} {
    global tech_lef cell_lef macro_lefs corner_libs kit level build_root
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs { read_lef $lef }
    foreach name [dict get $corner_libs $corner] {
        set folder [expr {[string match RM_* $name] ? "sg13g2_sram" : "sg13g2_stdcell"}]
        read_liberty $kit/$folder/lib/$name.lib
    }
    if {$level eq "trk_bank"} {
        read_lef $build_root/trk_ant/trk_ant.lef
        read_liberty $build_root/trk_ant/trk_ant_$corner.lib
    }
}

# FLOORPLAN
# Die sizes and places are derived in the floorplan notes. Rows lie on the
# die's row grid, and the core starts one row up, so that the lowest rail and
# the straps that reach it stay inside the die.
set site CoreSite
set floorplan {
    trk_ant  {die {0 0 940 1400} core {0 3.78 940 1400}}
    trk_bank {die {0 0 3940 1764} core {0 3.78 3940 1764}}
}
set die_area [dict get $floorplan $level die]
set core_area [dict get $floorplan $level core]

# Partition: one column of two-port macros against the east and south edges
set sram_column {channel 40 halo 20}

# Top: partitions in a row along the north edge, single-port macros in the south strip
set partition_x {10 990 1970 2950}
set partition_gap_north 12
set sram_strip {blocks {400 2321} spacing 10.7 bottom 10 facing_channel 57 halo 10}

# Tracks: the kit's cells sit on a 0.48 um by 0.42 um grid on Metal1 to Metal5.
set track_pitch {x 0.48 y 0.42}

# PINS
# The correlator's order on the north edge, bits rising west to east. The
# west edge runs north to south.
set correlator_ports {
    tick dump_valid dump_ready dump_chan dump_pi dump_pq dump_ei dump_eq dump_li dump_lq
    nco_valid nco_chan nco_carr nco_code
}
set partition_south_ports {
    tclk rst_n scan_mode scan_en scan_in scan_out hold busy
    wr_valid wr_ready wr_addr wr_data obs_valid obs_ready obs_data
}
set stream_ports {rec_valid rec_ready rec_last rec_data}
set west_ports {
    clkh clks sclk hclk
    hsel haddr htrans hwrite hsize hburst hprot hmastlock hready hwdata hreadyout hresp hrdata
    rate_req rate_sel rate_ack_cor rate_ack_fmt
    scan_mode scan_en scan_in scan_out
    rst_n hresetn
}

set pin_layers {
    trk_ant  {north Metal4 south Metal4}
    trk_bank {north Metal4 west Metal3}
}

# Bits of the named ports, in the order given and by rising index.
proc port_bits {names {prefix ""}} {
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {![regexp {^(.*)\[\d+\]$} $name -> stem]} { set stem $name }
        dict lappend ports $stem $name
    }
    set bits {}
    foreach base $names {
        if {![dict exists $ports $prefix$base]} { error "pins: no port $prefix$base" }
        lappend bits {*}[lsort -dictionary [dict get $ports $prefix$base]]
    }
    return $bits
}

# ROUTING LAYERS
set routing_layers {
    trk_ant  {signal Metal2-Metal5 clock Metal2-Metal5}
    trk_bank {signal Metal2-TopMetal1 clock Metal2-Metal5}
}
set layer_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}

# POWER GRID
set grid {
    trk_ant  {rail_width 0.44 tm1_width 4.0 tm1_pitch 75.6 pins TopMetal1}
    trk_bank {rail_width 0.44 tm1_width 4.0 tm1_pitch 75.6 tm2_width 6.0 tm2_pitch 75.6 pins TopMetal2}
}
set sram_grid {m5_width 3.0 m5_pitch 12.0}

# SCAN
set scan_chains {trk_ant 4 trk_bank 4}
set scan_first_port {trk_ant 0 trk_bank 16}     ;# the top's own chains are scan_in[19:16]
set scan_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
# Flops of the clock hub run on the source clocks ahead of the muxes, and reset
# synchronizers are bypassed in test: neither joins a chain.
set scan_exclude {u_hub.* *u_rst.* *u_rst_t.* *u_hrst.*}

# PLACEMENT
set place_density {trk_ant 0.70 trk_bank 0.65}
set utilization_limit {trk_ant 62.0 trk_bank 100.0}
