Give CORRELATOR in the top's shift constraints the insertion of func_hr, since the chip keeps one tree for its correlator and formatter in every mode.
--- a/flow/handoff_sdc.tcl
+++ b/flow/handoff_sdc.tcl
@@ -45,6 +45,16 @@
     set fabric_clock [expr {$mode eq "shift" ? "SCLK" : "HCLK_T"}]
     set virtual [dict create TCLK_T CORRELATOR $fabric_clock FABRIC]
     set latency [dict create CORRELATOR $correlator FABRIC [mean_arrivals $fabric_clock]]
+
+    # The chip keeps one tree for its correlator and formatter in every mode,
+    # so in shift CORRELATOR takes the latency of func_hr, which is written
+    # first, and not the bank's own shift arrival. The partition's file below
+    # still reads the bank's own arrival.
+    if {$mode eq "shift"} {
+        set input [open $work/trk_bank_func_hr.correlator]
+        dict set latency CORRELATOR [string trim [read $input]]
+        close $input
+    }
     set output [open $work/trk_bank_$mode.correlator w]
     puts $output $correlator
     close $output
@@ -117,6 +127,9 @@
         "# is their clock insertion from the chip's clock pins, 5.1 ns at the slow corner, and the" \
         "# bank's own at the other corners. FABRIC stands for the AHB master's registers and" \
         "# carries the bank's insertion at its AHB registers."
+    if {$mode eq "shift"} {
+        lappend block "# In shift CORRELATOR keeps the insertion of func_hr, because the chip keeps one tree."
+    }
 } else {
     lappend block \
         "# CORRELATOR stands for the correlator's and the top's registers at this partition's" \
