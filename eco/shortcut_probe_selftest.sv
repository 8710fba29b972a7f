// Self-test of the revision B probe on a bad input: the enable changes while the node
// decides between two records in the next cycle, which the probe must count as a miss, and changes again while
// it does not, which it must count as a change only.
module msu_shortcut_probe_selftest;
  logic clk = 1'b0;
  logic shortcut_enable = 1'b0;
  logic decide = 1'b0;

  msu_shortcut_probe u_probe (
    .clk             (clk),
    .shortcut_enable (shortcut_enable),
    .decide          (decide),
    .end_l           (1'b0),
    .end_r           (1'b0)
  );

  always #1 clk = ~clk;

  initial begin
    repeat (2) @(negedge clk);
    shortcut_enable = 1'b1;  // changes at this point of the cycle, seen at the next edge
    decide = 1'b1;
    @(negedge clk);
    decide = 1'b0;
    repeat (2) @(negedge clk);
    shortcut_enable = 1'b0;
    repeat (2) @(negedge clk);
    if (msu_shortcut_probe_pkg::changes == 2 && msu_shortcut_probe_pkg::misses == 1)
      $display("SELFTEST PASS: %0d changes, %0d miss", msu_shortcut_probe_pkg::changes,
               msu_shortcut_probe_pkg::misses);
    else
      $display("SELFTEST FAIL: %0d changes and %0d misses, expected 2 and 1",
               msu_shortcut_probe_pkg::changes, msu_shortcut_probe_pkg::misses);
    $finish;
  end
endmodule
