// Tie arbiter. Waiting nodes are given to free resolvers in round-robin order,
// starting after the node served last, and up to two nodes are given in one cycle,
// combinationally in the cycle of the request. A node stays masked while its
// resolver serves it, including the answer cycle in which its tie_req is still
// high. Each resolver's answer is routed back to the node it serves.
module msu_tie_arbiter
  import msu_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,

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
  output logic [1:0][SLOT_W-1:0]       resolver_slot_a,
  output logic [1:0][SLOT_W-1:0]       resolver_slot_b,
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

  // Round-robin order is the waiting nodes above the last one given, then the
  // rest. The two lowest requests of each part are found in parallel and merged
  // at the end, which keeps the path from tie_req to the slot selects short.
  logic [NODES-1:0] above;
  logic [NODES-1:0] waiting;
  logic [NODES-1:0] upper;
  logic [NODES-1:0] lower;
  logic [NODES-1:0] upper_first;
  logic [NODES-1:0] upper_second;
  logic [NODES-1:0] lower_first;
  logic [NODES-1:0] lower_second;
  logic             upper_one;
  logic             upper_two;
  logic             waiting_one;
  logic             waiting_two;

  function automatic logic [NODES-1:0] below_any(input logic [NODES-1:0] request);
    for (int n = 0; n < NODES; n++) begin
      below_any[n] = |(request & ((NODES'(1) << n) - NODES'(1)));
    end
  endfunction

  function automatic logic [NODES-1:0] lowest(input logic [NODES-1:0] request);
    lowest = request & ~below_any(request);
  endfunction

  function automatic logic [NODES-1:0] next_lowest(input logic [NODES-1:0] request);
    next_lowest = request & below_any(request) & ~below_any(request & below_any(request));
  endfunction

  assign waiting = tie_req & ~served[0] & ~served[1];
  assign upper   = waiting & above;
  assign lower   = waiting & ~above;

  assign upper_first  = lowest(upper);
  assign upper_second = next_lowest(upper);
  assign lower_first  = lowest(lower);
  assign lower_second = next_lowest(lower);
  assign upper_one    = |upper;
  assign upper_two    = |(upper & below_any(upper));
  assign waiting_one  = |waiting;
  assign waiting_two  = |(waiting & below_any(waiting));

  // Resolver 0 takes the first node when it is free, and resolver 1 the next one.
  logic [NODES-1:0] first;
  logic [NODES-1:0] second;

  assign first  = upper_one ? upper_first : lower_first;
  assign second = upper_two ? upper_second : (upper_one ? lower_first : lower_second);

  logic [1:0][NODES-1:0] give;

  assign give[0] = first;
  assign give[1] = resolver_ready[0] ? second : first;

  assign resolver_start[0] = resolver_ready[0] & waiting_one;
  assign resolver_start[1] = resolver_ready[1] & (resolver_ready[0] ? waiting_two : waiting_one);

  for (genvar k = 0; k < 2; k++) begin : assign_tie
    always_comb begin
      resolver_node[k]   = '0;
      resolver_slot_a[k] = '0;
      resolver_slot_b[k] = '0;
      for (int n = 0; n < NODES; n++) begin
        resolver_node[k]   = resolver_node[k] | (give[k][n] ? NODE_W'(n) : '0);
        resolver_slot_a[k] = resolver_slot_a[k] | (give[k][n] ? tie_slot_l[n] : '0);
        resolver_slot_b[k] = resolver_slot_b[k] | (give[k][n] ? tie_slot_r[n] : '0);
      end
    end
  end

  // round-robin pointer, kept as the mask of nodes above the last one given
  logic [NODES-1:0] last;

  assign last = resolver_start[1] ? give[1] : give[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      above <= '0;
    end else if (|resolver_start) begin
      above <= below_any(last);
    end
  end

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
