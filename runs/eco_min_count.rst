.. ===========================================================================
.. eco_min_count.rst : minimum-count ECO runs of release 1.1
.. ===========================================================================

============================================
FLIM Lifetime Fitter: Minimum-Count ECO Runs
============================================

Release 1.1 adds the minimum count (register ``MIN_COUNT``) as a functional
ECO on the routed databases of partition run f15 and top run T9. The RTL,
model and testbench changes are ``eco/min_count.patch``, which make applies
to a copy of the sources in ``build/eco/src``. The ECO stages are
``eco/partition.tcl`` and ``eco/top.tcl``, run by ``make eco-part eco-top`` at
eight threads. Runs m1 and m2 are trials and results at the partition, M1 and
M2 at the top. The figures at "sign-off's factors" come from the flow's own
extraction in the ECO stage, with the capacitance scaled as sign-off does.

1 Method
========

No tool computes the patch. The new logic of each level is written as a small
module of existing register outputs and old data inputs
(``eco/min_count_partition.v``, ``eco/min_count_top.v``), mapped to the kit's
cells by Yosys and ABC on its own, and copied into the database by
``eco/eco_procs.tcl``. Each output of the module replaces the data input of a
register whose next state changes, or, at the top, every load of one net.

* In the partition the new flip-flops are named as synthesis names the
  patched RTL's register (``g_lane[0].u_lane.min_count[*]``). The
  comparison takes their inverted outputs, so it needs no inverters. The
  header claim's next states of ``nofit``, ``passes`` and ``divide`` at ring
  position 1 are the old ones with the rejection ORed in or masked out.
* At the top the configuration valid net of release 1.0 has no name after
  synthesis. ``eco/net_match.py`` finds it by random simulation of the
  netlist against the function in ``eco/top_targets.txt`` (net ``_10923_``,
  one net). The patch ORs in the write of ``MIN_COUNT``, so the dispatcher
  broadcasts that write as it broadcast an iteration limit. Partition address
  bits 0 and 6 and data bits 3 to 21 are then set at the dispatcher's output
  registers when all four ``bw_valid`` bits are set for that write. The apply
  state machine drains first, and the read answer gains the register.
* ``eco/netlist_compare.py`` compared the next state of every register of the
  patched top netlist with the patched RTL's synthesis by random simulation
  before the top's run. Only the 16 differences that release 1.0's own final
  netlist has against its synthesis remained (constant inputs of the reset
  synchronizers and the scan outputs). Sign-off's equivalence check is the
  proof.

New cells are placed at the mean of the cells that they connect to, then in
the nearest free run of sites that holds only filler cells, the flip-flops
first. Filler cells are taken out only under the new cells and the gaps are
filled again, so no start cell moves. Nets whose pins changed are routed
again by incremental global routing and detailed routing.

2 Partition runs m1 and m2
==========================

Run m1 placed each flip-flop and its logic at once and buffered no net. The
flow's extraction read setup -0.082 ns on the path from
``min_count[2]`` through the 22-bit comparison to ``divide[8]``: the
comparison's output crossed about 600 um of the partition from an
``a221oi_1`` (1.704 ns of wire). The flip-flops need free runs of 18.24 um,
which are one to eight per 100 x 100 um of the placed partition, so they end
up to 410 um from their first positions.

Run m2 places the flip-flops first and settles the logic around them, and
drives the comparison's nets over 250 um through ``buf_4`` cells (5 nets).
The reset and scan-enable branches use ``buf_4`` for their spread groups.

=========================================== ============ ============
Figure                                      m1           m2
=========================================== ============ ============
Cells added                                 120          125
Setup WNS slow, sign-off's factors          -0.082 ns    +0.003 ns
Hold WNS fast, sign-off's factors           +0.042 ns    +0.042 ns
New registers' clock, slow                  2.08-2.14 ns 2.08-2.17 ns
Router markers                              0            0
=========================================== ============ ============

Run f15 stood at +0.039 ns. Run m2's worst paths are release 1.0's own, from
the lane's ``result_s_valid`` into the update unit's table registers
(design review finding D1), at +0.003 to +0.028 ns. No useful-skew buffer was
added.

