.. ===========================================================================
.. top_route.rst : top clock tree, routing, GDS and first sign-off run
.. ===========================================================================

=================================================
Run record: flim_fitter routing and first sign-off
=================================================

1 Result
========

The top was taken from synthesis to GDS with the stages of commit ``8999ec8``
on the netlist of ``d1cb32d``, against the partition views and GDS of the
partition built at ``43e9880``, at 6 threads, and judged by ``signoff run
signoff/flim_fitter.toml`` as a whole. Routing ended with 0 markers and 0
antenna violations, and the GDS passed LVS for every net and port at the
top. The run showed two faults of the flow and one timing miss.

===== ============================================ ========== ========== ========== ============== ==========
Run   Stage                                        WNS slow   TNS        Hold       Overflow, DRC  Time
===== ============================================ ========== ========== ========== ============== ==========
T1    clock tree (estimate)                        +0.066 ns  0          +0.100 ns  n/a            2 min
T1    routing and antenna rounds                   n/a        n/a        n/a        0, 0 markers   21 min
T1    GDS, extraction with the nominal rules       -0.167 ns  -1.100 ns  +0.006 ns  0, 0           2 min
T1    signoff, whole run                           -0.798 ns  -18.28 ns  met        LVS pass       see 3
===== ============================================ ========== ========== ========== ============== ==========

2 Clock tree
============

The partitions and reorder macros are taken off the clock net while the
register tree is built, and each macro pin then gets a buffer chain from a
root buffer at the west edge. A partition pin is placed at the mean arrival of
the top registers that talk to it less the view's insertion (1.87 ns), and a
reorder macro 0.75 ns ahead of its registers. From the clock-tree stage's
balance report:

.. code-block:: text

   clk, top registers            2.607 ns   3.067 ns   2.763 ns
   u_part0/clk                   0.900 ns   1.870 ns   2.769 ns   difference  0.043 ns
   u_part1/clk                   1.545 ns   1.870 ns   3.415 ns   difference  0.688 ns
   u_part2/clk                   0.884 ns   1.870 ns   2.754 ns   difference  0.028 ns
   u_part3/clk                   1.435 ns   1.870 ns   3.305 ns   difference  0.579 ns

The east pair of partitions came out 0.58 to 0.69 ns late against the
registers that talk to them, on the estimate. Hold at the partition pins was
met at every corner at sign-off, but the imbalance has not been traced.

3 Sign-off findings
===================

.. code-block:: text

   rtl, structure, crossings, equiv, power, gatesim (final)
               yosys: Cannot add cell `\clock_branch_u_reorder_buf_u_rob_even_u_macro9729'
               because a signal with the same name was already created
   parasitics  4 of 22248 loaded nets have no or partial parasitics:
               clock_branch_u_reorder_buf_u_rob_odd_u_macro9715, ...
   slack       setup/func/slow: -0.798 ns, u_reorder_buf.write_valid/Q to
               u_reorder_buf.slot_lap[177]/D; 56 of 8818 endpoints miss
   electrical  slew _14394_/A2 2.8 ns (at most 2.507);
               capacitance u_reorder_buf.write_data[15]/Q 375.6 fF (at most 300)
   lvs         inside/fit_partition: nothing shows that this macro is clean

- ``insert_buffer`` numbers buffers and nets from one counter, so a branch
  buffer and a net came out with the same name, which no netlist reader
  accepts. Buffers and nets now take separate prefixes (commit ``c468617``).
- The setup miss lies inside the reorder buffer, on the write enable that
  fans out to every ``slot_lap`` register through chains of
  ``sg13g2_buf_1``. The flow's own extraction read it at -0.167 ns. Sign-off
  takes the nominal rules' capacitance times 1.12 at the slow corner, which
  these chains of weak buffers turn into 0.63 ns. The fix is a repair on the
  routed database at sign-off's parasitics, or a stronger fan-out tree.
- The partition's GDS was judged by a partition run whose DRC and LVS items
  passed but whose checks failed on stale pending rows, so the top's LVS does
  not count it as clean.

Placement, grid, macros, routing, antennas, clocks, corners, constraints,
exceptions, SDC, bench, coverage and mutants passed at the top.

4 Second run
============

Run T2 rebuilt the top from its clock tree with the fixed buffer names,
against the partition built at ``d1cb32d``, and was judged without the DRC
deck and the mutants, for time. The flow's own extraction read setup
+0.095 ns and hold -0.218 ns at the fast corner. Sign-off:

.. code-block:: text

   slack       setup/func/slow: -0.46971 ns, u_reorder_buf.write_valid/Q to
               u_reorder_buf.slot_lap[892]/D; 116 of 8818 endpoints miss
               hold/func/fast: -0.18707 ns, u_res_out.queue[0][29]/Q to
               u_res_out.queue[2][29]/SCD; 13 of 8801 endpoints miss
   rtl         outputs: 1 of 67 outputs differ from the RTL: res_tdata[50]
               registers: 70 of 4255 registers' next states differ from the
               RTL: u_res_out.queue[0][50], ...
   antenna     pr_data[93] on Metal2 at _16162_/A0 (ratio 285.98, at most 200.00)
   clocks      slew/typ: 190.63 ps (at most 150), u_reorder_buf.data_out[40]/CLK
   electrical  capacitance: u_reorder_buf.write_data[29]/Q 334.9 fF (at most 300)

Gatesim, equivalence, crossings, parasitics, LVS, power (395.8 mW on the
workload at typical) and IR drop (0.33% on VDD, 0.085% on VSS) passed. Bit 50
of the result word is zero by the interface specification, and the netlist
ties it, so it is listed as a constant output. The register differences
found by the netlist-against-RTL check have not been diagnosed; the bench
passes on both netlists, so they may lie in states that no run reaches, but
that is not shown.

5 Not checked
=============

No DRC deck has finished on a top GDS: run T1 was still in it when this
record was written. ``scripts/own_checks.sh`` ran on the builds of runs s7
and T2. Scan shift through every chain, the reset simulations, bank latency
and turnaround, utilization, floorplan, layers, the withdrawn macro and the
partition's clock passed. The top's clock check failed (top register skew
0.910 ns, ``u_part1`` and ``u_part3`` registers +0.60 and +0.50 ns from the
top's mean), and flat timing at the slow corner read setup -0.294 ns and hold
-0.092 ns, all inside a level, with every path across a partition boundary
met.
