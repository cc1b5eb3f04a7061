`timescale 1ns / 1ps

module scan_shift_bench;

  localparam int CHAINS = 16;
  localparam int PERIOD = 10;

  logic         clk;
  logic         rst_n;
  logic         reg_clk;
  logic         reg_rst_n;
  logic         req_valid;
  logic         req_ready;
  logic [1:0]   req_quad_en;
  logic [3:0]   req_q0_level;
  logic [13:0]  req_q0_x0;
  logic [13:0]  req_q0_x1;
  logic [13:0]  req_q0_y0;
  logic [13:0]  req_q0_y1;
  logic [3:0]   req_q1_level;
  logic [13:0]  req_q1_x0;
  logic [13:0]  req_q1_x1;
  logic [13:0]  req_q1_y0;
  logic [13:0]  req_q1_y1;
  logic         tex_valid;
  logic         tex_ready;
  logic [1:0]   tex_quad_en;
  logic [255:0] tex_data;
  logic         l1_req_valid;
  logic         l1_req_ready;
  logic [7:0]   l1_req_id;
  logic [3:0]   l1_req_level;
  logic [11:0]  l1_req_bx;
  logic [11:0]  l1_req_by;
  logic         l1_rsp_valid;
  logic         l1_rsp_ready;
  logic [7:0]   l1_rsp_id;
  logic [127:0] l1_rsp_data;
  logic         reg_req;
  logic         reg_ack;
  logic         reg_write;
  logic [3:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic         tck;
  logic         trst_n;
  logic         tms;
  logic         tdi;
  logic         tdo;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  dobby_txd dut (.*);

  integer lengths [0:CHAINS-1];
  integer longest;
  integer flush_bits;
  integer stream_bits;
  integer errors;
  integer index;
  logic   expected;
  integer ones_seen [0:CHAINS-1];
  string  length_file;

  // 0011 repeated over the longest chain, then one 1 per chain at its own offset
  function automatic logic stream_bit(input integer chain, input integer bit_index);
    if (bit_index < 0) begin
      return 1'bx;
    end
    if (bit_index < flush_bits) begin
      return (bit_index % 4) >= 2;
    end
    return bit_index == flush_bits + 4 + 3 * chain;
  endfunction

  // The pins stay in shift mode throughout, so test mode is not needed.
  // The TAP is held in reset and the core reset pins are held low, which
  // leaves only the scan multiplexers in the data path of every flop.
  initial begin
    clk = 1'b0;
    reg_clk = 1'b0;
    tck = 1'b0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    req_valid = 1'b0;
    req_quad_en = '0;
    req_q0_level = '0;
    req_q0_x0 = '0;
    req_q0_x1 = '0;
    req_q0_y0 = '0;
    req_q0_y1 = '0;
    req_q1_level = '0;
    req_q1_x0 = '0;
    req_q1_x1 = '0;
    req_q1_y0 = '0;
    req_q1_y1 = '0;
    tex_ready = 1'b0;
    l1_req_ready = 1'b0;
    l1_rsp_valid = 1'b0;
    l1_rsp_id = '0;
    l1_rsp_data = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;

    if (!$value$plusargs("lengths=%s", length_file)) begin
      $display("FAIL scan shift: no +lengths=FILE");
      $finish;
    end
    $readmemh(length_file, lengths);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] === 'x || lengths[chain] < 1) begin
        $display("FAIL scan shift: no length for chain %0d", chain);
        $finish;
      end
      if (lengths[chain] > longest) begin
        longest = lengths[chain];
      end
      ones_seen[chain] = 0;
    end
    flush_bits = 4 * ((longest + 7) / 4);
    stream_bits = flush_bits + 8 + 3 * CHAINS;
    errors = 0;

    // shift, with inputs changed and outputs strobed while the clock is low
    for (int cycle = 0; cycle < stream_bits + longest; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = (cycle < stream_bits) ? stream_bit(chain, cycle) : 1'b0;
      end
      #(PERIOD / 2 - 1);

      for (int chain = 0; chain < CHAINS; chain++) begin
        index = cycle - lengths[chain];
        if (index >= 0 && index < stream_bits) begin
          // every flop inverts, the lockup latches do not
          expected = stream_bit(chain, index) ^ lengths[chain][0];
          if (scan_out[chain] !== expected) begin
            if (errors < 20) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
            errors++;
          end
          if (index >= flush_bits && scan_out[chain] === ~lengths[chain][0]) begin
            ones_seen[chain]++;
          end
        end
      end
      #1;

      clk = 1'b1;
      reg_clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      reg_clk = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (ones_seen[chain] != 1) begin
        $display("chain %0d: walking one seen %0d times", chain, ones_seen[chain]);
        errors++;
      end
    end
    if (errors == 0) begin
      $display("PASS scan shift: %0d chains, longest %0d flops, %0d bits each", CHAINS, longest, stream_bits);
    end else begin
      $display("FAIL scan shift: %0d errors", errors);
    end
    $finish;
  end

endmodule
