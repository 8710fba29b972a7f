// Register file in the core clock domain. An APB access arrives as a request level
// from msu_apb, which is synchronized here and answered with an acknowledge level
// whose read data and error bit stay stable until the request falls. After a reset
// a request is served only once it has been seen low, so a stale one is dropped.
module msu_regs
  import msu_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        req,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] req_addr,
  input  logic        req_write,
  input  logic [31:0] req_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic        ack,
  output logic [31:0] ack_rdata,
  output logic        ack_err,
  output logic        core_ready,

  input  logic        unit_idle,
  input  logic        count_record_in,
  input  logic        count_overflow,
  input  logic        count_malformed,
  input  logic        count_record_out,
  input  logic        count_batch,
  input  logic        count_stall,
  input  logic [1:0]  count_tie,

  output logic [4:0]  runs_active
);

  // word addresses
  localparam logic [9:0] ADDR_ID          = 10'h000;
  localparam logic [9:0] ADDR_CONFIG      = 10'h001;
  localparam logic [9:0] ADDR_STATUS      = 10'h002;
  localparam logic [9:0] ADDR_RECORDS_IN  = 10'h004;
  localparam logic [9:0] ADDR_RECORDS_OUT = 10'h005;
  localparam logic [9:0] ADDR_BATCHES     = 10'h006;
  localparam logic [9:0] ADDR_TIES        = 10'h007;
  localparam logic [9:0] ADDR_OVERFLOWS   = 10'h008;
  localparam logic [9:0] ADDR_MALFORMED   = 10'h009;
  localparam logic [9:0] ADDR_STALLS      = 10'h00A;

  localparam logic [31:0] ID_VALUE = 32'h4D53_5501;

  logic        req_sync;
  logic        armed;
  logic        access;
  logic [9:0]  word;
  logic [31:0] read_value;
  logic        error;
  logic        config_write;
  logic        status_write;
  logic        runs_valid;
  logic        idle;
  logic        overflow_flag;
  logic        malformed_flag;
  logic [31:0] records_in;
  logic [31:0] records_out;
  logic [31:0] batches;
  logic [31:0] ties;
  logic [31:0] overflows;
  logic [31:0] malformed_records;
  logic [31:0] stalls;

  // request crossing
  msu_sync u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  always_ff @(posedge clk) begin
    if (rst)
      core_ready <= 1'b0;
    else
      core_ready <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      armed <= 1'b0;
    else if (!req_sync)
      armed <= 1'b1;
  end

  assign access = armed & req_sync & ~ack;

  always_ff @(posedge clk) begin
    if (rst)
      ack <= 1'b0;
    else if (access)
      ack <= 1'b1;
    else if (!req_sync)
      ack <= 1'b0;
  end

  // held while ack is high; msu_apb samples them only after ack has crossed
  always_ff @(posedge clk) begin
    if (access) begin
      ack_rdata <= req_write ? 32'd0 : read_value;
      ack_err   <= error;
    end
  end

  // decode
  assign word       = req_addr[11:2];
  assign runs_valid = req_wdata[4:0] != 5'd0 && req_wdata[4:0] <= 5'd16;

  always_comb begin
    read_value = 32'd0;
    error      = 1'b0;
    case (word)
      ADDR_ID: begin
        read_value = ID_VALUE;
        error      = req_write;
      end
      ADDR_CONFIG: begin
        read_value = {27'd0, runs_active};
        error      = req_write & ~(idle & runs_valid);
      end
      ADDR_STATUS: begin
        read_value = {29'd0, malformed_flag, overflow_flag, idle};
      end
      ADDR_RECORDS_IN: begin
        read_value = records_in;
        error      = req_write;
      end
      ADDR_RECORDS_OUT: begin
        read_value = records_out;
        error      = req_write;
      end
      ADDR_BATCHES: begin
        read_value = batches;
        error      = req_write;
      end
      ADDR_TIES: begin
        read_value = ties;
        error      = req_write;
      end
      ADDR_OVERFLOWS: begin
        read_value = overflows;
        error      = req_write;
      end
      ADDR_MALFORMED: begin
        read_value = malformed_records;
        error      = req_write;
      end
      ADDR_STALLS: begin
        read_value = stalls;
        error      = req_write;
      end
      default: begin
        error = 1'b1;
      end
    endcase
  end

  assign config_write = access & req_write & (word == ADDR_CONFIG) & ~error;
  assign status_write = access & req_write & (word == ADDR_STATUS);

  // CONFIG and STATUS
  always_ff @(posedge clk) begin
    if (rst)
      runs_active <= 5'd16;
    else if (config_write)
      runs_active <= req_wdata[4:0];
  end

  always_ff @(posedge clk) begin
    if (rst)
      idle <= 1'b1;
    else
      idle <= unit_idle;
  end

  // a drop in the cycle of the clear keeps its flag set
  always_ff @(posedge clk) begin
    if (rst)
      overflow_flag <= 1'b0;
    else if (count_overflow | (status_write & req_wdata[1]))
      overflow_flag <= count_overflow;
  end

  always_ff @(posedge clk) begin
    if (rst)
      malformed_flag <= 1'b0;
    else if (count_malformed | (status_write & req_wdata[2]))
      malformed_flag <= count_malformed;
  end

  // counters
  always_ff @(posedge clk) begin
    if (rst)
      records_in <= '0;
    else if (count_record_in)
      records_in <= records_in + 32'd1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      records_out <= '0;
    else if (count_record_out)
      records_out <= records_out + 32'd1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      batches <= '0;
    else if (count_batch)
      batches <= batches + 32'd1;
  end

  // both resolvers can finish in one cycle
  always_ff @(posedge clk) begin
    if (rst)
      ties <= '0;
    else if (|count_tie)
      ties <= ties + 32'(count_tie[0]) + 32'(count_tie[1]);
  end

  always_ff @(posedge clk) begin
    if (rst)
      overflows <= '0;
    else if (count_overflow)
      overflows <= overflows + 32'd1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      malformed_records <= '0;
    else if (count_malformed)
      malformed_records <= malformed_records + 32'd1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      stalls <= '0;
    else if (count_stall)
      stalls <= stalls + 32'd1;
  end

endmodule
