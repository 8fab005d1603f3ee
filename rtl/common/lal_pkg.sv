package lal_pkg;

  // control codes (byte value with its control flag set)
  localparam logic [7:0] CODE_IDLE = 8'h07;
  localparam logic [7:0] CODE_START = 8'hFB;
  localparam logic [7:0] CODE_END = 8'hFD;
  localparam logic [7:0] CODE_ERROR = 8'hFE;
  localparam logic [7:0] CODE_ALIGN = 8'h7C;
  localparam logic [7:0] CODE_PAD = 8'hF7;
  localparam logic [7:0] CODE_SKIP = 8'h1C;

  // lane buffer
  localparam int ENTRY_BYTES = 8;
  localparam int ENTRY_BITS = 80;
  localparam int BUFFER_DEPTH = 256;
  localparam int SKEW_TOLERANCE = 32;

  // lane configuration
  localparam logic CODING_8B10B = 1'b0;
  localparam logic CODING_64B66B = 1'b1;
  localparam logic PROTOCOL_FC = 1'b0;
  localparam logic PROTOCOL_IB = 1'b1;

  typedef struct packed {
    logic [7:0] parity;
    logic [7:0] ctrl;
    logic [63:0] data;
  } entry_t;

  // sequencer and deskew state codes, as LANE_STATUS reports them
  localparam logic [1:0] SEQ_DOWN = 2'd0;
  localparam logic [1:0] SEQ_WAIT_UP = 2'd1;
  localparam logic [1:0] SEQ_UP = 2'd2;

  localparam logic [1:0] DESKEW_OFF = 2'd0;
  localparam logic [1:0] DESKEW_ACQUIRE = 2'd1;
  localparam logic [1:0] DESKEW_HOLD = 2'd2;
  localparam logic [1:0] DESKEW_GROUP = 2'd3;

endpackage
