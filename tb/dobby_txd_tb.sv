`timescale 1ns/1ps

module dobby_txd_tb;

  // The bench samples the block and drives it at falling edges with blocking assignments, well away from the
  // rising edges that the block samples, and its functions take whole integers of which few bits are used.
  /* verilator lint_off BLKSEQ */
  /* verilator lint_off PROCASSINIT */
  /* verilator lint_off UNUSEDSIGNAL */

  // The functions that drive no input of the block are kept out of line (no_inline_task). Inlined, every call
  // of them went into the one test process, a single C++ function of 266,000 lines that took 13 minutes to
  // compile. They read and write bench state only, which every process of the bench reads at a clock edge, so
  // the IMPURE warning about their ordering does not apply to them.
  /* verilator lint_off IMPURE */

  localparam int POOL_LIMIT = 4096;
  localparam logic [127:0] BLOCK_SENTINEL = {4{32'hDEC0DE5E}};
  localparam logic [511:0] TEXEL_SENTINEL = {16{32'h5E471BAD}};

  localparam logic [3:0] FORMAT_ADDRESS = 4'd0;
  localparam logic [3:0] INVALIDATE_ADDRESS = 4'd1;
  localparam logic [3:0] STATUS_ADDRESS = 4'd2;
  localparam logic [31:0] STATUS_STRAY = 32'h0000_0008;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_TEST_SETUP = 4'b0100;
  localparam logic [3:0] IR_BIST = 4'b0101;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE = 32'h2D7B_0001;

  typedef struct packed {
    logic [3:0]  level;
    logic [13:0] x0;
    logic [13:0] x1;
    logic [13:0] y0;
    logic [13:0] y1;
  } quad_t;

  typedef struct packed {
    logic [7:0]  label;
    logic [1:0]  quad_en;
    quad_t [1:0] quad;
  } request_t;

  typedef struct packed {
    request_t     request;
    logic [255:0] data;
    int unsigned  epoch;
    longint       accepted;
    int unsigned  serial;
  } expect_t;

  // clocks, with unrelated phases
  real clk_period_ns = 0.938;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic tck = 1'b0;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.938;
    #0.311;

    // the half period comes from +period_ns, so it is not a constant
    /* verilator lint_off ZERODLY */
    forever begin
      clk = 1'b1;
      #(clk_period_ns / 2.0);
      clk = 1'b0;
      #(clk_period_ns / 2.0);
    end
    /* verilator lint_on ZERODLY */
  end

  real register_period_ns = 4.0;

  initial begin
    #1.777;
    forever begin
      reg_clk = 1'b1;
      #(register_period_ns / 2.0);
      reg_clk = 1'b0;
      #(register_period_ns / 2.0);
    end
  end

  // A test may slow tck for a while, so its half period is a variable. It may also stop tck at 0, as IEEE 1149.1
  // allows, by setting tck_stop_ns during a low phase, which is then longer by that time.
  real tck_half_ns = 5.0;
  real tck_stop_ns = 0.0;

  initial begin
    #3.141;
    forever begin
      tck = 1'b1;
      #(tck_half_ns);
      tck = 1'b0;
      #(tck_half_ns);
      if (tck_stop_ns > 0.0) begin
        #(tck_stop_ns);
        tck_stop_ns = 0.0;
      end
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // pins
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         trst_n = 1'b0;

  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [1:0]   req_quad_en = '0;
  logic [3:0]   req_q0_level = '0;
  logic [13:0]  req_q0_x0 = '0;
  logic [13:0]  req_q0_x1 = '0;
  logic [13:0]  req_q0_y0 = '0;
  logic [13:0]  req_q0_y1 = '0;
  logic [3:0]   req_q1_level = '0;
  logic [13:0]  req_q1_x0 = '0;
  logic [13:0]  req_q1_x1 = '0;
  logic [13:0]  req_q1_y0 = '0;
  logic [13:0]  req_q1_y1 = '0;

  logic         tex_valid;
  logic         tex_ready = 1'b0;
  logic [1:0]   tex_quad_en;
  logic [255:0] tex_data;

  logic         l1_req_valid;
  logic         l1_req_ready = 1'b0;
  logic [7:0]   l1_req_id;
  logic [3:0]   l1_req_level;
  logic [11:0]  l1_req_bx;
  logic [11:0]  l1_req_by;

  logic         l1_rsp_valid = 1'b0;
  logic         l1_rsp_ready;
  logic [7:0]   l1_rsp_id = '0;
  logic [127:0] l1_rsp_data = '0;

  logic         reg_req = 1'b0;
  logic         reg_ack;
  logic         reg_write = 1'b0;
  logic [3:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic [31:0]  reg_rdata;

  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;

  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  dobby_txd dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_quad_en  (req_quad_en),
    .req_q0_level (req_q0_level),
    .req_q0_x0    (req_q0_x0),
    .req_q0_x1    (req_q0_x1),
    .req_q0_y0    (req_q0_y0),
    .req_q0_y1    (req_q0_y1),
    .req_q1_level (req_q1_level),
    .req_q1_x0    (req_q1_x0),
    .req_q1_x1    (req_q1_x1),
    .req_q1_y0    (req_q1_y0),
    .req_q1_y1    (req_q1_y1),
    .tex_valid    (tex_valid),
    .tex_ready    (tex_ready),
    .tex_quad_en  (tex_quad_en),
    .tex_data     (tex_data),
    .l1_req_valid (l1_req_valid),
    .l1_req_ready (l1_req_ready),
    .l1_req_id    (l1_req_id),
    .l1_req_level (l1_req_level),
    .l1_req_bx    (l1_req_bx),
    .l1_req_by    (l1_req_by),
    .l1_rsp_valid (l1_rsp_valid),
    .l1_rsp_ready (l1_rsp_ready),
    .l1_rsp_id    (l1_rsp_id),
    .l1_rsp_data  (l1_rsp_data),
    .reg_req      (reg_req),
    .reg_ack      (reg_ack),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // run control and failures
  string test_name = "";
  int errors = 0;
  int error_limit = 10;
  bit debug = 1'b0;
  real watchdog_ns = 100000.0;

  function automatic void fail(string message);
    /* verilator no_inline_task */
    errors++;
    $display("BENCH FAIL at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors >= error_limit) begin
      $display("BENCH FAIL stopping after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    /* verilator no_inline_task */
    $display("note at cycle %0d: %s", cycle, message);
  endfunction

  // the watchdog checks simulated time, so it also catches a stopped handshake
  initial begin
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns) begin
        $display("BENCH FAIL watchdog: run %s still busy at %0.1f ns, %0d requests accepted, %0d beats checked, %0d beats expected, %0d requests queued, %0d fetches in flight",
                 test_name, $realtime, accepted_total, delivered_total, expect_queue.size(), request_queue.size(),
                 inflight_count);
        $finish;
      end
    end
  end

  // xorshift generator, so every simulator draws the same sequence for a seed
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned random_word();
    /* verilator no_inline_task */
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    /* verilator no_inline_task */
    return random_word() % limit;
  endfunction

  function automatic bit chance(int percent);
    /* verilator no_inline_task */
    return random_below(100) < percent;
  endfunction

  // vector pool
  logic [127:0] rgb8_blocks [POOL_LIMIT];
  logic [511:0] rgb8_texels [POOL_LIMIT];
  logic [127:0] rgba8_blocks [POOL_LIMIT];
  logic [511:0] rgba8_texels [POOL_LIMIT];
  int pool_size [2];

  function automatic int count_blocks(bit format);
    /* verilator no_inline_task */
    int count = 0;
    while (count < POOL_LIMIT && (format ? rgba8_blocks[count] : rgb8_blocks[count]) != BLOCK_SENTINEL)
      count++;
    return count;
  endfunction

  function automatic int count_texels(bit format);
    /* verilator no_inline_task */
    int count = 0;
    while (count < POOL_LIMIT && (format ? rgba8_texels[count] : rgb8_texels[count]) != TEXEL_SENTINEL)
      count++;
    return count;
  endfunction

  task automatic load_pool();
    int texel_count;
    for (int i = 0; i < POOL_LIMIT; i++) begin
      rgb8_blocks[i] = BLOCK_SENTINEL;
      rgba8_blocks[i] = BLOCK_SENTINEL;
      rgb8_texels[i] = TEXEL_SENTINEL;
      rgba8_texels[i] = TEXEL_SENTINEL;
    end
    $readmemh("tests/cases/etc2_rgb8_blocks.hex", rgb8_blocks);
    $readmemh("tests/cases/etc2_rgb8_texels.hex", rgb8_texels);
    $readmemh("tests/cases/etc2_rgba8_blocks.hex", rgba8_blocks);
    $readmemh("tests/cases/etc2_rgba8_texels.hex", rgba8_texels);

    for (int format = 0; format < 2; format++) begin
      pool_size[format] = count_blocks(format[0]);
      texel_count = count_texels(format[0]);
      if (pool_size[format] < 2 || texel_count != pool_size[format]) begin
        $display("BENCH FAIL vector files of format %0d: %0d blocks, %0d texel lines", format, pool_size[format],
                 texel_count);
        $finish;
      end
    end

    for (int i = 0; i < pool_size[0]; i++)
      for (int t = 0; t < 16; t++)
        if (rgb8_texels[i][32*t+24 +: 8] != 8'hFF) begin
          $display("BENCH FAIL RGB8 texel line %0d has an alpha other than 255", i);
          $finish;
        end
    $display("vector pool: %0d RGB8 blocks, %0d RGBA8 blocks", pool_size[0], pool_size[1]);
  endtask

  // texture memory maps each block and upload number to one pool entry
  bit          current_format = 1'b0;
  int unsigned current_upload = 0;
  int unsigned epoch = 0;

  function automatic int unsigned block_key(logic [3:0] level, logic [11:0] bx, logic [11:0] by);
    /* verilator no_inline_task */
    return {4'd0, level, bx, by};
  endfunction

  function automatic int pool_index(bit format, int unsigned key, int unsigned upload);
    /* verilator no_inline_task */
    longint bx = longint'(key[23:12]);
    longint by = longint'(key[11:0]);
    longint level = longint'(key[27:24]);
    return int'((bx + 64 * by + 4099 * level + longint'(upload)) % longint'(pool_size[format]));
  endfunction

  function automatic logic [127:0] block_data(bit format, int unsigned key, int unsigned upload);
    /* verilator no_inline_task */
    int index = pool_index(format, key, upload);
    if (format)
      return rgba8_blocks[index];
    return {random_word(), random_word(), rgb8_blocks[index][63:0]};
  endfunction

  function automatic logic [31:0] texel_value(bit format, int unsigned upload, logic [3:0] level, logic [13:0] x,
                                              logic [13:0] y);
    /* verilator no_inline_task */
    int index = pool_index(format, block_key(level, x[13:2], y[13:2]), upload);
    logic [511:0] line = format ? rgba8_texels[index] : rgb8_texels[index];
    return line[32 * int'({y[1:0], x[1:0]}) +: 32];
  endfunction

  function automatic logic [255:0] expected_data(request_t request, bit format, int unsigned upload);
    /* verilator no_inline_task */
    logic [255:0] data = '0;
    for (int q = 0; q < 2; q++) begin
      if (request.quad_en[q]) begin
        for (int i = 0; i < 4; i++) begin
          logic [13:0] x = i[0] ? request.quad[q].x1 : request.quad[q].x0;
          logic [13:0] y = i[1] ? request.quad[q].y1 : request.quad[q].y0;
          logic [31:0] texel = texel_value(format, upload, request.quad[q].level, x, y);
          int t = 4 * q + i;
          for (int c = 0; c < 4; c++)
            data[64 * c + 8 * t +: 8] = texel[8 * c +: 8];
        end
      end
    end
    return data;
  endfunction

  function automatic int unsigned quad_block(quad_t quad, int i);
    /* verilator no_inline_task */
    logic [13:0] x = i[0] ? quad.x1 : quad.x0;
    logic [13:0] y = i[1] ? quad.y1 : quad.y0;
    return block_key(quad.level, x[13:2], y[13:2]);
  endfunction

  // bench state used by the drivers and the tests
  expect_t     expect_queue [$];
  request_t    request_queue [$];
  int          named_count [int unsigned];
  int unsigned fetch_epoch [int unsigned];
  int          fetch_count [int unsigned];
  int unsigned accepted_total = 0;
  int unsigned delivered_total = 0;
  int unsigned fetches_total = 0;
  int unsigned returns_total = 0;

  int  request_percent = 100;
  int  tex_ready_percent = 100;
  int  l1_request_percent = 100;
  int  l1_return_percent = 100;
  int  l1_latency_min = 4;
  int  l1_latency_max = 20;
  bit  request_pause = 1'b0;
  bit  tex_hold = 1'b0;
  bit  l1_request_hold = 1'b0;
  bit  l1_return_hold = 1'b0;
  bit  l1_in_order = 1'b0;
  bit  checking = 1'b0;

  // pending epoch change of a register write or a BIST run
  bit          switch_pending = 1'b0;
  bit          switch_armed = 1'b0;
  bit          next_format = 1'b0;
  int unsigned next_upload = 0;

  function automatic void switch_epoch();
    /* verilator no_inline_task */
    epoch++;
    current_format = next_format;
    current_upload = next_upload;
    switch_pending = 1'b0;
    switch_armed = 1'b0;
  endfunction

  // measurement windows, by request label
  longint window_first [256];
  longint window_last [256];
  int     window_beats [256];
  longint last_accept_cycle = 0;

  `include "txd_tb_l1.svh"
  `include "txd_tb_core.svh"
  `include "txd_tb_access.svh"
  `include "txd_tb_tests.svh"

  initial begin
    int unsigned seed;
    seed = 1;
    debug = $test$plusargs("debug");
    void'($value$plusargs("error_limit=%d", error_limit));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 1;
    $display("run %s, clk period %0.3f ns, DECODERS %0d", test_name, clk_period_ns, txd_pkg::DECODERS);
    load_pool();
    run_test(test_name);
    if (expect_queue.size() != 0)
      fail($sformatf("%0d beats still expected at the end", expect_queue.size()));
    $display("%0d requests accepted, %0d beats checked, %0d fetches, %0d returns", accepted_total,
             delivered_total, fetches_total, returns_total);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
