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

  // STAGE 9: WRAP COUNT AND FRACTION PRODUCT

  logic [14:0] residue;   // e + 512, modulo 2^15
  logic  [4:0] wrap_index;
  logic  [3:0] wraps;
  logic [25:0] fraction;
  logic  [3:0] wraps_9;
  logic [15:0] fraction_9;

  // Only n & 31 is used, so e is formed modulo 2^15, which still holds its
  // full range of +-15,345.
  assign residue = wrap_m1 * phase0 - wrap_m0 * phase1 + 15'd512;
  assign wrap_index = residue[14:10];
  assign wraps = unwrap_table[wrap_index];

  assign fraction = phase0 * scale;

  dnr_pipe_reg #(.WIDTH(20)) u_stage9 (
    .clk     (clk),
    .reset   (reset),
    .enable  (advance),
    .scan_en (scan_en),
    .d       ({wraps, fraction[25:10]}),
    .q       ({wraps_9, fraction_9})
  );

  // STAGE 10: WHOLE WRAPS

  logic [15:0] distance_next;

  // The low ten bits of k0 * 1024 * scale are zero, so the shift by ten
  // moves onto the fraction product alone.
  assign distance_next = wraps_9 * scale + fraction_9;

  dnr_pipe_reg #(.WIDTH(16)) u_stage10 (
    .clk     (clk),
    .reset   (reset),
    .enable  (advance),
    .scan_en (scan_en),
    .d       (distance_next),
    .q       (distance)
  );

endmodule