The 125 cells of run m2 are 22 scan flip-flops (``sdfrbp_1``), 84 cells of
patch logic and two inverters that take a full register output
(``bw_addr_q[6]`` and one lane register) from its inverted output, three
leaf buffers (``buf_16``) on ``clknet_7_14__leaf_clk_regs`` of the ungated
tree, three reset and three scan-enable buffers, three fanout buffers of the
write select and five buffers on long nets. The registers join a chain ahead
of ``u_update.next_step[13]``, so that chain is 22 flip-flops longer.
The new registers are clocked at 2.079 to 2.171 ns (slow corner), against
1.960 to 2.077 ns for the ungated tree's registers (mean 1.988 ns).

3 Top runs M1 to M5
===================

Run M1 missed setup by 0.134 ns (release 1.0: +0.354 ns) on the path from
``u_cfg_regs.pending_address[6]`` through the configuration valid net, the
dispatcher's select and the new ``a21o_1`` at ``bw_data[14]``. The patch's
OR gate drove the eight loads of the old net, and the cells at the data inputs
were placed between their neighbours.

Run M2 gives the 44 cells that drive a register's data input or the old
net's loads the next drive strength and places each beside its register,
which gives back release 1.0's +0.354 ns. The partition's new abstract gives
each pin its antenna values (``scripts/lef_antenna.py``), and the ECO copies
them into the partition's master in the top database. ``check_antennas`` then
found four nets across the partition edges over the rule. Layer jumpers did
not repair them, so the repair placed antenna diodes, which count as added
cells: 115 + 7 = 122 cells in M2, over the budget of 120.

Run M3 keeps as many loads of each wide net on its driver as the fanout limit
leaves beside its buffers (7 fanout buffers in place of 9), and run M4 gives
the drivers of the three nets over 250 um the next drive strength instead of a
buffer.

Sign-off counts no antenna diode among the added cells: its frozen check gave
110 cells added on run M4. Its clock check failed there, since the new
registers on existing leaves of the ``cfg_regs`` tree saw 187 ps of clock
slew at the typical corner, over the 150 ps limit (8 of 4,253 clock pins). Run
M5 gives them three leaf buffers of their own (``buf_16``) on
``clknet_7_39_0_clk``, as at the partition.

=========================================== ======== ======== ======== ======== ========
Figure                                      M1       M2       M3       M4       M5
=========================================== ======== ======== ======== ======== ========
Patch cells and registers                   114      115      113      110      113
Antenna diodes                              --       7        8        9        5
Setup WNS slow, sign-off's factors (ns)     -0.134   +0.354   +0.354   +0.354   +0.354
Hold WNS fast, sign-off's factors (ns)      +0.065   +0.065   +0.065   +0.065   +0.065
Router markers                              0        0        0        0        0
=========================================== ======== ======== ======== ======== ========

Run M1's diodes were not counted. The new registers' reset and scan-enable
pins join nets of the ``cfg_regs`` trees that had room, and the registers
join the chain ahead of ``u_cfg_regs.threshold[1]``, which is 22 flip-flops
longer.

4 Sign-off
==========

Each run was judged whole with its ECO configuration, which includes the
level's locked limits and holds ``[frozen]`` against release 1.0's routed
database (ports, pins, pin order, outline, placement and clock tree) and the
ECO's goals (cells added, no start cell moved). ``equiv`` proved each patched
database against the patched RTL's synthesis.

=========================================== ===================== =====================
Figure                                      Partition m2          Top M5
=========================================== ===================== =====================
Verdict, whole run with ``--record``        SIGNOFF PASS, 30      SIGNOFF PASS, 31
Verdict, ``--release``                      SIGNOFF PASS, 32
Cells added, removed, resized, moved        125, 0, 0, 0          113, 0, 0, 0
Nets rerouted                               362                   337
Setup slack, slow                           +0.0033 ns            +0.3539 ns
Hold slack                                  +0.0425 ns            +0.0672 ns
Power                                       96.2 mW               427.0 mW
Logic cells (size bar)                      53,798 (54,000)       14,178 (36,000)
=========================================== ===================== =====================

The partition's whole run took 46 minutes, 44 of them in the DRC
rules. ``scripts/own_checks.sh`` passed all 25 checks on the patched
databases, among them the scan shift through every chain (the two lengthened
ones included), the clock check (partition skew 0.264 ns within 0.30 ns, the
partitions' registers -0.146 to -0.019 ns from the top's mean) and flat timing
across the hierarchy (func setup +0.003 ns, hold +0.045 ns; shift setup
+5.578 ns, hold +0.205 ns slow).

``make handoff`` with the ECO's folders stopped for want of the scan chain
lists, which the placement stage writes and the ECO does not write again, so
release 1.1's views are not collected with a manifest.
