.. ===========================================================================
.. release.rst : rebuild and release runs
.. ===========================================================================

=========================================
FLIM Lifetime Fitter: Rebuild and Release
=========================================

The runs below rebuild both levels from a clean checkout with an empty build
folder, at eight threads, on the frozen RTL (commit ``9422c6f``) and the
scripts of commit ``5ba313f`` onward. Figures at "sign-off's factors" come
from the flow's nominal extraction with its capacitance scaled by 1.12 at the
slow corner and 0.88 at the fast one, as sign-off does.

1 Partition run f15
===================

``make finish-part abstract-part`` built the partition from RTL to its views
in 58 min 55 s of wall time (peak resident memory 5.7 GB). Every stage gave
the figures of run f14, whose later stages had stood on stamps rewritten by
hand after script changes, so run f14's result is the one that the final
scripts build.

=========================================== ============ ============
Figure                                      f14          f15
=========================================== ============ ============
Placement, setup WNS (estimate)             -0.113 ns    -0.113 ns
Tree stage, setup WNS (estimate)            -0.168 ns    -0.168 ns
Tree stage, setup TNS (estimate)            -0.780 ns    -0.780 ns
Sign-off's factors before the ECO, setup    -0.246 ns    -0.246 ns
Final, setup WNS slow                       +0.039 ns    +0.039 ns
Final, hold WNS fast                        +0.042 ns    +0.042 ns
=========================================== ============ ============

The whole sign-off run (``signoff run signoff/fit_partition.toml --record``,
38 min 56 s at ``-j 7``) ended SIGNOFF PASS with 29 checks passed. Its 18
recorded figures equal run f14's, so ``runs/signoff.csv`` did not change:

.. code-block:: text

   figures: synth_cells=56576 die_area_um2=2.4804e+06 core_area_um2=2.4521e+06
   cell_area_um2=1.1585e+06 wire_length_um=3.3495e+06 power_mw=95.843
   period_ns=8.474 setup_slack_ns=0.038708 hold_slack_ns=0.042633
   timed_endpoints=32122 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS fit_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The slow-corner view session now also writes ``fit_partition_clock.txt``
beside the views, the mean clock arrival at the partition's registers with
the 935 registers behind useful-skew buffers left out:

.. code-block:: text

   registers 5895
   latency_min_ns 1.9571
   latency_max_ns 2.2306
   latency_mean_ns 2.0167

The view's ``max_clock_tree_path`` is 2.262 ns, set by the useful-skew
registers.

2 Top run T9
============

The top was built by ``make finish-top`` against run f15's views, in 28 min
of wall time to its first finishing stage. Two changes then reran its
electrical stage by make, in 14 min with finishing. The partition pins are now
balanced on the partition's ``latency_mean_ns`` (2.017 ns) in place of the
view's ``max_clock_tree_path`` (2.262 ns), which on run T8 clocked the
partitions' registers 0.32 to 0.35 ns ahead of the top's. The tree stage's
balance report shows each macro pin's arrival plus its offset against the
mean of the top registers that talk to it:

.. code-block:: text

   clk, top registers                         3.487 ns   3.686 ns   3.601 ns
   macro clock pin                                 pin     offset        sum neighbours difference  buffers
   u_reorder_buf.u_rob_odd.u_macro/A_CLK      2.355 ns   1.200 ns   3.555 ns   3.611 ns  -0.057 ns       17
   u_reorder_buf.u_rob_even.u_macro/A_CLK     2.447 ns   1.200 ns   3.647 ns   3.613 ns   0.034 ns       18
   u_part3/clk                                1.594 ns   2.017 ns   3.610 ns   3.598 ns   0.013 ns        9
   u_part2/clk                                1.589 ns   2.017 ns   3.605 ns   3.598 ns   0.008 ns       12
   u_part1/clk                                1.559 ns   2.017 ns   3.576 ns   3.599 ns  -0.023 ns        9
   u_part0/clk                                1.522 ns   2.017 ns   3.539 ns   3.600 ns  -0.061 ns       11

The register tree starts behind 14 delay buffers beside the port, so that the
east partitions' chains can reach their targets, and the top's registers sit
at 3.49 to 3.69 ns.

