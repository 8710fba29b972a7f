// Tree entry FIFO with a registered head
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
  input  logic              pop,
  input  logic              replace,
  input  logic [RANK_W-1:0] replace_rank,
  output entry_t            head,
  output logic              head_valid
);

  localparam int BODY = DEPTH - 1;

  // occupancy as a thermometer, level[i] set when more than i entries are held
  logic [DEPTH-1:0] level;
  logic             body_valid;

  assign head_valid = level[0];
  assign body_valid = level[1];
  assign full       = level[DEPTH-1];

  always_ff @(posedge clk) begin
    if (rst) begin
      level <= '0;
    end else if (push != pop) begin
      level <= push ? {level[DEPTH-2:0], 1'b1} : {1'b0, level[DEPTH-1:1]};
    end
  end

  // body ring with one-hot pointers
  logic [BODY-1:0]  read_pointer;
  logic [BODY-1:0]  write_pointer;
  entry_t           body [BODY];
  entry_t           body_head;
  logic             head_from_body;

  assign head_from_body = pop & body_valid;

  if (BODY > 1) begin : ring
    logic write_advance;

    assign write_advance = push & head_valid & (body_valid | ~pop);

    always_ff @(posedge clk) begin
      if (rst) begin
        read_pointer <= BODY'(1);
      end else if (head_from_body) begin
        read_pointer <= {read_pointer[BODY-2:0], read_pointer[BODY-1]};
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        write_pointer <= BODY'(1);
      end else if (write_advance) begin
        write_pointer <= {write_pointer[BODY-2:0], write_pointer[BODY-1]};
      end
    end
  end else begin : single
    assign read_pointer  = 1'b1;
    assign write_pointer = 1'b1;
  end

  // A push into a FIFO that holds only its head writes the body even when a pop
  // sends it to the head instead. The slot is free, and leaving pop out of the
  // write enable keeps this node's decision off these clock gates.
  for (genvar i = 0; i < BODY; i++) begin : entry
    always_ff @(posedge clk) begin
      if (push && head_valid && write_pointer[i]) begin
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

  // Head. The pop and replace selects come late from the node decision, so they
  // act last, and the popped value is chosen beforehand from flops and push_data.
  // A FIFO whose head is replaced never loads the head from a push in that cycle.
  entry_t popped;
  entry_t head_next;
  logic   head_load;

  assign popped    = body_valid ? body_head : push_data;
  assign head_load = replace | (pop ? (body_valid | push) : (push & ~head_valid));

  always_comb begin
    if (pop) begin
      head_next = popped;
    end else if (replace) begin
      head_next = {head.slot, replace_rank};
    end else begin
      head_next = push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head <= head_next;
    end
  end

endmodule
