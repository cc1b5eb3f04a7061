module txd_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         select_valid,
  input  logic         select_first,
  input  logic         select_last,
  input  logic [1:0]   select_quad_en,
  input  logic [255:0] select_data,
  output logic         tex_valid,
  input  logic         tex_ready,
  output logic [1:0]   tex_quad_en,
  output logic [255:0] tex_data,
  output logic         beat_sent,
  output logic         output_busy
);

  import txd_pkg::*;

  localparam int SKID_DEPTH = BEAT_CREDITS - 1;

  // skid entries
  // Passes of a request are merged into the tail entry, texels absent from
  // a pass being zero. A finished beat goes straight to the output register
  // when nothing is waiting ahead of it, which keeps the hit latency at 7.
  logic [SKID_DEPTH-1:0][255:0]  entry_data;
  logic [SKID_DEPTH-1:0][1:0]    entry_quad_en;
  logic [1:0]                    head_pointer;
  logic [1:0]                    tail_pointer;
  logic [2:0]                    complete;
  logic                          assembling;
  logic [255:0]                  merged;
  logic                          out_free;
  logic                          direct;
  logic                          pop;
  logic                          store;

  assign merged = (select_first ? 256'd0 : entry_data[tail_pointer]) | select_data;
  assign out_free = !tex_valid || tex_ready;
  assign direct = select_valid && select_last && complete == 3'd0 && out_free;
  assign pop = out_free && complete != 3'd0;
  assign store = select_valid && !direct;
  assign beat_sent = tex_valid && tex_ready;

  for (genvar i = 0; i < SKID_DEPTH; i++) begin : gen_entry
    logic         entry_clock;
    logic [255:0] stored_data;
    logic [1:0]   stored_quad_en;

    txd_clock_gate u_gate (
      .clk      (clk),
      .enable   (store && tail_pointer == 2'(i)),
      .scan_en  (scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored_data <= merged;
      stored_quad_en <= select_quad_en;
    end

    assign entry_data[i] = stored_data;
    assign entry_quad_en[i] = stored_quad_en;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_pointer <= 2'd0;
      tail_pointer <= 2'd0;
      complete <= 3'd0;
      assembling <= 1'b0;
      tex_valid <= 1'b0;
    end else begin
      if (select_valid) begin
        assembling <= !select_last;
      end

      if (store && select_last) begin
        tail_pointer <= tail_pointer + 2'd1;
      end

      if (pop) begin
        head_pointer <= head_pointer + 2'd1;
      end

      if (store && select_last && !pop) begin
        complete <= complete + 3'd1;
      end else if (pop && !(store && select_last)) begin
        complete <= complete - 3'd1;
      end

      if (pop || direct) begin
        tex_valid <= 1'b1;
      end else if (tex_ready) begin
        tex_valid <= 1'b0;
      end
    end
  end

  // output register
  logic out_clock;

  txd_clock_gate u_out_gate (
    .clk      (clk),
    .enable   (pop || direct),
    .scan_en  (scan_en),
    .gated_clk(out_clock)
  );

  always_ff @(posedge out_clock) begin
    if (pop) begin
      tex_data <= entry_data[head_pointer];
      tex_quad_en <= entry_quad_en[head_pointer];
    end else begin
      tex_data <= merged;
      tex_quad_en <= select_quad_en;
    end
  end

  assign output_busy = tex_valid || complete != 3'd0 || assembling;

endmodule
