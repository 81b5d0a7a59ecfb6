include = ["signoff/trk_ant.limits.toml", "signoff/trk_ant.budgets.toml"]
name = "trk_ant-eco2"
design = "designs/trk_ant_eco2.json"
# The cn0 run measures four seeds in one simulation, about a minute on the
# RTL, so the bench runs take 70 s together against 8 s in release 1.1.
patience = 2

# Release 1.2: the C/N0 accuracy ECO on release 1.1's final database of the
# partition, with the twice-patched RTL's netlist as the synthesized one. The
# constraints are those of the twice-patched copy, which carry the estimator's
# two-cycle path.
[files]
synth = "build/eco2/trk_ant/synth.v"
def = "build/eco2/trk_ant/final.def"
gds = "build/eco2/trk_ant/final.gds"

# MODES
[[mode]]
name = "func_hr"
sdc = ["build/eco2/src/constraints/trk_ant.sdc"]

[[mode]]
name = "func_sv"
sdc = ["build/eco2/src/constraints/trk_ant.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco2/src/constraints/trk_ant.sdc"]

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
start = "build/eco/trk_ant/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# Release 1.1's cells of the estimate's logic from the logarithm registers to
# the cn0 register, which the twice-patched logic replaces
# (build/eco2/trk_ant/eco_changes.txt lists them as the ECO removed them).
except = [
    "eco_cn0__20725_", "eco_cn0__21788_", "eco_cn0__25185_", "eco_cn0__39805_", "eco_cn0__39806_", "eco_cn0__39807_",
    "eco_cn0__39808_", "eco_cn0__39809_", "eco_cn0__39810_", "eco_cn0__39811_", "eco_cn0__39812_", "eco_cn0__39813_",
    "eco_cn0__39814_", "eco_cn0__39815_", "eco_cn0__39816_", "eco_cn0__39817_", "eco_cn0__39818_", "eco_cn0__39819_",
    "eco_cn0__39820_", "eco_cn0__39821_", "eco_cn0__39822_", "eco_cn0__39823_", "eco_cn0__39824_", "eco_cn0__39825_",
    "eco_cn0__39826_", "eco_cn0__39827_", "eco_cn0__39828_", "eco_cn0__39829_", "eco_cn0__39830_", "eco_cn0__39831_",
    "eco_cn0__39832_", "eco_cn0__39833_", "eco_cn0__39834_", "eco_cn0__39835_", "eco_cn0__39836_", "eco_cn0__39837_",
    "eco_cn0__39838_", "eco_cn0__39839_", "eco_cn0__39840_", "eco_cn0__39841_", "eco_cn0__39842_", "eco_cn0__39843_",
    "eco_cn0__39844_", "eco_cn0__39845_", "eco_cn0__39846_", "eco_cn0__39847_", "eco_cn0__39848_", "eco_cn0__39849_",
    "eco_cn0__39850_", "eco_cn0__39851_", "eco_cn0__39852_", "eco_cn0__39853_", "eco_cn0__39854_", "eco_cn0__39855_",
    "eco_cn0__39856_", "eco_cn0__39857_", "eco_cn0__39858_", "eco_cn0__39859_", "eco_cn0__39860_", "eco_cn0__39861_",
    "eco_cn0__39862_", "eco_cn0__39863_", "eco_cn0__39864_", "eco_cn0__39865_", "eco_cn0__39866_", "eco_cn0__39867_",
    "eco_cn0__39868_", "eco_cn0__39869_", "eco_cn0__39870_", "eco_cn0__39871_", "eco_cn0__39872_", "eco_cn0__39873_",
    "eco_cn0__39874_", "eco_cn0__39875_", "eco_cn0__39876_", "eco_cn0__39877_", "eco_cn0__39878_", "eco_cn0__39879_",
    "eco_cn0__39880_", "eco_cn0__39881_", "eco_cn0__39882_", "eco_cn0__39883_", "eco_cn0__39884_", "eco_cn0__39885_",
    "eco_cn0__39886_", "eco_cn0__39887_", "eco_cn0__39888_", "eco_cn0__39889_", "eco_cn0__39890_", "eco_cn0__39891_",
    "eco_cn0__39892_", "eco_cn0__39893_", "eco_cn0__39894_", "eco_cn0__39895_", "eco_cn0__39896_", "eco_cn0__39897_",
    "eco_cn0__39898_", "eco_cn0__39899_", "eco_cn0__39900_", "eco_cn0__39901_", "eco_cn0__39902_", "eco_cn0__39903_",
    "eco_cn0__39904_", "eco_cn0__39905_", "eco_cn0__39906_", "eco_cn0__39907_", "eco_cn0__39908_", "eco_cn0__39909_",
    "eco_cn0__39910_", "eco_cn0__39911_", "eco_cn0__39912_", "eco_cn0__39913_", "eco_cn0__39914_", "eco_cn0__39915_",
    "eco_cn0__39916_", "eco_cn0__39917_", "eco_cn0__39918_", "eco_cn0__39919_", "eco_cn0__39920_", "eco_cn0__39921_",
    "eco_cn0__39922_", "eco_cn0__39923_", "eco_cn0__39924_", "eco_cn0__39925_", "eco_cn0__39926_", "eco_cn0__39927_",
    "eco_cn0__39928_", "eco_cn0__39929_", "eco_cn0__39930_", "eco_cn0__39931_", "eco_cn0__39932_", "eco_cn0__39933_",
    "eco_cn0__39934_", "eco_cn0__39935_", "eco_cn0__39936_", "eco_cn0__39937_", "eco_cn0__39938_", "eco_cn0__39939_",
    "eco_cn0__39940_", "eco_cn0__39941_", "eco_cn0__39942_", "eco_cn0__39943_", "eco_cn0__39944_", "eco_cn0__39945_",
    "eco_cn0__39946_", "eco_cn0__39948_", "eco_cn0__39949_", "eco_cn0__39950_", "eco_cn0__39951_", "eco_cn0__39952_",
    "eco_cn0__39953_", "eco_cn0__39954_", "eco_cn0__39955_", "eco_cn0__39956_", "eco_cn0__39957_", "eco_cn0__39958_",
    "eco_cn0__39959_", "eco_cn0__39960_", "eco_cn0__39961_", "eco_cn0__39962_", "eco_cn0__39963_", "eco_cn0__39964_",
    "eco_cn0__39965_", "eco_cn0__39966_", "eco_cn0__39967_", "eco_cn0__39968_", "eco_cn0__39969_", "eco_cn0__39970_",
    "eco_cn0__39971_", "eco_cn0__39972_", "eco_cn0__39973_", "eco_cn0__39974_", "eco_cn0__39975_", "eco_cn0__39976_",
    "eco_cn0__39977_", "eco_cn0__39978_", "eco_cn0__39979_", "eco_cn0__39980_", "eco_cn0__39981_", "eco_cn0__39982_",
    "eco_cn0__39983_", "eco_cn0__39984_", "eco_cn0__39985_", "eco_cn0__39986_", "eco_cn0__39987_", "eco_cn0__39988_",
    "eco_cn0__39989_", "eco_cn0__39990_", "eco_cn0__39991_", "eco_cn0__39992_", "eco_cn0__39993_", "eco_cn0__39994_",
    "eco_cn0__39995_", "eco_cn0__39996_", "eco_cn0__39997_"
]
reason = "the ECO removes release 1.1's estimate logic between the logarithm registers and the cn0 register, and places the new logic in free rows; no other cell of release 1.1 moves"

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
