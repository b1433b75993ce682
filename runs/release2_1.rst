.. ===========================================================================
.. release2_1.rst : e-bar repair, runs r19 and R5
.. ===========================================================================

================================================
FLIM Lifetime Fitter: Release 2.1 Runs
================================================

Release 2.1 changes the format of e-bar from U4.16 to U6.14 (specification,
section 3.4) and rebuilds both levels from RTL at 8.000 ns. Nothing else in
the RTL, the flow or the floorplan changes.

1 Fault and repair
==================

e-bar saturated at 16 bins, in the seed (d/(1 - d) taken from the 20-bit
divider) and after each pass (E/C saturated to 20 bits). For a decay of more
than about 16 bins the seed is above 16, so e-tilde, the gradient and the
amplitude correction of the first pass were biased, and the step fell below
the threshold far from the optimum. The noiseless pixel of 33 bins of the
specification's trial (section 3.5) gave a result word of
``0x0008079820BF0000``: 8,383 ps for 6,864 ps with status 0 after one pass.
The RTL and the model agreed in every bit, so the fault lay in the specified
arithmetic.

The binary point of e-bar moves by two places, and e-bar keeps its 20 bits:

================================== ==================================== ====================================
Quantity                           Before (U4.16)                       After (U6.14)
================================== ==================================== ====================================
seed e-bar                         divq(d << 16, 2^18 - d)              divq(d << 14, 2^18 - d)
e-bar after a pass                 sat((E (1/C)) >> 17, 20)             sat((E (1/C)) >> 19, 20)
e-tilde                            e - ((c e-bar) >> 19)                max(e - ((c e-bar) >> 17), -(2^20 - 1))
amplitude step factor t            (step e-bar) >> 16                   (step e-bar) >> 14
================================== ==================================== ====================================

With c below 2 and e-bar below 64, c e-bar can reach 128 bins, so e-tilde
saturates to keep 21 bits, which only an IRF that sums beyond one can reach.
In the lane the seed's dividend changes in ``fit_lane``, the shifts change in
``lane_datapath``, and the saturation sits between ``et_s4`` and
``et_delay[0]``, a move from register to register. Every register, ring and
multiplier keeps its width.

The trial was run on both models with the Gaussian IRF of the specification's
trial (centre bin 3, sigma 1 bin), noiseless histograms of 60,000 counts,
THRESHOLD 16 and ITER_LIMIT 7.

========================================= ====================== ======================
Lifetimes                                 Before                 After
========================================= ====================== ======================
5 to 40 bins, 141 steps, within 1%        103 of 141             141 of 141
5 to 40 bins, worst error                 +22.1% (33 bins)       0.093%
33 bins                                   8,383 ps, 1 pass       6,863 ps, 3 passes
41 to 256 bins, worst error               +32.9% (182 bins)      0.80%
========================================= ====================== ======================

The other saturating quantities of the formats table were checked on the
same trial from 2.75 to 256 bins. Below 64 bins only A/m saturates, in tail
bins of lifetimes under 6 bins where the model predicts less than 1/16
count. Without that saturation 6 of 966 lifetimes of 3 to 40 bins move by
1 ps, so it stays. Above 64 bins the seed's e-bar saturates, and the first
pass corrects it. A U6.16 e-bar of 22 bits gave the same result on every
lifetime of the trial, and U8.12 or U9.11 move the saturation into e-tilde
(10,524 saturated bin terms in the trial), so U6.14 was taken.

``test_lifetime_trial`` of the model's tests runs the trial of 5 to 40 bins
and failed on the previous model with 38 of 141 lifetimes (30.75 to 40
bins). The corner case ends with the trial's IRF and its 141 pixels. Every
case was generated again from the same generator and seeds. The mixed case's
one-pass pixels had come from the band of 32 to 37 bins in which the fault
converged in one pass, and with the repaired model no random pixel of
13,500 ended its first pass within the threshold, so the generator no longer
finished. Its one-pass pixels now declare a background that takes every
count, which zeroes N', the amplitude, the Fisher sum and the first step.
The bench passes every run at LANES = 1 and 2.

