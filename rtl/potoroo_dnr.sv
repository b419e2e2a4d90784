// Joint bilateral denoiser for two-frequency iToF phasors.
module potoroo_dnr #(
  parameter int         TAPS     = `ifdef DNR_TAPS9 9 `else 5 `endif,        // DNR_TAPS9: given only by the nine-tap derivative's design file
  parameter logic [3:0] REVISION = `ifdef DNR_TAPS9 4'd0 `else 4'd1 `endif   // ID 7:4; from 1, STATUS has access_error
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,

  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [47:0] m_axis_tdata,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Scan chains are stitched by the flow. The geometry registers frame every stripe;
  // s_axis_tlast is only compared with them for the framing-error status.
  assign scan_out = '0;

  // RESETS
  logic core_reset;
  logic ring_reset;

  dnr_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .reset_pin_n (core_rst_n),
    .reset       (core_reset)
  );

  dnr_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .reset_pin_n (ring_rst_n),
    .reset       (ring_reset)
  );

  // CONFIGURATION
  logic                 reg_write;
  logic [7:0]           reg_address;
  logic [15:0]          reg_write_data;
  logic [15:0]          reg_read_data;
  logic                 waiting;
  logic [2:0]           frame_event;
  logic [8:0]           width_m1;
  logic [9:0]           height_m1;
  logic                 left_border;
  logic                 right_border;
  logic [7:0]           threshold;
  logic [3:0]           range_shift;
  logic [3:0]           wrap_m0;
  logic [3:0]           wrap_m1;
  logic [15:0]          scale;
  logic [15:0][5:0]     range_table;
  logic [TAPS-1:0][5:0] spatial;
  logic [31:0][3:0]     unwrap_table;

  dnr_ring_node #(
    .TAPS     (TAPS),
    .REVISION (REVISION)
  ) u_ring_node (
    .ring_clk       (ring_clk),
    .ring_reset     (ring_reset),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data)
  );

  dnr_config #(
    .TAPS     (TAPS),
    .REVISION (REVISION)
  ) u_config (
    .ring_clk       (ring_clk),
    .ring_reset     (ring_reset),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data),
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .waiting        (waiting),
    .frame_event    (frame_event),
    .width_m1       (width_m1),
    .height_m1      (height_m1),
    .left_border    (left_border),
    .right_border   (right_border),
    .threshold      (threshold),
    .shift          (range_shift),
    .wrap_m0        (wrap_m0),
    .wrap_m1        (wrap_m1),
    .scale          (scale),
    .range_table    (range_table),
    .spatial        (spatial),
    .unwrap_table   (unwrap_table)
  );

  // PIPELINE CONTROL
  logic        advance;
  logic        drained;
  logic        skid_room;
  logic        output_empty;
  logic        stage1_valid;
  logic [63:0] pixel;
  logic        slot_valid;
  logic        slot_read;
  logic        slot_write;
  logic        slot_replica;
  logic [8:0]  slot_column;
  logic        slot_top;
  logic        slot_bottom;
  logic        slot_left;
  logic        slot_result;
  logic        slot_first;
  logic        slot_last;
  logic        memory_read;
  logic        memory_write;
  logic [8:0]  memory_column;
  logic        window_valid;
  logic        window_replica;
  logic        window_left;
  logic        window_top;
  logic        window_bottom;
  logic        slice_valid;
  logic        slice_replica;
  logic        slice_left;
  logic        result_valid;
  logic        result_first;
  logic        result_last;

  dnr_stream_in u_stream_in (
    .clk           (core_clk),
    .reset         (core_reset),
    .advance       (advance),
    .scan_en       (scan_en),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .width_m1      (width_m1),
    .height_m1     (height_m1),
    .left_border   (left_border),
    .right_border  (right_border),
    .drained       (drained),
    .waiting       (waiting),
    .stage1_valid  (stage1_valid),
    .pixel         (pixel),
    .frame_event   (frame_event),
    .slot_valid    (slot_valid),
    .slot_read     (slot_read),
    .slot_write    (slot_write),
    .slot_replica  (slot_replica),
    .slot_column   (slot_column),
    .slot_top      (slot_top),
    .slot_bottom   (slot_bottom),
    .slot_left     (slot_left),
    .slot_result   (slot_result),
    .slot_first    (slot_first),
    .slot_last     (slot_last)
  );

  dnr_pipe_control u_pipe_control (
    .clk            (core_clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .m_axis_tready  (m_axis_tready),
    .skid_room      (skid_room),
    .output_empty   (output_empty),
    .advance        (advance),
    .drained        (drained),
    .stage1_valid   (stage1_valid),
    .slot_valid     (slot_valid),
    .slot_read      (slot_read),
    .slot_write     (slot_write),
    .slot_replica   (slot_replica),
    .slot_column    (slot_column),
    .slot_top       (slot_top),
    .slot_bottom    (slot_bottom),
    .slot_left      (slot_left),
    .slot_result    (slot_result),
    .slot_first     (slot_first),
    .slot_last      (slot_last),
    .memory_read    (memory_read),
    .memory_write   (memory_write),
    .memory_column  (memory_column),
    .window_valid   (window_valid),
    .window_replica (window_replica),
    .window_left    (window_left),
    .window_top     (window_top),
    .window_bottom  (window_bottom),
    .slice_valid    (slice_valid),
    .slice_replica  (slice_replica),
    .slice_left     (slice_left),
    .result_valid   (result_valid),
    .result_first   (result_first),
    .result_last    (result_last)
  );

  // PHASE AND DISTANCE
  logic [9:0]  phase0;
  logic [9:0]  phase1;
  logic [15:0] distance;

  dnr_phase u_phase (
    .clk     (core_clk),
    .reset   (core_reset),
    .advance (advance),
    .scan_en (scan_en),
    .in_i0   (pixel[11:0]),
    .in_q0   (pixel[23:12]),
    .in_i1   (pixel[43:32]),
    .in_q1   (pixel[55:44]),
    .phase0  (phase0),
    .phase1  (phase1)
  );

  dnr_unwrap u_unwrap (
    .clk          (core_clk),
    .reset        (core_reset),
    .advance      (advance),
    .scan_en      (scan_en),
    .phase0       (phase0),
    .phase1       (phase1),
    .wrap_m0      (wrap_m0),
    .wrap_m1      (wrap_m1),
    .unwrap_table (unwrap_table),
    .scale        (scale),
    .distance     (distance)
  );

  // LINE BUFFER AND WINDOWS
  logic [63:0]           current_pixel;
  logic [63:0]           history_f0;
  logic [63:0]           history_f1;
  logic [31:0]           history_distance;
  logic [TAPS-1:0][15:0] tap_distance;
  logic [TAPS-1:0][7:0]  tap_amp0;
  logic [TAPS-1:0][7:0]  tap_amp1;
  logic [2:0][23:0]      column_f0;
  logic [2:0][23:0]      column_f1;
  logic [TAPS-1:0][11:0] tap_i0;
  logic [TAPS-1:0][11:0] tap_q0;
  logic [TAPS-1:0][11:0] tap_i1;
  logic [TAPS-1:0][11:0] tap_q1;

  dnr_line_buffer u_line_buffer (
    .clk              (core_clk),
    .reset            (core_reset),
    .advance          (advance),
    .scan_en          (scan_en),
    .pixel            (pixel),
    .distance         (distance),
    .memory_read      (memory_read),
    .memory_write     (memory_write),
    .memory_column    (memory_column),
    .current_pixel    (current_pixel),
    .history_f0       (history_f0),
    .history_f1       (history_f1),
    .history_distance (history_distance)
  );

  dnr_window #(
    .TAPS (TAPS)
  ) u_window (
    .clk              (core_clk),
    .reset            (core_reset),
    .advance          (advance),
    .scan_en          (scan_en),
    .window_valid     (window_valid),
    .window_replica   (window_replica),
    .window_left      (window_left),
    .window_top       (window_top),
    .window_bottom    (window_bottom),
    .current_pixel    (current_pixel),
    .current_distance (distance),
    .history_f0       (history_f0),
    .history_f1       (history_f1),
    .history_distance (history_distance),
    .tap_distance     (tap_distance),
    .tap_amp0         (tap_amp0),
    .tap_amp1         (tap_amp1),
    .column_f0        (column_f0),
    .column_f1        (column_f1)
  );

  dnr_slice_window #(
    .TAPS (TAPS)
  ) u_window_f0 (
    .clk           (core_clk),
    .reset         (core_reset),
    .advance       (advance),
    .scan_en       (scan_en),
    .column        (column_f0),
    .slice_valid   (slice_valid),
    .slice_replica (slice_replica),
    .slice_left    (slice_left),
    .tap_i         (tap_i0),
    .tap_q         (tap_q0)
  );

  dnr_slice_window #(
    .TAPS (TAPS)
  ) u_window_f1 (
    .clk           (core_clk),
    .reset         (core_reset),
    .advance       (advance),
    .scan_en       (scan_en),
    .column        (column_f1),
    .slice_valid   (slice_valid),
    .slice_replica (slice_replica),
    .slice_left    (slice_left),
    .tap_i         (tap_i1),
    .tap_q         (tap_q1)
  );

  // WEIGHTS
  logic [TAPS-1:0][7:0] weight;
  logic [11:0]          total;

  dnr_weight #(
    .TAPS (TAPS)
  ) u_weight (
    .clk          (core_clk),
    .reset        (core_reset),
    .advance      (advance),
    .scan_en      (scan_en),
    .tap_distance (tap_distance),
    .tap_amp0     (tap_amp0),
    .tap_amp1     (tap_amp1),
    .shift        (range_shift),
    .range_table  (range_table),
    .spatial      (spatial),
    .threshold    (threshold),
    .weight       (weight)
  );

  dnr_weight_sum #(
    .TAPS (TAPS)
  ) u_weight_sum (
    .clk     (core_clk),
    .reset   (core_reset),
    .advance (advance),
    .scan_en (scan_en),
    .weight  (weight),
    .total   (total)
  );

  // ACCUMULATION
  logic signed [23:0] sum_i0;
  logic signed [23:0] sum_q0;
  logic signed [23:0] sum_i1;
  logic signed [23:0] sum_q1;

  dnr_accumulate #(
    .TAPS (TAPS)
  ) u_slice_f0 (
    .clk     (core_clk),
    .reset   (core_reset),
    .advance (advance),
    .scan_en (scan_en),
    .weight  (weight),
    .tap_i   (tap_i0),
    .tap_q   (tap_q0),
    .sum_i   (sum_i0),
    .sum_q   (sum_q0)
  );

  dnr_accumulate #(
    .TAPS (TAPS)
  ) u_slice_f1 (
    .clk     (core_clk),
    .reset   (core_reset),
    .advance (advance),
    .scan_en (scan_en),
    .weight  (weight),
    .tap_i   (tap_i1),
    .tap_q   (tap_q1),
    .sum_i   (sum_i1),
    .sum_q   (sum_q1)
  );

  // NORMALIZATION
  logic [12:0] reciprocal;
  logic [3:0]  reciprocal_shift;
  logic [11:0] total_norm;
  logic [11:0] result_i0;
  logic [11:0] result_q0;
  logic [11:0] result_i1;
  logic [11:0] result_q1;

  dnr_reciprocal u_reciprocal (
    .clk        (core_clk),
    .reset      (core_reset),
    .advance    (advance),
    .scan_en    (scan_en),
    .total      (total),
    .reciprocal (reciprocal),
    .shift      (reciprocal_shift),
    .total_norm (total_norm)
  );

  dnr_normalize u_norm_f0 (
    .clk        (core_clk),
    .reset      (core_reset),
    .advance    (advance),
    .scan_en    (scan_en),
    .sum_i      (sum_i0),
    .sum_q      (sum_q0),
    .reciprocal (reciprocal),
    .shift      (reciprocal_shift),
    .total_norm (total_norm),
    .result_i   (result_i0),
    .result_q   (result_q0)
  );

  dnr_normalize u_norm_f1 (
    .clk        (core_clk),
    .reset      (core_reset),
    .advance    (advance),
    .scan_en    (scan_en),
    .sum_i      (sum_i1),
    .sum_q      (sum_q1),
    .reciprocal (reciprocal),
    .shift      (reciprocal_shift),
    .total_norm (total_norm),
    .result_i   (result_i1),
    .result_q   (result_q1)
  );

  // STREAM OUT
  dnr_stream_out u_stream_out (
    .clk           (core_clk),
    .reset         (core_reset),
    .advance       (advance),
    .scan_en       (scan_en),
    .result_valid  (result_valid),
    .result_first  (result_first),
    .result_last   (result_last),
    .result_data   ({result_q1, result_i1, result_q0, result_i0}),
    .m_axis_tready (m_axis_tready),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .skid_room     (skid_room),
    .output_empty  (output_empty)
  );

endmodule
