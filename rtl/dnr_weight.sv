// Range and spatial weight of every tap, shared by both frequencies.
module dnr_weight #(
  parameter int TAPS = 9
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  advance,
  input  logic                  scan_en,
  input  logic [TAPS-1:0][15:0] tap_distance,
  input  logic  [TAPS-1:0][7:0] tap_amp0,
  input  logic  [TAPS-1:0][7:0] tap_amp1,
  input  logic            [3:0] shift,
  input  logic      [15:0][5:0] range_table,
  input  logic  [TAPS-1:0][5:0] spatial,
  input  logic            [7:0] threshold,
  output logic  [TAPS-1:0][7:0] weight
);

  localparam int CENTER = TAPS / 2;
  localparam int SIDES  = TAPS - 1;   // taps other than the center

  // STAGE 12: DISTANCE DIFFERENCE AND AMPLITUDE TEST

  logic        [TAPS-1:0] dark;   // either amplitude below the threshold
  logic [SIDES-1:0][15:0] magnitude;
  logic        [TAPS-1:0] dark_12;
  logic [SIDES-1:0][15:0] magnitude_12;

  for (genvar t = 0; t < TAPS; t++) begin : gen_dark
    assign dark[t] = (tap_amp0[t] < threshold) | (tap_amp1[t] < threshold);
  end

  // Both differences are formed and the sign of one selects, so the absolute
  // value adds no second carry chain. A difference of -32768 gives 32768
  // either way.
  for (genvar n = 0; n < SIDES; n++) begin : gen_difference
    localparam int TAP = (n < CENTER) ? n : n + 1;

    logic [15:0] ahead;
    logic [15:0] behind;

    assign ahead  = tap_distance[TAP] - tap_distance[CENTER];
    assign behind = tap_distance[CENTER] - tap_distance[TAP];
    assign magnitude[n] = ahead[15] ? behind : ahead;
  end

  dnr_pipe_reg #(.WIDTH(TAPS + 16 * SIDES)) u_stage12 (
    .clk     (clk),
    .reset   (reset),
    .enable  (advance),
    .scan_en (scan_en),
    .d       ({dark, magnitude}),
    .q       ({dark_12, magnitude_12})
  );

  // STAGE 13: SHIFT, CLAMP AND RANGE TABLE

  logic [SIDES-1:0][5:0] range_weight;
  logic       [TAPS-1:0] dark_13;
  logic [SIDES-1:0][5:0] range_weight_13;

  for (genvar n = 0; n < SIDES; n++) begin : gen_range
    logic [15:0] shifted;
    logic  [3:0] index;

    assign shifted = magnitude_12[n] >> shift;
    assign index = (shifted[15:4] != '0) ? 4'd15 : shifted[3:0];
    assign range_weight[n] = range_table[index];
  end

  dnr_pipe_reg #(.WIDTH(TAPS + 6 * SIDES)) u_stage13 (
    .clk     (clk),
    .reset   (reset),
    .enable  (advance),
    .scan_en (scan_en),
    .d       ({dark_12, range_weight}),
    .q       ({dark_13, range_weight_13})
  );

  // STAGE 14: SPATIAL PRODUCT AND ROUNDING

  logic [TAPS-1:0][7:0] weight_next;

  for (genvar t = 0; t < TAPS; t++) begin : gen_product
    logic  [5:0] range_weight_tap;
    logic [11:0] product;
    logic [11:0] rounded;

    // The center compares with itself, so it always takes the first entry.
    if (t == CENTER) begin : gen_center
      assign range_weight_tap = range_table[0];
    end else begin : gen_side
      assign range_weight_tap = range_weight_13[(t < CENTER) ? t : t - 1];
    end

    assign product = range_weight_tap * spatial[t];
    assign rounded = product + 12'd8;
    assign weight_next[t] = dark_13[t] ? 8'd0 : rounded[11:4];
  end

  dnr_pipe_reg #(.WIDTH(8 * TAPS)) u_stage14 (
    .clk     (clk),
    .reset   (reset),
    .enable  (advance),
    .scan_en (scan_en),
    .d       (weight_next),
    .q       (weight)
  );

endmodule
