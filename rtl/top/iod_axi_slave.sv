// AXI4-Lite register slave

module iod_axi_slave (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        scan_en,

  // AXI4-Lite
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  // Bits 31 to 24 belong to no register
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] axi_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_irq,

  // Core side, on core_clk
  input  logic        core_ready,
  input  logic        access_idle,
  input  logic        access_acknowledge,
  input  logic        access_error,
  input  logic [31:0] access_data,
  input  logic        interrupt,
  output logic        request,
  output logic        request_write,
  output logic [11:0] request_address,
  output logic [23:0] request_data,
  output logic        request_strobe_full
);

  typedef enum logic [1:0] {
    SLAVE_IDLE,
    SLAVE_REQUEST,
    SLAVE_RESPOND
  } slave_state_t;

  slave_state_t slave_state;
  logic         start_write;
  logic         start_read;
  logic         accept;
  logic         finish;
  logic         respond;
  logic         response_error;

  // Take a write when address and data are both valid, ahead of a read
  assign start_write = axi_awvalid && axi_wvalid;
  assign start_read = axi_arvalid && !start_write;
  assign accept = (slave_state == SLAVE_IDLE) && core_ready && access_idle && (start_write || start_read);

  // End the request on the acknowledge, or at once on a core reset
  assign finish = (slave_state == SLAVE_REQUEST) && (access_acknowledge || !core_ready);
  assign respond = (axi_bvalid && axi_bready) || (axi_rvalid && axi_rready);

  // Step through the handshake
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      slave_state <= SLAVE_IDLE;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_arready <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_rvalid <= 1'b0;
      request <= 1'b0;
      response_error <= 1'b0;
    end else begin
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_arready <= 1'b0;
      case (slave_state)
        SLAVE_IDLE: begin
          if (accept) begin
            axi_awready <= start_write;
            axi_wready <= start_write;
            axi_arready <= start_read;
            request <= 1'b1;
            slave_state <= SLAVE_REQUEST;
          end
        end
        SLAVE_REQUEST: begin
          if (finish) begin
            request <= 1'b0;
            axi_bvalid <= request_write;
            axi_rvalid <= !request_write;
            response_error <= !core_ready || access_error;
            slave_state <= SLAVE_RESPOND;
          end
        end
        default: begin
          if (respond) begin
            axi_bvalid <= 1'b0;
            axi_rvalid <= 1'b0;
            slave_state <= SLAVE_IDLE;
          end
        end
      endcase
    end
  end

  assign axi_bresp = {response_error, 1'b0};
  assign axi_rresp = {response_error, 1'b0};

  // Hold the request for the core
  logic request_clock;

  clock_gate u_request_gate (
    .clock       (axi_clk),
    .enable      (accept),
    .scan_en     (scan_en),
    .gated_clock (request_clock)
  );

  always_ff @(posedge request_clock) begin
    request_write <= start_write;
    request_address <= start_write ? axi_awaddr : axi_araddr;
    request_data <= axi_wdata[23:0];
    request_strobe_full <= &axi_wstrb;
  end

  // Capture the read data
  logic read_clock;

  clock_gate u_read_gate (
    .clock       (axi_clk),
    .enable      (!axi_rst_n || (finish && !request_write)),
    .scan_en     (scan_en),
    .gated_clock (read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (!axi_rst_n || !core_ready) begin
      axi_rdata <= '0;
    end else begin
      axi_rdata <= access_data;
    end
  end

  // Register the interrupt
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      axi_irq <= 1'b0;
    end else begin
      axi_irq <= interrupt;
    end
  end

endmodule
