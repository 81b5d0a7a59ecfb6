# SUPPLY NETS
# The SRAMs' VDD! and VDDARRAY! join the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set level_grid [dict get $grid $level]
proc grid_value {key} { dict get $::level_grid $key }

# CORE GRID
# Metal1 rails under the rows and upright TopMetal1 straps across them, joined
# by stacked vias. Metal5 runs sideways like the rails, so it carries straps only
# over the SRAMs and is otherwise left to signals. The top adds TopMetal2, which
# carries its supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins [grid_value pins]
add_pdn_stripe -grid core -layer Metal1 -width [grid_value rail_width] -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width [grid_value tm1_width] -pitch [grid_value tm1_pitch] -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
if {$level eq "trk_bank"} {
    # The clock hub's source trees stand against the west edge, 18 um west of
    # the first VDD strap, and in run r6 their Metal1 rails carried them there
    # alone: 1.89% of VDD drop at the top's own cells on the workload, against
    # the top's 1.0% share. One more VDD strap feeds the rails near the edge.
    add_pdn_stripe -grid core -layer TopMetal1 -width [grid_value tm1_width] -pitch [grid_value tm1_pitch] \
        -offset $west_vdd_strap -number_of_straps 1 -nets VDD
    add_pdn_stripe -grid core -layer TopMetal2 -width [grid_value tm2_width] -pitch [grid_value tm2_pitch] -offset 30.0
    # The rows in the strip north of the partitions reach TopMetal1 only on
    # short straps that end at the partitions' edge, so each supply needs a
    # TopMetal2 strap across that strip. The pattern above puts its last VSS
    # strap there (1769.58 to 1775.58 um). One VDD strap of the same width
    # joins it, centred 6 um above the partitions' edge (1755 to 1761 um):
    # 8.58 um from that VSS strap and 17.22 um from the last VDD strap below,
    # clear of the kit's 5 um space beside lines wider than 5 um over a run of
    # more than 50 um (TM2.bR). Without a strap of each supply in the strip,
    # the grid builder fits one of its own there at the layer's least space of
    # 2 um.
    set north_vdd_y [expr {[lindex $die_area 3] - $partition_gap_north + $north_vdd_strap}]
    add_pdn_stripe -grid core -layer TopMetal2 -width [grid_value tm2_width] -pitch [grid_value tm2_pitch] \
        -offset [expr {$north_vdd_y - [lindex $core_area 1]}] -number_of_straps 1 -nets VDD
    add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}
}

# SRAM GRIDS
# The SRAMs' supply pins stand upright on Metal4 at their pin edge, so Metal5
# straps cross them in a grid of their own, tied to TopMetal1 above.
set sram_cells [expr {$level eq "trk_ant" ? $sram_2p : $sram_1p}]
define_pdn_grid -name sram -macro -cells $sram_cells -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width [dict get $sram_grid $level m5_width] -pitch [dict get $sram_grid $level m5_pitch] -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# PARTITIONS
# The partitions bring their supply up on TopMetal1 pins, which the top's
# TopMetal2 straps join from above.
if {$level eq "trk_bank"} {
    define_pdn_grid -name partition -macro -cells trk_ant -voltage_domains CORE
    add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
}

pdngen
