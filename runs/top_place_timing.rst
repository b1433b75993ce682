.. ===========================================================================
.. top_place_timing.rst : flim_fitter placed timing, first closure
.. ===========================================================================

=====================================================
Run record: flim_fitter placement, slow-corner timing
=====================================================

1 Result
========

The top's placement (``make place-top`` on the partition's abstract) went
from WNS -6.722 ns to -0.041 ns at the slow corner, with 5% OCV, 0.25 ns of
setup uncertainty and ideal clocks. The runs were made at commit ``6e32aef``
with the partition database placed at ``73fab16`` (partition WNS -0.730 ns).
The state of run tF is the commit that follows ``484f572``.

===== ================================================= ======== =========== ========== ===============================
Run   Change                                            WNS ns   TNS ns      Hold ns    Worst endpoint
===== ================================================= ======== =========== ========== ===============================
t0    as built                                          -6.722   -5214.362   -7.521     ``u_part1/rst_n``
tA    partition views with ideal clocks                 -5.714   -4811.956   -0.641     ``u_reorder_buf.head_lap``
tB    tA + registered reorder head lookup               -4.779   -4427.166   -0.634     ``u_reorder_buf.slot_lap[552]``
tC    tB + registered reorder write port                -3.237   -706.628    -0.651     ``u_reorder_buf.next_ready``
tD    tC + setup repair after legalization              -0.041   -0.041      -0.651     ``u_reorder_buf.next_ready``
tE    partition and top resynthesized at ``484f572``    -0.473   -0.473      -0.635     ``u_reorder_buf.next_ready``
      (multipliers as adder trees)
tF    tE + a second setup repair after legalization     +0.071   0.000       -0.635     none
===== ================================================= ======== =========== ========== ===============================

2 Causes and fixes
==================

The partition's timing views were written from its placed database, whose
clock net has no tree yet. ``write_timing_model`` took the propagated delay of
that net even with ideal clocks in the SDC, and the view read::

    capacitance : 7.6218;   min_clock_tree_path 8.28863   max_clock_tree_path 47.48161

so every input of a partition saw -8.3 ns of capture latency and every output
broke hold by 7.5 ns. ``flow/partition/abstract.tcl`` now gives the clock
network zero delay and slew before writing each corner's view, and stops if it
finds a clock buffer, since a database with a tree must be written with
propagated clocks.

The reorder buffer looked up one of 1,024 slot marks, decided the issue and
advanced the head in one cycle (arrival 13.565 ns at ``head_lap``). The head
now moves through three registered positions, and only the slot two ahead is
looked up, from a register. The write port is registered before use, because
the arbiter's data crossed from the spine and was decoded against the head in
the same cycle (12.665 ns). Results reach the macros one cycle later; the
result stream is unchanged (``bench_cycles`` 87,825 before, 87,826 after).

The remaining misses were fanout trees of ``sg13g2_buf_1`` left by
``repair_design``, which a setup repair after legalization fixed with 12 cells.

After the partition's timing work changed the shared synthesis script, the
top was resynthesized and the lookup of the slot two ahead of the head came
back at -0.473 ns, most of it in the select's fan-out buffers (``after_head[0]``
to the mux took 3.3 ns). A second repair pass against the legalized positions
of the first met it (tF, commit after ``484f572``). The lookup has little
margin, and a two-stage lookup is the next step if the clock tree costs more.

3 Reorder read path (design review R9)
======================================

From ``build/flim_fitter/reports/3_place_reorder.txt`` of run tD::

    macro clock to data-out registers, slack ns               1.131
    data-out registers onward, slack ns                       5.297
    result queue to res_tdata registers, slack ns             5.839
    largest A_DOUT net capacitance, pF                       0.0068
    A_DOUT capacitance limit (macro Liberty), pF             0.0640

4 Not checked
=============

Only the slow corner was timed, with ideal clocks at both levels and
estimated wires. The worst hold (-0.651 ns) is at the reorder macros' data
inputs, the SRAM hold case of design review R10, left to the clock tree. The
``test_mode`` net breaks the slew limit at two loads (2.82 ns against
2.51 ns). Boundary slacks (setup 0.797 ns, hold 0.522 ns) hold only while
both levels have ideal clocks.
