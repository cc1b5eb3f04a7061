module txd_control (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        access_start,
  input  logic        access_write,
  input  logic [3:0]  access_address,
  // bit 0 is written to FORMAT and bit 3 clears the stray return bit
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] access_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        access_finish,
  output logic [31:0] access_rdata,

  output logic        hold_requests,
  input  logic        pipeline_idle,
  input  logic        fill_idle,
  input  logic        any_pending,
  input  logic        stray_return,
  output logic        clear_slots,
  output logic        format,

  input  logic        bist_run_tck,
  output logic        bist_run,
  output logic        bist_clear,
  output logic        bist_run_acknowledge,
  input  logic        bist_done,
  input  logic [11:0] bist_fail,
  output logic        bist_active
);

  import txd_pkg::*;

  // The idle flags of the data path lag hold_requests by up to two cycles
  // (registered req_ready, then registered idle flags), so the drain takes
  // them only after they have held this many cycles in a row.
  localparam int DRAIN_SETTLE_CYCLES = 4;

  typedef enum logic [2:0] {
    CONTROL_IDLE,
    CONTROL_DRAIN,
    CONTROL_BIST,
    CONTROL_BIST_CLEAR,
    CONTROL_BIST_HOLD
  } control_state_t;

  control_state_t state;
  logic drain_for_bist;
  logic access_waiting;
  logic access_drains;
  logic quiet;
  logic [2:0] settle_count;
  logic drained;
  logic run_seen;
  logic run_seen_previous;
  logic [5:0] run_acknowledge;
  logic bist_done_previous;
  logic bist_finished;
  logic bist_active_flop;
  logic stray_seen;
  logic stray_clear;
  logic [31:0] status;

  // run bit from the TAP
  txd_sync u_run_sync (
    .clk(clk),
    .d  (bist_run_tck),
    .q  (run_seen)
  );

  // A rising run bit clears the previous result at once, not when the run
  // starts after the drain, so that STATUS never shows it for the new run.
  assign bist_clear = run_seen && !run_seen_previous;

  // The acknowledge of run rises six edges after the clear, more than the
  // 4 ns bound on the two crossings into the TAP, so that the TAP never
  // takes it before the cleared done.
  assign bist_run_acknowledge = run_acknowledge[5];

  // register decode
  assign access_drains = access_write && (access_address == REG_FORMAT || access_address == REG_INVALIDATE);
  assign stray_clear = access_start && access_write && access_address == REG_STATUS && access_wdata[3];

  always_comb begin
    status = '0;
    status[0] = (state == CONTROL_DRAIN);
    status[1] = bist_active_flop;
    status[2] = bist_done;
    status[3] = stray_seen;
    status[27:16] = bist_done ? bist_fail : 12'd0;
  end

  always_comb begin
    access_rdata = '0;
    if (!access_write) begin
      case (access_address)
        REG_FORMAT: access_rdata[0] = format;
        REG_STATUS: access_rdata = status;
        default: access_rdata = '0;
      endcase
    end
  end

  // drain condition
  assign quiet = pipeline_idle && fill_idle && !any_pending;
  assign drained = quiet && (settle_count == 3'(DRAIN_SETTLE_CYCLES - 1));
  assign bist_finished = bist_done && !bist_done_previous;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CONTROL_IDLE;
      drain_for_bist <= 1'b0;
      access_waiting <= 1'b0;
      access_finish <= 1'b0;
      settle_count <= '0;
      hold_requests <= 1'b0;
      clear_slots <= 1'b0;
      format <= FORMAT_RGB8;
      bist_active_flop <= 1'b0;
      bist_done_previous <= 1'b0;
      run_seen_previous <= 1'b0;
      run_acknowledge <= '0;
      stray_seen <= 1'b0;
    end else begin
      access_finish <= 1'b0;
      clear_slots <= 1'b0;
      bist_done_previous <= bist_done;
      run_seen_previous <= run_seen;
      run_acknowledge <= {run_acknowledge[4:0], run_seen_previous};

      // A stray return in the cycle of a clearing write leaves the bit set,
      // so that a return taken after the STATUS read is never lost.
      if (stray_return) begin
        stray_seen <= 1'b1;
      end else if (stray_clear) begin
        stray_seen <= 1'b0;
      end

      // reads and plain writes finish at once
      if (access_start) begin
        if (access_drains) begin
          access_waiting <= 1'b1;
        end else begin
          access_finish <= 1'b1;
        end
      end

      case (state)
        CONTROL_IDLE: begin
          settle_count <= '0;
          if (access_waiting) begin
            state <= CONTROL_DRAIN;
            drain_for_bist <= 1'b0;
            hold_requests <= 1'b1;
          end else if (run_seen) begin
            state <= CONTROL_DRAIN;
            drain_for_bist <= 1'b1;
            hold_requests <= 1'b1;
          end else begin
            hold_requests <= 1'b0;
          end
        end

        CONTROL_DRAIN: begin
          if (!quiet) begin
            settle_count <= '0;
          end else if (!drained) begin
            settle_count <= settle_count + 3'd1;
          end

          if (drained && drain_for_bist) begin
            clear_slots <= 1'b1;
            if (run_seen) begin
              state <= CONTROL_BIST;
              bist_active_flop <= 1'b1;
            end else begin
              state <= CONTROL_IDLE;
            end
          end else if (drained) begin
            clear_slots <= 1'b1;
            access_waiting <= 1'b0;
            access_finish <= 1'b1;
            state <= CONTROL_IDLE;
            if (access_address == REG_FORMAT) begin
              format <= access_wdata[0];
            end
          end
        end

        CONTROL_BIST: begin
          if (!run_seen || bist_finished) begin
            state <= CONTROL_BIST_CLEAR;
            bist_active_flop <= 1'b0;
          end
        end

        CONTROL_BIST_CLEAR: begin
          clear_slots <= 1'b1;
          state <= CONTROL_BIST_HOLD;
        end

        default: begin
          if (!run_seen) begin
            state <= CONTROL_IDLE;
          end
        end
      endcase
    end
  end

  assign bist_run = bist_active_flop;

  // case-analysis point of the bist mode
  txd_buffer u_bist_active_buffer (
    .in (bist_active_flop),
    .out(bist_active)
  );

endmodule
