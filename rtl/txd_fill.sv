module txd_fill #(parameter int DECODERS = txd_pkg::DECODERS) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         format,
  input  logic         l1_rsp_valid,
  output logic         l1_rsp_ready,
  input  logic [7:0]   l1_rsp_id,
  input  logic [127:0] l1_rsp_data,
  input  logic [255:0] slot_pending,
  output logic         fill_done,
  output logic [7:0]   fill_slot,
  output logic         fill_idle,
  output logic         stray_return,
  output logic [7:0]   bank_write_enable,
  output logic [63:0]  bank_write_slot,
  output logic [511:0] bank_write_data,
  input  logic [7:0]   bank_write_lost
);

  // Four entries cover the loop from the ready register through the pin and
  // north registers, so a return offered every clock is taken every clock while
  // the decoders keep up.
  localparam int BUFFER_DEPTH = 4;

  logic         return_accept;
  logic         pin_valid;
  logic [7:0]   pin_id;
  logic [127:0] pin_data;
  logic         pin_clock;
  logic         north_valid;
  logic [7:0]   north_id;
  logic [127:0] north_data;
  logic         north_clock;
  logic         north_seen;

  logic [7:0]   buffer_id [BUFFER_DEPTH];
  logic [127:0] buffer_data [BUFFER_DEPTH];
  logic [BUFFER_DEPTH-1:0] buffer_clock;
  logic [1:0]   buffer_write_pointer;
  logic [1:0]   buffer_read_pointer;
  logic [2:0]   buffer_count;
  logic [3:0]   return_load;

  logic [DECODERS-1:0] decoder_ready;
  logic [DECODERS-1:0] decoder_first_ready;
  logic [DECODERS-1:0] decoder_start;
  logic [DECODERS-1:0] decoder_row_valid;
  logic [1:0]   decoder_row [DECODERS];
  logic [7:0]   decoder_row_slot [DECODERS];
  logic [127:0] decoder_row_texels [DECODERS];
  logic         start;
  logic [3:0]   blocks_in_flight;
  logic         fill_done_previous;

  logic         stall;
  logic         any_lost;
  logic [3:0]   incoming_valid;
  logic [7:0]   incoming_slot [4];
  logic [127:0] incoming_texels [4];
  logic [3:0]   row_conflict;
  logic [3:0]   write_load;
  logic [7:0]   write_slot [4];
  logic [127:0] write_texels [4];
  logic [3:0]   write_clock;
  logic [3:0]   skid_valid;
  logic [3:0]   skid_load;
  logic [7:0]   skid_slot [4];
  logic [127:0] skid_texels [4];
  logic [3:0]   skid_clock;

  // south edge register
  assign return_accept = l1_rsp_valid & l1_rsp_ready;

  txd_clock_gate u_pin_clock_gate (
    .clk      (clk),
    .enable   (return_accept),
    .scan_en  (scan_en),
    .gated_clk(pin_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      pin_valid <= 1'b0;
    else
      pin_valid <= return_accept;
  end

  always_ff @(posedge pin_clock) begin
    pin_id <= l1_rsp_id;
    pin_data <= l1_rsp_data;
  end

  // north band register, dropping returns for slots that are not pending
  txd_clock_gate u_north_clock_gate (
    .clk      (clk),
    .enable   (pin_valid),
    .scan_en  (scan_en),
    .gated_clk(north_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      north_valid <= 1'b0;
    else
      north_valid <= pin_valid & slot_pending[pin_id];
  end

  always_ff @(posedge north_clock) begin
    north_id <= pin_id;
    north_data <= pin_data;
  end

  // A return whose slot was not pending is dropped and reported. The report
  // is taken a cycle later from north_valid, so that no second read of
  // slot_pending joins the pin register's path.
  always_ff @(posedge clk) begin
    if (!rst_n)
      north_seen <= 1'b0;
    else
      north_seen <= pin_valid;
  end

  assign stray_return = north_seen & ~north_valid;

  // return buffer
  for (genvar e = 0; e < BUFFER_DEPTH; e++) begin : gen_entry
    txd_clock_gate u_clock_gate (
      .clk      (clk),
      .enable   (north_valid & (buffer_write_pointer == 2'(e))),
      .scan_en  (scan_en),
      .gated_clk(buffer_clock[e])
    );

    logic [7:0]   id;
    logic [127:0] data;

    always_ff @(posedge buffer_clock[e]) begin
      id <= north_id;
      data <= north_data;
    end

    assign buffer_id[e] = id;
    assign buffer_data[e] = data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_write_pointer <= 2'd0;
      buffer_read_pointer <= 2'd0;
      buffer_count <= 3'd0;
    end
    else begin
      buffer_write_pointer <= buffer_write_pointer + 2'(north_valid);
      buffer_read_pointer <= buffer_read_pointer + 2'(start);
      buffer_count <= buffer_count + 3'(north_valid) - 3'(start);
    end
  end

  // ready counts the return that may be taken while it is high
  assign return_load = 4'(buffer_count) + 4'(north_valid) + 4'(pin_valid) + 4'(l1_rsp_ready);

  always_ff @(posedge clk) begin
    if (!rst_n)
      l1_rsp_ready <= 1'b0;
    else
      l1_rsp_ready <= return_load <= 4'(BUFFER_DEPTH - 1) + 4'(start);
  end

  // dispatch to the lowest free decoder
  assign decoder_first_ready = decoder_ready & (~decoder_ready + 1'b1);
  assign start = (buffer_count != 3'd0) & ~stall & (decoder_ready != '0);
  assign decoder_start = decoder_first_ready & {DECODERS{start}};

  for (genvar d = 0; d < DECODERS; d++) begin : gen_decoder
    txd_decoder u_decoder (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .stall     (stall),
      .start     (decoder_start[d]),
      .format    (format),
      .block     (buffer_data[buffer_read_pointer]),
      .slot      (buffer_id[buffer_read_pointer]),
      .ready     (decoder_ready[d]),
      .row_valid (decoder_row_valid[d]),
      .row       (decoder_row[d]),
      .row_slot  (decoder_row_slot[d]),
      .row_texels(decoder_row_texels[d])
    );
  end

  // Blocks between dispatch and their last row write. The count drops a cycle
  // after fill_done to keep bank_write_lost out of the adder.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_done_previous <= 1'b0;
      blocks_in_flight <= 4'd0;
    end
    else begin
      fill_done_previous <= fill_done;
      blocks_in_flight <= blocks_in_flight + 4'(start) - 4'(fill_done_previous);
    end
  end

  assign fill_idle = ~pin_valid & ~north_valid & (buffer_count == 3'd0) & (blocks_in_flight == 4'd0);

  // gather rows by row number
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      incoming_valid[r] = 1'b0;
      incoming_slot[r] = 8'd0;
      incoming_texels[r] = 128'd0;
      row_conflict[r] = 1'b0;
      for (int d = 0; d < DECODERS; d++) begin
        if (decoder_row_valid[d] && decoder_row[d] == 2'(r)) begin
          row_conflict[r] = row_conflict[r] | incoming_valid[r];
          incoming_valid[r] = 1'b1;
          incoming_slot[r] = incoming_slot[r] | decoder_row_slot[d];
          incoming_texels[r] = incoming_texels[r] | decoder_row_texels[d];
        end
      end
      incoming_valid[r] = incoming_valid[r] & ~stall;
    end
  end

  // A lost write is retried from the write register while the rows that the
  // decoders delivered in the same cycle wait in the skid register. The
  // decoders see only the registered stall, so bank_write_lost reaches no
  // decoder register within the cycle.
  assign any_lost = bank_write_lost != 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      stall <= 1'b0;
    else if (stall)
      stall <= any_lost;
    else
      stall <= any_lost & (incoming_valid != 4'd0);
  end

  for (genvar r = 0; r < 4; r++) begin : gen_row
    assign write_load[r] = ~any_lost & (stall ? skid_valid[r] : incoming_valid[r]);
    assign skid_load[r] = ~stall & any_lost & incoming_valid[r];

    // write register
    always_ff @(posedge clk) begin
      if (!rst_n)
        bank_write_enable[2*r +: 2] <= 2'b00;
      else if (any_lost)
        bank_write_enable[2*r +: 2] <= bank_write_lost[2*r +: 2];
      else
        bank_write_enable[2*r +: 2] <= {2{stall ? skid_valid[r] : incoming_valid[r]}};
    end

    txd_clock_gate u_write_clock_gate (
      .clk      (clk),
      .enable   (write_load[r]),
      .scan_en  (scan_en),
      .gated_clk(write_clock[r])
    );

    logic [7:0]   slot;
    logic [127:0] texels;

    always_ff @(posedge write_clock[r]) begin
      slot <= stall ? skid_slot[r] : incoming_slot[r];
      texels <= stall ? skid_texels[r] : incoming_texels[r];
    end

    assign write_slot[r] = slot;
    assign write_texels[r] = texels;

    assign bank_write_slot[16*r +: 8] = write_slot[r];
    assign bank_write_slot[16*r + 8 +: 8] = write_slot[r];
    assign bank_write_data[128*r +: 128] = write_texels[r];

    // skid register
    always_ff @(posedge clk) begin
      if (!rst_n)
        skid_valid[r] <= 1'b0;
      else if (!stall && any_lost)
        skid_valid[r] <= incoming_valid[r];
      else if (stall && !any_lost)
        skid_valid[r] <= 1'b0;
    end

    txd_clock_gate u_skid_clock_gate (
      .clk      (clk),
      .enable   (skid_load[r]),
      .scan_en  (scan_en),
      .gated_clk(skid_clock[r])
    );

    logic [7:0]   held_slot;
    logic [127:0] held_texels;

    always_ff @(posedge skid_clock[r]) begin
      held_slot <= incoming_slot[r];
      held_texels <= incoming_texels[r];
    end

    assign skid_slot[r] = held_slot;
    assign skid_texels[r] = held_texels;
  end

  // Row 3 completes a block. Rows 0 to 2 of it went through the write register
  // in earlier loads, and a load happens only once every write in it is done.
  assign fill_done = (bank_write_enable[7:6] != 2'b00) & (bank_write_lost[7:6] == 2'b00);
  assign fill_slot = write_slot[3];

  // running decoders never share a row, and no return waits for buffer space
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (row_conflict == 4'd0);
      assert (!(north_valid && buffer_count == 3'(BUFFER_DEPTH)));
      assert (!(start && blocks_in_flight == 4'd15));
    end
  end

endmodule
