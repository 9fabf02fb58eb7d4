// Register file and access control

module iod_register_file
  import iod_pkg::*;
(
  input  logic                                   clock,
  input  logic                                   reset_n,
  input  logic                                   scan_en,

  // Request from the slave, held until acknowledged
  input  logic                                   request,
  input  logic                                   request_write,
  input  logic [11:0]                            request_address,
  input  logic [23:0]                            request_data,
  input  logic                                   request_strobe_full,
  output logic                                   access_idle,
  output logic                                   access_acknowledge,
  output logic                                   access_error,
  output logic [31:0]                            access_data,
  output logic                                   interrupt,

  // Unit status
  input  logic                                   core_ready,
  input  logic                                   snapshot_busy,
  input  logic                                   cancel_busy,
  input  logic [SLICES-1:0]                      store_full,
  input  logic                                   multiple_hit,
  input  logic [TABLE_ENTRIES-1:0][2:0]          entry_state,

  // Sequencer
  output logic                                   command_start,
  output logic                                   command_snapshot,
  output logic [ENTRY_BITS-1:0]                  command_entry,
  input  logic                                   command_done,
  input  logic                                   command_error,
  input  logic                                   error_arm_overlap,
  input  logic                                   error_arm_old_port,
  input  logic                                   error_arm_busy,
  input  logic                                   error_snapshot_state,
  input  logic                                   error_timeout,

  // Settings and table
  output logic                                   allow_overlap,
  output logic [15:0]                            timeout,
  output logic [TABLE_ENTRIES-1:0][23:0]         entry_value,
  output logic [TABLE_ENTRIES-1:0][23:0]         entry_mask,
  output logic [TABLE_ENTRIES-1:0][5:0]          entry_old_port,
  output logic [TABLE_ENTRIES-1:0][5:0]          entry_new_port
);

  // Register indexes
  localparam logic [2:0] INDEX_IDENTITY = 3'd0;
  localparam logic [2:0] INDEX_CONTROL = 3'd1;
  localparam logic [2:0] INDEX_STATUS = 3'd2;
  localparam logic [2:0] INDEX_ERROR = 3'd3;
  localparam logic [2:0] INDEX_IRQ_ENABLE = 3'd4;
  localparam logic [2:0] INDEX_TIMEOUT = 3'd5;
  localparam logic [2:0] INDEX_COMMAND = 3'd6;
  localparam logic [2:0] INDEX_ACTIVE = 3'd7;
  localparam logic [1:0] FIELD_VALUE = 2'd0;
  localparam logic [1:0] FIELD_MASK = 2'd1;
  localparam logic [1:0] FIELD_PORTS = 2'd2;
  localparam logic [1:0] FIELD_STATE = 2'd3;

  // Error bits
  localparam int ERROR_BITS = 10;
  localparam int ERROR_ARM_OVERLAP = 0;
  localparam int ERROR_ARM_OLD_PORT = 1;
  localparam int ERROR_ARM_BUSY = 2;
  localparam int ERROR_SNAPSHOT_STATE = 3;
  localparam int ERROR_ENTRY_WRITE = 4;
  localparam int ERROR_TIMEOUT = 5;
  localparam int ERROR_MULTIPLE_HIT = 6;
  localparam int ERROR_DECODE = 7;
  localparam int ERROR_COMMAND = 8;
  localparam int ERROR_STORE_FULL = 9;

  localparam logic [7:0] MAP_REVISION = 8'd1;

  // Command operations
  localparam logic [1:0] OPERATION_ARM = 2'd1;
  localparam logic [1:0] OPERATION_SNAPSHOT = 2'd2;

  localparam logic [15:0] TIMEOUT_RESET = 16'h0040;

  // Access states
  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_COMMAND,
    ACCESS_ACKNOWLEDGE
  } access_state_t;

  access_state_t access_state;

  assign access_idle = access_state == ACCESS_IDLE;
  assign access_acknowledge = access_state == ACCESS_ACKNOWLEDGE;

  // Decode the address
  logic                  take;
  logic                  aligned;
  logic                  global_select;
  logic                  entry_select;
  logic                  decode_error;
  logic [2:0]            global_index;
  logic [ENTRY_BITS-1:0] entry_index;
  logic [1:0]            field;

  assign take = access_idle && request && core_ready;
  assign aligned = request_address[1:0] == 2'b00;
  assign global_select = request_address[11:5] == '0;
  assign entry_select = (request_address[11:8] == 4'h1) && ({1'b0, request_address[7:4]} < 5'(TABLE_ENTRIES));
  assign decode_error = !aligned || !(global_select || entry_select) || (request_write && !request_strobe_full);
  assign global_index = request_address[4:2];
  assign entry_index = request_address[4 +: ENTRY_BITS];
  assign field = request_address[3:2];

  // Decode the write
  logic       write;
  logic       write_global;
  logic       write_entry;
  logic       entry_refused;
  logic [1:0] operation;
  logic       command_valid;
  logic       command_write;

  assign write = take && request_write && !decode_error;
  assign write_global = write && global_select;
  assign write_entry = write && entry_select && (field != FIELD_STATE);
  assign entry_refused = write_entry && (entry_state[entry_index] != '0);
  assign operation = request_data[9:8];
  assign command_valid = ((operation == OPERATION_ARM) || (operation == OPERATION_SNAPSHOT))
    && ({1'b0, request_data[3:0]} < 5'(TABLE_ENTRIES));
  assign command_write = write_global && (global_index == INDEX_COMMAND);

  // Step through the access
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      access_state <= ACCESS_IDLE;
      access_error <= 1'b0;
      command_start <= 1'b0;
    end else begin
      command_start <= 1'b0;
      case (access_state)
        ACCESS_IDLE: begin
          if (take) begin
            if (command_write && command_valid) begin
              command_start <= 1'b1;
              access_state <= ACCESS_COMMAND;
            end else begin
              access_error <= decode_error || entry_refused || command_write;
              access_state <= ACCESS_ACKNOWLEDGE;
            end
          end
        end
        ACCESS_COMMAND: begin
          if (command_done) begin
            access_error <= command_error;
            access_state <= ACCESS_ACKNOWLEDGE;
          end
        end
        default: begin
          if (!request) begin
            access_state <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clock) begin
    if (take) begin
      command_snapshot <= operation == OPERATION_SNAPSHOT;
      command_entry <= request_data[ENTRY_BITS-1:0];
    end
  end

  // Write the settings
  logic irq_enable_clock;
  logic timeout_clock;
  logic [ERROR_BITS-1:0] irq_enable;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      allow_overlap <= 1'b0;
    end else if (write_global && (global_index == INDEX_CONTROL)) begin
      allow_overlap <= request_data[0];
    end
  end

  clock_gate u_irq_enable_gate (
    .clock       (clock),
    .enable      (!reset_n || (write_global && (global_index == INDEX_IRQ_ENABLE))),
    .scan_en     (scan_en),
    .gated_clock (irq_enable_clock)
  );

  always_ff @(posedge irq_enable_clock) begin
    if (!reset_n) begin
      irq_enable <= '0;
    end else begin
      irq_enable <= request_data[ERROR_BITS-1:0];
    end
  end

  clock_gate u_timeout_gate (
    .clock       (clock),
    .enable      (!reset_n || (write_global && (global_index == INDEX_TIMEOUT))),
    .scan_en     (scan_en),
    .gated_clock (timeout_clock)
  );

  always_ff @(posedge timeout_clock) begin
    if (!reset_n) begin
      timeout <= TIMEOUT_RESET;
    end else begin
      timeout <= request_data[15:0];
    end
  end

  // Entry registers, written only while the entry is idle
  for (genvar t = 0; t < TABLE_ENTRIES; t++) begin : gen_entry
    logic select;
    logic value_clock;
    logic mask_clock;
    logic ports_clock;

    assign select = write_entry && !entry_refused && (entry_index == ENTRY_BITS'(t));

    clock_gate u_value_gate (
      .clock       (clock),
      .enable      (!reset_n || (select && (field == FIELD_VALUE))),
      .scan_en     (scan_en),
      .gated_clock (value_clock)
    );

    clock_gate u_mask_gate (
      .clock       (clock),
      .enable      (!reset_n || (select && (field == FIELD_MASK))),
      .scan_en     (scan_en),
      .gated_clock (mask_clock)
    );

    clock_gate u_ports_gate (
      .clock       (clock),
      .enable      (!reset_n || (select && (field == FIELD_PORTS))),
      .scan_en     (scan_en),
      .gated_clock (ports_clock)
    );

    logic [23:0] value;
    logic [23:0] mask;
    logic [5:0]  old_port;
    logic [5:0]  new_port;

    always_ff @(posedge value_clock) begin
      if (!reset_n) begin
        value <= '0;
      end else begin
        value <= request_data[23:0];
      end
    end

    always_ff @(posedge mask_clock) begin
      if (!reset_n) begin
        mask <= '0;
      end else begin
        mask <= request_data[23:0];
      end
    end

    always_ff @(posedge ports_clock) begin
      if (!reset_n) begin
        old_port <= '0;
        new_port <= '0;
      end else begin
        old_port <= request_data[5:0];
        new_port <= request_data[13:8];
      end
    end

    assign entry_value[t] = value;
    assign entry_mask[t] = mask;
    assign entry_old_port[t] = old_port;
    assign entry_new_port[t] = new_port;
  end

  // Keep sticky errors, where a new event wins over a clear
  logic [ERROR_BITS-1:0] error;
  logic [ERROR_BITS-1:0] error_set;
  logic [ERROR_BITS-1:0] error_clear;

  always_comb begin
    error_set = '0;
    error_set[ERROR_ARM_OVERLAP] = error_arm_overlap;
    error_set[ERROR_ARM_OLD_PORT] = error_arm_old_port;
    error_set[ERROR_ARM_BUSY] = error_arm_busy;
    error_set[ERROR_SNAPSHOT_STATE] = error_snapshot_state;
    error_set[ERROR_ENTRY_WRITE] = entry_refused;
    error_set[ERROR_TIMEOUT] = error_timeout;
    error_set[ERROR_MULTIPLE_HIT] = multiple_hit;
    error_set[ERROR_DECODE] = take && decode_error;
    error_set[ERROR_COMMAND] = command_write && !command_valid;
    error_set[ERROR_STORE_FULL] = core_ready && (|store_full);
  end

  assign error_clear = (write_global && (global_index == INDEX_ERROR)) ? request_data[ERROR_BITS-1:0] : '0;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      error <= '0;
      interrupt <= 1'b0;
    end else begin
      error <= (error & ~error_clear) | error_set;
      interrupt <= |(error & irq_enable);
    end
  end

  // Select the read data
  logic [31:0]              global_data;
  logic [31:0]              entry_data;
  logic [TABLE_ENTRIES-1:0] active;
  logic                     read_clock;

  always_comb begin
    for (int t = 0; t < TABLE_ENTRIES; t++) begin
      active[t] = entry_state[t] != '0;
    end
  end

  always_comb begin
    global_data = '0;
    case (global_index)
      INDEX_IDENTITY: begin
        global_data[31:16] = 16'h10D0;
        global_data[15:8] = MAP_REVISION;
        global_data[7:0] = 8'(TABLE_ENTRIES);
      end
      INDEX_CONTROL: begin
        global_data[0] = allow_overlap;
      end
      INDEX_STATUS: begin
        global_data[0] = core_ready;
        global_data[1] = snapshot_busy;
        global_data[2] = cancel_busy;
        global_data[7:4] = store_full;
      end
      INDEX_ERROR: begin
        global_data[ERROR_BITS-1:0] = error;
      end
      INDEX_IRQ_ENABLE: begin
        global_data[ERROR_BITS-1:0] = irq_enable;
      end
      INDEX_TIMEOUT: begin
        global_data[15:0] = timeout;
      end
      INDEX_ACTIVE: begin
        global_data[TABLE_ENTRIES-1:0] = active;
      end
      default: begin
        global_data = '0;
      end
    endcase
  end

  always_comb begin
    entry_data = '0;
    case (field)
      FIELD_VALUE: begin
        entry_data[23:0] = entry_value[entry_index];
      end
      FIELD_MASK: begin
        entry_data[23:0] = entry_mask[entry_index];
      end
      FIELD_PORTS: begin
        entry_data[5:0] = entry_old_port[entry_index];
        entry_data[13:8] = entry_new_port[entry_index];
      end
      default: begin
        entry_data[2:0] = entry_state[entry_index];
      end
    endcase
  end

  clock_gate u_read_gate (
    .clock       (clock),
    .enable      (take && !request_write),
    .scan_en     (scan_en),
    .gated_clock (read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (decode_error) begin
      access_data <= '0;
    end else if (global_select) begin
      access_data <= global_data;
    end else begin
      access_data <= entry_data;
    end
  end

endmodule
