// Clock gate wrapper for the ASAP7 ICG cell. The test pin is on scan_en, so shift
// opens every gate and capture clocks the gated registers by their own enables.
module msu_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
