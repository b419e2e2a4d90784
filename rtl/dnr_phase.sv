// Phase of both modulation frequencies.
module dnr_phase (
  input  logic               clk,
  input  logic               reset,
  input  logic               advance,
  input  logic               scan_en,
  input  logic signed [11:0] in_i0,
  input  logic signed [11:0] in_q0,
  input  logic signed [11:0] in_i1,
  input  logic signed [11:0] in_q1,
  output logic        [9:0]  phase0,
  output logic        [9:0]  phase1
);

  dnr_cordic u_cordic_f0 (
    .clk     (clk),
    .reset   (reset),
    .advance (advance),
    .scan_en (scan_en),
    .in_i    (in_i0),
    .in_q    (in_q0),
    .phase   (phase0)
  );

  dnr_cordic u_cordic_f1 (
    .clk     (clk),
    .reset   (reset),
    .advance (advance),
    .scan_en (scan_en),
    .in_i    (in_i1),
    .in_q    (in_q1),
    .phase   (phase1)
  );

endmodule
