Give the estimate's logic from the log registers to cn0 two cycles, in the partition's constraints and in the top's when the partitions are timed flat.
--- a/constraints/trk_ant.sdc
+++ b/constraints/trk_ant.sdc
@@ -106,3 +106,14 @@
 set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
 set_output_delay {*}$outside -max $scan_ns [get_ports scan_out*]
 set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
+
+# C/N0 ESTIMATE
+# log_i and log_q load in cycle 3 of a pass and cn0 in cycle 5, and an engine
+# starts a pass at most every 4 cycles, so the log registers hold for at least
+# four cycles and nothing else loads cn0 from them in between. The logic from
+# them to cn0 therefore has two TCLK cycles in every mode. The hold check
+# stays on the launching edge.
+set cn0_logs [get_cells {u_eng*.u_cn0.log_*}]
+set cn0_inputs [get_pins {u_eng*.u_cn0.cn0*/D}]
+set_multicycle_path -setup 2 -from $cn0_logs -to $cn0_inputs
+set_multicycle_path -hold 1 -from $cn0_logs -to $cn0_inputs
--- a/constraints/trk_bank.sdc
+++ b/constraints/trk_bank.sdc
@@ -157,3 +157,16 @@
     [get_ports [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18} { string cat "scan_in\[$bit\]" }]] \
     [get_ports [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18} { string cat "scan_out\[$bit\]" }]]
 port_budget $fabric_clock $scan_ns [get_ports {scan_in[19]}] [get_ports {scan_out[19]}]
+
+# C/N0 ESTIMATE IN FLAT TIMING
+# Read with the partitions' netlists in place of their models (the flat
+# checks), the top sees each partition's two-cycle path from the logarithm
+# registers to the cn0 register, whose reason the partition's constraints
+# give. With the partitions' models nothing matches, and nothing is set.
+set cn0_logs [get_cells -quiet {u_ant*/u_eng*.u_cn0.log_*}]
+if {[llength $cn0_logs]} {
+    set cn0_inputs [get_pins {u_ant*/u_eng*.u_cn0.cn0*/D}]
+    # log_i and log_q load in cycle 3 of a pass and cn0 in cycle 5
+    set_multicycle_path -setup 2 -from $cn0_logs -to $cn0_inputs
+    set_multicycle_path -hold 1 -from $cn0_logs -to $cn0_inputs
+}
