include = ["signoff/trk_ant.limits.toml", "signoff/trk_ant.budgets.toml"]
name = "trk_ant-eco"
design = "designs/trk_ant_eco.json"

# Release 1.1: the C/N0 ECO on the partition's 1.0 final database, with the
# patched RTL's netlist as the synthesized one.
[files]
synth = "build/eco/trk_ant/synth.v"
def = "build/eco/trk_ant/final.def"
gds = "build/eco/trk_ant/final.gds"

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

# FROZEN
[frozen]
start = "build/trk_ant/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# The 1.0 cells of the estimate's logic from the logarithms to the cn0
# register, which the patched logic replaces (build/eco/trk_ant/eco_changes.txt
# lists them as the ECO removed them).
except = [
    "rebuffer8113", "_23522_", "_23523_", "_23524_", "_23525_", "_39786_", "_39787_", "_39788_",
    "_39789_", "_39790_", "_39791_", "_39792_", "_39793_", "_39794_", "_39795_", "_39796_",
    "_39797_", "_39798_", "_39799_", "_39800_", "_39801_", "_39802_", "_39803_", "_39804_",
    "_39805_", "_39806_", "_39807_", "_39808_", "_39809_", "_39810_", "_39811_", "_39812_",
    "_39814_", "_39816_", "_39817_", "_39818_", "_39819_", "_39820_", "_39821_", "_39822_",
    "_39823_", "_39824_", "_39825_", "_39826_", "_39827_", "_39828_", "_39829_", "_39830_",
    "_39831_", "_39832_", "_39833_", "_39834_", "_39835_", "_39836_", "_39837_", "_39838_",
    "_39839_", "_39840_", "_39841_", "_39842_", "_39843_", "_39844_", "_39845_", "_39846_",
    "_39847_", "_39848_", "_39849_", "_39850_", "_39851_", "_39854_", "_39855_", "_39856_",
    "_39857_", "_39858_", "_39859_", "_39863_", "_39864_", "_39865_", "_39867_", "_39868_",
    "_39869_", "_39870_", "_39871_", "_39872_", "_39873_", "_39874_", "_39875_", "_39876_",
    "_39877_", "_39878_", "_39880_", "_39881_", "_39882_", "_39883_", "_39884_", "_39885_",
    "_39886_", "_39887_", "_39888_", "_39889_", "_39890_", "_39892_", "_39893_", "_39894_",
    "_39895_"
]
reason = "the ECO removes the 1.0 estimate logic between the logarithm registers and the cn0 register, and places the patched logic in free rows; no other 1.0 cell moves"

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
