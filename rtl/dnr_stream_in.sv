// Input port registers and the slot generator that frames each stripe.
module dnr_stream_in (
  input  logic        clk,
  input  logic        reset,
  input  logic        advance,
  input  logic        scan_en,

  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,

  input  logic [8:0]  width_m1,
  input  logic [9:0]  height_m1,
  input  logic        left_border,
  input  logic        right_border,

  input  logic        drained,
  output logic        waiting,
  output logic        stage1_valid,
  output logic [63:0] pixel,          // stage 1
  output logic [2:0]  frame_event,    // early end of line, missing end of line, start of frame in mid-stripe

  // STAGE 2 SLOT
  output logic        slot_valid,
  output logic        slot_read,
  output logic        slot_write,
  output logic        slot_replica,
  output logic [8:0]  slot_column,
  output logic        slot_top,       // center on row 0
  output logic        slot_bottom,    // flush row
  output logic        slot_left,      // center on column 0 at a left border
  output logic        slot_result,
  output logic        slot_first,
  output logic        slot_last
);

  // GENERATOR STATE
  logic       search;
  logic       drain;
  logic       flush;
  logic       replica;
  logic       idle;
  logic       pixel_slot;             // offered slot takes a pixel from the port
  logic       row_zero;
  logic       center_top;
  logic       last_column;
  logic [8:0] column;
  logic [9:0] row;
  logic       last_row;
  logic       drain_settled;

  // STAGE 1
  logic       s1_valid;
  logic       s1_candidate;           // pixel taken while searching for a start of frame
  logic       s1_tuser;
  logic       s1_tlast;
  logic       s1_read;
  logic       s1_write;
  logic       s1_replica;
  logic [8:0] s1_column;
  logic       s1_top;
  logic       s1_bottom;
  logic       s1_no_result;
  logic       s1_last;

  // SLOT ON OFFER
  logic sof_found;
  logic searching;
  logic offer_row;
  logic offer_pixel;
  logic offer_flush;
  logic handshake;
  logic take;

  // The candidate's tuser is only looked at once it is registered, because the port
  // leaves too little of the cycle for it. Until then the generator keeps searching.
  assign sof_found   = s1_candidate & s1_tuser;
  assign searching   = search & ~sof_found;
  assign offer_row   = ~searching & ~drain & ~replica & ~idle;
  assign offer_pixel = offer_row & ~flush;
  assign offer_flush = offer_row & flush;

  assign s_axis_tready = pixel_slot & advance;
  assign handshake     = s_axis_tvalid & s_axis_tready;
  assign take          = handshake | (advance & (offer_flush | replica | idle));

  assign waiting      = searching;
  assign stage1_valid = s1_valid | sof_found;

  // NEXT STATE
  logic       next_search;
  logic       next_drain;
  logic       next_flush;
  logic       next_replica;
  logic       next_idle;
  logic       next_pixel_slot;
  logic       next_row_zero;
  logic       next_center_top;
  logic       next_last_column;
  logic [8:0] next_column;
  logic [9:0] next_row;
  logic       drain_done;
  logic       update;

  assign drain_done = drain & drain_settled & drained;
  assign update     = take | sof_found | drain_done;

  always_comb begin
    next_search      = search;
    next_drain       = drain;
    next_flush       = flush;
    next_replica     = replica;
    next_idle        = idle;
    next_row_zero    = row_zero;
    next_center_top  = center_top;
    next_last_column = last_column;
    next_column      = column;
    next_row         = row;

    if (drain_done) begin
      next_drain       = 1'b0;
      next_search      = 1'b1;
      next_column      = 9'd1;
      next_row         = '0;
      next_row_zero    = 1'b1;
      next_center_top  = 1'b0;
      next_last_column = 1'b0;
    end

    if (sof_found) begin
      next_search = 1'b0;
    end

    if (take && !searching) begin
      if (offer_row && !last_column) begin
        next_column      = column + 9'd1;
        next_last_column = column + 9'd1 == width_m1;
      end else if (offer_row && right_border) begin
        next_replica = 1'b1;
      end else if (offer_pixel && !column[0]) begin
        next_idle = 1'b1;
      end else begin
        next_replica = 1'b0;
        next_idle    = 1'b0;
        if (flush) begin
          next_flush = 1'b0;
          next_drain = 1'b1;
        end else begin
          next_column      = '0;
          next_last_column = width_m1 == '0;
          next_center_top  = row_zero;
          next_row_zero    = 1'b0;
          if (last_row) begin
            next_flush = 1'b1;
          end else begin
            next_row = row + 10'd1;
          end
        end
      end
    end

    next_pixel_slot = next_search | ~(next_drain | next_flush | next_replica | next_idle);
  end

  // GENERATOR REGISTERS
  localparam logic [27:0] GENERATOR_RESET = {1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0, 9'd1, 10'd0};

  dnr_pipe_reg #(
    .WIDTH       (28),
    .HAS_RESET   (1'b1),
    .RESET_VALUE (GENERATOR_RESET)
  ) u_generator (
    .clk     (clk),
    .reset   (reset),
    .enable  (update),
    .scan_en (scan_en),
    .d       ({next_search, next_drain, next_flush, next_replica, next_idle, next_pixel_slot,
               next_row_zero, next_center_top, next_last_column, next_column, next_row}),
    .q       ({search, drain, flush, replica, idle, pixel_slot,
               row_zero, center_top, last_column, column, row})
  );

  // The last-row flag trails the row counter by a cycle. Every row is at least three slots
  // long, so it has settled before the last column of the row is taken.
  always_ff @(posedge clk) begin
    last_row <= row == height_m1;
    if (reset) begin
      drain_settled <= 1'b0;
    end else begin
      drain_settled <= drain;
    end
  end

  // STAGE 1 PORT REGISTERS
  dnr_pipe_reg #(
    .WIDTH (66)
  ) u_port (
    .clk     (clk),
    .reset   (reset),
    .enable  (handshake),
    .scan_en (scan_en),
    .d       ({s_axis_tlast, s_axis_tuser, s_axis_tdata}),
    .q       ({s1_tlast, s1_tuser, pixel})
  );

  // FRAMING CHECK
  // The data path is framed by the geometry alone. The port's tlast and tuser are only
  // compared with it, one cycle after the pixel is taken, for the framing-error status.
  // A stripe's first pixel is taken while searching and checked when its tuser is found.
  logic frame_check;                  // an in-stripe pixel was taken in the last cycle
  logic frame_last_column;            // it was the geometry's last column

  dnr_pipe_reg #(
    .WIDTH     (2),
    .HAS_RESET (1'b1)
  ) u_frame_check (
    .clk     (clk),
    .reset   (reset),
    .enable  (handshake | frame_check),
    .scan_en (scan_en),
    .d       ({handshake & ~searching, last_column}),
    .q       ({frame_check, frame_last_column})
  );

  assign frame_event[0] = (frame_check & s1_tlast & ~frame_last_column) | (sof_found & search & s1_tlast);
  assign frame_event[1] = frame_check & ~s1_tlast & frame_last_column;
  assign frame_event[2] = frame_check & s1_tuser;

  // STAGE 1 SLOT
  logic s1_valid_next;
  logic s1_candidate_next;

  assign s1_valid_next     = (offer_pixel & s_axis_tvalid) | offer_flush | replica;
  assign s1_candidate_next = searching & s_axis_tvalid;

  dnr_pipe_reg #(
    .WIDTH     (2),
    .HAS_RESET (1'b1)
  ) u_stage1_control (
    .clk     (clk),
    .reset   (reset),
    .enable  (advance),
    .scan_en (scan_en),
    .d       ({s1_valid_next, s1_candidate_next}),
    .q       ({s1_valid, s1_candidate})
  );

  logic [15:0] s1_slot_next;

  // A candidate is described as column 0 of row 0, which it becomes if it carries tuser.
  always_comb begin
    if (searching) begin
      s1_slot_next = {1'b1, 1'b1, 1'b0, 9'd0, 1'b0, 1'b0, 1'b1, 1'b0};
    end else begin
      s1_slot_next = {
        offer_row,
        offer_pixel,
        replica,
        column,
        center_top,
        flush,
        row_zero,
        replica | (offer_row & last_column & ~right_border)
      };
    end
  end

  dnr_pipe_reg #(
    .WIDTH (16)
  ) u_stage1_slot (
    .clk     (clk),
    .reset   (reset),
    .enable  (advance),
    .scan_en (scan_en),
    .d       (s1_slot_next),
    .q       ({s1_read, s1_write, s1_replica, s1_column, s1_top, s1_bottom, s1_no_result, s1_last})
  );

  // STAGE 2 SLOT
  logic valid_next;
  logic result_next;
  logic left_next;
  logic first_column;
  logic result_column;

  assign valid_next    = s1_valid | sof_found;
  assign first_column  = left_border ? s1_column == 9'd1 : s1_column == 9'd2;
  assign result_column = s1_replica | (s1_column != '0 & (left_border | s1_column != 9'd1));
  assign result_next   = valid_next & ~s1_no_result & result_column;
  assign left_next     = left_border & ~s1_replica & s1_column == 9'd1;

  dnr_pipe_reg #(
    .WIDTH     (4),
    .HAS_RESET (1'b1)
  ) u_stage2_control (
    .clk     (clk),
    .reset   (reset),
    .enable  (advance),
    .scan_en (scan_en),
    .d       ({valid_next, result_next, result_next & s1_top & ~s1_replica & first_column,
               result_next & s1_last}),
    .q       ({slot_valid, slot_result, slot_first, slot_last})
  );

  dnr_pipe_reg #(
    .WIDTH (15)
  ) u_stage2_slot (
    .clk     (clk),
    .reset   (reset),
    .enable  (advance),
    .scan_en (scan_en),
    .d       ({s1_read, s1_write, s1_replica, s1_column, s1_top, s1_bottom, left_next}),
    .q       ({slot_read, slot_write, slot_replica, slot_column, slot_top, slot_bottom, slot_left})
  );

endmodule
