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

  // SEED TABLE
  // Entry i serves total_norm 2048 + 32i to 2079 + 32i and is the rounded
  // 2^21 / (2064 + 32i). Every entry lies in 514 to 1016, so bit 9 is
  // implied.

  logic [63:0][8:0] seed_table;

  for (genvar i = 0; i < 64; i++) begin : gen_seed
    localparam int MIDDLE = 2064 + 32 * i;

    assign seed_table[i] = 9'((2 ** 22 + MIDDLE) / (2 * MIDDLE));
  end

  // STAGE 16: NORMALIZE AND LOOK UP

  logic  [3:0] lead;
  logic [11:0] normalized;
  logic  [8:0] seed;
  logic  [3:0] shift_16;
  logic [11:0] total_norm_16;
  logic  [8:0] seed_16;

  always_comb begin
    lead = 4'd11;
    for (int b = 1; b < 12; b++) begin
      if (total[b]) begin
        lead = 4'(11 - b);
      end
    end
  end

  assign normalized = total << lead;
  assign seed = seed_table[normalized[10:5]];

  dnr_pipe_reg #(.WIDTH(25)) u_stage16 (
    .clk     (clk),
    .reset   (reset),
    .enable  (advance),
    .scan_en (scan_en),
    .d       ({lead, normalized, seed}),
    .q       ({shift_16, total_norm_16, seed_16})
  );

  // STAGE 17: NEWTON RESIDUAL

  // total_norm * seed lies within 2^21 +- 16,384, so its low 16 bits
  // determine it. The inverted bits 15:6 are 2^21 - total_norm * seed - 1,
  // shifted right by six, as a 10-bit signed number.
  logic [15:0] seed_product;
  logic  [9:0] residual_17;
  logic  [3:0] shift_17;
  logic [11:0] total_norm_17;
  logic  [8:0] seed_17;

  assign seed_product = total_norm_16 * {1'b1, seed_16};

  dnr_pipe_reg #(.WIDTH(35)) u_stage17 (
    .clk     (clk),
    .reset   (reset),
    .enable  (advance),
    .scan_en (scan_en),
    .d       ({~seed_product[15:6], shift_16, total_norm_16, seed_16}),
    .q       ({residual_17, shift_17, total_norm_17, seed_17})
  );

  // STAGE 18: NEWTON STEP

  logic [15:0] correction;   // 2^15 + residual
  logic [25:0] refined;

  assign correction = {~residual_17[9], {5{residual_17[9]}}, residual_17};
  assign refined = {1'b1, seed_17} * correction;

  dnr_pipe_reg #(.WIDTH(29)) u_stage18 (
    .clk     (clk),
    .reset   (reset),
    .enable  (advance),
    .scan_en (scan_en),
    .d       ({refined[23:11], shift_17, total_norm_17}),
    .q       ({reciprocal, shift, total_norm})
  );

endmodule
