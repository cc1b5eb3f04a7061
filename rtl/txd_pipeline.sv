module txd_pipeline (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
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
  output logic [7:0]   bank_read_enable,
  output logic [63:0]  bank_read_slot,
  input  logic [511:0] bank_read_data,
  input  logic         fill_done,
  input  logic [7:0]   fill_slot,
  output logic [255:0] slot_pending,
  input  logic         hold_requests,
  input  logic         clear_slots,
  output logic         pipeline_idle,
  output logic         any_pending,
  input  logic         bist_active,
  input  logic         tag_bist_read_enable,
  input  logic [4:0]   tag_bist_read_address,
  input  logic         tag_bist_write_enable,
  input  logic [4:0]   tag_bist_write_address,
  input  logic [45:0]  tag_bist_write_data,
  output logic [183:0] tag_read_data
);

  logic         pass_accept;
  logic         pass_valid;
  logic         pass_first;
  logic         pass_last;
  logic [1:0]   pass_quad_en;
  logic [3:0]   pass_block_valid;
  logic [83:0]  pass_tag;
  logic [19:0]  pass_set;
  logic [7:0]   pass_texel_valid;
  logic [15:0]  pass_texel_class;
  logic [23:0]  pass_texel_bank;
  logic [7:0]   pass_texel_column;
  logic         request_busy;

  txd_request u_request (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .req_valid        (req_valid),
    .req_ready        (req_ready),
    .req_quad_en      (req_quad_en),
    .req_q0_level     (req_q0_level),
    .req_q0_x0        (req_q0_x0),
    .req_q0_x1        (req_q0_x1),
    .req_q0_y0        (req_q0_y0),
    .req_q0_y1        (req_q0_y1),
    .req_q1_level     (req_q1_level),
    .req_q1_x0        (req_q1_x0),
    .req_q1_x1        (req_q1_x1),
    .req_q1_y0        (req_q1_y0),
    .req_q1_y1        (req_q1_y1),
    .hold_requests    (hold_requests),
    .pass_accept      (pass_accept),
    .pass_valid       (pass_valid),
    .pass_first       (pass_first),
    .pass_last        (pass_last),
    .pass_quad_en     (pass_quad_en),
    .pass_block_valid (pass_block_valid),
    .pass_tag         (pass_tag),
    .pass_set         (pass_set),
    .pass_texel_valid (pass_texel_valid),
    .pass_texel_class (pass_texel_class),
    .pass_texel_bank  (pass_texel_bank),
    .pass_texel_column(pass_texel_column),
    .request_busy     (request_busy)
  );

  logic [255:0] slot_live;
  logic [255:0] slot_valid;
  logic [255:0] slot_free;
  logic [3:0]   miss_full;
  logic         queue_full;
  logic         allocate;
  logic         allocate_first;
  logic         allocate_last;
  logic [1:0]   allocate_quad_en;
  logic [3:0]   allocate_block_valid;
  logic [3:0]   allocate_miss;
  logic [31:0]  allocate_slot;
  logic [83:0]  allocate_tag;
  logic [3:0]   allocate_ready;
  logic [7:0]   allocate_texel_valid;
  logic [23:0]  allocate_texel_bank;
  logic [7:0]   allocate_texel_column;
  logic [7:0]   allocate_bank_enable;
  logic [15:0]  allocate_bank_class;
  logic         lookup_busy;

  txd_tag u_tag (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .pass_valid            (pass_valid),
    .pass_first            (pass_first),
    .pass_last             (pass_last),
    .pass_quad_en          (pass_quad_en),
    .pass_block_valid      (pass_block_valid),
    .pass_tag              (pass_tag),
    .pass_set              (pass_set),
    .pass_texel_valid      (pass_texel_valid),
    .pass_texel_class      (pass_texel_class),
    .pass_texel_bank       (pass_texel_bank),
    .pass_texel_column     (pass_texel_column),
    .pass_accept           (pass_accept),
    .slot_live             (slot_live),
    .slot_valid            (slot_valid),
    .slot_free             (slot_free),
    .fill_done             (fill_done),
    .fill_slot             (fill_slot),
    .miss_full             (miss_full),
    .queue_full            (queue_full),
    .clear_lru             (clear_slots),
    .allocate              (allocate),
    .allocate_first        (allocate_first),
    .allocate_last         (allocate_last),
    .allocate_quad_en      (allocate_quad_en),
    .allocate_block_valid  (allocate_block_valid),
    .allocate_miss         (allocate_miss),
    .allocate_slot         (allocate_slot),
    .allocate_tag          (allocate_tag),
    .allocate_ready        (allocate_ready),
    .allocate_texel_valid  (allocate_texel_valid),
    .allocate_texel_bank   (allocate_texel_bank),
    .allocate_texel_column (allocate_texel_column),
    .allocate_bank_enable  (allocate_bank_enable),
    .allocate_bank_class   (allocate_bank_class),
    .lookup_busy           (lookup_busy),
    .bist_active           (bist_active),
    .tag_bist_read_enable  (tag_bist_read_enable),
    .tag_bist_read_address (tag_bist_read_address),
    .tag_bist_write_enable (tag_bist_write_enable),
    .tag_bist_write_address(tag_bist_write_address),
    .tag_bist_write_data   (tag_bist_write_data),
    .tag_read_data         (tag_read_data)
  );

  logic         release_valid;
  logic [3:0]   release_block_valid;
  logic [31:0]  release_slot;

  txd_slots u_slots (
    .clk                 (clk),
    .rst_n               (rst_n),
    .allocate            (allocate),
    .allocate_block_valid(allocate_block_valid),
    .allocate_miss       (allocate_miss),
    .allocate_slot       (allocate_slot),
    .release_valid       (release_valid),
    .release_block_valid (release_block_valid),
    .release_slot        (release_slot),
    .fill_done           (fill_done),
    .fill_slot           (fill_slot),
    .clear_slots         (clear_slots),
    .slot_pending        (slot_pending),
    .slot_live           (slot_live),
    .slot_valid          (slot_valid),
    .slot_free           (slot_free),
    .any_pending         (any_pending)
  );

  logic         miss_busy;

  txd_miss u_miss (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .allocate     (allocate),
    .allocate_miss(allocate_miss),
    .allocate_slot(allocate_slot),
    .allocate_tag (allocate_tag),
    .miss_full    (miss_full),
    .l1_req_valid (l1_req_valid),
    .l1_req_ready (l1_req_ready),
    .l1_req_id    (l1_req_id),
    .l1_req_level (l1_req_level),
    .l1_req_bx    (l1_req_bx),
    .l1_req_by    (l1_req_by),
    .miss_busy    (miss_busy)
  );

  logic         beat_sent;
  logic         read_valid;
  logic         read_first;
  logic         read_last;
  logic [1:0]   read_quad_en;
  logic [7:0]   read_texel_valid;
  logic [23:0]  read_texel_bank;
  logic [7:0]   read_texel_column;
  logic         queue_busy;

  txd_pass_queue u_pass_queue (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .allocate             (allocate),
    .allocate_first       (allocate_first),
    .allocate_last        (allocate_last),
    .allocate_quad_en     (allocate_quad_en),
    .allocate_block_valid (allocate_block_valid),
    .allocate_slot        (allocate_slot),
    .allocate_ready       (allocate_ready),
    .allocate_texel_valid (allocate_texel_valid),
    .allocate_texel_bank  (allocate_texel_bank),
    .allocate_texel_column(allocate_texel_column),
    .allocate_bank_enable (allocate_bank_enable),
    .allocate_bank_class  (allocate_bank_class),
    .fill_done            (fill_done),
    .fill_slot            (fill_slot),
    .beat_sent            (beat_sent),
    .queue_full           (queue_full),
    .bank_read_enable     (bank_read_enable),
    .bank_read_slot       (bank_read_slot),
    .read_valid           (read_valid),
    .read_first           (read_first),
    .read_last            (read_last),
    .read_quad_en         (read_quad_en),
    .read_texel_valid     (read_texel_valid),
    .read_texel_bank      (read_texel_bank),
    .read_texel_column    (read_texel_column),
    .release_valid        (release_valid),
    .release_block_valid  (release_block_valid),
    .release_slot         (release_slot),
    .queue_busy           (queue_busy)
  );

  logic         select_valid;
  logic         select_first;
  logic         select_last;
  logic [1:0]   select_quad_en;
  logic [255:0] select_data;
  logic         crossbar_busy;

  txd_crossbar u_crossbar (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .read_valid       (read_valid),
    .read_first       (read_first),
    .read_last        (read_last),
    .read_quad_en     (read_quad_en),
    .read_texel_valid (read_texel_valid),
    .read_texel_bank  (read_texel_bank),
    .read_texel_column(read_texel_column),
    .bank_read_data   (bank_read_data),
    .select_valid     (select_valid),
    .select_first     (select_first),
    .select_last      (select_last),
    .select_quad_en   (select_quad_en),
    .select_data      (select_data),
    .crossbar_busy    (crossbar_busy)
  );

  logic         output_busy;

  txd_output u_output (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .select_valid  (select_valid),
    .select_first  (select_first),
    .select_last   (select_last),
    .select_quad_en(select_quad_en),
    .select_data   (select_data),
    .tex_valid     (tex_valid),
    .tex_ready     (tex_ready),
    .tex_quad_en   (tex_quad_en),
    .tex_data      (tex_data),
    .beat_sent     (beat_sent),
    .output_busy   (output_busy)
  );

  // idle also needs req_ready low, which hold_requests brings one cycle later
  assign pipeline_idle = !req_ready
                      && !request_busy
                      && !lookup_busy
                      && !queue_busy
                      && !miss_busy
                      && !crossbar_busy
                      && !output_busy;

endmodule
