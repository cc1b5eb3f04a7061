module txd_request (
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
  input  logic         hold_requests,
  input  logic         pass_accept,
  output logic         pass_valid,
  output logic         pass_first,
  output logic         pass_last,
  output logic [1:0]   pass_quad_en,
  output logic [3:0]   pass_block_valid,
  output logic [83:0]  pass_tag,
  output logic [19:0]  pass_set,
  output logic [7:0]   pass_texel_valid,
  output logic [15:0]  pass_texel_class,
  output logic [23:0]  pass_texel_bank,
  output logic [7:0]   pass_texel_column,
  output logic         request_busy
);

  import txd_pkg::*;

  // request fields as one word: quad enables, levels, coordinates [quad][x1/x0 or y1/y0]
  localparam int FIELD_BITS = 2 + 8 + 56 + 56;

  // split flags registered with the request
  localparam int FLAG_BITS = 7;

  logic [1:0]             incoming_quad_en;
  logic [1:0][3:0]        incoming_level;
  logic [1:0][1:0][13:0]  incoming_x;
  logic [1:0][1:0][13:0]  incoming_y;
  logic [FIELD_BITS-1:0]  incoming_fields;
  logic [FLAG_BITS-1:0]   incoming_flags;

  assign incoming_quad_en = req_quad_en;
  assign incoming_level = {req_q1_level, req_q0_level};
  assign incoming_x = {req_q1_x1, req_q1_x0, req_q0_x1, req_q0_x0};
  assign incoming_y = {req_q1_y1, req_q1_y0, req_q0_y1, req_q0_y0};
  assign incoming_fields = {incoming_quad_en, incoming_level, incoming_x, incoming_y};

  // split flags from the pins
  // Texel t = 4q + i uses column x[q][i % 2] and row y[q][i / 2]. Two texels
  // clash when their blocks differ but they need one tag array or one bank.
  logic [1:0]       x_same;
  logic [1:0]       y_same;
  logic [1:0][1:0]  x_cross;
  logic [1:0][1:0]  y_cross;
  logic             level_same;
  logic [7:0][1:0]  incoming_class;
  logic [7:0][2:0]  incoming_bank;
  logic [1:0]       quad_conflict;
  logic             cross_conflict;
  logic             one_pass;

  for (genvar q = 0; q < 2; q++) begin : gen_same
    assign x_same[q] = incoming_x[q][0][13:2] == incoming_x[q][1][13:2];
    assign y_same[q] = incoming_y[q][0][13:2] == incoming_y[q][1][13:2];
  end

  for (genvar a = 0; a < 2; a++) begin : gen_cross_a
    for (genvar b = 0; b < 2; b++) begin : gen_cross_b
      assign x_cross[a][b] = incoming_x[0][a][13:2] == incoming_x[1][b][13:2];
      assign y_cross[a][b] = incoming_y[0][a][13:2] == incoming_y[1][b][13:2];
    end
  end

  assign level_same = incoming_level[0] == incoming_level[1];

  for (genvar t = 0; t < 8; t++) begin : gen_incoming_texel
    assign incoming_class[t] = {incoming_y[t / 4][(t % 4) / 2][2], incoming_x[t / 4][t % 2][2]};
    assign incoming_bank[t] = {incoming_y[t / 4][(t % 4) / 2][1:0], incoming_x[t / 4][t % 2][1]};
  end

  always_comb begin
    logic [1:0] x_cross_row;
    logic [1:0] y_cross_row;
    logic       same_block;
    logic       clash;

    quad_conflict = 2'b00;
    cross_conflict = 1'b0;

    for (int t = 0; t < 8; t++) begin
      // The rows are copied out first, because Icarus accepts a loop
      // variable only as the last index of a packed array.
      x_cross_row = x_cross[t % 2];
      y_cross_row = y_cross[(t % 4) / 2];

      for (int u = t + 1; u < 8; u++) begin
        if (t / 4 == u / 4) begin
          same_block = (t % 2 == u % 2 || x_same[t / 4]) && ((t % 4) / 2 == (u % 4) / 2 || y_same[t / 4]);
        end else begin
          same_block = level_same && x_cross_row[u % 2] && y_cross_row[(u % 4) / 2];
        end

        clash = !same_block && (incoming_class[t] == incoming_class[u] || incoming_bank[t] == incoming_bank[u]);

        if (t / 4 == u / 4) begin
          quad_conflict[t / 4] = quad_conflict[t / 4] | clash;
        end else begin
          cross_conflict = cross_conflict | clash;
        end
      end
    end
  end

  assign one_pass = !(quad_conflict[0] && incoming_quad_en[0])
                 && !(quad_conflict[1] && incoming_quad_en[1])
                 && !(cross_conflict && incoming_quad_en == 2'b11);

  assign incoming_flags = {one_pass, quad_conflict, x_same, y_same};

  // input skid buffer
  // The head register issues passes. The skid register catches the one
  // request that can arrive while req_ready, which is registered, still
  // shows the previous cycle's room.
  logic                   head_valid;
  logic                   head_first;
  logic [7:0]             head_remaining;
  logic [FIELD_BITS-1:0]  head_fields;
  logic [FLAG_BITS-1:0]   head_flags;
  logic                   skid_valid;
  logic [FIELD_BITS-1:0]  skid_fields;
  logic [FLAG_BITS-1:0]   skid_flags;
  logic                   transfer;
  logic                   head_done;
  logic                   head_free;
  logic                   head_load;
  logic                   skid_load;
  logic                   skid_valid_next;
  logic [FIELD_BITS-1:0]  load_fields;
  logic [FLAG_BITS-1:0]   load_flags;
  logic [7:0]             pass_mask;
  logic [7:0]             pass_group;

  assign transfer = req_valid && req_ready;
  assign head_done = head_valid && pass_accept && pass_last;
  assign head_free = !head_valid || head_done;
  assign head_load = head_free && (skid_valid || transfer);
  assign skid_load = transfer && !head_free;
  assign skid_valid_next = skid_valid ? !head_free : skid_load;
  assign load_fields = skid_valid ? skid_fields : incoming_fields;
  assign load_flags = skid_valid ? skid_flags : incoming_flags;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      req_ready <= 1'b0;
    end else begin
      head_valid <= head_load || (head_valid && !head_done);
      skid_valid <= skid_valid_next;
      req_ready <= !hold_requests && !skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_first <= 1'b1;
      head_remaining <= {{4{load_fields[FIELD_BITS-1]}}, {4{load_fields[FIELD_BITS-2]}}};
    end else if (head_valid && pass_accept) begin
      head_first <= 1'b0;
      head_remaining <= head_remaining & ~pass_group;
    end
  end

  logic head_clock;
  logic skid_clock;

  txd_clock_gate u_head_gate (
    .clk      (clk),
    .enable   (head_load),
    .scan_en  (scan_en),
    .gated_clk(head_clock)
  );

  txd_clock_gate u_skid_gate (
    .clk      (clk),
    .enable   (skid_load),
    .scan_en  (scan_en),
    .gated_clk(skid_clock)
  );

  always_ff @(posedge head_clock) begin
    head_fields <= load_fields;
    head_flags <= load_flags;
  end

  always_ff @(posedge skid_clock) begin
    skid_fields <= incoming_fields;
    skid_flags <= incoming_flags;
  end

  // head request fields
  logic [1:0]             quad_en;
  logic [1:0][3:0]        level;
  logic [1:0][1:0][13:0]  x;
  logic [1:0][1:0][13:0]  y;
  logic                   head_one_pass;
  logic [1:0]             head_quad_conflict;
  logic [1:0]             head_x_same;
  logic [1:0]             head_y_same;

  assign {quad_en, level, x, y} = head_fields;
  assign {head_one_pass, head_quad_conflict, head_x_same, head_y_same} = head_flags;

  // next pass
  // A pass is the whole request, one quad, or the texels of one block of a
  // quad, taken in texel order starting from the lowest remaining texel.
  logic       first_quad;
  logic [3:0] quad_remaining;
  logic [1:0] first_texel;
  logic [3:0] block_group;

  assign first_quad = head_remaining[3:0] == 4'b0000;
  assign quad_remaining = first_quad ? head_remaining[7:4] : head_remaining[3:0];

  always_comb begin
    first_texel = 2'd3;
    for (int i = 3; i >= 0; i--) begin
      if (quad_remaining[i]) begin
        first_texel = 2'(i);
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      block_group[j] = (head_x_same[first_quad] || first_texel[0] == j[0])
                    && (head_y_same[first_quad] || first_texel[1] == j[1]);
    end
  end

  always_comb begin
    if (head_one_pass) begin
      pass_group = 8'hff;
    end else if (!head_quad_conflict[first_quad]) begin
      pass_group = first_quad ? 8'hf0 : 8'h0f;
    end else begin
      pass_group = first_quad ? {block_group, 4'h0} : {4'h0, block_group};
    end
  end

  assign pass_mask = head_remaining & pass_group;
  assign pass_valid = head_valid;
  assign pass_first = head_first;
  assign pass_last = (head_remaining & ~pass_group) == 8'h00;
  assign pass_quad_en = quad_en;
  assign pass_texel_valid = pass_mask;
  assign request_busy = head_valid || skid_valid;

  // texel fields
  logic [7:0][1:0] texel_class;

  for (genvar t = 0; t < 8; t++) begin : gen_texel
    assign texel_class[t] = {y[t / 4][(t % 4) / 2][2], x[t / 4][t % 2][2]};
    assign pass_texel_class[2*t +: 2] = texel_class[t];
    assign pass_texel_bank[3*t +: 3] = {y[t / 4][(t % 4) / 2][1:0], x[t / 4][t % 2][1]};
    assign pass_texel_column[t] = x[t / 4][t % 2][0];
  end

  // one block per class
  // Every texel of a pass that falls in one class belongs to one block, so
  // the coordinates are merged with an AND-OR instead of a priority select.
  logic [3:0][1:0][1:0] select_x;
  logic [3:0][1:0][1:0] select_y;
  logic [3:0][1:0]      select_level;
  logic [3:0][11:0]     block_x;
  logic [3:0][11:0]     block_y;
  logic [3:0][3:0]      block_level;

  for (genvar c = 0; c < 4; c++) begin : gen_block
    logic [7:0] class_texels;

    for (genvar t = 0; t < 8; t++) begin : gen_member
      assign class_texels[t] = pass_mask[t] && texel_class[t] == 2'(c);
    end

    for (genvar q = 0; q < 2; q++) begin : gen_quad
      for (genvar a = 0; a < 2; a++) begin : gen_coordinate
        assign select_x[c][q][a] = class_texels[4*q + a] || class_texels[4*q + a + 2];
        assign select_y[c][q][a] = class_texels[4*q + 2*a] || class_texels[4*q + 2*a + 1];
      end

      assign select_level[c][q] = |class_texels[4*q +: 4];
    end

    assign block_x[c] = {12{select_x[c][0][0]}} & x[0][0][13:2]
                      | {12{select_x[c][0][1]}} & x[0][1][13:2]
                      | {12{select_x[c][1][0]}} & x[1][0][13:2]
                      | {12{select_x[c][1][1]}} & x[1][1][13:2];
    assign block_y[c] = {12{select_y[c][0][0]}} & y[0][0][13:2]
                      | {12{select_y[c][0][1]}} & y[0][1][13:2]
                      | {12{select_y[c][1][0]}} & y[1][0][13:2]
                      | {12{select_y[c][1][1]}} & y[1][1][13:2];
    assign block_level[c] = {4{select_level[c][0]}} & level[0]
                          | {4{select_level[c][1]}} & level[1];

    assign pass_block_valid[c] = |select_level[c];
    assign pass_tag[TAG_BITS*c +: TAG_BITS] = block_tag(block_level[c], block_x[c], block_y[c]);
    assign pass_set[SET_BITS*c +: SET_BITS] = block_set(block_x[c], block_y[c]);
  end

endmodule
