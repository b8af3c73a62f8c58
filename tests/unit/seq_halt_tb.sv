// Testbench for the drain of the sequencer pipeline before the memory windows open.
`timescale 1ns / 1ps

module seq_halt_tb;

  import kf_pkg::*;

  localparam int LANES = 4;
  localparam logic [15:0] REG_CTRL = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0004;
  localparam logic [15:0] BANK_WORD = 16'h1000;
  localparam logic [15:0] TABLE_BASE = 16'h6800;
  localparam int DS_RESULT = 21;        // from the action cycle to the divide result
  localparam int INTERP_DONE = 60;      // from the action cycle to the end of an interpolation
  localparam int HALT_LIMIT = 40;       // cycles from the HALT to the open window

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.2255 clk = !clk;

  // DEVICE
  logic            host_valid = 1'b0;
  logic            host_write = 1'b0;
  logic [15:0]     host_address = '0;
  logic [31:0]     host_wdata = '0;
  logic            host_done;
  logic [31:0]     host_rdata;
  logic            host_error;
  logic            running;
  logic            waiting;
  bank_request_t   bank_request [NUM_BANKS];
  logic [31:0]     host_bank_data;
  bwrite_t         bwrite;
  lane_op_t        store_op;
  logic [LANES-1:0] store_active;
  logic [LANES-1:0] store_high_half;
  lane_op_t        exec_op;
  lane_select_t    lane_select [LANES];
  broadcast_t      broadcast;
  action_t         action;
  logic            map_host_enable;
  logic            map_host_write;
  logic [1:0]      map_host_select;
  logic [7:0]      map_host_address;
  logic [63:0]     map_host_wdata;
  logic [1:0]      map_host_mask;
  logic            ds_done = 1'b0;
  logic            interp_done = 1'b0;
  logic [31:0]     pivot_floor;
  logic [31:0]     grid_scale_x;
  logic [31:0]     grid_scale_y;
  logic [31:0]     grid_offset_x;
  logic [31:0]     grid_offset_y;
  logic [31:0]     sensor_x [12];
  logic [31:0]     sensor_y [12];

  kf_seq #(
    .LANES (LANES)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .host_valid       (host_valid),
    .host_write       (host_write),
    .host_address     (host_address),
    .host_wdata       (host_wdata),
    .host_done        (host_done),
    .host_rdata       (host_rdata),
    .host_error       (host_error),
    .running          (running),
    .waiting          (waiting),
    .sample_start     (1'b0),
    .sample_words     (4'd0),
    .sample_u_bad     (1'b0),
    .sample_y_bad     (1'b0),
    .overrun_pulse    (1'b0),
    .extra_word_pulse (1'b0),
    .bank_request     (bank_request),
    .host_bank_data   (host_bank_data),
    .bwrite           (bwrite),
    .store_op         (store_op),
    .store_active     (store_active),
    .store_high_half  (store_high_half),
    .exec_op          (exec_op),
    .lane_select      (lane_select),
    .broadcast        (broadcast),
    .action           (action),
    .bus_word         (64'd0),
    .map_host_enable  (map_host_enable),
    .map_host_write   (map_host_write),
    .map_host_select  (map_host_select),
    .map_host_address (map_host_address),
    .map_host_wdata   (map_host_wdata),
    .map_host_mask    (map_host_mask),
    .map_host_rdata   (64'd0),
    .lane_nonfinite   ('0),
    .lane_clamped     ('0),
    .ds_done          (ds_done),
    .ds_nonfinite     (1'b0),
    .ds_clamped       (1'b0),
    .interp_done      (interp_done),
    .est_sending      (1'b0),
    .est_error_sent   (1'b0),
    .pivot_floor      (pivot_floor),
    .grid_scale_x     (grid_scale_x),
    .grid_scale_y     (grid_scale_y),
    .grid_offset_x    (grid_offset_x),
    .grid_offset_y    (grid_offset_y),
    .sensor_x         (sensor_x),
    .sensor_y         (sensor_y)
  );

  // LAST WRITE OF THE ISSUED OPERATIONS
  // Each dispatch output is turned into the cycle in which its operation writes: an FMA
  // result six cycles after the lane operation, a store two cycles after its register
  // read, a program's bank request one cycle later, a divide result 21 cycles after its
  // action and an output value in the next cycle. The testbench ends an interpolation 60
  // cycles after its action, and its last map read counts as a write.
  int cycle = 0;
  int last_write = -1;
  int divide_pending [$];
  int interp_end = -1;
  int failures = 0;

  function automatic int later(int a, int b);
    return a > b ? a : b;
  endfunction

  always_ff @(posedge clk) begin
    int landing;
    cycle <= cycle + 1;
    landing = last_write;
    if (exec_op.kind == KIND_FMA) landing = later(landing, cycle + 6);
    if (store_op.kind == KIND_STORE) landing = later(landing, cycle + 2);
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (bank_request[bank].access && bank_request[bank].write && bank_request[bank].write_source != WRITE_HOST) begin
        landing = later(landing, cycle + 1);
      end
    end
    if (action.out_value) landing = later(landing, cycle + 1);
    if (action.ds_start) begin
      landing = later(landing, cycle + DS_RESULT);
      divide_pending.push_back(cycle + DS_RESULT);
    end
    if (action.interp_start) begin
      landing = later(landing, cycle + INTERP_DONE);
      interp_end <= cycle + INTERP_DONE;
    end
    interp_done <= cycle + 1 == interp_end;
    last_write <= landing;
    ds_done <= divide_pending.size() != 0 && divide_pending[0] == cycle + 1;
    if (divide_pending.size() != 0 && divide_pending[0] == cycle + 1) void'(divide_pending.pop_front());
  end

  // HOST ACCESS
  task automatic host_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                             output logic [31:0] read_data, output logic error, output int start_cycle);
    @(negedge clk);
    host_valid = 1'b1;
    host_write = write;
    host_address = address;
    host_wdata = data;
    start_cycle = cycle;
    @(negedge clk);
    host_valid = 1'b0;
    while (host_done !== 1'b1) @(negedge clk);
    read_data = host_rdata;
    error = host_error;
    @(negedge clk);
  endtask

  task automatic host_write_checked(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic error;
    int start_cycle;
    host_access(1'b1, address, data, read_data, error, start_cycle);
    if (error !== 1'b0) begin
      $display("FAIL write of %h to %h got an error", data, address);
      failures++;
    end
  endtask

  task automatic load_program(input logic [47:0] program_words [$]);
    foreach (program_words[word]) begin
      host_write_checked(TABLE_BASE + 16'(8 * word), program_words[word][31:0]);
      host_write_checked(TABLE_BASE + 16'(8 * word + 4), {16'd0, program_words[word][47:32]});
    end
  endtask

  // The window is tried with writes back to back, and the first one that is taken must
  // come after every write of the program. The status is read between the tries.
  task automatic wait_window(input string name, input int halt_cycle);
    logic [31:0] read_data;
    logic error;
    int start_cycle;
    int tries;
    logic [31:0] status;
    tries = 0;
    do begin
      host_access(1'b0, REG_STATUS, 32'd0, status, error, start_cycle);
      if (status[0] === 1'b1 && start_cycle <= last_write) begin
        $display("FAIL %s: HALTED read in cycle %0d, before the write in cycle %0d", name, start_cycle, last_write);
        failures++;
      end
      host_access(1'b1, BANK_WORD, 32'h1234_5678, read_data, error, start_cycle);
      tries++;
    end while (error === 1'b1 && tries < 40);
    if (error !== 1'b0) begin
      $display("FAIL %s: window still closed after %0d tries", name, tries);
      failures++;
    end else if (start_cycle <= last_write) begin
      $display("FAIL %s: window write in cycle %0d, before the write in cycle %0d", name, start_cycle, last_write);
      failures++;
    end else if (start_cycle > halt_cycle + HALT_LIMIT) begin
      $display("FAIL %s: window opened in cycle %0d, %0d cycles after the halt", name, start_cycle, start_cycle - halt_cycle);
      failures++;
    end else begin
      $display("%s: last write in cycle %0d, window open in cycle %0d", name, last_write, start_cycle);
    end
  endtask

  function automatic logic [47:0] control(input logic [5:0] code, input logic [39:0] fields);
    return {KIND_CONTROL, code, fields};
  endfunction

  function automatic logic [47:0] lane(input logic [1:0] kind);
    return {kind, 3'd0, SOURCE_NONE, 40'd0};
  endfunction

  initial begin
    logic [47:0] program_words [$];

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    // a divide, a store and an FMA just before HALT
    program_words = {control(OP_DS, 40'd0), lane(KIND_STORE), lane(KIND_FMA), control(OP_HALT, 40'd0)};
    load_program(program_words);
    host_write_checked(REG_CTRL, 32'h1);
    wait_window("HALT after a divide", cycle);

    // a halt at WAIT_STROBE after CTRL.RUN is cleared, with a divide in flight
    program_words = {lane(KIND_FMA), control(OP_DS, 40'd0), control(OP_WAIT_STROBE, 40'd0), control(OP_JUMP, 40'd0)};
    load_program(program_words);
    host_write_checked(REG_CTRL, 32'h1);
    host_write_checked(REG_CTRL, 32'h0);
    wait_window("halt at WAIT_STROBE", cycle);

    // an interpolation still running at the halt
    program_words = {control(OP_INTERPOLATE, 40'd0), control(OP_HALT, 40'd0)};
    load_program(program_words);
    host_write_checked(REG_CTRL, 32'h1);
    wait_window("HALT during an interpolation", cycle + INTERP_DONE);

    // the program starts again once halted
    program_words = {lane(KIND_FMA), control(OP_HALT, 40'd0)};
    load_program(program_words);
    host_write_checked(REG_CTRL, 32'h1);
    wait_window("restart", cycle);

    if (failures != 0) begin
      $fatal(1, "seq_halt_tb: %0d failures", failures);
    end
    $display("PASS seq_halt_tb");
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "seq_halt_tb: time-out");
  end

endmodule
