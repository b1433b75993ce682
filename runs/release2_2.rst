.. ===========================================================================
.. release2_2.rst : amplitude repair, placement trials, runs r20 and R6
.. ===========================================================================

================================================
FLIM Lifetime Fitter: Release 2.2 Runs
================================================

Release 2.2 widens the amplitude A from U16.4 to U20.4 (specification,
section 3.4), changes the partition's placement stage, and rebuilds both
levels from RTL at 8.000 ns. The partition's reroute stage of release 2.1
leaves the build (``eco/README.rst``).

1 Fault and repair
==================

A saturated at 65,535 counts in the seed, in A of 1/C and in the amplitude
after a step. A = N'/C is the count that a unit IRF puts into one bin, so a
histogram whose peak bin is h needs A of about h / max(c_b), and max(c_b)
is below one for every IRF wider than a bin. With A clipped, m was too small
around the peak, h/m - 1 and the gradient were biased, and the rate settled
where the step fell below the threshold. The trial's IRF (centre bin 3,
sigma 1 bin) at 18.75 bins and a peak bin of 65,000 gave 3,832 ps for
3,900 ps with status 0 after two passes; an IRF of sigma 2 bins at centre
bin 5 gave 4,338 ps for 4,628 ps at 22.25 bins. The RTL and the model agreed
in every bit.

A keeps four fraction bits and takes 24 in all. Every register of A and
every sum that A enters widens; the multipliers do not:

====================================== ====================================== ======================================
Quantity                               Before                                 After
====================================== ====================================== ======================================
seed A, A of 1/C, corrected A          saturate at 20 bits                    saturate at 24 bits
A in m = A c + B and in A/m            A                                      A below 2^20 LSBs, else A with its 4
                                                                              fraction bits cleared
A in the step's correction A t         A                                      as above
m                                      below 2^22 LSBs                        saturates at 24 bits
result's amplitude field               A >> 4                                 min(65535, A >> 4)
====================================== ====================================== ======================================

In the lane the products take A in 20 bits, ``amp[23:4]`` or ``amp[19:0]``,
and their shifts are 4 bits shorter for a big A. Widening the three products
to 24 bits instead gave 55,142 logic cells (size bar 54,000), against 53,618
with the 20-bit products. Below 2^16 counts every result equals release
2.1's, so the eight locked cases are unchanged.

The bright trial of the specification (section 3.5), THRESHOLD 16 and
ITER_LIMIT 7, noiseless pixels of 5 to 40 bins in steps of 0.25 bins:

============================ =============== ================================ ================================
IRF                          Peak bin        Release 2.1: over 1% or not       Release 2.2: worst error,
                                             status 0                          status
============================ =============== ================================ ================================
sigma 1 bin, centre bin 3    50,000 to       0 (50,000) to 9 of 141 (65,000)   0.19%, all status 0, 2 or 3
                             65,000                                            passes
sigma 2 bins, centre bin 5   50,000 to       6 of 141 (50,000) to 84 of 141    0.44%, all status 0, 2 to 4
                             65,000          (65,000)                          passes
============================ =============== ================================ ================================

``test_bright_trial`` of the model's tests holds the two IRFs at a peak of
65,000: it failed on release 2.1's model with 93 of 282 lifetimes and passes
on this one. ``model/saturation_audit.py`` fits 31,000 random legal pixels
with the model and with every saturation and clamp removed (specification,
section 3.5): release 2.1's arithmetic differs on 10,455, this one on 309,
none of them from a quantity other than A/m and A in whole counts.

The corner case sends the 282 bright pixels (indices 0x508D to 0x51A6); the
corner and min_count cases were generated again from the same generator and
seeds. The min_count case's pair at TOTAL_MAX must take more than four
passes; the only histogram of that total is flat, which now fits in three
passes at the shifts of 0 to 6 that the sampler drew, so the generator did
not end. That total now draws IRF shifts up to 31, and shifts of 9 and more
take five passes or more. The bench passes every run at LANES = 1 and 2.

2 Placement trials
==================

Release 2.1's partition left placement at -0.092 ns (run r19) against the
+0.063 ns of release 2.0 (run r18), with the same flow. On release 2.2's
netlist (53,618 logic cells) the stock placement stage left -0.129 ns.
Each trial below ran ``flow/partition/place.tcl`` with one change from the
same floorplan database, at eight threads, and was judged by the stage's
own report (slow corner, estimated wires, ideal clocks). Trials u10 and u11
keep the changes of u4 and u8 other than the one named.

