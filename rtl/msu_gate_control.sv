// Enable registers of the four root clock gates
module msu_gate_control (
  input  logic clk,
  input  logic rst,
  input  logic input_busy,
  input  logic ring_busy,
  input  logic feeder_busy,
  input  logic tree_busy,
  input  logic resolver_busy,
  input  logic output_busy,
  output logic feeder_enable,
  output logic tree_enable,
  output logic resolver_enable,
  output logic output_enable
);

  logic feeder_open;
  logic tree_open;
  logic resolver_open;
  logic output_open;

  // busy terms of each unit and the units feeding it
  always_ff @(posedge clk) begin
    if (rst) begin
      feeder_open   <= 1'b1;
      tree_open     <= 1'b1;
      resolver_open <= 1'b1;
      output_open   <= 1'b1;
    end else begin
      feeder_open   <= input_busy | ring_busy | feeder_busy;
      tree_open     <= ring_busy | feeder_busy | tree_busy;
      resolver_open <= feeder_busy | tree_busy | resolver_busy;
      output_open   <= tree_busy | output_busy;
    end
  end

  // open during reset so that the synchronous reset reaches every gated flop
  assign feeder_enable   = feeder_open | rst;
  assign tree_enable     = tree_open | rst;
  assign resolver_enable = resolver_open | rst;
  assign output_enable   = output_open | rst;

endmodule
