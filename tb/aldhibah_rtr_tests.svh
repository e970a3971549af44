  task automatic wait_negedges(int count);
    repeat (count) @(negedge clk_core);
  endtask

  // every input sends group 0 to its own output at full rate
  task automatic test_workload();
    int window = 1000;
    longint first [PORTS];
    longint cells = 0;
    real gbps;

    write_limit(0, 16);
    csr_expect(addr_limit(0), 16, "LIMIT[0]");
    for (int port = 0; port < ports; port++) stream(port, 16'h0001, 1024);
    wait_negedges(200);

    for (int port = 0; port < ports; port++) first[port] = delivered[port];
    wait_negedges(window);
    for (int port = 0; port < ports; port++) begin
      cells += delivered[port] - first[port];
      if (delivered[port] - first[port] != window)
        fail($sformatf("output %0d sent %0d cells in %0d cycles of full load", port, delivered[port] - first[port], window));
    end
    gbps = real'(cells * 64 * 85) / real'(window * 100);
    $display("FIGURE throughput_gbps %0.1f", gbps);
    if (gbps < 544.0) fail($sformatf("throughput %0.1f Gb/s is below 544", gbps));

    drain();
    check_counters("after the workload");
  endtask

  task automatic test_latency();
    int window = 400;
    int alone_input [3];
    int alone_group [3];
    int alone_output [3];
    longint first [3];
    int expected_cells;

    // one cell per input, outputs distinct within a round
    clear_statistics();
    for (int group = 0; group < groups; group++) begin
      @(negedge clk_core);
      for (int port = 0; port < ports; port++) send_cell(port, group, cycle + 1 + (port + group) % 3);
      wait_cycles(16);
    end
    $display("FIGURE idle_latency_cycles %0d", latency_max);
    if (latency_max > LATENCY_BOUND)
      fail($sformatf("idle latency %0d cycles exceeds the bound of %0d", latency_max, LATENCY_BOUND));
    if (latency_min != IDLE_LATENCY || latency_max != IDLE_LATENCY)
      fail($sformatf("idle latency runs from %0d to %0d cycles, specified %0d", latency_min, latency_max, IDLE_LATENCY));

    // one group alone is paced by the credit round trip, at the reset limit and at a limit of 7
    write_limit(1, 7);
    alone_input = '{0, 9, 2};
    alone_group = '{0, groups - 1, 1};
    for (int index = 0; index < 3; index++) begin
      alone_output[index] = reset_route(alone_input[index], alone_group[index]);
      stream(alone_input[index], GROUP_CODES'(1) << alone_group[index], 1024);
    end
    wait_negedges(100);
    for (int index = 0; index < 3; index++) first[index] = delivered[alone_output[index]];
    wait_negedges(window);
    for (int index = 0; index < 3; index++) begin
      int limit = limit_value[alone_group[index]];
      longint cells = delivered[alone_output[index]] - first[index];
      expected_cells = (limit < CREDIT_ROUND_TRIP ? limit : CREDIT_ROUND_TRIP) * window / CREDIT_ROUND_TRIP;
      $display("one group alone: input %0d group %0d at limit %0d sent %0d cells in %0d cycles (expected %0d)",
               alone_input[index], alone_group[index], limit, cells, window, expected_cells);
      if (cells < expected_cells - 2 || cells > expected_cells + 2)
        fail($sformatf("input %0d group %0d alone at limit %0d: %0d cells in %0d cycles, expected %0d",
                       alone_input[index], alone_group[index], limit, cells, window, expected_cells));
    end
    drain();
    write_limit(1, reset_limit);
  endtask

  // inputs share an output whose grant must move every cycle
  task automatic test_contention();
    logic [GROUP_CODES-1:0] subsets [8];
    logic [GROUP_CODES-1:0] every;
    int window = 600;
    int sources [2][$];
    int targets [2];
    int share;

    sources[0] = '{0, 5, 6, 7, 8, 9};
    sources[1] = '{1, 2, 3, 4};
    targets = '{0, 5};
    for (int side = 0; side < 2; side++)
      foreach (sources[side][index])
        stream(sources[side][index], GROUP_CODES'(1) << ((targets[side] - sources[side][index] + PORTS) % PORTS), 1024);
    wait_negedges(150);
    clear_statistics();
    wait_negedges(window);

    for (int side = 0; side < 2; side++) begin
      int target = targets[side];
      share = window / sources[side].size();
      if (delivered[target] < window - 1)
        fail($sformatf("output %0d sent %0d cells in %0d cycles with %0d inputs waiting",
                       target, delivered[target], window, sources[side].size()));
      if (repeats[target] != 0)
        fail($sformatf("output %0d granted one input twice in a row %0d times", target, repeats[target]));
      foreach (sources[side][index]) begin
        int source = sources[side][index];
        if (delivered_from[target][source] < share - 2 || delivered_from[target][source] > share + 2)
          fail($sformatf("output %0d gave input %0d %0d cells of %0d, fair share %0d",
                         target, source, delivered_from[target][source], delivered[target], share));
      end
    end

    // every input on every group at once
    for (int port = 0; port < ports; port++) stream(port, all_groups(), 1024);
    wait_cycles(600);
    drain();

    // a core reset must return every arbiter pointer to 0 before the group arbiters are used below
    for (int port = 0; port < ports; port++) stream(port, all_groups(), 1024);
    wait_cycles(100);
    stop_traffic();
    assert_core_reset();
    repeat (7) @(posedge clk_csr);
    release_core_reset();
    while (cycle < accept_edge) @(posedge clk_core);

    // The groups of one input share an output, for every input and output in turn. Two inputs
    // share each output, so that each is served half the time and its queues fill up behind the
    // group arbiter while credits stay plentiful. The set of groups sent changes every 40 cycles,
    // so that each arbiter meets full, sparse and wrapping sets of requests.
    every = all_groups();
    subsets = '{every, 16'h5555 & every, 16'haaaa & every, 16'h0001 | 16'h0001 << (groups - 1),
                16'h000c, every & ~16'h0004, every & ~16'h0007, 16'h0012};
    for (int shift = 0; shift < PORTS; shift++) begin
      for (int port = 0; port < ports; port++)
        for (int group = 0; group < groups; group++) write_route(port, group, (port - port % 2 + shift) % PORTS);
      for (int step = 0; step < 8; step++) begin
        for (int port = 0; port < ports; port++) stream(port, subsets[(step + port) % 8], 1024);
        wait_cycles(40);
      end
      drain();
    end
  endtask

  // nine inputs flood output 0 while input 0 also feeds output 1
  task automatic test_hotspot();
    int window = 1000;
    longint first [2];
    real idle_rate;
    real hot_rate;

    for (int port = 1; port < ports; port++) write_route(port, 0, 0);
    write_limit(0, 16);
    write_limit(1, 16);
    stream(0, 16'h0003, 1024);
    for (int port = 1; port < ports; port++) stream(port, 16'h0001, 1024);
    wait_negedges(200);

    first[0] = delivered[0];
    first[1] = delivered[1];
    wait_negedges(window);
    hot_rate = real'(delivered[0] - first[0]) / real'(window);
    idle_rate = real'(delivered[1] - first[1]) / real'(window);
    $display("hotspot: output 1 carries %0.3f cells per cycle beside output 0 at %0.3f", idle_rate, hot_rate);
    if (idle_rate < 0.85) fail($sformatf("output 1 beside the hot spot carries %0.3f cells per cycle, below 0.85", idle_rate));
    if (hot_rate < 0.99) fail($sformatf("hot output 0 carries %0.3f cells per cycle", hot_rate));

    drain();
    check_counters("after the hot spot");
  endtask

  // random traffic with back-pressure and tables that differ per seed
  task automatic test_random();
    int held_output;

    for (int entry = 0; entry < 12; entry++) write_route(draw(PORTS), draw(groups), draw(PORTS));
    for (int entry = 0; entry < 3; entry++) write_limit(draw(groups), 2 + draw(15));
    for (int port = 0; port < ports; port++) credit_delay_max[port] = draw(25);

    for (int epoch = 0; epoch < 10; epoch++) begin
      for (int port = 0; port < ports; port++) begin
        logic [GROUP_CODES-1:0] mask = GROUP_CODES'(random64()) & all_groups();
        if (mask == '0) mask = GROUP_CODES'(1) << draw(groups);
        stream(port, mask, 128 + draw(897));
      end
      held_output = draw(PORTS);
      if (epoch % 3 == 1) hold[held_output] = 1'b1;
      if (epoch == 4 || epoch == 7) begin
        write_route(draw(PORTS), draw(groups), draw(PORTS));
        write_route(draw(PORTS), draw(groups), draw(PORTS));
      end
      wait_cycles(120);
      hold[held_output] = 1'b0;
      wait_cycles(130);
    end

    drain(5000);
    check_counters("after random traffic");
  endtask

  task automatic test_errors();
    int bad_counts [PORTS];
    int credit_counts [PORTS];
    int overflow [PORTS];
    int spare_codes = GROUP_CODES - groups;
    longint start;
    logic [7:0] unused [$];

    bad_counts = '{6, 7, 8, 9, 300, 1, 2, 3, 4, 5};

    // bad-group cells into a burst of dequeues, so that their credits meet dequeue credits
    for (int port = 0; port < ports; port++) hold[port] = 1'b1;
    for (int port = 0; port < 4; port++)
      for (int group = 0; group < 4; group++)
        for (int count = 0; count < 2 * reset_limit; count++) send_cell(port, group, cycle + 1);
    for (int port = 5; port < ports; port++) stream(port, all_groups(), 600);
    wait_cycles(120);
    for (int port = 0; port < ports; port++) hold[port] = 1'b0;
    @(negedge clk_core);
    start = cycle;
    for (int port = 0; port < 4; port++)
      for (int count = 0; count < bad_counts[port]; count++)
        send_cell(port, groups + count % spare_codes, start + 2 + 3 * count + port, SEND_BAD_GROUP);
    for (int count = 0; count < bad_counts[4]; count++)
      send_cell(4, groups + count % spare_codes, start + 1 + count, SEND_BAD_GROUP);
    for (int port = 5; port < ports; port++)
      for (int count = 0; count < bad_counts[port]; count++)
        send_cell(port, groups + draw(spare_codes), start + 5 + 40 * count + draw(30), SEND_BAD_GROUP);
    for (int port = 0; port < ports; port++) expected_drop_group[port] += bad_counts[port];

    // bad-group credits in traffic
    for (int port = 0; port < ports; port++) send_credit(port, groups + draw(spare_codes), start + 20 + 17 * port);
    wait_cycles(320);
    drain();

    // cells that find no free entry while group 0 cannot leave, and bad-group cells among them
    write_limit(0, 0);
    overflow = '{300, 1, 2, 3, 4, 5, 6, 7, 8, 9};
    @(negedge clk_core);
    start = cycle + 1;
    for (int port = 0; port < ports; port++) begin
      for (int count = 0; count < BUFFER_ENTRIES; count++) send_cell(port, 0, start + count, SEND_FORCED);
      for (int count = 0; count < overflow[port]; count++) begin
        send_cell(port, 0, start + BUFFER_ENTRIES + 2 * count, SEND_OVERFLOW);
        if (port == 7) send_cell(port, groups, start + BUFFER_ENTRIES + 2 * count + 1, SEND_BAD_GROUP);
      end
      expected_drop_full[port] += overflow[port];
    end
    expected_drop_group[7] += overflow[7];
    wait_cycles(BUFFER_ENTRIES + 2 * overflow[0] + 20);
    write_limit(0, reset_limit);
    drain();

    // credits for bad groups and for groups with nothing outstanding, at rest
    @(negedge clk_core);
    start = cycle + 1;
    for (int port = 0; port < ports; port++) begin
      credit_counts[port] = port == 3 ? 300 : port + 2;
      for (int count = 0; count < credit_counts[port]; count++)
        send_credit(port, count % 2 == 0 ? groups + count % spare_codes : (port + count) % groups, start + count);
    end
    wait_cycles(320);

    // a stray credit that meets the grant of an idle group is judged on the count of 0
    @(negedge clk_core);
    start = cycle + 1;
    send_cell(2, 3, start);
    send_credit(reset_route(2, 3), 3, start + 1);
    wait_cycles(30);

    // the counts that took those credits still stop at the limit
    clear_statistics();
    hold[5] = 1'b1;
    hold[6] = 1'b1;
    stream(5, 16'h0003, 1024);
    wait_cycles(60);
    if (held_peak[5][0] != limit_value[0] || held_peak[6][1] != limit_value[1])
      fail($sformatf("after stray credits outputs 5 and 6 hold %0d and %0d cells, limits %0d and %0d",
                     held_peak[5][0], held_peak[6][1], limit_value[0], limit_value[1]));
    drain();

    // out-of-range register writes are ignored and counted
    write_limit(2, 65);
    write_limit(3, 127);
    write_route(4, 1, 10);
    write_route(8, 2, 15);
    write_limit(2, 64);
    write_route(4, 1, 9);
    csr_expect(addr_limit(2), 64, "LIMIT[2] after 65 then 64");
    csr_expect(addr_limit(3), reset_limit, "LIMIT[3] after 127");
    csr_expect(addr_route(4, 1), 9, "ROUTE[4][1] after 10 then 9");
    csr_expect(addr_route(8, 2), reset_route(8, 2), "ROUTE[8][2] after 15");
    write_limit(2, reset_limit);
    write_route(4, 1, reset_route(4, 1));

    // read-only and unused addresses ignore writes, read 0 and count nothing
    unused = '{8'h01, 8'h0f, 8'h1f, 8'h2f, 8'hbf, 8'hca, 8'hcf, 8'hda, 8'hea, 8'hef, 8'hf1, 8'hff};
    unused.push_back(addr_limit(groups));
    unused.push_back(addr_route(0, groups));
    unused.push_back(addr_route(9, groups));
    csr_write(ADDR_INFO, 16'h5f37, 16'(INFO_ID) << 8 | 16'(groups), "INFO");
    csr_expect(ADDR_INFO, 16'(INFO_ID) << 8 | 16'(groups), "INFO after a write");
    foreach (unused[index]) begin
      csr_write(unused[index], 16'(random64()), 0, $sformatf("unused 0x%02h", unused[index]));
      csr_expect(unused[index], 0, $sformatf("unused 0x%02h", unused[index]));
    end

    check_counters("after error injection");
    clear_counters();
    check_counters("after clearing");

    // every counter stops at 255
    write_limit(0, 0);
    @(negedge clk_core);
    start = cycle + 1;
    for (int port = 0; port < ports; port++) begin
      for (int count = 0; count < BUFFER_ENTRIES; count++) send_cell(port, 0, start + count, SEND_FORCED);
      for (int count = 0; count < COUNTER_MAX + 5; count++) begin
        send_cell(port, 0, start + BUFFER_ENTRIES + 2 * count, SEND_OVERFLOW);
        send_cell(port, groups + count % spare_codes, start + BUFFER_ENTRIES + 2 * count + 1, SEND_BAD_GROUP);
        send_credit(port, groups + count % spare_codes, start + count);
      end
      expected_drop_full[port] += COUNTER_MAX + 5;
      expected_drop_group[port] += COUNTER_MAX + 5;
    end
    wait_cycles(BUFFER_ENTRIES + 2 * COUNTER_MAX + 20);
    write_limit(0, reset_limit);
    drain();
    for (int count = 0; count < COUNTER_MAX + 5; count++) begin
      if (count % 2 == 0) write_limit(count % groups, 65 + count % 63);
      else write_route(count % PORTS, count % groups, 10 + count % 6);
    end
    check_counters("after saturation");
    clear_counters();

    // traffic goes on
    for (int port = 0; port < ports; port++) stream(port, all_groups(), 700);
    wait_cycles(400);
    drain();
  endtask

  // tables and limits change under traffic, and the downstream bound holds throughout
  task automatic test_reconfig();
    int raised;
    int waited;

    for (int port = 0; port < ports; port++) begin
      stream(port, all_groups(), 720);
      credit_delay_max[port] = draw(9);
    end
    wait_cycles(150);
    write_route(2, 0, 7);
    write_route(2, 3, 9);
    write_route(6, 1, 0);
    write_route(9, 5, 4);
    write_limit(2, 12);
    write_limit(3, 2);
    wait_cycles(200);
    write_limit(4, 0);
    wait_cycles(150);
    write_limit(4, reset_limit);
    wait_cycles(100);
    drain();
    for (int port = 0; port < ports; port++) credit_delay_max[port] = 0;
    write_limit(2, reset_limit);
    write_limit(3, reset_limit);

    // every group of each input on its own output, then one limit cut and another raised past the
    // total, so that the bound of 64 binds on every output
    for (int port = 0; port < ports; port++)
      for (int group = 0; group < groups; group++)
        if (route_new[port][group] != port) write_route(port, group, port);
    clear_statistics();
    for (int port = 0; port < ports; port++) begin
      hold[port] = 1'b1;
      stream(port, all_groups(), 1024);
    end
    waited = 0;
    while (held_total[9] < groups * reset_limit && waited < 400) begin
      wait_cycles(1);
      waited++;
    end
    wait_cycles(20);
    for (int port = 0; port < ports; port++)
      if (held_total[port] != groups * reset_limit)
        fail($sformatf("output %0d holds %0d cells with every group at its limit, expected %0d",
                       port, held_total[port], groups * reset_limit));
    raised = DOWNSTREAM_ENTRIES - (groups - 2) * reset_limit + 3;
    if (raised > DOWNSTREAM_ENTRIES) raised = DOWNSTREAM_ENTRIES;
    write_limit(1, 1);
    write_limit(0, raised);
    clear_statistics();
    for (int port = 0; port < ports; port++) hold[port] = 1'b0;
    wait_cycles(40);
    for (int port = 0; port < ports; port++) hold[port] = 1'b1;
    wait_cycles(100);
    for (int port = 0; port < ports; port++)
      if (total_peak[port] != DOWNSTREAM_ENTRIES)
        fail($sformatf("output %0d reached %0d outstanding cells with limits summing past %0d",
                       port, total_peak[port], DOWNSTREAM_ENTRIES));
    drain();
    write_limit(0, reset_limit);
    write_limit(1, reset_limit);

    // a limit of 40, then one group may take the whole downstream buffer
    for (int limit = 40; limit <= DOWNSTREAM_ENTRIES; limit += DOWNSTREAM_ENTRIES - 40) begin
      clear_statistics();
      write_limit(2, limit);
      hold[3] = 1'b1;
      stream(3, 16'h0004, 1024);
      waited = 0;
      while (held_total[3] < limit && waited < 400) begin
        wait_cycles(1);
        waited++;
      end
      wait_cycles(20);
      if (held_peak[3][2] != limit)
        fail($sformatf("group 2 at limit %0d reached %0d cells on output 3", limit, held_peak[3][2]));
      drain();
    end
    write_limit(2, reset_limit);

    for (int group = 0; group < groups; group++) csr_expect(addr_limit(group), limit_value[group], $sformatf("LIMIT[%0d]", group));
    for (int port = 0; port < ports; port += 3)
      for (int group = 0; group < groups; group += 2)
        csr_expect(addr_route(port, group), route_new[port][group], $sformatf("ROUTE[%0d][%0d]", port, group));
    for (int port = 0; port < ports; port++) stream(port, all_groups(), 900);
    wait_cycles(150);
    drain();
  endtask

  task automatic test_core_reset();
    logic [15:0] data;
    longint released;

    write_route(3, 1, 7);
    write_limit(2, 12);
    for (int port = 0; port < ports; port++) begin
      stream(port, all_groups(), 600);
      credit_delay_max[port] = 4;
    end
    for (int count = 0; count < 3; count++) send_credit(4, groups, cycle + 20 + count);
    send_cell(6, groups, cycle + 30, SEND_BAD_GROUP);
    expected_drop_group[6]++;
    write_route(1, 1, 12);

    // input 8 fills its buffer behind a limit of 0 and drops one cell
    stream(8, '0, 0);
    wait_cycles(40);
    write_limit(1, 0);
    @(negedge clk_core);
    for (int count = 0; count < BUFFER_ENTRIES; count++) send_cell(8, 1, cycle + 1 + count, SEND_FORCED);
    send_cell(8, 1, cycle + 1 + BUFFER_ENTRIES, SEND_OVERFLOW);
    expected_drop_full[8]++;
    wait_cycles(BUFFER_ENTRIES + 20);
    check_counters("before the core reset");

    // a read in flight meets the reset, then cells and a credit arrive at the first accepting edge
    start_background_access(1'b0, addr_route(3, 1), '0);
    wait_cycles(8);
    assert_core_reset();
    repeat (7) @(posedge clk_csr);
    release_core_reset();
    for (int port = 0; port < ports; port++) send_cell(port, port % groups, accept_edge);
    send_credit(2, groups + 1, accept_edge);
    wait_background();
    if (!background_completed) fail("read of ROUTE[3][1] across the core reset did not complete");
    else if (background_data != 16'd7 && background_data != 16'(reset_route(3, 1)))
      fail($sformatf("read of ROUTE[3][1] across the core reset gives %0d, expected 7 or %0d",
                     background_data, reset_route(3, 1)));
    wait_cycles(40);
    csr_expect(addr_limit(2), reset_limit, "LIMIT[2] after the core reset");
    csr_expect(addr_limit(1), reset_limit, "LIMIT[1] after the core reset");
    check_counters("after the core reset, with a bad credit at the first accepting edge");
    stream(8, all_groups(), 600);
    wait_cycles(200);

    // an access made during the reset waits for its end, while cells and credits offered in
    // the reset are not taken
    assert_core_reset();
    wait_cycles(1);
    reset_noise = 1'b1;
    repeat (2) @(posedge clk_csr);
    fork
      write_limit(5, 3);
    join_none
    repeat (5) @(posedge clk_csr);
    reset_noise = 1'b0;
    @(posedge clk_csr);
    release_core_reset();
    released = cycle;
    wait (csr_finished == csr_submitted);
    if (csr_ack_edge <= released)
      fail($sformatf("register write acknowledged at edge %0d, before the core reset ended at %0d", csr_ack_edge, released));
    csr_expect(addr_limit(5), 3, "LIMIT[5] written during the core reset");
    wait_cycles(200);

    // an access in the first clk_csr cycle after the reset
    assert_core_reset();
    wait_cycles(1);
    reset_noise = 1'b1;
    repeat (6) @(posedge clk_csr);
    reset_noise = 1'b0;
    @(posedge clk_csr);
    release_core_reset();
    write_route(6, 2, 1);
    wait_cycles(200);
    check_counters("after cells and credits offered during a core reset");

    // a write in flight meets the reset
    stream(4, all_groups() & ~GROUP_CODES'(4), 600);
    pause_exact();
    start_background_access(1'b1, addr_route(4, 2), 16'd9);
    wait_cycles(10);
    assert_core_reset();
    repeat (7) @(posedge clk_csr);
    release_core_reset();
    wait_background();
    if (!background_completed) fail("write of ROUTE[4][2] across the core reset did not complete");
    csr_read(addr_route(4, 2), data);
    if (data != 16'd9 && data != 16'(reset_route(4, 2)))
      fail($sformatf("ROUTE[4][2] written across the core reset reads %0d, expected 9 or %0d", data, reset_route(4, 2)));
    route_old[4][2] = int'(data);
    route_new[4][2] = int'(data);
    resume_exact(cycle);
    wait_cycles(100);

    // reads carry random data, so traffic after them shows that no read wrote a table or limit
    drain();
    check_tables();
    for (int port = 0; port < ports; port++) stream(port, all_groups(), 900);
    wait_cycles(150);
    drain();
    check_counters("after the core resets");
  endtask

  task automatic test_csr_reset();
    logic [15:0] data;
    logic [15:0] first_data;
    bit first_completed;
    longint delivered_before;
    int raised = reset_limit + 4;

    for (int port = 0; port < ports; port++) begin
      stream(port, all_groups(), 700);
      credit_delay_max[port] = 3;
    end
    wait_cycles(150);

    // a read in flight, and an access in the first clk_csr cycle after the reset
    start_background_access(1'b0, ADDR_INFO, '0);
    repeat (2) @(posedge clk_csr);
    delivered_before = total_delivered();
    @(negedge clk_csr);
    rst_csr_n = 1'b0;
    csr_resets++;
    repeat (5) @(posedge clk_csr);
    @(negedge clk_csr);
    rst_csr_n = 1'b1;
    csr_access(1'b0, addr_limit(0), '0, first_data, first_completed, 1'b1);
    wait_background();
    if (!first_completed) fail("access in the first clk_csr cycle after the reset did not complete");
    else if (first_data != 16'(reset_limit))
      fail($sformatf("LIMIT[0] read right after the clk_csr reset gives %0d, expected %0d", first_data, reset_limit));
    if (total_delivered() <= delivered_before) fail("traffic stopped during the clk_csr reset");

    // a write in flight is made or not
    for (int port = 0; port < ports; port++)
      if (group_bound[port][3] < raised) group_bound[port][3] = raised;
    pause_exact();
    start_background_access(1'b1, addr_limit(3), 16'(raised));
    repeat (2) @(posedge clk_csr);
    pulse_csr_reset(4);
    wait_background();
    csr_read(addr_limit(3), data);
    if (data != 16'(raised) && data != 16'(reset_limit))
      fail($sformatf("LIMIT[3] written across the clk_csr reset reads %0d, expected %0d or %0d", data, raised, reset_limit));
    limit_value[3] = int'(data);
    bound_settle[3] = cycle + 12;
    resume_exact(cycle);

    // ordinary accesses go on
    pulse_csr_reset(3);
    write_route(6, 1, 2);
    csr_expect(addr_route(6, 1), 2, "ROUTE[6][1]");

    // The reset meets a read, then a write, at every step of the handshake. A read held through
    // the reset is taken again and completes, the others are dropped by the requester.
    for (int group = 0; group < groups; group++) write_limit(group, 4 + group);
    for (int delay = 0; delay < 20; delay++) begin
      int group = delay % groups;
      int next = (delay + 1) % groups;
      int written = 20 + delay;
      bit persistent = delay < 10 && delay % 2 == 1;
      if (delay < 10) begin
        start_background_access(1'b0, addr_limit(group), 16'(random64()), persistent);
      end else begin
        for (int port = 0; port < ports; port++)
          if (group_bound[port][group] < written) group_bound[port][group] = written;
        pause_exact();
        start_background_access(1'b1, addr_limit(group), 16'(written));
      end
      repeat (delay % 10) @(negedge clk_csr);
      @(negedge clk_csr);
      rst_csr_n = 1'b0;
      csr_resets++;
      repeat (2) @(posedge clk_csr);
      @(negedge clk_csr);
      rst_csr_n = 1'b1;
      if (persistent) begin
        wait_background();
        if (!background_completed) fail($sformatf("read of LIMIT[%0d] held through the clk_csr reset did not complete", group));
      end
      csr_access(1'b0, addr_limit(next), 16'(random64()), first_data, first_completed, !persistent);
      wait_background();
      if (background_completed && delay < 10 && background_data != 16'(limit_value[group]))
        fail($sformatf("read of LIMIT[%0d] acknowledged before the clk_csr reset gives %0d, expected %0d",
                       group, background_data, limit_value[group]));
      if (!first_completed || first_data != 16'(limit_value[next]))
        fail($sformatf("read of LIMIT[%0d] right after the clk_csr reset gives %0d, expected %0d",
                       next, first_data, limit_value[next]));
      if (delay >= 10) begin
        csr_read(addr_limit(group), data);
        if (data != 16'(written) && data != 16'(limit_value[group]))
          fail($sformatf("LIMIT[%0d] written across the clk_csr reset reads %0d, expected %0d or %0d",
                         group, data, written, limit_value[group]));
        if (background_completed && data != 16'(written))
          fail($sformatf("acknowledged write of LIMIT[%0d] reads %0d, expected %0d", group, data, written));
        limit_value[group] = int'(data);
        bound_settle[group] = cycle + 12;
        resume_exact(cycle);
      end
    end
    for (int group = 0; group < groups; group++) write_limit(group, reset_limit);

    wait_cycles(300);
    drain();
    check_counters("after the clk_csr resets");
  endtask

  // a queue's only cell leaving as the next one is appended
  task automatic test_gaps();
    longint start;
    int blocked_input [3];
    int blocked_group [3];
    int blocked_output [3];

    for (int gap = 1; gap <= 3; gap++) begin
      for (int phase = 0; phase < 4; phase++) begin
        @(negedge clk_core);
        start = cycle + 1;
        for (int port = 0; port < ports; port++) begin
          int group = (port + gap + phase) % groups;
          longint first = start + (port + phase) % 4;
          send_cell(port, group, first);
          send_cell(port, group, first + gap);
          if (phase % 2 == 1) send_cell(port, group, first + 2 * gap);
        end
        wait_cycles(24);
      end
    end
    drain();

    // the head waits for a credit released at a known edge while the next cell arrives around it
    blocked_input = '{1, 4, 7};
    blocked_group = '{2, 3, 4};
    for (int index = 0; index < 3; index++) begin
      blocked_output[index] = reset_route(blocked_input[index], blocked_group[index]);
      hold[blocked_output[index]] = 1'b1;
      for (int count = 0; count <= reset_limit; count++)
        send_cell(blocked_input[index], blocked_group[index], cycle + 1);
    end
    wait_cycles(40);
    for (int offset = -3; offset <= 6; offset++) begin
      @(negedge clk_core);
      start = cycle + 4;
      for (int index = 0; index < 3; index++) begin
        release_at[blocked_output[index]] = start;
        send_cell(blocked_input[index], blocked_group[index], start + offset + index);
      end
      wait_cycles(24);
    end
    drain();

    // queues kept near empty by a limit that matches the arrival rate
    write_limit(1, 5);
    @(negedge clk_core);
    for (int port = 0; port < ports; port++) begin
      start = cycle + 1 + port % 3;
      for (int count = 0; count < 150; count++) begin
        send_cell(port, 1, start);
        start += 1 + draw(3);
      end
    end
    wait_cycles(400);
    drain();
    write_limit(1, reset_limit);
  endtask

  // the reference model's run, every output compared in every cycle
  task automatic test_vectors();
    int vector_groups;
    for (int line = 0; line < VECTOR_LINES; line++) begin
      vector_stimulus[line] = '0;
      vector_expected[line] = '0;
    end
    for (int line = 0; line < REGISTER_LINES; line++) begin
      vector_writes[line] = '0;
      vector_reads[line] = '0;
    end
    $readmemh("tests/cases/vectors_stim.hex", vector_stimulus);
    $readmemh("tests/cases/vectors_expect.hex", vector_expected);
    $readmemh("tests/cases/vectors_csr.hex", vector_writes);
    $readmemh("tests/cases/vectors_final.hex", vector_reads);
    while (replay_lines < VECTOR_LINES && vector_stimulus[replay_lines][11] && vector_expected[replay_lines][11]) replay_lines++;
    if (replay_lines == 0 || !vector_reads[0][24]) begin
      fail("no vectors found in tests/cases");
      return;
    end
    vector_groups = int'(vector_reads[0][3:0]);
    if (vector_groups != groups) begin
      fail($sformatf("the vectors are made for %0d groups, the tile has %0d", vector_groups, groups));
      return;
    end

    models_on = 1'b0;
    for (int line = 0; line < REGISTER_LINES && vector_writes[line][24]; line++)
      csr_write(vector_writes[line][23:16], vector_writes[line][15:0]);
    @(negedge clk_core);
    replay_start = cycle + 2;
    replay_on = 1'b1;
    while (cycle < replay_start + replay_lines + 20) @(posedge clk_core);
    replay_on = 1'b0;
    $display("replayed %0d vector lines from edge %0d", replay_lines, replay_start);

    for (int line = 0; line < REGISTER_LINES && vector_reads[line][24]; line++)
      csr_expect(vector_reads[line][23:16], int'(vector_reads[line][15:0]), $sformatf("register 0x%02h after the vectors", vector_reads[line][23:16]));
  endtask
