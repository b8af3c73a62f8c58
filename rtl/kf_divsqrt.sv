// FP32 reciprocal and clamped square root with a fixed latency.
module kf_divsqrt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        op,               // 0 reciprocal, 1 square root
  input  logic [31:0] x,
  input  logic [31:0] pivot_floor,
  output logic        busy,
  output logic        done,
  output logic [31:0] result,
  output logic        clamped,
  output logic        nonfinite
);

  localparam int DS_LATENCY = 20;
  localparam int FIRST_ITERATION = 2;
  localparam int LAST_ITERATION = 14;      // 13 radix-4 digits
  localparam logic [31:0] QNAN = 32'h7FC0_0000;

  // SEQUENCE
  logic [4:0] count;
  logic       accept;
  logic       prepare;
  logic       iterate;
  logic       capture;
  logic       finish;

  assign accept = start && !busy;
  assign prepare = busy && count == 5'd1;
  assign iterate = busy && count >= 5'(FIRST_ITERATION) && count <= 5'(LAST_ITERATION);
  assign capture = busy && count == 5'(LAST_ITERATION + 1);
  assign finish = busy && count == 5'(DS_LATENCY - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      count <= 5'd0;
      done <= 1'b0;
    end else begin
      done <= finish;
      if (accept) begin
        busy <= 1'b1;
        count <= 5'd1;
      end else if (finish) begin
        busy <= 1'b0;
        count <= 5'd0;
      end else if (busy) begin
        count <= count + 5'd1;
      end
    end
  end

  // OPERAND CAPTURE
  logic        op_held;
  logic [31:0] x_held;

  always_ff @(posedge clk) begin
    if (accept) begin
      op_held <= op;
      x_held <= x;
    end
  end

  // OPERAND AND SPECIAL CASES
  logic        recip_op;
  logic        root_op;
  logic        nan;
  logic [30:0] floor_magnitude;
  logic        below;
  logic [31:0] operand;
  logic [7:0]  exponent;
  logic [23:0] mantissa;
  logic        special;
  logic [31:0] special_value;

  assign recip_op = !op_held;
  assign root_op = op_held;
  assign nan = &x_held[30:23] && x_held[22:0] != 23'd0;
  assign floor_magnitude = pivot_floor[30:0];

  // a negative or subnormal x is below every positive normal floor
  assign below = x_held[31] || x_held[30:0] < floor_magnitude;
  assign operand = root_op && below ? pivot_floor : x_held;
  assign exponent = operand[30:23];
  assign mantissa = {1'b1, operand[22:0]};

  always_comb begin
    special = 1'b1;
    special_value = operand;
    if (nan) begin
      special_value = QNAN;
    end else if (&exponent) begin
      special_value = {operand[31], recip_op ? 31'd0 : 31'h7F80_0000};
    end else if (recip_op && exponent == 8'd0) begin
      special_value = {operand[31], 31'h7F80_0000};
    end else begin
      special = 1'b0;
    end
  end

  // RECURRENCE START
  logic [27:0]        radicand;
  logic [31:0]        residual_init;
  logic [28:0]        result_init;
  logic [28:0]        result_minus_init;
  logic [26:0]        position_init;
  logic signed [9:0]  base;

  assign radicand = exponent[0] ? {1'b0, mantissa, 3'd0} : {mantissa, 4'd0};

  // The first root digit comes from the radicand's leading bits, because
  // the shared selection limits hold for square root only from the second digit on.
  always_comb begin
    if (!root_op) begin
      residual_init = 32'h0800_0000;
      result_init = 29'd0;
      position_init = 27'h400_0000;
      base = 10'sd253 - $signed({2'd0, exponent});
    end else begin
      position_init = 27'h100_0000;
      base = $signed({1'd0, ({1'b0, exponent} + 9'd127) >> 1}) - 10'sd1;
      if (radicand[27:26] == 2'b11) begin
        residual_init = {2'd0, radicand, 2'd0} - 32'h4000_0000;
        result_init = 29'h1000_0000;
      end else if (radicand[27:25] == 3'b010) begin
        residual_init = {2'd0, radicand, 2'd0} - 32'h1000_0000;
        result_init = 29'h0800_0000;
      end else begin
        residual_init = {2'd0, radicand, 2'd0} - 32'h2400_0000;
        result_init = 29'h0C00_0000;
      end
    end
  end

  assign result_minus_init = root_op ? result_init - 29'h0400_0000 : 29'd0;

  logic [27:0] quotient;
  logic        inexact;

  kf_divsqrt_core u_core (
    .clk               (clk),
    .load              (prepare),
    .iterate           (iterate),
    .root              (root_op),
    .residual_init     (residual_init),
    .result_init       (result_init),
    .result_minus_init (result_minus_init),
    .position_init     (position_init),
    .divisor           ({1'b0, mantissa, 5'd0}),
    .quotient          (quotient),
    .inexact           (inexact)
  );

  logic               special_held;
  logic [31:0]        special_value_held;
  logic               clamped_held;
  logic               sign_held;
  logic signed [9:0]  base_held;

  always_ff @(posedge clk) begin
    if (prepare) begin
      special_held <= special;
      special_value_held <= special_value;
      clamped_held <= !nan && root_op && below;
      sign_held <= operand[31];
      base_held <= base;
    end
  end

  logic [27:0] quotient_held;
  logic        inexact_held;

  always_ff @(posedge clk) begin
    if (capture) begin
      quotient_held <= quotient;
      inexact_held <= inexact;
    end
  end

  // ROUNDING AND PACKING
  // A quotient of exactly one half is the only result with its leading bit
  // above the usual place, and it is exact.
  logic               top;
  logic [22:0]        fraction;
  logic               round_bit;
  logic               sticky;
  logic [23:0]        rounded;
  logic signed [9:0]  exp_rounded;
  logic [31:0]        packed_value;

  assign top = quotient_held[27];
  assign fraction = top ? quotient_held[26:4] : quotient_held[25:3];
  assign round_bit = top ? quotient_held[3] : quotient_held[2];
  assign sticky = inexact_held || (top && quotient_held[2:0] != 3'd0);
  assign rounded = {1'b0, fraction} + {23'd0, round_bit && (sticky || fraction[0])};
  assign exp_rounded = base_held + $signed({9'd0, top}) + $signed({9'd0, rounded[23]});

  always_comb begin
    if (special_held) begin
      packed_value = special_value_held;
    end else if (exp_rounded <= 10'sd0) begin
      packed_value = {sign_held, 31'd0};
    end else begin
      packed_value = {sign_held, exp_rounded[7:0], rounded[22:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= 32'd0;
      clamped <= 1'b0;
      nonfinite <= 1'b0;
    end else if (finish) begin
      result <= packed_value;
      clamped <= clamped_held;
      nonfinite <= &packed_value[30:23];
    end
  end

endmodule
