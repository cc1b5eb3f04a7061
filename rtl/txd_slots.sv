module txd_slots (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         allocate,
  input  logic [3:0]   allocate_block_valid,
  input  logic [3:0]   allocate_miss,
  input  logic [31:0]  allocate_slot,
  input  logic         release_valid,
  input  logic [3:0]   release_block_valid,
  input  logic [31:0]  release_slot,
  input  logic         fill_done,
  input  logic [7:0]   fill_slot,
  input  logic         clear_slots,
  output logic [255:0] slot_pending,
  output logic [255:0] slot_live,
  output logic [255:0] slot_valid,
  output logic [255:0] slot_free,
  output logic         any_pending
);

  // Slot s belongs to class s[7:6], so only that class's allocation and
  // release fields can name it.
  for (genvar s = 0; s < 256; s++) begin : gen_slot
    localparam int C = s / 64;

    logic       pending;
    logic       valid;
    logic [5:0] references;
    logic       take;
    logic       make_pending;
    logic       give_back;
    logic       fill;

    assign take = allocate && allocate_block_valid[C] && allocate_slot[8*C +: 8] == 8'(s);
    assign make_pending = take && allocate_miss[C];
    assign give_back = release_valid && release_block_valid[C] && release_slot[8*C +: 8] == 8'(s);
    assign fill = fill_done && fill_slot == 8'(s) && pending;

    always_ff @(posedge clk) begin
      if (!rst_n || clear_slots) begin
        pending <= 1'b0;
        valid <= 1'b0;
        references <= 6'd0;
      end else begin
        if (make_pending) begin
          pending <= 1'b1;
          valid <= 1'b0;
        end else if (fill) begin
          pending <= 1'b0;
          valid <= 1'b1;
        end

        if (take && !give_back) begin
          references <= references + 6'd1;
        end else if (give_back && !take) begin
          references <= references - 6'd1;
        end
      end
    end

    assign slot_pending[s] = pending;
    assign slot_valid[s] = valid;
    assign slot_live[s] = pending || valid;
    assign slot_free[s] = !pending && references == 6'd0;
  end

  assign any_pending = slot_pending != 256'd0;

endmodule
