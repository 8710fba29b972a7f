// APB3 slave on pclk. It holds each access as a request level for msu_regs in the
// core domain and ends it once the synchronized acknowledge arrives, or at once
// with pslverr while the core is not ready. A new request starts only after the
// acknowledge of the previous one has fallen.
module msu_apb (
  input  logic        pclk,
  input  logic        rst,

  input  logic        psel,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        penable,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  input  logic        core_ready,
  output logic        req,
  output logic [11:0] req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_err
);

  typedef enum logic [1:0] {
    IDLE,
    HOLD,
    WAIT,
    RESPOND
  } state_t;

  state_t state;
  state_t state_next;
  logic   ack_sync;
  logic   ready_sync;
  logic   start;
  logic   pending;
  logic   refuse;
  logic   issue;
  logic   answer;
  logic   finish;

  // acknowledge and core ready crossings
  msu_sync u_ack_sync (
    .clk (pclk),
    .d   (ack),
    .q   (ack_sync)
  );

  msu_sync u_ready_sync (
    .clk (pclk),
    .d   (core_ready),
    .q   (ready_sync)
  );

  // an access waits in HOLD while the previous acknowledge is still high
  assign start   = (state == IDLE) & psel;
  assign pending = start | (state == HOLD);
  assign refuse  = (pending | (state == WAIT)) & ~ready_sync;
  assign issue   = pending & ready_sync & ~ack_sync;
  assign answer  = (state == WAIT) & ready_sync & ack_sync;
  assign finish  = refuse | answer;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (refuse)
          state_next = RESPOND;
        else if (issue)
          state_next = WAIT;
        else if (start)
          state_next = HOLD;
      end
      HOLD: begin
        if (refuse)
          state_next = RESPOND;
        else if (issue)
          state_next = WAIT;
      end
      WAIT: begin
        if (finish)
          state_next = RESPOND;
      end
      RESPOND: begin
        state_next = IDLE;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge pclk) begin
    if (rst)
      state <= IDLE;
    else
      state <= state_next;
  end

  // request to the core domain
  always_ff @(posedge pclk) begin
    if (start) begin
      req_addr  <= paddr;
      req_write <= pwrite;
      req_wdata <= pwdata;
    end
  end

  always_ff @(posedge pclk) begin
    if (rst)
      req <= 1'b0;
    else if (issue | finish)
      req <= issue;
  end

  // response, taken from msu_regs only after ack has passed the synchronizer
  always_ff @(posedge pclk) begin
    if (rst) begin
      prdata  <= '0;
      pslverr <= 1'b0;
    end else if (finish) begin
      prdata  <= refuse ? 32'd0 : ack_rdata;
      pslverr <= refuse | ack_err;
    end
  end

  assign pready = (state == RESPOND) & ~rst;

endmodule
