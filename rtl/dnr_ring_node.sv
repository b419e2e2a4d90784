// Configuration ring node with one register stage between ring input and output.
module dnr_ring_node #(
  parameter logic [3:0] NODE_ID  = 4'hD,
  parameter int         TAPS     = 9,
  parameter logic [3:0] REVISION = 4'd1
) (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        scan_en,

  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  output logic        reg_write,
  output logic [7:0]  reg_address,
  output logic [15:0] reg_write_data,
  input  logic [15:0] reg_read_data
);

  localparam logic [1:0] OP_READ     = 2'd0;
  localparam logic [1:0] OP_WRITE    = 2'd1;
  localparam logic [1:0] OP_RESPONSE = 2'd2;

  logic expect_data;    // next valid flit is the data flit of a packet
  logic read_packet;    // current packet is a read request for this node
  logic write_packet;   // current packet is a write for this node

  // FLIT DECODE
  logic header_valid;
  logic data_valid;
  logic header_for_node;
  logic header_read;
  logic header_write;

  assign header_valid    = ring_in_valid & ~expect_data;
  assign data_valid      = ring_in_valid & expect_data;
  assign header_for_node = ring_in_data[15:12] == NODE_ID;
  assign header_read     = header_for_node && ring_in_data[11:10] == OP_READ;
  assign header_write    = header_for_node && ring_in_data[11:10] == OP_WRITE;

  // REGISTER ACCESS
  assign reg_write      = data_valid & write_packet & ~ring_reset;
  assign reg_write_data = ring_in_data;

  // OUTGOING FLIT
  logic [15:0] next_data;
  logic        access_error;

  always_comb begin
    next_data = ring_in_data;
    if (header_valid && header_read) begin
      next_data[11:10] = OP_RESPONSE;
    end
    if (data_valid && read_packet) begin
      next_data    = reg_read_data;
      next_data[5] = reg_read_data[5] | (reg_address == 8'h02 && access_error);
    end
  end

  // NODE REGISTERS
  logic gated_clk;

  dnr_clock_gate u_gate (
    .clk       (ring_clk),
    .enable    (ring_in_valid | ring_out_valid),
    .reset     (ring_reset),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
      expect_data    <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
      if (ring_in_valid) begin
        expect_data <= ~expect_data;
      end
    end
  end

  // Output data is loaded whether or not the flit is valid, because ring_out_valid qualifies it.
  always_ff @(posedge gated_clk) begin
    ring_out_data <= next_data;
    if (header_valid) begin
      reg_address  <= ring_in_data[7:0];
      read_packet  <= header_read;
      write_packet <= header_write;
    end
  end

  // ACCESS ERROR
  // The terms are taken in the cycle after a data flit, from the node's own registers.
  if (REVISION >= 4'd1) begin : gen_access_error
    logic packet_done;
    logic address_mapped;
    logic access_set;
    logic access_clear;

    assign packet_done    = ring_out_valid & ~expect_data;
    assign address_mapped = reg_address <= 8'h02
                          || (reg_address >= 8'h04 && reg_address <= 8'h0A)
                          || (reg_address >= 8'h10 && reg_address < 8'(8'h20 + TAPS))
                          || (reg_address >= 8'h40 && reg_address <= 8'h5F);
    assign access_set     = packet_done && (((read_packet || write_packet) && !address_mapped)
                                            || (write_packet && reg_address == 8'h00));
    assign access_clear   = packet_done && write_packet && reg_address == 8'h02 && ring_out_data[5];

    always_ff @(posedge ring_clk) begin
      if (ring_reset) begin
        access_error <= 1'b0;
      end else if (access_set) begin
        access_error <= 1'b1;
      end else if (access_clear) begin
        access_error <= 1'b0;
      end
    end
  end else begin : gen_no_access_error
    assign access_error = 1'b0;
  end

endmodule