2 Runs r19 and R5
=================

``make finish-part abstract-part`` built partition run r19 from commit
``1d8b102`` with an empty build folder in 41 min, and ``make finish-top``
built top run R5 against its views in 20 min. Synthesis gave 53,174 cells
without buffers in the partition (size bar 54,000) and 13,299 at the top,
whose RTL is unchanged. The stage table sets each run beside release 2.0's.

=========================================== ============ ============ ============ ============
Figure (slow corner)                        r18          r19          R4           R5
=========================================== ============ ============ ============ ============
Placement, setup WNS (estimate)             +0.063 ns    -0.092 ns    +0.361 ns    +0.361 ns
Tree stage, setup WNS (estimate)            +0.171 ns    -0.190 ns    +0.156 ns    +0.371 ns
Registers skewed by the tree stage          0            7            0            0
Global route, setup WNS (estimate)          -0.648 ns    -0.752 ns    +0.351 ns    +0.404 ns
Routed, setup WNS (extracted)               +0.191 ns    +0.070 ns    +0.799 ns    +0.732 ns
Final, setup WNS (extracted)                +0.190 ns    +0.085 ns    +0.774 ns    +0.733 ns
Final, hold WNS fast (extracted)            +0.061 ns    +0.058 ns    +0.074 ns    +0.073 ns
Hold cells of the tree stage                671          703          16           16
Register clock arrival after routing        1.95-2.17 ns 1.98-2.30 ns 3.66-3.85 ns 3.66-3.87 ns
=========================================== ============ ============ ============ ============

The partition's worst group at placement and at the tree stage is the
reciprocal's refinement (``booth_bits`` to ``recip_r``), whose RTL did not
change. At the tree stage its launching register was clocked 0.20 ns after
the capturing one, which cost that path 0.10 ns against placement:

.. code-block:: text

   clkbuf_leaf_146_g_lane[0].u_gate.gated_clk/X   2.167 ^   launch
   clkbuf_leaf_121_g_lane[0].u_gate.gated_clk/X   9.964 ^   capture (8.000 later)
   -0.190   slack (VIOLATED)   u_recip.booth_bits[6] -> recip_r[9]

Sizing cannot mend it there, because the path's XOR, XNOR and AOI cells have
no larger drive in the kit, and the tree stage refused to skew
``recip_r[9]`` by 0.19 ns against a hold slack of 0.156 ns. The tree stage
repaired the rest of the setup misses by sizing (119 cells) and put seven
registers of the lane's stages 6 to 8 behind useful-skew buffers, within its
bound of 68. Extraction after routing read the path
at +0.090 ns, and the post-route stage left the partition at +0.085 ns
(``u_update.s_newton`` to the Newton step's scaling) with one hold buffer
and two electrical repair buffers, as in run r18. The placement estimate of
this group moves by 0.15 ns between the netlists of runs r18 and r19, which
differ only in the lane's shifts and one comparison (design review, row
F4).

The top's RTL and views are unchanged but for the partition's timing, and
run R5 ends within 0.05 ns of run R4 at every stage.

3 Sign-off
==========

The partition's first whole run (``signoff run signoff/fit_partition.toml
--record``) failed only its DRC item, on one marker that the router had not
reported:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2401 s
         fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.' at (410.40, 359.77) in fit_partition

Net ``_037759_``, at the A2 pin of ``_075776_``, had been routed with
Metal2 jogs of 5 nm (x 410.395 against 410.400), and the via stack beside
them left a notch of 0.2099 um. A reroute stage between the post-route
repair and the finishing stage (``flow/partition/reroute.tcl``) now removes
the wires of the nets listed for the build's period in
``flow/partition/reroute_nets.txt`` and routes them again. It routed the
net in 4 minutes with straight Metal2 segments and no router marker. Setup
stayed at +0.085 ns, and the views changed in their last digits, so make
built the top again from synthesis (run R5 as recorded, within 0.001 ns of
its first build). A second build folder at commit ``5b50ef0`` ran the stage
from the committed list and gave the same rerouted database, GDS, netlist
and views byte for byte.

