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
the plan raised six further cases, which are entered in section 3. The
signed-off layouts were read as a hand-off twice, on the outline of runs f12
and T7 (section 4) and at release 1.0 (section 5), and the plans of release
1.1 (section 6) and release 2.0 (section 7) were read as well. Each row gives the failing case, its severity,
the change made and the test or run that covers it. Test names are the
testbench runs listed in the testbench's README (``tb/README.rst``) or the unit
benches under ``tests/unit``.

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
       inputs, with a ready flag per slot. The worst wait (four cycles)
       lengthens that pass by as much, since a pass has no spare cycles.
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
configurations, except C5, which the review of release 1.0 opened again
(section 5, row D1). The runs that cover them on the new outline are partition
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
       2,895.48 um (13.36 mm2), one row taller from release 2.2
       (2,137.44 x 1,164.24 um and 4,615.20 x 2,903.04 um, 13.40 mm2).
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
       buffer on one register. On the new outline run f15 stands at
       -0.246 ns on the routed database and reaches +0.039 ns only after the
       clock ECO has put 910 registers behind useful-skew buffers. The cause,
       about 40 gates and 800 um from the lane's ``result_s_valid`` to the
       update unit's table registers, is not removed.
     - major for the hand-off
     - Open. Register balance and useful skew at the clock-tree stage
       (specification, section 5.1), with the ECO stage last, reach closure
       without removing the cause. The fix is that of row D1.
     - The slack item of the sign-off runs of the new outline. Setup at
       global route and before the clock ECO on the next full rebuild
       (row D1).

5 Review of release 1.0
=======================

The layouts of release 1.0 (runs f15 and T9) were read as a hand-off. The
findings are listed below. D1, D3, D4 and D5 stay open for the next full
rebuild, and D2 and D6 get their fix in release 1.1. For D2 the mutant check
was run again on the frozen RTL with the activity testbench: every survivor
of the row is caught (partition 30 of 30 and 18 of 20, top 29 of 30 and 19 of
20). For D6 the top's antenna item of run M5 passed with the partition's
antenna values and without the note on its inputs. For D1 the partition's ECO
run m2 kept setup at +0.003 ns without a new useful-skew buffer.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 28 24 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Open
   * - D1
     - The partition's setup closure rests on the clock ECO. Run f15 stands
       at -0.246 ns on the routed database and reaches +0.039 ns only after
       the ECO has put 910 registers behind useful-skew buffers. The cause,
       about 40 gates and 800 um from the lane's ``result_s_valid`` to the
       update unit's table registers, is not removed, and row C5 called it
       fixed.
     - major for the hand-off
     - Row C5 is open. The next full rebuild cuts the path at its cause,
       with a register stage in the RTL inside the two spare cycles of the
       turnaround or with the table registers placed beside the lane, and
       seeks margin at global route. Until then, the ECO of release 1.1 must
       keep setup and hold slack non-negative at both corners without new
       useful-skew buffers.
     - Setup at global route and before the clock ECO on the next full
       rebuild. For release 1.1, the slack item at both corners in the
       sign-off runs of ``fit_partition_eco`` and ``flim_fitter_eco``.
     - no, closed by release 2.0's partition runs r16 and r18 (section 7)
   * - D2
     - Eight surviving mutants show behaviour that no test checks. Partition
       mutants 4, 8, 26, 27, 90 and 101 and top mutant 110 keep a bank
       side's or a lane's gated clock running, or add macro reads, which
       only power shows. Top mutant 12 takes the first packet after an idle
       timeout a few cycles late, although the register states the timeout
       in cycles.
     - minor
     - The specification states when each gated clock runs and how many
       macro accesses a pass makes. The testbench counts and checks both,
       and times the close after an idle timeout. The design is not changed.
     - The mutants item at both levels, with these eight survivors caught.
     - no, fix in release 1.1
   * - D3
     - The top's reorder write-data nets end near their 300 fF capacitance
       limit. The routing stage's repair meets 300 fF on estimated wires,
       each reroute takes one more net to 320 to 330 fF, and only repeated
       electrical rounds converge.
     - minor
     - At the next full rebuild, the routing stage repairs with a
       capacitance margin.
     - The electrical item with a single electrical round.
     - no, closed by release 2.0's top runs R3 and R4 (section 7)
   * - D4
     - The top's registers are clocked 3.4 to 3.6 ns after ``clk``, behind
       14 delay buffers, because the top's tree is delayed to meet the
       partitions' inner insertion of 2.0 ns plus their branch.
     - minor
     - At the next full rebuild, the partition's inner insertion is reduced,
       or the top's tree starts from a point that needs no delay chain.
     - The insertion figures of the project's own clock check.
     - yes, missed by releases 2.0 to 2.2 (3.52 to 3.77 ns at the tree
       stage of run R6, section 7)
   * - D5
     - The routing stage's timing does not correlate with extraction. Run
       f15's routing stage reports a setup WNS of -1.013 ns and a TNS of
       -97.7 ns from global-route estimates after detailed routing, while
       the same database extracted at sign-off's factors gives -0.246 ns.
     - minor
     - At the next full rebuild, the routing stage reports from extraction
       after detailed routing, and its run record gives estimate against
       extraction at placement, global route and routing, with the cause of
       the gap.
     - The correlation table in that run record.
     - no, closed by release 2.0's partition runs r16 and r18 (section 7)
   * - D6
     - The top's antenna check skips the partitions' inputs. The partition's
       abstract carries no ``ANTENNAGATEAREA`` or ``ANTENNADIFFAREA``, so
       sign-off's antenna item at the top notes that the inputs of
       ``fit_partition`` were not checked. The stricter deck that stood in
       was run once by hand and is in no make target.
     - minor
     - The abstract gives each input pin its gate area from the partition's
       netlist, so the top's own antenna check covers the nets across the
       edge. From release 2.3 no pin carries diffusion, since a driver or
       diode inside joins the pin only through the partition's wiring, and
       the top's diodes protect those nets.
     - The antenna item of the ``flim_fitter_eco`` sign-off run, without
       that note. From release 2.3, the stricter reading of the kit's
       deck on the top's GDS (``strict_antenna_top`` of
       ``scripts/own_checks.sh``).
     - no, fix in release 1.1

