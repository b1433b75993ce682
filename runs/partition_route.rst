.. ===========================================================================
.. partition_route.rst : partition routing, GDS and first sign-off run
.. ===========================================================================

==================================================
Run record: fit_partition routing and first sign-off
==================================================

1 Result
========

The partition was taken from placement to GDS at commit ``cd56b30`` and judged
by ``signoff run signoff/fit_partition.toml`` as a whole. Detailed routing
converged to 0 markers, the GDS passed the kit's DRC deck (862 rules) and
LVS, and equivalence, crossings, placement, grid, macros, antennas, clocks and
constraints passed. The run failed on four faults, each of which led to a
change at commit ``43e9880``. All flow runs used 8 threads.

===== ============================================== ========== ========== ========== ================ ==========
Run   Stage and setting                              WNS slow   TNS        Hold       Overflow, DRC    Time
===== ============================================== ========== ========== ========== ================ ==========
R4    global route, 0.3 on every layer, logic in     n/a        n/a        n/a        37 edges         6 min
      the south pin gap
P5    placement, soft blockage over the gap,         -0.082 ns  -0.149 ns  n/a        n/a              4 min
      port buffers
C5    clock tree                                     -0.106 ns  -0.804 ns  +0.050 ns  n/a              3 min
G2    global route of C5, 0.3 on every layer         -0.92 ns   n/a        +0.03 ns   0                2 min
G3    global route of C5, 0.65/0.5/0.15/0.15         -0.97 ns   n/a        -0.01 ns   0                2 min
R5    G3, detailed route and two antenna rounds      n/a        n/a        n/a        0, 0 markers     21 min
F5    GDS, extraction with the nominal rules         -0.147 ns  -1.566 ns  -0.047 ns  0, 0             1 min
S5    signoff, whole run                             -0.367 ns  -15.67 ns  -0.016 ns  DRC 0, LVS pass  33 min
===== ============================================== ========== ========== ========== ================ ==========

2 Routing
=========

R4 stopped with ``GRT-0116``. Every one of its 37 overflowing edges lay
between x = 785 and 871 um and below y = 195 um, that is in the 60 um gap
between the south macros and at its mouth, where the global placer had put
logic among the pin wires. A soft blockage over the gap keeps the placer out
and lets the port buffers be legalized there. G2 and G3 then both converge:

.. code-block:: text

   G2  Metal2 53.72%  Metal3 48.44%  Metal4 13.25%  Metal5  5.22%  overflow 0
   G3  Metal2 70.14%  Metal3 54.51%  Metal4 27.00%  Metal5 12.04%  overflow 0

G3 takes about 60,000 units of Metal2 demand onto Metal4 and Metal5. Its
detailed routing went 13,238, 2,635, 2,158, 5, 0 markers in five passes
(11 min 41 s), where the earlier trial on a flat 0.3 stalled near 8,000. The
markers of the first pass were spread evenly over the band, mostly Metal2
spacing within one net, with no hot spot.

The first antenna round stopped with ``DPL-0036``, because the fill placed
before routing left no site for the diodes. Each round now removes the fill,
repairs, fills again and routes: 41 nets, then 2, then 0.

3 Sign-off findings
===================

The run's own lines, and what followed:

.. code-block:: text

   gatesim     synth/test=workload: fails from seed1, seed2, seed3, ones:
               BENCH FAIL: result 0 differs at 36094.812 ns
   rtl         50 of 6904 registers' next states differ from the RTL:
               g_lane[0].u_lane.u_datapath.recip_r[12], ...
   parasitics  33 of 69240 loaded nets have no or partial parasitics:
               pr_data[29], pr_data[2], ...
   slack       recovery/func/slow: -0.066 ns, rst_n to
               g_lane[0].u_lane.record[4]/RESET_B
               setup/func/slow: -0.367 ns, u_update.seed_difference[8]/Q to
               g_lane[0].u_lane.late[3][3]/D; 105 of 13829 endpoints miss
   electrical  slew: u_bank_ctrl.u_bank_s0_h1.u_macro/A_DIN[4] 0.6825 ns
               (at most 0.5952); port_buffers: scan_in[0], scan_in[1], scan_out[0]

- The synthesized netlist was wrong. A bounded proof of ``recip_unit`` alone
  against its RTL (Yosys ``sat`` on a miter, six cycles, the first three
  skipped) failed with ``-arith_tree``: every output was the RTL's plus 4,096,
  that is 2^28 added to the signed Newton product. The signed factor is now
  formed from its unsigned bits less 2^11 when negative, and the same proof
  passes. Earlier gate-level runs had passed because they predate the fused
  stage.
- ``yosys rename -wire -move-to-cell`` names each register after its output,
  so the output registers of ``part_ctrl`` bore the ports' names. OpenSTA
  then read the SPEF node ``pr_data[8]:10`` as pin 10 of that register. The
  registers now carry their own names.
- The recovery path ran through ten levels of ``sg13g2_buf_1`` and
  ``sg13g2_buf_2`` from the port. A local reset register in ``fit_partition``
  now releases the partition's registers with a whole cycle, and test mode
  bypasses it.
- Setup read 0.22 ns worse at sign-off than the flow's own extraction, and
  0.26 ns worse than the clock-tree estimate. Sign-off's notes say why: the
  extraction rules are nominal, and sign-off takes their capacitance times
  1.12 at the slow corner and 0.88 at the fast one. The clock-tree repair
  margins are now 0.3 ns for setup and 0.1 ns for hold, with a last slew
  repair after the hold cells. The scan chain ends get their port buffers
  after stitching.

Power and IR drop were not computed, since the workload failed on the final
netlist. Fourteen checks failed only because their signoff/pending rows no
longer had anything under them.

4 Not checked
=============

A repair stage on the routed database was tried three times and is not in
the flow. The first trial read the extracted parasitics into no corner (its
slack of +1.36 ns was void) and stopped with ``GRT-0232`` at the end of the
incremental global route. The second, started inside an incremental global
route, stopped with ``RSZ-0074``, as it looked for global routes that a fresh
session does not have. The third extracted with the nominal rules, scaled the
capacitance by 1.12 and 0.88 with ``adjust_rc`` and read the two SPEF files as
the slow and fast corners. It read setup -0.601 ns over 138 endpoints on the
build of ``d1cb32d``, where sign-off read -0.601 ns over 121, and then
``repair_timing`` stopped with a segmentation fault in its first iteration.

5 Second build
==============

The build of ``d1cb32d`` (run s7) differs from that of ``43e9880`` only by the
names of 34 registers. Its sign-off ends SIGNOFF OPEN with 27 checks passed,
among them parasitics, power (88.3 mW on the workload at typical) and IR drop
(0.046% on VDD, 0.043% on VSS), and slack open: setup -0.601 ns over 121
divider endpoints (``u_update.u_div.partial[0][200]`` to ``partial[0][289]``)
and hold -0.038 ns at ``A_DIN[23]`` of one bank macro. The clock-tree stage
read -0.387 and -0.399 ns on the two builds, the routed results -0.371 and
-0.601 ns, so the divider's stages are within the tools' noise of the period
and need either a repair on the routed database or a shorter stage.
