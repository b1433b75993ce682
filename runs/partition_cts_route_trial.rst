.. ===========================================================================
.. partition_cts_route_trial.rst : first clock tree and routing trials
.. ===========================================================================

=====================================================
Run record: fit_partition clock tree and routing trial
=====================================================

1 Result
========

The clock tree stage (``flow/partition/cts.tcl``) builds and repairs a tree
on the partition, but detailed routing did not converge, so there is no routed
database, GDS or final netlist yet. ``flow/partition/finish.tcl`` has never
run. Every trial used a copy of the placed database of run p3 (commit
``1a53e29``, placement WNS -0.466 ns), at four threads, with the scripts
called directly; the make targets ``cts-part``, ``route-part`` and
``finish-part`` were only checked with ``make -n``.

===== ============================================ ========== ======== ================= ================== ==========
Run   Stage and setting                            WNS slow   TNS      Hold slow / fast  Overflow, DRC      Time
===== ============================================ ========== ======== ================= ================== ==========
C4    clock tree, buffer distance 200 um, repair   -0.497 ns  -19.0 ns +0.112 / +0.050   n/a                3 min 26 s
R1    global route, adjustments 0.65/0.5/0.15/0.15 n/a        n/a      n/a               not converging     stopped at 4 min
R2    global route, 0.3 on every layer             -1.18 ns   n/a      -0.49 ns          0                  38 s
      (global-route estimate)
R3    R2 and detailed route                        n/a        n/a      n/a               22,736, 8,524,     stopped at 38 min
                                                                                         7,996 markers
G1    global route, 0.5/0.4/0.15                   n/a        n/a      n/a               not converging     stopped at 4 min
===== ============================================ ========== ======== ================= ================== ==========

2 Clock tree
============

Every leaf drives at most eight sinks, and a buffer distance of 200 um gives
7 to 8 levels where 100 um gave 12 to 13. Insertion delay is 1.48 to 2.13 ns
at the slow corner, and register skew about 0.45 ns, because the root's
registers arrive before those behind the lane gate. The tree builder balanced
each bank side's macros behind a chain of six buffers after the side's clock
gate, so they arrived with their registers. The script moves the macro leaves
up to the first buffer after the gate, which clocks the macros 0.50 to 0.52 ns
early, short of the 0.75 ns of design review R10, because the gate sits about
0.9 mm from the north macros. Hold repair added 409 cells and left the macro
inputs at +0.056 ns at the slow corner.

3 Routing
=========

Nearly all markers of R3 are Metal2 shorts and spacing. With an adjustment of
0.3 the global router fills Metal2 to 54% and Metal3 to 49%, but Metal4 only to
13% and Metal5 to 6%, and the stronger settings of R1 and G1 did not converge,
so the fault lies in local hot spots rather than total capacity. They have not
been located yet; the rows of data-out registers under the macro pin edges and
the pin gap are the first suspects. The next run takes the congestion map from
one global route with congestion allowed.

4 Not checked
=============

The antenna repair and summary of ``route.tcl``, all of ``finish.tcl`` and the
extra macro clock delay in ``cts.tcl`` (which never acted, since no macro
reached the 0.75 ns offset) have not run. The global-route hold of -0.49 ns
was not traced. The trial used the p3 netlist, not the current one (p4).
