.. ===========================================================================
.. release2.rst : release 2.0 runs, 125 MHz attempts and 118 MHz build
.. ===========================================================================

================================================
FLIM Lifetime Fitter: Release 2.0 Runs
================================================

Release 2.0 rebuilds both levels from RTL with release 1.1's function folded
into the sources, without the post-route clock ECO of releases 1.0 and 1.1.
Its target is the 125 MHz grade (``clk`` at 8.000 ns). Three kinds of
attempt (section 1, runs r1 to r17) left the partition 0.322 ns short after
placement, and release 2.0 was first built at the 118 MHz grade (8.474 ns,
runs r16 and R3, sections 2 to 4). A fourth attempt at the cause, the
synthesis of the one-cycle products (section 1.1), closed 8.000 ns, and
release 2.0 is now built at 125 MHz (runs r18 and R4, section 5). The flow
takes the grade from ``CORE_PERIOD_NS`` (8.000 ns unless given), and every
run below was made at eight threads unless stated.

Placement figures are the flow's own (``reports/3_place_summary.txt``),
with ideal clocks, scan flip-flops, clock gates, 5% OCV and 0.25 ns of setup
uncertainty at the slow corner. Path groups come from
``find_timing_paths`` on the placed database, one path an endpoint, with
register bit indices folded.

1 Attempts at 8.000 ns
======================

The folded RTL of commit ``e252033`` with release 1.0's flow left placement
at -0.557 ns (run r1). Its worst paths, each in the lane or the update unit,
are listed below with their slack after placement. Every one of them is a
product or a sum of about 35 gates between two scan flip-flops, so at
8.000 ns each needs 0.6 to 0.7 ns to reach the placement exit of +0.15 ns
(Design Review, row F4).

================================================================ ========= ====
Path group (run r1, 8.000 ns)                                     slack ns  ends
================================================================ ========= ====
update ``s_valid`` to the exponential's scaled input (D1)          -0.557    12
lane ``first[10]`` to the gradient sum ``g``                       -0.522     7
lane ``et_abs_s9`` to ``v_high_s10`` (stage 9 product)             -0.425     7
lane ``recip_r`` to ``rho_high_s8`` (stage 7 product)              -0.318    10
lane ``v_s11`` to ``f_low_s12`` (stage 11 product)                 -0.313     8
lane ``et_abs_s11`` to ``f_high_s12``                              -0.202     9
lane ``e_sum_s1`` to ``e_low_s2``                                  -0.143     5
update ``seed_difference`` to ``held_seed`` (seed product)         -0.125     9
================================================================ ========= ====

Three kinds of change were tried, each judged at placement on the same
floorplan. The table gives each run and what it gained.

====== ===================================================================== ====== =======
Run    Change (period 8.000 ns unless stated)                                WNS ns TNS ns
====== ===================================================================== ====== =======
r1     commit ``e252033``, release 1.0's flow                                -0.557 -12.607
r2     sizing margin 0.2 ns, ``sg13g2_sdfrbp_2`` allowed                     -0.608 -13.357
r3     repair with rebuffering and cloning                                   -1.307 -49.918
r4     ``sg13g2_sdfrbp_2`` allowed, placement density 0.85                   -0.490 -12.699
r5     ABC delay target 6.5 ns (with ``s_newton``)                           -0.885 -18.811
r6     the divider's ABC script on all logic (61,151 cells, synthesis only)
r7     Booth multipliers in place of carry-save trees (stopped in synthesis)
r8     placement's 7,524 timing buffers removed (stopped, -4.0 ns in repair)
r10    ``s_newton`` and the gradient clear of commit ``a9b1316``             -1.192 -26.235
r12    run r10 with density 0.85 and ``sg13g2_sdfrbp_2``                     -0.522 -5.602
r15    run r12 with the seed product over two cycles                         -0.415 -4.892
r17    run r15 without ``sg13g2_sdfrbp_2`` (commit ``d76da16``)              -0.322 -3.981
====== ===================================================================== ====== =======

