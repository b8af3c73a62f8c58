// Five-stage FP32 fused multiply-add with flush to zero.
module kf_fma (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  input  logic        neg,
  output logic        out_valid,
  output logic [31:0] d,
  output logic        nonfinite
);

  localparam logic [31:0] QNAN = 32'h7FC0_0000;
  localparam int          WIDTH = 77;           // sum window, addend above product
  localparam int          SHIFT_MAX = 100;      // addend wholly below the window

  // VALID PIPELINE
  logic valid_1;
  logic valid_2;
  logic valid_3;
  logic valid_4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_1 <= in_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      out_valid <= valid_4;
    end
  end

  // STAGE 1: UNPACK AND SPECIAL OPERANDS
  logic [7:0]  exp_a;
  logic [7:0]  exp_b;
  logic [7:0]  exp_c;
  logic        zero_a;
  logic        zero_b;
  logic        zero_c;
  logic        inf_a;
  logic        inf_b;
  logic        inf_c;
  logic        nan_in;
  logic        zero_p;
  logic        inf_p;
  logic        sign_p;
  logic        special;
  logic [31:0] special_value;
  logic signed [10:0] product_exp;
  logic signed [10:0] shift_raw;

  assign exp_a = a[30:23];
  assign exp_b = b[30:23];
  assign exp_c = c[30:23];
  assign zero_a = exp_a == 8'd0;
  assign zero_b = exp_b == 8'd0;
  assign zero_c = exp_c == 8'd0;
  assign inf_a = &exp_a;
  assign inf_b = &exp_b;
  assign inf_c = &exp_c;
  assign nan_in = (inf_a && a[22:0] != 23'd0) || (inf_b && b[22:0] != 23'd0) || (inf_c && c[22:0] != 23'd0);
  assign zero_p = zero_a || zero_b;
  assign inf_p = inf_a || inf_b;
  assign sign_p = a[31] ^ b[31] ^ neg;

  always_comb begin
    special = 1'b1;
    special_value = c;
    if (nan_in || (inf_p && zero_p) || (inf_p && inf_c && sign_p != c[31])) begin
      special_value = QNAN;
    end else if (inf_p) begin
      special_value = {sign_p, 31'h7F80_0000};
    end else if (zero_p && zero_c) begin
      special_value = {sign_p & c[31], 31'd0};
    end else if (!inf_c && !zero_p) begin
      special = 1'b0;
    end
  end

  // exponent differences
  assign product_exp = $signed({3'd0, exp_a}) + $signed({3'd0, exp_b}) - 11'sd100;
  assign shift_raw = product_exp - $signed({3'd0, exp_c});

  logic [23:0] man_a_1;
  logic [23:0] man_b_1;
  logic [23:0] man_c_1;
  logic [7:0]  exp_c_1;
  logic signed [10:0] product_exp_1;
  logic signed [10:0] shift_raw_1;
  logic        sign_p_1;
  logic        subtract_1;
  logic        special_1;
  logic [31:0] special_value_1;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      man_a_1 <= zero_a ? 24'd0 : {1'b1, a[22:0]};
      man_b_1 <= zero_b ? 24'd0 : {1'b1, b[22:0]};
      man_c_1 <= zero_c ? 24'd0 : {1'b1, c[22:0]};
      exp_c_1 <= exp_c;
      product_exp_1 <= product_exp;
      shift_raw_1 <= shift_raw;
      sign_p_1 <= sign_p;
      subtract_1 <= sign_p ^ c[31];
      special_1 <= special;
      special_value_1 <= special_value;
    end
  end

  // STAGE 2: PRODUCT AND ADDEND ALIGNMENT
  logic               addend_big;
  logic [6:0]         shift;
  logic signed [10:0] base;
  logic [100:0]       aligned;

  assign addend_big = man_c_1[23] && shift_raw_1 < 0;

  always_comb begin
    if (shift_raw_1 < 0) begin
      shift = 7'd0;
    end else if (shift_raw_1 > 11'(SHIFT_MAX)) begin
      shift = 7'(SHIFT_MAX);
    end else begin
      shift = shift_raw_1[6:0];
    end
  end

  // exponent of the window top
  assign base = addend_big ? $signed({3'd0, exp_c_1}) : product_exp_1;
  assign aligned = {man_c_1, 77'd0} >> shift;

  logic [47:0]        product_2;
  logic [WIDTH-1:0]   addend_2;
  logic               sticky_2;
  logic signed [10:0] base_2;
  logic               sign_p_2;
  logic               subtract_2;
  logic               special_2;
  logic [31:0]        special_value_2;

  always_ff @(posedge clk) begin
    if (valid_1) begin
      product_2 <= man_a_1 * man_b_1;
      addend_2 <= aligned[100:24];
      sticky_2 <= |aligned[23:0];
      base_2 <= base;
      sign_p_2 <= sign_p_1;
      subtract_2 <= subtract_1;
      special_2 <= special_1;
      special_value_2 <= special_value_1;
    end
  end

  // STAGE 3: WIDE ADDITION
  logic [WIDTH-1:0] window_p;
  logic [WIDTH-1:0] sum;
  logic [WIDTH:0]   difference;
  logic [WIDTH-1:0] reverse;
  logic [WIDTH-1:0] magnitude;
  logic             sign;

  assign window_p = {26'd0, product_2, 3'd0};
  assign sum = window_p + addend_2;
  assign difference = {1'b0, window_p} - {1'b0, addend_2} - {{WIDTH{1'b0}}, sticky_2};
  assign reverse = addend_2 - window_p;

  // A negative difference has no sticky addend bits, because an addend
  // shifted below the window is always smaller than the product.
  always_comb begin
    if (!subtract_2) begin
      magnitude = sum;
      sign = sign_p_2;
    end else if (difference[WIDTH]) begin
      magnitude = reverse;
      sign = !sign_p_2;
    end else begin
      magnitude = difference[WIDTH-1:0];
      sign = sign_p_2;
    end
  end

  logic [WIDTH-1:0]   magnitude_3;
  logic               sticky_3;
  logic signed [10:0] base_3;
  logic               sign_3;
  logic               special_3;
  logic [31:0]        special_value_3;

  always_ff @(posedge clk) begin
    if (valid_2) begin
      magnitude_3 <= magnitude;
      sticky_3 <= sticky_2;
      base_3 <= base_2;
      sign_3 <= sign;
      special_3 <= special_2;
      special_value_3 <= special_value_2;
    end
  end

  // STAGE 4: NORMALIZATION
  function automatic logic [6:0] leading_zeros(input logic [WIDTH-1:0] value);
    leading_zeros = 7'(WIDTH);
    for (int i = 0; i < WIDTH; i++) begin
      if (value[i]) begin
        leading_zeros = 7'(WIDTH - 1 - i);
      end
    end
  endfunction

  logic [6:0] zeros;

  assign zeros = leading_zeros(magnitude_3);

  logic [WIDTH-1:0]   normal_4;
  logic               sticky_4;
  logic signed [10:0] exp_4;
  logic               sign_4;
  logic               special_4;
  logic [31:0]        special_value_4;

  always_ff @(posedge clk) begin
    if (valid_3) begin
      normal_4 <= magnitude_3 << zeros;
      sticky_4 <= sticky_3;
      exp_4 <= base_3 - $signed({4'd0, zeros});
      sign_4 <= sign_3;
      special_4 <= special_3;
      special_value_4 <= special_value_3;
    end
  end

  // STAGE 5: ROUNDING AND PACKING
  logic [22:0]        fraction;
  logic               round_bit;
  logic               sticky;
  logic [23:0]        rounded;
  logic signed [10:0] exp_rounded;
  logic [31:0]        result;

  assign fraction = normal_4[WIDTH-2:WIDTH-24];
  assign round_bit = normal_4[WIDTH-25];
  assign sticky = sticky_4 || normal_4[WIDTH-26:0] != '0;
  assign rounded = {1'b0, fraction} + {23'd0, round_bit && (sticky || fraction[0])};
  assign exp_rounded = exp_4 + $signed({10'd0, rounded[23]});

  always_comb begin
    if (special_4) begin
      result = special_value_4;
    end else if (!normal_4[WIDTH-1]) begin
      result = 32'd0;
    end else if (exp_rounded >= 11'sd255) begin
      result = {sign_4, 31'h7F80_0000};
    end else if (exp_rounded <= 11'sd0) begin
      result = {sign_4, 31'd0};
    end else begin
      result = {sign_4, exp_rounded[7:0], rounded[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (valid_4) begin
      d <= result;
      nonfinite <= &result[30:23];
    end
  end

endmodule
