.. ===========================================================================
.. closure.rst : timing closure runs after the first full pass
.. ===========================================================================

=========================================
FLIM Lifetime Fitter: Timing Closure Runs
=========================================

The runs below follow the first full pass (runs s7 and T2). Each names the
commit whose scripts and RTL it ran. Figures at "sign-off's factors" come
from the flow's nominal extraction with its capacitance scaled by 1.12 at the
slow corner and 0.88 at the fast one, as sign-off does; figures from the
sign-off command itself say so.

1 Partition run f8 (commit 237f77a)
===================================

Changes against run s7: the divider is mapped by ABC's delay mapper ahead of
the rest of the netlist, and the bank macros' data inputs are repaired at the
tree stage against 0.10 ns more hold uncertainty.

=========================================== ==================================
Figure                                      Value
=========================================== ==================================
Cells without buffers at synthesis          53,357 (53,538 in run s7)
Divider stage, slow, no wires               4.07 ns (6.30 ns in run s7)
Tree stage setup, slow (estimate)           -0.204 ns, recip_r[10]
Tree stage hold, fast (estimate)            +0.095 ns; 707 hold cells
Detailed routing                            0 markers
Flow extraction, nominal, setup             -0.011 ns, 2 endpoints
Extraction at sign-off's factors, setup     -0.217 ns over 14 endpoints
Extraction at sign-off's factors, hold      +0.180 ns slow, +0.023 ns fast
=========================================== ==================================

The divider left the list of misses. The worst path at sign-off's factors
ran from ``u_update.seed_difference[4]`` through the seed's constant product
(ten XOR levels of its compressor tree), a carry chain, the clamp and the
lane's select into ``g_lane[0].u_lane.late[3][4]``, with its capture clock
0.19 ns ahead of its launch. Next at nominal extraction came the reciprocal's
last stage (+0.124 ns), the count products of the bin pipeline (+0.202 ns)
and ``rho_s9`` to ``v_high_s10`` (+0.241 ns). The seed path was given a
pipeline stage of its own (commit 0843a69). Sign-off was not run on f8.

2 Top run T3 (commit c23c265 less its last route changes, partition d1cb32d)
============================================================================

Changes against run T2: the register tree starts behind delay buffers
beside the clock port, wire estimates at sign-off's factors, no
``sg13g2_buf_1`` in repair, and hold repair at global route inside the top
level.

