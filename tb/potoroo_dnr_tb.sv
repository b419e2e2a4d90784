// MACRO PINS
// The SRAM models in sim/models post each access here when built with DNR_MACRO_PINS, as
// tb/run_bench.sh does. The bench takes them at the next falling edge of core_clk. Sign-off
// builds with the kit's models, which carry no monitor, so the macro checks do not run there.
package macro_pins;
  localparam int SLOTS = 8;
  string paths[SLOTS];
  int    attached = 0;
  bit [SLOTS-1:0] read_now = '0;
  bit [SLOTS-1:0] write_now = '0;
  bit [SLOTS-1:0] unknown_now = '0;

  function automatic int attach(string path);
    if (attached == SLOTS) return -1;
    paths[attached] = path;
    attached++;
    return attached - 1;
  endfunction

  function automatic void note(int index, logic ce, logic we);
    if (index < 0) return;
    if (ce === 1'b1 && we === 1'b1) write_now[index] = 1'b1;
    else if (ce === 1'b1 && we === 1'b0) read_now[index] = 1'b1;
    else if (ce !== 1'b0) unknown_now[index] = 1'b1;
  endfunction
endpackage

module potoroo_dnr_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LATENCY = 24;
  localparam int DRAIN = 26;          // s_axis_tready low after the flush slots
  localparam logic [3:0] NODE = 4'hD;
  localparam int IMAGE_SIZE = 128;  // every shadow register lies below 0x60

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_WIDTH = 8'h04;
  localparam logic [15:0] FRAMING_BITS = 16'h001C;  // eol_early, eol_missing, sof_mid
  localparam logic [15:0] ACCESS_ERROR = 16'h0020;

  // DUT
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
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
  logic        ring_rst_n = 1'b0;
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

  // A -G option reaches only the bench, so tb/run_taps5.sh and tb/run_taps9.sh pick the design's TAPS
  // through DNR_TAPS. Sign-off builds without it, so the design keeps its default.
`ifdef DNR_TAPS
  defparam dut.TAPS = `DNR_TAPS;
`endif

  // RUN SETTINGS
  string  test_name = "workload";
  string  cases_root = "tests/cases";
  string  cases_dir = "";
  string  vec_name = "";
  int     seed = 1;
  real    period_ns = 1.0;
  real    core_half_ns = 0.5;
  real    ring_half_ns = 10.0;
  real    ring_phase_ns = 3.3;
  int     taps = 0;                 // from the ID register, 0 until read
  int     revision = -1;            // metal revision from the ID register, -1 until read
  bit     stall_mode = 1'b0;
  bit     skid_mode = 1'b0;
  bit     access_after = 1'b0;
  bit     commit_reset_after = 1'b0;
  longint watchdog_cycles = 3_000_000;

  // ERRORS
  int    error_count = 0;
  string error_queue[$];

  function automatic void fail(string msg);
    error_queue.push_back(msg);
  endfunction

  // The bench waits on clock edges and a few named events, never on expressions. The simulator
  // evaluates every waited expression in every step, and that dominated the run time.
  always @(posedge core_clk)
    while (error_queue.size() > 0) begin
      error_count++;
      $display("BENCH FAIL at %0.1f ns: %s", $realtime, error_queue.pop_front());
      if (error_count >= 10) begin
        $display("BENCH FAIL: stopped after %0d errors", error_count);
        $finish;
      end
    end

  // RANDOM NUMBERS
  longint unsigned rng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random_below(int unsigned limit);
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return (limit == 0) ? 0 : int'(rng_state[47:16] % limit);
  endfunction

  // REGISTER MAP
  function automatic logic [15:0] field_mask(int addr);
    if (addr == 4) return 16'h01FF;
    if (addr == 5) return 16'h03FF;
    if (addr == 6) return 16'h0003;
    if (addr == 7) return 16'h00FF;
    if (addr == 8) return 16'h000F;
    if (addr == 9) return 16'h00FF;
    if (addr == 10) return 16'hFFFF;
    if (addr >= 'h10 && addr <= 'h1F) return 16'h003F;
    if (addr >= 'h20 && addr < 'h20 + taps) return 16'h003F;
    if (addr >= 'h40 && addr <= 'h5F) return 16'h000F;
    return 16'h0000;
  endfunction

  function automatic logic [15:0] id_value();
    return 16'hD500 | 16'(revision) << 4 | 16'(taps);
  endfunction

  // Addresses that a read request or a write may use without setting access_error (ID: read only)
  function automatic bit address_mapped(int addr);
    return addr <= 'h02 || (addr >= 'h04 && addr <= 'h0A) || (addr >= 'h10 && addr < 'h20 + taps) ||
           (addr >= 'h40 && addr <= 'h5F);
  endfunction

  function automatic logic [15:0] reset_value(int addr);
    int tap;
    if (addr == 4) return 16'd511;
    if (addr == 5) return 16'd959;
    if (addr == 6) return 16'd3;
    if (addr == 9) return 16'h0011;
    if (addr == 10) return 16'hFFFF;
    if (addr >= 'h10 && addr <= 'h1F) return 16'(63 - 4 * (addr - 'h10));
    if (addr >= 'h20 && addr < 'h20 + taps) begin
      tap = addr - 'h20;
      if (taps == 5) return (tap == 2) ? 16'd63 : 16'd32;
      if (tap == 4) return 16'd63;
      return (tap % 2 == 1) ? 16'd32 : 16'd16;
    end
    return 16'h0000;
  endfunction

  // VECTORS
  logic [63:0] pix_data[$];
  bit          pix_user[$];
  bit          pix_last[$];
  longint      pix_cycle[$];
  logic [47:0] res_data[$];
  bit          res_user[$];
  bit          res_last[$];
  int          res_k[$];
  logic [7:0]  cfg_addr[$];
  logic [15:0] cfg_data[$];

  int    blk_number[$];
  string blk_file[$];
  int    blk_pix_first[$];
  int    blk_pix_count[$];
  int    blk_res_first[$];
  int    blk_res_count[$];
  int    blk_cfg_first[$];
  int    blk_cfg_count[$];
  bit    blk_commit[$];
  int    blk_sof[$];
  bit    blk_plain[$];      // one whole stripe that starts at its start of frame
  int    blk_width[$];
  int    blk_height[$];
  bit    blk_left[$];
  bit    blk_right[$];
  bit    blk_main_live[$];
  bit    blk_alt_live[$];
  logic [15:0] image_store[$];   // working settings of each block
  logic [15:0] shadow_store[$];  // shadow set after each block's writes

  // ring and stream actions of each block, in file order
  typedef enum int {ACT_PAUSE, ACT_STATUS, ACT_CLEAR, ACT_CORE_RESET} action_kind_t;
  action_kind_t act_kind[$];
  int    act_pixels[$];
  int    act_value[$];          // results left at a pause, STATUS value, or mask written
  int    blk_act_first[$];
  int    blk_act_count[$];
  int    blk_end_status[$];     // STATUS read after the last pixel, -1 if not given
  int    blk_received[int];

  // generated blocks: pixels from the xorshift64 generator, results by CRC and sample words
  bit          blk_generated[$];
  logic [31:0] blk_crc[$];
  logic [31:0] blk_crc_state[int];
  logic [49:0] sample_word[longint];
  int          sample_k[longint];

  logic [15:0] model_shadow[IMAGE_SIZE];
  logic [15:0] model_work[IMAGE_SIZE];

  function automatic int ncols_of(int b);
    return blk_width[b] - (blk_left[b] ? 0 : 1) - (blk_right[b] ? 0 : 1);
  endfunction

  function automatic logic [15:0] image_of(int b, int addr);
    return image_store[b * IMAGE_SIZE + addr];
  endfunction

  function automatic logic [15:0] shadow_of(int b, int addr);
    return shadow_store[b * IMAGE_SIZE + addr];
  endfunction

  function automatic string block_name(int b);
    return $sformatf("%s stripe %0d", blk_file[b], blk_number[b]);
  endfunction

  function automatic void open_block(int number, string file);
    blk_number.push_back(number);
    blk_file.push_back(file);
    blk_pix_first.push_back(pix_data.size());
    blk_pix_count.push_back(0);
    blk_res_first.push_back(res_data.size());
    blk_res_count.push_back(0);
    blk_cfg_first.push_back(cfg_addr.size());
    blk_cfg_count.push_back(0);
    blk_commit.push_back(1'b0);
    blk_main_live.push_back(1'b1);
    blk_alt_live.push_back(1'b1);
    blk_act_first.push_back(act_kind.size());
    blk_act_count.push_back(0);
    blk_generated.push_back(1'b0);
    blk_crc.push_back('0);
  endfunction

  function automatic void close_block();
    int b = blk_number.size() - 1;
    int w, h, sof;
    for (int a = 0; a < IMAGE_SIZE; a++) begin
      image_store.push_back(model_work[a]);
      shadow_store.push_back(model_shadow[a]);
    end
    w = int'(model_work[4][8:0]) + 1;
    h = int'(model_work[5][9:0]) + 1;
    blk_width.push_back(w);
    blk_height.push_back(h);
    blk_left.push_back(model_work[6][0]);
    blk_right.push_back(model_work[6][1]);
    blk_pix_count[b] = pix_data.size() - blk_pix_first[b];
    if (!blk_generated[b]) blk_res_count[b] = res_data.size() - blk_res_first[b];
    blk_cfg_count[b] = cfg_addr.size() - blk_cfg_first[b];
    blk_act_count[b] = act_kind.size() - blk_act_first[b];
    blk_end_status.push_back(end_status(b));
    sof = -1;
    for (int i = 0; i < blk_pix_count[b] && sof < 0; i++)
      if (pix_user[blk_pix_first[b] + i]) sof = i;
    blk_sof.push_back(sof);
    blk_plain.push_back(sof >= 0 && blk_pix_count[b] - sof == w * h && blk_res_count[b] == ncols_of(b) * h);
    for (int i = 0; i < blk_res_count[b] && !blk_generated[b]; i++)
      if (res_k[blk_res_first[b] + i] >= blk_pix_count[b] || res_k[blk_res_first[b] + i] < -1)
        fail($sformatf("%s: result %0d names pixel %0d, outside the block",
                       block_name(b), i, res_k[blk_res_first[b] + i]));
  endfunction

  // STATUS read after a pause at the block's last pixel, before any clear
  function automatic int end_status(int b);
    int last_pause = -1;
    for (int a = blk_act_first[b]; a < blk_act_first[b] + blk_act_count[b]; a++) begin
      if (act_kind[a] == ACT_PAUSE) last_pause = act_pixels[a];
      if (act_kind[a] == ACT_STATUS && last_pause == blk_pix_count[b]) return act_value[a];
      if (act_kind[a] == ACT_CLEAR && last_pause == blk_pix_count[b]) return -1;
    end
    return -1;
  endfunction

  function automatic void add_action(action_kind_t kind, int pixels, int value);
    act_kind.push_back(kind);
    act_pixels.push_back(pixels);
    act_value.push_back(value);
  endfunction

  function automatic logic [63:0] xorshift(logic [63:0] state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  // Same pixels as generated_stripe() of the model: a word and a selector a pixel. Selector bits
  // 1:0 at 0 copy I0 and Q0 from the left neighbour, else bits 3:2 at 0 from the pixel above.
  function automatic void generate_pixels(logic [63:0] seed, int count);
    int width = int'(model_work[4][8:0]) + 1;
    int base = pix_data.size();
    int x;
    logic [63:0] state = seed;
    logic [63:0] word;
    for (int p = 0; p < count; p++) begin
      x = p % width;
      state = xorshift(state);
      word = state;
      state = xorshift(state);
      if (x > 0 && state[1:0] == 2'b00) word[23:0] = pix_data[base + p - 1][23:0];
      else if (p >= width && state[3:2] == 2'b00) word[23:0] = pix_data[base + p - width][23:0];
      pix_data.push_back(word);
      pix_user.push_back(p == 0);
      pix_last.push_back(x == width - 1);
      pix_cycle.push_back(-1);
    end
  endfunction

  function automatic void load_cases(string name);
    int fd, n, line_number, in_block, user, last, k, number, ordinal, count;
    bit core_reset_due;
    string line, word, path;
    logic [63:0] value;
    logic [7:0] addr;
    logic [15:0] data;
    logic [31:0] crc;

    path = {cases_dir, "/", name, ".vec"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    for (int a = 0; a < IMAGE_SIZE; a++) begin
      model_shadow[a] = reset_value(a);
      model_work[a] = reset_value(a);
    end
    in_block = 0;
    line_number = 0;
    core_reset_due = 1'b0;
    while ($fgets(line, fd) > 0) begin
      line_number++;
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") continue;
      n = $sscanf(line, "%s", word);
      if (word == "stripe") begin
        n = $sscanf(line, "%s %d", word, number);
        // every block of the reset file expects both domains reset just before it
        if (name == "reset")
          for (int a = 0; a < IMAGE_SIZE; a++) begin
            model_shadow[a] = reset_value(a);
            model_work[a] = reset_value(a);
          end
        open_block(number, name);
        in_block = 1;
      end else if (!in_block) begin
        fail($sformatf("%s line %0d: record outside a stripe block", path, line_number));
      end else if (word == "cfg") begin
        n = $sscanf(line, "%s %h %h", word, addr, data);
        cfg_addr.push_back(addr);
        cfg_data.push_back(data);
        if (addr < IMAGE_SIZE) model_shadow[addr] = data & field_mask(addr);
      end else if (word == "commit") begin
        blk_commit[blk_commit.size() - 1] = 1'b1;
        model_work = model_shadow;
      end else if (word == "pix") begin
        n = $sscanf(line, "%s %h %d %d", word, value, user, last);
        pix_data.push_back(value);
        pix_user.push_back(user != 0);
        pix_last.push_back(last != 0);
        pix_cycle.push_back(-1);
      end else if (word == "res") begin
        n = $sscanf(line, "%s %h %d %d %d", word, value, user, last, k);
        if (n != 5) fail($sformatf("%s line %0d: short res record", path, line_number));
        res_data.push_back(value[47:0]);
        res_user.push_back(user != 0);
        res_last.push_back(last != 0);
        res_k.push_back(k);
      end else if (word == "pause") begin
        n = $sscanf(line, "%s %d %d", word, k, count);
        if (n != 3) fail($sformatf("%s line %0d: short pause record", path, line_number));
        add_action(ACT_PAUSE, k, count);
      end else if (word == "status" || word == "clear") begin
        n = $sscanf(line, "%s %h", word, data);
        if (n != 2) fail($sformatf("%s line %0d: short %s record", path, line_number, word));
        add_action(word == "status" ? ACT_STATUS : ACT_CLEAR, 0, int'(data));
      end else if (word == "core_reset") begin
        add_action(ACT_CORE_RESET, 0, 0);
        core_reset_due = 1'b1;
      end else if (word == "gen") begin
        n = $sscanf(line, "%s %h %d", word, value, count);
        if (n != 3) fail($sformatf("%s line %0d: short gen record", path, line_number));
        generate_pixels(value, count);
      end else if (word == "crc") begin
        n = $sscanf(line, "%s %h %d", word, crc, count);
        if (n != 3) fail($sformatf("%s line %0d: short crc record", path, line_number));
        blk_generated[blk_generated.size() - 1] = 1'b1;
        blk_crc[blk_crc.size() - 1] = crc;
        blk_res_count[blk_res_count.size() - 1] = count;
      end else if (word == "sample") begin
        n = $sscanf(line, "%s %d %h %d %d %d", word, ordinal, value, user, last, k);
        if (n != 6) fail($sformatf("%s line %0d: short sample record", path, line_number));
        sample_word[longint'(blk_number.size() - 1) << 32 | longint'(ordinal)] = {last[0], user[0], value[47:0]};
        sample_k[longint'(blk_number.size() - 1) << 32 | longint'(ordinal)] = k;
      end else if (word == "end") begin
        close_block();
        in_block = 0;
        // the working registers of later blocks start from their reset values
        if (core_reset_due)
          for (int a = 0; a < IMAGE_SIZE; a++) model_work[a] = reset_value(a);
        core_reset_due = 1'b0;
      end else begin
        fail($sformatf("%s line %0d: unknown record '%s'", path, line_number, word));
      end
    end
    $fclose(fd);
    if (in_block) fail($sformatf("%s: last stripe block has no end", path));
    if (blk_number.size() == 0) fail($sformatf("%s holds no stripe block", path));
  endfunction

  // CORE MONITOR STATE
  longint cycle = 0;
  int     core_low_edges = 0;
  int     core_high_edges = 0;
  int     core_last_low = 0;
  bit     core_quiet = 1'b0;
  bit     core_reset_acted = 1'b0;
  longint s_hs_count = 0;
  realtime last_accept_ns = 0;
  longint last_accept_cycle = 0;
  int     offer_index = -1;
  bit     offer_taken = 1'b0;
  event   accepted;
  int     active_blk = -1;
  longint last_ready_low = -1000;
  longint last_out_idle = -1000;
  longint last_on_time = -1000;
  longint last_progress = 0;
  bit     held_valid = 1'b0;
  logic [49:0] held_word = '0;

  int     exp_res[$];
  int     exp_alt[$];
  int     exp_blk[$];

  longint lat_count = 0;
  int     lat_min = 1 << 30;
  int     lat_max = 0;
  longint lat_loose = 0;
  longint border_count = 0;
  longint border_timed = 0;
  int     border_min = 1 << 30;
  int     border_max = 0;
  longint results_checked = 0;

  // single-cycle ready lows, newest cycle in bit 0
  logic [7:0] ready_history = '0;
  logic [7:0] empty_history = '0;
  logic [7:0] offered_history = '0;
  logic [7:0] refused_history = '0;
  int     single_lows = 0;
  int     single_low_stalls = 0;

  int     blk_on_time[int];     // results that left exactly LATENCY cycles after their pixel or slot
  realtime blk_start_ns[int];
  realtime blk_end_ns[int];
  int     seam_offset[int];     // image column of a seam stripe's column 0
  int     seam_cover[int];

  // SCHEDULED STALLS
  longint stall_start[$];
  longint stall_end[$];
  bit     hold_ready_low = 1'b0;
  int     random_stall_left = 0;

  function automatic void schedule_stall(longint start, int length);
    stall_start.push_back(start);
    stall_end.push_back(start + length - 1);
  endfunction

  function automatic int stall_length();
    int pick = random_below(8);
    if (pick < 4) return 1;
    if (pick < 6) return 2 + random_below(2);
    return 4 + random_below(60);
  endfunction

  // Row ends and stripe ends get stalls spread over the next 27 cycles, so that every stage
  // holds a replica, idle or flush slot during some stall.
  function automatic void note_pixel_for_stalls(int p);
    int b = active_blk;
    int index, w;
    if (!stall_mode || b < 0 || blk_sof[b] < 0) return;
    index = p - blk_pix_first[b] - blk_sof[b];
    w = blk_width[b];
    if (index < 0) return;
    if (index % w == w - 1 && random_below(2) == 0)
      schedule_stall(cycle + 1 + random_below(27), stall_length());
    if (index == w * blk_height[b] - 1)
      for (int i = 0; i < 3; i++)
        schedule_stall(cycle + 1 + random_below(w + 28), stall_length());
  endfunction

  // Skid runs stall for one or two cycles from two cycles before to two cycles after the expected
  // handshake of a stripe's first result and of every row's last result, the source never pausing.
  int skid_stalls = 0;

  function automatic void schedule_skid(longint due);
    schedule_stall(due + skid_stalls % 5 - 2, 1 + (skid_stalls / 5) % 2);
    skid_stalls++;
  endfunction

  function automatic void note_pixel_for_skid(int p);
    int b = active_blk;
    int index, w, h, c_first, e;
    if (!skid_mode || b < 0 || blk_sof[b] < 0) return;
    index = p - blk_pix_first[b] - blk_sof[b];
    w = blk_width[b];
    h = blk_height[b];
    c_first = blk_left[b] ? 0 : 1;
    e = (blk_right[b] || w % 2 == 1) ? 1 : 0;
    if (index < 0 || index >= w * h) return;

    // first result
    if (h > 1 && index == w + c_first + 1) schedule_skid(cycle + LATENCY);
    if (h == 1 && index == w - 1) schedule_skid(cycle + e + c_first + 2 + LATENCY);

    // row ends, the last from the flush row
    if (index % w == w - 1 && index >= w) schedule_skid(cycle + (blk_right[b] ? 1 : 0) + LATENCY);
    if (index == w * h - 1) schedule_skid(cycle + flush_slots(b) + LATENCY);
  endfunction

  function automatic bit stalled_at(longint at);
    bit low = 1'b0;
    while (stall_end.size() > 0 && stall_end[0] < at) begin
      void'(stall_start.pop_front());
      void'(stall_end.pop_front());
    end
    foreach (stall_start[i])
      if (stall_start[i] <= at && at <= stall_end[i]) low = 1'b1;
    if (!stall_mode) return low;
    if (random_stall_left > 0) begin
      random_stall_left--;
      low = 1'b1;
    end else begin
      case (random_below(1000)) inside
        [0:19]:  low = 1'b1;
        [20:24]: begin random_stall_left = 1 + random_below(3); low = 1'b1; end
        [25:26]: begin random_stall_left = 20 + random_below(130); low = 1'b1; end
        default: ;
      endcase
    end
    return low;
  endfunction

  // RESULT CHECK
  int exp_index[$];        // ordinal of the expected result in its block
  int blk_alt_of[int];     // block whose results are the old-settings alternative

  function automatic string place_text(int b, int i);
    int ncols;
    if (!blk_plain[b]) return $sformatf("result %0d", i);
    ncols = ncols_of(b);
    return $sformatf("result %0d (x %0d, y %0d)", i, (blk_left[b] ? 0 : 1) + i % ncols, i / ncols);
  endfunction

  function automatic bit result_matches(int r);
    if (r < 0) return 1'b0;
    if (m_axis_tuser !== res_user[r] || m_axis_tlast !== res_last[r]) return 1'b0;
    return m_axis_tdata === res_data[r];
  endfunction

  // Cycle of the replica or flush slot that completes a border window in a whole stripe, and
  // of the last pixel before it. Without a stall in between the slot follows at a known distance.
  function automatic longint border_slot_cycle(int b, int i, output longint anchor);
    int w = blk_width[b], h = blk_height[b], ncols = ncols_of(b);
    int x = (blk_left[b] ? 0 : 1) + i % ncols, y = i / ncols;
    int first = blk_pix_first[b] + blk_sof[b];
    anchor = -1;
    if (!blk_plain[b]) return -1;
    if (y < h - 1) begin
      anchor = pix_cycle[first + (y + 1) * w + w - 1];
      return anchor + 1;
    end
    anchor = pix_cycle[first + w * h - 1];
    return anchor + 1 + ((blk_right[b] || w % 2 == 1) ? 1 : 0) + x + 1;
  endfunction

  // CRC-32 as zlib computes it, over {tlast, tuser, tdata} in seven bytes, low bit first
  function automatic logic [31:0] crc_update(logic [31:0] crc, logic [55:0] value);
    bit feedback;
    for (int i = 0; i < 56; i++) begin
      feedback = crc[0] ^ value[i];
      crc = crc >> 1;
      if (feedback) crc ^= 32'hEDB8_8320;
    end
    return crc;
  endfunction

  // Completing pixel of a result of a whole stripe, -1 for a replica or flush slot
  function automatic int completing_pixel(int b, int i);
    int w = blk_width[b], h = blk_height[b], ncols = ncols_of(b);
    int x = (blk_left[b] ? 0 : 1) + i % ncols, y = i / ncols;
    if (x + 1 < w && y + 1 < h) return blk_sof[b] + (y + 1) * w + x + 1;
    return -1;
  endfunction

  function automatic void check_generated(int b, int i);
    longint key = longint'(b) << 32 | longint'(i);
    int ncols = ncols_of(b);
    logic [49:0] word = {m_axis_tlast, m_axis_tuser, m_axis_tdata};
    logic [31:0] crc;
    if (m_axis_tuser !== (i == 0) || m_axis_tlast !== (i % ncols == ncols - 1))
      fail($sformatf("%s %s: user %0d last %0d", block_name(b), place_text(b, i), m_axis_tuser, m_axis_tlast));
    if (sample_word.exists(key) && word !== sample_word[key])
      fail($sformatf("%s %s: expected %h user %0d last %0d, got %h user %0d last %0d",
                     block_name(b), place_text(b, i), sample_word[key][47:0], sample_word[key][48],
                     sample_word[key][49], m_axis_tdata, m_axis_tuser, m_axis_tlast));
    if (sample_k.exists(key) && sample_k[key] != completing_pixel(b, i))
      fail($sformatf("%s %s: the vectors name pixel %0d as completing, the bench %0d",
                     block_name(b), place_text(b, i), sample_k[key], completing_pixel(b, i)));
    crc = (i == 0) ? 32'hFFFF_FFFF : blk_crc_state[b];
    crc = crc_update(crc, {6'b0, word});
    blk_crc_state[b] = crc;
    if (i == blk_res_count[b] - 1) begin
      if (~crc !== blk_crc[b])
        fail($sformatf("%s: CRC-32 of its %0d results is %h, expected %h", block_name(b), i + 1, ~crc, blk_crc[b]));
      else
        $display("%s: CRC-32 %h over %0d results matches", block_name(b), ~crc, i + 1);
    end
  endfunction

  int result_blk = -1;     // block of the result just checked

  function automatic void check_result();
    int r, alt, b, i, k, latency, used, alt_count;
    longint s_cycle, anchor;
    bit clean, main_ok, alt_ok;
    if (exp_res.size() == 0) begin
      fail($sformatf("unexpected result %h user %0d last %0d (stale or extra)",
                     m_axis_tdata, m_axis_tuser, m_axis_tlast));
      return;
    end
    r = exp_res.pop_front();
    alt = exp_alt.pop_front();
    b = exp_blk.pop_front();
    i = exp_index.pop_front();
    result_blk = b;
    blk_end_ns[b] = $realtime;
    results_checked++;
    blk_received[b] = blk_received.exists(b) ? blk_received[b] + 1 : 1;

    used = r;
    if (blk_generated[b]) begin
      check_generated(b, i);
      k = completing_pixel(b, i);
    end else begin
      main_ok = result_matches(r);
      if (!blk_alt_of.exists(b)) begin
        if (!main_ok)
          fail($sformatf("%s %s: expected %h user %0d last %0d, got %h user %0d last %0d",
                         block_name(b), place_text(b, i), res_data[r], res_user[r], res_last[r],
                         m_axis_tdata, m_axis_tuser, m_axis_tlast));
      end else begin
        // Both lists stay candidates until a result contradicts one of them.
        alt_ok = result_matches(alt);
        if (!main_ok) blk_main_live[b] = 1'b0;
        if (!alt_ok) blk_alt_live[b] = 1'b0;
        if (!main_ok && alt_ok) used = alt;
        if (!blk_main_live[b] && !blk_alt_live[b]) begin
          fail($sformatf("%s result %0d: got %h user %0d last %0d, which fits neither the new settings nor the old ones with the results before it",
                         block_name(b), i, m_axis_tdata, m_axis_tuser, m_axis_tlast));
          blk_main_live[b] = 1'b1;
          blk_alt_live[b] = 1'b1;
        end
        alt_count = blk_res_count[blk_alt_of[b]];
        if ((!blk_main_live[b] || i + 1 >= blk_res_count[b]) && (!blk_alt_live[b] || i + 1 >= alt_count))
          while (exp_blk.size() > 0 && exp_blk[0] == b) begin
            void'(exp_res.pop_front());
            void'(exp_alt.pop_front());
            void'(exp_blk.pop_front());
            void'(exp_index.pop_front());
          end
      end
      if (used < 0) return;
      k = res_k[used];
    end

    // The skid buffer is known empty once the output has gone idle after the last low ready,
    // and nothing stalls while ready stays high, so only then must the latency be exact.
    clean = last_out_idle > last_ready_low + 2;
    if (k >= 0) begin
      s_cycle = pix_cycle[blk_pix_first[b] + k];
      if (s_cycle < 0) begin
        fail($sformatf("%s %s arrived before pixel %0d was accepted", block_name(b), place_text(b, i), k));
        return;
      end
      latency = int'(cycle - s_cycle);
      if (latency == LATENCY) begin
        last_on_time = cycle;
        blk_on_time[b]++;
      end
      if (clean && s_cycle - 2 > last_ready_low) begin
        lat_count++;
        if (latency < lat_min) lat_min = latency;
        if (latency > lat_max) lat_max = latency;
        if (latency != LATENCY)
          fail($sformatf("%s %s: latency %0d cycles from pixel %0d, expected %0d",
                         block_name(b), place_text(b, i), latency, k, LATENCY));
      end else begin
        lat_loose++;
        if (latency < LATENCY)
          fail($sformatf("%s %s: latency %0d cycles, below %0d", block_name(b), place_text(b, i), latency, LATENCY));
      end
    end else if (used == r) begin
      border_count++;
      s_cycle = border_slot_cycle(b, i, anchor);
      if (anchor >= 0 && cycle - s_cycle == LATENCY) blk_on_time[b]++;
      if (anchor >= 0 && clean && anchor - 2 > last_ready_low) begin
        latency = int'(cycle - s_cycle);
        border_timed++;
        if (latency < border_min) border_min = latency;
        if (latency > border_max) border_max = latency;
      end
    end

    if (seam_offset.exists(b))
      seam_cover[(i / ncols_of(b)) * 4096 + seam_offset[b] + (blk_left[b] ? 0 : 1) + i % ncols_of(b)]++;
  endfunction

  // A pixel offered in the middle of a row of a whole stripe is refused only in a stall, since
  // replica and idle slots fall before column 0 and the drain before the start of frame.
  function automatic bit mid_row_offer();
    int b = active_blk;
    int index, w;
    if (!s_axis_tvalid || offer_index < 0 || b < 0) return 1'b0;
    if (!blk_plain[b] || blk_sof[b] < 0) return 1'b0;
    index = offer_index - blk_pix_first[b] - blk_sof[b];
    w = blk_width[b];
    return index > 0 && index < w * blk_height[b] && index % w != 0;
  endfunction

  // A single-cycle ready low with the skid buffer empty must not stall the pipeline. The low sits
  // in bit 5 of the history, with ready high in the cycle before it and the five after it, and a
  // mid-row pixel offered in each of those five. The buffer is known empty when, after the ready
  // low before, the output went idle or a result left exactly LATENCY cycles after its pixel.
  function automatic void check_single_low();
    bit offered = mid_row_offer();
    ready_history = {ready_history[6:0], m_axis_tready};
    empty_history = {empty_history[6:0], last_out_idle > last_ready_low + 2 || last_on_time > last_ready_low + 2};
    offered_history = {offered_history[6:0], offered};
    refused_history = {refused_history[6:0], offered && !s_axis_tready};
    if (ready_history[6:5] != 2'b10 || ready_history[4:0] != 5'b11111 || !empty_history[5]) return;
    if (offered_history[4:0] != 5'b11111) return;
    single_lows++;
    if (refused_history[4:0] != 0) begin
      single_low_stalls++;
      fail($sformatf("s_axis_tready low in mid-row (cycles %b after it) following a single-cycle m_axis_tready low at cycle %0d with the skid buffer empty",
                     refused_history[4:0], cycle - 5));
    end
  endfunction

  // CORE MONITOR
  // The internal reset takes two or three edges to assert and to release, so outputs are
  // judged quiet from the fifth edge after the pin falls to the second edge after it rises.
  always @(posedge core_clk) begin
    cycle++;

    if (!core_rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      if (core_low_edges > 0) core_last_low = core_low_edges;
      core_low_edges = 0;
      core_high_edges++;
    end
    core_quiet = (!core_rst_n && core_low_edges >= 5) ||
                 (core_rst_n && core_last_low >= 4 && core_high_edges <= 2);
    if (core_quiet) core_reset_acted = 1'b1;

    if (core_quiet) begin
      if (s_axis_tready) fail("s_axis_tready high while the core is in reset");
      if (m_axis_tvalid) fail("m_axis_tvalid high while the core is in reset");
    end else if (core_reset_acted) begin
      if (core_rst_n && held_valid) begin
        if (!m_axis_tvalid) fail("m_axis_tvalid fell before m_axis_tready");
        else if ({m_axis_tdata, m_axis_tuser, m_axis_tlast} !== held_word)
          fail($sformatf("m_axis word changed while waiting for ready: %h to %h",
                         held_word, {m_axis_tdata, m_axis_tuser, m_axis_tlast}));
      end

      if (s_axis_tvalid && s_axis_tready) begin
        if (offer_taken || offer_index < 0) fail("bench offered one pixel twice");
        else begin
          pix_cycle[offer_index] = cycle;
          last_accept_ns = $realtime;
          last_accept_cycle = cycle;
          if (offer_index == blk_pix_first[active_blk]) blk_start_ns[active_blk] = $realtime;
          note_pixel_for_stalls(offer_index);
          note_pixel_for_skid(offer_index);
          note_pixel_for_macros(offer_index);
        end
        offer_taken = 1'b1;
        -> accepted;
        s_hs_count++;
        last_progress = cycle;
      end

      if (m_axis_tvalid && m_axis_tready) begin
        result_blk = -1;
        check_result();
        note_result_for_macros(result_blk);
        last_progress = cycle;
      end

      if (core_rst_n && !hold_ready_low) check_single_low();
      else ready_history = '0;
    end

    held_valid = core_rst_n && m_axis_tvalid && !m_axis_tready;
    held_word = {m_axis_tdata, m_axis_tuser, m_axis_tlast};
    if (!m_axis_tready) last_ready_low = cycle;
    if (!m_axis_tvalid) last_out_idle = cycle;

    if (cycle > watchdog_cycles || cycle - last_progress > 40000) begin
      $display("BENCH FAIL at %0.1f ns: watchdog, %0d cycles in all, %0d since the last handshake or ring flit",
               $realtime, cycle, cycle - last_progress);
      $finish;
    end
  end

  // MACRO ACCESS CHECK
  // A memory slot at column x reads the three macros of the parity of x, and a slot of rows 0 to
  // H-1 writes them in the next cycle. Per stripe that is one read a macro for each slot of its
  // parity in rows 0 to H-1 and the flush row, and none for replica or idle slots. Between stripes
  // and in reset the macros are left alone.
  // The flush row reads only, although the specification has every memory slot write. Writing
  // there is harmless, so a flush row that writes at every memory slot passes as well, and one
  // that writes at some and not others fails.
  typedef enum int {MACRO_IDLE, MACRO_COUNTED, MACRO_FREE} macro_state_t;
  int     macro_of_slot[macro_pins::SLOTS] = '{default: -1};
  bit     macro_watched = 1'b0;
  macro_state_t macro_state = MACRO_IDLE;
  string  macro_idle_reason = "before the first start of frame";
  int     macro_blk = -1;
  bit     macro_from_sof = 1'b0;   // the open stripe started from an idle core at its block's start pixel
  int     macro_row_reads = -1;    // reads before the flush row in a counted stripe, else -1
  int     macro_reads[2] = '{0, 0};
  int     macro_writes[2] = '{0, 0};
  int     flush_written = 0;
  int     flush_unwritten = 0;
  bit [1:0] macro_read_last = '0;
  bit [1:0] macro_read_last_row = '0;
  longint macro_stripes = 0;
  longint macro_partials = 0;
  longint macro_free_stripes = 0;
  longint flush_rows_writing = 0;
  longint macro_total_reads = 0;
  longint macro_total_writes = 0;
  longint macro_idle_cycles = 0;
  string  parity_names[2] = '{"even", "odd"};

  // Memory slots of one parity among the first pixels slots of rows width wide
  function automatic int parity_slots(int width, int pixels, int parity);
    return (pixels / width) * ((width + 1 - parity) / 2) + (pixels % width + 1 - parity) / 2;
  endfunction

  function automatic void compare_macro_counts(int width, int read_pixels, int write_pixels, string why);
    int reads, writes;
    for (int p = 0; p < 2; p++) begin
      reads = parity_slots(width, read_pixels, p);
      writes = parity_slots(width, write_pixels, p);
      if (macro_reads[p] != reads || macro_writes[p] != writes)
        fail($sformatf("%s: %0d reads and %0d writes of the %s macros, expected %0d and %0d",
                       why, macro_reads[p], macro_writes[p], parity_names[p], reads, writes));
    end
  endfunction

  function automatic void note_pixel_for_macros(int p);
    int b = active_blk;
    if (!macro_watched || !pix_user[p] || macro_state != MACRO_IDLE) return;
    macro_blk = b;
    macro_from_sof = blk_sof[b] >= 0 && p == blk_pix_first[b] + blk_sof[b];
    macro_state = (macro_from_sof && blk_plain[b]) ? MACRO_COUNTED : MACRO_FREE;
    macro_row_reads = (macro_state == MACRO_COUNTED) ? blk_width[b] * blk_height[b] : -1;
    if (macro_state == MACRO_FREE) macro_free_stripes++;
    macro_reads = '{0, 0};
    macro_writes = '{0, 0};
    flush_written = 0;
    flush_unwritten = 0;
  endfunction

  // The last result of a whole stripe closes its count. A stripe that may have run with the
  // settings of another block is counted with the geometry of the list that its results fit.
  function automatic void note_result_for_macros(int b);
    int g = b;
    int w, h;
    if (macro_state != MACRO_COUNTED || b < 0 || b != macro_blk) return;
    if (exp_blk.size() > 0 && exp_blk[0] == b) return;
    if (blk_alt_of.exists(b) && !blk_main_live[b]) g = blk_alt_of[b];
    w = blk_width[g];
    h = blk_height[g];
    if (blk_alt_of.exists(b) && blk_main_live[b] && blk_alt_live[b] &&
        (blk_width[b] != blk_width[blk_alt_of[b]] || blk_height[b] != blk_height[blk_alt_of[b]])) begin
      macro_free_stripes++;
    end else if (!blk_plain[g] || w * h != macro_row_reads) begin
      macro_free_stripes++;
    end else begin
      if (flush_written > 0 && flush_unwritten > 0)
        fail($sformatf("%s: the flush row wrote the macros at %0d memory slots and not at %0d",
                       block_name(b), flush_written, flush_unwritten));
      if (flush_written > 0) flush_rows_writing++;
      compare_macro_counts(w, w * (h + 1), w * h + (flush_written > 0 ? w : 0), block_name(b));
      macro_stripes++;
    end
    macro_state = MACRO_IDLE;
    macro_idle_reason = $sformatf("after the last result of %s", block_name(b));
  endfunction

  // Counts of a stripe that is still open, once every accepted pixel has passed the macros
  function automatic void check_macro_partial(int b, int pixels, string why);
    if (!macro_watched) return;
    if (macro_blk != b || !macro_from_sof || macro_state == MACRO_IDLE) begin
      fail($sformatf("%s: no count of SRAM accesses is open for %s", why, block_name(b)));
      return;
    end
    compare_macro_counts(blk_width[b], pixels, pixels, $sformatf("%s, first %0d pixels of %s", why, pixels, block_name(b)));
    macro_partials++;
  endfunction

  always @(negedge core_clk) begin
    bit [5:0] reads, writes, unknown;
    bit [1:0] pair_read, pair_write, row_read;
    bit [2:0] group_read, group_write;
    bit armed;
    reads = '0;
    writes = '0;
    unknown = '0;
    for (int i = 0; i < macro_pins::attached; i++)
      if (macro_of_slot[i] >= 0) begin
        reads[macro_of_slot[i]] = macro_pins::read_now[i];
        writes[macro_of_slot[i]] = macro_pins::write_now[i];
        unknown[macro_of_slot[i]] = macro_pins::unknown_now[i];
      end
    macro_pins::read_now = '0;
    macro_pins::write_now = '0;
    macro_pins::unknown_now = '0;

    if (core_reset_acted && macro_watched) begin
      // the three macros of a parity
      for (int p = 0; p < 2; p++) begin
        group_read = {reads[4 + p], reads[2 + p], reads[p]};
        group_write = {writes[4 + p], writes[2 + p], writes[p]};
        if (!(group_read inside {3'b000, 3'b111}) || !(group_write inside {3'b000, 3'b111}))
          fail($sformatf("%s macros accessed apart at cycle %0d: reads %b, writes %b (dist, f1, f0)",
                         parity_names[p], cycle, group_read, group_write));
        pair_read[p] = reads[p];
        pair_write[p] = writes[p];
      end
      if (pair_read == 2'b11) fail($sformatf("even and odd macros both read at cycle %0d", cycle));
      if (unknown != 0 && (core_rst_n || core_quiet))
        fail($sformatf("SRAM ce_in or we_in unknown at cycle %0d (macros %b)", cycle, unknown));

      // A read of rows 0 to H-1 is written back in the next cycle. Outside a counted stripe a
      // read may belong to a flush row, so only the write is checked for its read.
      armed = core_rst_n && core_high_edges >= 4;
      if (armed)
        for (int p = 0; p < 2; p++) begin
          if (macro_read_last[p] && !pair_write[p] && macro_read_last_row[p])
            fail($sformatf("read of the %s macros at cycle %0d is not followed by a write", parity_names[p], cycle - 1));
          if (pair_write[p] && !macro_read_last[p])
            fail($sformatf("write of the %s macros at cycle %0d without a read in the cycle before", parity_names[p], cycle));
          if (macro_read_last[p] && !macro_read_last_row[p] && macro_state == MACRO_COUNTED) begin
            if (pair_write[p]) flush_written++;
            else flush_unwritten++;
          end
        end

      // stripe windows
      row_read = '0;
      if (core_quiet) begin
        if (pair_read != 0 || pair_write != 0)
          fail($sformatf("SRAM access at cycle %0d while the core is in reset (reads %b, writes %b, odd and even)",
                         cycle, pair_read, pair_write));
        macro_state = MACRO_IDLE;
        macro_idle_reason = "after a core reset";
      end else if (!core_rst_n) begin
        macro_state = MACRO_FREE;
      end else begin
        if (macro_state == MACRO_IDLE) begin
          macro_idle_cycles++;
          if (pair_read != 0 || pair_write != 0)
            fail($sformatf("SRAM access at cycle %0d with no stripe running, %s (reads %b, writes %b, odd and even)",
                           cycle, macro_idle_reason, pair_read, pair_write));
        end
        if (macro_state == MACRO_COUNTED && macro_reads[0] + macro_reads[1] < macro_row_reads) row_read = pair_read;
        for (int p = 0; p < 2; p++) begin
          macro_reads[p] += pair_read[p];
          macro_writes[p] += pair_write[p];
        end
      end
      macro_read_last = pair_read;
      macro_read_last_row = row_read;
      macro_total_reads += $countones(pair_read);
      macro_total_writes += $countones(pair_write);
    end
  end

  // Monitor slot to macro: 2 * unit + parity, with units f0, f1 and dist
  function automatic int macro_index(string path);
    string units[3] = '{"f0", "f1", "dist"};
    string parities[2] = '{"even", "odd"};
    string name;
    for (int u = 0; u < 3; u++)
      for (int p = 0; p < 2; p++) begin
        name = {"u_sram_", units[u], "_", parities[p]};
        for (int i = 0; i + name.len() <= path.len(); i++)
          if (path.substr(i, i + name.len() - 1) == name) return 2 * u + p;
      end
    return -1;
  endfunction

  function automatic void check_macro_monitors();
    int seen[6] = '{0, 0, 0, 0, 0, 0};
`ifdef DNR_MACRO_PINS
    for (int i = 0; i < macro_pins::attached; i++) begin
      macro_of_slot[i] = macro_index(macro_pins::paths[i]);
      if (macro_of_slot[i] < 0) fail($sformatf("SRAM pin monitor on %s, which is no line-buffer macro", macro_pins::paths[i]));
      else seen[macro_of_slot[i]]++;
    end
    for (int m = 0; m < 6; m++)
      if (seen[m] != 1) fail($sformatf("SRAM pin monitor %0d found on %0d macros, expected one", m, seen[m]));
    macro_watched = 1'b1;
`else
    if (macro_pins::attached != 0) fail("SRAM pin monitors attached in a build without DNR_MACRO_PINS");
`endif
  endfunction

  function automatic void report_macros();
    if (!macro_watched) begin
      $display("macros: not checked, the SRAM models of this build carry no pin monitor");
      return;
    end
    $display("macros: %0d stripes with exact access counts (%0d with flush rows that write), %0d partial counts, %0d stripes not counted, %0d reads and %0d writes a macro, %0d idle cycles watched",
             macro_stripes, flush_rows_writing, macro_partials, macro_free_stripes, macro_total_reads, macro_total_writes, macro_idle_cycles);
    if (macro_stripes == 0) fail("macros: no stripe had its SRAM accesses counted");
  endfunction

  // READY DRIVER
  always @(negedge core_clk) begin
    if (hold_ready_low) m_axis_tready <= 1'b0;
    else if (stall_mode || skid_mode) m_axis_tready <= !stalled_at(cycle + 1);
    else m_axis_tready <= 1'b1;
  end

  // RING MONITOR STATE
  logic [15:0] shadow_mirror[256];
  int     ring_low_edges = 0;
  int     ring_high_edges = 0;
  int     ring_last_low = 0;
  bit     ring_quiet = 1'b0;
  bit     ring_reset_acted = 1'b0;
  bit     ring_expect_header = 1'b1;
  logic [3:0] ring_node = '0;
  logic [1:0] ring_op = '0;
  logic [7:0] ring_addr = '0;
  bit     forward_check = 1'b0;
  bit     forward_valid = 1'b0;
  logic [15:0] forward_data = '0;
  bit     forward_response = 1'b0;
  bit     forward_any = 1'b0;
  logic [7:0] forward_addr = '0;
  int     ring_resp_count = 0;
  logic [15:0] ring_resp_data = '0;   // STATUS without bit 5, which the monitor has checked
  logic [15:0] ring_resp_raw = '0;
  bit     access_mirror = 1'b0;       // access_error by the rule, after the last packet for the node
  bit     forward_access = 1'b0;
  longint access_sets = 0;
  longint access_clears = 0;
  longint accesses_outside = 0;       // reads and writes outside the map, and writes to ID
  longint ring_flits_sampled = 0;
  event   ring_sampled;
  longint ring_forwarded = 0;
  realtime status_write_ns = 0;   // edge that sampled the data flit of the last STATUS write
  realtime ring_edge_ns = 0;       // last rising edge of ring_clk

  function automatic logic [15:0] read_value(logic [7:0] addr);
    if (addr == ADDR_ID) return id_value();
    if (field_mask(addr) != 0) return shadow_mirror[addr];
    return 16'h0000;
  endfunction

  function automatic void mirror_reset();
    for (int a = 0; a < 256; a++) shadow_mirror[a] = reset_value(a);
  endfunction

  // RING MONITOR
  // The node ignores flits sampled while the pin is low, and it may ignore those of the first three
  // edges after the pin rises. The fourth edge is the first that surely works.
  always @(posedge ring_clk) begin
    bit in_reset, outside;
    ring_edge_ns = $realtime;
    if (!ring_rst_n) begin
      ring_low_edges++;
      ring_high_edges = 0;
    end else begin
      if (ring_low_edges > 0) ring_last_low = ring_low_edges;
      ring_low_edges = 0;
      ring_high_edges++;
    end
    ring_quiet = (!ring_rst_n && ring_low_edges >= 5) ||
                 (ring_rst_n && ring_last_low >= 4 && ring_high_edges <= 2);
    if (ring_quiet) ring_reset_acted = 1'b1;
    if (ring_quiet) access_mirror = 1'b0;
    in_reset = !ring_rst_n || (ring_last_low >= 3 && ring_high_edges <= 3);

    if (ring_quiet && ring_out_valid) fail("ring_out_valid high while the ring node is in reset");

    // forwarded flit
    if (forward_check && ring_rst_n) begin
      if (ring_out_valid !== forward_valid)
        fail($sformatf("ring_out_valid %0d, expected %0d one ring cycle after the input flit",
                       ring_out_valid, forward_valid));
      else if (forward_valid && !forward_any && ring_out_data !== forward_data)
        fail($sformatf("ring_out_data %h, expected %h%s", ring_out_data, forward_data,
                       forward_response ? $sformatf(" (read response, address %h)", forward_addr) : ""));
      if (forward_valid) ring_forwarded++;
      if (forward_response) begin
        if (forward_addr == ADDR_STATUS && ring_out_data[15:6] != 0)
          fail($sformatf("STATUS reads %h, bits above 5 set", ring_out_data));
        if (forward_addr == ADDR_STATUS && ring_out_data[5] !== forward_access)
          fail($sformatf("STATUS reads %h, access_error should read %0d", ring_out_data, forward_access));
        ring_resp_raw = ring_out_data;
        ring_resp_data = (forward_addr == ADDR_STATUS) ? ring_out_data & ~ACCESS_ERROR : ring_out_data;
        ring_resp_count++;
        -> ring_sampled;
      end
    end

    // input flit
    forward_check = 1'b0;
    forward_response = 1'b0;
    forward_any = 1'b0;
    if (in_reset || !ring_reset_acted) begin
      ring_expect_header = 1'b1;
    end else begin
      forward_check = 1'b1;
      forward_valid = ring_in_valid;
      forward_data = ring_in_data;
      if (ring_in_valid) begin
        ring_flits_sampled++;
        -> ring_sampled;
        last_progress = cycle;
        if (ring_expect_header) begin
          ring_node = ring_in_data[15:12];
          ring_op = ring_in_data[11:10];
          ring_addr = ring_in_data[7:0];
          if (ring_node == NODE && ring_op == 2'd0) forward_data[11:10] = 2'd2;
          ring_expect_header = 1'b0;
        end else begin
          ring_expect_header = 1'b1;
          if (ring_node == NODE && ring_op == 2'd0) begin
            forward_response = 1'b1;
            forward_addr = ring_addr;
            forward_any = (ring_addr == ADDR_STATUS) || (ring_addr == ADDR_ID && taps == 0);
            forward_data = read_value(ring_addr);
          end
          if (ring_node == NODE && ring_op == 2'd1 && field_mask(ring_addr) != 0)
            shadow_mirror[ring_addr] = ring_in_data & field_mask(ring_addr);
          if (ring_node == NODE && ring_op == 2'd1 && ring_addr == ADDR_STATUS) status_write_ns = $realtime;

          // access_error is set or cleared one ring cycle after this edge, before any later data flit.
          // Revision 0 has no such bit, so its mirror stays clear and every STATUS read expects 0.
          if (ring_node == NODE && ring_op <= 2'd1) begin
            outside = !address_mapped(ring_addr) || (ring_op == 2'd1 && ring_addr == ADDR_ID);
            forward_access = access_mirror;
            if (outside) accesses_outside++;
            if (outside && revision >= 1) begin
              access_mirror = 1'b1;
              access_sets++;
            end else if (ring_op == 2'd1 && ring_addr == ADDR_STATUS && ring_in_data[5] && access_mirror) begin
              access_mirror = 1'b0;
              access_clears++;
            end
          end
        end
      end
    end
  end

  // RING AGENT
  // One process owns ring_in and carries out the accesses one at a time.
  typedef enum logic [2:0] {RING_PACKET, RING_READ, RING_POLL, RING_COMMIT, RING_CONFIG, RING_SET, RING_RAW} ring_kind_t;
  typedef struct packed {
    ring_kind_t  kind;
    logic [15:0] head;
    logic [15:0] data;
    logic [7:0]  gap;
    logic [31:0] arg;
  } ring_command_t;

  logic [16:0]   ring_queue[$];
  ring_command_t ring_commands[$];
  string         ring_reasons[$];
  longint        ring_issued = 0;
  longint        ring_done = 0;
  event          ring_requested;
  event          ring_finished;
  logic [15:0]   ring_result = '0;

  // Data driven while ring_in_valid is low, in gap flits and once the queue is empty. IDLE_HOLD keeps
  // release 1.2's drive, which holds the last flit and sends gap flits as 0000.
  typedef enum logic [1:0] {IDLE_HOLD, IDLE_ONES, IDLE_RANDOM} idle_fill_t;
  idle_fill_t  ring_idle = IDLE_HOLD;
  logic [31:0] idle_state = 32'h2545_F491;   // separate generator, so that rng_state's sequence is unchanged

  function automatic logic [15:0] idle_data();
    if (ring_idle == IDLE_ONES) return 16'hFFFF;
    idle_state ^= idle_state << 13;
    idle_state ^= idle_state >> 17;
    idle_state ^= idle_state << 5;
    return idle_state[23:8];
  endfunction

  always @(negedge ring_clk) begin
    logic [16:0] flit;
    flit = (ring_queue.size() > 0) ? ring_queue.pop_front() : {1'b0, ring_in_data};
    if (!flit[16] && ring_idle != IDLE_HOLD) flit[15:0] = idle_data();
    ring_in_valid <= flit[16];
    ring_in_data <= flit[15:0];
  end

  function automatic logic [15:0] header(logic [3:0] node, logic [1:0] op, logic [7:0] addr);
    return {node, op, 2'b00, addr};
  endfunction

  // The wanted value of a register in a RING_SET command: arg 0 gives the reset values,
  // 1 + 2b the shadow set after block b, 2 + 2b its working set.
  function automatic logic [15:0] wanted_value(int arg, int addr);
    if (arg == 0) return reset_value(addr);
    if (arg % 2 == 1) return shadow_of((arg - 1) / 2, addr);
    return image_of((arg - 2) / 2, addr);
  endfunction

  // Flits are queued while ring_clk is high and driven from the next falling edge, so the data
  // flit is sampled one and a half ring cycles after that edge.
  event ring_pushed;

  task automatic agent_packet(logic [15:0] head, logic [15:0] data, int gap, bit read, output logic [15:0] response);
    int start;
    longint target;
    if (!ring_clk) @(posedge ring_clk);
    while (ring_queue.size() != 0) @(posedge ring_clk);
    target = ring_flits_sampled + 2;
    ring_queue.push_back({1'b1, head});
    repeat (gap) ring_queue.push_back({1'b0, 16'h0000});
    ring_queue.push_back({1'b1, data});
    -> ring_pushed;
    while (ring_flits_sampled < target && ring_rst_n) @(ring_sampled or negedge ring_rst_n);
    // counted from here, since a read request sent without waiting answers while this header passes
    start = ring_resp_count;
    response = '0;
    if (read) begin
      repeat (4) if (ring_resp_count == start) @(ring_sampled or posedge ring_clk);
      if (ring_resp_count == start) fail($sformatf("no read response to header %h", head));
      response = ring_resp_data;
    end
  endtask

  initial begin : ring_agent
    ring_command_t command;
    string why;
    logic [15:0] status, unused, value;
    int polls, b;
    forever begin
      while (ring_commands.size() == 0) @(ring_requested);
      command = ring_commands.pop_front();
      why = ring_reasons.pop_front();
      status = '0;
      case (command.kind)
        RING_PACKET: agent_packet(command.head, command.data, int'(command.gap), 1'b0, unused);
        RING_READ:   agent_packet(command.head, 16'h0000, 0, 1'b1, status);
        RING_RAW:    begin
          agent_packet(command.head, 16'h0000, 0, 1'b1, unused);
          status = ring_resp_raw;
        end
        RING_CONFIG: begin
          b = int'(command.arg);
          for (int c = 0; c < blk_cfg_count[b]; c++)
            agent_packet(header(NODE, 2'd1, cfg_addr[blk_cfg_first[b] + c]), cfg_data[blk_cfg_first[b] + c],
                         c % 3 == 2 ? int'(command.gap) : 0, 1'b0, unused);
        end
        RING_SET:
          for (int a = 0; a < IMAGE_SIZE; a++) begin
            value = wanted_value(int'(command.arg), a);
            if (field_mask(a) != 0 && shadow_mirror[a] !== value)
              agent_packet(header(NODE, 2'd1, 8'(a)), value, 0, 1'b0, unused);
          end
        default: ;
      endcase
      if (command.kind == RING_COMMIT) agent_packet(header(NODE, 2'd1, ADDR_CONTROL), 16'h0001, 0, 1'b0, unused);
      if (command.kind == RING_POLL || command.kind == RING_COMMIT) begin
        polls = 0;
        do begin
          agent_packet(header(NODE, 2'd0, ADDR_STATUS), 16'h0000, 0, 1'b1, status);
          polls++;
        end while (status[0] && polls < 60);
        if (status[0]) fail($sformatf("%s: STATUS still pending after %0d reads", why, polls));
        if (command.kind == RING_COMMIT && status[1])
          fail($sformatf("%s: commit_error set by a commit that should be taken", why));
      end
      ring_result = status;
      ring_done++;
      -> ring_finished;
    end
  end

  task automatic ring_call(ring_kind_t kind, logic [15:0] head, logic [15:0] data, int gap, int arg,
                           string why, output logic [15:0] result);
    longint ticket;
    ring_commands.push_back({kind, head, data, 8'(gap), 32'(arg)});
    ring_reasons.push_back(why);
    ring_issued++;
    ticket = ring_issued;
    -> ring_requested;
    while (ring_done < ticket) @(ring_finished);
    result = ring_result;
  endtask

  task automatic ring_write(logic [7:0] addr, logic [15:0] data, int gap = 0);
    logic [15:0] unused;
    ring_call(RING_PACKET, header(NODE, 2'd1, addr), data, gap, 0, "", unused);
  endtask

  task automatic ring_read(logic [7:0] addr, output logic [15:0] data);
    ring_call(RING_READ, header(NODE, 2'd0, addr), 16'h0000, 0, 0, "", data);
  endtask

  task automatic expect_register(logic [7:0] addr, logic [15:0] expected, string why);
    logic [15:0] got;
    ring_call(RING_READ, header(NODE, 2'd0, addr), 16'h0000, 0, 0, why, got);
    if (got !== expected) fail($sformatf("%s: register %h reads %h, expected %h", why, addr, got, expected));
  endtask

  // Reads STATUS until pending is clear and returns the last value.
  task automatic wait_not_pending(string why, output logic [15:0] status);
    ring_call(RING_POLL, 16'h0000, 16'h0000, 0, 0, why, status);
  endtask

  task automatic commit_and_wait(string why);
    logic [15:0] unused;
    ring_call(RING_COMMIT, 16'h0000, 16'h0000, 0, 0, why, unused);
  endtask

  // Writes every register whose shadow value differs from the wanted set.
  task automatic write_shadow_set(int b, bit working);
    logic [15:0] unused;
    ring_call(RING_SET, 16'h0000, 16'h0000, 0, working ? 2 + 2 * b : 1 + 2 * b, "", unused);
  endtask

  task automatic apply_image(int b, string why);
    logic [15:0] unused;
    ring_call(RING_SET, 16'h0000, 16'h0000, 0, 2 + 2 * b, why, unused);
    ring_call(RING_POLL, 16'h0000, 16'h0000, 0, 0, why, unused);
    ring_call(RING_COMMIT, 16'h0000, 16'h0000, 0, 0, why, unused);
  endtask

  task automatic configure_block(int b);
    logic [15:0] unused;
    ring_call(RING_CONFIG, 16'h0000, 16'h0000, 1, b, "", unused);
    if (blk_commit[b]) ring_call(RING_COMMIT, 16'h0000, 16'h0000, 0, 0, block_name(b), unused);
    settle_access_error({block_name(b), ", configuration"});
  endtask

  // STREAM AGENT
  // One process owns s_axis. It lowers tvalid whenever no pixel is queued.
  longint offer_cycle[int];   // first cycle that a pixel is offered
  int     stream_cmd_blk[$];
  int     stream_cmd_from[$];
  int     stream_cmd_count[$];
  realtime stream_cmd_at[$];  // time of the first offer, 0 for the next falling edge
  longint stream_issued = 0;
  longint stream_done = 0;
  event   stream_finished;
  bit     stream_abort = 1'b0;
  event   stream_aborted;

  initial begin : stream_agent
    int b, from, count, p, gap;
    realtime at;
    @(negedge core_clk);
    forever begin
      if (stream_cmd_blk.size() == 0) begin
        s_axis_tvalid = 1'b0;
        offer_index = -1;
        @(negedge core_clk);
      end else begin
        b = stream_cmd_blk.pop_front();
        from = stream_cmd_from.pop_front();
        count = stream_cmd_count.pop_front();
        at = stream_cmd_at.pop_front();
        active_blk = b;
        // nothing offered until a given start time
        if (at > $realtime) begin
          s_axis_tvalid = 1'b0;
          offer_index = -1;
          #((at - $realtime) * 1ns);
        end
        for (int i = from; i < from + count && !stream_abort; i++) begin
          p = blk_pix_first[b] + i;
          gap = 0;
          if (stall_mode) begin
            if (random_below(20) == 0) gap = 1 + random_below(4);
            if (pix_last[p] && random_below(4) == 0) gap = 1 + random_below(3);
          end
          repeat (gap) begin
            s_axis_tvalid = 1'b0;
            @(negedge core_clk);
          end
          s_axis_tvalid = 1'b1;
          offer_cycle[p] = cycle + 1;
          s_axis_tdata = pix_data[p];
          s_axis_tuser = pix_user[p];
          s_axis_tlast = pix_last[p];
          offer_index = p;
          offer_taken = 1'b0;
          while (!offer_taken && !stream_abort) @(accepted or stream_aborted);
          @(negedge core_clk);
        end
        stream_abort = 1'b0;
        stream_done++;
        -> stream_finished;
      end
    end
  end

  function automatic void queue_pixels(int b, int from, int count, realtime at = 0.0);
    stream_cmd_blk.push_back(b);
    stream_cmd_from.push_back(from);
    stream_cmd_count.push_back(count);
    stream_cmd_at.push_back(at);
    stream_issued++;
  endfunction

  // A core reset in mid-stripe ends the pixels being offered and drops those queued.
  function automatic void abort_stream();
    stream_done += stream_cmd_blk.size();
    stream_cmd_blk.delete();
    stream_cmd_from.delete();
    stream_cmd_count.delete();
    stream_cmd_at.delete();
    if (stream_done < stream_issued) begin
      stream_abort = 1'b1;
      -> stream_aborted;
    end
    -> stream_finished;
  endfunction

  task automatic send_pixels(int b, int from, int count);
    longint ticket;
    queue_pixels(b, from, count);
    ticket = stream_issued;
    while (stream_done < ticket) @(stream_finished);
  endtask

  // EXPECTED RESULTS
  // With an alternative, entry i holds result i of both lists (-1 past the end of one).
  function automatic void expect_block(int b, int alt);
    int count = blk_res_count[b];
    blk_main_live[b] = 1'b1;
    blk_alt_live[b] = (alt >= 0);
    if (alt >= 0) blk_alt_of[b] = alt;
    else blk_alt_of.delete(b);
    blk_received[b] = 0;
    blk_on_time[b] = 0;
    for (int i = 0; i < blk_pix_count[b]; i++) pix_cycle[blk_pix_first[b] + i] = -1;
    if (alt >= 0 && blk_res_count[alt] > count) count = blk_res_count[alt];
    for (int i = 0; i < count; i++) begin
      exp_res.push_back(blk_generated[b] ? -2 : i < blk_res_count[b] ? blk_res_first[b] + i : -1);
      exp_alt.push_back(alt >= 0 && i < blk_res_count[alt] ? blk_res_first[alt] + i : -1);
      exp_blk.push_back(b);
      exp_index.push_back(i);
    end
  endfunction

  function automatic void drop_expected();
    exp_res.delete();
    exp_alt.delete();
    exp_blk.delete();
    exp_index.delete();
  endfunction

  task automatic wait_results(string why);
    longint start = cycle;
    int limit = 4000;
    if (exp_blk.size() > 0) limit += 30 * (blk_width[exp_blk[$]] + 40);
    while (exp_res.size() > 0 && cycle - start < limit) @(posedge core_clk);
    if (exp_res.size() > 0) begin
      fail($sformatf("%s: %0d results missing, the next is %s %s", why, exp_res.size(),
                     block_name(exp_blk[0]), place_text(exp_blk[0], exp_index[0])));
      drop_expected();
    end
  endtask

  // PLAIN RUNS
  // At a pause the stream stops until the block's results so far have left and no more come.
  // The quiet time also covers the four ring cycles that a framing event takes to reach STATUS.
  task automatic settle_pause(int b, int pixels, int left);
    longint start = cycle;
    int limit = 4000 + 30 * (blk_width[b] + 40);
    int quiet = 2 * blk_width[b] + 200 + (stall_mode ? 1000 : 0);
    while (blk_received[b] < left && cycle - start < limit) @(posedge core_clk);
    repeat (quiet) @(posedge core_clk);
    if (blk_received[b] != left)
      fail($sformatf("%s: %0d results left after its first %0d pixels, expected %0d",
                     block_name(b), blk_received[b], pixels, left));
  endtask

  // Streams a block, stopping at its pauses for STATUS reads, clears and core resets.
  task automatic send_block(int b);
    int sent = 0;
    string why;
    for (int a = blk_act_first[b]; a < blk_act_first[b] + blk_act_count[b]; a++) begin
      why = $sformatf("%s after %0d of %0d pixels", block_name(b), sent, blk_pix_count[b]);
      case (act_kind[a])
        ACT_PAUSE: begin
          if (act_pixels[a] > sent) send_pixels(b, sent, act_pixels[a] - sent);
          sent = act_pixels[a];
          settle_pause(b, sent, act_value[a]);
        end
        ACT_STATUS: expect_register(ADDR_STATUS, 16'(act_value[a]), why);
        ACT_CLEAR: ring_write(ADDR_STATUS, 16'(act_value[a]));
        ACT_CORE_RESET: core_reset_pulse(4, -1);
        default: ;
      endcase
    end
    if (sent < blk_pix_count[b]) send_pixels(b, sent, blk_pix_count[b] - sent);
  endtask

  // Each block is configured as its vector file says, with the core idle, and then streamed.
  task automatic run_blocks(int first, int last);
    for (int b = first; b <= last; b++) begin
      if (blk_cfg_count[b] > 0 || blk_commit[b]) begin
        wait_results({block_name(b), ", before its configuration"});
        configure_block(b);
      end
      expect_block(b, -1);
      send_block(b);
    end
    wait_results("end of file");
  endtask

  // Every vector file starts from the reset values.
  task automatic restore_reset_values();
    logic [15:0] unused;
    ring_call(RING_SET, 16'h0000, 16'h0000, 0, 0, "reset values", unused);
    ring_call(RING_POLL, 16'h0000, 16'h0000, 0, 0, "reset values", unused);
    ring_call(RING_COMMIT, 16'h0000, 16'h0000, 0, 0, "reset values", unused);
  endtask

  int file_first[$];
  int file_last[$];

  task automatic run_files();
    foreach (file_first[f]) begin
      if (f > 0) restore_reset_values();
      run_blocks(file_first[f], file_last[f]);
    end
  endtask

  // BACK TO BACK
  // Every stripe is queued at once, so each start of frame is offered from the cycle after the
  // last pixel before it. The ring writes the next shadow set while the current commit may still be
  // pending, and commits it as soon as pending clears after the current start of frame.
  longint commit_cycle[int];

  // Internal slots after the last pixel of a stripe: the replica or idle cycle that ends its last
  // row, the flush row and the flush row's replica.
  function automatic int flush_slots(int b);
    return ((blk_right[b] || blk_width[b] % 2 == 1) ? 1 : 0) + blk_width[b] + (blk_right[b] ? 1 : 0);
  endfunction

  function automatic int last_pixel(int b);
    return blk_pix_first[b] + blk_pix_count[b] - 1;
  endfunction

  task automatic backtoback_ring(int last);
    logic [15:0] status;
    int sof;
    for (int b = 1; b <= last; b++) begin
      sof = blk_pix_first[b - 1] + blk_sof[b - 1];
      while (pix_cycle[sof] < 0) @(posedge core_clk);
      wait_not_pending(block_name(b - 1), status);
      if (status[1]) fail($sformatf("%s: commit_error set", block_name(b - 1)));
      ring_write(ADDR_CONTROL, 16'h0001);
      commit_cycle[b] = cycle;
      if (pix_cycle[last_pixel(b - 1)] >= 0)
        fail($sformatf("%s: its commit came %0d cycles after the last pixel of the stripe before it, which is too short",
                       block_name(b), cycle - pix_cycle[last_pixel(b - 1)]));
      if (b < last) ring_call(RING_CONFIG, 16'h0000, 16'h0000, 0, b + 1, "", status);
    end
  endtask

  // With m_axis_tready high, s_axis_tready stays low for the internal slots and then DRAIN cycles
  // while the pipeline empties, W + 26 in all for a stripe without replica or idle slots.
  task automatic backtoback_check(int last);
    longint previous, sof;
    int low, expected;
    for (int b = 1; b <= last; b++) begin
      previous = pix_cycle[last_pixel(b - 1)];
      sof = pix_cycle[blk_pix_first[b] + blk_sof[b]];
      low = int'(sof - previous - 1);
      expected = flush_slots(b - 1) + DRAIN;
      if (!offer_cycle.exists(blk_pix_first[b]) || offer_cycle[blk_pix_first[b]] != previous + 1)
        fail($sformatf("%s: start of frame not offered in the cycle after the last pixel", block_name(b)));
      if (low != expected)
        fail($sformatf("%s: s_axis_tready low for %0d cycles after the last pixel of the stripe before, expected %0d (flush %0d, drain %0d)",
                       block_name(b), low, expected, flush_slots(b - 1), DRAIN));
      $display("backtoback: start of frame of %s (W %0d, borders %0d) taken after %0d cycles of s_axis_tready low (flush %0d, drain %0d), committed %0d cycles before the last pixel of the stripe before",
               block_name(b), blk_width[b], {blk_right[b], blk_left[b]}, low, flush_slots(b - 1), DRAIN,
               previous - commit_cycle[b]);
    end
  endtask

  task automatic run_backtoback();
    logic [15:0] unused;
    int last = file_last[0];
    if (last < 1) begin
      fail("backtoback needs at least two stripe blocks");
      return;
    end
    configure_block(0);
    ring_call(RING_CONFIG, 16'h0000, 16'h0000, 0, 1, "", unused);
    for (int b = 0; b <= last; b++) begin
      if (blk_sof[b] != 0 || !blk_commit[b]) fail($sformatf("%s: not a committed stripe starting at its first pixel", block_name(b)));
      expect_block(b, -1);
    end
    fork
      backtoback_ring(last);
      begin
        for (int b = 0; b <= last; b++) queue_pixels(b, 0, blk_pix_count[b]);
        while (stream_done < stream_issued) @(stream_finished);
      end
    join
    wait_results("end of run");
    backtoback_check(last);
  endtask

  // CONFIGURATION BURSTS
  typedef enum int {BEFORE, INSIDE, RACY, REFUSED, AFTER} config_mode_t;
  int racy_offsets[11] = '{-4, 0, 2, 1, 3, -1, 4, -2, 6, 5, 8};
  int racy_runs = 0;
  int racy_old = 0;
  int refused_runs = 0;
  int inside_runs = 0;
  int after_runs = 0;

  function automatic bit same_pixels(int a, int b);
    if (blk_pix_count[a] != blk_pix_count[b] || blk_sof[b] != 0) return 1'b0;
    for (int i = 0; i < blk_pix_count[a]; i++)
      if (pix_data[blk_pix_first[a] + i] !== pix_data[blk_pix_first[b] + i] ||
          pix_user[blk_pix_first[a] + i] != pix_user[blk_pix_first[b] + i]) return 1'b0;
    return 1'b1;
  endfunction

  // Packets that the node must pass on unchanged or ignore.
  task automatic ring_extras();
    logic [15:0] width, value, unused;
    logic [7:0] unmapped[8] = '{8'h01, 8'h03, 8'h0B, 8'h0C, 8'h0F, 8'h3F, 8'h60, 8'hFF};
    ring_read(ADDR_WIDTH, width);
    ring_call(RING_PACKET, header(4'hC, 2'd1, ADDR_WIDTH), 16'h0055, 0, 0, "", unused);
    ring_call(RING_PACKET, header(4'hC, 2'd0, ADDR_WIDTH), 16'h1234, 1, 0, "", unused);
    ring_call(RING_PACKET, header(NODE, 2'd2, ADDR_WIDTH), 16'h4321, 0, 0, "", unused);
    ring_call(RING_PACKET, header(NODE, 2'd3, ADDR_WIDTH), 16'h0077, 2, 0, "", unused);
    expect_register(ADDR_WIDTH, width, "after packets for another node, a response and op 3");
    ring_write(ADDR_ID, 16'h0000);
    expect_register(ADDR_ID, id_value(), "after a write to ID");
    ring_write(8'h0C, 16'hFFFF, 1);
    foreach (unmapped[i]) expect_register(unmapped[i], 16'h0000, "unmapped or write-only address");
    ring_write(ADDR_WIDTH, 16'hFE00 | width, 2);
    expect_register(ADDR_WIDTH, width, "bits above the field");
    for (int a = 0; a < IMAGE_SIZE; a++)
      if (field_mask(a) != 0) ring_read(8'(a), value);
    settle_access_error("ring extras");
  endtask

  // FRAMING BITS IN CONFIG RUNS
  // Stripes that follow each other without a pause share one check, of the bits of all of them.
  // A stripe that may run with either settings allows the bits of either.
  logic [15:0] framing_due = '0;
  logic [15:0] framing_either = '0;
  bit          framing_loose = 1'b0;

  function automatic logic [15:0] end_bits(int b);
    return (blk_end_status[b] < 0) ? 16'h0000 : 16'(blk_end_status[b]) & FRAMING_BITS;
  endfunction

  task automatic check_framing(string why);
    logic [15:0] status;
    wait_results(why);
    repeat (8) @(posedge ring_clk);
    ring_read(ADDR_STATUS, status);
    if ((status & FRAMING_BITS) !== framing_due && !(framing_loose && (status & FRAMING_BITS) === framing_either))
      fail($sformatf("%s: STATUS %h, expected framing bits %h%s", why, status, framing_due,
                     framing_loose ? $sformatf(" or %h", framing_either) : ""));
    if ((status & FRAMING_BITS) != 0) begin
      ring_write(ADDR_STATUS, FRAMING_BITS);
      ring_read(ADDR_STATUS, status);
      if ((status & FRAMING_BITS) != 0) fail($sformatf("%s: STATUS %h after writing 1 to the framing bits", why, status));
    end
    framing_due = '0;
    framing_loose = 1'b0;
  endtask

  // A second commit while the first is pending, with the older settings in the shadow set. The
  // framing bits of the running stripe may be set, so only the commit bits are compared.
  task automatic refused_commit(int b, int old);
    logic [15:0] status;
    ring_write(ADDR_CONTROL, 16'h0001);
    write_shadow_set(old, 1'b1);
    ring_write(ADDR_CONTROL, 16'h0001);
    ring_read(ADDR_STATUS, status);
    if ((status & ~FRAMING_BITS) !== 16'h0003)
      fail($sformatf("%s: STATUS %h after a commit while one was pending, expected 0003", block_name(b), status));
    ring_write(ADDR_STATUS, 16'h0002);
    ring_read(ADDR_STATUS, status);
    if ((status & ~FRAMING_BITS) !== 16'h0001)
      fail($sformatf("%s: STATUS %h after clearing commit_error, expected 0001", block_name(b), status));
    write_shadow_set(b, 1'b0);
    refused_runs++;
  endtask

  task automatic send_with_hook(int b, int next, config_mode_t next_mode);
    int half = blk_pix_count[b] / 2;
    logic [15:0] unused;
    if (next_mode == INSIDE || next_mode == REFUSED) begin
      // The stream pauses mid-stripe, so the commit is surely written while the core is busy.
      send_pixels(b, 0, half);
      ring_call(RING_CONFIG, 16'h0000, 16'h0000, 1, next, "", unused);
      if (next_mode == REFUSED) refused_commit(next, b);
      else begin
        ring_write(ADDR_CONTROL, 16'h0001);
        inside_runs++;
      end
      send_pixels(b, half, blk_pix_count[b] - half);
    end else if (next_mode == AFTER) begin
      // shadow writes of the next set from just before this start of frame into the stripe
      fork
        ring_call(RING_CONFIG, 16'h0000, 16'h0000, 1, next, "", unused);
        begin
          repeat (15) @(negedge core_clk);
          send_pixels(b, 0, blk_pix_count[b]);
        end
      join
      after_runs++;
    end else begin
      send_pixels(b, 0, blk_pix_count[b]);
    end
    settle_access_error({block_name(next), ", configuration"});
  endtask

  // The commit of block b lands a few cycles before or after its start of frame, so either
  // the new settings or those of block old (same pixels) are right for the whole stripe.
  task automatic racy_start(int b, int old, int offset);
    realtime target;
    logic [15:0] status;
    check_framing({block_name(old), ", before a commit at the start of frame"});
    write_shadow_set(b, 1'b1);
    wait_not_pending(block_name(b), status);
    expect_block(b, old);
    fork
      ring_write(ADDR_CONTROL, 16'h0001);
      begin
        @(ring_pushed);
        @(negedge ring_clk);
        target = $realtime + 3 * ring_half_ns + offset * period_ns;
        while ($realtime < target - period_ns / 2) @(negedge core_clk);
        send_pixels(b, 0, blk_pix_count[b]);
      end
    join
    framing_due = blk_main_live[b] ? end_bits(b) : end_bits(old);
    framing_either = end_bits(old);
    framing_loose = blk_main_live[b] && blk_alt_live[b];
    check_framing(block_name(b));
    if (!blk_main_live[b]) racy_old++;
    racy_runs++;
    $display("config: %s, start of frame %0d cycles after the commit, ran with the %s settings",
             block_name(b), offset, blk_main_live[b] ? "new" : "old");
    wait_not_pending(block_name(b), status);
    if (status[1]) fail($sformatf("%s: commit_error set", block_name(b)));
  endtask

  task automatic run_config();
    config_mode_t mode[$];
    config_mode_t pick;
    logic [15:0] status;
    int n = file_last[0] + 1;
    int next;
    if (n < 2) begin
      fail("config needs at least two stripe blocks");
      return;
    end
    for (int b = 0; b < n; b++) begin
      pick = config_mode_t'((b + 4) % 5);
      if (b == 0 || blk_cfg_count[b] == 0 || !blk_commit[b]) pick = BEFORE;
      if (pick == RACY && !same_pixels(b - 1, b)) pick = BEFORE;
      mode.push_back(pick);
    end
    mode.push_back(BEFORE);

    configure_block(0);
    ring_extras();
    write_shadow_set(0, 1'b0);
    for (int b = 0; b < n; b++) begin
      next = b + 1;
      if (mode[b] == RACY) begin
        foreach (racy_offsets[i]) begin
          if (i > 0) apply_image(b - 1, {block_name(b - 1), " again"});
          racy_start(b, b - 1, racy_offsets[i]);
        end
        write_shadow_set(b, 1'b0);
        if (mode[next] == BEFORE) continue;
      end else if (mode[b] == BEFORE || mode[b] == AFTER) begin
        check_framing({block_name(b), ", before its configuration"});
        configure_block(b);
        for (int c = 0; c < blk_cfg_count[b]; c++) ring_read(cfg_addr[blk_cfg_first[b] + c], status);
        settle_access_error({block_name(b), ", read back"});
      end
      expect_block(b, -1);
      send_with_hook(b, next, mode[next]);
      framing_due |= end_bits(b);
    end
    check_framing("end of run");
    wait_not_pending("end of run", status);
    if (status !== 16'h0000) fail($sformatf("STATUS %h at the end of the run", status));
    if (racy_runs == 0) fail("config: no stripe pair allowed a commit at the start of frame");
    if (refused_runs == 0) fail("config: no refused commit was exercised");
    $display("config: %0d commits at the start of frame (%0d took the old settings), %0d inside a stripe, %0d refused, %0d bursts across a start of frame",
             racy_runs, racy_old, inside_runs, refused_runs, after_runs);
  endtask

  // REGISTER MAP
  // After a ring reset every register reads its reset value. CONTROL and address 0x03 read 0,
  // as do the spatial addresses past the last tap.
  task automatic check_reset_map(string why);
    for (int a = 0; a < IMAGE_SIZE; a++)
      if (a <= 'h0A || (a >= 'h10 && a <= 'h28) || (a >= 'h40 && a <= 'h5F))
        expect_register(8'(a), a == 0 ? id_value() : reset_value(a), why);
    settle_access_error(why);
  endtask

  // A value for each shadow register that differs from its reset value and, where the field is wide
  // enough, from every other register. The inverted pass flips every field bit.
  function automatic logic [15:0] pattern_value(int addr, bit inverted);
    logic [15:0] value;
    case (addr)
      4:  value = 16'h00A5;
      5:  value = 16'h025A;
      6:  value = 16'h0001;
      7:  value = 16'h0069;
      8:  value = 16'h0009;
      9:  value = 16'h00C3;
      10: value = 16'h5AA5;
      default:
        if (addr >= 'h40) value = 16'((addr - 'h40) % 15 + 1);
        else if (addr >= 'h20) value = 16'(33 + 2 * (addr - 'h20));
        else value = 16'(1 + 2 * (addr - 'h10));
    endcase
    return inverted ? ~value & field_mask(addr) : value;
  endfunction

  // Writes set every bit outside the field, which must read back as 0.
  task automatic write_pattern(bit inverted);
    string why = inverted ? "inverted pattern" : "pattern";
    for (int a = 0; a < IMAGE_SIZE; a++)
      if (field_mask(a) != 0) ring_write(8'(a), pattern_value(a, inverted) | ~field_mask(a));
    for (int a = 0; a < IMAGE_SIZE; a++)
      if (field_mask(a) != 0) expect_register(8'(a), pattern_value(a, inverted), why);
  endtask

  // RESETS
  longint core_rise_cycle = 0;
  longint core_fall_gap = 0;      // cycles from the last accepted pixel to the pin's fall
  int     first_sof_max = 0;

  // Pin low for exactly low_cycles core periods. Ready is held low from lead cycles before, so
  // the skid buffer is full and the pipeline stalled when the reset comes. A start of frame
  // offered from inside the reset meets the first cycle that s_axis_tready is high.
  task automatic core_reset_pulse(int low_cycles, int sof_block, int lead = 30, int sof_pixels = -1, bit abort = 1'b0);
    hold_ready_low = 1'b1;
    repeat (lead) @(negedge core_clk);
    #(0.1 * period_ns * 1ns);
    core_rst_n = 1'b0;
    core_fall_gap = cycle - last_accept_cycle;
    drop_expected();
    if (abort) abort_stream();
    fork
      begin
        #(low_cycles * period_ns * 1ns);
        core_rst_n = 1'b1;
        core_rise_cycle = cycle;
      end
      if (sof_block >= 0) begin
        repeat (4) @(posedge core_clk);
        expect_block(sof_block, -1);
        queue_pixels(sof_block, 0, sof_pixels < 0 ? blk_pix_count[sof_block] : sof_pixels);
      end
    join
    repeat (4) @(posedge core_clk);
    hold_ready_low = 1'b0;
  endtask

  // Ring pin low for exactly four ring periods. A write sampled inside the reset must be
  // ignored. The internal reset may last until the third edge after the pin rises, so the first
  // access has its header sampled on the fourth edge and must be answered.
  task automatic ring_reset_pulse();
    while (ring_queue.size() != 0) @(posedge ring_clk);
    @(negedge ring_clk);
    #1ns;
    ring_rst_n = 1'b0;
    fork
      begin
        #(8 * ring_half_ns * 1ns);
        ring_rst_n = 1'b1;
      end
      begin
        repeat (2) @(negedge ring_clk);
        #1ns;
        ring_queue.push_back({1'b1, header(NODE, 2'd1, ADDR_WIDTH)});
        ring_queue.push_back({1'b1, 16'h00AA});
      end
    join
    mirror_reset();
    repeat (3) @(posedge ring_clk);
    expect_register(ADDR_WIDTH, 16'd511, "first ring access after reset");
    check_reset_map("register map after a ring reset");
  endtask

  task automatic both_reset_pulse(int sof_block);
    hold_ready_low = 1'b1;
    repeat (30) @(negedge core_clk);
    while (ring_queue.size() != 0) @(posedge ring_clk);
    @(negedge ring_clk);
    #1ns;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    drop_expected();
    fork
      begin
        #(4 * period_ns * 1ns);
        core_rst_n = 1'b1;
        core_rise_cycle = cycle;
      end
      begin
        #(8 * ring_half_ns * 1ns);
        ring_rst_n = 1'b1;
        mirror_reset();
        repeat (3) @(posedge ring_clk);
        expect_register(ADDR_WIDTH, 16'd511, "first ring access after both resets");
      end
      begin
        repeat (4) @(posedge core_clk);
        expect_block(sof_block, -1);
        queue_pixels(sof_block, 0, blk_pix_count[sof_block]);
      end
    join
    hold_ready_low = 1'b0;
    check_reset_map("register map after both resets");
  endtask

  task automatic finish_reset_stripe(int b, string why);
    while (stream_done < stream_issued) @(stream_finished);
    if (pix_cycle[blk_pix_first[b]] - core_rise_cycle > first_sof_max)
      first_sof_max = int'(pix_cycle[blk_pix_first[b]] - core_rise_cycle);
    wait_results(why);
    repeat (80) @(posedge core_clk);
    check_macro_partial(b, blk_pix_count[b] - blk_sof[b], why);
  endtask

  // Results of block b whose window is completed by one of its first pixels
  function automatic int results_within(int b, int pixels);
    int count = 0;
    for (int i = 0; i < blk_res_count[b]; i++)
      if (res_k[blk_res_first[b] + i] >= 0 && res_k[blk_res_first[b] + i] < pixels) count++;
    return count;
  endfunction

  // The stripe at the reset settings streams on while m_axis_tready falls, so that the pipeline
  // stalls full of pixel slots with the skid buffer full, and the core reset comes lead cycles
  // after the fall. The next stripe is offered from inside the reset. It pauses once before its
  // own cut, where its first results and its SRAM accesses so far are counted.
  task automatic stalled_core_resets(int b);
    int leads[12] = '{0, 1, 2, 3, 4, 5, 6, 8, 10, 14, 20, 30};
    int first = blk_pix_first[b];
    int pause, cut, lead, left, stalled = 0;
    string why;
    if (blk_width[b] != 512 || blk_pix_count[b] < 1536) begin
      fail($sformatf("%s: three rows of the reset geometry are needed", block_name(b)));
      return;
    end
    core_reset_pulse(4, b, 30, 600);
    for (int i = 0; i < 24; i++) begin
      pause = 600 + 11 * i;
      cut = 1005 + 3 * i;
      lead = leads[(5 * i) % 12];
      why = $sformatf("stripe %0d of the stall sweep", i);
      while (stream_done < stream_issued) @(stream_finished);
      repeat (60) @(posedge core_clk);
      left = results_within(b, pause);
      if (blk_received[b] != left)
        fail($sformatf("%s: %0d results after the first %0d pixels of %s, expected %0d",
                       why, blk_received[b], pause, block_name(b), left));
      check_macro_partial(b, pause, why);
      fork
        send_pixels(b, pause, blk_pix_count[b] - pause);
        begin
          while (pix_cycle[first + cut] < 0) @(posedge core_clk);
          core_reset_pulse(4, b, lead, i < 23 ? pause + 11 : 1536, 1'b1);
        end
      join

      // The stream offers a pixel in every cycle, so a gap before the pin fell is a stall.
      if (core_fall_gap >= 3) stalled++;
    end
    $display("reset: %0d of 24 core resets in mid-stripe met a stalled pipeline", stalled);
    if (stalled < 8) fail($sformatf("only %0d of 24 core resets in mid-stripe met a stalled pipeline", stalled));
    finish_reset_stripe(b, "core resets in a stall");
    core_reset_pulse(4, -1);
  endtask

  // A small stripe is cut by a core reset from its last pixel through its flush row and drain, the
  // stall starting some cycles before. The shadow set stays, so a commit restores the settings.
  task automatic flush_core_resets(int b);
    int leads[6] = '{2, 5, 8, 12, 20, 30};
    int span = flush_slots(b) + DRAIN;
    int step = 0;
    apply_image(b, "reset: flush cuts");
    for (int delay = 0; delay <= span; delay += 3) begin
      if (delay > 0) commit_and_wait("reset: flush cuts");
      expect_block(b, -1);
      fork
        send_pixels(b, 0, blk_pix_count[b]);
        begin
          while (pix_cycle[last_pixel(b)] < 0) @(posedge core_clk);
          repeat (delay) @(posedge core_clk);
          core_reset_pulse(4, -1, leads[step % 6]);
        end
      join
      step++;
      repeat (40) @(posedge core_clk);
    end
  endtask

  task automatic run_plain(int b, string why);
    apply_image(b, why);
    expect_block(b, -1);
    send_pixels(b, 0, blk_pix_count[b]);
    wait_results(why);
  endtask

  task automatic stream_and_check(int b, string why);
    expect_block(b, -1);
    send_pixels(b, 0, blk_pix_count[b]);
    wait_results(why);
  endtask

  task automatic commit_only(int b, string why);
    logic [15:0] status;
    write_shadow_set(b, 1'b1);
    wait_not_pending(why, status);
    ring_write(ADDR_CONTROL, 16'h0001);
  endtask

  // Where a stripe is cut by a reset: past half of row 1, so that windows are in flight.
  function automatic int cut_point(int b);
    int cut = blk_width[b] + blk_width[b] / 2 + 2;
    if (cut < blk_pix_count[b] / 2) cut = blk_pix_count[b] / 2;
    if (cut > blk_pix_count[b] - 1) cut = blk_pix_count[b] - 1;
    return cut;
  endfunction

  task automatic run_reset();
    int plain[$];
    int n, b, defaults, half, big;
    logic [15:0] status;
    int core_offsets[22] = '{0, 1, 2, 3, 4, 5, 6, 8, 11, 16, 20, 24, 30, 36, 42, 48, 54, 60, 66, 72, 84, 96};
    big = -1;
    defaults = -1;
    for (int i = 0; i <= file_last[0]; i++) begin
      if (blk_plain[i] && blk_sof[i] == 0) begin
        plain.push_back(i);
        if (blk_height[i] >= 2 && (big < 0 || blk_pix_count[i] > blk_pix_count[big])) big = i;
      end
      if (!blk_commit[i] && blk_width[i] == 512 && blk_height[i] == 960 && blk_sof[i] == 0) defaults = i;
    end
    if (plain.size() < 2 || big < 0 || defaults < 0) begin
      fail("reset needs two whole stripes that start with their start of frame, one of two rows or more, and the first rows of a stripe at the reset settings");
      return;
    end
    n = plain.size();

    // every shadow register written and read back, commit_error set, then a ring reset
    write_pattern(1'b1);
    write_pattern(1'b0);
    ring_write(ADDR_CONTROL, 16'h0001);
    ring_write(ADDR_CONTROL, 16'h0001);
    ring_read(ADDR_STATUS, status);
    if (!status[1]) fail($sformatf("STATUS %h after two commits in a row, expected commit_error", status));
    ring_reset_pulse();

    // core reset in mid-traffic, start of frame in the first cycle after it
    run_plain(plain[0], "reset: first stripe");
    apply_image(big, "reset: core reset stripe");
    expect_block(big, -1);
    send_pixels(big, 0, cut_point(big));
    core_reset_pulse(4, defaults);
    finish_reset_stripe(defaults, "core reset");

    // a second core reset ends the stripe at the reset values
    core_reset_pulse(4, -1);
    run_plain(big, "reset: after two core resets");

    // ring reset in mid-traffic, the stripe carries on
    apply_image(big, "reset: ring reset stripe");
    expect_block(big, -1);
    half = cut_point(big);
    send_pixels(big, 0, half);
    hold_ready_low = 1'b1;
    ring_reset_pulse();
    hold_ready_low = 1'b0;
    send_pixels(big, half, blk_pix_count[big] - half);
    wait_results("ring reset in mid-stripe");
    expect_register(ADDR_STATUS, 16'h0000, "STATUS after ring reset");

    // both resets together
    apply_image(big, "reset: both resets stripe");
    expect_block(big, -1);
    send_pixels(big, 0, cut_point(big));
    both_reset_pulse(defaults);
    finish_reset_stripe(defaults, "both resets");
    core_reset_pulse(4, -1);

    // Ring reset in each ring cycle of the commit handshake. The idle core takes the commit
    // within a few core cycles, long before the reset reaches the node, so it must keep it.
    for (int r = 0; r < 7; r++) begin
      b = plain[(r + 1) % n];
      run_plain(plain[r % n], "reset: before a ring reset");
      commit_only(b, "reset: ring handshake");
      #((r * 2 * ring_half_ns + 5.0) * 1ns);
      hold_ready_low = 1'b1;
      ring_reset_pulse();
      hold_ready_low = 1'b0;
      wait_not_pending("ring reset in the handshake", status);
      if (status[1]) fail("commit_error set after a ring reset");
      stream_and_check(b, $sformatf("ring reset %0d ring cycles after a commit", r));
    end

    // Core reset in each core cycle of the commit handshake. Up to 24 cycles the ring has not
    // cleared its request, so the core must take the commit again. Later resets may leave the
    // reset values, so the commit is repeated.
    foreach (core_offsets[i]) begin
      b = plain[(i + 1) % n];
      run_plain(plain[i % n], "reset: before a core reset");
      hold_ready_low = 1'b1;
      commit_only(b, "reset: core handshake");
      repeat (core_offsets[i]) @(posedge core_clk);
      core_reset_pulse(4, -1, 0);
      wait_not_pending("core reset in the handshake", status);
      if (status[1]) fail("commit_error set after a core reset");
      if (core_offsets[i] > 24) commit_and_wait("core reset late in the handshake");
      stream_and_check(b, $sformatf("core reset %0d cycles after a commit", core_offsets[i]));
    end

    // stale state after core resets in a stall
    stalled_core_resets(defaults);
    flush_core_resets(big);
    for (int i = 0; i < plain.size(); i++)
      if (blk_width[plain[i]] % 2 == 1 && !blk_right[plain[i]] && blk_height[plain[i]] >= 2) begin
        flush_core_resets(plain[i]);
        break;
      end

    $display("reset: start of frame taken at most %0d cycles after the core reset pin rose", first_sof_max);
  endtask

  // COMMIT AT A CORE RESET
  // Set B is committed while the core works on stripe A, or while it is held in reset, and the start
  // pixel of stripe B is offered from inside the reset. The first start of frame after the reset must
  // run B wholly with set B. STATUS is not polled before B streams.
  real    commit_reset_phases[5] = '{0.15, 0.35, 0.55, 0.75, 0.95};
  int     commit_reset_delays[5] = '{0, 3, 6, 9, 12};
  longint pin_rise_cycle = 0;
  int     commit_reset_runs = 0;
  int     commit_reset_sof_min = 1 << 30;
  int     commit_reset_sof_max = 0;
  int     acknowledge_margin_min = 1 << 30;   // core cycles from the cleared acknowledge to the next ring edge

  function automatic logic [15:0] set_value(int b, int addr);
    return (b < 0) ? reset_value(addr) : image_of(b, addr);
  endfunction

  // Geometry, threshold, borders and some table entry all differ from set other (-1: reset values)
  function automatic bit set_apart(int b, int other);
    bit tables = 1'b0;
    for (int a = 'h10; a < 'h60; a++)
      if (field_mask(a) != 0 && image_of(b, a) !== set_value(other, a)) tables = 1'b1;
    return tables && image_of(b, 4) !== set_value(other, 4) && image_of(b, 5) !== set_value(other, 5) &&
           image_of(b, 6) !== set_value(other, 6) && image_of(b, 7) !== set_value(other, 7);
  endfunction

  function automatic bit whole_committed(int b);
    return blk_plain[b] && blk_sof[b] == 0 && blk_commit[b] && !blk_generated[b];
  endfunction

  // Stripe A lasts long enough for a commit and a STATUS read from its middle.
  function automatic int commit_reset_a(int b);
    int pick = -1;
    for (int a = 0; a < blk_number.size(); a++)
      if (whole_committed(a) && blk_width[a] >= 64 && blk_height[a] >= 2 && blk_pix_count[a] >= 1024 &&
          set_apart(a, b) && set_apart(b, a) && (pick < 0 || blk_pix_count[a] < blk_pix_count[pick]))
        pick = a;
    return pick;
  endfunction

  // Stripe B is small, of three rows or more, with a right image border so that each row ends with a
  // replica slot, and has a stripe A to go with it.
  function automatic int commit_reset_b();
    for (int b = 0; b < blk_number.size(); b++)
      if (whole_committed(b) && blk_right[b] && blk_width[b] <= 16 && blk_height[b] >= 3 && set_apart(b, -1) &&
          commit_reset_a(b) >= 0)
        return b;
    return -1;
  endfunction

  // Pin low at phase (a fraction of the period) after the rising edge at edge_ns. Stripe B is offered
  // from just after the fourth rising edge after the fall, from which s_axis_tready is low whatever
  // the synchronizer did, and stays offered until it is taken after the reset.
  task automatic commit_reset_fall(int b, realtime edge_ns, real phase);
    #((edge_ns + phase * period_ns - $realtime) * 1ns);
    core_rst_n = 1'b0;
    drop_expected();
    abort_stream();
    queue_pixels(b, 0, blk_pix_count[b], edge_ns + 4.05 * period_ns);
    repeat (4) @(posedge core_clk);
    expect_block(b, -1);
  endtask

  // Pin high at phase after the edges-th rising edge from now
  task automatic commit_reset_rise(int b, int edges, real phase);
    repeat (edges) @(posedge core_clk);
    #(phase * period_ns * 1ns);
    if (!(s_axis_tvalid && s_axis_tuser && offer_index == blk_pix_first[b]))
      fail($sformatf("%s: its start pixel is not offered when core_rst_n rises", block_name(b)));
    core_rst_n = 1'b1;
    pin_rise_cycle = cycle;
    hold_ready_low = 1'b0;
  endtask

  // Set A in the working registers, set B in the shadow registers, STATUS clear
  task automatic commit_reset_sets(int a, int b, string why);
    logic [15:0] status;
    apply_image(a, why);
    write_shadow_set(b, 1'b1);
    ring_read(ADDR_STATUS, status);
    if (status !== 16'h0000) fail($sformatf("%s: STATUS %h before the commit of set B", why, status));
  endtask

  task automatic commit_while_busy(string why);
    logic [15:0] status;
    ring_write(ADDR_CONTROL, 16'h0001);
    ring_read(ADDR_STATUS, status);
    if (status[1:0] !== 2'b01) fail($sformatf("%s: STATUS %h after the commit, pending alone expected", why, status));
  endtask

  // Stripe B after the reset: set B's results, all of them on time, and s_axis_tready low for one
  // cycle between rows exactly where B's geometry has a replica or idle slot.
  task automatic commit_reset_check(int b, string why);
    int first = blk_pix_first[b];
    int w = blk_width[b];
    int between = (blk_right[b] || w % 2 == 1) ? 1 : 0;
    int expected = ncols_of(b) * blk_height[b];
    int sof, low, want;
    logic [15:0] status;
    while (stream_done < stream_issued) @(stream_finished);
    wait_results(why);
    repeat (40) @(posedge core_clk);
    if (blk_received[b] != expected || blk_on_time[b] != expected)
      fail($sformatf("%s: %0d results, %0d of them %0d cycles after their pixel or slot, expected %0d x %0d = %0d",
                     why, blk_received[b], blk_on_time[b], LATENCY, ncols_of(b), blk_height[b], expected));
    for (int p = 1; p < blk_pix_count[b]; p++) begin
      low = int'(pix_cycle[first + p] - pix_cycle[first + p - 1]) - 1;
      want = (p % w == 0) ? between : 0;
      if (low != want) begin
        fail($sformatf("%s: s_axis_tready low for %0d cycles before pixel %0d (x %0d, y %0d), expected %0d",
                       why, low, p, p % w, p / w, want));
        break;
      end
    end
    sof = int'(pix_cycle[first] - pin_rise_cycle);
    if (sof < commit_reset_sof_min) commit_reset_sof_min = sof;
    if (sof > commit_reset_sof_max) commit_reset_sof_max = sof;

    // the commit completes, with no commit_error and no framing bit
    wait_not_pending(why, status);
    if (status !== 16'h0000) begin
      fail($sformatf("%s: STATUS %h after stripe B, expected 0000", why, status));
      ring_write(ADDR_STATUS, 16'h001E);
    end
    commit_reset_runs++;
  endtask

  // a. The commit is pending inside stripe A when the core reset comes.
  task automatic commit_reset_inside(int a, int b, int low_edges, real phase);
    string why = $sformatf("commit_reset a: pin low %0d cycles, released %0.2f of a period after an edge", low_edges, phase);
    commit_reset_sets(a, b, why);
    expect_block(a, -1);
    fork
      send_pixels(a, 0, blk_pix_count[a]);
      begin
        while (pix_cycle[blk_pix_first[a] + cut_point(a)] < 0) @(posedge core_clk);
        commit_while_busy(why);
        hold_ready_low = 1'b1;
        repeat (2) @(negedge core_clk);
        @(posedge core_clk);
        if (pix_cycle[last_pixel(a)] >= 0) fail($sformatf("%s: stripe A ended before the reset", why));
        commit_reset_fall(b, $realtime, phase);
        commit_reset_rise(b, low_edges - 4, phase);
      end
    join
    commit_reset_check(b, why);
  endtask

  // b. The core takes the commit at B's start of frame, directly after A, and the reset comes delay
  // cycles later. B's start of frame is placed two cycles after a rising edge of ring_clk, and the
  // acknowledge is cleared by the fourth core edge after the pin falls, so the ring never samples it
  // and still holds the request.
  task automatic commit_reset_taken(int a, int b, int delay, int low_edges, real phase);
    string why = $sformatf("commit_reset b: pin low %0d cycles from %0d cycles after B's start of frame, released %0.2f of a period after an edge",
                           low_edges, delay, phase);
    int drain = flush_slots(a) + DRAIN;
    real ring_period = 2.0 * ring_half_ns;
    real ahead;
    realtime sof_ns, cleared_ns, next_ring_ns;
    commit_reset_sets(a, b, why);
    expect_block(a, -1);
    fork
      send_pixels(a, 0, blk_pix_count[a] - 1);
      begin
        while (pix_cycle[blk_pix_first[a] + cut_point(a)] < 0) @(posedge core_clk);
        commit_while_busy(why);
      end
    join

    // queued at a rising edge, A's last pixel is taken at the next one and B's start drain + 1 later
    forever begin
      @(posedge core_clk);
      ahead = $realtime + (drain + 2) * period_ns - ring_edge_ns;
      ahead -= ring_period * $floor(ahead / ring_period);
      if (ahead > 1.5 * period_ns && ahead < 2.5 * period_ns) break;
    end
    expect_block(b, -1);
    queue_pixels(a, blk_pix_count[a] - 1, 1);
    queue_pixels(b, 0, blk_pix_count[b]);
    while (pix_cycle[blk_pix_first[b]] < 0) @(accepted);
    sof_ns = last_accept_ns;
    if (pix_cycle[blk_pix_first[b]] - pix_cycle[last_pixel(a)] - 1 != drain)
      fail($sformatf("%s: start of frame taken %0d cycles after A's last pixel, expected %0d",
                     why, pix_cycle[blk_pix_first[b]] - pix_cycle[last_pixel(a)] - 1, drain));
    if (blk_received[a] != blk_res_count[a])
      fail($sformatf("%s: %0d results of A before B's start of frame, expected %0d", why, blk_received[a], blk_res_count[a]));

    commit_reset_fall(b, sof_ns + delay * period_ns, phase);
    cleared_ns = $realtime;
    next_ring_ns = ring_edge_ns + ring_period;
    if (ring_edge_ns > sof_ns || next_ring_ns < cleared_ns + 0.5 * period_ns)
      fail($sformatf("%s: a ring_clk edge at %0.1f ns may have sampled the acknowledge (start of frame %0.1f ns, cleared by %0.1f ns)",
                     why, ring_edge_ns > sof_ns ? ring_edge_ns : next_ring_ns, sof_ns, cleared_ns));
    else if (int'((next_ring_ns - cleared_ns) / period_ns) < acknowledge_margin_min)
      acknowledge_margin_min = int'((next_ring_ns - cleared_ns) / period_ns);
    commit_reset_rise(b, low_edges - 4, phase);
    commit_reset_check(b, why);
  endtask

  // c. The commit is written while the core is held in reset.
  task automatic commit_reset_held(int a, int b, real phase);
    string why = $sformatf("commit_reset c: commit inside the reset, released %0.2f of a period after an edge", phase);
    commit_reset_sets(a, b, why);
    expect_block(a, -1);
    fork
      send_pixels(a, 0, blk_pix_count[a]);
      begin
        while (pix_cycle[blk_pix_first[a] + cut_point(a)] < 0) @(posedge core_clk);
        hold_ready_low = 1'b1;
        repeat (2) @(negedge core_clk);
        @(posedge core_clk);
        commit_reset_fall(b, $realtime, phase);
        commit_while_busy(why);
        commit_reset_rise(b, 1, phase);
      end
    join
    commit_reset_check(b, why);
  endtask

  // A failed case can leave a stripe open or a commit pending, so the core is reset and STATUS cleared.
  task automatic commit_reset_recover(string why);
    logic [15:0] status;
    core_reset_pulse(4, -1, 2, -1, 1'b1);
    wait_not_pending(why, status);
    ring_write(ADDR_STATUS, 16'h001E);
  endtask

  // +part=a, b, c or a combination runs only those cases
  task automatic run_commit_reset();
    string parts = "abc";
    string margin = "";
    logic [15:0] status;
    int a, b, errors;
    void'($value$plusargs("part=%s", parts));
    if (stall_mode || skid_mode) begin
      fail("commit_reset: the exact latency and s_axis_tready checks need m_axis_tready high, not a stalls or skid run");
      return;
    end
    b = commit_reset_b();
    if (b < 0) begin
      load_cases("widths");
      b = commit_reset_b();
    end
    a = (b < 0) ? -1 : commit_reset_a(b);
    if (a < 0) begin
      fail("commit_reset: no stripe pair found, B small with a right border and A of 1024 pixels or more, their settings apart");
      return;
    end
    $display("commit_reset: stripe A %s (W %0d, H %0d, borders %0d), stripe B %s (W %0d, H %0d, borders %0d)",
             block_name(a), blk_width[a], blk_height[a], {blk_right[a], blk_left[a]},
             block_name(b), blk_width[b], blk_height[b], {blk_right[b], blk_left[b]});
    wait_not_pending("commit_reset: start", status);
    if (status !== 16'h0000) fail($sformatf("commit_reset: STATUS %h at the start", status));

    foreach (parts[n])
      for (int i = 0; i < (parts[n] == "a" ? 10 : 5); i++) begin
        errors = error_count + error_queue.size();
        if (parts[n] == "a") commit_reset_inside(a, b, 4 + i / 5, commit_reset_phases[i % 5]);
        else if (parts[n] == "b") commit_reset_taken(a, b, commit_reset_delays[i], 4 + i % 2, commit_reset_phases[(2 * i) % 5]);
        else if (parts[n] == "c") commit_reset_held(a, b, commit_reset_phases[i]);
        else begin
          fail($sformatf("commit_reset: unknown part '%s' in +part=%s", parts.substr(n, n), parts));
          return;
        end
        if (error_count + error_queue.size() > errors) commit_reset_recover("commit_reset: after a failed case");
      end
    if (acknowledge_margin_min < (1 << 30))
      margin = $sformatf(", acknowledge cleared at least %0d cycles before a ring_clk edge", acknowledge_margin_min);
    $display("commit_reset: %0d stripes B after a core reset, start of frame taken %0d to %0d cycles after the pin rose%s",
             commit_reset_runs, commit_reset_sof_min, commit_reset_sof_max, margin);
  endtask

  // FRAMING EVENTS AGAINST CLEARS AND RING RESETS
  // A whole stripe is sent again with one or two framing errors of one kind, timed against the
  // clearing write of that bit or against the end of a ring reset. An event takes up to about four
  // ring cycles to reach STATUS, so events close to the clear or the reset may go either way.
  localparam real EVENT_SETTLE_NS = 120.0;
  string kind_names[3] = '{"eol_early", "eol_missing", "sof_mid"};
  int    crossings_set = 0;
  int    crossings_cleared = 0;
  int    crossings_free = 0;

  // Row n of the stripe carries the event: tlast on column 2, no tlast on column W - 1, or tuser
  // on column 2.
  function automatic int event_index(int b, int kind, int n);
    return n * blk_width[b] + (kind == 1 ? blk_width[b] - 1 : 2);
  endfunction

  function automatic void mark_event(int b, int kind, int n, bit on);
    int p = blk_pix_first[b] + event_index(b, kind, n);
    if (kind == 0) pix_last[p] = on;
    else if (kind == 1) pix_last[p] = !on;
    else pix_user[p] = on;
  endfunction

  task automatic clear_framing(int b, int kind, logic [15:0] status, string why);
    if ((status & FRAMING_BITS & ~(16'h0004 << kind)) != 0)
      fail($sformatf("%s: STATUS %h, only %s may be set", why, status, kind_names[kind]));
    if ((status & FRAMING_BITS) != 0) ring_write(ADDR_STATUS, FRAMING_BITS);
    mark_event(b, kind, 0, 1'b0);
    mark_event(b, kind, 1, 1'b0);
  endtask

  // The clear is written 150 ns into the race and its data flit is sampled 30 to 50 ns later. The
  // last event is taken delay_ns into the race, and with a gap the first one that much earlier.
  task automatic clear_race(int b, int kind, real gap_ns, real delay_ns);
    bit pair = gap_ns > 0.0;
    int first = event_index(b, kind, 0);
    int last = pair ? event_index(b, kind, 1) : first;
    realtime event_ns;
    real offset;
    logic [15:0] status;
    string why;
    mark_event(b, kind, 0, 1'b1);
    if (pair) mark_event(b, kind, 1, 1'b1);
    expect_block(b, -1);
    send_pixels(b, 0, first);
    fork
      begin
        #(150ns);
        ring_write(ADDR_STATUS, 16'h0004 << kind);
      end
      begin
        if (pair) begin
          #((delay_ns - gap_ns) * 1ns);
          send_pixels(b, first, last - first);
          #((gap_ns - (last - first) * period_ns) * 1ns);
        end else begin
          #(delay_ns * 1ns);
        end
        send_pixels(b, last, 1);
        event_ns = $realtime;
        send_pixels(b, last + 1, blk_pix_count[b] - last - 1);
      end
    join
    wait_results("clear race");
    repeat (8) @(posedge ring_clk);
    ring_read(ADDR_STATUS, status);

    offset = event_ns - status_write_ns;
    why = pair ? $sformatf("%s events %0.0f ns apart, the second %0.1f ns from the clearing write", kind_names[kind], gap_ns, offset)
               : $sformatf("%s event %0.1f ns from the clearing write", kind_names[kind], offset);
    if (offset >= 0.0) begin
      crossings_set++;
      if (!status[kind + 2]) fail($sformatf("%s: STATUS %h, the event after the clear was lost", why, status));
    end else if (offset < -EVENT_SETTLE_NS) begin
      crossings_cleared++;
      if (status[kind + 2]) fail($sformatf("%s: STATUS %h, the clear did not take", why, status));
    end else begin
      crossings_free++;
    end
    clear_framing(b, kind, status, why);
  endtask

  // The ring pin is low for low_ns, and the event is taken delay_ns after the pin falls (before it
  // when negative). The pin falls 9 ns before a rising edge of ring_clk, which takes it into the
  // reset synchronizer, so the internal reset clears the ring registers on the third rising edge.
  // A request raised after the last rising edge before the fall is first sampled on the next one
  // and cannot act before that third edge, so the event is unseen when the reset starts and must
  // set its bit after the reset. An event taken 200 ns before the fall has been seen and its
  // handshake has ended, so the reset clears its bit for good.
  localparam real EVENT_SEEN_NS = 200.0;

  task automatic reset_race(int b, int kind, real low_ns, real delay_ns);
    int first = event_index(b, kind, 0);
    real lead_ns = 0.0;
    realtime event_ns, fall_ns, edge_ns;
    logic [15:0] status;
    string why;
    mark_event(b, kind, 0, 1'b1);
    expect_block(b, -1);
    send_pixels(b, 0, first);
    while (lead_ns < -delay_ns + 2.0 * period_ns) lead_ns += 2.0 * ring_half_ns;
    @(negedge ring_clk);
    #1ns;
    fork
      begin
        #(lead_ns * 1ns);
        ring_rst_n = 1'b0;
        fall_ns = $realtime;
        edge_ns = ring_edge_ns;
        #(low_ns * 1ns);
        ring_rst_n = 1'b1;
        repeat (3) @(posedge ring_clk);
      end
      begin
        #((lead_ns + delay_ns) * 1ns);
        send_pixels(b, first, 1);
        event_ns = last_accept_ns;
      end
    join
    mirror_reset();
    send_pixels(b, first + 1, blk_pix_count[b] - first - 1);
    wait_results("ring reset race");
    repeat (8) @(posedge ring_clk);
    ring_read(ADDR_STATUS, status);

    why = $sformatf("%s event %0.1f ns after the ring reset pin fell, %0.0f ns low", kind_names[kind],
                    event_ns - fall_ns, low_ns);
    if (event_ns > edge_ns) begin
      crossings_set++;
      if (!status[kind + 2]) fail($sformatf("%s: STATUS %h, the event was lost", why, status));
    end else if (event_ns < fall_ns - EVENT_SEEN_NS) begin
      crossings_cleared++;
      if (status[kind + 2]) fail($sformatf("%s: STATUS %h, the ring reset did not clear the bit", why, status));
    end else begin
      crossings_free++;
    end
    clear_framing(b, kind, status, why);
  endtask

  task automatic run_crossings(int b);
    real reset_rise_ns = 8 * ring_half_ns;
    if (!blk_plain[b] || blk_sof[b] != 0 || blk_height[b] < 2 || blk_cfg_count[b] != 0 || blk_commit[b]) begin
      fail($sformatf("%s must be a whole stripe of two rows or more at the settings before it", block_name(b)));
      return;
    end
    // A second event within a handshake must survive a clear that lands after the first one.
    for (int kind = 0; kind < 3; kind++) begin
      for (real delay = 0.0; delay < 320.0; delay += 7.0) clear_race(b, kind, 0.0, delay);
      for (real gap = 30.0; gap < 130.0; gap += 20.0)
        for (real delay = 170.0; delay < 250.0; delay += 2.5) clear_race(b, kind, gap, delay);
      for (real delay = reset_rise_ns - 20.0; delay < reset_rise_ns + 120.0; delay += 1.5)
        reset_race(b, kind, reset_rise_ns, delay);
      // ring held in reset for 16 ring periods, events from before the fall to after the release
      for (real delay = -260.0; delay < 420.0; delay += 17.0) reset_race(b, kind, 32 * ring_half_ns, delay);
      for (real delay = -14.0; delay < 2.0; delay += 1.5) reset_race(b, kind, 32 * ring_half_ns, delay);
    end
    $display("crossings: %0d events that must set their bit, %0d that a clear or a ring reset must remove, %0d free either way",
             crossings_set, crossings_cleared, crossings_free);
  endtask

  // SEAMS
  // Stripes of one frame follow each other from a left image border to a right one, and
  // neighbours share two columns.
  function automatic void prepare_seams(int first, int last);
    int offset = 0;
    for (int b = first; b <= last; b++) begin
      if (blk_left[b]) offset = 0;
      if (blk_plain[b]) seam_offset[b] = offset;
      offset += blk_width[b] - 2;
    end
  endfunction

  function automatic void check_seams(int first, int last);
    int start, width, count;
    int frames = 0;
    for (int b = first; b <= last; b++) begin
      if (!blk_plain[b]) fail($sformatf("%s is not a whole stripe", block_name(b)));
      if (!blk_right[b] || !seam_offset.exists(b)) continue;
      start = b;
      while (start > first && !blk_left[start]) start--;
      width = seam_offset[b] + blk_width[b];
      for (int y = 0; y < blk_height[b]; y++)
        for (int x = 0; x < width; x++) begin
          count = seam_cover.exists(y * 4096 + x) ? seam_cover[y * 4096 + x] : 0;
          if (count != 1) fail($sformatf("seams: image column %0d, row %0d returned %0d times", x, y, count));
        end
      seam_cover.delete();
      frames++;
      $display("seams: frame of %0d columns in %0d stripes, every column returned once", width, b - start + 1);
    end
    if (frames == 0) fail("seams: no whole frame found");
  endfunction

  task automatic run_framing();
    run_blocks(file_first[0], file_last[0]);
    restore_reset_values();
    prepare_seams(file_first[1], file_last[1]);
    run_blocks(file_first[1], file_last[1]);
    check_seams(file_first[1], file_last[1]);
    restore_reset_values();
    run_blocks(file_first[2], file_last[2]);
    run_crossings(file_last[2]);
  endtask

  // THROUGHPUT
  function automatic void report_line_rate();
    longint pixels = 0, cycles = 0, first_cycle, last_cycle;
    int start;
    for (int b = 0; b < blk_number.size(); b++) begin
      if (!blk_plain[b]) continue;
      start = blk_pix_first[b] + blk_sof[b];
      for (int y = 0; y < blk_height[b]; y++) begin
        first_cycle = pix_cycle[start + y * blk_width[b]];
        last_cycle = pix_cycle[start + y * blk_width[b] + blk_width[b] - 1];
        if (first_cycle < 0 || last_cycle < 0) continue;
        pixels += blk_width[b];
        cycles += last_cycle - first_cycle + 1;
      end
    end
    if (cycles == 0) fail("workload: no whole line to measure");
    else $display("FIGURE line_pixels_per_cycle %0.3f", real'(pixels) / real'(cycles));

    // The power window spans the longest stripe, from its first pixel to its last result.
    start = -1;
    for (int b = 0; b < blk_number.size(); b++)
      if (blk_start_ns.exists(b) && blk_end_ns.exists(b) && (start < 0 || blk_pix_count[b] > blk_pix_count[start]))
        start = b;
    if (start >= 0) begin
      $display("FIGURE stream_from_ns %0.1f", blk_start_ns[start]);
      $display("FIGURE stream_to_ns %0.1f", blk_end_ns[start]);
    end
  endfunction


  // ACCESS ERROR
  // STATUS read in the next packet, bit 5 compared. Revision 0 has no access_error, so there the
  // bit must read 0 after every access.
  task automatic expect_access_error(bit expected, string why);
    logic [15:0] status;
    if (revision < 1) expected = 1'b0;
    ring_call(RING_RAW, header(NODE, 2'd0, ADDR_STATUS), 16'h0000, 0, 0, why, status);
    if (status[5] !== expected)
      fail($sformatf("%s: STATUS %h, access_error %0d expected", why, status, expected));
  endtask

  // The vector sequences read and write outside the map on purpose. Where one leaves the bit set, it
  // is checked and cleared, so that the vectors' STATUS values hold as in release 1.2.
  task automatic settle_access_error(string why);
    if (!access_mirror) return;
    expect_access_error(1'b1, why);
    ring_write(ADDR_STATUS, ACCESS_ERROR);
  endtask

  // A packet that the node takes as a read request or a write, with nothing sent after it
  task automatic ring_access(bit write, logic [7:0] addr, logic [15:0] data = 16'h0000);
    logic [15:0] unused;
    ring_call(RING_PACKET, header(NODE, write ? 2'd1 : 2'd0, addr), data, 0, 0, "", unused);
  endtask

  function automatic string access_text(bit write, logic [7:0] addr);
    if (write) return $sformatf("write of %h", addr);
    return $sformatf("read of %h", addr);
  endfunction

  // Every range outside the map at both ends, and some addresses between
  function automatic void outside_addresses(ref logic [7:0] list[$]);
    logic [7:0] spare = (taps == 5) ? 8'h25 : 8'h29;
    list = '{8'h03, 8'h0B, 8'h0C, 8'h0D, 8'h0F, spare, spare + 8'd1, 8'h30, 8'h3E, 8'h3F,
             8'h60, 8'h61, 8'h7F, 8'h80, 8'hA5, 8'hC0, 8'hDF, 8'hFE, 8'hFF};
    if (taps == 5) list = {list, 8'h27, 8'h28};
  endfunction

  function automatic bit listed_in_map(int addr);
    return addr <= 'h02 || (addr >= 'h04 && addr <= 'h0A) || (addr >= 'h10 && addr <= 'h1F) ||
           (addr >= 'h20 && addr <= (taps == 5 ? 'h24 : 'h28)) || (addr >= 'h40 && addr <= 'h5F);
  endfunction

  task automatic check_map_values(string why);
    for (int a = 0; a < 256; a++)
      if (listed_in_map(a)) expect_register(8'(a), read_value(8'(a)), why);
  endtask

  // Smallest whole stripe of two rows or more that starts at its start of frame
  function automatic int access_block();
    int pick = -1;
    for (int b = 0; b < blk_number.size(); b++)
      if (blk_plain[b] && blk_sof[b] == 0 && blk_height[b] >= 2 && blk_width[b] >= 8 &&
          (pick < 0 || blk_pix_count[b] < blk_pix_count[pick]))
        pick = b;
    return pick;
  endfunction

  // Ring pin low for four ring periods while the stripe streams. A write outside the map and the
  // header of a read outside the map are sampled inside the reset, so the node's packet registers
  // hold an unmapped read when the reset ends.
  task automatic access_ring_reset(string why);
    while (ring_queue.size() != 0) @(posedge ring_clk);
    @(negedge ring_clk);
    #1ns;
    ring_rst_n = 1'b0;
    fork
      begin
        #(8 * ring_half_ns * 1ns);
        ring_rst_n = 1'b1;
      end
      begin
        repeat (2) @(negedge ring_clk);
        #1ns;
        ring_queue.push_back({1'b1, header(NODE, 2'd1, 8'hFF)});
        ring_queue.push_back({1'b1, 16'hFFFF});
        ring_queue.push_back({1'b1, header(NODE, 2'd0, 8'h60)});
      end
    join
    mirror_reset();
    repeat (3) @(posedge ring_clk);
    expect_access_error(1'b0, why);
  endtask

  task automatic run_access();
    logic [7:0] outside[$];
    logic [7:0] stray[4] = '{8'h00, 8'h03, 8'h60, 8'hFF};
    logic [15:0] value, status;
    logic [15:0] id_expected = id_value();
    int b = access_block();
    int in_map = 0;
    string why;
    if (b < 0) begin
      fail("access: no whole stripe of two rows or more to stream");
      return;
    end
    ring_idle = IDLE_RANDOM;
    wait_not_pending("access: start", status);
    if (status !== 16'h0000) fail($sformatf("access: STATUS %h at the start", status));
    settle_access_error("access: start");

    // ID
    expect_register(ADDR_ID, id_expected, $sformatf("access: ID, metal revision %0d", revision));
    expect_access_error(1'b0, "access: after reading ID");

    // every address in the map, the bit left clear
    for (int a = 0; a < 256; a++) begin
      if (listed_in_map(a) != address_mapped(a)) fail($sformatf("access: the bench's map disagrees at %h", a));
      if (!listed_in_map(a)) continue;
      in_map++;
      ring_access(1'b0, 8'(a));
      expect_access_error(1'b0, {"access: ", access_text(1'b0, 8'(a))});
      if (a == ADDR_ID) continue;
      // same value, so the write is harmless; CONTROL without commit, STATUS clearing nothing
      value = (a == ADDR_STATUS) ? 16'h0000 : (a == ADDR_CONTROL) ? 16'hFFFE : shadow_mirror[a] | ~field_mask(a);
      ring_access(1'b1, 8'(a), value);
      expect_access_error(1'b0, {"access: ", access_text(1'b1, 8'(a))});
    end

    // outside the map, by read and by write, each cleared by writing 1
    outside_addresses(outside);
    foreach (outside[i])
      for (int write = 0; write < 2; write++) begin
        why = {"access: ", access_text(write, outside[i])};
        ring_access(write, outside[i], 16'hFFFF);
        expect_access_error(1'b1, why);
        ring_write(ADDR_STATUS, ACCESS_ERROR);
        expect_access_error(1'b0, {why, ", then writing 1 to bit 5"});
      end
    foreach (outside[i]) expect_register(outside[i], 16'h0000, "access: outside the map after writes");
    check_map_values("access: register map after writes outside the map");
    settle_access_error("access: reads outside the map");

    // ID written with 0 and with its own value
    ring_access(1'b1, ADDR_ID, 16'h0000);
    expect_access_error(1'b1, "access: write of 0000 to ID");
    expect_register(ADDR_ID, id_expected, "access: ID after a write");
    ring_write(ADDR_STATUS, ACCESS_ERROR);
    ring_access(1'b1, ADDR_ID, id_expected);
    expect_access_error(1'b1, "access: write of its own value to ID");

    // writes of 0 to bit 5, and other accesses with bit 5 set, leave it
    ring_write(ADDR_STATUS, 16'hFFDF);
    expect_access_error(1'b1, "access: STATUS written with FFDF");
    ring_write(ADDR_STATUS, 16'h0000);
    expect_access_error(1'b1, "access: STATUS written with 0000");
    ring_write(ADDR_CONTROL, ACCESS_ERROR);
    ring_write(ADDR_WIDTH, shadow_mirror[ADDR_WIDTH] | ACCESS_ERROR);
    ring_write(8'h10, shadow_mirror['h10] | ACCESS_ERROR);
    ring_write(8'h5F, shadow_mirror['h5F] | ACCESS_ERROR);
    ring_call(RING_PACKET, header(NODE, 2'd2, ADDR_STATUS), ACCESS_ERROR, 0, 0, "", value);
    ring_call(RING_PACKET, header(4'hC, 2'd1, ADDR_STATUS), ACCESS_ERROR, 0, 0, "", value);
    expect_access_error(1'b1, "access: writes with bit 5 set to other registers, a response and another node");
    check_map_values("access: register map with the bit set");
    expect_access_error(1'b1, "access: after reading the map");
    ring_write(ADDR_STATUS, 16'hFFFF);
    expect_access_error(1'b0, "access: STATUS written with FFFF");

    // bit 5 set in idle and gap flits only
    // The node keeps its packet registers until the next header and loads ring_out_data from the
    // flit after the data flit, valid or not. A clear that does not wait for the end of the packet
    // would take bit 5 from there.
    ring_idle = IDLE_ONES;
    ring_access(1'b0, 8'h03);
    ring_write(ADDR_STATUS, 16'h0002);
    repeat (4) @(posedge ring_clk);
    expect_access_error(1'b1, "access: STATUS written with 0002, then idle flits of FFFF");
    ring_write(ADDR_STATUS, 16'hFFDF, 1);
    repeat (4) @(posedge ring_clk);
    expect_access_error(1'b1, "access: STATUS written with FFDF after a gap flit of FFFF");
    ring_write(ADDR_STATUS, ACCESS_ERROR, 2);
    expect_access_error(1'b0, "access: STATUS written with 0020 after gap flits of FFFF");
    ring_idle = IDLE_RANDOM;

    // packets that are not read requests or writes for this node
    foreach (stray[i]) begin
      ring_call(RING_PACKET, header(NODE, 2'd2, stray[i]), 16'hFFFF, 0, 0, "", value);
      ring_call(RING_PACKET, header(NODE, 2'd3, stray[i]), 16'hFFFF, 1, 0, "", value);
      ring_call(RING_PACKET, header(4'hC, 2'd0, stray[i]), 16'hFFFF, 0, 0, "", value);
      ring_call(RING_PACKET, header(4'hF, 2'd1, stray[i]), 16'hFFFF, 0, 0, "", value);
      ring_call(RING_PACKET, header(4'h5, 2'd1, stray[i]), 16'hFFFF, 0, 0, "", value);
      ring_call(RING_PACKET, header(4'h9, 2'd0, stray[i]), 16'hFFFF, 0, 0, "", value);
    end
    expect_access_error(1'b0, "access: responses, op 3 and packets for other nodes");

    // ring reset alone in mid-stripe, with the bit set
    apply_image(b, "access: ring reset stripe");
    ring_access(1'b0, 8'hFF);
    expect_access_error(1'b1, "access: before the ring reset");
    expect_block(b, -1);
    fork
      send_pixels(b, 0, blk_pix_count[b]);
      begin
        while (pix_cycle[blk_pix_first[b] + cut_point(b)] < 0) @(posedge core_clk);
        access_ring_reset("access: ring reset in mid-stripe");
      end
    join
    wait_results("access: ring reset in mid-stripe");
    expect_access_error(1'b0, "access: after the stripe");

    // core reset alone in mid-stripe, with the bit set
    apply_image(b, "access: core reset stripe");
    ring_access(1'b1, 8'h0B, 16'h0001);
    expect_access_error(1'b1, "access: before the core reset");
    expect_block(b, -1);
    fork
      send_pixels(b, 0, blk_pix_count[b]);
      begin
        while (pix_cycle[blk_pix_first[b] + cut_point(b)] < 0) @(posedge core_clk);
        core_reset_pulse(4, -1, 2, -1, 1'b1);
      end
    join
    repeat (50) @(posedge core_clk);
    wait_not_pending("access: after the core reset", status);
    if (status !== 16'h0000) fail($sformatf("access: STATUS %h after the core reset, bits 4 to 0 expected clear", status));
    expect_access_error(1'b1, "access: after a core reset in mid-stripe");
    ring_write(ADDR_STATUS, ACCESS_ERROR);
    expect_access_error(1'b0, "access: cleared after the core reset");
    run_plain(b, "access: stripe after the resets");

    $display("access: ID %h, %0d addresses in the map read and written, %0d outside by read and by write, %0d accesses outside the map or to ID, bit set %0d times and cleared %0d times",
             id_expected, in_map, outside.size(), accesses_outside, access_sets, access_clears);
    ring_idle = IDLE_HOLD;
  endtask

  // TAPS AND METAL REVISION
  // The first ring access reads ID, whose TAPS picks the vector set and whose metal revision says
  // whether STATUS has access_error. Register checks and the mirror wait for it.
  task automatic read_taps();
    logic [15:0] id;
    ring_read(ADDR_ID, id);
    if (id[15:8] !== 8'hD5 || !(id[7:4] inside {4'd0, 4'd1}) || !(id[3:0] inside {4'd5, 4'd9})) begin
      $display("BENCH FAIL: ID reads %h, expected D505, D509, D515 or D519, so no vector set can be chosen", id);
      $finish;
      return;
    end
    taps = int'(id[3:0]);
    revision = int'(id[7:4]);
`ifdef DNR_TAPS
    if (taps != `DNR_TAPS) fail($sformatf("ID gives TAPS = %0d, but the bench was built for %0d", taps, `DNR_TAPS));
`endif
    cases_dir = $sformatf("%s/taps%0d", cases_root, taps);
    mirror_reset();
    $display("TAPS = %0d from the ID register, vectors from %s", taps, cases_dir);
    if (revision == 0) $display("metal revision = 0 from the ID register, STATUS bit 5 must read 0");
    else $display("metal revision = %0d from the ID register, STATUS bit 5 is access_error", revision);
  endtask

  // TESTS
  // Each test runs in a process of its own, which keeps the generated code of each small.
  bit test_go = 1'b0;
  bit test_finished = 1'b0;

  initial begin
    while (!test_go) @(posedge core_clk);
    if (test_name inside {"workload", "stalls", "skid", "widths", "fullsize"}) begin
      run_files();
      test_finished = 1'b1;
    end
  end

  initial begin
    while (!test_go) @(posedge core_clk);
    if (test_name == "backtoback") begin
      run_backtoback();
      test_finished = 1'b1;
    end
  end

  initial begin
    while (!test_go) @(posedge core_clk);
    if (test_name == "config") begin
      run_config();
      test_finished = 1'b1;
    end
  end

  initial begin
    while (!test_go) @(posedge core_clk);
    if (test_name == "reset") begin
      run_reset();
      test_finished = 1'b1;
    end
  end

  initial begin
    while (!test_go) @(posedge core_clk);
    if (test_name == "framing") begin
      run_framing();
      test_finished = 1'b1;
    end
  end

  initial begin
    while (!test_go) @(posedge core_clk);
    if (test_name == "access") begin
      run_access();
      test_finished = 1'b1;
    end
  end

  initial begin
    while (!test_go) @(posedge core_clk);
    if (test_name == "commit_reset") begin
      run_commit_reset();
      test_finished = 1'b1;
    end
  end

  // MAIN
  initial begin
    string names[$];
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_root));
    void'($value$plusargs("vec=%s", vec_name));
    void'($value$plusargs("seed=%d", seed));
    access_after = $test$plusargs("access") && test_name != "access";
    commit_reset_after = $test$plusargs("commit_reset") && test_name != "commit_reset";
    void'($value$plusargs("period_ns=%f", period_ns));
    core_half_ns = period_ns / 2.0;
    rng_state ^= 64'(seed) * 64'hBF58_476D_1CE4_E5B9;
    if (test_name == "stalls") stall_mode = 1'b1;
    if (test_name == "skid") skid_mode = 1'b1;
    // Config and reset runs let the ring clock drift against the core clock (0.13 %), so
    // the crossings are met at many phases.
    if (test_name == "config" || test_name == "reset") ring_half_ns = 10.013;
    mirror_reset();

    fork
      forever #(core_half_ns * 1ns) core_clk = ~core_clk;
      begin
        #(ring_phase_ns * 1ns);
        forever #(ring_half_ns * 1ns) ring_clk = ~ring_clk;
      end
    join_none

    // power-on reset of both domains
    #(100 * period_ns * 1ns + 8 * ring_half_ns * 1ns);
    ring_rst_n = 1'b1;
    #(7 * period_ns * 1ns);
    core_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    read_taps();
    check_macro_monitors();
    expect_register(ADDR_STATUS, 16'h0000, "STATUS after reset");
    check_reset_map("register map after power-on reset");

    case (test_name)
      "workload", "widths", "backtoback", "config", "reset", "fullsize": names = '{test_name};
      "stalls", "skid": names = '{"widths"};
      "framing": names = '{"framing", "seams", "status"};
      "access", "commit_reset": names = '{"widths"};
      default:   fail($sformatf("unknown test '%s'", test_name));
    endcase
    if (vec_name != "") names = '{vec_name};
    foreach (names[f]) begin
      file_first.push_back(blk_number.size());
      load_cases(names[f]);
      file_last.push_back(blk_number.size() - 1);
    end
    if (blk_number.size() > 0) begin
      test_go = 1'b1;
      while (!test_finished) @(posedge core_clk);
      // +access and +commit_reset run those tests after the run's own
      if (access_after) run_access();
      if (commit_reset_after) run_commit_reset();
    end

    wait_results("end of run");
    repeat (50) @(posedge core_clk);
    if (exp_res.size() != 0) fail("results still expected at the end");
    settle_access_error("end of run");
    expect_register(ADDR_STATUS, 16'h0000, "STATUS at the end");

    $display("%s: %0d stripe blocks, %0d pixels accepted, %0d results checked, %0d ring flits forwarded",
             test_name, blk_number.size(), s_hs_count, results_checked, ring_forwarded);
    $display("latency, interior windows: %0d exact, min %0d, max %0d cycles; %0d under back-pressure, none below %0d",
             lat_count, lat_count > 0 ? lat_min : 0, lat_max, lat_loose, LATENCY);
    $display("latency, border windows: %0d results, %0d timed from their internal slot, min %0d, max %0d cycles",
             border_count, border_timed, border_timed > 0 ? border_min : 0, border_max);
    report_macros();
    if (test_name == "workload") report_line_rate();
    if (skid_mode) $display("skid: %0d stalls of one or two cycles around first results and row ends", skid_stalls);
    if (stall_mode || skid_mode)
      $display("back-pressure: %0d single-cycle m_axis_tready lows with the skid buffer empty, %0d stalled the input",
               single_lows, single_low_stalls);
    if ((stall_mode || skid_mode) && single_lows == 0)
      fail("back-pressure: no single-cycle m_axis_tready low met an empty skid buffer with the input streaming");
    if (lat_count > 0) $display("FIGURE latency_cycles %0d", lat_max != LATENCY ? lat_max : lat_min);
    if (results_checked == 0) fail("no result was checked");

    repeat (2) @(posedge core_clk);
    if (error_count == 0 && error_queue.size() == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
