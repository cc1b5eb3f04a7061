module txd_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  input  logic        rst_n_pin,
  input  logic        scan_en,
  input  logic        bist_done,
  input  logic [11:0] bist_fail,
  input  logic        bist_run_acknowledge,
  output logic        bist_run,
  output logic        test_mode
);

  localparam logic [3:0] INSTRUCTION_IDCODE = 4'b0001;
  localparam logic [3:0] INSTRUCTION_TEST_SETUP = 4'b0100;
  localparam logic [3:0] INSTRUCTION_BIST = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE = 32'h2D7B_0001;

  // controller states
  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE = 4'd1;
  localparam logic [3:0] SELECT_DR_SCAN = 4'd2;
  localparam logic [3:0] CAPTURE_DR = 4'd3;
  localparam logic [3:0] SHIFT_DR = 4'd4;
  localparam logic [3:0] EXIT1_DR = 4'd5;
  localparam logic [3:0] PAUSE_DR = 4'd6;
  localparam logic [3:0] EXIT2_DR = 4'd7;
  localparam logic [3:0] UPDATE_DR = 4'd8;
  localparam logic [3:0] SELECT_IR_SCAN = 4'd9;
  localparam logic [3:0] CAPTURE_IR = 4'd10;
  localparam logic [3:0] SHIFT_IR = 4'd11;
  localparam logic [3:0] EXIT1_IR = 4'd12;
  localparam logic [3:0] PAUSE_IR = 4'd13;
  localparam logic [3:0] EXIT2_IR = 4'd14;
  localparam logic [3:0] UPDATE_IR = 4'd15;

  logic [3:0] state;
  logic [3:0] next_state;
  logic [3:0] instruction;
  logic [3:0] instruction_shift;
  logic [31:0] data_shift;
  logic data_clock;
  logic data_enable;
  logic select_idcode;
  logic select_test_setup;
  logic select_bist;
  logic reset_pin_seen_n;
  logic bist_done_seen;
  logic bist_acknowledge_seen;
  logic test_mode_flop;
  logic bist_clearing;

  // state machine
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN: next_state = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN: next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: next_state = tms ? UPDATE_IR : SHIFT_IR;
      default: next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction_shift <= INSTRUCTION_IDCODE;
    end else begin
      case (state)
        CAPTURE_IR: instruction_shift <= INSTRUCTION_IDCODE;
        SHIFT_IR: instruction_shift <= {tdi, instruction_shift[3:1]};
        default: ;
      endcase
    end
  end

  // IEEE 1149.1 latches the instruction on the falling edge in Update-IR
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= INSTRUCTION_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= INSTRUCTION_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  // every other code selects BYPASS, 4'b1111 among them
  assign select_idcode = (instruction == INSTRUCTION_IDCODE);
  assign select_test_setup = (instruction == INSTRUCTION_TEST_SETUP);
  assign select_bist = (instruction == INSTRUCTION_BIST);

  // the fail flags are held while done is high, so only done is synchronized
  txd_sync u_done_sync (
    .clk(tck),
    .d  (bist_done),
    .q  (bist_done_seen)
  );

  txd_sync u_acknowledge_sync (
    .clk(tck),
    .d  (bist_run_acknowledge),
    .q  (bist_acknowledge_seen)
  );

  txd_sync u_reset_pin_sync (
    .clk(tck),
    .d  (rst_n_pin),
    .q  (reset_pin_seen_n)
  );

  // data registers share one shift register, filled from bit 31, 13 or 0
  assign data_enable = (state == CAPTURE_DR) || (state == SHIFT_DR);

  txd_clock_gate u_data_gate (
    .clk      (tck),
    .enable   (data_enable),
    .scan_en  (scan_en),
    .gated_clk(data_clock)
  );

  always_ff @(posedge data_clock or negedge trst_n) begin
    if (!trst_n) begin
      data_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      data_shift <= '0;
      if (select_idcode) begin
        data_shift <= IDCODE_VALUE;
      end else if (select_test_setup) begin
        data_shift[0] <= test_mode_flop;
      end else if (select_bist) begin
        data_shift[0] <= bist_run;
        data_shift[1] <= bist_done_seen && !bist_clearing;
        data_shift[13:2] <= (bist_done_seen && !bist_clearing) ? bist_fail : 12'd0;
      end
    end else if (state == SHIFT_DR) begin
      data_shift <= {1'b0, data_shift[31:1]};
      if (select_idcode) begin
        data_shift[31] <= tdi;
      end else if (select_bist) begin
        data_shift[13] <= tdi;
      end else begin
        data_shift[0] <= tdi;
      end
    end
  end

  // Test mode changes only while the core reset pin is low, so that the
  // multiplexers it steers never switch under a running core. Both bits are
  // updated on the falling edge in Update-DR, as IEEE 1149.1 has it.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      test_mode_flop <= 1'b0;
      bist_run <= 1'b0;
    end else begin
      if (state == TEST_LOGIC_RESET) begin
        bist_run <= 1'b0;
        if (!reset_pin_seen_n) begin
          test_mode_flop <= 1'b0;
        end
      end else if (state == UPDATE_DR) begin
        if (select_test_setup && !reset_pin_seen_n) begin
          test_mode_flop <= data_shift[0];
        end
        if (select_bist) begin
          bist_run <= data_shift[0];
        end
      end
    end
  end

  // The core clears done when run rises, but the done synchronizer shows
  // the old value for two more edges, and tck may stop before it has sampled
  // the cleared done. Done therefore reads 0 from the update that sets run
  // until the core's acknowledge of run, raised six clk edges after the
  // clear and held while run is 1, has come through its own synchronizer.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_clearing <= 1'b0;
    end else if (state == UPDATE_DR && select_bist && data_shift[0] && !bist_run) begin
      bist_clearing <= 1'b1;
    end else if (bist_acknowledge_seen) begin
      bist_clearing <= 1'b0;
    end
  end

  // case-analysis point of the test modes
  txd_buffer u_test_mode_buffer (
    .in (test_mode_flop),
    .out(test_mode)
  );

  // tdo on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= data_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
