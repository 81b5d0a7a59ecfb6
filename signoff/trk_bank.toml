include = "signoff/trk_bank.limits.toml"
design = "design.json"

[files]
synth = "build/trk_bank/synth.v"
def = "build/trk_bank/final.def"
gds = "build/trk_bank/final.gds"

# MODES
[[mode]]
name = "func_hr"
sdc = ["constraints/trk_bank.sdc"]

[[mode]]
name = "func_sv"
sdc = ["constraints/trk_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trk_bank.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "trk_ant"
lef = "build/trk_ant/trk_ant.lef"
gds = "build/trk_ant/final.gds"
lib = { slow = "build/trk_ant/trk_ant_slow.lib", typical = "build/trk_ant/trk_ant_typ.lib", fast = "build/trk_ant/trk_ant_fast.lib" }
