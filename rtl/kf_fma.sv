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
  localparam int          FRAME = WIDTH - 2;    // product columns up to the window's sign bit
  localparam int          DIGITS = 13;          // radix-4 digits of the multiplier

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

  // STAGE 1: UNPACK, SPECIAL OPERANDS AND MULTIPLIER DIGITS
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

  // radix-4 digits of the multiplier
  logic [DIGITS-2:0] digit_one;
  logic [DIGITS-2:0] digit_two;
  logic [24:0]       multiplier;

  assign multiplier = {1'b1, b[22:0], 1'b0};

  always_comb begin
    for (int i = 0; i < DIGITS - 1; i++) begin
      digit_one[i] = multiplier[2*i+1] ^ multiplier[2*i];
      digit_two[i] = multiplier[2*i+2 -: 3] == 3'b100 || multiplier[2*i+2 -: 3] == 3'b011;
    end
  end

  // The product is only used when a and b are both normal, so their hidden bits are taken
  // as set. The top digit is then always +1 and the one below it always negative.
  logic [22:0]        fraction_a_1;
  logic [DIGITS-2:0]  digit_one_1;
  logic [DIGITS-2:0]  digit_two_1;
  logic [DIGITS-3:0]  digit_negative_1;
  logic [23:0]        man_c_1;
  logic [7:0]         exp_c_1;
  logic signed [10:0] product_exp_1;
  logic signed [10:0] shift_raw_1;
  logic               sign_p_1;
  logic               subtract_1;
  logic               special_1;
  logic [31:0]        special_value_1;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      fraction_a_1 <= a[22:0];
      digit_one_1 <= digit_one;
      digit_two_1 <= digit_two;
      digit_negative_1 <= {b[21], b[19], b[17], b[15], b[13], b[11], b[9], b[7], b[5], b[3], b[1]};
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

  // STAGE 2: PRODUCT TREE AND ADDEND ALIGNMENT
  // Each radix-4 digit row is the selected multiple with its sign bits folded into constants,
  // and the negative-digit carry sits in the free slot of the next row. The constant ones run
  // to the top of the frame, so the rows add to the product modulo 2^FRAME with no overflow
  // left for the addition below.
  logic [23:0]      man_a;
  logic [DIGITS-1:0] one;
  logic [DIGITS-1:0] two;
  logic [DIGITS-1:0] negative;
  logic [FRAME-1:0] rows [DIGITS];

  assign man_a = {1'b1, fraction_a_1};
  assign one = {1'b1, digit_one_1};
  assign two = {1'b0, digit_two_1};
  assign negative = {2'b01, digit_negative_1};

  always_comb begin
    rows = '{default: '0};
    for (int i = 0; i < DIGITS; i++) begin
      logic [24:0] multiple;

      multiple = ({25{one[i]}} & {1'b0, man_a}) | ({25{two[i]}} & {man_a, 1'b0});
      rows[i][2*i +: 25] = multiple ^ {25{negative[i]}};
      if (i == 0) begin
        rows[i][27:25] = {!negative[i], negative[i], negative[i]};
      end else if (i < DIGITS - 1) begin
        rows[i][2*i+25 +: 2] = {1'b1, !negative[i]};
      end else begin
        rows[DIGITS-1][FRAME-1:2*DIGITS+23] = '1;
      end
      if (i < DIGITS - 1) begin
        rows[i+1][2*i] = negative[i];
      end
    end
  end

  // REDUCTION TREE
  // carry row without its zero bit 0, dropping the carry out of the frame
  function automatic logic [2*FRAME-2:0] compress(input logic [FRAME-1:0] x,
                                                  input logic [FRAME-1:0] y,
                                                  input logic [FRAME-1:0] z);
    logic [FRAME-2:0] majority;
    majority = (x[FRAME-2:0] & y[FRAME-2:0]) | (x[FRAME-2:0] & z[FRAME-2:0]) | (y[FRAME-2:0] & z[FRAME-2:0]);
    compress = {x ^ y ^ z, majority};
  endfunction

  logic [FRAME-1:0] level_1 [9];
  logic [FRAME-1:0] level_2 [6];
  logic [FRAME-1:0] level_3 [4];
  logic [FRAME-1:0] level_4 [3];
  logic [FRAME-1:0] product_sum;
  logic [FRAME-1:0] product_carry;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      {level_1[2*i], level_1[2*i+1]} = {compress(rows[3*i], rows[3*i+1], rows[3*i+2]), 1'b0};
    end
    level_1[8] = rows[12];
    for (int i = 0; i < 3; i++) begin
      {level_2[2*i], level_2[2*i+1]} = {compress(level_1[3*i], level_1[3*i+1], level_1[3*i+2]), 1'b0};
    end
    for (int i = 0; i < 2; i++) begin
      {level_3[2*i], level_3[2*i+1]} = {compress(level_2[3*i], level_2[3*i+1], level_2[3*i+2]), 1'b0};
    end
    {level_4[0], level_4[1]} = {compress(level_3[0], level_3[1], level_3[2]), 1'b0};
    level_4[2] = level_3[3];
    {product_sum, product_carry} = {compress(level_4[0], level_4[1], level_4[2]), 1'b0};
  end

  // ADDEND ALIGNMENT
  logic               addend_big;
  logic [6:0]         shift;
  logic signed [10:0] base;
  logic [100:0]       aligned;
  logic [WIDTH:0]     addend;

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
  assign addend = {1'b0, aligned[100:24]} ^ {(WIDTH + 1){subtract_1}};

  // ADDEND MERGE
  // The addend is inverted for a subtraction, so the sum below lacks the +1 of its two's
  // complement and the next stage adds it where needed.
  logic [FRAME-1:0]   merge_sum;
  logic [FRAME-2:0]   merge_carry;

  assign {merge_sum, merge_carry} = compress(product_sum, product_carry, addend[WIDTH:3]);

  logic [WIDTH:0]     sum_2;
  logic [WIDTH:4]     carry_2;
  logic               sticky_2;
  logic signed [10:0] base_2;
  logic               sign_p_2;
  logic               subtract_2;
  logic               special_2;
  logic [31:0]        special_value_2;

  always_ff @(posedge clk) begin
    if (valid_1) begin
      sum_2 <= {merge_sum, addend[2:0]};
      carry_2 <= merge_carry;
      sticky_2 <= |aligned[23:0];
      base_2 <= base;
      sign_p_2 <= sign_p_1;
      subtract_2 <= subtract_1;
      special_2 <= special_1;
      special_value_2 <= special_value_1;
    end
  end

  // STAGE 3: WIDE ADDITION
  // For a subtraction the total is the difference less one. With sticky addend bits that is
  // exactly the truncated difference, otherwise the incremented total is. A negative
  // difference is the complement of the total.
  logic [WIDTH:0]   total;
  logic [WIDTH:0]   total_plus;
  logic [WIDTH:0]   difference;
  logic [WIDTH-1:0] magnitude;
  logic             sign;

  assign total = sum_2 + {carry_2, 4'd0};
  assign total_plus = sum_2 + {carry_2, 4'd0} + 1'b1;
  assign difference = sticky_2 ? total : total_plus;

  always_comb begin
    if (!subtract_2) begin
      magnitude = total[WIDTH-1:0];
      sign = sign_p_2;
    end else if (difference[WIDTH]) begin
      magnitude = ~total[WIDTH-1:0];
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
  // Pairs of blocks merge level by level. The ones below the window stop the count at WIDTH.
  function automatic logic [6:0] leading_zeros(input logic [WIDTH-1:0] value);
    logic [127:0] found;
    logic [6:0]   count [128];

    found = {value, {(128 - WIDTH){1'b1}}};
    count = '{default: '0};
    for (int level = 0; level < 7; level++) begin
      for (int block = 0; block < (64 >> level); block++) begin
        if (found[2*block+1]) begin
          count[block] = count[2*block+1];
        end else begin
          count[block] = count[2*block] | 7'(1 << level);
        end
        found[block] = found[2*block+1] || found[2*block];
      end
    end
    leading_zeros = count[0];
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
