// Register-file macro wrapper with separately gated read and write clocks
module msu_sram
  import msu_pkg::*;
(
  input  logic              clk,
  input  logic              scan_en,
  input  logic              ren,
  input  logic [ADDR_W-1:0] raddr,
  output logic [63:0]       rdata,
  input  logic              wen,
  input  logic [ADDR_W-1:0] waddr,
  input  logic [63:0]       wdata
);

  logic read_clk;
  logic write_clk;

  // the macro view charges energy on every clock edge, so each port is clocked only when used
  msu_clock_gate u_gate_read (
    .clk       (clk),
    .enable    (ren),
    .scan_en   (scan_en),
    .gclk      (read_clk)
  );

  msu_clock_gate u_gate_write (
    .clk       (clk),
    .enable    (wen),
    .scan_en   (scan_en),
    .gclk      (write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (write_clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}})
  );

endmodule
