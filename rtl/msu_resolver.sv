// Tie resolver. It takes a tie in the cycle the arbiter gives it and asks the key
// ports for both slots in that same cycle, both at once across groups and slot a
// then slot b within a group. Each key is captured at the edge after its read, and
// in the cycle after the last read the two keys are compared, taking a key that
// was read at the last edge straight from the macro outputs.
module msu_resolver
  import msu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  output logic                   ready,
  input  logic                   start,
  input  logic [NODE_W-1:0]      node,
  input  logic                   root,
  input  logic [SLOT_W-1:0]      slot_a,
  input  logic [SLOT_W-1:0]      slot_b,
  input  logic [1:0]             start_read,
  input  logic [1:0][ADDR_W-1:0] start_addr,

  output logic [1:0]             read,
  output logic [1:0]             second,
  output logic [1:0]             urgent,
  output logic [1:0][ADDR_W-1:0] read_addr,
  input  logic [1:0]             grant,
  input  logic [1:0][KEY_W-1:0]  key_rdata,

  output logic                   done,
  output logic [NODE_W-1:0]      done_node,
  output logic                   left_wins,
  output logic [RANK_W-1:0]      rank_a,
  output logic [RANK_W-1:0]      rank_b,
  output logic                   busy
);

  // tie held
  logic              serving;
  logic              held_a;
  logic              held_b;
  logic              fresh_a;
  logic              fresh_b;
  logic [NODE_W-1:0] node_held;
  logic [SLOT_W-1:0] slot_a_held;
  logic [SLOT_W-1:0] slot_b_held;

  assign done      = serving & held_a & held_b;
  assign ready     = ~serving | done;
  assign busy      = serving;
  assign done_node = node_held;

  always_ff @(posedge clk) begin
    if (start) begin
      node_held   <= node;
      slot_a_held <= slot_a;
      slot_b_held <= slot_b;
    end
  end

  // Requests of a new tie come from the arbiter, per group, and requests still open
  // come from the held slots. Both never occur in one cycle because a tie is given
  // only to a resolver that holds both keys or none, so the open request, known
  // from flops, selects the address and the arbiter's late one passes last.
  logic       open_a;
  logic       open_b;
  logic [1:0] want_a;
  logic [1:0] want_b;
  logic [1:0] open_read_a;
  logic [1:0] open_read_b;
  logic [1:0] second_a;
  logic [1:0] second_b;
  logic       granted_a;
  logic       granted_b;

  assign open_a = serving & ~held_a;
  assign open_b = serving & ~held_b & (held_a | (slot_group(slot_a_held) != slot_group(slot_b_held)));

  for (genvar g = 0; g < 2; g++) begin : group
    assign open_read_a[g] = open_a & (slot_group(slot_a_held) == 1'(g));
    assign open_read_b[g] = open_b & (slot_group(slot_b_held) == 1'(g));
    assign want_a[g]      = (start & (slot_group(slot_a) == 1'(g))) | open_read_a[g];
    assign want_b[g]      = (start & (slot_group(slot_b) == 1'(g)) & (slot_group(slot_a) != slot_group(slot_b))) | open_read_b[g];
    assign second_a[g]    = open_read_a[g] & held_b;
    assign second_b[g]    = open_read_b[g] & held_a;

    assign read[g]      = start_read[g] | open_read_a[g] | open_read_b[g];
    assign second[g]    = second_a[g] | second_b[g];
    assign urgent[g]    = (start_read[g] & root) | ((open_read_a[g] | open_read_b[g]) & (node_held == NODE_W'(NODES - 1)));
    assign read_addr[g] = open_read_a[g] ? slot_addr(slot_a_held)
                        : open_read_b[g] ? slot_addr(slot_b_held)
                        : start_addr[g];
  end

  assign granted_a = |(want_a & grant);
  assign granted_b = |(want_b & grant);

  always_ff @(posedge clk) begin
    if (rst) begin
      serving <= 1'b0;
      held_a  <= 1'b0;
      held_b  <= 1'b0;
      fresh_a <= 1'b0;
      fresh_b <= 1'b0;
    end else begin
      serving <= start | (serving & ~done);
      held_a  <= granted_a | (held_a & ~start & ~done);
      held_b  <= granted_b | (held_b & ~start & ~done);
      fresh_a <= granted_a;
      fresh_b <= granted_b;
    end
  end

  // key capture at the edge after each read
  logic [KEY_W-1:0] live_a;
  logic [KEY_W-1:0] live_b;
  logic [KEY_W-1:0] stored_a;
  logic [KEY_W-1:0] stored_b;
  logic [2:0]       pick_a;
  logic [2:0]       pick_b;
  logic [KEY_W-1:0] key_a;
  logic [KEY_W-1:0] key_b;

  assign live_a = slot_group(slot_a_held) ? key_rdata[1] : key_rdata[0];
  assign live_b = slot_group(slot_b_held) ? key_rdata[1] : key_rdata[0];

  always_ff @(posedge clk) begin
    if (fresh_a) begin
      stored_a <= live_a;
    end
  end

  always_ff @(posedge clk) begin
    if (fresh_b) begin
      stored_b <= live_b;
    end
  end

  // The compare takes each key through one AND-OR level from either macro or its
  // register, with the selects all from flops, to keep the macro data path short.
  assign pick_a = {fresh_a & slot_group(slot_a_held), fresh_a & ~slot_group(slot_a_held), ~fresh_a};
  assign pick_b = {fresh_b & slot_group(slot_b_held), fresh_b & ~slot_group(slot_b_held), ~fresh_b};

  assign key_a = ({KEY_W{pick_a[2]}} & key_rdata[1]) | ({KEY_W{pick_a[1]}} & key_rdata[0]) | ({KEY_W{pick_a[0]}} & stored_a);
  assign key_b = ({KEY_W{pick_b[2]}} & key_rdata[1]) | ({KEY_W{pick_b[1]}} & key_rdata[0]) | ({KEY_W{pick_b[0]}} & stored_b);

  // The winner comes from one tree compare of the whole keys, with word 0 as the
  // most significant. Words before the tied offset are equal, so this matches a
  // compare that starts at the tied word, and full equality goes to the left side,
  // the lower run.
  logic [1:0] key_order;

  assign key_order = compare_tree(key_a, key_b);
  assign left_wins = |key_order;

  // word equality and the first differing word
  logic [WORDS-1:0][WORD_W-1:0] word_a;
  logic [WORDS-1:0][WORD_W-1:0] word_b;
  logic [WORDS-1:0]             word_same;
  logic [WORDS-1:0]             first_differ;

  for (genvar w = 0; w < WORDS; w++) begin : word
    assign word_a[w]    = key_a[KEY_W-1-WORD_W*w -: WORD_W];
    assign word_b[w]    = key_b[KEY_W-1-WORD_W*w -: WORD_W];
    assign word_same[w] = &(word_a[w] ~^ word_b[w]);

    if (w == 0) begin : lead
      assign first_differ[w] = ~word_same[w];
    end else begin : follow
      assign first_differ[w] = ~word_same[w] & (&word_same[w-1:0]);
    end
  end

  // Each side's new code, should it lose, is built from the equality terms alone,
  // and the node loads the loser's one. Equal keys leave every term clear, which
  // gives offset 8, rank 0.
  logic [WORDS-1:0][WORD_W-1:0] distance_pick;
  logic [WORDS-1:0][WORD_W-1:0] value_a_pick;
  logic [WORDS-1:0][WORD_W-1:0] value_b_pick;
  logic [3:0]                   loser_distance;

  for (genvar w = 0; w < WORDS; w++) begin : pick
    assign distance_pick[w] = first_differ[w] ? WORD_W'(WORDS - w) : '0;
    assign value_a_pick[w]  = first_differ[w] ? word_a[w] : '0;
    assign value_b_pick[w]  = first_differ[w] ? word_b[w] : '0;
  end

  assign loser_distance = 4'(word_or_tree(distance_pick));

  assign rank_a = {1'b0, loser_distance, word_or_tree(value_a_pick)};
  assign rank_b = {1'b0, loser_distance, word_or_tree(value_b_pick)};

endmodule
