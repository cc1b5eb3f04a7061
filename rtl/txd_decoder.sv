module txd_decoder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         stall,
  input  logic         start,
  input  logic         format,
  input  logic [127:0] block,
  input  logic [7:0]   slot,
  output logic         ready,
  output logic         row_valid,
  output logic [1:0]   row,
  output logic [7:0]   row_slot,
  output logic [127:0] row_texels
);

  // Row 0 is registered on the second unstalled edge after the start edge, and
  // rows 1 to 3 on the three unstalled edges after it.
  /* verilator lint_off UNUSEDPARAM */
  localparam int LATENCY = 2;
  /* verilator lint_on UNUSEDPARAM */

  function automatic logic [7:0] extend4(input logic [3:0] value);
    return {value, value};
  endfunction

  function automatic logic [7:0] extend5(input logic [4:0] value);
    return {value, value[4:2]};
  endfunction

  function automatic logic [7:0] extend6(input logic [5:0] value);
    return {value, value[5:4]};
  endfunction

  function automatic logic [7:0] extend7(input logic [6:0] value);
    return {value, value[6]};
  endfunction

  // etc1 modifier table, magnitudes a and b
  function automatic logic [5:0] modifier_small(input logic [2:0] codeword);
    case (codeword)
      3'd0: return 6'd2;
      3'd1: return 6'd5;
      3'd2: return 6'd9;
      3'd3: return 6'd13;
      3'd4: return 6'd18;
      3'd5: return 6'd24;
      3'd6: return 6'd33;
      default: return 6'd47;
    endcase
  endfunction

  function automatic logic [7:0] modifier_large(input logic [2:0] codeword);
    case (codeword)
      3'd0: return 8'd8;
      3'd1: return 8'd17;
      3'd2: return 8'd29;
      3'd3: return 8'd42;
      3'd4: return 8'd60;
      3'd5: return 8'd80;
      3'd6: return 8'd106;
      default: return 8'd183;
    endcase
  endfunction

  // t and h mode distance table
  function automatic logic [6:0] distance(input logic [2:0] index);
    case (index)
      3'd0: return 7'd3;
      3'd1: return 7'd6;
      3'd2: return 7'd11;
      3'd3: return 7'd16;
      3'd4: return 7'd23;
      3'd5: return 7'd32;
      3'd6: return 7'd41;
      default: return 7'd64;
    endcase
  endfunction

  // Only the magnitudes m of alpha indices 0 to 3 are kept, {m3, m2, m1, m0}.
  // Index i is -m and index i + 4 is m - 1 in every EAC table.
  function automatic logic [15:0] alpha_magnitudes(input logic [3:0] table_index);
    case (table_index)
      4'd0: return {4'd15, 4'd9, 4'd6, 4'd3};
      4'd1: return {4'd13, 4'd10, 4'd7, 4'd3};
      4'd2: return {4'd13, 4'd8, 4'd5, 4'd2};
      4'd3: return {4'd13, 4'd6, 4'd4, 4'd2};
      4'd4: return {4'd12, 4'd8, 4'd6, 4'd3};
      4'd5: return {4'd11, 4'd9, 4'd7, 4'd3};
      4'd6: return {4'd11, 4'd8, 4'd7, 4'd4};
      4'd7: return {4'd11, 4'd8, 4'd5, 4'd3};
      4'd8: return {4'd10, 4'd8, 4'd6, 4'd2};
      4'd9: return {4'd10, 4'd8, 4'd5, 4'd2};
      4'd10: return {4'd10, 4'd8, 4'd4, 4'd2};
      4'd11: return {4'd10, 4'd7, 4'd5, 4'd2};
      4'd12: return {4'd10, 4'd7, 4'd4, 4'd3};
      4'd13: return {4'd10, 4'd3, 4'd2, 4'd1};
      4'd14: return {4'd9, 4'd8, 4'd6, 4'd4};
      default: return {4'd9, 4'd7, 4'd5, 4'd3};
    endcase
  endfunction

  // Sums of the texel stage select their upper half on the carry out of the
  // lower half. The flow maps adders to ripple chains of full-adder cells, and
  // a 10-bit chain with its clamp does not fit one cycle at the slow corner.
  // The select is an and-or, because Yosys folds a multiplexer between the
  // two upper sums back into one chain.
  function automatic logic [9:0] add_split(input logic [9:0] a, input logic [9:0] b, input logic carry);
    logic [5:0] low;
    logic [4:0] high;
    logic [4:0] high_carry;
    low = {1'b0, a[4:0]} + {1'b0, b[4:0]} + {5'd0, carry};
    high = a[9:5] + b[9:5];
    high_carry = a[9:5] + b[9:5] + 5'd1;
    return {(high & ~{5{low[5]}}) | (high_carry & {5{low[5]}}), low[4:0]};
  endfunction

  // block register
  logic        block_clock;
  logic [63:0] color_word;
  logic [63:0] alpha_word;
  logic        block_format;
  logic [7:0]  block_slot;

  txd_clock_gate u_block_clock_gate (
    .clk      (clk),
    .enable   (start),
    .scan_en  (scan_en),
    .gated_clk(block_clock)
  );

  // Each word is stored with memory byte 0 in bits 63:56, so that the bit
  // numbers below are those of the Khronos Data Format Specification.
  always_ff @(posedge block_clock) begin
    for (int k = 0; k < 8; k++) begin
      color_word[63-8*k -: 8] <= format ? block[64+8*k +: 8] : block[8*k +: 8];
      alpha_word[63-8*k -: 8] <= block[8*k +: 8];
    end
    block_format <= format;
    block_slot <= slot;
  end

  // row fetch
  logic       fetch_active;
  logic [1:0] fetch_row;
  logic       fetch_last;

  assign fetch_last = fetch_row == 2'd3;
  assign ready = ~fetch_active | fetch_last;

  // start only while ready and not stalled
  always_ff @(posedge clk) begin
    if (rst_n && start)
      assert (ready && !stall);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_active <= 1'b0;
      fetch_row <= 2'd0;
    end else if (!stall) begin
      if (start) begin
        fetch_active <= 1'b1;
        fetch_row <= 2'd0;
      end else if (fetch_active) begin
        fetch_active <= ~fetch_last;
        fetch_row <= fetch_row + 2'd1;
      end
    end
  end

  // colour mode
  logic [6:0] channel_sum [3];
  logic [2:0] channel_overflow;
  logic       individual;
  logic       mode_etc1;
  logic       mode_t;
  logic       mode_h;
  logic       mode_planar;

  for (genvar c = 0; c < 3; c++) begin : gen_channel_sum
    assign channel_sum[c] = {2'b00, color_word[63-8*c -: 5]} + {{4{color_word[58-8*c]}}, color_word[58-8*c -: 3]};
    assign channel_overflow[c] = channel_sum[c][6] | channel_sum[c][5];
  end

  assign individual = ~color_word[33];
  assign mode_t = ~individual & channel_overflow[0];
  assign mode_h = ~individual & ~channel_overflow[0] & channel_overflow[1];
  assign mode_planar = ~individual & ~channel_overflow[0] & ~channel_overflow[1] & channel_overflow[2];
  assign mode_etc1 = ~mode_t & ~mode_h & ~mode_planar;

  // t and h base colours, index 0 red, 1 green, 2 blue
  logic [3:0] t_color0 [3];
  logic [3:0] t_color1 [3];
  logic [3:0] h_color0 [3];
  logic [3:0] h_color1 [3];
  logic       h_order;

  assign t_color0[0] = {color_word[60:59], color_word[57:56]};
  assign t_color0[1] = color_word[55:52];
  assign t_color0[2] = color_word[51:48];
  assign t_color1[0] = color_word[47:44];
  assign t_color1[1] = color_word[43:40];
  assign t_color1[2] = color_word[39:36];

  assign h_color0[0] = color_word[62:59];
  assign h_color0[1] = {color_word[58:56], color_word[52]};
  assign h_color0[2] = {color_word[51], color_word[49:48], color_word[47]};
  assign h_color1[0] = color_word[46:43];
  assign h_color1[1] = {color_word[42:40], color_word[39]};
  assign h_color1[2] = color_word[38:35];

  // Comparing the 4-bit colours orders them as the extended colours do.
  assign h_order = {h_color0[0], h_color0[1], h_color0[2]} >= {h_color1[0], h_color1[1], h_color1[2]};

  // planar colours
  logic [7:0] planar_origin [3];
  logic [7:0] planar_horizontal [3];
  logic [7:0] planar_vertical [3];

  assign planar_origin[0] = extend6(color_word[62:57]);
  assign planar_origin[1] = extend7({color_word[56], color_word[54:49]});
  assign planar_origin[2] = extend6({color_word[48], color_word[44:43], color_word[41:39]});
  assign planar_horizontal[0] = extend6({color_word[38:34], color_word[32]});
  assign planar_horizontal[1] = extend7(color_word[31:25]);
  assign planar_horizontal[2] = extend6(color_word[24:19]);
  assign planar_vertical[0] = extend6(color_word[18:13]);
  assign planar_vertical[1] = extend7(color_word[12:6]);
  assign planar_vertical[2] = extend6(color_word[5:0]);

  // parse results
  logic [9:0]  parse_base0 [3];
  logic [7:0]  parse_base1 [3];
  logic [8:0]  parse_vertical_step [3];
  // the fetch stage supplies the carry out of bits 1:0 of the planar sums
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0]  parse_horizontal_step [3];
  logic [10:0] parse_horizontal_step3 [3];
  /* verilator lint_on UNUSEDSIGNAL */
  logic [6:0]  parse_distance;
  logic [7:0]  parse_alpha_base;
  logic [9:0]  parse_alpha_low_base;
  logic [3:0]  parse_alpha_multiplier;
  logic [15:0] parse_alpha_magnitudes;
  logic [7:0]  parse_alpha_products [4];

  // The planar base is 4*O + 2, which adds the rounding of the final shift.
  // Base colour 0 of the other modes is stored four times larger as well, so
  // that the texel stage takes bits 9:2 in every mode.
  for (genvar c = 0; c < 3; c++) begin : gen_parse_channel
    assign parse_base0[c] = mode_planar ? {planar_origin[c], 2'b10} :
                            mode_t      ? {extend4(t_color0[c]), 2'b00} :
                            mode_h      ? {extend4(h_color0[c]), 2'b00} :
                            individual  ? {extend4(color_word[63-8*c -: 4]), 2'b00} :
                                          {extend5(color_word[63-8*c -: 5]), 2'b00};

    assign parse_base1[c] = mode_t     ? extend4(t_color1[c]) :
                            mode_h     ? extend4(h_color1[c]) :
                            individual ? extend4(color_word[59-8*c -: 4]) :
                                         extend5(channel_sum[c][4:0]);

    assign parse_vertical_step[c] = {1'b0, planar_vertical[c]} - {1'b0, planar_origin[c]};
    assign parse_horizontal_step[c] = {1'b0, planar_horizontal[c]} - {1'b0, planar_origin[c]};

    // 3*(H - O) as one sum, so that it needs a single carry chain
    assign parse_horizontal_step3[c] = {2'b00, planar_horizontal[c], 1'b0} + {3'b000, planar_horizontal[c]}
                                     - {2'b00, planar_origin[c], 1'b0} - {3'b000, planar_origin[c]};
  end

  assign parse_distance = mode_h ? distance({color_word[34], color_word[32], h_order})
                                 : distance({color_word[35:34], color_word[32]});

  // An RGB8 block gets alpha base 255 and multiplier 0, so every alpha is 255.
  // Multiplier 0 of an RGBA8 block also gives the base codeword everywhere.
  assign parse_alpha_base = block_format ? alpha_word[63:56] : 8'hff;
  assign parse_alpha_multiplier = block_format ? alpha_word[55:52] : 4'd0;
  assign parse_alpha_low_base = {2'b00, parse_alpha_base} - {6'd0, parse_alpha_multiplier};
  assign parse_alpha_magnitudes = alpha_magnitudes(alpha_word[51:48]);

  for (genvar i = 0; i < 4; i++) begin : gen_parse_product
    assign parse_alpha_products[i] = {4'd0, parse_alpha_magnitudes[4*i +: 4]} * {4'd0, parse_alpha_multiplier};
  end

  // block parameters
  logic        params_load;
  logic        params_clock;
  logic        base0_clock;
  logic        param_planar;
  logic [9:0]  param_base0 [3];
  logic [7:0]  param_base1 [3];
  logic [8:0]  param_vertical_step [3];
  logic [7:0]  param_horizontal_step [3];
  logic [8:0]  param_horizontal_step3 [3];
  logic [7:0]  param_alpha_base;
  logic [9:0]  param_alpha_low_base;
  logic [7:0]  param_slot;
  logic        row_done;

  // The parse reads the block register in the cycle that fetches row 0.
  // Parameters are then held until the row 3 texels have been computed.
  assign params_load = fetch_active & (fetch_row == 2'd0) & ~stall;

  txd_clock_gate u_params_clock_gate (
    .clk      (clk),
    .enable   (params_load),
    .scan_en  (scan_en),
    .gated_clk(params_clock)
  );

  always_ff @(posedge params_clock) begin
    param_planar <= mode_planar;
    for (int c = 0; c < 3; c++) begin
      param_base1[c] <= parse_base1[c];
      param_vertical_step[c] <= parse_vertical_step[c];
      param_horizontal_step[c] <= parse_horizontal_step[c][8:1];
      param_horizontal_step3[c] <= parse_horizontal_step3[c][10:2];
    end
    param_alpha_base <= parse_alpha_base;
    param_alpha_low_base <= parse_alpha_low_base;
    param_slot <= block_slot;
  end

  // in planar mode base0 moves down one row per row computed
  txd_clock_gate u_base0_clock_gate (
    .clk      (clk),
    .enable   (params_load | (row_done & param_planar)),
    .scan_en  (scan_en),
    .gated_clk(base0_clock)
  );

  always_ff @(posedge base0_clock) begin
    for (int c = 0; c < 3; c++) begin
      if (params_load)
        param_base0[c] <= parse_base0[c];
      else
        param_base0[c] <= param_base0[c] + {param_vertical_step[c][8], param_vertical_step[c]};
    end
  end

  // texel selection
  logic [3:0] fetch_base1;
  logic [8:0] fetch_offset [4];
  logic [3:0] fetch_negate;
  logic [2:0] fetch_carry [4];
  logic [7:0] fetch_alpha_product [4];
  logic [3:0] fetch_alpha_high;
  logic [1:0] planar_vertical_low [3];
  logic [1:0] planar_horizontal_low [3];
  logic [1:0] planar_row_low [3];

  // Texel sums are formed on bits 11:2 of the scaled values. Bits 1:0 are
  // zero outside planar mode, and their planar carry is found here.
  for (genvar c = 0; c < 3; c++) begin : gen_planar_low
    assign planar_vertical_low[c] = planar_vertical[c][1:0] - planar_origin[c][1:0];
    assign planar_horizontal_low[c] = planar_horizontal[c][1:0] - planar_origin[c][1:0];
    assign planar_row_low[c] = 2'd2 + fetch_row * planar_vertical_low[c];
  end

  // The selection reads the block register, which holds the block until the
  // edge that takes row 3, so the parameters are not needed yet for row 0.
  for (genvar x = 0; x < 4; x++) begin : gen_select
    logic [1:0] color_index;
    logic       subblock;
    logic [2:0] codeword;
    logic [7:0] magnitude;
    logic [2:0] alpha_index;

    // pixel indices are numbered down the columns, 4*x + y
    assign color_index = {color_word[16 + 4*x + 32'(fetch_row)], color_word[4*x + 32'(fetch_row)]};
    assign alpha_index = alpha_word[45 - 3*(4*x + 32'(fetch_row)) +: 3];
    assign subblock = color_word[32] ? fetch_row[1] : 1'(x >= 2);

    assign fetch_base1[x] = mode_etc1 ? subblock :
                            mode_t    ? color_index != 2'd0 :
                                        mode_h & color_index[1];

    assign codeword = subblock ? color_word[36:34] : color_word[39:37];
    assign magnitude = mode_etc1 && color_index[0] ? modifier_large(codeword) :
                       mode_etc1                   ? {2'b00, modifier_small(codeword)} :
                       mode_t && !color_index[0]   ? 8'd0 :
                                                     {1'b0, parse_distance};

    assign fetch_negate[x] = ~mode_planar & (mode_h ? color_index[0] : color_index[1]);
    assign fetch_offset[x] = {1'b0, magnitude} ^ {9{fetch_negate[x]}};

    for (genvar c = 0; c < 3; c++) begin : gen_carry
      logic [1:0] step_low;
      logic       planar_carry;

      assign step_low = 2'(x * planar_horizontal_low[c]);
      assign planar_carry = {1'b0, planar_row_low[c]} + {1'b0, step_low} >= 3'd4;
      assign fetch_carry[x][c] = mode_planar ? planar_carry : fetch_negate[x];
    end

    assign fetch_alpha_product[x] = parse_alpha_products[alpha_index[1:0]];
    assign fetch_alpha_high[x] = alpha_index[2];
  end

  logic       select_clock;
  logic       select_valid;
  logic [1:0] select_row;
  logic [3:0] select_base1;
  logic [8:0] select_offset [4];
  logic [2:0] select_carry [4];
  logic [7:0] select_alpha_product [4];
  logic [3:0] select_alpha_high;

  always_ff @(posedge clk) begin
    if (!rst_n)
      select_valid <= 1'b0;
    else if (!stall)
      select_valid <= fetch_active;
  end

  txd_clock_gate u_select_clock_gate (
    .clk      (clk),
    .enable   (fetch_active & ~stall),
    .scan_en  (scan_en),
    .gated_clk(select_clock)
  );

  always_ff @(posedge select_clock) begin
    select_row <= fetch_row;
    select_base1 <= fetch_base1;
    select_alpha_high <= fetch_alpha_high;
    for (int x = 0; x < 4; x++) begin
      select_offset[x] <= fetch_offset[x];
      select_carry[x] <= fetch_carry[x];
      select_alpha_product[x] <= fetch_alpha_product[x];
    end
  end

  // texel arithmetic
  logic [127:0] texels;

  assign row_done = select_valid & ~stall;

  for (genvar x = 0; x < 4; x++) begin : gen_texel
    logic [9:0] alpha_base;
    logic [9:0] alpha_offset;
    logic [9:0] alpha_sum;

    // colour channels
    for (genvar c = 0; c < 3; c++) begin : gen_channel
      logic [7:0] base;
      logic [8:0] addend;
      logic [9:0] sum;

      assign base = select_base1[x] ? param_base1[c] : param_base0[c][9:2];

      if (x == 0) begin : gen_step0
        assign addend = param_planar ? 9'd0 : select_offset[x];
      end else if (x == 1) begin : gen_step1
        assign addend = param_planar ? {{2{param_horizontal_step[c][7]}}, param_horizontal_step[c][7:1]} : select_offset[x];
      end else if (x == 2) begin : gen_step2
        assign addend = param_planar ? {param_horizontal_step[c][7], param_horizontal_step[c]} : select_offset[x];
      end else begin : gen_step3
        assign addend = param_planar ? param_horizontal_step3[c] : select_offset[x];
      end

      assign sum = add_split({2'b00, base}, {addend[8], addend}, select_carry[x][c]);
      assign texels[32*x + 8*c +: 8] = sum[9] ? 8'd0 : (sum[8] ? 8'hff : sum[7:0]);
    end

    // Index i + 4 gives base + (m - 1) * multiplier, which is taken as
    // (base - multiplier) + m * multiplier, and index i gives base - m * multiplier.
    assign alpha_base = select_alpha_high[x] ? param_alpha_low_base : {2'b00, param_alpha_base};
    assign alpha_offset = select_alpha_high[x] ? {2'b00, select_alpha_product[x]} : ~{2'b00, select_alpha_product[x]};
    assign alpha_sum = add_split(alpha_base, alpha_offset, ~select_alpha_high[x]);
    assign texels[32*x + 24 +: 8] = alpha_sum[9] ? 8'd0 : (alpha_sum[8] ? 8'hff : alpha_sum[7:0]);
  end

  // row output register
  logic output_clock;

  always_ff @(posedge clk) begin
    if (!rst_n)
      row_valid <= 1'b0;
    else if (!stall)
      row_valid <= select_valid;
  end

  txd_clock_gate u_output_clock_gate (
    .clk      (clk),
    .enable   (row_done),
    .scan_en  (scan_en),
    .gated_clk(output_clock)
  );

  always_ff @(posedge output_clock) begin
    row <= select_row;
    row_slot <= param_slot;
    row_texels <= texels;
  end

endmodule