The same netlists at 8.474 ns gave -0.383 ns (r9, with ``s_newton`` only),
-0.325 ns (r11, as r10), -0.093 ns (r13, as r12), +0.053 ns (r14, as r15)
and +0.036 ns (r16, as r17, the release run of section 2).

*Physical* (r2 to r4, r8, r12). The stage and first-bin registers of the lane
drove up to 0.16 pF from ``sg13g2_sdfrbp_1`` with 0.7 to 1.0 ns of
clock-to-output, and the placer had spread the lane's multiplier stages over
the whole band at a density of 0.75 (0.59 reached). Allowing
``sg13g2_sdfrbp_2`` in sizing and placing at 0.85 gained 0.07 ns on run r1's
netlist and 0.67 ns on run r10's. The double-drive flip-flop was then found
with ``SCD`` and ``SCE`` unconnected in the written databases of runs r14 and
r15 (68 flip-flops in no chain; restoring the nets in the session did not
survive the database), so it is kept out of sizing again and only the
density stays in the flow (run r17). Rebuffering in repair strung buffers on
side paths (-1.307 ns), and removing the buffers that timing-driven placement
leaves behind cost 4 ns of repair, so neither is used.

*Synthesis* (r5 to r7). ABC already maps for delay: its own estimate of the
worst path is 6.38 ns at a target of 8 ns and 5.93 ns at 6.5, 5.5 or 5 ns,
where it stops, and the placed netlists are no faster. The divider's script
(``map -D 5000`` with buffering and sizing) on all logic gave 61,151 cells
without buffers, over the size bar of 54,000 by 7,151. Booth encoding would
free about 3,500 cells, but the synthesis script's check that no gate exists
before the divider's marking stopped it, and it was not pursued.

*RTL, at the cause* (r10 to r15, commit ``a9b1316``). The exponential's input
select has a register of its own, the gradient sum of a slot's first bin is
cleared a cycle ahead on its move into ring position 2, and the seed product
is formed over the first two of its four holding cycles. None changes a
latency, the locked bench passes unchanged and the turnaround stays 16
cycles. At 8.000 ns five groups remain after run r17, three of them by more
than 0.25 ns:

================================================================ ========= ====
Path group (run r17, 8.000 ns)                                    slack ns  ends
================================================================ ========= ====
lane ``et_abs_s11`` to ``f_high_s12`` (stage 11 product)           -0.322     3
update ``s_newton`` to the exponential's scaled input (D1)         -0.311    12
lane ``rho_s9`` to ``v_high_s10`` (stage 9 product)                -0.279     6
lane ``recip_r`` to ``rho_high_s8`` (stage 7 product)              -0.105     1
lane ``e_factor_s1`` to ``e_high_s2``, ``e_low_s2``                -0.053     3
================================================================ ========= ====

Each is one multiplication of an 18 to 20-bit operand by a 12 to 17-bit one
in one cycle: the exponential's scaling by log2(e) and the lane's 20 x 14
partial products, whose sums take the next stage, which itself has 0.4 ns
less than it needs at 8.000 ns (``v_high_s10`` to ``v_s11``, +0.075 ns at
8.474 ns). With the 16-cycle turnaround and the 4-cycle read fixed, no stage
can be added, so the 125 MHz grade needs faster multipliers than this
synthesis gives. Section 1.1 gives them.

Run r17 was routed at four threads with ``CORE_PERIOD_NS=8.000`` in
``build/trial/r125`` to give the best figure at 8.000 ns: the tree stage
read -0.369 ns, and the routed database extracted at sign-off's factors
-0.368 ns of setup (TNS -1.536 ns) and +0.022 ns of hold at the fast corner,
without a clock ECO. Its post-route stage was not run.

1.1 Fourth attempt: the products mapped for delay
-------------------------------------------------

Run r17's worst path, ``et_abs_s11[1]`` to ``f_high_s12[31]`` (a 20 x 14
product), was read cell by cell after placement: 1.04 ns from the clock to
the operand's last buffer, 8 XOR levels of carry-save tree to 4.07 ns, and
then 2.6 ns in the final adder, a chain of ``a221oi_1`` and ``o21ai_1``
cells close to a ripple carry, with 0.35 ns of setup for the scan
flip-flop. The same product alone, synthesised as the flow did and timed
without wires, took 6.17 ns from register to register; with ABC's script of
the divider (``map -D 5000`` with buffering and sizing) it took 4.56 ns,
and Booth-encoded with that script 4.64 ns with 15% fewer cells. ABC's
default script maps against the whole period: its estimate met 8 ns, so it
recovered area from the final adders, which the placed wires then made
slow.

