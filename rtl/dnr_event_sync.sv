// Carries one kind of core_clk event into the ring_clk domain, for a sticky status bit.
//
// The core side raises a request level for an event and holds it until the ring side's
// acknowledge comes back through a synchronizer (a four-phase handshake). Events that
// arrive while a handshake is in progress are kept in a pending flag and start the next
// handshake, so none is lost; several events may merge into one. The ring side gives a
// one-cycle pulse for each rising edge of the synchronized request.
module dnr_event_sync (
  input  logic core_clk,
  input  logic core_reset,
  input  logic scan_en,
  input  logic event_pulse,   // core_clk: one event in this cycle

  input  logic ring_clk,
  input  logic ring_reset,
  output logic seen           // ring_clk: one cycle a handshake
);

  logic acknowledge;

  // CORE SIDE
  logic request;
  logic pending;
  logic acknowledge_sync;
  logic raise;
  logic core_gated_clk;

  assign raise = (pending | event_pulse) & ~request & ~acknowledge_sync;

  dnr_clock_gate u_core_gate (
    .clk       (core_clk),
    .enable    (event_pulse | pending | request),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .gated_clk (core_gated_clk)
  );

  always_ff @(posedge core_gated_clk) begin
    if (core_reset) begin
      request <= 1'b0;
      pending <= 1'b0;
    end else begin
      request <= raise | (request & ~acknowledge_sync);
      pending <= (pending | event_pulse) & ~raise;
    end
  end

  dnr_sync u_acknowledge_sync (
    .clk      (core_clk),
    .reset    (core_reset),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  // RING SIDE
  logic request_sync;
  logic ring_gated_clk;

  dnr_sync u_request_sync (
    .clk      (ring_clk),
    .reset    (ring_reset),
    .async_in (request),
    .sync_out (request_sync)
  );

  dnr_clock_gate u_ring_gate (
    .clk       (ring_clk),
    .enable    (request_sync | acknowledge),
    .reset     (ring_reset),
    .scan_en   (scan_en),
    .gated_clk (ring_gated_clk)
  );

  always_ff @(posedge ring_gated_clk) begin
    if (ring_reset) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  assign seen = request_sync & ~acknowledge;

endmodule
