// Record output. Every root winner takes one of six entries, which then reads its
// key and payload from its group's macros in push order and releases the slot in
// the cycle that the key port grants the read. A sentinel from the root takes no
// entry but marks the newest record as the last of the batch, and an entry is sent
// once its data is captured and the next push behind it has arrived.
module msu_output
  import msu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,

  input  logic                       push,
  input  entry_t                     push_data,
  output logic                       full,
  output logic                       hold,
  input  logic                       root_tie,

  output logic [1:0]                 read,
  output logic [1:0]                 read_age,
  output logic [ADDR_W-1:0]          read_addr,
  input  logic [1:0]                 grant,
  input  logic [1:0][KEY_W-1:0]      key_rdata,
  output logic [1:0]                 payload_ren,
  output logic [ADDR_W-1:0]          payload_raddr,
  input  logic [1:0][PAYLOAD_W-1:0]  payload_rdata,

  output logic                       release_valid,
  output logic [RUN_W-1:0]           release_run,

  output logic                       m_axis_tvalid,
  input  logic                       m_axis_tready,
  output logic [DATA_W-1:0]          m_axis_tdata,
  output logic [RUN_W-1:0]           m_axis_tid,
  output logic                       m_axis_tlast,

  output logic                       count_record_out,
  output logic                       count_batch,
  output logic                       count_stall,
  output logic                       busy
);

  localparam int ENTRIES = 6;

  function automatic logic [2:0] next_entry(input logic [2:0] pointer);
    next_entry = (pointer == 3'(ENTRIES - 1)) ? 3'd0 : pointer + 3'd1;
  endfunction

  // entries
  logic [SLOT_W-1:0]     entry_slot [ENTRIES];
  logic [3:0]            entry_offset [ENTRIES];
  logic [WORD_W-1:0]     entry_value [ENTRIES];
  logic [KEY_W-1:0]      entry_key [ENTRIES];
  logic [PAYLOAD_W-1:0]  entry_payload [ENTRIES];
  logic [ENTRIES-1:0]    entry_last;
  logic [ENTRIES-1:0]    entry_captured;
  logic [1:0]            entry_age [ENTRIES];

  logic [2:0]            push_pointer;
  logic [2:0]            newest_pointer;
  logic [2:0]            read_pointer;
  logic [2:0]            send_pointer;
  logic [2:0]            used;
  logic [2:0]            used_next;
  logic [2:0]            unread;
  logic                  newest_open;
  logic                  full_q;
  logic                  record_push;
  logic                  sentinel_push;
  logic                  granted;
  logic                  reading;
  logic [2:0]            unread_if_granted;
  logic [2:0]            unread_if_kept;
  logic [2:0]            unread_next;
  logic [2:0]            read_pointer_next;
  logic                  capture;
  logic [2:0]            capture_pointer;
  logic                  capture_group;
  logic [SLOT_W-1:0]     read_slot;
  logic                  sendable;
  logic                  sent;

  assign record_push   = push & ~push_data.end_mark;
  assign sentinel_push = push & push_data.end_mark;

  // push and reserve
  always_ff @(posedge clk) begin
    if (rst)
      push_pointer <= '0;
    else if (record_push)
      push_pointer <= next_entry(push_pointer);
  end

  always_ff @(posedge clk) begin
    if (rst)
      newest_pointer <= '0;
    else if (record_push)
      newest_pointer <= push_pointer;
  end

  // the newest record stays open until the next push says whether it ends the batch
  always_ff @(posedge clk) begin
    if (rst)
      newest_open <= 1'b0;
    else if (push)
      newest_open <= record_push;
  end

  assign used_next = used + 3'(record_push) - 3'(sent);

  always_ff @(posedge clk) begin
    if (rst)
      used <= '0;
    else if (record_push != sent)
      used <= used_next;
  end

  // no combinational path from m_axis_tready to the root
  always_ff @(posedge clk) begin
    if (rst)
      full_q <= 1'b0;
    else
      full_q <= used_next == 3'(ENTRIES);
  end

  // A refused read holds the root's next push. Each key-port cycle that a resolver
  // takes from the output side is so given back at once, and the reads behind it
  // are not left due for good, ahead of the next tie of their group. The hold stops
  // pushes only, so the root can still raise its own tie and take the port while
  // the refused reads wait. A refusal while the root waits for its tie sets no hold,
  // because that wait already costs the pushes.
  logic hold_q;

  always_ff @(posedge clk) begin
    if (rst)
      hold_q <= 1'b0;
    else
      hold_q <= reading & ~granted & ~root_tie;
  end

  assign full = full_q;
  assign hold = hold_q;

  for (genvar i = 0; i < ENTRIES; i++) begin : entry
    logic pushed;
    logic captured;

    assign pushed   = record_push && push_pointer == 3'(i);
    assign captured = capture && capture_pointer == 3'(i);

    always_ff @(posedge clk) begin
      if (pushed) begin
        entry_slot[i]   <= push_data.slot;
        entry_offset[i] <= 4'd8 - push_data.distance;
        entry_value[i]  <= push_data.value;
      end
    end

    always_ff @(posedge clk) begin
      if (captured) begin
        entry_key[i]     <= key_rdata[capture_group];
        entry_payload[i] <= payload_rdata[capture_group];
      end
    end

    always_ff @(posedge clk) begin
      if (rst)
        entry_captured[i] <= 1'b0;
      else if (pushed | captured)
        entry_captured[i] <= captured;
    end

    always_ff @(posedge clk) begin
      if (rst)
        entry_last[i] <= 1'b0;
      else if (pushed)
        entry_last[i] <= 1'b0;
      else if (sentinel_push && newest_open && newest_pointer == 3'(i))
        entry_last[i] <= 1'b1;
    end

    // cycles past the nominal read edge, saturating at two
    always_ff @(posedge clk) begin
      if (rst)
        entry_age[i] <= '0;
      else if (pushed)
        entry_age[i] <= '0;
      else if (entry_age[i] != 2'd2)
        entry_age[i] <= entry_age[i] + 2'd1;
    end
  end

  // key and payload read, oldest unread entry first
  assign reading = unread != '0;

  // The grant depends on the resolvers' requests in this cycle, so it only selects
  // the next value of registers that load whenever an entry is waiting to be read.
  assign unread_if_granted = record_push ? unread : unread - 3'd1;
  assign unread_if_kept    = record_push ? unread + 3'd1 : unread;
  assign unread_next       = ({3{granted}} & unread_if_granted)
                           | ({3{~granted}} & unread_if_kept);

  always_ff @(posedge clk) begin
    if (rst)
      unread <= '0;
    else if (record_push | reading)
      unread <= unread_next;
  end

  assign read_slot = entry_slot[read_pointer];
  assign read[0]   = reading & ~slot_group(read_slot);
  assign read[1]   = reading & slot_group(read_slot);
  assign read_age  = entry_age[read_pointer];
  assign read_addr = slot_addr(read_slot);

  assign granted       = |(read & grant);
  assign payload_ren   = read & grant;
  assign payload_raddr = read_addr;
  assign release_valid = granted;
  assign release_run   = read_slot[SLOT_W-1 -: RUN_W];

  assign read_pointer_next = ({3{granted}} & next_entry(read_pointer))
                           | ({3{~granted}} & read_pointer);

  always_ff @(posedge clk) begin
    if (rst)
      read_pointer <= '0;
    else if (reading)
      read_pointer <= read_pointer_next;
  end

  always_ff @(posedge clk) begin
    if (rst)
      capture <= 1'b0;
    else
      capture <= granted;
  end

  // Loaded for every waiting read, granted or not. Only a grant raises capture at
  // the next edge, so a value from a refused read is never used.
  always_ff @(posedge clk) begin
    if (reading) begin
      capture_pointer <= read_pointer;
      capture_group   <= slot_group(read_slot);
    end
  end

  // send
  assign sendable      = (used != '0) && entry_captured[send_pointer] && !(newest_open && used == 3'd1);
  assign m_axis_tvalid = sendable & ~rst;
  assign m_axis_tdata  = {{(DATA_W - OFFSET_LSB - 4){1'b0}}, entry_offset[send_pointer], entry_value[send_pointer], entry_payload[send_pointer], entry_key[send_pointer]};
  assign m_axis_tid    = entry_slot[send_pointer][SLOT_W-1 -: RUN_W];
  assign m_axis_tlast  = entry_last[send_pointer];
  assign sent          = m_axis_tvalid & m_axis_tready;

  always_ff @(posedge clk) begin
    if (rst)
      send_pointer <= '0;
    else if (sent)
      send_pointer <= next_entry(send_pointer);
  end

  // counter pulses
  assign count_record_out = sent;
  assign count_batch      = sent & m_axis_tlast;
  assign count_stall      = m_axis_tvalid & ~m_axis_tready;
  assign busy             = used != '0;

endmodule
