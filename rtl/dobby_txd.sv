module dobby_txd (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [1:0]   req_quad_en,
  input  logic [3:0]   req_q0_level,
  input  logic [13:0]  req_q0_x0,
  input  logic [13:0]  req_q0_x1,
  input  logic [13:0]  req_q0_y0,
  input  logic [13:0]  req_q0_y1,
  input  logic [3:0]   req_q1_level,
  input  logic [13:0]  req_q1_x0,
  input  logic [13:0]  req_q1_x1,
  input  logic [13:0]  req_q1_y0,
  input  logic [13:0]  req_q1_y1,

  output logic         tex_valid,
  input  logic         tex_ready,
  output logic [1:0]   tex_quad_en,
  output logic [255:0] tex_data,

  output logic         l1_req_valid,
  input  logic         l1_req_ready,
  output logic [7:0]   l1_req_id,
  output logic [3:0]   l1_req_level,
  output logic [11:0]  l1_req_bx,
  output logic [11:0]  l1_req_by,

  input  logic         l1_rsp_valid,
  output logic         l1_rsp_ready,
  input  logic [7:0]   l1_rsp_id,
  input  logic [127:0] l1_rsp_data,

  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [3:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,

  input  logic         scan_en,
  // the chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  import txd_pkg::*;

  logic core_rst_n;
  logic register_rst_n;
  logic test_mode;

  logic access_start;
  logic access_write;
  logic [3:0] access_address;
  logic [31:0] access_wdata;
  logic access_finish;
  logic [31:0] access_rdata;

  logic hold_requests;
  logic pipeline_idle;
  logic fill_idle;
  logic stray_return;
  logic any_pending;
  logic clear_slots;
  logic format;
  logic bist_active;
  logic bist_run_tck;
  logic bist_run;
  logic bist_clear;
  logic bist_run_acknowledge;
  logic bist_done;
  logic [MACROS-1:0] bist_fail;

  logic bist_enable;
  logic bist_write;
  logic [7:0] bist_address;
  logic [BANK_BITS-1:0] bist_data;
  logic tag_bist_read_enable;
  logic [SET_BITS-1:0] tag_bist_read_address;
  logic tag_bist_write_enable;
  logic [SET_BITS-1:0] tag_bist_write_address;
  logic [TAG_ARRAY_BITS-1:0] tag_bist_write_data;
  logic [CLASSES*TAG_ARRAY_BITS-1:0] tag_read_data;

  logic [BANKS-1:0] bank_read_enable;
  logic [BANKS*SLOT_BITS-1:0] bank_read_slot;
  logic [BANKS*BANK_BITS-1:0] bank_read_data;
  logic [BANKS-1:0] bank_write_enable;
  logic [BANKS*SLOT_BITS-1:0] bank_write_slot;
  logic [BANKS*BANK_BITS-1:0] bank_write_data;
  logic [BANKS-1:0] bank_write_lost;

  logic [SLOTS-1:0] slot_pending;
  logic fill_done;
  logic [SLOT_BITS-1:0] fill_slot;

  // reset synchronizers
  txd_reset_sync u_core_reset (
    .clk        (clk),
    .reset_pin_n(rst_n),
    .test_mode  (test_mode),
    .rst_n      (core_rst_n)
  );

  txd_reset_sync u_register_reset (
    .clk        (reg_clk),
    .reset_pin_n(reg_rst_n),
    .test_mode  (test_mode),
    .rst_n      (register_rst_n)
  );

  assign scan_out = '0;

  txd_pipeline u_pipeline (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .req_valid             (req_valid),
    .req_ready             (req_ready),
    .req_quad_en           (req_quad_en),
    .req_q0_level          (req_q0_level),
    .req_q0_x0             (req_q0_x0),
    .req_q0_x1             (req_q0_x1),
    .req_q0_y0             (req_q0_y0),
    .req_q0_y1             (req_q0_y1),
    .req_q1_level          (req_q1_level),
    .req_q1_x0             (req_q1_x0),
    .req_q1_x1             (req_q1_x1),
    .req_q1_y0             (req_q1_y0),
    .req_q1_y1             (req_q1_y1),
    .tex_valid             (tex_valid),
    .tex_ready             (tex_ready),
    .tex_quad_en           (tex_quad_en),
    .tex_data              (tex_data),
    .l1_req_valid          (l1_req_valid),
    .l1_req_ready          (l1_req_ready),
    .l1_req_id             (l1_req_id),
    .l1_req_level          (l1_req_level),
    .l1_req_bx             (l1_req_bx),
    .l1_req_by             (l1_req_by),
    .bank_read_enable      (bank_read_enable),
    .bank_read_slot        (bank_read_slot),
    .bank_read_data        (bank_read_data),
    .fill_done             (fill_done),
    .fill_slot             (fill_slot),
    .slot_pending          (slot_pending),
    .hold_requests         (hold_requests),
    .clear_slots           (clear_slots),
    .pipeline_idle         (pipeline_idle),
    .any_pending           (any_pending),
    .bist_active           (bist_active),
    .tag_bist_read_enable  (tag_bist_read_enable),
    .tag_bist_read_address (tag_bist_read_address),
    .tag_bist_write_enable (tag_bist_write_enable),
    .tag_bist_write_address(tag_bist_write_address),
    .tag_bist_write_data   (tag_bist_write_data),
    .tag_read_data         (tag_read_data)
  );

  txd_fill u_fill (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .format           (format),
    .l1_rsp_valid     (l1_rsp_valid),
    .l1_rsp_ready     (l1_rsp_ready),
    .l1_rsp_id        (l1_rsp_id),
    .l1_rsp_data      (l1_rsp_data),
    .slot_pending     (slot_pending),
    .fill_done        (fill_done),
    .fill_slot        (fill_slot),
    .fill_idle        (fill_idle),
    .stray_return     (stray_return),
    .bank_write_enable(bank_write_enable),
    .bank_write_slot  (bank_write_slot),
    .bank_write_data  (bank_write_data),
    .bank_write_lost  (bank_write_lost)
  );

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    txd_bank u_bank (
      .clk         (clk),
      .read_enable (bank_read_enable[b]),
      .read_slot   (bank_read_slot[SLOT_BITS*b +: SLOT_BITS]),
      .write_enable(bank_write_enable[b]),
      .write_slot  (bank_write_slot[SLOT_BITS*b +: SLOT_BITS]),
      .write_data  (bank_write_data[BANK_BITS*b +: BANK_BITS]),
      .write_lost  (bank_write_lost[b]),
      .read_data   (bank_read_data[BANK_BITS*b +: BANK_BITS]),
      .bist_active (bist_active),
      .bist_enable (bist_enable),
      .bist_write  (bist_write),
      .bist_address(bist_address),
      .bist_data   (bist_data)
    );
  end

  txd_regs u_regs (
    .reg_clk       (reg_clk),
    .register_rst_n(register_rst_n),
    .reg_req       (reg_req),
    .reg_ack       (reg_ack),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .access_start  (access_start),
    .access_write  (access_write),
    .access_address(access_address),
    .access_wdata  (access_wdata),
    .access_finish (access_finish),
    .access_rdata  (access_rdata)
  );

  txd_control u_control (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .access_start        (access_start),
    .access_write        (access_write),
    .access_address      (access_address),
    .access_wdata        (access_wdata),
    .access_finish       (access_finish),
    .access_rdata        (access_rdata),
    .hold_requests       (hold_requests),
    .pipeline_idle       (pipeline_idle),
    .fill_idle           (fill_idle),
    .stray_return        (stray_return),
    .any_pending         (any_pending),
    .clear_slots         (clear_slots),
    .format              (format),
    .bist_run_tck        (bist_run_tck),
    .bist_run            (bist_run),
    .bist_clear          (bist_clear),
    .bist_run_acknowledge(bist_run_acknowledge),
    .bist_done           (bist_done),
    .bist_fail           (bist_fail),
    .bist_active         (bist_active)
  );

  txd_bist u_bist (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .run                   (bist_run),
    .clear                 (bist_clear),
    .bist_enable           (bist_enable),
    .bist_write            (bist_write),
    .bist_address          (bist_address),
    .bist_data             (bist_data),
    .tag_bist_read_enable  (tag_bist_read_enable),
    .tag_bist_read_address (tag_bist_read_address),
    .tag_bist_write_enable (tag_bist_write_enable),
    .tag_bist_write_address(tag_bist_write_address),
    .tag_bist_write_data   (tag_bist_write_data),
    .bank_read_data        (bank_read_data),
    .tag_read_data         (tag_read_data),
    .done                  (bist_done),
    .fail                  (bist_fail)
  );

  txd_tap u_tap (
    .tck                 (tck),
    .trst_n              (trst_n),
    .tms                 (tms),
    .tdi                 (tdi),
    .tdo                 (tdo),
    .rst_n_pin           (rst_n),
    .scan_en             (scan_en),
    .bist_done           (bist_done),
    .bist_fail           (bist_fail),
    .bist_run_acknowledge(bist_run_acknowledge),
    .bist_run            (bist_run_tck),
    .test_mode           (test_mode)
  );

endmodule