===== ======================================================= ========= ========= ============ ===================================================
Run   Change                                                  WNS, ns   TNS, ns   Utilization  Worst path
===== ======================================================= ========= ========= ============ ===================================================
u1    none (the stage of release 2.1)                         -0.129    -0.728    0.576        ``u_update.s_newton`` to the exponential's input
u2    timing-driven net weight at most 5                      -0.129    -0.728    0.576        the same database as u1
u3    u1 and a third repair pass with buffering               -0.424    -1.908    0.576        ``s_newton`` to ``u_exp.r_s1``
u4    six timing-driven reweights in place of two             -0.137    -0.221    0.575        ``count_low_s8`` to ``q_offset_s9`` (q path)
u5    u4 and a transition limit of 0.5 ns in repair           -0.060    -0.060    0.609        ``s_newton``
u6    u4 and a wire length limit of 250 um in repair          -1.051    -10.207   0.616        ``pixel_state`` to ``irf_s1``
u7    u5 and a third sizing pass                              -0.060    -0.060    0.609        ``s_newton``
u8    u5 with a repair margin of 0.15 ns                      -0.012    -0.012    0.609        ``s_newton``
u9    u8 and a third sizing pass                              -0.012    -0.012    0.609        ``s_newton``
u10   u8 without the transition limit                         -0.137    -0.221    0.575        q path
u11   u8 with a transition limit of 0.75 ns                   +0.068    0.000     0.588        ``s_newton``
===== ======================================================= ========= ========= ============ ===================================================

The q path of u4 ended in a single-drive XNOR cell on a long wire, with an
edge of 0.82 ns and a setup time of 0.54 ns at ``q_offset_s9[17]``; the
transition limit buffers such nets. The limit of 0.5 ns added 2,700 buffers,
and global routing of u8's tree stage ended with 2,492 overflows, most over
the macro row between x = 700 and 1,300 um. u11 added about 900 and routed
globally without overflow, so it was taken (``flow/partition/place.tcl``).
The worst path left after u11 is the exponential's input select from
``u_update.s_newton``, whose buffer tree takes 0.6 ns ahead of the
product by log2(e). A second copy of that register, meant to split the
select, was merged by synthesis and not carried further.

3 Runs r20 and R6
=================

Partition run r20 is trial u11's placement carried on. Its placement and
tree stage were run by the stage scripts in the trial's folder, with the
committed ``flow/partition/place.tcl`` of commit ``03f4a4c`` and the same
settings and thread count as make gives, and its databases, reports and
stamps were then moved into the build folder; make ran the post-route,
finishing and abstract stages (7 min to the final database), and
``make finish-top`` built top run R6 against its views. A trial of the same
flow with the transition limit of 0.5 ns (u8) was carried to global routing
and overflowed there. Synthesis gave 53,618 logic cells in the partition
(size bar 54,000) and 13,299 at the top, whose RTL is unchanged.

=========================================== ============ ============ ============ ============
Figure (slow corner)                        r19          r20          R5           R6
=========================================== ============ ============ ============ ============
Placement, setup WNS (estimate)             -0.092 ns    +0.068 ns    +0.361 ns    +0.378 ns
Tree stage, setup WNS (estimate)            -0.190 ns    -0.029 ns    +0.371 ns    +0.132 ns
Registers skewed by the tree stage          7            13           0            0
Global route, setup WNS (estimate)          -0.752 ns    -0.770 ns    +0.404 ns    +0.250 ns
Routed, setup WNS (extracted)               +0.070 ns    -0.178 ns    +0.732 ns    +0.684 ns
Final, setup WNS (extracted)                +0.085 ns    +0.074 ns    +0.733 ns    +0.652 ns
Final, hold WNS fast (extracted)            +0.058 ns    +0.056 ns    +0.073 ns    +0.078 ns
Hold cells of the tree stage                703          590          16           8
Register clock arrival after routing        1.98-2.30 ns 1.91-2.20 ns 3.66-3.87 ns 3.61-3.82 ns
=========================================== ============ ============ ============ ============

The partition's worst path at the tree stage is the Fisher sum's clear
(``first[12]`` to ``fisher_p1[34]``, -0.029 ns). After routing, extraction
read -0.178 ns on the IRF select (``pixel_state[11]`` to ``irf_s1[12]``),
whose index runs through five ``sg13g2_buf_2`` repeaters (2.15 ns) to the
60-entry table, with the launching register clocked 0.18 ns after the
capturing one. The post-route stage resized two cells and added one hold
buffer, and left +0.074 ns. Sign-off's DRC found no marker, so no net needs
the reroute of release 2.1.

4 Sign-off
==========

The partition's whole run (``signoff run signoff/fit_partition.toml
--record``, 34 min) passed:

.. code-block:: text

   figures: synth_cells=63267 die_area_um2=2.4885e+06 core_area_um2=2.4601e+06
   cell_area_um2=1.1617e+06 wire_length_um=3.327e+06 power_mw=97.205
   period_ns=8 setup_slack_ns=0.073695 hold_slack_ns=0.062501
   timed_endpoints=32488 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS fit_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its IR drop is 0.057% on VDD and 0.050% on VSS. Its mutant draw is caught
86.7% and 70.0% by the main bench alone (100% and 85% with the activity
testbench), with survivors 94, 105 and 109. Mutant 94 (``part_ctrl``
``queue_push``, the lane's ``res_ready`` stuck at 1) shows only when the
partition's result queue is full, which no run of the main bench reaches.

``signoff run --release`` then passed on the recorded database, in a
separate worktree at commit ``efc1e51`` with a build folder of its own (30
checks, the record item comparing 22 figures).

The top's whole run (``signoff run signoff/flim_fitter.toml --record``),
started after the partition's had passed, passed as well (42 min, DRC most
of it):

.. code-block:: text

   figures: synth_cells=14347 die_area_um2=1.3398e+07 core_area_um2=1.3235e+07
   cell_area_um2=5.2483e+05 wire_length_um=1.8069e+06 power_mw=433.68
   period_ns=8 setup_slack_ns=0.65231 hold_slack_ns=0.079277
   timed_endpoints=20942 exceptions=24 excepted_endpoints=3148
   SIGNOFF PASS flim_fitter: 30 passed; not applicable: frozen, rebuilt, faults, record

The four partitions, each at run r20's 97.2 mW, draw 388.8 mW of the top's
433.7 mW. Its mutant draw is caught 93.3% and 90.0% by the main bench alone,
with the survivors of run R5 (26, 102 and 103).

The die is 7.56 um taller than release 2.1's, and the top's feed points
(``signoff/flim_fitter_feed.toml``, written by ``scripts/feed_points.sh``
from the top's database) were still release 2.1's when this run read them:
90 VDD points against the 93 of run R6's straps. The own check
``feed_points_top`` found the difference (section 5). The file was written
again from R6's database, and sign-off's IR item alone
(``--only ir --out``) then gave VDD 0.428% and VSS 0.326% with the 93 and
91 points, against 0.429% and 0.326% with the old ones.

``signoff run --release`` passed at commit ``1c0b122``, with the new feed
points, in the same worktree (31 checks, the record item comparing 23
figures).

5 Own checks and CI
===================

``scripts/own_checks.sh`` first passed 24 of 25 checks on runs r20 and R6
(22 min): ``feed_points_top`` failed, since ``signoff/flim_fitter_feed.toml``
held release 2.1's feed points (section 4). With the table written again,
and the top's IR read from sign-off's IR item run alone with it
(``SIGNOFF_TOP``), all 25 passed (21 min). The figures that differ from
runs r19 and R5 are listed below.

===================================== ==================== ====================
Check                                 r19 and R5           r20 and R6
===================================== ==================== ====================
Flat timing, func, setup (slow)       +0.085 ns            +0.074 ns
Flat timing, func, hold (fast)        +0.060 ns            +0.047 ns
Flat timing, shift, setup (slow)      +4.957 ns            +5.017 ns
Partition skew, balanced registers    0.271 ns             0.234 ns
Partition skew, every register        0.302 ns             0.281 ns
Partition insertion, mean             1.986 ns             1.905 ns
Registers skewed by the tree stage    7                    13 (limit 69)
Top skew                              0.203 ns             0.202 ns
Partitions against the top's mean     -0.180 to -0.031 ns  -0.182 to -0.061 ns
Partition utilization at the end      61.6%                62.9%
IR drop, both levels, VDD and VSS     0.547%, 0.372%       0.486%, 0.376%
===================================== ==================== ====================

The bank read latency is 4 cycles on the RTL at LANES = 1 and 2 and on run
r20's netlist, the Newton turnaround 16 cycles, and ``make workload-long``
fitted a whole frame of 65,536 pixels on the RTL of commit ``03f4a4c`` with
no mismatch: 406.4 lane cycles a pixel sustained, 18.74 frames a second at
125 MHz (17.70 at 118 MHz).

``.ci/run`` with an empty HOME passed 57 of 57 steps on a clean clone of
commit ``efc1e51`` (31 min) and again on commit ``58dd162`` (28 min), after
which only this record changed.
