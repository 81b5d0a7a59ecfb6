# PORT BUDGETS
# The top's budgets plus the top's own wires up to the partition's pins, as
# derived in the constraints notes.

# Correlator: tick, dump handshake and fields, NCO words
[[timing.port]]
name = ["tick", "dump_*", "nco_*"]
modes = ["func_hr"]
input_ns = [0.0, 2.8]
output_ns = [0.0, 2.8]

[[timing.port]]
name = ["tick", "dump_*", "nco_*"]
modes = ["func_sv"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.7]

# Top link and scan chains
[[timing.port]]
name = ["obs_*", "wr_*", "busy", "hold", "scan_in*", "scan_out*"]
modes = ["func_hr"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = ["obs_*", "wr_*", "busy", "hold", "scan_in*", "scan_out*"]
modes = ["func_sv"]
input_ns = [0.0, 9.8]
output_ns = [0.0, 9.8]

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 22.0]
output_ns = [0.0, 22.0]

# Drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0
