// Reciprocal and one normalizer, with the sums delayed to meet the reciprocal at stage 19.
module normalize_tb (
  input  logic               clk,
  input  logic               reset,
  input  logic               advance,
  input  logic               scan_en,
  input  logic        [11:0] total,
  input  logic signed [23:0] sum_i,
  input  logic signed [23:0] sum_q,
  output logic signed [11:0] result_i,
  output logic signed [11:0] result_q
);

  logic [2:0][47:0] sums;   // stages 16 to 18

  always_ff @(posedge clk) begin
    if (advance) begin
      sums <= {sums[1:0], sum_i, sum_q};
    end
  end

  logic [12:0] reciprocal;
  logic  [3:0] shift;
  logic [11:0] total_norm;

  dnr_reciprocal u_reciprocal (
    .clk        (clk),
    .reset      (reset),
    .advance    (advance),
    .scan_en    (scan_en),
    .total      (total),
    .reciprocal (reciprocal),
    .shift      (shift),
    .total_norm (total_norm)
  );

  dnr_normalize u_normalize (
    .clk        (clk),
    .reset      (reset),
    .advance    (advance),
    .scan_en    (scan_en),
    .sum_i      (sums[2][47:24]),
    .sum_q      (sums[2][23:0]),
    .reciprocal (reciprocal),
    .shift      (shift),
    .total_norm (total_norm),
    .result_i   (result_i),
    .result_q   (result_q)
  );

endmodule