=========================================== ==================================
Figure                                      Value
=========================================== ==================================
Register tree delay buffers                 8 (sg13g2_buf_16)
Macro branches at the tree stage            0.004 to 0.032 ns from target
Top registers at the tree stage             3.260 to 3.716 ns
Partition clock pins, final                 1.439 to 1.528 ns (target about
                                            1.48 ns: register mean 3.370 ns
                                            less the views' 1.894 ns)
Setup, slow, final at sign-off's factors    +0.008 ns
Hold, final at sign-off's factors           -0.168 ns slow, -0.048 ns fast,
                                            all at reorder macro data inputs
Electrical, final                           8 misses: fanout 9 to 11 on
                                            five nets, slew 2.61 ns on one
                                            net, 0.31 pF on write_data[38]
=========================================== ==================================

The east partitions, 0.60 and 0.68 ns late on run T2, came within 0.05 ns
of their targets. The reorder macros' lead over the registers that feed them
fell from 0.72 ns at the tree stage to 0.29 ns on the extracted layout
(``A_DIN[2]`` of ``u_rob_even``). The fanout misses come from diodes placed
after electrical repair. Both led to the last route changes of c23c265.

3 Top run T4 (route changes of commit c23c265, from run T3's tree)
==================================================================

Run T4 repeated T3's routing and finishing on T3's tree database with the
macro hold uncertainty, the fanout hold of 6 and the second electrical
repair. Setup at sign-off's factors read -0.068 ns at the slow corner, in
the lookup of the slot two ahead (``u_reorder_buf.after_head[1]`` to
``next_ready``) through ten ``sg13g2_buf_2`` fanout buffers in series, where
global routing had read +0.216 ns. Hold still missed by 0.136 ns at the
reorder macros' data inputs (slow corner): at global routing the clock tree
reads about 1.2 ns slower than extracted, so the repair there saw no miss
even with 0.30 ns more uncertainty. Of the flow's three fanout misses, the
worst net carried ten antenna diodes, which sign-off leaves out of fanout;
the fanout hold of 6 was dropped again. One register output still drove
0.31 pF (limit 0.30 pF).

4 Partition run f9 (commit c23c265)
===================================

Run f9 added the seed's pipeline stage, wire estimates at sign-off's factors,
no ``sg13g2_buf_1`` in repair, and rebuffering in the tree stage's setup
repair. Before placement the netlist had 53,443 cells without buffers. The
tree stage read -0.410 ns (estimate at sign-off's factors) and the flow's
scaled extraction:

=========================================== ==================================
Endpoint                                    Setup, slow, sign-off's factors
=========================================== ==================================
``rho_low_s8[4]`` to ``rho_s9[0]``          -0.488 ns
``u_recip.seed_s2[1]`` to ``recip_r[15]``   -0.375 ns
``seed_difference[4]`` to ``held_seed[0]``  -0.262 ns
``v_s11[15]`` to ``f_high_s12[8]``          -0.259 ns
All endpoints, total                        -4.010 ns
Hold, fast                                  +0.025 ns
=========================================== ==================================

The paths of the first, third and fourth rows each held 25 to 40
``sg13g2_buf_2`` in series, strung by the tree stage's rebuffering; the
reciprocal's held eight. Rebuffering was taken out of that stage again
(commit after cb87970), and the reciprocal's last stage was rebuilt from
radix-4 Booth digits (commit cb87970): 5.86 ns before placement, against
6.41 ns.

5 Partition run f10 (commit 48c8799)
====================================

Run f10 took the Booth reciprocal and set the tree stage's setup repair back
to sizing alone. The tree stage read -0.106 ns (estimate at sign-off's
factors) and the routed layout, extracted at sign-off's factors, -0.225 ns on
two endpoints (TNS -0.322 ns), both in the lane's seed sums
(``rd_data[17]`` to ``late[1][21]`` and ``late[1][20]``); hold +0.044 ns at
the fast corner. A sign-off run on it passed every check that had finished
within 40 minutes but slack, which read -0.22495 ns on the same path: the
flow's scaled extraction and sign-off agree to the picosecond. The seed sums
were rewritten as one carry-save sum each (commit 9422c6f).

6 Top run T5 (top scripts of commit df44782, partition run f9's views)
======================================================================

Run T5 was the first top run with every change of the top flow: the
register tree behind eight delay buffers, the reorder macros led by 1.20 ns,
hold repair at global route inside the top, and long nets buffered at
1.5 mm.

=========================================== ==================================
Figure                                      Value
=========================================== ==================================
Macro branches at the tree stage            -0.028 to +0.005 ns from target
Top registers at the tree stage             3.323 to 3.705 ns
Setup, slow, final at sign-off's factors    +0.558 ns
Hold, final at sign-off's factors           +0.206 ns slow, +0.056 ns fast
=========================================== ==================================

Sign-off without drc, coverage and mutants, against run f9's views and GDS:
rtl, antenna, slack, clocks and electrical all passed, and failed only
because their rows in ``signoff/pending`` had nothing left under them; lvs
passed every item but the partition's inside (no run of the partition had
judged run f9's GDS), and levels stayed open. Setup slack +0.558 ns, hold
+0.060 ns, 43.2 mW at the top level alone.

7 Partition run f11 (commit 9422c6f) and top run T6 (commit df44782)
====================================================================

Run f11 took the seed sums as one carry-save sum each. Its floorplan has 399
rows (1,639.68 x 1,515.78 um, 51.85% at floorplan); each build of this
session moved the height by a row or two with its netlist, so the top was
rebuilt against f11's views (run T6) rather than finished with them.

The partition's whole sign-off run ends SIGNOFF OPEN with 27 checks passed,
DRC (2,018 s) and LVS among them, and slack open: setup -0.046 ns at one
endpoint, from ``g_lane[0].u_lane.result_s_kind[0]`` into ``_105238_``, a
register that synthesis made from the exponential unit's table read. Its
capture clock arrives 0.315 ns before the launch's; the register has 1.84 ns
of setup slack on its own outputs (to ``u_update.u_exp.step_s2``) and 2.46 ns
of hold at its input at the slow corner, read from the flow's scaled
extraction. Hold +0.080 ns, 92.7 mW, IR drop 0.043% and 0.057%, 53,680 cells.
Its figures are recorded in ``runs/signoff.csv``.

Run T6, the top with every change of the top flow: tree-stage branches
-0.051 to +0.029 ns from target; final setup +0.186 ns and hold +0.046 ns at
sign-off's factors. Sign-off without drc: 28 checks pass, among them LVS
(the partition judged by run f11), rtl, antenna, clocks, electrical and
slack (setup +0.186 ns, hold +0.042 ns), power 414.1 mW and IR drop 0.076%
and 0.073%; levels waits for the partition, record for a whole run. The drc
deck was started on T6's GDS and had not ended at landing.

``scripts/own_checks.sh`` on f11 and T6: 15 of 19 pass. The top's register
skew is 0.350 ns (0.910 ns on run T2), with every partition's registers
within 0.30 ns of the top's mean; flat timing reads the partition's
-0.046 ns and 0.042 ns of hold miss at ``beat_data[4]/SCD`` at the fast
corner in both modes.

8 Partition run f12 and top run T7 (clock ECO stage)
====================================================

Both levels gained a clock ECO stage between routing and finishing
(``flow/eco.tcl``). It extracts the routed database at sign-off's factors in
a session of its own, since extraction rewrites wires that the detailed
router then rejects (``DRT-1010``, non-orthogonal wire, seen on the first
trial). A second session reads that extraction, buffers the clock pin of
every register that misses setup as a capture register or whose clock
arrives more than 0.27 ns before the level's latest register, provided its
launch and hold paths can give up the delay, and routes only the changed
nets again. The same stage puts a delay cell ahead of each top endpoint
whose hold from a core-clock input is under 0.15 ns. The incremental route
took about six minutes at either level.

Run f12 is run f11's routed partition (commit 9422c6f) with the stage added.
One buffer went ahead of ``_105238_``, the register of section 7, on its
leaf ``clknet_7_44__leaf_clk_regs``.

=========================================== ============== ==============
Figure, extraction at sign-off's factors    Before ECO     After ECO
=========================================== ============== ==============
Setup, slow                                 -0.046 ns      +0.031 ns
Hold, slow                                  +0.274 ns      +0.266 ns
Hold, fast                                  +0.069 ns      +0.071 ns
Register clock, slow                        1.783-1.976 ns 1.782-1.983 ns
Router markers                                             0
=========================================== ============== ==============

The whole sign-off run on run f12 ends **SIGNOFF PASS** with 28 checks
passed (frozen, rebuilt, levels, goals, faults and record not applicable):
setup +0.0307 ns, hold +0.0708 ns, 92.69 mW on the workload, IR drop
0.0565% at most, DRC clean in 1,867 s, LVS clean, 53,680 cells. The figures
are recorded in ``runs/signoff.csv``. Running the stage a second time on the
same routed database, with the same eight threads, gave a byte-identical
database.

Run T7 is the top rebuilt against run f12's views, with the tree stage's
hold repair given 0.15 ns more at the core-clock inputs. That repair found
the same 34 hold endpoints as run T6: the tree stage's wire estimate showed
no miss at the inputs, so the change did nothing there, and the miss at
``beat_data[4]/SCD`` was left to the ECO stage. There, four buffers moved
five registers of the result queue and the receive FIFO's read side later,
and one delay cell went ahead of ``beat_data[4]/SCD``.

=========================================== ============== ==============
Figure, extraction at sign-off's factors    Before ECO     After ECO
=========================================== ============== ==============
Setup, slow                                 +0.486 ns      +0.486 ns
Hold, fast (all clocks)                     +0.018 ns      +0.045 ns
Hold at ``beat_data[4]/SCD``, fast          +0.018 ns      above 0.064 ns
Register clock, slow, with 5% late derate   3.282-3.651 ns 3.384-3.649 ns
Router markers                                             0
=========================================== ============== ==============

The worst fast hold after the stage is ``rx_tdata[23]`` into the receive
FIFO (+0.045 ns), on the receive clock, whose port budget counts from the
top's own registers alone.

With run T7, ``scripts/own_checks.sh`` passes all 19 checks on runs f12 and
T7. The top's register skew is 0.252 ns (3.223 to 3.475 ns, against 0.350 ns
on run T6), and every partition's registers lie within 0.062 ns of the top's
mean. Flat timing across the hierarchy, with every partition copy on its own
extracted parasitics, reads setup +0.031 ns (the partition's own worst path)
and hold +0.046 ns at the fast corner in both modes, where run T6 read
-0.042 ns at ``beat_data[4]/SCD``.

The drc run that was started on run T3's GDS in the previous pass did end:
the deck's 862 rules in 8,386 s with no marker, the longest of its nine runs
(the flat maximal set) taking 2 h 13 min. The check failed then only on its
pending row, which said the deck had not ended.

The whole sign-off run on run T7, against run f12's views and GDS, ends
**SIGNOFF PASS** with 30 checks passed (frozen, rebuilt, faults and record
not applicable): setup +0.486 ns, hold +0.042 ns (``rx_tdata[23]``, fast
corner), 414.1 mW on the workload, IR drop 0.076%, LVS clean with the
partition judged by run f12, and DRC clean in 7,504 s with the extra rules,
the flat maximal set again the longest. The figures are recorded in
``runs/signoff.csv``. With both levels passing, ``signoff/pending`` is
empty.

=========================================== ==================================
Figure (sign-off, run T7)                   Value
=========================================== ==================================
Setup, slow                                 +0.486 ns (+0.186 ns on run T6)
Hold, fast                                  +0.042 ns
Power, typical, workload                    414.1 mW
IR drop                                     0.076%
DRC                                         0 markers, 862 rules
Cells (top level, without buffers and ties) 13,033
=========================================== ==================================
