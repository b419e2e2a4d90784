// Metal revision 1 logic of the ring node, at its register boundary, for TAPS = 5.
module access_error_patch (
  input  wire [7:0] reg_address_qn,
  input  wire       read_packet_qn,
  input  wire       write_packet_qn,
  input  wire       ring_out_valid_qn,
  input  wire       expect_data_qn,
  input  wire       ring_out_data_5_qn,
  input  wire       ring_reset_qn,
  input  wire       access_error_qn,
  input  wire       ring_in_valid,
  input  wire       next_data_4,
  input  wire       next_data_5,
  output wire       access_error_d,
  output wire       data_4_d,
  output wire       data_5_d
);

  // REGISTER VALUES
  // Every flip-flop of the block has only QN.
  wire [7:0] reg_address  = ~reg_address_qn;
  wire       read_packet  = ~read_packet_qn;
  wire       write_packet = ~write_packet_qn;
  wire       packet_done  = ~ring_out_valid_qn & expect_data_qn;
  wire       data_valid   = ring_in_valid & ~expect_data_qn;
  wire       access_error = ~access_error_qn;

  // ACCESS ERROR
  wire address_mapped = reg_address <= 8'h02
                     || (reg_address >= 8'h04 && reg_address <= 8'h0A)
                     || (reg_address >= 8'h10 && reg_address <= 8'h24)
                     || (reg_address >= 8'h40 && reg_address <= 8'h5F);
  wire access_set     = packet_done && (((read_packet || write_packet) && !address_mapped)
                                        || (write_packet && reg_address == 8'h00));
  wire access_clear   = packet_done && write_packet && reg_address == 8'h02 && ~ring_out_data_5_qn;

  assign access_error_d = ring_reset_qn & (access_set | (access_error & ~access_clear));

  // READ DATA
  // Bit 4 of ID (0x00) is the metal revision, and bit 5 of STATUS (0x02) the
  // access error. Both were 0 in release 1.2, so each is an OR into the old
  // next state of the outgoing flit.
  wire read_data = data_valid & read_packet;

  assign data_4_d = next_data_4 | (read_data && reg_address == 8'h00);
  assign data_5_d = next_data_5 | (read_data && reg_address == 8'h02 && access_error);

endmodule
