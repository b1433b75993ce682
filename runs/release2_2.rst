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
