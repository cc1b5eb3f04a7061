module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [63:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [63:0] wd_in;
  input             clk;
  input             ce_in;

  reg [63:0]   memory [0:255];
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
      $display("fakeram_256x64 %m: read bit 0 stuck at 1");
  end

  // unknown controls corrupt the whole array; written without x constants for two-state simulators
  wire control_unknown = ^{ce_in, we_in, addr_in} !== 1'b0 && ^{ce_in, we_in, addr_in} !== 1'b1;

  // a write replaces the word; a read in the same cycle returns the old word
  always @(posedge clk) begin
    if (ce_in !== 1'b0 && control_unknown) begin
      for (i = 0; i < 256; i = i + 1)
        memory[i] <= {64{1'bx}};
      rd_out <= {64{1'bx}};
    end
    else if (ce_in) begin
      rd_out <= memory[addr_in] | {63'd0, fault};
      if (we_in)
        memory[addr_in] <= wd_in;
    end
  end

endmodule
