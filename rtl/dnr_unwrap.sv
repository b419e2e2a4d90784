// Residue unwrapping of the two phases into one 16-bit distance.
module dnr_unwrap (
  input  logic             clk,
  input  logic             reset,
  input  logic             advance,
  input  logic             scan_en,
  input  logic       [9:0] phase0,
  input  logic       [9:0] phase1,
  input  logic       [3:0] wrap_m0,
  input  logic       [3:0] wrap_m1,
  input  logic [31:0][3:0] unwrap_table,
  input  logic      [15:0] scale,
  output logic      [15:0] distance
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

  // SETTINGS COPY
  // The wrap ratio and scale fan out widely, so a copy is held next to the
  // products, together with 3 * scale for stage 10. The settings change only
  // while the pipeline is empty, and a slot takes eight advances to reach
  // stage 9, so the copy is always current for it.

  logic  [3:0] local_m0;
  logic  [3:0] local_m1;
  logic [15:0] local_scale;
  logic [15:0] local_triple;   // 3 * scale

  dnr_pipe_reg #(.WIDTH(40)) u_settings (
    .clk     (clk),
    .reset   (reset),
    .enable  (advance),
    .scan_en (scan_en),
    .d       ({wrap_m0, wrap_m1, scale, 16'(3 * scale)}),
    .q       ({local_m0, local_m1, local_scale, local_triple})
  );

  // STAGE 9: WRAP COUNT

  // e + 512 = m1 * p0 - m0 * p1 + 512 is summed in carry-save form, modulo
  // 2^15, which still holds its full range of +-15,345. n is then the sum of
  // the two top parts plus the carry out of the two low parts. Both
  // candidate entries are read before that carry is known.
  localparam int RESIDUE_ROWS   = 9;
  localparam int RESIDUE_LEVELS = 4;

  logic [RESIDUE_LEVELS:0][RESIDUE_ROWS-1:0][14:0] residue;
  logic                                      [4:0] index;        // n less the low carry
  logic                                     [10:0] low;
  logic                               [31:0][3:0] table_next;   // entry n + 1
  logic                                      [3:0] wraps;

  for (genvar j = 0; j < 4; j++) begin : gen_residue_row
    assign residue[0][j]     = 15'({10{local_m1[j]}} & phase0) << j;
    assign residue[0][4 + j] = ~(15'({10{local_m0[j]}} & phase1) << j);
  end

  // The +1 of the four negated rows and the rounding half of 1024
  assign residue[0][8] = 15'd516;

  for (genvar l = 0; l < RESIDUE_LEVELS; l++) begin : gen_residue_level
    localparam int IN = rows_after(RESIDUE_ROWS, l);

    for (genvar g = 0; g < IN / 3; g++) begin : gen_adder
      logic [14:0] a;
      logic [14:0] b;
      logic [14:0] d;

      assign a = residue[l][3*g];
      assign b = residue[l][3*g+1];
      assign d = residue[l][3*g+2];
      assign residue[l+1][2*g]   = a ^ b ^ d;
      assign residue[l+1][2*g+1] = ((a & b) | (a & d) | (b & d)) << 1;
    end
    for (genvar r = 3 * (IN / 3); r < IN; r++) begin : gen_pass
      assign residue[l+1][r-IN/3] = residue[l][r];
    end
  end

  assign index = residue[RESIDUE_LEVELS][0][14:10] + residue[RESIDUE_LEVELS][1][14:10];
  assign low = residue[RESIDUE_LEVELS][0][9:0] + residue[RESIDUE_LEVELS][1][9:0];

  for (genvar n = 0; n < 32; n++) begin : gen_next
    assign table_next[n] = unwrap_table[(n + 1) % 32];
  end

  assign wraps = low[10] ? table_next[index] : unwrap_table[index];

  // STAGE 9: FRACTION PRODUCT

  // p0 * scale is left in carry-save form. Only bits 25:10 count, and the
  // carry out of bits 9:0 is resolved in stage 10. The Booth rows of p0
  // carry an inverted sign bit, and row 0 also takes the constant that
  // this adds, which leaves its bits 17 and up a choice of two constants.
  localparam int FRACTION_ROWS   = 6;
  localparam int FRACTION_LEVELS = 3;

  logic [FRACTION_LEVELS:0][FRACTION_ROWS-1:0][25:0] fraction;
  logic                                   [4:0][2:0] digits;   // Booth digits of p0
  logic                                        [3:0] wraps_9;
  logic                                   [1:0][25:0] fraction_9;

  for (genvar k = 0; k < 5; k++) begin : gen_recode
    if (k == 0) begin : gen_first
      assign digits[k] = booth_digit({phase0[1:0], 1'b0});
    end else begin : gen_next
      assign digits[k] = booth_digit(phase0[2*k+1:2*k-1]);
    end
  end

  for (genvar k = 0; k < 5; k++) begin : gen_fraction_row
    logic [16:0] chosen;
    logic [16:0] row;

    assign chosen = ({17{digits[k][0]}} & {1'b0, local_scale}) |
                    ({17{digits[k][1]}} & {local_scale, 1'b0});
    assign row = chosen ^ {17{digits[k][2]}};

    if (k == 0) begin : gen_first
      localparam logic [25:0] OFFSET = 26'(-(2 ** 17 + 2 ** 19 + 2 ** 21 + 2 ** 23 + 2 ** 25));

      assign fraction[0][k] = {(digits[k][2] ? OFFSET[25:17] : OFFSET[25:17] + 9'd1), row};
    end else begin : gen_next
      assign fraction[0][k] = (26'({~digits[k][2], row}) << (2 * k)) |
                              (26'(digits[k-1][2]) << (2 * k - 2));
    end
  end

  // Digit 5 of p0 is bit 9, always positive.
  assign fraction[0][5] = (26'({16{phase0[9]}} & local_scale) << 10) | (26'(digits[4][2]) << 8);

  for (genvar l = 0; l < FRACTION_LEVELS; l++) begin : gen_fraction_level
    localparam int IN = rows_after(FRACTION_ROWS, l);

    for (genvar g = 0; g < IN / 3; g++) begin : gen_adder
      logic [25:0] a;
      logic [25:0] b;
      logic [25:0] d;

      assign a = fraction[l][3*g];
      assign b = fraction[l][3*g+1];
      assign d = fraction[l][3*g+2];
      assign fraction[l+1][2*g]   = a ^ b ^ d;
      assign fraction[l+1][2*g+1] = ((a & b) | (a & d) | (b & d)) << 1;
    end
    for (genvar r = 3 * (IN / 3); r < IN; r++) begin : gen_pass
      assign fraction[l+1][r-IN/3] = fraction[l][r];
    end
  end

  dnr_pipe_reg #(.WIDTH(56)) u_stage9 (
    .clk     (clk),
    .reset   (reset),
    .enable  (advance),
    .scan_en (scan_en),
    .d       ({wraps, fraction[FRACTION_LEVELS][1:0]}),
    .q       ({wraps_9, fraction_9})
  );

  // STAGE 10: WHOLE WRAPS

  // The low ten bits of k0 * 1024 * scale are zero, so the shift by ten
  // moves onto the fraction product alone. k0 * scale is taken as two
  // multiples of 0 to 3 times scale, so that four rows remain.
  logic [15:0] wraps_low;
  logic [15:0] wraps_high;
  logic [15:0] fraction_high;
  logic [15:0] sum_1;
  logic [15:0] carry_1;
  logic [15:0] sum_2;
  logic [15:0] carry_2;
  logic [10:0] fraction_low;     // bit 10 is the carry into fraction bit 10
  logic [15:0] distance_next;

  always_comb begin
    case (wraps_9[1:0])
      2'd0: wraps_low = '0;
      2'd1: wraps_low = local_scale;
      2'd2: wraps_low = local_scale << 1;
      2'd3: wraps_low = local_triple;
    endcase
    case (wraps_9[3:2])
      2'd0: wraps_high = '0;
      2'd1: wraps_high = local_scale << 2;
      2'd2: wraps_high = local_scale << 3;
      2'd3: wraps_high = local_triple << 2;
    endcase
  end

  assign fraction_low = fraction_9[0][9:0] + fraction_9[1][9:0];
  assign fraction_high = fraction_9[1][25:10];

  assign sum_1 = wraps_low ^ wraps_high ^ fraction_9[0][25:10];
  assign carry_1 = ((wraps_low & wraps_high) | (wraps_low & fraction_9[0][25:10]) |
                    (wraps_high & fraction_9[0][25:10])) << 1;
  assign sum_2 = sum_1 ^ carry_1 ^ fraction_high;
  assign carry_2 = ((sum_1 & carry_1) | (sum_1 & fraction_high) | (carry_1 & fraction_high)) << 1;
  assign distance_next = sum_2 + carry_2 + 16'(fraction_low[10]);

  dnr_pipe_reg #(.WIDTH(16)) u_stage10 (
    .clk     (clk),
    .reset   (reset),
    .enable  (advance),
    .scan_en (scan_en),
    .d       (distance_next),
    .q       (distance)
  );

endmodule
