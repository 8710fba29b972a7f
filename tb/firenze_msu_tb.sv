// Self-checking top-level testbench of Firenze-MSU, one test per run (+test=NAME)
module firenze_msu_tb;
  import msu_tb_pkg::*;

  localparam int CASE_LINES = 8192;

  string       test_name = "workload";
  int unsigned seed = 1;
  real         clk_period_ns = 1.111;

  // clocks
  bit clk = 1'b0;
  bit pclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial forever #5.0 pclk = ~pclk;

  // design under test
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [383:0] s_axis_tdata = '0;
  logic [3:0]   s_axis_tid = '0;
  logic         s_axis_tlast = 1'b0;
  logic         credit_valid;
  logic [3:0]   credit_run;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic [383:0] m_axis_tdata;
  logic [3:0]   m_axis_tid;
  logic         m_axis_tlast;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [11:0]  paddr = '0;
  logic [31:0]  pwdata = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;

  firenze_msu dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tid    (s_axis_tid),
    .s_axis_tlast  (s_axis_tlast),
    .credit_valid  (credit_valid),
    .credit_run    (credit_run),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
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

  // watchdog
  initial begin
    #500000.0;
    fail($sformatf("watchdog: test %s still running at %0t", test_name, $realtime));
  end

  // bench state, clk side
  bench_model bench = new();
  longint     cycle = 0;
  int         core_up_edges = 0;
  bit         reset_checks_on = 1'b0;

  // what the unit holds, for the STATUS.idle polls
  bit     holds_now = 1'b0;
  longint holds_since = 0;

  // Hooks for firenze_msu_probe_tb, which instantiates this bench, watches the
  // clock gates and presets counters. This bench never looks inside the design.
  localparam int GATES_FREE  = 0;
  localparam int GATES_OPEN  = 1;
  localparam int GATES_QUIET = 2;

  bit          probe_attached = 1'b0;
  int          gate_window = GATES_FREE;
  bit          gate_rules_on = 1'b0;
  string       gate_label = "";
  int          gate_windows_judged = 0;
  bit          counter_preset_request = 1'b0;
  bit          counter_preset_done = 1'b0;
  int unsigned counter_preset [7];
  bit          race_open = 1'b0;
  int          race_kind = 0;
  int          race_trials = 0;
  bit          race_readback = 1'b0;
  bit          race_done = 1'b0;

  // core reset observations
  real rst_fall_time = 0.0;
  int  core_resets = 0;
  int  resets_with_input = 0;
  int  resets_with_output = 0;
  int  resets_with_credit = 0;

  // ------------------------------------------------------------------
  // stream drivers

  task automatic drive_input();
    if (bench.writer_step(cycle)) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tdata  <= bench.presented.data;
      s_axis_tid    <= bench.presented.run;
      s_axis_tlast  <= bench.presented.last;
    end else begin
      s_axis_tvalid <= 1'b0;
      if (bench.writer_junk) begin
        s_axis_tdata <= {bench.random64(), bench.random64(), bench.random64(), bench.random64(), bench.random64(), bench.random64()};
        s_axis_tid   <= 4'(bench.random32());
        s_axis_tlast <= bench.random32() % 2 == 0;
      end
    end
  endtask

  task automatic drive_ready();
    case (bench.ready_mode)
      READY_RANDOM: m_axis_tready <= bench.random_below(100) < bench.ready_percent;
      READY_BURSTS: begin
        if (bench.burst_left == 0) begin
          bench.burst_level = !bench.burst_level;
          bench.burst_left = bench.random_range(1, bench.burst_max);
        end
        bench.burst_left--;
        m_axis_tready <= bench.burst_level;
      end
      READY_NEVER: m_axis_tready <= 1'b0;
      READY_AFTER_CREDITS: begin
        if (bench.credits_spent()) bench.ready_mode = READY_ALWAYS;
        m_axis_tready <= bench.ready_mode == READY_ALWAYS;
      end
      default: m_axis_tready <= 1'b1;
    endcase
  endtask

  // ------------------------------------------------------------------
  // clk edge

  always @(posedge clk) begin
    cycle++;
    if (rst_n !== 1'b1) begin
      if (holds_now) holds_since = cycle;
      holds_now = 1'b0;
      core_up_edges = 0;
      bench.presenting = 1'b0;
      bench.stall_hold = 1'b0;
      s_axis_tvalid <= 1'b0;
      if (reset_checks_on) begin
        if (s_axis_tready !== 1'b0) fail($sformatf("cycle %0d: s_axis_tready = %b during core reset", cycle, s_axis_tready));
        if (m_axis_tvalid !== 1'b0) fail($sformatf("cycle %0d: m_axis_tvalid = %b during core reset", cycle, m_axis_tvalid));
        if (credit_valid !== 1'b0) fail($sformatf("cycle %0d: credit_valid = %b during core reset", cycle, credit_valid));
      end
    end else begin
      core_up_edges++;
      if (reset_checks_on && core_up_edges >= 4 && s_axis_tready !== 1'b1)
        fail($sformatf("cycle %0d: s_axis_tready = %b with the core out of reset for %0d edges", cycle, s_axis_tready, core_up_edges));
      if (credit_valid === 1'b1) bench.credit_returned(int'(credit_run), cycle);
      if (credit_valid === 1'b1 && int'(credit_run) == bench.stamped_run) bench.credit_cycle.push_back(cycle);
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1 && int'(m_axis_tid) == bench.stamped_run) bench.output_cycle.push_back(cycle);
      if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
        if (!bench.presenting) fail("bench: s_axis transfer without a record");
        if (bench.stamped_run >= 0) bench.accepted_cycle[bench.presented.run].push_back(cycle);
        bench.scoreboard_input(bench.presented);
        bench.presenting = 1'b0;
      end
      bench.observe_output(m_axis_tvalid === 1'b1, m_axis_tready === 1'b1,
                           '{data: m_axis_tdata, run: m_axis_tid, last: m_axis_tlast, cycle: 64'(cycle)}, $realtime);
      if (bench.unit_holds() != holds_now) begin
        holds_now = !holds_now;
        holds_since = cycle;
      end
      drive_input();
      drive_ready();
    end
  end

  // a core reset empties the unit, so the writer and reader start again
  always @(negedge rst_n) begin
    rst_fall_time = $realtime;
    if (reset_checks_on) begin
      core_resets++;
      if (s_axis_tvalid === 1'b1) resets_with_input++;
      if (m_axis_tvalid === 1'b1) resets_with_output++;
      if (credit_valid === 1'b1) resets_with_credit++;
      bench.writer_reset();
      bench.scoreboard_reset();
      #0.002;
      if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0 || credit_valid !== 1'b0)
        fail($sformatf("%0t: rst_n fell but s_axis_tready %b, m_axis_tvalid %b, credit_valid %b did not fall at once",
                       $realtime, s_axis_tready, m_axis_tvalid, credit_valid));
    end
  end

  // ------------------------------------------------------------------
  // APB master

  bit apb_checks_on = 1'b0;
  int apb_reset_edges = 0;
  int presetn_falls = 0;

  // pready falls with presetn, without waiting for a pclk edge
  always @(negedge presetn) begin
    presetn_falls++;
    if (apb_checks_on) begin
      #0.002;
      if (pready !== 1'b0) fail($sformatf("%0t: presetn fell but pready is still %b", $realtime, pready));
    end
  end

  always @(posedge pclk) begin
    if (presetn !== 1'b1) begin
      apb_reset_edges++;
      if (apb_checks_on && apb_reset_edges >= 2 && pready !== 1'b0)
        fail($sformatf("%0t: pready = %b while presetn is low", $realtime, pready));
    end else begin
      apb_reset_edges = 0;
    end
  end

  // one process carries out every access, so that callers stay small
  bit        apb_go = 1'b0;
  int        apb_completions = 0;
  bit        apb_back_to_back = 1'b0;
  bit        apb_request_write = 1'b0;
  bit [11:0] apb_request_address = '0;
  bit [31:0] apb_request_data = '0;
  bit [31:0] apb_response_data = '0;
  bit        apb_response_error = 1'b0;
  bit        apb_response_aborted = 1'b0;

  initial forever begin
    int waits;
    int falls;
    bit chained;
    wait (apb_go);
    apb_response_data = '0;
    apb_response_error = 1'b0;
    apb_response_aborted = 1'b0;

    // a chained access starts its setup phase right after the previous access phase
    chained = psel === 1'b1;
    if (!chained) @(posedge pclk);
    if (presetn !== 1'b1) begin
      apb_response_aborted = 1'b1;
      psel    <= 1'b0;
      penable <= 1'b0;
      apb_go = 1'b0;
    end else begin
      falls = presetn_falls;
      psel    <= 1'b1;
      penable <= 1'b0;
      pwrite  <= apb_request_write;
      paddr   <= apb_request_address;
      pwdata  <= apb_request_data;
      @(posedge pclk);
      penable <= 1'b1;
      waits = 0;
      // a presetn pulse between two edges abandons the access too
      forever begin
        @(posedge pclk);
        if (presetn !== 1'b1 || presetn_falls != falls) begin
          apb_response_aborted = 1'b1;
          break;
        end
        if (pready === 1'b1) begin
          apb_response_data = prdata;
          apb_response_error = pslverr;
          break;
        end
        waits++;
        if (waits > 400) begin
          fail($sformatf("APB %s of 0x%03h got no pready in %0d pclk cycles", apb_request_write ? "write" : "read",
                         apb_request_address, waits));
          break;
        end
      end

      // the caller may ask for the next access within this time step
      apb_completions++;
      apb_go = 1'b0;
      #0.001;
      if (!(apb_go && apb_back_to_back && !apb_response_aborted)) begin
        psel    <= 1'b0;
        penable <= 1'b0;
        #0.001;
      end
    end
  end

  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] data,
                            output bit [31:0] read_data, output bit error, output bit aborted);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_go = 1'b1;
    wait (!apb_go);
    read_data = apb_response_data;
    error = apb_response_error;
    aborted = apb_response_aborted;
  endtask

  task automatic reg_read(input bit [11:0] address, output bit [31:0] value);
    bit error;
    bit aborted;
    apb_access(1'b0, address, '0, value, error, aborted);
    if (error || aborted) fail($sformatf("APB read of 0x%03h ended with pslverr %b, aborted %b", address, error, aborted));
  endtask

  task automatic reg_expect(input bit [11:0] address, input bit [31:0] expected, input string name);
    bit [31:0] value;
    reg_read(address, value);
    if (value !== expected) fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h", name, address, value, expected));
  endtask

  task automatic reg_write(input bit [11:0] address, input bit [31:0] data);
    bit [31:0] unused;
    bit error;
    bit aborted;
    apb_access(1'b1, address, data, unused, error, aborted);
    if (error || aborted) fail($sformatf("APB write of 0x%08h to 0x%03h ended with pslverr %b, aborted %b", data, address, error, aborted));
  endtask

  task automatic reg_write_refused(input bit [11:0] address, input bit [31:0] data, input string why);
    bit [31:0] unused;
    bit error;
    bit aborted;
    apb_access(1'b1, address, data, unused, error, aborted);
    if (!error || aborted) fail($sformatf("APB write of 0x%08h to 0x%03h (%s) ended with pslverr %b, aborted %b", data, address, why, error, aborted));
  endtask

  task automatic reg_read_refused(input bit [11:0] address, input string why);
    bit [31:0] value;
    bit error;
    bit aborted;
    apb_access(1'b0, address, '0, value, error, aborted);
    if (!error || aborted || value !== 32'd0)
      fail($sformatf("%0t: APB read of 0x%03h (%s) ended with pslverr %b, prdata 0x%08h, aborted %b; rst_n %b, last fell at %0t",
                     $realtime, address, why, error, value, aborted, rst_n, rst_fall_time));
  endtask

  task automatic set_runs(input int runs);
    reg_write(ADDR_CONFIG, 32'(runs));
    bench.set_runs_model(runs);
  endtask

  task automatic check_counters(input string label);
    reg_expect(ADDR_RECORDS_IN, bench.exp_records_in, {label, ": RECORDS_IN"});
    reg_expect(ADDR_RECORDS_OUT, bench.exp_records_out, {label, ": RECORDS_OUT"});
    reg_expect(ADDR_BATCHES, bench.exp_batches, {label, ": BATCHES"});
    reg_expect(ADDR_TIES, bench.exp_ties, {label, ": TIES"});
    reg_expect(ADDR_OVERFLOWS, bench.exp_overflows, {label, ": OVERFLOWS"});
    reg_expect(ADDR_MALFORMED, bench.exp_malformed, {label, ": MALFORMED"});
    reg_expect(ADDR_STALLS, bench.exp_stalls, {label, ": STALLS"});
    reg_expect(ADDR_STATUS, bench.expected_status(), {label, ": STATUS"});
  endtask

  // a counter read during traffic lies between the counts at the start and the end of the access
  task automatic check_live_counter(input bit [11:0] address, input string name);
    int unsigned count_start;
    int unsigned count_end;
    bit [31:0]   value;
    count_start = address == ADDR_RECORDS_IN ? bench.exp_records_in : bench.exp_records_out;
    reg_read(address, value);
    count_end = address == ADDR_RECORDS_IN ? bench.exp_records_in : bench.exp_records_out;
    if (value + 4 < count_start || value > count_end)
      fail($sformatf("%s read 0x%08h during traffic, outside %0d to %0d", name, value, count_start, count_end));
  endtask

  // ------------------------------------------------------------------
  // waiting for the unit to drain

  task automatic drain(input string label, input int limit = 30000);
    int waited = 0;
    int quiet = 0;
    while (quiet < 12) begin
      @(posedge clk);
      quiet = bench.settled() ? quiet + 1 : 0;
      waited++;
      if (waited > limit) begin
        fail(bench.drain_report(label, waited));
        return;
      end
    end
    reg_expect(ADDR_STATUS, bench.expected_status(), {label, ": STATUS after drain"});
  endtask

  task automatic wait_writer_empty(input int limit = 20000);
    int waited = 0;
    bit empty;
    do begin
      @(posedge clk);
      empty = !bench.presenting;
      for (int r = 0; r < 16; r++) if (bench.pending[r].size() != 0) empty = 1'b0;
      waited++;
      if (waited > limit) fail("writer could not send its records");
    end while (!empty && !bench_failed);
  endtask

  // ------------------------------------------------------------------
  // STATUS.idle polled back to back

  localparam int IDLE_LAG = 5;

  bit idle_poll_stop = 1'b0;
  int idle_reads [2];

  // A read is judged only when the bench's view of the unit stayed the same from
  // IDLE_LAG cycles before the access to its end. Three cycles are the lag that the
  // interface allows, and two more cover the bench seeing credits and spending its
  // own one cycle apart from the unit.
  task automatic poll_idle();
    bit [31:0] value;
    longint    start;
    string     state;
    while (!idle_poll_stop && !bench_failed) begin
      start = cycle;
      reg_read(ADDR_STATUS, value);
      if (holds_since <= start - IDLE_LAG) begin
        state = "been empty";
        if (holds_now) state = "held a record, a batch end or a credit";
        if (value[STATUS_IDLE] !== !holds_now)
          fail($sformatf("cycle %0d: STATUS.idle reads %b, but the unit has %s since cycle %0d", cycle, value[STATUS_IDLE], state, holds_since));
        idle_reads[holds_now ? 0 : 1]++;
      end
    end
  endtask

  // drained, without an APB access, so that a poller can own the bus
  task automatic wait_settled(input string label, input int extra);
    int waited = 0;
    while (!bench.settled() && !bench_failed) begin
      @(posedge clk);
      waited++;
      if (waited > 20000) fail(bench.drain_report(label, waited));
    end
    repeat (extra) @(posedge clk);
  endtask

  task automatic idle_polls();
    idle_reads = '{0, 0};
    apb_back_to_back = 1'b1;

    // batch ends and starts with all runs active
    set_runs(16);
    idle_poll_stop = 1'b0;
    fork
      poll_idle();
      begin
        repeat (300) @(posedge clk);

        // a batch that waits for run 15
        bench.gen_balanced(16, 3, 32'h0000_9000);
        for (int r = 0; r < 15; r++) begin
          for (int i = 0; i < 3; i++) bench.add_record(r, bench.batch_keys[r][i], i == 2);
          bench.batch_keys[r].delete();
        end
        repeat (600) @(posedge clk);
        bench.emit_batch(16);
        wait_settled("idle polls, late run", 300);

        // two batches back to back, then one that starts just after the last ends
        for (int b = 0; b < 2; b++) begin
          bench.gen_balanced(16, 4, 32'h0000_9000);
          bench.emit_batch(16);
        end
        wait_settled("idle polls, two batches", 6);
        bench.gen_balanced(16, 2, 32'h0000_9000);
        bench.emit_batch(16);
        wait_settled("idle polls, close batches", 300);
        idle_poll_stop = 1'b1;
      end
    join

    // a batch parked in the output buffer, with every credit already back
    set_runs(2);
    idle_poll_stop = 1'b0;
    fork
      poll_idle();
      begin
        bench.ready_mode = READY_NEVER;
        bench.gen_balanced(2, 2, 32'h0000_9000);
        bench.emit_batch(2);
        repeat (100) @(posedge clk);
        for (int r = 0; r < 16; r++) begin
          if (bench.pool[r] != 16) fail($sformatf("bench: run %0d holds %0d credits with its batch in the output buffer", r, bench.pool[r]));
        end
        repeat (500) @(posedge clk);
        bench.ready_mode = READY_ALWAYS;
        wait_settled("idle polls, output held", 300);
        idle_poll_stop = 1'b1;
      end
    join
    apb_back_to_back = 1'b0;
    $display("STATUS.idle polls: %0d judged busy, %0d judged idle", idle_reads[0], idle_reads[1]);
    if (idle_reads[0] < 10 || idle_reads[1] < 10) fail($sformatf("bench: only %0d busy and %0d idle STATUS polls were judged", idle_reads[0], idle_reads[1]));
  endtask

  // ------------------------------------------------------------------
  // STATUS write against a drop

  localparam int RACE_OFFSETS = 26;

  // Both flags are set, and a write of 1 to both meets a drop of one kind that is
  // offered one cycle later in each trial. The other flag must clear. The flag of
  // the drop reads 0 while the drop came first and 1 from the trial where the two
  // meet on. firenze_msu_probe_tb finds that trial from the flag registers.
  //
  // The sweep runs twice for each kind. The write reaches clk through a synchronizer
  // whose latency steps by one cycle as pclk drifts against clk (about once in 11 us),
  // and a step that falls on the meeting trial skips it. The second sweep starts about
  // 5 us later, so at most one of the two meets such a step.
  task automatic status_race_sweep();
    bit [31:0] value;
    bit        flag;
    bit        seen [2];
    bit        previous;
    int        kind;
    int        other;
    longint    at;

    for (int sweep = 0; sweep < 2 * (STATUS_MALFORMED - STATUS_OVERFLOW + 1); sweep++) begin
      kind = STATUS_OVERFLOW + sweep / 2;
      other = kind == STATUS_OVERFLOW ? STATUS_MALFORMED : STATUS_OVERFLOW;
      seen = '{1'b0, 1'b0};
      previous = 1'b0;
      for (int offset = 0; offset < RACE_OFFSETS; offset++) begin
        bench.add_unchecked(0, bench.key_with(32'h200, 32'h0), 1'b0, 1'b1);
        bench.add_bad_offset(1, bench.random_key(), 9, 1'b0);
        wait_writer_empty();
        repeat (10) @(posedge clk);
        reg_expect(ADDR_STATUS, 32'h6, "STATUS before a clearing write");

        race_kind = kind;
        race_open = 1'b1;
        fork
          reg_write(ADDR_STATUS, 32'h6);
          begin
            @(posedge psel);
            at = cycle + 1 + offset;
            bench.add_timed_drop(kind == STATUS_OVERFLOW ? 0 : 1, bench.key_with(32'h200, 32'h0), kind == STATUS_OVERFLOW, at);
          end
        join
        while (cycle < at + 12) @(posedge clk);
        race_open = 1'b0;

        reg_read(ADDR_STATUS, value);
        if (value[other] !== 1'b0)
          fail($sformatf("STATUS reads 0x%08h after a write of 1 to both flags with no %s drop", value,
                         other == STATUS_OVERFLOW ? "overflow" : "malformed"));
        flag = value[kind];
        if (previous && !flag)
          fail($sformatf("STATUS flag %0d cleared by a write that began %0d cycles before its drop, although an earlier drop kept it", kind, offset + 1));
        seen[flag] = 1'b1;
        previous = flag;
        race_readback = flag;
        race_trials++;
      end
      if (!seen[0] || !seen[1]) fail($sformatf("bench: the drops of flag %0d did not come both before and after the STATUS write", kind));
    end
    bench.exp_overflow_flag = 1'b0;
    bench.exp_malformed_flag = 1'b1;
    race_done = 1'b1;
  endtask

  // ------------------------------------------------------------------
  // resets

  task automatic start_up();
    bench.writer_reset();
    bench.scoreboard_reset();
    rst_n = 1'b0;
    presetn = 1'b0;
    #60.0;
    presetn = 1'b1;
    #3.3;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    reset_checks_on = 1'b1;
    apb_checks_on = 1'b1;
    repeat (6) @(posedge pclk);
  endtask

  // rst_n falls at a phase of the clock while a record is offered, and rises at another
  task automatic core_reset(input real assert_phase, input real release_phase);
    int waited = 0;
    do begin
      @(posedge clk);
      #(assert_phase * clk_period_ns);
      waited++;
      if (waited > 5000) fail("no record offered for a core reset");
    end while (s_axis_tvalid !== 1'b1 && !bench_failed);
    rst_n = 1'b0;
    #45.0;
    reg_read_refused(ADDR_ID, "during core reset");
    @(posedge clk);
    #(release_phase * clk_period_ns);
    rst_n = 1'b1;
  endtask

  // ------------------------------------------------------------------
  // tests

  task automatic test_workload();
    real rate;
    real rate_noties = 1.0e9;
    real rate_ties = 1.0e9;
    real share;
    real share_min = 1.0e9;
    real share_max = 0.0;
    real full_start;
    real full_end;
    real idle_start;
    real idle_end;
    bit [31:0] value;
    int first;
    int winner;
    string apart;

    bench.credit_delay = 2;
    bench.credit_delay_max = 2;
    bench.ready_mode = READY_ALWAYS;

    bench.add_phase("balanced", 200, 3000, 1'b0);
    bench.gen_balanced(16, 200, 32'h0010_0000);
    bench.emit_batch(16);
    bench.add_phase("single run 6", 48, 452, 1'b0);
    bench.gen_single(16, 6, 500, 32'h0010_0000);
    bench.emit_batch(16);
    bench.add_phase("single run 13", 48, 452, 1'b0);
    bench.gen_single(16, 13, 500, 32'h0010_0000);
    bench.emit_batch(16);
    bench.add_phase("uniform ties", 64, 960, 1'b1);
    bench.gen_pairs(64, 122, 1'b0, 32'h0010_0000);
    bench.emit_batch(16);
    bench.add_phase("ties on the path of run 0", 48, 470, 1'b1);
    bench.gen_path(448, 63, 32'h0010_0000);
    bench.emit_batch(16);
    bench.add_phase("ties within a group at levels 2 to 4", 64, 960, 1'b1);
    bench.gen_pairs(64, 122, 1'b1, 32'h0010_0000);
    bench.emit_batch(16);

    drain("workload", 40000);

    // The writer fills the tree with m_axis_tready low and then answers every credit
    // four cycles after it. This batch runs alone, because the held output would
    // stall any batch ahead of it.
    bench.credit_delay = 4;
    bench.credit_delay_max = 4;
    bench.add_phase("ties within group 0 on the path of run 0", 100, 1000, 1'b1);
    bench.gen_group_path(1000, 936, 32'h777);
    bench.emit_batch(16);
    bench.ready_mode = READY_AFTER_CREDITS;
    drain("workload, ties within group 0", 40000);

    // the same, with pairs of ties of one group 1 to 7 records apart
    winner = bench.random_below(16);
    bench.add_phase($sformatf("tie pairs within a group on the path of run %0d, 1 to 7 records apart", winner), 100, 1000, 1'b1);
    bench.gen_pair_path(winner, 1000, 32'h999);
    bench.emit_batch(16);
    bench.ready_mode = READY_AFTER_CREDITS;
    drain("workload, tie pairs within a group", 40000);

    // Pairs at the root and at level 2 or 3, one phase for each distance, because only
    // some distances cost an extra cycle and a mix of them hides it.
    for (int distance = 1; distance <= 7; distance++) begin
      winner = bench.random_below(16);
      apart = $sformatf("%0d records apart", distance);
      if (distance == 1) apart = "1 record apart";
      bench.add_phase($sformatf("tie pairs at the root and below, %s, run %0d winning", apart, winner), 100, 600, 1'b1);
      bench.gen_root_pairs(winner, 600, distance, 32'hBBB);
      bench.emit_batch(16);
      bench.ready_mode = READY_AFTER_CREDITS;
      drain({"workload, tie pairs ", apart}, 40000);
    end
    check_counters("workload");

    foreach (bench.phase_name[p]) begin
      rate = bench.window_rate(bench.phase_batch[p], bench.phase_lo[p], bench.phase_hi[p]);
      share = real'(bench.batch_ties[bench.phase_batch[p]]) / real'(bench.batch_decisions[bench.phase_batch[p]]);
      $display("phase %s: ties %0d of %0d decisions (%0.4f), rate %0.4f",
               bench.phase_name[p], bench.batch_ties[bench.phase_batch[p]], bench.batch_decisions[bench.phase_batch[p]], share, rate);
      if (bench.phase_ties[p]) begin
        if (share < 0.028 || share > 0.0312) fail($sformatf("bench: tie share %0.4f of phase %s is outside 0.028 to 0.0312", share, bench.phase_name[p]));
        if (rate < rate_ties) rate_ties = rate;
        if (share < share_min) share_min = share;
        if (share > share_max) share_max = share;
      end else begin
        if (bench.batch_ties[bench.phase_batch[p]] != 0) fail($sformatf("bench: phase %s has ties", bench.phase_name[p]));
        if (rate < rate_noties) rate_noties = rate;
      end
    end
    first = bench.batch_first_output[0];
    full_start = bench.out_time[first + bench.phase_lo[0]];
    full_end = bench.out_time[first + bench.phase_hi[0]];

    // idle, drained, with APB reading counters
    repeat (20) @(posedge clk);
    apb_back_to_back = 1'b1;
    idle_start = $realtime;
    while ($realtime < idle_start + 4000.0) begin
      reg_read(ADDR_RECORDS_OUT, value);
      if (value != bench.exp_records_out) fail($sformatf("RECORDS_OUT reads %0d while idle, expected %0d", value, bench.exp_records_out));
      reg_read(ADDR_STATUS, value);
      if (value != bench.expected_status()) fail($sformatf("STATUS reads 0x%08h while idle", value));
    end
    idle_end = $realtime;

    $display("FIGURE rate_noties %0.4f", rate_noties);
    $display("FIGURE rate_ties %0.4f", rate_ties);
    $display("FIGURE tie_share_min %0.4f", share_min);
    $display("FIGURE tie_share_max %0.4f", share_max);
    $display("FIGURE full_start_ns %0.1f", full_start);
    $display("FIGURE full_end_ns %0.1f", full_end);
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    $display("FIGURE idle_end_ns %0.1f", idle_end);
  endtask

  task automatic test_ties();
    int   alphabet [8];
    key_t common;
    key_t choices [3];

    // all keys equal in every run
    common = bench.random_key();
    for (int r = 0; r < 16; r++) begin
      for (int i = 0; i < 6; i++) bench.batch_keys[r].push_back(common);
    end
    bench.emit_batch(16);

    // few distinct keys, so equal keys meet across runs and lower runs go first
    for (int c = 0; c < 3; c++) choices[c] = bench.random_key();
    for (int r = 0; r < 16; r++) begin
      for (int i = bench.random_range(1, 8); i > 0; i--) bench.batch_keys[r].push_back(choices[bench.random_below(3)]);
      bench.batch_keys[r].sort();
    end
    bench.emit_batch(16);

    // full-key matches within runs
    for (int r = 0; r < 16; r++) begin
      for (int i = 0; i < 5; i++) begin
        common = bench.narrow_key('{4, 2, 2, 2, 1, 1, 1, 2});
        for (int k = bench.random_range(1, 3); k > 0; k--) bench.batch_keys[r].push_back(common);
      end
      bench.batch_keys[r].sort();
    end
    bench.emit_batch(16);

    // ties at every word offset
    bench.gen_narrow(16, 4, 14, '{2, 2, 2, 2, 2, 2, 2, 2});
    bench.emit_batch(16);
    bench.gen_narrow(16, 4, 14, '{1, 1, 1, 1, 1, 1, 1, 3});
    bench.emit_batch(16);
    bench.gen_narrow(16, 4, 14, '{3, 1, 1, 2, 1, 1, 1, 1});
    bench.emit_batch(16);
    drain("ties, 16 runs");
    check_counters("ties, 16 runs");

    // absent runs next to tied ones
    set_runs(3);
    bench.gen_narrow(3, 3, 20, '{2, 2, 1, 1, 1, 1, 1, 2});
    bench.emit_batch(3);
    common = bench.random_key();
    for (int r = 0; r < 3; r++) bench.batch_keys[r].push_back(common);
    bench.emit_batch(3);
    drain("ties, 3 runs");
    set_runs(2);
    common = bench.random_key();
    for (int r = 0; r < 2; r++) begin
      for (int i = 0; i < 10; i++) bench.batch_keys[r].push_back(common);
    end
    bench.emit_batch(2);
    for (int b = 0; b < 6; b++) begin
      bench.random_alphabet(alphabet);
      bench.gen_narrow(2, 1, 12, alphabet);
      bench.emit_batch(2);
    end
    drain("ties, 2 runs");
    check_counters("ties");
  endtask

  task automatic test_batches();
    key_t      common;
    bit [31:0] value;
    int        alphabet [8];
    int        outputs_before;

    // 16 -> 2, several batches in flight
    set_runs(2);
    for (int b = 0; b < 4; b++) begin
      bench.random_alphabet(alphabet);
      bench.gen_narrow(2, 1, 20, alphabet);
      bench.emit_batch(2);
    end
    drain("batches, 2 runs");

    // the first record of a batch is coded against the base even when its key equals the last one
    common = bench.random_key();
    bench.batch_keys[0].push_back(common);
    bench.batch_keys[1].push_back(common);
    bench.emit_batch(2);
    bench.batch_keys[0].push_back(common);
    bench.batch_keys[1].push_back(common);
    bench.batch_keys[1].push_back(common);
    bench.emit_batch(2);
    drain("batches, equal keys across batches");

    // 2 -> 4
    set_runs(4);
    for (int b = 0; b < 3; b++) begin
      bench.random_alphabet(alphabet);
      bench.gen_narrow(4, 1, 16, alphabet);
      bench.emit_batch(4);
    end
    drain("batches, 4 runs");

    // 4 -> 16
    set_runs(16);
    for (int b = 0; b < 3; b++) begin
      bench.random_alphabet(alphabet);
      bench.gen_narrow(16, 1, 10, alphabet);
      bench.emit_batch(16);
    end
    drain("batches, 16 runs");

    // 16 -> 1
    set_runs(1);
    bench.batch_keys[0].push_back(bench.random_key());
    bench.emit_batch(1);
    for (int b = 0; b < 3; b++) begin
      bench.random_alphabet(alphabet);
      bench.gen_narrow(1, 1, 40, alphabet);
      bench.emit_batch(1);
    end
    drain("batches, 1 run");

    // a RUNS write during a batch is refused and leaves the batch alone
    set_runs(4);
    bench.random_alphabet(alphabet);
    bench.gen_narrow(4, 2, 10, alphabet);
    for (int r = 0; r < 3; r++) begin
      for (int i = 0; i < bench.batch_keys[r].size(); i++) bench.add_record(r, bench.batch_keys[r][i], i == bench.batch_keys[r].size() - 1);
      bench.batch_keys[r].delete();
    end
    wait_writer_empty();
    outputs_before = bench.exp_records_out;
    repeat (30) @(posedge clk);
    reg_read(ADDR_STATUS, value);
    if (value[STATUS_IDLE] !== 1'b0) fail($sformatf("STATUS reads 0x%08h with a batch in progress", value));
    reg_write_refused(ADDR_CONFIG, 32'd8, "RUNS write during a batch");
    reg_expect(ADDR_CONFIG, 32'd4, "CONFIG after a refused write");
    if (bench.exp_records_out != outputs_before) fail("records left while run 3 had sent nothing");
    for (int i = 0; i < bench.batch_keys[3].size(); i++) bench.add_record(3, bench.batch_keys[3][i], i == bench.batch_keys[3].size() - 1);
    bench.batch_keys[3].delete();
    bench.batches_queued++;
    bench.random_alphabet(alphabet);
    bench.gen_narrow(4, 1, 10, alphabet);
    bench.emit_batch(4);
    drain("batches, refused RUNS write");

    // the batch ends on each run in turn, with nothing else in flight
    set_runs(16);
    for (int last_run = 0; last_run < 16; last_run++) begin
      bench.gen_balanced(16, 2, 32'h0000_8000);
      bench.batch_keys[last_run].push_back(bench.key_with(32'h0001_0000, 32'h0));
      bench.emit_batch(16);
      drain($sformatf("batch ending on run %0d", last_run));
    end
    set_runs(5);
    for (int last_run = 0; last_run < 5; last_run++) begin
      bench.gen_balanced(5, 1 + last_run, 32'h0000_8000);
      bench.batch_keys[last_run].push_back(bench.key_with(32'h0001_0000, 32'h0));
      bench.emit_batch(5);
      drain($sformatf("batch of 5 runs ending on run %0d", last_run));
    end

    // back to 16, two batches in flight
    set_runs(16);
    for (int b = 0; b < 2; b++) begin
      bench.random_alphabet(alphabet);
      bench.gen_narrow(16, 1, 8, alphabet);
      bench.emit_batch(16);
    end
    drain("batches, back to 16 runs");

    idle_polls();
    check_counters("batches");
  endtask

  // one run receives a record every second or third cycle while the others wait with higher keys
  task automatic sparse_phase(input int runs, input int run, input int count, input int gap);
    int alphabet [8] = '{6, 2, 2, 1, 1, 1, 2, 2};
    for (int r = 0; r < runs; r++) begin
      if (r != run) begin
        bench.batch_keys[r].push_back(bench.key_with(32'hF000_0000 + 32'(r), bench.random32()));
        bench.add_record(r, bench.batch_keys[r][0], 1'b1);
        bench.batch_keys[r].delete();
      end
    end
    bench.send_gap = 1;
    wait_writer_empty();
    bench.send_gap = gap;
    for (int i = 0; i < count; i++) bench.batch_keys[run].push_back(bench.narrow_key(alphabet));
    bench.batch_keys[run].sort();
    for (int i = 0; i < count; i++) bench.add_record(run, bench.batch_keys[run][i], i == count - 1);
    bench.batch_keys[run].delete();
    bench.batches_queued++;
    drain($sformatf("sparse run %0d of %0d, gap %0d", run, runs, gap));
    bench.send_gap = 1;
  endtask

  task automatic test_sparse();
    set_runs(1);
    sparse_phase(1, 0, 120, 2);
    sparse_phase(1, 0, 120, 3);
    set_runs(16);
    sparse_phase(16, 5, 100, 2);
    sparse_phase(16, 10, 100, 3);
    sparse_phase(16, 0, 60, 3);
    sparse_phase(16, 15, 60, 2);
    set_runs(2);
    sparse_phase(2, 1, 80, 2);
    sparse_phase(2, 0, 80, 3);
    check_counters("sparse");
  endtask

  task automatic test_backpressure();
    int alphabet [8];
    bench.ready_mode = READY_RANDOM;
    bench.ready_percent = 50;
    bench.gen_pairs(12, 6, 1'b0, 32'h0000_1000);
    bench.emit_batch(16);
    drain("backpressure 50%");
    check_counters("backpressure 50%");

    bench.ready_percent = 90;
    bench.random_alphabet(alphabet);
    bench.gen_narrow(16, 4, 16, alphabet);
    bench.emit_batch(16);
    bench.ready_percent = 10;
    bench.gen_single(16, 9, 60, 32'h0000_2000);
    bench.emit_batch(16);
    drain("backpressure 90% and 10%");
    check_counters("backpressure 90% and 10%");

    bench.ready_mode = READY_BURSTS;
    bench.burst_max = 30;
    bench.gen_balanced(16, 12, 32'h0000_3000);
    bench.emit_batch(16);
    bench.random_alphabet(alphabet);
    bench.gen_narrow(16, 1, 12, alphabet);
    bench.emit_batch(16);
    drain("backpressure in bursts");

    // a long stall fills the unit, then the output runs again
    bench.ready_mode = READY_NEVER;
    bench.gen_balanced(16, 20, 32'h0000_4000);
    bench.emit_batch(16);
    repeat (400) @(posedge clk);
    bench.ready_mode = READY_RANDOM;
    bench.ready_percent = 70;
    drain("backpressure after a long stall");
    check_counters("backpressure");
  endtask

  task automatic core_reset_release_checks();
    bit [31:0] value;
    bit        error;
    bit        aborted;
    int        edges = 0;

    // APB access in the first pclk cycle after rst_n rises
    fork
      begin
        apb_access(1'b0, ADDR_ID, '0, value, error, aborted);
        if (aborted || (!error && value !== ID_VALUE) || (error && value !== 32'd0))
          fail($sformatf("ID read right after a core reset: pslverr %b, prdata 0x%08h", error, value));
      end
      begin
        while (s_axis_tready !== 1'b1 && edges < 5) begin
          @(posedge clk);
          edges++;
        end
        if (s_axis_tready !== 1'b1) fail("s_axis_tready did not rise after a core reset");
      end
    join
    repeat (5) @(posedge pclk);
  endtask

  task automatic test_core_reset();
    real assert_phases [5] = '{0.05, 0.3, 0.5, 0.75, 0.93};
    real release_phases [5] = '{0.6, 0.1, 0.9, 0.35, 0.5};
    bit [31:0] value;
    bit        error;
    bit        aborted;
    key_t      common;

    for (int k = 0; k < 5; k++) begin
      // a malformed record sets a flag and a counter that the reset must clear
      bench.add_bad_offset(2, bench.random_key(), 9 + k, 1'b0);
      bench.ready_mode = k % 2 == 0 ? READY_ALWAYS : READY_RANDOM;
      bench.ready_percent = 30;
      for (int b = 0; b < 3; b++) begin
        bench.gen_pairs(16, 4, 1'b0, 32'h0000_1000);
        bench.emit_batch(16);
      end
      repeat (150 + 70 * k) @(posedge clk);
      core_reset(assert_phases[k], release_phases[k]);

      // a fresh batch is offered in the first cycle after the release
      bench.ready_mode = READY_ALWAYS;
      bench.gen_balanced(16, 3, 32'h0000_2000);
      bench.emit_batch(16);
      core_reset_release_checks();
      reg_expect(ADDR_CONFIG, 32'h10, "CONFIG after core reset");
      reg_expect(ADDR_MALFORMED, 32'd0, "MALFORMED after core reset");
      drain($sformatf("traffic after core reset %0d", k));
      check_counters($sformatf("after core reset %0d", k));
    end
    if (resets_with_input == 0 || resets_with_output == 0 || resets_with_credit == 0)
      fail($sformatf("bench: core resets met tvalid %0d, m_axis_tvalid %0d, credit_valid %0d times",
                     resets_with_input, resets_with_output, resets_with_credit));

    // an APB write that overlaps a core reset ends at once with pslverr
    fork
      begin
        apb_access(1'b1, ADDR_CONFIG, 32'd4, value, error, aborted);
        if (!error || aborted) fail($sformatf("CONFIG write overlapping a core reset ended with pslverr %b, aborted %b", error, aborted));
        if (rst_n !== 1'b0) fail("CONFIG write overlapping a core reset was held until the reset ended");
      end
      begin
        @(posedge psel);
        #0.3;
        rst_n = 1'b0;
        #50.0;
        rst_n = 1'b1;
      end
    join
    repeat (8) @(posedge pclk);
    reg_expect(ADDR_CONFIG, 32'h10, "CONFIG after an overlapped write");

    // RUNS = 8 is lost in a core reset and bench.written again before traffic
    set_runs(8);
    for (int b = 0; b < 4; b++) begin
      bench.gen_balanced(8, 20, 32'h0000_3000);
      bench.emit_batch(8);
    end
    repeat (200) @(posedge clk);
    core_reset(0.45, 0.2);
    repeat (4) @(posedge clk);
    repeat (5) @(posedge pclk);
    reg_expect(ADDR_CONFIG, 32'h10, "CONFIG after core reset with RUNS = 8");
    set_runs(8);
    for (int b = 0; b < 3; b++) begin
      bench.gen_balanced(8, 20, 32'h0000_3000);
      bench.emit_batch(8);
    end
    common = bench.random_key();
    for (int r = 0; r < 8; r++) bench.batch_keys[r].push_back(common);
    bench.emit_batch(8);
    drain("8 runs after core reset");
    check_counters("core reset");
  endtask

  task automatic test_apb_reset();
    bit [31:0] value;
    bit        error;
    bit        aborted;
    int        alphabet [8];

    bench.ready_mode = READY_RANDOM;
    bench.ready_percent = 80;
    for (int b = 0; b < 6; b++) begin
      bench.random_alphabet(alphabet);
      bench.gen_narrow(16, 10, 30, alphabet);
      bench.emit_batch(16);
    end
    repeat (200) @(posedge clk);
    check_live_counter(ADDR_RECORDS_IN, "RECORDS_IN");

    // presetn alone, between accesses
    #3.7;
    presetn = 1'b0;
    #35.0;
    presetn = 1'b1;
    reg_expect(ADDR_ID, ID_VALUE, "ID in the first pclk cycle after presetn");
    check_live_counter(ADDR_RECORDS_OUT, "RECORDS_OUT");

    // presetn in the middle of a read, then of a write
    for (int k = 0; k < 2; k++) begin
      fork
        begin
          if (k == 0) apb_access(1'b0, ADDR_RECORDS_OUT, '0, value, error, aborted);
          else apb_access(1'b1, ADDR_STATUS, 32'd0, value, error, aborted);
          if (!aborted) fail("APB access was not cut by presetn");
        end
        begin
          @(posedge psel);
          #(13.0 - 6.0 * k);
          presetn = 1'b0;
          psel = 1'b0;
          penable = 1'b0;
          #40.0;
          presetn = 1'b1;
        end
      join
      if (k == 0) reg_expect(ADDR_CONFIG, 32'h10, "CONFIG in the first pclk cycle after presetn");
      else check_live_counter(ADDR_RECORDS_IN, "RECORDS_IN after presetn");
    end

    // Pulses of presetn shorter than a pclk cycle, one while pready is high and one
    // while the core side still works on a read. Either must reset the APB side.
    for (int k = 0; k < 2; k++) begin
      fork
        begin
          apb_access(1'b0, ADDR_RECORDS_OUT, '0, value, error, aborted);
          if (!aborted) fail($sformatf("APB read was completed across a short presetn pulse (pslverr %b, prdata 0x%08h)", error, value));
        end
        begin
          if (k == 0) @(posedge pready);
          else @(posedge penable);
          #2.0;
          presetn = 1'b0;
          #3.0;
          presetn = 1'b1;
        end
      join
      reg_expect(ADDR_ID, ID_VALUE, "ID in the first pclk cycle after a short presetn pulse");
      check_live_counter(ADDR_RECORDS_OUT, "RECORDS_OUT after a short presetn pulse");
    end
    drain("traffic across APB resets");
    check_counters("APB reset");

    // the register side still works
    set_runs(5);
    bench.gen_balanced(5, 30, 32'h0000_5000);
    bench.emit_batch(5);
    drain("5 runs after APB resets");
    check_counters("APB reset, 5 runs");
  endtask

  task automatic test_errors();
    key_t      key;
    bit [31:0] value;
    int        alphabet [8] = '{5, 3, 2, 2, 1, 1, 1, 2};

    // bad offsets on run 3, with and without tlast; credits come back
    for (int k = 9; k <= 15; k++) bench.add_bad_offset(3, bench.random_key(), k, k == 12);
    wait_writer_empty();
    repeat (40) @(posedge clk);
    if (bench.pool[3] != 16) fail($sformatf("run 3 holds %0d credits after 7 malformed records, expected 16", bench.pool[3]));
    reg_expect(ADDR_MALFORMED, 32'd7, "MALFORMED");
    reg_expect(ADDR_STATUS, 32'h5, "STATUS after malformed records");

    // full traffic on the same run, malformed records in between
    bench.gen_narrow(16, 4, 24, alphabet);
    for (int i = 0; i < 8; i++) bench.batch_keys[3].push_back(bench.narrow_key(alphabet));
    bench.batch_keys[3].sort();
    for (int i = 0; i < bench.batch_keys[3].size(); i++) begin
      if (i % 3 == 1) bench.add_bad_offset(3, bench.batch_keys[3][i], 9 + i % 7, 1'b0);
      bench.add_record(3, bench.batch_keys[3][i], i == bench.batch_keys[3].size() - 1);
    end
    bench.batch_keys[3].delete();
    bench.emit_batch(16);
    drain("malformed offsets then traffic");
    check_counters("malformed offsets");

    // flags are sticky and clear by writing 1
    reg_write(ADDR_STATUS, 32'h2);
    reg_expect(ADDR_STATUS, 32'h5, "STATUS after clearing the overflow flag alone");
    reg_write(ADDR_STATUS, 32'h4);
    bench.exp_malformed_flag = 1'b0;
    reg_expect(ADDR_STATUS, 32'h1, "STATUS after clearing the malformed flag");

    // runs at or above RUNS
    set_runs(8);
    for (int r = 8; r < 16; r++) bench.add_unchecked(r, bench.random_key(), r == 12, 1'b0);
    bench.gen_balanced(8, 16, 32'h0000_7000);
    bench.emit_batch(8);
    drain("absent runs then traffic");
    check_counters("absent runs");

    // overflow: run 0 fills its slots while run 1 sends nothing, then sends three more without a credit
    set_runs(2);
    for (int i = 0; i < 16; i++) bench.batch_keys[0].push_back(bench.key_with(32'h100 + 32'(i), bench.random32()));
    for (int i = 0; i < 16; i++) bench.add_record(0, bench.batch_keys[0][i], 1'b0);
    bench.batch_keys[0].delete();
    wait_writer_empty();
    repeat (30) @(posedge clk);
    if (bench.pool[0] != 0) fail($sformatf("bench: run 0 holds %0d credits with its slots full", bench.pool[0]));
    key = bench.key_with(32'h200, 32'h0);
    bench.add_unchecked(0, key, 1'b0, 1'b1);
    bench.add_unchecked(0, key, 1'b1, 1'b1);
    bench.add_bad_offset(0, key, 10, 1'b0, 1'b1);
    wait_writer_empty();
    repeat (40) @(posedge clk);
    if (bench.pool[0] != 0) fail($sformatf("credits came back for records sent without one (run 0 holds %0d)", bench.pool[0]));
    reg_expect(ADDR_OVERFLOWS, 32'd3, "OVERFLOWS");
    reg_read(ADDR_STATUS, value);
    if (value !== {29'd0, bench.exp_malformed_flag, 2'b10}) fail($sformatf("STATUS reads 0x%08h after overflows", value));

    // with run 0 full, a clearing write meets overflow and malformed drops
    status_race_sweep();

    // run 1 opens the merge, and run 0 goes on with full traffic
    for (int i = 0; i < 40; i++) bench.batch_keys[0].push_back(bench.key_with(32'h300 + 32'(i), bench.random32()));
    for (int i = 0; i < 40; i++) bench.add_record(0, bench.batch_keys[0][i], i == 39);
    bench.batch_keys[0].delete();
    for (int i = 0; i < 10; i++) bench.batch_keys[1].push_back(bench.key_with(32'h110 + 32'(4 * i), bench.random32()));
    for (int i = 0; i < 10; i++) bench.add_record(1, bench.batch_keys[1][i], i == 9);
    bench.batch_keys[1].delete();
    bench.batches_queued++;
    bench.gen_narrow(2, 20, 40, alphabet);
    bench.emit_batch(2);
    drain("overflow then traffic");
    check_counters("overflow");
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    bench.exp_overflow_flag = 1'b0;
    bench.exp_malformed_flag = 1'b0;
    reg_expect(ADDR_STATUS, 32'h1, "STATUS after clearing both flags");
    check_counters("errors");
  endtask

  task automatic test_registers();
    bit [11:0] counters [7] = '{ADDR_RECORDS_IN, ADDR_RECORDS_OUT, ADDR_BATCHES, ADDR_TIES, ADDR_OVERFLOWS, ADDR_MALFORMED, ADDR_STALLS};
    bit [11:0] holes [7] = '{12'h00C, 12'h02C, 12'h030, 12'h100, 12'h400, 12'h7FC, 12'hFFC};
    bit [31:0] value;
    key_t      common;
    int        completions;
    int        alphabet [8] = '{3, 2, 2, 2, 1, 1, 1, 2};

    // reset values, with accesses back to back
    apb_back_to_back = 1'b1;
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(ADDR_CONFIG, 32'h10, "CONFIG");
    reg_expect(ADDR_STATUS, 32'h1, "STATUS");
    foreach (counters[i]) reg_expect(counters[i], 32'd0, $sformatf("counter 0x%03h after reset", counters[i]));

    // paddr[1:0] is ignored
    for (int low = 1; low < 4; low++) begin
      reg_expect(ADDR_ID | 12'(low), ID_VALUE, "ID at an unaligned address");
      reg_expect(ADDR_CONFIG | 12'(low), 32'h10, "CONFIG at an unaligned address");
    end

    // CONFIG: RUNS 1 to 16, other bits read 0
    reg_write(ADDR_CONFIG, 32'hFFFF_FFE8);
    reg_expect(ADDR_CONFIG, 32'h8, "CONFIG after writing reserved bits");
    reg_write(ADDR_CONFIG | 12'h3, 32'h1);
    reg_expect(ADDR_CONFIG, 32'h1, "CONFIG with RUNS = 1");
    reg_write(ADDR_CONFIG, 32'h10);
    reg_expect(ADDR_CONFIG, 32'h10, "CONFIG with RUNS = 16");
    reg_write_refused(ADDR_CONFIG, 32'h0, "RUNS = 0");
    reg_write_refused(ADDR_CONFIG, 32'h11, "RUNS = 17");
    reg_write_refused(ADDR_CONFIG, 32'h1F, "RUNS = 31");
    reg_write_refused(ADDR_CONFIG, 32'h20, "RUNS field 0 with bit 5 set");
    reg_expect(ADDR_CONFIG, 32'h10, "CONFIG after refused writes");

    // STATUS writes never fail, and bit 0 is ignored
    reg_write(ADDR_STATUS, 32'h1);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write(ADDR_STATUS, 32'h0);
    reg_expect(ADDR_STATUS, 32'h1, "STATUS after writes");

    // read-only registers and holes in the map
    reg_write_refused(ADDR_ID, 32'h0, "write to ID");
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    foreach (holes[i]) begin
      reg_read_refused(holes[i], "address not in the map");
      reg_write_refused(holes[i], 32'hFFFF_FFFF, "address not in the map");
    end

    // traffic that moves every counter: ties, a malformed record, an overflow and stalls
    set_runs(2);
    bench.add_bad_offset(1, bench.random_key(), 11, 1'b0);
    for (int i = 0; i < 16; i++) bench.batch_keys[0].push_back(bench.key_with(32'h100 + 32'(i), bench.random32()));
    for (int i = 0; i < 16; i++) bench.add_record(0, bench.batch_keys[0][i], 1'b0);
    bench.batch_keys[0].delete();
    wait_writer_empty();
    repeat (30) @(posedge clk);

    // CONFIG write while busy
    reg_read(ADDR_STATUS, value);
    if (value !== 32'h4) fail($sformatf("STATUS reads 0x%08h with run 0 waiting for run 1, expected 0x00000004", value));
    reg_write_refused(ADDR_CONFIG, 32'h3, "CONFIG write while busy");
    reg_expect(ADDR_CONFIG, 32'h2, "CONFIG after a write while busy");

    bench.add_unchecked(0, bench.key_with(32'h200, 32'h0), 1'b0, 1'b1);
    wait_writer_empty();
    common = bench.key_with(32'h300, 32'h5);
    for (int i = 0; i < 4; i++) bench.add_record(0, common, i == 3);
    for (int i = 0; i < 6; i++) bench.add_record(1, bench.key_with(32'h108 + 32'(i), 32'h5), 1'b0);
    for (int i = 0; i < 4; i++) bench.add_record(1, common, i == 3);
    bench.batches_queued++;
    bench.ready_mode = READY_RANDOM;
    bench.ready_percent = 40;
    bench.gen_narrow(2, 5, 30, alphabet);
    bench.emit_batch(2);
    drain("register traffic");
    if (bench.exp_ties == 0 || bench.exp_stalls == 0 || bench.exp_overflows == 0 || bench.exp_malformed == 0) fail("bench: register traffic left a counter at 0");
    check_counters("registers");

    // writes to counters are refused and change nothing
    foreach (counters[i]) reg_write_refused(counters[i], 32'h1234_5678, $sformatf("write to counter 0x%03h", counters[i]));
    check_counters("registers after counter writes");

    // a chained access that meets a core reset right after the previous access ends
    fork
      begin
        reg_expect(ADDR_ID, ID_VALUE, "ID before a core reset");
        reg_read_refused(ADDR_CONFIG, "chained access overlapping a core reset");
      end
      begin
        completions = apb_completions;
        wait (apb_completions != completions);
        #2.0;
        rst_n = 1'b0;
      end
    join
    #45.0;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    repeat (6) @(posedge pclk);
    check_counters("registers after a reset met an access");

    // any access while the core is in reset
    rst_n = 1'b0;
    #45.0;
    reg_read_refused(ADDR_ID, "read during core reset");
    reg_read_refused(ADDR_CONFIG, "read during core reset");
    reg_write_refused(ADDR_STATUS, 32'h6, "write during core reset");
    #2.2;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    repeat (6) @(posedge pclk);
    reg_expect(ADDR_CONFIG, 32'h10, "CONFIG after core reset");
    check_counters("registers after core reset");
  endtask

  bit [391:0] case_in [CASE_LINES];
  bit [391:0] case_out [CASE_LINES];

  task automatic run_case(input string name);
    int         records;
    int         outputs;
    int         runs;
    send_t      record;
    beat_t      got;
    beat_t      want;

    foreach (case_in[i]) begin
      case_in[i] = '1;
      case_out[i] = '1;
    end
    $readmemh({"tests/cases/", name, ".in.hex"}, case_in);
    $readmemh({"tests/cases/", name, ".out.hex"}, case_out);
    if (case_in[0] == '1 || case_out[0] == '1) begin
      fail($sformatf("case %s: tests/cases/%s.in.hex or .out.hex is missing or empty", name, name));
      return;
    end
    records = int'(case_in[0][15:0]);
    outputs = int'(case_out[0][15:0]);
    runs = int'(case_in[0][20:16]);
    if (runs == 0) runs = 16;
    if (records + 1 > CASE_LINES || outputs + 1 > CASE_LINES || case_in[records] == '1 || case_out[outputs] == '1)
      fail($sformatf("case %s: files are shorter than their headers (%0d in, %0d out)", name, records, outputs));
    if (runs > 16) fail($sformatf("case %s: header asks for RUNS = %0d", name, runs));

    if (runs != bench.runs_setting) set_runs(runs);
    bench.captured.delete();
    bench.capture_on = 1'b1;
    for (int i = 1; i <= records; i++) begin
      record.data = case_in[i][383:0];
      record.run = case_in[i][391:388];
      record.last = case_in[i][384];
      record.no_credit = 1'b0;
      bench.pending[record.run].push_back(record);
    end
    drain({"case ", name}, 40000);
    bench.capture_on = 1'b0;
    if (bench.captured.size() != outputs)
      fail($sformatf("case %s: %0d records left m_axis, the expected file has %0d", name, bench.captured.size(), outputs));
    for (int i = 0; i < outputs && i < bench.captured.size(); i++) begin
      got = bench.captured[i];
      want.data = case_out[i + 1][383:0];
      want.run = case_out[i + 1][391:388];
      want.last = case_out[i + 1][384];
      want.cycle = '0;
      if (got.data != want.data || got.run != want.run || got.last != want.last)
        fail($sformatf("case %s, output %0d (cycle %0d):\n  got      %s\n  expected %s", name, i, got.cycle, bench.describe(got), bench.describe(want)));
    end
    $display("case %s: %0d records in, %0d out, RUNS = %0d", name, records, outputs, runs);
  endtask

  task automatic test_cases();
    string names [5] = '{"model_ties", "model_batches", "model_equal", "model_absent", "model_malformed"};
    bench.ready_mode = READY_RANDOM;
    bench.ready_percent = 80;
    foreach (names[i]) run_case(names[i]);
    check_counters("cases");
  endtask

  task automatic test_random();
    int alphabet [8];
    int runs;
    int batches;
    key_t key;

    bench.writer_junk = 1'b1;
    for (int group = 0; group < 10; group++) begin
      apb_back_to_back = group % 2 == 1;
      runs = bench.random_below(3) == 0 ? 16 : bench.random_range(1, 16);
      set_runs(runs);
      bench.ready_mode = bench.random_below(4);
      if (bench.ready_mode == READY_NEVER) bench.ready_mode = READY_ALWAYS;
      bench.ready_percent = bench.random_range(10, 100);
      bench.burst_max = bench.random_range(2, 40);
      bench.credit_delay = bench.random_range(1, 4);
      bench.credit_delay_max = bench.random_range(bench.credit_delay, 4);
      bench.writer_idle_percent = bench.random_below(3) == 0 ? bench.random_range(5, 60) : 0;
      batches = bench.random_range(1, 4);
      for (int b = 0; b < batches; b++) begin
        bench.random_alphabet(alphabet);
        bench.gen_narrow(runs, 1, bench.random_range(1, 40), alphabet);
        // an occasional malformed record
        if (bench.random_below(3) == 0) begin
          key = bench.random_key();
          if (runs < 16 && bench.random_below(2) == 0) bench.add_unchecked(bench.random_range(runs, 15), key, bench.random_below(2) == 0, 1'b0);
          else bench.add_bad_offset(bench.random_below(runs), key, bench.random_range(9, 15), bench.random_below(2) == 0);
        end
        bench.emit_batch(runs);
      end
      drain($sformatf("random group %0d, %0d runs, %0d batches", group, runs, batches), 40000);
      check_counters($sformatf("random group %0d", group));
    end
    bench.writer_junk = 1'b0;
  endtask

  // A batch on runs 0 to 3 whose port timing follows from the cycle table and the
  // key port order. The winner's records are smaller than every other key, so they
  // win at each node one a cycle. Runs 2 and 3 tie across groups at their first-level
  // node just as a fresh output read of the winner's group asks for the port, which
  // the resolver's first reads win. The output read then goes at age one, and the
  // records behind it keep that one cycle of lag until the gap in the stream.
  task automatic contested_read_batch(input int winner, input string label);
    localparam int COUNT = 9;
    localparam int CONTESTED = 2;
    localparam bit [31:0] TIED_WORD = 32'h8000_0100;
    longint start;
    longint tie_cycle;
    longint ask;
    longint grant;
    longint last_grant;
    longint send;
    longint last_send;
    longint accepted [$];

    bench.ready_mode = READY_ALWAYS;
    bench.stamped_run = winner;
    for (int r = 0; r < 16; r++) bench.accepted_cycle[r].delete();
    bench.credit_cycle.delete();
    bench.output_cycle.delete();

    // heads above the stream at the first and second level
    start = cycle + 2;
    bench.add_timed(1 - winner, bench.key_with(32'hF000_0000, bench.random32()), 1'b1, start);
    bench.add_timed(2, bench.key_with(32'h8000_0000, bench.random32()), 1'b0, start + 1);
    bench.add_timed(3, bench.key_with(TIED_WORD, 32'h101), 1'b1, start + 2);

    // the stream, and the record that completes the tie four cycles after stream record CONTESTED
    for (int i = 0; i < COUNT; i++) begin
      bench.add_timed(winner, bench.key_with(32'h1000 + 32'(i), bench.random32()), i == COUNT - 1,
                      start + 6 + i + (i > CONTESTED + 3 ? 1 : 0));
      if (i == CONTESTED + 3) bench.add_timed(2, bench.key_with(TIED_WORD, 32'h100), 1'b1, start + 10 + CONTESTED);
    end
    bench.batches_queued++;
    drain(label);
    bench.stamped_run = -1;

    accepted = bench.accepted_cycle[winner];
    if (accepted.size() != COUNT || bench.accepted_cycle[2].size() != 2 || bench.credit_cycle.size() != COUNT || bench.output_cycle.size() != COUNT) begin
      fail($sformatf("%s: %0d records accepted, %0d credits and %0d outputs for run %0d, expected %0d each",
                     label, accepted.size(), bench.credit_cycle.size(), bench.output_cycle.size(), winner, COUNT));
      return;
    end
    tie_cycle = bench.accepted_cycle[2][1] + 3;
    if (tie_cycle != accepted[CONTESTED] + 7) fail($sformatf("bench: %s: the tie does not meet the read of record %0d", label, CONTESTED));

    // Stamps are clk edges. A record accepted at edge a asks for the key port in
    // cycle a + 7, its credit is seen at edge g + 2 after a grant in cycle g, and it
    // leaves once captured and once the next record has reached the output.
    last_grant = 0;
    last_send = 0;
    for (int i = 0; i < COUNT; i++) begin
      ask = accepted[i] + 7;
      grant = ask > last_grant + 1 ? ask : last_grant + 1;
      if (grant == ask && grant == tie_cycle) grant++;
      if (bench.credit_cycle[i] != grant + 2)
        fail($sformatf("%s: credit of run %0d record %0d at edge %0d, expected %0d (accepted at %0d, tie in cycle %0d)",
                       label, winner, i, bench.credit_cycle[i], grant + 2, accepted[i], tie_cycle));
      if (i < COUNT - 1) begin
        send = grant + 2;
        if (accepted[i + 1] + 7 > send) send = accepted[i + 1] + 7;
        if (last_send + 1 > send) send = last_send + 1;
        if (bench.output_cycle[i] != send + 1)
          fail($sformatf("%s: run %0d record %0d left m_axis at edge %0d, expected %0d (accepted at %0d, tie in cycle %0d)",
                         label, winner, i, bench.output_cycle[i], send + 1, accepted[i], tie_cycle));
        last_send = send;
      end
      last_grant = grant;
    end
  endtask

  // Fixed tie pairs (+winner, +higher, +lower: runs; +period: winner records a pair;
  // +distance: winner records from the first tie of a pair to the second), with the
  // writer of the workload's group phases. The rate is measured, not judged.
  task automatic test_pairs();
    int winner = 0;
    int higher = 4;
    int lower = 2;
    int period = 16;
    int distance = 1;
    int batch;
    real rate;

    void'($value$plusargs("winner=%d", winner));
    void'($value$plusargs("higher=%d", higher));
    void'($value$plusargs("lower=%d", lower));
    void'($value$plusargs("period=%d", period));
    void'($value$plusargs("distance=%d", distance));
    bench.credit_delay = 4;
    bench.credit_delay_max = 4;
    bench.ready_mode = READY_AFTER_CREDITS;
    bench.add_phase($sformatf("pairs on runs %0d and %0d at distance %0d, run %0d winning", higher, lower, distance, winner),
                    100, 1400, 1'b1);
    bench.gen_fixed_pairs(winner, higher, lower, 1600, period, 32'h777, distance);
    bench.emit_batch(16);
    drain("pairs", 60000);
    check_counters("pairs");

    batch = bench.phase_batch[0];
    rate = bench.window_rate(batch, bench.phase_lo[0], bench.phase_hi[0]);
    $display("phase %s: ties %0d of %0d decisions (%0.4f), rate %0.4f", bench.phase_name[0], bench.batch_ties[batch],
             bench.batch_decisions[batch], real'(bench.batch_ties[batch]) / real'(bench.batch_decisions[batch]), rate);
    $display("FIGURE pairs_rate %0.4f", rate);
  endtask

  task automatic test_portwait();
    real rate;
    real lowest = 1.0e9;
    int  batch;

    // runs 8 to 15 win while runs 0 and 1 tie at n1_0 across groups
    for (int i = 0; i < 100; i++) begin
      for (int r = 8; r < 16; r++) bench.batch_keys[r].push_back(bench.key_with(32'h1000 + 32'(4 * (8 * i + r - 8) + 1), bench.random32()));
    end
    bench.batch_keys[0].push_back(bench.key_with(32'h0010_0000, 32'h5));
    bench.batch_keys[1].push_back(bench.key_with(32'h0010_0000, 32'h6));
    for (int i = 1; i < 4; i++) begin
      bench.batch_keys[0].push_back(bench.key_with(32'h0010_0000 + 32'(2 * i), 32'h0));
      bench.batch_keys[1].push_back(bench.key_with(32'h0010_0000 + 32'(2 * i + 1), 32'h0));
    end
    for (int r = 2; r < 8; r++) begin
      bench.batch_keys[r].push_back(bench.key_with(32'h0020_0000 + 32'(r), 32'h0));
      bench.batch_keys[r].push_back(bench.key_with(32'h0020_0100 + 32'(r), 32'h0));
    end
    bench.emit_batch(16);

    // one run of each group wins at full rate while pairs of its group tie below the root
    for (int group = 0; group < 2; group++) begin
      bench.add_phase($sformatf("group %0d", group), 40, 420, 1'b1);
      bench.gen_portwait(group, 400, 48, 32'h0001_0000);
      bench.emit_batch(16);
    end
    drain("portwait", 40000);
    check_counters("portwait");
    foreach (bench.phase_name[p]) begin
      batch = bench.phase_batch[p];
      rate = bench.window_rate(batch, bench.phase_lo[p], bench.phase_hi[p]);
      $display("phase %s: ties %0d of %0d decisions, rate %0.4f", bench.phase_name[p], bench.batch_ties[batch], bench.batch_decisions[batch], rate);
      if (bench.batch_ties[batch] < 48) fail($sformatf("bench: phase %s has only %0d ties", bench.phase_name[p], bench.batch_ties[batch]));
      if (rate < lowest) lowest = rate;
    end
    $display("FIGURE portwait_rate %0.4f", lowest);

    // Thirteen records a batch move the contested record on by one output entry, so
    // six batches contest the read of every entry, on each group's key port.
    set_runs(4);
    for (int group = 0; group < 2; group++) begin
      for (int b = 0; b < 6; b++) contested_read_batch(group, $sformatf("contested read, group %0d, batch %0d", group, b));
    end
    check_counters("contested reads");
  endtask

  // Clock gates, judged by firenze_msu_probe_tb. Each batch first parks a record
  // of every run of one subtree in the node above it, whose other input has sent
  // nothing, so that this node is the only busy one. Every root gate must then stay
  // open. The batch completes and drains, and every gate must close.
  task automatic gate_window_for(input int window, input int cycles);
    bit [31:0] value;
    gate_window = window;
    if (window == GATES_QUIET) begin
      repeat (cycles / 60 + 1) reg_read(ADDR_STATUS, value);
    end else begin
      repeat (cycles) @(posedge clk);
    end
    gate_window = GATES_FREE;
    gate_windows_judged++;
  endtask

  task automatic test_clocks();
    int span;
    int first;

    if (!probe_attached) begin
      fail("test clocks needs firenze_msu_probe_tb, which watches the clock gates");
      return;
    end
    repeat (20) @(posedge clk);
    gate_rules_on = 1'b1;
    gate_label = "after reset";
    gate_window_for(GATES_QUIET, 100);

    // one node of levels 1 to 3 busy at a time
    for (int level = 1; level <= 3; level++) begin
      span = 1 << (level - 1);
      for (int node = 0; node < 16 >> level; node++) begin
        first = 2 * span * node;
        gate_label = $sformatf("runs %0d to %0d parked in n%0d_%0d", first, first + span - 1, level, node);
        bench.gen_balanced(16, 1, 32'h0000_A000);
        for (int r = first; r < first + span; r++) begin
          bench.add_record(r, bench.batch_keys[r][0], 1'b1);
          bench.batch_keys[r].delete();
        end
        wait_writer_empty();
        repeat (12) @(posedge clk);
        gate_window_for(GATES_OPEN, 40);
        bench.emit_batch(16);
        drain($sformatf("clocks, node %0d of level %0d", node, level));
        repeat (6) @(posedge clk);
        gate_window_for(GATES_QUIET, 100);
      end
    end

    // macro reads under ties and backpressure
    gate_label = "ties and backpressure";
    bench.ready_mode = READY_RANDOM;
    bench.ready_percent = 60;
    bench.gen_pairs(16, 8, 1'b0, 32'h0000_B000);
    bench.emit_batch(16);
    bench.gen_pairs(16, 8, 1'b1, 32'h0000_C000);
    bench.emit_batch(16);
    bench.gen_single(16, 3, 60, 32'h0000_D000);
    bench.emit_batch(16);
    drain("clocks, ties and backpressure");
    repeat (6) @(posedge clk);
    gate_window_for(GATES_QUIET, 100);
    gate_rules_on = 1'b0;
    if (bench.exp_ties == 0) fail("bench: the clocks test met no tie");
    check_counters("clocks");
  endtask

  // Counters preset near the top by firenze_msu_probe_tb, then traffic that moves
  // each one past 2^32.
  task automatic test_wrap();
    bit [11:0] counters [7] = '{ADDR_RECORDS_IN, ADDR_RECORDS_OUT, ADDR_BATCHES, ADDR_TIES, ADDR_OVERFLOWS, ADDR_MALFORMED, ADDR_STALLS};
    int unsigned expected [7];
    int          alphabet [8] = '{2, 2, 1, 1, 1, 1, 1, 2};
    key_t        common;

    if (!probe_attached) begin
      fail("test wrap needs firenze_msu_probe_tb, which presets the counters");
      return;
    end
    counter_preset = '{32'hFFFF_FFFC, 32'hFFFF_FFFC, 32'hFFFF_FFFF, 32'hFFFF_FFFE, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFF0};
    counter_preset_request = 1'b1;
    repeat (1000) begin
      if (counter_preset_done) break;
      @(posedge clk);
    end
    if (!counter_preset_done) fail("the probe did not preset the counters");
    bench.exp_records_in = counter_preset[0];
    bench.exp_records_out = counter_preset[1];
    bench.exp_batches = counter_preset[2];
    bench.exp_ties = counter_preset[3];
    bench.exp_overflows = counter_preset[4];
    bench.exp_malformed = counter_preset[5];
    bench.exp_stalls = counter_preset[6];
    check_counters("counters preset");

    // ties, a malformed record and stalls
    set_runs(2);
    common = bench.key_with(32'h50, 32'h5);
    for (int r = 0; r < 2; r++) begin
      for (int i = 0; i < 3; i++) bench.batch_keys[r].push_back(common);
    end
    bench.emit_batch(2);
    bench.add_bad_offset(1, bench.random_key(), 13, 1'b0);
    bench.ready_mode = READY_RANDOM;
    bench.ready_percent = 40;
    bench.gen_narrow(2, 4, 8, alphabet);
    bench.emit_batch(2);
    drain("wrap, ties and stalls");
    check_counters("wrap, ties and stalls");

    // an overflow, with run 0 full while run 1 has sent nothing
    bench.ready_mode = READY_ALWAYS;
    for (int i = 0; i < 16; i++) bench.batch_keys[0].push_back(bench.key_with(32'h100 + 32'(i), bench.random32()));
    for (int i = 0; i < 16; i++) bench.add_record(0, bench.batch_keys[0][i], i == 15);
    bench.batch_keys[0].delete();
    wait_writer_empty();
    repeat (30) @(posedge clk);
    bench.add_unchecked(0, bench.key_with(32'h200, 32'h0), 1'b0, 1'b1);
    wait_writer_empty();
    bench.add_record(1, bench.key_with(32'h300, 32'h0), 1'b1);
    bench.batches_queued++;
    drain("wrap, overflow");
    check_counters("wrap, overflow");
    reg_write(ADDR_STATUS, 32'h6);
    bench.exp_overflow_flag = 1'b0;
    bench.exp_malformed_flag = 1'b0;

    expected = '{bench.exp_records_in, bench.exp_records_out, bench.exp_batches, bench.exp_ties, bench.exp_overflows,
                 bench.exp_malformed, bench.exp_stalls};
    foreach (expected[i]) begin
      if (expected[i] >= counter_preset[i]) fail($sformatf("bench: counter 0x%03h did not pass 2^32 (0x%08h)", counters[i], expected[i]));
    end
    check_counters("wrap");
  endtask

  // ------------------------------------------------------------------
  // main

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    bench.random_seed(seed);
    start_up();
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    case (test_name)
      "workload":     test_workload();
      "ties":         test_ties();
      "batches":      test_batches();
      "sparse":       test_sparse();
      "backpressure": test_backpressure();
      "core_reset":   test_core_reset();
      "apb_reset":    test_apb_reset();
      "errors":       test_errors();
      "registers":    test_registers();
      "cases":        test_cases();
      "random":       test_random();
      "portwait":     test_portwait();
      "pairs":        test_pairs();
      "clocks":       test_clocks();
      "wrap":         test_wrap();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    $display("%0d records compared, %0d core resets", bench.compared, core_resets);
    $display("FIGURE cycles %0d", cycle);
    if (!bench_failed) $display("BENCH PASS");
    $finish;
  end

endmodule
