`timescale 1ns / 1ps

module scan_shift_tb #(
  parameter int TABLE_CHAINS = 0,  // rows of the chain table
  parameter int RING_CHAINS = 0    // bit N set when the table puts chain N on ring_clk
);

  localparam int CHAINS = 16;
  localparam realtime PERIOD = 10.0;  // core_clk
  localparam realtime RING_PERIOD = 12.0;
  localparam int MAX_LENGTH = 4096;
  localparam int PATTERN_CYCLES = 320;
  localparam int RUN = 32;
  localparam int ZERO_RUN = 96;  // first cycle of the zero run, which the one run follows
  localparam int MAX_CYCLES = MAX_LENGTH + PATTERN_CYCLES;

  // DUT
  logic        core_clk = 1'b1;
  logic        ring_clk = 1'b1;
  wire         s_axis_tready;
  wire         m_axis_tvalid;
  wire  [47:0] m_axis_tdata;
  wire         m_axis_tuser;
  wire         m_axis_tlast;
  wire         ring_out_valid;
  wire  [15:0] ring_out_data;
  wire  [15:0] scan_in;
  wire  [15:0] scan_out;

  potoroo_dnr dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (64'd0),
    .s_axis_tuser  (1'b0),
    .s_axis_tlast  (1'b0),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b0),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .ring_clk      (ring_clk),
    .ring_rst_n    (1'b1),
    .ring_in_valid (1'b0),
    .ring_in_data  (16'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  // Both clocks start high, so the first edge is a falling one and the
  // stimulus for the first rising edge is set up half a period ahead.
  // ring_clk runs at 12 ns here rather than the 10 ns of shift mode. The
  // netlist has no delays, so only a different period makes a chain that is
  // shifted by the wrong clock drop or repeat bits.
  always #(PERIOD / 2) core_clk = ~core_clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  // CHAIN MAP
  logic [CHAINS-1:0] ring_chains;

  initial begin
    if (TABLE_CHAINS != CHAINS) begin
      $fatal(1, "the chain table gives %0d chains, the block has %0d", TABLE_CHAINS, CHAINS);
    end
    if (RING_CHAINS < 0 || RING_CHAINS >= 1 << CHAINS) begin
      $fatal(1, "ring chain mask %0h names chains the block does not have", RING_CHAINS);
    end
  end
  assign ring_chains = RING_CHAINS[CHAINS-1:0];

  // CHAIN LENGTHS
  int length [CHAINS];
  bit listed [CHAINS];
  int cycles = PATTERN_CYCLES;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      listed[chain] = $value$plusargs($sformatf("length_%0d=%%d", chain), length[chain]) != 0;
      if (listed[chain] && length[chain] > 0 && length[chain] <= MAX_LENGTH) begin
        cycles = length[chain] + PATTERN_CYCLES > cycles ? length[chain] + PATTERN_CYCLES : cycles;
      end
    end
  end

  // PATTERN
  // Every chain gets its own LFSR seed, so a short between two chains shows.
  logic [CHAINS-1:0] pattern [MAX_CYCLES];

  initial begin
    logic [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h1 + 32'h9E37_79B9 * (chain + 1);
      for (int cycle = 0; cycle < MAX_CYCLES; cycle++) begin
        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
        if (cycle >= ZERO_RUN && cycle < ZERO_RUN + RUN) begin
          pattern[cycle][chain] = 1'b0;
        end else if (cycle >= ZERO_RUN + RUN && cycle < ZERO_RUN + 2 * RUN) begin
          pattern[cycle][chain] = 1'b1;
        end else begin
          pattern[cycle][chain] = state[0];
        end
      end
    end
  end

  // SHIFT
  // Each domain drives and samples its own chains on the falling edge.
  logic [CHAINS-1:0] core_in = '0;
  logic [CHAINS-1:0] ring_in = '0;
  logic [CHAINS-1:0] core_seen [MAX_CYCLES];
  logic [CHAINS-1:0] ring_seen [MAX_CYCLES];
  int core_cycle = 0;
  int ring_cycle = 0;

  assign scan_in = (core_in & ~ring_chains) | (ring_in & ring_chains);

  always @(negedge core_clk) begin
    if (core_cycle < cycles) begin
      core_seen[core_cycle] <= scan_out;
      core_in <= pattern[core_cycle];
      core_cycle <= core_cycle + 1;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_cycle < cycles) begin
      ring_seen[ring_cycle] <= scan_out;
      ring_in <= pattern[ring_cycle];
      ring_cycle <= ring_cycle + 1;
    end
  end

  function automatic logic seen(int chain, int cycle);
    return ring_chains[chain] ? ring_seen[cycle][chain] : core_seen[cycle][chain];
  endfunction

  // Bits that differ from the pattern delayed by the given cycles and inverted if asked.
  function automatic int errors(int chain, int delay, logic invert);
    int count = 0;
    for (int cycle = delay; cycle < cycles; cycle++) begin
      if (seen(chain, cycle) !== (pattern[cycle - delay][chain] ^ invert)) begin
        count++;
      end
    end
    return count;
  endfunction

  // CHECK
  // The bit driven in cycle n shows at scan_out in cycle n + length, inverted
  // once by every SDFHx1 on the chain.
  initial begin
    int passed = 0;
    int failed = 0;
    int wrong;
    string clock;
    string polarity;
    string found;
    logic invert;

    wait (core_cycle == cycles && ring_cycle == cycles);
    #(PERIOD);

    for (int chain = 0; chain < CHAINS; chain++) begin
      clock = ring_chains[chain] ? "ring_clk" : "core_clk";
      if (!listed[chain] || length[chain] <= 0 || length[chain] > MAX_LENGTH) begin
        $display("chain %2d  %s  FAIL  no usable length given", chain, clock);
        failed++;
        continue;
      end

      invert = length[chain][0];
      polarity = invert ? "inverted" : "true";
      wrong = errors(chain, length[chain], invert);
      if (wrong == 0) begin
        $display("chain %2d  %s  %4d flops  PASS  out after %0d cycles, %s", chain, clock,
                 length[chain], length[chain], polarity);
        passed++;
        continue;
      end

      found = "no delayed copy of the pattern";
      for (int delay = 0; delay <= cycles - PATTERN_CYCLES / 2; delay++) begin
        if (errors(chain, delay, 1'b0) == 0) begin
          found = $sformatf("pattern out after %0d cycles, true", delay);
          break;
        end
        if (errors(chain, delay, 1'b1) == 0) begin
          found = $sformatf("pattern out after %0d cycles, inverted", delay);
          break;
        end
      end
      $display("chain %2d  %s  %4d flops  FAIL  %0d of %0d bits wrong, %s", chain, clock,
               length[chain], wrong, cycles - length[chain], found);
      failed++;
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $fatal(1, "scan shift failed");
    end
    $finish;
  end

endmodule
