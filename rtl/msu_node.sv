// Two-input merge tree node. Each cycle it compares the ranks in its two FIFO
// heads and pushes the smaller entry up, so compare, select, pop and the next
// head form a loop of one decision a cycle. Equal ranks raise tie_req from the
// head registers and the node waits for the resolver's answer, which pushes the
// winner and gives the loser's head its new rank.
module msu_node
  import msu_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic              clk,
  input  logic              rst,

  input  logic              push_l,
  input  entry_t            data_l,
  output logic              full_l,
  output logic              pop_l,
  input  logic              absent_l,

  input  logic              push_r,
  input  entry_t            data_r,
  output logic              full_r,
  output logic              pop_r,
  input  logic              absent_r,

  output logic              absent,
  output logic              out_push,
  output entry_t            out_data,
  input  logic              out_full,

  output logic              tie_req,
  output logic [SLOT_W-1:0] tie_slot_l,
  output logic [SLOT_W-1:0] tie_slot_r,
  input  logic              tie_done,
  input  logic              tie_left_wins,
  input  logic [RANK_W-1:0] tie_rank_l,
  input  logic [RANK_W-1:0] tie_rank_r,

  output logic              busy
);

  localparam entry_t SENTINEL = '{slot: '0, end_mark: 1'b1, distance: '0, value: '0};

  // input FIFOs
  entry_t head_l;
  entry_t head_r;
  logic   valid_l;
  logic   valid_r;
  logic   answer_l;
  logic   answer_r;

  msu_fifo #(
    .DEPTH (DEPTH)
  ) u_fifo_l (
    .clk          (clk),
    .rst          (rst),
    .push         (push_l),
    .push_data    (data_l),
    .full         (full_l),
    .pop          (pop_l),
    .replace      (answer_r),
    .replace_rank (tie_rank_l),
    .head         (head_l),
    .head_valid   (valid_l)
  );

  msu_fifo #(
    .DEPTH (DEPTH)
  ) u_fifo_r (
    .clk          (clk),
    .rst          (rst),
    .push         (push_r),
    .push_data    (data_r),
    .full         (full_r),
    .pop          (pop_r),
    .replace      (answer_l),
    .replace_rank (tie_rank_r),
    .head         (head_r),
    .head_valid   (valid_r)
  );

  // An absent side acts as a sentinel that is never popped.
  logic end_l;
  logic end_r;
  logic decide;

  assign end_l  = absent_l | head_l.end_mark;
  assign end_r  = absent_r | head_r.end_mark;
  assign decide = (valid_l | absent_l) & (valid_r | absent_r) & ~out_full;
  assign absent = absent_l & absent_r;

  // rank compare below the end bit
  logic [RANK_W-2:0] rank_l;
  logic [RANK_W-2:0] rank_r;
  logic [1:0]        order;
  logic              less;
  logic              same;

  assign rank_l = {head_l.distance, head_l.value};
  assign rank_r = {head_r.distance, head_r.value};
  assign order  = compare_tree(COMPARE_W'(rank_l), COMPARE_W'(rank_r));
  assign less   = order[1];
  assign same   = order[0];

  // decision
  logic win_l;
  logic win_r;
  logic send_end;

  assign win_l    = decide & ~end_l & (end_r | less);
  assign win_r    = decide & ~end_r & (end_l | (~less & ~same));
  assign send_end = decide & end_l & end_r & ~absent;
  assign tie_req  = decide & ~end_l & ~end_r & same;

  // The resolver's winner side comes late from its key compare, so it only
  // steers the last gate of each select. Every answer pushes, whichever side won.
  assign answer_l = tie_done & tie_left_wins;
  assign answer_r = tie_done & ~tie_left_wins;

  assign pop_l    = win_l | (send_end & ~absent_l) | answer_l;
  assign pop_r    = win_r | (send_end & ~absent_r) | answer_r;
  assign out_push = win_l | win_r | send_end | tie_done;
  assign out_data = (win_l ? head_l : '0) | (win_r ? head_r : '0) | (send_end ? SENTINEL : '0)
                  | (tie_done ? (tie_left_wins ? head_l : head_r) : '0);

  assign tie_slot_l = head_l.slot;
  assign tie_slot_r = head_r.slot;

  assign busy = valid_l | valid_r;

endmodule
