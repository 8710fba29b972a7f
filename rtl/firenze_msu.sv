// Firenze-MSU: 16-way offset-value-coded merge-sort unit.
// Records are parked in twelve 128x64 macros; only slots and codes travel through
// a tree of fifteen two-input nodes, and two resolvers settle equal codes from the keys.
module firenze_msu
  import msu_pkg::*;
#(
  parameter int FIFO_DEPTH = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [383:0] s_axis_tdata,
  input  logic [3:0]   s_axis_tid,
  input  logic         s_axis_tlast,

  output logic         credit_valid,
  output logic [3:0]   credit_run,

  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [383:0] m_axis_tdata,
  output logic [3:0]   m_axis_tid,
  output logic         m_axis_tlast,

  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr
);

  // a leaf FIFO is refilled three cycles after a pop, so it needs three entries
  localparam int LEAF_DEPTH = (FIFO_DEPTH < 3) ? 3 : FIFO_DEPTH;

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // resets
  logic core_rst_n;
  logic core_rst;
  logic apb_rst_n;
  logic apb_rst;

  msu_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  msu_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n     (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  assign core_rst = ~core_rst_n;
  assign apb_rst  = ~apb_rst_n;

  // root clock gates
  logic input_busy;
  logic ring_busy;
  logic feeder_busy;
  logic tree_busy;
  logic resolver_busy;
  logic output_busy;
  logic feeder_enable;
  logic tree_enable;
  logic resolver_enable;
  logic output_enable;
  logic clk_feeder;
  logic clk_tree;
  logic clk_resolver;
  logic clk_output;

  msu_gate_control u_gate_control (
    .clk             (clk),
    .rst             (core_rst),
    .input_busy      (input_busy),
    .ring_busy       (ring_busy),
    .feeder_busy     (feeder_busy),
    .tree_busy       (tree_busy),
    .resolver_busy   (resolver_busy),
    .output_busy     (output_busy),
    .feeder_enable   (feeder_enable),
    .tree_enable     (tree_enable),
    .resolver_enable (resolver_enable),
    .output_enable   (output_enable)
  );

  msu_clock_gate u_gate_feeder (
    .clk       (clk),
    .enable    (feeder_enable),
    .scan_en   (scan_en),
    .gclk      (clk_feeder)
  );

  msu_clock_gate u_gate_tree (
    .clk       (clk),
    .enable    (tree_enable),
    .scan_en   (scan_en),
    .gclk      (clk_tree)
  );

  msu_clock_gate u_gate_resolver (
    .clk       (clk),
    .enable    (resolver_enable),
    .scan_en   (scan_en),
    .gclk      (clk_resolver)
  );

  msu_clock_gate u_gate_output (
    .clk       (clk),
    .enable    (output_enable),
    .scan_en   (scan_en),
    .gclk      (clk_output)
  );

  // register file and APB
  logic        apb_req;
  logic [11:0] apb_addr;
  logic        apb_write;
  logic [31:0] apb_wdata;
  logic        apb_ack;
  logic [31:0] apb_rdata;
  logic        apb_err;
  logic        core_ready;
  logic [4:0]  runs_active;
  logic        unit_idle;
  logic        count_record_in;
  logic        count_overflow;
  logic        count_malformed;
  logic        count_record_out;
  logic        count_batch;
  logic        count_stall;
  logic [1:0]  count_tie;

  msu_apb u_apb (
    .pclk       (pclk),
    .rst        (apb_rst),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .core_ready (core_ready),
    .req        (apb_req),
    .req_addr   (apb_addr),
    .req_write  (apb_write),
    .req_wdata  (apb_wdata),
    .ack        (apb_ack),
    .ack_rdata  (apb_rdata),
    .ack_err    (apb_err)
  );

  assign unit_idle = ~(input_busy | ring_busy | feeder_busy | tree_busy | resolver_busy | output_busy);

  msu_regs u_regs (
    .clk              (clk),
    .rst              (core_rst),
    .req              (apb_req),
    .req_addr         (apb_addr),
    .req_write        (apb_write),
    .req_wdata        (apb_wdata),
    .ack              (apb_ack),
    .ack_rdata        (apb_rdata),
    .ack_err          (apb_err),
    .core_ready       (core_ready),
    .unit_idle        (unit_idle),
    .count_record_in  (count_record_in),
    .count_overflow   (count_overflow),
    .count_malformed  (count_malformed),
    .count_record_out (count_record_out),
    .count_batch      (count_batch),
    .count_stall      (count_stall),
    .count_tie        (count_tie),
    .runs_active      (runs_active)
  );

  // macro ports, indexed by group
  logic [1:0]                 write_enable;
  logic [ADDR_W-1:0]          write_addr;
  logic [DATA_W-1:0]          write_record;
  logic                       write_last;
  logic [1:0]                 code_ren;
  logic [1:0][ADDR_W-1:0]     code_raddr;
  logic [1:0][63:0]           code_rdata;
  logic [1:0]                 key_ren;
  logic [1:0][ADDR_W-1:0]     key_raddr;
  logic [1:0][KEY_W-1:0]      key_rdata;
  logic [1:0]                 payload_ren;
  logic [ADDR_W-1:0]          payload_raddr;
  logic [1:0][PAYLOAD_W-1:0]  payload_rdata;
  logic [63:0]                code_wdata;

  assign code_wdata = {27'd0, write_last, write_record[OFFSET_LSB +: 4], write_record[VALUE_LSB +: WORD_W]};

  for (genvar g = 0; g < 2; g++) begin : group
    for (genvar l = 0; l < LANES; l++) begin : lane
      // lane l holds key words 2l and 2l+1, word 0 being the top of the key
      msu_sram u_key (
        .clk       (clk),
        .scan_en   (scan_en),
        .ren       (key_ren[g]),
        .raddr     (key_raddr[g]),
        .rdata     (key_rdata[g][KEY_W-1-64*l -: 64]),
        .wen       (write_enable[g]),
        .waddr     (write_addr),
        .wdata     (write_record[KEY_W-1-64*l -: 64])
      );
    end

    msu_sram u_payload (
      .clk       (clk),
      .scan_en   (scan_en),
      .ren       (payload_ren[g]),
      .raddr     (payload_raddr),
      .rdata     (payload_rdata[g]),
      .wen       (write_enable[g]),
      .waddr     (write_addr),
      .wdata     (write_record[PAYLOAD_LSB +: PAYLOAD_W])
    );

    msu_sram u_code (
      .clk       (clk),
      .scan_en   (scan_en),
      .ren       (code_ren[g]),
      .raddr     (code_raddr[g]),
      .rdata     (code_rdata[g]),
      .wen       (write_enable[g]),
      .waddr     (write_addr),
      .wdata     (code_wdata)
    );
  end

  // record input
  logic [RUNS-1:0]        run_full;
  logic [RUNS*INDEX_W-1:0] write_index;
  logic                   accept;
  logic [RUN_W-1:0]       accept_run;
  logic                   malformed;
  logic [RUN_W-1:0]       malformed_run;

  msu_input u_input (
    .clk             (clk),
    .rst             (core_rst),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tid      (s_axis_tid),
    .s_axis_tlast    (s_axis_tlast),
    .runs_active     (runs_active),
    .run_full        (run_full),
    .write_index     (write_index),
    .write_enable    (write_enable),
    .write_addr      (write_addr),
    .write_record    (write_record),
    .write_last      (write_last),
    .accept          (accept),
    .accept_run      (accept_run),
    .malformed       (malformed),
    .malformed_run   (malformed_run),
    .count_record_in (count_record_in),
    .count_overflow  (count_overflow),
    .count_malformed (count_malformed),
    .busy            (input_busy)
  );

  // run buffer pointers, credits and leaf feeders
  logic                    release_valid;
  logic [RUN_W-1:0]        release_run;
  logic [RUNS-1:0]         leaf_push;
  logic [RUNS-1:0][ENTRY_W-1:0] leaf_data;
  logic [RUNS-1:0]         leaf_pop;
  logic [RUNS-1:0]         leaf_absent;

  msu_runbuf #(
    .LEAF_DEPTH (LEAF_DEPTH)
  ) u_runbuf (
    .clk           (clk),
    .clk_feeder    (clk_feeder),
    .rst           (core_rst),
    .runs_active   (runs_active),
    .accept        (accept),
    .accept_run    (accept_run),
    .malformed     (malformed),
    .malformed_run (malformed_run),
    .run_full      (run_full),
    .write_index   (write_index),
    .release_valid (release_valid),
    .release_run   (release_run),
    .credit_valid  (credit_valid),
    .credit_run    (credit_run),
    .code_ren      (code_ren),
    .code_raddr    (code_raddr),
    .code_rdata    (code_rdata),
    .leaf_push     (leaf_push),
    .leaf_data     (leaf_data),
    .leaf_pop      (leaf_pop),
    .leaf_absent   (leaf_absent),
    .ring_busy     (ring_busy),
    .feeder_busy   (feeder_busy)
  );

  // merge tree: nodes 0-7 are level 1, 8-11 level 2, 12-13 level 3, 14 the root
  logic [NODES-1:0]              node_push;
  logic [NODES-1:0][ENTRY_W-1:0] node_data;
  logic [NODES-1:0]              node_full_l;
  logic [NODES-1:0]              node_full_r;
  logic [NODES-1:0]              node_pop_l;
  logic [NODES-1:0]              node_pop_r;
  logic [NODES-1:0]              node_absent;
  logic [NODES-1:0]              node_busy;
  logic [NODES-1:0]              tie_req;
  logic [NODES-1:0][SLOT_W-1:0]  tie_slot_l;
  logic [NODES-1:0][SLOT_W-1:0]  tie_slot_r;
  logic [NODES-1:0]              tie_done;
  logic [NODES-1:0]              tie_left_wins;
  logic [NODES-1:0][RANK_W-1:0]  tie_rank_l;
  logic [NODES-1:0][RANK_W-1:0]  tie_rank_r;
  logic                          output_full;
  logic                          output_hold;

  for (genvar i = 0; i < 8; i++) begin : n1
    msu_node #(
      .DEPTH (LEAF_DEPTH)
    ) u_node (
      .clk            (clk_tree),
      .rst            (core_rst),
      .push_l         (leaf_push[2*i]),
      .data_l         (leaf_data[2*i]),
      .full_l         (node_full_l[i]),
      .pop_l          (leaf_pop[2*i]),
      .absent_l       (leaf_absent[2*i]),
      .push_r         (leaf_push[2*i+1]),
      .data_r         (leaf_data[2*i+1]),
      .full_r         (node_full_r[i]),
      .pop_r          (leaf_pop[2*i+1]),
      .absent_r       (leaf_absent[2*i+1]),
      .absent         (node_absent[i]),
      .out_push       (node_push[i]),
      .out_data       (node_data[i]),
      .out_full       ((i % 2 == 0) ? node_full_l[8 + i/2] : node_full_r[8 + i/2]),
      .out_hold       (1'b0),
      .tie_req        (tie_req[i]),
      .tie_slot_l     (tie_slot_l[i]),
      .tie_slot_r     (tie_slot_r[i]),
      .tie_done       (tie_done[i]),
      .tie_left_wins  (tie_left_wins[i]),
      .tie_rank_l     (tie_rank_l[i]),
      .tie_rank_r     (tie_rank_r[i]),
      .busy           (node_busy[i])
    );
  end

  // upper levels: node c feeds node p = 8 + c/2 for c < 14, left when c is even
  for (genvar p = 8; p < NODES; p++) begin : upper
    localparam int LEFT  = 2 * (p - 8);
    localparam int RIGHT = 2 * (p - 8) + 1;
    logic parent_full;
    logic parent_hold;

    if (p == NODES - 1) begin : root
      assign parent_full = output_full;
      assign parent_hold = output_hold;
    end else begin : inner
      assign parent_full = (p % 2 == 0) ? node_full_l[8 + p/2] : node_full_r[8 + p/2];
      assign parent_hold = 1'b0;
    end

    msu_node #(
      .DEPTH (FIFO_DEPTH)
    ) u_node (
      .clk            (clk_tree),
      .rst            (core_rst),
      .push_l         (node_push[LEFT]),
      .data_l         (node_data[LEFT]),
      .full_l         (node_full_l[p]),
      .pop_l          (node_pop_l[p]),
      .absent_l       (node_absent[LEFT]),
      .push_r         (node_push[RIGHT]),
      .data_r         (node_data[RIGHT]),
      .full_r         (node_full_r[p]),
      .pop_r          (node_pop_r[p]),
      .absent_r       (node_absent[RIGHT]),
      .absent         (node_absent[p]),
      .out_push       (node_push[p]),
      .out_data       (node_data[p]),
      .out_full       (parent_full),
      .out_hold       (parent_hold),
      .tie_req        (tie_req[p]),
      .tie_slot_l     (tie_slot_l[p]),
      .tie_slot_r     (tie_slot_r[p]),
      .tie_done       (tie_done[p]),
      .tie_left_wins  (tie_left_wins[p]),
      .tie_rank_l     (tie_rank_l[p]),
      .tie_rank_r     (tie_rank_r[p]),
      .busy           (node_busy[p])
    );
  end

  assign tree_busy = |node_busy;

  // tie resolution: arbiter, two resolvers and one key read port per group
  logic [1:0]                    resolver_ready;
  logic [1:0]                    resolver_start;
  logic [1:0][NODE_W-1:0]        resolver_node;
  logic [1:0]                    resolver_root;
  logic [1:0][1:0]               resolver_urgent;
  logic [1:0][SLOT_W-1:0]        resolver_slot_a;
  logic [1:0][SLOT_W-1:0]        resolver_slot_b;
  logic [1:0][1:0]               resolver_start_read;
  logic [1:0][1:0][ADDR_W-1:0]   resolver_start_addr;
  logic [1:0]                    resolver_done;
  logic [1:0][NODE_W-1:0]        resolver_done_node;
  logic [1:0]                    resolver_left_wins;
  logic [1:0][RANK_W-1:0]        resolver_rank_a;
  logic [1:0][RANK_W-1:0]        resolver_rank_b;
  logic [1:0]                    resolver_busy_each;
  logic                          arbiter_busy;
  logic [1:0][1:0]               resolver_read;
  logic [1:0][1:0]               resolver_second;
  logic [1:0][1:0][ADDR_W-1:0]   resolver_addr;
  logic [1:0][1:0]               resolver_grant;
  logic [1:0]                    output_read;
  logic [1:0]                    output_grant;
  logic [1:0]                    output_age;
  logic [ADDR_W-1:0]             output_addr;

  msu_tie_arbiter u_tie_arbiter (
    .tie_req             (tie_req),
    .tie_slot_l          (tie_slot_l),
    .tie_slot_r          (tie_slot_r),
    .tie_done            (tie_done),
    .tie_left_wins       (tie_left_wins),
    .tie_rank_l          (tie_rank_l),
    .tie_rank_r          (tie_rank_r),
    .resolver_ready      (resolver_ready),
    .resolver_start      (resolver_start),
    .resolver_node       (resolver_node),
    .resolver_root       (resolver_root),
    .resolver_slot_a     (resolver_slot_a),
    .resolver_slot_b     (resolver_slot_b),
    .resolver_start_read (resolver_start_read),
    .resolver_start_addr (resolver_start_addr),
    .resolver_done       (resolver_done),
    .resolver_done_node  (resolver_done_node),
    .resolver_left_wins  (resolver_left_wins),
    .resolver_rank_a     (resolver_rank_a),
    .resolver_rank_b     (resolver_rank_b),
    .busy                (arbiter_busy)
  );

  assign count_tie = resolver_done;

  for (genvar k = 0; k < 2; k++) begin : resolver
    msu_resolver u_resolver (
      .clk         (clk_resolver),
      .rst         (core_rst),
      .ready       (resolver_ready[k]),
      .start       (resolver_start[k]),
      .node        (resolver_node[k]),
      .root        (resolver_root[k]),
      .slot_a      (resolver_slot_a[k]),
      .slot_b      (resolver_slot_b[k]),
      .start_read  (resolver_start_read[k]),
      .start_addr  (resolver_start_addr[k]),
      .read        (resolver_read[k]),
      .second      (resolver_second[k]),
      .urgent      (resolver_urgent[k]),
      .read_addr   (resolver_addr[k]),
      .grant       (resolver_grant[k]),
      .key_rdata   (key_rdata),
      .done        (resolver_done[k]),
      .done_node   (resolver_done_node[k]),
      .left_wins   (resolver_left_wins[k]),
      .rank_a      (resolver_rank_a[k]),
      .rank_b      (resolver_rank_b[k]),
      .busy        (resolver_busy_each[k])
    );
  end

  assign resolver_busy = arbiter_busy | (|resolver_busy_each);

  for (genvar g = 0; g < 2; g++) begin : keyport
    msu_keyport u_keyport (
      .resolver_read   ({resolver_read[1][g], resolver_read[0][g]}),
      .resolver_second ({resolver_second[1][g], resolver_second[0][g]}),
      .resolver_urgent ({resolver_urgent[1][g], resolver_urgent[0][g]}),
      .resolver_addr   ({resolver_addr[1][g], resolver_addr[0][g]}),
      .resolver_grant  ({resolver_grant[1][g], resolver_grant[0][g]}),
      .output_read     (output_read[g]),
      .output_age      (output_age),
      .output_addr     (output_addr),
      .output_grant    (output_grant[g]),
      .ren             (key_ren[g]),
      .raddr           (key_raddr[g])
    );
  end

  // record output
  msu_output u_output (
    .clk              (clk_output),
    .rst              (core_rst),
    .push             (node_push[NODES-1]),
    .push_data        (node_data[NODES-1]),
    .full             (output_full),
    .hold             (output_hold),
    .root_tie         (tie_req[NODES-1]),
    .read             (output_read),
    .read_age         (output_age),
    .read_addr        (output_addr),
    .grant            (output_grant),
    .key_rdata        (key_rdata),
    .payload_ren      (payload_ren),
    .payload_raddr    (payload_raddr),
    .payload_rdata    (payload_rdata),
    .release_valid    (release_valid),
    .release_run      (release_run),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tready    (m_axis_tready),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tid       (m_axis_tid),
    .m_axis_tlast     (m_axis_tlast),
    .count_record_out (count_record_out),
    .count_batch      (count_batch),
    .count_stall      (count_stall),
    .busy             (output_busy)
  );

endmodule
