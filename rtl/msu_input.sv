// Record input. A transfer on s_axis loads the input register, and in the next
// cycle the record is checked against its run's pool, RUNS and its offset. An
// accepted record is written into its slot at the following edge, in the six
// macros of its group, while dropped records only raise their counter pulse.
module msu_input
  import msu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,

  input  logic                     s_axis_tvalid,
  output logic                     s_axis_tready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [DATA_W-1:0]        s_axis_tdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [RUN_W-1:0]         s_axis_tid,
  input  logic                     s_axis_tlast,

  input  logic [4:0]               runs_active,
  input  logic [RUNS-1:0]          run_full,
  input  logic [RUNS*INDEX_W-1:0]  write_index,

  output logic [1:0]               write_enable,
  output logic [ADDR_W-1:0]        write_addr,
  output logic [DATA_W-1:0]        write_record,
  output logic                     write_last,

  output logic                     accept,
  output logic [RUN_W-1:0]         accept_run,
  output logic                     malformed,
  output logic [RUN_W-1:0]         malformed_run,
  output logic                     count_record_in,
  output logic                     count_overflow,
  output logic                     count_malformed,
  output logic                     busy
);

  // reserved bits above the offset are not stored
  localparam int STORED_W = OFFSET_LSB + 4;

  logic                 ready;
  logic                 transfer;
  logic                 held;
  logic [STORED_W-1:0]  held_record;
  logic [RUN_W-1:0]     held_run;
  logic                 held_last;
  logic                 pool_full;
  logic                 bad_run;
  logic                 bad_offset;
  logic                 overflow;

  // input register
  always_ff @(posedge clk) begin
    if (rst)
      ready <= 1'b0;
    else
      ready <= 1'b1;
  end

  // falls with the asynchronous reset assertion, not at the next edge
  assign s_axis_tready = ready & ~rst;
  assign transfer      = s_axis_tvalid & s_axis_tready;

  always_ff @(posedge clk) begin
    if (rst)
      held <= 1'b0;
    else
      held <= transfer;
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      held_record <= s_axis_tdata[STORED_W-1:0];
      held_run    <= s_axis_tid;
      held_last   <= s_axis_tlast;
    end
  end

  // drop checks
  assign pool_full  = run_full[held_run];
  assign bad_run    = {1'b0, held_run} >= runs_active;
  assign bad_offset = held_record[OFFSET_LSB +: 4] > 4'd8;

  assign overflow  = held & pool_full;
  assign malformed = held & ~pool_full & (bad_run | bad_offset);
  assign accept    = held & ~pool_full & ~bad_run & ~bad_offset;

  assign accept_run    = held_run;
  assign malformed_run = held_run;

  // slot write
  assign write_enable[0] = accept & ~held_run[0];
  assign write_enable[1] = accept & held_run[0];
  assign write_addr      = {held_run[RUN_W-1:1], write_index[held_run*INDEX_W +: INDEX_W]};
  assign write_record    = {{(DATA_W - STORED_W){1'b0}}, held_record};
  assign write_last      = held_last;

  // counter pulses
  assign count_record_in = accept;
  assign count_overflow  = overflow;
  assign count_malformed = malformed;
  assign busy            = held;

endmodule
