.. ===========================================================================
.. handoff.rst : integration datasheet of the fitter
.. ===========================================================================

============================================
FLIM Lifetime Fitter: Integration Datasheet
============================================

1 Block
=======

1.1 Design
----------

``flim_fitter`` fits a mono-exponential lifetime to every pixel histogram of a
256 x 256 FLIM frame and returns one result word a pixel, in arrival order.
Release 2.3 is built on IHP SG13G2 for a core clock of 125 MHz (8.000 ns) in
two levels, and its constraints also build the 118 MHz grade (8.474 ns,
section 13). Its function is that of release 1.1 (section 12) with the fit
arithmetic of the specification's section 3.4 (section 14), and its layout
that of release 2.2 with antenna diodes at every SRAM input (section 15). The top
holds the receive FIFO, parser, registers, dispatcher and a reorder buffer of
two SRAM macros, and places four copies of the hardened partition
``fit_partition`` (``u_part0`` to ``u_part3``). Each partition holds a
histogram bank of four SRAM macros, one fit lane and an update unit. Every
SRAM is a single-port macro of 512 x 64 bits
(``RM_IHPSG13_1P_512x64_c2_bm_bist``, 784.48 x 191.34 um). The ports are given
in the FLIM Lifetime Fitter: Interface Specification, section 2, and its
packets and registers in sections 3 and 4.

The two levels are listed below with the outline of release 2.3's partition
run r21 and top run R8, which is release 2.2's (FLIM Lifetime Fitter:
Specification, section 8.3),
one row taller than release 1.0's. The die of each level in the hand-off
views is given with its pins in section 2.

=================== ====== ======================== ========== ============ ======================
Level               Copies Die, um                  Area, mm2  Aspect ratio SRAM macros
=================== ====== ======================== ========== ============ ======================
``fit_partition``   4      2,137.44 x 1,164.24       2.488     1.84:1       4 in each copy
``flim_fitter``     1      4,615.20 x 2,903.04      13.398     1.590:1      2 in the reorder buffer
=================== ====== ======================== ========== ============ ======================

1.2 Floorplan
-------------

The four partitions face a central horizontal spine that holds the top's
logic. ``u_part0`` and ``u_part1`` form the north row at R0 with their pins on
the south edge, and ``u_part2`` and ``u_part3`` the south row at MX with their
pins on the north edge. A channel of 30 um separates the two columns, and a
column 300 um wide east of the partitions holds the keep-out in the northeast
corner and the reorder macros below it. The placement of every partition copy
and macro is given in the FLIM Lifetime Fitter: Bank and Macro Map, section 3.

1.3 Views
---------

``make handoff`` collects the views of both levels into
``build/handoff/LEVEL/`` and lists them with their SHA-256 sums in
``build/handoff/MANIFEST.txt``. The views of each level are listed below.

=================================== ====================================================
File                                Content
=================================== ====================================================
``LEVEL.gds``                       layout
``LEVEL.def``                       placed and routed design
``LEVEL.v``, ``LEVEL_pg.v``         netlist without and with supply pins, fill left out
``LEVEL.lef``                       abstract
``LEVEL_slow.lib``                  timing view, 1.08 V, 125 C
``LEVEL_typ.lib``                   timing view, 1.20 V, 25 C
``LEVEL_fast.lib``                  timing view, 1.32 V, -40 C (SRAM views at -55 C)
``LEVEL_typ.spef``                  nominal extraction
``LEVEL_slow.spef``                 extraction with capacitance x 1.12
``LEVEL_fast.spef``                 extraction with capacitance x 0.88
``LEVEL_func.sdc``                  constraints, functional mode
``LEVEL_shift.sdc``                 constraints, scan shift mode
``LEVEL_scan.txt``                  scan chains with their first and last flip-flop
=================================== ====================================================

The SDC files source the sign-off tool's installed ``sdc.tcl``, which gives
the port budgets their reference (section 8). The timing views keep the arcs
of ``scan_en`` and ``test_mode``, so that the level above sets the mode.

