# Run as: gatesyn tools/synth.tcl LEVEL OUT_DIR THREADS RTL_FILES..
lassign $argv level out_dir threads
set rtl_files [lrange $argv 3 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# LIBRARIES
# The standard cells come first, because the first library sets the time unit.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# Without the technology LEF the estimate falls back on the library's wire load model.
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

# CELL CHOICE
# Clock gates and scan flops appear only where the RTL or the scan step puts them.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port
set_thread_count $threads

# DESIGN
# The partition is hardened on its own, so the top sees it as a box of its ports.
if {$level eq "trk_bank"} {
    read_rtl -top trk_bank -blackbox trk_ant {*}$rtl_files
} else {
    read_rtl -top $level {*}$rtl_files
}

# Registers stay as written, so that the sign-off RTL check pairs them with the netlist.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
# Synthesis aims at the high-rate mode, the tightest of the three.
if {![info exists ::env(SIGNOFF_MODE)]} { set ::env(SIGNOFF_MODE) func_hr }
read_sdc -read_dir /opt/signoff constraints/$level.sdc

# BUILD
synthesize -effort medium
report_results > $out_dir/synth.results.rpt
report_cell_usage -flat > $out_dir/synth.cells.rpt
report_checks -path_count 20 > $out_dir/synth.timing.rpt
write_netlist -flat $out_dir/synth.v
