// Firenze-MSU testbench with probes on the clock gates and the register file

// Mailbox between the bound probes and the probe bench
package msu_probe_pkg;

  string       gate_names [$];
  int          gate_edges [$];

  bit          regs_attached = 1'b0;
  bit          overflow_flag = 1'b0;
  bit          malformed_flag = 1'b0;
  int unsigned overflows = 0;
  int unsigned malformed_records = 0;
  bit          preset_request = 1'b0;
  bit          preset_done = 1'b0;
  int unsigned preset [7];

  function automatic int gate_register(string name);
    gate_names.push_back(name);
    gate_edges.push_back(0);
    return gate_names.size() - 1;
  endfunction

endpackage

// Bound to the ICG cell, so that it finds every clock gate by its instance name
// both in the RTL and in the flattened netlist of the mutant runs.
module msu_gate_probe (
  input logic gclk
);
  int index;

  initial index = msu_probe_pkg::gate_register($sformatf("%m"));

  always @(posedge gclk) msu_probe_pkg::gate_edges[index]++;
endmodule

bind ICGx1_ASAP7_75t_R msu_gate_probe u_gate_probe (.gclk(GCLK));

// Bound to msu_regs, which the flattened netlist of the mutant runs does not keep.
// Counters are deposited between clock edges, while nothing counts.
module msu_regs_probe (
  input logic clk
);
  initial msu_probe_pkg::regs_attached = 1'b1;

  always @(negedge clk) begin
    msu_probe_pkg::overflow_flag = msu_regs.overflow_flag;
    msu_probe_pkg::malformed_flag = msu_regs.malformed_flag;
    msu_probe_pkg::overflows = msu_regs.overflows;
    msu_probe_pkg::malformed_records = msu_regs.malformed_records;
    if (msu_probe_pkg::preset_request && !msu_probe_pkg::preset_done) begin
      msu_regs.records_in = msu_probe_pkg::preset[0];
      msu_regs.records_out = msu_probe_pkg::preset[1];
      msu_regs.batches = msu_probe_pkg::preset[2];
      msu_regs.ties = msu_probe_pkg::preset[3];
      msu_regs.overflows = msu_probe_pkg::preset[4];
      msu_regs.malformed_records = msu_probe_pkg::preset[5];
      msu_regs.stalls = msu_probe_pkg::preset[6];
      msu_probe_pkg::preset_done = 1'b1;
    end
  end
endmodule

bind msu_regs msu_regs_probe u_regs_probe (.clk(clk));

