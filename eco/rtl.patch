--- a/rtl/firenze_msu.sv
+++ b/rtl/firenze_msu.sv
@@ -138,6 +138,9 @@
   logic        apb_err;
   logic        core_ready;
   logic [4:0]  runs_active;
+  // Synthesis names the CONFIG.SHORTCUT flop after this wire (config_shortcut_reg),
+  // because it sorts ahead of the node ports, and the layout ECO uses that name.
+  logic        config_shortcut;
   logic        unit_idle;
   logic        count_record_in;
   logic        count_overflow;
@@ -189,7 +192,8 @@
     .count_batch      (count_batch),
     .count_stall      (count_stall),
     .count_tie        (count_tie),
-    .runs_active      (runs_active)
+    .runs_active      (runs_active),
+    .config_shortcut  (config_shortcut)
   );
 
   // macro ports, indexed by group
@@ -342,6 +346,7 @@
     ) u_node (
       .clk            (clk_tree),
       .rst            (core_rst),
+      .shortcut_enable (config_shortcut),
       .push_l         (leaf_push[2*i]),
       .data_l         (leaf_data[2*i]),
       .full_l         (node_full_l[i]),
@@ -388,6 +393,7 @@
     ) u_node (
       .clk            (clk_tree),
       .rst            (core_rst),
+      .shortcut_enable (config_shortcut),
       .push_l         (node_push[LEFT]),
       .data_l         (node_data[LEFT]),
       .full_l         (node_full_l[p]),
--- a/rtl/msu_node.sv
+++ b/rtl/msu_node.sv
@@ -2,7 +2,8 @@
 // heads and pushes the smaller entry up, so compare, select, pop and the next
 // head form a loop of one decision a cycle. Equal ranks raise tie_req from the
 // head registers and the node waits for the resolver's answer, which pushes the
-// winner and gives the loser's head its new rank.
+// winner and gives the loser's head its new rank. With shortcut_enable set, two
+// heads of rank zero (full-key matches) skip the resolver and the left one goes up.
 module msu_node
   import msu_pkg::*;
 #(
@@ -10,6 +11,7 @@
 ) (
   input  logic              clk,
   input  logic              rst,
+  input  logic              shortcut_enable,
 
   input  logic              push_l,
   input  entry_t            data_l,
@@ -107,15 +109,27 @@
   assign less   = order[1];
   assign same   = order[0];
 
+  // Both heads equal the previous output when their whole ranks, end bit included,
+  // are zero, so the left head is what a resolver would pick. No answer cycle has two
+  // zero ranks while the enable is set, since they then raise no request.
+  logic full_match_l;
+  logic full_match_r;
+  logic shortcut;
+
+  assign full_match_l = {head_l.end_mark, rank_l} == '0;
+  assign full_match_r = {head_r.end_mark, rank_r} == '0;
+  assign shortcut     = shortcut_enable & decide & ~absent_l & ~absent_r
+                      & full_match_l & full_match_r;
+
   // decision, where the root's hold stops pushes but not its tie request
   logic win_l;
   logic win_r;
   logic send_end;
 
-  assign win_l    = decide & ~out_hold & ~end_l & (end_r | less);
+  assign win_l    = decide & ~out_hold & ~end_l & (end_r | less | shortcut);
   assign win_r    = decide & ~out_hold & ~end_r & (end_l | (~less & ~same));
   assign send_end = decide & ~out_hold & end_l & end_r & ~absent;
-  assign tie_req  = decide & ~end_l & ~end_r & same;
+  assign tie_req  = decide & ~end_l & ~end_r & same & ~shortcut;
 
   // Pops without a tie come from the rank compare. The resolver's winner side comes
   // late from its key compare, so it steers only the last select of each next
--- a/rtl/msu_regs.sv
+++ b/rtl/msu_regs.sv
@@ -28,7 +28,8 @@
   input  logic        count_stall,
   input  logic [1:0]  count_tie,
 
-  output logic [4:0]  runs_active
+  output logic [4:0]  runs_active,
+  output logic        config_shortcut
 );
 
   // word addresses
@@ -118,7 +119,7 @@
         error      = req_write;
       end
       ADDR_CONFIG: begin
-        read_value = {27'd0, runs_active};
+        read_value = {26'd0, config_shortcut, runs_active};
         error      = req_write & ~(idle & runs_valid);
       end
       ADDR_STATUS: begin
@@ -163,10 +164,13 @@
 
   // CONFIG and STATUS
   always_ff @(posedge clk) begin
-    if (rst)
-      runs_active <= 5'd16;
-    else if (config_write)
-      runs_active <= req_wdata[4:0];
+    if (rst) begin
+      runs_active     <= 5'd16;
+      config_shortcut <= 1'b0;
+    end else if (config_write) begin
+      runs_active     <= req_wdata[4:0];
+      config_shortcut <= req_wdata[5];
+    end
   end
 
   always_ff @(posedge clk) begin
