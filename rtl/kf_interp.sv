// Mode-shape interpolator over the three map macros, with its own multiply-add pipeline.
module kf_interp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        position_load,
  input  logic        position_y,
  input  logic        interp_start,
  input  logic [31:0] bus_value,
  input  logic [31:0] grid_scale_x,
  input  logic [31:0] grid_scale_y,
  input  logic [31:0] grid_offset_x,
  input  logic [31:0] grid_offset_y,
  input  logic [31:0] sensor_x [12],
  input  logic [31:0] sensor_y [12],
  output logic        busy,
  output logic        done,
  input  logic [6:0]  read_index_bus,      // t+6
  input  logic [6:0]  read_index_bwrite,   // t+4
  output logic [31:0] read_value_bus,      // t+7, registered
  output logic [31:0] read_value_bwrite,   // t+4, from the index in the same cycle
  input  logic        map_host_enable,
  input  logic        map_host_write,
  input  logic [1:0]  map_host_select,
  input  logic [7:0]  map_host_address,
  input  logic [63:0] map_host_wdata,
  input  logic [1:0]  map_host_mask,
  output logic [63:0] map_host_rdata
);

  localparam int          SENSORS = 12;
  localparam int          MAPS = 6;
  localparam int          RESULTS = SENSORS * MAPS;
  localparam logic [31:0] ONE = 32'h3F80_0000;
  localparam logic [30:0] GRID_TOP = 31'h4170_0000;   // 15.0

  // Each window issues the 36 map operations of one sensor, phase by phase, and then ux
  // and uy of the sensor after the next. Within a window every intermediate result is
  // consumed exactly 6 or 12 cycles after its producer samples its operands, so the FMA
  // output and one 6-cycle delay of it supply every dependent operand.
  localparam logic [2:0] PHASE_D1 = 3'd0;   // v11 - v01
  localparam logic [2:0] PHASE_D0 = 3'd1;   // v10 - v00
  localparam logic [2:0] PHASE_B = 3'd2;    // fx * d1 + v01
  localparam logic [2:0] PHASE_A = 3'd3;    // fx * d0 + v00
  localparam logic [2:0] PHASE_BA = 3'd4;   // b - a
  localparam logic [2:0] PHASE_H = 3'd5;    // fy * (b - a) + a
  localparam logic [2:0] PHASE_U = 3'd6;    // ux, uy
  localparam logic [3:0] LAST_WINDOW = 4'd12;

  // operations
  localparam logic [2:0] OP_NONE = 3'd0;
  localparam logic [2:0] OP_DIFF = 3'd1;
  localparam logic [2:0] OP_LERP_X = 3'd2;
  localparam logic [2:0] OP_DIFF_Y = 3'd3;
  localparam logic [2:0] OP_LERP_Y = 3'd4;
  localparam logic [2:0] OP_GRID = 3'd5;
  localparam logic [2:0] OP_SENSOR = 3'd6;

  // result destinations
  localparam logic [2:0] DEST_NONE = 3'd0;
  localparam logic [2:0] DEST_GX = 3'd1;
  localparam logic [2:0] DEST_GY = 3'd2;
  localparam logic [2:0] DEST_UX = 3'd3;
  localparam logic [2:0] DEST_UY = 3'd4;
  localparam logic [2:0] DEST_H = 3'd5;

  // FP32 TO GRID CONVERSION
  // A sensor coordinate is registered as it leaves the FMA, then classified and aligned in
  // one cycle and clamped and split in the next. Its fraction u - index, which is exact,
  // is normalized in two steps: by 16 and 8 places in the split, where the leading zeros
  // are counted a cycle ahead, and by 4, 2 and 1 places on the way into fx or fy.
  typedef struct packed {
    logic        zero;        // negative, -0 or NaN
    logic        below_one;
    logic        top;         // u at or above 15
    logic [3:0]  whole;       // floor(u) for u in [1, 16)
    logic [1:0]  zeros;       // leading zeros of the fraction field, in units of 8
    logic [30:0] word;        // u itself below 1, else the aligned fraction field in 22:0
  } grid_align_t;

  typedef struct packed {
    logic        below_one;   // word holds u itself
    logic        top;         // u clamped to 15, fraction 1.0
    logic [1:0]  zeros;       // leading zeros of the fraction field, in units of 8
    logic [30:0] word;        // else the fraction field, shifted by zeros, in 22:0
  } fraction_part_t;

  typedef struct packed {
    logic [3:0]     index;    // min(floor(u), 14)
    fraction_part_t part;
  } grid_point_t;

  // Negative values, -0 and NaN give +0. The clamp is applied in the split, beside the
  // normalization of the unclamped field.
  function automatic grid_align_t grid_align(input logic [31:0] value);
    logic [22:0] field;
    case (value[30:23])
      8'd127: begin
        grid_align.whole = 4'd1;
        field = value[22:0];
      end
      8'd128: begin
        grid_align.whole = {3'b001, value[22]};
        field = {value[21:0], 1'b0};
      end
      8'd129: begin
        grid_align.whole = {2'b01, value[22:21]};
        field = {value[20:0], 2'b0};
      end
      8'd130: begin
        grid_align.whole = {1'b1, value[22:20]};
        field = {value[19:0], 3'b0};
      end
      default: begin
        grid_align.whole = 4'd0;
        field = '0;
      end
    endcase
    grid_align.zeros[1] = field[22:7] == '0;
    grid_align.zeros[0] = grid_align.zeros[1] ? field[6:0] == '0 : field[22:15] == '0;
    grid_align.zero = value[31] || value[30:0] > 31'h7F80_0000;
    grid_align.below_one = value[30:23] < 8'd127;
    grid_align.top = !grid_align.zero && value[30:0] >= GRID_TOP;
    grid_align.word = grid_align.below_one ? value[30:0] : {8'd0, field};
  endfunction

  function automatic grid_point_t grid_point(input grid_align_t align);
    logic [22:0] field;
    // Below one the count is 3, which clears the field as u is passed on whole.
    field = align.word[22:0] << {align.zeros, 3'd0};
    grid_point.part.zeros = align.zeros;
    grid_point.part.top = align.top;
    grid_point.part.below_one = align.below_one;
    if (align.zero) begin
      grid_point.index = 4'd0;
      grid_point.part.word = '0;
    end else if (align.top) begin
      grid_point.index = 4'd14;
      grid_point.part.word = {8'd0, field};
    end else begin
      grid_point.index = align.whole;
      grid_point.part.word = align.below_one ? align.word : {8'd0, field};
    end
  endfunction

  function automatic logic [31:0] grid_fraction(input fraction_part_t part);
    logic [22:0] normal;
    logic [2:0]  zeros;
    normal = part.word[22:0];
    zeros = 3'd0;
    if (normal[22:19] == '0) begin
      normal = normal << 4;
      zeros[2] = 1'b1;
    end
    if (normal[22:21] == '0) begin
      normal = normal << 2;
      zeros[1] = 1'b1;
    end
    if (!normal[22]) begin
      normal = normal << 1;
      zeros[0] = 1'b1;
    end
    if (part.below_one) begin
      grid_fraction = {1'b0, part.word};
    end else if (part.top) begin
      grid_fraction = ONE;
    end else if (!normal[22]) begin
      grid_fraction = '0;
    end else begin
      grid_fraction = {1'b0, 8'd126 - {3'd0, part.zeros, zeros}, normal[21:0], 1'b0};
    end
  endfunction

  // DATAPATH CLOCK
  logic datapath_clk;
  logic datapath_enable;
  logic host_pending;

  assign datapath_enable = busy || host_pending || position_load;

  kf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // SCHEDULE COUNTERS
  logic       running;
  logic [3:0] window;
  logic [2:0] phase;
  logic [2:0] step;
  logic       last_step;
  logic [2:0] next_step;
  logic       accept_start;
  logic       first_window;
  logic       upcoming_running;
  logic [3:0] upcoming_window;
  logic [2:0] upcoming_phase;
  logic [2:0] upcoming_step;

  // A start while busy is ignored.
  assign accept_start = interp_start && !busy;
  assign next_step = last_step ? 3'd0 : step + 3'd1;
  assign first_window = window == 4'd0;

  always_comb begin
    upcoming_running = running;
    upcoming_window = window;
    upcoming_phase = phase;
    upcoming_step = step;
    if (accept_start) begin
      upcoming_running = 1'b1;
      upcoming_window = 4'd0;
      upcoming_phase = PHASE_D0;
      upcoming_step = 3'd2;
    end else if (running) begin
      upcoming_step = next_step;
      if (last_step && phase == PHASE_U) begin
        upcoming_phase = PHASE_D1;
        upcoming_window = window + 4'd1;
      end else if (last_step) begin
        upcoming_phase = phase + 3'd1;
      end
      if (window == LAST_WINDOW && phase == PHASE_H && last_step) begin
        upcoming_running = 1'b0;
      end
    end
  end

  // The end of a phase is registered beside the counters, to keep the decode of the
  // upcoming operation short.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      window <= 4'd0;
      phase <= PHASE_D1;
      step <= 3'd0;
      last_step <= 1'b0;
    end else begin
      running <= upcoming_running;
      window <= upcoming_window;
      phase <= upcoming_phase;
      step <= upcoming_step;
      last_step <= upcoming_phase == PHASE_U ? upcoming_step == 3'd1 : upcoming_step == 3'd5;
    end
  end

  // OPERATION DECODE
  // The operation is decoded from the upcoming counter state and registered, so the
  // operand selects come straight from flip-flops. The first window has no map
  // operations. It forms gx and gy, then ux and uy of sensor 0 early enough for the
  // index transfer in phase BA.
  logic [2:0] operation;
  logic       axis_y;
  logic [2:0] upcoming_operation;
  logic       upcoming_axis_y;
  logic       grid_slot;
  logic       sensor_slot;

  assign grid_slot = upcoming_phase == PHASE_D0 && upcoming_step inside {3'd2, 3'd3};
  assign sensor_slot = upcoming_phase == PHASE_B && upcoming_step inside {3'd3, 3'd4};

  always_comb begin
    upcoming_operation = OP_NONE;
    upcoming_axis_y = upcoming_step[0];
    if (upcoming_running) begin
      if (upcoming_phase == PHASE_U) begin
        if (upcoming_window < 4'd11) begin
          upcoming_operation = OP_SENSOR;
        end
      end else if (upcoming_window != 4'd0) begin
        case (upcoming_phase)
          PHASE_D1, PHASE_D0: upcoming_operation = OP_DIFF;
          PHASE_B, PHASE_A: upcoming_operation = OP_LERP_X;
          PHASE_BA: upcoming_operation = OP_DIFF_Y;
          default: upcoming_operation = OP_LERP_Y;
        endcase
      end else if (grid_slot) begin
        upcoming_operation = OP_GRID;
      end else if (sensor_slot) begin
        upcoming_operation = OP_SENSOR;
        upcoming_axis_y = !upcoming_step[0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operation <= OP_NONE;
      axis_y <= 1'b0;
    end else begin
      operation <= upcoming_operation;
      axis_y <= upcoming_axis_y;
    end
  end

  // grid data of the current and the next sensors
  logic       index_transfer;
  logic       fraction_y_transfer;
  logic [3:0] sensor_index;

  // The index transfer waits for the second step of phase BA, when uy of sensor 0 has just
  // been split. The old indices are last read in phase A, and fx is last used at its end.
  assign index_transfer = running && window != LAST_WINDOW && phase == PHASE_BA && step == 3'd1;
  assign fraction_y_transfer = running && window != LAST_WINDOW && phase == PHASE_H && last_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sensor_index <= 4'd0;
    end else if (accept_start) begin
      sensor_index <= 4'd0;
    end else if (operation == OP_SENSOR && axis_y) begin
      sensor_index <= sensor_index + 4'd1;
    end
  end

  // MAP READS
  // Macro 0 reads are decoded one cycle ahead. Macros 1 and 2 serve maps 2 to 5, whose
  // operations come 2 and 4 cycles later, so their requests are delayed copies.
  logic       ahead_read;
  logic       read_next;
  logic       read_dx_next;
  logic       read_dy_next;
  logic [2:0] read_request [5];   // enable, dx, dy

  // corners for the d1 phase of the next window
  assign ahead_read = (phase == PHASE_H && step >= 3'd4) || (phase == PHASE_U && step == 3'd0);

  always_comb begin
    read_next = 1'b0;
    read_dx_next = 1'b0;
    read_dy_next = 1'b0;
    if (running) begin
      if (window != LAST_WINDOW && ahead_read) begin
        read_next = 1'b1;
        read_dx_next = phase == PHASE_H && step == 3'd5;
        read_dy_next = 1'b1;
      end
      if (!first_window) begin
        case (phase)
          PHASE_D1: begin
            read_next = step >= 3'd2 && step <= 3'd4;
            read_dx_next = step == 3'd3;
          end
          PHASE_D0: begin
            read_next = step == 3'd3 || step == 3'd4;
            read_dy_next = 1'b1;
          end
          PHASE_B: begin
            read_next = step == 3'd3 || step == 3'd4;
          end
          default: begin
          end
        endcase
      end
    end
  end

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 5; i++) begin
        read_request[i] <= '0;
      end
    end else begin
      read_request[0] <= {read_next, read_dx_next, read_dy_next};
      for (int i = 1; i < 5; i++) begin
        read_request[i] <= read_request[i-1];
      end
    end
  end

  // MAP MACROS
  // The host port is used only while the sequencer is halted. A program reads the
  // results of its interpolation, which waits for busy to fall, before it can halt, so
  // host and interpolation accesses never meet on a macro and need no arbitration.
  // The incremented corner indices are registers, so the falling-edge address registers
  // of the macros see only selects.
  logic [3:0]  ix;
  logic [3:0]  iy;
  logic [3:0]  ix_next;           // ix + 1
  logic [3:0]  iy_next;           // iy + 1
  logic [63:0] map_data [3];
  logic [63:0] map_capture [3];
  logic        map_write;

  assign map_write = map_host_enable && map_host_write;

  for (genvar k = 0; k < 3; k++) begin : gen_map
    logic [2:0] request;
    logic       enable;
    logic [7:0] read_address;

    assign request = read_request[2*k];
    assign enable = request[2] || (map_host_enable && map_host_select == 2'(k));
    assign read_address = {request[0] ? iy_next : iy, request[1] ? ix_next : ix};

    kf_sram_256x64 u_map (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (enable),
      .write      (map_write),
      .address    (map_host_enable ? map_host_address : read_address),
      .write_data (map_host_wdata),
      .write_mask (map_host_mask),
      .read_data  (map_data[k])
    );

    always_ff @(posedge datapath_clk) begin
      map_capture[k] <= map_data[k];
    end
  end

  // host read data
  logic [1:0] host_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_pending <= 1'b0;
    end else begin
      host_pending <= map_host_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (map_host_enable) begin
      host_select <= map_host_select;
    end
  end

  always_comb begin
    case (host_select)
      2'd0: map_host_rdata = map_capture[0];
      2'd1: map_host_rdata = map_capture[1];
      default: map_host_rdata = map_capture[2];
    endcase
  end

  // CORNER VALUES
  // Step s of a map phase works on map s, which is half s[0] of macro s[2:1]. The held
  // copy is one cycle older than the capture, so a difference finds both corners.
  function automatic logic [31:0] map_value(input logic [63:0] capture [3], input logic [2:0] map);
    logic [63:0] word;
    case (map[2:1])
      2'd0: word = capture[0];
      2'd1: word = capture[1];
      default: word = capture[2];
    endcase
    map_value = map[0] ? word[63:32] : word[31:0];
  endfunction

  logic [31:0] corner;
  logic [31:0] held;

  assign corner = map_value(map_capture, step);

  always_ff @(posedge datapath_clk) begin
    held <= map_value(map_capture, next_step);
  end

  // POSITION AND GRID REGISTERS
  logic [31:0]    px;
  logic [31:0]    py;
  logic [31:0]    gx;
  logic [31:0]    gy;
  grid_point_t    ux;
  grid_point_t    uy;
  fraction_part_t normalize_part;
  logic [31:0]    fx;
  logic [31:0]    fy;
  logic [31:0]    fraction;

  always_ff @(posedge datapath_clk) begin
    if (position_load && !position_y) begin
      px <= bus_value;
    end
    if (position_load && position_y) begin
      py <= bus_value;
    end
  end

  // The last normalizing step is shared by fx and fy, which transfer at different steps,
  // so its input is selected a cycle ahead.
  assign fraction = grid_fraction(normalize_part);

  always_ff @(posedge datapath_clk) begin
    normalize_part <= phase == PHASE_H ? uy.part : ux.part;
    if (index_transfer) begin
      ix <= ux.index;
      iy <= uy.index;
      ix_next <= ux.index + 4'd1;
      iy_next <= uy.index + 4'd1;
      fx <= fraction;
    end
    if (fraction_y_transfer) begin
      fy <= fraction;
    end
  end

  // SENSOR OFFSETS
  logic [31:0] sensor_x_value;
  logic [31:0] sensor_y_value;

  always_comb begin
    sensor_x_value = '0;
    sensor_y_value = '0;
    for (int s = 0; s < SENSORS; s++) begin
      sensor_x_value = sensor_x_value | (sensor_x[s] & {32{sensor_index == 4'(s)}});
      sensor_y_value = sensor_y_value | (sensor_y[s] & {32{sensor_index == 4'(s)}});
    end
  end

  // OPERAND SELECTION
  logic [31:0] fma_result;
  logic        fma_valid;
  logic [31:0] result_delay [6];
  logic [31:0] next_a;
  logic [31:0] next_b;
  logic [31:0] next_c;
  logic        next_neg;
  logic [2:0]  next_dest;

  always_comb begin
    next_a = held;
    next_b = ONE;
    next_c = corner;
    next_neg = 1'b0;
    next_dest = DEST_NONE;
    case (operation)
      OP_DIFF: begin
        next_a = step[0] ? corner : held;
        next_c = step[0] ? held : corner;
        next_neg = 1'b1;
      end
      OP_LERP_X: begin
        next_a = fx;
        next_b = result_delay[5];
      end
      OP_DIFF_Y: begin
        next_a = fma_result;
        next_c = result_delay[5];
        next_neg = 1'b1;
      end
      OP_LERP_Y: begin
        next_a = fy;
        next_b = fma_result;
        next_c = result_delay[5];
        next_dest = DEST_H;
      end
      OP_GRID: begin
        next_a = axis_y ? py : px;
        next_b = axis_y ? grid_scale_y : grid_scale_x;
        next_c = axis_y ? grid_offset_y : grid_offset_x;
        next_dest = axis_y ? DEST_GY : DEST_GX;
      end
      OP_SENSOR: begin
        next_a = axis_y ? gy : gx;
        next_c = axis_y ? sensor_y_value : sensor_x_value;
        next_dest = axis_y ? DEST_UY : DEST_UX;
      end
      default: begin
      end
    endcase
  end

  // OPERAND REGISTERS
  logic        operand_valid;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] operand_c;
  logic        operand_neg;
  logic [2:0]  operand_dest;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= operation != OP_NONE;
    end
  end

  always_ff @(posedge datapath_clk) begin
    operand_a <= next_a;
    operand_b <= next_b;
    operand_c <= next_c;
    operand_neg <= next_neg;
    operand_dest <= next_dest;
  end

  // MULTIPLY-ADD
  // Non-finite results need no flag here, since the lanes flag them when they use H.
  /* verilator lint_off PINCONNECTEMPTY */
  kf_fma u_fma (
    .clk       (datapath_clk),
    .rst_n     (rst_n),
    .in_valid  (operand_valid),
    .a         (operand_a),
    .b         (operand_b),
    .c         (operand_c),
    .neg       (operand_neg),
    .out_valid (fma_valid),
    .d         (fma_result),
    .nonfinite ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // RESULT ROUTING
  // The destination travels beside the FMA and is qualified by its valid.
  logic [2:0]  dest_delay [5];
  logic        result_write;
  logic [31:0] coordinate;     // ux or uy as it leaves the FMA
  logic        coordinate_x;
  logic        coordinate_y;
  grid_align_t aligned;
  logic        aligned_x;
  logic        aligned_y;

  assign result_write = fma_valid && dest_delay[4] == DEST_H;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      coordinate_x <= 1'b0;
      coordinate_y <= 1'b0;
      aligned_x <= 1'b0;
      aligned_y <= 1'b0;
    end else begin
      coordinate_x <= fma_valid && dest_delay[4] == DEST_UX;
      coordinate_y <= fma_valid && dest_delay[4] == DEST_UY;
      aligned_x <= coordinate_x;
      aligned_y <= coordinate_y;
    end
  end

  always_ff @(posedge datapath_clk) begin
    dest_delay[0] <= operand_dest;
    for (int i = 1; i < 5; i++) begin
      dest_delay[i] <= dest_delay[i-1];
    end
    result_delay[0] <= fma_result;
    for (int i = 1; i < 6; i++) begin
      result_delay[i] <= result_delay[i-1];
    end
    if (fma_valid && dest_delay[4] == DEST_GX) begin
      gx <= fma_result;
    end
    if (fma_valid && dest_delay[4] == DEST_GY) begin
      gy <= fma_result;
    end
    if (fma_valid && dest_delay[4] inside {DEST_UX, DEST_UY}) begin
      coordinate <= fma_result;
    end
    if (coordinate_x || coordinate_y) begin
      aligned <= grid_align(coordinate);
    end
    if (aligned_x) begin
      ux <= grid_point(aligned);
    end
    if (aligned_y) begin
      uy <= grid_point(aligned);
    end
  end

  // RESULT BUFFER
  // Row s holds sensor s. Its six results arrive on consecutive cycles and shift in
  // from the top, under a clock gate of its own.
  logic [3:0]  result_row;
  logic [2:0]  result_column;
  logic [31:0] result_value [RESULTS];

  for (genvar r = 0; r < SENSORS; r++) begin : gen_row
    logic        row_clk;
    logic [31:0] entry [MAPS];

    kf_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (result_write && result_row == 4'(r)),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      for (int i = 0; i < MAPS - 1; i++) begin
        entry[i] <= entry[i+1];
      end
      entry[MAPS-1] <= fma_result;
    end

    for (genvar i = 0; i < MAPS; i++) begin : gen_entry
      assign result_value[MAPS*r+i] = entry[i];
    end
  end

  // READ PORTS
  logic [31:0] bus_read;

  always_comb begin
    bus_read = '0;
    read_value_bwrite = '0;
    for (int i = 0; i < RESULTS; i++) begin
      bus_read = bus_read | (result_value[i] & {32{read_index_bus == 7'(i)}});
      read_value_bwrite = read_value_bwrite | (result_value[i] & {32{read_index_bwrite == 7'(i)}});
    end
  end

  always_ff @(posedge clk) begin
    read_value_bus <= bus_read;
  end

  // BUSY AND DONE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      result_row <= 4'd0;
      result_column <= 3'd0;
    end else begin
      done <= 1'b0;
      if (accept_start) begin
        busy <= 1'b1;
        result_row <= 4'd0;
        result_column <= 3'd0;
      end else if (result_write) begin
        if (result_column == 3'(MAPS - 1)) begin
          result_column <= 3'd0;
          result_row <= result_row + 4'd1;
        end else begin
          result_column <= result_column + 3'd1;
        end
        if (result_row == 4'(SENSORS - 1) && result_column == 3'(MAPS - 1)) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

endmodule
