module txd_reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic reset_stage1;
  logic reset_stage2;

  always_ff @(posedge clk) begin
    reset_stage1 <= reset_pin_n;
    reset_stage2 <= reset_stage1;
  end

  // in test mode the pin drives the domain reset so that scan capture controls it
  assign rst_n = test_mode ? reset_pin_n : reset_stage2;

endmodule
