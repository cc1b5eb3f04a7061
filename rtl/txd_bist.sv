module txd_bist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         run,
  input  logic         clear,

  output logic         bist_enable,
  output logic         bist_write,
  output logic [7:0]   bist_address,
  output logic [63:0]  bist_data,
  output logic         tag_bist_read_enable,
  output logic [4:0]   tag_bist_read_address,
  output logic         tag_bist_write_enable,
  output logic [4:0]   tag_bist_write_address,
  output logic [45:0]  tag_bist_write_data,

  input  logic [511:0] bank_read_data,
  input  logic [183:0] tag_read_data,
  output logic         done,
  output logic [11:0]  fail
);

  import txd_pkg::*;

  // March C- elements in order
  localparam logic [2:0] ELEMENT_WRITE_ZERO = 3'd0;
  localparam logic [2:0] ELEMENT_UP_READ_ZERO = 3'd1;
  localparam logic [2:0] ELEMENT_UP_READ_ONE = 3'd2;
  localparam logic [2:0] ELEMENT_DOWN_READ_ZERO = 3'd3;
  localparam logic [2:0] ELEMENT_DOWN_READ_ONE = 3'd4;
  localparam logic [2:0] ELEMENT_READ_ZERO = 3'd5;

  logic started;
  logic sequencing;
  logic [2:0] element;
  logic [7:0] address;
  logic second_operation;

  logic descending;
  logic two_operations;
  logic read_operation;
  logic operation_value;
  logic tag_operation;
  logic last_address;
  logic last_operation;
  logic [2:0] next_element;
  logic next_descending;

  logic bank_compare;
  logic tag_compare;
  logic expected;
  logic bank_compare_late;
  logic tag_compare_late;
  logic expected_late;
  logic [BANKS-1:0] bank_mismatch;
  logic [CLASSES-1:0] tag_mismatch;

  // current operation
  assign descending = (element == ELEMENT_DOWN_READ_ZERO) || (element == ELEMENT_DOWN_READ_ONE);
  assign two_operations = (element != ELEMENT_WRITE_ZERO) && (element != ELEMENT_READ_ZERO);
  assign read_operation = (element != ELEMENT_WRITE_ZERO) && !second_operation;

  // r1 in elements 2 and 4, w1 in elements 1 and 3
  always_comb begin
    if (read_operation) begin
      operation_value = (element == ELEMENT_UP_READ_ONE) || (element == ELEMENT_DOWN_READ_ONE);
    end else begin
      operation_value = (element == ELEMENT_UP_READ_ZERO) || (element == ELEMENT_DOWN_READ_ZERO);
    end
  end

  // The tag arrays run the same sequence on the low 32 addresses of each element.
  assign tag_operation = (address[7:SET_BITS] == '0);

  // next address and element
  assign last_address = descending ? (address == 8'd0) : (address == 8'd255);
  assign last_operation = !two_operations || second_operation;
  assign next_element = element + 3'd1;
  assign next_descending = (next_element == ELEMENT_DOWN_READ_ZERO) || (next_element == ELEMENT_DOWN_READ_ONE);

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      started <= 1'b0;
      sequencing <= 1'b0;
      element <= ELEMENT_WRITE_ZERO;
      address <= '0;
      second_operation <= 1'b0;
    end else if (!started) begin
      started <= 1'b1;
      sequencing <= 1'b1;
    end else if (sequencing) begin
      if (!last_operation) begin
        second_operation <= 1'b1;
      end else begin
        second_operation <= 1'b0;
        if (!last_address) begin
          address <= descending ? address - 8'd1 : address + 8'd1;
        end else if (element == ELEMENT_READ_ZERO) begin
          sequencing <= 1'b0;
        end else begin
          element <= next_element;
          address <= next_descending ? 8'd255 : 8'd0;
        end
      end
    end
  end

  // operation registers
  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      bist_enable <= 1'b0;
      bist_write <= 1'b0;
      bist_address <= '0;
      bist_data <= '0;
      tag_bist_read_enable <= 1'b0;
      tag_bist_read_address <= '0;
      tag_bist_write_enable <= 1'b0;
      tag_bist_write_address <= '0;
      tag_bist_write_data <= '0;
      bank_compare <= 1'b0;
      tag_compare <= 1'b0;
      expected <= 1'b0;
    end else begin
      bist_enable <= sequencing;
      bist_write <= !read_operation;
      bist_address <= address;
      bist_data <= {BANK_BITS{operation_value}};
      tag_bist_read_enable <= sequencing && tag_operation && read_operation;
      tag_bist_read_address <= address[SET_BITS-1:0];
      tag_bist_write_enable <= sequencing && tag_operation && !read_operation;
      tag_bist_write_address <= address[SET_BITS-1:0];
      tag_bist_write_data <= {TAG_ARRAY_BITS{operation_value}};
      bank_compare <= sequencing && read_operation;
      tag_compare <= sequencing && tag_operation && read_operation;
      expected <= operation_value;
    end
  end

  // The macros sample an operation one edge after it is registered, and their
  // read data is compared at the edge after that.
  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      bank_compare_late <= 1'b0;
      tag_compare_late <= 1'b0;
      expected_late <= 1'b0;
    end else begin
      bank_compare_late <= bank_compare;
      tag_compare_late <= tag_compare;
      expected_late <= expected;
    end
  end

  // every March C- word is all zeros or all ones, so a reduction tree compares
  for (genvar b = 0; b < BANKS; b++) begin : gen_bank_compare
    logic any_one;
    logic all_ones;
    assign any_one = |bank_read_data[BANK_BITS*b +: BANK_BITS];
    assign all_ones = &bank_read_data[BANK_BITS*b +: BANK_BITS];
    assign bank_mismatch[b] = expected_late ? !all_ones : any_one;
  end

  for (genvar c = 0; c < CLASSES; c++) begin : gen_tag_compare
    logic any_one;
    logic all_ones;
    assign any_one = |tag_read_data[TAG_ARRAY_BITS*c +: TAG_ARRAY_BITS];
    assign all_ones = &tag_read_data[TAG_ARRAY_BITS*c +: TAG_ARRAY_BITS];
    assign tag_mismatch[c] = expected_late ? !all_ones : any_one;
  end

  // result of the last run
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      done <= 1'b0;
      fail <= '0;
    end else begin
      if (run && started && !sequencing && !bank_compare && !bank_compare_late) begin
        done <= 1'b1;
      end

      if (bank_compare_late) begin
        fail[BANKS-1:0] <= fail[BANKS-1:0] | bank_mismatch;
      end
      if (tag_compare_late) begin
        fail[MACROS-1:BANKS] <= fail[MACROS-1:BANKS] | tag_mismatch;
      end
    end
  end

endmodule
