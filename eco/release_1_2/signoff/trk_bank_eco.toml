include = "signoff/trk_bank.limits.toml"
name = "trk_bank-eco"
design = "designs/trk_bank_eco.json"
patience = 4

# Release 1.1: the clock ECO at the hub on the top's 1.0 final database, with
# the ECO partition's views and GDS. The top's own RTL is that of 1.0, so its
# synthesized netlist is 1.0's.
[files]
synth = "build/trk_bank/synth.v"
def = "build/eco/trk_bank/final.def"
gds = "build/eco/trk_bank/final.gds"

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
lef = "build/eco/trk_ant/trk_ant.lef"
gds = "build/eco/trk_ant/final.gds"
lib = { slow = "build/eco/trk_ant/trk_ant_slow.lib", typical = "build/eco/trk_ant/trk_ant_typ.lib", fast = "build/eco/trk_ant/trk_ant_fast.lib" }
report = "build/signoff/trk_ant_eco/report.json"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after placement, so the synthesized netlist has no chains"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["rate_ack_fmt", "rate_ack_cor"]
to = ["u_seq.u_sync_fmt.stage1", "u_seq.u_sync_cor.stage1"]
reason = "the neighbours' rate acknowledges are asynchronous levels into two-flop synchronizers on TCLK_T"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.changing_q", "u_ahb.rate_pending", "u_ahb.u_config.acknowledge", "u_ahb.u_config.request", "u_ahb.u_counts.acknowledge", "u_ahb.u_counts.request", "u_ahb.u_rate.acknowledge", "u_ahb.u_rate.request", "u_ahb.u_write.acknowledge", "u_ahb.u_write.request", "u_seq.select_s"]
reason = "toggle handshakes between HCLK_T and TCLK_T, the rate status levels, and the clock select into each mux's CLKH and CLKS synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.u_write.data"]
to = ["u_wrbus.beat_antenna", "u_wrbus.host_gain_open", "u_wrbus.wr_addr", "u_wrbus.wr_data"]
reason = "a host write is held in the AHB slave while its request toggle crosses, and the write bus takes it only on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.u_rate.data", "u_ahb.u_config.data", "u_ahb.u_counts.data"]
to = ["u_ahb.rate_target", "u_ahb.gain_interval", "u_ahb.s4_window", "u_ahb.drops_reg", "u_ahb.gaps_reg"]
reason = "configuration and counter words are held while their request toggle crosses, and are taken only on the synchronized toggle"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_ant*.rst_n"]
reason = "each partition releases the raw reset through its own two-flop synchronizer, which the partition's own sign-off checks"

[[crossing]]
scheme = "other"
from = ["hresetn", "rst_n"]
to = ["u_seq.rate_sel", "u_seq.select_s"]
reason = "the clock-source clear, low only while both resets are, clears the mux select so that neither reset alone changes the rate; TCLK_T runs on CLKH through the clear, and rst_n, low whenever the clear is, holds the sequencer idle until two TCLK_T cycles after its own release, so the select's D equals its cleared value at the clear's release"

[[crossing]]
scheme = "reset"
from = ["hresetn", "rst_n"]
modes = ["func_hr", "func_sv"]
reason = "both resets are asserted asynchronously and released through a two-flop synchronizer in every domain that they clear"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["hrdata[16]", "hrdata[18]", "hrdata[19]", "hrdata[21]", "hrdata[23]", "hrdata[24]", "hrdata[25]", "hrdata[27]", "hrdata[29]", "hrdata[31]"]
reason = "only the ID register reads above bit 15, and these are its zero bits, so the read data is 0 there for every address"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "hburst", "hprot", "hmastlock", "htrans[0]"]
reason = "the slave takes word accesses only and answers sequential beats like nonsequential ones, so the byte address, burst, protection, lock and sequential flag are not read"

# FROZEN
# Only the hub's cells may change, in size and wiring.
[frozen]
start = "build/trk_bank/final.def"
keep = ["ports", "pins", "pin_order", "outline", "netlist", "placement", "clock_tree"]
except = ["u_hub.*"]
reason = "the clock ECO resizes and swaps cells of the clock hub and routes their nets again; every other cell, net and place of the 1.0 top stays"