6 Review of the release 1.1 plan
================================

The plan of release 1.1, a minimum count below which a pixel is not fitted
(specification, sections 2.3, 4.3 and 5.1), was read against release 1.0's
design. Every finding below has its fix in the patch of release 1.1, and each
test of that patch names the finding that it covers. Every test named below
passed in the bench of the patched sources (twelve runs) and the four-state
run, and each failed on a copy of the RTL with its fault put back. The
partition's run m2 and the top's run M5 were signed off whole with their
ECO configurations (E5: slack and clocks items at both corners).

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 28 24 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Open
   * - E1
     - Result bit [50] cannot carry the new flag. A pixel below the minimum
       with bit [50] set would be forced to 0 in ``result_collect``, and
       without the force ``res_out`` would send it as register data
       (``res_tuser`` = 1) and RESULT_COUNT would skip it.
     - serious
     - Bit [50] stays reserved. A pixel below the minimum leaves with status
       3 (no-fit) and passes 7 (interface specification, section 5.1).
     - Bench run of the patched sources: a pixel below the minimum leaves
       with ``res_tuser`` = 0, status 3 and passes 7 at its place in the
       stream, and RESULT_COUNT counts it.
     - no, fix in release 1.1
   * - E2
     - A write of 0x08 never reaches the partitions. The top applied only
       0x01 to 0x03, its default target was the iteration limit and its
       data path was 16 bits wide. Writing 100 would set every iteration
       limit to 4, and 100,000 would arrive as 34,464.
     - serious
     - 0x08 joins the applied registers and maps to partition address 67,
       and the data path widens to 22 bits (specification, section 2.3).
     - Bench run of the patched sources: writes of 100 and of 2^22 - 1, each
       followed by pixels one count below and exactly at the value, and
       reads of MIN_COUNT and ITER_LIMIT, compared with the model.
     - no, fix in release 1.1
   * - E3
     - A MIN_COUNT register on a gated clock loses the write, because a
       configuration word arrives only while the lanes and bank sides are
       idle and their clocks are stopped.
     - serious
     - MIN_COUNT is held in ``part_ctrl`` on the ungated core clock
       (specification, section 5.1).
     - Bench run of the patched sources: a write in the first cycle that
       accepts one after reset, then pixels below the minimum, none of them
       fitted.
     - no, fix in release 1.1
   * - E4
     - A decision taken in the seed evaluation reads the previous pixel's
       total in the slot, or X after reset.
     - serious
     - The decision is taken when the slot claims the pixel's header
       (specification, section 4.3).
     - Bench run of the patched sources: a dim pixel after a bright one in
       the same slot, and the first pixel after reset, also in the
       four-state reset run.
     - no, fix in release 1.1
   * - E5
     - New clock sinks on an existing leaf move the balance that the clock
       ECO reached.
     - serious
     - The new flip-flops hang on new leaf buffers of the ungated clock, and
       both corners are signed off again (specification, section 5.1).
     - The slack item at both corners in the sign-off runs of
       ``fit_partition_eco`` and ``flim_fitter_eco``, and the project's
       clock check of the patched partition.
     - no, fix in release 1.1

7 Review of release 2.0 (125 MHz speed grade)
=============================================

