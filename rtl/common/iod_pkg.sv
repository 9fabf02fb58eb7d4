// In-order delivery unit definitions

package iod_pkg;

  // Table size
  localparam int TABLE_ENTRIES = 16;
  localparam int ENTRY_BITS = $clog2(TABLE_ENTRIES);

  // Strip organisation
  localparam int SLICES = 4;
  localparam int SLICE_PORTS = 8;
  localparam int UNIT_PORTS = SLICES * SLICE_PORTS;
  localparam int EGRESS_PORTS = 64;
  localparam int LINKS = 8;

  // Descriptor layout
  localparam int DESCRIPTOR_BITS = 96;
  localparam int D_ID_LSB = 0;
  localparam int D_ID_BITS = 24;
  localparam int EGRESS_LSB = 24;
  localparam int EGRESS_BITS = 6;
  localparam int SOURCE_LSB = 30;
  localparam int SOURCE_BITS = 3;

  // Departure notice layout
  localparam int NOTICE_BITS = 16;
  localparam int NOTICE_INGRESS_LSB = 0;
  localparam int NOTICE_INGRESS_BITS = 5;
  localparam int NOTICE_EGRESS_LSB = 5;
  localparam int NOTICE_EGRESS_BITS = 3;

  // Counters
  localparam int COUNT_BITS = 16;

  // Table commands
  localparam logic [1:0] COMMAND_ARM = 2'd0;
  localparam logic [1:0] COMMAND_SNAPSHOT = 2'd1;
  localparam logic [1:0] COMMAND_CANCEL = 2'd2;

  // Held store
  localparam int STORE_ROWS = 128;
  localparam int ROW_BITS = 7;

endpackage
