// Two rows of pixel and distance history in even and odd single-port macros.
module dnr_line_buffer (
  input  logic        clk,
  input  logic        reset,
  input  logic        advance,
  input  logic        scan_en,

  input  logic [63:0] pixel,              // stage 1
  input  logic [15:0] distance,           // stage 10
  input  logic        memory_read,        // stage 9
  input  logic        memory_write,       // stage 9
  input  logic [8:0]  memory_column,      // stage 9

  output logic [63:0] current_pixel,      // stage 10
  output logic [63:0] history_f0,         // {row y-1, row y-2}, in the stage-10 cycle
  output logic [63:0] history_f1,
  output logic [31:0] history_distance
);

  // PIXEL DELAY
  logic [10:1][63:0] pixel_stage;

  assign pixel_stage[1] = pixel;

  for (genvar k = 2; k <= 10; k++) begin : gen_pixel
    dnr_pipe_reg #(
      .WIDTH (64)
    ) u_stage (
      .clk     (clk),
      .reset   (reset),
      .enable  (advance),
      .scan_en (scan_en),
      .d       (pixel_stage[k-1]),
      .q       (pixel_stage[k])
    );
  end

  assign current_pixel = pixel_stage[10];

  // READ AND WRITE CONTROL
  // A slot reads in the cycle that it advances out of stage 9 and writes back in the next
  // cycle, whether or not the pipeline advances then.
  logic       read_even;
  logic       read_odd;
  logic [7:0] read_address;
  logic       read_done;                  // read data on the macro outputs this cycle
  logic       read_parity;
  logic       write_pending;
  logic [7:0] write_address;
  logic       write_even;
  logic       write_odd;

  assign read_even    = advance & memory_read & ~memory_column[0];
  assign read_odd     = advance & memory_read & memory_column[0];
  assign read_address = memory_column[8:1];

  always_ff @(posedge clk) begin
    if (reset) begin
      read_done     <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      read_done     <= read_even | read_odd;
      write_pending <= advance & memory_write;
    end
  end

  dnr_pipe_reg #(
    .WIDTH (9)
  ) u_write_address (
    .clk     (clk),
    .reset   (reset),
    .enable  (advance & memory_read),
    .scan_en (scan_en),
    .d       ({memory_column[0], read_address}),
    .q       ({read_parity, write_address})
  );

  assign write_even = write_pending & ~read_parity;
  assign write_odd  = write_pending & read_parity;

  // MACROS
  logic [63:0] f0_even_data;
  logic [63:0] f0_odd_data;
  logic [63:0] f1_even_data;
  logic [63:0] f1_odd_data;
  logic [31:0] distance_even_data;
  logic [31:0] distance_odd_data;

  dnr_sram_256x64 u_sram_f0_even (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_even),
    .read_address  (read_address),
    .write_enable  (write_even),
    .write_address (write_address),
    .write_data    ({current_pixel[31:0], f0_even_data[63:32]}),
    .read_data     (f0_even_data)
  );

  dnr_sram_256x64 u_sram_f0_odd (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_odd),
    .read_address  (read_address),
    .write_enable  (write_odd),
    .write_address (write_address),
    .write_data    ({current_pixel[31:0], f0_odd_data[63:32]}),
    .read_data     (f0_odd_data)
  );

  dnr_sram_256x64 u_sram_f1_even (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_even),
    .read_address  (read_address),
    .write_enable  (write_even),
    .write_address (write_address),
    .write_data    ({current_pixel[63:32], f1_even_data[63:32]}),
    .read_data     (f1_even_data)
  );

  dnr_sram_256x64 u_sram_f1_odd (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_odd),
    .read_address  (read_address),
    .write_enable  (write_odd),
    .write_address (write_address),
    .write_data    ({current_pixel[63:32], f1_odd_data[63:32]}),
    .read_data     (f1_odd_data)
  );

  dnr_sram_256x32 u_sram_dist_even (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_even),
    .read_address  (read_address),
    .write_enable  (write_even),
    .write_address (write_address),
    .write_data    ({distance, distance_even_data[31:16]}),
    .read_data     (distance_even_data)
  );

  dnr_sram_256x32 u_sram_dist_odd (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_odd),
    .read_address  (read_address),
    .write_enable  (write_odd),
    .write_address (write_address),
    .write_data    ({distance, distance_odd_data[31:16]}),
    .read_data     (distance_odd_data)
  );

  // READ DATA CAPTURE
  // The macros drive their read data for one cycle only. It is kept here in that cycle so
  // that a slot held at stage 10 by a stall still finds its column when it moves on.
  logic [159:0] read_data;
  logic [159:0] held_data;

  assign read_data = read_parity ? {f0_odd_data, f1_odd_data, distance_odd_data}
                                 : {f0_even_data, f1_even_data, distance_even_data};

  dnr_pipe_reg #(
    .WIDTH (160)
  ) u_held (
    .clk     (clk),
    .reset   (reset),
    .enable  (read_done),
    .scan_en (scan_en),
    .d       (read_data),
    .q       (held_data)
  );

  assign {history_f0, history_f1, history_distance} = read_done ? read_data : held_data;

endmodule
