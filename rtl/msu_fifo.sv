// Tree entry FIFO with a registered head. The node's pop and tie outcome arrive
// late in the cycle, so every register here loads under an enable known from flops
// early in the cycle, and the late signals only pick between next values that are
// ready before them. A tie answer that this side wins pops the head, one that it
// loses replaces the head's rank.
module msu_fifo
  import msu_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              push,
  input  entry_t            push_data,
  output logic              full,
  input  logic              decide,
  input  logic              pop,
  input  logic              answer,
  input  logic              answer_won,
  input  logic [RANK_W-1:0] replace_rank,
  output entry_t            head,
  output logic              head_valid
);

  localparam int BODY = DEPTH - 1;

  // Pops and tie answers only come in a cycle in which the node decides, so decide
  // stands in for them in every load enable below.
  logic taken;

  assign taken = pop | (answer & answer_won);

  // occupancy as a thermometer, level[i] set when more than i entries are held
  logic [DEPTH-1:0] level;
  logic [DEPTH-1:0] level_grown;
  logic [DEPTH-1:0] level_shrunk;
  logic [DEPTH-1:0] level_if_taken;
  logic [DEPTH-1:0] level_if_kept;
  logic [DEPTH-1:0] level_next;
  logic             body_valid;

  assign head_valid = level[0];
  assign body_valid = level[1];
  assign full       = level[DEPTH-1];

  assign level_grown    = {level[DEPTH-2:0], 1'b1};
  assign level_shrunk   = {1'b0, level[DEPTH-1:1]};
  assign level_if_taken = ({DEPTH{push}} & level) | ({DEPTH{~push}} & level_shrunk);
  assign level_if_kept  = ({DEPTH{push}} & level_grown) | ({DEPTH{~push}} & level);
  assign level_next     = ({DEPTH{taken}} & level_if_taken) | ({DEPTH{~taken}} & level_if_kept);

  always_ff @(posedge clk) begin
    if (rst) begin
      level <= '0;
    end else if (push | decide) begin
      level <= level_next;
    end
  end

  // body ring with one-hot pointers
  logic [BODY-1:0]  read_pointer;
  logic [BODY-1:0]  write_pointer;
  entry_t           body [BODY];
  entry_t           body_head;

  if (BODY > 1) begin : ring
    logic [BODY-1:0] read_rotated;
    logic [BODY-1:0] write_rotated;
    logic            write_advance;

    assign read_rotated  = {read_pointer[BODY-2:0], read_pointer[BODY-1]};
    assign write_rotated = {write_pointer[BODY-2:0], write_pointer[BODY-1]};
    assign write_advance = push & (body_valid | ~taken);

    always_ff @(posedge clk) begin
      if (rst) begin
        read_pointer <= BODY'(1);
      end else if (decide & body_valid) begin
        read_pointer <= ({BODY{taken}} & read_rotated) | ({BODY{~taken}} & read_pointer);
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        write_pointer <= BODY'(1);
      end else if (head_valid) begin
        write_pointer <= ({BODY{write_advance}} & write_rotated) | ({BODY{~write_advance}} & write_pointer);
      end
    end
  end else begin : single
    assign read_pointer  = 1'b1;
    assign write_pointer = 1'b1;
  end

  // The entry under the write pointer is free whenever the FIFO is not full, so it
  // takes push_data in every such cycle and only a real push moves the pointer on.
  // This keeps push and pop off the clock gates of the body.
  for (genvar i = 0; i < BODY; i++) begin : entry
    always_ff @(posedge clk) begin
      if (write_pointer[i] && !full) begin
        body[i] <= push_data;
      end
    end
  end

  always_comb begin
    body_head = '0;
    for (int i = 0; i < BODY; i++) begin
      body_head = body_head | (read_pointer[i] ? body[i] : '0);
    end
  end

  // Head. The next head is prepared for both tie outcomes, and the winner side and
  // push_data, both late, pick last. The hold term is an AND-OR on purpose, so that
  // synthesis does not fold the late selects back into the clock-gate enable.
  localparam int ENTRY_BITS = $bits(entry_t);

  entry_t replaced;
  logic   push_if_won;
  logic   push_if_lost;
  logic   take_push;
  entry_t kept_if_won;
  entry_t kept_if_lost;
  entry_t kept;
  entry_t head_next;
  logic   head_moves;

  assign replaced   = {head.slot, replace_rank};
  assign head_moves = pop | answer;

  assign push_if_won  = head_moves ? ~body_valid : ~head_valid;
  assign push_if_lost = answer ? 1'b0 : push_if_won;

  assign kept_if_won  = ({ENTRY_BITS{head_moves}} & body_head)
                      | ({ENTRY_BITS{~head_moves}} & head);
  assign kept_if_lost = ({ENTRY_BITS{answer}} & replaced)
                      | ({ENTRY_BITS{pop & ~answer}} & body_head)
                      | ({ENTRY_BITS{~head_moves}} & head);

  assign take_push = answer_won ? push_if_won : push_if_lost;
  assign kept      = answer_won ? kept_if_won : kept_if_lost;
  assign head_next = take_push ? push_data : kept;

  always_ff @(posedge clk) begin
    if (decide | ~head_valid) begin
      head <= head_next;
    end
  end

endmodule