1.4 Throughput
--------------

The block fits a pixel in about 407 lane cycles with one lane a partition,
against a limit of 480 cycles, so its frame rate scales with the core clock.
``make workload-long`` fits one whole frame of 65,536 pixels on the RTL and
checks every result against the model. It was run on the working tree after
commit ``a33edf5`` with release 1.1 folded in, at 8.000 ns, and the same
bench was run again with ``+period_ns=8.474`` for the 118 MHz grade. Both
runs passed with every result equal to the model's, and gave the figures
below.

======== ========== ====================== ====================== ================
Grade    Period     Lane cycles per pixel  Frames a second over   Frames a second,
                    (best, sustained)      the frame              sustained
======== ========== ====================== ====================== ================
125 MHz  8.000 ns   407, 406.4             18.74                  18.77
118 MHz  8.474 ns   407, 406.4             17.70                  17.72
======== ========== ====================== ====================== ================

The frame figure counts from the first pixel beat to the last result, 53.4 ms
at 125 MHz and 56.5 ms at 118 MHz. The limit of 480 lane cycles a pixel
corresponds to 15.9 frames a second at 125 MHz and 15.0 at 118 MHz.

2 Pins
======

Every signal pin of a partition sits on its south edge, inside the 60 um gap
between the two south macros, on Metal2 and Metal4 in turn at a pitch of
0.48 um. The order runs from the write words in the west through reset, test
and clock to the result beats in the east. The top's pins are on Metal3 at a
pitch of 2.52 um. The receive stream, clocks, resets and test ports are on the
west edge, centred on the spine, and the result stream is on the east edge,
centred on the channel between the reorder macros.

The tables of this section are generated by ``scripts/handoff_tables.py`` from
the hand-off abstracts, timing views and scan reports of the runs that they
name, so they are changed by running the script again and never by hand.

.. include:: handoff_tables.rst

3 Supplies
==========

3.1 Nets and pins
-----------------

The design has one supply domain, with nets ``VDD`` (1.20 V nominal) and
``VSS``. The SRAM supply pins ``VDD!``, ``VDDARRAY!`` and ``VSS!`` are joined
to them inside each level. A partition's supply pins are its vertical
TopMetal1 straps, 2.2 um wide, one of each net every 30 um, with one more
``VDD`` strap at each end of the core. The top's supply pins are its
horizontal TopMetal2 straps, 10 um wide, one of each net every 60 um, with
``VSS`` 30 um above ``VDD``. The top adds no strap over a partition and joins
each partition through vias where its TopMetal2 straps cross the partition's
TopMetal1 pins. Section 2.3 counts the straps of the hand-off abstracts.

3.2 Feed model
--------------

The static IR drop of each level is analysed from the points through which
the level above feeds it, never from every strap at once. The 3% limit is
shared as 1.5% in the partition and 1.5% at the top, because the drops of the
two levels add (FLIM Lifetime Fitter: Specification, section 6.3).

The feed points of each level are listed below. Their counts are those of
the feed files of the sign-off configurations, written by
``scripts/feed_points.sh`` from the final databases of runs f14 and T8. The
project's own checks compare the files with the final databases, and they
agree with runs f15 and T9.

================= ==================================================== ========= =========
Level             Feed points                                          VDD       VSS
================= ==================================================== ========= =========
``flim_fitter``   both ends of every TopMetal2 strap at the die edge,   90        91
                  where the chip's supply ring on TopMetal2 joins it,
                  or the west end only where the keep-out cuts the
                  strap
``fit_partition`` every crossing of a top TopMetal2 strap over a        1,368     1,349
                  TopMetal1 pin, at partition y = 24.06 + 60k um for
                  ``VDD`` and 30 um above for ``VSS``
================= ==================================================== ========= =========

