module txd_crossbar (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         read_valid,
  input  logic         read_first,
  input  logic         read_last,
  input  logic [1:0]   read_quad_en,
  input  logic [7:0]   read_texel_valid,
  input  logic [23:0]  read_texel_bank,
  input  logic [7:0]   read_texel_column,
  input  logic [511:0] bank_read_data,
  output logic         select_valid,
  output logic         select_first,
  output logic         select_last,
  output logic [1:0]   select_quad_en,
  output logic [255:0] select_data,
  output logic         crossbar_busy
);

  // pass information
  logic        gather_valid;
  logic        gather_first;
  logic        gather_last;
  logic [1:0]  gather_quad_en;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_valid <= 1'b0;
      select_valid <= 1'b0;
    end else begin
      gather_valid <= read_valid;
      select_valid <= gather_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      gather_first <= read_first;
      gather_last <= read_last;
      gather_quad_en <= read_quad_en;
    end

    if (gather_valid) begin
      select_first <= gather_first;
      select_last <= gather_last;
      select_quad_en <= gather_quad_en;
    end
  end

  // channel slices
  // Slice c holds byte c of both texels of every bank word, and its own copy
  // of the texel selects, so each slice sits under its quarter of tex_data.
  for (genvar c = 0; c < 4; c++) begin : gen_channel
    logic            gather_clock;
    logic            select_clock;
    logic [15:0][7:0] gather_data;
    logic [7:0]      gather_texel_valid;
    logic [7:0][2:0] gather_texel_bank;
    logic [7:0]      gather_texel_column;
    logic [7:0][7:0] selected;
    logic [63:0]     stored;

    txd_clock_gate u_gather_gate (
      .clk      (clk),
      .enable   (read_valid),
      .scan_en  (scan_en),
      .gated_clk(gather_clock)
    );

    always_ff @(posedge gather_clock) begin
      for (int b = 0; b < 8; b++) begin
        for (int k = 0; k < 2; k++) begin
          gather_data[2*b + k] <= bank_read_data[64*b + 32*k + 8*c +: 8];
        end
      end

      gather_texel_valid <= read_texel_valid;
      gather_texel_bank <= read_texel_bank;
      gather_texel_column <= read_texel_column;
    end

    always_comb begin
      for (int t = 0; t < 8; t++) begin
        selected[t] = {8{gather_texel_valid[t]}} & gather_data[{gather_texel_bank[t], gather_texel_column[t]}];
      end
    end

    txd_clock_gate u_select_gate (
      .clk      (clk),
      .enable   (gather_valid),
      .scan_en  (scan_en),
      .gated_clk(select_clock)
    );

    always_ff @(posedge select_clock) begin
      stored <= selected;
    end

    assign select_data[64*c +: 64] = stored;
  end

  assign crossbar_busy = gather_valid || select_valid;

endmodule
