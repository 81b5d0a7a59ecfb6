include = "signoff/trk_bank.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/trk_bank/synth.v"
def = "build/trk_bank/final.def"
gds = "build/trk_bank/final.gds"

# DECKS
# The kit's rules for the space beside wide metal lines. The kit's deck
# measures them as a separation in which a line shields its own wide part,
# and finds no TM2.bR marker at a 4.58 um space beside a 6 um strap.
[decks]
own = ["signoff/wide_space.drc"]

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
reason = "the request and acknowledge flops of the handshakes between HCLK_T and TCLK_T (four-phase for the configuration and the state writes, toggle for the rate and the counters), the rate status levels, and the clock select, each a single flop into a two-flop synchronizer, so that a reset's assertion, like any change, reaches the other clock only through the synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.u_write.data"]
to = ["u_wrbus.beat_antenna", "u_wrbus.host_gain_open", "u_wrbus.wr_addr", "u_wrbus.wr_data"]
reason = "a host write is held, with no reset, in the AHB slave from its request until its acknowledge falls, and the write bus takes it only on the synchronized request; the request rises a cycle after the data loads, from a register that hresetn clears, and hresetn withdraws the request through the synchronizer and leaves the data as it is, so the data is whole and steady whenever the write bus can take it"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.u_rate.data", "u_ahb.u_config.data", "u_ahb.u_counts.data"]
to = ["u_ahb.rate_target", "u_ahb.gain_interval", "u_ahb.s4_window", "u_ahb.drops_reg", "u_ahb.gaps_reg"]
reason = "configuration and counter words are held while their request crosses, and are taken only on the synchronized request; the configuration word has no reset and hresetn withdraws its request, and the rate and counter words are cleared only together with both ends of their handshake and the registers that take them"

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
reason = "both resets are asserted asynchronously and released through a two-flop synchronizer in every domain that they clear; at the assertion, what one reset clears reaches logic of the other only through a synchronizer or as registers that change at clock edges: the crossings' destinations into TCLK_T are cleared only with both resets, their sources raise a request a cycle after the data loads, from a register that hresetn clears, so that a reset near the load clears it before the request and no word that the reset has cleared in part can cross, hresetn returns the tracking copies through two more flops, and the takes towards the slave are ANDs of registers that rst_n clears to zero, so that its assertion can raise one only from a clock edge that falls between two of their clears until the later clear, inside the reset tree's skew and before the next edge, at which the slave samples it"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["hrdata[16]", "hrdata[18]", "hrdata[19]", "hrdata[21]", "hrdata[23]", "hrdata[24]", "hrdata[25]", "hrdata[27]", "hrdata[29]", "hrdata[31]"]
reason = "only the ID register reads above bit 15, and these are its zero bits, so the read data is 0 there for every address"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "hburst", "hprot", "hmastlock", "htrans[0]"]
reason = "the slave takes word accesses only and answers sequential beats like nonsequential ones, so the byte address, burst, protection, lock and sequential flag are not read"
