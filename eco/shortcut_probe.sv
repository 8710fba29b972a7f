// Revision B probe: no tree node decides between two records (decide with neither side at
// its end bit or absent) in the cycle after its shortcut_enable input (CONFIG.SHORTCUT)
// changes. Only such a decision reads the rank compare's results, which are all that the
// enable reaches, so the two-cycle paths from config_shortcut_reg (eco/constraints.patch)
// rest on this. A CONFIG write is accepted only while the unit is idle. A node with an
// absent side does decide while idle, but then its end bit settles the decision.

package msu_shortcut_probe_pkg;
  int unsigned changes = 0;
  int unsigned misses = 0;
endpackage

// Bound to msu_node. At each rising edge it compares the enable with its value at the edge
// before; where they differ, the cycle that ends now is the first one with the new value,
// and the node must not decide between two records in it.
module msu_shortcut_probe (
  input logic clk,
  input logic shortcut_enable,
  input logic decide,
  input logic end_l,
  input logic end_r
);
  logic enable_before = 1'b0;

  always @(posedge clk) begin
    if (shortcut_enable !== enable_before) begin
      msu_shortcut_probe_pkg::changes++;
      if ((decide & ~end_l & ~end_r) !== 1'b0) begin
        msu_shortcut_probe_pkg::misses++;
        $display("PROBE MISS %m at %0t: the node decides between two records in the cycle after SHORTCUT changed", $time);
      end
    end
    enable_before <= shortcut_enable;
  end
endmodule

// One summary line for the run, printed at the end of simulation
module msu_shortcut_probe_report;
  final $display("PROBE shortcut: %0d enable changes seen at the nodes, %0d decisions between two records in the cycle after one",
                 msu_shortcut_probe_pkg::changes, msu_shortcut_probe_pkg::misses);
endmodule
