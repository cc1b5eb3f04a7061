module txd_regs (
  input  logic        reg_clk,
  input  logic        register_rst_n,
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [3:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        access_start,
  output logic        access_write,
  output logic [3:0]  access_address,
  output logic [31:0] access_wdata,
  input  logic        access_finish,
  input  logic [31:0] access_rdata
);

  typedef enum logic [1:0] {
    REGISTER_IDLE,
    REGISTER_WAIT,
    REGISTER_ACK
  } register_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_BUSY,
    CORE_DONE
  } core_state_t;

  register_state_t register_state;
  logic request_seen;
  logic core_done_seen;
  logic core_idle_seen;
  logic cross_request;
  logic cross_write;
  logic [3:0] cross_address;
  logic [31:0] cross_wdata;
  logic capture_request;
  logic capture_clock;
  logic capture_rdata;
  logic rdata_clock;

  core_state_t core_state;
  logic core_request;
  logic core_done;
  logic core_idle;
  logic withdrawn;
  logic [31:0] core_rdata;
  logic core_rdata_clock;

  // register side

  txd_sync u_request_sync (
    .clk(reg_clk),
    .d  (reg_req),
    .q  (request_seen)
  );

  txd_sync u_done_sync (
    .clk(reg_clk),
    .d  (core_done),
    .q  (core_done_seen)
  );

  txd_sync u_idle_sync (
    .clk(reg_clk),
    .d  (core_idle),
    .q  (core_idle_seen)
  );

  // A new access is passed on only once the core reports idle, so that the
  // completion of an access withdrawn by reg_rst_n is never taken for it.
  // Done is checked as well because its synchronizer may resolve a cycle
  // after the idle one when the core leaves its done state.
  assign capture_request = (register_state == REGISTER_IDLE) && request_seen && core_idle_seen && !core_done_seen;
  assign capture_rdata = (register_state == REGISTER_WAIT) && core_done_seen;

  always_ff @(posedge reg_clk) begin
    if (!register_rst_n) begin
      register_state <= REGISTER_IDLE;
      cross_request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      case (register_state)
        REGISTER_IDLE: begin
          if (capture_request) begin
            register_state <= REGISTER_WAIT;
            cross_request <= 1'b1;
          end
        end
        REGISTER_WAIT: begin
          if (core_done_seen) begin
            register_state <= REGISTER_ACK;
            cross_request <= 1'b0;
            reg_ack <= 1'b1;
          end
        end
        default: begin
          if (!request_seen) begin
            register_state <= REGISTER_IDLE;
            reg_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // request fields held for the core
  txd_clock_gate u_capture_gate (
    .clk      (reg_clk),
    .enable   (capture_request),
    .scan_en  (scan_en),
    .gated_clk(capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    cross_write <= reg_write;
    cross_address <= reg_addr;
    cross_wdata <= reg_wdata;
  end

  txd_clock_gate u_rdata_gate (
    .clk      (reg_clk),
    .enable   (capture_rdata),
    .scan_en  (scan_en),
    .gated_clk(rdata_clock)
  );

  always_ff @(posedge rdata_clock) begin
    reg_rdata <= core_rdata;
  end

  // core side

  txd_sync u_core_request_sync (
    .clk(clk),
    .d  (cross_request),
    .q  (core_request)
  );

  assign access_start = (core_state == CORE_IDLE) && core_request;
  assign access_write = cross_write;
  assign access_address = cross_address;
  assign access_wdata = cross_wdata;

  // idle is registered so that its synchronizer samples a flop
  always_ff @(posedge clk) begin
    core_idle <= (core_state == CORE_IDLE);
  end

  // An access whose request falls before it finishes was withdrawn by
  // reg_rst_n. It still completes but raises no done.
  //
  // rst_n keeps a completed access in CORE_DONE, with done hidden during the
  // reset. The request's withdrawal reaches the core two cycles after the
  // acknowledge, and an access completed before rst_n would otherwise be
  // carried out a second time after it (FORMAT written again after rst_n
  // had set it to RGB8).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (core_state != CORE_DONE) begin
        core_state <= CORE_IDLE;
      end
      core_done <= 1'b0;
      withdrawn <= 1'b0;
    end else if (core_state == CORE_DONE && !core_done) begin
      core_done <= core_request;
      if (!core_request) begin
        core_state <= CORE_IDLE;
      end
    end else begin
      case (core_state)
        CORE_IDLE: begin
          withdrawn <= 1'b0;
          if (core_request) begin
            core_state <= CORE_BUSY;
          end
        end
        CORE_BUSY: begin
          if (!core_request) begin
            withdrawn <= 1'b1;
          end
          if (access_finish) begin
            if (withdrawn || !core_request) begin
              core_state <= CORE_IDLE;
            end else begin
              core_state <= CORE_DONE;
              core_done <= 1'b1;
            end
          end
        end
        default: begin
          if (!core_request) begin
            core_state <= CORE_IDLE;
            core_done <= 1'b0;
          end
        end
      endcase
    end
  end

  txd_clock_gate u_core_rdata_gate (
    .clk      (clk),
    .enable   (access_finish),
    .scan_en  (scan_en),
    .gated_clk(core_rdata_clock)
  );

  always_ff @(posedge core_rdata_clock) begin
    core_rdata <= access_rdata;
  end

endmodule
