=========================
potoroo-dnr design review
=========================

The architecture plan was reviewed before design work by working concrete
cases through it: area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's
own hazards. Findings R1 to R9 came from the first review, C1 to C3 from a
second reading of the plan against the requirements, and D1 and D2 from a
reading of the design as first routed. Each row gives the
failing case, the fix now in the specification, and the test or run that
covers it. "Open" in the last column means that the test or run does not
exist yet or has not passed.

Findings
========

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - An odd-width stripe with an overlap right side has no replica slot.
       Its last column is even and reads the even macros in cycle t, and its
       write-back falls in t+1, when column 0 of the next row reads the same
       macros. One access is lost every row and again on entry to the flush
       row.
     - high
     - Two consecutive memory slots never have the same column parity. One
       idle cycle follows such a row and precedes such a flush row.
     - Bench run ``widths`` (W = 3, 5, 427, 429, 511, 512, both side kinds,
       H = 1 to 3) against the model, and an assertion in each SRAM wrapper
       that no cycle requests a read and a write.
   * - R2
     - New settings were copied when the next stripe's first pixel was
       accepted, while about 13 windows of the previous stripe were still
       ahead of the window and weight stages.
     - high
     - A start-of-frame pixel is accepted only once stages 1 to 24 are
       empty. The working registers load while the block waits.
     - Bench run ``backtoback`` (every setting changed, start of frame
       offered in the first cycle after the flush, W = 3 and 512).
   * - R3
     - The ring has no back-pressure. Freezing the staging registers on the
       first write dropped or tore the rest of a multi-register update.
     - high
     - Writes go to shadow registers, a commit copies them to transfer
       registers and raises a request, transfer registers hold while it is
       pending, a commit while pending is refused with a sticky error.
     - Bench run ``config`` (bursts before, inside and after a start of
       frame, back-to-back commits), and an assertion that the transfer
       registers hold while pending.
   * - R4
     - Clock-gate enables driven only by the advance signal never clock a
       stalled stage, so a core reset with ``m_axis_tready`` low left old
       beats in the pipeline.
     - high
     - Every gate enable is the advance (or load condition) OR the domain's
       internal reset (``dnr_clock_gate``).
     - Bench run ``reset``, gate-level runs from random starts, and the
       four-state Icarus run.
   * - R5
     - Latency counted from the internal slot gave 25 cycles on the pins, and
       border windows have no accepted completing pixel.
     - medium
     - Latency is 24 from the completing pixel's ``s_axis`` handshake to the
       result's ``m_axis`` handshake. Border windows count from their replica
       or flush slot, stated once in the specification.
     - Every bench run that measures it prints ``latency_cycles`` for
       interior windows (exactly 24) and border windows apart.
   * - R6
     - ICGx1 leaf gates driving 64 flip-flops give about 270 ps of clock
       slew, and with the far corner pin the insertion floor was 345 to
       427 ps against 350 ps.
     - high
     - ICGx4 or stronger, at most 32 flip-flops a gate, clock cells in LVT or
       SLVT, a wide-rule trunk on M6 and M7, and a written insertion budget.
     - ``make clock_report`` on the first full-size tree (TAPS = 5, placement
       parasitics): insertion 336 ps, skew 67 ps at SS, worst clock-pin slew
       50 ps at TT. On the routed layout sign-off's clocks check passes
       (run 05).
   * - R7
     - Holding ``scan_en`` at 1 in shift mode leaves every gated register
       unclocked in OpenSTA, so no hold check or repair reaches the scan-in
       links.
     - medium
     - The flow's SDC leaves ``scan_en`` free. Sign-off holds it at 0 in
       ``func`` only and times it in ``shift`` under its 4 ns budget.
     - Sign-off ``shift`` timing at the fast corner (hold at every SI pin,
       no unclocked register): passes on the routed layout, worst hold
       +10.6 ps over both modes (run 05). ``make scan-shift`` shifts a
       pattern through all 16 chains: 16 of 16 pass on the routed netlist.
   * - R8
     - With scan flip-flops and derates a stage keeps about 740 ps, so three
       CORDIC micro-rotations (900 to 1,100 ps) cannot fit a stage.
     - medium
     - Two micro-rotations a stage, the phase unit in LVT where needed, the
       budget stated as 740 ps.
     - Per-stage timing report of the phase unit at synthesis
       (``make stage-report``), placed timing at SS within 5% of the period
       (run 03), and sign-off timing on the routed layout met (run 05).
   * - R9
     - The scan swap raises about 7,800 flip-flops by 25% in area, and cells
       grow 10 to 20% from synthesis to placement, so utilization and cell
       counts taken earlier pick the wrong die and ``TAPS``.
     - low
     - Utilization is measured after the swap, and cell counts are compared
       at one stage (placed cells after detailed placement).
     - The floorplan check in CI reads utilization after the swap, and the
       first run's record gives the count at each stage.
   * - C1
     - Stripes that share one column lose that column: it is context in both
       stripes, and neither holds both of its neighbours. A 1280-column image
       cut as 0-511, 511-1022, 1022-1279 loses two columns.
     - high
     - The specification states that interior sides give up one column each,
       so neighbouring stripes share two input columns (0-511, 510-1021,
       1020-1279). The block is unchanged.
     - Model test of the seam rule, and the bench's ``framing`` run with a
       three-stripe frame that checks each image column is returned once.
   * - C2
     - The plan's clock section held ``scan_en`` at 1 by case analysis in
       shift mode while its port section left it free. Written from the
       clock section, the shift SDC leaves every gated register unclocked.
     - medium
     - No case analysis on ``scan_en`` in shift mode. The shift SDC times it
       under its 4 ns budget, as R7.
     - As R7.
   * - C3
     - One Newton step never exceeds ``1/d`` and truncation lowers it, so an
       exact tie such as 3/6 rounds to 0 instead of 1, and a model that copies
       the arithmetic agrees with the wrong result.
     - high
     - The specification and the model round the exact quotient. The RTL
       corrects its estimate with a remainder comparison in the spare
       normalizer stage.
     - Model tests of ties and near-ties, and the bench's ``framing`` run.
   * - D1
     - ``s_axis_tlast`` was an unread input. A stream whose line length
       disagrees with the programmed geometry was misframed without any sign
       to the chip: results came out shifted and nothing could be read.
     - medium
     - A sticky framing-error status in ``STATUS`` (``eol_early``,
       ``eol_missing``, ``sof_mid``), read over the ring and cleared by a
       ring write. The data path stays framed by the geometry. This is the
       one RTL change after freeze.
     - Model tests of each case, the bench's ``framing`` and ``config`` runs
       (STATUS after every stripe, clears against events) and ``status.vec``.
   * - D2
     - A stripe sent shorter than its geometry, and the working registers'
       reset values beyond the first rows, could not be tested: the vector
       format had no way to describe them.
     - low
     - The vector format carries pauses, STATUS reads and clears, core
       resets, and a generated reset-size stripe checked by a CRC of all
       491,520 results.
     - Bench runs ``framing`` (``status.vec``) and ``fullsize``.
