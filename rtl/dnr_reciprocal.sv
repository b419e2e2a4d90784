// Normalized reciprocal of the weight total, shared by both normalizers.
module dnr_reciprocal (
  input  logic        clk,
  input  logic        reset,
  input  logic        advance,
  input  logic        scan_en,
  input  logic [11:0] total,
  output logic [12:0] reciprocal,   // R - 8192, with R just below 2^25 / total_norm
  output logic  [3:0] shift,        // total_norm = total << shift
  output logic [11:0] total_norm    // bit 11 set for every total but zero
);

  localparam int WIDTH = 27;   // r * 2^17 - total_norm * square lies below 2^27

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

  // Sum of the -2^16 that each Booth row takes for its inverted sign bit
  function automatic logic [WIDTH-1:0] sign_offset();
    logic [WIDTH-1:0] offset;

    offset = '0;
    for (int k = 0; k < 7; k++) begin
      offset = offset - (WIDTH'(1) << (16 + 2 * k));
    end
    return offset;
  endfunction

  // SEED TABLE
  // Entry i serves total_norm 2048 + 32i to 2079 + 32i. It holds the seed
  // r = round(2^21 / (2064 + 32i)), which lies in 514 to 1016 so that bit 9
  // is implied, and the square of r divided by 32 and rounded up.

  logic [63:0][8:0]  seed_table;
  logic [63:0][14:0] square_table;

  for (genvar i = 0; i < 64; i++) begin : gen_seed
    localparam int MIDDLE = 2064 + 32 * i;
    localparam int SEED   = (2 ** 22 + MIDDLE) / (2 * MIDDLE);

    assign seed_table[i]   = 9'(SEED);
    assign square_table[i] = 15'((SEED * SEED + 31) / 32);
  end

  // STAGE 16: NORMALIZE, LOOK UP AND RECODE

  logic      [3:0] lead;
  logic     [11:0] normalized;
  logic [6:0][2:0] digits;   // Booth digits of total_norm
  logic      [3:0] shift_16;
  logic     [11:0] total_norm_16;
  logic      [8:0] seed_16;
  logic     [14:0] square_16;
  logic [6:0][2:0] digits_16;

  always_comb begin
    lead = 4'd11;
    for (int b = 1; b < 12; b++) begin
      if (total[b]) begin
        lead = 4'(11 - b);
      end
    end
  end

  assign normalized = total << lead;

  for (genvar k = 0; k < 7; k++) begin : gen_recode
    if (k == 0) begin : gen_first
      assign digits[k] = booth_digit({normalized[1:0], 1'b0});
    end else if (k == 6) begin : gen_last
      assign digits[k] = booth_digit({2'b00, normalized[11]});
    end else begin : gen_next
      assign digits[k] = booth_digit(normalized[2*k+1:2*k-1]);
    end
  end

  dnr_pipe_reg #(.WIDTH(61)) u_stage16 (
    .clk     (clk),
    .reset   (reset),
    .enable  (advance),
    .scan_en (scan_en),
    .d       ({lead, normalized, seed_table[normalized[10:5]], square_table[normalized[10:5]],
               digits}),
    .q       ({shift_16, total_norm_16, seed_16, square_16, digits_16})
  );

  // STAGE 17: NEWTON STEP IN CARRY-SAVE FORM

  // R = (r * (2^22 - total_norm * r)) >> 17 is one Newton step from the
  // seed. It is formed as (r * 2^17 - total_norm * square) >> 12, so that
  // only one product lies on the path. Each Booth row carries the negated
  // digit of total_norm and an inverted sign bit, for which the last row
  // subtracts 2^16.
  localparam int ROWS   = 9;
  localparam int LEVELS = 4;

  logic [LEVELS:0][ROWS-1:0][WIDTH-1:0] tree;
  logic                           [6:0] negated;   // row k is -digit k
  logic                     [WIDTH-1:0] sum_17;
  logic                     [WIDTH-1:0] carry_17;
  logic                           [3:0] shift_17;
  logic                          [11:0] total_norm_17;

  for (genvar k = 0; k < 7; k++) begin : gen_row
    logic [15:0] chosen;
    logic [16:0] row;

    assign negated[k] = ~digits_16[k][2];
    assign chosen = ({16{digits_16[k][0]}} & {1'b0, square_16}) |
                    ({16{digits_16[k][1]}} & {square_16, 1'b0});
    assign row = {~negated[k], chosen ^ {16{negated[k]}}};

    // The +1 of a negated row sits in the free low bits of the next row.
    if (k == 0) begin : gen_first
      assign tree[0][k] = WIDTH'(row);
    end else begin : gen_next
      assign tree[0][k] = (WIDTH'(row) << (2 * k)) | (WIDTH'(negated[k-1]) << (2 * k - 2));
    end
  end

  assign tree[0][7] = (WIDTH'({1'b1, seed_16}) << 17) | (WIDTH'(negated[6]) << 12);
  assign tree[0][8] = sign_offset();

  for (genvar l = 0; l < LEVELS; l++) begin : gen_level
    localparam int IN = rows_after(ROWS, l);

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

  dnr_pipe_reg #(.WIDTH(2 * WIDTH + 16)) u_stage17 (
    .clk     (clk),
    .reset   (reset),
    .enable  (advance),
    .scan_en (scan_en),
    .d       ({tree[LEVELS][0], tree[LEVELS][1], shift_16, total_norm_16}),
    .q       ({sum_17, carry_17, shift_17, total_norm_17})
  );

  // STAGE 18: RECIPROCAL

  logic [WIDTH-1:0] refined;

  assign refined = sum_17 + carry_17;

  dnr_pipe_reg #(.WIDTH(29)) u_stage18 (
    .clk     (clk),
    .reset   (reset),
    .enable  (advance),
    .scan_en (scan_en),
    .d       ({refined[24:12], shift_17, total_norm_17}),
    .q       ({reciprocal, shift, total_norm})
  );

endmodule
