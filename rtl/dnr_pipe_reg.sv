// Pipeline register behind clock gates of at most 32 flip-flops each.
module dnr_pipe_reg #(
  parameter int          WIDTH       = 1,
  parameter bit          HAS_RESET   = 1'b0,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             enable,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  localparam int GROUP  = 32;
  localparam int GROUPS = (WIDTH + GROUP - 1) / GROUP;

  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    localparam int LOW  = g * GROUP;
    localparam int HIGH = (LOW + GROUP > WIDTH) ? WIDTH - 1 : LOW + GROUP - 1;

    logic gated_clk;

    dnr_clock_gate u_gate (
      .clk       (clk),
      .enable    (enable),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    logic [HIGH:LOW] group_q;

    if (HAS_RESET) begin : gen_reset
      always_ff @(posedge gated_clk) begin
        if (reset) begin
          group_q <= RESET_VALUE[HIGH:LOW];
        end else begin
          group_q <= d[HIGH:LOW];
        end
      end
    end else begin : gen_plain
      always_ff @(posedge gated_clk) begin
        group_q <= d[HIGH:LOW];
      end
    end

    assign q[HIGH:LOW] = group_q;
  end

endmodule
