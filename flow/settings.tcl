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

# The cells' Liberty is the platform's copy, which sign-off reads: the kit's
# newer revision times a long port path of the top about 0.07 ns faster. The
# SRAMs' views are the kit's.
proc liberty_file {name} {
    global kit platform
    if {[string match RM_* $name]} { return $kit/sg13g2_sram/lib/$name.lib }
    return $platform/lib/$name.lib
}

# The top reads the partition's abstract beside the kit's views. With more
# than one corner, each library is read into its own corner.
proc read_views {args} {
    global tech_lef cell_lef macro_lefs corner_libs kit level build_root
    set corners $args
    if {[llength $corners] > 1} { define_corners {*}$corners }
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs { read_lef $lef }
    if {$level eq "trk_bank"} { read_lef $build_root/trk_ant/trk_ant.lef }
    foreach corner $corners {
        set files [lmap name [dict get $corner_libs $corner] { liberty_file $name }]
        if {$level eq "trk_bank"} { lappend files $build_root/trk_ant/trk_ant_$corner.lib }
        foreach file $files {
            if {[llength $corners] > 1} {
                read_liberty -corner $corner $file
            } else {
                read_liberty $file
            }
        }
    }
}

# FLOORPLAN
# Die sizes and places are derived in the floorplan notes. Rows lie on the
# die's row grid, and the core starts one row up, so that the lowest rail and
# the straps that reach it stay inside the die.
set site CoreSite
set floorplan {
    trk_ant  {die {0 0 940 1418} core {0 3.78 940 1418}}
    trk_bank {die {0 0 3940 1776} core {0 3.78 3940 1776}}
}
set die_area [dict get $floorplan $level die]
set core_area [dict get $floorplan $level core]

# Partition: one column of two-port macros against the east and south edges.
# Macro and channel together are 427 Metal3 tracks (179.34 um). Every macro's
# pins then meet a track as the lowest one's do, and no row's rail comes
# within 1 um of a macro's edge.
set sram_column {channel 42.37 halo 20 halo_y 3}

# Top: partitions in a row along the north edge, single-port macros in the
# south strip. The 24 um strip north of the partitions holds five rows for the
# port buffers, between each top pin and the partition pin below it.
set partition_x {10 990 1970 2950}
set partition_gap_north 24
set fences {
    write_bus {cells {u_wrbus.*} box {1380 234 1800 330}}
}
# The corridor above each macro block is kept clear too: with the gated
# trees in it, the S4 multiplier and the packer spread their logic along the
# corridor over the east block, which then congested and missed setup by up
# to 0.47 ns (run r12).
set sram_strip {blocks {110.4 2658.24} spacing 10.7 bottom 4 facing_channel 57 halo 10 halo_y 3 pin_strip 12 keepouts {channel corridor north east}}

# Repeaters: at the top the scan, reset and test nets from the west pins run up
# to 3.5 mm to the partitions' south pins. Each path from or to a partition
# pin longer than this (um, 0 for none) gets repeaters every spacing or less,
# below the 1,484 um that the repair finds best for its buffers, so that a
# 3.5 mm path gets three. The partition's longest net is under 1.4 mm.
set repeater_spacing {trk_ant 0 trk_bank 1000}
set repeater_cell sg13g2_buf_4

