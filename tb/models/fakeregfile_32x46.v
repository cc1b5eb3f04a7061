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
  reg          fault;
  reg [2047:0] fault_text;
  reg [2047:0] path;
  integer      i;

  // the fault hook also has to match escaped instance names of a flat netlist
  function contains;
    input [2047:0] text;
    input [2047:0] pattern;
    integer text_length;
    integer pattern_length;
    integer start;
    integer k;
    reg     equal;
    begin
      text_length = 0;
      pattern_length = 0;
      for (k = 0; k < 256; k = k + 1) begin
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

  initial begin
    fault = 1'b0;
    fault_text = 0;
    $sformat(path, "%m");
    if ($value$plusargs("macro_fault=%s", fault_text))
      fault = contains(path, fault_text);
    if (fault)
      $display("fakeregfile_32x46 %m: read bit 0 stuck at 1");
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
      rdata_out <= memory[raddr_in] | {45'd0, fault};
  end

endmodule
