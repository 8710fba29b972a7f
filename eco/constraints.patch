--- a/constraints/flow.sdc
+++ b/constraints/flow.sdc
@@ -36,3 +36,9 @@
 set_max_delay 10000 -from [get_ports rst_n]
 set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n] \
   -to [get_pins {u_core_reset.stage_first_reg/RESETN u_core_reset.stage_second_reg/RESETN}]
+
+# Revision B: CONFIG.SHORTCUT's paths into the tree nodes have two cycles, as in func.sdc.
+set_multicycle_path -setup 2 -from [get_cells config_shortcut_reg]
+set_multicycle_path -hold 1 -from [get_cells config_shortcut_reg]
+set_multicycle_path -setup 1 -from [get_cells config_shortcut_reg] -to [get_cells {apb_rdata[5]_reg}]
+set_multicycle_path -hold 0 -from [get_cells config_shortcut_reg] -to [get_cells {apb_rdata[5]_reg}]
--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -14,3 +14,12 @@
 
 # No hold check on either reset, because assertion is asynchronous and release is resynchronized.
 set_false_path -hold -from [get_ports {rst_n presetn}]
+
+# Revision B: CONFIG.SHORTCUT changes only in a CONFIG write, and the unit accepts one only
+# while it is idle, so no tree node decides in the cycle after the bit changes and its paths
+# into the nodes have two cycles. The revision B probe bench asserts that no node decides in
+# that cycle. The bit's read-back into apb_rdata keeps one cycle.
+set_multicycle_path -setup 2 -from [get_cells config_shortcut_reg]
+set_multicycle_path -hold 1 -from [get_cells config_shortcut_reg]
+set_multicycle_path -setup 1 -from [get_cells config_shortcut_reg] -to [get_cells {apb_rdata[5]_reg}]
+set_multicycle_path -hold 0 -from [get_cells config_shortcut_reg] -to [get_cells {apb_rdata[5]_reg}]
