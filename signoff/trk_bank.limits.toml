kind = "block"
kit = "ihp-sg13g2"
cells = 46000                  # twice the 23,000-cell estimate of the top's own logic

[limits]
ir_drop_pct = 1.0              # 3% per rail shared out: 2.0 partition, 1.0 top

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# CLOCKS
# Source clocks are defined in every mode, and the mux outputs take the
# entry of their mode.
[[timing.clock]]
name = ["CLKH"]
modes = ["func_hr", "func_sv", "shift"]
period_ns = 6.5167             # 153.45 MHz
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["CLKS"]
modes = ["func_hr", "func_sv", "shift"]
period_ns = 16.2919            # 61.38 MHz
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = ["HCLK*"]
modes = ["func_hr", "func_sv", "shift"]
period_ns = 20.0               # 50 MHz fabric clock
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["SCLK*"]
modes = ["func_hr", "func_sv", "shift"]
period_ns = 40.0               # 25 MHz scan shift
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = ["*"]
modes = ["func_hr"]
period_ns = 6.5167
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["*"]
modes = ["func_sv"]
period_ns = 16.2919
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.5]

# PORTS
# Correlator side: tick, dump, ready and NCO words
[[timing.port]]
name = ["a*_tick", "a*_dump_*", "a*_nco_*"]
modes = ["func_hr"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]

[[timing.port]]
name = ["a*_tick", "a*_dump_*", "a*_nco_*"]
modes = ["func_sv"]
input_ns = [0.0, 6.5]
output_ns = [0.0, 6.5]

# Formatter stream
[[timing.port]]
name = ["rec_*"]
modes = ["func_hr"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = ["rec_*"]
modes = ["func_sv"]
input_ns = [0.0, 7.3]
output_ns = [0.0, 7.3]

# AHB-Lite slave on HCLK
[[timing.port]]
name = ["h*"]
modes = ["func_hr", "func_sv"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Every port in scan shift, against SCLK
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Any other port in a functional mode takes the correlator's budget
[[timing.port]]
name = ["*"]
modes = ["func_hr"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]

[[timing.port]]
name = ["*"]
modes = ["func_sv"]
input_ns = [0.0, 6.5]
output_ns = [0.0, 6.5]

# Drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# GOALS
[[goal]]
figure = "die_area_um2"
max = 7000000                  # the die plan's 7 mm2

[[goal]]
figure = "bench_nco_return_cycles"
max = 560                      # tick to the epoch's last NCO word

[[goal]]
figure = "bench_nco_latency_cycles"
max = 24                       # dump accepted to its NCO words
