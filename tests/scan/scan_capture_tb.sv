// Scan capture with the clock gates on their own enables, both clocks at 100 MHz
`timescale 1ns/1ps

module scan_capture_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD_NS = 10.0;
  localparam int REPORTED = 10;
  localparam int MACRO_WORDS = 128;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         scan_en = 1'b1;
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
    .scan_en       (scan_en),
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

  // netlist structure, flops in shift order chain after chain
  int    chain_length [CHAINS];
  int    chain_first [CHAINS];
  string flop_name [];
  int    flop_gate [];
  logic  unload_inverts [];
  string gate_name [];
  int    gate_parent [];

  // state around one capture edge
  logic flop_state [];
  logic flop_load [];
  logic flop_expected [];
  logic gate_enable [];
  logic gate_open [];

  int   patterns;
  int   longest;
  int   first;
  int   flop;
  int   gate;
  int   closed;
  int   deciding;
  logic bit_expected;
  logic [31:0] stream [CHAINS];
  logic [31:0] pair_start [CHAINS];

  int gate_flops [];
  int gate_children [];
  int gate_seen_low [];
  int gate_seen_closed [];
  int gate_seen_open [];
  int loaded_changed;
  int held_changed;
  int unknown;
  int compared;
  int errors;
  int gated;
  int never_low;
  int never_closed;
  int never_open;
  int roots;
  int roots_missed;

  `include "capture.svh"

  function automatic int closed_gate(input int flop);
    closed_gate = -1;
    for (int g = flop_gate[flop]; g >= 0; g = gate_parent[g])
      if (gate_enable[g] !== 1'b1)
        closed_gate = g;
  endfunction

  function automatic bit known(input logic value);
    known = value === 1'b0 || value === 1'b1;
  endfunction

  function automatic logic [31:0] lfsr_next(input logic [31:0] state);
    lfsr_next = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  // What each flop must hold after the capture edge: its D where every gate on its clock
  // path is open, its present state where one is closed. A gate's SE is left out on purpose,
  // because with scan_en low only ENA may open it.
  task automatic predict(input int pattern);
    int pattern_loaded = 0;
    int pattern_loaded_changed = 0;
    int pattern_held = 0;
    int pattern_held_changed = 0;
    int pattern_unknown = 0;

    read_state();
    for (int g = 0; g < gate_name.size(); g++) begin
      gate_open[g] = gate_parent[g] < 0 ? gate_enable[g] : gate_enable[g] & gate_open[gate_parent[g]];
      if (gate_enable[g] === 1'b0 && (gate_parent[g] < 0 || gate_open[gate_parent[g]] === 1'b1))
        gate_seen_low[g]++;
    end

    for (int i = 0; i < flop_name.size(); i++) begin
      if (flop_gate[i] < 0 || gate_open[flop_gate[i]] === 1'b1) begin
        flop_expected[i] = flop_load[i];
        pattern_loaded++;
        if (flop_load[i] !== flop_state[i])
          pattern_loaded_changed++;
      end else if (gate_open[flop_gate[i]] === 1'b0) begin
        flop_expected[i] = flop_state[i];
        pattern_held++;
        if (flop_load[i] !== flop_state[i])
          pattern_held_changed++;
      end else begin
        flop_expected[i] = 1'bx;
      end
      if (!known(flop_expected[i]))
        pattern_unknown++;

      // A gate is seen to work when it alone decides whether a flop changes: every other
      // gate on the path open, and the flop's D differing from its state.
      if (!known(flop_load[i]) || flop_load[i] === flop_state[i])
        continue;
      closed = 0;
      deciding = -1;
      for (int g = flop_gate[i]; g >= 0; g = gate_parent[g]) begin
        if (gate_enable[g] !== 1'b1) begin
          closed++;
          deciding = g;
        end
      end
      if (closed == 0) begin
        for (int g = flop_gate[i]; g >= 0; g = gate_parent[g])
          gate_seen_open[g]++;
      end else if (closed == 1 && gate_enable[deciding] === 1'b0) begin
        gate_seen_closed[deciding]++;
      end
    end

    $display("pattern %0d: %0d flops loaded (%0d changed), %0d held behind closed gates (%0d with D differing), %0d unknown",
             pattern, pattern_loaded, pattern_loaded_changed, pattern_held, pattern_held_changed, pattern_unknown);
    loaded_changed += pattern_loaded_changed;
    held_changed += pattern_held_changed;
    unknown += pattern_unknown;
  endtask

  initial begin
    read_structure();
    if (!$value$plusargs("patterns=%d", patterns))
      patterns = 4;

    flop_state = new[flop_name.size()];
    flop_load = new[flop_name.size()];
    flop_expected = new[flop_name.size()];
    gate_enable = new[gate_name.size()];
    gate_open = new[gate_name.size()];
    gate_flops = new[gate_name.size()];
    gate_children = new[gate_name.size()];
    gate_seen_low = new[gate_name.size()];
    gate_seen_closed = new[gate_name.size()];
    gate_seen_open = new[gate_name.size()];
    foreach (gate_name[g]) begin
      gate_flops[g] = 0;
      gate_children[g] = 0;
      gate_seen_low[g] = 0;
      gate_seen_closed[g] = 0;
      gate_seen_open[g] = 0;
    end
    foreach (flop_gate[i])
      for (int g = flop_gate[i]; g >= 0; g = gate_parent[g])
        gate_flops[g]++;
    foreach (gate_parent[g])
      if (gate_parent[g] >= 0)
        gate_children[gate_parent[g]]++;

    // Macro contents start random rather than unknown, so that registers loaded from a
    // macro can be judged too.
    fill_macros();

    longest = 0;
    first = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_first[chain] = first;
      first += chain_length[chain];
      if (chain_length[chain] > longest)
        longest = chain_length[chain];
      stream[chain] = 32'h8765_4321 ^ (chain * 32'h9e37_79b9);
    end

    // Each load shifts out what the capture before it left in the chains. Inputs change and
    // outputs are sampled at the falling edge, half a period from the shifting edges. Every
    // odd pattern is the complement of the one before, so each enable register of the root
    // gates is loaded both ways.
    loaded_changed = 0;
    held_changed = 0;
    unknown = 0;
    compared = 0;
    errors = 0;
    for (int pattern = 0; pattern <= patterns; pattern++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (pattern % 2 == 0)
          pair_start[chain] = stream[chain];
        else
          stream[chain] = pair_start[chain];
      end

      for (int cycle = 0; cycle < longest; cycle++) begin
        @(negedge clk);
        scan_en = 1'b1;
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (pattern > 0 && cycle < chain_length[chain]) begin
            flop = chain_first[chain] + chain_length[chain] - 1 - cycle;
            bit_expected = flop_expected[flop] ^ unload_inverts[flop];
            if (known(bit_expected)) begin
              compared++;
              if (scan_out[chain] !== bit_expected) begin
                gate = closed_gate(flop);
                if (errors < REPORTED && gate < 0)
                  $display("pattern %0d chain %0d: %0s reads %b, expected %b, loaded with every gate on its clock open",
                           pattern - 1, chain, flop_name[flop], scan_out[chain], bit_expected);
                else if (errors < REPORTED)
                  $display("pattern %0d chain %0d: %0s reads %b, expected %b, held by %0s with enable %b",
                           pattern - 1, chain, flop_name[flop], scan_out[chain], bit_expected,
                           gate_name[gate], gate_enable[gate]);
                errors++;
              end
            end
          end
          stream[chain] = lfsr_next(stream[chain]);
          scan_in[chain] = stream[chain][0] ^ pattern[0];
        end
      end
      if (pattern == patterns)
        break;

      // capture
      @(negedge clk);
      scan_en = 1'b0;
      #1;
      predict(pattern);
      @(posedge clk);
    end

    // A gate that closed only while every flop behind it had D equal to its state shows
    // nothing, since its logic holds those flops anyway.
    gated = 0;
    never_low = 0;
    never_closed = 0;
    never_open = 0;
    foreach (gate_name[g]) begin
      if (gate_flops[g] == 0)
        continue;
      gated++;
      if (gate_seen_low[g] == 0) begin
        if (never_low < REPORTED)
          $display("gate %0s: enable never low", gate_name[g]);
        never_low++;
      end
      if (gate_seen_closed[g] == 0)
        never_closed++;
      if (gate_seen_open[g] == 0)
        never_open++;
    end

    $display("gates with scan flops behind them: %0d", gated);
    $display("gates seen closed on a flop whose D differed: %0d, closed but never on such a flop: %0d, enable never low: %0d",
             gated - never_closed, never_closed - never_low, never_low);
    $display("gates seen open on a flop whose D differed: %0d", gated - never_open);

    // root gates, the ones with gates behind them
    roots = 0;
    roots_missed = 0;
    foreach (gate_name[g]) begin
      if (gate_children[g] == 0)
        continue;
      roots++;
      $display("root gate %0s: %0d flops behind it, %0d held and %0d loaded with D differing",
               gate_name[g], gate_flops[g], gate_seen_closed[g], gate_seen_open[g]);
      if (gate_seen_closed[g] == 0 || gate_seen_open[g] == 0)
        roots_missed++;
    end

    $display("captured bits compared at scan_out: %0d, wrong %0d, unknown and not compared %0d",
             compared, errors, unknown);
    if (errors != 0)
      $display("SCAN FAIL: %0d captured bits wrong", errors);
    else if (held_changed == 0 || loaded_changed == 0)
      $display("SCAN FAIL: no flop was seen both held by a closed gate and loaded through an open one");
    else if (roots == 0 || roots_missed != 0)
      $display("SCAN FAIL: %0d of %0d root gates not seen both closed and open", roots_missed, roots);
    else
      $display("SCAN PASS");
    $finish;
  end

endmodule
