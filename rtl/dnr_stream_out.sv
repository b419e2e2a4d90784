// Result framing, output register and the two-entry skid buffer behind it.
module dnr_stream_out (
  input  logic        clk,
  input  logic        reset,
  input  logic        advance,
  input  logic        scan_en,

  input  logic        result_valid,     // stage 22
  input  logic        result_first,
  input  logic        result_last,
  input  logic [47:0] result_data,      // {Q1, I1, Q0, I0}

  input  logic        m_axis_tready,
  output logic        m_axis_tvalid,
  output logic [47:0] m_axis_tdata,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,

  output logic        skid_room,
  output logic        output_empty
);

  // STAGE 23
  logic        valid_23;
  logic [49:0] beat_23;                 // {last, first, data}

  dnr_pipe_reg #(
    .WIDTH     (1),
    .HAS_RESET (1'b1)
  ) u_valid_23 (
    .clk     (clk),
    .reset   (reset),
    .enable  (advance),
    .scan_en (scan_en),
    .d       (result_valid),
    .q       (valid_23)
  );

  dnr_pipe_reg #(
    .WIDTH (50)
  ) u_beat_23 (
    .clk     (clk),
    .reset   (reset),
    .enable  (advance),
    .scan_en (scan_en),
    .d       ({result_last, result_first, result_data}),
    .q       (beat_23)
  );

  // HANDSHAKE
  logic       incoming;
  logic       load_output;
  logic [1:0] count;                    // skid buffer entries
  logic       skid_used;
  logic       pop;
  logic       push;
  logic [1:0] count_next;

  assign incoming    = advance & valid_23;
  assign load_output = ~m_axis_tvalid | m_axis_tready;
  assign skid_used   = count != 2'd0;
  assign pop         = load_output & skid_used;
  assign push        = incoming & ~(load_output & ~skid_used);
  assign count_next  = count + 2'(push) - 2'(pop);

  // Room means that the skid buffer still holds at most one entry after this cycle's
  // result arrives, even if the output register is not emptied.
  assign skid_room    = 3'(m_axis_tvalid) + 3'(count) + 3'(incoming) <= 3'd2;
  assign output_empty = ~valid_23 & ~m_axis_tvalid & ~skid_used;

  // OUTPUT REGISTER
  logic [49:0] skid_0;
  logic [49:0] skid_1;

  dnr_pipe_reg #(
    .WIDTH     (1),
    .HAS_RESET (1'b1)
  ) u_output_valid (
    .clk     (clk),
    .reset   (reset),
    .enable  (load_output),
    .scan_en (scan_en),
    .d       (skid_used | incoming),
    .q       (m_axis_tvalid)
  );

  dnr_pipe_reg #(
    .WIDTH (50)
  ) u_output (
    .clk     (clk),
    .reset   (reset),
    .enable  (load_output),
    .scan_en (scan_en),
    .d       (skid_used ? skid_0 : beat_23),
    .q       ({m_axis_tlast, m_axis_tuser, m_axis_tdata})
  );

  // SKID BUFFER
  logic load_skid_0;
  logic load_skid_1;

  assign load_skid_0 = (pop & count == 2'd2) | (push & count_next == 2'd1);
  assign load_skid_1 = push & count_next == 2'd2;

  dnr_pipe_reg #(
    .WIDTH     (2),
    .HAS_RESET (1'b1)
  ) u_count (
    .clk     (clk),
    .reset   (reset),
    .enable  (push | pop),
    .scan_en (scan_en),
    .d       (count_next),
    .q       (count)
  );

  dnr_pipe_reg #(
    .WIDTH (50)
  ) u_skid_0 (
    .clk     (clk),
    .reset   (reset),
    .enable  (load_skid_0),
    .scan_en (scan_en),
    .d       (pop & count == 2'd2 ? skid_1 : beat_23),
    .q       (skid_0)
  );

  dnr_pipe_reg #(
    .WIDTH (50)
  ) u_skid_1 (
    .clk     (clk),
    .reset   (reset),
    .enable  (load_skid_1),
    .scan_en (scan_en),
    .d       (beat_23),
    .q       (skid_1)
  );

  // Overflow would drop a result
  assert property (@(posedge clk) disable iff (reset) !(push && !pop && count == 2'd2));

endmodule
