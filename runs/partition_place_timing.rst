.. ===========================================================================
.. partition_place_timing.rst : fit_partition placed timing, first closure
.. ===========================================================================

=======================================================
Run record: fit_partition placement, slow-corner timing
=======================================================

1 Result
========

Placed timing of ``fit_partition`` at the slow corner (scan flip-flops, clock
gates, 5% OCV, 0.25 ns setup uncertainty, ideal clock, ``scan_en`` held at 0
for the report) went from WNS -4.039 ns on the first engine RTL to -0.170 ns,
within the 5% (-0.42 ns) that placement must reach. Each row is a
``make place-part`` or the same scripts on a copy. Placement repeats exactly
for a given netlist at 8 threads.

====== ========= ============================================== ======== ========= ======= ============ ============
Run    Commit    Change                                         WNS ns   TNS ns    Failing Synth cells  Placed cells
====== ========= ============================================== ======== ========= ======= ============ ============
p1     (before   first engine RTL                               -4.039   -1279.1   n/a     26,865       37,816
       73fab16)
p2     73fab16   engine RTL complete                            -0.730   -125.95   404     49,361       62,082
p3     1a53e29   divider triple-divisor register, setup repair  -0.466   -17.61    85      49,767       62,625
                 without rebuffering
p4     484f572   two-level quotient select, fused reciprocal    -0.170   -2.84     36      53,436       65,831
                 stage, Fisher sum, arith_tree, second repair
====== ========= ============================================== ======== ========= ======= ============ ============

2 Causes and fixes
==================

Every failing divider endpoint of p2 sat behind about 28 levels of
``a221oi``/``o21ai`` carry cells::

    u_update.u_div.partial[0][140]/Q -> ... _78443_/Y (sg13g2_xnor2_1) ... -> partial[0][238]/D
    -0.730   slack (VIOLATED)

The stage formed ``shifted - 2*den`` and ``shifted - 2*den - den``, and Yosys
shared the first, which put two carry-propagate subtractions in series.
Three times the divisor is now formed once per operation and carried in a
register beside it (+369 flip-flops). A tighter ABC delay target mapped the
same gates and was not placed. A setup repair with rebuffering built chains of
40 ``sg13g2_buf_1`` on divider paths and reported -0.26 ns that the placed
report gave as -1.65 ns, so repair runs without rebuffering.

In p3 the divider was still worst (-0.466 ns), and with its select fixed the
lane's reciprocal and Fisher stages followed::

    u_recip.error_s2[8] -> u_datapath.recip_r[15]       -0.668
    step_stage[3]       -> u_datapath.rho_high_s8[31]   -0.650

The divider now selects between its three ordered trial results in two mux
levels, the reciprocal's Newton stage stores the inverted error term so that
its last stage needs one adder, and the Fisher sum adds both partial products
at once. Multipliers are mapped as adder trees (``-arith_tree``) rather than
Booth products that end in their own adders, which cost 3,669 cells. No
latency changed: the bank read latency stays 4 cycles, the Newton turnaround
16 cycles and the workload 407 lane cycles per pixel.

3 State of p4
=============

The 36 failing endpoints are all in the divider (each stage is a 43-bit carry
chain and about 1.1 ns of select buffers); a carry-save remainder would remove
the chain and was not tried. The worst lane path has +0.01 ns, reset recovery
+0.422 ns. Hold (-0.663 ns at the SRAM inputs) waits for the clock tree. The
synthesized netlist has 53,436 cells, 564 under the size check's bar.

4 Not checked
=============

Only the slow corner with estimated wires; no clock tree or extraction. The
cell count far exceeds the plan's 18,000 estimate (specification, section 8).
The bank read path and the SRAM input hold of run p4 were read in a separate
session on the placed database (slow corner, ideal clock, estimated wires)::

    A_DOUT nets 256, largest capacitance 0.0077 pF        (limit 0.064 pF)
    u_bank_s1_h0.u_macro -> g_side_regs[1].g_half_regs[0].dout_q[59]    1.128   slack (MET)
    u_bank_s1_h0.u_macro/A_DIN[8]     hold required 0.98  actual 0.32   -0.66 (VIOLATED)
    u_bank_s0_h1.u_macro/A_ADDR[3]    hold required 0.77  actual 0.58   -0.19 (VIOLATED)

The read path keeps 1.13 ns after the macro's clock-to-output (design review
R9), and the data-out registers sit a mean of 20 um and at most 29 um from
their pins. The SRAM input hold misses by up to 0.66 ns with ideal clocks, as
design review R10 expects; the clock tree is to clock the macros early.
