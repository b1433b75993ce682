.. ===========================================================================
.. outline.rst : runs of the sized outline
.. ===========================================================================

=============================================
FLIM Lifetime Fitter: Runs of the Sized Outline
=============================================

The runs below build the frozen RTL (commit ``9422c6f``) on the outline of
the specification, section 8.2, in which the partition's shape is solved
from the top's plan. Figures at "sign-off's factors" come from the flow's
nominal extraction with its capacitance scaled by 1.12 at the slow corner and
0.88 at the fast one, as sign-off does. Figures from the sign-off command
itself say so.

1 Partition run f13: macro arrangement (placement)
==================================================

The floorplan script solved the partition to 2,137.44 x 1,160.46 um (305
rows, 51.99% at floorplan), and the top's die to 4,615.20 x 2,895.48 um.
Both macro arrangements were placed from the same floorplan.

=========================================== ============= =============
Figure after placement                      Centred pair  Corners
=========================================== ============= =============
Setup WNS, slow (estimate)                  -0.138 ns     -0.506 ns
Setup TNS                                   -1.173 ns     -4.786 ns
Longest data-out net, register to pin       29.9 um       33.4 um
Farthest read-bus bit from the band centre  about 1,200 um about 1,450 um
=========================================== ============= =============

Both worst paths run from ``g_lane[0].u_lane.result_s_valid`` to the
update unit's table registers (``_105238_`` and its neighbours), about 40
gates. With the macros at the corners the band's logic spread into the
middle of both macro rows and the path lengthened. The centred pair was
kept. Its placement picture showed no crowding at the south pin gap, which
stays under its soft blockage.

2 Partition run f13: clock tree
===============================

The first tree of the wide partition clocked the side-gated bank registers
0.3 to 0.45 ns ahead of the lanes (``check_targets.py clock``: skew 0.569 ns,
``u_bank_ctrl.g_side_regs[0].g_half_regs[1].wdata_q[38]`` at 1.528 ns against
2.097 ns). A first balance step that buffered only leaf nets holding nothing
but registers left it unchanged, because the early registers hang on inner
tree nets beside leaf buffers. Buffering the early registers of any clock net
fixed it. Two settings of the balance and of the new useful-skew step were
then compared at the tree stage.

=========================================== ============= =============
Figure at the tree stage (estimate)         A             B
=========================================== ============= =============
Balance margin below the mean               0.12 ns       0.08 ns
Useful skew within 0.28 ns of the earliest  no            yes
Useful-skew buffers                         13            7
Setup WNS, slow                             -0.335 ns     -0.218 ns
Setup TNS                                   -1.241 ns     -2.172 ns
Register skew                               0.325 ns      0.218 ns
=========================================== ============= =============

Setting B was routed (0 overflow, 0 markers; setup at global route's
estimate -1.159 ns against -1.013 ns on run f12). At sign-off's factors
before the ECO, three faults showed:

- ``scan_out[0]`` missed its port budget by 0.316 ns. Chain 0 ended at
  ``u_bank_ctrl.g_side_regs[0].g_half_regs[1].dout_q[25]`` under the north
  macro row, whose flip-flop drove 0.291 pF to the south pin gap (slew
  1.84 ns). ``scan_out[1]`` missed by 0.07 ns the same way.
- The table registers still missed setup by 0.17 to 0.30 ns. They sit at the
  west edge beside the exponential unit that they feed, 800 um from the lane,
  and the skew cap had refused every one of them.
- The ECO's skew rule took the latest register, one of the useful-skew
  registers at 2.240 ns, as its reference and began to buffer the whole IRF
  table (81 candidates in 15 minutes). The ECO was stopped.

The fixes were made in the scripts, and the partition was built again from
its floorplan as run f14. Each chain now ends in its column nearest its scan
output pin, running towards it. Useful skew runs in up to two rounds
without the cap, and the registers behind useful-skew buffers stand apart
from the 0.30 ns budget of the balanced registers, in the ECO's skew rule
and in ``check_targets.py`` (specification, section 5.1). A placement with
``-timing_driven_net_weight_max 5`` gave the same result as the default,
bit for bit, and was not used.

3 Partition run f14 (scripts of commits 40a2eff to 20fa4d8)
============================================================

Run f14 was built again from the floorplan with the fixes of section 2. Its
chains end beside the pin gap (chain 0 at
``u_bank_ctrl.g_side_regs[1].g_half_regs[1].dout_q[23]``, about 500 um of
net to the pin against some 1,300 um before), and the ports met their
budgets at every later stage.

=========================================== ==================================
Figure                                      Value
=========================================== ==================================
Placement, setup WNS (estimate)             -0.113 ns
Tree stage, setup WNS / TNS (estimate)      -0.168 ns / -0.780 ns
Tree stage, useful-skew buffers             24 (two rounds)
Balanced register skew at the tree stage    0.184 ns
Global route                                0 overflow
Detailed routing                            0 markers
Sign-off's factors before the ECO, setup    -0.246 ns at ``_105238_``
=========================================== ==================================

The clock ECO then ran on the routed database. Its first form, one round
with a hold reserve of 0.20 ns at the worse corner before the delay, left
-0.145 ns: every remaining table register held only 0.16 to 0.19 ns at the
fast corner and was refused, and the skew rule spent about 10 s a candidate
retiming the design each time scan_en was freed. The selection now reads all
holds in one pass, the hold paths must keep a fixed amount after the
buffer's delay at each corner, setup misses left after the buffers are
repaired by sizing, and the ECO runs in three rounds.

