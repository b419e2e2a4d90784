`timescale 1ns / 1ps

module fourstate_tb;

  localparam logic [3:0] NODE = 4'hD;

  // DUT
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        s_axis_tvalid = 1'b0;
  wire         s_axis_tready;
  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tuser = 1'b0;
  logic        s_axis_tlast = 1'b0;
  wire         m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  wire  [47:0] m_axis_tdata;
  wire         m_axis_tuser;
  wire         m_axis_tlast;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b1;
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  wire         ring_out_valid;
  wire  [15:0] ring_out_data;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  potoroo_dnr dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  always #0.5 core_clk = ~core_clk;

  initial begin
    #3.3;
    forever #10 ring_clk = ~ring_clk;
  end

  // FAULTS
  // +bad=core_x or ring_x holds that reset pin unknown, +bad=core_skip or ring_skip never lowers it.
  // Either must make the check fail.
  reg [8*16-1:0] bad = "";

  // CHECKS
  // After the power-on reset no control output may be unknown in any cycle.
  integer errors = 0;
  integer core_judged = 0;
  integer ring_judged = 0;
  bit     core_judging = 1'b0;
  bit     ring_judging = 1'b0;

  task automatic report(input string what, input integer count);
    errors = errors + 1;
    if (errors <= 10) $display("FOURSTATE FAIL at %0.1f ns: %0s (%0d)", $realtime, what, count);
  endtask

  always @(posedge core_clk)
    if (core_judging) begin
      core_judged = core_judged + 1;
      if ($isunknown(s_axis_tready)) report("s_axis_tready unknown, core cycle", core_judged);
      if ($isunknown(m_axis_tvalid)) report("m_axis_tvalid unknown, core cycle", core_judged);
      if ($isunknown(m_axis_tuser)) report("m_axis_tuser unknown, core cycle", core_judged);
      if ($isunknown(m_axis_tlast)) report("m_axis_tlast unknown, core cycle", core_judged);
    end

  always @(posedge ring_clk)
    if (ring_judging) begin
      ring_judged = ring_judged + 1;
      if ($isunknown(ring_out_valid)) report("ring_out_valid unknown, ring cycle", ring_judged);
    end

  // STREAM SOURCE
  // Each pixel is held until taken, about one cycle in eight idle. A start of frame comes every
  // 32 pixels, which is one 8 x 4 stripe, and first after each restart.
  bit     source_on = 1'b0;
  bit     source_restart = 1'b0;
  integer source_index = 0;
  integer accepted = 0;

  always @(posedge core_clk)
    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
      accepted = accepted + 1;
      source_index = source_index + 1;
    end

  always @(negedge core_clk) begin
    if (source_restart) begin
      source_index = 0;
      source_restart = 1'b0;
    end
    if (!source_on) begin
      s_axis_tvalid <= 1'b0;
    end else if (s_axis_tvalid !== 1'b1 || s_axis_tready === 1'b1) begin
      s_axis_tvalid <= ($urandom % 8) != 0;
      s_axis_tdata <= {$urandom, $urandom};
      s_axis_tuser <= (source_index % 32) == 0;
      s_axis_tlast <= (source_index % 8) == 7;
    end
  end

  // RESULT SINK
  bit     hold_ready_low = 1'b0;
  integer results = 0;

  always @(posedge core_clk)
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) results = results + 1;

  always @(negedge core_clk) m_axis_tready <= !hold_ready_low && ($urandom % 4) != 0;

  // RING DRIVER
  task automatic ring_packet(input [1:0] op, input [7:0] addr, input [15:0] data);
    @(negedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_data <= {NODE, op, 2'b00, addr};
    @(negedge ring_clk);
    ring_in_data <= data;
    @(negedge ring_clk);
    ring_in_valid <= 1'b0;
  endtask

  task automatic ring_reads(input integer count);
    logic [7:0] addr;
    repeat (count) begin
      addr = $urandom % 96;
      ring_packet(2'd0, addr, 16'h0000);
    end
  endtask

  // W 8, H 4, right border, committed
  task automatic configure_small();
    ring_packet(2'd1, 8'h04, 16'd7);
    ring_packet(2'd1, 8'h05, 16'd3);
    ring_packet(2'd1, 8'h06, 16'd2);
    ring_packet(2'd1, 8'h01, 16'd1);
    repeat (10) @(posedge ring_clk);
  endtask

  // RESETS
  task automatic drive_core_reset(input logic level);
    if (bad == "core_x") core_rst_n = 1'bx;
    else if (bad == "core_skip") core_rst_n = 1'b1;
    else core_rst_n = level;
  endtask

  task automatic drive_ring_reset(input logic level);
    if (bad == "ring_x") ring_rst_n = 1'bx;
    else if (bad == "ring_skip") ring_rst_n = 1'b1;
    else ring_rst_n = level;
  endtask

  task automatic core_reset_pulse();
    @(negedge core_clk);
    drive_core_reset(1'b0);
    repeat (4) @(negedge core_clk);
    drive_core_reset(1'b1);
  endtask

  task automatic ring_reset_pulse();
    @(negedge ring_clk);
    drive_ring_reset(1'b0);
    repeat (4) @(negedge ring_clk);
    drive_ring_reset(1'b1);
  endtask

  // MAIN
  integer stale = 0;

  initial begin
    if ($value$plusargs("bad=%s", bad)) $display("fourstate: bad reset input %0s", bad);

    // Power on with every register unknown. The ring reset comes first, so that the request flag
    // which the core samples after its own reset is already cleared.
    repeat (20) @(posedge ring_clk);
    ring_reset_pulse();
    core_reset_pulse();

    // Judging starts on the second edge after each pin has risen, because the internal resets may
    // hold until the third.
    repeat (2) @(posedge core_clk);
    core_judging = 1'b1;
    repeat (2) @(posedge ring_clk);
    ring_judging = 1'b1;

    // small stripes under random back-pressure
    configure_small();
    source_on = 1'b1;
    fork
      ring_reads(8);
      repeat (600) @(posedge core_clk);
    join

    // core reset with the pipeline stalled and the source offering into the reset
    hold_ready_low = 1'b1;
    repeat (60) @(posedge core_clk);
    fork
      core_reset_pulse();
      begin
        repeat (2) @(negedge core_clk);
        source_on = 1'b0;
      end
    join
    repeat (10) @(posedge core_clk);
    hold_ready_low = 1'b0;

    // No result may leave before a pixel has entered since the reset.
    fork
      configure_small();
      repeat (100) begin
        @(posedge core_clk);
        if (m_axis_tvalid !== 1'b0) stale = stale + 1;
      end
    join
    if (stale != 0) report("m_axis_tvalid after a core reset without input, cycles", stale);
    source_restart = 1'b1;
    source_on = 1'b1;
    repeat (400) @(posedge core_clk);

    // ring reset under ring traffic
    fork
      ring_reads(6);
      begin
        repeat (3) @(posedge ring_clk);
        ring_reset_pulse();
      end
    join
    repeat (200) @(posedge core_clk);

    // both resets at their minimum length
    source_on = 1'b0;
    fork
      ring_reset_pulse();
      core_reset_pulse();
    join
    repeat (4) @(posedge ring_clk);
    configure_small();
    source_restart = 1'b1;
    source_on = 1'b1;
    fork
      ring_reads(6);
      repeat (400) @(posedge core_clk);
    join

    $display("fourstate: %0d core and %0d ring cycles judged, %0d pixels accepted, %0d results taken",
             core_judged, ring_judged, accepted, results);
    if (accepted == 0 || results == 0) report("no traffic passed the block", 0);
    if (errors == 0) begin
      $display("FOURSTATE PASS");
      $finish;
    end
    $display("FOURSTATE FAIL: %0d errors", errors);
    $fatal(1);
  end

endmodule