The synthesis script (``flow/synth.tcl``) now Booth-encodes every product,
tags the gates that each product becomes, and maps the tagged gates with a
script of their own. A trial script with the same steps behind environment
switches, kept out of the repository, gave the runs below: floorplan and
placement at 8.000 ns in ``build/trial``, judged by the placement summary
and the path groups of ``find_timing_paths``.

====== ======================================================================= ====== ======= ======
Run    Synthesis of the products (8.000 ns)                                    WNS ns TNS ns  cells
====== ======================================================================= ====== ======= ======
r17    carry-save trees, ABC's default script (release flow of commit d76da16) -0.322 -3.981  53,779
y1     Booth; the gates that Booth itself made in the lane mapped at 5.0 ns    -1.318 -28.907 49,689
y2     y1 and the rest of the lane's sources                                   -1.028 -26.293 52,178
y5     y2 and the exponential and update units' sources                        -1.276 -9.980  52,702
z1     y1 at a target of 3.0 ns                                                -0.577 -6.284  49,698
z2     y5 at 3.0 ns                                                            -0.880 -8.031  53,411
z3     y5 at 4.0 ns                                                            -1.264 -10.350 52,390
b3     Booth; every product with its trees and final adders at 5.0 ns          -0.188 -2.208  51,567
b4     the lane's products at 5.0 ns                                           -0.141 -0.193  51,446
b5     the lane's products at 4.5 ns                                           +0.043 0.000   52,512
b6     the lane's products at 4.0 ns (synthesis only, over the size bar)                      56,959
c1     every product at 4.5 ns                                                 -0.651 -2.607  52,815
c2     every product, the exponential and reciprocal units at 4.5 ns           +0.063 0.000   53,114
c3     c2 and the update unit                                                  +0.028 0.000   53,587
====== ======================================================================= ====== ======= ======

