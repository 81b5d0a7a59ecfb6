include = ["signoff/trk_ant.limits.toml", "signoff/trk_ant.budgets.toml"]
design = "designs/trk_ant.json"

[files]
synth = "build/trk_ant/synth.v"
def = "build/trk_ant/final.def"
gds = "build/trk_ant/final.gds"

# MODES
[[mode]]
name = "func_hr"
sdc = ["constraints/trk_ant.sdc"]

[[mode]]
name = "func_sv"
sdc = ["constraints/trk_ant.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trk_ant.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The top's bench runs the partition where it stands, beside the S4 macros.
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after placement, so the synthesized netlist has no chains"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func_hr", "func_sv"]
reason = "the raw reset is asserted asynchronously and released through the partition's own two-flop synchronizer"
