// Integrated clock gate for one register group of at most 32 flip-flops.
module dnr_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,      // forces the gate open so a stalled stage still resets
  input  logic scan_en,
  output logic gated_clk
);

  logic gate_enable;

  assign gate_enable = enable | reset;

  ICGx4_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
