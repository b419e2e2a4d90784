// Weighted sums of I and Q over the window for one frequency slice.
module dnr_accumulate #(
  parameter int TAPS = 9
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  advance,
  input  logic                  scan_en,
  input  logic  [TAPS-1:0][7:0] weight,
  input  logic [TAPS-1:0][11:0] tap_i,
  input  logic [TAPS-1:0][11:0] tap_q,
  output logic signed    [23:0] sum_i,
  output logic signed    [23:0] sum_q
);

  localparam int FIRST_HALF = (TAPS + 1) / 2;

  // STAGE 15: WEIGHT REPLICA

  logic [TAPS-1:0][7:0] weight_15;

  dnr_pipe_reg #(.WIDTH(8 * TAPS)) u_stage15 (
    .clk     (clk),
    .reset   (reset),
    .enable  (advance),
    .scan_en (scan_en),
    .d       (weight),
    .q       (weight_15)
  );

  // STAGE 16: PRODUCTS

  logic [TAPS-1:0][19:0] product_i;
  logic [TAPS-1:0][19:0] product_q;
  logic [TAPS-1:0][19:0] product_i_16;
  logic [TAPS-1:0][19:0] product_q_16;

  for (genvar t = 0; t < TAPS; t++) begin : gen_product
    logic signed [8:0] weight_signed;

    assign weight_signed = {1'b0, weight_15[t]};
    assign product_i[t] = weight_signed * $signed(tap_i[t]);
    assign product_q[t] = weight_signed * $signed(tap_q[t]);
  end

  dnr_pipe_reg #(.WIDTH(40 * TAPS)) u_stage16 (
    .clk     (clk),
    .reset   (reset),
    .enable  (advance),
    .scan_en (scan_en),
    .d       ({product_i, product_q}),
    .q       ({product_i_16, product_q_16})
  );

  // STAGE 17: HALF SUMS

  logic signed [22:0] half_i [2];
  logic signed [22:0] half_q [2];
  logic signed [22:0] half_i_17 [2];
  logic signed [22:0] half_q_17 [2];

  always_comb begin
    half_i = '{default: '0};
    half_q = '{default: '0};
    for (int t = 0; t < TAPS; t++) begin
      if (t < FIRST_HALF) begin
        half_i[0] = half_i[0] + 23'($signed(product_i_16[t]));
        half_q[0] = half_q[0] + 23'($signed(product_q_16[t]));
      end else begin
        half_i[1] = half_i[1] + 23'($signed(product_i_16[t]));
        half_q[1] = half_q[1] + 23'($signed(product_q_16[t]));
      end
    end
  end

  dnr_pipe_reg #(.WIDTH(4 * 23)) u_stage17 (
    .clk     (clk),
    .reset   (reset),
    .enable  (advance),
    .scan_en (scan_en),
    .d       ({half_i[0], half_i[1], half_q[0], half_q[1]}),
    .q       ({half_i_17[0], half_i_17[1], half_q_17[0], half_q_17[1]})
  );

  // STAGE 18: FULL SUMS

  logic signed [23:0] sum_i_next;
  logic signed [23:0] sum_q_next;

  assign sum_i_next = half_i_17[0] + half_i_17[1];
  assign sum_q_next = half_q_17[0] + half_q_17[1];

  dnr_pipe_reg #(.WIDTH(48)) u_stage18 (
    .clk     (clk),
    .reset   (reset),
    .enable  (advance),
    .scan_en (scan_en),
    .d       ({sum_i_next, sum_q_next}),
    .q       ({sum_i, sum_q})
  );

endmodule
