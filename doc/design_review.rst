.. ===========================================================================
.. design_review.rst : faults found in the plan and their cover
.. ===========================================================================

=======================================
FLIM Lifetime Fitter: Design Review
=======================================

1 Scope
=======

The plan (the architecture and first floorplan) was read against the
requirements before design work, hunting ordinary-operation faults, faults in
limits, errors and mode changes, and faults in the budgets. A second reading of
the plan raised six further cases, which are entered in section 3. Each row
gives the failing case, its severity, the change made and the test or run that
covers it. Test names are the testbench runs listed in the testbench's README
(``tb/README.rst``) or the unit benches under ``tests/unit``.

2 First review
==============

The first review found the faults below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With two lanes, both lanes start at every side switch and issue eight
       seed logarithms in four cycles into units that take one a cycle; early
       convergence moves any offset.
     - serious
     - Fixed-priority issue arbiter at the divider, logarithm and exponential
       inputs, with a ready flag per slot. The worst wait (four cycles) fits in
       the spare cycles of a pass.
     - Bench runs ``workload`` and ``mixed`` built with ``LANES = 2``; the
       partition unit bench asserts one operation a cycle per unit.
   * - R2
     - The two-lane pass budget reused the one-lane figures.
     - minor
     - Pass schedule given for each ``LANES`` value (specification, section 6).
     - ``FIGURE lane_cycles_per_pixel`` of ``workload`` at each ``LANES`` value.
   * - R3
     - The side fill time was understated.
     - minor
     - Fill time (2,417 cycles a side) stated with the condition that it is
       shorter than a side's fit time.
     - ``tests/unit/run_side_wait.sh`` binds a monitor into every partition
       during ``workload`` and counts the cycles in which a lane is idle
       between jobs while neither side is closed or active: 0 at
       ``LANES`` = 1 and 2. The same count on ``tail``, whose stream stops,
       is not zero, and CI checks that it fails there.
   * - R4
     - A configuration write in mid-frame waited for partly filled sides that
       never closed, and the block stopped accepting.
     - serious
     - A configuration write closes every partly filled side, drains, then
       applies. A register read takes a reorder slot and never holds the parser.
     - ``config``: writes after pixel 1, 63, 100, 255 and 257, results checked
       against the model with old and new thresholds.
   * - R5
     - A core reset alone replayed stale FIFO words, and ``rx_tready`` stayed
       high during the reset.
     - serious
     - Each reset reaches both domains; both FIFO sides are held in reset while
       either reset is asserted; ``rx_tready`` is low until both domains have
       released; beats after a cut packet are discarded to the next
       ``rx_tlast``.
     - ``reset_core``, ``reset_rx`` and ``reset_both`` at the minimum length and
       swept phase, with the transfer-in-reset assertion.
   * - R6
     - A frame without its last pixel, or a stream that stops, left a side open
       forever and blocked the reorder buffer.
     - serious
     - Flush packet and programmable idle timeout close partly filled sides.
     - ``tail``.
   * - R7
     - A cut or overlong packet was committed before its length was known.
     - serious
     - Bins are written first; header, tag, credit and record count only at a
       correct ``rx_tlast``. The IRF table is staged and broadcast after its
       ``rx_tlast``.
     - ``errors``: packets cut after every beat, overlong packet, cut IRF table.
   * - R8
     - A zero-count pixel took the logarithm of zero.
     - minor
     - Pixels with a zero early or late sum leave with the no-fit status; the
       lane clamps a zero model value before the reciprocal.
     - ``corner``, with the check that ``res_tdata`` carries no X while
       ``res_tvalid`` is high.
   * - R9
     - The reorder buffer's read data could not reach a register at the east
       pins in one cycle.
     - serious
     - Data-out registers at the reorder macros' pin edge and a second cycle to
       the port registers.
     - Slow-corner timing after global placement of ``flim_fitter`` and the
       capacitance of the ``A_DOUT`` nets (run record).
   * - R10
     - Hold at the SRAM inputs binds at the slow corner.
     - minor
     - Macros clocked early (useful skew), delay cells on the per-side trunk
       where needed, byte masks tied high.
     - Minimum-delay timing to ``A_DIN``, ``A_BM`` and ``A_ADDR`` after the
       clock tree (run record).
   * - R11
     - The cell-area estimate gave 40% utilization, not 52%.
     - minor
     - Area derived from the flip-flop count at 68.95 um2 and the other cells;
       the floorplan script derives the partition height from the synthesized
       netlist.
     - Floorplan stage report and ``scripts/check_floorplan.py``.

3 Second review
===============

