  // address unit, filter unit and core reset checks
  request_t offered_request = '0;
  bit       request_offered = 1'b0;
  bit       beat_was_waiting = 1'b0;
  logic [257:0] beat_waiting_fields = '0;
  longint   reset_fall_cycle = 0;
  longint   reset_rise_cycle = 0;
  real      reset_rise_ns = 0.0;
  bit       check_ready_after_reset = 1'b0;

  // The core reset takes effect at the third clk edge after the pin changes, or at the first in test mode, where
  // the pin drives the reset directly.
  int       reset_edges = 3;
  bit       core_flushed = 1'b0;
  bit       core_reset_seen = 1'b0;
  longint   first_accept_after_reset = 0;
  bit       watch_accept = 1'b0;
  longint   watched_accept_cycle = 0;
  bit       intake_logging = 1'b0;
  longint   intake_cycles [$];

  function automatic void name_blocks(request_t request, int change);
    /* verilator no_inline_task */
    for (int q = 0; q < 2; q++)
      if (request.quad_en[q])
        for (int i = 0; i < 4; i++) begin
          int unsigned key = quad_block(request.quad[q], i);
          if (named_count.exists(key))
            named_count[key] += change;
          else
            named_count[key] = change;
        end
  endfunction

  function automatic void accept_request(request_t request);
    /* verilator no_inline_task */
    expect_t entry;

    // While a write or BIST start is in progress, a request taken once everything older has been delivered and
    // every fetch has returned was taken after the drain, and belongs to the new epoch.
    if (switch_pending && switch_armed && expect_queue.size() == 0 && inflight_count == 0 && !return_offered)
      switch_epoch();

    if (first_accept_after_reset == 0 && rst_n)
      first_accept_after_reset = cycle + 1;
    if (watch_accept && watched_accept_cycle == 0)
      watched_accept_cycle = cycle + 1;
    if (intake_logging)
      intake_cycles.push_back(cycle + 1);

    entry.request = request;
    entry.data = expected_data(request, current_format, current_upload);
    entry.epoch = epoch;
    entry.accepted = cycle + 1;
    entry.serial = accepted_total;
    expect_queue.push_back(entry);
    name_blocks(request, 1);
    accepted_total++;
    last_accept_cycle = cycle + 1;
  endfunction

  function automatic string describe(request_t request);
    /* verilator no_inline_task */
    return $sformatf("quad_en %b q0 L%0d x(%0d,%0d) y(%0d,%0d) q1 L%0d x(%0d,%0d) y(%0d,%0d)", request.quad_en,
                     request.quad[0].level, request.quad[0].x0, request.quad[0].x1, request.quad[0].y0,
                     request.quad[0].y1, request.quad[1].level, request.quad[1].x0, request.quad[1].x1,
                     request.quad[1].y0, request.quad[1].y1);
  endfunction

  function automatic void deliver_beat();
    /* verilator no_inline_task */
    expect_t entry;
    if (expect_queue.size() == 0) begin
      fail("tex beat with no request outstanding");
      return;
    end
    entry = expect_queue.pop_front();
    if ($isunknown({tex_quad_en, tex_data}))
      fail($sformatf("tex beat of request %0d has unknown bits", entry.serial));
    else if (tex_quad_en !== entry.request.quad_en)
      fail($sformatf("request %0d: tex_quad_en %b, expected %b", entry.serial, tex_quad_en, entry.request.quad_en));
    else if (tex_data !== entry.data) begin
      for (int t = 0; t < 8; t++) begin
        logic [31:0] seen;
        logic [31:0] wanted;
        for (int c = 0; c < 4; c++) begin
          seen[8 * c +: 8] = tex_data[64 * c + 8 * t +: 8];
          wanted[8 * c +: 8] = entry.data[64 * c + 8 * t +: 8];
        end
        if (seen !== wanted) begin
          fail($sformatf("request %0d (%s, accepted at cycle %0d): texel %0d is %08h ABGR, expected %08h",
                         entry.serial, describe(entry.request), entry.accepted, t, seen, wanted));
          break;
        end
      end
    end

    // every block of the beat must have been fetched in the request's epoch
    for (int q = 0; q < 2; q++)
      if (entry.request.quad_en[q])
        for (int i = 0; i < 4; i++) begin
          int unsigned key = quad_block(entry.request.quad[q], i);
          if (!fetch_epoch.exists(key) || fetch_epoch[key] != entry.epoch) begin
            fail($sformatf("request %0d delivered block %07h, which was not fetched since the last invalidate",
                           entry.serial, key));
            break;
          end
        end
    name_blocks(entry.request, -1);

    if (window_beats[entry.request.label] == 0)
      window_first[entry.request.label] = cycle + 1;
    window_last[entry.request.label] = cycle + 1;
    window_beats[entry.request.label]++;
    delivered_total++;
  endfunction

  function automatic void flush_core();
    /* verilator no_inline_task */
    expect_queue.delete();
    named_count.delete();
    request_offered = 1'b0;
    beat_was_waiting = 1'b0;
    epoch++;
    current_format = 1'b0;
    switch_pending = 1'b0;
    switch_armed = 1'b0;
    core_flushed = 1'b1;
    first_accept_after_reset = 0;
  endfunction

  function automatic void drive_request_fields(request_t request);
    req_quad_en = request.quad_en;
    req_q0_level = request.quad[0].level;
    req_q0_x0 = request.quad[0].x0;
    req_q0_x1 = request.quad[0].x1;
    req_q0_y0 = request.quad[0].y0;
    req_q0_y1 = request.quad[0].y1;
    req_q1_level = request.quad[1].level;
    req_q1_x0 = request.quad[1].x0;
    req_q1_x1 = request.quad[1].x1;
    req_q1_y0 = request.quad[1].y0;
    req_q1_y1 = request.quad[1].y1;
  endfunction

  function automatic request_t random_fields();
    /* verilator no_inline_task */
    request_t request;
    request.label = 8'd0;
    request.quad_en = 2'(random_word());
    request.quad[0] = quad_t'({random_word(), random_word()});
    request.quad[1] = quad_t'({random_word(), random_word()});
    return request;
  endfunction

  always @(negedge clk) begin
    bit core_in_reset;
    bit core_leaving_reset;
    core_in_reset = !rst_n && cycle >= reset_fall_cycle + longint'(reset_edges);
    core_leaving_reset = rst_n && cycle > reset_rise_cycle && cycle < reset_rise_cycle + longint'(reset_edges);

    if (!rst_n && !core_reset_seen) begin
      core_reset_seen = 1'b1;
      core_flushed = 1'b0;
    end
    if (rst_n)
      core_reset_seen = 1'b0;

    // reset acts within three edges of the pin falling
    if (core_in_reset) begin
      if (!core_flushed)
        flush_core();
      if (checking && (req_ready !== 1'b0 || tex_valid !== 1'b0 || l1_req_valid !== 1'b0 || l1_rsp_ready !== 1'b0))
        fail($sformatf("core in reset but req_ready %b tex_valid %b l1_req_valid %b l1_rsp_ready %b", req_ready,
                       tex_valid, l1_req_valid, l1_rsp_ready));
    end

    // outputs low until the reset ends
    if (checking && core_leaving_reset
        && (req_ready !== 1'b0 || tex_valid !== 1'b0 || l1_req_valid !== 1'b0 || l1_rsp_ready !== 1'b0))
      fail($sformatf("%0d edges after rst_n rose, of %0d in reset: req_ready %b tex_valid %b l1_req_valid %b %s %b",
                     cycle - reset_rise_cycle, reset_edges, req_ready, tex_valid, l1_req_valid, "l1_rsp_ready",
                     l1_rsp_ready));
    if (checking && check_ready_after_reset && rst_n && cycle == reset_rise_cycle + longint'(reset_edges)
        && req_ready !== 1'b1)
      fail($sformatf("req_ready still low %0d edges after rst_n rose", reset_edges));

    if (checking && $isunknown({req_ready, tex_valid, l1_req_valid, l1_rsp_ready}))
      fail($sformatf("unknown handshake output: req_ready %b tex_valid %b l1_req_valid %b l1_rsp_ready %b",
                     req_ready, tex_valid, l1_req_valid, l1_rsp_ready));

    // filter unit
    if (checking && beat_was_waiting && (tex_valid !== 1'b1 || {tex_quad_en, tex_data} !== beat_waiting_fields))
      fail("tex_valid or tex_data changed before tex_ready");
    tex_ready = !tex_hold && chance(tex_ready_percent);
    beat_was_waiting = checking && tex_valid === 1'b1 && !tex_ready;
    beat_waiting_fields = {tex_quad_en, tex_data};
    if (checking && tex_valid === 1'b1 && tex_ready)
      deliver_beat();

    // address unit
    if (!request_offered && !request_pause && request_queue.size() > 0 && chance(request_percent)) begin
      offered_request = request_queue.pop_front();
      request_offered = 1'b1;
    end
    req_valid = request_offered;
    drive_request_fields(request_offered ? offered_request : random_fields());
    if (request_offered && req_ready === 1'b1 && !core_in_reset) begin
      accept_request(offered_request);
      request_offered = 1'b0;
    end
  end