The plan of release 2.0, release 1.1's function rebuilt from RTL for a core
clock of 125 MHz (8.000 ns, specification, section 7.6), was read against
release 1.1's design and release 1.0's flow. The findings are listed below,
with the runs of the FLIM Lifetime Fitter: Release 2.0 Runs that cover them.
Three kinds of attempt left the partition 0.322 ns short after placement at
8.000 ns (run r17), and release 2.0 was first built at 8.474 ns (partition
run r16, top run R3). A fourth, at the synthesis of the one-cycle products
(section 1.1 of the record), closed 8.000 ns, and release 2.0 is built at
125 MHz (partition run r18, top run R4, section 5 of the record).

For the rows of section 5: D1 is closed, since partition run r18 meets
setup at 8.000 ns from its extraction after routing (+0.191 ns) with no
clock ECO and no register skewed by the tree stage (run r16 did the same at
8.474 ns). D5 is closed by the correlation tables of the record (sections
2.1 and 5.1): the routing stage reports from extraction, and the
global-route estimate reads 0.8 to 1.2 ns low for the reason given there.
D3 is closed by the top's electrical item after one post-route round (runs
R3 and R4). D4 stays open: the top's registers are clocked 3.55 to 3.78 ns
after ``clk`` on run R4, for the reasons of section 3.1 of the record.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 28 24 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Open
   * - F1
     - A register stage added in the Newton turnaround puts the result into
       the wrong slot. The lane keeps each slot's values in a ring of four
       registers and never decodes a slot index, so one more stage on the
       result path hands the decay factor to the next slot, and a whole ring
       turn more (20 cycles) breaks the turnaround limit of 18.
     - serious
     - The bank read stays at exactly 4 cycles and the turnaround at exactly
       16 (specification, section 7.6). Paths are cut at their cause without
       a change of latency.
     - The turnaround and read-latency tests (``tests/unit/run_partition.sh``
       and ``tests/unit/run_read_latency.sh``) give 16 and 4 cycles, and the
       locked bench passes with unchanged results. Both give 16 and 4 on
       the RTL in CI and on the final netlists of runs r16, r18 and r19
       (own checks), and the locked bench passes.
     - no
   * - F2
     - The top cannot close at 8.000 ns without a clock ECO of its own,
       because the reorder buffer's write valid fans out to 1,024 slot
       marks.
     - serious
     - The write tag is decoded by slot group into registers, and the bypass
       of a write and a read-out of the same slot in one cycle is tested
       again.
     - Top setup at global route and at sign-off without clock-ECO buffers,
       and ``tests/unit/run_reorder.sh``, which writes and reads out one
       reorder slot in the same cycle. The test passes and fails with its
       bypass removed. No reorder slot mark is among the ten worst paths
       of the top's placement (runs R1 to R4). Run R4 closes 8.000 ns with
       no clock ECO.
     - no
   * - F3
     - A new surviving mutant at the release could not be answered in the
       main bench, because the bench's files and cases are locked.
     - serious
     - Checks are added to the main bench in new files, bound into the design
       and listed in the bench's file lists. The locked files are not
       changed.
     - The mutants item of ``signoff run --release`` at both levels. The
       checkers (``tb/activity_checks.sv``) caught the partition's draw 30
       of 30 and 18 of 20, but sign-off's design check refuses a main bench
       that reaches inside the design (``bench/inside``), so they run in
       ``tb/run_bench.sh`` and CI only. The main bench alone stands at 86.7%
       and 75.0% in the partition (runs r16 and r18), above the bars of 85%
       and 70%.
     - yes, the fix cannot count at a release
   * - F4
     - The exit from placement let through a layout that nothing after
       routing can close.
     - serious
     - Each level leaves placement with a setup slack of at least its measured
       loss from placement to extraction, +0.15 ns in the partition and
       +0.30 ns at the top, and the slack is confirmed at global route.
     - The placement and global-route rows of the correlation tables in the
       run record. At 8.000 ns the top left placement at +0.361 ns (runs
       R4 and R5). The partition left it at +0.063 ns (run r18) and was
       routed on the tree stage's +0.171 ns; its extraction after routing
       gave +0.191 ns. Release 2.2's partition leaves placement at
       +0.068 ns and the tree stage at -0.029 ns (run r20), with six
       timing-driven reweights, a transition limit of 0.75 ns and a repair
       margin of 0.15 ns (trials u1 to u11, Release 2.2 Runs, section 2);
       its extraction after routing gave -0.178 ns on the IRF select, which
       the post-route sizing closed. Release 2.3's partition (run r21) has
       the same placement and tree stage, +0.030 ns after routing and
       +0.029 ns at sign-off. The global-route estimate reads about
       0.6 to 0.8 ns low and is not used.
     - yes, the partition's exit is short of +0.15 ns
