// Tie arbiter. Waiting nodes are given to free resolvers in a fixed order, the
// node nearest the root first, and up to two nodes are given in one cycle,
// combinationally in the cycle of the request. A node stays masked while its
// resolver serves it, including the answer cycle in which its tie_req is still
// high. Each resolver's answer is routed back to the node it serves.
module msu_tie_arbiter
  import msu_pkg::*;
(
  input  logic [NODES-1:0]             tie_req,
  input  logic [NODES-1:0][SLOT_W-1:0] tie_slot_l,
  input  logic [NODES-1:0][SLOT_W-1:0] tie_slot_r,
  output logic [NODES-1:0]             tie_done,
  output logic [NODES-1:0]             tie_left_wins,
  output logic [NODES-1:0][RANK_W-1:0] tie_rank_l,
  output logic [NODES-1:0][RANK_W-1:0] tie_rank_r,

  input  logic [1:0]                   resolver_ready,
  output logic [1:0]                   resolver_start,
  output logic [1:0][NODE_W-1:0]       resolver_node,
  output logic [1:0]                   resolver_root,
  output logic [1:0][SLOT_W-1:0]       resolver_slot_a,
  output logic [1:0][SLOT_W-1:0]       resolver_slot_b,
  output logic [1:0][1:0]              resolver_start_read,
  output logic [1:0][1:0][ADDR_W-1:0]  resolver_start_addr,
  input  logic [1:0]                   resolver_done,
  input  logic [1:0][NODE_W-1:0]       resolver_done_node,
  input  logic [1:0]                   resolver_left_wins,
  input  logic [1:0][RANK_W-1:0]       resolver_rank_a,
  input  logic [1:0][RANK_W-1:0]       resolver_rank_b,

  output logic                         busy
);

  // Nodes held by a resolver. A resolver serves while it is not ready, and in its
  // answer cycle, where ready and done are both high.
  logic [1:0][NODES-1:0] served;
  logic [1:0][NODES-1:0] route;

  for (genvar k = 0; k < 2; k++) begin : resolver
    for (genvar n = 0; n < NODES; n++) begin : node
      assign served[k][n] = (~resolver_ready[k] | resolver_done[k]) & (resolver_done_node[k] == NODE_W'(n));
      assign route[k][n]  = resolver_done[k] & (resolver_done_node[k] == NODE_W'(n));
    end
  end

  // A node nearer the root goes first, because the records that its tie holds up
  // are needed at the root sooner. Node numbers grow towards the root, so the order
  // is the waiting vector reversed, and the first and second requests are found by
  // parallel prefix counts that saturate at two, in four levels.
  localparam int ORDER_W = NODES;
  localparam int LEVELS  = $clog2(ORDER_W);

  logic [NODES-1:0]   waiting;
  logic [ORDER_W-1:0] order;

  assign waiting = tie_req & ~served[0] & ~served[1];

  for (genvar j = 0; j < ORDER_W; j++) begin : rank
    assign order[j] = waiting[NODES-1-j];
  end

  // at least one and at least two requests at or below each position
  logic [LEVELS:0][ORDER_W-1:0] one_upto;
  logic [LEVELS:0][ORDER_W-1:0] two_upto;

  assign one_upto[0] = order;
  assign two_upto[0] = '0;

  for (genvar level = 0; level < LEVELS; level++) begin : prefix
    for (genvar j = 0; j < ORDER_W; j++) begin : position
      if (j >= (1 << level)) begin : merge
        assign one_upto[level+1][j] = one_upto[level][j] | one_upto[level][j-(1<<level)];
        assign two_upto[level+1][j] = two_upto[level][j] | two_upto[level][j-(1<<level)]
                                    | (one_upto[level][j] & one_upto[level][j-(1<<level)]);
      end else begin : pass
        assign one_upto[level+1][j] = one_upto[level][j];
        assign two_upto[level+1][j] = two_upto[level][j];
      end
    end
  end

  logic [ORDER_W-1:0] one_below;
  logic [ORDER_W-1:0] two_below;
  logic [ORDER_W-1:0] first_order;
  logic [ORDER_W-1:0] second_order;

  assign one_below    = {one_upto[LEVELS][ORDER_W-2:0], 1'b0};
  assign two_below    = {two_upto[LEVELS][ORDER_W-2:0], 1'b0};
  assign first_order  = order & ~one_below;
  assign second_order = order & one_below & ~two_below;

  // At least two waiting nodes, from a tree of the same saturating counts, which
  // is one level shallower than the prefix over both parts.
  localparam int COUNT_LEVELS = $clog2(NODES);
  localparam int COUNT_W      = 1 << COUNT_LEVELS;

  logic [COUNT_LEVELS:0][COUNT_W-1:0] count_tree_one;
  logic [COUNT_LEVELS:0][COUNT_W-1:0] count_tree_two;

  assign count_tree_one[0] = COUNT_W'(waiting);
  assign count_tree_two[0] = '0;

  for (genvar level = 0; level < COUNT_LEVELS; level++) begin : count
    for (genvar i = 0; i < COUNT_W; i++) begin : pair
      if (i < (COUNT_W >> (level + 1))) begin : merge
        assign count_tree_one[level+1][i] = count_tree_one[level][2*i] | count_tree_one[level][2*i+1];
        assign count_tree_two[level+1][i] = count_tree_two[level][2*i] | count_tree_two[level][2*i+1]
                                          | (count_tree_one[level][2*i] & count_tree_one[level][2*i+1]);
      end else begin : unused
        assign count_tree_one[level+1][i] = 1'b0;
        assign count_tree_two[level+1][i] = 1'b0;
      end
    end
  end

  // Resolver 0 takes the first node when it is free, and resolver 1 the next one.
  logic [NODES-1:0] first;
  logic [NODES-1:0] second;
  logic             waiting_one;
  logic             waiting_two;

  for (genvar n = 0; n < NODES; n++) begin : pick
    assign first[n]  = first_order[NODES-1-n];
    assign second[n] = second_order[NODES-1-n];
  end

  assign waiting_one = |waiting;
  assign waiting_two = count_tree_two[COUNT_LEVELS][0];

  assign resolver_start[0] = resolver_ready[0] & waiting_one;
  assign resolver_start[1] = resolver_ready[1] & (resolver_ready[0] ? waiting_two : waiting_one);

  // Node number and slots of the first and second node, each bit a balanced OR
  // over the nodes. Resolver 1 then picks between the two with a flop select.
  logic [NODE_W-1:0] first_node;
  logic [NODE_W-1:0] second_node;
  logic [SLOT_W-1:0] first_slot_a;
  logic [SLOT_W-1:0] second_slot_a;
  logic [SLOT_W-1:0] first_slot_b;
  logic [SLOT_W-1:0] second_slot_b;

  for (genvar b = 0; b < NODE_W; b++) begin : node_bit
    logic [NODES-1:0] has_bit;

    for (genvar n = 0; n < NODES; n++) begin : node
      assign has_bit[n] = ((n >> b) & 1) == 1;
    end

    assign first_node[b]  = |(first & has_bit);
    assign second_node[b] = |(second & has_bit);
  end

  for (genvar b = 0; b < SLOT_W; b++) begin : slot_bit
    logic [NODES-1:0] bit_l;
    logic [NODES-1:0] bit_r;

    for (genvar n = 0; n < NODES; n++) begin : node
      assign bit_l[n] = tie_slot_l[n][b];
      assign bit_r[n] = tie_slot_r[n][b];
    end

    assign first_slot_a[b]  = |(first & bit_l);
    assign second_slot_a[b] = |(second & bit_l);
    assign first_slot_b[b]  = |(first & bit_r);
    assign second_slot_b[b] = |(second & bit_r);
  end

  // Key reads of a new tie for each group, prepared per node from its head slots.
  // A tie across groups reads both slots, one within a group reads slot a first.
  localparam int READ_W = 2 + 2 * ADDR_W;

  logic [NODES-1:0][READ_W-1:0] node_read;

  for (genvar n = 0; n < NODES; n++) begin : node_reads
    logic left_low;
    logic left_high;

    assign left_low     = slot_group(tie_slot_l[n]) == 1'b0;
    assign left_high    = slot_group(tie_slot_l[n]) == 1'b1;
    assign node_read[n] = {left_high | slot_group(tie_slot_r[n]),
                           left_low | ~slot_group(tie_slot_r[n]),
                           left_high ? slot_addr(tie_slot_l[n]) : slot_addr(tie_slot_r[n]),
                           left_low ? slot_addr(tie_slot_l[n]) : slot_addr(tie_slot_r[n])};
  end

  // The reads of the first and second waiting node come from a find-first tree over
  // the same order, which carries the reads along with the counts. This is
  // shorter than the one-hot selects above followed by an AND-OR over the nodes,
  // and it feeds the key-port addresses. A subtree's first and second are only
  // valid with its counts, so the counts at the top mask the result.
  localparam int TREE_LEVELS = $clog2(ORDER_W);
  localparam int LEAVES      = 1 << TREE_LEVELS;

  logic [TREE_LEVELS:0][LEAVES-1:0]             tree_one;
  logic [TREE_LEVELS:0][LEAVES-1:0]             tree_two;
  logic [TREE_LEVELS:0][LEAVES-1:0][READ_W-1:0] tree_first;
  logic [TREE_LEVELS:0][LEAVES-1:0][READ_W-1:0] tree_second;

  for (genvar j = 0; j < LEAVES; j++) begin : leaf
    if (j < ORDER_W) begin : used
      assign tree_one[0][j]   = order[j];
      assign tree_first[0][j] = node_read[NODES-1-j];
    end else begin : padding
      assign tree_one[0][j]   = 1'b0;
      assign tree_first[0][j] = '0;
    end

    assign tree_two[0][j]    = 1'b0;
    assign tree_second[0][j] = '0;
  end

  for (genvar level = 0; level < TREE_LEVELS; level++) begin : find
    for (genvar i = 0; i < LEAVES; i++) begin : pair
      if (i < (LEAVES >> (level + 1))) begin : merge
        logic low_one;
        logic low_two;

        assign low_one = tree_one[level][2*i];
        assign low_two = tree_two[level][2*i];

        assign tree_one[level+1][i]    = low_one | tree_one[level][2*i+1];
        assign tree_two[level+1][i]    = low_two | tree_two[level][2*i+1] | (low_one & tree_one[level][2*i+1]);
        assign tree_first[level+1][i]  = low_one ? tree_first[level][2*i] : tree_first[level][2*i+1];
        assign tree_second[level+1][i] = low_two ? tree_second[level][2*i]
                                       : low_one ? tree_first[level][2*i+1]
                                       : tree_second[level][2*i+1];
      end else begin : unused
        assign tree_one[level+1][i]    = 1'b0;
        assign tree_two[level+1][i]    = 1'b0;
        assign tree_first[level+1][i]  = '0;
        assign tree_second[level+1][i] = '0;
      end
    end
  end

  logic [READ_W-1:0] first_read;
  logic [READ_W-1:0] second_read;
  logic [READ_W-1:0] give_read;
  logic              give_valid;

  assign first_read  = tree_first[TREE_LEVELS][0];
  assign second_read = tree_second[TREE_LEVELS][0];
  assign give_read   = resolver_ready[0] ? second_read : first_read;
  assign give_valid  = resolver_ready[0] ? tree_two[TREE_LEVELS][0] : tree_one[TREE_LEVELS][0];

  for (genvar g = 0; g < 2; g++) begin : group
    assign resolver_start_read[0][g] = resolver_ready[0] & tree_one[TREE_LEVELS][0] & first_read[2*ADDR_W+g];
    assign resolver_start_read[1][g] = resolver_ready[1] & give_valid & give_read[2*ADDR_W+g];
    assign resolver_start_addr[0][g] = first_read[ADDR_W*g +: ADDR_W];
    assign resolver_start_addr[1][g] = give_read[ADDR_W*g +: ADDR_W];
  end

  assign resolver_root[0]   = waiting[NODES-1];
  assign resolver_root[1]   = ~resolver_ready[0] & waiting[NODES-1];
  assign resolver_node[0]   = first_node;
  assign resolver_slot_a[0] = first_slot_a;
  assign resolver_slot_b[0] = first_slot_b;
  assign resolver_node[1]   = resolver_ready[0] ? second_node : first_node;
  assign resolver_slot_a[1] = resolver_ready[0] ? second_slot_a : first_slot_a;
  assign resolver_slot_b[1] = resolver_ready[0] ? second_slot_b : first_slot_b;

  // Answers back to the nodes. A node reads the ranks and winner side only with
  // its tie_done, so they are selected but not cleared.
  for (genvar n = 0; n < NODES; n++) begin : answer
    assign tie_done[n]       = route[0][n] | route[1][n];
    assign tie_left_wins[n]  = route[1][n] ? resolver_left_wins[1] : resolver_left_wins[0];
    assign tie_rank_l[n]     = route[1][n] ? resolver_rank_a[1] : resolver_rank_a[0];
    assign tie_rank_r[n]     = route[1][n] ? resolver_rank_b[1] : resolver_rank_b[0];
  end

  assign busy = (|tie_req) | ~(&resolver_ready);

endmodule