Cells are counted without buffers, against the size bar of 54,000. The y
and z runs missed their aim: techmap appends its own source to a cell's
source attribute, so a tag matched exactly reached only the gates that
Booth encoding makes itself, not the carry-save trees and final adders
made from them (seen on a single product: 664 of 1,881 gates). The b and c
runs match the tag anywhere in the attribute. In run c1 the worst group was
the select ahead of the stage 7 product (``step_stage`` to ``rho_high_s8``),
in run b5's netlist as the flow first built it the update unit's scaling of
the Newton step (``s_newton``, -0.186 ns) and the reciprocal's refinement
(``booth_bits`` to ``recip_r``, -0.134 ns); that netlist differed from run
b5's only in the tags of the products outside the lane, and its placement
moved by 0.23 ns. Run c2 maps both units with the products and left no
group below +0.063 ns (the reciprocal's refinement, then ``rho_low_s8`` to
``rho_s9`` at +0.081 ns and the update unit's scaling at +0.089 ns). Its
script became the flow's, and ``make`` reproduced run c2's netlist byte for
byte and its placement (run r18, section 5).

Placement moves by 0.2 ns or more between netlists that differ in a few
hundred cells (runs b5, c1 and c2), so a single placement is no proof of a
margin; the tree stage and extraction after routing are the judges.

2 Partition run r16 (8.474 ns)
==============================

``make finish-part abstract-part`` built run r16 from commit ``d76da16``
with an empty partition folder in 42 min of wall time. Synthesis gave 53,779
cells without buffers (size bar 54,000) and 6,878 flip-flops. The stage
table sets it beside run f15 of release 1.0, whose clock ECO after routing
put 910 registers behind useful-skew buffers.

=========================================== ============ ============
Figure (slow corner)                        f15          r16
=========================================== ============ ============
Placement, setup WNS (estimate)             -0.113 ns    +0.036 ns
Tree stage, setup WNS (estimate)            -0.168 ns    +0.016 ns
Registers skewed by the tree stage          25           3
Global route, setup WNS (estimate)          not kept     -1.165 ns
Routed, setup WNS (global-route estimate)   -1.013 ns    -1.165 ns
Routed, setup WNS (extracted)               -0.246 ns    +0.023 ns
Registers skewed after routing              910          0
Final, setup WNS (extracted)                +0.039 ns    +0.023 ns
Final, hold WNS fast (extracted)            +0.042 ns    +0.064 ns
Hold cells of the tree stage                681          733
Register clock arrival, mean                2.017 ns     1.897 ns
Register skew, all registers                0.398 ns     0.288 ns
=========================================== ============ ============

The post-route stage found no setup path under its target of 0.03 ns, no
hold miss and no slew or capacitance over 90% of its limit, so it resized no
cell and added no repair buffer (D3). A first sign-off run of the routed
database failed one item: the clock pin of ``u_update.u_exp.k_s1[0]`` saw
209.9 ps of slew at the typical corner (limit 150 ps), because the tree
builder had hung that register on a trunk net that also drives six leaf
buffers (``clknet_6_5__leaf_clk_regs``). The post-route stage now gives any
register on a net of the tree's own buffers a buffer of its own; on run r16
it found that register and ``g_lane[0].u_lane.result_d[11]``, and the stage,
finishing and views were run again (12 min). Their clocks moved 0.05 to
0.19 ns later, and the register skew over all registers rose from 0.249 to
0.288 ns. The three registers that the
tree stage skewed are one bit each of ``f_high_s12``, ``rho_high_s8`` and
``v_low_s10``, 0.09 to 0.10 ns after the mean, listed by
``scripts/check_targets.py clock`` (3 of at most 68).

2.1 Correlation
---------------

The routing stage now appends timing from extraction at sign-off's factors
after detailed routing (D5). The table follows the worst path of the routed
run, from ``et_abs_s11[0]`` to ``f_high_s12[31]`` (stage 11 product).

=============================== =========== ============= ===========
Stage                           WNS         data path     launch clock
=============================== =========== ============= ===========
Placement (ideal clock)          +0.036 ns
Tree stage (estimate)            +0.016 ns
Global route (estimate)          -1.165 ns   8.986 ns      2.138 ns
Detailed route (extracted)       +0.023 ns   7.818 ns      1.962 ns
=============================== =========== ============= ===========

The gap of 1.19 ns between global route and extraction is over 0.10 ns. Its
cause is the estimate's wire model: every cell of the path reads 10 to 20%
slower on the global routes with the kit's layer resistance and capacitance
than on the extracted wires, 1.17 ns over the 35 cells of the data path, and
the clock branches 0.18 ns later. The estimate at global route is therefore
not used to judge an idea. Placement and the tree stage stood within 0.02 ns
of the extracted result on this run, so the loss from placement to
extraction was 0.013 ns, against 0.133 ns on run f14.

2.2 Placement exit
------------------

The partition left placement at +0.036 ns, short of the +0.15 ns that the
plan asks (Design Review, row F4), and was routed because the tree stage had
kept +0.016 ns and release 1.0's loss of 0.133 ns was mostly the clock
ECO's balance, which is gone. The extracted result confirmed the choice.
Its worst paths after placement, all in the lane, are listed below.

================================================================ ========= ====
Path group (run r16, 8.474 ns, placement)                         slack ns  ends
================================================================ ========= ====
lane ``v_s11`` to ``f_high_s12`` (stage 11 product)                +0.036     1
lane ``rho_s9`` to ``v_high_s10`` (stage 9 product)                +0.037     2
lane ``et_abs_s9`` to ``v_high_s10``                               +0.053     3
lane ``et_s9`` to ``g_low_s10``                                    +0.053     1
lane ``recip_r`` to ``rho_high_s8`` (stage 7 product)              +0.056     3
================================================================ ========= ====

3 Top run R3 (8.474 ns)
=======================

Placement trials R1 and R2 ran the top against views of the placed
partition of run r13, to judge the reorder buffer's change of commit
``a9b1316`` (F2) and the top's repair margin. Run R1, with release 1.0's
setup margin of 0.05 ns, left placement at +0.111 ns on the dispatcher's
decode (``beat_data[31]`` to ``bw_data[28]``), with no reorder slot mark
among the ten worst paths; run T9's worst path had been the write valid
into the slot marks. Run R2 repairs setup to 0.35 ns, the top's loss from
placement to extraction on run T9 (F4), and left +0.356 ns. Run R3 is the
release run, built by ``make finish-top`` against run r16's views.

3.1 Clock insertion
-------------------

The target of D4 is a clock arrival of at most 2.8 ns at the top's registers
(slow corner). Run R3's tree stage clocks them 3.464 to 3.701 ns after
``clk`` (mean 3.589 ns), behind 14 delay buffers at the root, so the target
is missed. The tree stage's balance report gives the limit:

.. code-block:: text

   clk, top registers                         3.464 ns   3.701 ns   3.589 ns
   macro clock pin                                 pin     offset        sum neighbours difference  buffers
   u_reorder_buf.u_rob_odd.u_macro/A_CLK      2.356 ns   1.200 ns   3.556 ns   3.599 ns  -0.043 ns       17
   u_reorder_buf.u_rob_even.u_macro/A_CLK     2.351 ns   1.200 ns   3.551 ns   3.600 ns  -0.049 ns       17
   u_part3/clk                                1.599 ns   1.989 ns   3.589 ns   3.588 ns   0.001 ns        9
   u_part2/clk                                1.591 ns   1.989 ns   3.580 ns   3.588 ns  -0.007 ns       12
   u_part1/clk                                1.562 ns   1.989 ns   3.551 ns   3.586 ns  -0.035 ns        9
   u_part0/clk                                1.622 ns   1.989 ns   3.611 ns   3.587 ns   0.024 ns       12

Two causes set it, each about 3.55 ns. The reorder macros sit in the east
column, about 4.3 mm from the clock port on the west edge, and their
branches of 17 buffers arrive at 2.35 ns, while the macros must lead the
registers that feed them by 1.20 ns for hold on their inputs (specification,
section 7.3). The partitions' registers sit 1.99 ns behind their clock pin
(2.02 ns on run f15), and the branches to the east partitions take 1.56 to
1.62 ns. Reaching 2.8 ns needs both a shorter reorder branch or a smaller
lead, and a partition insertion under about 1.2 ns.

4 Sign-off at 8.474 ns
======================

Each level was judged whole with ``signoff run CONFIG --record``, the
partition in 47 min and the top after it. The partition ended SIGNOFF OPEN:
28 checks passed, and only the goal ``period_ns`` <= 8.0 is open, listed in
``signoff/pending`` (the run is at 8.474 ns).

.. code-block:: text

   figures: synth_cells=56676 die_area_um2=2.4804e+06 core_area_um2=2.4521e+06
   cell_area_um2=1.1381e+06 wire_length_um=3.1892e+06 power_mw=89.722
   period_ns=8.474 setup_slack_ns=0.022541 hold_slack_ns=0.066901
   timed_endpoints=32360 exceptions=4 excepted_endpoints=0
   SIGNOFF OPEN fit_partition (not signed off): 28 passed; open: goals

The first whole run of the partition, on the routed database before the
post-route stage buffered the two trunk registers, failed only the clock
slew item (209.9 ps at ``u_update.u_exp.k_s1[0]/CLK``, section 2) and was
stopped in its DRC step. ``scripts/own_checks.sh`` passed all 25 of its
checks on runs r16 and R3 in 29 min: flat timing in the func mode +0.023 ns
of setup (slow) and +0.040 ns of hold (fast), in the shift mode +5.696 ns and
+0.040 ns; partition skew 0.288 ns, top skew 0.198 ns; IR drop of
both levels 0.376% (VDD) and 0.354% (VSS); read latency 4 cycles on run
r16's netlist.

The top's first whole run (``--record``) started before the partition's run
had written its report. It passed 26 checks, among them the slack items at
every corner, electrical after one post-route round (D3, no repair but the
four trunk registers and one port hold cell), and antenna without a note on
the partition's inputs (D6). Its LVS item on the partition's GDS ended in an
error, because no signed-off report of the partition existed yet. Run again
after the partition's run (``--only lvs,levels,goals``), LVS passed and
``levels`` stood open on the partition's period goal.

The top's whole run was then repeated on the same databases with
``--record`` (46 min 35 s, of which DRC took 46 min). It ended SIGNOFF OPEN:
28 checks passed, DRC and LVS among them, and only ``levels`` and ``goals``
are open, both on the period goal of 8.0 ns, listed in ``signoff/pending``.

.. code-block:: text

   figures: synth_cells=14132 die_area_um2=1.3363e+07 cell_area_um2=524670
   power_mw=401.386 (macros 358.894) ir_drop_pct=0.3425 drc_violations=0
   period_ns=8.474 setup_slack_ns=0.666196 hold_slack_ns=0.075459
   clock_skew_ns=0.198 port_skew_ns=0.145 mutants_percent=96.67
   control_mutants_percent=95.0 lines_percent=100.0 branches_percent=99.83
   SIGNOFF OPEN flim_fitter (not signed off): 28 passed; open: levels, goals

5 Runs r18 and R4 (8.000 ns)
============================

``make finish-part abstract-part`` built partition run r18 from commit
``5b37d33`` (section 1.1) with an empty partition folder in 43 min, and
``make finish-top`` built top run R4 against its views in 29 min. Synthesis
gave 53,114 cells without buffers in the partition (size bar 54,000) and
13,299 at the top. The stage table sets each run beside the 118 MHz run of
section 2 or 3.

=========================================== ============ ============ ============ ============
Figure (slow corner)                        r16 (8.474)  r18 (8.000)  R3 (8.474)   R4 (8.000)
=========================================== ============ ============ ============ ============
Placement, setup WNS (estimate)             +0.036 ns    +0.063 ns    +0.356 ns    +0.361 ns
Tree stage, setup WNS (estimate)            +0.016 ns    +0.171 ns    +0.213 ns    +0.156 ns
Registers skewed by the tree stage          3            0            0            0
Global route, setup WNS (estimate)          -1.165 ns    -0.648 ns    not kept     +0.351 ns
Routed, setup WNS (extracted)               +0.023 ns    +0.191 ns    +0.670 ns    +0.799 ns
Final, setup WNS (extracted)                +0.023 ns    +0.190 ns    +0.666 ns    +0.774 ns
Final, hold WNS fast (extracted)            +0.064 ns    +0.061 ns    +0.073 ns    +0.074 ns
Hold cells of the tree stage                733          671          16           16
Register clock arrival                      1.80-2.09 ns 1.95-2.17 ns 3.46-3.70 ns 3.66-3.85 ns
=========================================== ============ ============ ============ ============

The partition's post-route stage resized no cell, added one hold buffer and
two electrical repair buffers, and found no register on a trunk net. The
top's added two port hold cells and eleven electrical repair buffers, and
gave six registers on trunk nets a buffer of their own.

5.1 Correlation
---------------

=============================== ============================ ============================
Stage                           r18, WNS and worst path      R4, WNS and worst path
=============================== ============================ ============================
Placement (ideal clock)         +0.063 ns, ``booth_bits``    +0.361 ns
                                to ``recip_r``
Tree stage (estimate)           +0.171 ns                    +0.156 ns
Global route (estimate)         -0.648 ns, ``booth_bits``    +0.351 ns
                                to ``recip_r``
Detailed route (extracted)      +0.191 ns, ``rho_low_s8``    +0.799 ns
                                to ``rho_s9``
Final (extracted)               +0.190 ns, as routed         +0.774 ns, ``last_grant``
                                                             to the reorder ``write_lap``
=============================== ============================ ============================

The partition's gap between global route and extraction is 0.84 ns, over
0.10 ns, for the cause given in section 2.1: the global-route estimate
reads every cell 10 to 20% slower on the kit's layer resistance and
capacitance than the extracted wires. From placement to extraction the
partition gained 0.128 ns and the top 0.438 ns, so neither level lost
slack after placement at 8.000 ns. At the top the gap between the tree
stage and extraction (0.64 ns) is the same estimate's: the tree stage times
the top's paths on placement wires, which read slower than extraction on
the long paths of the spine.

5.2 Placement exit
------------------

The partition left placement at +0.063 ns, short of the +0.15 ns that the
plan asks (Design Review, row F4). It was routed because the tree stage gave
+0.171 ns and the loss from placement to extraction had been 0.013 ns on
run r16; the extraction after routing gave +0.191 ns. The top left
placement at +0.361 ns, above its exit of +0.30 ns.

5.3 Clock insertion
-------------------

The partition's registers sit 1.95 to 2.17 ns behind its clock pin (mean
2.061 ns, 1.897 ns on run r16), so the partition's insertion was not
shortened. Run R4's tree stage clocks the top's registers 3.554 to 3.780 ns
after ``clk`` (3.662 to 3.848 ns after the post-route stage), and the target
of 2.8 ns (D4) is missed for the causes of section 3.1: the reorder macros'
branches arrive at 2.44 ns with their lead of 1.20 ns, and the partitions'
2.06 ns of inner insertion follows branches of 1.55 to 1.61 ns.

