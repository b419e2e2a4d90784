// Simulation model of the fakeram7_256x32 single-port SRAM macro.
module fakeram7_256x32 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [31:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [31:0] wd_in;
  input             clk;
  input             ce_in;

  reg [31:0] memory [0:255];

  // PIN MONITOR
  // Accesses go to the testbench's macro_pins package when the bench is built with DNR_MACRO_PINS.
`ifdef DNR_MACRO_PINS
  int pin_monitor = -1;

  initial pin_monitor = macro_pins::attach($sformatf("%m"));

  always @(posedge clk) macro_pins::note(pin_monitor, ce_in, we_in);
`endif

  // A write also reads the old word at its address, as the macro does.
  // Read data is X after a cycle without access because the macro does not hold it.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= {32{1'bx}};
    end
  end

endmodule
