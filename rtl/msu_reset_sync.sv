// Reset synchronizer: asynchronous assertion, release after two clock edges
module msu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage_first;
  logic stage_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_first  <= 1'b0;
      stage_second <= 1'b0;
    end else begin
      stage_first  <= 1'b1;
      stage_second <= stage_first;
    end
  end

  // bypassed in test mode so that the reset pin is controllable during scan
  assign rst_n_out = test_mode ? rst_n : stage_second;

endmodule
