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

  // Index 0 is I and index 1 is Q in every pair below.
  logic [1:0][23:0] sum;

  assign sum = {sum_q, sum_i};

  // STAGE 19: MAGNITUDE AND NORMALIZING SHIFT

  logic       [1:0] negative;
  logic       [1:0] overflow;   // shifted magnitude reaches 2^23
  logic [1:0][22:0] scaled;
  logic             empty;      // total is zero
  logic       [1:0] negative_19;
  logic       [1:0] overflow_19;
  logic [1:0][22:0] scaled_19;
  logic             empty_19;
  logic      [12:0] reciprocal_19;
  logic      [10:0] total_low_19;

  for (genvar c = 0; c < 2; c++) begin : gen_shift
    logic [23:0] magnitude;
    logic [34:0] widened;

    assign negative[c] = sum[c][23];
    assign magnitude = negative[c] ? -sum[c] : sum[c];
    assign widened = 35'(magnitude) << shift;
    assign overflow[c] = widened[34:23] != '0;
    assign scaled[c] = widened[22:0];
  end

  assign empty = ~total_norm[11];

  dnr_pipe_reg #(.WIDTH(75)) u_stage19 (
    .clk     (clk),
    .reset   (reset),
    .enable  (advance),
    .scan_en (scan_en),
    .d       ({negative, overflow, scaled, empty, reciprocal, total_norm[10:0]}),
    .q       ({negative_19, overflow_19, scaled_19, empty_19, reciprocal_19, total_low_19})
  );

  // STAGE 20: QUOTIENT ESTIMATE

  logic [1:0][12:0] quotient;
  logic       [1:0] negative_20;
  logic       [1:0] overflow_20;
  logic [1:0][12:0] scaled_20;
  logic [1:0][12:0] quotient_20;
  logic             empty_20;
  logic      [10:0] total_low_20;

  for (genvar c = 0; c < 2; c++) begin : gen_estimate
    logic [27:0] estimate;

    assign estimate = scaled_19[c][22:10] * {1'b1, reciprocal_19} + 28'd16384;
    assign quotient[c] = estimate[27:15];
  end

  dnr_pipe_reg #(.WIDTH(68)) u_stage20 (
    .clk     (clk),
    .reset   (reset),
    .enable  (advance),
    .scan_en (scan_en),
    .d       ({negative_19, overflow_19, scaled_19[1][12:0], scaled_19[0][12:0], quotient,
               empty_19, total_low_19}),
    .q       ({negative_20, overflow_20, scaled_20, quotient_20, empty_20, total_low_20})
  );

  // STAGE 21: REMAINDER BOUND

  // Only the low 14 bits of (2q + 1) * total_norm are formed. Whenever the
  // correction can change the result, the remainder lies within
  // +-2 * total_norm, which 14-bit arithmetic holds.
  logic [1:0][13:0] bound;
  logic       [1:0] saturate;   // quotient at or above 2048
  logic       [1:0] negative_21;
  logic       [1:0] saturate_21;
  logic [1:0][13:0] bound_21;
  logic [1:0][12:0] scaled_21;
  logic [1:0][10:0] quotient_21;
  logic             empty_21;

  for (genvar c = 0; c < 2; c++) begin : gen_bound
    assign bound[c] = {quotient_20[c][10:0], 1'b1} * {1'b1, total_low_20};
    assign saturate[c] = overflow_20[c] | quotient_20[c][12] | quotient_20[c][11];
  end

  dnr_pipe_reg #(.WIDTH(81)) u_stage21 (
    .clk     (clk),
    .reset   (reset),
    .enable  (advance),
    .scan_en (scan_en),
    .d       ({negative_20, saturate, bound, scaled_20, quotient_20[1][10:0], quotient_20[0][10:0],
               empty_20}),
    .q       ({negative_21, saturate_21, bound_21, scaled_21, quotient_21, empty_21})
  );

  // STAGE 22: CORRECTION, SIGN AND SATURATION

  logic [1:0][11:0] result;
  logic [1:0][11:0] result_22;

  for (genvar c = 0; c < 2; c++) begin : gen_result
    logic [13:0] remainder;
    logic        take;   // quotient is one low
    logic [11:0] lower;
    logic [11:0] keep;
    logic [11:0] raise;
    logic [11:0] limit;

    assign remainder = {scaled_21[c], 1'b0} - bound_21[c];
    assign take = ~remainder[13];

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
