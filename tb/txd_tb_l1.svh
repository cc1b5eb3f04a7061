  // l1 model state, one entry per id
  bit           inflight [256];
  int unsigned  inflight_key [256];
  logic [127:0] inflight_data [256];
  longint       inflight_due [256];
  bit           inflight_released [256];
  int           inflight_count = 0;
  int           block_inflight [int unsigned];
  logic [7:0]   last_fetch_id [int unsigned];
  int           id_fetches [256];

  bit           return_offered = 1'b0;
  bit           return_bogus = 1'b0;
  logic [7:0]   return_id = '0;
  int           release_order [$];
  int           bogus_requests [$];

  // returns that the tests inject for ids that may not be in flight, each offered from its due cycle on
  typedef struct {
    int           id;
    logic [127:0] data;
    longint       due;
  } injected_return_t;

  injected_return_t injected_returns [$];
  longint       injected_take_cycle = 0;
  real          injected_take_ns = 0.0;

  // a second return for the block with this key, delay cycles after its first return is taken
  int unsigned  duplicate_key = 0;
  bit           duplicate_armed = 1'b0;
  int           duplicate_delay = 0;
  bit           duplicate_same_data = 1'b0;
  longint       duplicate_first_take = 0;

  bit           fetch_was_waiting = 1'b0;
  logic [35:0]  fetch_waiting_fields = '0;

  bit           fill_window = 1'b0;
  longint       fill_first_offer = -1;
  longint       fill_last_take = 0;
  int           fill_taken = 0;

  function automatic void l1_reset();
    /* verilator no_inline_task */
    for (int id = 0; id < 256; id++) begin
      inflight[id] = 1'b0;
      inflight_released[id] = 1'b0;
    end
    inflight_count = 0;
    block_inflight.delete();
    release_order.delete();
    injected_returns.delete();
    duplicate_armed = 1'b0;
    return_offered = 1'b0;
    fetch_was_waiting = 1'b0;
  endfunction

  function automatic void take_fetch();
    /* verilator no_inline_task */
    int unsigned key = block_key(l1_req_level, l1_req_bx, l1_req_by);
    int id = int'(l1_req_id);

    if ($isunknown({l1_req_id, l1_req_level, l1_req_bx, l1_req_by})) begin
      fail("L1 request fields unknown");
      return;
    end
    if (inflight[id])
      fail($sformatf("L1 request for id %0d, which is already in flight", id));
    if (block_inflight.exists(key))
      fail($sformatf("second L1 request for block level %0d (%0d, %0d) while id %0d is in flight",
                     l1_req_level, l1_req_bx, l1_req_by, block_inflight[key]));
    if (!named_count.exists(key) || named_count[key] <= 0)
      fail($sformatf("L1 request for block level %0d (%0d, %0d), which no outstanding request names",
                     l1_req_level, l1_req_bx, l1_req_by));

    // the id is the slot {class, set, way}, with class {by[0], bx[0]} and set bx[5:1] ^ by[5:1]
    if (l1_req_id[7:6] !== {l1_req_by[0], l1_req_bx[0]} || l1_req_id[5:1] !== (l1_req_bx[5:1] ^ l1_req_by[5:1]))
      fail($sformatf("L1 request id %0d for block level %0d (%0d, %0d) is not a slot of its class and set", id,
                     l1_req_level, l1_req_bx, l1_req_by));

    inflight[id] = 1'b1;
    inflight_key[id] = key;
    inflight_data[id] = block_data(current_format, key, current_upload);
    inflight_due[id] = cycle + 1 + longint'(l1_latency_min) + longint'(random_below(l1_latency_max - l1_latency_min + 1));
    inflight_released[id] = 1'b0;
    inflight_count++;
    block_inflight[key] = id;
    last_fetch_id[key] = 8'(id);
    fetch_epoch[key] = epoch;
    if (fetch_count.exists(key))
      fetch_count[key]++;
    else
      fetch_count[key] = 1;
    id_fetches[id]++;
    fetches_total++;
  endfunction

  function automatic int choose_return();
    /* verilator no_inline_task */
    int candidates [$];
    if (release_order.size() > 0) begin
      int id = release_order[0];
      if (inflight[id])
        return id;
      return -1;
    end
    for (int id = 0; id < 256; id++)
      if (inflight[id] && inflight_due[id] <= cycle + 1 && (!l1_return_hold || inflight_released[id]))
        candidates.push_back(id);
    if (candidates.size() == 0)
      return -1;
    if (l1_in_order) begin
      int oldest = candidates[0];
      foreach (candidates[i])
        if (inflight_due[candidates[i]] < inflight_due[oldest])
          oldest = candidates[i];
      return oldest;
    end
    return candidates[random_below(candidates.size())];
  endfunction

  // both sides decide at the falling edge for the next rising edge
  always @(negedge clk) begin
    if (!rst_n) begin
      l1_reset();
      l1_req_ready = 1'b0;
      l1_rsp_valid = 1'b0;
    end
    else begin
      // requests
      if (checking && fetch_was_waiting
          && (l1_req_valid !== 1'b1 || {l1_req_id, l1_req_level, l1_req_bx, l1_req_by} !== fetch_waiting_fields))
        fail("l1_req_valid or its fields changed before l1_req_ready");
      l1_req_ready = !l1_request_hold && chance(l1_request_percent);
      fetch_was_waiting = l1_req_valid === 1'b1 && !l1_req_ready;
      fetch_waiting_fields = {l1_req_id, l1_req_level, l1_req_bx, l1_req_by};
      if (l1_req_valid === 1'b1 && l1_req_ready && checking)
        take_fetch();

      // returns
      if (!return_offered) begin
        if (bogus_requests.size() > 0) begin
          return_offered = 1'b1;
          return_bogus = 1'b1;
          return_id = 8'(bogus_requests.pop_front());
          l1_rsp_data = {random_word(), random_word(), random_word(), random_word()};
        end
        else if (injected_returns.size() > 0 && injected_returns[0].due <= cycle + 1) begin
          injected_return_t entry;
          entry = injected_returns.pop_front();
          return_offered = 1'b1;
          return_bogus = 1'b1;
          return_id = 8'(entry.id);
          l1_rsp_data = entry.data;
        end
        else if (release_order.size() > 0 || chance(l1_return_percent)) begin
          int id;
          id = choose_return();
          if (id >= 0) begin
            return_offered = 1'b1;
            return_bogus = 1'b0;
            return_id = 8'(id);
            l1_rsp_data = inflight_data[id];
          end
        end
      end
      if (!return_offered) begin
        l1_rsp_id = 8'(random_word());
        l1_rsp_data = {random_word(), random_word(), random_word(), random_word()};
      end
      else
        l1_rsp_id = return_id;
      l1_rsp_valid = return_offered;
      if (debug && (return_offered || l1_req_valid === 1'b1))
        $display("debug cycle %0d: fetch valid %b ready %b id %0d, return valid %b ready %b id %0d", cycle,
                 l1_req_valid, l1_req_ready, l1_req_id, return_offered, l1_rsp_ready, return_id);
      if (return_offered && fill_window && fill_first_offer < 0)
        fill_first_offer = cycle + 1;

      if (return_offered && l1_rsp_ready === 1'b1) begin
        if (!return_bogus) begin
          inflight[return_id] = 1'b0;
          inflight_count--;
          block_inflight.delete(inflight_key[return_id]);
          if (release_order.size() > 0 && release_order[0] == int'(return_id))
            void'(release_order.pop_front());
          returns_total++;
          if (fill_window) begin
            fill_taken++;
            fill_last_take = cycle + 1;
          end
          if (duplicate_armed && inflight_key[return_id] == duplicate_key) begin
            injected_return_t entry;
            entry.id = int'(return_id);
            entry.data = duplicate_same_data ? l1_rsp_data
                                             : {random_word(), random_word(), random_word(), random_word()};
            entry.due = cycle + 1 + longint'(duplicate_delay);
            injected_returns.push_back(entry);
            duplicate_first_take = cycle + 1;
            duplicate_armed = 1'b0;
          end
        end
        else begin
          injected_take_cycle = cycle + 1;
          injected_take_ns = $realtime + clk_period_ns / 2.0;
        end
        return_offered = 1'b0;
      end
    end
  end

  function automatic void release_block(int unsigned key);
    /* verilator no_inline_task */
    if (block_inflight.exists(key))
      inflight_released[block_inflight[key]] = 1'b1;
    else
      fail($sformatf("bench expected block %07h to be in flight", key));
  endfunction

  function automatic bit block_is_inflight(int unsigned key);
    /* verilator no_inline_task */
    return block_inflight.exists(key);
  endfunction