The cases below were found by a second reading of the plan. Every one held for
the plan as written and was settled in the specification and the reference
model.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Register reads took no credit. With the result port stalled, a read
       could take slot 1024 and overwrite the oldest unsent result. Making
       reads wait for credit instead could hang the block behind a pixel in a
       partly filled side.
     - serious
     - Register reads take credit as pixels do, and every partly filled side
       closes as soon as the parser waits for credit.
     - ``credit``: 1,100 reads and 20 pixels with ``res_tready`` held low.
   * - S2
     - The idle timeout could close a side while a record was half written, and
       the rest of the packet then went to a side under read.
     - serious
     - The timeout closes sides only between packets; one that expires inside
       a packet takes effect when that packet ends or is dropped.
     - ``stall``: a stall longer than the timeout after every beat of a pixel.
   * - S3
     - Each reset asserted asynchronously in the other domain, whose logic was
       still running, so a beat could be taken and then lost, and the core
       could sample a cleared FIFO pointer.
     - serious
     - A reset enters the other domain through a synchronizer, assertion
       included; the Gray pointers pass three stages, one more than the reset.
     - ``reset_core`` and ``reset_rx`` with the phase swept over a transfer.
   * - S4
     - A receive reset alone left the parser inside the cut packet, so the next
       packet was misparsed.
     - serious
     - The receive reset, seen in the core domain, drops the parser's open
       packet, counts one error and returns the parser to packet start.
     - ``reset_rx``: a pixel and a read after the reset are answered correctly.
   * - S5
     - After a receive reset, the write side could not tell whether a packet
       had been cut.
     - serious
     - ``rx_rst_n`` resets the sender too, which then starts a new packet. For
       a core reset alone, a packet-open flag in the receive domain, cleared
       only by ``rx_rst_n``, decides the discard.
     - ``reset_core`` (discard after a cut) and ``reset_rx`` (first packet kept).
   * - S6
     - A pixel whose early sum did not exceed its late sum got a zero or
       negative seed lifetime, and the model grew without bound.
     - serious
     - Such a pixel is seeded at the longest lifetime (``S_MIN``), every new
       decay rate is clamped to ``[S_MIN, S_MAX]`` so the decay factor stays
       below one, and a fit that ends at a clamp has status 2 (clamped).
     - ``corner``: early equal to and below late, background-only pixels.

4 Layout review
===============

The signed-off layouts of runs f12 and T7 were read as a hand-off. The
findings below were settled on the frozen RTL, in the flow and the sign-off
configurations. The runs that cover them on the new outline are partition
run f15 and top run T9, both SIGNOFF PASS in whole runs and at release.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The die was 55% larger than the partitions at 52% utilization need
       (20.8 mm2), because the floorplan widened the die to 1.6:1 around the
       partitions' shape, leaving a column about 2.4 mm wide of filler.
     - serious
     - The partition's shape is solved from the top's plan (specification,
       section 8.2): 2,137.44 x 1,160.46 um, and a die of 4,615.20 x
       2,895.48 um (13.36 mm2).
     - The ``die_area_um2`` goals of both levels (at most 2.53 and 14.0 mm2)
       in the sign-off runs of the new outline.
   * - C2
     - IR drop was analysed with every strap of the top supply layer as a
       source, so the check could not fail.
     - serious
     - The feed of each level is stated (specification, section 6.3): the
       top from a ring at the die edge on TopMetal2, the partition at the
       top's vias onto its TopMetal1 pins. The top's straps are 10 um wide.
     - The sign-off ``ir`` item with the feed points of
       ``signoff/*_feed.toml``, and ``scripts/ir_rails.py`` for each rail and
       the sum of the levels.
   * - C3
     - Surviving mutants had no test of their own.
     - minor
     - Each survivor was reproduced and its reason checked on an instrumented
       copy of the RTL. None changes an output that any run can judge
       (testbench description, section 8), so no test was added.
     - The mutant check at both levels; the README lists each survivor.
   * - C4
     - The top's exceptions were counted (24 over 3,040 endpoints) but not
       tied to their endpoints.
     - minor
     - Each exception is listed with its endpoints and reason (specification,
       section 7.5).
     - ``scripts/exception_report.sh``, which fails where an exception of
       the ``func`` mode covers a same-clock register-to-register path.
   * - C5
     - The partition signed off with +0.031 ns of setup after a clock-skew
       buffer on one register.
     - minor
     - Register balance and useful skew at the clock-tree stage
       (specification, section 5.1), with the ECO stage last.
     - The slack item of the sign-off runs of the new outline.