.. code-block:: text

   clk, top registers                         3.554 ns   3.780 ns   3.689 ns
   u_reorder_buf.u_rob_odd.u_macro/A_CLK      2.448 ns   1.200 ns   3.648 ns   3.695 ns  -0.047 ns       18
   u_reorder_buf.u_rob_even.u_macro/A_CLK     2.443 ns   1.200 ns   3.643 ns   3.695 ns  -0.052 ns       18
   u_part3/clk                                1.585 ns   2.061 ns   3.646 ns   3.684 ns  -0.039 ns        9
   u_part0/clk                                1.613 ns   2.061 ns   3.673 ns   3.686 ns  -0.012 ns       12

5.4 Sign-off
------------

The partition's whole run (``signoff run signoff/fit_partition.toml
--record``, 48 min) ended SIGNOFF PASS with 29 checks passed, and
``--release`` then passed 30 checks in 14 min 44 s (without the kit's extra
DRC rules, as for any release of over 10,000 cells). The record:

.. code-block:: text

   figures: synth_cells=62756 die_area_um2=2.4804e+06 cell_area_um2=1.1323e+06
   wire_length_um=3.1795e+06 power_mw=98.027 period_ns=8 setup_slack_ns=0.19047
   hold_slack_ns=0.064293 timed_endpoints=32360 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS fit_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The top's whole run (``signoff run signoff/flim_fitter.toml --record``,
