// Record layout, codes, register map and random numbers for the Firenze-MSU testbench
package msu_tb_pkg;

  typedef bit [255:0] key_t;

  // register map
  localparam bit [11:0] ADDR_ID          = 12'h000;
  localparam bit [11:0] ADDR_CONFIG      = 12'h004;
  localparam bit [11:0] ADDR_STATUS      = 12'h008;
  localparam bit [11:0] ADDR_RECORDS_IN  = 12'h010;
  localparam bit [11:0] ADDR_RECORDS_OUT = 12'h014;
  localparam bit [11:0] ADDR_BATCHES     = 12'h018;
  localparam bit [11:0] ADDR_TIES        = 12'h01C;
  localparam bit [11:0] ADDR_OVERFLOWS   = 12'h020;
  localparam bit [11:0] ADDR_MALFORMED   = 12'h024;
  localparam bit [11:0] ADDR_STALLS      = 12'h028;

  localparam bit [31:0] ID_VALUE = 32'h4D53_5501;

  // m_axis_tready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURSTS = 2;
  localparam int READY_NEVER  = 3;

  // low until the writer has spent every credit it holds, then high for good
  localparam int READY_AFTER_CREDITS = 4;

  localparam int STATUS_IDLE      = 0;
  localparam int STATUS_OVERFLOW  = 1;
  localparam int STATUS_MALFORMED = 2;

  // a record waiting in the writer
  typedef struct packed {
    bit [383:0] data;
    bit [3:0]   run;
    bit         last;
    bit         no_credit;
  } send_t;

  // a record written to a slot, as the scoreboard keeps it
  typedef struct packed {
    key_t       key;
    bit [63:0]  payload;
    bit [3:0]   run;
    bit [31:0]  batch;
  } record_t;

  // one m_axis transfer
  typedef struct packed {
    bit [383:0] data;
    bit [3:0]   run;
    bit         last;
    bit [63:0]  cycle;
  } beat_t;

  // one credit of the writer, usable from cycle ready on
  typedef struct packed {
    bit [3:0]  run;
    bit [63:0] ready;
  } ticket_t;

  function automatic bit [31:0] key_word(key_t key, int w);
    return key[255 - 32 * w -: 32];
  endfunction

  // {offset, value} of key against base; without a base, against the key below every key
  function automatic bit [35:0] code_of(key_t key, key_t base, bit has_base);
    if (!has_base) return {4'd0, key_word(key, 0)};
    for (int w = 0; w < 8; w++) begin
      if (key_word(key, w) != key_word(base, w)) return {w[3:0], key_word(key, w)};
    end
    return {4'd8, 32'd0};
  endfunction

  function automatic bit [383:0] pack_record(key_t key, bit [63:0] payload, bit [35:0] code, bit [27:0] reserved);
    return {reserved, code, payload, key};
  endfunction

  function automatic key_t record_key(bit [383:0] data);
    return data[255:0];
  endfunction

  function automatic bit [63:0] record_payload(bit [383:0] data);
    return data[319:256];
  endfunction

  function automatic bit [3:0] record_offset(bit [383:0] data);
    return data[355:352];
  endfunction

  function automatic bit [31:0] record_value(bit [383:0] data);
    return data[351:320];
  endfunction

  bit bench_failed = 1'b0;

  function automatic void fail(string reason);
    if (bench_failed) return;
    bench_failed = 1'b1;
    $display("BENCH FAIL %s", reason);
    $error("%s", reason);
    $finish;
  endfunction

  // Writer, reader and scoreboard state with everything that needs no port.
  // A class keeps Verilator from copying these functions into every caller.
  class bench_model;

    // xorshift64*, so that data does not depend on the simulator's own generator
    bit [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

    function void random_seed(int unsigned seed);
      random_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h0, seed} ^ ({32'h0, seed} << 29);
      if (random_state == 0) random_state = 64'h1;
      for (int i = 0; i < 8; i++) begin
        random_state ^= random_state >> 12;
        random_state ^= random_state << 25;
        random_state ^= random_state >> 27;
      end
    endfunction

    function bit [31:0] random32();
      bit [63:0] product;
      random_state ^= random_state >> 12;
      random_state ^= random_state << 25;
      random_state ^= random_state >> 27;
      product = random_state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function bit [63:0] random64();
      return {random32(), random32()};
    endfunction

    function int random_below(int limit);
      if (limit <= 1) return 0;
      return int'(random32() % limit);
    endfunction

    function int random_range(int low, int high);
      return low + random_below(high - low + 1);
    endfunction

    function key_t random_key();
      key_t key;
      for (int w = 0; w < 8; w++) key[255 - 32 * w -: 32] = random32();
      return key;
    endfunction

    // words drawn from small alphabets, so that keys share prefixes and often match in full
    function key_t narrow_key(int alphabet [8]);
      key_t key;
      for (int w = 0; w < 8; w++) key[255 - 32 * w -: 32] = 32'(random_below(alphabet[w])) * 32'h0101_0101;
      return key;
    endfunction

    // writer
    send_t   pending [16][$];
    ticket_t tickets [$];
    int      pool [16];
    bit      presenting = 1'b0;
    send_t   presented = '0;
    bit      writer_enable = 1'b1;
    int      credit_delay = 2;
    int      credit_delay_max = 2;
    int      send_gap = 1;
    int      writer_idle_percent = 0;
    bit      writer_junk = 1'b0;
    longint  last_send_cycle = -100;
    send_t   timed [$];
    longint  timed_at [$];

    // cycle stamps for the port timing checks
    int      stamped_run = -1;
    longint  accepted_cycle [16][$];
    longint  credit_cycle [$];
    longint  output_cycle [$];

    // reader
    int     ready_mode = READY_ALWAYS;
    int     ready_percent = 100;
    int     burst_max = 20;
    int     burst_left = 0;
    bit     burst_level = 1'b1;
    bit     stall_hold = 1'b0;
    beat_t  held = '0;
    beat_t  pending_out [$];
    beat_t  expected_out [$];
    beat_t  captured [$];
    bit     capture_on = 1'b0;
    longint out_cycle [$];
    real    out_time [$];
    int     batch_first_output [$];
    int     outputs_in_batch = 0;
    int     compared = 0;

    // scoreboard
    record_t written [16][$];
    record_t batch_lists [16][$];
    int      in_batch [16];
    int      next_batch = 0;
    int      runs_setting = 16;
    int      batch_ties [$];
    int      batch_decisions [$];

    // expected register values
    int unsigned exp_records_in = 0;
    int unsigned exp_records_out = 0;
    int unsigned exp_batches = 0;
    int unsigned exp_ties = 0;
    int unsigned exp_overflows = 0;
    int unsigned exp_malformed = 0;
    int unsigned exp_stalls = 0;
    bit          exp_overflow_flag = 1'b0;
    bit          exp_malformed_flag = 1'b0;

    // generator
    key_t gen_prev [16];
    bit   gen_has_prev [16];
    key_t batch_keys [16][$];
    bit   pair_used [16][256];

    // tree model, node n merges nodes 2n and 2n+1, leaf 16+r is run r
    key_t model_stream [32][$];
    bit   model_absent [32];

    // workload phases
    string phase_name [$];
    int    phase_batch [$];
    int    phase_lo [$];
    int    phase_hi [$];
    bit    phase_ties [$];
    int    batches_queued = 0;

    // ------------------------------------------------------------------
    // writer model

    function void writer_reset();
      for (int r = 0; r < 16; r++) begin
        pending[r].delete();
        pool[r] = 16;
      end
      tickets.delete();
      for (int k = 0; k < 16; k++) begin
        for (int r = 0; r < 16; r++) tickets.push_back('{run: 4'(r), ready: 64'd0});
      end
      presenting = 1'b0;
    endfunction

    function bit writer_pick(longint cycle);
      int run;
      if (timed.size() != 0) begin
        if (timed_at[0] > cycle) return 1'b0;
        if (timed_at[0] < cycle) fail($sformatf("bench: timed record of run %0d is late in cycle %0d", timed[0].run, cycle));
        run = int'(timed[0].run);
        if (timed[0].no_credit) begin
          presented = timed.pop_front();
          void'(timed_at.pop_front());
          return 1'b1;
        end
        for (int i = 0; i < tickets.size(); i++) begin
          if (int'(tickets[i].run) == run && longint'(tickets[i].ready) <= cycle) begin
            presented = timed.pop_front();
            void'(timed_at.pop_front());
            tickets.delete(i);
            pool[run]--;
            return 1'b1;
          end
        end
        fail($sformatf("bench: timed record of run %0d has no credit in cycle %0d", run, cycle));
        return 1'b0;
      end
      for (int r = 0; r < 16; r++) begin
        if (pending[r].size() != 0 && pending[r][0].no_credit) begin
          presented = pending[r].pop_front();
          return 1'b1;
        end
      end
      for (int i = 0; i < tickets.size(); i++) begin
        run = int'(tickets[i].run);
        if (longint'(tickets[i].ready) <= cycle && pending[run].size() != 0) begin
          presented = pending[run].pop_front();
          tickets.delete(i);
          pool[run]--;
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function void credit_returned(int run, longint cycle);
      int delay;
      if (pool[run] >= 16)
        fail($sformatf("cycle %0d: credit_valid for run %0d, which holds no slot and is owed no malformed credit", cycle, run));
      pool[run]++;
      delay = random_range(credit_delay, credit_delay_max);
      tickets.push_back('{run: 4'(run), ready: 64'(cycle + delay - 1)});
    endfunction

    // no run has both a credit and a record left to send
    function bit credits_spent();
      for (int r = 0; r < 16; r++) begin
        if (pool[r] != 0 && pending[r].size() != 0) return 1'b0;
      end
      return 1'b1;
    endfunction

    // whether a record is offered in the coming cycle
    function bit writer_step(longint cycle);
      bit idle_now;
      idle_now = writer_idle_percent > 0 && random_below(100) < writer_idle_percent;
      if (!presenting && writer_enable && !idle_now && cycle - last_send_cycle >= send_gap) begin
        if (writer_pick(cycle)) begin
          presenting = 1'b1;
          last_send_cycle = cycle;
        end
      end
      return presenting;
    endfunction

    // ------------------------------------------------------------------
    // scoreboard

    function void set_runs_model(int runs);
      runs_setting = runs;
      for (int r = 0; r < 16; r++) in_batch[r] = next_batch;
    endfunction

    function void scoreboard_reset();
      for (int r = 0; r < 16; r++) begin
        written[r].delete();
        in_batch[r] = 0;
        gen_has_prev[r] = 1'b0;
      end
      next_batch = 0;
      runs_setting = 16;
      expected_out.delete();
      pending_out.delete();
      outputs_in_batch = 0;
      stall_hold = 1'b0;
      exp_records_in = 0;
      exp_records_out = 0;
      exp_batches = 0;
      exp_ties = 0;
      exp_overflows = 0;
      exp_malformed = 0;
      exp_stalls = 0;
      exp_overflow_flag = 1'b0;
      exp_malformed_flag = 1'b0;
    endfunction

    function string describe(beat_t beat);
      return $sformatf("tid %0d tlast %0d offset %0d value %h key %h payload %h reserved %h",
                       beat.run, beat.last, record_offset(beat.data), record_value(beat.data),
                       record_key(beat.data), record_payload(beat.data), beat.data[383:356]);
    endfunction

    function void compare_outputs();
      beat_t got;
      beat_t want;
      while (pending_out.size() != 0 && expected_out.size() != 0) begin
        got = pending_out.pop_front();
        want = expected_out.pop_front();
        if (got.data != want.data || got.run != want.run || got.last != want.last)
          fail($sformatf("cycle %0d: output record %0d differs from the merge\n  got      %s\n  expected %s",
                         got.cycle, compared, describe(got), describe(want)));
        compared++;
      end
    endfunction

    // node decisions and ties of one batch, from the keys alone
    function void tree_model(output int ties, output int decisions);
      int   left;
      int   right;
      int   left_index;
      int   right_index;
      bit   left_end;
      bit   right_end;
      bit   has_prev;
      bit   take_left;
      key_t prev;
      key_t chosen;
      ties = 0;
      decisions = 0;
      for (int n = 15; n >= 1; n--) begin
        left = 2 * n;
        right = 2 * n + 1;
        model_stream[n].delete();
        model_absent[n] = model_absent[left] && model_absent[right];
        if (!model_absent[n]) begin
          left_index = 0;
          right_index = 0;
          has_prev = 1'b0;
          prev = '0;
          forever begin
            left_end = model_absent[left] || left_index >= model_stream[left].size();
            right_end = model_absent[right] || right_index >= model_stream[right].size();
            if (left_end && right_end) begin
              decisions++;
              break;
            end
            if (!left_end && !right_end) begin
              if (code_of(model_stream[left][left_index], prev, has_prev) == code_of(model_stream[right][right_index], prev, has_prev))
                ties++;
              take_left = model_stream[left][left_index] <= model_stream[right][right_index];
            end else begin
              take_left = !left_end;
            end
            if (take_left) begin
              chosen = model_stream[left][left_index];
              left_index++;
            end else begin
              chosen = model_stream[right][right_index];
              right_index++;
            end
            model_stream[n].push_back(chosen);
            prev = chosen;
            has_prev = 1'b1;
            decisions++;
          end
        end
      end
    endfunction

    function void build_batch(int batch);
      int        total = 0;
      int        best;
      int        ties;
      int        decisions;
      bit        has_prev = 1'b0;
      key_t      prev = '0;
      record_t   chosen;
      bit [35:0] code;
      for (int r = 0; r < 16; r++) begin
        batch_lists[r].delete();
        model_stream[16 + r].delete();
        model_absent[16 + r] = r >= runs_setting;
        while (written[r].size() != 0 && int'(written[r][0].batch) == batch) begin
          chosen = written[r].pop_front();
          batch_lists[r].push_back(chosen);
          model_stream[16 + r].push_back(chosen.key);
          total++;
        end
      end
      tree_model(ties, decisions);

      // merge by key, then lower run, then arrival
      for (int k = 0; k < total; k++) begin
        best = -1;
        for (int r = 0; r < 16; r++) begin
          if (batch_lists[r].size() != 0 && (best < 0 || batch_lists[r][0].key < batch_lists[best][0].key)) best = r;
        end
        chosen = batch_lists[best].pop_front();
        if (chosen.key != model_stream[1][k]) fail($sformatf("bench: merge and tree model disagree in batch %0d", batch));
        code = code_of(chosen.key, prev, has_prev);
        expected_out.push_back('{data: pack_record(chosen.key, chosen.payload, code, 28'd0), run: chosen.run,
                                 last: k == total - 1, cycle: 64'd0});
        prev = chosen.key;
        has_prev = 1'b1;
      end
      batch_ties.push_back(ties);
      batch_decisions.push_back(decisions);
      exp_ties += ties;
    endfunction

    function void complete_batches();
      forever begin
        for (int r = 0; r < runs_setting; r++) begin
          if (in_batch[r] <= next_batch) return;
        end
        build_batch(next_batch);
        next_batch++;
        compare_outputs();
      end
    endfunction

    function void scoreboard_input(send_t record);
      int run = int'(record.run);
      if (record.no_credit) begin
        if (pool[run] != 0) fail($sformatf("bench: run %0d sent a record without a credit while holding %0d", run, pool[run]));
        exp_overflows++;
        exp_overflow_flag = 1'b1;
        return;
      end
      if (run >= runs_setting || record_offset(record.data) > 8) begin
        exp_malformed++;
        exp_malformed_flag = 1'b1;
        return;
      end
      exp_records_in++;
      written[run].push_back('{key: record_key(record.data), payload: record_payload(record.data),
                               run: record.run, batch: 32'(in_batch[run])});
      if (record.last) in_batch[run]++;
      complete_batches();
    endfunction

    // ------------------------------------------------------------------
    // m_axis monitor

    function void observe_output(bit valid, bit ready, beat_t beat, real now);
      if (stall_hold) begin
        if (!valid)
          fail($sformatf("cycle %0d: m_axis_tvalid fell without a transfer (record was %s)", beat.cycle, describe(held)));
        else if (beat.data != held.data || beat.run != held.run || beat.last != held.last)
          fail($sformatf("cycle %0d: m_axis changed while stalled\n  was %s\n  now %s", beat.cycle, describe(held), describe(beat)));
      end
      stall_hold = valid && !ready;
      held = beat;
      if (stall_hold) exp_stalls++;
      if (valid && ready) begin
        if (outputs_in_batch == 0) batch_first_output.push_back(out_cycle.size());
        out_cycle.push_back(longint'(beat.cycle));
        out_time.push_back(now);
        outputs_in_batch = beat.last ? 0 : outputs_in_batch + 1;
        exp_records_out++;
        if (beat.last) exp_batches++;
        pending_out.push_back(beat);
        if (capture_on) captured.push_back(beat);
        compare_outputs();
      end
    endfunction

    // ------------------------------------------------------------------
    // drained state

    function bit settled();
      if (presenting || timed.size() != 0) return 1'b0;
      for (int r = 0; r < 16; r++) begin
        if (pending[r].size() != 0 || written[r].size() != 0 || pool[r] != 16) return 1'b0;
      end
      return expected_out.size() == 0 && pending_out.size() == 0;
    endfunction

    function string drain_report(string label, int waited);
      string text;
      int    held_by_writer = 0;
      int    incomplete = 0;
      text = $sformatf("%s: not drained after %0d cycles:", label, waited);
      for (int r = 0; r < 16; r++) begin
        held_by_writer += pending[r].size();
        incomplete += written[r].size();
      end
      text = {text, $sformatf(" writer holds %0d records, %0d records wait for their batch to close,", held_by_writer, incomplete)};
      text = {text, $sformatf(" %0d expected outputs not seen, %0d outputs unmatched, pools", expected_out.size(), pending_out.size())};
      for (int r = 0; r < 16; r++) text = {text, $sformatf(" %0d", pool[r])};
      return text;
    endfunction

    // a record, an end of batch or a credit is still in the unit
    function bit unit_holds();
      if (exp_records_in != exp_records_out) return 1'b1;
      for (int r = 0; r < 16; r++) begin
        if (pool[r] != 16) return 1'b1;
        if (r < runs_setting && in_batch[r] > int'(exp_batches)) return 1'b1;
      end
      return 1'b0;
    endfunction

    function bit [31:0] expected_status();
      return {29'd0, exp_malformed_flag, exp_overflow_flag, 1'b1};
    endfunction

    // ------------------------------------------------------------------
    // record generation

    function send_t next_record(int run, key_t key, bit last);
      send_t record;
      record.data = pack_record(key, random64(), code_of(key, gen_prev[run], gen_has_prev[run]), 28'(random32()));
      record.run = 4'(run);
      record.last = last;
      record.no_credit = 1'b0;
      gen_prev[run] = key;
      gen_has_prev[run] = !last;
      return record;
    endfunction

    function void add_record(int run, key_t key, bit last);
      pending[run].push_back(next_record(run, key, last));
    endfunction

    // a record offered in exactly the given cycle, ahead of all other traffic
    function void add_timed(int run, key_t key, bit last, longint at);
      timed.push_back(next_record(run, key, last));
      timed_at.push_back(at);
    endfunction

    // dropped records leave the run's code chain as it was
    function void add_bad_offset(int run, key_t key, int offset, bit last, bit no_credit = 1'b0);
      send_t record;
      record.data = pack_record(key, random64(), {4'(offset), random32()}, 28'(random32()));
      record.run = 4'(run);
      record.last = last;
      record.no_credit = no_credit;
      pending[run].push_back(record);
    endfunction

    // a drop offered in exactly the given cycle: no credit (overflow) or a bad offset (malformed)
    function void add_timed_drop(int run, key_t key, bit no_credit, longint at);
      send_t record;
      record.data = pack_record(key, random64(), {no_credit ? 4'd0 : 4'd12, random32()}, 28'd0);
      record.run = 4'(run);
      record.last = 1'b0;
      record.no_credit = no_credit;
      timed.push_back(record);
      timed_at.push_back(at);
    endfunction

    function void add_unchecked(int run, key_t key, bit last, bit no_credit);
      send_t record;
      record.data = pack_record(key, random64(), code_of(key, gen_prev[run], gen_has_prev[run]), 28'(random32()));
      record.run = 4'(run);
      record.last = last;
      record.no_credit = no_credit;
      pending[run].push_back(record);
    endfunction

    // runs whose records were already queued by hand have no keys here
    function void emit_batch(int runs);
      for (int r = 0; r < runs; r++) begin
        for (int i = 0; i < batch_keys[r].size(); i++) add_record(r, batch_keys[r][i], i == batch_keys[r].size() - 1);
        batch_keys[r].delete();
      end
      for (int r = runs; r < 16; r++) batch_keys[r].delete();
      batches_queued++;
    endfunction

    function key_t key_with(bit [31:0] word0, bit [31:0] word1);
      key_t key = random_key();
      key[255:224] = word0;
      key[223:192] = word1;
      return key;
    endfunction

    // every run interleaved, all word 0 values distinct, so no node ever ties
    function void gen_balanced(int runs, int count, bit [31:0] base);
      for (int r = 0; r < runs; r++) begin
        for (int i = 0; i < count; i++) batch_keys[r].push_back(key_with(base + 32'(4 * (16 * i + r) + 1), random32()));
      end
    endfunction

    // one run holds the lowest keys, the others one record each above them
    function void gen_single(int runs, int winner, int count, bit [31:0] base);
      for (int i = 0; i < count; i++) batch_keys[winner].push_back(key_with(base + 32'(4 * i + 1), random32()));
      for (int r = 0; r < runs; r++) begin
        if (r != winner) batch_keys[r].push_back(key_with(base + 32'h0100_0000 + 32'(r), random32()));
      end
    endfunction

    function int node_depth(int node);
      return node >= 8 ? 3 : node >= 4 ? 2 : node >= 2 ? 1 : 0;
    endfunction

    // balanced runs where pairs of records share word 0; each pair ties once, at the node where its runs meet
    function void gen_pairs(int count, int pairs, bit same_group, bit [31:0] base);
      bit [31:0] word0 [16][$];
      bit [31:0] word1 [16][$];
      int node;
      int depth;
      int span;
      int first;
      int index;
      int a;
      int b;
      bit found;
      for (int r = 0; r < 16; r++) begin
        word0[r].delete();
        word1[r].delete();
        for (int i = 0; i < count; i++) begin
          word0[r].push_back(base + 32'(4 * (16 * i + r) + 1));
          word1[r].push_back(random32());
          pair_used[r][i] = 1'b0;
        end
      end
      for (int t = 0; t < pairs; t++) begin
        node = same_group ? 1 + t % 7 : 1 + t % 15;
        depth = node_depth(node);
        span = 16 >> depth;
        first = (node - (1 << depth)) * span;
        found = 1'b0;
        for (int attempt = 0; attempt < 400 && !found; attempt++) begin
          index = (1 + (t * (count - 2)) / pairs + attempt / 40) % count;
          a = first + random_below(span / 2);
          b = first + span / 2 + random_below(span / 2);
          if ((!same_group || a % 2 == b % 2) && !pair_used[a][index] && !pair_used[b][index]) found = 1'b1;
        end
        if (!found) fail("bench: no room for a tie pair");
        pair_used[a][index] = 1'b1;
        pair_used[b][index] = 1'b1;
        word0[b][index] = word0[a][index];
        word1[a][index] = 32'h100;
        word1[b][index] = random_below(2) == 0 ? 32'h0FF : 32'h101;
      end
      for (int r = 0; r < 16; r++) begin
        for (int i = 0; i < count; i++) batch_keys[r].push_back(key_with(word0[r][i], word1[r][i]));
      end
    endfunction

    // run 0 wins a long stretch, and records of other runs tie with it on its path now and then
    function void gen_path(int count, int intruders, bit [31:0] base);
      int index;
      int run;
      for (int j = 0; j < count; j++) batch_keys[0].push_back(key_with(base + 32'(8 * j + 8), 32'h100));
      for (int t = 0; t < intruders; t++) begin
        index = 8 + (t * (count - 16)) / intruders;
        run = 1 + t % 15;
        batch_keys[run].push_back(key_with(base + 32'(8 * index + 8), random_below(2) == 0 ? 32'h0FF : 32'h101));
      end
      for (int r = 1; r < 16; r++) batch_keys[r].push_back(key_with(base + 32'h0100_0000 + 32'(r), random32()));
    endfunction

    // record i of a run that wins alone: word 0 fixed, word 1 = 10 * (i + 1)
    function key_t path_key(bit [31:0] word0, int i);
      key_t key;

      key = '0;
      key[255:224] = word0;
      key[223:192] = 32'(10 * (i + 1));
      return key;
    endfunction

    // one record on every run above every record of the batch
    function void end_above(bit [31:0] word0);
      key_t key;

      for (int r = 0; r < 16; r++) begin
        key = '0;
        key[255:224] = word0;
        key[223:192] = 32'hFFFF_FF00 + 32'(r);
        batch_keys[r].push_back(key);
      end
    endfunction

    // One record on every run above every record of the batch, each with a word 0 of
    // its own. Nodes without the batch's word 0 on both sides then skip the tie that
    // end_above gives every node at its first decision.
    function void end_apart(bit [31:0] word0);
      key_t key;

      for (int r = 0; r < 16; r++) begin
        key = '0;
        key[255:224] = word0 + 32'(r + 1);
        batch_keys[r].push_back(key);
      end
    endfunction

    // Run 0 wins alone. After every seventh or eighth of its first records, a partner
    // with the same word 1 and a higher word 2 goes to a random other run of slot group
    // 0, so that the two tie within one group at level 2, level 3 or the root. Records
    // from index partnered on get no partner, because every node also ties once at its
    // first decision and the batch's tie share must stay below 1/32.
    function void gen_group_path(int count, int partnered, bit [31:0] word0);
      key_t key;
      int   gap;

      gap = random_range(7, 8);
      for (int i = 0; i < count; i++) begin
        key = path_key(word0, i);
        batch_keys[0].push_back(key);
        gap--;
        if (gap == 0 && i < partnered) begin
          key[191:160] = 32'd5;
          batch_keys[2 * random_range(1, 7)].push_back(key);
          gap = random_range(7, 8);
        end
      end

      end_above(word0);
    endfunction

    // a run of the winner's slot group that meets it at the given level, 2 to 4
    function int group_partner(int winner, int level);
      return winner ^ ((1 << (level - 1)) + 2 * random_below(1 << (level - 2)));
    endfunction

    // The winner wins alone. Every 16 or 17 of its records, record p gets a partner of
    // its group that ties with it at a higher level and record p + distance, 1 to 7
    // records on, one that ties at a lower level. Pairs never overlap, and with the tie
    // of every node at its first decision the tie share stays just under 1/32.
    function void gen_pair_path(int winner, int count, bit [31:0] word0);
      key_t key;
      int   kind;
      int   lower = 0;
      int   next;
      int   distance;
      int   second = -1;

      next = random_range(14, 15);
      distance = random_range(1, 7);
      for (int i = 0; i < count; i++) begin
        key = path_key(word0, i);
        batch_keys[winner].push_back(key);
        key[191:160] = 32'd5;
        if (i == second) begin
          batch_keys[lower].push_back(key);
        end else if (i == next && i + distance < count) begin
          // levels (3, 2), (4, 2) or (4, 3)
          kind = random_below(3);
          batch_keys[group_partner(winner, kind == 0 ? 3 : 4)].push_back(key);
          lower = group_partner(winner, kind == 2 ? 3 : 2);
          second = i + distance;
          next = i + random_range(16, 17);
          distance = random_range(1, 7);
        end
      end

      end_above(word0);
    endfunction

    // The winner wins alone. Every 15 or 16 of its records, record p gets a partner of
    // its group that ties with it at the root and record p + distance one that ties at
    // level 2 or level 3, drawn per pair. end_apart leaves the first-decision tie only
    // to nodes with partners on both sides, which keeps this short batch under a tie
    // share of 1/32 at that density.
    function void gen_root_pairs(int winner, int count, int distance, bit [31:0] word0);
      key_t key;
      int   lower = 0;
      int   next;
      int   second = -1;

      if (distance < 1 || distance > 14) fail($sformatf("bench: pair distance %0d is outside 1 to 14", distance));
      next = random_range(14, 15);
      for (int i = 0; i < count; i++) begin
        key = path_key(word0, i);
        batch_keys[winner].push_back(key);
        key[191:160] = 32'd5;
        if (i == second) begin
          batch_keys[lower].push_back(key);
        end else if (i == next && i + distance < count) begin
          batch_keys[group_partner(winner, 4)].push_back(key);
          lower = group_partner(winner, random_range(2, 3));
          second = i + distance;
          next = i + random_range(15, 16);
        end
      end

      end_apart(word0);
    endfunction

    // The winner wins alone, and in every period of its records record p gets a partner
    // on run higher and the last one, record p + distance, a partner on run lower.
    // Partners of one group on the winner's path at distance 1 raise both ties in one
    // cycle at a FIFO depth of 2.
    function void gen_fixed_pairs(int winner, int higher, int lower, int count, int period, bit [31:0] word0,
                                  int distance = 1);
      key_t key;

      if (distance < 1 || distance >= period)
        fail($sformatf("bench: pair distance %0d is outside 1 to %0d", distance, period - 1));
      for (int i = 0; i < count; i++) begin
        key = path_key(word0, i);
        batch_keys[winner].push_back(key);
        key[191:160] = 32'd5;
        if (i % period == period - 1 - distance) batch_keys[higher].push_back(key);
        if (i % period == period - 1) batch_keys[lower].push_back(key);
      end

      end_above(word0);
    endfunction

    // run 8 + group wins while pairs of runs of the same group tie below the root
    function void gen_portwait(int group, int count, int events, bit [31:0] base);
      int pair_a [6] = '{0, 4, 2, 0, 2, 0};
      int pair_b [6] = '{2, 6, 4, 6, 6, 4};
      int winner = 8 + group;
      int j;
      for (int i = 0; i < count; i++) batch_keys[winner].push_back(key_with(base + 32'(16 * i + 8), 32'h7));
      for (int e = 0; e < events; e++) begin
        j = 4 + (e * (count - 8)) / events;
        batch_keys[pair_a[e % 6] + group].push_back(key_with(base + 32'(16 * j + 4), 32'h100));
        batch_keys[pair_b[e % 6] + group].push_back(key_with(base + 32'(16 * j + 4), random_below(2) == 0 ? 32'h0FF : 32'h101));
      end
      for (int r = 0; r < 16; r++) begin
        if (r != winner) batch_keys[r].push_back(key_with(base + 32'h0100_0000 + 32'(r), random32()));
      end
    endfunction

    function void gen_narrow(int runs, int min_count, int max_count, int alphabet [8]);
      for (int r = 0; r < runs; r++) begin
        for (int i = random_range(min_count, max_count); i > 0; i--) batch_keys[r].push_back(narrow_key(alphabet));
        batch_keys[r].sort();
      end
    endfunction

    function void random_alphabet(output int alphabet [8]);
      for (int w = 0; w < 8; w++) alphabet[w] = random_range(1, 4);
      if (random_below(4) == 0) alphabet[0] = random_range(8, 64);
    endfunction

    function void add_phase(string name, int lo, int hi, bit ties);
      phase_name.push_back(name);
      phase_batch.push_back(batches_queued);
      phase_lo.push_back(lo);
      phase_hi.push_back(hi);
      phase_ties.push_back(ties);
    endfunction

    function real window_rate(int batch, int lo, int hi);
      int first = batch_first_output[batch];
      return real'(hi - lo) / real'(out_cycle[first + hi] - out_cycle[first + lo]);
    endfunction

  endclass

endpackage
