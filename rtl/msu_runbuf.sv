// Run buffer. Every run has sixteen slots used as a ring, with a write pointer for
// the input unit, a read pointer for its leaf feeder, and a pool count of slots in
// use plus malformed credits still to return. Slot releases take the credit port
// ahead of malformed credits. Each group's feeder reads one code a cycle, round-robin
// over its eight runs, and closes a run's batch in its leaf FIFO with a sentinel.
// The release and the leaf pops come late in the cycle, so the registers they touch
// load under enables taken from flops and the late signals only pick the next value.
module msu_runbuf
  import msu_pkg::*;
#(
  parameter int LEAF_DEPTH = 4
) (
  input  logic                          clk,
  input  logic                          clk_feeder,
  input  logic                          rst,
  input  logic [4:0]                    runs_active,

  input  logic                          accept,
  input  logic [RUN_W-1:0]              accept_run,
  input  logic                          malformed,
  input  logic [RUN_W-1:0]              malformed_run,
  output logic [RUNS-1:0]               run_full,
  output logic [RUNS*INDEX_W-1:0]       write_index,

  input  logic                          release_valid,
  input  logic [RUN_W-1:0]              release_run,
  output logic                          credit_valid,
  output logic [RUN_W-1:0]              credit_run,

  output logic [1:0]                    code_ren,
  output logic [1:0][ADDR_W-1:0]        code_raddr,
  input  logic [1:0][63:0]              code_rdata,

  output logic [RUNS-1:0]               leaf_push,
  output logic [RUNS-1:0][ENTRY_W-1:0]  leaf_data,
  input  logic [RUNS-1:0]               leaf_pop,
  output logic [RUNS-1:0]               leaf_absent,

  output logic                          ring_busy,
  output logic                          feeder_busy
);

  localparam int COUNT_W = $clog2(LEAF_DEPTH + 1);

  // first request after position last, as {found, position}
  function automatic logic [3:0] round_robin(input logic [7:0] request, input logic [2:0] last);
    logic [2:0] position;
    round_robin = 4'd0;
    for (int step = 8; step >= 1; step--) begin
      position = last + 3'(step);
      if (request[position])
        round_robin = {1'b1, position};
    end
  endfunction

  logic [RUNS-1:0][INDEX_W:0]    write_pointer;
  logic [RUNS-1:0][INDEX_W:0]    read_pointer;
  logic [RUNS-1:0][INDEX_W:0]    pool_used;
  logic [RUNS-1:0][INDEX_W:0]    malformed_count;
  logic [RUNS-1:0]               malformed_waiting;
  logic                          malformed_pending;
  logic                          malformed_return;
  logic [RUN_W-1:0]              malformed_next;
  logic                          credit_valid_q;

  logic [1:0]                    inflight;
  logic [1:0][2:0]               last_served;
  logic [1:0][INDEX_W-1:0]       inflight_index;
  logic [1:0]                    returning_last;
  logic [1:0][2:0]               read_position;
  logic [RUNS-1:0]               code_read;
  logic [RUNS-1:0][COUNT_W-1:0]  leaf_count;
  logic [RUNS-1:0]               leaf_room;
  logic [RUNS-1:0]               readable;
  logic [RUNS-1:0]               record_push;
  logic [RUNS-1:0]               sentinel_push;
  logic [RUNS-1:0]               sentinel_waiting;
  logic [RUNS-1:0]               leaf_used;
  logic [RUNS-1:0]               pool_taken;
  logic [RUNS-1:0]               absent_next;

  // malformed credits, lowest run first
  always_comb begin
    malformed_next = '0;
    for (int r = RUNS - 1; r >= 0; r--) begin
      if (malformed_waiting[r])
        malformed_next = RUN_W'(r);
    end
  end

  assign malformed_pending = |malformed_waiting;
  assign malformed_return  = ~release_valid & malformed_pending;

  // credit port
  always_ff @(posedge clk) begin
    if (rst)
      credit_valid_q <= 1'b0;
    else
      credit_valid_q <= release_valid | malformed_return;
  end

  // A release or a malformed credit needs a run with a nonzero pool, so ring_busy
  // is the enable, and release_valid, which comes late from the key port grant,
  // is the last select of every next value below.
  logic [RUN_W-1:0] credit_if_held;
  logic [RUN_W-1:0] credit_run_next;

  assign credit_if_held  = malformed_pending ? malformed_next : credit_run;
  assign credit_run_next = ({RUN_W{release_valid}} & release_run)
                         | ({RUN_W{~release_valid}} & credit_if_held);

  always_ff @(posedge clk) begin
    if (rst)
      credit_run <= '0;
    else if (ring_busy)
      credit_run <= credit_run_next;
  end

  assign credit_valid = credit_valid_q & ~rst;

  // ring pointers and pools
  for (genvar r = 0; r < RUNS; r++) begin : run
    logic             taken;
    logic             malformed_in;
    logic             release_match;
    logic             release_here;
    logic             malformed_here;
    logic [INDEX_W:0] pool_if_release;
    logic [INDEX_W:0] pool_if_malformed;
    logic [INDEX_W:0] pool_next;
    logic [INDEX_W:0] malformed_if_release;
    logic [INDEX_W:0] malformed_if_malformed;
    logic [INDEX_W:0] malformed_count_next;

    assign taken         = (accept && accept_run == r) || (malformed && malformed_run == r);
    assign malformed_in  = malformed && malformed_run == r;
    assign release_match = release_run == r;

    // early stand-ins for a return, from flops
    assign release_here   = pool_taken[r] & release_match;
    assign malformed_here = malformed_waiting[r] && malformed_next == r;

    always_ff @(posedge clk) begin
      if (rst)
        write_pointer[r] <= '0;
      else if (accept && accept_run == r)
        write_pointer[r] <= write_pointer[r] + 1'b1;
    end

    always_ff @(posedge clk) begin
      if (rst)
        read_pointer[r] <= '0;
      else if (code_read[r])
        read_pointer[r] <= read_pointer[r] + 1'b1;
    end

    // pool count, for a release and for a malformed credit in its place
    always_comb begin
      pool_if_release = pool_used[r];
      if (taken & ~release_match)
        pool_if_release = pool_used[r] + 1'b1;
      else if (~taken & release_match)
        pool_if_release = pool_used[r] - 1'b1;
    end

    always_comb begin
      pool_if_malformed = pool_used[r];
      if (taken & ~malformed_here)
        pool_if_malformed = pool_used[r] + 1'b1;
      else if (~taken & malformed_here)
        pool_if_malformed = pool_used[r] - 1'b1;
    end

    assign pool_next = ({(INDEX_W + 1){release_valid}} & pool_if_release)
                     | ({(INDEX_W + 1){~release_valid}} & pool_if_malformed);

    always_ff @(posedge clk) begin
      if (rst)
        pool_used[r] <= '0;
      else if (taken | release_here | malformed_here)
        pool_used[r] <= pool_next;
    end

    // malformed credits still to return
    always_comb begin
      malformed_if_release = malformed_count[r];
      if (malformed_in)
        malformed_if_release = malformed_count[r] + 1'b1;
    end

    always_comb begin
      malformed_if_malformed = malformed_count[r];
      if (malformed_in & ~malformed_here)
        malformed_if_malformed = malformed_count[r] + 1'b1;
      else if (~malformed_in & malformed_here)
        malformed_if_malformed = malformed_count[r] - 1'b1;
    end

    assign malformed_count_next = ({(INDEX_W + 1){release_valid}} & malformed_if_release)
                                | ({(INDEX_W + 1){~release_valid}} & malformed_if_malformed);

    always_ff @(posedge clk) begin
      if (rst)
        malformed_count[r] <= '0;
      else if (malformed_in | malformed_here)
        malformed_count[r] <= malformed_count_next;
    end

    // a pool never holds more than sixteen, so bit 4 alone marks it full
    assign run_full[r]                      = pool_used[r][INDEX_W];
    assign pool_taken[r]                    = pool_used[r] != '0;
    assign malformed_waiting[r]             = malformed_count[r] != '0;
    assign write_index[r*INDEX_W +: INDEX_W] = write_pointer[r][INDEX_W-1:0];
    assign absent_next[r]                   = 5'(r) >= runs_active;
  end

  // Absent leaves come from a register, so that the tree's absent chain starts at
  // flops. CONFIG is only written while the unit is idle. The first record after a
  // write is read from its ring in the next cycle at the earliest, and the clk_feeder
  // edge that ends that read loads the new flags one edge before the record enters
  // its leaf FIFO, so no node ever decides on stale flags.
  always_ff @(posedge clk_feeder) begin
    if (rst)
      leaf_absent <= '0;
    else
      leaf_absent <= absent_next;
  end

  assign ring_busy = |pool_taken;

  // leaf feeder state per run
  for (genvar r = 0; r < RUNS; r++) begin : leaf
    localparam int G = r % 2;
    localparam int P = r / 2;
    entry_t             record_entry;
    entry_t             sentinel_entry;
    logic               filled;
    logic               count_active;
    logic [COUNT_W-1:0] count_if_popped;
    logic [COUNT_W-1:0] count_if_kept;
    logic [COUNT_W-1:0] count_next;

    assign leaf_room[r]     = leaf_count[r] < COUNT_W'(LEAF_DEPTH);
    assign readable[r]      = (write_pointer[r] != read_pointer[r]) && leaf_room[r] && !sentinel_waiting[r];
    assign code_read[r]     = code_ren[G] && read_position[G] == 3'(P);
    assign record_push[r]   = inflight[G] && last_served[G] == 3'(P);
    assign sentinel_push[r] = sentinel_waiting[r] && leaf_room[r];
    assign leaf_push[r]     = record_push[r] | sentinel_push[r];
    assign leaf_used[r]     = leaf_count[r] != '0;

    // Only a run that can be read, has a sentinel waiting or holds entries can
    // change its count, and the node's late pop just selects the value.
    assign filled          = code_read[r] | sentinel_push[r];
    assign count_if_popped = filled ? leaf_count[r] : leaf_count[r] - 1'b1;
    assign count_if_kept   = filled ? leaf_count[r] + 1'b1 : leaf_count[r];
    assign count_next      = ({COUNT_W{leaf_pop[r]}} & count_if_popped)
                           | ({COUNT_W{~leaf_pop[r]}} & count_if_kept);
    assign count_active    = readable[r] | sentinel_waiting[r] | leaf_used[r];

    always_ff @(posedge clk_feeder) begin
      if (rst)
        leaf_count[r] <= '0;
      else if (count_active)
        leaf_count[r] <= count_next;
    end

    // the record with the last flag is followed by its run's sentinel
    always_ff @(posedge clk_feeder) begin
      if (rst)
        sentinel_waiting[r] <= 1'b0;
      else if (record_push[r] | sentinel_push[r])
        sentinel_waiting[r] <= record_push[r] & code_rdata[G][CODE_LAST_BIT];
    end

    assign record_entry.slot     = {RUN_W'(r), inflight_index[G]};
    assign record_entry.end_mark = 1'b0;
    assign record_entry.distance = 4'd8 - code_rdata[G][WORD_W +: 4];
    assign record_entry.value    = code_rdata[G][WORD_W-1:0];

    assign sentinel_entry.slot     = {RUN_W'(r), {INDEX_W{1'b0}}};
    assign sentinel_entry.end_mark = 1'b1;
    assign sentinel_entry.distance = 4'd0;
    assign sentinel_entry.value    = '0;

    assign leaf_data[r] = sentinel_waiting[r] ? sentinel_entry : record_entry;
  end

  // feeder of each group
  for (genvar g = 0; g < 2; g++) begin : feeder
    logic [7:0]         request;
    logic [7:0]         returning;
    logic [3:0]         pick_any;
    logic [3:0]         pick_other;
    logic [ADDR_W-1:0]  addr_any;
    logic [ADDR_W-1:0]  addr_other;

    for (genvar p = 0; p < 8; p++) begin : position
      assign request[p] = readable[2*p+g];
    end

    // the run whose code comes back now may not be read again if that code closes its batch
    assign returning      = inflight[g] ? (8'd1 << last_served[g]) : 8'd0;
    assign returning_last[g] = inflight[g] & code_rdata[g][CODE_LAST_BIT];
    assign pick_any       = round_robin(request, last_served[g]);
    assign pick_other     = round_robin(request & ~returning, last_served[g]);
    assign addr_any       = {pick_any[2:0], read_pointer[{pick_any[2:0], 1'(g)}][INDEX_W-1:0]};
    assign addr_other     = {pick_other[2:0], read_pointer[{pick_other[2:0], 1'(g)}][INDEX_W-1:0]};

    // late select on the returning code's last flag, which comes from the macro
    assign code_ren[g]      = returning_last[g] ? pick_other[3] : pick_any[3];
    assign read_position[g] = returning_last[g] ? pick_other[2:0] : pick_any[2:0];
    assign code_raddr[g]    = returning_last[g] ? addr_other : addr_any;

    always_ff @(posedge clk_feeder) begin
      if (rst)
        inflight[g] <= 1'b0;
      else
        inflight[g] <= code_ren[g];
    end

    // last_served is also the position of the read in flight
    always_ff @(posedge clk_feeder) begin
      if (rst)
        last_served[g] <= '0;
      else if (code_ren[g])
        last_served[g] <= read_position[g];
    end

    always_ff @(posedge clk_feeder) begin
      if (code_ren[g])
        inflight_index[g] <= code_raddr[g][INDEX_W-1:0];
    end
  end

  assign feeder_busy = (|inflight) | (|sentinel_waiting) | (|leaf_used);

endmodule