47 min 27 s, of which DRC took 32 min) then ended SIGNOFF PASS with 30
checks passed, ``levels`` on the partition's passing report and the goal
``period_ns`` <= 8.0 among them. Electrical passed after the one
post-route round (worst capacitance 264.3 fF on a reorder write-data net,
limit 300 fF; D3), and antenna with no note on the partition's inputs (D6).
By the main bench alone, which binds at a release, mutants stand at 93.3%
and 90.0%, lines at 100% and branches at 99.8%. The record:

.. code-block:: text

   figures: synth_cells=14347 cell_area_um2=525650 wire_length_um=1.8105e+06
   power_mw=436.793 (macros 392.114) ir_drop_pct=0.4893 drc_violations=0
   period_ns=8 setup_slack_ns=0.774341 hold_slack_ns=0.075956
   clock_skew_ns=0.177 port_skew_ns=0.075
   SIGNOFF PASS flim_fitter: 30 passed; not applicable: frozen, rebuilt, faults, record

``signoff run --release`` then passed at both levels: the partition with 30
checks in 14 min 44 s and the top with 31 in 12 min 49 s, each without the
kit's extra DRC rules, as for any release of over 10,000 cells. The release
runs were made in a second work tree holding the same files with its own
sign-off folder and links to the same build folders, so that the
partition's release report did not replace the report that the top's
recording run was reading. No clock-ECO buffer exists at either level, and
the tree stage skewed no register (``scripts/check_targets.py clock``).
