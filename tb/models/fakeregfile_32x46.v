// Every model adds its accesses to these counts, by macro number (banks 0 to 7, then tag arrays 0 to 3), so
// that the bench can compare them with what BIST and each pass need. Both models carry the package, since
// either may be compiled first.
`ifndef TXD_MACRO_ACTIVITY
`define TXD_MACRO_ACTIVITY
package txd_macro_activity;
  int unsigned macro_reads [12];
  int unsigned macro_writes [12];
  bit          macro_known [12];
endpackage
`endif

module fakeregfile_32x46 (
  rdata_out,
  raddr_in,
  ren_in,
  wdata_in,
  waddr_in,
  wen_in,
  wmask_in,
  rclk,
  wclk
);

  import txd_macro_activity::*;

  output reg [45:0] rdata_out;
  input      [4:0]  raddr_in;
  input             ren_in;
  input      [45:0] wdata_in;
  input      [4:0]  waddr_in;
  input             wen_in;
  input      [45:0] wmask_in;
  input             rclk;
  input             wclk;

  reg [45:0]   memory [0:31];
  reg [45:0]   stuck_ones;
  reg [45:0]   stuck_zeros;
  reg [4095:0] fault_text;
  reg [4095:0] path;
  integer      i;
  integer      macro_number;
  reg [4095:0] macro_name;

  // the fault hook also has to match escaped instance names of a flat netlist
  function contains;
    input [4095:0] text;
    input [4095:0] pattern;
    integer text_length;
    integer pattern_length;
    integer start;
    integer k;
    reg     equal;
    begin
      text_length = 0;
      pattern_length = 0;
      for (k = 0; k < 512; k = k + 1) begin
        if (text[8*k +: 8] != 8'd0)
          text_length = k + 1;
        if (pattern[8*k +: 8] != 8'd0)
          pattern_length = k + 1;
      end
      contains = 1'b0;
      for (start = 0; start + pattern_length <= text_length; start = start + 1) begin
        equal = 1'b1;
        for (k = 0; k < pattern_length; k = k + 1)
          if (text[8*(start + k) +: 8] != pattern[8*k +: 8])
            equal = 1'b0;
        if (equal && pattern_length > 0)
          contains = 1'b1;
      end
    end
  endfunction

  // The list is split at commas, and each entry at colons into a part of an instance path, a read bit and the
  // value it is stuck at (bank[3]:27:0). An entry of a path part alone sticks bit 0 at 1.
  task add_faults;
    input [4095:0] text;
    reg   [4095:0] name;
    reg   [7:0]    character;
    integer        field;
    integer        bit_index;
    integer        value;
    integer        k;
    begin
      name = 0;
      field = 0;
      bit_index = 0;
      value = 1;
      for (k = 512; k >= 0; k = k - 1) begin
        if (k == 0)
          character = ",";
        else
          character = text[8*(k-1) +: 8];

        if (character == ",") begin
          if (name != 0 && contains(path, name)) begin
            if (value != 0)
              stuck_ones = stuck_ones | ({45'd0, 1'b1} << bit_index);
            else
              stuck_zeros = stuck_zeros | ({45'd0, 1'b1} << bit_index);
            $display("fakeregfile_32x46 %0s: read bit %0d stuck at %0d", path, bit_index, value != 0);
          end
          name = 0;
          field = 0;
          bit_index = 0;
          value = 1;
        end
        else if (character == ":") begin
          field = field + 1;
          if (field == 2)
            value = 0;
        end
        else if (character != 8'd0) begin
          if (field == 0)
            name = {name[4087:0], character};
          else if (field == 1)
            bit_index = bit_index * 10 + character - "0";
          else
            value = value * 10 + character - "0";
        end
      end
    end
  endtask

  initial begin
    stuck_ones = 0;
    stuck_zeros = 0;
    fault_text = 0;
    $sformat(path, "%m");

    // macro number from the instance path, as the fault hook matches it
    macro_number = -1;
    for (i = 0; i < 4; i = i + 1) begin
      $sformat(macro_name, "array[%0d]", i);
      if (contains(path, macro_name))
        macro_number = 8 + i;
    end
    if (macro_number >= 0)
      macro_known[macro_number] = 1'b1;

    if ($value$plusargs("macro_fault=%s", fault_text))
      add_faults(fault_text);
  end

  // unknown controls corrupt the array; written without x constants for two-state simulators
  wire write_unknown = ^{wen_in, waddr_in} !== 1'b0 && ^{wen_in, waddr_in} !== 1'b1;
  wire read_unknown = ^{ren_in, raddr_in} !== 1'b0 && ^{ren_in, raddr_in} !== 1'b1;

  // a write changes only the masked bits
  always @(posedge wclk) begin
    if (wen_in !== 1'b0 && write_unknown) begin
      for (i = 0; i < 32; i = i + 1)
        memory[i] <= {46{1'bx}};
    end
    else if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // a read of the word written at the same edge returns the old word
  always @(posedge rclk) begin
    if (ren_in !== 1'b0 && read_unknown)
      rdata_out <= {46{1'bx}};
    else if (ren_in)
      rdata_out <= (memory[raddr_in] | stuck_ones) & ~stuck_zeros;
  end

  // access counts
  always @(posedge wclk)
    if (macro_number >= 0 && wen_in === 1'b1)
      macro_writes[macro_number] = macro_writes[macro_number] + 1;

  always @(posedge rclk)
    if (macro_number >= 0 && ren_in === 1'b1)
      macro_reads[macro_number] = macro_reads[macro_number] + 1;

endmodule