The crossings lie at the same partition rows in the R0 and MX copies, because
the spine (551.88 um) plus twice the offset of 24.06 um is a whole number of
strap pitches, so one set of feed points serves every copy. A chip that feeds
the top otherwise than from a ring on TopMetal2 at the die edge must analyse
the top's drop again.

The power and static IR drop of release 2.3's runs at 8.000 ns, from their
whole sign-off runs (partition run r21, top run R8), are listed below, with
the power of release 1.0's runs f15 and T9 at 8.474 ns beside them. Power is
that of the bench's workload at the typical corner, and the top's figure
holds each partition at its own. The sum of the levels is the top's drop at
a partition plus the partition's own, from ``scripts/ir_rails.py``.

================= ============ ============ ============ ============ ============
Level             Power, mW    VDD drop     VSS drop     Limit        Power, mW
                  (r21, R8)    (r21, R8)    (r21, R8)                 (f15, T9)
================= ============ ============ ============ ============ ============
``fit_partition`` 97.2         0.057%       0.050%       1.5%         95.8
``flim_fitter``   433.6        0.428%       0.326%       1.5%         425.3
both levels                    0.485%       0.376%       3%
================= ============ ============ ============ ============ ============

4 Clocks
========

4.1 Clocks and modes
--------------------

The two clocks are asynchronous to each other and are listed below. Every
path is timed at each corner with a derate of 0.95 on early and 1.05 on late
cell and net delays, and hold uncertainty is 50 ps on both clocks. Setup is
signed off at the slow corner and hold at the slow and fast corners.

========== ======== ========== ================= ========== ===================================
Clock      Rate     Period     Setup uncertainty Shift mode Reaches
========== ======== ========== ================= ========== ===================================
``clk``    125 MHz  8.000 ns   0.25 ns           40 ns      core, every partition, reorder macros
``rx_clk`` 100 MHz  10.0 ns    0.30 ns           40 ns      FIFO write side, receive synchronizers
========== ======== ========== ================= ========== ===================================

The limit of the core period is 8.474 ns (118 MHz). The SDCs take the period
from ``CORE_PERIOD_NS``, 8.000 ns unless given, and are otherwise the same at
both grades.

4.2 Partition clock latency
---------------------------

