// Radix-4 digit recurrence with a carry-save residual, shared by division and square root.
module kf_divsqrt_core (
  input  logic        clk,
  input  logic        load,
  input  logic        iterate,
  input  logic        root,            // square root, else division
  input  logic [31:0] residual_init,
  input  logic [28:0] result_init,
  input  logic [28:0] result_minus_init,
  input  logic [26:0] position_init,
  input  logic [29:0] divisor,
  output logic [27:0] quotient,
  output logic        inexact
);

  // Residuals carry 28 fraction bits and four integer bits, results one
  // integer bit. The selection limits are in units of 1/16 and are indexed
  // by the divisor, or twice the partial root, truncated to 1/8.
  localparam logic signed [7:0] LIMIT_PLUS2 [8] = '{8'sd25, 8'sd29, 8'sd31, 8'sd34, 8'sd38, 8'sd40, 8'sd43, 8'sd47};
  localparam logic signed [7:0] LIMIT_PLUS1 [8] = '{8'sd8, 8'sd9, 8'sd10, 8'sd11, 8'sd12, 8'sd13, 8'sd14, 8'sd15};
  localparam logic signed [7:0] LIMIT_ZERO [8] = '{-8'sd8, -8'sd9, -8'sd11, -8'sd11, -8'sd12, -8'sd14, -8'sd14, -8'sd15};
  localparam logic signed [7:0] LIMIT_MINUS1 [8] = '{-8'sd25, -8'sd28, -8'sd31, -8'sd34, -8'sd37, -8'sd40, -8'sd43, -8'sd46};

  // STATE
  logic        root_mode;
  logic [31:0] residual_sum;
  logic [31:0] residual_carry;
  logic [28:0] result;
  logic [28:0] result_minus;          // result less one unit in the last digit
  logic [26:0] position;              // weight of the next digit
  logic [29:0] divisor_held;

  // DIGIT SELECTION
  logic [31:0]        shifted_sum;
  logic [31:0]        shifted_carry;
  logic signed [7:0]  estimate;
  logic [2:0]         index;
  logic signed [2:0]  digit;

  assign shifted_sum = residual_sum << 2;
  assign shifted_carry = residual_carry << 2;
  assign estimate = shifted_sum[31:24] + shifted_carry[31:24];
  // twice the root reaches 2.0 only on its last interval
  always_comb begin
    if (!root_mode) begin
      index = divisor_held[27:25];
    end else if (result[28]) begin
      index = 3'd7;
    end else begin
      index = result[26:24];
    end
  end

  always_comb begin
    if (estimate >= LIMIT_PLUS2[index]) begin
      digit = 3'sd2;
    end else if (estimate >= LIMIT_PLUS1[index]) begin
      digit = 3'sd1;
    end else if (estimate >= LIMIT_ZERO[index]) begin
      digit = 3'sd0;
    end else if (estimate >= LIMIT_MINUS1[index]) begin
      digit = -3'sd1;
    end else begin
      digit = -3'sd2;
    end
  end

  // RESIDUAL UPDATE
  // The digit's three-bit pattern is also the low part of 2S + d*4^-(j+1)
  // for a positive digit, and of 2(S - 4^-j) + (8 + d)*4^-(j+1) for a negative one.
  logic        positive;
  logic [29:0] low_part;
  logic [29:0] term;
  logic [30:0] multiple;
  logic [31:0] addend;
  logic [31:0] next_sum;
  logic [31:0] next_carry;

  assign positive = !digit[2] && digit != 3'sd0;
  assign low_part = ({3'd0, position} & {30{digit[0]}}) | ({2'd0, position, 1'b0} & {30{digit[1]}}) | ({1'd0, position, 2'b0} & {30{digit[2]}});

  always_comb begin
    if (!root_mode) begin
      term = divisor_held;
    end else if (positive) begin
      term = {result, 1'b0} | low_part;
    end else begin
      term = {result_minus, 1'b0} | low_part;
    end
  end

  assign multiple = digit[1] && !digit[0] ? {term, 1'b0} : {1'b0, term};

  always_comb begin
    if (digit == 3'sd0) begin
      addend = 32'd0;
    end else if (positive) begin
      addend = ~{1'b0, multiple};
    end else begin
      addend = {1'b0, multiple};
    end
  end

  assign next_sum = shifted_sum ^ shifted_carry ^ addend;
  assign next_carry = {(shifted_sum[30:0] & shifted_carry[30:0]) | (shifted_sum[30:0] & addend[30:0]) | (shifted_carry[30:0] & addend[30:0]), positive};

  // ON-THE-FLY CONVERSION
  logic [1:0]  digit_minus_one;
  logic [28:0] next_result;
  logic [28:0] next_result_minus;

  assign digit_minus_one = 2'(digit - 3'sd1);
  assign next_result = (digit[2] ? result_minus : result) | ({2'd0, position} & {29{digit[0]}}) | ({1'd0, position, 1'b0} & {29{digit[1]}});
  assign next_result_minus = (positive ? result : result_minus) | ({2'd0, position} & {29{digit_minus_one[0]}}) | ({1'd0, position, 1'b0} & {29{digit_minus_one[1]}});

  always_ff @(posedge clk) begin
    if (load) begin
      root_mode <= root;
      residual_sum <= residual_init;
      residual_carry <= 32'd0;
      result <= result_init;
      result_minus <= result_minus_init;
      position <= position_init;
      divisor_held <= divisor;
    end else if (iterate) begin
      residual_sum <= next_sum;
      residual_carry <= next_carry;
      result <= next_result;
      result_minus <= next_result_minus;
      position <= position >> 2;
    end
  end

  // FINAL REMAINDER
  logic [31:0] remainder;

  assign remainder = residual_sum + residual_carry;
  assign quotient = remainder[31] ? result_minus[27:0] : result[27:0];
  assign inexact = remainder != 32'd0;

endmodule
