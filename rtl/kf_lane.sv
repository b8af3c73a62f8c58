// FMA lane with its register file, operand register and store port.
module kf_lane
  import kf_pkg::*;
#(
  parameter int LANE_INDEX = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  lane_op_t     exec_op,
  input  lane_select_t select,
  input  logic [63:0]  operand_word,
  input  lane_op_t     store_op,
  input  logic         store_active,
  output logic [31:0]  store_data,
  output logic         nonfinite,
  output logic         clamped
);

  localparam int          LATENCY = 5;               // FMA operands to result register
  localparam logic [31:0] QNAN = 32'h7FC0_0000;
  localparam logic [31:0] ONE = 32'h3F80_0000;
  localparam logic [31:0] NEGATIVE_ZERO = 32'h8000_0000;

  // LANE CLOCK GATE
  // The clock runs from the cycle before the lane stage until the write-back of the last
  // operation in flight, so the FMA's valid pipeline always drains before it stops.
  logic                 exec_start;
  logic                 store_start;
  logic [LATENCY:0]     in_flight;                   // bit k: an operation is in its cycle t+8+k
  logic                 lane_enable;
  logic                 lane_clk;

  assign exec_start = select.active && (exec_op.kind == KIND_FMA || exec_op.kind == KIND_LOAD);
  assign store_start = store_active && store_op.kind == KIND_STORE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= {in_flight[LATENCY-1:0], exec_start};
    end
  end

  assign lane_enable = exec_start || store_start || in_flight != '0;

  kf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // LANE STAGE REGISTERS
  logic        exec_valid;
  logic        exec_load;
  logic        exec_max;
  logic [31:0] select_a;                             // one-hot register reads
  logic [31:0] select_b;
  logic [31:0] select_c;
  logic [4:0]  exec_rd;
  logic        exec_negate;
  logic        high_half;
  logic [63:0] operand;
  logic        b_from_x;
  logic        b_from_rb;
  logic        c_from_x;
  logic        c_from_rb;
  logic        c_from_rd;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      exec_valid <= 1'b0;
    end else begin
      exec_valid <= exec_start;
    end
  end

  always_ff @(posedge lane_clk) begin
    exec_load <= exec_op.kind == KIND_LOAD;
    exec_max <= exec_op.mode == MODE_MAX;
    select_a <= 32'd1 << exec_op.ra;
    select_b <= 32'd1 << exec_op.rb;
    select_c <= 32'd1 << exec_op.rd;
    exec_rd <= exec_op.rd;
    exec_negate <= exec_op.negate && exec_op.mode != MODE_MAX;
    high_half <= select.high_half;
    operand <= operand_word;
    b_from_x <= exec_op.mode inside {3'd0, 3'd1, 3'd2, 3'd6};
    b_from_rb <= exec_op.mode inside {3'd3, 3'd4, 3'd5};
    c_from_x <= exec_op.mode inside {3'd5, 3'd6};
    c_from_rb <= exec_op.mode == 3'd2;
    c_from_rd <= exec_op.mode inside {3'd1, 3'd4};
  end

  // REGISTER FILE
  logic [31:0] registers [32];
  logic [31:0] read_a;
  logic [31:0] read_b;
  logic [31:0] read_c;
  logic        load_write;
  logic [31:0] x;
  logic        result_write;
  logic [4:0]  result_rd;
  logic [31:0] result;

  // The operand reads feed the FMA's exponent logic in the same cycle, so their selects
  // are decoded a cycle early and the read is a single AND-OR.
  always_comb begin
    read_a = '0;
    read_b = '0;
    read_c = '0;
    for (int index = 0; index < 32; index++) begin
      read_a = read_a | ({32{select_a[index]}} & registers[index]);
      read_b = read_b | ({32{select_b[index]}} & registers[index]);
      read_c = read_c | ({32{select_c[index]}} & registers[index]);
    end
  end

  // An FMA and a LOAD never write the same register in one cycle, so the order of the
  // two writes below does not matter.
  always_ff @(posedge lane_clk) begin
    for (int index = 0; index < 32; index++) begin
      if (load_write && select_c[index]) begin
        registers[index] <= x;
      end
      if (result_write && result_rd == 5'(index)) begin
        registers[index] <= result;
      end
    end
  end

  // STORE PORT
  always_ff @(posedge lane_clk) begin
    store_data <= registers[store_op.ra];
  end

  // OPERAND SELECT
  logic [31:0] fma_b;
  logic [31:0] fma_c;

  assign x = high_half ? operand[63:32] : operand[31:0];
  assign load_write = exec_valid && exec_load;

  // MAX passes a through the FMA as a x 1.0 + (-0), which is exact, flushes a subnormal
  // and keeps the sign of a zero.
  assign fma_b = ({32{b_from_x}} & x)
               | ({32{b_from_rb}} & read_b)
               | ({32{exec_max}} & ONE);
  assign fma_c = ({32{c_from_x}} & x)
               | ({32{c_from_rb}} & read_b)
               | ({32{c_from_rd}} & read_c)
               | ({32{exec_max}} & NEGATIVE_ZERO);

  // FMA
  logic        fma_valid;
  logic [31:0] fma_d;

  kf_fma u_fma (
    .clk       (lane_clk),
    .rst_n     (rst_n),
    .in_valid  (exec_valid && !exec_load),
    .a         (read_a),
    .b         (fma_b),
    .c         (fma_c),
    .neg       (exec_negate),
    .out_valid (fma_valid),
    .d         (fma_d),
    .nonfinite ()
  );

  // WRITE-BACK PIPELINE
  // The MAX operand x travels beside the FMA and is compared with the flushed a at
  // write-back, which keeps the comparator out of the register file read cycle.
  logic [4:0]  rd_pipe [LATENCY];
  logic        max_pipe [LATENCY];
  logic [31:0] x_pipe [LATENCY];
  logic [31:0] x_flushed;

  assign x_flushed = x[30:23] == 8'd0 ? {x[31], 31'd0} : x;

  always_ff @(posedge lane_clk) begin
    rd_pipe[0] <= exec_rd;
    max_pipe[0] <= exec_max;
    x_pipe[0] <= x_flushed;
    for (int stage = 1; stage < LATENCY; stage++) begin
      rd_pipe[stage] <= rd_pipe[stage-1];
      max_pipe[stage] <= max_pipe[stage-1];
      x_pipe[stage] <= x_pipe[stage-1];
    end
  end

  // MAX AT WRITE-BACK
  // A NaN a arrives as 0x7FC00000, above every x that is not itself a NaN, so it needs
  // no test of its own.
  logic [31:0] max_x;
  logic        x_nan;
  logic        x_greater;

  assign max_x = x_pipe[LATENCY-1];
  assign x_nan = max_x[30:23] == 8'hFF && max_x[22:0] != 23'd0;

  always_comb begin
    if (x_nan || (max_x[30:0] == 31'd0 && fma_d[30:0] == 31'd0)) begin
      x_greater = 1'b0;
    end else if (max_x[31] != fma_d[31]) begin
      x_greater = fma_d[31];
    end else if (max_x[31]) begin
      x_greater = max_x[30:0] < fma_d[30:0];
    end else begin
      x_greater = max_x[30:0] > fma_d[30:0];
    end
  end

  always_comb begin
    result = fma_d;
    if (max_pipe[LATENCY-1] && x_nan) begin
      result = QNAN;
    end else if (max_pipe[LATENCY-1] && x_greater) begin
      result = max_x;
    end
  end

  assign result_write = fma_valid;
  assign result_rd = rd_pipe[LATENCY-1];

  // STATUS PULSES
  assign nonfinite = fma_valid && result[30:23] == 8'hFF;
  assign clamped = fma_valid && max_pipe[LATENCY-1] && x_greater;

endmodule
