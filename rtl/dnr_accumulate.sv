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

  function automatic int levels_to(int rows, int target);
    int levels;

    levels = 0;
    while (rows > target) begin
      rows = rows - rows / 3;
      levels++;
    end
    return levels;
  endfunction

  // Every tap takes -2^12 - 2^14 - 2^16 - 2^18 for the inverted sign bits of
  // its four Booth rows and -2^19 for that of the row of weight bit 7.
  function automatic logic [23:0] sign_offset();
    logic [23:0] offset;

    offset = '0;
    for (int t = 0; t < TAPS; t++) begin
      offset = offset - 24'(2 ** 12 + 2 ** 14 + 2 ** 16 + 2 ** 18 + 2 ** 19);
    end
    return offset;
  endfunction

  localparam int ROWS      = 5 * TAPS + 1;   // five Booth rows a tap and the sign offset
  localparam int LEVELS_16 = 4;
  localparam int ROWS_16   = rows_after(ROWS, LEVELS_16);
  localparam int LEVELS_17 = levels_to(ROWS_16, 3);

  // STAGE 15: BOOTH DIGITS OF THE WEIGHTS

  // Each slice keeps its own copy of the weights, recoded into four radix-4
  // digits and bit 7, which is the fifth digit of an unsigned weight.
  logic [TAPS-1:0][12:0] code;
  logic [TAPS-1:0][12:0] code_15;

  for (genvar t = 0; t < TAPS; t++) begin : gen_recode
    assign code[t][12] = weight[t][7];

    for (genvar k = 0; k < 4; k++) begin : gen_digit
      if (k == 0) begin : gen_first
        assign code[t][2:0] = booth_digit({weight[t][1:0], 1'b0});
      end else begin : gen_next
        assign code[t][3*k+2:3*k] = booth_digit(weight[t][2*k+1:2*k-1]);
      end
    end
  end

  dnr_pipe_reg #(.WIDTH(13 * TAPS)) u_stage15 (
    .clk     (clk),
    .reset   (reset),
    .enable  (advance),
    .scan_en (scan_en),
    .d       (code),
    .q       (code_15)
  );

  // STAGE 16: PARTIAL PRODUCTS AND FIRST CARRY-SAVE LEVELS

  // Index 0 is I and index 1 is Q. A Booth row d * v is a 13-bit signed
  // number, stored with its sign bit inverted, and the +1 of a negative row
  // sits in the free low bits of the next row of the same tap.
  logic [1:0][TAPS-1:0][11:0] value;
  logic [1:0][ROWS_16-1:0][23:0] rows_16;

  assign value = {tap_q, tap_i};

  for (genvar c = 0; c < 2; c++) begin : gen_component
    logic [LEVELS_16:0][ROWS-1:0][23:0] tree;

    for (genvar t = 0; t < TAPS; t++) begin : gen_tap
      logic [11:0] v;
      logic [11:0] top;   // weight bit 7 times v

      assign v = value[c][t];
      assign top = {12{code_15[t][12]}} & v;

      for (genvar k = 0; k < 4; k++) begin : gen_row
        logic        negative;
        logic [12:0] chosen;
        logic [12:0] row;

        assign negative = code_15[t][3*k+2];
        assign chosen = ({13{code_15[t][3*k]}} & {v[11], v}) |
                        ({13{code_15[t][3*k+1]}} & {v, 1'b0});
        assign row = chosen ^ {13{negative}};

        if (k == 0) begin : gen_first
          assign tree[0][5*t] = 24'({~row[12], row[11:0]});
        end else begin : gen_next
          assign tree[0][5*t+k] = (24'({~row[12], row[11:0]}) << (2 * k)) |
                                  (24'(code_15[t][3*k-1]) << (2 * k - 2));
        end
      end

      assign tree[0][5*t+4] = (24'({~top[11], top[10:0]}) << 8) | (24'(code_15[t][11]) << 6);
    end

    assign tree[0][ROWS-1] = sign_offset();

    for (genvar l = 0; l < LEVELS_16; l++) begin : gen_level
      localparam int IN = rows_after(ROWS, l);

      for (genvar g = 0; g < IN / 3; g++) begin : gen_adder
        logic [23:0] a;
        logic [23:0] b;
        logic [23:0] d;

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

    assign rows_16[c] = tree[LEVELS_16][ROWS_16-1:0];
  end

  logic [1:0][ROWS_16-1:0][23:0] rows_16_q;

  dnr_pipe_reg #(.WIDTH(2 * 24 * ROWS_16)) u_stage16 (
    .clk     (clk),
    .reset   (reset),
    .enable  (advance),
    .scan_en (scan_en),
    .d       (rows_16),
    .q       (rows_16_q)
  );

  // STAGE 17: CARRY-SAVE LEVELS DOWN TO THREE ROWS

  logic [1:0][2:0][23:0] rows_17;
  logic [1:0][2:0][23:0] rows_17_q;

  for (genvar c = 0; c < 2; c++) begin : gen_reduce
    logic [LEVELS_17:0][ROWS_16-1:0][23:0] tree;

    assign tree[0] = rows_16_q[c];

    for (genvar l = 0; l < LEVELS_17; l++) begin : gen_level
      localparam int IN = rows_after(ROWS_16, l);

      for (genvar g = 0; g < IN / 3; g++) begin : gen_adder
        logic [23:0] a;
        logic [23:0] b;
        logic [23:0] d;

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

    assign rows_17[c] = tree[LEVELS_17][2:0];
  end

  dnr_pipe_reg #(.WIDTH(2 * 3 * 24)) u_stage17 (
    .clk     (clk),
    .reset   (reset),
    .enable  (advance),
    .scan_en (scan_en),
    .d       (rows_17),
    .q       (rows_17_q)
  );

  // STAGE 18: FULL SUMS

  logic [1:0][23:0] sum_next;

  for (genvar c = 0; c < 2; c++) begin : gen_sum
    logic [23:0] a;
    logic [23:0] b;
    logic [23:0] d;

    assign a = rows_17_q[c][0];
    assign b = rows_17_q[c][1];
    assign d = rows_17_q[c][2];
    assign sum_next[c] = (a ^ b ^ d) + (((a & b) | (a & d) | (b & d)) << 1);
  end

  dnr_pipe_reg #(.WIDTH(48)) u_stage18 (
    .clk     (clk),
    .reset   (reset),
    .enable  (advance),
    .scan_en (scan_en),
    .d       (sum_next),
    .q       ({sum_q, sum_i})
  );

endmodule
