// Host-visible registers, status flags and event counters of the core.
module kf_registers #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  // host access, address held for the whole access
  input  logic        write,              // one-cycle write of a mapped register
  input  logic [9:0]  index,              // word index of the register window
  input  logic [31:0] write_data,
  output logic        mapped,
  output logic [31:0] read_data,

  // sequencer state
  input  logic        halted,
  input  logic        waiting,
  input  logic [7:0]  pc,
  input  logic [1:0]  copy_select,
  output logic        run,
  output logic        start,              // RUN written with 1 while halted

  // events
  input  logic        sample_start,
  input  logic        overrun_pulse,
  input  logic        extra_word_pulse,
  input  logic        update_begin,
  input  logic        update_end,
  input  logic        sample_end,
  input  logic        clamp_event,
  input  logic        est_sending,
  input  logic        est_error_sent,

  // programmed values
  output logic [31:0] pivot_floor,
  output logic [31:0] grid_scale_x,
  output logic [31:0] grid_scale_y,
  output logic [31:0] grid_offset_x,
  output logic [31:0] grid_offset_y,
  output logic [31:0] sensor_x [12],
  output logic [31:0] sensor_y [12]
);

  localparam int SENSORS = 12;

  // REGISTER INDEX
  localparam logic [9:0] INDEX_CTRL = 10'd0;
  localparam logic [9:0] INDEX_STATUS = 10'd1;
  localparam logic [9:0] INDEX_PC = 10'd2;
  localparam logic [9:0] INDEX_LANES = 10'd3;
  localparam logic [9:0] INDEX_COPY_SELECT = 10'd4;
  localparam logic [9:0] INDEX_LAST_UPDATE = 10'd5;
  localparam logic [9:0] INDEX_LAST_SAMPLE = 10'd6;
  localparam logic [9:0] INDEX_SAMPLE_COUNT = 10'd7;
  localparam logic [9:0] INDEX_OVERRUN_COUNT = 10'd8;
  localparam logic [9:0] INDEX_EXTRA_COUNT = 10'd9;
  localparam logic [9:0] INDEX_PIVOT_FLOOR = 10'd10;
  localparam logic [9:0] INDEX_GRID_SCALE_X = 10'd12;
  localparam logic [9:0] INDEX_GRID_SCALE_Y = 10'd13;
  localparam logic [9:0] INDEX_GRID_OFFSET_X = 10'd14;
  localparam logic [9:0] INDEX_GRID_OFFSET_Y = 10'd15;
  localparam logic [9:0] INDEX_SENSOR_X = 10'd16;
  localparam logic [9:0] INDEX_SENSOR_Y = 10'd32;

  logic sensor_x_hit;
  logic sensor_y_hit;
  logic [3:0] sensor;

  assign sensor = index[3:0];
  assign sensor_x_hit = index[9:4] == INDEX_SENSOR_X[9:4] && sensor < 4'(SENSORS);
  assign sensor_y_hit = index[9:4] == INDEX_SENSOR_Y[9:4] && sensor < 4'(SENSORS);
  assign mapped = index <= INDEX_PIVOT_FLOOR
               || index[9:2] == INDEX_GRID_SCALE_X[9:2]
               || sensor_x_hit
               || sensor_y_hit;

  // CONTROL
  logic write_ctrl;
  logic write_status;

  assign write_ctrl = write && index == INDEX_CTRL;
  assign write_status = write && index == INDEX_STATUS;
  assign start = write_ctrl && write_data[0] && halted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
    end else if (write_ctrl) begin
      run <= write_data[0];
    end
  end

  // STATUS FLAGS
  // A set event wins over a clear written in the same cycle, so no event is lost.
  logic updating;
  logic clamped;
  logic overrun;
  logic est_error;
  logic sending_last;
  logic error_in_stream;
  logic stream_end;

  assign stream_end = sending_last && !est_sending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      updating <= 1'b0;
      clamped <= 1'b0;
      overrun <= 1'b0;
      est_error <= 1'b0;
      sending_last <= 1'b0;
      error_in_stream <= 1'b0;
    end else begin
      if (update_begin) begin
        updating <= 1'b1;
      end else if (update_end) begin
        updating <= 1'b0;
      end
      clamped <= clamp_event || (clamped && !(write_status && write_data[8]));
      overrun <= overrun_pulse || (overrun && !(write_status && write_data[9]));
      sending_last <= est_sending;
      if (stream_end) begin
        est_error <= error_in_stream || est_error_sent;
        error_in_stream <= 1'b0;
      end else if (est_error_sent) begin
        error_in_stream <= 1'b1;
      end
    end
  end

  // EVENT COUNTERS
  logic [15:0] sample_count;
  logic [15:0] overrun_count;
  logic [15:0] extra_word_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
      overrun_count <= '0;
      extra_word_count <= '0;
    end else begin
      sample_count <= sample_count + 16'(sample_start);
      overrun_count <= overrun_count + 16'(overrun_pulse);
      extra_word_count <= extra_word_count + 16'(extra_word_pulse);
    end
  end

  // CYCLE TIMERS
  // The timers saturate, so an overlong interval never reads as a short one.
  logic [15:0] update_timer;
  logic [15:0] sample_timer;
  logic [15:0] last_update_cycles;
  logic [15:0] last_sample_cycles;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_timer <= '0;
      sample_timer <= '0;
      last_update_cycles <= '0;
      last_sample_cycles <= '0;
    end else begin
      if (update_begin) begin
        update_timer <= 16'd1;
      end else if (update_timer != 16'hFFFF) begin
        update_timer <= update_timer + 16'd1;
      end
      if (sample_start) begin
        sample_timer <= 16'd1;
      end else if (sample_timer != 16'hFFFF) begin
        sample_timer <= sample_timer + 16'd1;
      end
      if (update_end) begin
        last_update_cycles <= update_timer;
      end
      if (sample_end) begin
        last_sample_cycles <= sample_timer;
      end
    end
  end

  // PROGRAMMED VALUES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pivot_floor <= '0;
      grid_scale_x <= '0;
      grid_scale_y <= '0;
      grid_offset_x <= '0;
      grid_offset_y <= '0;
      for (int s = 0; s < SENSORS; s++) begin
        sensor_x[s] <= '0;
        sensor_y[s] <= '0;
      end
    end else if (write) begin
      if (index == INDEX_PIVOT_FLOOR) begin
        pivot_floor <= write_data;
      end
      if (index == INDEX_GRID_SCALE_X) begin
        grid_scale_x <= write_data;
      end
      if (index == INDEX_GRID_SCALE_Y) begin
        grid_scale_y <= write_data;
      end
      if (index == INDEX_GRID_OFFSET_X) begin
        grid_offset_x <= write_data;
      end
      if (index == INDEX_GRID_OFFSET_Y) begin
        grid_offset_y <= write_data;
      end
      for (int s = 0; s < SENSORS; s++) begin
        if (sensor_x_hit && sensor == 4'(s)) begin
          sensor_x[s] <= write_data;
        end
        if (sensor_y_hit && sensor == 4'(s)) begin
          sensor_y[s] <= write_data;
        end
      end
    end
  end

  // READ
  always_comb begin
    read_data = '0;
    case (index)
      INDEX_CTRL: read_data = {31'd0, run};
      INDEX_STATUS: read_data = {21'd0, est_error, overrun, clamped, 4'd0, est_sending, updating, waiting, halted};
      INDEX_PC: read_data = {24'd0, pc};
      INDEX_LANES: read_data = 32'(LANES);
      INDEX_COPY_SELECT: read_data = {30'd0, copy_select};
      INDEX_LAST_UPDATE: read_data = {16'd0, last_update_cycles};
      INDEX_LAST_SAMPLE: read_data = {16'd0, last_sample_cycles};
      INDEX_SAMPLE_COUNT: read_data = {16'd0, sample_count};
      INDEX_OVERRUN_COUNT: read_data = {16'd0, overrun_count};
      INDEX_EXTRA_COUNT: read_data = {16'd0, extra_word_count};
      INDEX_PIVOT_FLOOR: read_data = pivot_floor;
      INDEX_GRID_SCALE_X: read_data = grid_scale_x;
      INDEX_GRID_SCALE_Y: read_data = grid_scale_y;
      INDEX_GRID_OFFSET_X: read_data = grid_offset_x;
      INDEX_GRID_OFFSET_Y: read_data = grid_offset_y;
      default: begin
        for (int s = 0; s < SENSORS; s++) begin
          if (sensor_x_hit && sensor == 4'(s)) begin
            read_data = sensor_x[s];
          end
          if (sensor_y_hit && sensor == 4'(s)) begin
            read_data = sensor_y[s];
          end
        end
      end
    endcase
  end

endmodule
