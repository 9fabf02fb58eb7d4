// Four-state reset testbench

`timescale 1ns/1ps

module xcheck_tb;

  localparam realtime PERIOD = 1.066667ns;
  localparam int RUN = 400;
  localparam int CONTROLS = 8;

  // Clocks: axi_clk rises with every odd rising edge of core_clk
  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  int edges = 0;

  initial begin
    forever begin
      #(PERIOD / 2);
      core_clk = 1'b1;
      axi_clk = ~axi_clk;
      edges = edges + 1;
      #(PERIOD / 2);
      core_clk = 1'b0;
    end
  end

  // Every input starts unknown
  logic core_rst_n;
  logic axi_rst_n;
  logic [3:0] descriptor_in_valid;
  logic [383:0] descriptor_in_data;
  logic [3:0] enqueue_out_ready;
  logic [7:0] departure_valid;
  logic [127:0] departure_data;
  logic axi_awvalid;
  logic [11:0] axi_awaddr;
  logic axi_wvalid;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bready;
  logic axi_arvalid;
  logic [11:0] axi_araddr;
  logic axi_rready;
  logic scan_en;
  logic [7:0] scan_in;

  wire [3:0] descriptor_in_ready;
  wire [3:0] enqueue_out_valid;
  wire [383:0] enqueue_out_data;
  wire axi_awready;
  wire axi_wready;
  wire axi_bvalid;
  wire [1:0] axi_bresp;
  wire axi_arready;
  wire axi_rvalid;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;
  wire axi_irq;
  wire [7:0] scan_out;

  iod_top dut (.*);

  // Reset edges of the phase
  int axi_phase = 0;
  int first_low;
  int axi_low;

  initial begin
    void'($value$plusargs("axi_phase=%d", axi_phase));
    first_low = 9 + axi_phase;
    axi_low = 9 + 2 * axi_phase;
    $display("xcheck: core reset F = %0d, R = %0d, AXI reset Q = %0d, A = %0d", first_low, first_low + 2,
             axi_low, axi_low + 2);
  end

  // Apply both resets at their minimum lengths, then leave every input idle
  initial begin
    wait (edges == first_low - 1);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    descriptor_in_valid = '0;
    descriptor_in_data = '0;
    enqueue_out_ready = '0;
    departure_valid = '0;
    departure_data = '0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b1;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    if (axi_low == first_low) begin
      axi_rst_n = 1'b0;
    end
    @(negedge core_clk);
    if (axi_low == first_low + 1) begin
      axi_rst_n = 1'b0;
    end
    @(negedge core_clk);
    core_rst_n = 1'b1;
  end

  initial begin
    wait (edges == axi_low + 1);
    @(negedge core_clk);
    axi_rst_n = 1'b1;
  end

  // The buffer manager takes enqueues again from the cycle after R
  initial begin
    wait (edges == first_low + 2);
    @(negedge core_clk);
    enqueue_out_ready = '1;
  end

  // Watch the control outputs in every cycle, from the edge at which each must be known
  string names [CONTROLS] = '{"descriptor_in_ready", "enqueue_out_valid", "axi_awready", "axi_wready",
                              "axi_arready", "axi_bvalid", "axi_rvalid", "axi_irq"};
  logic [CONTROLS-1:0] unknown;
  int last_unknown [CONTROLS];
  int violations [CONTROLS];
  int ready_rise = -1;

  function automatic int deadline(int index);
    return index < 2 ? first_low + 2 : axi_low;
  endfunction

  initial begin
    foreach (last_unknown[index]) begin
      last_unknown[index] = 0;
      violations[index] = 0;
    end
  end

  always @(negedge core_clk) begin
    unknown = {$isunknown(axi_irq), $isunknown(axi_rvalid), $isunknown(axi_bvalid), $isunknown(axi_arready),
               $isunknown(axi_wready), $isunknown(axi_awready), $isunknown(enqueue_out_valid),
               $isunknown(descriptor_in_ready)};
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown[index]) begin
        last_unknown[index] = edges;
        if (edges >= deadline(index)) begin
          if (violations[index] == 0) begin
            $display("xcheck: %s is unknown in cycle %0d", names[index], edges);
          end
          violations[index]++;
        end
      end
    end
    if (ready_rise < 0 && descriptor_in_ready === 4'hf) begin
      ready_rise = edges;
    end
  end

  // Count the unknown bits of a data output
  function automatic int unknown_bits(logic [383:0] value);
    int count = 0;
    for (int bit_index = 0; bit_index < 384; bit_index++) begin
      count += $isunknown(value[bit_index]);
    end
    return count;
  endfunction

  // Write a cycle relative to a reset edge, and pad a column
  function automatic string relative(string reference, int offset);
    return offset < 0 ? $sformatf("%s-%0d", reference, -offset) : $sformatf("%s+%0d", reference, offset);
  endfunction

  function automatic string column(string text, int width);
    while (text.len() < width) begin
      text = {text, " "};
    end
    return text;
  endfunction

  int failed = 0;

  initial begin
    wait (edges == first_low + 2 + RUN);
    @(negedge core_clk);

    $display("xcheck: %s%s%sresult", column("output", 21), column("known from", 17), column("needed from", 13));
    for (int index = 0; index < CONTROLS; index++) begin
      string reference;
      string known;
      int origin;
      reference = index < 2 ? "F" : "Q";
      origin = index < 2 ? first_low : axi_low;
      known = last_unknown[index] == 0 ? "start" : relative(reference, last_unknown[index] + 1 - origin);
      if (violations[index] > 0) begin
        failed++;
        known = $sformatf("X in %0d cycles", violations[index]);
      end
      $display("xcheck: %s%s%s%s", column(names[index], 21), column(known, 17),
               column(relative(reference, deadline(index) - origin), 13), violations[index] > 0 ? "FAIL" : "pass");
    end

    $display("xcheck: data outputs unknown at the end: enqueue_out_data %0d bits, axi_rdata %0d, axi_bresp %0d, axi_rresp %0d, scan_out %0d",
             unknown_bits(enqueue_out_data), unknown_bits(axi_rdata), unknown_bits(axi_bresp),
             unknown_bits(axi_rresp), unknown_bits(scan_out));
    if (ready_rise >= 0) begin
      $display("xcheck: descriptor_in_ready rose in %s", relative("R", ready_rise - first_low - 2));
    end else begin
      $display("xcheck: descriptor_in_ready stayed low");
    end

    $display("xcheck: %0d passed, %0d failed", CONTROLS - failed, failed);
    if (failed > 0) begin
      $error("xcheck: %0d control outputs unknown after reset", failed);
    end
    $finish;
  end

endmodule
