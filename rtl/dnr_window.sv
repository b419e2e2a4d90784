// Distance and amplitude window at stage 11, with the replicated column for the slices.
module dnr_window #(
  parameter int TAPS = 9
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  advance,
  input  logic                  scan_en,

  // STAGE 10
  input  logic                  window_valid,
  input  logic                  window_replica,
  input  logic                  window_left,
  input  logic                  window_top,
  input  logic                  window_bottom,
  input  logic [63:0]           current_pixel,
  input  logic [15:0]           current_distance,
  input  logic [63:0]           history_f0,
  input  logic [63:0]           history_f1,
  input  logic [31:0]           history_distance,

  // STAGE 11
  output logic [TAPS-1:0][15:0] tap_distance,
  output logic [TAPS-1:0][7:0]  tap_amp0,
  output logic [TAPS-1:0][7:0]  tap_amp1,
  output logic [2:0][23:0]      column_f0,      // {Q, I} per row, row 0 on top
  output logic [2:0][23:0]      column_f1
);

  // TAP POSITIONS
  function automatic int tap_row(int t);
    if (TAPS == 9) begin
      return t / 3;
    end
    return t == 0 ? 0 : t == 4 ? 2 : 1;
  endfunction

  function automatic int tap_column(int t);
    if (TAPS == 9) begin
      return t % 3;
    end
    return t == 1 ? 0 : t == 3 ? 2 : 1;
  endfunction

  // ROW REPLICATION
  logic [2:0][31:0] rows_f0;            // {A, Q, I}
  logic [2:0][31:0] rows_f1;
  logic [2:0][15:0] rows_distance;

  assign rows_f0[0] = window_top ? history_f0[63:32] : history_f0[31:0];
  assign rows_f0[1] = history_f0[63:32];
  assign rows_f0[2] = window_bottom ? history_f0[63:32] : current_pixel[31:0];

  assign rows_f1[0] = window_top ? history_f1[63:32] : history_f1[31:0];
  assign rows_f1[1] = history_f1[63:32];
  assign rows_f1[2] = window_bottom ? history_f1[63:32] : current_pixel[63:32];

  assign rows_distance[0] = window_top ? history_distance[31:16] : history_distance[15:0];
  assign rows_distance[1] = history_distance[31:16];
  assign rows_distance[2] = window_bottom ? history_distance[31:16] : current_distance;

  // NEW COLUMN
  logic [2:0][31:0] column_new;         // {D, A1, A0}
  logic [2:0][23:0] column_f0_new;
  logic [2:0][23:0] column_f1_new;

  for (genvar r = 0; r < 3; r++) begin : gen_row
    assign column_new[r]    = {rows_distance[r], rows_f1[r][31:24], rows_f0[r][31:24]};
    assign column_f0_new[r] = rows_f0[r][23:0];
    assign column_f1_new[r] = rows_f1[r][23:0];
  end

  // I/Q COLUMN
  logic shift;

  assign shift = advance & window_valid;

  dnr_pipe_reg #(
    .WIDTH (144)
  ) u_column_iq (
    .clk     (clk),
    .reset   (reset),
    .enable  (shift),
    .scan_en (scan_en),
    .d       ({column_f1_new, column_f0_new}),
    .q       ({column_f1, column_f0})
  );

  // WINDOW COLUMNS
  // A replica slot keeps the right column, which repeats the last image column. At column 1
  // of a left border the left column takes column 0 as well.
  logic [2:0][2:0][31:0] window;       // [column][row], column 0 on the left

  dnr_pipe_reg #(
    .WIDTH (96)
  ) u_right (
    .clk     (clk),
    .reset   (reset),
    .enable  (shift & ~window_replica),
    .scan_en (scan_en),
    .d       (column_new),
    .q       (window[2])
  );

  dnr_pipe_reg #(
    .WIDTH (96)
  ) u_center (
    .clk     (clk),
    .reset   (reset),
    .enable  (shift),
    .scan_en (scan_en),
    .d       (window[2]),
    .q       (window[1])
  );

  // The cross uses only the middle row of the left column.
  if (TAPS == 9) begin : gen_left_full
    dnr_pipe_reg #(
      .WIDTH (96)
    ) u_left (
      .clk     (clk),
      .reset   (reset),
      .enable  (shift),
      .scan_en (scan_en),
      .d       (window_left ? window[2] : window[1]),
      .q       (window[0])
    );
  end else begin : gen_left_middle
    dnr_pipe_reg #(
      .WIDTH (32)
    ) u_left (
      .clk     (clk),
      .reset   (reset),
      .enable  (shift),
      .scan_en (scan_en),
      .d       (window_left ? window[2][1] : window[1][1]),
      .q       (window[0][1])
    );

    assign window[0][0] = '0;
    assign window[0][2] = '0;
  end

  // TAPS
  for (genvar t = 0; t < TAPS; t++) begin : gen_tap
    localparam int ROW    = tap_row(t);
    localparam int COLUMN = tap_column(t);

    assign {tap_distance[t], tap_amp1[t], tap_amp0[t]} = window[COLUMN][ROW];
  end

endmodule
