// Sum of the tap weights of one window.
module dnr_weight_sum #(
  parameter int TAPS = 9
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                advance,
  input  logic                scan_en,
  input  logic [TAPS-1:0][7:0] weight,
  output logic          [11:0] total
);

  logic [11:0] total_next;

  always_comb begin
    total_next = '0;
    for (int t = 0; t < TAPS; t++) begin
      total_next = total_next + 12'(weight[t]);
    end
  end

  dnr_pipe_reg #(.WIDTH(12)) u_stage15 (
    .clk     (clk),
    .reset   (reset),
    .enable  (advance),
    .scan_en (scan_en),
    .d       (total_next),
    .q       (total)
  );

endmodule
