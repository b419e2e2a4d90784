// Pipeline advance and the slot side-band carried from stage 2 to stage 22.
module dnr_pipe_control (
  input  logic       clk,
  input  logic       reset,
  input  logic       scan_en,

  input  logic       m_axis_tready,
  input  logic       skid_room,
  input  logic       output_empty,     // stages 23 and 24 and the skid buffer
  output logic       advance,
  output logic       drained,

  // STAGE 1 AND 2 FROM STREAM IN
  input  logic       stage1_valid,
  input  logic       slot_valid,
  input  logic       slot_read,
  input  logic       slot_write,
  input  logic       slot_replica,
  input  logic [8:0] slot_column,
  input  logic       slot_top,
  input  logic       slot_bottom,
  input  logic       slot_left,
  input  logic       slot_result,
  input  logic       slot_first,
  input  logic       slot_last,

  // STAGE 9 LINE BUFFER
  output logic       memory_read,
  output logic       memory_write,
  output logic [8:0] memory_column,

  // STAGE 10 WINDOW
  output logic       window_valid,
  output logic       window_replica,
  output logic       window_left,
  output logic       window_top,
  output logic       window_bottom,

  // STAGE 14 SLICE WINDOWS
  output logic       slice_valid,
  output logic       slice_replica,
  output logic       slice_left,

  // STAGE 22 STREAM OUT
  output logic       result_valid,
  output logic       result_first,
  output logic       result_last
);

  localparam int LAST = 22;

  // ADVANCE
  // Ready is registered here, so the pipeline advances once more after ready falls. Room is
  // granted only while the skid buffer would keep a free entry for that result.
  always_ff @(posedge clk) begin
    if (reset) begin
      advance <= 1'b0;
    end else begin
      advance <= m_axis_tready | skid_room;
    end
  end

  // SIDE-BAND CHAIN
  // Each field is carried only as far as its last user.
  logic [LAST:2][3:0]  control;     // valid, result, first, last
  logic [9:2][10:0]    memory;      // read, write, column
  logic [10:2][1:0]    rows;        // top, bottom
  logic [14:2][1:0]    borders;     // replica, left

  assign control[2] = {slot_valid, slot_result, slot_first, slot_last};
  assign memory[2]  = {slot_read, slot_write, slot_column};
  assign rows[2]    = {slot_top, slot_bottom};
  assign borders[2] = {slot_replica, slot_left};

  for (genvar k = 3; k <= LAST; k++) begin : gen_stage
    dnr_pipe_reg #(
      .WIDTH     (4),
      .HAS_RESET (1'b1)
    ) u_control (
      .clk     (clk),
      .reset   (reset),
      .enable  (advance),
      .scan_en (scan_en),
      .d       (control[k-1]),
      .q       (control[k])
    );

    if (k <= 9) begin : gen_memory
      dnr_pipe_reg #(
        .WIDTH (15)
      ) u_slot (
        .clk     (clk),
        .reset   (reset),
        .enable  (advance),
        .scan_en (scan_en),
        .d       ({memory[k-1], rows[k-1], borders[k-1]}),
        .q       ({memory[k], rows[k], borders[k]})
      );
    end else if (k == 10) begin : gen_rows
      dnr_pipe_reg #(
        .WIDTH (4)
      ) u_slot (
        .clk     (clk),
        .reset   (reset),
        .enable  (advance),
        .scan_en (scan_en),
        .d       ({rows[k-1], borders[k-1]}),
        .q       ({rows[k], borders[k]})
      );
    end else if (k <= 14) begin : gen_borders
      dnr_pipe_reg #(
        .WIDTH (2)
      ) u_slot (
        .clk     (clk),
        .reset   (reset),
        .enable  (advance),
        .scan_en (scan_en),
        .d       (borders[k-1]),
        .q       (borders[k])
      );
    end
  end

  // STAGE OUTPUTS
  assign memory_read   = control[9][3] & memory[9][10];
  assign memory_write  = control[9][3] & memory[9][9];
  assign memory_column = memory[9][8:0];

  assign window_valid                  = control[10][3];
  assign {window_top, window_bottom}   = rows[10];
  assign {window_replica, window_left} = borders[10];

  assign slice_valid                 = control[14][3];
  assign {slice_replica, slice_left} = borders[14];

  assign {result_valid, result_first, result_last} = control[LAST][2:0];

  // DRAIN
  logic busy;

  always_comb begin
    busy = stage1_valid | ~output_empty;
    for (int k = 2; k <= LAST; k++) begin
      busy = busy | control[k][3];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      drained <= 1'b0;
    end else begin
      drained <= ~busy;
    end
  end

endmodule
