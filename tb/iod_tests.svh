// Testbench runs

  // ---------------------------------------------------------------------
  // Shared steps

  task automatic expect_read(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != expected) fail($sformatf("%s: %03h read %08h, expected %08h under mask %08h", what, address, data, expected, mask));
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected, input string what);
    logic [1:0] response;
    bit completed;
    axi_write(address, data, 4'hF, response, completed);
    if (!completed || response != expected) fail($sformatf("%s: write of %03h answered %0d, expected %0d", what, address, response, expected));
    if (completed) model.write_done(address, data, 4'hF, response, cycle);
  endtask

  task automatic expect_command(int t, int operation, logic [1:0] expected, string what);
    logic [1:0] response;
    command(t, operation, response);
    if (response != expected) fail($sformatf("%s: COMMAND %0d on entry %0d answered %0d, expected %0d", what, operation, t, response, expected));
  endtask

  task automatic clear_errors();
    reg_write(ADDRESS_ERROR, 32'h0000_03FF);
  endtask

  // Background groups 100 to 107 go to port 8k+7 on every link k, so that no link is overloaded
  function automatic void spread_routes();
    for (int k = 0; k < LINKS; k++) route_group(100 + k, 8 * k + 7);
  endfunction

  // Unheld background traffic on the given slices, the given groups and the spread groups
  task automatic background(bit [SLICES-1:0] slices, int first_group, int groups, int rate);
    spread_routes();
    for (int s = 0; s < SLICES; s++) begin
      if (!slices[s]) continue;
      pool_clear(s);
      for (int g = first_group; g < first_group + groups; g++) pool_add(s, g, 4);
      for (int k = 0; k < LINKS; k++) pool_add(s, 100 + k, 4);
      source_rate[s] = rate;
      source_ports[s] = 8'hFF;
    end
  endtask

  // Let every entry finish and every descriptor depart
  task automatic settle_all(int limit);
    longint started = cycle;
    logic [31:0] data = '1;
    stop_sources();
    while (cycle - started < limit) begin
      reg_read(ADDRESS_ACTIVE, data);
      if (data == 0) break;
      wait_cycles(64);
    end
    if (data != 0) fail($sformatf("ACTIVE still %08h after %0d cycles", data, limit));
    drain_all(limit);
  endtask

  task automatic report_departures();
    int busiest = 0;
    for (int k = 0; k < LINKS; k++) begin
      int percent = int'((link_busy[k] * 100) / (link_cycles == 0 ? 1 : link_cycles));
      if (percent > busiest) busiest = percent;
    end
    $display("busiest departure link: %0d%% of cycles", busiest);
  endtask

  // ---------------------------------------------------------------------
  // Sustained workload

  int entry_group [ENTRIES];
  bit processor_done = 0;

  function automatic bit group_moving(int g);
    for (int t = 0; t < ENTRIES; t++) begin
      if (model.live[t] != null && entry_group[t] == g) return 1;
    end
    return 0;
  endfunction

  function automatic bit old_port_busy(int port);
    for (int t = 0; t < ENTRIES; t++) begin
      if (model.live[t] != null && model.live[t].old_port == port) return 1;
    end
    return 0;
  endfunction

  // One route change of a random group that no entry moves
  task automatic random_route_change(int groups, bit quiet, output bit started);
    int t = -1;
    int g = -1;
    int old_port;
    int new_port;
    bit ok;
    started = 0;
    for (int a = 0; a < ENTRIES; a++) if (t < 0 && model.live[a] == null) t = a;
    if (t < 0) return;
    for (int tries = 0; tries < 16 && g < 0; tries++) begin
      int pick = $urandom_range(groups - 1);
      if (!group_moving(pick) && !old_port_busy(group_route(pick))) g = pick;
    end
    if (g < 0) return;
    old_port = group_route(g);
    do new_port = $urandom_range(EGRESS_PORTS - 1); while (new_port == old_port);
    entry_group[t] = g;
    route_change(t, group_value(g), 24'hFFFFF0, old_port, new_port, quiet, $urandom_range(48, 8), ok);
    started = ok;
    if (!ok) fail($sformatf("route change of group %0d on entry %0d refused", g, t));
  endtask

  // Reads that keep the model's view of the entries current
  task automatic poll_registers(int every);
    while (!processor_done) begin
      wait_cycles(every);
      reg_check(ADDRESS_ACTIVE);
      case ($urandom_range(3))
        0: reg_check(ADDRESS_STATUS);
        1: reg_check(ADDRESS_ERROR);
        default: reg_check(ADDRESS_ENTRY + 12'(16 * $urandom_range(ENTRIES - 1) + 12));
      endcase
    end
  endtask

  task automatic test_workload();
    int groups = 64;
    int duration = 16000;
    longint traffic_start;
    longint traffic_end;
    longint taken_start [SLICES];
    int changes = 0;
    real lowest = 1.0e9;
    real lowest_per_us;
    watchdog_cycles = 60000;
    start_run();
    model.strict_unheld = 1;

    // Destinations spread over every egress port, all offered on every slice
    for (int g = 0; g < groups; g++) route_group(g, (g * 37 + 11) % EGRESS_PORTS);
    for (int s = 0; s < SLICES; s++) begin
      for (int g = 0; g < groups; g++) pool_add(s, g, 4);
      source_rate[s] = 1000;
    end
    bm_delay_min = 8;
    bm_delay_max = 160;
    link_gating = 1;

    traffic_start = cycle;
    for (int s = 0; s < SLICES; s++) taken_start[s] = taken[s];
    processor_done = 0;
    fork
      begin
        while (cycle < traffic_start + duration) begin
          bit started;
          random_route_change(groups, 1, started);
          if (started) changes++;
          wait_cycles($urandom_range(160, 40));
        end
        processor_done = 1;
      end
      poll_registers(96);
    join
    traffic_end = cycle;

    // Throughput of the slowest slice, per 1000 core_clk cycles
    for (int s = 0; s < SLICES; s++) begin
      real rate = real'(taken[s] - taken_start[s]) * 1000.0 / real'(traffic_end - traffic_start);
      if (rate < lowest) lowest = rate;
      $display("slice %0d took %0d descriptors in %0d cycles", s, taken[s] - taken_start[s], traffic_end - traffic_start);
    end
    lowest_per_us = lowest / period_ns;
    $display("%0d route changes", changes);
    $display("slowest slice: %0.1f descriptors per microsecond at %f ns", lowest_per_us, period_ns);

    settle_all(20000);
    reg_check(ADDRESS_ERROR);
    report_departures();
    $display("FIGURE min_slice_descriptors_per_kcycle %0.1f", lowest);
    $display("FIGURE max_unheld_latency_cycles %0d", model.max_unheld_latency);
    $display("FIGURE max_drain_release_cycles %0d", model.max_drain_release);
    $display("drain to release measured on %0d pairs", model.drain_release_count);
  endtask

  // ---------------------------------------------------------------------
  // Held store: exactly 128 rows, SNAPSHOT through a full store, backpressure, and a full store that times out

  task automatic test_store();
    bit ok;
    longint taken_before;
    logic [31:0] data;
    watchdog_cycles = 40000;
    start_run();

    // Old frames of slice 0 toward ports 10 and 20 stay at the buffer manager
    route_group(1, 10);
    route_group(2, 20);
    route_group(3, 30);
    for (int p = 0; p < SLICE_PORTS; p++) begin
      queue_directed(0, group_d_id(1, p % 4), 10, p, 3);
      queue_directed(0, group_d_id(2, p % 4), 20, p, 3);
    end
    egress_hold[10] = 1;
    egress_hold[20] = 1;
    background(4'b1110, 3, 1, 1000);
    wait_cycles(80);

    // Two entries hold slice 0's new-path traffic over sixteen queues
    entry_write(0, group_value(1), 24'hFFFFF0, 10, 11);
    arm(0, ok);
    if (!ok) fail("ARM 0 refused");
    switch_lookup(0);
    entry_write(1, group_value(2), 24'hFFFFF0, 20, 21);
    arm(1, ok);
    if (!ok) fail("ARM 1 refused");
    switch_lookup(1);
    pool_clear(0);
    pool_add(0, 1, 4);
    pool_add(0, 2, 4);
    taken_before = taken[0];
    source_rate[0] = 1000;
    wait_cycles(400);

    // Ready must stay low after exactly 128 held descriptors
    $display("store: slice 0 took %0d held descriptors", taken[0] - taken_before);
    if (taken[0] - taken_before != STORE_ROWS) fail($sformatf("slice 0 took %0d held descriptors, expected %0d", taken[0] - taken_before, STORE_ROWS));
    if (descriptor_in_ready[0]) fail("descriptor_in_ready[0] high with the store full");
    reg_read(ADDRESS_STATUS, data);
    if (data[7:4] != 4'b0001) fail($sformatf("STATUS.store_full reads %b with slice 0 full", data[7:4]));

    // The marker passes a full store and the entries complete without a timeout
    snapshot(0, 1, 1, ok);
    if (!ok) fail("SNAPSHOT 0 refused with the store full");

    // A released queue shortens only in cycles without a held arrival, so leave some idle
    source_rate[0] = 900;
    wait_cycles(40);
    egress_hold[10] = 0;
    snapshot(1, 1, 1, ok);
    if (!ok) fail("SNAPSHOT 1 refused");
    wait_cycles(40);
    egress_hold[20] = 0;
    wait_idle(0, 6000);
    wait_idle(1, 6000);
    settle_all(6000);
    reg_check(ADDRESS_ERROR);

    // Backpressure on enqueue_out with a route change under way
    route_group(4, 40);
    for (int s = 0; s < SLICES; s++) bm_ready_rate[s] = 300 + 200 * s;
    background(4'b1111, 3, 2, 800);
    wait_cycles(200);
    entry_group[2] = 4;
    route_change(2, group_value(4), 24'hFFFFF0, 40, 42, 1, 30, ok);
    for (int round = 0; round < 6; round++) begin
      bm_stall[round % SLICES] = 1;
      wait_cycles($urandom_range(120, 20));
      bm_stall[round % SLICES] = 0;
      wait_cycles($urandom_range(60, 10));
    end
    for (int s = 0; s < SLICES; s++) bm_ready_rate[s] = 1000;
    wait_idle(2, 8000);
    settle_all(8000);

    // A store filled before SNAPSHOT ends in the timeout abort, with the error and the interrupt
    reg_write(ADDRESS_TIMEOUT, 32'd2);
    reg_write(ADDRESS_IRQ_ENABLE, 32'h0000_0020);
    route_group(5, 44);
    entry_write(3, 24'h000000, 24'h000000, 44, 45);
    arm(3, ok);
    if (!ok) fail("ARM of a full-mask entry refused");
    switch_lookup(3);
    pool_clear(1);
    pool_add(1, 5, 4);
    source_rate[1] = 1000;
    wait_cycles(300);
    if (descriptor_in_ready[1]) fail("descriptor_in_ready[1] high with the store full");
    source_rate[1] = 0;
    wait_idle(3, 4000);
    reg_read(ADDRESS_ERROR, data);
    if (!data[ERROR_TIMEOUT]) fail("ERROR.timeout clear after the hold timer expired");
    wait_cycles(8);
    if (axi_irq !== 1'b1) fail("axi_irq low with ERROR.timeout enabled");
    settle_all(6000);
    clear_errors();
    wait_cycles(64);
    if (axi_irq !== 1'b0) fail("axi_irq high after ERROR was cleared");
    reg_write(ADDRESS_TIMEOUT, 32'h40);
    reg_write(ADDRESS_IRQ_ENABLE, 32'h0);
    check_all_idle();
  endtask

  // ---------------------------------------------------------------------
  // ERROR.store_full: set by a full store in every slice, kept after it drains, cleared by a
  // write of 1 only once no store is full, raising axi_irq when enabled, and cleared by a core reset

  longint axi_edge = -1;
  int read_delay = -1;
  bit [3:0] boundary_seen = '0;

  // Measure the cycles from an axi_clk edge at which a read starts to the edge that samples axi_arready
  task automatic measure_read_delay();
    logic [31:0] data;
    wait_cycles(16);
    @(posedge axi_clk);
    axi_edge = cycle;
    axi_immediate = 1;
    reg_read(ADDRESS_IDENTITY, data);
    read_delay = int'(read_taken - axi_edge);
    $display("store_error: a read started at an axi_clk edge is taken %0d cycles later", read_delay);
  endtask

  // c0 is the first core cycle of an AXI cycle, which ends at an axi_clk edge
  function automatic bit c0_able(longint c0);
    return ((c0 + 1 - axi_edge) % 2) == 0;
  endfunction

  function automatic longint first_axi_edge(longint from);
    return ((from - axi_edge) % 2 == 0) ? from : from + 1;
  endfunction

  // Read so that c0 is the given cycle
  task automatic place_read(input logic [11:0] address, input longint c0, output logic [31:0] data);
    longint start = c0 + 1 - read_delay;
    if (cycle >= start - 2) fail($sformatf("read of %03h for c0 in cycle %0d asked too late", address, c0));
    do @(posedge axi_clk); while (cycle < start);
    if (cycle != start) fail($sformatf("no read of %03h can have c0 in cycle %0d", address, c0));
    axi_immediate = 1;
    reg_read(address, data);
    if (read_taken - 1 != c0) fail($sformatf("read of %03h had c0 in cycle %0d, not %0d", address, read_taken - 1, c0));
  endtask

  // Arm entry t from port 8t + 1 to 8t + 2 and offer slice s 128 descriptors that it holds,
  // the first one core cycle later when late is set
  task automatic fill_store(int s, int t, bit late);
    bit ok;
    route_group(40 + t, 8 * t + 1);
    entry_write(t, group_value(40 + t), 24'hFFFFF0, 8 * t + 1, 8 * t + 2);
    arm(t, ok);
    if (!ok) fail($sformatf("store_error: ARM %0d refused", t));
    switch_lookup(t);
    fill_count = 0;
    fill_first = -1;
    fill_full = -1;
    fill_free = -1;
    fill_slice = s;
    @(posedge axi_clk);
    @(negedge core_clk);
    if (late) @(negedge core_clk);
    for (int i = 0; i < STORE_ROWS; i++) queue_directed(s, group_d_id(40 + t, i % 16), 8 * t + 2, i % SLICE_PORTS, 1);
  endtask

  task automatic wait_full(int s, int limit);
    longint started = cycle;
    while (fill_full < 0 && cycle - started < limit) @(negedge core_clk);
    if (fill_full < 0) fail($sformatf("slice %0d took %0d descriptors and never held its ready low", s, fill_count));
    else $display("store_error: slice %0d took its first held descriptor in cycle %0d, full from f = %0d", s, fill_first, fill_full);
  endtask

  // SNAPSHOT with no old frames, so that every queue drains once the counts are armed
  task automatic empty_store(int t);
    bit ok;
    snapshot(t, 0, 1, ok);
    if (!ok) fail($sformatf("store_error: SNAPSHOT %0d refused", t));
    wait_idle(t, 4000);
    drain_all(4000);
    fill_slice = -1;
  endtask

  // axi_irq must rise in the first AXI cycle that begins at f+5 or later
  task automatic expect_irq_rise(longint f);
    longint expected = first_axi_edge(f + 6);
    while (cycle < f + 12) @(negedge core_clk);
    if (axi_irq !== 1'b1 || irq_change != expected) begin
      fail($sformatf("axi_irq is %b, last changed at the edge of cycle %0d, expected a rise at %0d (f = %0d)", axi_irq, irq_change, expected, f));
    end
  endtask

  task automatic expect_irq_fall();
    wait_cycles(8);
    if (axi_irq !== 1'b0 || irq_change != write_taken + 4) begin
      fail($sformatf("axi_irq is %b, changed %0d cycles after the clearing write was taken, not 4", axi_irq, irq_change - write_taken));
    end
  endtask

  task automatic test_store_error();
    logic [31:0] data;
    longint f;
    longint c0;
    longint rise;
    watchdog_cycles = 40000;
    start_run();

    // Register map revision, and IRQ_ENABLE keeps bits 9 to 0
    expect_read(ADDRESS_IDENTITY, 32'hFFFF_FFFF, 32'h10D0_0110, "IDENTITY");
    reg_write(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_read(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0000_03FF, "IRQ_ENABLE written with ones");
    reg_write(ADDRESS_IRQ_ENABLE, 32'hFFFF_FC00);
    expect_read(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE written above bit 9");
    reg_write(ADDRESS_ERROR, 32'hFFFF_FFFF);
    expect_read(ADDRESS_ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR with no store filled");
    reg_write(ADDRESS_IRQ_ENABLE, 32'h0000_0200);
    expect_read(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0000_0200, "IRQ_ENABLE bit 9");
    measure_read_delay();

    // Each slice in turn. Slices 0 and 1 read STATUS in f+1 or f+2, slices 2 and 3 read ERROR in
    // f+2 or f+3, and the start cycles alternate so that all four reads are made.
    for (int s = 0; s < SLICES; s++) begin
      fill_store(s, s, s % 2);
      while (fill_first < 0) @(negedge core_clk);
      f = fill_first + STORE_ROWS;
      if (s < 2) begin
        c0 = c0_able(f + 1) ? f + 1 : f + 2;
        place_read(ADDRESS_STATUS, c0, data);
      end else begin
        c0 = c0_able(f + 2) ? f + 2 : f + 3;
        place_read(ADDRESS_ERROR, c0, data);
      end
      wait_full(s, 400);
      f = fill_full;
      if (s < 2 && (c0 == f + 1 || c0 == f + 2)) begin
        if (data[7:4] != ((c0 == f + 2) ? 4'(1 << s) : 4'b0000)) fail($sformatf("STATUS.store_full reads %b with c0 at f+%0d", data[7:4], c0 - f));
        boundary_seen[c0 - f - 1] = 1;
      end else if (s >= 2 && (c0 == f + 2 || c0 == f + 3)) begin
        if (data[ERROR_STORE_FULL] != (c0 == f + 3)) fail($sformatf("ERROR.store_full reads %b with c0 at f+%0d", data[ERROR_STORE_FULL], c0 - f));
        boundary_seen[c0 - f] = 1;
      end
      expect_irq_rise(f);
      rise = irq_change;
      expect_read(ADDRESS_ERROR, 32'h0000_03FF, 32'h0000_0200, "store full");
      expect_read(ADDRESS_STATUS, 32'h0000_00F0, 32'(1 << (4 + s)), "store full");

      // A write of 0 keeps the bit, and so does a write of 1 while the store is full
      if (s == 0) begin
        reg_write(ADDRESS_ERROR, 32'h0);
        expect_read(ADDRESS_ERROR, 32'h0000_03FF, 32'h0000_0200, "written with 0");
        reg_write(ADDRESS_ERROR, 32'h0000_0200);
        expect_read(ADDRESS_ERROR, 32'h0000_03FF, 32'h0000_0200, "cleared while the store is full");
        if (axi_irq !== 1'b1 || irq_change != rise) fail("axi_irq changed after a clear while the store is full");
      end

      // The bit stays after the store drains, until a write of 1
      empty_store(s);
      expect_read(ADDRESS_STATUS, 32'h0000_00F0, 32'h0, "store drained");
      expect_read(ADDRESS_ERROR, 32'h0000_03FF, 32'h0000_0200, "store drained");
      if (axi_irq !== 1'b1 || irq_change != rise) fail("axi_irq changed while ERROR.store_full stayed set");
      reg_write(ADDRESS_ERROR, 32'h0000_0200);
      expect_irq_fall();
      expect_read(ADDRESS_ERROR, 32'h0000_03FF, 32'h0, "cleared after the store drained");
    end
    if (boundary_seen != 4'b1111) fail($sformatf("store_error: boundary reads made %b, not all four", boundary_seen));

    // Without IRQ_ENABLE bit 9 the bit is set and axi_irq stays low until the bit is enabled
    reg_write(ADDRESS_IRQ_ENABLE, 32'h0000_01FF);
    rise = irq_change;
    fill_store(1, 4, 0);
    wait_full(1, 400);
    wait_cycles(16);
    expect_read(ADDRESS_ERROR, 32'h0000_03FF, 32'h0000_0200, "store full, interrupt disabled");
    empty_store(4);
    expect_read(ADDRESS_ERROR, 32'h0000_03FF, 32'h0000_0200, "store drained, interrupt disabled");
    if (axi_irq !== 1'b0 || irq_change != rise) fail("axi_irq rose with IRQ_ENABLE bit 9 clear");
    reg_write(ADDRESS_IRQ_ENABLE, 32'h0000_0200);
    wait_cycles(8);
    if (axi_irq !== 1'b1 || irq_change != write_taken + 4) fail("axi_irq did not rise 4 cycles after IRQ_ENABLE bit 9 was set");
    reg_write(ADDRESS_ERROR, 32'h0000_0200);
    expect_irq_fall();

    // A core reset with a store full clears the bit, and the status left in the stations does not set it
    fill_store(2, 5, 0);
    wait_full(2, 400);
    expect_irq_rise(fill_full);
    fill_slice = -1;
    core_reset(2);
    while (cycle < core_rise + READY_RISE - 16) begin
      if (cycle > core_fall + 8 && axi_irq !== 1'b0) fail("axi_irq high after the core reset cleared ERROR");
      @(negedge core_clk);
    end
    reg_read(ADDRESS_ERROR, data);
    $display("store_error: first read after the core reset taken in cycle R+%0d", read_taken - core_rise);
    if (data != 0) fail($sformatf("ERROR reads %08h in the first read after the core reset", data));
    expect_read(ADDRESS_STATUS, 32'h0000_00F1, 32'h0000_0001, "after the core reset");
    reg_check(ADDRESS_IRQ_ENABLE);
    wait_cycles(300);
    expect_read(ADDRESS_ERROR, 32'hFFFF_FFFF, 32'h0, "300 cycles after the core reset");
    if (axi_irq !== 1'b0) fail("axi_irq high after the core reset");

    // The next full store sets it again
    reg_write(ADDRESS_IRQ_ENABLE, 32'h0000_0200);
    fill_store(3, 6, 0);
    wait_full(3, 400);
    expect_irq_rise(fill_full);
    expect_read(ADDRESS_ERROR, 32'h0000_03FF, 32'h0000_0200, "store full after the core reset");
    empty_store(6);
    reg_write(ADDRESS_ERROR, 32'h0000_0200);
    expect_irq_fall();
    reg_write(ADDRESS_IRQ_ENABLE, 32'h0);
    check_all_idle();
  endtask

  // ---------------------------------------------------------------------
  // ERROR.store_full edges: the handler's sequence, clears around the cycle in which a store fills
  // and the cycle in which it frees a row, both axi_clk phases of a fill, core resets of 2 and 3
  // cycles with a store full, and an AXI reset with the interrupt high

  // Sample axi_irq at each axi_clk edge, so that entry e holds it for the AXI cycle ending at e
  logic irq_seen [longint];
  longint axi_reset_edge = -1;
  bit axi_rst_last = 1'b1;

  always @(posedge axi_clk) begin : irq_sampler
    if (test_name == "store") begin
      irq_seen[cycle] = axi_irq;
      if (!axi_rst_n && axi_rst_last) axi_reset_edge = cycle;
      axi_rst_last = axi_rst_n;
    end
  end

  // Catch the first departure notice of one link
  int departure_link = -1;
  longint departure_seen = -1;

  always @(posedge core_clk) begin : departure_watch
    if (departure_link >= 0 && departure_seen < 0 && departure_valid[departure_link] && link_sent[departure_link]) begin
      departure_seen = cycle;
    end
  end

  int write_delay = -1;
  bit [1:0] phase_seen = '0;
  bit [2:0] fill_clear_seen = '0;
  bit [1:0] release_clear_seen = '0;
  longint release_delay = -1;

  function automatic logic irq_at(longint edge_cycle);
    return irq_seen.exists(edge_cycle) ? irq_seen[edge_cycle] : 1'bx;
  endfunction

  // Check axi_irq in the AXI cycle whose first core cycle is c0
  function automatic void expect_irq_in(longint c0, logic level, string what);
    if (irq_at(c0 + 1) !== level) begin
      fail($sformatf("%s: axi_irq is %b in the AXI cycle that begins in cycle %0d, expected %b", what, irq_at(c0 + 1), c0, level));
    end
  endfunction

  // Check axi_irq at every AXI edge from first to last
  function automatic void expect_irq_steady(longint first, longint last, logic level, string what);
    for (longint e = first; e <= last; e++) begin
      if (irq_seen.exists(e) && irq_seen[e] !== level) begin
        fail($sformatf("%s: axi_irq is %b at the AXI edge of cycle %0d, expected %b from %0d to %0d", what, irq_seen[e], e, level, first, last));
        return;
      end
    end
  endfunction

  // Measure the cycles from an axi_clk edge at which a write starts to the edge that samples axi_awready
  task automatic measure_write_delay();
    wait_cycles(16);
    @(posedge axi_clk);
    axi_edge = cycle;
    axi_immediate = 1;
    reg_write(ADDRESS_ERROR, 32'h0);
    write_delay = int'(write_taken - axi_edge);
    $display("store_error_edges: a write started at an axi_clk edge is taken %0d cycles later", write_delay);
  endtask

  // Write so that c0 is the given cycle
  task automatic place_write(input logic [11:0] address, input logic [31:0] data, input longint c0);
    longint start = c0 + 1 - write_delay;
    if (cycle >= start - 2) fail($sformatf("write of %03h for c0 in cycle %0d asked too late", address, c0));
    do @(posedge axi_clk); while (cycle < start);
    if (cycle != start) fail($sformatf("no write of %03h can have c0 in cycle %0d", address, c0));
    axi_immediate = 1;
    reg_write(address, data);
    if (write_taken - 1 != c0) fail($sformatf("write of %03h had c0 in cycle %0d, not %0d", address, write_taken - 1, c0));
  endtask

  // Fill with the bit clear. The 128th descriptor is the last one offered, ERROR reads 0 with c0
  // in f+2 and 1 in f+3, and axi_irq is low in the AXI cycle that begins in f+3 or f+4 and high
  // in the next one.
  task automatic fill_and_rise(int s, int t, bit late);
    logic [31:0] data;
    longint f;
    longint c0;
    fill_store(s, t, late);
    while (fill_first < 0) @(negedge core_clk);
    f = fill_first + STORE_ROWS;
    c0 = c0_able(f + 3) ? f + 3 : f + 2;
    place_read(ADDRESS_ERROR, c0, data);
    wait_full(s, 400);
    if (fill_full != f) begin
      fail($sformatf("slice %0d full in cycle %0d, expected %0d after back-to-back accepts", s, fill_full, f));
      return;
    end
    if (fill_offered) fail($sformatf("slice %0d offered a descriptor in f", s));
    if (data[ERROR_STORE_FULL] != (c0 == f + 3)) begin
      fail($sformatf("ERROR.store_full reads %b with c0 at f+%0d and no descriptor offered from f", data[ERROR_STORE_FULL], c0 - f));
    end
    while (cycle < f + 12) @(negedge core_clk);
    if (c0_able(f + 4)) begin
      expect_irq_in(f + 4, 1'b0, "fill with f+4 at an AXI edge");
      expect_irq_in(f + 6, 1'b1, "fill with f+4 at an AXI edge");
      phase_seen[0] = 1;
    end else begin
      expect_irq_in(f + 3, 1'b0, "fill with f+5 at an AXI edge");
      expect_irq_in(f + 5, 1'b1, "fill with f+5 at an AXI edge");
      phase_seen[1] = 1;
    end
  endtask

  // The handler clears IRQ_ENABLE bit 9, removes the cause, waits for STATUS.store_full to read 0,
  // then clears the bit and enables it again
  task automatic handler_sequence(int s, int t);
    logic [31:0] data;
    longint rise;
    longint taken_at;
    int polls = 0;
    fill_and_rise(s, t, 0);
    rise = irq_change;
    expect_write(ADDRESS_ERROR, 32'h0000_0200, OKAY, "handler's clear with the store full");
    expect_read(ADDRESS_ERROR, 32'hFFFF_FFFF, 32'h0000_0200, "handler's clear with the store full");
    reg_write(ADDRESS_ERROR, 32'hFFFF_FC00);
    expect_read(ADDRESS_ERROR, 32'hFFFF_FFFF, 32'h0000_0200, "ERROR written above bit 9");
    if (axi_irq !== 1'b1 || irq_change != rise) fail("axi_irq changed after a clear with the store full");

    reg_write(ADDRESS_IRQ_ENABLE, 32'h0);
    taken_at = write_taken;
    wait_cycles(8);
    expect_irq_in(taken_at + 1, 1'b1, "IRQ_ENABLE cleared in n, n+1");
    expect_irq_in(taken_at + 3, 1'b0, "IRQ_ENABLE cleared in n, n+2");

    empty_store(t);
    do begin
      reg_read(ADDRESS_STATUS, data);
      polls++;
    end while (data[7:4] != 0 && polls < 20);
    if (data[7:4] != 0) fail($sformatf("STATUS.store_full still %b after the store drained", data[7:4]));
    reg_write(ADDRESS_ERROR, 32'h0000_0200);
    expect_read(ADDRESS_ERROR, 32'hFFFF_FFFF, 32'h0, "handler's clear after the store drained");
    reg_write(ADDRESS_IRQ_ENABLE, 32'h0000_0200);
    taken_at = write_taken;
    wait_cycles(32);
    expect_irq_steady(taken_at, cycle, 1'b0, "IRQ_ENABLE bit 9 set again");
  endtask

  // Clear with the bit set and enabled while the store fills. With c0 in f the bit reads 0 until
  // f+2, so axi_irq is low in n+2 alone. With c0 in f+1 it reads 0 in f+2 alone, which no AXI edge
  // samples. From f+2 the set wins.
  task automatic clear_at_fill(int s, int t, bit late);
    longint f;
    longint c0;
    fill_store(s, t, late);
    while (fill_first < 0) @(negedge core_clk);
    f = fill_first + STORE_ROWS;
    if (c0_able(f)) c0 = fill_clear_seen[0] ? f + 2 : f;
    else c0 = fill_clear_seen[1] ? f + 3 : f + 1;
    place_write(ADDRESS_ERROR, 32'h0000_0200, c0);
    wait_full(s, 400);
    if (fill_full != f) begin
      fail($sformatf("slice %0d full in cycle %0d, expected %0d after back-to-back accepts", s, fill_full, f));
      return;
    end
    while (cycle < f + 16) @(negedge core_clk);
    if (c0 == f) begin
      expect_irq_in(c0 - 2, 1'b1, "clear with c0 at f, n-1");
      expect_irq_in(c0, 1'b1, "clear with c0 at f, n");
      expect_irq_in(c0 + 2, 1'b1, "clear with c0 at f, n+1");
      expect_irq_in(c0 + 4, 1'b0, "clear with c0 at f, n+2");
      expect_irq_in(f + 6, 1'b1, "clear with c0 at f, first AXI cycle from f+5");
      expect_irq_steady(f + 7, cycle, 1'b1, "clear with c0 at f");
      fill_clear_seen[0] = 1;
    end else begin
      expect_irq_steady(c0 - 1, cycle, 1'b1, $sformatf("clear with c0 at f+%0d", c0 - f));
      fill_clear_seen[(c0 == f + 1) ? 1 : 2] = 1;
    end
    $display("store_error_edges: slice %0d full from f = %0d, clear with c0 at f+%0d", s, f, c0 - f);
    expect_read(ADDRESS_ERROR, 32'hFFFF_FFFF, 32'h0000_0200, $sformatf("clear with c0 at f+%0d", c0 - f));
    empty_store(t);
  endtask

  // Old frames from every ingress port of slice s to port 8t+1 wait at the buffer manager, so that
  // the full store frees its first row a fixed time after the first of them departs. The first
  // round measures that time, and later rounds clear the bit with c0 offset + 1 cycles after the
  // slice's status_full falls, g+1 being the last c0 with STATUS.store_full high.
  task automatic clear_at_release(int s, int t, int offset);
    bit ok;
    longint launch;
    longint c0 = -1;
    longint g;
    bit kept;
    int old_port = 8 * t + 1;
    egress_hold[old_port] = 1;
    route_group(40 + t, old_port);
    for (int p = 0; p < SLICE_PORTS; p++) queue_directed(s, group_d_id(40 + t, p), old_port, p, 1);
    wait_cycles(60);
    if (frames_waiting() < SLICE_PORTS) fail($sformatf("only %0d old frames wait for port %0d", frames_waiting(), old_port));
    fill_store(s, t, 0);
    wait_full(s, 400);
    snapshot(t, 0, 1, ok);
    if (!ok) fail($sformatf("store_error_edges: SNAPSHOT %0d refused", t));
    wait_cycles(40);
    if (descriptor_in_ready[s]) fail($sformatf("slice %0d freed a row before its old frames departed", s));

    // Release the old port so that the first frame departs in launch+1, away from the link's idle cycle
    launch = cycle + 40;
    forever begin
      c0 = (release_delay >= 0) ? launch + 2 + release_delay + offset : -1;
      if (((launch + 4 * t) % 32) != 0 && (c0 < 0 || c0_able(c0))) break;
      launch++;
    end
    departure_link = t;
    departure_seen = -1;
    fork
      begin
        do @(posedge core_clk); while (cycle < launch - 1);
        @(negedge core_clk);
        egress_hold[old_port] = 0;
      end
      if (c0 >= 0) place_write(ADDRESS_ERROR, 32'h0000_0200, c0);
    join
    while (fill_free < 0 && cycle < launch + 400) @(negedge core_clk);
    departure_link = -1;
    g = fill_free;
    if (departure_seen != launch + 1) fail($sformatf("first old frame departed in cycle %0d, not %0d", departure_seen, launch + 1));
    if (g < 0) begin
      fail($sformatf("slice %0d never freed a row", s));
      return;
    end
    if (release_delay < 0) begin
      release_delay = g - departure_seen;
      $display("store_error_edges: slice %0d frees a row %0d cycles after the first old frame departs", s, release_delay);
    end else begin
      kept = c0 <= g + 1;
      wait_cycles(8);
      if (kept) expect_irq_steady(c0 - 1, cycle, 1'b1, $sformatf("clear with c0 at g+%0d", c0 - g));
      else begin
        expect_irq_in(c0 + 2, 1'b1, $sformatf("clear with c0 at g+%0d, n+1", c0 - g));
        expect_irq_in(c0 + 4, 1'b0, $sformatf("clear with c0 at g+%0d, n+2", c0 - g));
      end
      $display("store_error_edges: slice %0d freed a row in g = %0d, clear with c0 at g+%0d", s, g, c0 - g);
      expect_read(ADDRESS_ERROR, 32'hFFFF_FFFF, kept ? 32'h0000_0200 : 32'h0, $sformatf("clear with c0 at g+%0d", c0 - g));
      if (c0 == g + 1) release_clear_seen[0] = 1;
      if (c0 == g + 2) release_clear_seen[1] = 1;
    end
    wait_idle(t, 4000);
    drain_all(4000);
    fill_slice = -1;
  endtask

  // A core reset of the given length with a store full and axi_irq high. ERROR reads 0 at the
  // first access, and axi_irq is low from the first AXI cycle that begins at F+2 or later.
  task automatic reset_with_store_full(int s, int t, int length, bit shift);
    logic [31:0] data;
    longint edge_after;
    reg_write(ADDRESS_IRQ_ENABLE, 32'h0000_0200);
    fill_store(s, t, 0);
    wait_full(s, 400);
    while (cycle < fill_full + 12) @(negedge core_clk);
    if (axi_irq !== 1'b1) fail($sformatf("axi_irq low with slice %0d full before the core reset", s));
    if (descriptor_in_ready[s]) fail($sformatf("slice %0d not full before the core reset", s));
    fill_slice = -1;
    @(posedge axi_clk);
    if (shift) @(negedge core_clk);
    core_reset(length);
    if (core_rise - core_fall != length) fail($sformatf("core_rst_n sampled low %0d times, not %0d", core_rise - core_fall, length));
    reg_read(ADDRESS_ERROR, data);
    $display("store_error_edges: %0d-cycle core reset from F = %0d, first access taken in R+%0d", length, core_fall, read_taken - core_rise);
    if (data != 0) fail($sformatf("ERROR reads %08h at the first access after a %0d-cycle core reset with a store full", data, length));
    edge_after = first_axi_edge(core_fall + 2);
    if (irq_at(edge_after) !== 1'b1) fail($sformatf("axi_irq low in the AXI cycle that ends at F+%0d, before the reset reached it", edge_after - core_fall));
    expect_irq_steady(edge_after + 2, read_taken, 1'b0, $sformatf("%0d-cycle core reset", length));
  endtask

  // An AXI reset of one axi_clk cycle with the interrupt high: axi_irq low from Q to A-1 and high from A
  task automatic axi_reset_with_irq();
    longint q;
    longint a;
    if (axi_irq !== 1'b1) fail("axi_irq low before the AXI reset");
    axi_reset(1);
    wait_cycles(8);
    q = axi_reset_edge;
    a = axi_rise;
    $display("store_error_edges: AXI reset sampled low at %0d, high at %0d", q, a);
    if (a != q + 2) fail($sformatf("AXI reset of %0d edges, not 1", (a - q) / 2));
    if (irq_at(q) !== 1'b1) fail("axi_irq low in the AXI cycle before Q");
    if (irq_at(a) !== 1'b0) fail("axi_irq high in the AXI cycle that begins at Q");
    if (irq_at(a + 2) !== 1'b1) fail("axi_irq low in the AXI cycle that begins at A");
    expect_irq_steady(a + 2, cycle, 1'b1, "after the AXI reset");
    expect_read(ADDRESS_ERROR, 32'hFFFF_FFFF, 32'h0000_0200, "after the AXI reset");
  endtask

  task automatic test_store_error_edges();
    watchdog_cycles = 80000;
    start_run();

    // Write all ones to IRQ_ENABLE, which keeps bits 9 to 0
    reg_write(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_read(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0000_03FF, "IRQ_ENABLE written with ones");
    reg_write(ADDRESS_IRQ_ENABLE, 32'h0000_0200);
    measure_read_delay();
    measure_write_delay();

    // Run the handler's sequence on slice 0
    handler_sequence(0, 0);

    // Fill in both axi_clk phases, and clear the bit after each drain but the last
    for (int i = 0; i < SLICES; i++) begin
      int s = (i + 1) % SLICES;
      fill_and_rise(s, s, i % 2);
      empty_store(s);
      if (i < SLICES - 1) begin
        reg_write(ADDRESS_ERROR, 32'h0000_0200);
        expect_irq_fall();
      end
    end
    if (phase_seen != 2'b11) fail($sformatf("store_error_edges: fill phases seen %b, not both", phase_seen));

    // Reset the AXI slave with the bit set
    axi_reset_with_irq();

    // Clear around each fill, with the bit already set
    for (int i = 0; i < SLICES; i++) clear_at_fill(i, i, i % 2);
    if (fill_clear_seen != 3'b111) fail($sformatf("store_error_edges: clears at f, f+1 and f+2 or later made %b, not all three", fill_clear_seen));

    // Clear around the first free row, in g+1 and g+2
    clear_at_release(1, 1, 0);
    clear_at_release(1, 1, 0);
    clear_at_release(1, 1, 1);
    if (release_clear_seen != 2'b11) fail($sformatf("store_error_edges: clears at g+1 and g+2 made %b, not both", release_clear_seen));

    // Reset the core for 2 and 3 cycles, in either phase of axi_clk
    reset_with_store_full(2, 2, 2, 0);
    reset_with_store_full(3, 3, 3, 1);
    expect_read(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "after the core reset");
    check_all_idle();
  endtask

  // ---------------------------------------------------------------------
  // Ordering: overlap refusals, moves in sequence, SNAPSHOT under backpressure,
  // departures ahead of arming, drain latency, unheld latency, a broken sequence and multiple hits

  task automatic test_order();
    bit ok;
    logic [31:0] data;
    longint mark;
    watchdog_cycles = 60000;
    start_run();
    reg_write(ADDRESS_TIMEOUT, 32'd4);

    // Refusals: the same destination moved back while its first move is active
    route_group(5, 8);
    route_group(6, 8);
    background(4'b1111, 5, 1, 600);
    wait_cycles(50);
    entry_write(0, group_value(5), 24'hFFFFF0, 8, 9);
    arm(0, ok);
    if (!ok) fail("ARM 0 refused");
    switch_lookup(0);
    entry_write(1, group_value(5), 24'hFFFFF0, 9, 8);
    expect_command(1, OPERATION_ARM, SLVERR, "overlapping ARM");
    expect_read(ADDRESS_ERROR, 32'h1FF, 32'h001, "overlap refusal");
    clear_errors();
    entry_write(1, group_value(6), 24'hFFFFF0, 8, 10);
    expect_command(1, OPERATION_ARM, SLVERR, "ARM with an active old port");
    expect_read(ADDRESS_ERROR, 32'h1FF, 32'h002, "old-port refusal");
    clear_errors();
    snapshot(0, 1, 1, ok);
    wait_idle(0, 4000);

    // The same destination moved back in sequence keeps its order
    entry_write(1, group_value(5), 24'hFFFFF0, 9, 8);
    arm(1, ok);
    if (!ok) fail("ARM 1 refused after entry 0 completed");
    switch_lookup(1);
    wait_cycles(20);
    snapshot(1, 1, 1, ok);
    wait_idle(1, 4000);
    settle_all(4000);

    // SNAPSHOT while old-path descriptors wait behind enqueue backpressure
    route_group(7, 16);
    entry_write(2, group_value(7), 24'hFFFFF0, 16, 17);
    arm(2, ok);
    switch_lookup(2);
    bm_stall[2] = 1;
    queue_directed(2, group_d_id(7, 0), 16, 3, 4);
    wait_taken(2, taken[2] + 4, 200);
    queue_directed(2, group_d_id(7, 0), 17, 3, 4);
    wait_cycles(10);
    snapshot(2, 0, 0, ok);
    egress_hold[16] = 1;
    wait_cycles(60);
    bm_stall[2] = 0;
    wait_cycles(200);
    egress_hold[16] = 0;
    wait_idle(2, 4000);
    settle_all(4000);

    // Departures of the old pair pass the snapshot before the pending row is armed
    route_group(8, 24);
    route_group(9, 24);
    route_group(10, 25);
    bm_delay_min = 1;
    bm_delay_max = 2;
    for (int round = 0; round < 6; round++) begin
      int from = (round % 2 == 0) ? 24 : 25;
      int to = (round % 2 == 0) ? 25 : 24;
      int filler = (round % 2 == 0) ? 9 : 10;
      entry_write(3, group_value(8), 24'hFFFFF0, from, to);
      arm(3, ok);
      if (!ok) fail("ARM 3 refused");
      switch_lookup(3);
      pool_clear(3);
      pool_add(3, 8, 4);
      pool_add(3, filler, 4);
      pool_add(3, filler, 4);
      source_ports[3] = 8'b0010_0000;
      source_rate[3] = 900;
      wait_cycles(30 + round);
      snapshot(3, 0, 1, ok);
      wait_idle(3, 1500);
      source_rate[3] = 0;
      wait_cycles(20);
    end
    bm_delay_min = 4;
    bm_delay_max = 40;
    settle_all(4000);

    // Drained event to released descriptor, with notices arriving while the snapshot is armed
    route_group(11, 32);
    route_group(12, 34);
    for (int p = 0; p < SLICE_PORTS; p++) queue_directed(1, group_d_id(11, p % 4), 32, p, 6);
    for (int p = 0; p < SLICE_PORTS; p += 2) queue_directed(3, group_d_id(11, p % 4), 32, p, 5);
    for (int p = 0; p < SLICE_PORTS; p++) queue_directed(0, group_d_id(12, p % 4), 34, p, 8);
    egress_hold[32] = 1;
    egress_hold[34] = 1;
    wait_cycles(120);
    entry_write(4, group_value(11), 24'hFFFFF0, 32, 33);
    arm(4, ok);
    switch_lookup(4);
    for (int p = 0; p < SLICE_PORTS; p++) queue_directed(1, group_d_id(11, p % 4), 33, p, 3);
    for (int p = 0; p < SLICE_PORTS; p += 2) queue_directed(3, group_d_id(11, p % 4), 33, p, 3);
    wait_cycles(60);
    snapshot(4, 1, 1, ok);
    egress_hold[32] = 0;
    egress_hold[34] = 0;
    wait_idle(4, 3000);
    settle_all(3000);
    $display("FIGURE max_drain_release_idle_cycles %0d", model.max_drain_release);
    $display("order: %0d pairs released %0d to %0d cycles after their draining notice", model.drain_release_count,
             model.min_drain_release, model.max_drain_release);
    if (model.drain_release_count == 0) fail("no drained pair was timed");
    else if (model.max_drain_release > EVENT_LIMIT + RELEASE_PATH) begin
      fail($sformatf("release came %0d cycles after the draining notice, limit %0d", model.max_drain_release, EVENT_LIMIT + RELEASE_PATH));
    end
    for (int s = 1; s < SLICES; s += 2) begin
      int earliest = (s == 0 || s == SLICES - 1) ? RELEASE_EARLIEST_END : RELEASE_EARLIEST_INNER;
      $display("order: slice %0d released %0d to %0d cycles after the draining notice", s,
               model.slice_drain_release[s][0], model.slice_drain_release[s][1]);
      if (model.slice_drain_release[s][1] < 0) fail($sformatf("no drained pair of slice %0d was timed", s));
      else if (model.slice_drain_release[s][0] < earliest) begin
        fail($sformatf("slice %0d released %0d cycles after the draining notice, earlier than %0d", s,
                       model.slice_drain_release[s][0], earliest));
      end
    end

    // Unheld descriptors back to back while a marker is inserted and a long queue is released
    route_group(13, 40);
    route_group(14, 44);
    queue_directed(0, group_d_id(13, 0), 40, 2, 6);
    egress_hold[40] = 1;
    wait_cycles(40);
    entry_write(5, group_value(13), 24'hFFFFF0, 40, 41);
    arm(5, ok);
    switch_lookup(5);
    queue_directed(0, group_d_id(13, 1), 41, 2, 60);
    wait_cycles(80);
    pool_clear(0);
    pool_add(0, 14, 4);
    source_rate[0] = 1000;
    wait_cycles(20);
    snapshot(5, 1, 1, ok);
    wait_cycles(20);
    egress_hold[40] = 0;
    wait_cycles(100);
    pool_add(0, 13, 1);
    source_rate[0] = 850;
    wait_idle(5, 6000);
    settle_all(4000);

    // A late old-route descriptor after SNAPSHOT: the snapshot counts decide, the late frame does not
    route_group(15, 48);
    queue_directed(1, group_d_id(15, 0), 48, 4, 10);
    wait_cycles(40);
    entry_write(6, group_value(15), 24'hFFFFF0, 48, 49);
    arm(6, ok);
    switch_lookup(6);
    queue_directed(1, group_d_id(15, 0), 49, 4, 10);
    wait_cycles(30);
    snapshot(6, 0, 1, ok);
    pair_hold_after[12][48] = cycle;
    queue_directed(1, group_d_id(15, 0), 48, 4, 1);
    wait_idle(6, 3000);
    if (model.departed[12][48] >= model.enqueued[12][48]) fail("the late old-route frame departed before the check");
    pair_hold_after[12][48] = -1;
    settle_all(3000);

    // Multiple hits with overlap allowed: the first match decides
    reg_write(ADDRESS_CONTROL, 32'd1);
    route_group(13, 52);
    route_group(14, 56);
    entry_write(0, group_value(13), 24'hFFFFF0, 52, 53);
    arm(0, ok);
    if (!ok) fail("ARM 0 refused");
    switch_lookup(0);
    entry_write(7, 24'h100000, 24'hFFFF00, 56, 57);
    arm(7, ok);
    if (!ok) fail("overlapping ARM refused with allow_overlap set");
    switch_lookup(7);
    pool_clear(2);
    pool_add(2, 13, 4);
    pool_add(2, 14, 4);
    source_rate[2] = 700;
    for (int i = 0; i < 6; i++) queue_directed(2, group_d_id(13, i), 57, i, 1);
    wait_cycles(200);
    snapshot(0, 1, 1, ok);
    snapshot(7, 1, 1, ok);
    wait_idle(0, 4000);
    wait_idle(7, 4000);
    settle_all(4000);
    expect_read(ADDRESS_ERROR, 32'h040, 32'h040, "multiple hit");
    clear_errors();
    reg_write(ADDRESS_CONTROL, 32'd0);
    reg_write(ADDRESS_TIMEOUT, 32'h40);
    check_all_idle();
  endtask

  // ---------------------------------------------------------------------
  // Aborts: reuse after a timeout, a cancelled pending snapshot, and a queue that outlives its abort

  task automatic test_abort();
    bit ok;
    int state;
    logic [31:0] data;
    longint started;
    longint waiting_abort;
    watchdog_cycles = 60000;
    start_run();
    reg_write(ADDRESS_TIMEOUT, 32'd2);

    // First use times out while its old frames are kept back
    route_group(20, 2);
    route_group(21, 2);
    queue_directed(0, group_d_id(20, 0), 2, 1, 10);
    egress_hold[2] = 1;
    wait_cycles(40);
    entry_write(3, group_value(20), 24'hFFFFF0, 2, 3);
    arm(3, ok);
    switch_lookup(3);
    queue_directed(0, group_d_id(20, 1), 3, 1, 10);
    wait_cycles(30);
    snapshot(3, 1, 1, ok);
    wait_idle(3, 5000);
    expect_read(ADDRESS_ERROR, 32'h020, 32'h020, "timeout of entry 3");
    clear_errors();

    // Second use of the entry with the same old port: late departures of the first release nothing
    reg_write(ADDRESS_TIMEOUT, 32'h40);
    entry_write(3, group_value(21), 24'hFFFFF0, 2, 4);
    arm(3, ok);
    if (!ok) fail("ARM of the reused entry refused");
    switch_lookup(3);
    queue_directed(0, group_d_id(21, 0), 4, 1, 10);
    wait_cycles(50);
    egress_hold[2] = 0;
    wait_cycles(300);
    snapshot(3, 1, 1, ok);
    wait_idle(3, 3000);
    settle_all(3000);

    // A pending snapshot cancelled while one slice is stalled must not lend its counts
    reg_write(ADDRESS_TIMEOUT, 32'd2);
    route_group(22, 10);
    route_group(23, 12);
    route_group(24, 14);
    for (int p = 0; p < SLICE_PORTS; p++) queue_directed(0, group_d_id(23, p % 4), 12, p, 4);
    egress_hold[12] = 1;
    pool_clear(2);
    pool_add(2, 24, 4);
    source_rate[2] = 1000;
    wait_cycles(60);
    entry_write(1, group_value(22), 24'hFFFFF0, 10, 11);
    arm(1, ok);
    switch_lookup(1);
    queue_directed(0, group_d_id(22, 0), 11, 0, 4);
    bm_stall[2] = 1;
    wait_cycles(20);
    source_rate[2] = 0;
    snapshot(1, 0, 0, ok);
    started = cycle;
    do begin
      wait_cycles(64);
      read_state(1, state);
    end while (state != STATE_CANCELLING && cycle - started < 5000);
    if (state != STATE_CANCELLING) fail($sformatf("entry 1 in state %0d, expected cancelling while its beats are stalled", state));
    reg_read(ADDRESS_STATUS, data);
    if (data[2:1] != 2'b11) fail($sformatf("STATUS reads %08h, expected snapshot_busy and cancel_busy", data));
    reg_write(ADDRESS_TIMEOUT, 32'h40);
    entry_write(2, group_value(23), 24'hFFFFF0, 12, 13);
    arm(2, ok);
    if (!ok) fail("ARM 2 refused");
    switch_lookup(2);
    for (int p = 0; p < SLICE_PORTS; p++) queue_directed(0, group_d_id(23, p % 4), 13, p, 2);
    wait_cycles(40);

    // The slave takes nothing else while SNAPSHOT 2 waits, so the stall ends on a timer
    fork
      snapshot(2, 1, 1, ok);
      begin
        wait_cycles(300);
        bm_stall[2] = 0;
      end
    join
    if (!ok) fail("SNAPSHOT 2 refused after the cancel of entry 1");
    wait_cycles(300);
    egress_hold[12] = 0;
    wait_idle(1, 3000);
    wait_idle(2, 3000);
    settle_all(3000);
    expect_read(ADDRESS_ERROR, 32'h020, 32'h020, "timeout of entry 1");
    clear_errors();

    // An aborted entry stays active while its queues drain, and new arrivals join the tail
    reg_write(ADDRESS_TIMEOUT, 32'd2);
    route_group(25, 20);
    route_group(26, 22);
    queue_directed(3, group_d_id(25, 0), 20, 6, 4);
    egress_hold[20] = 1;
    wait_cycles(40);
    entry_write(4, group_value(25), 24'hFFFFF0, 20, 21);
    arm(4, ok);
    switch_lookup(4);
    queue_directed(3, group_d_id(25, 0), 21, 6, 100);
    wait_cycles(120);
    pool_clear(3);
    for (int i = 0; i < 9; i++) pool_add(3, 26, 4);
    pool_add(3, 25, 4);
    source_rate[3] = 900;
    started = cycle;
    do begin
      wait_cycles(32);
      read_state(4, state);
    end while (state != STATE_CANCELLING && state != STATE_RELEASING && cycle - started < 5000);
    while (model.held_in_entry(4) >= 12) begin
      reg_read(ADDRESS_ACTIVE, data);
      if (!data[4] && model.held_in_entry(4) >= 12) fail("ACTIVE bit 4 clear while its queue still holds descriptors");
      read_state(4, state);
      if (state != STATE_CANCELLING && state != STATE_RELEASING && model.held_in_entry(4) >= 12) begin
        fail($sformatf("entry 4 in state %0d while its queue drains after the abort", state));
      end
      wait_cycles(40);
    end
    source_rate[3] = 0;
    egress_hold[20] = 0;
    wait_idle(4, 6000);
    settle_all(4000);
    expect_read(ADDRESS_ERROR, 32'h020, 32'h020, "timeout of entry 4");
    clear_errors();

    // A SNAPSHOT that expires while it waits for the pending slot, which the marker of entry 5 holds in a stalled slice.
    // Entry 6 is armed first, so that its abort is the first error and axi_irq rises with its response.
    reg_write(ADDRESS_TIMEOUT, 32'd1);
    reg_write(ADDRESS_IRQ_ENABLE, 32'h0000_0020);
    route_group(27, 24);
    route_group(28, 28);
    entry_write(6, group_value(28), 24'hFFFFF0, 28, 29);
    entry_write(5, group_value(27), 24'hFFFFF0, 24, 25);
    arm(6, ok);
    if (!ok) fail("ARM 6 refused");
    waiting_abort = write_taken + TIMER_UNIT + ARM_TO_CANCELLING;
    switch_lookup(6);
    queue_directed(0, group_d_id(28, 0), 29, 1, 3);
    plug_slices(4'b0100);
    wait_cycles(150);
    arm(5, ok);
    if (!ok) fail("ARM 5 refused");
    switch_lookup(5);
    snapshot(5, 0, 0, ok);
    if (!ok) fail("SNAPSHOT 5 refused");
    expect_command(6, OPERATION_SNAPSHOT, SLVERR, "SNAPSHOT expired while waiting");
    $display("abort: waiting SNAPSHOT answered in cycle %0d, entry 6 cancelling from cycle %0d", write_answered, waiting_abort);
    if (write_answered != axi_edge_from(waiting_abort + 3) + 2) begin
      fail($sformatf("waiting SNAPSHOT answered at edge %0d, expected the first AXI cycle from cycle %0d", write_answered, waiting_abort + 3));
    end
    if (irq_change != write_answered || axi_irq !== 1'b1) fail($sformatf("axi_irq changed in cycle %0d, not with the response", irq_change));
    expect_read(ADDRESS_ERROR, 32'h1FF, 32'h020, "waiting SNAPSHOT aborted");

    // Hold entry 5's timer, then let its marker pass, so that it completes without an error
    reg_write(ADDRESS_TIMEOUT, 32'd0);
    expect_read(ADDRESS_ENTRY + 12'(16 * 6 + 12), 32'h7, STATE_IDLE, "entry 6 after its cancel");
    expect_read(ADDRESS_ENTRY + 12'(16 * 5 + 12), 32'h7, STATE_SNAPSHOT_SENT, "entry 5 behind the stalled slice");
    bm_stall[2] = 0;
    wait_idle(5, 3000);
    wait_idle(6, 3000);
    settle_all(3000);
    expect_read(ADDRESS_ERROR, 32'h1FF, 32'h020, "entry 5 complete");
    clear_errors();
    reg_write(ADDRESS_IRQ_ENABLE, 32'h0);
    reg_write(ADDRESS_TIMEOUT, 32'h40);
    check_all_idle();
  endtask

  // ---------------------------------------------------------------------
  // Registers, refusals and every entry active at once

  task automatic test_registers();
    bit ok;
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    watchdog_cycles = 30000;
    start_run();

    // Values after reset
    reg_check(ADDRESS_IDENTITY);
    reg_check(ADDRESS_CONTROL);
    reg_check(ADDRESS_STATUS);
    reg_check(ADDRESS_ERROR);
    reg_check(ADDRESS_IRQ_ENABLE);
    reg_check(ADDRESS_TIMEOUT);
    reg_check(ADDRESS_ACTIVE);
    for (int t = 0; t < ENTRIES; t++) begin
      for (int f = 0; f < 4; f++) reg_check(ADDRESS_ENTRY + 12'(16 * t + 4 * f));
    end

    // Read-write registers keep only their listed bits
    axi_skew = 1;
    bready_rate = 600;
    rready_rate = 600;
    reg_write(ADDRESS_CONTROL, 32'hFFFF_FFFF);
    reg_check(ADDRESS_CONTROL);
    reg_write(ADDRESS_CONTROL, 32'h0);
    reg_check(ADDRESS_CONTROL);
    reg_write(ADDRESS_IRQ_ENABLE, 32'hFFFF_FE00);
    reg_check(ADDRESS_IRQ_ENABLE);
    reg_write(ADDRESS_TIMEOUT, 32'hFFFF_1234);
    reg_check(ADDRESS_TIMEOUT);
    reg_write(ADDRESS_TIMEOUT, 32'h40);
    for (int t = 0; t < ENTRIES; t++) begin
      reg_write(ADDRESS_ENTRY + 12'(16 * t), 32'hFFFF_FFFF ^ (32'h1111 * t));
      reg_write(ADDRESS_ENTRY + 12'(16 * t + 4), 32'h5A5A_5A5A + t);
      reg_write(ADDRESS_ENTRY + 12'(16 * t + 8), 32'hFFFF_FFFF - t);
      for (int f = 0; f < 3; f++) reg_check(ADDRESS_ENTRY + 12'(16 * t + 4 * f));
    end

    // Unlisted, unaligned and partial accesses
    reg_write(12'h020, 32'h1);
    reg_write(12'h0FC, 32'h1);
    reg_write(ADDRESS_ENTRY + 12'(16 * ENTRIES), 32'h1);
    reg_write(12'hFFC, 32'h1);
    reg_write(12'h006, 32'h1);
    reg_write(ADDRESS_CONTROL, 32'h1, 4'b0011);
    reg_write(ADDRESS_TIMEOUT, 32'h7, 4'b1000);
    reg_check(ADDRESS_CONTROL);
    reg_check(ADDRESS_TIMEOUT);
    reg_check(12'h020);
    reg_check(ADDRESS_ENTRY + 12'(16 * ENTRIES + 4));
    reg_check(12'hFFC);
    reg_check(12'h001);
    reg_check(ADDRESS_ERROR);

    // ERROR is cleared by ones only, and axi_irq follows the enabled bits
    reg_write(ADDRESS_ERROR, 32'h0);
    reg_check(ADDRESS_ERROR);
    reg_write(ADDRESS_IRQ_ENABLE, 32'h080);
    wait_cycles(40);
    if (axi_irq !== 1'b1) fail("axi_irq low with ERROR.decode set and enabled");

    // The interrupt follows two AXI cycles after the write that changes it
    reg_write(ADDRESS_ERROR, 32'h080);
    wait_cycles(8);
    if (irq_change != write_taken + 4) fail($sformatf("axi_irq fell %0d cycles after the clearing write was taken, not 4", irq_change - write_taken));
    reg_write(12'h024, 32'h0);
    wait_cycles(8);
    if (irq_change != write_taken + 4) fail($sformatf("axi_irq rose %0d cycles after the decode error was taken, not 4", irq_change - write_taken));
    reg_write(ADDRESS_ERROR, 32'h080);
    reg_check(ADDRESS_ERROR);
    wait_cycles(40);
    if (axi_irq !== 1'b0) fail("axi_irq high after ERROR.decode was cleared");
    reg_write(ADDRESS_IRQ_ENABLE, 32'h1FF);

    // COMMAND with an unknown operation or entry
    expect_command(0, 0, SLVERR, "operation 0");
    expect_command(0, 3, SLVERR, "operation 3");
    if (ENTRIES < 16) expect_command(ENTRIES, OPERATION_ARM, SLVERR, "entry beyond the table");
    reg_check(ADDRESS_ERROR);
    clear_errors();

    // Refusals by entry state
    route_group(1, 4);
    route_group(2, 4);
    route_group(3, 6);
    background(4'b1111, 1, 3, 500);
    queue_directed(1, group_d_id(1, 0), 4, 0, 8);
    egress_hold[4] = 1;
    wait_cycles(60);
    expect_command(0, OPERATION_SNAPSHOT, SLVERR, "SNAPSHOT of an idle entry");
    expect_read(ADDRESS_ERROR, 32'h1FF, 32'h008, "snapshot_state");
    clear_errors();
    entry_write(0, group_value(1), 24'hFFFFF0, 4, 5);
    arm(0, ok);
    if (!ok) fail("ARM 0 refused");
    switch_lookup(0);
    expect_command(0, OPERATION_ARM, SLVERR, "ARM of an armed entry");
    expect_read(ADDRESS_ERROR, 32'h1FF, 32'h004, "arm_busy");
    clear_errors();
    expect_write(ADDRESS_ENTRY + 12'h004, 32'h0, SLVERR, "mask write of an active entry");
    expect_read(ADDRESS_ERROR, 32'h1FF, 32'h010, "entry_write");
    clear_errors();
    reg_check(ADDRESS_ENTRY + 12'h004);
    entry_write(1, group_value(2), 24'hFFFFF0, 4, 7);
    expect_command(1, OPERATION_ARM, SLVERR, "ARM with the old port of an active entry");
    entry_write(1, group_value(1), 24'hFFFF00, 6, 7);
    expect_command(1, OPERATION_ARM, SLVERR, "ARM that overlaps an active entry");
    entry_write(1, group_value(1), 24'hFFFF00, 4, 7);
    expect_command(1, OPERATION_ARM, SLVERR, "ARM with both faults");
    reg_check(ADDRESS_ERROR);
    clear_errors();
    reg_check(ADDRESS_STATUS);
    snapshot(0, 1, 1, ok);
    if (!ok) fail("SNAPSHOT 0 refused");
    expect_command(0, OPERATION_SNAPSHOT, SLVERR, "second SNAPSHOT");
    expect_read(ADDRESS_ERROR, 32'h1FF, 32'h008, "snapshot_state after SNAPSHOT");
    clear_errors();
    egress_hold[4] = 0;
    wait_idle(0, 3000);

    // Writes to read-only registers are ignored, and COMMAND reads as 0
    reg_write(ADDRESS_IDENTITY, 32'h0);
    reg_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
    reg_write(ADDRESS_ACTIVE, 32'hFFFF_FFFF);
    reg_write(ADDRESS_ENTRY + 12'h00C, 32'h7);
    reg_check(ADDRESS_IDENTITY);
    reg_check(ADDRESS_ACTIVE);
    reg_check(ADDRESS_ENTRY + 12'h00C);
    reg_check(ADDRESS_COMMAND);
    reg_check(ADDRESS_ERROR);

    // Every entry active at once
    axi_skew = 0;
    bready_rate = 1000;
    rready_rate = 1000;
    for (int t = 0; t < ENTRIES; t++) begin
      route_group(10 + t, 16 + t);
      for (int s = 0; s < SLICES; s++) queue_directed(s, group_d_id(10 + t, s), 16 + t, t % 8, 2);
    end
    background(4'b1111, 10, ENTRIES, 400);
    egress_hold[16] = 1;
    wait_cycles(100);
    for (int t = 0; t < ENTRIES; t++) begin
      entry_write(t, group_value(10 + t), 24'hFFFFF0, 16 + t, 32 + t);
      arm(t, ok);
      if (!ok) fail($sformatf("ARM %0d refused with %0d entries active", t, t));
      switch_lookup(t);
    end
    expect_read(ADDRESS_ACTIVE, '1, (ENTRIES >= 32) ? '1 : ((32'd1 << ENTRIES) - 1), "every entry active");
    wait_cycles(100);
    for (int t = 0; t < ENTRIES; t++) begin
      snapshot(t, 1, 1, ok);
      if (!ok) fail($sformatf("SNAPSHOT %0d refused", t));
    end
    reg_check(ADDRESS_STATUS);
    egress_hold[16] = 0;
    for (int t = 0; t < ENTRIES; t++) wait_idle(t, 4000);
    settle_all(4000);
    reg_check(ADDRESS_ERROR);
    check_all_idle();
  endtask

  // ---------------------------------------------------------------------
  // Resets alone and together, in traffic and in route changes

  // AXI read whose request is on the pins in the first cycle after axi_rst_n rises
  task automatic read_after_axi_reset(input logic [11:0] address, output longint taken_at);
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    longint issued = cycle;
    axi_read(address, data, response, completed);
    taken_at = read_taken;
    if (!completed) fail("read after AXI reset not answered");
    else model.read_done(address, data, response, issued, cycle);
  endtask

  // Route change whose old frames are kept back until after SNAPSHOT
  task automatic guarded_change(int t, int g, int from, int to);
    bit ok;
    for (int s = 0; s < SLICES; s++) queue_directed(s, group_d_id(g, s), from, s, 6);
    egress_hold[from] = 1;
    wait_cycles(40);
    entry_write(t, group_value(g), 24'hFFFFF0, from, to);
    arm(t, ok);
    if (!ok) fail($sformatf("ARM %0d refused", t));
    switch_lookup(t);
    for (int s = 0; s < SLICES; s++) queue_directed(s, group_d_id(g, s), to, s, 6);
    wait_cycles(40);
    snapshot(t, 1, 1, ok);
    wait_cycles(150);
    egress_hold[from] = 0;
    wait_idle(t, 4000);
  endtask

  task automatic test_resets();
    bit ok;
    logic [31:0] data;
    longint taken_at;
    int state;
    logic [1:0] response;
    bit completed;
    watchdog_cycles = 40000;
    start_run();
    for (int g = 0; g < 8; g++) route_group(g, 3 * g + 1);

    // Core reset at its minimum length, in traffic and in two route changes
    reg_write(ADDRESS_TIMEOUT, 32'h41);
    reg_write(ADDRESS_CONTROL, 32'h1);
    reg_write(ADDRESS_IRQ_ENABLE, 32'h20);
    background(4'b1111, 0, 6, 800);
    for (int e = 0; e < EGRESS_PORTS; e++) egress_hold[e] = (e == 1);
    wait_cycles(100);
    entry_write(0, group_value(0), 24'hFFFFF0, 1, 2);
    arm(0, ok);
    switch_lookup(0);
    snapshot(0, 1, 1, ok);
    entry_write(1, group_value(1), 24'hFFFFF0, 4, 5);
    arm(1, ok);
    switch_lookup(1);
    wait_cycles(100);
    core_reset(2);
    egress_hold[1] = 0;

    // A read in the first cycle after the reset, and notices that must not count while the sweeps run
    junk_notices = 1;
    axi_immediate = 1;
    fork
      read_after_axi_reset(ADDRESS_IDENTITY, taken_at);
      begin
        wait_cycles(110);
        junk_notices = 0;
      end
    join
    if (taken_at < core_rise + AXI_RISE) fail($sformatf("read taken %0d cycles after core reset", taken_at - core_rise));
    wait_sweeps();
    reg_check(ADDRESS_TIMEOUT);
    reg_check(ADDRESS_CONTROL);
    reg_check(ADDRESS_IRQ_ENABLE);
    reg_check(ADDRESS_ERROR);
    reg_check(ADDRESS_ACTIVE);
    reg_check(ADDRESS_ENTRY);
    read_state(0, state);
    wait_cycles(50);
    guarded_change(2, 2, 7, 9);

    // AXI reset at its minimum length during a write and during an ARM, with a change draining
    entry_write(3, group_value(3), 24'hFFFFF0, 10, 11);
    egress_hold[10] = 1;
    fork
      reg_write(ADDRESS_TIMEOUT, 32'h55);
      begin
        wait_cycles(3);
        axi_reset(1);
      end
    join
    reg_check(ADDRESS_TIMEOUT);
    arm_with_axi_reset(3, 5);
    switch_lookup(3);
    wait_cycles(50);
    snapshot(3, 1, 1, ok);
    axi_reset(1);
    axi_immediate = 1;
    read_after_axi_reset(ADDRESS_ENTRY + 12'(16 * 3 + 12), taken_at);
    $display("resets: read presented with axi_rst_n rising was taken %0d cycles later", taken_at - axi_rise);
    wait_cycles(100);
    egress_hold[10] = 0;
    wait_idle(3, 4000);

    // Both resets at their minimum length together
    background(4'b1111, 0, 6, 800);
    guarded_change_start(4, 4, 13, 14);
    fork
      core_reset(2);
      axi_reset(1);
    join
    egress_hold[13] = 0;
    axi_immediate = 1;
    read_after_axi_reset(ADDRESS_STATUS, taken_at);
    wait_sweeps();
    reg_check(ADDRESS_ACTIVE);
    guarded_change(5, 5, 16, 17);

    // A long core reset with requests waiting on both channels
    fork
      core_reset(40);
      begin
        wait_cycles(6);
        fork
          reg_write(ADDRESS_IRQ_ENABLE, 32'h100);
          reg_check(ADDRESS_TIMEOUT);
        join
        if (write_taken < core_rise + AXI_RISE) fail("write taken before the sweeps ended");
      end
    join
    reg_check(ADDRESS_IRQ_ENABLE);
    guarded_change(6, 6, 19, 20);
    settle_all(4000);
    check_all_idle();
  endtask

  // ARM whose write is cut by an AXI reset after delay cycles, then settled from ENTRY_STATE
  task automatic arm_with_axi_reset(int t, int delay);
    logic [1:0] response;
    int state;
    fork
      command(t, OPERATION_ARM, response);
      begin
        wait_cycles(delay);
        axi_reset(1);
      end
    join
    if (response == 2'b11) begin
      wait_cycles(16);
      read_state_raw(t, state);
      model.arm_settle(t, state, cycle);
      if (state == STATE_IDLE) begin
        command(t, OPERATION_ARM, response);
        if (response != OKAY) fail("ARM refused after an AXI reset");
      end
    end
  endtask

  task automatic read_state_raw(int t, output int state);
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    axi_read(ADDRESS_ENTRY + 12'(16 * t + 12), data, response, completed);
    state = int'(data[2:0]);
    if (!completed || response != OKAY || (state != STATE_IDLE && state != STATE_ARMED)) begin
      fail($sformatf("ENTRY_STATE %0d read %0d after a cut ARM", t, state));
    end
  endtask

  // First half of a guarded change: armed, held, SNAPSHOT written, old frames kept back
  task automatic guarded_change_start(int t, int g, int from, int to);
    bit ok;
    for (int s = 0; s < SLICES; s++) queue_directed(s, group_d_id(g, s), from, s, 6);
    egress_hold[from] = 1;
    wait_cycles(40);
    entry_write(t, group_value(g), 24'hFFFFF0, from, to);
    arm(t, ok);
    switch_lookup(t);
    for (int s = 0; s < SLICES; s++) queue_directed(s, group_d_id(g, s), to, s, 6);
    wait_cycles(40);
  endtask

  // ---------------------------------------------------------------------
  // A core or AXI reset landing in each cycle of a write and of a read

  // First rising edge of axi_clk at or after core edge at; they fall on even edges
  function automatic longint axi_edge_from(longint at);
    return (at % 2 == 0) ? at : at + 1;
  endfunction

  // A request taken up to the first AXI edge G at or after F+2 and not yet answered is answered SLVERR in the cycle from G
  function automatic bit taken_after_cut(longint taken_at);
    return taken_at > axi_edge_from(core_fall + 2);
  endfunction

  function automatic void check_cut_response(string what, longint taken_at, longint answered, logic [1:0] response);
    longint cut = axi_edge_from(core_fall + 2);
    if (trace) $display("%s: F %0d, R %0d, taken %0d, answered %0d, response %0d", what, core_fall, core_rise, taken_at, answered, response);
    if (taken_after_cut(taken_at)) begin
      if (response != OKAY) fail($sformatf("%s taken after the core reset answered %0d", what, response));
    end else if (answered < cut + 2) begin
      if (response != OKAY) fail($sformatf("%s answered %0d before the core reset reached the slave", what, response));
    end else if (response != SLVERR || answered != cut + 2) begin
      fail($sformatf("%s cut by the core reset answered %0d at edge F+%0d, expected SLVERR at F+%0d",
                     what, response, answered - core_fall, cut + 2 - core_fall));
    end
  endfunction

  task automatic test_reset_phases();
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    int span = 24;
    watchdog_cycles = 80000;
    start_run();
    axi_limit = 4000;

    // Core reset in each core cycle of a write
    for (int k = 0; k < span; k++) begin
      reg_write(ADDRESS_TIMEOUT, 32'h55);
      fork
        axi_write(ADDRESS_TIMEOUT, 32'h1000 + k, 4'hF, response, completed);
        begin
          wait (write_outstanding);
          wait_cycles(k);
          core_reset(2);
        end
      join
      if (!completed) fail($sformatf("write cut by core reset %0d cycles in was never answered", k));
      else begin
        check_cut_response("write", write_taken, write_answered, response);
        if (taken_after_cut(write_taken)) model.write_done(ADDRESS_TIMEOUT, 32'h1000 + k, 4'hF, response, cycle);
      end
      wait_sweeps();
      reg_check(ADDRESS_TIMEOUT);
    end

    // Core reset in each core cycle of a read
    for (int k = 0; k < span; k++) begin
      reg_write(ADDRESS_TIMEOUT, 32'h66);
      fork
        axi_read(ADDRESS_TIMEOUT, data, response, completed);
        begin
          wait (read_outstanding);
          wait_cycles(k);
          core_reset(2);
        end
      join
      if (!completed) fail($sformatf("read cut by core reset %0d cycles in was never answered", k));
      else begin
        check_cut_response("read", read_taken, read_answered, response);
        if (response == OKAY && data != (taken_after_cut(read_taken) ? 32'h40 : 32'h66)) fail($sformatf("read beside a core reset gave %08h", data));
      end
      wait_sweeps();
      reg_check(ADDRESS_TIMEOUT);
    end

    // AXI reset in each AXI cycle of a write: a write taken is carried out, and the next access works
    for (int k = 0; k < span / 2; k++) begin
      reg_write(ADDRESS_TIMEOUT, 32'h77);
      fork
        axi_write(ADDRESS_TIMEOUT, 32'h2000 + k, 4'hF, response, completed);
        begin
          wait (write_outstanding);
          repeat (k) @(posedge axi_clk);
          axi_reset(1);
        end
      join
      if (completed) model.write_done(ADDRESS_TIMEOUT, 32'h2000 + k, 4'hF, response, cycle);
      else if (write_taken >= 0) model.write_done(ADDRESS_TIMEOUT, 32'h2000 + k, 4'hF, OKAY, cycle);
      else if (write_taken_at_reset) model.write_unsure(ADDRESS_TIMEOUT, 32'h2000 + k, cycle);
      axi_immediate = 1;
      reg_check(ADDRESS_TIMEOUT);
      reg_write(ADDRESS_IRQ_ENABLE, 32'(k));
      reg_check(ADDRESS_IRQ_ENABLE);
    end

    // AXI reset in each AXI cycle of a read
    for (int k = 0; k < span / 2; k++) begin
      fork
        axi_read(ADDRESS_IDENTITY, data, response, completed);
        begin
          wait (read_outstanding);
          repeat (k) @(posedge axi_clk);
          axi_reset(1);
        end
      join
      if (completed && (response != OKAY || data != model.identity())) fail($sformatf("read beside AXI reset gave %08h, %0d", data, response));
      axi_immediate = 1;
      reg_check(ADDRESS_TIMEOUT);
    end

    // Both resets together in each cycle of a write
    for (int k = 0; k < span; k += 3) begin
      fork
        axi_write(ADDRESS_TIMEOUT, 32'h3000 + k, 4'hF, response, completed);
        begin
          wait (write_outstanding);
          wait_cycles(k);
          fork
            core_reset(2);
            axi_reset(1);
          join
        end
      join
      if (completed && taken_after_cut(write_taken)) model.write_done(ADDRESS_TIMEOUT, 32'h3000 + k, 4'hF, response, cycle);
      wait_sweeps();
      reg_check(ADDRESS_TIMEOUT);
    end
    reg_check(ADDRESS_ERROR);
  endtask

  // ---------------------------------------------------------------------
  // Counts that wrap at 2^16

  task automatic test_wrap();
    bit ok;
    int steps [3];
    int target;
    watchdog_cycles = 100000;
    start_run();

    // Snapshots below 2^15 with departures to cross it, past 2^16 with departures below it, and both past it
    steps[0] = 32768 - 100;
    steps[1] = 65536 + 100;
    steps[2] = 65536 + 3000;
    target = 65536 + 4000;

    // One pair carries nearly every frame, at the offered load of eight minimum-size ports
    route_group(40, 9);
    for (int i = 0; i < 3; i++) route_group(41 + i, 9);
    pool_clear(0);
    for (int i = 0; i < 30; i++) pool_add(0, 40, 1);
    source_ports[0] = 8'b0000_0001;
    source_rate[0] = 970;
    bm_delay_min = 1;
    bm_delay_max = 4;

    // Each change holds a small group of the pair while about 300 old frames are in flight
    for (int i = 0; i < 3; i++) begin
      while (model.enqueued[0][9] < steps[i] - 300) wait_cycles(32);
      pool_add(0, 41 + i, 1);
      entry_write(i, group_value(41 + i), 24'hFFFFF0, 9, 10 + i);
      arm(i, ok);
      if (!ok) fail($sformatf("ARM %0d refused", i));
      switch_lookup(i);
      egress_hold[9] = 1;
      while (model.enqueued[0][9] < steps[i]) wait_cycles(8);
      snapshot(i, 0, 1, ok);
      $display("wrap: SNAPSHOT %0d with %0d frames of the pair enqueued and %0d departed", i,
               model.enqueued[0][9], model.departed[0][9]);
      wait_cycles(100);
      egress_hold[9] = 0;
      wait_idle(i, 4000);
    end
    while (model.enqueued[0][9] < target) wait_cycles(64);
    settle_all(4000);
    $display("wrap: %0d frames of one pair", model.enqueued[0][9]);
    reg_check(ADDRESS_ERROR);
  endtask

  // ---------------------------------------------------------------------
  // Random mix

  task automatic test_random();
    int aborted;
    int groups = 32;
    int duration = 12000;
    longint traffic_start;
    watchdog_cycles = 60000;
    start_run();
    for (int g = 0; g < groups; g++) route_group(g, $urandom_range(EGRESS_PORTS - 1));
    for (int s = 0; s < SLICES; s++) begin
      for (int g = 0; g < groups; g++) pool_add(s, g, 2);
      source_rate[s] = $urandom_range(1000, 300);
      bm_ready_rate[s] = $urandom_range(1000, 400);
    end
    bm_delay_min = $urandom_range(20, 1);
    bm_delay_max = bm_delay_min + $urandom_range(400, 10);
    link_gating = $urandom_range(1);
    axi_skew = 1;
    bready_rate = 700;
    rready_rate = 700;
    if (seed % 2 == 0) reg_write(ADDRESS_TIMEOUT, 32'd1);
    traffic_start = cycle;
    processor_done = 0;
    fork
      begin
        while (cycle < traffic_start + duration) begin
          bit started;
          random_route_change(groups, $urandom_range(1), started);
          wait_cycles($urandom_range(300, 20));
        end
        processor_done = 1;
      end
      poll_registers(80);
      begin
        while (!processor_done) begin
          int s = $urandom_range(SLICES - 1);
          wait_cycles($urandom_range(400, 50));
          bm_stall[s] = 1;
          wait_cycles($urandom_range(150, 5));
          bm_stall[s] = 0;
          source_rate[s] = $urandom_range(1000, 300);
          bm_ready_rate[s] = $urandom_range(1000, 400);
        end
      end
    join
    for (int s = 0; s < SLICES; s++) begin
      bm_ready_rate[s] = 1000;
      bm_stall[s] = 0;
    end
    settle_all(20000);
    reg_check(ADDRESS_ERROR);
    clear_errors();
    reg_write(ADDRESS_TIMEOUT, 32'h40);
    aborted = 0;
    for (int i = 0; i < model.history.size(); i++) if (model.history[i].abort_seen) aborted++;
    $display("random: %0d uses of entries, %0d aborted, %0d reorders across entries tolerated",
             model.history.size(), aborted, model.tolerated_reorders);
  endtask

  // ---------------------------------------------------------------------
  // Entries for the release and timer runs

  localparam logic [23:0] PLUG_D_ID = 24'h0F0123;

  // Entry t moves from port 8k + t/8 to 8k + 2 + t/8 on link k = t % 8
  function automatic int moved_from(int t);
    return 8 * (t % 8) + t / 8;
  endfunction

  function automatic int moved_to(int t);
    return 8 * (t % 8) + 2 + t / 8;
  endfunction

  // Values repeat t in three nibbles, so that two entries differ in three bits or more
  function automatic logic [23:0] moved_value(int t, logic [11:0] low);
    return {4'(t), 4'(t), 4'(t), low};
  endfunction

  // Wait until every directed descriptor is taken and every unheld one has left
  task automatic wait_slices_empty(int limit);
    longint started = cycle;
    bit busy = 1;
    while (busy && cycle - started < limit) begin
      busy = 0;
      for (int s = 0; s < SLICES; s++) begin
        if (directed[s].size() != 0 || descriptor_in_valid[s] || model.unheld_inside[s] != 0) busy = 1;
      end
      if (busy) @(negedge core_clk);
    end
    if (busy) fail($sformatf("directed descriptors still waiting after %0d cycles", limit));
  endtask

  // Fill every stage of each stalled slice with unheld descriptors, which must take exactly six.
  // Offer them 8 cycles apart, so that each one moves as far as it can before the next arrives.
  task automatic plug_slices(bit [SLICES-1:0] slices);
    longint taken_start [SLICES];
    for (int s = 0; s < SLICES; s++) begin
      if (slices[s]) bm_stall[s] = 1;
      taken_start[s] = taken[s];
    end
    wait_cycles(4);
    for (int i = 0; i <= PIPELINE_SLOTS; i++) begin
      for (int s = 0; s < SLICES; s++) if (slices[s]) queue_directed(s, PLUG_D_ID, 8 * s + 7, 7, 1);
      wait_cycles(8);
    end
    wait_cycles(16);
    for (int s = 0; s < SLICES; s++) begin
      if (!slices[s]) continue;
      if (taken[s] - taken_start[s] != PIPELINE_SLOTS) begin
        fail($sformatf("stalled slice %0d took %0d unheld descriptors, expected %0d", s, taken[s] - taken_start[s], PIPELINE_SLOTS));
      end
      if (descriptor_in_ready[s]) fail($sformatf("descriptor_in_ready[%0d] high with every stage full", s));
    end
  endtask

  // ---------------------------------------------------------------------
  // Release order: queues held in every slice, released together behind a stalled output

  function automatic void shuffle_fields(ref logic [32:0] list [$]);
    for (int i = list.size() - 1; i > 0; i--) begin
      int j = $urandom_range(i);
      logic [32:0] swap = list[i];
      list[i] = list[j];
      list[j] = swap;
    end
  endfunction

  // One use of the entries that own queues: old frames kept back, rows held, then every queue released at once
  task automatic release_round(string name, logic [23:0] mask [ENTRIES], logic [11:0] low, int rows [SLICES][QUEUES], bit probes);
    bit ok;
    bit [ENTRIES-1:0] used = '0;
    int checked = model.release_checked;
    int total = 0;

    for (int s = 0; s < SLICES; s++) begin
      for (int q = 0; q < QUEUES; q++) if (rows[s][q] > 0) used[q % ENTRIES] = 1;
    end
    if (probes) used = '1;
    for (int t = 0; t < ENTRIES; t++) begin
      if (used[t]) entry_write(t, moved_value(t, low), mask[t], moved_from(t), moved_to(t));
    end

    // Send one old frame for every pair that will hold rows, and keep it at the buffer manager
    for (int t = 0; t < ENTRIES; t++) egress_hold[moved_from(t)] = used[t];
    for (int s = 0; s < SLICES; s++) begin
      for (int q = 0; q < QUEUES; q++) begin
        if (rows[s][q] > 0) queue_directed(s, moved_value(q % ENTRIES, low), moved_from(q % ENTRIES), q / ENTRIES, 1);
      end
    end
    wait_slices_empty(2000);

    for (int t = 0; t < ENTRIES; t++) begin
      if (!used[t]) continue;
      arm(t, ok);
      if (!ok) fail($sformatf("release round %s: ARM %0d refused", name, t));
    end

    // Held rows, and probes that differ from a value in one compared bit and must pass
    for (int s = 0; s < SLICES; s++) begin
      logic [32:0] list [$];
      for (int q = 0; q < QUEUES; q++) begin
        int t = q % ENTRIES;
        logic [23:0] free_bits = ~mask[t];
        for (int r = 0; r < rows[s][q]; r++) begin
          logic [23:0] d_id = moved_value(t, low);
          if ((q + r) % 2 == 1) d_id = d_id ^ free_bits;
          list.push_back(fields(int'(d_id), moved_to(t), q / ENTRIES));
          total++;
        end
      end
      if (probes) begin
        for (int t = 0; t < ENTRIES; t++) begin
          for (int b = 0; b < D_ID_BITS; b++) begin
            if (mask[t][b]) list.push_back(fields(int'(moved_value(t, low) ^ (24'd1 << b)), moved_to(t), b % SLICE_PORTS));
          end
        end
      end
      shuffle_fields(list);
      foreach (list[i]) directed[s].push_back(list[i]);
    end
    wait_slices_empty(4000);

    for (int t = 0; t < ENTRIES; t++) begin
      if (!used[t]) continue;
      snapshot(t, 0, 0, ok);
      if (!ok) fail($sformatf("release round %s: SNAPSHOT %0d refused", name, t));
    end
    reg_check(ADDRESS_ACTIVE);

    // Drain every pair while the outputs are blocked, then let the queues issue
    plug_slices('1);
    for (int t = 0; t < ENTRIES; t++) egress_hold[moved_from(t)] = 0;
    begin
      longint started = cycle;
      while (frames_waiting() != 0 && cycle - started < 2000) wait_cycles(4);
    end
    wait_cycles(40);
    for (int s = 0; s < SLICES; s++) begin
      model.release_order_start(s);
      bm_stall[s] = 0;
    end
    for (int t = 0; t < ENTRIES; t++) if (used[t]) wait_idle(t, 4000);
    drain_all(4000);
    for (int s = 0; s < SLICES; s++) model.release_order_stop(s);
    $display("release: round %s, %0d held rows, %0d releases in order", name, total, model.release_checked - checked);
    if (model.release_checked - checked < total - SLICES) fail($sformatf("release round %s checked too few releases", name));
  endtask

  task automatic test_release();
    logic [23:0] mask [ENTRIES];
    int rows [SLICES][QUEUES];
    int starts [9] = '{0, 14, 28, 42, 56, 70, 84, 98, 113};
    watchdog_cycles = 40000;
    start_run();

    // A row in every queue of ports 0 to 3, every D_ID bit compared
    for (int t = 0; t < ENTRIES; t++) mask[t] = 24'hFFFFFF;
    foreach (rows[s, q]) rows[s][q] = (q < QUEUES / 2) ? 1 : 0;
    release_round("single low", mask, 12'hA5C, rows, 1);

    // A row in every queue of ports 4 to 7, one bit of 0 to 15 left out by each entry
    for (int t = 0; t < ENTRIES; t++) mask[t] = ~(24'd1 << t);
    foreach (rows[s, q]) rows[s][q] = (q >= QUEUES / 2) ? 1 : 0;
    release_round("single high", mask, 12'h5A3, rows, 1);

    // Random queues of one to four rows, bits 16 to 23 left out in turn
    for (int t = 0; t < ENTRIES; t++) mask[t] = (t < 8) ? ~(24'd1 << (16 + t)) : 24'hFFFFFF;
    for (int s = 0; s < SLICES; s++) begin
      int total = 0;
      for (int q = 0; q < QUEUES; q++) begin
        rows[s][q] = ($urandom_range(2) == 0 && total < 96) ? $urandom_range(4, 1) : 0;
        total += rows[s][q];
      end
    end
    release_round("random", mask, 12'h3C6, rows, 1);

    // Staircases of 15 queues with 1 to 15 rows, so that each turn round starts one queue higher.
    // The windows move between rounds, so that every slice covers all 128 queues.
    for (int t = 0; t < ENTRIES; t++) mask[t] = 24'hFFFFFF;
    for (int round = 0; round < 9; round++) begin
      foreach (rows[s, q]) rows[s][q] = 0;
      for (int s = 0; s < SLICES; s++) begin
        int first = starts[(round + 2 * s) % 9];
        for (int i = 0; i < 15; i++) rows[s][first + i] = i + 1;
      end
      release_round($sformatf("staircase %0d", round), mask, 12'h9E1, rows, 0);
    end
    reg_check(ADDRESS_ERROR);
    check_all_idle();
    $display("FIGURE releases_in_order %0d", model.release_checked);
  endtask

  // ---------------------------------------------------------------------
  // Hold timers: the exact abort cycle of every entry, expiry in draining, and no second expiry

  // Read at the first AXI edge at or after cycle first, and return the access's c0
  int read_lead = -1;

  task automatic read_at(input logic [11:0] address, input longint first, output logic [31:0] data, output longint c0);
    while (cycle + read_lead < first) @(negedge core_clk);
    reg_read(address, data);
    c0 = read_taken - 2;
  endtask

  // Measure the shortest lead from calling a read to its c0, over both phases of axi_clk
  task automatic calibrate_reads();
    logic [31:0] data;
    read_lead = 1000;
    for (int phase = 0; phase < 2; phase++) begin
      longint called;
      while (cycle % 2 != phase) @(negedge core_clk);
      called = cycle;
      reg_read(ADDRESS_IDENTITY, data);
      if (read_taken - 2 - called < read_lead) read_lead = int'(read_taken - 2 - called);
    end
  endtask

  // Check ENTRY_STATE against the state before the abort and cancelling from cycle cancelling_from
  task automatic check_expiry(int t, longint cancelling_from, int earlier_state, int offset);
    logic [31:0] data;
    longint c0;
    int expected;
    read_at(ADDRESS_ENTRY + 12'(16 * t + 12), cancelling_from + offset, data, c0);
    if (c0 != cancelling_from + offset) begin
      fail($sformatf("entry %0d: state read landed in cycle %0d, not %0d", t, c0, cancelling_from + offset));
    end
    if (c0 >= cancelling_from + CANCELLING_CYCLES) return;
    expected = (c0 < cancelling_from) ? earlier_state : STATE_CANCELLING;
    if (data[2:0] != 3'(expected)) begin
      fail($sformatf("entry %0d read state %0d in cycle %0d, expected %0d with cancelling from cycle %0d",
                     t, data[2:0], c0, expected, cancelling_from));
    end
  endtask

  // The first descriptor released by the CANCEL cannot leave before the CANCEL has crossed u_drain
  int release_margin = 1 << 30;

  function automatic void check_cancel_release(epoch_record record, longint cancelling_from, bit [SLICES-1:0] slices);
    for (int s = 0; s < SLICES; s++) begin
      longint earliest = cancelling_from + ((s == 0 || s == SLICES - 1) ? CANCEL_RELEASE_END : CANCEL_RELEASE_INNER);
      if (!slices[s]) continue;
      if (record.first_release[s] < 0) begin
        fail($sformatf("entry %0d released nothing in slice %0d after its abort", record.entry, s));
      end else if (record.first_release[s] < earliest) begin
        fail($sformatf("entry %0d released in slice %0d in cycle %0d, before the abort allows (%0d)",
                       record.entry, s, record.first_release[s], earliest));
      end else if (record.first_release[s] - earliest < release_margin) begin
        release_margin = int'(record.first_release[s] - earliest);
      end
    end
  endfunction

  task automatic test_timers();
    bit ok;
    logic [31:0] data;
    longint cancelling_from [ENTRIES];
    epoch_record uses [ENTRIES];
    int pending_entry = 7;
    longint last_armed;
    watchdog_cycles = 20000;
    start_run();
    calibrate_reads();
    reg_write(ADDRESS_TIMEOUT, 32'd1);

    // Every entry armed in turn, each holding one descriptor in every slice, aborted 1024 cycles on
    for (int t = 0; t < ENTRIES; t++) entry_write(t, moved_value(t, 12'h6B1), 24'hFFFFFF, moved_from(t), moved_to(t));
    for (int t = 0; t < ENTRIES; t++) begin
      arm(t, ok);
      if (!ok) fail($sformatf("ARM %0d refused", t));
      cancelling_from[t] = write_taken + TIMER_UNIT + ARM_TO_CANCELLING;
      uses[t] = model.live[t];
      for (int s = 0; s < SLICES; s++) queue_directed(s, moved_value(t, 12'h6B1), moved_to(t), t % SLICE_PORTS, 1);
    end
    for (int t = 0; t < ENTRIES; t++) check_expiry(t, cancelling_from[t], STATE_ARMED, 1);
    for (int t = 0; t < ENTRIES; t++) wait_idle(t, 2000);
    for (int t = 0; t < ENTRIES; t++) check_cancel_release(uses[t], cancelling_from[t], '1);
    expect_read(ADDRESS_ERROR, 32'h020, 32'h020, "timeout of every entry");
    clear_errors();
    drain_all(2000);
    $display("timers: every entry read cancelling in its cycle, forced releases at least %0d cycles after the earliest", release_margin);

    // Every entry drains with its old frames kept back, and expires 2048 cycles after its ARM.
    // Slices 2 and 3 are then plugged, so entries held there stay in releasing, and the SNAPSHOT
    // of the pending entry cannot pass, so its CANCEL and every later one wait in cancelling.
    reg_write(ADDRESS_TIMEOUT, 32'd2);
    for (int t = 0; t < ENTRIES; t++) begin
      queue_directed(t % SLICES, moved_value(t, 12'h6B1), moved_from(t), t / SLICES, 2);
      egress_hold[moved_from(t)] = 1;
    end
    wait_slices_empty(500);
    foreach (uses[t]) uses[t] = null;
    for (int t = 0; t < ENTRIES; t++) begin
      arm(t, ok);
      if (!ok) fail($sformatf("ARM %0d refused", t));
      cancelling_from[t] = write_taken + 2 * TIMER_UNIT + ARM_TO_CANCELLING;
      uses[t] = model.live[t];
      queue_directed(t % SLICES, moved_value(t, 12'h6B1), moved_to(t), t / SLICES, 8);
    end
    last_armed = cycle;
    wait_slices_empty(500);
    for (int t = 0; t < ENTRIES; t++) begin
      if (t == pending_entry) continue;
      snapshot(t, 0, 0, ok);
      if (!ok) fail($sformatf("SNAPSHOT %0d refused", t));
    end
    plug_slices(4'b1100);
    snapshot(pending_entry, 0, 0, ok);
    if (!ok) fail("SNAPSHOT of the pending entry refused");
    reg_check(ADDRESS_ACTIVE);
    if (cycle + read_lead >= cancelling_from[0] - 1) fail("route changes set up too late for the first expiry");

    // Read free slices' entries just after the abort and plugged ones just before
    for (int t = 0; t < ENTRIES; t++) begin
      bit plugged = (t % SLICES) >= 2;
      check_expiry(t, cancelling_from[t], (t == pending_entry) ? STATE_SNAPSHOT_SENT : STATE_DRAINING, plugged ? -1 : 1);
    end

    // Past every expiry, no held count may expire again
    while (cycle < last_armed + 2 * TIMER_UNIT + 2 * STATUS_LATENCY + 64) wait_cycles(8);
    clear_errors();
    for (int round = 0; round < 4; round++) begin
      wait_cycles(64);
      for (int t = 0; t < ENTRIES; t++) begin
        bit plugged = (t % SLICES) >= 2;
        if (t >= pending_entry) expect_read(ADDRESS_ENTRY + 12'(16 * t + 12), 32'h7, STATE_CANCELLING, "entry waiting for its CANCEL");
        else if (plugged) expect_read(ADDRESS_ENTRY + 12'(16 * t + 12), 32'h7, STATE_RELEASING, "entry held in releasing");
      end
      expect_read(ADDRESS_ERROR, 32'h020, 32'h000, "no second expiry");
      expect_read(ADDRESS_STATUS, 32'h6, 32'h6, "snapshot and cancel still busy");
    end
    $display("timers: cycle %0d, entries 0 to %0d releasing or idle, %0d to %0d cancelling, no second expiry",
             cycle, pending_entry - 1, pending_entry, ENTRIES - 1);

    // Unplug: the pending marker passes, the CANCELs complete in turn and every queue drains
    for (int s = 0; s < SLICES; s++) bm_stall[s] = 0;
    for (int t = 0; t < ENTRIES; t++) egress_hold[moved_from(t)] = 0;
    for (int t = 0; t < ENTRIES; t++) wait_idle(t, 3000);
    for (int t = 0; t < ENTRIES; t++) if ((t % SLICES) < 2) check_cancel_release(uses[t], cancelling_from[t], 4'(1 << (t % SLICES)));
    expect_read(ADDRESS_ERROR, 32'h020, 32'h000, "no expiry after the release");
    settle_all(3000);
    reg_write(ADDRESS_TIMEOUT, 32'h40);
    check_all_idle();
  endtask

  // ---------------------------------------------------------------------
  // Drained events: every entry on every bank, each pair drained alone

  localparam logic [11:0] MAP_LOW = 12'h7D2;
  localparam int MAP_ROUNDS = 16;
  localparam int MAP_SETTLE = 20;
  localparam int MAP_HELD = 0;
  localparam int MAP_OPEN = 1;
  localparam int MAP_DRAINED = 2;

  // Round r puts entries t and t + 8 on bank (t + r) % 8, at ports r and r + 4 of the bank, moving them 2 ports up
  function automatic int map_port(int t, int round, int offset);
    return 8 * ((t + round) % LINKS) + (round + 4 * (t / LINKS) + offset) % 8;
  endfunction

  // Write the ports of an idle entry alone
  task automatic entry_ports(int t, int old_port, int new_port);
    reg_write(ADDRESS_ENTRY + 12'(16 * t + 8), {18'd0, 6'(new_port), 2'd0, 6'(old_port)});
    entry_old[t] = int'(model.entry_old[t]);
    entry_new[t] = int'(model.entry_new[t]);
  endtask

  int map_state [UNIT_PORTS];
  int map_fastest = 1 << 30;
  int map_slowest = -1;

  // Check that exactly the ports drained so far are released, the given one within the event's latency
  function automatic void check_map_pairs(epoch_record record, int port);
    int earliest = (port / SLICE_PORTS == 0 || port / SLICE_PORTS == SLICES - 1) ? RELEASE_EARLIEST_END : RELEASE_EARLIEST_INNER;
    int cycles;
    for (int p = 0; p < UNIT_PORTS; p++) begin
      if (record.released[p] && map_state[p] == MAP_HELD) begin
        fail($sformatf("entry %0d (port %0d to %0d) released port %0d before its old frame departed", record.entry, record.old_port, record.new_port, p));
      end else if (!record.released[p] && map_state[p] == MAP_DRAINED) begin
        fail($sformatf("entry %0d (port %0d to %0d) never released port %0d after its old frame departed", record.entry, record.old_port, record.new_port, p));
      end
    end
    if (!record.released[port]) return;
    if (record.drain_notice[port] < 0) begin
      fail($sformatf("entry %0d: no draining notice seen for port %0d", record.entry, port));
      return;
    end
    cycles = int'(record.release_cycle[port] - record.drain_notice[port]);
    if (cycles < map_fastest) map_fastest = cycles;
    if (cycles > map_slowest) map_slowest = cycles;
    if (cycles < earliest || cycles > EVENT_LIMIT + RELEASE_PATH) begin
      fail($sformatf("entry %0d released port %0d %0d cycles after its draining notice, expected %0d to %0d",
                     record.entry, port, cycles, earliest, EVENT_LIMIT + RELEASE_PATH));
    end
  endfunction

  // One old frame of every pair kept back, one held descriptor in every queue, then one port at a time
  // drained for all 16 entries a cycle apart, in rising port order and then in falling order
  task automatic drain_map_round(int round);
    bit ok;
    bit rising = round < MAP_ROUNDS / 2;
    epoch_record uses [ENTRIES];

    // Send one old frame of every pair and hold it at the buffer manager
    for (int t = 0; t < ENTRIES; t++) begin
      if (round == 0) entry_write(t, moved_value(t, MAP_LOW), 24'hFFFFFF, map_port(t, round, 0), map_port(t, round, 2));
      else entry_ports(t, map_port(t, round, 0), map_port(t, round, 2));
      for (int p = 0; p < UNIT_PORTS; p++) begin
        pair_hold_after[p][entry_old[t]] = 0;
        queue_directed(p / SLICE_PORTS, int'(moved_value(t, MAP_LOW)), entry_old[t], p % SLICE_PORTS, 1);
      end
    end
    wait_slices_empty(2000);

    // Hold one descriptor in every queue of every slice, which fills the stores
    for (int t = 0; t < ENTRIES; t++) begin
      arm(t, ok);
      if (!ok) fail($sformatf("drain map round %0d: ARM %0d refused", round, t));
      uses[t] = model.live[t];
    end
    for (int p = 0; p < UNIT_PORTS; p++) begin
      for (int t = 0; t < ENTRIES; t++) queue_directed(p / SLICE_PORTS, int'(moved_value(t, MAP_LOW)), entry_new[t], p % SLICE_PORTS, 1);
    end
    wait_slices_empty(2000);
    for (int t = 0; t < ENTRIES; t++) begin
      snapshot(t, 0, 0, ok);
      if (!ok) fail($sformatf("drain map round %0d: SNAPSHOT %0d refused", round, t));
    end
    wait_cycles(40);

    // Drain one port at a time, and check each port two ports later, once its events are due.
    // The next port may be released by then, and the one after it must not be.
    foreach (map_state[p]) map_state[p] = MAP_HELD;
    for (int i = 0; i < UNIT_PORTS + 2; i++) begin
      int port = rising ? i : UNIT_PORTS - 1 - i;
      int checked = rising ? i - 2 : UNIT_PORTS + 1 - i;
      for (int j = 0; j < ENTRIES; j++) begin
        int t = (round % 2 == 0) ? j : ENTRIES - 1 - j;
        if (i < UNIT_PORTS) pair_hold_after[port][entry_old[t]] = -1;
        @(negedge core_clk);
        if (i >= 2 && j == MAP_SETTLE - ENTRIES) begin
          map_state[checked] = MAP_DRAINED;
          for (int u = 0; u < ENTRIES; u++) if (uses[u] != null) check_map_pairs(uses[u], checked);
        end
      end
      if (i < UNIT_PORTS) map_state[port] = MAP_OPEN;
    end
    for (int t = 0; t < ENTRIES; t++) wait_idle(t, 2000);
    drain_all(4000);
  endtask

  task automatic test_drain_map();
    longint started = cycle;
    watchdog_cycles = cycle + 80000;
    bm_window = WINDOW_LIMIT;
    bm_delay_min = 1;
    bm_delay_max = 4;
    for (int round = 0; round < MAP_ROUNDS; round++) drain_map_round(round);
    bm_defaults();
    reg_check(ADDRESS_ERROR);
    check_all_idle();
    $display("drain map: %0d rounds in %0d cycles, pairs released %0d to %0d cycles after their draining notice",
             MAP_ROUNDS, cycle - started, map_fastest, map_slowest);
  endtask

  // ---------------------------------------------------------------------
  // Markers raise no multiple hit, even through two entries that match every D_ID

  task automatic test_marker_hits();
    bit ok;
    stop_sources();
    reg_write(ADDRESS_CONTROL, 32'd1);
    entry_write(8, 24'h000000, 24'h000000, 58, 59);
    arm(8, ok);
    if (!ok) fail("ARM 8 refused");
    entry_write(9, 24'h000000, 24'h000000, 60, 61);
    arm(9, ok);
    if (!ok) fail("ARM 9 over entry 8 refused with allow_overlap set");

    // No descriptor is offered, so only the markers cross the match stage
    snapshot(8, 0, 0, ok);
    if (!ok) fail("SNAPSHOT 8 refused");
    snapshot(9, 0, 0, ok);
    if (!ok) fail("SNAPSHOT 9 refused");
    wait_idle(8, 2000);
    wait_idle(9, 2000);
    expect_read(ADDRESS_ERROR, 32'h040, 32'h000, "SNAPSHOT markers through two entries that match every D_ID");
    reg_write(ADDRESS_CONTROL, 32'd0);
    check_all_idle();
    $display("marker hits: two markers crossed entries 8 and 9 with no multiple hit");
  endtask

  // ---------------------------------------------------------------------
  // Pairs that a CANCEL leaves armed with frames in flight stay silent, whatever arms after it

  localparam logic [11:0] LEFTOVER_LOW = 12'h3E5;
  localparam int LEFTOVER_BATCHES = 8;

  // In batch c bank b has old ports c + b (cancelled), c + b + 4 (armed after the cancel) and
  // c + b + 2 (the cancelled entry's next use), and the new port c + b + 6
  function automatic int batch_port(int c, int b, int offset);
    return 8 * b + (c + b + offset) % 8;
  endfunction

  function automatic int frames_toward(int egress);
    int count = 0;
    foreach (link_queue[egress / 8][i]) if (link_queue[egress / 8][i].egress == egress) count++;
    return count;
  endfunction

  task automatic cancel_leftovers(int c);
    bit ok;
    epoch_record uses [LINKS];
    longint started;

    // Let entries 0 to 7 expire with one old frame of every port kept back on their bank
    reg_write(ADDRESS_TIMEOUT, 32'd1);
    for (int b = 0; b < LINKS; b++) begin
      if (c == 0) entry_write(b, moved_value(b, LEFTOVER_LOW), 24'hFFFFFF, batch_port(c, b, 0), batch_port(c, b, 6));
      else entry_ports(b, batch_port(c, b, 0), batch_port(c, b, 6));
      egress_hold[entry_old[b]] = 1;
      for (int p = 0; p < UNIT_PORTS; p++) queue_directed(p / SLICE_PORTS, int'(moved_value(b, LEFTOVER_LOW)), entry_old[b], p % SLICE_PORTS, 1);
    end
    wait_slices_empty(2000);
    for (int b = 0; b < LINKS; b++) begin
      arm(b, ok);
      if (!ok) fail($sformatf("leftover batch %0d: ARM %0d refused", c, b));
    end
    for (int b = 0; b < LINKS; b++) begin
      snapshot(b, 0, 0, ok);
      if (!ok) fail($sformatf("leftover batch %0d: SNAPSHOT %0d refused", c, b));
    end
    for (int b = 0; b < LINKS; b++) wait_idle(b, 3000);
    expect_read(ADDRESS_ERROR, 32'h020, 32'h020, "leftover pairs cancelled");
    clear_errors();

    // Arm and complete entries 8 to 15 on another port of every bank, one of each low port number
    reg_write(ADDRESS_TIMEOUT, 32'h40);
    for (int b = 0; b < LINKS; b++) begin
      int t = LINKS + b;
      if (c == 0) entry_write(t, moved_value(t, LEFTOVER_LOW), 24'hFFFFFF, batch_port(c, b, 4), batch_port(c, b, 6));
      else entry_ports(t, batch_port(c, b, 4), batch_port(c, b, 6));
      arm(t, ok);
      if (!ok) fail($sformatf("leftover batch %0d: ARM %0d refused", c, t));
      snapshot(t, 0, 0, ok);
      if (!ok) fail($sformatf("leftover batch %0d: SNAPSHOT %0d refused", c, t));
    end
    for (int b = 0; b < LINKS; b++) wait_idle(LINKS + b, 2000);

    // Hold every port again with the cancelled entries, and let the frames left by the cancel depart before their SNAPSHOT
    for (int b = 0; b < LINKS; b++) begin
      entry_ports(b, batch_port(c, b, 2), batch_port(c, b, 6));
      egress_hold[entry_old[b]] = 1;
      for (int p = 0; p < UNIT_PORTS; p++) queue_directed(p / SLICE_PORTS, int'(moved_value(b, LEFTOVER_LOW)), entry_old[b], p % SLICE_PORTS, 1);
    end
    wait_slices_empty(2000);
    for (int b = 0; b < LINKS; b++) begin
      arm(b, ok);
      if (!ok) fail($sformatf("leftover batch %0d: second ARM %0d refused", c, b));
      uses[b] = model.live[b];
    end
    for (int p = 0; p < UNIT_PORTS; p++) begin
      for (int b = 0; b < LINKS; b++) queue_directed(p / SLICE_PORTS, int'(moved_value(b, LEFTOVER_LOW)), entry_new[b], p % SLICE_PORTS, 1);
    end
    wait_slices_empty(2000);
    for (int b = 0; b < LINKS; b++) egress_hold[batch_port(c, b, 0)] = 0;
    started = cycle;
    for (int b = 0; b < LINKS; b++) begin
      while (frames_toward(batch_port(c, b, 0)) != 0 && cycle - started < 1000) wait_cycles(4);
    end
    wait_cycles(MAP_SETTLE);
    for (int b = 0; b < LINKS; b++) begin
      for (int p = 0; p < UNIT_PORTS; p++) begin
        if (uses[b] != null && uses[b].released[p]) begin
          fail($sformatf("leftover batch %0d: entry %0d released port %0d when the frames of its cancelled use departed", c, b, p));
        end
      end
    end

    // Let the second use complete
    for (int b = 0; b < LINKS; b++) begin
      snapshot(b, 0, 0, ok);
      if (!ok) fail($sformatf("leftover batch %0d: second SNAPSHOT %0d refused", c, b));
    end
    for (int b = 0; b < LINKS; b++) egress_hold[entry_old[b]] = 0;
    for (int b = 0; b < LINKS; b++) wait_idle(b, 3000);
    drain_all(3000);
  endtask

  task automatic test_cancel_leftovers();
    longint started = cycle;
    watchdog_cycles = cycle + 60000;
    for (int c = 0; c < LEFTOVER_BATCHES; c++) cancel_leftovers(c);
    reg_check(ADDRESS_ERROR);
    check_all_idle();
    $display("abort: %0d batches of cancelled pairs with frames in flight in %0d cycles", LEFTOVER_BATCHES, cycle - started);
  endtask

  // ---------------------------------------------------------------------
  // A core reset leaves no count behind, even in the row that a bank wrote last before it

  localparam logic [11:0] RESET_LOW = 12'h5B4;

  task automatic test_reset_rows();
    bit ok;
    watchdog_cycles = cycle + 20000;

    // Make row 0 of port 8b + 3 the last write of bank b, with 3 and 2 frames of ports 0 and 1 departed
    for (int b = 0; b < LINKS; b++) begin
      queue_directed(0, int'(moved_value(b, RESET_LOW)), 8 * b + 3, 0, 3);
      queue_directed(0, int'(moved_value(b, RESET_LOW)), 8 * b + 3, 1, 2);
    end
    wait_slices_empty(1000);
    drain_all(1000);
    wait_cycles(20);
    core_reset(2);
    wait_sweeps();

    // Arm the same rows after the reset, when their counts must start at zero. The lowest row arms
    // first and the old frames are kept back, so each bank reads that row before it writes any other.
    for (int b = 0; b < LINKS; b++) begin
      entry_write(b, moved_value(b, RESET_LOW), 24'hFFFFFF, 8 * b + 3, 8 * b + 5);
      egress_hold[8 * b + 3] = 1;
      queue_directed(0, int'(moved_value(b, RESET_LOW)), 8 * b + 3, 0, 4);
      queue_directed(0, int'(moved_value(b, RESET_LOW)), 8 * b + 3, 1, 4);
    end
    wait_slices_empty(1000);
    for (int b = 0; b < LINKS; b++) begin
      arm(b, ok);
      if (!ok) fail($sformatf("reset rows: ARM %0d refused", b));
      queue_directed(0, int'(moved_value(b, RESET_LOW)), 8 * b + 5, 0, 1);
      queue_directed(0, int'(moved_value(b, RESET_LOW)), 8 * b + 5, 1, 1);
    end
    wait_slices_empty(1000);
    for (int b = 0; b < LINKS; b++) begin
      snapshot(b, 0, 0, ok);
      if (!ok) fail($sformatf("reset rows: SNAPSHOT %0d refused", b));
    end
    wait_cycles(40);
    for (int b = 0; b < LINKS; b++) egress_hold[8 * b + 3] = 0;
    for (int b = 0; b < LINKS; b++) wait_idle(b, 2000);
    drain_all(2000);
    check_all_idle();
    $display("resets: every bank counted from zero in the row it wrote last before the reset");
  endtask

  // ---------------------------------------------------------------------
  // A passed descriptor that waits in the match register keeps its decision when its entry is armed again

  localparam int HOLD_WAIT_ENTRY = 5;
  localparam int HOLD_WAIT_LIMIT = 40;

  task automatic test_hold_wait();
    bit ok;
    int t = HOLD_WAIT_ENTRY;
    longint resumed;
    watchdog_cycles = cycle + 30000;
    start_run();
    route_group(1, 10);
    route_group(2, 30);
    route_group(3, 40);

    // Keep an old-path frame of port 1 toward 10 at the buffer manager
    egress_hold[10] = 1;
    queue_directed(0, group_d_id(1, 0), 10, 1, 1);
    wait_slices_empty(200);

    // Move group 1 from 10 to 20, so that pair (3, t) drains at once and (1, t) waits for the frame
    route_change(t, group_value(1), 24'hFFFFF0, 10, 20, 0, 16, ok);
    if (!ok) fail("hold wait: first route change refused");
    wait_cycles(100);

    // Stall slice 0's output and send six descriptors, the fourth a new-path one of port 3.
    // Three fill the stages below the match register, where the fourth then waits.
    bm_stall[0] = 1;
    wait_cycles(4);
    for (int i = 0; i < 3; i++) queue_directed(0, group_d_id(2, i), 30, 0, 1);
    queue_directed(0, group_d_id(1, 1), 20, 3, 1);
    for (int i = 3; i < 5; i++) queue_directed(0, group_d_id(2, i), 30, 0, 1);
    wait_cycles(20);
    if (directed[0].size() != 0) fail($sformatf("hold wait: slice 0 took only %0d of 6 descriptors", 6 - directed[0].size()));

    // Let the old frame depart, so that t completes, and arm t again for group 3, holding every port of t
    egress_hold[10] = 0;
    wait_idle(t, 4000);
    entry_write(t, group_value(3), 24'hFFFFF0, 40, 50);
    arm(t, ok);
    if (!ok) fail("hold wait: second ARM refused");
    switch_lookup(t);
    wait_cycles(8);

    // Resume the output with a later descriptor of the same port, D_ID and egress behind the waiting one
    resumed = cycle;
    bm_stall[0] = 0;
    queue_directed(0, group_d_id(1, 1), 20, 3, 1);
    wait_cycles(HOLD_WAIT_LIMIT);
    if (model.outstanding() != 0) begin
      fail($sformatf("hold wait: %0d descriptors still inside %0d cycles after enqueue_out_ready rose in cycle %0d",
                     model.outstanding(), HOLD_WAIT_LIMIT, resumed));
    end

    // Finish the second route change
    snapshot(t, 0, 1, ok);
    if (!ok) fail("hold wait: second SNAPSHOT refused");
    wait_idle(t, 4000);
    drain_all(4000);
    check_all_idle();
    $display("hold wait: the passed descriptor left in order after the output resumed");
  endtask

  // ---------------------------------------------------------------------
  // No slice takes a descriptor while its reset pin is low, with every slice offered one in every
  // cycle and enqueue_out_ready high up to edge F, so that no backpressure lowers ready first

  localparam int RESET_READY_ROUNDS = 12;

  task automatic test_reset_ready();
    int lengths [RESET_READY_ROUNDS];
    watchdog_cycles = cycle + 20000;
    start_run();
    for (int g = 0; g < 8; g++) route_group(g, 5 * g + 2);
    for (int s = 0; s < SLICES; s++) begin
      for (int g = 0; g < 8; g++) pool_add(s, g, 4);
      source_rate[s] = 1000;
    end
    bm_ready_to_f = 1;

    // Core resets of 2 to 6 cycles in full traffic
    for (int r = 0; r < RESET_READY_ROUNDS; r++) begin
      lengths[r] = (r < 5) ? r + 2 : $urandom_range(6, 2);
      wait_cycles($urandom_range(120, 40));
      core_reset(lengths[r]);
      wait_sweeps();
    end
    bm_ready_to_f = 0;

    stop_sources();
    drain_all(4000);
    check_all_idle();
    $display("reset ready: %0d core resets of 2 to 6 cycles in full traffic, %0d descriptors taken and checked",
             RESET_READY_ROUNDS, taken[0] + taken[1] + taken[2] + taken[3]);
  endtask
