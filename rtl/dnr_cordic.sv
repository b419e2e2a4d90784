// CORDIC vectoring of one frequency's I and Q into a 10-bit phase.
module dnr_cordic (
  input  logic               clk,
  input  logic               reset,
  input  logic               advance,
  input  logic               scan_en,
  input  logic signed [11:0] in_i,
  input  logic signed [11:0] in_q,
  output logic        [9:0]  phase
);

  localparam logic [15:0] ANGLE [12] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326,
    16'd163,  16'd81,   16'd41,   16'd20,   16'd10,  16'd5
  };

  // Register width of y after each pair of micro-rotations. These are the
  // extremes over all 2^24 inputs (|y| <= 8192, 1977, 577, 149, 39), so the
  // upper bits dropped here are copies of the sign.
  localparam int Y_BITS [5] = '{14, 12, 11, 9, 7};

  // Width of y after the first rotation of each pair (|y| <= 8192, 4096,
  // 1091, 297, 75), in which its sign is taken.
  localparam int Y_MIDDLE_BITS [5] = '{14, 13, 12, 10, 8};

  // Sum of four 16-bit terms and three single bits: two carry-save levels, one add
  function automatic logic [15:0] add_four(logic [15:0] a, logic [15:0] b, logic [15:0] c,
                                           logic [15:0] d, logic [2:0] bits);
    logic [15:0] sum_1;
    logic [15:0] carry_1;
    logic [15:0] sum_2;
    logic [15:0] carry_2;

    sum_1   = a ^ b ^ c;
    carry_1 = {((a[14:0] & b[14:0]) | (a[14:0] & c[14:0]) | (b[14:0] & c[14:0])), bits[0]};
    sum_2   = sum_1 ^ carry_1 ^ d;
    carry_2 = {((sum_1[14:0] & carry_1[14:0]) | (sum_1[14:0] & d[14:0]) |
                (carry_1[14:0] & d[14:0])), bits[1]};
    return sum_2 + carry_2 + 16'(bits[2]);
  endfunction

  logic        [14:0] x_stage [2:7];   // never negative, below 19,100
  logic signed [15:0] y_stage [2:7];
  logic        [15:0] z_stage [2:7];

  // STAGE 2: FOLD INTO THE RIGHT HALF-PLANE

  logic               fold;
  logic        [11:0] fold_x;   // 0 to 2048
  logic signed [12:0] fold_y;
  logic               fold_2;
  logic        [11:0] fold_x_2;
  logic signed [12:0] fold_y_2;

  assign fold   = in_i[11];
  assign fold_x = fold ? -in_i : in_i;
  assign fold_y = fold ? -13'(in_q) : 13'(in_q);

  dnr_pipe_reg #(.WIDTH(26)) u_stage2 (
    .clk     (clk),
    .reset   (reset),
    .enable  (advance),
    .scan_en (scan_en),
    .d       ({fold, fold_x, fold_y}),
    .q       ({fold_2, fold_x_2, fold_y_2})
  );

  assign x_stage[2] = {1'b0, fold_x_2, 2'b00};
  assign y_stage[2] = {fold_y_2[12], fold_y_2, 2'b00};
  assign z_stage[2] = {fold_2, 15'd0};

  // STAGES 3 TO 7: MICRO-ROTATIONS 0 TO 9

  // The first rotation of a pair turns by the sign of y from the register.
  // The second rotation is formed both ways from the stage inputs, each as
  // one carry-save sum and one carry-propagate add, and the sign of the
  // middle y picks one. A shift of a sum is the sum of the shifts plus the
  // carry out of the bits shifted away, which is added at the bottom.
  for (genvar p = 0; p < 5; p++) begin : gen_pair
    localparam int FIRST    = 2 * p;
    localparam int SECOND   = 2 * p + 1;
    localparam int WIDTH    = Y_BITS[p];
    localparam int MIDDLE   = Y_MIDDLE_BITS[p];
    localparam int X_LOW    = (p == 4) ? 10 : 0;   // stage 8 only needs x >> 10

    logic        [15:0] x_in;
    logic signed [15:0] y_in;
    logic               back;           // first rotation turns back (y < 0)
    logic signed [15:0] x_term;         // x middle = x_in + x_term + x_carry
    logic signed [15:0] y_term;         // y middle = y_in + y_term + y_carry
    logic               x_carry;
    logic               y_carry;
    logic        [15:0] y_middle;
    logic [SECOND:0]    x_low;
    logic [SECOND:0]    y_low;
    logic        [15:0] x_plus;         // second rotation turns forward
    logic        [15:0] y_plus;
    logic        [15:0] z_plus;
    logic        [15:0] x_minus;        // second rotation turns back
    logic        [15:0] y_minus;
    logic        [15:0] z_minus;
    logic               second_back;
    logic    [14:X_LOW] x_q;
    logic   [WIDTH-1:0] y_q;
    logic        [15:0] z_q;

    assign x_in = {1'b0, x_stage[p+2]};
    assign y_in = y_stage[p+2];
    assign back = y_in[15];

    assign x_term  = back ? ~(y_in >>> FIRST) : y_in >>> FIRST;
    assign y_term  = back ? signed'(x_in >>> FIRST) : ~signed'(x_in >>> FIRST);
    assign x_carry = back;
    assign y_carry = ~back;

    assign y_middle = y_in + y_term + 16'(y_carry);
    assign second_back = y_middle[MIDDLE-1];

    assign x_low = x_in[SECOND-1:0] + x_term[SECOND-1:0] + SECOND'(x_carry);
    assign y_low = y_in[SECOND-1:0] + y_term[SECOND-1:0] + SECOND'(y_carry);

    assign x_plus  = add_four(x_in, x_term, y_in >>> SECOND, y_term >>> SECOND,
                              {y_low[SECOND], 1'b0, x_carry});
    assign x_minus = add_four(x_in, x_term, ~(y_in >>> SECOND), ~(y_term >>> SECOND),
                              {~y_low[SECOND], 1'b1, x_carry});
    assign y_plus  = add_four(y_in, y_term, ~(signed'(x_in) >>> SECOND), ~(x_term >>> SECOND),
                              {~x_low[SECOND], 1'b1, y_carry});
    assign y_minus = add_four(y_in, y_term, signed'(x_in) >>> SECOND, x_term >>> SECOND,
                              {x_low[SECOND], 1'b0, y_carry});

    assign z_plus  = z_stage[p+2] + (back ? 16'(ANGLE[SECOND] - ANGLE[FIRST]) :
                                            16'(ANGLE[SECOND] + ANGLE[FIRST]));
    assign z_minus = z_stage[p+2] - (back ? 16'(ANGLE[SECOND] + ANGLE[FIRST]) :
                                            16'(ANGLE[SECOND] - ANGLE[FIRST]));

    dnr_pipe_reg #(.WIDTH(15 - X_LOW + WIDTH + 16)) u_stage (
      .clk     (clk),
      .reset   (reset),
      .enable  (advance),
      .scan_en (scan_en),
      .d       (second_back ? {x_minus[14:X_LOW], y_minus[WIDTH-1:0], z_minus} :
                              {x_plus[14:X_LOW], y_plus[WIDTH-1:0], z_plus}),
      .q       ({x_q, y_q, z_q})
    );

    assign x_stage[p+3] = 15'(x_q) << X_LOW;
    assign y_stage[p+3] = 16'(signed'(y_q));
    assign z_stage[p+3] = z_q;
  end

  // STAGE 8: MICRO-ROTATIONS 10 AND 11, ROUNDING

  logic signed [15:0] x_last_shift;
  logic signed [15:0] y_last;
  logic        [15:0] z_ahead;    // rotation 11 turns forward
  logic        [15:0] z_behind;   // rotation 11 turns back
  logic         [9:0] phase_next;

  assign x_last_shift = {1'b0, x_stage[7]} >>> 10;
  assign y_last = y_stage[7][15] ? y_stage[7] + x_last_shift : y_stage[7] - x_last_shift;

  // Both rotation angles and the rounding half are folded into one constant
  // for each pair of directions, so z is added once and the late sign of y
  // only selects.
  assign z_ahead  = z_stage[7] + (y_stage[7][15] ? 16'd27 : 16'd47);
  assign z_behind = z_stage[7] + (y_stage[7][15] ? 16'd17 : 16'd37);
  assign phase_next = y_last[15] ? z_behind[15:6] : z_ahead[15:6];

  dnr_pipe_reg #(.WIDTH(10)) u_stage8 (
    .clk     (clk),
    .reset   (reset),
    .enable  (advance),
    .scan_en (scan_en),
    .d       (phase_next),
    .q       (phase)
  );

endmodule
