module txd_pass_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        allocate,
  input  logic        allocate_first,
  input  logic        allocate_last,
  input  logic [1:0]  allocate_quad_en,
  input  logic [3:0]  allocate_block_valid,
  input  logic [31:0] allocate_slot,
  input  logic [3:0]  allocate_ready,
  input  logic [7:0]  allocate_texel_valid,
  input  logic [23:0] allocate_texel_bank,
  input  logic [7:0]  allocate_texel_column,
  input  logic [7:0]  allocate_bank_enable,
  input  logic [15:0] allocate_bank_class,
  input  logic        fill_done,
  input  logic [7:0]  fill_slot,
  input  logic        beat_sent,
  output logic        queue_full,
  output logic [7:0]  bank_read_enable,
  output logic [63:0] bank_read_slot,
  output logic        read_valid,
  output logic        read_first,
  output logic        read_last,
  output logic [1:0]  read_quad_en,
  output logic [7:0]  read_texel_valid,
  output logic [23:0] read_texel_bank,
  output logic [7:0]  read_texel_column,
  output logic        release_valid,
  output logic [3:0]  release_block_valid,
  output logic [31:0] release_slot,
  output logic        queue_busy
);

  import txd_pkg::*;

  localparam int DEPTH = PASS_QUEUE_DEPTH;

  // entry layout, slot fields {set, way} of classes 3 to 0 below the block valid bits
  localparam int ENTRY_BITS = 4 + 24 + 1 + 1 + 2 + 8 + 24 + 8 + 8 + 16;
  localparam int SLOT_LSB = ENTRY_BITS - 28;

  logic [DEPTH-1:0]                  tail;
  logic [DEPTH-1:0]                  head;
  logic [$clog2(DEPTH):0]            count;
  logic [$clog2(BEAT_CREDITS):0]     credits;
  logic [DEPTH-1:0][ENTRY_BITS-1:0]  entry;
  logic [DEPTH-1:0][3:0]             entry_ready;
  logic [ENTRY_BITS-1:0]             write_entry;
  logic [3:0][5:0]                   write_slot;
  logic [3:0]                        write_ready;
  logic [3:0]                        fill_class;
  logic                              issue;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      write_slot[c] = allocate_slot[8*c +: 6];
      fill_class[c] = fill_done && fill_slot[7:6] == 2'(c);
      write_ready[c] = !allocate_block_valid[c]
                    || allocate_ready[c]
                    || fill_class[c] && fill_slot[5:0] == write_slot[c];
    end
  end

  assign write_entry = {allocate_block_valid, write_slot, allocate_first, allocate_last, allocate_quad_en,
                        allocate_texel_valid, allocate_texel_bank, allocate_texel_column,
                        allocate_bank_enable, allocate_bank_class};

  // entries
  // Each entry keeps a ready bit per class, set by fill_done as it happens,
  // so the head decision never looks up slot state.
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic                  entry_clock;
    logic                  write;
    logic [3:0]            match;
    logic [ENTRY_BITS-1:0] stored;

    assign write = allocate && tail[i];

    txd_clock_gate u_gate (
      .clk      (clk),
      .enable   (write),
      .scan_en  (scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= write_entry;
    end

    assign entry[i] = stored;

    always_comb begin
      for (int c = 0; c < 4; c++) begin
        match[c] = fill_class[c] && entry[i][SLOT_LSB + 6*c +: 6] == fill_slot[5:0];
      end
    end

    always_ff @(posedge clk) begin
      if (write) begin
        entry_ready[i] <= write_ready;
      end else begin
        entry_ready[i] <= entry_ready[i] | match;
      end
    end
  end

  // head entry
  logic [ENTRY_BITS-1:0]  head_entry;
  logic [3:0]             head_ready_bits;
  logic [3:0]             head_block_valid;
  logic [3:0][5:0]        head_slot_low;
  logic                   head_first;
  logic                   head_last;
  logic [1:0]             head_quad_en;
  logic [7:0]             head_texel_valid;
  logic [23:0]            head_texel_bank;
  logic [7:0]             head_texel_column;
  logic [7:0]             head_bank_enable;
  logic [7:0][1:0]        head_bank_class;

  always_comb begin
    head_entry = '0;
    head_ready_bits = '0;

    for (int i = 0; i < DEPTH; i++) begin
      head_entry = head_entry | ({ENTRY_BITS{head[i]}} & entry[i]);
      head_ready_bits = head_ready_bits | ({4{head[i]}} & entry_ready[i]);
    end
  end

  assign {head_block_valid, head_slot_low, head_first, head_last, head_quad_en,
          head_texel_valid, head_texel_bank, head_texel_column,
          head_bank_enable, head_bank_class} = head_entry;

  // issue
  // A request's first pass takes an output credit, which the filter unit
  // gives back when it takes the beat. Later passes of the request use it.
  assign issue = count != 0
              && head_ready_bits == 4'b1111
              && (credits != 0 || !head_first);

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_read_enable[b] = issue && head_bank_enable[b];
      bank_read_slot[8*b +: 8] = {head_bank_class[b], head_slot_low[head_bank_class[b]]};
    end
  end

  // pointers, count and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= DEPTH'(1);
      head <= DEPTH'(1);
      count <= '0;
      credits <= ($clog2(BEAT_CREDITS)+1)'(BEAT_CREDITS);
    end else begin
      if (allocate) begin
        tail <= {tail[DEPTH-2:0], tail[DEPTH-1]};
      end

      if (issue) begin
        head <= {head[DEPTH-2:0], head[DEPTH-1]};
      end

      if (allocate && !issue) begin
        count <= count + 1'b1;
      end else if (issue && !allocate) begin
        count <= count - 1'b1;
      end

      if (issue && head_first && !beat_sent) begin
        credits <= credits - 1'b1;
      end else if (beat_sent && !(issue && head_first)) begin
        credits <= credits + 1'b1;
      end
    end
  end

  assign queue_full = count == ($clog2(DEPTH)+1)'(DEPTH);

  // read register (edge 4)
  // References are given back one cycle after the read, which only delays
  // a way becoming free.
  logic read_clock;
  logic [3:0] read_block_valid;
  logic [3:0][5:0] read_slot_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
  end

  txd_clock_gate u_read_gate (
    .clk      (clk),
    .enable   (issue),
    .scan_en  (scan_en),
    .gated_clk(read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_first <= head_first;
    read_last <= head_last;
    read_quad_en <= head_quad_en;
    read_texel_valid <= head_texel_valid;
    read_texel_bank <= head_texel_bank;
    read_texel_column <= head_texel_column;
    read_block_valid <= head_block_valid;
    read_slot_low <= head_slot_low;
  end

  assign release_valid = read_valid;
  assign release_block_valid = read_block_valid;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      release_slot[8*c +: 8] = {2'(c), read_slot_low[c]};
    end
  end

  assign queue_busy = count != 0 || read_valid;

endmodule
