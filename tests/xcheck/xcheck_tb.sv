`timescale 1ps/1ps
module xcheck_tb;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic trst_n = 1'b0;

  always #469 clk = ~clk;
  always #2000 reg_clk = ~reg_clk;
  always #5000 tck = ~tck;

  logic req_ready;
  logic tex_valid;
  logic [1:0] tex_quad_en;
  logic [255:0] tex_data;
  logic l1_req_valid;
  logic [7:0] l1_req_id;
  logic [3:0] l1_req_level;
  logic [11:0] l1_req_bx;
  logic [11:0] l1_req_by;
  logic l1_rsp_ready;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic tdo;
  logic [15:0] scan_out;

  // inputs idle and known, TAP parked, scan off
  dobby_txd dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .req_valid   (1'b0),
    .req_ready   (req_ready),
    .req_quad_en (2'b00),
    .req_q0_level(4'd0),
    .req_q0_x0   (14'd0),
    .req_q0_x1   (14'd0),
    .req_q0_y0   (14'd0),
    .req_q0_y1   (14'd0),
    .req_q1_level(4'd0),
    .req_q1_x0   (14'd0),
    .req_q1_x1   (14'd0),
    .req_q1_y0   (14'd0),
    .req_q1_y1   (14'd0),
    .tex_valid   (tex_valid),
    .tex_ready   (1'b1),
    .tex_quad_en (tex_quad_en),
    .tex_data    (tex_data),
    .l1_req_valid(l1_req_valid),
    .l1_req_ready(1'b1),
    .l1_req_id   (l1_req_id),
    .l1_req_level(l1_req_level),
    .l1_req_bx   (l1_req_bx),
    .l1_req_by   (l1_req_by),
    .l1_rsp_valid(1'b0),
    .l1_rsp_ready(l1_rsp_ready),
    .l1_rsp_id   (8'd0),
    .l1_rsp_data (128'd0),
    .reg_req     (1'b0),
    .reg_ack     (reg_ack),
    .reg_write   (1'b0),
    .reg_addr    (4'd0),
    .reg_wdata   (32'd0),
    .reg_rdata   (reg_rdata),
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (1'b1),
    .tdi         (1'b0),
    .tdo         (tdo),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  logic checking = 1'b0;
  integer unknown = 0;
  integer samples = 0;

  task automatic sample(input string name, input logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      if (unknown < 20) begin
        $display("unknown %s = %b at %0t ps", name, value, $time);
      end
      unknown = unknown + 1;
    end
  endtask

  // sample at each falling core clock edge
  always @(negedge clk) begin
    if (checking) begin
      samples = samples + 1;
      sample("req_ready", req_ready);
      sample("tex_valid", tex_valid);
      sample("l1_req_valid", l1_req_valid);
      sample("l1_rsp_ready", l1_rsp_ready);
      sample("reg_ack", reg_ack);
      sample("tdo", tdo);
    end
  end

  // Every reset is held for 20 tck periods. The outputs are checked from the
  // tenth, when each synchronizer has long passed the reset on, until 2,000
  // core clocks after the release.
  initial begin
    #100000;
    checking = 1'b1;
    #100000;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    trst_n = 1'b1;
    repeat (2000) @(posedge clk);
    checking = 1'b0;
    if (samples > 0 && unknown == 0) begin
      $display("XCHECK PASS %0d samples of 6 control outputs", samples);
    end else begin
      $display("XCHECK FAIL %0d unknown values in %0d samples", unknown, samples);
    end
    $finish;
  end

endmodule
