// Reset pin synchronizer: active-low pin in, active-high synchronous reset out.
module dnr_reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  output logic reset
);

  logic first_stage;

  // The pin is sampled like data, so every flip-flop here can be a scan flip-flop.
  always_ff @(posedge clk) begin
    first_stage <= ~reset_pin_n;
    reset       <= first_stage;
  end

endmodule
