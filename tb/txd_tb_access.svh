  // register port
  bit          register_checking = 1'b0;
  bit          register_abort = 1'b0;
  logic        last_ack = 1'b0;
  logic [31:0] last_rdata = '0;
  longint      register_reset_edges = 0;
  longint      last_ack_rise_cycle = 0;
  real         last_ack_rise_ns = 0.0;
  real         register_request_ns = 0.0;

  // reg_req as the block sampled it at the rising edge
  logic request_at_edge = 1'b0;

  always @(posedge reg_clk)
    request_at_edge = reg_req;

  always @(negedge reg_clk) begin
    if (!reg_rst_n)
      register_reset_edges++;
    else
      register_reset_edges = 0;

    if (register_checking) begin
      if ($isunknown(reg_ack))
        fail("reg_ack unknown");
      if (register_reset_edges >= 3 && reg_ack !== 1'b0)
        fail("reg_ack high while the register side is in reset");
      if (reg_ack === 1'b1 && last_ack !== 1'b1) begin
        last_ack_rise_cycle = cycle;
        last_ack_rise_ns = $realtime;
        if (request_at_edge !== 1'b1)
          fail("reg_ack rose with no access requested");
        if ($isunknown(reg_rdata))
          fail("reg_rdata unknown while reg_ack is high");
      end
      if (reg_ack === 1'b0 && last_ack === 1'b1 && request_at_edge === 1'b1)
        fail("reg_ack fell before reg_req");
      if (reg_ack === 1'b1 && last_ack === 1'b1 && reg_rdata !== last_rdata)
        fail("reg_rdata changed while reg_ack is high");
    end
    last_ack = reg_ack;
    last_rdata = reg_rdata;
  end

  task automatic register_access(input bit write, input logic [3:0] address, input logic [31:0] write_data,
                                 output logic [31:0] read_data);
    int waited = 0;
    read_data = '0;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = write_data;
    reg_req = 1'b1;
    register_request_ns = $realtime;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 50000 && !register_abort);
    if (register_abort)
      return;
    if (waited >= 50000) begin
      fail($sformatf("register access to address %0d not acknowledged", address));
      return;
    end
    read_data = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 1000);
    if (waited >= 1000)
      fail("reg_ack stayed high after reg_req fell");
    reg_write = 1'b0;
    reg_addr = 4'(random_word());
    reg_wdata = random_word();
  endtask

  task automatic register_read(input logic [3:0] address, output logic [31:0] read_data);
    register_access(1'b0, address, random_word(), read_data);
  endtask

  task automatic register_write(input logic [3:0] address, input logic [31:0] write_data);
    logic [31:0] ignored;
    register_access(1'b1, address, write_data, ignored);
  endtask

  task automatic expect_register(input logic [3:0] address, input logic [31:0] mask, input logic [31:0] value,
                                 input string what);
    logic [31:0] data;
    register_read(address, data);
    if ((data & mask) !== value)
      fail($sformatf("%s: register %0d reads %08h, expected %08h under mask %08h", what, address, data, value, mask));
  endtask

  // a write to FORMAT or INVALIDATE ends the epoch once it is acknowledged, or earlier at the first request
  // taken after the drain
  task automatic epoch_write(input logic [3:0] address, input logic [31:0] write_data, input bit format,
                             input int unsigned upload);
    next_format = format;
    next_upload = upload;
    switch_pending = 1'b1;
    register_write(address, write_data);
    if (switch_pending)
      switch_epoch();
  endtask

  // test access port
  bit tap_checking = 1'b0;

  always @(posedge tck)
    if (tap_checking && $isunknown(tdo))
      fail("tdo unknown");

  task automatic tap_clock(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_reset();
    bit ignored;
    repeat (5)
      tap_clock(1'b1, 1'b0, ignored);
    tap_clock(1'b0, 1'b0, ignored);
  endtask

  // from run-test/idle back to run-test/idle
  task automatic tap_instruction(input logic [3:0] code);
    bit out_bit;
    logic [3:0] captured;
    tap_clock(1'b1, 1'b0, out_bit);
    tap_clock(1'b1, 1'b0, out_bit);
    tap_clock(1'b0, 1'b0, out_bit);
    tap_clock(1'b0, 1'b0, out_bit);
    for (int i = 0; i < 4; i++) begin
      tap_clock(i == 3, code[i], out_bit);
      captured[i] = out_bit;
    end
    tap_clock(1'b1, 1'b0, out_bit);
    tap_clock(1'b0, 1'b0, out_bit);
    if (captured[1:0] !== 2'b01)
      fail($sformatf("instruction register captured %b, IEEE 1149.1 requires 01 in the low bits", captured));
  endtask

  longint tap_capture_cycle = 0;
  longint tap_update_cycle = 0;
  real    tap_update_ns = 0.0;

  // A scan normally runs from run-test/idle back to it. With chained set it leaves update-dr for select-dr-scan,
  // and the next scan, called with from_update set, captures two tck cycles later. A nonzero stop_ns holds tck
  // at 0 for that long after the falling edge of the update.
  task automatic tap_data(input int length, input logic [31:0] data_in, output logic [31:0] data_out,
                          input bit from_update = 1'b0, input bit chained = 1'b0, input real stop_ns = 0.0);
    bit out_bit;
    data_out = '0;
    if (!from_update)
      tap_clock(1'b1, 1'b0, out_bit);
    tap_clock(1'b0, 1'b0, out_bit);
    tap_clock(1'b0, 1'b0, out_bit);
    tap_capture_cycle = cycle;
    for (int i = 0; i < length; i++) begin
      tap_clock(i == length - 1, data_in[i], out_bit);
      data_out[i] = out_bit;
    end
    tap_clock(1'b1, 1'b0, out_bit);

    // the update happens on this falling edge
    @(negedge tck);
    tap_update_cycle = cycle;
    tap_update_ns = $realtime;
    tms = chained;
    tck_stop_ns = stop_ns;
    @(posedge tck);
  endtask

  // IDCODE read with a pause after the first half, through pause-dr and exit2-dr
  task automatic check_idcode_paused(input string what);
    bit out_bit;
    logic [31:0] value;
    tap_clock(1'b1, 1'b0, out_bit);
    tap_clock(1'b1, 1'b0, out_bit);
    tap_clock(1'b0, 1'b0, out_bit);
    tap_clock(1'b0, 1'b0, out_bit);
    for (int i = 0; i < 4; i++)
      tap_clock(i == 3, IR_IDCODE[i], out_bit);
    tap_clock(1'b0, 1'b0, out_bit);
    tap_clock(1'b0, 1'b0, out_bit);
    tap_clock(1'b1, 1'b0, out_bit);
    tap_clock(1'b1, 1'b0, out_bit);
    tap_clock(1'b1, 1'b0, out_bit);
    tap_clock(1'b0, 1'b0, out_bit);
    tap_clock(1'b0, 1'b0, out_bit);
    for (int i = 0; i < 32; i++) begin
      tap_clock(i == 15 || i == 31, 1'b0, out_bit);
      value[i] = out_bit;
      if (i == 15) begin
        tap_clock(1'b0, 1'b0, out_bit);
        tap_clock(1'b0, 1'b0, out_bit);
        tap_clock(1'b1, 1'b0, out_bit);
        tap_clock(1'b0, 1'b0, out_bit);
      end
    end
    tap_clock(1'b1, 1'b0, out_bit);
    tap_clock(1'b0, 1'b0, out_bit);
    if (value !== IDCODE_VALUE)
      fail($sformatf("%s: IDCODE read through pause-dr gives %08h", what, value));
  endtask

  task automatic check_idcode(input string what);
    logic [31:0] value;
    tap_instruction(IR_IDCODE);
    tap_data(32, '0, value);
    if (value !== IDCODE_VALUE)
      fail($sformatf("%s: IDCODE reads %08h, expected %08h", what, value, IDCODE_VALUE));
  endtask
