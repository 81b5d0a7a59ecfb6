include = ["signoff/trk_ant.limits.toml", "signoff/trk_ant.budgets.toml"]
design = "designs/trk_ant.json"
# The cn0 run measures four seeds in one simulation, about a minute on the
# RTL, so the bench runs take 70 s together.
patience = 2

[files]
synth = "build/trk_ant/synth.v"
def = "build/trk_ant/final.def"
gds = "build/trk_ant/final.gds"

# DECKS
# The kit's rules for the space beside wide metal lines. The kit's deck
# measures them as a separation in which a line shields its own wide part,
# and finds no TM2.bR marker at a 4.58 um space beside a 6 um strap.
[decks]
own = ["signoff/wide_space.drc"]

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

# C/N0 ERROR
# The bench's cn0 run, mean estimate error per 1 dB step of the true C/N0.
[[goal]]
figure = "bench_cn0_error_max_db_25_55"
max = 1.0

[[goal]]
figure = "bench_cn0_error_max_db_30_55"
max = 0.3

[[goal]]
figure = "bench_cn0_rise_min_db_20_25"
min = 0.05