# Settings that only the top's steps read. The partition's stamps leave them
# out (flow/settings_digest.tcl).
set top_settings {
    partition_x partition_gap_north fences sram_strip repeater_cell
    top_tracking_clock top_root_pin fabric_root_pin insertion_target clock_late_derate insertion_late_target
    root_delay_cell root_delay_cells partition_clock_delay_cell partition_clock_delay_cells
    partition_clock_tolerance chain_trim_cells macro_clock_delay_cells stream_ports west_ports west_vdd_strap
    north_vdd_strap scan_clock_buffer macro_group_buffer
}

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
# The top's cells are sparse, so its Metal3 keeps more of its tracks for the
# buses that cross the macro blocks.
set layer_adjustment {
    trk_ant  {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
    trk_bank {Metal2 0.65 Metal3 0.35 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
}

# POWER GRID
set grid {
    trk_ant  {rail_width 0.44 tm1_width 4.0 tm1_pitch 75.6 pins TopMetal1}
    trk_bank {rail_width 0.44 tm1_width 4.0 tm1_pitch 75.6 tm2_width 6.0 tm2_pitch 75.6 pins TopMetal2}
}
# Offset from the core's west edge of the top's extra VDD strap on TopMetal1 at the west edge, beside the
# clock hub (flow/pdn.tcl).
set west_vdd_strap 6.0
# Height above the partitions' north edge of the centre of the top's extra VDD
# strap on TopMetal2 in the strip north of the partitions (flow/pdn.tcl).
set north_vdd_strap 6.0
# The top's macros draw little current, so its macro grid leaves half of the
# Metal5 tracks over them to the buses that cross the blocks.
set sram_grid {
    trk_ant  {m5_width 3.0 m5_pitch 12.0}
    trk_bank {m5_width 3.0 m5_pitch 24.0}
}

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

# MACRO CHANNELS
# In the partition, logic other than the read registers and tie cells is kept
# out of the SRAMs' pin channels beyond a strip along the pins, because every
# wire that ends in a channel leaves it through its mouth on Metal3 and Metal5.
set channel_depth 40.0
set channel_pin_strip 12.0
set clear_channels {trk_ant 1 trk_bank 0}

# CLOCK TREE
# Leaves take 8 sinks at most, the kit's fanout limit. The macros' clock pins
# are tapped from the root through a buffer of their own, ahead of the tree.
set clock_tree {cluster_size 8 cluster_diameter 60}
# The tree builder keeps its own choice of cells, which after the muxes changes
# no mux output's phases. The delay chains stay on sg13g2_buf_4: with
# sg13g2_buf_2, whose rise and fall match better, the chains needed half as
# many cells again, scaled less from the slow to the fast corner than the
# top's own tree, and left 136 ns of hold misses at the partitions' ports.
set clock_tree_buffers {trk_ant {} trk_bank {}}
set macro_clock_buffer sg13g2_buf_8
set scan_clock_buffer sg13g2_buf_8           ;# at the top, between sclk and the hub's muxes
set macro_group_buffer sg13g2_buf_16         ;# at the top, ahead of each group of six macro buffers
set clock_port_buffer {trk_ant sg13g2_buf_16 trk_bank {}}
set clock_port_name {trk_ant tclk trk_bank {}}
set macro_clock_lead {trk_ant {} trk_bank 1.2}
set macro_clock_delay_cells 30
set hold_margin 0.1

# At the top, a partition's registers are held level with those of the top's
# tracking clock, within the tolerance, by cells ahead of its clock pin.
set top_tracking_clock TCLK_T
set top_root_pin u_hub.u_mux_t.u_scan_mux/X
set fabric_root_pin u_hub.u_mux_h.u_cell/X
set insertion_target 5.1                    ;# slow corner, at the port registers
# The flow levels the trees on late arrivals, which carry the constraints' late
# derate on every cell and wire delay, while the insertion is the nominal one,
# midway between the late and early arrivals, as the correlator's clock and the
# port budgets count it. Levelled on late arrivals at 5.1 ns, the port
# registers sat at 4.88 ns in run r6.
set clock_late_derate 1.05
set insertion_late_target [expr {$insertion_target * $clock_late_derate}]
set root_delay_cell sg13g2_buf_4
set root_delay_cells 40
set partition_clock_delay_cell sg13g2_buf_4
set partition_clock_delay_cells 32
set partition_clock_tolerance 0.05
# Sizes that the first cell of a delay chain may take to trim its tree.
set chain_trim_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set repair_corners {slow fast}

# PARASITICS
# The kit's extraction rules are nominal only, and sign-off reads the slow and
# fast corners with every capacitance 12% above and below them. The ECO stage
# and the final reports read copies scaled the same way.
set corner_cap_scale {slow 1.12 fast 0.88 typ 1.0}

proc read_corner_spef {spef corners} {
    if {[info exists ::mode_scenes_made]} {
        read_mode_spef $spef
        return
    }
    global corner_cap_scale
    foreach corner $corners {
        set scaled [file rootname $spef]_$corner.spef
        exec python3 flow/spef_scale.py $spef $scaled [dict get $corner_cap_scale $corner] >@ stdout
        if {[llength $corners] > 1} {
            read_spef -corner $corner $scaled
        } else {
            read_spef $scaled
        }
    }
}

# ROUTING
# Global routing stops on overflow, and detailed routing starts only where the
# setup slack between registers at global route is no worse than the gate. The
# ECO stage on the routed database repairs what is left with extracted
# parasitics.
set route_setup_gate -0.4
set eco_setup_margin 0.1

# The partition's ECO repairs keep a tenth of each capacitance limit in hand.
# Its area recovery sized a scan wire's buffer of release 2.0 down to a
# sg13g2_buf_1, which drove 303.9 fF against 300 fF at the slow corner once
# the net was routed again.
set eco_cap_margin {trk_ant 10 trk_bank 0}

# Clock slew at the slow corner above which the ECO stage sizes up a clock
# buffer: the limit of 150 ps at the typical corner read about 1.5 times
# slower there on the top's leaves.
set clock_slew_limit 0.22
set eco_rounds 3
# Percent of paths with slack that the partition's recovery round sizes down.
set eco_recover {trk_ant 100 trk_bank 0}
set antenna_diode sg13g2_antennanp
set antenna_margin 30

# FILL AND GDS
# Fillers only: the kit's decap cells break Metal1 spacing beside some cells.
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set gds_files [list \
    $platform/gds/sg13g2_stdcell.gds \
    $kit/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds \
    $kit/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds]
set gds_tech $platform/sg13g2.lyt

# Routing layers and adjustments of the level, as the placer had them.
proc apply_routing_layers {} {
    global routing_layers layer_adjustment level
    set layers [dict get $routing_layers $level]
    set_routing_layers -signal [dict get $layers signal] -clock [dict get $layers clock]
    dict for {layer adjustment} [dict get $layer_adjustment $level] {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}


# PARASITICS OF THE ROUTED LEVELS
source flow/extraction.tcl
source flow/modes.tcl
