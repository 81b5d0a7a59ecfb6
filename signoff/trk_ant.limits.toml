kind = "block"
kit = "ihp-sg13g2"
cells = 53000                  # twice the 26,500-cell estimate

[limits]
ir_drop_pct = 2.0              # 3% per rail shared out: 2.0 partition, 1.0 top

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# CLOCKS
# TCLK carries CLKH, CLKS or SCLK by mode. Port budgets are derived from
# the top's and stand in the partition's own configuration.
[[timing.clock]]
name = ["*"]
modes = ["func_hr"]
period_ns = 6.5167             # 153.45 MHz
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["*"]
modes = ["func_sv"]
period_ns = 16.2919            # 61.38 MHz
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0               # 25 MHz scan shift
uncertainty_ns = [0.05, 0.5]

# OUTLINE
# 62% utilization at the routed cell area (501,663 um2) needs 808,100 um2 of
# free core, a partition of 940 x 1,418 um. The die plan's 7 mm2 still binds
# the top.
[[goal]]
figure = "die_area_um2"
max = 1333000
