// Per-lane rows and words of a dispatched operation and the bank port requests.
module kf_address_gen
  import kf_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic            clk,
  input  logic            rst_n,

  // operation, valid in cycle t+2
  input  logic            lane,             // FMA, LOAD or STORE
  input  logic            store,
  input  logic            bank_read,        // lane reads a bank row (sources 1 to 3)
  input  logic            bus_operand,      // lane takes the broadcast bus (sources 4 to 7)
  input  logic [2:0]      source,
  input  logic [2:0]      slot,
  input  logic            low,
  input  logic            relative,
  input  logic            phase,            // phase 1's issue cycle above eight lanes
  /* verilator lint_off UNUSEDSIGNAL */     // unused at four lanes
  input  logic            split,            // split read (sequencer, SPLIT READS)
  input  logic            extra,            // its extra issue cycle
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]      region,           // copy selectors applied
  input  logic [4:0]      element,
  input  logic [4:0]      delta,
  input  logic            single,           // one word: control read, BWRITE or host
  input  logic            single_write,
  input  logic            host,

  // host word, held for the whole access
  input  logic [2:0]      host_bank,
  input  logic [7:0]      host_word,
  input  logic            host_half,

  output bank_request_t   bank_request [NUM_BANKS],   // t+5
  output logic [LANES-1:0] store_active,              // t+4
  output logic [LANES-1:0] store_high_half,           // t+4
  output lane_select_t    lane_select [LANES]         // t+7
);

  localparam logic [3:0] SELECT_BUS = 4'd8;

  // REGION TABLE
  // Ids 0 and 1, and 3 and 4, are the two physical copies of P and K after the
  // copy selectors have been applied at issue.
  function automatic logic [7:0] region_base(input logic [3:0] id);
    case (id)
      4'd0: region_base = 8'd0;
      4'd1: region_base = 8'd36;
      4'd2: region_base = 8'd72;
      4'd3: region_base = 8'd108;
      4'd4: region_base = 8'd126;
      4'd5: region_base = 8'd144;
      4'd6: region_base = 8'd162;
      4'd7: region_base = 8'd174;
      4'd8: region_base = 8'd186;
      4'd9: region_base = 8'd202;
      4'd10: region_base = 8'd214;
      4'd11: region_base = 8'd226;
      default: region_base = 8'd230;
    endcase
  endfunction

  // Stride classes: 0 for 12, 1 for 6, 2 for 8, 3 for 4, 4 for 1 word a block of eight rows.
  function automatic logic [2:0] stride_class(input logic [3:0] id);
    case (id)
      4'd0, 4'd1, 4'd2: stride_class = 3'd0;
      4'd3, 4'd4, 4'd5, 4'd6, 4'd7: stride_class = 3'd1;
      4'd8: stride_class = 3'd2;
      4'd9, 4'd10, 4'd11: stride_class = 3'd3;
      default: stride_class = 3'd4;
    endcase
  endfunction

  function automatic logic [5:0] block_offset(input logic [2:0] class_id, input logic [1:0] block);
    logic [5:0] stride;
    case (class_id)
      3'd0: stride = 6'd12;
      3'd1: stride = 6'd6;
      3'd2: stride = 6'd8;
      3'd3: stride = 6'd4;
      default: stride = 6'd1;
    endcase
    block_offset = 6'(stride * block);
  endfunction

  function automatic logic [7:0] word_of(input logic [7:0] base, input logic [2:0] class_id, input logic [1:0] block,
                                         input logic [3:0] pair);
    word_of = base + 8'(block_offset(class_id, block) + 6'(pair));
  endfunction

  function automatic logic [4:0] wrap24(input logic [5:0] value);
    if (value >= 6'd48) begin
      wrap24 = 5'(value - 6'd48);
    end else if (value >= 6'd24) begin
      wrap24 = 5'(value - 6'd24);
    end else begin
      wrap24 = value[4:0];
    end
  endfunction

  logic rows_12;
  logic rows_8;

  assign rows_12 = region == 4'd6 || region == 4'd7 || region == 4'd8;
  assign rows_8 = region == 4'd11;

  // OPERATION STAGES
  logic            store_3;
  logic            bank_read_3;
  logic            bus_operand_3;
  logic [7:0]      base_3;           // region base and stride, looked up a cycle ahead
  logic [2:0]      stride_3;
  logic [4:0]      element_3;
  logic [4:0]      delta_3;
  logic            single_3;
  logic            single_write_3;
  logic            host_3;

  logic            store_4;
  logic            request_4;        // lanes use their bank port
  logic            bus_operand_4;
  logic            single_4;
  logic            single_write_4;
  logic            host_4;
  logic [2:0]      single_bank_4;
  logic [7:0]      single_word_4;
  logic            single_half_4;

  logic            bus_operand_5;
  logic            bus_operand_6;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_3 <= 1'b0;
      bank_read_3 <= 1'b0;
      bus_operand_3 <= 1'b0;
      single_3 <= 1'b0;
      single_write_3 <= 1'b0;
      host_3 <= 1'b0;
      store_4 <= 1'b0;
      request_4 <= 1'b0;
      bus_operand_4 <= 1'b0;
      single_4 <= 1'b0;
      single_write_4 <= 1'b0;
      host_4 <= 1'b0;
      bus_operand_5 <= 1'b0;
      bus_operand_6 <= 1'b0;
    end else begin
      store_3 <= lane && store;
      bank_read_3 <= lane && bank_read;
      bus_operand_3 <= lane && bus_operand;
      single_3 <= single;
      single_write_3 <= single_write;
      host_3 <= host;
      store_4 <= store_3;
      request_4 <= store_3 || bank_read_3;
      bus_operand_4 <= bus_operand_3;
      single_4 <= single_3;
      single_write_4 <= single_write_3;
      host_4 <= host_3;
      bus_operand_5 <= bus_operand_4;
      bus_operand_6 <= bus_operand_5;
    end
  end

  always_ff @(posedge clk) begin
    base_3 <= region_base(region);
    stride_3 <= stride_class(region);
    element_3 <= element;
    delta_3 <= delta;
    single_bank_4 <= host_3 ? host_bank : delta_3[2:0];
    single_word_4 <= host_3 ? host_word : word_of(base_3, stride_3, delta_3[4:3], element_3[4:1]);
    single_half_4 <= host_3 ? host_half : element_3[0];
  end

  // PER-LANE ROWS AND WORDS
  logic [LANES-1:0] active_4;
  logic [2:0]       bank_4 [LANES];
  logic [7:0]       word_4 [LANES];
  logic [LANES-1:0] half_4;

  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    localparam logic LANE_PHASE = l >= 8;

    logic [6:0] row;               // own row, meaningful for an active lane
    logic       in_rows;
    logic       in_phase;
    logic       active;
    logic [5:0] row_sum;
    logic [4:0] row_wrapped_24;
    logic [4:0] row_wrapped;
    logic [4:0] source_row;
    logic [4:0] element_used;
    logic       active_3;
    logic [4:0] source_row_3;
    logic [4:0] element_3_lane;

    // CYCLE t+2: ROW, ACTIVE RULE AND SOURCE ROW
    assign row = slot == 3'd7 ? 7'(l) : 7'(l) + 7'(LANES) * 7'(slot);
    assign in_rows = slot == 3'd7
                  || ((rows_8 ? row < 7'd8 : rows_12 ? row < 7'd12 : row < 7'd24)
                      && (!low || row < 7'd12));
    assign in_phase = LANES <= 8 || phase == LANE_PHASE;

    // A lane of phase 0 whose source row of a split read is 8 or above reads in the extra
    // cycle, and only there.
    if (LANES > 4 && l < 8) begin : gen_split
      assign active = lane && in_phase && in_rows && (!split || extra == row_wrapped[3]);
    end else begin : gen_whole
      assign active = lane && in_phase && in_rows;
    end

    assign row_sum = 6'(row[4:0]) + 6'(delta);
    assign row_wrapped_24 = wrap24(row_sum);
    assign row_wrapped = rows_8 ? {2'd0, row_sum[2:0]}
                       : (rows_12 && row_wrapped_24 >= 5'd12) ? row_wrapped_24 - 5'd12
                       : row_wrapped_24;

    always_comb begin
      source_row = row_wrapped;
      if (store) begin
        source_row = row[4:0];
      end else if (source == SOURCE_PARTNER) begin
        source_row = row[4:0] ^ 5'd1;
      end else if (source == SOURCE_BROADCAST) begin
        source_row = delta;
      end
    end

    assign element_used = relative ? wrap24(6'(row[4:0]) + 6'(element)) : element;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        active_3 <= 1'b0;
      end else begin
        active_3 <= active;
      end
    end

    always_ff @(posedge clk) begin
      source_row_3 <= source_row;
      element_3_lane <= element_used;
    end

    // CYCLE t+3: BANK AND WORD
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        active_4[l] <= 1'b0;
      end else begin
        active_4[l] <= active_3;
      end
    end

    always_ff @(posedge clk) begin
      bank_4[l] <= source_row_3[2:0];
      word_4[l] <= word_of(base_3, stride_3, source_row_3[4:3], element_3_lane[4:1]);
      half_4[l] <= element_3_lane[0];
    end
  end

  // CYCLE t+4: STORE SELECTION
  assign store_active = store_4 ? active_4 : '0;
  assign store_high_half = half_4;

  // CYCLE t+4: PER-BANK REQUESTS BY ONE-HOT MATCH
  // The active lanes of one issue cycle are on distinct banks (for a row read of a 12-row
  // region through the extra cycle of a split read), except for a broadcast read, where
  // every match carries the same word.
  bank_request_t request_next [NUM_BANKS];

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      logic single_hit;
      single_hit = single_4 && single_bank_4 == 3'(b);
      request_next[b] = '0;
      request_next[b].write = single_hit && single_write_4;
      request_next[b].access = single_hit;
      request_next[b].address = single_hit ? single_word_4 : '0;
      request_next[b].write_mask = single_hit ? {single_half_4, !single_half_4} : 2'b00;
      request_next[b].write_source = single_hit ? (host_4 ? WRITE_HOST : WRITE_BROADCAST) : WRITE_LANE;
      for (int l = 0; l < LANES; l++) begin
        if (request_4 && active_4[l] && bank_4[l] == 3'(b)) begin
          request_next[b].access = 1'b1;
          request_next[b].write = store_4;
          request_next[b].address = request_next[b].address | word_4[l];
          request_next[b].write_mask = request_next[b].write_mask | {half_4[l], !half_4[l]};
          request_next[b].write_lane = request_next[b].write_lane | 4'(l);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        bank_request[b] <= '0;
      end
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        bank_request[b] <= request_next[b];
      end
    end
  end

  // LANE OPERAND SELECTION, t+5 TO t+7
  logic [LANES-1:0] active_5;
  logic [LANES-1:0] active_6;
  logic [2:0]       bank_5 [LANES];
  logic [2:0]       bank_6 [LANES];
  logic [LANES-1:0] half_5;
  logic [LANES-1:0] half_6;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_5 <= '0;
      active_6 <= '0;
      for (int l = 0; l < LANES; l++) begin
        lane_select[l] <= '0;
      end
    end else begin
      active_5 <= store_4 ? '0 : active_4;
      active_6 <= active_5;
      for (int l = 0; l < LANES; l++) begin
        lane_select[l].active <= active_6[l];
        lane_select[l].high_half <= half_6[l];
        lane_select[l].operand_select <= bus_operand_6 ? SELECT_BUS : {1'b0, bank_6[l]};
      end
    end
  end

  always_ff @(posedge clk) begin
    bank_5 <= bank_4;
    bank_6 <= bank_5;
    half_5 <= half_4;
    half_6 <= half_5;
  end

endmodule