module firenze_msu_probe_tb;
  import msu_tb_pkg::*;

  firenze_msu_tb testbench ();

  // Gates by index: the four root gates, then per slot group g the read gates at
  // 4 + 6g (key lanes 0 to 3, payload, code) and the write gates at 16 + 6g in the
  // same order. These instance names are the only part of the RTL, with the register
  // names in msu_regs_probe, that the probe bench uses.
  localparam int GATES = 28;
  localparam int READ = 4;
  localparam int WRITE = 16;
  localparam int PAYLOAD = 4;
  localparam int CODE = 5;

  string gate_name [GATES];
  int    gate_index [GATES] = '{default: -1};
  int    edges [GATES];

  initial begin
    string raw;
    string name;
    gate_name[0] = "u_gate_feeder";
    gate_name[1] = "u_gate_tree";
    gate_name[2] = "u_gate_resolver";
    gate_name[3] = "u_gate_output";
    for (int g = 0; g < 2; g++) begin
      for (int l = 0; l < 4; l++) begin
        gate_name[READ + 6 * g + l] = $sformatf("group[%0d].lane[%0d].u_key.u_gate_read", g, l);
        gate_name[WRITE + 6 * g + l] = $sformatf("group[%0d].lane[%0d].u_key.u_gate_write", g, l);
      end
      gate_name[READ + 6 * g + PAYLOAD] = $sformatf("group[%0d].u_payload.u_gate_read", g);
      gate_name[WRITE + 6 * g + PAYLOAD] = $sformatf("group[%0d].u_payload.u_gate_write", g);
      gate_name[READ + 6 * g + CODE] = $sformatf("group[%0d].u_code.u_gate_read", g);
      gate_name[WRITE + 6 * g + CODE] = $sformatf("group[%0d].u_code.u_gate_write", g);
    end

    // a flattened netlist writes the instance as an escaped name
    #1;
    foreach (msu_probe_pkg::gate_names[k]) begin
      raw = msu_probe_pkg::gate_names[k];
      name = "";
      for (int c = 0; c < raw.len(); c++) begin
        if (raw[c] != "\\" && raw[c] != " ") name = {name, raw.substr(c, c)};
      end
      for (int i = 0; i < GATES; i++) begin
        if (has_part(name, {".dut.", gate_name[i], ".u_icg."})) begin
          if (gate_index[i] >= 0) fail($sformatf("probe: two clock gates match %s", gate_name[i]));
          gate_index[i] = k;
        end
      end
    end
    for (int i = 0; i < GATES; i++) begin
      if (gate_index[i] < 0) fail($sformatf("probe: no clock gate %s among %0d", gate_name[i], msu_probe_pkg::gate_names.size()));
    end
  end

  function automatic bit has_part(string text, string part);
    for (int c = 0; c + part.len() <= text.len(); c++) begin
      if (text.substr(c, c + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  // s_axis transfers of the last two edges, sampled before the edge updates them
  bit transfer [2];
  bit transfer_group [2];

  always @(posedge testbench.clk) begin
    transfer[1] = transfer[0];
    transfer_group[1] = transfer_group[0];
    transfer[0] = testbench.s_axis_tvalid === 1'b1 && testbench.s_axis_tready === 1'b1;
    transfer_group[0] = testbench.s_axis_tid[0];
  end

  // ------------------------------------------------------------------
  // clock gate rules, judged between clk edges

  int          seen [GATES];
  int          since [GATES];
  int unsigned ties_since = 0;
  bit          rules_were_on = 1'b0;
  int          window_was = 0;
  int          windows_judged = 0;

  function automatic int count_of(int gate);
    return edges[gate] - since[gate];
  endfunction

  // Totals at a drained point: a code read for every slot written, and a key read
  // for every payload read plus two for every tie.
  function automatic void judge_totals(longint cycle);
    int resolver_reads = 0;
    for (int g = 0; g < 2; g++) begin
      if (count_of(READ + 6 * g + CODE) != count_of(WRITE + 6 * g + CODE))
        fail($sformatf("cycle %0d: group %0d code macro read %0d times for %0d slot writes", cycle, g,
                       count_of(READ + 6 * g + CODE), count_of(WRITE + 6 * g + CODE)));
      resolver_reads += count_of(READ + 6 * g) - count_of(READ + 6 * g + PAYLOAD);
    end
    if (resolver_reads != 2 * int'(testbench.bench.exp_ties - ties_since))
      fail($sformatf("cycle %0d: %0d key reads beside the output reads for %0d ties, expected two a tie", cycle, resolver_reads,
                     testbench.bench.exp_ties - ties_since));
  endfunction

  function automatic void judge_cycle(bit pulsed [GATES], longint cycle);
    bit credit;

    // every root gate open while a node holds records; nothing at all once drained
    for (int i = 0; i < GATES; i++) begin
      if (testbench.gate_window == testbench.GATES_OPEN && i < READ && !pulsed[i])
        fail($sformatf("cycle %0d: %s did not pulse, %s", cycle, gate_name[i], testbench.gate_label));
      if (testbench.gate_window == testbench.GATES_QUIET && pulsed[i])
        fail($sformatf("cycle %0d: %s pulsed with the unit drained, %s", cycle, gate_name[i], testbench.gate_label));
    end

    for (int g = 0; g < 2; g++) begin
      credit = testbench.credit_valid === 1'b1 && testbench.credit_run[0] == 1'(g);

      // one read port and one write port for the whole group
      for (int l = 1; l < 4; l++) begin
        if (pulsed[READ + 6 * g + l] != pulsed[READ + 6 * g])
          fail($sformatf("cycle %0d: %s pulsed %b but lane 0 %b", cycle, gate_name[READ + 6 * g + l], pulsed[READ + 6 * g + l], pulsed[READ + 6 * g]));
      end
      for (int m = 1; m < 6; m++) begin
        if (pulsed[WRITE + 6 * g + m] != pulsed[WRITE + 6 * g])
          fail($sformatf("cycle %0d: %s pulsed %b but lane 0 %b", cycle, gate_name[WRITE + 6 * g + m], pulsed[WRITE + 6 * g + m], pulsed[WRITE + 6 * g]));
      end

      // a payload read releases its slot at the same edge, and reads the key too
      if (pulsed[READ + 6 * g + PAYLOAD] != credit)
        fail($sformatf("cycle %0d: %s pulsed %b with credit_valid %b for group %0d", cycle, gate_name[READ + 6 * g + PAYLOAD],
                       pulsed[READ + 6 * g + PAYLOAD], credit, g));
      if (pulsed[READ + 6 * g + PAYLOAD] && !pulsed[READ + 6 * g])
        fail($sformatf("cycle %0d: group %0d payload read without its key read", cycle, g));

      // the slot is written at the edge after the transfer
      if (pulsed[WRITE + 6 * g] != (transfer[1] && transfer_group[1] == 1'(g)))
        fail($sformatf("cycle %0d: group %0d macros written %b, transfer one edge earlier %b for group %0d", cycle, g,
                       pulsed[WRITE + 6 * g], transfer[1], transfer_group[1]));
    end
  endfunction

  always @(negedge testbench.clk) begin
    bit pulsed [GATES];
    for (int i = 0; i < GATES; i++) begin
      if (gate_index[i] >= 0) edges[i] = msu_probe_pkg::gate_edges[gate_index[i]];
      if (edges[i] - seen[i] > 1) fail($sformatf("cycle %0d: %s pulsed %0d times in one cycle", testbench.cycle, gate_name[i], edges[i] - seen[i]));
      pulsed[i] = edges[i] != seen[i];
      seen[i] = edges[i];
    end
    if (testbench.gate_rules_on && !rules_were_on) begin
      since = edges;
      ties_since = testbench.bench.exp_ties;
    end
    if (testbench.gate_rules_on) begin
      judge_cycle(pulsed, testbench.cycle);
      if (testbench.gate_window == testbench.GATES_QUIET && window_was != testbench.GATES_QUIET) judge_totals(testbench.cycle);
      if (testbench.gate_window != testbench.GATES_FREE && window_was == testbench.GATES_FREE) windows_judged++;
    end
    if (!testbench.gate_rules_on && rules_were_on) begin
      $display("clock gates: %0d windows judged", windows_judged);
      if (windows_judged != testbench.gate_windows_judged) fail($sformatf("probe judged %0d gate windows of %0d", windows_judged, testbench.gate_windows_judged));
    end
    rules_were_on = testbench.gate_rules_on;
    window_was = testbench.gate_window;
  end

  // ------------------------------------------------------------------
  // STATUS write against a drop: the flag with no drop falls at the edge where
  // the write acts, and the counter of the drop moves at the edge where the
  // drop acts. The drop's flag must read 1 when the drop is not earlier.

  longint clear_edge = -1;
  longint drop_edge = -1;
  bit     marker_was = 1'b0;
  int     count_was = 0;
  bit     race_was_open = 1'b0;
  int     race_judged = 0;
  int     race_met [3];
  bit     race_reported = 1'b0;

  always @(negedge testbench.clk) begin
    bit marker;
    int count;
    if (testbench.race_open && !msu_probe_pkg::regs_attached) fail("probe: the STATUS race needs msu_regs, which this design does not keep");
    marker = testbench.race_kind == STATUS_OVERFLOW ? msu_probe_pkg::malformed_flag : msu_probe_pkg::overflow_flag;
    count = testbench.race_kind == STATUS_OVERFLOW ? int'(msu_probe_pkg::overflows) : int'(msu_probe_pkg::malformed_records);
    if (testbench.race_open && !race_was_open) begin
      clear_edge = -1;
      drop_edge = -1;
    end else if (testbench.race_open) begin
      if (marker_was && !marker && clear_edge < 0) clear_edge = testbench.cycle;
      if (count != count_was && drop_edge < 0) drop_edge = testbench.cycle;
    end
    marker_was = marker;
    count_was = count;
    race_was_open = testbench.race_open;

    if (testbench.race_trials != race_judged) begin
      race_judged++;
      if (clear_edge < 0 || drop_edge < 0)
        fail($sformatf("probe: STATUS race trial %0d saw the clear at edge %0d and the drop at edge %0d", race_judged, clear_edge, drop_edge));
      else if (testbench.race_readback != (drop_edge >= clear_edge))
        fail($sformatf("STATUS flag %0d reads %b after a clear at edge %0d and a drop at edge %0d", testbench.race_kind,
                       testbench.race_readback, clear_edge, drop_edge));
      if (drop_edge == clear_edge) race_met[testbench.race_kind]++;
    end
    if (testbench.race_done && !race_reported) begin
      race_reported = 1'b1;
      $display("STATUS race: %0d trials, drop and clear in one cycle %0d times for overflow, %0d for malformed",
               race_judged, race_met[STATUS_OVERFLOW], race_met[STATUS_MALFORMED]);
      if (race_met[STATUS_OVERFLOW] == 0 || race_met[STATUS_MALFORMED] == 0) fail("probe: no STATUS race trial put the drop in the cycle of the clear");
    end
  end

  // ------------------------------------------------------------------
  // counter presets

  initial begin
    testbench.probe_attached = 1'b1;
    wait (testbench.counter_preset_request);
    if (!msu_probe_pkg::regs_attached) fail("probe: counter presets need msu_regs, which this design does not keep");
    msu_probe_pkg::preset = testbench.counter_preset;
    msu_probe_pkg::preset_request = 1'b1;
    wait (msu_probe_pkg::preset_done);
    testbench.counter_preset_done = 1'b1;
  end

endmodule