=========================================== ============ ============
Figure                                      T8           T9
=========================================== ============ ============
Placement, setup WNS (estimate)             +0.050 ns    +0.081 ns
Tree stage, setup WNS (estimate)            +0.056 ns    +0.074 ns
Global route                                0 overflow   0 overflow
Detailed routing                            0 markers    0 markers
Sign-off's factors before the ECO, setup    -0.319 ns    -0.226 ns
Clock ECO skew buffers                      43           30
After the clock ECO, setup                  +0.481 ns    +0.394 ns
Electrical rounds (buffers)                 4 + 1        3 + 1 + 1 + 0
Final, setup WNS slow                       +0.365 ns    +0.354 ns
Final, hold WNS fast                        +0.066 ns    +0.066 ns
Final, electrical misses                    0            0
=========================================== ============ ============

The electrical stage buffers each driver over its capacitance limit on the
extracted wires, since ``repair_design`` stops with RSZ-0074 on the top's
database. Its first round buffered three reorder write-data registers, and
the reroute took ``u_reorder_buf.write_data[3]`` from under its 300 fF limit
to 330 fF. A second round, which run T8 had run by hand, buffered it and
took ``write_data[42]`` to 320 fF. The rounds now repeat in make until one
finds nothing to repair: the third buffered ``write_data[42]``, and the fourth
found nothing. The cause, write-data nets left within a few percent of their
limit by the routing stage's repair on estimated wires, is not removed; the
rounds only converge on it.

The whole sign-off run of run T9 (``signoff run signoff/flim_fitter.toml
--record``, 49 min at ``-j 9``, with ``signoff/pending`` empty) ended
SIGNOFF PASS with 30 checks passed, after the partition's run of run f15
had written its report. DRC took 2,933 s with the extra rules. Its 19
figures replace those of run T7 in ``runs/signoff.csv``:

.. code-block:: text

   figures: synth_cells=14071 die_area_um2=1.3363e+07 core_area_um2=1.3201e+07
   cell_area_um2=5.1836e+05 wire_length_um=1.7961e+06 power_mw=425.34
   period_ns=8.474 setup_slack_ns=0.35386 hold_slack_ns=0.06721
   timed_endpoints=20616 exceptions=24
   SIGNOFF PASS flim_fitter: 30 passed; not applicable: frozen, rebuilt, faults, record

Its worst setup path runs from ``u_reorder_buf.write_valid`` to
``u_reorder_buf.slot_lap[166]`` (+0.354 ns), its worst hold path at the slow
corner from ``rx_tdata[9]`` to ``u_rx_fifo.in_data[9]`` (+0.247 ns), and the
IR drop from the die-edge feed is 0.342% on VDD and 0.307% on VSS with each
partition at its 95.8 mW. Mutants: 28 of 30 and 18 of 20 in control logic
caught, the survivors those of run T8 (12, 26, 102 and 110).

3 Own checks on runs f15 and T9
===============================

``scripts/own_checks.sh`` passed all 25 checks in 29 minutes. Run T8 had
failed ``clock_top``; with the partition pins balanced on the registers'
mean, the partitions' registers now lie within 0.15 ns of the top's mean:

.. code-block:: text

   PASS  clk skew: 0.199 ns within 0.30 ns, insertion 3.370 to 3.569 ns, mean 3.450 ns,
         macros 1.383 to 2.304 ns, 35 registers behind the clock ECO's skew buffers
         3.397 to 3.598 ns, outside the budget, spread over all registers 0.227 ns
   PASS  clk across levels: top registers mean 3.450 ns, u_part0 3.301 to 3.561 ns
         (offset -0.093); u_part1 3.270 to 3.530 ns (offset -0.123); u_part2 3.374 to
         3.635 ns (offset -0.019); u_part3 3.247 to 3.508 ns (offset -0.146), within 0.30 ns

Flat timing across the hierarchy (``scripts/flat_timing.sh``, extracted):

=============== ============ ============ ============ ============
Mode            Setup, slow  Hold, slow   Setup, fast  Hold, fast
=============== ============ ============ ============ ============
func            +0.039 ns    +0.205 ns    +2.885 ns    +0.045 ns
shift           +5.587 ns    +0.205 ns    +7.430 ns    +0.045 ns
=============== ============ ============ ============ ============

The fast-corner hold across the hierarchy rose from +0.006 ns (runs f14 and
T8) to +0.045 ns. The worst boundary holds at the slow corner are 0.721 ns
into the partitions (``scan_in[1]`` to ``u_part0``) and 0.697 ns out of them
(``u_part3/pr_data_reg[22]``).

4 Release runs
==============

``signoff run --release`` ran on both levels after the recording runs, each
into a folder of its own (``--out``), with ``signoff/pending`` empty:

.. code-block:: text

   SIGNOFF PASS fit_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults   (18 min, -j 6)
   SIGNOFF PASS flim_fitter: 31 passed; not applicable: frozen, rebuilt, faults             (14 min, -j 12)

