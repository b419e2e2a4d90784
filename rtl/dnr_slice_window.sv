// I and Q window of one frequency slice, formed at stage 15 from the delayed column.
module dnr_slice_window #(
  parameter int TAPS = 9
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  advance,
  input  logic                  scan_en,

  input  logic [2:0][23:0]      column,         // stage 11, {Q, I} per row, row 0 on top
  input  logic                  slice_valid,    // stage 14
  input  logic                  slice_replica,
  input  logic                  slice_left,

  output logic [TAPS-1:0][11:0] tap_i,          // stage 15
  output logic [TAPS-1:0][11:0] tap_q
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

  // COLUMN DELAY
  logic [14:11][2:0][23:0] column_stage;

  assign column_stage[11] = column;

  for (genvar k = 12; k <= 14; k++) begin : gen_delay
    dnr_pipe_reg #(
      .WIDTH (72)
    ) u_stage (
      .clk     (clk),
      .reset   (reset),
      .enable  (advance),
      .scan_en (scan_en),
      .d       (column_stage[k-1]),
      .q       (column_stage[k])
    );
  end

  // WINDOW COLUMNS
  logic                  shift;
  logic [2:0][2:0][23:0] window;       // [column][row], column 0 on the left

  assign shift = advance & slice_valid;

  dnr_pipe_reg #(
    .WIDTH (72)
  ) u_right (
    .clk     (clk),
    .reset   (reset),
    .enable  (shift & ~slice_replica),
    .scan_en (scan_en),
    .d       (column_stage[14]),
    .q       (window[2])
  );

  dnr_pipe_reg #(
    .WIDTH (72)
  ) u_center (
    .clk     (clk),
    .reset   (reset),
    .enable  (shift),
    .scan_en (scan_en),
    .d       (window[2]),
    .q       (window[1])
  );

  if (TAPS == 9) begin : gen_left_full
    dnr_pipe_reg #(
      .WIDTH (72)
    ) u_left (
      .clk     (clk),
      .reset   (reset),
      .enable  (shift),
      .scan_en (scan_en),
      .d       (slice_left ? window[2] : window[1]),
      .q       (window[0])
    );
  end else begin : gen_left_middle
    dnr_pipe_reg #(
      .WIDTH (24)
    ) u_left (
      .clk     (clk),
      .reset   (reset),
      .enable  (shift),
      .scan_en (scan_en),
      .d       (slice_left ? window[2][1] : window[1][1]),
      .q       (window[0][1])
    );

    assign window[0][0] = '0;
    assign window[0][2] = '0;
  end

  // TAPS
  for (genvar t = 0; t < TAPS; t++) begin : gen_tap
    localparam int ROW    = tap_row(t);
    localparam int COLUMN = tap_column(t);

    assign {tap_q[t], tap_i[t]} = window[COLUMN][ROW];
  end

endmodule
