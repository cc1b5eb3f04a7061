  // request builders
  function automatic quad_t make_quad(int level, int x0, int x1, int y0, int y1);
    /* verilator no_inline_task */
    quad_t quad;
    quad.level = 4'(level);
    quad.x0 = 14'(x0);
    quad.x1 = 14'(x1);
    quad.y0 = 14'(y0);
    quad.y1 = 14'(y1);
    return quad;
  endfunction

  // a 2x2 quad at column qx and row qy of one block
  function automatic quad_t block_quad(int level, int bx, int by, int qx, int qy);
    /* verilator no_inline_task */
    return make_quad(level, 4 * bx + qx, 4 * bx + qx + 1, 4 * by + qy, 4 * by + qy + 1);
  endfunction

  function automatic request_t make_request(logic [1:0] quad_en, quad_t quad0, quad_t quad1, int label = 0);
    /* verilator no_inline_task */
    request_t request = random_fields();
    request.label = 8'(label);
    request.quad_en = quad_en;
    if (quad_en[0])
      request.quad[0] = quad0;
    if (quad_en[1])
      request.quad[1] = quad1;
    return request;
  endfunction

  function automatic void send(request_t request);
    /* verilator no_inline_task */
    request_queue.push_back(request);
  endfunction

  // fresh blocks, in 2x2 groups on levels 8 to 15, each group in one set of all four classes
  int unsigned fresh_group = 0;

  function automatic void next_fresh_group(output int level, output int bx, output int by);
    /* verilator no_inline_task */
    int unsigned g = fresh_group;
    fresh_group++;
    level = 8 + int'((g / 2048) % 8);
    bx = 2 * int'(g % 32) + 64 * int'((g / 32) % 64);
    by = 2 * int'((g / 16384) % 2048);
  endfunction

  // a quad across the corner of a fresh group reads four new blocks of four classes in four banks
  function automatic quad_t fresh_corner_quad(output int unsigned keys [4]);
    /* verilator no_inline_task */
    int level;
    int bx;
    int by;
    next_fresh_group(level, bx, by);
    for (int i = 0; i < 4; i++)
      keys[i] = block_key(4'(level), 12'(bx + i % 2), 12'(by + i / 2));
    return make_quad(level, 4 * bx + 3, 4 * bx + 4, 4 * by + 3, 4 * by + 4);
  endfunction

  // a block of a chosen class and set, following the microarchitecture's slot mapping
  function automatic int unsigned class_set_block(int level, int class_index, int set, int variant, output int bx,
                                                  output int by);
    /* verilator no_inline_task */
    bx = 64 * (variant % 64) + 2 * set + class_index % 2;
    by = class_index / 2;
    return block_key(4'(level), 12'(bx), 12'(by));
  endfunction

  // a 2x2 quad inside the block of a chosen class, set and variant
  function automatic quad_t set_quad(int level, int class_index, int set, int variant);
    /* verilator no_inline_task */
    int bx;
    int by;
    void'(class_set_block(level, class_index, set, variant, bx, by));
    return block_quad(level, bx, by, random_below(3), random_below(3));
  endfunction

  function automatic int fetches_of(int unsigned key);
    /* verilator no_inline_task */
    return fetch_count.exists(key) ? fetch_count[key] : 0;
  endfunction

  // a quad anywhere in the coordinate range, across a block corner so that its four blocks fall in four classes
  // and four banks
  function automatic quad_t wide_corner_quad();
    /* verilator no_inline_task */
    int x = 4 * random_below(4096) + 3;
    int y = 4 * random_below(4096) + 3;
    return make_quad(random_below(16), x, x + 1, y, y + 1);
  endfunction

  function automatic quad_t flip_coordinate_bit(quad_t quad, int coordinate, int bit_index);
    /* verilator no_inline_task */
    case (coordinate)
      0: quad.x0[bit_index] = !quad.x0[bit_index];
      1: quad.x1[bit_index] = !quad.x1[bit_index];
      2: quad.y0[bit_index] = !quad.y0[bit_index];
      default: quad.y1[bit_index] = !quad.y1[bit_index];
    endcase
    return quad;
  endfunction

  function automatic quad_t force_coordinate_bit(quad_t quad, int coordinate, int bit_index, bit value);
    /* verilator no_inline_task */
    case (coordinate)
      0: quad.x0[bit_index] = value;
      1: quad.x1[bit_index] = value;
      2: quad.y0[bit_index] = value;
      default: quad.y1[bit_index] = value;
    endcase
    return quad;
  endfunction

  // a quad whose columns and rows may each join two blocks of one class, so that a request takes up to eight
  // passes
  function automatic quad_t split_quad(int level, int bx, int by);
    /* verilator no_inline_task */
    int x0 = 4 * bx + random_below(4);
    int x1 = 4 * (bx + 2 * random_below(2)) + random_below(4);
    int y0 = 4 * by + random_below(4);
    int y1 = 4 * (by + 2 * random_below(2)) + random_below(4);
    return chance(50) ? make_quad(level, x0, x1, y0, y1) : make_quad(level, x1, x0, y1, y0);
  endfunction

  function automatic request_t split_request();
    /* verilator no_inline_task */
    int level = random_below(2);
    int bx = 200 + random_below(6);
    int by = 60 + random_below(6);
    int pick = random_below(100);
    logic [1:0] quad_en = pick < 80 ? 2'b11 : pick < 90 ? 2'b01 : 2'b10;
    quad_t quad0 = split_quad(level, bx, by);
    quad_t quad1 = split_quad(level + random_below(2), bx + random_below(2), by + random_below(2));
    return make_request(quad_en, quad0, quad1);
  endfunction

  // a bilinear quad inside a texture of size_x by size_y texels, with wrap or clamp at its edges
  function automatic quad_t texture_quad(int level, int origin_x, int origin_y, int size_x, int size_y);
    /* verilator no_inline_task */
    int x0 = random_below(size_x);
    int y0 = random_below(size_y);
    int x1 = x0 + 1;
    int y1 = y0 + 1;
    if (x1 == size_x)
      x1 = chance(50) ? 0 : x0;
    if (y1 == size_y)
      y1 = chance(50) ? 0 : y0;
    return make_quad(level, origin_x + x0, origin_x + x1, origin_y + y0, origin_y + y1);
  endfunction

  // workload mip pyramid of 12, 6, 3, 2 and 1 blocks a side on levels 0 to 4
  function automatic int mip_blocks(int level);
    /* verilator no_inline_task */
    case (level)
      0: return 12;
      1: return 6;
      2: return 3;
      3: return 2;
      default: return 1;
    endcase
  endfunction

  function automatic quad_t mip_quad(int level);
    /* verilator no_inline_task */
    int size = 4 * mip_blocks(level);
    return texture_quad(level, 4 * (100 + 20 * level), 4 * (37 + 3 * level), size, size);
  endfunction

  function automatic request_t mixed_request(int fresh_percent, int label = 0);
    /* verilator no_inline_task */
    int level = random_below(4);
    int unsigned keys [4];
    logic [1:0] quad_en;
    quad_t quad0;
    quad_t quad1;
    int pick = random_below(100);
    quad_en = pick < 85 ? 2'b11 : pick < 90 ? 2'b01 : pick < 95 ? 2'b10 : 2'b00;
    quad0 = chance(fresh_percent) ? fresh_corner_quad(keys) : mip_quad(level);
    quad1 = mip_quad(level + 1);
    return make_request(quad_en, quad0, quad1, label);
  endfunction

  // waiting
  task automatic wait_cycles(int count);
    repeat (count)
      @(negedge clk);
  endtask

  task automatic wait_idle(string what, int limit = 200000);
    int waited = 0;
    while ((request_queue.size() > 0 || request_offered || expect_queue.size() > 0 || inflight_count > 0
            || return_offered || bogus_requests.size() > 0 || injected_returns.size() > 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%s: not idle after %0d cycles (%0d requests queued, %0d beats expected, %0d fetches in flight)",
                     what, limit, request_queue.size(), expect_queue.size(), inflight_count));
    wait_cycles(4);
  endtask

  task automatic wait_accepted(int unsigned count, string what, int limit = 20000);
    int waited = 0;
    while (accepted_total < count && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%s: only %0d of %0d requests accepted", what, accepted_total, count));
  endtask

  function automatic void set_traffic(int request, int tex, int l1_request, int l1_return, int latency_min,
                                      int latency_max);
    /* verilator no_inline_task */
    request_percent = request;
    tex_ready_percent = tex;
    l1_request_percent = l1_request;
    l1_return_percent = l1_return;
    l1_latency_min = latency_min;
    l1_latency_max = latency_max;
  endfunction

  // Stray returns name the two ways of one class and set that traffic from clear_of_stray_set never uses, so
  // their slots are never pending. The mip pyramid of mixed_request stays below set 20.
  localparam int STRAY_CLASS = 3;
  localparam int STRAY_SET = 29;

  function automatic int stray_id(int way);
    return 64 * STRAY_CLASS + 2 * STRAY_SET + way;
  endfunction

  function automatic bit names_stray_set(request_t request);
    for (int q = 0; q < 2; q++)
      if (request.quad_en[q])
        for (int i = 0; i < 4; i++) begin
          int unsigned key = quad_block(request.quad[q], i);
          if (int'({key[0], key[12]}) == STRAY_CLASS && int'(key[17:13] ^ key[5:1]) == STRAY_SET)
            return 1'b1;
        end
    return 1'b0;
  endfunction

  function automatic request_t clear_of_stray_set(int fresh_percent);
    request_t request;
    do
      request = mixed_request(fresh_percent);
    while (names_stray_set(request));
    return request;
  endfunction

  function automatic void inject_return(int id, logic [127:0] data, longint due);
    injected_return_t entry;
    entry.id = id;
    entry.data = data;
    entry.due = due;
    injected_returns.push_back(entry);
  endfunction

  // garbage data, so that a stray return taken as a fill would spoil its slot
  function automatic void inject_stray(int id, longint due = 0);
    inject_return(id, {random_word(), random_word(), random_word(), random_word()}, due);
  endfunction

  task automatic wait_injected_taken(string what);
    int waited = 0;
    while ((injected_returns.size() > 0 || (return_offered && return_bogus)) && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 2000)
      fail($sformatf("%s: injected return not taken within 2000 cycles", what));
  endtask

  task automatic expect_stray_bit(bit value, string what);
    expect_register(STATUS_ADDRESS, STATUS_STRAY, value ? STATUS_STRAY : 32'd0, what);
  endtask

  // one stray return with the core idle, then STATUS shows it and nothing else
  task automatic set_stray_bit(string what);
    inject_stray(stray_id(random_below(2)));
    wait_injected_taken(what);
    wait_cycles(4);
    expect_register(STATUS_ADDRESS, 32'h0FFF_000F, STATUS_STRAY, what);
  endtask

  task automatic clear_stray_bit(string what);
    register_write(STATUS_ADDRESS, STATUS_STRAY);
    expect_register(STATUS_ADDRESS, 32'h0FFF_000F, 32'd0, what);
  endtask

  // resets
  task automatic power_up();
    for (int label = 0; label < 256; label++) begin
      window_first[label] = 0;
      window_last[label] = 0;
      window_beats[label] = 0;
    end
    l1_reset();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    #40.0;
    checking = 1'b1;
    register_checking = 1'b1;
    tap_checking = 1'b1;
    @(negedge clk);
    #0.2;
    rst_n = 1'b1;
    reset_rise_cycle = cycle;
    @(negedge reg_clk);
    #0.3;
    reg_rst_n = 1'b1;
    @(negedge tck);
    #0.7;
    trst_n = 1'b1;
    wait_cycles(10);
  endtask

  task automatic core_reset_pulse(int length);
    @(negedge clk);
    #0.2;
    rst_n = 1'b0;
    reset_fall_cycle = cycle;
    reset_rise_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
    wait_cycles(length);
    #0.2;
    rst_n = 1'b1;
    reset_rise_cycle = cycle;
    reset_rise_ns = $realtime;
  endtask

  // During a write in traffic the beats are held until the core has surely seen the write. The first request
  // taken with nothing outstanding is then the first one after the drain.
  bit write_released = 1'b0;

  task automatic write_during_traffic(input logic [3:0] address, input logic [31:0] write_data, input bit format,
                                      input int unsigned upload);
    int unsigned older;
    int waited = 0;
    tex_hold = 1'b1;
    while (expect_queue.size() == 0 && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 20000)
      fail("no traffic outstanding for a write during traffic");
    older = accepted_total;
    next_format = format;
    next_upload = upload;
    switch_pending = 1'b1;
    switch_armed = 1'b0;
    write_released = 1'b0;
    fork
      begin
        wait_cycles(150);
        switch_armed = 1'b1;
        tex_hold = 1'b0;
        write_released = 1'b1;
      end
    join_none
    register_write(address, write_data);
    if (!write_released)
      fail("register write acknowledged while beats of older requests were held back");
    if (expect_queue.size() > 0 && expect_queue[0].serial < older)
      fail($sformatf("register write acknowledged before request %0d was delivered", expect_queue[0].serial));
    if (switch_pending)
      switch_epoch();
    while (!write_released)
      @(negedge clk);
  endtask

  // macro accesses, as the macro models count them at their pins
  localparam int BANK_WORDS = 256;
  localparam int TAG_WORDS = 32;
  localparam int MARCH_READS = 5;
  localparam int MARCH_WRITES = 5;

  int unsigned reads_mark [12];
  int unsigned writes_mark [12];

  function automatic string macro_name(int m);
    /* verilator no_inline_task */
    return m < 8 ? $sformatf("bank %0d", m) : $sformatf("tag array %0d", m - 8);
  endfunction

  function automatic void mark_macro_activity();
    /* verilator no_inline_task */
    for (int m = 0; m < 12; m++) begin
      reads_mark[m] = txd_macro_activity::macro_reads[m];
      writes_mark[m] = txd_macro_activity::macro_writes[m];
    end
  endfunction

  function automatic void check_macro_activity(string what, logic [11:0] checked, int unsigned reads_wanted [12],
                                               int unsigned writes_wanted [12]);
    /* verilator no_inline_task */
    for (int m = 0; m < 12; m++) begin
      int unsigned reads = txd_macro_activity::macro_reads[m] - reads_mark[m];
      int unsigned writes = txd_macro_activity::macro_writes[m] - writes_mark[m];
      if (!txd_macro_activity::macro_known[m])
        fail($sformatf("%s: no macro model counts the accesses of %s", what, macro_name(m)));
      else if (checked[m] && (reads != reads_wanted[m] || writes != writes_wanted[m]))
        fail($sformatf("%s: %s took %0d reads and %0d writes, expected %0d and %0d", what, macro_name(m), reads,
                       writes, reads_wanted[m], writes_wanted[m]));
    end
  endfunction

  // The words that a request's passes read, by the plan's mapping of texel (x, y) to bank {y[1:0], x[1]} and of
  // each block to its own word. A quad's passes read every word that its texels need exactly once, and quads
  // that share a bank are served in passes of their own.
  function automatic void add_bank_words(request_t request, ref int unsigned words [12]);
    /* verilator no_inline_task */
    for (int q = 0; q < 2; q++)
      if (request.quad_en[q]) begin
        bit needed [longint];
        for (int i = 0; i < 4; i++) begin
          logic [13:0] x = i[0] ? request.quad[q].x1 : request.quad[q].x0;
          logic [13:0] y = i[1] ? request.quad[q].y1 : request.quad[q].y0;
          int bank = int'({y[1:0], x[1]});
          longint word = {longint'(bank), 32'(quad_block(request.quad[q], i))};
          if (!needed.exists(word)) begin
            needed[word] = 1'b1;
            words[bank]++;
          end
        end
      end
  endfunction

  // throughput windows
  task automatic measure_hits(bit conflict, int label, output int rate);
    request_t pairs [$];
    int count = 400;
    int unsigned reads_wanted [12];
    int unsigned writes_wanted [12];
    for (int k = 0; k < 8; k++) begin
      quad_t quad0;
      quad_t quad1;
      if (conflict) begin
        quad0 = block_quad(4, 40 + 2 * k, 40, 0, 2 * (k % 2));
        quad1 = block_quad(4, 41 + 2 * k, 40, 0, 2 * (k % 2));
      end
      else begin
        quad0 = block_quad(4, 40 + 2 * k, 40, 2 * (k % 2), 0);
        quad1 = block_quad(4, 41 + 2 * k, 40, 2 * ((k + 1) % 2), 2);
      end
      pairs.push_back(make_request(2'b11, quad0, quad1, label));
    end

    foreach (pairs[i])
      send(pairs[i]);
    wait_idle("hit warm-up");
    window_beats[label] = 0;

    // every block is resident, so the banks see exactly the reads of the passes and no write
    reads_wanted = '{default: 0};
    writes_wanted = '{default: 0};
    mark_macro_activity();
    for (int i = 0; i < count; i++) begin
      request_t request = pairs[random_below(8)];
      send(request);
      add_bank_words(request, reads_wanted);
    end
    wait_idle("hit window");
    check_macro_activity(conflict ? "conflicting hit window" : "hit window", 12'h0FF, reads_wanted, writes_wanted);
    rate = int'(1000.0 * 8.0 * real'(window_beats[label] - 1) / real'(window_last[label] - window_first[label]));
  endtask

  task automatic measure_latency(output int latency);
    quad_t quad0 = block_quad(4, 40, 40, 0, 0);
    quad_t quad1 = block_quad(4, 41, 40, 2, 2);
    send(make_request(2'b11, quad0, quad1, 3));
    wait_idle("warm-up for latency");
    window_beats[3] = 0;
    send(make_request(2'b11, quad0, quad1, 3));
    wait_idle("latency");
    latency = int'(window_first[3] - 1 - last_accept_cycle);
  endtask

  task automatic measure_fill(output int rate);
    int unsigned keys [4];
    int unsigned oldest [4];
    int unsigned others [$];
    int requests = 30;
    int waited = 0;

    l1_return_hold = 1'b1;
    for (int r = 0; r < requests; r++) begin
      quad_t quad = fresh_corner_quad(keys);
      send(make_request(2'b01, quad, quad, 4));
      for (int i = 0; i < 4; i++)
        if (r == 0)
          oldest[i] = keys[i];
        else
          others.push_back(keys[i]);
    end
    while (inflight_count < 4 * requests && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 20000)
      fail($sformatf("fill window: only %0d of %0d fetches issued", inflight_count, 4 * requests));
    wait_cycles(20);

    // the blocks of the oldest pass come last, so no pass reads the banks in the window
    fill_first_offer = -1;
    fill_taken = 0;
    fill_window = 1'b1;
    while (others.size() > 0) begin
      int pick = random_below(others.size());
      release_order.push_back(block_inflight[others[pick]]);
      others.delete(pick);
    end
    for (int i = 0; i < 4; i++)
      release_order.push_back(block_inflight[oldest[i]]);
    l1_return_hold = 1'b0;
    while (release_order.size() > 0)
      @(negedge clk);
    fill_window = 1'b0;
    rate = int'(1000.0 * real'(fill_taken) / real'(fill_last_take - fill_first_offer + 1));
    wait_idle("fill window");
  endtask

  task automatic measure_all_miss(output int rate);
    int unsigned keys [4];
    int requests = 150;
    longint start;
    set_traffic(100, 100, 100, 100, 6, 6);
    for (int r = 0; r < requests; r++) begin
      quad_t quad = fresh_corner_quad(keys);
      send(make_request(2'b01, quad, quad, 5));
    end
    start = cycle;
    window_beats[5] = 0;
    wait_idle("all-miss stream");
    rate = int'(1000.0 * real'(4 * requests) / real'(window_last[5] - start));
  endtask

  // runs
  task automatic run_workload();
    int hit_rate;
    int conflict_rate;
    int fill_rate;
    int latency;
    int all_miss_rate;
    int expected_fill = 250 * txd_pkg::DECODERS;

    watchdog_ns = 60000.0;
    power_up();

    // sustained mixed traffic with modest back-pressure
    set_traffic(95, 90, 90, 85, 4, 30);
    $display("FIGURE power_from_ns %0d", int'($realtime));
    for (int i = 0; i < 2500; i++)
      send(mixed_request(8));
    wait_idle("mixed traffic");
    $display("FIGURE power_to_ns %0d", int'($realtime));

    set_traffic(100, 100, 100, 100, 4, 4);
    measure_hits(1'b0, 1, hit_rate);
    measure_hits(1'b1, 2, conflict_rate);
    measure_latency(latency);
    measure_fill(fill_rate);
    measure_all_miss(all_miss_rate);

    $display("FIGURE hit_texels_per_kcycle %0d", hit_rate);
    $display("FIGURE conflict_texels_per_kcycle %0d", conflict_rate);
    $display("FIGURE fill_blocks_per_kcycle %0d", fill_rate);
    $display("FIGURE decoders %0d", txd_pkg::DECODERS);
    $display("FIGURE hit_latency_cycles %0d", latency);
    $display("FIGURE all_miss_blocks_per_kcycle %0d", all_miss_rate);

    if (hit_rate < 7950)
      fail($sformatf("hit stream gives %0d texels per kilocycle, 8000 required", hit_rate));
    if (conflict_rate < 3950)
      fail($sformatf("conflicting hit stream gives %0d texels per kilocycle, 4000 required", conflict_rate));
    if (latency > 7)
      fail($sformatf("hit latency %0d cycles, 7 required", latency));
    if (fill_rate < expected_fill * 97 / 100)
      fail($sformatf("fill path takes %0d blocks per kilocycle, %0d required", fill_rate, expected_fill));
  endtask

  function automatic void shuffle_four(output int order [4]);
    /* verilator no_inline_task */
    order = '{0, 1, 2, 3};
    for (int i = 3; i > 0; i--) begin
      int j = random_below(i + 1);
      int swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
  endfunction

  task automatic run_decode(bit format);
    int count;
    watchdog_ns = 40000.0;
    power_up();
    if (format) begin
      epoch_write(FORMAT_ADDRESS, 32'd1, 1'b1, current_upload);
      expect_register(FORMAT_ADDRESS, 32'h1, 32'h1, "FORMAT after a write of RGBA8");
    end
    set_traffic(90, 85, 85, 80, 2, 24);

    count = pool_size[format];
    for (int i = 0; i < count; i++) begin
      int level = i % 16;
      int t = int'((longint'(i) - 4099 * longint'(level) % longint'(count) + 2 * longint'(count)) % longint'(count));
      int bx = t % 64;
      int by = t / 64;
      int columns [4];
      int rows [4];
      shuffle_four(columns);
      shuffle_four(rows);
      for (int half = 0; half < 2; half++) begin
        quad_t quad0 = make_quad(level, 4 * bx + columns[0], 4 * bx + columns[1], 4 * by + rows[2 * half],
                                 4 * by + rows[2 * half + 1]);
        quad_t quad1 = make_quad(level, 4 * bx + columns[2], 4 * bx + columns[3], 4 * by + rows[2 * half],
                                 4 * by + rows[2 * half + 1]);
        send(make_request(2'b11, quad0, quad1));
      end
      if (pool_index(format, block_key(4'(level), 12'(bx), 12'(by)), current_upload) != i)
        fail($sformatf("bench mapping of vector %0d is wrong", i));
    end
    wait_idle("decode");
    if (delivered_total < 2 * count)
      fail($sformatf("only %0d of %0d decode beats checked", delivered_total, 2 * count));
  endtask

  task automatic run_conflicts();
    int unsigned keys [4];
    watchdog_ns = 40000.0;
    power_up();
    set_traffic(100, 100, 100, 100, 3, 12);

    // quads sharing a bank, then a tag array, then both
    for (int k = 0; k < 4; k++) begin
      send(make_request(2'b11, block_quad(1, 2 * k, 6, 0, 0), block_quad(2, 2 * k + 1, 6, 0, 0)));
      send(make_request(2'b11, block_quad(1, 2 * k, 6, 0, 0), block_quad(1, 2 * k + 2, 6, 2, 2)));
      send(make_request(2'b11, block_quad(1, 2 * k, 6, 1, 1), block_quad(1, 2 * k + 4, 8, 1, 1)));
    end

    // one quad needing two blocks of one class, by wrap across three blocks and by clamp
    for (int level = 0; level < 3; level++) begin
      send(make_request(2'b01, make_quad(level, 11, 0, 5, 6), '0));
      send(make_request(2'b10, '0, make_quad(level, 4, 5, 11, 0)));
      send(make_request(2'b11, make_quad(level, 11, 0, 11, 0), make_quad(level, 11, 11, 11, 11)));
      send(make_request(2'b01, make_quad(level, 1, 9, 2, 10), '0));
      send(make_request(2'b11, make_quad(level, 19, 0, 3, 3), make_quad(level + 1, 9, 0, 1, 2)));
    end

    // both quads on the same level and texels, the same block, one or both disabled
    for (int i = 0; i < 6; i++) begin
      quad_t quad = texture_quad(3, 0, 0, 12, 12);
      quad_t other = block_quad(3, int'(quad.x0) / 4, int'(quad.y0) / 4, 2 * (i % 2), 2 * (i / 3));
      send(make_request(2'b11, quad, quad));
      send(make_request(2'b11, quad, other));
      send(make_request(2'b01, quad, quad));
      send(make_request(2'b10, quad, quad));
      send(make_request(2'b00, quad, quad));
    end
    wait_idle("directed conflicts");

    // the same with fresh blocks, so every case also meets misses
    for (int i = 0; i < 20; i++) begin
      quad_t quad = fresh_corner_quad(keys);
      send(make_request(2'b11, quad, quad));
      send(make_request(2'b11, quad, make_quad(int'(quad.level), int'(quad.x0), int'(quad.x0), int'(quad.y1), int'(quad.y1))));
      send(make_request(2'b00, quad, quad));
      send(make_request(2'b10, quad, quad));
    end
    wait_idle("fresh conflicts");

    // random quads in small textures of odd and even block counts
    set_traffic(90, 90, 90, 85, 2, 30);
    for (int i = 0; i < 1500; i++) begin
      int width = 1 + random_below(5);
      int height = 1 + random_below(5);
      int level = random_below(6);
      quad_t quad0 = texture_quad(level, 0, 0, 4 * width, 4 * height);
      quad_t quad1 = chance(30) ? quad0 : texture_quad(level + random_below(2), 0, 0, 4 * width, 4 * height);
      send(make_request(2'(random_word()), quad0, quad1));
    end
    wait_idle("random conflicts");

    // every coordinate bit, in quads anywhere in the range
    for (int i = 0; i < 100; i++) begin
      request_t request = random_fields();
      send(make_request(request.quad_en, request.quad[0], request.quad[1]));
    end

    // Quad 1 is quad 0 with one coordinate bit inverted, and its rows and columns swapped or not. Only the texels
    // of that coordinate then change block, so the two quads clash in one class exactly where the bit differs.
    for (int coordinate = 0; coordinate < 4; coordinate++)
      for (int bit_index = 0; bit_index < 14; bit_index++)
        for (int value = 0; value < 2; value++)
          for (int swap = 0; swap < 2; swap++) begin
            quad_t quad0 = force_coordinate_bit(wide_corner_quad(), coordinate, bit_index, value[0]);
            quad_t quad1 = flip_coordinate_bit(quad0, coordinate, bit_index);
            if (swap == 1)
              quad1 = make_quad(int'(quad1.level), int'(quad1.x1), int'(quad1.x0), int'(quad1.y1),
                                int'(quad1.y0));
            send(make_request(2'b11, quad0, quad1));
          end
    wait_idle("whole coordinate range");
  endtask

  task automatic run_backpressure();
    int unsigned fetches;
    watchdog_ns = 80000.0;
    power_up();
    set_traffic(80, 60, 50, 60, 0, 60);

    for (int i = 0; i < 1200; i++)
      send(mixed_request(15));
    wait_idle("back-pressure traffic");

    // requests of several passes, whose beats are assembled while tex_ready comes and goes
    set_traffic(95, 35, 70, 70, 0, 40);
    for (int i = 0; i < 500; i++)
      send(split_request());
    wait_idle("split requests");
    set_traffic(80, 60, 50, 60, 0, 60);

    // a return for an id that is not pending, on a slot that holds a valid block
    begin
      int unsigned keys [4];
      quad_t quad = fresh_corner_quad(keys);
      send(make_request(2'b01, quad, quad));
      wait_idle("block for the stale return");
      if (!fetch_count.exists(keys[0]) || fetch_count[keys[0]] != 1)
        fail("bench setup: the fresh block was not fetched once");
      bogus_requests.push_back(int'(last_fetch_id[keys[0]]));
      bogus_requests.push_back(int'(last_fetch_id[keys[3]]));
      wait_idle("stale return");
      fetches = fetches_total;
      send(make_request(2'b01, quad, quad));
      send(make_request(2'b01, make_quad(int'(quad.level), int'(quad.x1), int'(quad.x0), int'(quad.y1), int'(quad.y0)), quad));
      wait_idle("after the stale return");
      if (fetches_total != fetches)
        fail("a stale return disturbed a valid slot: its block had to be fetched again");
    end

    // invalidate in the middle of back-pressured traffic
    for (int i = 0; i < 600; i++)
      send(mixed_request(10));
    wait_cycles(300);
    write_during_traffic(INVALIDATE_ADDRESS, 32'd0, current_format, current_upload);
    wait_idle("traffic around an invalidate");
  endtask

  // pool entry with the most bits clear where the first entry has them set
  function automatic int complementary_entry(bit format, int first);
    /* verilator no_inline_task */
    logic [511:0] a = format ? rgba8_texels[first] : rgb8_texels[first];
    int best = (first + 1) % pool_size[format];
    int best_count = -1;
    for (int i = 0; i < pool_size[format]; i++) begin
      logic [511:0] b = format ? rgba8_texels[i] : rgb8_texels[i];
      int count = $countones(a & ~b);
      if (count > best_count) begin
        best = i;
        best_count = count;
      end
    end
    return best;
  endfunction

  // STATUS writes with beats and returns held must be acknowledged without waiting for a drain
  task automatic status_write_in_traffic(logic [31:0] write_data);
    bit written = 1'b0;
    int waited = 0;
    l1_return_hold = 1'b1;
    for (int i = 0; i < 300; i++)
      send(clear_of_stray_set(20));
    while ((expect_queue.size() == 0 || inflight_count == 0) && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    tex_hold = 1'b1;
    wait_cycles(40);
    if (expect_queue.size() == 0 || inflight_count == 0)
      fail("bench setup: no beat or fetch outstanding for a STATUS write in traffic");
    waited = 0;
    fork
      begin
        register_write(STATUS_ADDRESS, write_data);
        written = 1'b1;
      end
    join_none
    while (!written && waited < 300) begin
      @(negedge clk);
      waited++;
    end
    if (!written)
      fail($sformatf("STATUS write of %08h waited for the drain", write_data));
    tex_hold = 1'b0;
    l1_return_hold = 1'b0;
    while (!written)
      @(negedge clk);
    wait_idle("traffic around a STATUS write");
  endtask

  // Stray returns in mid-traffic for the slots of blocks A and B, which stay resident, so a stray return taken as
  // a fill would give wrong texels or a second fetch when A and B are read again.
  task automatic strays_in_traffic(int count);
    int bx;
    int by;
    int unsigned key_a = class_set_block(11, STRAY_CLASS, STRAY_SET, 1, bx, by);
    quad_t quad_a = block_quad(11, bx, by, 1, 1);
    int unsigned key_b = class_set_block(11, STRAY_CLASS, STRAY_SET, 2, bx, by);
    quad_t quad_b = block_quad(11, bx, by, 0, 2);
    int in_traffic = 0;
    send(make_request(2'b01, quad_a, quad_a));
    send(make_request(2'b01, quad_b, quad_b));
    wait_idle("blocks in the slots of the stray returns");
    expect_stray_bit(1'b0, "STATUS before the stray returns in traffic");

    for (int i = 0; i < 600; i++)
      send(clear_of_stray_set(8));
    wait_cycles(50);
    for (int k = 0; k < count; k++) begin
      wait_cycles(10 + random_below(40));
      if (expect_queue.size() > 0)
        in_traffic++;
      inject_stray(stray_id(k % 2));
    end
    wait_idle("traffic with stray returns");
    if (in_traffic < count / 2)
      fail($sformatf("bench setup: only %0d of %0d stray returns injected with beats outstanding", in_traffic, count));
    expect_register(STATUS_ADDRESS, 32'h0FFF_000F, STATUS_STRAY, "STATUS after stray returns in traffic");

    send(make_request(2'b10, quad_b, quad_a));
    send(make_request(2'b11, quad_b, quad_a));
    wait_idle("blocks read again after the stray returns");
    if (fetches_of(key_a) != 1 || fetches_of(key_b) != 1)
      fail($sformatf("stray returns disturbed resident blocks, fetched %0d and %0d times", fetches_of(key_a),
                     fetches_of(key_b)));
    clear_stray_bit("STATUS after stray returns in traffic were cleared");
  endtask

  // A clearing write meets a stray return offered offset cycles after reg_req rises, or taken just before it
  // rises when offset is negative. The bit afterwards follows the window in which the return was taken, by the
  // interface's table: cleared before reg_req rose, set after reg_ack rose, either in between.
  task automatic clear_meeting_stray(int offset, ref int outcomes [4]);
    logic [31:0] data;
    bit written = 1'b0;
    int window;
    if (offset < 0) begin
      inject_stray(stray_id(0));
      wait_injected_taken("stray return before a clearing write");
      register_write(STATUS_ADDRESS, STATUS_STRAY | random_word());
    end
    else begin
      fork
        begin
          register_write(STATUS_ADDRESS, STATUS_STRAY | random_word());
          written = 1'b1;
        end
      join_none
      while (reg_req !== 1'b1)
        @(negedge clk);
      inject_stray(stray_id(1), cycle + 1 + longint'(offset));
      while (!written)
        @(negedge clk);
      wait_injected_taken("stray return around a clearing write");
    end
    wait_cycles(6);
    window = injected_take_ns < register_request_ns ? 0 : injected_take_ns > last_ack_rise_ns ? 2 : 1;
    register_read(STATUS_ADDRESS, data);
    if ($isunknown(data[3]))
      fail($sformatf("stray return bit unknown after a stray return %0d cycles into a clearing write", offset));
    else if (window == 0 && data[3])
      fail($sformatf("stray return taken %0.3f ns before reg_req of the clearing write rose, bit still set",
                     register_request_ns - injected_take_ns));
    else if (window == 2 && !data[3])
      fail($sformatf("stray return taken %0.3f ns after reg_ack of the clearing write rose, bit lost",
                     injected_take_ns - last_ack_rise_ns));
    outcomes[window]++;
    if (window == 1 && data[3])
      outcomes[3]++;
    if (data[3] === 1'b1)
      clear_stray_bit("STATUS after a stray return around a clearing write");
  endtask

  task automatic run_registers();
    int unsigned keys [4];
    watchdog_ns = 60000.0;
    power_up();
    set_traffic(95, 85, 90, 85, 2, 30);

    // reset values and reserved addresses, with the stray return bit set, which only a STATUS write of bit 3 clears
    expect_register(FORMAT_ADDRESS, 32'hFFFF_FFFF, 32'd0, "FORMAT after reset");
    expect_register(STATUS_ADDRESS, 32'h0FFF_000F, 32'd0, "STATUS after reset");
    expect_register(INVALIDATE_ADDRESS, 32'hFFFF_FFFF, 32'd0, "INVALIDATE read");
    set_stray_bit("STATUS after a stray return");
    expect_register(STATUS_ADDRESS, 32'h0FFF_000F, STATUS_STRAY, "STATUS read a second time");
    register_write(STATUS_ADDRESS, 32'd0);
    expect_register(STATUS_ADDRESS, 32'h0FFF_000F, STATUS_STRAY, "STATUS after a write of 0");
    register_write(STATUS_ADDRESS, ~STATUS_STRAY);
    expect_register(STATUS_ADDRESS, 32'h0FFF_000F, STATUS_STRAY, "STATUS after a write of every bit but bit 3");
    for (int address = 3; address < 16; address++) begin
      register_write(4'(address), 32'hFFFF_FFFF);
      expect_register(4'(address), 32'hFFFF_FFFF, 32'd0, "reserved address");
    end
    expect_register(FORMAT_ADDRESS, 32'hFFFF_FFFF, 32'd0, "FORMAT after writes to reserved addresses");
    epoch_write(FORMAT_ADDRESS, 32'hFFFF_FFFE, 1'b0, current_upload);
    expect_register(FORMAT_ADDRESS, 32'hFFFF_FFFF, 32'd0, "FORMAT after a write of RGB8 with bit 3 set");
    epoch_write(INVALIDATE_ADDRESS, 32'hFFFF_FFFF, current_format, current_upload);
    expect_register(STATUS_ADDRESS, 32'h0FFF_000F, STATUS_STRAY, "STATUS after writes with bit 3 to other addresses");
    clear_stray_bit("STATUS after a write of 1 to bit 3");
    register_write(STATUS_ADDRESS, STATUS_STRAY);
    expect_register(STATUS_ADDRESS, 32'h0FFF_000F, 32'd0, "STATUS after a second clearing write");

    // format written in mid-traffic, both ways
    for (int i = 0; i < 600; i++)
      send(mixed_request(5));
    wait_cycles(200);
    write_during_traffic(FORMAT_ADDRESS, 32'd1, 1'b1, current_upload);
    expect_register(FORMAT_ADDRESS, 32'h1, 32'h1, "FORMAT after RGBA8 was written");
    wait_idle("traffic around a format write");
    for (int i = 0; i < 600; i++)
      send(mixed_request(5));
    wait_cycles(300);
    write_during_traffic(FORMAT_ADDRESS, 32'd0, 1'b0, current_upload);
    expect_register(FORMAT_ADDRESS, 32'h1, 32'h0, "FORMAT after RGB8 was written");
    wait_idle("traffic around a second format write");

    // invalidate in mid-traffic with unchanged contents, which only the fetch check can see
    for (int i = 0; i < 400; i++)
      send(mixed_request(5));
    wait_cycles(150);
    write_during_traffic(INVALIDATE_ADDRESS, 32'hFFFF_FFFF, current_format, current_upload);
    wait_idle("traffic around an invalidate");

    // Writes with only a few beats outstanding, all of them held at the output, so the rest of the pipeline is
    // already empty while the drain waits.
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i <= round; i++)
        send(make_request(2'b11, block_quad(2, 2 * i, 4, 0, 0), block_quad(2, 2 * i + 1, 4, 2, 2)));
      wait_idle("blocks for the held beats");
      for (int i = 0; i <= round; i++)
        send(make_request(2'b11, block_quad(2, 2 * i, 4, 0, 2), block_quad(2, 2 * i + 1, 4, 2, 0)));
      if (round % 2 == 0)
        write_during_traffic(INVALIDATE_ADDRESS, 32'd0, current_format, current_upload);
      else
        write_during_traffic(FORMAT_ADDRESS, {31'd0, current_format}, current_format, current_upload);
      wait_idle("a write with the last beats held");
    end

    // new texture contents, then an invalidate
    epoch_write(INVALIDATE_ADDRESS, 32'd1, current_format, current_upload + 7);
    for (int i = 0; i < 400; i++)
      send(mixed_request(5));
    wait_idle("traffic with new contents");

    // one slot reused with complementary data
    for (int format = 0; format < 2; format++) begin
      quad_t quad = fresh_corner_quad(keys);
      int first;
      int second;
      int first_id;
      if (format == 1)
        epoch_write(FORMAT_ADDRESS, 32'd1, 1'b1, current_upload);
      first = pool_index(current_format, keys[0], current_upload);
      second = complementary_entry(current_format, first);
      send(make_request(2'b01, quad, quad));
      send(make_request(2'b01, make_quad(int'(quad.level), int'(quad.x0) - 1, int'(quad.x0) - 2, int'(quad.y0) - 1, int'(quad.y0) - 3), quad));
      wait_idle("first use of the slot");
      first_id = int'(last_fetch_id[keys[0]]);
      epoch_write(INVALIDATE_ADDRESS, 32'd0, current_format,
                  current_upload + int'((longint'(second) - longint'(first) + longint'(pool_size[current_format]))
                                        % longint'(pool_size[current_format])));
      if (pool_index(current_format, keys[0], current_upload) != second)
        fail("bench mapping for slot reuse is wrong");
      send(make_request(2'b01, make_quad(int'(quad.level), int'(quad.x0) - 1, int'(quad.x0) - 2, int'(quad.y0) - 1, int'(quad.y0) - 3), quad));
      send(make_request(2'b01, quad, quad));
      wait_idle("second use of the slot");
      if (int'(last_fetch_id[keys[0]]) != first_id)
        note($sformatf("block went to slot %0d after the invalidate, not slot %0d", last_fetch_id[keys[0]], first_id));
    end
    epoch_write(FORMAT_ADDRESS, 32'd0, 1'b0, current_upload);

    // stray returns, and STATUS writes that neither drain nor clear anything but bit 3
    strays_in_traffic(10);
    status_write_in_traffic(32'd0);
    set_stray_bit("STATUS with the bit set before a STATUS write in traffic");
    status_write_in_traffic(STATUS_STRAY);
    expect_register(STATUS_ADDRESS, 32'h0FFF_000F, 32'd0, "STATUS after a clearing write in traffic");

    // stray returns in each window of a clearing write, the middle one swept a cycle at a time
    begin
      int outcomes [4] = '{0, 0, 0, 0};
      for (int offset = -1; offset < 40; offset++)
        clear_meeting_stray(offset, outcomes);
      $display("stray returns meeting a clearing write: %0d before reg_req, %0d between (%0d of them set), %0d after reg_ack",
               outcomes[0], outcomes[1], outcomes[3], outcomes[2]);
      if (outcomes[0] == 0 || outcomes[1] == 0 || outcomes[2] == 0)
        fail("bench setup: the stray returns missed a window of the clearing write");
    end
    expect_register(STATUS_ADDRESS, 32'h0FFF_000F, 32'd0, "STATUS when idle");
  endtask

  // rst_n alone in mid-traffic
  task automatic run_reset_core();
    logic [31:0] data;
    longint rise;
    int latency;
    watchdog_ns = 60000.0;
    check_ready_after_reset = 1'b1;
    power_up();
    set_traffic(95, 85, 85, 80, 2, 40);
    epoch_write(FORMAT_ADDRESS, 32'd1, 1'b1, current_upload);

    for (int round = 0; round < 3; round++) begin
      logic [31:0] status;
      for (int i = 0; i < 500; i++)
        send(clear_of_stray_set(10));
      wait_cycles(200 + random_below(200));

      // stray returns in mid-traffic set the bit, which rst_n clears
      inject_stray(stray_id(0));
      inject_stray(stray_id(1));
      wait_injected_taken("stray returns before rst_n");
      wait_cycles(4);
      expect_stray_bit(1'b1, "STATUS after stray returns in traffic before rst_n");

      // the second round resets with returns held, so the L1 model forgets fetches that the core made
      if (round == 1) begin
        l1_return_hold = 1'b1;
        wait_cycles(40);
      end
      if (expect_queue.size() == 0)
        fail("bench setup: no traffic outstanding at the core reset");

      fork
        core_reset_pulse(30 + random_below(20));
      join_none
      wait_cycles(4);
      l1_return_hold = 1'b0;

      // An access made while the core is in reset is carried out after it. It reads STATUS in the second round
      // and FORMAT in the others, and the other register is read next.
      register_read(round == 1 ? STATUS_ADDRESS : FORMAT_ADDRESS, data);
      if (!rst_n || last_ack_rise_cycle <= reset_rise_cycle)
        fail("register access acknowledged while the core was in reset");
      if (round == 1) begin
        status = data;
        register_read(FORMAT_ADDRESS, data);
      end
      else
        register_read(STATUS_ADDRESS, status);
      if (data[0] !== 1'b0)
        fail("FORMAT does not read RGB8 after rst_n");
      if ((status & 32'h0FFF_000F) !== 32'd0)
        fail($sformatf("STATUS reads %08h after rst_n, the stray return bit and the others must be clear", status));

      // the held request is taken in the first cycle that req_ready is high again
      rise = reset_rise_cycle;
      wait_cycles(20);
      $display("first request after rst_n taken %0d cycles after the pin rose", first_accept_after_reset - rise);
      if (first_accept_after_reset == 0 || first_accept_after_reset - rise > 8)
        fail($sformatf("request held through rst_n not taken within 8 cycles of the pin rising (%0d)",
                       first_accept_after_reset - rise));
      wait_idle("traffic after rst_n");
      if (round == 0)
        epoch_write(FORMAT_ADDRESS, 32'd1, 1'b1, current_upload);
    end
    for (int i = 0; i < 300; i++)
      send(mixed_request(10));
    wait_idle("final traffic");

    // rst_n pulsed at each offset after the acknowledge of a FORMAT write, then at each offset before it back to
    // the rise of reg_req, so that the reset meets the access waiting, in progress and completed
    epoch_write(FORMAT_ADDRESS, 32'd0, 1'b0, current_upload);
    format_write_latency(latency);
    $display("FORMAT write acknowledged %0d cycles after reg_req rose", latency);
    for (int offset = 0; offset < 16; offset++)
      format_write_with_reset(offset, 1'b1, latency);
    for (int offset = 0; offset <= latency; offset++)
      format_write_with_reset(offset, 1'b0, latency);
  endtask

  // cycles from reg_req rising to reg_ack rising for a FORMAT write of RGB8 with the core idle
  task automatic format_write_latency(output int latency);
    bit written = 1'b0;
    longint start;
    fork
      begin
        register_write(FORMAT_ADDRESS, 32'd0);
        written = 1'b1;
      end
    join_none
    while (reg_req !== 1'b1)
      @(negedge clk);
    start = cycle;
    while (reg_ack !== 1'b1)
      @(negedge clk);
    latency = int'(cycle - start);
    while (!written)
      @(negedge clk);
  endtask

  // A FORMAT write of RGBA8 with rst_n pulsed offset cycles after reg_ack rises, or offset cycles before the
  // acknowledge that an undisturbed write would get. An access that the core completed before the reset is not
  // carried out again, so FORMAT reads RGB8 afterwards. A reset before the acknowledge leaves either format, and
  // the access is acknowledged exactly once in both cases.
  //
  // Done crosses to reg_clk through two flops, and the acknowledge rises one reg_clk edge after that. An
  // acknowledge that rises less than two reg_clk periods after the core's reset ends therefore belongs to an
  // access that the core completed before the reset. The reset ends on the third clk edge after the pin rises,
  // which is more than two clk periods after it.
  task automatic format_write_with_reset(int offset, bit after_ack, int latency);
    logic [31:0] data;
    bit written = 1'b0;
    longint start;
    longint acknowledged;
    real reset_end_ns;
    real acknowledge_ns;
    bit completed_before;
    string side;
    fork
      begin
        register_write(FORMAT_ADDRESS, 32'd1);
        written = 1'b1;
      end
    join_none
    while (reg_req !== 1'b1)
      @(negedge clk);
    start = cycle;
    if (after_ack) begin
      while (reg_ack !== 1'b1)
        @(negedge clk);
      wait_cycles(offset);
    end
    else
      while (cycle < start + longint'(latency) - longint'(offset))
        @(negedge clk);
    core_reset_pulse(4);
    while (!written)
      @(negedge clk);
    wait_cycles(60);

    // the bench sees reg_ack half a reg_clk period after the edge that raised it
    acknowledged = last_ack_rise_cycle;
    acknowledge_ns = last_ack_rise_ns - register_period_ns / 2.0;
    reset_end_ns = reset_rise_ns + real'(reset_edges - 1) * clk_period_ns;
    completed_before = after_ack || acknowledge_ns < reset_end_ns + 2.0 * register_period_ns;
    register_read(FORMAT_ADDRESS, data);
    side = after_ack ? "after" : "before";
    if (completed_before && data[0] !== 1'b0)
      fail($sformatf("FORMAT reads RGBA8 after rst_n %0d cycles %s its acknowledge (pin low %0d to %0d, ack seen %0d)",
                     offset, side, reset_fall_cycle, reset_rise_cycle, acknowledged));
    if (debug)
      note($sformatf("reset %0d cycles %s the acknowledge, pin low %0d to %0d, ack seen %0d, %s, FORMAT %0d", offset,
                     side, reset_fall_cycle, reset_rise_cycle, acknowledged,
                     completed_before ? "completed before the reset" : "either", data[0]));

    // the format that FORMAT reads is the one in force
    next_format = data[0];
    next_upload = current_upload;
    switch_epoch();
    for (int i = 0; i < 12; i++)
      send(mixed_request(50));
    wait_idle("traffic after a reset near a FORMAT write");
    if (data[0] !== 1'b0) begin
      epoch_write(FORMAT_ADDRESS, 32'd0, 1'b0, current_upload);
      wait_cycles(10);
    end
  endtask

  task automatic register_reset_pulse();
    reg_rst_n = 1'b0;
    repeat (4)
      @(negedge reg_clk);
    #3.7;
    reg_rst_n = 1'b1;
  endtask

  // With the stray return bit set, reg_rst_n alone leaves it set. Then reg_rst_n falls half a reg_clk cycle
  // before the edge at which the register side passes a clearing write on, so the core starts the write while
  // the register side is reset before it can acknowledge. The write completes without an acknowledge. Each reset
  // is followed by a STATUS read in its first cycle.
  task automatic register_reset_around_clear();
    bit written = 1'b0;
    longint acknowledged;
    set_stray_bit("STATUS before reg_rst_n with the core idle");
    @(negedge reg_clk);
    register_reset_pulse();
    expect_register(STATUS_ADDRESS, 32'h0FFF_000F, STATUS_STRAY, "STATUS read first after reg_rst_n alone");

    acknowledged = last_ack_rise_cycle;
    register_abort = 1'b0;
    fork
      begin
        register_write(STATUS_ADDRESS, STATUS_STRAY);
        written = 1'b1;
      end
    join_none
    wait (reg_req === 1'b1);
    repeat (2)
      @(negedge reg_clk);
    register_abort = 1'b1;
    reg_req = 1'b0;
    register_reset_pulse();
    register_abort = 1'b0;
    while (!written)
      @(negedge clk);
    if (last_ack_rise_cycle != acknowledged)
      fail("clearing write acknowledged although reg_rst_n fell before its acknowledge");
    expect_register(STATUS_ADDRESS, 32'h0FFF_000F, 32'd0, "STATUS read first after reg_rst_n around a clearing write");
  endtask

  // reg_rst_n alone during an invalidate whose drain waits on held returns
  task automatic run_reset_reg();
    logic [31:0] data;
    longint returns_done;
    bit invalidate_done = 1'b0;
    watchdog_ns = 60000.0;
    returns_done = 64'h7FFF_FFFF_FFFF_FFFF;
    power_up();
    set_traffic(95, 85, 85, 80, 2, 30);
    epoch_write(FORMAT_ADDRESS, 32'd1, 1'b1, current_upload);

    for (int i = 0; i < 300; i++)
      send(clear_of_stray_set(10));
    wait_idle("traffic before reg_rst_n");

    // Returns are held only once the eight requests are taken, because a lookup whose set has both ways pending or
    // referenced waits for an older pass to read, and that pass may wait on a held return. The long latency keeps
    // their fetches in flight until the hold.
    set_traffic(95, 85, 85, 80, 200, 300);
    for (int i = 0; i < 8; i++)
      send(clear_of_stray_set(50));
    wait_accepted(accepted_total + 8, "requests before the held drain");
    l1_return_hold = 1'b1;
    set_traffic(95, 85, 85, 80, 2, 30);
    wait_cycles(60);
    request_pause = 1'b1;
    if (inflight_count == 0)
      fail("bench setup: no fetch held for the drain");

    next_format = current_format;
    next_upload = current_upload;
    switch_pending = 1'b1;
    register_abort = 1'b0;
    fork
      begin
        register_write(INVALIDATE_ADDRESS, 32'd1);
        invalidate_done = 1'b1;
      end
    join_none
    wait_cycles(300);
    if (invalidate_done)
      fail("INVALIDATE acknowledged while fetches were still held");

    // a stray return during the drain sets the bit, and reg_rst_n leaves it set
    inject_stray(stray_id(1));
    wait_injected_taken("stray return during the held drain");
    wait_cycles(4);

    // the register side is reset and withdraws the access
    @(negedge reg_clk);
    register_abort = 1'b1;
    reg_req = 1'b0;
    reg_rst_n = 1'b0;
    repeat (4)
      @(negedge reg_clk);
    #3.7;
    reg_rst_n = 1'b1;
    register_abort = 1'b0;

    // an access in the first cycle after the reset is held until the core is idle
    fork
      begin
        wait_cycles(400);
        returns_done = cycle;
        l1_return_hold = 1'b0;
      end
    join_none
    register_read(FORMAT_ADDRESS, data);
    if (last_ack_rise_cycle <= returns_done)
      fail("access after reg_rst_n acknowledged before the interrupted invalidate could finish");
    if (data[0] !== 1'b1)
      fail("FORMAT changed by reg_rst_n alone");
    expect_stray_bit(1'b1, "STATUS after reg_rst_n alone");
    wait_idle("drain after reg_rst_n");
    switch_epoch();
    request_pause = 1'b0;

    for (int i = 0; i < 300; i++)
      send(mixed_request(10));
    wait_idle("traffic after reg_rst_n");
    epoch_write(FORMAT_ADDRESS, 32'd0, 1'b0, current_upload);
    expect_register(FORMAT_ADDRESS, 32'h1, 32'h0, "FORMAT written after reg_rst_n");
    for (int i = 0; i < 200; i++)
      send(mixed_request(10));
    wait_idle("traffic in RGB8");
    expect_stray_bit(1'b1, "STATUS after traffic that followed reg_rst_n");
    clear_stray_bit("STATUS cleared after reg_rst_n");
    register_reset_around_clear();
  endtask

  // BIST through the TAP, during traffic
  task automatic bist_start(input logic [31:0] run_value);
    logic [31:0] ignored;
    request_pause = 1'b1;
    next_format = current_format;
    next_upload = current_upload;
    switch_pending = 1'b1;
    switch_armed = 1'b0;
    tap_instruction(IR_BIST);
    tap_data(14, run_value, ignored);
  endtask

  // macro paths below the bench, as the fault hook of each model sees them in RTL
  function automatic string macro_path(int m);
    /* verilator no_inline_task */
    if (m < 8)
      return $sformatf("dobby_txd_tb.dut.gen_bank[%0d].u_bank.u_ram", m);
    return $sformatf("dobby_txd_tb.dut.u_pipeline.u_tag.gen_array[%0d].u_array", m - 8);
  endfunction

  function automatic bit path_contains(string text, string pattern);
    /* verilator no_inline_task */
    for (int start = 0; start + pattern.len() <= text.len(); start++)
      if (text.substr(start, start + pattern.len() - 1) == pattern)
        return 1'b1;
    return 1'b0;
  endfunction

  // The +macro_fault list is read as the macro models read it, into the macros faulted and the values they are
  // stuck at.
  function automatic logic [11:0] fault_mask(output logic [11:0] stuck_one, output logic [11:0] stuck_zero);
    /* verilator no_inline_task */
    string text;
    string fields [$];
    string field;
    logic [11:0] mask = '0;
    stuck_one = '0;
    stuck_zero = '0;
    if (!$value$plusargs("macro_fault=%s", text))
      return mask;

    for (int start = 0; start <= text.len(); start++) begin
      if (start == text.len() || text[start] == ",") begin
        int bit_index = 0;
        int value = 1;
        bit named = 1'b0;
        fields.push_back(field);
        if (fields.size() > 1)
          bit_index = fields[1].atoi();
        if (fields.size() > 2)
          value = fields[2].atoi();
        if (value > 1)
          fail($sformatf("macro fault %s sticks a bit at %0d", text, value));
        for (int m = 0; m < 12; m++) begin
          if (fields[0].len() > 0 && path_contains(macro_path(m), fields[0])) begin
            named = 1'b1;
            if (bit_index >= (m < 8 ? 64 : 46))
              fail($sformatf("macro fault %s names read bit %0d of %s", fields[0], bit_index, macro_path(m)));
            mask[m] = 1'b1;
            if (value == 1)
              stuck_one[m] = 1'b1;
            else
              stuck_zero[m] = 1'b1;
          end
        end
        if (!named)
          fail($sformatf("macro fault entry %s names no macro", fields[0]));
        fields.delete();
        field = "";
      end
      else if (text[start] == ":") begin
        fields.push_back(field);
        field = "";
      end
      else
        field = {field, text.substr(start, start)};
    end
    return mask;
  endfunction

  // one BIST run through the TAP, from the update of run = 1 to the update of run = 0
  task automatic bist_once(input bit in_traffic, input logic [11:0] expected, output longint cycles,
                           output logic [11:0] flags);
    logic [31:0] data;
    logic [31:0] status;
    longint start;
    int polls = 0;
    bit status_done = 1'b0;
    int unsigned reads_wanted [12];
    int unsigned writes_wanted [12];

    // during traffic the drain waits on held returns
    if (in_traffic) begin
      for (int i = 0; i < 300; i++)
        send(mixed_request(10));
      wait_cycles(250);
      l1_return_hold = 1'b1;
      wait_cycles(30);
    end
    mark_macro_activity();
    bist_start(32'd1);
    start = tap_update_cycle;
    if (in_traffic) begin
      fork
        begin
          register_read(STATUS_ADDRESS, status);
          $display("STATUS during the drain: %08h", status);
          status_done = 1'b1;
        end
      join_none
      wait_cycles(300);
      l1_return_hold = 1'b0;
      wait_cycles(200);
    end
    else
      status_done = 1'b1;
    switch_armed = 1'b1;
    watched_accept_cycle = 0;
    watch_accept = 1'b1;
    request_pause = expected != '0;

    // done within the bound, then run written as 0
    do begin
      tap_data(14, 32'd1, data);
      polls++;
    end while (data[1] !== 1'b1 && polls < 200);
    cycles = tap_capture_cycle - start;
    flags = data[13:2];
    if (data[1] !== 1'b1)
      fail("BIST not done after 200 polls");
    if (cycles > 10000)
      fail($sformatf("BIST took %0d core clocks, 10000 allowed", cycles));
    if (data[0] !== 1'b1)
      fail("BIST capture does not show run");
    if (data[13:2] !== expected)
      fail($sformatf("BIST fail flags %03h, expected %03h", data[13:2], expected));

    // From idle, the macros see March C- alone, every word of every macro in five read and five write elements.
    for (int m = 0; m < 12; m++) begin
      reads_wanted[m] = MARCH_READS * (m < 8 ? BANK_WORDS : TAG_WORDS);
      writes_wanted[m] = MARCH_WRITES * (m < 8 ? BANK_WORDS : TAG_WORDS);
    end
    if (!in_traffic)
      check_macro_activity("BIST from idle", 12'hFFF, reads_wanted, writes_wanted);

    while (!status_done)
      @(negedge clk);
    expect_register(STATUS_ADDRESS, 32'h0FFF_000E, {4'd0, expected, 16'h0004}, "STATUS after BIST");
    watch_accept = 1'b0;
    if (watched_accept_cycle != 0 && watched_accept_cycle < start + 2560)
      fail($sformatf("request taken at cycle %0d, while BIST ran", watched_accept_cycle));
    tap_data(14, 32'd0, data);
    if (switch_pending)
      switch_epoch();
  endtask

  // Run is written as 1 twice more while done holds an earlier result. The first BIST is captured straight from
  // update-dr, long before March C- can end. In the second, tck stops at 0 after the update for the 10,000 core
  // clocks within which BIST must end, so the core clears done, runs and sets done again while the TAP sees no
  // edge, and the first capture after the stop must show done.
  task automatic bist_tck_stop();
    logic [31:0] data;
    longint start;
    int polls = 0;
    real stop_ns = 10000.0 * clk_period_ns;

    wait_idle("before the BIST runs around a tck stop");
    expect_register(STATUS_ADDRESS, 32'h0FFF_0004, 32'h0000_0004, "tck stop: bench setup, STATUS before the first run");
    tap_instruction(IR_BIST);

    // early capture, then done within the bound
    tap_data(14, 32'd1, data, 1'b0, 1'b1);
    start = tap_update_cycle;
    tap_data(14, 32'd1, data, 1'b1, 1'b0);
    check_cleared_capture(data, tap_capture_cycle - start, "tck stop, first BIST");
    do begin
      tap_data(14, 32'd1, data);
      polls++;
    end while (data[1] !== 1'b1 && polls < 200);
    if (data[1] !== 1'b1 || tap_capture_cycle - start > 10000)
      fail($sformatf("tck stop, first BIST: done %b at the capture %0d core clocks after run was written as 1",
                     data[1], tap_capture_cycle - start));
    if (data[13:2] !== 12'h000)
      fail($sformatf("tck stop, first BIST: fail flags %03h, expected 000", data[13:2]));
    tap_data(14, 32'd0, data);
    next_format = current_format;
    next_upload = current_upload;
    switch_epoch();

    // tck stopped after the update
    tap_data(14, 32'd1, data, 1'b0, 1'b0, stop_ns);
    start = tap_update_cycle;
    tap_data(14, 32'd1, data);
    $display("tck stop: first capture, %0d core clocks after run was written as 1 and tck stopped for %0.0f ns, reads %04h",
             tap_capture_cycle - start, stop_ns, data[13:0]);
    if (data[1] !== 1'b1 || data[0] !== 1'b1)
      fail($sformatf("tck stop: BIST capture %0d core clocks after run was written as 1, with tck stopped at 0 for %0.0f ns after the update, reads run %b, done %b, fail flags %03h, expected run 1 and done 1 at the first capture",
                     tap_capture_cycle - start, stop_ns, data[0], data[1], data[13:2]));
    if (data[13:2] !== 12'h000)
      fail($sformatf("tck stop: fail flags %03h, expected 000", data[13:2]));
    expect_register(STATUS_ADDRESS, 32'h0FFF_000E, 32'h0000_0004, "tck stop: STATUS after the BIST");
    tap_data(14, 32'd0, data);
    switch_epoch();
  endtask

  // Without faults BIST runs during traffic and from idle. With faults it runs once from idle, and every_macro asks
  // for all twelve macros to be faulted.
  task automatic run_bist(bit faulty, bit every_macro);
    logic [31:0] data;
    logic [11:0] stuck_one;
    logic [11:0] stuck_zero;
    logic [11:0] expected = fault_mask(stuck_one, stuck_zero);
    logic [11:0] flags;
    longint cycles;
    watchdog_ns = 60000.0;

    if (faulty && expected == '0)
      fail("a faulty BIST run needs at least one macro named in +macro_fault");

    // A compare that never flags is seen only on a macro that fails it, so the run of every macro needs them all
    // faulted, with reads stuck at 1 for the compares of zeros and at 0 for the compares of ones.
    if (faulty && every_macro && (expected != '1 || stuck_one[7:0] == '0 || stuck_zero[7:0] == '0 ||
                                  stuck_one[11:8] == '0 || stuck_zero[11:8] == '0))
      fail($sformatf("bist_fail needs all 12 macros faulted, banks and tag arrays each with bits stuck at 1 and at 0, not %03h with %03h at 1 and %03h at 0",
                     expected, stuck_one, stuck_zero));
    power_up();
    set_traffic(95, 85, 85, 80, 2, 30);
    tap_reset();

    // identification and bypass
    check_idcode("after trst_n");
    tap_instruction(IR_BYPASS);
    tap_data(8, 32'h0000_00B5, data);
    if (data[7:0] !== 8'h6A)
      fail($sformatf("BYPASS shifts out %02h, expected 6a", data[7:0]));
    tap_instruction(4'b0011);
    tap_data(8, 32'h0000_00C3, data);
    if (data[7:0] !== 8'h86)
      fail($sformatf("unused instruction shifts out %02h, expected the bypass result 86", data[7:0]));

    check_idcode_paused("pause states");

    // faulty macros allow no traffic, since their reads are wrong
    if (faulty) begin
      bist_once(1'b0, expected, cycles, flags);
      $display("BIST fail flags %03h expected %03h in %0d core clocks", flags, expected, cycles);
    end
    else begin

      // started during traffic, then from idle for the figure
      bist_once(1'b1, expected, cycles, flags);
      $display("BIST started during traffic took %0d core clocks", cycles);
      request_pause = 1'b0;
      for (int i = 0; i < 300; i++)
        send(mixed_request(10));
      wait_idle("traffic after BIST");
      bist_once(1'b0, expected, cycles, flags);
      $display("FIGURE bist_cycles %0d", cycles);
      request_pause = 1'b0;
      for (int i = 0; i < 300; i++)
        send(mixed_request(10));
      wait_idle("traffic after the second BIST");
      check_idcode("after BIST");
      bist_tck_stop();

      // Run is written as 0 while the drain still waits. Whether the slots are then cleared is not specified,
      // and the fetch check holds either way because the epoch is kept.
      for (int i = 0; i < 200; i++)
        send(mixed_request(20));
      wait_cycles(150);
      l1_return_hold = 1'b1;
      wait_cycles(30);
      bist_start(32'd1);
      switch_pending = 1'b0;
      wait_cycles(100);
      tap_data(14, 32'd0, data);
      wait_cycles(50);
      l1_return_hold = 1'b0;
      request_pause = 1'b0;
      wait_idle("traffic after a BIST aborted in its drain");
      expect_register(STATUS_ADDRESS, 32'h0000_000B, 32'd0, "STATUS after BIST aborted in its drain");
    end
  endtask

  // trst_n alone while BIST runs
  task automatic run_reset_tap();
    logic [31:0] data;
    watchdog_ns = 60000.0;
    power_up();
    set_traffic(95, 85, 85, 80, 2, 30);
    tap_reset();

    for (int i = 0; i < 300; i++)
      send(mixed_request(10));
    wait_cycles(200);
    bist_start(32'd1);
    wait_cycles(1000);

    @(posedge tck);
    #2.3;
    trst_n = 1'b0;
    tms = 1'b0;
    #15.0;
    @(negedge tck);
    #0.4;
    trst_n = 1'b1;

    // the first cycle after trst_n starts an IDCODE read from test-logic-reset
    begin
      bit out_bit;
      @(posedge tck);
      for (int i = 0; i < 3; i++)
        tap_clock(i == 0, 1'b0, out_bit);
      tap_capture_cycle = cycle;
      for (int i = 0; i < 32; i++) begin
        tap_clock(i == 31, 1'b0, out_bit);
        data[i] = out_bit;
      end
      tap_clock(1'b1, 1'b0, out_bit);
      tap_clock(1'b0, 1'b0, out_bit);
      if (data !== IDCODE_VALUE)
        fail($sformatf("IDCODE after trst_n reads %08h", data));
    end

    switch_armed = 1'b1;
    request_pause = 1'b0;
    wait_cycles(100);
    expect_register(STATUS_ADDRESS, 32'h0000_000B, 32'd0, "STATUS after trst_n stopped BIST");
    wait_idle("traffic after trst_n");
    if (switch_pending)
      switch_epoch();

    // test mode cannot be set while rst_n is high
    tap_instruction(IR_TEST_SETUP);
    tap_data(1, 32'd1, data);
    for (int i = 0; i < 400; i++)
      send(mixed_request(10));
    wait_idle("traffic after a refused TEST_SETUP");
    check_idcode("after TEST_SETUP");

    // test mode set and cleared again while rst_n is low leaves the functional mode as it was
    @(negedge clk);
    #0.2;
    rst_n = 1'b0;
    reset_fall_cycle = cycle;
    tap_instruction(IR_TEST_SETUP);
    tap_data(1, 32'd1, data);
    tap_data(1, 32'd0, data);
    @(negedge clk);
    #0.2;
    rst_n = 1'b1;
    reset_rise_cycle = cycle;
    for (int i = 0; i < 300; i++)
      send(mixed_request(10));
    wait_idle("traffic after test mode during rst_n");

    // In test mode the resets follow their pins without the synchronizers, so the core enters and leaves reset
    // at the first clk edge after rst_n changes.
    check_ready_after_reset = 1'b1;
    set_test_mode(1'b1);
    expect_register(FORMAT_ADDRESS, 32'h1, 32'h0, "FORMAT read in test mode");
    epoch_write(FORMAT_ADDRESS, 32'd1, 1'b1, current_upload);
    expect_register(FORMAT_ADDRESS, 32'h1, 32'h1, "FORMAT written in test mode");
    for (int i = 0; i < 300; i++)
      send(mixed_request(10));
    wait_cycles(200);
    if (expect_queue.size() == 0)
      fail("bench setup: no traffic outstanding at the core reset in test mode");
    core_reset_pulse(3);
    wait_idle("traffic around a core reset in test mode");
    expect_register(FORMAT_ADDRESS, 32'h1, 32'h0, "FORMAT after rst_n in test mode");
    core_reset_pulse(3);
    for (int i = 0; i < 100; i++)
      send(mixed_request(10));
    wait_idle("traffic after an idle core reset in test mode");

    // back to the functional mode, where the synchronizers delay the resets again
    set_test_mode(1'b0);
    for (int i = 0; i < 100; i++)
      send(mixed_request(10));
    wait_idle("traffic after test mode");
    core_reset_pulse(4);
    for (int i = 0; i < 100; i++)
      send(mixed_request(10));
    wait_idle("traffic after leaving test mode");

    second_bist_result();
    bist_start_intake();
  endtask

  function automatic void check_cleared_capture(logic [31:0] data, longint offset, string what);
    /* verilator no_inline_task */
    $display("%s: BIST capture %0d core clocks after run was written as 1 reads %04h", what, offset, data[13:0]);
    if (data[0] !== 1'b1 || data[13:1] !== '0)
      fail($sformatf("%s: BIST capture %0d core clocks after run was written as 1 reads run %b, done %b, fail flags %03h, expected run 1 with done and the flags 0",
                     what, offset, data[0], data[1], data[13:2]));
  endfunction

  function automatic void check_cleared_status(logic [31:0] status, real request_ns, real update_ns, string what);
    /* verilator no_inline_task */
    $display("%s: STATUS read %0.1f ns after run was written as 1 gives %08h", what, request_ns - update_ns, status);
    if (request_ns <= update_ns)
      fail($sformatf("%s: bench setup: STATUS read requested before the update of run", what));
    if ((status & 32'h0FFF_0004) !== 32'd0)
      fail($sformatf("%s: STATUS %08h read during the drain shows done %b and fail flags %03h, expected 0", what, status,
                     status[2], status[27:16]));
  endfunction

  // A second BIST must not show the result of the first before it has ended. Its drain waits for beats held at the
  // filter unit, and done and the flags are read in it, first at the earliest capture that the TAP allows.
  task automatic second_bist_result();
    logic [31:0] data;
    logic [31:0] early_status;
    logic [31:0] status;
    real early_request_ns = 0.0;
    bit early_done = 1'b0;
    bit drain_seen = 1'b0;
    logic [11:0] flags;
    longint cycles;
    longint start;
    real start_ns;
    longint held_from;
    int polls = 0;

    // first run from idle leaves done set, also after run is written as 0
    wait_idle("before the first of two BIST runs");
    bist_once(1'b0, 12'h000, cycles, flags);
    expect_register(STATUS_ADDRESS, 32'h0FFF_0004, 32'h0000_0004, "STATUS once run of the first BIST is 0");

    // beats held, so that the next drain waits
    tex_hold = 1'b1;
    held_from = cycle;
    for (int i = 0; i < 40; i++)
      send(mixed_request(10));
    wait_cycles(300);
    if (expect_queue.size() == 0)
      fail("bench setup: no request outstanding at the second BIST start");

    // run written as 1, then a capture straight from update-dr
    request_pause = 1'b1;
    next_format = current_format;
    next_upload = current_upload;
    switch_pending = 1'b1;
    switch_armed = 1'b0;
    tap_data(14, 32'd1, data, 1'b0, 1'b1);
    start = tap_update_cycle;
    start_ns = tap_update_ns;
    fork
      begin
        register_read(STATUS_ADDRESS, early_status);
        early_request_ns = register_request_ns;
        early_done = 1'b1;
      end
    join_none
    tap_data(14, 32'd1, data, 1'b1, 1'b0);
    check_cleared_capture(data, tap_capture_cycle - start, "second BIST");

    // a capture and a read about 200 core clocks later
    tap_data(14, 32'd1, data);
    check_cleared_capture(data, tap_capture_cycle - start, "second BIST");
    while (!early_done)
      @(negedge clk);
    check_cleared_status(early_status, early_request_ns, start_ns, "second BIST");
    drain_seen = early_status[0];
    register_read(STATUS_ADDRESS, status);
    check_cleared_status(status, register_request_ns, start_ns, "second BIST");
    drain_seen |= status[0];
    if (!drain_seen)
      fail("second BIST: STATUS never showed the drain in progress");

    // beats released, then the drain and the BIST end
    while (cycle < held_from + 4000)
      @(negedge clk);
    if (expect_queue.size() == 0)
      fail("bench setup: the second BIST drain had no beat left to wait for");
    tex_hold = 1'b0;
    switch_armed = 1'b1;
    request_pause = 1'b0;
    do begin
      tap_data(14, 32'd1, data);
      polls++;
    end while (data[1] !== 1'b1 && polls < 200);
    if (data[1] !== 1'b1)
      fail("second BIST not done after 200 polls");
    if (data[13:2] !== 12'h000)
      fail($sformatf("second BIST fail flags %03h, expected 000", data[13:2]));
    expect_register(STATUS_ADDRESS, 32'h0FFF_0004, 32'h0000_0004, "STATUS after the second BIST");
    tap_data(14, 32'd0, data);
    wait_idle("traffic held over the second BIST");
    if (switch_pending)
      switch_epoch();
  endtask

  // Run written as 1 with tck slowed to 200 ns, so that half a tck period is about 107 core clocks. Hits are
  // offered every clock, and the block may take them at no more than five rising clk edges after the falling tck
  // edge in update-dr.
  task automatic bist_start_intake();
    request_t pairs [$];
    logic [31:0] data;
    longint start;
    longint last_taken;
    int taken = 0;
    int taken_before = 0;
    int polls = 0;

    // resident blocks, in different tag arrays and banks
    for (int k = 0; k < 8; k++)
      pairs.push_back(make_request(2'b11, block_quad(4, 40 + 2 * k, 40, 2 * (k % 2), 0),
                                   block_quad(4, 41 + 2 * k, 40, 2 * ((k + 1) % 2), 2)));
    set_traffic(100, 100, 100, 100, 4, 4);
    foreach (pairs[i])
      send(pairs[i]);
    wait_idle("hit warm-up before a slow BIST start");
    tap_instruction(IR_BIST);

    // The scan at 200 ns takes about 4,050 core clocks, and the queue must not run dry before the update.
    for (int i = 0; i < 4400; i++)
      send(pairs[random_below(8)]);
    next_format = current_format;
    next_upload = current_upload;
    switch_pending = 1'b1;
    switch_armed = 1'b0;
    intake_cycles.delete();
    intake_logging = 1'b1;
    tck_half_ns = 100.0;
    tap_data(14, 32'd1, data);
    start = tap_update_cycle;
    wait_cycles(50);
    intake_logging = 1'b0;
    if (request_queue.size() == 0)
      fail("bench setup: the hit stream ran dry before the end of the intake window");
    request_queue.delete();
    tck_half_ns = 5.0;

    last_taken = start;
    foreach (intake_cycles[i])
      if (intake_cycles[i] > start) begin
        taken++;
        last_taken = intake_cycles[i];
      end
      else if (intake_cycles[i] > start - 100)
        taken_before++;
    if (taken_before < 100)
      fail($sformatf("bench setup: %0d requests taken in the 100 core clocks before the update, a hit stream gives 100",
                     taken_before));
    $display("BIST start with tck at 200 ns: %0d requests taken after the falling tck edge of update-dr, the last at %0d core clocks",
             taken, last_taken - start);
    if (taken > 5)
      fail($sformatf("%0d requests taken at the rising clk edges after the falling tck edge that wrote run as 1, 5 allowed",
                     taken));

    // the BIST ends, then run written as 0 and the traffic delivered
    switch_armed = 1'b1;
    do begin
      tap_data(14, 32'd1, data);
      polls++;
    end while (data[1] !== 1'b1 && polls < 200);
    if (data[1] !== 1'b1)
      fail("BIST started with tck at 200 ns not done after 200 polls");
    if (data[13:2] !== 12'h000)
      fail($sformatf("BIST started with tck at 200 ns: fail flags %03h, expected 000", data[13:2]));
    tap_data(14, 32'd0, data);
    wait_idle("hits after a BIST started with tck at 200 ns");
    if (switch_pending)
      switch_epoch();
  endtask

  // TEST_SETUP written while rst_n is low, then read back
  task automatic set_test_mode(bit value);
    logic [31:0] data;
    wait_idle("before a test mode change");
    @(negedge clk);
    #0.2;
    rst_n = 1'b0;
    reset_fall_cycle = cycle;
    reset_rise_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
    tap_instruction(IR_TEST_SETUP);
    tap_data(1, {31'd0, value}, data);
    tap_data(1, {31'd0, value}, data);
    if (data[0] !== value)
      fail($sformatf("TEST_SETUP reads %b after %b was written while rst_n was low", data[0], value));
    reset_edges = value ? 1 : 3;
    @(negedge clk);
    #0.2;
    rst_n = 1'b1;
    reset_rise_cycle = cycle;
    wait_cycles(10);
  endtask

  // Replacement in every set of every class. When both ways are free the least recently used one is replaced, as
  // the plan states under misses and fills. After A, B and A again, a miss C must replace B and leave A, and after
  // C again a miss D must replace A and leave C, so each block is fetched exactly once. The four classes of a set
  // run together, since each class keeps its own order, and every class is the last one before idle in some step.
  task automatic check_lru();
    int order [8] = '{0, 1, 0, 2, 0, 2, 3, 2};
    int bx;
    int by;
    for (int set = 0; set < 32; set++) begin
      for (int step = 0; step < 8; step++) begin
        for (int c = 0; c < 4; c++)
          send(make_request(2'b01, set_quad(5, (c + step) % 4, set, 1 + order[step]), '0));
        wait_idle("replacement step");
      end
      for (int c = 0; c < 4; c++)
        for (int variant = 1; variant <= 4; variant++) begin
          int unsigned key = class_set_block(5, c, set, variant, bx, by);
          if (fetches_of(key) != 1)
            fail($sformatf("class %0d set %0d: block %s fetched %0d times, once expected", c, set,
                           variant == 1 ? "A" : variant == 2 ? "B" : variant == 3 ? "C" : "D", fetches_of(key)));
        end
    end
  endtask

  // Replacement order in every set of every class, read from the way bit of each fetch's id, which names the slot
  // that will hold the block. Each step sends one request per class into one set and waits until idle, so both
  // ways are free and a miss must take the way used less recently. The first miss into a set whose order is not
  // known yet may take either way. The second round repeats the first one cycle later, so that a choice that
  // depends on the cycle is seen at both parities.
  task automatic check_replacement_order();
    int order [8] = '{0, 1, 0, 2, 0, 2, 3, 2};
    int unsigned resident [4][32][2];
    int least_recent [4][32];
    int bx;
    int by;
    for (int c = 0; c < 4; c++)
      for (int set = 0; set < 32; set++) begin
        resident[c][set][0] = 0;
        resident[c][set][1] = 0;
        least_recent[c][set] = -1;
      end
    set_traffic(100, 100, 100, 100, 6, 6);

    for (int round = 0; round < 2; round++)
      for (int set = 0; set < 32; set++)
        for (int step = 0; step < 8; step++) begin
          int variant = 4 * round + order[step];
          int unsigned keys [4];
          int earlier [4];
          for (int c = 0; c < 4; c++) begin
            keys[c] = class_set_block(12, c, set, variant, bx, by);
            earlier[c] = fetches_of(keys[c]);
          end
          wait_cycles(round);
          for (int i = 0; i < 4; i++)
            send(make_request(2'b01, set_quad(12, (i + step) % 4, set, variant), '0));
          wait_idle("replacement order step");

          for (int c = 0; c < 4; c++) begin
            int way = resident[c][set][0] == keys[c] ? 0 : resident[c][set][1] == keys[c] ? 1 : -1;
            int fetched = fetches_of(keys[c]) - earlier[c];
            if (way >= 0) begin
              if (fetched != 0)
                fail($sformatf("class %0d set %0d: block %07h in way %0d fetched again", c, set, keys[c], way));
            end
            else if (fetched != 1)
              fail($sformatf("class %0d set %0d: missing block %07h fetched %0d times, once expected", c, set,
                             keys[c], fetched));
            else begin
              way = int'(last_fetch_id[keys[c]][0]);
              if (least_recent[c][set] >= 0 && way != least_recent[c][set])
                fail($sformatf("class %0d set %0d round %0d step %0d: miss took way %0d, the way used more recently",
                               c, set, round, step, way));
              resident[c][set][way] = keys[c];
            end
            least_recent[c][set] = way >= 0 ? 1 - way : -1;
          end
        end
  endtask

  // Four blocks for every class and set, in windows of four sets, then two more, with beats and returns held at random
  // so that passes wait in the queue while other blocks of their set miss. A slot replaced while a pass still needs
  // it, or read before its fill, gives wrong texels. Every slot must be filled at least twice.
  task automatic stress_slots();
    set_traffic(100, 70, 100, 100, 8, 60);
    for (int id = 0; id < 256; id++)
      id_fetches[id] = 0;
    for (int window = 0; window < 8; window++) begin
      quad_t quads [$];
      quad_t last_blocks [$];

      // each block of the window three times, in random order
      for (int round = 0; round < 3; round++)
        for (int c = 0; c < 4; c++)
          for (int set = 4 * window; set < 4 * window + 4; set++)
            for (int variant = 0; variant < 4; variant++)
              quads.insert(random_below(quads.size() + 1), set_quad(3, c, set, variant));

      // The way a miss takes depends on the order of the set's other blocks, so the shuffled blocks can leave one way
      // filled only once. Two new blocks behind every other block of their set always take both ways, so each way is
      // filled again.
      for (int c = 0; c < 4; c++)
        for (int set = 4 * window; set < 4 * window + 4; set++)
          for (int variant = 4; variant < 6; variant++)
            last_blocks.insert(random_below(last_blocks.size() + 1), set_quad(3, c, set, variant));
      foreach (last_blocks[i])
        quads.push_back(last_blocks[i]);

      while (quads.size() > 1) begin
        int pick = random_below(100);
        quad_t quad0 = quads.pop_front();
        quad_t quad1 = quads.pop_front();
        if (pick < 90)
          send(make_request(2'b11, quad0, quad1));
        else begin
          send(make_request(2'b01, quad0, quad1));
          send(make_request(2'b10, quad0, quad1));
        end
      end
      while (request_queue.size() > 0 || request_offered) begin
        tex_hold = chance(40);
        l1_return_hold = chance(40);
        wait_cycles(10 + random_below(50));
      end
      tex_hold = 1'b0;
      l1_return_hold = 1'b0;
      wait_idle("slot stress");
    end
    for (int id = 0; id < 256; id++)
      if (id_fetches[id] < 2)
        fail($sformatf("bench setup: slot %0d filled %0d times in the slot stress", id, id_fetches[id]));
  endtask

  // A second return for a new block, delay cycles after the first, with the fill path idle. The fill ends 10
  // cycles after the first return, so up to 9 cycles the second is taken as the fill and carries the same data.
  // From 10 cycles on it is stray, and its other data must be dropped.
  task automatic duplicate_return(int delay);
    int level;
    int bx;
    int by;
    int unsigned key;
    quad_t quad;
    bit stray = delay >= 10;
    wait_idle("before a duplicate return");
    next_fresh_group(level, bx, by);
    key = block_key(4'(level), 12'(bx), 12'(by));
    quad = block_quad(level, bx, by, 1, 1);
    duplicate_key = key;
    duplicate_delay = delay;
    duplicate_same_data = !stray;
    duplicate_armed = 1'b1;
    send(make_request(2'b01, quad, quad));
    wait_idle("duplicate return");
    if (duplicate_armed || injected_take_cycle - duplicate_first_take != longint'(delay))
      fail($sformatf("bench setup: second return taken %0d cycles after the first, not %0d",
                     injected_take_cycle - duplicate_first_take, delay));
    expect_register(STATUS_ADDRESS, 32'h0FFF_000F, stray ? STATUS_STRAY : 32'd0,
                    $sformatf("STATUS after a second return %0d cycles after the first", delay));

    send(make_request(2'b01, block_quad(level, bx, by, 0, 0), quad));
    wait_idle("block read after a duplicate return");
    if (fetches_of(key) != 1)
      fail($sformatf("block fetched %0d times around a duplicate return", fetches_of(key)));
    if (stray)
      clear_stray_bit("STATUS after a duplicate return was cleared");
  endtask

  // A return for an allocated id whose fetch waits for l1_req_ready is taken as the fill, and the fetch is still
  // made. Its own return is then stray and is dropped. The beat is held until the fetch is transferred, so that
  // a request still names the block when the L1 takes the fetch.
  task automatic early_return();
    int level;
    int bx;
    int by;
    int id;
    int waited = 0;
    int unsigned key;
    quad_t quad;
    wait_idle("before a return ahead of its fetch");
    next_fresh_group(level, bx, by);
    key = block_key(4'(level), 12'(bx + 1), 12'(by));
    quad = block_quad(level, bx + 1, by, 2, 1);
    l1_request_hold = 1'b1;
    tex_hold = 1'b1;
    send(make_request(2'b10, quad, quad));
    while (l1_req_valid !== 1'b1 && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    id = int'(l1_req_id);
    if (l1_req_valid !== 1'b1 || block_key(l1_req_level, l1_req_bx, l1_req_by) != key)
      fail("bench setup: no fetch waiting for the block of the early return");
    inject_return(id, block_data(current_format, key, current_upload), 0);
    wait_injected_taken("return ahead of its fetch");
    wait_cycles(40);
    if (tex_valid !== 1'b1)
      fail("request not served by the return taken ahead of its fetch");
    if (l1_req_valid !== 1'b1 || int'(l1_req_id) != id)
      fail("fetch withdrawn after a return for its id was taken");
    expect_stray_bit(1'b0, "STATUS after a return taken ahead of its fetch");

    l1_request_hold = 1'b0;
    waited = 0;
    while (!inflight[id] && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    if (!inflight[id])
      fail("bench setup: the fetch after an early return was not taken");
    inflight_data[id] = {random_word(), random_word(), random_word(), random_word()};
    tex_hold = 1'b0;
    wait_idle("return of a fetch whose slot is already filled");
    expect_register(STATUS_ADDRESS, 32'h0FFF_000F, STATUS_STRAY, "STATUS after the return of a fetch filled ahead");

    send(make_request(2'b01, quad, block_quad(level, bx + 1, by, 0, 0)));
    wait_idle("block read after its late return");
    if (fetches_of(key) != 1)
      fail($sformatf("block fetched %0d times around a return ahead of its fetch", fetches_of(key)));
    clear_stray_bit("STATUS after the late return was cleared");
  endtask

  // stalls and bypasses of the plan
  task automatic run_hazards();
    int unsigned keys [4];
    int duplicate_delays [6] = '{1, 2, 9, 10, 11, 40};
    int bx;
    int by;
    watchdog_ns = 120000.0;
    power_up();
    set_traffic(100, 100, 100, 100, 3, 10);
    check_lru();
    stress_slots();
    set_traffic(100, 100, 100, 100, 3, 10);

    // back-to-back passes in one set, the second missing while the first hits the least recent way
    for (int set = 0; set < 8; set++) begin
      int class_index = set % 4;
      quad_t quad_a;
      quad_t quad_b;
      quad_t quad_c;
      void'(class_set_block(6, class_index, set, 3 * set + 1, bx, by));
      quad_a = block_quad(6, bx, by, 0, 0);
      void'(class_set_block(6, class_index, set, 3 * set + 2, bx, by));
      quad_b = block_quad(6, bx, by, 2, 2);
      void'(class_set_block(6, class_index, set, 3 * set + 3, bx, by));
      quad_c = block_quad(6, bx, by, 2, 0);
      send(make_request(2'b01, quad_a, quad_a));
      wait_idle("first way");
      if (set % 2 == 1)
        l1_return_hold = 1'b1;
      send(make_request(2'b01, quad_b, quad_b));
      if (set % 2 == 0) begin
        wait_idle("second way");
        send(make_request(2'b01, quad_b, quad_b));
        wait_idle("second way again");
      end
      else
        wait_cycles(12);
      send(make_request(2'b01, quad_a, quad_a));
      send(make_request(2'b01, quad_c, quad_c));
      send(make_request(2'b01, quad_a, quad_a));
      wait_cycles(30);
      l1_return_hold = 1'b0;
      wait_idle("one set, back to back");
    end

    // one block in four consecutive requests
    for (int round = 0; round < 8; round++) begin
      quad_t quad = fresh_corner_quad(keys);
      l1_latency_min = 1 + 6 * round;
      l1_latency_max = 1 + 6 * round;
      send(make_request(2'b01, quad, quad));
      send(make_request(2'b11, quad, block_quad(int'(quad.level), int'(quad.x0) / 4, int'(quad.y0) / 4, 0, 0)));
      send(make_request(2'b10, quad, make_quad(int'(quad.level), int'(quad.x1), int'(quad.x0), int'(quad.y1), int'(quad.y0))));
      send(make_request(2'b11, block_quad(int'(quad.level), int'(quad.x1) / 4, int'(quad.y1) / 4, 2, 2), quad));
      wait_idle("one block, four requests");
      for (int i = 0; i < 4; i++)
        if (fetch_count[keys[i]] != 1)
          fail($sformatf("block %07h fetched %0d times for four consecutive requests", keys[i], fetch_count[keys[i]]));
    end
    l1_latency_min = 3;
    l1_latency_max = 10;

    // tex_ready low through a long hit stream
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 16; i++)
        send(make_request(2'b11, block_quad(2, 2 * (i % 4), 2 * (i / 4), 0, 2 * (i % 2)),
                          block_quad(2, 2 * (i % 4) + 1, 2 * (i / 4), 2, 2 * ((i + 1) % 2))));
      wait_idle("hit set");
      tex_hold = 1'b1;
      for (int i = 0; i < 200; i++)
        send(make_request(2'b11, block_quad(2, 2 * (i % 4), 2 * ((i / 4) % 4), 0, 2 * (i % 2)),
                          block_quad(2, 2 * (i % 4) + 1, 2 * ((i / 4) % 4), 2, 2 * ((i + 1) % 2))));
      wait_cycles(100 + 50 * round);
      tex_hold = 1'b0;
      wait_cycles(20);
      tex_hold = 1'b1;
      wait_cycles(30);
      tex_hold = 1'b0;
      wait_idle("hits behind tex_ready");
    end

    // hits colliding with fills on every bank row
    set_traffic(100, 100, 100, 100, 1, 4);
    for (int i = 0; i < 600; i++) begin
      int row = i % 4;
      if (i % 3 == 2) begin
        quad_t quad = fresh_corner_quad(keys);
        send(make_request(2'b01, quad, quad));
      end
      else
        send(make_request(2'b11, block_quad(2, 2 * (i % 4), 2 * ((i / 4) % 4), 2 * (i % 2), row % 3),
                          block_quad(2, 2 * (i % 4) + 1, 2 * ((i / 4) % 4), 2 * ((i + 1) % 2), (row + 2) % 3)));
    end
    wait_idle("hits against fills");

    // a lookup behind a long allocation stall reads a set whose fill completes meanwhile
    set_traffic(100, 100, 100, 100, 3, 10);
    for (int set = 8; set < 14; set++) begin
      int unsigned d;
      quad_t quad_a;
      quad_t quad_b;
      quad_t quad_c;
      quad_t quad_d;
      void'(class_set_block(7, 0, set, set, bx, by));
      quad_a = block_quad(7, bx, by, 0, 0);
      void'(class_set_block(7, 0, set, set + 20, bx, by));
      quad_b = block_quad(7, bx, by, 2, 0);
      void'(class_set_block(7, 0, set, set + 40, bx, by));
      quad_c = block_quad(7, bx, by, 0, 2);
      d = class_set_block(7, 1, set, set + 50, bx, by);
      quad_d = block_quad(7, bx, by, 2, 2);
      l1_return_hold = 1'b1;
      send(make_request(2'b01, quad_a, quad_a));
      send(make_request(2'b01, quad_b, quad_b));
      send(make_request(2'b01, quad_d, quad_d));
      send(make_request(2'b01, quad_c, quad_c));
      send(make_request(2'b01, quad_d, quad_d));
      send(make_request(2'b11, quad_d, make_quad(7, int'(quad_d.x1), int'(quad_d.x0), int'(quad_d.y0), int'(quad_d.y0))));
      wait_cycles(12);
      if (block_is_inflight(d))
        release_block(d);
      wait_cycles(20);
      l1_return_hold = 1'b0;
      wait_idle("allocation stall");
      if (fetch_count[d] != 1)
        fail("block behind the allocation stall fetched twice");
    end

    // the miss FIFO fills while L1 requests are refused
    begin
      int unsigned accepted = accepted_total;
      l1_request_hold = 1'b1;
      for (int i = 0; i < 24; i++) begin
        void'(class_set_block(9, i % 4, i % 32, i / 4, bx, by));
        send(make_request(2'b01, block_quad(9, bx, by, 0, 0), '0));
      end
      wait_cycles(300);
      $display("requests taken with L1 requests refused: %0d", accepted_total - accepted);
      if (accepted_total - accepted < 16)
        fail($sformatf("only %0d single-miss requests taken while L1 requests were refused, the miss FIFO holds 16",
                       accepted_total - accepted));
      l1_request_hold = 1'b0;
      wait_idle("miss FIFO");
    end

    // the pass queue fills behind held returns
    begin
      int unsigned accepted = accepted_total;
      quad_t pending [8];
      l1_return_hold = 1'b1;
      for (int i = 0; i < 8; i++) begin
        pending[i] = fresh_corner_quad(keys);
        send(make_request(2'b01, pending[i], '0));
      end
      for (int i = 0; i < 48; i++)
        send(make_request(2'b01, pending[i % 8], '0));
      wait_cycles(400);
      $display("requests taken with returns held: %0d", accepted_total - accepted);
      if (accepted_total - accepted < 32)
        fail($sformatf("only %0d requests taken while returns were held, the pass queue holds 32",
                       accepted_total - accepted));
      l1_return_hold = 1'b0;
      wait_idle("pass queue");
    end

    check_replacement_order();

    // returns that look stray from the L1 side
    set_traffic(100, 100, 100, 100, 3, 10);
    expect_register(STATUS_ADDRESS, 32'h0FFF_000F, 32'd0, "STATUS after the hazard traffic");
    foreach (duplicate_delays[i])
      duplicate_return(duplicate_delays[i]);
    early_return();
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": run_workload();
      "decode_rgb8": run_decode(1'b0);
      "decode_rgba8": run_decode(1'b1);
      "conflicts": run_conflicts();
      "backpressure": run_backpressure();
      "registers": run_registers();
      "reset_core": run_reset_core();
      "reset_reg": run_reset_reg();
      "reset_tap": run_reset_tap();
      "bist": run_bist(1'b0, 1'b0);
      "bist_fail": run_bist(1'b1, 1'b1);
      "bist_fault": run_bist(1'b1, 1'b0);
      "hazards": run_hazards();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask
