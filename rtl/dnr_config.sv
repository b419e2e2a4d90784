// Configuration registers with the commit handshake from ring_clk to core_clk.
module dnr_config #(
  parameter int         TAPS     = 9,
  parameter logic [3:0] REVISION = 4'd1
) (
  // RING SIDE
  input  logic                 ring_clk,
  input  logic                 ring_reset,
  input  logic                 reg_write,
  input  logic [7:0]           reg_address,
  input  logic [15:0]          reg_write_data,
  output logic [15:0]          reg_read_data,

  // CORE SIDE
  input  logic                 core_clk,
  input  logic                 core_reset,
  input  logic                 scan_en,
  input  logic                 waiting,        // core waits for a start of frame, pipeline drained
  input  logic [2:0]           frame_event,    // framing errors seen by the stream input
  output logic [8:0]           width_m1,
  output logic [9:0]           height_m1,
  output logic                 left_border,
  output logic                 right_border,
  output logic [7:0]           threshold,
  output logic [3:0]           shift,
  output logic [3:0]           wrap_m0,
  output logic [3:0]           wrap_m1,
  output logic [15:0]          scale,
  output logic [15:0][5:0]     range_table,
  output logic [TAPS-1:0][5:0] spatial,
  output logic [31:0][3:0]     unwrap_table
);

  // FIXED AND RESET VALUES
  localparam logic [15:0]      ID_VALUE        = 16'hD500 | 16'(REVISION) << 4 | 16'(TAPS);
  localparam logic [8:0]       WIDTH_RESET     = 9'd511;
  localparam logic [9:0]       HEIGHT_RESET    = 10'd959;
  localparam logic [1:0]       BORDERS_RESET   = 2'b11;
  localparam logic [7:0]       THRESHOLD_RESET = 8'd0;
  localparam logic [3:0]       SHIFT_RESET     = 4'd0;
  localparam logic [7:0]       WRAP_RESET      = 8'h11;
  localparam logic [15:0]      SCALE_RESET     = 16'hFFFF;
  localparam logic [15:0][5:0] RANGE_RESET     = {6'd3,  6'd7,  6'd11, 6'd15, 6'd19, 6'd23, 6'd27, 6'd31,
                                                  6'd35, 6'd39, 6'd43, 6'd47, 6'd51, 6'd55, 6'd59, 6'd63};
  localparam logic [8:0][5:0]  SPATIAL_RESET_9 = {6'd16, 6'd32, 6'd16, 6'd32, 6'd63, 6'd32, 6'd16, 6'd32, 6'd16};
  localparam logic [8:0][5:0]  SPATIAL_RESET_5 = {24'd0, 6'd32, 6'd32, 6'd63, 6'd32, 6'd32};
  localparam logic [TAPS-1:0][5:0] SPATIAL_RESET = (6 * TAPS)'(TAPS == 9 ? SPATIAL_RESET_9 : SPATIAL_RESET_5);
  localparam logic [31:0][3:0] UNWRAP_RESET    = '0;

  localparam int SETTINGS_BITS = 9 + 10 + 2 + 8 + 4 + 8 + 16 + 16 * 6 + TAPS * 6 + 32 * 4;

  localparam logic [SETTINGS_BITS-1:0] SETTINGS_RESET = {
    UNWRAP_RESET, SPATIAL_RESET, RANGE_RESET, SCALE_RESET, WRAP_RESET,
    SHIFT_RESET, THRESHOLD_RESET, BORDERS_RESET, HEIGHT_RESET, WIDTH_RESET
  };

  localparam int SPATIAL_GROUPS = (TAPS + 3) / 4;
  localparam int GROUPS         = (SETTINGS_BITS + 31) / 32;    // transfer and working gates

  // SHADOW REGISTERS
  logic [8:0]           shadow_width;
  logic [9:0]           shadow_height;
  logic [1:0]           shadow_borders;
  logic [7:0]           shadow_threshold;
  logic [3:0]           shadow_shift;
  logic [7:0]           shadow_wrap;
  logic [15:0]          shadow_scale;
  logic [15:0][5:0]     shadow_range;
  logic [TAPS-1:0][5:0] shadow_spatial;
  logic [31:0][3:0]     shadow_unwrap;

  // WRITE DECODE
  logic            geometry_write;    // 0x04 to 0x07
  logic            distance_write;    // 0x08 to 0x0A
  logic [15:0]     range_write;
  logic [TAPS-1:0] spatial_write;
  logic [31:0]     unwrap_write;

  assign geometry_write = reg_write && reg_address[7:2] == 6'h01;
  assign distance_write = reg_write && reg_address[7:2] == 6'h02;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      range_write[i] = reg_write && reg_address == 8'(8'h10 + i);
    end
    for (int t = 0; t < TAPS; t++) begin
      spatial_write[t] = reg_write && reg_address == 8'(8'h20 + t);
    end
    for (int n = 0; n < 32; n++) begin
      unwrap_write[n] = reg_write && reg_address == 8'(8'h40 + n);
    end
  end

  // GEOMETRY AND THRESHOLD
  logic geometry_clk;

  dnr_clock_gate u_geometry_gate (
    .clk       (ring_clk),
    .enable    (geometry_write),
    .reset     (ring_reset),
    .scan_en   (scan_en),
    .gated_clk (geometry_clk)
  );

  always_ff @(posedge geometry_clk) begin
    if (ring_reset) begin
      shadow_width     <= WIDTH_RESET;
      shadow_height    <= HEIGHT_RESET;
      shadow_borders   <= BORDERS_RESET;
      shadow_threshold <= THRESHOLD_RESET;
    end else if (geometry_write) begin
      case (reg_address[1:0])
        2'd0: shadow_width     <= reg_write_data[8:0];
        2'd1: shadow_height    <= reg_write_data[9:0];
        2'd2: shadow_borders   <= reg_write_data[1:0];
        2'd3: shadow_threshold <= reg_write_data[7:0];
      endcase
    end
  end

  // SHIFT, WRAP AND SCALE
  logic distance_clk;

  dnr_clock_gate u_distance_gate (
    .clk       (ring_clk),
    .enable    (distance_write),
    .reset     (ring_reset),
    .scan_en   (scan_en),
    .gated_clk (distance_clk)
  );

  always_ff @(posedge distance_clk) begin
    if (ring_reset) begin
      shadow_shift <= SHIFT_RESET;
      shadow_wrap  <= WRAP_RESET;
      shadow_scale <= SCALE_RESET;
    end else if (distance_write) begin
      case (reg_address[1:0])
        2'd0:    shadow_shift <= reg_write_data[3:0];
        2'd1:    shadow_wrap  <= reg_write_data[7:0];
        2'd2:    shadow_scale <= reg_write_data;
        default: ;
      endcase
    end
  end

  // RANGE TABLE
  for (genvar g = 0; g < 4; g++) begin : gen_range
    logic            gated_clk;
    logic [3:0][5:0] entries;

    dnr_clock_gate u_gate (
      .clk       (ring_clk),
      .enable    (|range_write[4*g +: 4]),
      .reset     (ring_reset),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      for (int i = 0; i < 4; i++) begin
        if (ring_reset) begin
          entries[i] <= RANGE_RESET[4*g + i];
        end else if (range_write[4*g + i]) begin
          entries[i] <= reg_write_data[5:0];
        end
      end
    end

    assign shadow_range[4*g +: 4] = entries;
  end

  // SPATIAL WEIGHTS
  for (genvar g = 0; g < SPATIAL_GROUPS; g++) begin : gen_spatial
    localparam int COUNT = (4 * g + 4 <= TAPS) ? 4 : TAPS - 4 * g;

    logic                  gated_clk;
    logic [COUNT-1:0][5:0] entries;

    dnr_clock_gate u_gate (
      .clk       (ring_clk),
      .enable    (|spatial_write[4*g +: COUNT]),
      .reset     (ring_reset),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      for (int i = 0; i < COUNT; i++) begin
        if (ring_reset) begin
          entries[i] <= SPATIAL_RESET[4*g + i];
        end else if (spatial_write[4*g + i]) begin
          entries[i] <= reg_write_data[5:0];
        end
      end
    end

    assign shadow_spatial[4*g +: COUNT] = entries;
  end

  // UNWRAP TABLE
  for (genvar g = 0; g < 4; g++) begin : gen_unwrap
    logic            gated_clk;
    logic [7:0][3:0] entries;

    dnr_clock_gate u_gate (
      .clk       (ring_clk),
      .enable    (|unwrap_write[8*g +: 8]),
      .reset     (ring_reset),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      for (int i = 0; i < 8; i++) begin
        if (ring_reset) begin
          entries[i] <= UNWRAP_RESET[8*g + i];
        end else if (unwrap_write[8*g + i]) begin
          entries[i] <= reg_write_data[3:0];
        end
      end
    end

    assign shadow_unwrap[8*g +: 8] = entries;
  end

  // COMMIT AND STATUS
  logic request;
  logic commit_error;
  logic acknowledge;
  logic acknowledge_sync;
  logic pending;
  logic commit_write;
  logic commit_accept;
  logic error_clear;
  logic status_clk;

  logic [2:0] frame_seen;
  logic [2:0] frame_error;
  logic [2:0] frame_clear;

  assign pending       = request | acknowledge_sync;
  assign commit_write  = reg_write && reg_address == 8'h01 && reg_write_data[0];
  assign commit_accept = commit_write & ~pending & ~ring_reset;
  assign error_clear   = reg_write && reg_address == 8'h02 && reg_write_data[1];
  assign frame_clear   = (reg_write && reg_address == 8'h02) ? reg_write_data[4:2] : 3'b000;

  // FRAMING-ERROR EVENTS
  // Each kind crosses from core_clk by its own handshake and sets a sticky status bit.
  for (genvar i = 0; i < 3; i++) begin : gen_frame_event
    dnr_event_sync u_event (
      .core_clk    (core_clk),
      .core_reset  (core_reset),
      .scan_en     (scan_en),
      .event_pulse (frame_event[i]),
      .ring_clk    (ring_clk),
      .ring_reset  (ring_reset),
      .seen        (frame_seen[i])
    );
  end

  dnr_clock_gate u_status_gate (
    .clk       (ring_clk),
    .enable    (reg_write | pending | (|frame_seen)),
    .reset     (ring_reset),
    .scan_en   (scan_en),
    .gated_clk (status_clk)
  );

  // An event seen in the cycle of a clearing write sets its bit: set wins over clear.
  always_ff @(posedge status_clk) begin
    if (ring_reset) begin
      request      <= 1'b0;
      commit_error <= 1'b0;
      frame_error  <= 3'b000;
    end else begin
      request <= commit_accept | (request & ~acknowledge_sync);
      if (commit_write && pending) begin
        commit_error <= 1'b1;
      end else if (error_clear) begin
        commit_error <= 1'b0;
      end
      frame_error <= frame_seen | (frame_error & ~frame_clear);
    end
  end

  dnr_sync u_acknowledge_sync (
    .clk      (ring_clk),
    .reset    (ring_reset),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  // TRANSFER REGISTERS
  logic [SETTINGS_BITS-1:0] shadow_settings;
  logic [SETTINGS_BITS-1:0] transfer_settings;

  assign shadow_settings = {
    shadow_unwrap, shadow_spatial, shadow_range, shadow_scale, shadow_wrap,
    shadow_shift, shadow_threshold, shadow_borders, shadow_height, shadow_width
  };

  // The transfer gates are not opened by ring_reset. A core copy can still be in flight when
  // the ring is reset, and it must read the values of the last accepted commit.
  for (genvar g = 0; g < GROUPS; g++) begin : gen_transfer
    localparam int LOW   = 32 * g;
    localparam int COUNT = (LOW + 32 <= SETTINGS_BITS) ? 32 : SETTINGS_BITS - LOW;

    logic             gated_clk;
    logic [COUNT-1:0] bits;

    dnr_clock_gate u_gate (
      .clk       (ring_clk),
      .enable    (commit_accept),
      .reset     (1'b0),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      bits <= shadow_settings[LOW +: COUNT];
    end

    assign transfer_settings[LOW +: COUNT] = bits;
  end

  // Transfer set holds unless a commit was accepted while idle
  assert property (@(posedge ring_clk)
    !$past(commit_accept && !request && !acknowledge_sync)
      -> transfer_settings === $past(transfer_settings));

  // READ MUX
  always_comb begin
    reg_read_data = '0;
    case (reg_address) inside
      8'h00:          reg_read_data       = ID_VALUE;
      8'h02:          reg_read_data[4:0]  = {frame_error, commit_error, pending};
      8'h04:          reg_read_data[8:0]  = shadow_width;
      8'h05:          reg_read_data[9:0]  = shadow_height;
      8'h06:          reg_read_data[1:0]  = shadow_borders;
      8'h07:          reg_read_data[7:0]  = shadow_threshold;
      8'h08:          reg_read_data[3:0]  = shadow_shift;
      8'h09:          reg_read_data[7:0]  = shadow_wrap;
      8'h0A:          reg_read_data       = shadow_scale;
      [8'h10:8'h1F]:  reg_read_data[5:0]  = shadow_range[reg_address[3:0]];
      [8'h40:8'h5F]:  reg_read_data[3:0]  = shadow_unwrap[reg_address[4:0]];
      default: begin
        for (int t = 0; t < TAPS; t++) begin
          if (reg_address == 8'(8'h20 + t)) begin
            reg_read_data[5:0] = shadow_spatial[t];
          end
        end
      end
    endcase
  end

  // REQUEST SYNCHRONIZER AND ACKNOWLEDGE
  logic request_sync;
  logic load;
  logic acknowledge_clk;

  // The request synchronizer runs through a core reset. Cleared by it, it would reach 1 only at
  // the edge that takes the first start pixel, and a pending commit would miss that start of frame.
  dnr_sync u_request_sync (
    .clk      (core_clk),
    .reset    (1'b0),
    .async_in (request),
    .sync_out (request_sync)
  );

  assign load = waiting & request_sync & ~acknowledge;

  dnr_clock_gate u_acknowledge_gate (
    .clk       (core_clk),
    .enable    (request_sync | acknowledge),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .gated_clk (acknowledge_clk)
  );

  always_ff @(posedge acknowledge_clk) begin
    if (core_reset) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync & (acknowledge | waiting);
    end
  end

  // WORKING REGISTERS
  logic [SETTINGS_BITS-1:0] working_settings;

  for (genvar g = 0; g < GROUPS; g++) begin : gen_working
    localparam int LOW   = 32 * g;
    localparam int COUNT = (LOW + 32 <= SETTINGS_BITS) ? 32 : SETTINGS_BITS - LOW;

    logic             gated_clk;
    logic [COUNT-1:0] bits;

    dnr_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (load),
      .reset     (core_reset),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (core_reset) begin
        bits <= SETTINGS_RESET[LOW +: COUNT];
      end else begin
        bits <= transfer_settings[LOW +: COUNT];
      end
    end

    assign working_settings[LOW +: COUNT] = bits;
  end

  assign {
    unwrap_table, spatial, range_table, scale, wrap_m1, wrap_m0,
    shift, threshold, right_border, left_border, height_m1, width_m1
  } = working_settings;

endmodule
