=========================
potoroo-dnr design review
=========================

The architecture plan was reviewed before design work by working concrete
cases through it: area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's
own hazards. Findings R1 to R9 came from the first review, C1 to C3 from a
second reading of the plan against the requirements, D1 and D2 from a
reading of the design as first routed, S1 to S5 from the review of the
release 1.2 plan (balanced chains, spare cells, derated models), E1 to
E4 from the review of the release 1.2.1 plan (the access-error status and
metal revision, made as a metal-only ECO), E5 from the runs of its
route (runs 17 to 19), and F1 to F5 from the review of the nine-tap
derivative plan (release 1.3). Each row gives the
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
   * - S1
     - A spare flip-flop on the nearest ``core_clk`` leaf is almost always
       behind a functional clock gate (5,901 of 5,927 flip-flops are). It
       would capture only when that gate opens, so it could not serve a
       register that loads during a stall, and the ring region would have no
       ``ring_clk`` spare.
     - high
     - Each spare flip-flop is clocked from its domain's ungated clock net
       and sits on a chain of that clock. Groups over the ring registers take
       a ``ring_clk`` flip-flop. The power table lists the added free-running
       load.
     - The spare check's per-spare connection items (clock reached through
       buffers only, flip-flop on a chain), and ``make scan-shift`` through
       every chain of the routed netlist.
   * - S2
     - A model that is merely no more optimistic than the block would pass
       with the 5% derate on every arc. Its ``core_clk`` clock-tree arc then
       reads 286.9 ps at SS instead of 273.2 ps, and the parent's own derate
       scales its delay arcs a second time.
     - medium
     - Only the input setup and hold arcs carry the derate, measured on the
       derated block. Delay and clock-tree arcs stay underated. Each class is
       compared with the block as it is written, and the clock-tree arcs are
       judged against release 1.1's within 10 ps.
     - The hand-off check's liberty and reference parts.
   * - S3
     - The budget part kept only each group's worst model and block slack,
       which can come from different ports, so one port's optimism could
       hide. Run alone, as its fault runs it, it had no block figure. Its
       groups were named by index, so a ring-clocked ``scan_in[14]`` would
       have joined the core group.
     - medium
     - Every port is judged on setup and hold, with the model's slack at
       most the block's plus 1 ps. The part computes the block's slack
       itself or fails, and groups ports by clock.
     - The fault ``handoff_model_optimistic``, which makes one port's model
       arc optimistic.
   * - S4
     - The chain-to-clock map was written into several places: the CI
       floorplan check took chains below 15 as ``core_clk``, the sign-off
       configuration gave the ring budget only to port 15, and the hand-off
       check judged chain lengths equal to 1.0's. The drop-in mean judged
       against 1.0's table also left a window of -8 to +12 ps around 1.1's
       at FF.
     - medium
     - One table of chain clocks (``constraints/scan_chains.tsv``) read by
       every user, with ``scripts/chain_table_check.py`` holding the sign-off
       configuration's port entries to it. A reference table written from
       1.1's views. Chain lengths are reported in the change list.
     - The CI floorplan check and the hand-off check on the 1.2 database.
   * - S5
     - A spare check that counts cells and measures distance cannot see a
       spare swapped to SLVT, resized, or moved by 2 um, and a dont_touch
       spare flip-flop stops the tree builder.
     - medium
     - Each spare's name, master, location and orientation is compared at
       every stage with the list written at placement. Spare flip-flops stay
       free of dont_touch.
     - The faults ``spare_master_swapped`` and ``spare_group_moved``.
   * - E1
     - Every run of the locked bench fails on the revision's RTL. The reset
       map sweep reads 0x03 (and 0x25 to 0x28 at ``TAPS = 5``), the
       configuration run writes ``ID`` and unmapped addresses, and the
       framing vectors expect ``STATUS`` = 0x0000, so bit 5 sets and the next
       ``STATUS`` read returns 0x0020.
     - medium
     - The patched bench (``eco/tb.patch``) mirrors the access-error rule,
       compares bit 5 with its mirror and bits 4 to 0 with the vectors, and
       clears bit 5 after checking it where a locked sequence leaves it set.
     - Every existing run passes on the patched RTL (sign-off's bench check
       of ``signoff/potoroo_dnr_m1.toml`` in run 18, and ``make eco-sim`` in
       CI up to commit 0fdfc0d). From release 1.4 the bench itself carries
       the mirror, and sign-off's bench of ``potoroo_dnr`` runs it.
   * - E2
     - The spares cannot be rewired as built, and release 1.2's spare check
       fails the revision. The combinational spares, tie cells and tie nets
       are dont_touch, which OpenROAD refuses to connect or disconnect
       (ODB-0368), and once cleared every used spare breaks 1.2's rules.
     - medium
     - The ECO clears dont_touch only on the spares that it uses and on the
       nets whose pins change, and sets it again. On the revision the spare
       check reads the committed list of used spares (``eco/used_spares.tsv``)
       and holds every other spare to 1.2's rules.
     - The revision's spare check (run 18: 54 used spares held to their
       listed nets, 522 free), the fault ``spare_input_untied`` (an unused
       spare's input moved off its tie net) and ``used_spare_list_edited``.
   * - E3
     - ``TAPS = 9`` cannot run on the revision's netlist, which is built at
       ``TAPS = 5`` and reads 0xD515, so a bench built for 9 stops in
       ``read_taps``.
     - low
     - The patched bench runs at 5 on the patched RTL and the netlist, and
       at 9 on the patched RTL only.
     - ``make eco-sim`` at both tap counts (CI up to commit 0fdfc0d), and
       the access test on the revision's routed netlist at 5
       (``m1/access-netlist`` in run 18).
   * - E4
     - The revision's configuration has no record rows, so sign-off's
       record check fails it.
     - low
     - ``SIGNOFF_ARGS=--record make signoff`` writes rows for both
       configurations, and runs/signoff.csv is committed before the release
       runs.
     - runs/signoff.csv holds 17 rows of each configuration (run 18); the
       record check of both release runs.
   * - E5
     - A metal revision must keep release 1.2's wiring outside the nets it
       changes, but the router moves neighbours and clock trunks of any net
       it routes (run 17), and a route of every signal net moved the mean
       ``core_clk`` arrival by +10.5 ps (run 18). With every other net held
       as special wires, the router no longer judges corner spacing between
       its new wires and the held ones: the first held route left 22 corner
       markers that sign-off's routing and DRC checks failed (run 19).
     - high
     - The held route (``flow/eco_held_route.tcl``) routes the touched nets
       only, with every other net held, and a pin access screen before it.
       After the splice the router's own check runs with every net regular;
       a corner marker is patched on the new wire (1 nm past the held
       corner), and a marker that is left sends its new net to another
       round with the held signal net that it meets released, listed with
       its reason. Clock and supply nets are never released.
     - The net comparison with release 1.2's final DEF (run 20: 84 touched
       nets and 2 released with new wiring, 0 others, 0 clock nets) and its
       fault ``held_net_rerouted``; the screen's fault
       ``spare_pin_covered``; sign-off's routing and DRC checks and the
       drop-in check on the revision (run 20).
   * - F1
     - Sign-off would judge five-tap RTL in the nine-tap configuration. The
       top's default is ``TAPS = 5`` and only the flow passes 9, so the
       ``rtl`` check would compare a nine-tap netlist with five-tap RTL, and
       the bench, coverage, mutants and four-state run would judge five taps.
     - high
     - One define, ``DNR_TAPS9``, sets the top's default ``TAPS`` to 9. Only
       design_t9.json gives it, and the four-state run reads the defines of
       its design file.
     - The bench of ``potoroo_dnr_t9`` reads 0xD509 and runs the ``taps9``
       vectors in all 12 runs (run 22); ``make fourstate-t9`` elaborates
       nine taps; ``make netlist-check`` shows the five-tap netlist unchanged.
   * - F2
     - A derivative built with the access-error status reads 0xD519, which
       the locked bench does not accept, and every ``STATUS`` read with bit 5
       set fails.
     - medium
     - Release 1.3 is release 1.2's RTL at nine taps (0xD509, no
       access-error bit). The ID table has a row for it.
     - The locked bench on the derivative's RTL and on its synthesized and
       final netlists (bench and gatesim of ``potoroo_dnr_t9``, run 22).
   * - F3
     - The CI floorplan check held the five-tap die and core as constants
       and would fail every nine-tap placement.
     - medium
     - The check takes die and core from a table of the variants' own
       outlines. The five-tap figures and faults are unchanged.
     - The check passes on both placements and fails the nine-tap database
       judged as a five-tap one (run 22); the faults ``turned_sram`` and
       ``crossed_chains_placed`` on the five-tap placement.
   * - F4
     - Wrapping a unit's stages in a ``TAPS`` branch renames release 1.2's
       registers, which the slice script finds by name, so release 1.2's DEF
       could no longer be rebuilt.
     - medium
     - Before an RTL change lands, the five-tap synthesized netlist must
       equal the last release's (``make netlist-check``, on the netlist
       without its source attributes; release 1.4's since run 24). Nine-tap
       changes keep the existing names.
     - ``make netlist-check`` and its fault ``taps5_netlist_moved``; both
       five-tap DEFs rebuilt byte for byte from the tree of commit 56b4d54
       (run 22), and again in release 1.3's release run from a clean
       checkout (run 23), where ``make def-check`` found both equal to
       their committed digests.
   * - F5
     - The IR analysis's supply points copied from the five-tap block miss
       a strap of the wider grid and stop 11.7 um short of the taller one.
     - low
     - The points of ``potoroo_dnr_t9`` are read off the derivative's grid:
       both ends and the middle of each of its 8 VDD and 9 VSS straps.
     - The derivative's IR run fed 24 VDD points on its 8 VDD straps and
       27 VSS points on its 9 VSS straps (run 22).