=========================================== ============ ============ ============
Setup WNS at sign-off's factors, slow       Round 1      Round 2      Round 3
=========================================== ============ ============ ============
Hold kept after the delay, 0.08 ns           -0.130 ns   -0.034 ns    -0.027 ns
Hold kept after the delay, 0.05 ns           -0.130 ns   -0.039 ns    +0.039 ns
=========================================== ============ ============ ============

With 0.08 ns the third round refused ``_105244_`` (setup -0.027 ns, fast
hold 0.138 ns, 2 ps short); 0.05 ns after the delay stands over the SDC's
0.05 ns of hold uncertainty, so the hold paths keep 0.10 ns of real margin.
The rounds ended with hold at +0.042 ns (fast) and +0.205 ns (slow), and
sizing resized 4 cells in round 1 and none later.

The first sign-off run of the result (stopped once ``electrical`` had
failed) found two bank data-out registers,
``u_bank_ctrl.g_side_regs[1].g_half_regs[0].dout_q[11]`` and ``dout_q[16]``,
driving 308.1 and 306.7 fF of read bus against the 300 fF limit of
``sg13g2_sdfrbp_1``. The flow's repairs had met that limit on estimated
wires. A last ECO round (``eco_electrical/``) repairs slew and capacitance on
the extracted wires at sign-off's slow factor.

The ECO scripts changed three times while run f14 stood at its routed
database. Where a change left the earlier stages' work the same (the
one-pass hold reading, and the electrical repair that earlier rounds leave
off), the stamps of the clock-tree, routing and ECO stages were written anew
instead of running those stages again. A build from a clean checkout runs
them with the final scripts.

4 Top run T8 (scripts of commit 6d98972, partition run f14)
===========================================================

The top was built by make from synthesis to its first ECO against run f14's
views of the three-round result, then given the electrical round against the
final views. Its die came out at 4,615.20 x 2,895.48 um (13.36 mm2, 1.594:1),
with the reorder stack at partition x 1,602 um of ``u_part1`` and
``u_part3``, east of their pin gaps.

=========================================== ==================================
Figure                                      Value
=========================================== ==================================
Placement, setup WNS (estimate)             +0.050 ns
Tree stage, setup WNS (estimate)            +0.056 ns; register skew 0.199 ns
Global route                                0 overflow
Detailed routing                            0 markers
Sign-off's factors before the ECO           setup -0.319 ns, hold +0.065 ns (fast)
After the clock ECO (43 skew buffers)       setup +0.481 ns, hold +0.065 ns (fast)
After the electrical rounds (4 + 1 buffers) setup +0.365 ns, hold +0.066 ns (fast)
=========================================== ==================================

The first sign-off run of T8 (stopped once ``electrical`` had failed) found
four of the reorder buffer's write-data registers driving up to 347.9 fF
against 300 fF. On the top's database ``repair_design`` stopped with RSZ-0074
(the incremental global routes of a net reached 1 of its 8 pins), so the
electrical round now falls back to a buffer beside each driver over its
limit. That round left ``u_reorder_buf.write_data[3]`` at 300 fF, and a
second electrical round, run by hand with the same script, buffered it.

The top balances each partition's clock pin against its view's
``max_clock_tree_path`` (2.26 to 2.32 ns). On run f14 that figure is set by
the registers behind useful-skew buffers, while the balanced registers'
mean lies at 1.92 ns. The partitions' registers therefore arrive 0.32 to
0.35 ns ahead of the top's mean (``check_targets.py clock``), against the
0.30 ns budget for ``u_part1`` and ``u_part3``. Sign-off's port budgets and
slack pass with it, since the partition ports are registered on both sides.
The fix is for the top to balance against the partition's balanced mean,
which needs a new tree at the top and was not run in this session.

5 Sign-off of runs f14 and T8
=============================

The partition's whole sign-off run on run f14 ended SIGNOFF PASS (29 checks;
setup +0.039 ns, hold +0.043 ns, 95.8 mW, IR drop 0.052% VDD and 0.047% VSS
from the feed points, DRC in 39 minutes, LVS clean). A first whole run had
failed only ``record``, since power and wire length moved with the outline
(92.7 to 95.8 mW, 3.07 to 3.35 m of wire), and the figures were recorded
with ``--record``. ``scripts/own_checks.sh`` on runs f14 and T8 passes 24 of
25 checks: flat timing gives setup +0.039 ns and hold +0.006 ns (fast) in the
``func`` mode, and ``clock_top`` fails on the balance across the levels
(section 4). The partition's register spread is 0.261 ns over its balanced
registers but 0.398 ns over all of them, because the check leaves out every
register behind a ``*skew_buf*`` buffer, those of the ECO's skew rule as
well.

The top's whole run on run T8 ended SIGNOFF FAIL with 27 checks passed
(setup +0.365 ns, hold +0.067 ns, goals met at 13.36 mm2). It ran beside the
partition's recording run, which emptied ``build/signoff/fit_partition`` at
its start and wrote its report only at its end. The top's ``lvs`` (inside
the partitions) and ``levels`` therefore found no passing partition report,
its ``power`` counted the partitions at about 0 mW (42.1 mW in all), so its
``ir`` figures (0.327% VDD, 0.302% VSS) leave the partitions' current out,
and the extra-rules DRC run was killed with exit -9 after 71 minutes. These
are faults of the order of the runs, not findings on the layout, but the top
is not signed off until a whole run of it alone passes. Its figures were not
kept in ``runs/signoff.csv``, and the ``ir_rails`` own check passed on those
partial figures.

A run of ``power`` and ``ir`` alone on run T8 (``--only power,ir``), after the
partition's report stood, counted each partition at its own 95.84 mW:
425.5 mW in all, and a drop of 0.341% on VDD and 0.308% on VSS from the
die-edge feed (``scripts/ir_rails.py``: with the partition, 0.393% and
0.355%).
