// Rounded and saturated weighted mean of I and Q for one frequency.
module dnr_normalize (
  input  logic               clk,
  input  logic               reset,
  input  logic               advance,
  input  logic               scan_en,
  input  logic signed [23:0] sum_i,
  input  logic signed [23:0] sum_q,
  input  logic        [12:0] reciprocal,
  input  logic         [3:0] shift,
  input  logic        [11:0] total_norm,
  output logic signed [11:0] result_i,
  output logic signed [11:0] result_q
);

  localparam int WIDTH = 38;   // |sum| * R + 2^24 lies below 2^38

  // Radix-4 Booth digit of bits {2k+1, 2k, 2k-1}, as {negative, double, single}
  function automatic logic [2:0] booth_digit(logic [2:0] bits);
    return {bits[2], bits == 3'b100 || bits == 3'b011, bits[1] ^ bits[0]};
  endfunction

  function automatic int rows_after(int rows, int levels);
    for (int l = 0; l < levels; l++) begin
      rows = rows - rows / 3;
    end
    return rows;
  endfunction

  // Sum of the -2^24 that each Booth row takes for its inverted sign bit
  function automatic logic [WIDTH-1:0] sign_offset();
    logic [WIDTH-1:0] offset;

    offset = '0;
    for (int k = 0; k < 7; k++) begin
      offset = offset - (WIDTH'(1) << (24 + 2 * k));
    end
    return offset;
  endfunction

  // Index 0 is I and index 1 is Q in every pair below.
  logic [1:0][23:0] sum;

  assign sum = {sum_q, sum_i};

  // STAGE 19: PRODUCT BY THE RECIPROCAL IN CARRY-SAVE FORM

  // P = |sum| * R + 2^(24 - shift), so that the estimate is P >> (25 - shift).
  // |sum| enters as sum ^ sign, and R is added once more for a negative sum.
  localparam int PRODUCT_ROWS   = 9;
  localparam int PRODUCT_LEVELS = 4;
  localparam logic [WIDTH-1:0] OFFSET = sign_offset();

  logic            [13:0] divisor;   // R
  logic        [6:0][2:0] digits;    // Booth digits of R, digit 7 is always +1
  logic            [24:0] rounding;
  logic             [1:0] negative;
  logic       [1:0][13:0] twice;     // 2 * |sum| << shift, modulo 2^14
  logic                   empty;     // total is zero
  logic [1:0][WIDTH-1:0] product_sum;
  logic [1:0][WIDTH-1:0] product_carry;
  logic [1:0][WIDTH-1:0] product_sum_19;
  logic [1:0][WIDTH-1:0] product_carry_19;
  logic             [1:0] negative_19;
  logic       [1:0][13:0] twice_19;
  logic                   empty_19;
  logic             [3:0] shift_19;
  logic            [10:0] total_low_19;

  assign divisor = {1'b1, reciprocal};
  assign rounding = 25'(1) << (24 - shift);
  assign empty = ~total_norm[11];

  for (genvar k = 0; k < 7; k++) begin : gen_recode
    if (k == 0) begin : gen_first
      assign digits[k] = booth_digit({divisor[1:0], 1'b0});
    end else begin : gen_next
      assign digits[k] = booth_digit(divisor[2*k+1:2*k-1]);
    end
  end

  for (genvar c = 0; c < 2; c++) begin : gen_product
    logic [23:0] flipped;   // |sum| - negative
    logic [12:0] magnitude_low;
    logic  [1:0] middle;    // bits 14 and 13 of the adjustment row
    logic [PRODUCT_LEVELS:0][PRODUCT_ROWS-1:0][WIDTH-1:0] tree;

    assign negative[c] = sum[c][23];
    assign flipped = sum[c] ^ {24{negative[c]}};
    assign magnitude_low = flipped[12:0] + 13'(negative[c]);
    assign twice[c] = 14'({magnitude_low, 1'b0} << shift);

    // The +1 of a negative Booth row sits in the free low bits of the next row.
    for (genvar k = 0; k < 7; k++) begin : gen_row
      logic [23:0] chosen;
      logic [24:0] row;

      assign chosen = ({24{digits[k][0]}} & flipped) |
                      ({24{digits[k][1]}} & {flipped[22:0], 1'b0});
      assign row = {~digits[k][2], chosen ^ {24{digits[k][2]}}};

      if (k == 0) begin : gen_first
        assign tree[0][k] = WIDTH'(row);
      end else begin : gen_next
        assign tree[0][k] = (WIDTH'(row) << (2 * k)) | (WIDTH'(digits[k-1][2]) << (2 * k - 2));
      end
    end

    assign tree[0][7] = (WIDTH'(flipped) << 14) | (WIDTH'(digits[6][2]) << 12);

    // The R of a negative sum, the rounding bit and the offset share one row.
    // They overlap only at bit 13 (R[13] is set and shift 11 rounds there)
    // and at bit 24 (shift 0), which are resolved here.
    assign middle[0] = (shift == 4'd11) ? ~negative[c] : negative[c];
    assign middle[1] = (shift == 4'd11) ? negative[c] : rounding[14];
    assign tree[0][8] = {OFFSET[WIDTH-1:24] + 14'(rounding[24]), rounding[23:15], middle,
                         divisor[12:0] & {13{negative[c]}}};

    for (genvar l = 0; l < PRODUCT_LEVELS; l++) begin : gen_level
      localparam int IN = rows_after(PRODUCT_ROWS, l);

      for (genvar g = 0; g < IN / 3; g++) begin : gen_adder
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] d;

        assign a = tree[l][3*g];
        assign b = tree[l][3*g+1];
        assign d = tree[l][3*g+2];
        assign tree[l+1][2*g]   = a ^ b ^ d;
        assign tree[l+1][2*g+1] = ((a & b) | (a & d) | (b & d)) << 1;
      end
      for (genvar r = 3 * (IN / 3); r < IN; r++) begin : gen_pass
        assign tree[l+1][r-IN/3] = tree[l][r];
      end
    end

    assign product_sum[c]   = tree[PRODUCT_LEVELS][0];
    assign product_carry[c] = tree[PRODUCT_LEVELS][1];
  end

  dnr_pipe_reg #(.WIDTH(4 * WIDTH + 30 + 16)) u_stage19 (
    .clk     (clk),
    .reset   (reset),
    .enable  (advance),
    .scan_en (scan_en),
    .d       ({product_sum, product_carry, negative, twice, empty, shift, total_norm[10:0]}),
    .q       ({product_sum_19, product_carry_19, negative_19, twice_19, empty_19, shift_19,
               total_low_19})
  );

  // STAGE 20: QUOTIENT ESTIMATE

  logic      [11:0] divisor_19;       // total_norm
  logic [1:0][10:0] quotient;
  logic       [1:0] saturate;         // estimate at or above 2048
  logic  [5:0][2:0] norm_digits;      // Booth digits of total_norm, digit 6 is bit 11
  logic [1:0][10:0] quotient_20;
  logic       [1:0] saturate_20;
  logic       [1:0] negative_20;
  logic [1:0][13:0] twice_20;
  logic             empty_20;
  logic  [5:0][2:0] norm_digits_20;

  assign divisor_19 = {~empty_19, total_low_19};

  for (genvar k = 0; k < 6; k++) begin : gen_norm_recode
    if (k == 0) begin : gen_first
      assign norm_digits[k] = booth_digit({divisor_19[1:0], 1'b0});
    end else begin : gen_next
      assign norm_digits[k] = booth_digit(divisor_19[2*k+1:2*k-1]);
    end
  end

  for (genvar c = 0; c < 2; c++) begin : gen_estimate
    logic [WIDTH-1:0] product;
    logic      [23:0] estimate;

    assign product = product_sum_19[c] + product_carry_19[c];
    assign estimate = product[WIDTH-1:14] >> (11 - shift_19);
    assign quotient[c] = estimate[10:0];
    assign saturate[c] = |(product[WIDTH-1:25] & (13'h1fff << (11 - shift_19)));
  end

  dnr_pipe_reg #(.WIDTH(73)) u_stage20 (
    .clk     (clk),
    .reset   (reset),
    .enable  (advance),
    .scan_en (scan_en),
    .d       ({quotient, saturate, negative_19, twice_19, empty_19, norm_digits}),
    .q       ({quotient_20, saturate_20, negative_20, twice_20, empty_20, norm_digits_20})
  );

  // STAGE 21: REMAINDER IN CARRY-SAVE FORM

  // remainder = 2 * |sum| << shift - (2q + 1) * total_norm, modulo 2^14. It
  // is exact whenever the correction can change the result, and bit 13 is
  // then its sign. The Booth rows carry the negated digits of total_norm.
  // Three rows are left for stage 22.
  localparam int REMAINDER_ROWS   = 8;
  localparam int REMAINDER_LEVELS = 3;

  logic            [5:0] negated;   // row k is -digit k
  logic [1:0][2:0][13:0] remainder;
  logic [1:0][2:0][13:0] remainder_21;
  logic      [1:0][10:0] quotient_21;
  logic            [1:0] saturate_21;
  logic            [1:0] negative_21;
  logic                  empty_21;

  for (genvar k = 0; k < 6; k++) begin : gen_negate
    assign negated[k] = ~norm_digits_20[k][2];
  end

  for (genvar c = 0; c < 2; c++) begin : gen_remainder
    logic [11:0] odd;   // 2q + 1
    logic [REMAINDER_LEVELS:0][REMAINDER_ROWS-1:0][13:0] tree;

    assign odd = {quotient_20[c], 1'b1};

    for (genvar k = 0; k < 6; k++) begin : gen_row
      logic [12:0] chosen;
      logic [13:0] row;

      assign chosen = ({13{norm_digits_20[k][0]}} & {1'b0, odd}) |
                      ({13{norm_digits_20[k][1]}} & {odd, 1'b0});
      assign row = {14{negated[k]}} ^ {1'b0, chosen};

      if (k == 0) begin : gen_first
        assign tree[0][k] = row;
      end else begin : gen_next
        assign tree[0][k] = 14'(row << (2 * k)) | (14'(negated[k-1]) << (2 * k - 2));
      end
    end

    // Digit 6 is bit 11 of total_norm. Its row, -odd << 12, reaches only bits
    // 12 and 13, and bit 10 takes the +1 of row 5.
    assign tree[0][6] = {~empty_20 & ~odd[1], ~empty_20, 1'b0, negated[5], 10'd0};
    assign tree[0][7] = twice_20[c];

    for (genvar l = 0; l < REMAINDER_LEVELS; l++) begin : gen_level
      localparam int IN = rows_after(REMAINDER_ROWS, l);

      for (genvar g = 0; g < IN / 3; g++) begin : gen_adder
        logic [13:0] a;
        logic [13:0] b;
        logic [13:0] d;

        assign a = tree[l][3*g];
        assign b = tree[l][3*g+1];
        assign d = tree[l][3*g+2];
        assign tree[l+1][2*g]   = a ^ b ^ d;
        assign tree[l+1][2*g+1] = ((a & b) | (a & d) | (b & d)) << 1;
      end
      for (genvar r = 3 * (IN / 3); r < IN; r++) begin : gen_pass
        assign tree[l+1][r-IN/3] = tree[l][r];
      end
    end

    assign remainder[c] = tree[REMAINDER_LEVELS][2:0];
  end

  dnr_pipe_reg #(.WIDTH(111)) u_stage21 (
    .clk     (clk),
    .reset   (reset),
    .enable  (advance),
    .scan_en (scan_en),
    .d       ({remainder, quotient_20, saturate_20, negative_20, empty_20}),
    .q       ({remainder_21, quotient_21, saturate_21, negative_21, empty_21})
  );

  // STAGE 22: CORRECTION, SIGN AND SATURATION

  logic [1:0][11:0] result;
  logic [1:0][11:0] result_22;

  for (genvar c = 0; c < 2; c++) begin : gen_result
    logic [13:0] low_sum;
    logic [13:0] low_carry;
    logic [13:0] difference;
    logic        take;   // quotient is one low
    logic [11:0] lower;
    logic [11:0] keep;
    logic [11:0] raise;
    logic [11:0] limit;

    assign low_sum = remainder_21[c][0] ^ remainder_21[c][1] ^ remainder_21[c][2];
    assign low_carry = ((remainder_21[c][0] & remainder_21[c][1]) |
                        (remainder_21[c][0] & remainder_21[c][2]) |
                        (remainder_21[c][1] & remainder_21[c][2])) << 1;
    assign difference = low_sum + low_carry;
    assign take = ~difference[13];

    assign lower = {1'b0, quotient_21[c]};
    assign keep  = negative_21[c] ? -lower : lower;
    assign raise = negative_21[c] ? ~lower : (&quotient_21[c] ? 12'd2047 : lower + 12'd1);
    assign limit = negative_21[c] ? 12'h800 : 12'h7ff;

    always_comb begin
      if (empty_21) begin
        result[c] = '0;
      end else if (saturate_21[c]) begin
        result[c] = limit;
      end else if (take) begin
        result[c] = raise;
      end else begin
        result[c] = keep;
      end
    end
  end

  dnr_pipe_reg #(.WIDTH(24)) u_stage22 (
    .clk     (clk),
    .reset   (reset),
    .enable  (advance),
    .scan_en (scan_en),
    .d       (result),
    .q       (result_22)
  );

  assign result_i = result_22[0];
  assign result_q = result_22[1];

endmodule
