`timescale 1ns/1ps

// In-order delivery unit testbench

module iod_tb;

  import iod_pkg::*;
  import iod_reference_pkg::*;

  localparam int WIDTH = DESCRIPTOR_BITS;
  localparam int PENDING_WINDOW = 8;
  localparam int WINDOW_LIMIT = 128;

  // Clocks
  real period_ns = 1.066667;
  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  always @(negedge core_clk) cycle = cycle + 1;

  // Pins
  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic [SLICES-1:0] descriptor_in_valid = '0;
  logic [SLICES*WIDTH-1:0] descriptor_in_data = '0;
  wire [SLICES-1:0] descriptor_in_ready;
  wire [SLICES-1:0] enqueue_out_valid;
  wire [SLICES*WIDTH-1:0] enqueue_out_data;
  wire [SLICES-1:0] enqueue_out_ready;
  logic [LINKS-1:0] departure_valid = '0;
  logic [LINKS*NOTICE_BITS-1:0] departure_data = '0;
  logic axi_awvalid = 1'b0;
  wire axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  wire axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  wire axi_bvalid;
  logic axi_bready = 1'b0;
  wire [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  wire axi_arready;
  logic [11:0] axi_araddr = '0;
  wire axi_rvalid;
  logic axi_rready = 1'b0;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;
  wire axi_irq;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  iod_top dut (
    .core_clk            (core_clk),
    .axi_clk             (axi_clk),
    .core_rst_n          (core_rst_n),
    .axi_rst_n           (axi_rst_n),
    .descriptor_in_valid (descriptor_in_valid),
    .descriptor_in_data  (descriptor_in_data),
    .descriptor_in_ready (descriptor_in_ready),
    .enqueue_out_valid   (enqueue_out_valid),
    .enqueue_out_data    (enqueue_out_data),
    .enqueue_out_ready   (enqueue_out_ready),
    .departure_valid     (departure_valid),
    .departure_data      (departure_data),
    .axi_awvalid         (axi_awvalid),
    .axi_awready         (axi_awready),
    .axi_awaddr          (axi_awaddr),
    .axi_wvalid          (axi_wvalid),
    .axi_wready          (axi_wready),
    .axi_wdata           (axi_wdata),
    .axi_wstrb           (axi_wstrb),
    .axi_bvalid          (axi_bvalid),
    .axi_bready          (axi_bready),
    .axi_bresp           (axi_bresp),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (axi_arready),
    .axi_araddr          (axi_araddr),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (axi_rready),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp),
    .axi_irq             (axi_irq),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  iod_reference model = new();
  string test_name = "workload";
  int seed = 1;
  int bench_errors = 0;
  bit trace = 0;

  function automatic void fail(string message);
    bench_errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic int error_total();
    return bench_errors + model.errors;
  endfunction

  // ---------------------------------------------------------------------
  // Reset tracking

  bit core_low = 1'b0;
  bit reset_seen = 1'b0;
  longint core_fall = -1000;
  longint core_rise = -1000;
  int core_reset_count = 0;
  int axi_low_edges = 0;
  int axi_reset_count = 0;
  longint axi_rise = -1000;

  // Edges at which a port must sample its ready low after a core reset
  function automatic bit core_quiet(longint at, int from, int rise);
    if (!reset_seen) return 0;
    if (at < core_fall + from) return 0;
    return core_low || at < core_rise + rise;
  endfunction

  // ---------------------------------------------------------------------
  // Route lookup: descriptor sources, one for each slice

  int route [int];
  int source_rate [SLICES];
  int source_pool [SLICES][$];
  bit [7:0] source_ports [SLICES];
  logic [32:0] directed [SLICES][$];
  int offer_version [SLICES];
  int lookup_version = 0;
  int quiet_port = -1;
  longint sequence_number [SLICES];
  longint taken [SLICES];

  function automatic logic [32:0] fields(int d_id, int egress, int port);
    return {3'(port), 6'(egress), 24'(d_id)};
  endfunction

  function automatic logic [WIDTH-1:0] make_descriptor(int slice, logic [32:0] low_fields);
    logic [WIDTH-1:0] data;
    data[32:0] = low_fields;
    data[63:33] = 31'($urandom());
    data[95:64] = 32'(sequence_number[slice]);
    sequence_number[slice]++;
    return data;
  endfunction

  function automatic bit pick_fields(int slice, output logic [32:0] chosen);
    chosen = '0;
    if (source_pool[slice].size() == 0 || source_ports[slice] == 0) return 0;
    for (int tries = 0; tries < 8; tries++) begin
      int d_id = source_pool[slice][$urandom_range(source_pool[slice].size() - 1)];
      int egress = route.exists(d_id) ? route[d_id] : 0;
      int port;
      if (egress == quiet_port) continue;
      do port = $urandom_range(7); while (!source_ports[slice][port]);
      chosen = fields(d_id, egress, port);
      return 1;
    end
    return 0;
  endfunction

  function automatic void drive_sources();
    logic [SLICES-1:0] valid_next = descriptor_in_valid;
    for (int s = 0; s < SLICES; s++) begin
      logic [32:0] chosen;
      bit have = 0;
      if (descriptor_in_valid[s] && descriptor_in_ready[s]) valid_next[s] = 1'b0;
      if (valid_next[s]) continue;
      if (directed[s].size() != 0) begin
        chosen = directed[s].pop_front();
        have = 1;
      end else if (source_rate[s] > 0 && $urandom_range(999) < source_rate[s]) begin
        have = pick_fields(s, chosen);
      end
      if (have) begin
        valid_next[s] = 1'b1;
        descriptor_in_data[s*WIDTH +: WIDTH] <= make_descriptor(s, chosen);
        offer_version[s] = lookup_version;
      end
    end
    descriptor_in_valid <= valid_next;
  endfunction

  // An offer still waiting that the lookup made before version, toward port
  function automatic bit stale_offer(int version, int port);
    for (int s = 0; s < SLICES; s++) begin
      if (!descriptor_in_valid[s]) continue;
      if (port >= 0 && int'(descriptor_in_data[s*WIDTH + EGRESS_LSB +: EGRESS_BITS]) != port) continue;
      if (offer_version[s] < version) return 1;
    end
    return 0;
  endfunction

  function automatic void stop_sources();
    for (int s = 0; s < SLICES; s++) begin
      source_rate[s] = 0;
      directed[s].delete();
    end
  endfunction

  // ---------------------------------------------------------------------
  // Buffer manager: takes enqueue_out, keeps each pair in order, departs later

  typedef struct {
    int port;
    int egress;
    longint ready_at;
    longint enqueued_at;
  } frame_t;

  int bm_ready_rate [SLICES];
  bit bm_stall [SLICES];
  logic [SLICES-1:0] bm_ready = '0;
  bit bm_ready_to_f = 0;
  longint ready_low [SLICES];

  // Drop ready with core_rst_n, or from edge F, the latest that the specification allows
  assign enqueue_out_ready = bm_ready & {SLICES{core_rst_n | bm_ready_to_f}};

  int bm_delay_min = 4;
  int bm_delay_max = 40;
  int bm_window = PENDING_WINDOW;
  frame_t link_queue [LINKS][$];
  longint pair_ready [UNIT_PORTS][EGRESS_PORTS];
  bit egress_hold [EGRESS_PORTS];
  longint pair_hold_after [UNIT_PORTS][EGRESS_PORTS];
  bit link_real [LINKS];
  bit link_gating = 0;
  longint link_gate_until [LINKS];
  bit link_open [LINKS];
  longint link_busy [LINKS];
  longint link_cycles = 0;
  bit junk_notices = 0;

  function automatic int frames_waiting();
    int total = 0;
    for (int k = 0; k < LINKS; k++) total += link_queue[k].size();
    return total;
  endfunction

  function automatic void bm_flush();
    for (int k = 0; k < LINKS; k++) link_queue[k].delete();
    for (int p = 0; p < UNIT_PORTS; p++) begin
      for (int e = 0; e < EGRESS_PORTS; e++) begin
        pair_ready[p][e] = 0;
        pair_hold_after[p][e] = -1;
      end
    end
  endfunction

  function automatic void bm_take(logic [WIDTH-1:0] data, int slice, longint now);
    frame_t frame;
    int delay = $urandom_range(bm_delay_max, bm_delay_min);
    frame.port = slice * SLICE_PORTS + int'(data[SOURCE_LSB +: SOURCE_BITS]);
    frame.egress = int'(data[EGRESS_LSB +: EGRESS_BITS]);
    frame.enqueued_at = now;
    frame.ready_at = now + delay;
    if (frame.ready_at < pair_ready[frame.port][frame.egress]) frame.ready_at = pair_ready[frame.port][frame.egress];
    pair_ready[frame.port][frame.egress] = frame.ready_at;
    link_queue[frame.egress / 8].push_back(frame);
  endfunction

  function automatic bit frame_blocked(frame_t frame, longint now);
    if (frame.ready_at > now || egress_hold[frame.egress]) return 1;
    if (pair_hold_after[frame.port][frame.egress] >= 0 && frame.enqueued_at > pair_hold_after[frame.port][frame.egress]) return 1;
    return 0;
  endfunction

  function automatic void drive_buffer_manager(longint now);
    logic [SLICES-1:0] ready_next;
    logic [LINKS-1:0] valid_next = '0;
    // Stay in reset one cycle past core_rst_n, so that a frame counted before the reset is never taken after it
    for (int s = 0; s < SLICES; s++) begin
      ready_next[s] = !core_low && !bm_stall[s] && ($urandom_range(999) < bm_ready_rate[s]);
    end
    bm_ready <= ready_next;

    link_cycles++;
    for (int k = 0; k < LINKS; k++) begin
      int blocked [WINDOW_LIMIT];
      int blocked_count = 0;
      int chosen = -1;
      link_real[k] = 1'b0;
      if (junk_notices) begin
        valid_next[k] = $urandom_range(1);
        departure_data[k*NOTICE_BITS +: NOTICE_BITS] <= 16'($urandom());
        continue;
      end
      if (core_low) continue;

      // Keep every link idle once in 32 cycles, at its own phase
      if (((now + 4 * k) % 32) == 0) continue;

      // Close a link for a while once it has emptied, so that its frames leave in bursts at full rate
      if (link_gating && now >= link_gate_until[k]) begin
        if (!link_open[k]) link_open[k] = 1'b1;
        else if (link_queue[k].size() == 0) link_open[k] = 1'b0;
        link_gate_until[k] = now + (link_open[k] ? $urandom_range(512, 64) : $urandom_range(256, 32));
      end
      if (link_gating && !link_open[k]) continue;

      // Oldest departable frame, keeping each pair in order
      for (int i = 0; i < link_queue[k].size() && i < bm_window; i++) begin
        frame_t frame = link_queue[k][i];
        int pair = frame.port * EGRESS_PORTS + frame.egress;
        if (!frame_blocked(frame, now)) begin
          bit behind = 0;
          for (int j = 0; j < blocked_count; j++) if (blocked[j] == pair) behind = 1;
          if (!behind) begin
            chosen = i;
            break;
          end
        end
        blocked[blocked_count++] = pair;
      end
      if (chosen >= 0) begin
        frame_t frame = link_queue[k][chosen];
        link_queue[k].delete(chosen);
        valid_next[k] = 1'b1;
        link_real[k] = 1'b1;
        link_busy[k]++;
        departure_data[k*NOTICE_BITS +: NOTICE_BITS] <= {8'($urandom()), 3'(frame.egress % 8), 5'(frame.port)};
      end
    end
    departure_valid <= valid_next;
  endfunction

  // Real notices as driven for the next edge
  bit link_sent [LINKS];

  // Output heads as last sampled, and the marker beats that may still take them
  localparam int RESET_ENTRY_EDGES = 4;
  logic [WIDTH-1:0] head_seen [SLICES];
  bit offer_waiting [SLICES];
  int marker_beats_due [SLICES];
  int head_changes [SLICES];

  // ---------------------------------------------------------------------
  // Core-clock monitor and drivers

  always @(posedge core_clk) begin : monitor
    automatic longint now = cycle;

    // Core reset as the unit samples it
    if (!core_rst_n) begin
      if (!core_low) begin
        core_low = 1'b1;
        reset_seen = 1'b1;
        core_fall = now;
        core_reset_count++;
        model.reset_core(now);
        bm_flush();
        for (int s = 0; s < SLICES; s++) marker_beats_due[s] = 0;
      end
    end else if (core_low) begin
      core_low = 1'b0;
      core_rise = now;
    end

    // Descriptors taken
    for (int s = 0; s < SLICES; s++) begin
      if (reset_seen && descriptor_in_ready[s] && core_quiet(now, READY_LOW_FROM, READY_RISE)) begin
        fail($sformatf("descriptor_in_ready[%0d] high during reset or sweep", s));
      end
      if (reset_seen && enqueue_out_valid[s] && core_quiet(now, VALID_LOW_FROM, READY_RISE)) begin
        fail($sformatf("enqueue_out_valid[%0d] high during reset or sweep", s));
      end
      if (descriptor_in_valid[s] && descriptor_in_ready[s] && reset_seen) begin
        // A descriptor taken up to edge F+1 is lost in the reset
        if (!core_low && now > core_fall + 1) begin
          model.accept(s, descriptor_in_data[s*WIDTH +: WIDTH], now);
          if (trace) $display("%0d: slice %0d took %024h", now, s, descriptor_in_data[s*WIDTH +: WIDTH]);
          taken[s]++;
        end
      end
    end

    // Descriptors leaving
    for (int s = 0; s < SLICES; s++) begin
      if (!enqueue_out_ready[s]) ready_low[s] = now;
      if (enqueue_out_valid[s] && enqueue_out_ready[s] && reset_seen && !core_low) begin
        automatic logic [WIDTH-1:0] data = enqueue_out_data[s*WIDTH +: WIDTH];
        if ($isunknown(data)) fail($sformatf("slice %0d sent an unknown descriptor", s));
        else begin
          automatic bit ready_high = 1;
          if (model.flight.exists(iod_reference::descriptor_key(s, data))) begin
            ready_high = ready_low[s] < model.flight[iod_reference::descriptor_key(s, data)].accepted;
          end
          if (trace) $display("%0d: slice %0d sent %024h", now, s, data);
          model.leave(s, data, now, ready_high);
          bm_take(data, s, now);
        end
      end
    end

    // An offer stays until it transfers, and an empty head changes only for a SNAPSHOT marker beat.
    // The partitions still run for a few edges after the reset is sampled, so those edges are skipped.
    for (int s = 0; s < SLICES; s++) begin
      automatic logic [WIDTH-1:0] data = enqueue_out_data[s*WIDTH +: WIDTH];
      if (reset_seen && !core_low && now > core_fall + RESET_ENTRY_EDGES) begin
        if (offer_waiting[s] && (!enqueue_out_valid[s] || data !== head_seen[s])) begin
          fail($sformatf("slice %0d withdrew or changed its offer on enqueue_out before the transfer", s));
        end else if (!enqueue_out_valid[s] && data !== head_seen[s]) begin
          head_changes[s]++;
          if (marker_beats_due[s] == 0) fail($sformatf("enqueue_out_data[%0d] changed to %024h with no descriptor and no marker beat due", s, data));
          else marker_beats_due[s]--;
        end
      end
      head_seen[s] = data;
      offer_waiting[s] = enqueue_out_valid[s] && !enqueue_out_ready[s];
    end

    // Departure notices
    for (int k = 0; k < LINKS; k++) begin
      if (departure_valid[k] && link_sent[k] && !core_low) begin
        automatic logic [NOTICE_BITS-1:0] notice = departure_data[k*NOTICE_BITS +: NOTICE_BITS];
        if (trace) $display("%0d: link %0d departed port %0d to %0d", now, k, notice[4:0], k * 8 + int'(notice[7:5]));
        model.depart(int'(notice[4:0]), k * 8 + int'(notice[7:5]), now);
      end
    end

    model.tick(now);
    for (int s = 0; s < SLICES; s++) begin
      if (model.unheld_inside[s] > PIPELINE_SLOTS) begin
        fail($sformatf("slice %0d holds %0d unheld descriptors, more than its %0d pipeline slots", s, model.unheld_inside[s], PIPELINE_SLOTS));
      end
    end

    // Next inputs
    drive_sources();
    drive_buffer_manager(now);
    for (int k = 0; k < LINKS; k++) link_sent[k] <= link_real[k];
  end

  // ---------------------------------------------------------------------
  // AXI4-Lite master, one write and one read at a time

  bit write_busy = 0;
  bit read_busy = 0;
  bit write_outstanding = 0;
  bit read_outstanding = 0;
  longint write_done_cycle = -1;
  longint read_done_cycle = -1;
  longint write_taken = -1;
  longint read_taken = -1;
  int write_latency = -1;
  int read_latency = -1;
  longint write_answered = -1;
  longint read_answered = -1;
  bit write_taken_at_reset = 0;
  bit axi_immediate = 0;
  int bready_rate = 1000;
  int rready_rate = 1000;
  bit axi_skew = 0;
  int axi_limit = 20000;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit completed);
    bit address_valid = 0;
    bit data_valid = 0;
    bit address_done = 0;
    bit data_done = 0;
    bit response_ready = 0;
    int address_delay = 0;
    int data_delay = 0;
    longint started;
    longint first_valid = -1;
    response = 2'b11;
    completed = 0;
    while (write_busy) @(posedge axi_clk);
    write_busy = 1;
    if (axi_skew) begin
      address_delay = $urandom_range(3);
      data_delay = $urandom_range(3);
    end
    if (!axi_immediate) @(posedge axi_clk);
    axi_immediate = 0;
    started = cycle;
    write_outstanding = 1;
    write_taken = -1;
    write_latency = -1;
    write_answered = -1;
    write_taken_at_reset = 0;
    axi_awaddr <= address;
    axi_wdata <= data;
    axi_wstrb <= strobe;
    forever begin
      if (!address_done && !address_valid) begin
        if (address_delay > 0) address_delay--;
        else address_valid = 1;
      end
      if (!data_done && !data_valid) begin
        if (data_delay > 0) data_delay--;
        else data_valid = 1;
      end
      response_ready = address_done && data_done && ($urandom_range(999) < bready_rate);
      axi_awvalid <= address_valid;
      axi_wvalid <= data_valid;
      axi_bready <= response_ready;
      @(posedge axi_clk);
      if (!axi_rst_n) begin
        if (address_valid && axi_awready) write_taken_at_reset = 1;
        break;
      end
      if (axi_bvalid && first_valid < 0) first_valid = cycle;
      if (axi_bvalid && response_ready) begin
        response = axi_bresp;
        completed = 1;
        write_answered = first_valid;
        if (write_taken >= 0) write_latency = int'(first_valid - write_taken) / 2;
        break;
      end
      if (axi_bvalid && !(address_done && data_done)) fail("axi_bvalid before the write was taken");
      if (address_valid && axi_awready) begin
        address_done = 1;
        address_valid = 0;
        write_taken = cycle;
      end
      if (data_valid && axi_wready) begin
        data_done = 1;
        data_valid = 0;
      end
      if (cycle - started > axi_limit) begin
        fail($sformatf("write of %03h not answered in %0d cycles", address, axi_limit));
        break;
      end
    end
    axi_awvalid <= 1'b0;
    axi_wvalid <= 1'b0;
    axi_bready <= 1'b0;
    write_outstanding = 0;
    write_done_cycle = cycle;
    write_busy = 0;
    @(negedge core_clk);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit completed);
    bit address_valid = 0;
    bit address_done = 0;
    bit response_ready = 0;
    int address_delay = 0;
    longint started;
    longint first_valid = -1;
    data = '0;
    response = 2'b11;
    completed = 0;
    while (read_busy) @(posedge axi_clk);
    read_busy = 1;
    if (axi_skew) address_delay = $urandom_range(2);
    if (!axi_immediate) @(posedge axi_clk);
    axi_immediate = 0;
    started = cycle;
    read_outstanding = 1;
    read_taken = -1;
    read_latency = -1;
    read_answered = -1;
    axi_araddr <= address;
    forever begin
      if (!address_done && !address_valid) begin
        if (address_delay > 0) address_delay--;
        else address_valid = 1;
      end
      response_ready = address_done && ($urandom_range(999) < rready_rate);
      axi_arvalid <= address_valid;
      axi_rready <= response_ready;
      @(posedge axi_clk);
      if (!axi_rst_n) break;
      if (axi_rvalid && first_valid < 0) first_valid = cycle;
      if (axi_rvalid && response_ready) begin
        data = axi_rdata;
        response = axi_rresp;
        completed = 1;
        read_answered = first_valid;
        if (read_taken >= 0) read_latency = int'(first_valid - read_taken) / 2;
        break;
      end
      if (axi_rvalid && !address_done) fail("axi_rvalid before the read was taken");
      if (address_valid && axi_arready) begin
        address_done = 1;
        address_valid = 0;
        read_taken = cycle;
      end
      if (cycle - started > axi_limit) begin
        fail($sformatf("read of %03h not answered in %0d cycles", address, axi_limit));
        break;
      end
    end
    axi_arvalid <= 1'b0;
    axi_rready <= 1'b0;
    read_outstanding = 0;
    read_done_cycle = cycle;
    read_busy = 0;
    @(negedge core_clk);
  endtask

  // AXI monitor: resets, one access at a time, stray responses and the interrupt
  longint irq_checked = 0;
  longint response_edge = -1000;
  longint irq_change = -1;
  logic irq_last = 1'b0;

  always @(posedge axi_clk) begin : axi_monitor
    bit level;
    if (!axi_rst_n) begin
      axi_low_edges++;
      if (axi_low_edges == 1) axi_reset_count++;
    end

    // From the edge after the first low sample up to the first high sample, the slave is quiet
    if (axi_low_edges >= 2 || (axi_rst_n && axi_low_edges > 0)) begin
      if (axi_awready || axi_wready || axi_arready) fail("AXI ready high during AXI reset");
      if (axi_bvalid || axi_rvalid) fail("AXI response valid during AXI reset");
      if (axi_irq !== 1'b0 || axi_rdata !== 32'd0) fail("axi_irq or axi_rdata not 0 during AXI reset");
    end
    if (axi_irq !== irq_last) begin
      irq_change = cycle;
      irq_last = axi_irq;
    end

    if (axi_rst_n) begin
      if (axi_low_edges > 0) axi_rise = cycle;
      axi_low_edges = 0;
      if (reset_seen && core_quiet(cycle, AXI_LOW_FROM, AXI_RISE) && (axi_awready || axi_arready)) begin
        fail("axi_awready or axi_arready high during core reset or sweep");
      end

      // The next request is taken two AXI cycles after a response at the earliest
      if (cycle > axi_rise + 2 && (axi_awready || axi_arready) && cycle < response_edge + 4) begin
        fail("AXI ready high less than two cycles after a response");
      end
      if ((axi_bvalid && axi_bready) || (axi_rvalid && axi_rready)) response_edge = cycle;
      if (axi_rvalid && axi_rready && axi_rresp == SLVERR && axi_rdata != 0) fail("read answered SLVERR with data not 0");
      if (reset_seen && cycle > axi_rise + 2) begin
        if (axi_bvalid && !write_outstanding && write_done_cycle != cycle) fail("axi_bvalid with no write outstanding");
        if (axi_rvalid && !read_outstanding && read_done_cycle != cycle) fail("axi_rvalid with no read outstanding");
      end
      // The model learns of an access's effect at its response, so judge axi_irq only between accesses
      if (reset_seen && !core_low && model.irq_known(level) && cycle > core_rise + READY_RISE && cycle > axi_rise + 4
          && !write_outstanding && !read_outstanding && cycle > write_done_cycle + 16 && cycle > read_done_cycle + 16) begin
        irq_checked++;
        if (axi_irq !== level) fail($sformatf("axi_irq is %b, expected %b", axi_irq, level));
      end
    end
  end

  // Store fill watch: the cycle of a slice's first accept, the first cycle after its 128th
  // accept in which descriptor_in_ready is low, and the first cycle after that in which it is high
  int fill_slice = -1;
  int fill_count = 0;
  longint fill_first = -1;
  longint fill_full = -1;
  longint fill_free = -1;
  bit fill_offered = 0;

  always @(posedge core_clk) begin : fill_watch
    if (fill_slice >= 0) begin
      if (fill_full >= 0 && fill_free < 0 && descriptor_in_ready[fill_slice]) fill_free = cycle;
      if (fill_count == STORE_ROWS && !descriptor_in_ready[fill_slice] && fill_full < 0) begin
        fill_full = cycle;
        fill_offered = descriptor_in_valid[fill_slice];
      end
      if (descriptor_in_valid[fill_slice] && descriptor_in_ready[fill_slice]) begin
        if (fill_count == 0) fill_first = cycle;
        fill_count++;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Register access through the model

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    bit completed;
    int resets = core_reset_count;
    axi_write(address, data, strobe, response, completed);
    if (trace) $display("%0d: write %03h %08h strobe %b: response %0d", cycle, address, data, strobe, response);
    if (completed && resets == core_reset_count && write_latency != 1) begin
      fail($sformatf("write of %03h answered %0d AXI cycles after it was taken, not 1", address, write_latency));
    end
    if (completed) model.write_done(address, data, strobe, response, cycle);
    else model.write_unsure(address, data, cycle);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit completed;
    longint issued = cycle;
    int resets = core_reset_count;
    axi_read(address, data, response, completed);
    if (trace) $display("%0d: read %03h: %08h response %0d", cycle, address, data, response);
    if (completed && resets == core_reset_count && read_latency != 1) begin
      fail($sformatf("read of %03h answered %0d AXI cycles after it was taken, not 1", address, read_latency));
    end
    if (completed) model.read_done(address, data, response, issued, cycle);
  endtask

  task automatic reg_check(input logic [11:0] address);
    logic [31:0] data;
    reg_read(address, data);
  endtask

  // Route change steps

  logic [23:0] entry_value [ENTRIES];
  logic [23:0] entry_mask [ENTRIES];
  int entry_old [ENTRIES];
  int entry_new [ENTRIES];
  int switch_version [ENTRIES];

  // Keep the entry as the model has it, since a refused write changes nothing
  task automatic entry_write(int t, logic [23:0] value, logic [23:0] mask, int old_port, int new_port);
    reg_write(ADDRESS_ENTRY + 12'(16 * t), {8'd0, value});
    reg_write(ADDRESS_ENTRY + 12'(16 * t + 4), {8'd0, mask});
    reg_write(ADDRESS_ENTRY + 12'(16 * t + 8), {18'd0, 6'(new_port), 2'd0, 6'(old_port)});
    entry_value[t] = model.entry_value[t];
    entry_mask[t] = model.entry_mask[t];
    entry_old[t] = int'(model.entry_old[t]);
    entry_new[t] = int'(model.entry_new[t]);
  endtask

  task automatic command(int t, int operation, output logic [1:0] response);
    outcome_record outcome;
    bit completed;
    logic [31:0] data = {22'd0, 2'(operation), 4'd0, 4'(t)};
    int resets = core_reset_count;
    if (operation == OPERATION_ARM && t < ENTRIES) begin
      outcome = model.arm_outcome(t);
      if (outcome.may_okay) model.arm_begin(t, cycle);
    end else if (operation == OPERATION_SNAPSHOT && t < ENTRIES) begin
      outcome = model.snapshot_outcome(t);
      if (outcome.may_okay) begin
        model.snapshot_begin(t, cycle);
        for (int s = 0; s < SLICES; s++) marker_beats_due[s] += 2;
      end
    end
    axi_write(ADDRESS_COMMAND, data, 4'hF, response, completed);
    if (trace) $display("%0d: COMMAND %0d entry %0d: response %0d", cycle, operation, t, response);
    if (!completed) begin
      response = 2'b11;
      return;
    end
    if (operation == OPERATION_ARM && t < ENTRIES) begin
      if (write_latency != (response == OKAY ? 5 : 4)) fail($sformatf("ARM answered %0d after %0d AXI cycles", response, write_latency));
      model.arm_end(t, response, outcome, cycle);
    end else if (operation == OPERATION_SNAPSHOT && t < ENTRIES) begin
      if (response == OKAY && write_latency < 3) fail($sformatf("SNAPSHOT answered OKAY after %0d AXI cycles", write_latency));
      if (response != OKAY && write_latency != 2 && !outcome.may_okay) fail($sformatf("SNAPSHOT refused after %0d AXI cycles, not 2", write_latency));
      model.snapshot_end(t, response, outcome, cycle);

      // A refused SNAPSHOT was never broadcast, so its marker will not come
      if (response != OKAY && outcome.may_okay && resets == core_reset_count) begin
        for (int s = 0; s < SLICES; s++) marker_beats_due[s] = (marker_beats_due[s] > 2) ? marker_beats_due[s] - 2 : 0;
      end
    end else begin
      if (response != SLVERR || write_latency != 1) fail($sformatf("COMMAND %08h answered %0d after %0d AXI cycles", data, response, write_latency));
      model.error_certain(ERROR_COMMAND, cycle);
    end
  endtask

  function automatic bit entry_covers(int t, int d_id);
    return ((24'(d_id) ^ entry_value[t]) & entry_mask[t]) == 24'd0;
  endfunction

  // Switch the lookup of every destination that t moves
  function automatic void switch_lookup(int t);
    int d_id;
    lookup_version++;
    if (route.first(d_id)) begin
      do begin
        if (entry_covers(t, d_id) && route[d_id] == entry_old[t]) route[d_id] = entry_new[t];
      end while (route.next(d_id));
    end
    switch_version[t] = lookup_version;
  endfunction

  task automatic arm(int t, output bit ok);
    logic [1:0] response;
    command(t, OPERATION_ARM, response);
    ok = response == OKAY;
  endtask

  // Wait for the old route's offers, then SNAPSHOT, keeping the old port quiet around the marker
  task automatic snapshot(int t, bit quiet, bit wait_offers, output bit ok);
    logic [1:0] response;
    longint waited = cycle;
    while (wait_offers && stale_offer(switch_version[t], -1)) begin
      @(negedge core_clk);
      if (cycle - waited > 20000) begin
        fail($sformatf("old-route offers for entry %0d never taken", t));
        break;
      end
    end
    if (quiet) begin
      quiet_port = entry_old[t];
      while (stale_offer(lookup_version + 1, entry_old[t]) && cycle - waited < 20000) @(negedge core_clk);
    end
    command(t, OPERATION_SNAPSHOT, response);
    ok = response == OKAY;
    if (ok) begin
      wait_cycles(SNAPSHOT_SETTLE);
      model.snapshot_settled(t, cycle);
    end
    if (quiet) quiet_port = -1;
  endtask

  task automatic read_state(int t, output int state);
    logic [31:0] data;
    reg_read(ADDRESS_ENTRY + 12'(16 * t + 12), data);
    state = int'(data[2:0]);
  endtask

  task automatic wait_idle(int t, int limit);
    int state = -1;
    longint started = cycle;
    while (cycle - started < limit) begin
      read_state(t, state);
      if (state == STATE_IDLE) return;
      wait_cycles(24);
    end
    fail($sformatf("entry %0d still in state %0d after %0d cycles", t, state, limit));
  endtask

  task automatic route_change(int t, logic [23:0] value, logic [23:0] mask, int old_port, int new_port,
                              bit quiet, int gap, output bit ok);
    entry_write(t, value, mask, old_port, new_port);
    arm(t, ok);
    if (!ok) return;
    switch_lookup(t);
    wait_cycles(gap);
    snapshot(t, quiet, 1, ok);
  endtask

  // Wait until every descriptor has left and the buffer manager is empty
  task automatic drain_all(int limit);
    longint started = cycle;
    while ((model.outstanding() != 0 || frames_waiting() != 0) && cycle - started < limit) wait_cycles(16);
    if (model.outstanding() != 0) model.check_empty(test_name);
    if (frames_waiting() != 0) fail($sformatf("%0d frames never departed", frames_waiting()));
  endtask

  task automatic check_all_idle();
    logic [31:0] data;
    reg_read(ADDRESS_ACTIVE, data);
    if (data != 0) fail($sformatf("ACTIVE reads %08h at the end", data));
  endtask

  // ---------------------------------------------------------------------
  // Traffic set-up

  // Destination group g holds D_IDs 0x100000 + 16g + i, matched by value 0x100000 + 16g, mask FFFFF0
  function automatic int group_d_id(int g, int i);
    return 24'h100000 | (g << 4) | i;
  endfunction

  function automatic logic [23:0] group_value(int g);
    return 24'(group_d_id(g, 0));
  endfunction

  function automatic void route_group(int g, int port);
    for (int i = 0; i < 16; i++) route[group_d_id(g, i)] = port;
  endfunction

  function automatic int group_route(int g);
    return route[group_d_id(g, 0)];
  endfunction

  function automatic void pool_add(int slice, int g, int members);
    for (int i = 0; i < members; i++) source_pool[slice].push_back(group_d_id(g, i));
  endfunction

  function automatic void pool_clear(int slice);
    source_pool[slice].delete();
  endfunction

  function automatic void queue_directed(int slice, int d_id, int egress, int port, int count);
    repeat (count) directed[slice].push_back(fields(d_id, egress, port));
  endfunction

  function automatic void bm_defaults();
    for (int s = 0; s < SLICES; s++) begin
      bm_ready_rate[s] = 1000;
      bm_stall[s] = 0;
    end
    for (int e = 0; e < EGRESS_PORTS; e++) egress_hold[e] = 0;
    bm_delay_min = 4;
    bm_delay_max = 40;
    bm_window = PENDING_WINDOW;
    bm_ready_to_f = 0;
    link_gating = 0;
  endfunction

  function automatic void sources_defaults();
    for (int s = 0; s < SLICES; s++) begin
      source_rate[s] = 0;
      source_ports[s] = 8'hFF;
      source_pool[s].delete();
      directed[s].delete();
    end
  endfunction

  // Wait until slice has taken count more descriptors or limit cycles pass
  task automatic wait_taken(int slice, longint target, int limit);
    longint started = cycle;
    while (taken[slice] < target && cycle - started < limit) @(negedge core_clk);
  endtask

  // ---------------------------------------------------------------------
  // Start and end of a run

  // Return once the monitor has seen the first edge with core_rst_n high
  task automatic core_reset(int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    wait_cycles(cycles);
    core_rst_n = 1'b1;
    @(negedge core_clk);
  endtask

  // Hold axi_rst_n low over count rising edges of axi_clk
  task automatic axi_reset(int count);
    @(posedge axi_clk);
    @(negedge core_clk);
    axi_rst_n = 1'b0;
    repeat (count) @(posedge axi_clk);
    @(negedge core_clk);
    axi_rst_n = 1'b1;
  endtask

  task automatic wait_sweeps();
    longint started = cycle;
    while (descriptor_in_ready != {SLICES{1'b1}} && cycle - started < 2000) @(negedge core_clk);
    if (descriptor_in_ready != {SLICES{1'b1}}) fail("descriptor_in_ready never rose after reset");
  endtask

  task automatic start_run();
    sources_defaults();
    bm_defaults();
    bm_flush();
    for (int s = 0; s < SLICES; s++) begin
      ready_low[s] = -1;
      sequence_number[s] = longint'(s) << 28;
    end
    for (int t = 0; t < ENTRIES; t++) switch_version[t] = 0;
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    wait_cycles(8);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait_sweeps();
  endtask

  task automatic finish_run();
    logic [31:0] data;
    model.check_aborts();
    $display("FIGURE cycles %0d", cycle);
    $display("run %s: %0d descriptors checked, %0d unheld latencies, %0d interrupt checks, %0d marker beats on enqueue_out",
             test_name, model.left_count[0] + model.left_count[1] + model.left_count[2] + model.left_count[3],
             model.unheld_checked, irq_checked, head_changes[0] + head_changes[1] + head_changes[2] + head_changes[3]);
    if (error_total() == 0) $display("BENCH PASS");
    else begin
      $error("%0d errors", error_total());
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Stop the run at the first burst of errors
  always @(negedge core_clk) begin
    if (error_total() >= 20) begin
      $display("run %s stopped after %0d errors", test_name, error_total());
      $error("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Watchdog
  longint watchdog_cycles = 400000;

  initial begin
    @(posedge core_clk);
    wait (cycle >= watchdog_cycles);
    $error("watchdog: run %s still going after %0d cycles", test_name, watchdog_cycles);
    $display("BENCH FAIL");
    $finish;
  end

  `include "iod_tests.svh"

  // Each run is its own process, which keeps the simulator's compiled processes small
  bit run_go = 0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    trace = $test$plusargs("trace");
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    $display("run %s, seed %0d, core_clk period %f ns", test_name, seed, period_ns);
    case (test_name)
      "workload", "store", "order", "abort", "registers", "resets", "reset_phases", "wrap", "random", "release", "timers":
        run_go = 1;
      default: begin
        fail($sformatf("no run named %s", test_name));
        finish_run();
      end
    endcase
  end

  initial begin
    wait (run_go);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "store") begin
      test_store();
      test_store_error();
      test_store_error_edges();
      finish_run();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "order") begin
      test_order();
      test_drain_map();
      test_marker_hits();
      test_hold_wait();
      finish_run();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "abort") begin
      test_abort();
      test_cancel_leftovers();
      finish_run();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "registers") begin
      test_registers();
      finish_run();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "resets") begin
      test_resets();
      test_reset_rows();
      test_reset_ready();
      finish_run();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "reset_phases") begin
      test_reset_phases();
      finish_run();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "wrap") begin
      test_wrap();
      finish_run();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "random") begin
      test_random();
      finish_run();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "release") begin
      test_release();
      finish_run();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "timers") begin
      test_timers();
      finish_run();
    end
  end

endmodule