Each partition's ``clk`` pin is a sink of the top's tree, and its insertion
delay comes from the partition's hand-off views (section 2.4). The timing
views carry ``min_clock_tree_path`` and ``max_clock_tree_path`` on ``clk``.
The latest registers of the partition are those behind its useful-skew
buffers (``*skew_buf*``), which are delayed on purpose, so
``max_clock_tree_path`` lies above the arrival of the balanced registers
(0.35 ns above their mean on release 1.0's run f14). The top is therefore
balanced on a separate figure, the mean clock arrival at the partition's
registers with those behind a useful-skew buffer left out, which the
slow-corner view session writes as ``latency_mean_ns`` into
``fit_partition_clock.txt`` beside the views. In release 2.0 the clock-tree
stage puts at most 1% of a level's registers behind useful-skew buffers, and
no clock ECO adds more after routing.

4.3 Balance at the top
----------------------

The top's register tree is built from the ``clk`` port without the partition
and reorder macro pins. Each of those pins then takes a buffer chain of its
own from a root buffer beside the port, with a buffer at least every 400 um.
The chain to a partition is tuned so that its pin arrives ``latency_mean_ns``
before the mean clock arrival of the top registers that launch into or
capture from that partition, which puts the partition's balanced registers on
that mean. A reorder macro's chain arrives 1.20 ns before the registers that
feed the macro, for the macro's input hold. The balanced registers of each
level, and those of a partition against the top's mean, must stay within a
skew of 0.30 ns. The SRAM macros and the registers behind useful-skew buffers
are clocked apart from that budget on purpose. Hold across the partition
boundary is closed at the top, where the partition's view gives its real
clock latency.

5 Reset and test mode
=====================

Each reset is asserted asynchronously and released synchronously in its own
domain, and reaches the other domain through a two-stage synchronizer that
synchronizes its assertion as well as its release. ``rst_n`` and ``rx_rst_n``
must each be held low for at least 50 ns. A partition's ``rst_n`` is driven by
a register of the top's core reset synchronizer, and the partition times it as
a synchronous input (recovery and removal). The behaviour seen at the ports is
given in the FLIM Lifetime Fitter: Interface Specification, section 7.

The two modes are set by the test ports, as listed below. Clock gates are
``sg13g2_slgcp_1`` cells with their test enable on ``scan_en``, so every gate
is open during shift.

====== =========== ============= ==================================================================
Mode   ``scan_en`` ``test_mode`` Effect
====== =========== ============= ==================================================================
func   0           0             functional operation, resets through their synchronizers
shift  1           1             every flip-flop shifts, the reset synchronizers are bypassed, so
                                 ``rst_n`` and ``rx_rst_n`` drive every reset pin and the
                                 partitions' ``rst_n`` straight from the ports
====== =========== ============= ==================================================================

Both test ports must be held at 0 in functional use. In the shift mode the
tester holds both resets steady.

6 Scan chains
=============

Every flip-flop is a scan flip-flop (``sg13g2_sdfrbp_1``, scan data ``SCD``,
scan enable ``SCE``), clocked on the rising edge. The chains are kept per
clock domain and stitched by location, and no chain ends on the first stage of
a synchronizer. Each partition has two chains on ``clk``. The top has eleven.
Chains 0 to 7 run through the partitions, two each in the order of
``u_part0`` to ``u_part3``, chains 8 and 9 through the top's core-clock
registers and chain 10 through its receive-clock registers. Chains are
shifted with ``scan_en`` and ``test_mode`` at 1 and both clocks at 40 ns. The
lengths and ports are given in section 2.5, and the first and last flip-flop
of every chain in the views' ``LEVEL_scan.txt``.

7 Keep-out, channels and blockages
==================================

The regions of the die that the top keeps free are listed below in die
coordinates (um) of run R8.

================================= ========================================= ======================================
Region                            Position                                  Rule
================================= ========================================= ======================================
keep-out of the process monitor   (4,315.20, 2,603.04) to                   no cell, wire or strap on any layer
                                  (4,615.20, 2,903.04), 300 x 300 um
channel between the columns       x 2,147.52 to 2,177.52, both rows         wires only, no cell
spine                             y 1,175.58 to 1,727.46 (146 rows)         top logic, signals up to TopMetal1
east column                       x 4,314.96 to 4,615.20                    reorder macros, result output
                                                                            registers, signals up to TopMetal1
each partition                    its outline and 3 um beyond on TopMetal1  no top signal wire, no top strap below
                                                                            TopMetal2
================================= ========================================= ======================================

The top's core is inset from the die edge by 10.08 um on the west and east
and by 11.34 um on the north and south. A partition's abstract obstructs
Metal1 to TopMetal1 over its core (section 2.3), and the top's TopMetal2
straps cross it freely. Each SRAM macro keeps a halo of 6 um free of cells at
both levels.

8 Port budgets
==============

8.1 Reference
-------------

Every input and output delay is counted from the mean clock arrival at the
registers of the level, as the built clock tree gives it, and not from the
clock port. The minimum delay of every port is 0.0 ns. Every input is driven
by ``sg13g2_buf_4``, and every port is captured or driven by a register next
to its pin. The fanout limit is 8. The budgets are derived in the FLIM
Lifetime Fitter: Specification, section 7.

8.2 Top
-------

The top's ports are budgeted as listed below.

============================================ ========== ========= ========= =========
Ports                                        Clock      Direction func, ns  shift, ns
============================================ ========== ========= ========= =========
``rx_tdata``, ``rx_tvalid``, ``rx_tlast``    ``rx_clk`` input     4.5       4.5
``rx_tready``                                ``rx_clk`` output    5.0       5.0
``res_tready``                               ``clk``    input     4.2       4.2
``res_tdata``, ``res_tvalid``, ``res_tuser`` ``clk``    output    3.8       3.8
``scan_in[9:0]``, ``scan_out[9:0]``          ``clk``    both      1.0       10.0
``scan_in[10]``, ``scan_out[10]``            ``rx_clk`` both      1.0       10.0
============================================ ========== ========= ========= =========

Outputs are loaded with 10 fF. The budgets are the board's and are the same
in ns at both grades. The raw resets ``rst_n`` and ``rx_rst_n`` are
asynchronous to both clocks. Their paths are bounded by
``set_max_delay -ignore_clock_latency`` at the core period in the func mode
(8.000 ns at 125 MHz, 8.474 ns at 118 MHz) and 40 ns in the shift mode, and
carry no hold check. The crossings of the receive FIFO (the Gray pointers, the
read-side release and the FIFO words) are bounded the same way at the core
period in both modes, without a hold check.

8.3 Partition
-------------

The partition's ports are budgeted as listed below, all on ``clk``, with the
same figures in ns as in release 1.0. Of the 8.224 ns left of the period after
setup uncertainty, the partition's SDC gives 4.2 ns to the top, which needs
about 2.05 ns of it.

====================================================== ========== ============ ============
Ports                                                  Direction  func, ns     shift, ns
====================================================== ========== ============ ============
``bw_valid``, ``bw_op``, ``bw_addr``, ``bw_data``      input      4.2          4.2
``bw_side_free``                                       output     4.2          4.2
``pr_ready``                                           input      4.2          4.2
``pr_valid``, ``pr_data``, ``pr_last``                 output     4.2          4.2
``rst_n``                                              input      4.2          4.2
``scan_in``                                            input      4.2          20.0
``scan_out``                                           output     4.2          20.0
====================================================== ========== ============ ============

Outputs are loaded with 20 fF.

9 Read-bus paths
================

The macro's clock-to-output at the slow corner is 6.4 to 6.8 ns of the
8.474 ns period, which leaves about 1.0 ns for the access path (about 0.5 ns at
8.000 ns), so every data-out register sits within about 100 um of its macro's
pins with nothing but wire before it, and a data-out net carries no more than
about 300 um of wire. The read bus then has a full cycle from the data-out
registers to the select register across the band, and the lane's operand
register takes the select register's word in the next cycle. The macros are
clocked early for their input hold, which also lengthens the access path's
budget.

``scripts/read_bus_paths.sh`` times each macro of a level at the slow corner
from the final database and its slow extraction, in three stages:

* access, from the macro's clock through ``A_DOUT`` to its data-out registers,
* bus, from those registers to the D pins that they reach, which are the
  select registers in the partition and the result queue at the top,
* next, from those registers to the D pins or output ports that they reach,
  which are the lane's registers that take the word in the partition and the
  result stream's output registers at the top.

It writes ``read_bus_fit_partition.txt`` and ``read_bus_flim_fitter.txt``
(``--out``, by default ``build/read_bus``), each with a summary of every stage
of every macro and the full path of each macro's access stage, and
``read_bus_LEVEL_stages.rpt`` with the full path of every stage. The worst
setup slack of each stage on the final databases of release 2.3's runs r21
and R8, at 8.000 ns, is listed below in ns. The next stage in the partition
is the lane's own path from the select register and is shared by the four
macros.

============================================= ============ ============ ============
Macro                                         access       bus          next
============================================= ============ ============ ============
``u_bank_ctrl.u_bank_s0_h0.u_macro``                 1.164        5.623        0.046
``u_bank_ctrl.u_bank_s0_h1.u_macro``                 1.175        5.638        0.046
``u_bank_ctrl.u_bank_s1_h0.u_macro``                 1.212        5.199        0.046
``u_bank_ctrl.u_bank_s1_h1.u_macro``                 1.066        5.344        0.046
``u_reorder_buf.u_rob_even.u_macro``                 1.538        5.475        5.374
``u_reorder_buf.u_rob_odd.u_macro``                  1.501        5.550        5.374
============================================= ============ ============ ============

The worst access path of each level is excerpted below. The macro's clock
leads its data-out register's by 0.36 ns in the partition and 0.85 ns at
the top, because the macros are clocked early for their input hold, and the
access path gains that lead.

.. code-block:: text

   run r21, fit_partition, slow corner
     1.407 ^ u_bank_ctrl.u_bank_s1_h1.u_macro/A_CLK
     8.213 ^ u_bank_ctrl.u_bank_s1_h1.u_macro/A_DOUT[45]       (6.806 clock to output)
     8.213 ^ u_bank_ctrl.g_side_regs[1].g_half_regs[1].dout_q[45]/D
     9.763 ^ u_bank_ctrl.g_side_regs[1].g_half_regs[1].dout_q[45]/CLK
     9.280   data required time (after 0.25 uncertainty and 0.328 setup)
     1.066   slack (MET)

   run R8, flim_fitter, slow corner
     2.446 ^ u_reorder_buf.u_rob_odd.u_macro/A_CLK
     9.217 ^ u_reorder_buf.u_rob_odd.u_macro/A_DOUT[59]        (6.771 clock to output)
     9.217 ^ u_reorder_buf.data_out[123]/D
    11.297 ^ u_reorder_buf.data_out[123]/CLK
    10.718   data required time (after 0.25 uncertainty and 0.328 setup)
     1.501   slack (MET)

10 Rebuilding
=============

Every result is rebuilt from the committed files, and a stage runs again when
the content of its inputs changes. The routing and ECO stages run at eight
threads (``PART_THREADS``, ``TOP_THREADS``) and must stay there, because the
router's result depends on the thread count. The top's view sessions of
``make handoff`` run at two (``HANDOFF_THREADS``). ``make handoff
HANDOFF_NO_BUILD=1`` collects what the build folders hold without rebuilding
either level, and ``HANDOFF_RUNS="fit_partition=NAME flim_fitter=NAME"``
names the runs in the manifest. The tables of section 2 are written by
``python3 scripts/handoff_tables.py --part-run NAME --top-run NAME`` from the
default build folders.

The steps of release 1.0's runs f15 and T9 are listed below with their wall
times on the build machine (15 cores), where other runs went on beside most
of them.

=============================================== ============================================================= ======= ==========
Command                                         Result                                                        Threads Wall time
=============================================== ============================================================= ======= ==========
``make finish-part abstract-part``              the partition from RTL to GDS, extraction and its views       8       59 min
``signoff run signoff/fit_partition.toml``      the partition's whole sign-off run                            7       39 min
``make finish-top``                             the top from synthesis to GDS against the partition's views   8       28 min
``make finish-top``, electrical stage again     the electrical rounds (four) and finishing                    8       14 min
``signoff run signoff/flim_fitter.toml``        the top's whole sign-off run, extra DRC rules included        9       49 min
``scripts/own_checks.sh``                       the 25 own checks of both levels                              1 to 8  29 min
``make handoff``                                the top's views, netlists with supply pins, ``MANIFEST.txt``  2       1 min
``scripts/read_bus_paths.sh``                   the figures of section 9, each level                          2       under 1 min
=============================================== ============================================================= ======= ==========

``make signoff`` runs the same steps in one command. Its whole time was not
measured, since the runs above were started one by one.

11 Open items
=============

The items below stood open at the hand-off of release 1.0 (runs f15 and T9),
each with its cause.

* The partition's setup margin is +0.039 ns at sign-off (runs f14 and f15).
  It was reached by the clock ECO from -0.246 ns at the routed database,
  because the update unit's table registers, about 40 gates behind the lane's
  result registers, miss at the tree stage by up to 0.17 ns.
* 935 of the partition's 6,830 registers stand behind useful-skew buffers of
  the tree stage (25) and of the clock ECO (910). They are delayed on purpose
  and are kept out of the 0.30 ns skew budget of the balanced registers, so
  the spread over every register is 0.398 ns.
* The top's electrical stage converges by repeated rounds: each reroute took
  one more reorder write-data net from under its 300 fF limit to 320 to
  330 fF, and the fourth round of run T9 found nothing to repair. The nets
  are left within a few percent of the limit by the routing stage's repair
  on estimated wires.
* The top's registers are clocked 3.37 to 3.57 ns after the ``clk`` port,
  since the register tree starts behind 14 delay buffers so that the chains
  to the east partitions can reach their targets. The statement of work sets
  no limit on it.
* The spine was kept at 146 rows (551.88 um). Lowering it was not tried.

Release 2.0 sets a target against each of the first four items, as listed
below. Whether the runs of release 2.0 meet them is recorded in their run
records.

================================ ============================== ==============================================
Item                             Release 1.0                    Release 2.0 target
================================ ============================== ==============================================
Partition setup closure          +0.039 ns, reached by the      closed at the cause of each path without a
                                 clock ECO from -0.246 ns       post-route clock ECO at either level, leaving
                                                                placement with at least the measured loss to
                                                                extraction (+0.15 ns in the partition,
                                                                +0.30 ns at the top), confirmed at global
                                                                route
Registers behind useful-skew     935 of 6,830 in the partition  at most 1% of a level's registers, at the
buffers                                                         clock-tree stage only
Electrical repair at the top     four rounds                    routing repair that keeps 10% margin under
                                                                each capacitance and slew limit
Clock arrival at the top's       3.37 to 3.57 ns after ``clk``  at most 2.8 ns after ``clk`` at the slow corner
registers
================================ ============================== ==============================================

12 Release 1.1
==============

Release 1.1 is the minimum-count ECO on the routed databases of release 1.0
(partition run m2 on run f15, top run M5 on run T9, record in
``runs/eco_min_count.rst``). Releases 1.0 and 1.1 are built from commit
``a33edf5``, where ``make signoff`` builds release 1.0 and then applies the
ECO of release 1.1 to its routed databases. For the chip release 1.1 changes
the following against release 1.0.

* No pin, pin shape, pin order, outline, keep-out or supply of either level
  changes, and no start cell moves.
* Register 0x08 ``MIN_COUNT`` and the status 3, passes 7 result of a pixel
  below it are new (Interface Specification, sections 4 and 5.1).
* The partition holds 22 more scan flip-flops on three new leaf buffers of
  its ungated tree, in the chain that enters ahead of
  ``u_update.next_step[13]``, which is 22 flip-flops longer. The top's 22 new
  flip-flops join the chain ahead of ``u_cfg_regs.threshold[1]``.
* The partition's setup margin is +0.003 ns (release 1.0: +0.039 ns), and
  its views are written again from run m2 (``build/eco/fit_partition/views``).
* The partition's abstract now gives each pin ``ANTENNAGATEAREA`` (inputs) or
  ``ANTENNADIFFAREA`` (outputs) from the patched netlist
  (``scripts/lef_antenna.py``). The top's ECO repaired the nets across the
  edges that then broke the rule with antenna diodes.
* The bank map, the macros and the bank read latency are unchanged. At
  commit ``a33edf5``, ``make handoff`` collects release 1.0's views, and the
  views of release 1.1 stand in ``build/eco``.

13 Release 2.0
==============

Release 2.0 is rebuilt from RTL with release 1.1's function in the sources,
and without a clock ECO after routing, for the 125 MHz grade (8.000 ns). The
grade closed once synthesis mapped the one-cycle products for delay (FLIM
Lifetime Fitter: Release 2.0 Runs, section 1.1); it was first built at
118 MHz, which ``CORE_PERIOD_NS=8.474`` still gives. It replaces releases 1.0
and 1.1 for new builds.
For the chip it changes the following against release 1.1.

* The core clock is 125 MHz (8.000 ns), against 118 MHz in release 1.1
  (section 4.1). The frame rates of both grades are given in section 1.4.
* The result stream and registers are those of release 1.1, and every result
  equals that of release 1.1's model in every bit.
* No pin, pin order, outline, keep-out, grid or supply of either level
  changes, and the die of each level is that of release 1.0. The macros stay
  where release 1.0 placed them (FLIM Lifetime Fitter: Bank and Macro Map,
  section 3).
* The bank read latency (4 cycles) and the Newton turnaround (16 cycles) are
  unchanged.
* The port budgets are unchanged in ns at both levels. The bounds of the
  resets and of the receive FIFO's crossings follow the core period
  (section 8.2).
* There is no clock ECO. The stage after routing only resizes cells and
  repairs hold, slew and capacitance. ``make handoff`` collects the views of
  the full rebuild, and the tables of section 2 are written again from its
  runs.

14 Release 2.2
==============

Release 2.2 widens the amplitude A of the fit from U16.4 to U20.4 and is
rebuilt from RTL at 125 MHz (8.000 ns) as partition run r20 and top run R6
(FLIM Lifetime Fitter: Release 2.2 Runs). A had saturated at 65,535
counts, so pixels with peak bins above about 50,000 counts came out up to
several percent short with status 0. Release 2.1 had repaired e-bar (U6.14)
in the same way. For the chip release 2.2 changes the following against
release 2.1.

* The result word of a pixel whose fit passes an amplitude of 2^16 counts
  or more differs from release 2.1's, in its lifetime, status or pass
  count; its amplitude field still saturates at 65,535. Every other result
  equals release 2.1's, and every result equals that of release 2.2's model
  in every bit. The result format, the stream and the registers are
  unchanged.
* The partition is one row taller (2,137.44 x 1,164.24 um) and the die
  7.56 um taller (4,615.20 x 2,903.04 um, section 1.1). The north row of
  partitions, the spine and the keep-out move up with it (section 7 and the
  Bank and Macro Map). The pins of both levels, the grid, the supplies, the
  port budgets and the clocks do not change.
* The bank read latency (4 cycles) and the Newton turnaround (16 cycles)
  are unchanged.
* The partition's views are those of run r20, and the tables of section 2
  are written again from runs r20 and R6.

15 Release 2.3
==============

Release 2.3 is release 2.2 with antenna diodes that the drawn layout needs,
built as partition run r21 and top run R8 (FLIM Lifetime Fitter: Release 2.3
Runs). Sign-off's antenna check does not count the wire inside an SRAM, which
takes up to 70.2 of the kit's ratio limit of 200 on an input, nor the wiring
inside a partition. For the chip release 2.3 changes the following against
release 2.2.

* Each level puts an ``sg13g2_antennanp`` beside every SRAM input that logic
  drives, just off the macro's pin edge: 304 in each partition, 186 at the
  top's reorder macros. The top keeps a diode beside every partition input
  and every top gate that a partition output drives (580).
* The partition's LEF abstract gives each input pin its gate area
  (``ANTENNAGATEAREA``) and no pin any diffusion (``ANTENNADIFFAREA``): a
  diode behind an input, or the driver behind an output, joins the pin only
  through the partition's own wiring. A level that places the partition
  must protect each net across its edge with its own diodes, beside the
  partition's inputs and beside every gate that its outputs drive.
* The kit's antenna deck, read so that a driver or diode counts only from
  the layer on which metal joins it (``scripts/strict_antenna.sh``), finds
  no marker on the top's GDS of run R8, the partitions merged in (36 min).
* The function, pins, floorplan, grid, supplies, clocks and port budgets do
  not change. The partition's views are those of run r21, and the tables of
  section 2 are written again from runs r21 and R8.
