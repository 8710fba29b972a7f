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
  input  logic              out_hold,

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
  logic   take_l;
  logic   take_r;
  logic   decide;

  msu_fifo #(
    .DEPTH (DEPTH)
  ) u_fifo_l (
    .clk          (clk),
    .rst          (rst),
    .push         (push_l),
    .push_data    (data_l),
    .full         (full_l),
    .decide       (decide),
    .pop          (take_l),
    .answer       (tie_done),
    .answer_won   (tie_left_wins),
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
    .decide       (decide),
    .pop          (take_r),
    .answer       (tie_done),
    .answer_won   (~tie_left_wins),
    .replace_rank (tie_rank_r),
    .head         (head_r),
    .head_valid   (valid_r)
  );

  // An absent side acts as a sentinel that is never popped.
  logic end_l;
  logic end_r;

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

  // decision, where the root's hold stops pushes but not its tie request
  logic win_l;
  logic win_r;
  logic send_end;

  assign win_l    = decide & ~out_hold & ~end_l & (end_r | less);
  assign win_r    = decide & ~out_hold & ~end_r & (end_l | (~less & ~same));
  assign send_end = decide & ~out_hold & end_l & end_r & ~absent;
  assign tie_req  = decide & ~end_l & ~end_r & same;

  // Pops without a tie come from the rank compare. The resolver's winner side comes
  // late from its key compare, so it steers only the last select of each next
  // value, here and in both FIFOs. Every answer pushes, whichever side won.
  logic   answer_l;
  logic   answer_r;
  logic   pick_left;
  entry_t right_or_sentinel;
  entry_t picked;

  assign take_l = win_l | (send_end & ~absent_l);
  assign take_r = win_r | (send_end & ~absent_r);

  assign answer_l = tie_done & tie_left_wins;
  assign answer_r = tie_done & ~tie_left_wins;

  assign pop_l    = take_l | answer_l;
  assign pop_r    = take_r | answer_r;
  assign out_push = win_l | win_r | send_end | tie_done;

  // The parent uses out_data only with out_push, so it is not cleared. A pushed
  // record never carries the end bit, so the end bit is send_end itself and stays
  // clear of the late winner side, which the parent's push decode needs.
  assign pick_left         = win_l | answer_l;
  assign right_or_sentinel = send_end ? SENTINEL : head_r;
  assign picked            = pick_left ? head_l : right_or_sentinel;
  assign out_data          = '{slot: picked.slot, end_mark: send_end, distance: picked.distance, value: picked.value};

  assign tie_slot_l = head_l.slot;
  assign tie_slot_r = head_r.slot;

  assign busy = valid_l | valid_r;

endmodule
