// Line buffer SRAM of 256 words of 32 bits around fakeram7_256x32.
module dnr_sram_256x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data       // valid in the cycle after the read only
);

  // The macro is disabled during scan shift so that shifting never writes it.
  logic       chip_enable;
  logic [7:0] address;

  assign chip_enable = (read_enable | write_enable) & ~scan_en;
  assign address     = write_enable ? write_address : read_address;

  fakeram7_256x32 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (chip_enable)
  );

  // One access a cycle outside scan shift
  assert property (@(posedge clk) disable iff (scan_en) !(read_enable && write_enable));

endmodule
