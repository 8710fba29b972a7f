// Four-state reset check: control outputs known after reset, from a start with every flop at X
`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CLK_NS = 1.111;
  localparam real PCLK_NS = 10.0;
  localparam int  SETTLE_CYCLES = 4;
  localparam int  CHECK_CYCLES = 400;
  localparam int  CHECK_PCLK_CYCLES = 100;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [11:0]  paddr = '0;
  logic [31:0]  pwdata = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         s_axis_tready;
  logic         credit_valid;
  logic [3:0]   credit_run;
  logic         m_axis_tvalid;
  logic [383:0] m_axis_tdata;
  logic [3:0]   m_axis_tid;
  logic         m_axis_tlast;
  logic [15:0]  scan_out;

  firenze_msu dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  ({384{1'b0}}),
    .s_axis_tid    (4'd0),
    .s_axis_tlast  (1'b0),
    .credit_valid  (credit_valid),
    .credit_run    (credit_run),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tid    (m_axis_tid),
    .m_axis_tlast  (m_axis_tlast),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr)
  );

  always #(CLK_NS / 2) clk = ~clk;
  always #(PCLK_NS / 2) pclk = ~pclk;

  // checks at the falling edges, once each domain has left reset
  logic core_checked = 1'b0;
  logic apb_checked = 1'b0;
  int   unknowns = 0;
  int   core_samples = 0;
  int   apb_samples = 0;
  int   reads = 0;

  task automatic report_unknown(input string name, input logic [31:0] value);
    if (unknowns < 10)
      $display("%0.3f ns: %0s is %0h", $realtime, name, value);
    unknowns++;
  endtask

  always @(negedge clk) begin
    if (core_checked) begin
      core_samples++;
      if ($isunknown(s_axis_tready))
        report_unknown("s_axis_tready", s_axis_tready);
      if ($isunknown(credit_valid))
        report_unknown("credit_valid", credit_valid);
      if ($isunknown(m_axis_tvalid))
        report_unknown("m_axis_tvalid", m_axis_tvalid);
      if ($isunknown(m_axis_tlast))
        report_unknown("m_axis_tlast", m_axis_tlast);
    end
  end

  always @(negedge pclk) begin
    if (apb_checked) begin
      apb_samples++;
      if ($isunknown(pready))
        report_unknown("pready", pready);
      if ($isunknown(pslverr))
        report_unknown("pslverr", pslverr);
      if (pready === 1'b1 && $isunknown(prdata))
        report_unknown("prdata", prdata);
    end
  end

  // APB3 access, driven at the falling edge of pclk
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waited;

    @(negedge pclk);
    psel = 1'b1;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(negedge pclk);
    penable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (pready !== 1'b1 && waited < 50);
    read_data = prdata;
    error = pslverr;
    if (pready !== 1'b1)
      report_unknown("pready after 50 cycles", pready);
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    reads++;
  endtask

  logic [31:0] read_data;
  logic        error;
  int          mismatches = 0;

  initial begin
    // both resets held with the clocks running
    repeat (20) @(posedge pclk);

    @(negedge pclk);
    presetn = 1'b1;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    fork
      begin
        repeat (SETTLE_CYCLES) @(posedge clk);
        core_checked = 1'b1;
      end
      begin
        repeat (SETTLE_CYCLES) @(posedge pclk);
        apb_checked = 1'b1;
      end
    join

    // ID, STATUS and a counter, then CONFIG written and read back
    apb_access(1'b0, 12'h000, 32'd0, read_data, error);
    if (read_data !== 32'h4D53_5501 || error !== 1'b0) begin
      $display("ID read %h, pslverr %b", read_data, error);
      mismatches++;
    end
    apb_access(1'b0, 12'h008, 32'd0, read_data, error);
    apb_access(1'b0, 12'h010, 32'd0, read_data, error);
    apb_access(1'b1, 12'h004, 32'd8, read_data, error);
    apb_access(1'b0, 12'h004, 32'd0, read_data, error);
    if (read_data !== 32'd8 || error !== 1'b0) begin
      $display("CONFIG read %h after writing 8, pslverr %b", read_data, error);
      mismatches++;
    end

    while (core_samples < CHECK_CYCLES || apb_samples < CHECK_PCLK_CYCLES)
      @(posedge clk);

    $display("%0d clk and %0d pclk samples after reset, %0d APB accesses, %0d unknown values",
             core_samples, apb_samples, reads, unknowns);
    if (unknowns == 0 && mismatches == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule
