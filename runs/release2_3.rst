.. ===========================================================================
.. release2_3.rst : antenna diodes at SRAM inputs, runs r21, R7 and R8
.. ===========================================================================

================================================
FLIM Lifetime Fitter: Release 2.3 Runs
================================================

Release 2.3 is release 2.2 with antenna repair that holds in the drawn
layout: a diode beside every SRAM input that logic drives, at both levels,
and a partition abstract that no longer credits its pins with diffusion that
joins them only through the partition's own wiring. The RTL, the SDCs, the
floorplans and the placement and clock-tree stages are release 2.2's, and
both levels were rebuilt by make from an empty build folder at 8.000 ns.

1 Fault
=======

Sign-off's antenna item reads OpenROAD's ``check_antennas``, which sees
neither the metal inside an SRAM nor the gates and drivers inside a hardened
partition. A stricter reading of the kit's antenna deck on the GDS, which
counts a driver or diode only from the layer on which metal joins it, finds
one gate over the limit and its allowance on release 2.2's top (run R6,
rebuilt in section 4): the address input ``A_ADDR[7]`` of the reorder macro
``u_reorder_buf.u_rob_odd.u_macro``, 248 on Metal3 and 250 at the most,
against the kit's 200. An SRAM input's own wire inside the macro
reaches up to 70.2 of the 200 (``ANTENNAMAXAREACAR`` in its LEF), which
the repair does not count.

2 Repair
========

``flow/diodes.tcl`` places the diodes. Before global routing each level puts
an ``sg13g2_antennanp`` just off the pin edge beside every SRAM input that
logic drives (inputs tied by a tie cell and the clock pin are left out), and
the top also keeps its diodes beside every partition input and every top
gate that a partition output drives. Stages that add gates later add a diode
where a pin's net then has none, and each stage writes a report of the pins
and the distance to their nearest diode (``5_1_grt_diodes.txt``,
``5_eco_diodes.txt``).

``scripts/strict_antenna.sh`` writes the stricter deck from the kit's at
run time (three edits, each checked to match once) and runs it;
``scripts/antenna_markers.py`` judges the report: a cumulative metal ratio
up to 220 may stand, and every other marker fails. ``scripts/own_checks.sh``
runs it on the top's GDS, whose partitions are merged in, and CI runs it on
four small layouts (``tests/cases/antenna_bad``), two of which must fail.

3 Runs r21, R7 and R8
=====================

Every stage ran under make from an empty build folder, at the pinned eight
threads: ``make cts-part``, then ``make finish-part abstract-part`` (with a
first routing start stopped after global routing, when the diode report was
changed, and started again), then ``make finish-top`` (run R7). Synthesis,
floorplan, placement and the tree stage of the partition equal run r20's
figure for figure (53,618 logic cells, placement +0.068 ns, tree stage
-0.029 ns). The top's synthesis (14,347 cells by sign-off's count) and die
equal run R6's; its placement and tree stage are timed with run r21's
views and read a little differently (+0.376 ns and +0.236 ns, against
+0.378 ns and +0.132 ns), while the rebuild of R6 in section 4 gave R6's. Run R7 failed the stricter
antenna reading (section 4); the abstract was then written again without
driver diffusion on the outputs (commit ``02df887``), and
``make abstract-part finish-top`` rebuilt the top from its floorplan as run
R8, whose placement and tree stage equal R7's.

=========================================== ============ ============ ============ ============ ============
Figure (slow corner)                        r20          r21          R6           R7           R8
=========================================== ============ ============ ============ ============ ============
Placement, setup WNS (estimate)             +0.068 ns    +0.068 ns    +0.378 ns    +0.376 ns    +0.376 ns
Tree stage, setup WNS (estimate)            -0.029 ns    -0.029 ns    +0.132 ns    +0.236 ns    +0.236 ns
Global route, setup WNS (estimate)          -0.770 ns    -0.767 ns    +0.250 ns    +0.250 ns    +0.250 ns
Routed, setup WNS (extracted)               -0.178 ns    +0.030 ns    +0.684 ns    +0.649 ns    +0.649 ns
Final, setup WNS (extracted)                +0.074 ns    +0.029 ns    +0.652 ns    +0.649 ns    +0.649 ns
Final, hold WNS fast (extracted)            +0.056 ns    +0.049 ns    +0.078 ns    +0.075 ns    +0.075 ns
SRAM diodes                                 0            304          0            186          186
Partition-pin diodes                        --           --           580          580          580
Diodes of the antenna repair                163          145          38           37 (routing) 38
Register clock arrival after routing        1.91-2.20 ns 1.89-2.20 ns 3.61-3.82 ns 3.61-3.80 ns 3.61-3.80 ns
=========================================== ============ ============ ============ ============ ============

In the partition the diodes sit in the rows beside the macros' pin edges,
where the read and write registers crowd: 56 lie within 20 um of their pins,
288 within 60 um, and 16 at 60.1 to 105.7 um (13 of ``u_bank_s1_h1``, 3 of
``u_bank_s1_h0``), which legalization could place no nearer. At the top all
368 edge pins (216 partition inputs, 152 reorder macro inputs) have a diode
within 60 um, 275 within 20 um, the farthest 52.6 um away. Global routing
read the partition 3 ps better than release 2.2, and extraction after
routing +0.030 ns against -0.178 ns; the worst path after routing is now
the reciprocal's (``u_recip.booth_bits[10]`` to ``recip_r[14]``). The
post-route stage resizes cells only under its setup target of +0.030 ns, so
it resized none and added three hold cells, and the partition ends at
+0.029 ns, 0.045 ns under release 2.2.

4 Stricter antenna reading
==========================

``scripts/strict_antenna.sh`` was run at four threads on each final GDS
below. The release 2.2 row comes from a rebuild of commit ``05e49c8`` in a
worktree of its own (partition from its tree stage, which equals run r21's,
and top from RTL), which repeated runs r20 and R6 stage for stage
(extraction after routing -0.178 ns in the partition, as in r20).

=============================== ============ ============================================================= ========
GDS                             Time         Markers                                                       Verdict
=============================== ============ ============================================================= ========
r20 and R6 rebuilt, top         2,161 s      2 gate shapes inside ``u_reorder_buf.u_rob_odd.u_macro``      FAIL
                                             on ``A_ADDR[7]`` (net ``net5294``): 248 on Metal3, 250
                                             at the most; 6 more that may stand: 2 more inside that
                                             macro (206 on Metal4) and 4 inside the partition's cell
                                             (200 and 208 on Metal3 and Metal4)
r21, partition alone            992 s        none                                                          PASS
R7, top                         2,100 s      2 gate shapes of ``_18280_/A0`` (``sg13g2_mux2_1``) on        FAIL
                                             ``pr_data[118]``, a partition output: 275 on Metal3
R8, top                         2,141 s      none                                                          PASS
=============================== ============ ============================================================= ========

On run R7 the gate's diode stood beside it but joined its net only through
a Metal4 jumper, while a Metal3 wire of 290 um joined the gate directly.
``check_antennas`` had read the same gate at 269.5 on Metal3 and passed it
against a required 28,272, because the abstract gave the output pin the
driver's diffusion (1.4136 um2) on every layer. With that diffusion left
out (run R8) the repair after detailed routing found 17 violating nets
instead of 16 and put another diode beside the gate, and the net's wires
no longer reach Metal4.

5 Sign-off
==========

The partition's whole run (``signoff run signoff/fit_partition.toml
--record``, 39 min, DRC most of it) passed:

.. code-block:: text

   figures: synth_cells=63267 die_area_um2=2.4885e+06 core_area_um2=2.4601e+06
   cell_area_um2=1.1633e+06 wire_length_um=3.3314e+06 power_mw=97.184
   period_ns=8 setup_slack_ns=0.028732 hold_slack_ns=0.051277
   timed_endpoints=32488 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS fit_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its IR drop is 0.057% on VDD and 0.050% on VSS, and its antenna item
passed. Its mutant draw is caught 86.7% and 70.0% by the main bench alone,
with release 2.2's survivors 94, 105 and 109. ``signoff run --release``
passed in a worktree of its own with a build folder that links the
databases, at commit ``885eb3e`` and again at ``e48dbbb`` (30 checks each,
the record item comparing 22 figures).

The top's first whole run, on run R7, was stopped after its LVS item (every
item until then had passed) once the stricter reading had failed. The whole
run on R8 (``signoff run signoff/flim_fitter.toml --record``, 54 min, as
long as its DRC item, with other runs on the machine) passed:

.. code-block:: text

   figures: synth_cells=14347 die_area_um2=1.3398e+07 core_area_um2=1.3235e+07
   cell_area_um2=5.2588e+05 wire_length_um=1.8094e+06 power_mw=433.58
   period_ns=8 setup_slack_ns=0.64914 hold_slack_ns=0.076873
   timed_endpoints=20942 exceptions=24 excepted_endpoints=3148
   SIGNOFF PASS flim_fitter: 30 passed; not applicable: frozen, rebuilt, faults, record

Its IR drop is 0.428% on VDD and 0.326% on VSS from the 93 and 91 feed
points of ``signoff/flim_fitter_feed.toml``, which ``feed_points_top``
found equal to R8's straps. The four partitions, each at run r21's 97.2 mW,
draw 388.7 mW of its 433.6 mW. Its mutant draw is caught 93.3% and 90.0% by
the main bench alone, with the survivors of run R6 (26, 102 and 103).
``signoff run --release`` passed on R8 at commit ``e48dbbb`` in the same
worktree, after the partition's (31 checks, the record item comparing 23
figures).

6 Own checks and CI
===================

``scripts/own_checks.sh`` passed 26 of 26 checks on runs r21 and R8
(37 min, the new ``strict_antenna_top`` 2,192 s of it beside the others).
The figures that differ from runs r20 and R6 are listed below.

===================================== ==================== ====================
Check                                 r20 and R6           r21 and R8
===================================== ==================== ====================
Flat timing, func, setup (slow)       +0.074 ns            +0.029 ns
Flat timing, func, hold (fast)        +0.047 ns            +0.037 ns
Flat timing, shift, setup (slow)      +5.017 ns            +5.014 ns
Flat timing, shift, hold (fast)       +0.047 ns            +0.037 ns
Partition skew, balanced registers    0.234 ns             0.251 ns
Partition skew, every register        0.281 ns             0.296 ns
Partition insertion, mean             1.905 ns             1.909 ns
Top skew                              0.202 ns             0.182 ns
Partitions against the top's mean     -0.182 to -0.061 ns  -0.166 to -0.052 ns
IR drop, both levels, VDD and VSS     0.486%, 0.376%       0.485%, 0.376%
Stricter antenna reading, top GDS     not a check          no marker
===================================== ==================== ====================

The partition's utilization at the end (62.9%), the tree stage's 13 skewed
registers, the bank read latency (4 cycles on the RTL at LANES = 1 and 2
and on run r21's netlist) and the Newton turnaround (16 cycles) are
release 2.2's. The RTL is unchanged, so ``make workload-long`` was not run
again (release 2.2: 406.4 lane cycles a pixel sustained).

``.ci/run`` with an empty HOME passed 62 of 62 steps on a clean clone of
commit ``1b101c3`` (39 min, with other runs on the machine), five of them
new: the four small layouts of the stricter antenna reading and their
drawing. After it only this record and the README changed.