The record check compared the main figures of each level with
``runs/signoff.csv`` and passed. A release of over 10,000 cells leaves out
the kit's extra DRC rules ("the kit's extra rules were not run: this is a
release of over 10,000 cells"); the top's recording run had run and passed
them.

5 Antennas across the partition edges
=====================================

Sign-off holds each partition as a black box whose abstract carries no
antenna values, so the nets across its edge are not judged for antennas. The
top's routing stage puts an ``sg13g2_antennanp`` beside each partition input
and each gate that a partition drives. The kit's antenna deck, made stricter
so that a driver joined only by a higher metal does not count, was run by
hand on run T9's GDS (35 minutes). It found no marker at the partitions'
edges or on the top's routing. Its ten markers (``Ant.b`` on Metal3 to
TopMetal2, each with a ratio of 0) lie on two gate shapes inside the kit's
SRAM macro ``u_reorder_buf.u_rob_even.u_macro`` at (4,154.3, 1,521.1) um.
The run is not part of any make target.

6 Rebuild of commit cb62196 by make signoff
===========================================

``make signoff`` was run once from a clean checkout of commit ``cb62196``,
with an empty build folder, at the pinned eight threads. It built both levels
to GDS, signed each off, ran ``scripts/own_checks.sh`` and ended with exit 0
after 3 h 22 min. Runs f15 and T9 had been built by make targets in steps,
with the top's electrical stage rerun by make, so this is the first time that
``make signoff`` alone has built release 1.0.

The rebuild repeated runs f15 and T9 stage for stage. Every stage summary and
every sign-off figure equals those runs, and the record check passed at both
levels, so it is recorded as a rebuild of runs f15 and T9 and not as a run of
its own. The times compare with those of sections 1 to 3 as follows.

=============================== ================================ ========================
Step                            Runs f15 and T9                  ``make signoff``
=============================== ================================ ========================
Partition, RTL to GDS           58 min 55 s (to its views)       65 min
Partition sign-off              38 min 56 s, PASS, 29 checks     39 min, PASS, 30 checks
Top, to GDS                     28 min, 14 more for two reruns   31 min
Top sign-off                    49 min, PASS, 30 checks          41 min, PASS, 31 checks
``scripts/own_checks.sh``       25 of 25, 29 min                 25 of 25, 25 min
Whole build                                                      3 h 22 min, exit 0
=============================== ================================ ========================

The sign-off runs within ``make signoff`` passed 30 and 31 checks, the counts
of the release runs of section 4. Nothing failed.

7 Release 2.0 from a clean checkout
===================================

Release 2.0's runs r18 and R4 (FLIM Lifetime Fitter: Release 2.0 Runs,
section 5) were built in the working build folder. ``make signoff`` was
then run from a clean checkout of commit ``5b37d33`` with an empty build
folder (a new cache folder), at the pinned eight threads, beside the
working runs on the same machine.

* ``make signoff`` set up the kit and built the partition from RTL to GDS in
  44 min. Its synthesised netlist equals run r18's byte for byte, and its
  stage summaries, final summary and sign-off figures equal run r18's. Its
  sign-off run passed 29 checks and failed one, ``record``: that commit's
  ``runs/signoff.csv`` still held run r16's figures at 8.474 ns (period,
  slack, power and cell count differ, as they must), so make stopped there.
* At the same commit, ``make finish-top`` built the partition's views and
  the top in 26 min 41 s. The views, the top's netlist and its stage summaries
  equal run R4's. The GDS files of both levels differ from the working
  runs' in their time stamps; they were not compared further.
* The checkout was then moved to commit ``25a5498``, which adds run r18's
  record and changes no flow file, so make rebuilt nothing, and
  ``make signoff-part`` ran the partition's sign-off again: SIGNOFF PASS
  with 30 checks, the record item among them, in 41 min 37 s.
* At commit ``7ce3dc8``, which adds run R4's record, the remaining steps of
  ``make signoff`` were run by hand, since its top target runs the
  partition's sign-off again first: ``signoff run
  signoff/flim_fitter.toml`` ended SIGNOFF PASS with 31 checks, its record
  item among them (23 figures within their bounds of run R4's), and then
  ``scripts/own_checks.sh`` passed 25 of 25. The two took 65 min together.

So every result of release 2.0 was rebuilt from committed files in an empty
build folder and equals runs r18 and R4, but not by one uninterrupted
``make signoff``: the record of the 125 MHz runs had to be committed after
they ended, and the clean build was started before that.
