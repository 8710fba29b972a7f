// Scan shift through every chain of the netlist, both clocks at 100 MHz
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD_NS = 10.0;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         m_axis_tvalid;
  logic         s_axis_tready;
  logic         credit_valid;
  logic [3:0]   credit_run;
  logic [383:0] m_axis_tdata;
  logic [3:0]   m_axis_tid;
  logic         m_axis_tlast;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;

  firenze_msu dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .pclk          (pclk),
    .presetn       (1'b1),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  ({384{1'b0}}),
    .s_axis_tid    (4'd0),
    .s_axis_tlast  (1'b0),
    .credit_valid  (credit_valid),
    .credit_run    (credit_run),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b0),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tid    (m_axis_tid),
    .m_axis_tlast  (m_axis_tlast),
    .psel          (1'b0),
    .penable       (1'b0),
    .pwrite        (1'b0),
    .paddr         (12'd0),
    .pwdata        (32'd0),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr)
  );

  always #(PERIOD_NS / 2) clk = ~clk;
  always #(PERIOD_NS / 2) pclk = ~pclk;

  int          chain_length [CHAINS];
  logic        chain_inverts [CHAINS];
  int          longest;
  int          cycles;
  int          errors [CHAINS];
  int          checked [CHAINS];
  int          failed;
  logic [31:0] sent [CHAINS];
  logic [31:0] expected [CHAINS];
  logic        bit_expected;

  // Each chain is fed its own pseudo-random stream, and a second copy of the same LFSR,
  // started once the chain is full, gives what scan_out must show. A random stream exposes a
  // wrong latency, which a periodic one would hide.
  function automatic logic [31:0] lfsr_next(input logic [31:0] state);
    lfsr_next = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  initial begin
    `include "chains.svh"

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_length[chain] > longest)
        longest = chain_length[chain];
      sent[chain] = 32'h1234_5678 ^ (chain * 32'h9e37_79b9);
      expected[chain] = sent[chain];
      errors[chain] = 0;
      checked[chain] = 0;
    end
    cycles = 2 * longest + 8;

    // Inputs change and outputs are sampled at the falling edge, half a period from the
    // shifting edges.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= chain_length[chain]) begin
          expected[chain] = lfsr_next(expected[chain]);
          bit_expected = expected[chain][0] ^ chain_inverts[chain];
          checked[chain]++;
          if (scan_out[chain] !== bit_expected) begin
            if (errors[chain] < 3)
              $display("chain %0d: cycle %0d scan_out %b, expected %b", chain, cycle, scan_out[chain], bit_expected);
            errors[chain]++;
          end
        end
        sent[chain] = lfsr_next(sent[chain]);
        scan_in[chain] = sent[chain][0];
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: length %4d, %0s, %4d bits checked, %0d wrong", chain, chain_length[chain],
               chain_inverts[chain] ? "inverting" : "non-inverting", checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] < chain_length[chain])
        failed++;
    end
    if (failed == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL: %0d chains", failed);
    $finish;
  end

endmodule
