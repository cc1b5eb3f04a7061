module txd_miss (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        allocate,
  input  logic [3:0]  allocate_miss,
  // the class bits of each slot field equal the field index
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] allocate_slot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [83:0] allocate_tag,
  output logic [3:0]  miss_full,
  output logic        l1_req_valid,
  input  logic        l1_req_ready,
  output logic [7:0]  l1_req_id,
  output logic [3:0]  l1_req_level,
  output logic [11:0] l1_req_bx,
  output logic [11:0] l1_req_by,
  output logic        miss_busy
);

  import txd_pkg::*;

  // The 16 entries are four queues of four, one per class, because a pass
  // can miss in all four classes at once and each queue then takes at most
  // one write a cycle. Requests to the L1 leave in any order between classes.
  localparam int CLASS_DEPTH = MISS_FIFO_DEPTH / CLASSES;
  localparam int ENTRY_BITS = SET_BITS + 1 + TAG_BITS;

  logic        out_free;
  logic [3:0]  not_empty;
  logic [3:0]  take;
  logic [1:0]  turn;
  logic [1:0]  chosen;
  logic        load;

  logic [3:0][ENTRY_BITS-1:0] queue_head;

  for (genvar c = 0; c < CLASSES; c++) begin : gen_class
    logic [CLASS_DEPTH-1:0][ENTRY_BITS-1:0] entry;
    logic [1:0]                             write_pointer;
    logic [1:0]                             read_pointer;
    logic [2:0]                             count;
    logic                                   write;

    assign write = allocate && allocate_miss[c];

    for (genvar i = 0; i < CLASS_DEPTH; i++) begin : gen_entry
      logic                  entry_clock;
      logic [ENTRY_BITS-1:0] stored;

      txd_clock_gate u_gate (
        .clk      (clk),
        .enable   (write && write_pointer == 2'(i)),
        .scan_en  (scan_en),
        .gated_clk(entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        stored <= {allocate_slot[8*c +: 6], allocate_tag[TAG_BITS*c +: TAG_BITS]};
      end

      assign entry[i] = stored;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= 2'd0;
        read_pointer <= 2'd0;
        count <= 3'd0;
      end else begin
        if (write) begin
          write_pointer <= write_pointer + 2'd1;
        end

        if (take[c]) begin
          read_pointer <= read_pointer + 2'd1;
        end

        if (write && !take[c]) begin
          count <= count + 3'd1;
        end else if (take[c] && !write) begin
          count <= count - 3'd1;
        end
      end
    end

    assign not_empty[c] = count != 3'd0;
    assign miss_full[c] = count == 3'(CLASS_DEPTH);
    assign queue_head[c] = entry[read_pointer];
  end

  // round robin over the classes
  always_comb begin
    chosen = turn;

    for (int k = 3; k >= 0; k--) begin
      if (not_empty[2'(turn + 2'(k))]) begin
        chosen = 2'(turn + 2'(k));
      end
    end
  end

  assign out_free = !l1_req_valid || l1_req_ready;
  assign load = out_free && not_empty != 4'b0000;

  always_comb begin
    take = 4'b0000;
    take[chosen] = load;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l1_req_valid <= 1'b0;
      turn <= 2'd0;
    end else begin
      if (load) begin
        l1_req_valid <= 1'b1;
        turn <= chosen + 2'd1;
      end else if (l1_req_ready) begin
        l1_req_valid <= 1'b0;
      end
    end
  end

  // L1 request register
  // The block coordinates are rebuilt from the slot and tag. The set bits
  // of by are the set folded back with bx[5:1].
  logic                  out_clock;
  logic [4:0]            chosen_set;
  logic                  chosen_way;
  logic [TAG_BITS-1:0]   chosen_tag;

  assign {chosen_set, chosen_way, chosen_tag} = queue_head[chosen];

  txd_clock_gate u_out_gate (
    .clk      (clk),
    .enable   (load),
    .scan_en  (scan_en),
    .gated_clk(out_clock)
  );

  always_ff @(posedge out_clock) begin
    l1_req_id <= {chosen, chosen_set, chosen_way};
    l1_req_level <= chosen_tag[20:17];
    l1_req_bx <= {chosen_tag[16:6], chosen[0]};
    l1_req_by <= {chosen_tag[5:0], chosen_set ^ chosen_tag[10:6], chosen[1]};
  end

  assign miss_busy = not_empty != 4'b0000 || l1_req_valid;

endmodule
