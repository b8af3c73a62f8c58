// Shared constants and the sequencer's dispatch bundle.
package kf_pkg;

  // SIZES
  localparam int MAX_LANES = 12;
  localparam int NUM_BANKS = 8;
  localparam int NUM_MAPS = 3;
  localparam int SAMPLE_WORDS = 9;
  localparam int INTERP_RESULTS = 72;

  // PIPELINE OFFSETS FROM ISSUE
  localparam int STORE_READ_STAGE = 4;   // store reads its register
  localparam int BANK_STAGE = 6;         // every bank port access
  localparam int LANE_STAGE = 8;         // operand register loaded
  localparam int DS_LATENCY = 20;

  // INSTRUCTION KINDS
  localparam logic [1:0] KIND_CONTROL = 2'd0;
  localparam logic [1:0] KIND_FMA = 2'd1;
  localparam logic [1:0] KIND_LOAD = 2'd2;
  localparam logic [1:0] KIND_STORE = 2'd3;

  // OPERAND SOURCES
  localparam logic [2:0] SOURCE_NONE = 3'd0;
  localparam logic [2:0] SOURCE_ROW = 3'd1;
  localparam logic [2:0] SOURCE_PARTNER = 3'd2;
  localparam logic [2:0] SOURCE_BROADCAST = 3'd3;
  localparam logic [2:0] SOURCE_SAMPLE = 3'd4;
  localparam logic [2:0] SOURCE_DIVIDE = 3'd5;
  localparam logic [2:0] SOURCE_INTERP = 3'd6;
  localparam logic [2:0] SOURCE_RESERVED = 3'd7;

  // CONTROL CODES
  localparam logic [5:0] OP_NOP = 6'd0;
  localparam logic [5:0] OP_HALT = 6'd1;
  localparam logic [5:0] OP_WAIT_STROBE = 6'd2;
  localparam logic [5:0] OP_LOOP = 6'd3;
  localparam logic [5:0] OP_JUMP = 6'd4;
  localparam logic [5:0] OP_SKIP = 6'd5;
  localparam logic [5:0] OP_CLEAR_FLAGS = 6'd6;
  localparam logic [5:0] OP_FLIP = 6'd7;
  localparam logic [5:0] OP_WAIT = 6'd8;
  localparam logic [5:0] OP_DS = 6'd9;
  localparam logic [5:0] OP_BWRITE = 6'd10;
  localparam logic [5:0] OP_POSITION = 6'd11;
  localparam logic [5:0] OP_INTERPOLATE = 6'd12;
  localparam logic [5:0] OP_OUT_VALUE = 6'd13;
  localparam logic [5:0] OP_OUT_SEND = 6'd14;
  localparam logic [5:0] OP_MARK = 6'd15;
  localparam logic [5:0] OP_REPEAT = 6'd16;

  // FMA MODES
  localparam logic [2:0] MODE_MAX = 3'd7;

  // BANK WRITE SOURCES
  localparam logic [1:0] WRITE_LANE = 2'd0;
  localparam logic [1:0] WRITE_BROADCAST = 2'd1;
  localparam logic [1:0] WRITE_HOST = 2'd2;

  // BROADCAST BUS SOURCES
  localparam logic [2:0] BUS_NONE = 3'd0;
  localparam logic [2:0] BUS_BANK = 3'd1;
  localparam logic [2:0] BUS_SAMPLE = 3'd2;
  localparam logic [2:0] BUS_DIVIDE = 3'd3;
  localparam logic [2:0] BUS_INTERP = 3'd4;

  // Bank port request, valid in the cycle before BANK_STAGE; the bank registers it on the
  // falling edge of that cycle.
  typedef struct packed {
    logic       access;
    logic       write;
    logic [7:0] address;
    logic [1:0] write_mask;     // bit 0 low half, bit 1 high half
    logic [1:0] write_source;   // WRITE_LANE, WRITE_BROADCAST or WRITE_HOST
    logic [3:0] write_lane;     // storing lane for WRITE_LANE
  } bank_request_t;

  // Per-lane operand selection, valid in the cycle before LANE_STAGE together with the
  // crossbar inputs; the lane registers it with its operand.
  typedef struct packed {
    logic       active;
    logic       high_half;      // operand half for this lane
    logic [3:0] operand_select; // bank 0 to 7, or 8 for the broadcast bus
  } lane_select_t;

  // Lane operation, valid in the cycle before LANE_STAGE (FMA, LOAD) or in the
  // STORE_READ_STAGE cycle (STORE).
  typedef struct packed {
    logic [1:0] kind;           // KIND_FMA, KIND_LOAD, KIND_STORE or KIND_CONTROL for none
    logic [4:0] ra;
    logic [4:0] rb;
    logic [4:0] rd;
    logic [2:0] mode;
    logic       negate;
  } lane_op_t;

  // Broadcast bus word source, valid in the cycle before LANE_STAGE.
  typedef struct packed {
    logic [2:0] source;         // BUS_*
    logic [2:0] bank;
    logic [3:0] sample_word;
    logic [6:0] interp_index;
    logic       high_half;      // half taken by control destinations
  } broadcast_t;

  // Control destinations, valid in the cycle before LANE_STAGE; each destination
  // registers the bus word at the edge that starts LANE_STAGE.
  typedef struct packed {
    logic       ds_start;
    logic [1:0] ds_op;
    logic       position_load;
    logic       position_y;
    logic       interp_start;
    logic       out_value;
    logic [4:0] out_index;
    logic       out_send;
    logic       out_error;
    logic       host_read;      // host read data taken from the bus
  } action_t;

  // Value written by BWRITE, valid in the cycle before BANK_STAGE.
  typedef struct packed {
    logic [2:0] source;         // BUS_SAMPLE, BUS_DIVIDE or BUS_INTERP
    logic [3:0] sample_word;
    logic       sample_high;
    logic [6:0] interp_index;
  } bwrite_t;

endpackage
