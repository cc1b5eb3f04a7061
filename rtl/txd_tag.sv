module txd_tag (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         pass_valid,
  input  logic         pass_first,
  input  logic         pass_last,
  input  logic [1:0]   pass_quad_en,
  input  logic [3:0]   pass_block_valid,
  input  logic [83:0]  pass_tag,
  input  logic [19:0]  pass_set,
  input  logic [7:0]   pass_texel_valid,
  input  logic [15:0]  pass_texel_class,
  input  logic [23:0]  pass_texel_bank,
  input  logic [7:0]   pass_texel_column,
  output logic         pass_accept,
  input  logic [255:0] slot_live,
  input  logic [255:0] slot_valid,
  input  logic [255:0] slot_free,
  input  logic         fill_done,
  input  logic [7:0]   fill_slot,
  input  logic [3:0]   miss_full,
  input  logic         queue_full,
  input  logic         clear_lru,
  output logic         allocate,
  output logic         allocate_first,
  output logic         allocate_last,
  output logic [1:0]   allocate_quad_en,
  output logic [3:0]   allocate_block_valid,
  output logic [3:0]   allocate_miss,
  output logic [31:0]  allocate_slot,
  output logic [83:0]  allocate_tag,
  output logic [3:0]   allocate_ready,
  output logic [7:0]   allocate_texel_valid,
  output logic [23:0]  allocate_texel_bank,
  output logic [7:0]   allocate_texel_column,
  output logic [7:0]   allocate_bank_enable,
  output logic [15:0]  allocate_bank_class,
  output logic         lookup_busy,
  input  logic         bist_active,
  input  logic         tag_bist_read_enable,
  input  logic [4:0]   tag_bist_read_address,
  input  logic         tag_bist_write_enable,
  input  logic [4:0]   tag_bist_write_address,
  input  logic [45:0]  tag_bist_write_data,
  output logic [183:0] tag_read_data
);

  import txd_pkg::*;

  logic stall;
  logic hold_lookup;

  // lookup register (edge 1)
  logic                lookup_valid;
  logic                lookup_first;
  logic                lookup_last;
  logic [1:0]          lookup_quad_en;
  logic [3:0]          lookup_block_valid;
  logic [3:0][20:0]    lookup_tag;
  logic [3:0][4:0]     lookup_set;
  logic [7:0]          lookup_texel_valid;
  logic [7:0][1:0]     lookup_texel_class;
  logic [7:0][2:0]     lookup_texel_bank;
  logic [7:0]          lookup_texel_column;
  logic                lookup_clock;

  assign hold_lookup = lookup_valid && stall;
  assign pass_accept = !hold_lookup;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else if (!hold_lookup) begin
      lookup_valid <= pass_valid;
    end
  end

  txd_clock_gate u_lookup_gate (
    .clk      (clk),
    .enable   (pass_accept && pass_valid),
    .scan_en  (scan_en),
    .gated_clk(lookup_clock)
  );

  always_ff @(posedge lookup_clock) begin
    lookup_first <= pass_first;
    lookup_last <= pass_last;
    lookup_quad_en <= pass_quad_en;
    lookup_block_valid <= pass_block_valid;
    lookup_tag <= pass_tag;
    lookup_set <= pass_set;
    lookup_texel_valid <= pass_texel_valid;
    lookup_texel_class <= pass_texel_class;
    lookup_texel_bank <= pass_texel_bank;
    lookup_texel_column <= pass_texel_column;
  end

  // tag array read
  // A held lookup reads its own sets again every cycle, so the word it
  // compares on the cycle it moves on is at most one cycle old, and any
  // younger write is still in the compare or allocated register.
  logic [3:0][4:0]   read_set;
  logic [3:0]        read_enable;
  logic [3:0][45:0]  array_data;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      read_set[c] = hold_lookup ? lookup_set[c] : pass_set[SET_BITS*c +: SET_BITS];
      read_enable[c] = hold_lookup ? lookup_block_valid[c] : pass_valid && pass_block_valid[c];
    end
  end

  // compare register (edge 2)
  logic                compare_valid;
  logic                compare_first;
  logic                compare_last;
  logic [1:0]          compare_quad_en;
  logic [3:0]          compare_block_valid;
  logic [3:0]          compare_hit;
  logic [3:0]          compare_miss;
  logic [3:0][20:0]    compare_tag;
  logic [3:0][4:0]     compare_set;
  logic [3:0]          compare_way;
  logic [3:0]          compare_ready;
  logic [3:0]          compare_victim_ok;
  logic [7:0]          compare_texel_valid;
  logic [7:0][2:0]     compare_texel_bank;
  logic [7:0]          compare_texel_column;
  logic [7:0]          compare_bank_enable;
  logic [7:0][1:0]     compare_bank_class;
  logic                compare_clock;

  assign compare_miss = compare_block_valid & ~compare_hit;

  // allocated register (edge 3), kept only for the bypass and victim skip
  logic [3:0]          allocated_used;
  logic [3:0]          allocated_miss;
  logic [3:0][20:0]    allocated_tag;
  logic [3:0][4:0]     allocated_set;
  logic [3:0]          allocated_way;
  logic                allocated_clock;

  // allocation stalls
  assign stall = compare_valid
              && ((compare_miss & ~compare_victim_ok) != 4'b0000
               || (compare_miss & miss_full) != 4'b0000
               || queue_full);
  assign allocate = compare_valid && !stall;

  // compare with the arrays and with the two allocations in flight
  logic [3:0]  lookup_hit;
  logic [3:0]  lookup_hit_way;
  logic [3:0]  lookup_ready;

  always_comb begin
    logic [1:0]  live;
    logic [1:0]  valid;
    logic [1:0]  array_match;
    logic [1:0]  array_hit;
    logic [1:0]  compare_replace;
    logic [1:0]  allocated_replace;
    logic        compare_match;
    logic        allocated_match;
    logic        compare_same_set;
    logic        allocated_same_set;
    logic [7:0]  hit_slot;
    logic [45:0] array_word;

    for (int c = 0; c < 4; c++) begin
      // The word is copied out before its part select, because Icarus
      // accepts a loop variable only as the last index of a packed array.
      array_word = array_data[c];

      compare_same_set = compare_valid && compare_miss[c] && compare_set[c] == lookup_set[c];
      allocated_same_set = allocated_miss[c] && allocated_set[c] == lookup_set[c];
      compare_match = compare_same_set && compare_tag[c] == lookup_tag[c];
      allocated_match = allocated_same_set && allocated_tag[c] == lookup_tag[c];

      for (int w = 0; w < 2; w++) begin
        live[w] = slot_live[64*c + 2*lookup_set[c] + w];
        valid[w] = slot_valid[64*c + 2*lookup_set[c] + w];
        array_match[w] = live[w] && array_word[23*w +: 21] == lookup_tag[c];
        compare_replace[w] = compare_same_set && compare_way[c] == 1'(w);
        allocated_replace[w] = allocated_same_set && allocated_way[c] == 1'(w);
        array_hit[w] = array_match[w] && !compare_replace[w] && !allocated_replace[w];
      end

      lookup_hit[c] = lookup_block_valid[c] && (compare_match || allocated_match || array_hit != 2'b00);

      if (compare_match) begin
        lookup_hit_way[c] = compare_way[c];
      end else if (allocated_match) begin
        lookup_hit_way[c] = allocated_way[c];
      end else begin
        lookup_hit_way[c] = array_hit[1];
      end

      hit_slot = {2'(c), lookup_set[c], lookup_hit_way[c]};
      lookup_ready[c] = lookup_hit[c] && !compare_match && !allocated_match && valid[lookup_hit_way[c]]
                     || lookup_hit[c] && fill_done && fill_slot == hit_slot;
    end
  end

  // victim choice
  // A stalled compare register chooses again every cycle from the current
  // slot state. Ways used by a pass in the compare or allocated register are
  // skipped because their references are not yet counted in the slot state.
  logic [3:0]  victim_ok;
  logic [3:0]  victim_way;
  logic [3:0][31:0] lru;

  always_comb begin
    logic [4:0] target_set;
    logic [1:0] free;
    logic [1:0] skip;
    logic [1:0] candidate;
    logic [31:0] class_lru;

    for (int c = 0; c < 4; c++) begin
      target_set = stall ? compare_set[c] : lookup_set[c];
      class_lru = lru[c];

      for (int w = 0; w < 2; w++) begin
        free[w] = slot_free[64*c + 2*target_set + w];
        skip[w] = allocated_used[c] && allocated_set[c] == target_set && allocated_way[c] == 1'(w)
               || !stall && compare_valid && compare_block_valid[c] && compare_set[c] == target_set && compare_way[c] == 1'(w);
      end

      candidate = free & ~skip;
      victim_ok[c] = candidate != 2'b00;
      victim_way[c] = candidate == 2'b11 ? class_lru[target_set] : candidate[1];
    end
  end

  // banks of the pass
  logic [7:0]       lookup_bank_enable;
  logic [7:0][1:0]  lookup_bank_class;

  always_comb begin
    lookup_bank_enable = '0;
    lookup_bank_class = '0;

    for (int b = 0; b < 8; b++) begin
      for (int t = 0; t < 8; t++) begin
        if (lookup_texel_valid[t] && lookup_texel_bank[t] == 3'(b)) begin
          lookup_bank_enable[b] = 1'b1;
          lookup_bank_class[b] = lookup_bank_class[b] | lookup_texel_class[t];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else if (!stall) begin
      compare_valid <= lookup_valid;
    end
  end

  txd_clock_gate u_compare_gate (
    .clk      (clk),
    .enable   (!stall && lookup_valid),
    .scan_en  (scan_en),
    .gated_clk(compare_clock)
  );

  always_ff @(posedge compare_clock) begin
    compare_first <= lookup_first;
    compare_last <= lookup_last;
    compare_quad_en <= lookup_quad_en;
    compare_block_valid <= lookup_block_valid;
    compare_hit <= lookup_hit;
    compare_tag <= lookup_tag;
    compare_set <= lookup_set;
    compare_texel_valid <= lookup_texel_valid;
    compare_texel_bank <= lookup_texel_bank;
    compare_texel_column <= lookup_texel_column;
    compare_bank_enable <= lookup_bank_enable;
    compare_bank_class <= lookup_bank_class;
  end

  // way, victim and ready bits stay live while the compare register waits
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (!stall) begin
        compare_way[c] <= lookup_hit[c] ? lookup_hit_way[c] : victim_way[c];
        compare_victim_ok[c] <= victim_ok[c];
        compare_ready[c] <= lookup_ready[c];
      end else begin
        if (compare_miss[c]) begin
          compare_way[c] <= victim_way[c];
          compare_victim_ok[c] <= victim_ok[c];
        end

        if (fill_done && fill_slot == {2'(c), compare_set[c], compare_way[c]} && compare_hit[c]) begin
          compare_ready[c] <= 1'b1;
        end
      end
    end
  end

  // allocated register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocated_used <= 4'b0000;
      allocated_miss <= 4'b0000;
    end else begin
      allocated_used <= allocate ? compare_block_valid : 4'b0000;
      allocated_miss <= allocate ? compare_miss : 4'b0000;
    end
  end

  txd_clock_gate u_allocated_gate (
    .clk      (clk),
    .enable   (allocate),
    .scan_en  (scan_en),
    .gated_clk(allocated_clock)
  );

  always_ff @(posedge allocated_clock) begin
    allocated_tag <= compare_tag;
    allocated_set <= compare_set;
    allocated_way <= compare_way;
  end

  // lru: one bit per set and class naming the way to replace first
  for (genvar c = 0; c < 4; c++) begin : gen_lru
    always_ff @(posedge clk) begin
      if (!rst_n || clear_lru) begin
        lru[c] <= '0;
      end else if (allocate && compare_block_valid[c]) begin
        lru[c][compare_set[c]] <= !compare_way[c];
      end
    end
  end

  // allocation outputs
  assign allocate_first = compare_first;
  assign allocate_last = compare_last;
  assign allocate_quad_en = compare_quad_en;
  assign allocate_block_valid = compare_block_valid;
  assign allocate_miss = compare_miss;
  assign allocate_tag = compare_tag;
  assign allocate_ready = compare_ready;
  assign allocate_texel_valid = compare_texel_valid;
  assign allocate_texel_bank = compare_texel_bank;
  assign allocate_texel_column = compare_texel_column;
  assign allocate_bank_enable = compare_bank_enable;
  assign allocate_bank_class = compare_bank_class;
  assign lookup_busy = lookup_valid || compare_valid;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      allocate_slot[8*c +: 8] = {2'(c), compare_set[c], compare_way[c]};
    end
  end

  // tag arrays
  // The miss's tag write leaves the compare register with the allocation and
  // lands at edge 3. The BIST multiplexer is the last gate on every pin.
  for (genvar c = 0; c < 4; c++) begin : gen_array
    logic        write_enable;
    logic [45:0] write_data;
    logic [45:0] write_mask;

    assign write_enable = allocate && compare_miss[c];
    assign write_data = {2'b00, compare_tag[c], 2'b00, compare_tag[c]};
    assign write_mask = compare_way[c] ? {{23{1'b1}}, 23'd0} : {23'd0, {23{1'b1}}};

    fakeregfile_32x46 u_array (
      .rdata_out(array_data[c]),
      .raddr_in (bist_active ? tag_bist_read_address : read_set[c]),
      .ren_in   (bist_active ? tag_bist_read_enable : read_enable[c]),
      .wdata_in (bist_active ? tag_bist_write_data : write_data),
      .waddr_in (bist_active ? tag_bist_write_address : compare_set[c]),
      .wen_in   (bist_active ? tag_bist_write_enable : write_enable),
      .wmask_in (bist_active ? {46{1'b1}} : write_mask),
      .rclk     (clk),
      .wclk     (clk)
    );

    assign tag_read_data[TAG_ARRAY_BITS*c +: TAG_ARRAY_BITS] = array_data[c];
  end

endmodule
