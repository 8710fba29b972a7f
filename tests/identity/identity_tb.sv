// Port trace for the cycle-identity check: fixed stimulus, every output printed every cycle
`timescale 1ps/1ps
module identity_tb;

  localparam int CYCLES = 20000;
  localparam time CLK_HALF = 555;
  localparam time PCLK_HALF = 5000;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [383:0] s_axis_tdata = '0;
  logic [3:0]   s_axis_tid = '0;
  logic         s_axis_tlast = 1'b0;
  logic         credit_valid;
  logic [3:0]   credit_run;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic [383:0] m_axis_tdata;
  logic [3:0]   m_axis_tid;
  logic         m_axis_tlast;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [11:0]  paddr = '0;
  logic [31:0]  pwdata = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic [15:0]  scan_out;

  always #(CLK_HALF) clk = ~clk;
  always #(PCLK_HALF) pclk = ~pclk;

  firenze_msu dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tid    (s_axis_tid),
    .s_axis_tlast  (s_axis_tlast),
    .credit_valid  (credit_valid),
    .credit_run    (credit_run),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tid    (m_axis_tid),
    .m_axis_tlast  (m_axis_tlast),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr)
  );

  // xorshift generator, so that every simulator sees the same stimulus
  logic [31:0] seed = 32'h1234_5678;

  function automatic logic [31:0] next_random();
    seed = seed ^ (seed << 13);
    seed = seed ^ (seed >> 17);
    seed = seed ^ (seed << 5);
    return seed;
  endfunction

  // writer state
  int          credits [16];
  int          left_in_batch [16];
  logic [31:0] key [16][8];
  logic        first [16];

  task automatic start_batch(input int run);
    left_in_batch[run] = 1 + int'(next_random() % 12);
    first[run] = 1'b1;
    for (int w = 0; w < 8; w++) begin
      key[run][w] = next_random() % 4;
    end
  endtask

  // next record of a run, coded against its predecessor
  task automatic make_record(input int run, output logic [383:0] data, output logic last);
    int offset;
    if (first[run]) begin
      offset = 0;
      first[run] = 1'b0;
    end else begin
      offset = int'(next_random() % 9);
      if (offset < 8) begin
        key[run][offset] = key[run][offset] + 1 + (next_random() % 2);
        for (int w = offset + 1; w < 8; w++) begin
          key[run][w] = next_random() % 4;
        end
      end
    end
    data = '0;
    for (int w = 0; w < 8; w++) begin
      data[255 - 32*w -: 32] = key[run][w];
    end
    data[319:256] = {next_random(), next_random()};
    data[351:320] = (offset == 8) ? 32'd0 : key[run][offset];
    data[355:352] = offset[3:0];
    left_in_batch[run] = left_in_batch[run] - 1;
    last = (left_in_batch[run] == 0);
  endtask

  // trace
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    $display("%0d %b %b %h %b %b %h %h %b %b %h %b", cycle, s_axis_tready, credit_valid, credit_run,
             m_axis_tvalid, m_axis_tlast, m_axis_tid, m_axis_tdata, pready, pslverr, prdata, |scan_out);
  end

  // writer and reader
  initial begin
    logic [383:0] data;
    logic         last;
    int           run;
    for (int r = 0; r < 16; r++) begin
      credits[r] = 16;
      start_batch(r);
    end
    #(40ns);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (8) @(posedge clk);
    while (cycle < CYCLES) begin
      @(negedge clk);
      if (s_axis_tvalid && s_axis_tready) begin
        s_axis_tvalid = 1'b0;
      end
      m_axis_tready = (next_random() % 8) != 0;
      if (!s_axis_tvalid && (next_random() % 5) != 0) begin
        run = int'(next_random() % 16);
        if (credits[run] > 0) begin
          make_record(run, data, last);
          if (last) begin
            start_batch(run);
          end
          credits[run] = credits[run] - 1;
          s_axis_tdata = data;
          s_axis_tid = run[3:0];
          s_axis_tlast = last;
          s_axis_tvalid = 1'b1;
        end
      end
    end
    $finish;
  end

  always @(posedge clk) begin
    if (credit_valid) begin
      credits[credit_run] <= credits[credit_run] + 1;
    end
  end

  // APB reads of the counters, round robin
  initial begin
    int index = 0;
    #(40ns);
    forever begin
      @(posedge pclk);
      psel <= 1'b1;
      pwrite <= 1'b0;
      paddr <= 12'h010 + 12'(4 * (index % 7));
      @(posedge pclk);
      penable <= 1'b1;
      do @(posedge pclk); while (!pready);
      psel <= 1'b0;
      penable <= 1'b0;
      index = index + 1;
    end
  end

endmodule
