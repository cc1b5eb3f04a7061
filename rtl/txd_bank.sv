module txd_bank (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [7:0]  read_slot,
  input  logic        write_enable,
  input  logic [7:0]  write_slot,
  input  logic [63:0] write_data,
  output logic        write_lost,
  output logic [63:0] read_data,
  input  logic        bist_active,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic [63:0] bist_data
);

  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [63:0] ram_data;

  // a read wins over a row write
  assign write_lost = write_enable & read_enable;

  // bist multiplexer, last gate before every macro pin
  assign ram_enable = bist_active ? bist_enable : (read_enable | write_enable);
  assign ram_write = bist_active ? bist_write : (write_enable & ~read_enable);
  assign ram_address = bist_active ? bist_address : (read_enable ? read_slot : write_slot);
  assign ram_data = bist_active ? bist_data : write_data;

  fakeram_256x64 u_ram (
    .rd_out (read_data),
    .addr_in(ram_address),
    .we_in  (ram_write),
    .wd_in  (ram_data),
    .clk    (clk),
    .ce_in  (ram_enable)
  );

endmodule
