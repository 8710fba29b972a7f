package msu_pkg;

  // record layout on both streams
  localparam int DATA_W     = 384;
  localparam int KEY_W      = 256;
  localparam int PAYLOAD_W  = 64;
  localparam int WORDS      = 8;
  localparam int WORD_W     = 32;
  localparam int KEY_LSB    = 0;
  localparam int PAYLOAD_LSB = 256;
  localparam int VALUE_LSB  = 320;
  localparam int OFFSET_LSB = 352;

  // slots and runs
  localparam int RUNS      = 16;
  localparam int RUN_W     = 4;
  localparam int INDEX_W   = 4;
  localparam int SLOT_W    = RUN_W + INDEX_W;
  localparam int ADDR_W    = 7;
  localparam int LANES     = 4;
  localparam int NODES     = 15;
  localparam int NODE_W    = 4;

  // rank = {end, 8 - offset, value}; smaller rank is the smaller record
  localparam int RANK_W    = 37;
  localparam int ENTRY_W   = SLOT_W + RANK_W;

  // code macro word: {27'b0, last, offset[3:0], value[31:0]}
  localparam int CODE_LAST_BIT = 36;

  typedef struct packed {
    logic [SLOT_W-1:0] slot;
    logic              end_mark;
    logic [3:0]        distance;
    logic [WORD_W-1:0] value;
  } entry_t;

  function automatic logic [RANK_W-1:0] code_to_rank(input logic [3:0] offset, input logic [WORD_W-1:0] value);
    code_to_rank = {1'b0, 4'd8 - offset, value};
  endfunction

  function automatic logic [3:0] rank_offset(input logic [RANK_W-1:0] rank);
    rank_offset = 4'd8 - rank[35:32];
  endfunction

  // Unsigned compare of two keys as a balanced tree of {less, same} pairs, so the
  // depth grows with log2 of the width. Narrower operands are zero-extended, and
  // synthesis folds the constant upper leaves away.
  localparam int COMPARE_W = KEY_W;

  function automatic logic [1:0] compare_tree(input logic [COMPARE_W-1:0] a, input logic [COMPARE_W-1:0] b);
    logic [COMPARE_W-1:0] less;
    logic [COMPARE_W-1:0] same;

    // bit pairs
    less = ~a & b;
    same = ~(a ^ b);

    // Each level merges neighbours in place. The upper half of a pair decides
    // unless it is equal.
    for (int width = COMPARE_W / 2; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        less[i] = less[2*i+1] | (same[2*i+1] & less[2*i]);
        same[i] = same[2*i+1] & same[2*i];
      end
    end

    compare_tree = {less[0], same[0]};
  endfunction

  // OR of eight words as a balanced tree
  function automatic logic [WORD_W-1:0] word_or_tree(input logic [WORDS-1:0][WORD_W-1:0] words);
    logic [WORDS-1:0][WORD_W-1:0] level;

    level = words;
    for (int width = WORDS / 2; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        level[i] = level[2*i] | level[2*i+1];
      end
    end

    word_or_tree = level[0];
  endfunction

  function automatic logic [ADDR_W-1:0] slot_addr(input logic [SLOT_W-1:0] slot);
    slot_addr = {slot[7:5], slot[3:0]};
  endfunction

  function automatic logic slot_group(input logic [SLOT_W-1:0] slot);
    slot_group = slot[4];
  endfunction

endpackage