The partition's second whole run passed:

.. code-block:: text

   figures: synth_cells=62819 die_area_um2=2.4804e+06 core_area_um2=2.4521e+06
   cell_area_um2=1.134e+06 wire_length_um=3.1492e+06 power_mw=96.436
   period_ns=8 setup_slack_ns=0.085153 hold_slack_ns=0.061354
   timed_endpoints=32392 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS fit_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its mutant draw is caught 86.7% and 75.0% by the main bench alone, with the
survivors of release 2.0 (105 and 109).

``signoff run --release`` then passed on the recorded database, in a
separate worktree at commit ``2c15d9f`` with a build folder of its own
(30 checks, the kit's extra DRC rules left out for a release of over 10,000
cells, the record item comparing 22 figures).

The top's whole run, started after the partition's had passed, passed as
well. Its DRC took 46 min.

.. code-block:: text

   figures: synth_cells=14347 die_area_um2=1.3363e+07 core_area_um2=1.3201e+07
   cell_area_um2=5.2542e+05 wire_length_um=1.8112e+06 power_mw=430.43
   period_ns=8 setup_slack_ns=0.73334 hold_slack_ns=0.074543
   timed_endpoints=20942 exceptions=24 excepted_endpoints=3148
   SIGNOFF PASS flim_fitter: 30 passed; not applicable: frozen, rebuilt, faults, record

The four partitions, each at run r19's 96.4 mW, draw 385.7 mW of the top's
430.4 mW, and its drop is 0.488%. Its
mutant draw is caught 93.3% and 90.0% by the main bench alone, with the
survivors of run R4 (26, 102 and 103). ``signoff run --release`` passed at
commit ``b9d1896`` in the same worktree (31 checks).

4 Own checks and CI
===================

``scripts/own_checks.sh`` passed all 25 checks on runs r19 and R5 in
24 min. The figures that differ from runs r18 and R4 are listed below.

===================================== ==================== ====================
Check                                 r18 and R4           r19 and R5
===================================== ==================== ====================
Flat timing, func, setup (slow)       +0.190 ns            +0.085 ns
Flat timing, func, hold (fast)        +0.064 ns            +0.060 ns
Flat timing, shift, setup (slow)      +4.607 ns            +4.957 ns
Partition skew, balanced registers    0.206 ns             0.271 ns
Partition skew, every register        0.206 ns             0.302 ns
Partition insertion, mean             2.061 ns             1.986 ns
Top skew                              0.177 ns             0.203 ns
IR drop of both levels, VDD and VSS   0.535% and 0.388%    0.547% and 0.372%
Read latency on the netlist           4 cycles             4 cycles
===================================== ==================== ====================

The seven registers behind the tree stage's useful-skew buffers stand
outside the skew budget of 0.30 ns, as the clock check allows for at most
1% of a level's registers. ``make workload-long`` fitted a whole frame of
65,536 pixels on release 2.1's RTL with no mismatch against the repaired
model, at 406.4 lane cycles a pixel sustained.

``.ci/run`` passed all 57 steps on a clean clone of commit ``5b50ef0``
with an empty HOME, in 34 min.

5 Not run
=========

- The 118 MHz grade was not built again. A run at 8.000 ns meets the
  specification's limit of 8.474 ns as well.
- ``make signoff`` was not run as one command from a clean checkout. The
  reroute stage was added after run r19's first sign-off run, and a second
  build folder at commit ``5b50ef0`` ran it from the committed list with a
  byte-identical result, so make skips it on this build folder.
