.. ===========================================================================
.. specification.rst : FLIM fitter specification, floorplan and clocking
.. ===========================================================================

=========================================
FLIM Lifetime Fitter: Specification
=========================================

1 Design
========

The fitter estimates a fluorescence lifetime for every pixel of a 256 x 256
SPAD sensor. Pixel histograms arrive on a 32-bit valid/ready stream in the
receive clock domain (``rx_clk``, 100 MHz), cross into the core clock domain
(``clk``, 125 MHz) through an asynchronous FIFO, and are parsed and dispatched
to four identical hardened partitions (``fit_partition``, instances
``u_part0`` to ``u_part3``). Each partition stores pixels in a ping-pong
histogram bank and fits them by Newton iterations on a recursive
IRF-convolved mono-exponential model. Results return to the top
(``flim_fitter``), where a reorder buffer restores arrival order before they
leave on the 64-bit result stream.

Release 2.0 has the function of release 1.1, rebuilt from RTL without a
clock ECO after routing, and is built at the 125 MHz speed grade (8.000 ns,
section 7.6). The 118 MHz grade of releases 1.0 and 1.1 stays available.

The block is implemented on IHP SG13G2 and closed at the slow corner
(1.08 V, 125 C) with 5% OCV, with hold also checked at the fast corner. It
holds about 84,000 cells and 18 single-port SRAMs of 512 x 64 bits
(``RM_IHPSG13_1P_512x64_c2_bm_bist``): four per partition and two in the
reorder buffer. The 1024 x 64 macro of the earlier architecture is withdrawn,
and no netlist instantiates it.

The ports, packet formats, registers and ordering rules are given in the
interface specification (``doc/interface.rst``). This document gives the
algorithm, the units, the schedule, the clocking and the physical plan, with
the main sizes and margins derived.

2 Units
=======

2.1 Top level
-------------

The top holds the units below, in data-flow order.

=================== ==========================================================
Unit                Function
=================== ==========================================================
``rx_fifo``         Asynchronous FIFO, 33 bits (data and last) by 16 words,
                    Gray pointers through three-stage synchronizers
``pkt_parser``      Checks framing and length, splits pixel, configuration,
                    register-read, flush and IRF-table packets, counts errors
``cfg_regs``        Register map, IRF table staging and broadcast
``dispatcher``      Fills one partition's free bank side at a time, assigns
                    sequence tags and credit, closes sides
``result_collect``  Arbitrates the four partition result ports into the
                    reorder buffer
``reorder_buf``     Two 512 x 64 SRAMs (even and odd slots, 1,024 entries), a
                    valid bit per slot, data-out registers at the macros' pins
``res_out``         Drives the result stream from the reorder buffer
=================== ==========================================================

2.2 Partition
-------------

Each partition holds the units below. Every partition port is registered
inside the partition, in both directions.

=================== ==========================================================
Unit                Function
=================== ==========================================================
``part_ctrl``       Write-word decode, bank word assembly, configuration
                    copy (IRF table of 60 x 16 bits, bin width, threshold,
                    iteration limit, minimum count from release 1.1), side
                    states, lane jobs, result queue
``bank_ctrl``       Four 512 x 64 SRAMs, one clock gate per side, the read
                    pipeline to the lanes
``fit_lane``        ``LANES`` instances. Four interleaved pixel slots, the
                    per-bin model, reciprocal and accumulation, the seed sums
``update_unit``     One divider, one logarithm unit and one exponential unit
                    shared by every slot, each behind a fixed-priority issue
                    arbiter
=================== ==========================================================

2.3 Configuration path
----------------------

``cfg_regs`` applies an IRF table, or a write of a register that the
partitions use, in three steps. The dispatcher closes every partly filled
side, ``cfg_regs`` waits until no partition holds a pixel, and the value is
then sent to all four partitions at once as configuration words
(``bw_op`` = 3). ``part_ctrl`` keeps its own copy of each value. The apply
maps the top's registers to partition addresses as below.

================= ================== ========== ============
Register          Partition address  Data bits  From release
================= ================== ========== ============
IRF table         0 to 59            16         1.0
0x01 BIN_WIDTH    64                 16         1.0
0x02 THRESHOLD    65                 16         1.0
0x03 ITER_LIMIT   66                 3          1.0
0x08 MIN_COUNT    67                 22         1.1
================= ================== ========== ============

The configuration data path from ``cfg_regs`` to the dispatcher is 16 bits
wide in release 1.0 and 22 bits from release 1.1. In release 1.0 a write of
0x08 does not reach the partitions. Release 1.1 makes three changes together:
0x08 joins the applied registers, it gets its own target (67) and the data
path is widened. The target decode gives the iteration limit to any applied
address that it does not name, so 0x08 without its own target would set every
iteration limit, and a 16-bit path would cut the minimum to its low 16 bits.

3 Fit algorithm
===============

3.1 Model
---------

A pixel holds 60 bins of counts :math:`h_b`, a background :math:`B` per bin
and an IRF shift :math:`k`. The IRF table :math:`I_j` (60 entries) is shared by
every pixel and is normalized by the host to a unit sum. The model of bin
:math:`b` is

.. math::

   m_b = A\,c_b + B, \qquad c_b = d\,c_{b-1} + I_{b-k}, \qquad d = e^{-s}

where :math:`s` is the decay rate in nats per bin (the lifetime is
:math:`\tau = W / s` for a bin width :math:`W`) and :math:`A` the amplitude.
The derivative of :math:`c_b` with respect to :math:`-s` follows the
recursion :math:`e_b = d\,(e_{b-1} + c_{b-1})`, so the model and its
derivative both advance one bin with one multiplication each.

3.2 Newton iteration
--------------------

The fit maximizes the Poisson log-likelihood in :math:`s`, with the amplitude
profiled out. For a sum-normalized model the derivative of :math:`m_b` along
the profile is :math:`A\,\tilde e_b` with
:math:`\tilde e_b = e_b - \bar e\,c_b` and :math:`\bar e = \sum e_b / \sum c_b`.
Each pass over the histogram accumulates

.. math::

   g = \sum_b (h_b / m_b - 1)\,\tilde e_b, \qquad
   F = \sum_b \tilde e_b^{\,2}\, A / m_b, \qquad
   C = \sum_b c_b, \qquad E = \sum_b e_b

and the update unit then takes the Fisher-scoring step
:math:`\Delta s = -g / F`, clamps :math:`s` to :math:`[S_{min}, S_{max}]`,
forms the new decay factor :math:`d = e^{-s}`, and updates the amplitude to
:math:`A = N' / C` corrected to first order for the step
(:math:`A \leftarrow A\,(1 + \Delta s\,\bar e)`), where :math:`N'` is the
background-free count. :math:`\bar e` comes from the same pass and is used in
the next one. The pass stops when :math:`|\Delta s|` is at or below the
threshold (converged) or the pass count reaches the iteration limit.

3.3 Seed
--------

The seed pass sums the early bins (0 to 29) and the late bins (30 to 59). A
pixel with a zero early or late sum is not iterated and leaves with the no-fit
status. Otherwise the seed rate is :math:`s_0 = \ln(E_{early}/E_{late}) / 30`,
or :math:`S_{min}` (the longest lifetime) when the early sum does not exceed
the late sum. The seed amplitude is :math:`N'(1 - d_0)`, and the seed
:math:`\bar e` is :math:`d_0 / (1 - d_0)`.

From release 1.1 a pixel whose early and late sums together are below the
minimum count (MIN_COUNT) is not seeded or iterated either. The minimum count
is judged before the zero sums (section 4.3).

3.4 Fixed-point formats
-----------------------

The reference model (``model/fit_arith.py``) is the bit-exact definition of
the arithmetic, and the RTL matches it in every bit. All shifts truncate
towards minus infinity. The formats are listed below (U is unsigned, S two's
complement, integer and fraction bits).

============== ========= ===================================================
Quantity       Format    Note
============== ========= ===================================================
h              U16       bin count
B              U12.4     background per bin
I              U0.16     IRF entry, zero for :math:`b - k < 0`
s              U2.16     clamped to [256, 262143], that is 1/256 to 4 nats
d              U0.18     below one because :math:`s \ge S_{min}`
A              U20.4     saturating. Products take A in 20 bits: A itself
                         below 2^16 counts, A in whole counts from 2^16
                         counts up
c              U1.17     saturating
e              U6.14     saturating
ẽ              S6.14     saturating, which only an IRF summing beyond one
                         can reach
m              U20.4     saturating, and clamped to at least one LSB before
                         the reciprocal
1/m            U1.16     mantissa and exponent, table of 64 and one
                         Newton-Raphson step
h/m            U8.12     saturating
A/m            U12.12    saturating
g              S36       sum of 60 terms in units of 2^-14
F              U40       sum of 60 terms in units of 2^-14
C              U7.17
E              U12.14
ē              U6.14     saturating. E/C stays below 60 bins, and the seed
                         d/(1 - d) saturates above 64 bins
N'             U22.4     16 x (early + late) - 60 x B, at least zero
============== ========= ===================================================

The shared units compute the functions below. Each accepts one operation a
cycle and has a fixed latency.

================ ============================================= ============
Unit             Function                                      Latency
================ ============================================= ============
divider          min(a / b, 2^20 - 1), 2^20 - 1 for b = 0;       10 cycles
                 a of 52 bits, b of 40 bits, two quotient bits
                 a stage
logarithm        log2 of a 22-bit count in U5.16: leading-one   3 cycles
                 position and a 64-entry table with linear
                 interpolation
exponential      :math:`2^{18} e^{-s}` in U0.18: a multiply by  3 cycles
                 log2(e), a 64-entry table with linear
                 interpolation and a shift
reciprocal       64-entry table and one Newton-Raphson step     3 cycles
                 (inside each lane)
================ ============================================= ============

3.5 Result
----------

The lifetime is :math:`\tau = \min(65535, W \cdot 2^{16} / s)` in ps, with
:math:`W` the bin width register, and the amplitude is :math:`A` in counts,
saturated to 16 bits. The status is 0 (converged), 1 (iteration limit
reached), 2 (clamped: the final rate is :math:`S_{min}` or :math:`S_{max}`)
or 3 (no-fit). A fit that ends at the clamp reports status 2 even if its last
step was below the threshold.

The fit was tried on the reference model with a Gaussian IRF (centre bin 3,
sigma 1 bin), THRESHOLD 16 and ITER_LIMIT 7, on histograms of 60,000 counts
with no background. The results are given below.

- Noiseless lifetimes of 5 to 40 bins, in steps of 0.25 bins, converged in
  two or three passes to within 0.1% of the true value, all with status 0.
  The model's own tests repeat this trial, and the bench's corner case sends
  its 141 pixels.
- Noiseless lifetimes of 2.75 to 256 bins converged in two or three passes to
  within 1%, with status 0. Above 64 bins the seed's ē saturates, and the
  first pass corrects it.
- Below 2.54 bins the late half of the window holds no count, so the pixel
  leaves as a no-fit.
- The same lifetimes of 5 to 40 bins, scaled to a peak bin of 65,000 counts,
  converged to within 0.2% with status 0 in two or three passes. With a
  Gaussian IRF of sigma 2 bins at centre bin 5 they converged to within
  0.44% with status 0 in two to four passes. Their amplitudes lie above
  2^16 counts. The model's tests repeat this trial, and the corner case
  sends its 282 pixels.
- With Poisson noise, 200 histograms at each of 5, 10, 20, 30 and 40 bins
  converged in three passes with status 0. The mean error was within 0.1% and
  the standard deviation 0.4% to 1.0%.

In the noiseless trial only A/m saturates below 64 bins, in the tail bins of
lifetimes under 6 bins where the model predicts less than 1/16 count. Without
that saturation, 6 of 966 lifetimes of 3 to 40 bins move by 1 ps.

Every saturating or clamped quantity of section 3.4, and the divider's
quotient, was checked over legal input by ``model/saturation_audit.py``. It
draws 31,000 pixels of the model's form, 25,000 noiseless and 6,000 with
Poisson noise: Gaussian IRFs of sigma 0.5 to 4 bins, box IRFs of 1 to 60
bins and Gaussians with an exponential tail, IRF shifts of 0 to 20,
lifetimes of 2.6 to 256 bins, backgrounds up to 4,000 counts a bin, 16-bit
bins and early + late sums below 2^22, half of them at 80 to 100% of the
largest legal scale. Each is fitted with this arithmetic and with every
saturation and clamp removed. Release 2.1's arithmetic, with A saturating at
2^16 counts, gives another lifetime or status on 10,455 of them, and this
arithmetic on 309:

- A/m, on 153. Its saturation weights F, so it sets the step and not the
  rate at which g is zero. Where both fits converge the lifetime moves by at
  most 0.19%; 14 pixels change status between 0 and 1, and 47 end at the
  iteration limit either way. It is kept.
- A in whole counts in the products, on 150. Where both fits converge the
  lifetime moves by at most 0.38%, on a pixel of 251 bins whose s moves by
  one LSB; one pixel changes status.
- Both of these, on 4, and neither alone, on 2, within 0.17%.

No other quantity changes a result by itself.

4 Partition operation
=====================

4.1 Bank map
------------

Each side of the ping-pong bank holds 64 pixel records in two macros. A record
is 16 words of 64 bits: word 0 is the header (pixel index, IRF shift,
background, sequence tag) and words 1 to 15 hold bins 4(w-1) to 4(w-1)+3, the
lowest bin in the low half-word. Record r, word w of side s is at address
{r[4:0], w} of macro (s, r[5]), as the table below gives.

================ ====== ========== ========================
Macro instance   Side   Records    Read by (LANES = 2)
================ ====== ========== ========================
``u_bank_s0_h0``  0     0 to 31    lane 0
``u_bank_s0_h1``  0     32 to 63   lane 1
``u_bank_s1_h0``  1     0 to 31    lane 0
``u_bank_s1_h1``  1     32 to 63   lane 1
================ ====== ========== ========================

With one lane, the lane reads both macros of the active side in turn. A side
is filled only while it is free, and read only while it is active, so the
single-port macros never see a read and a write in one cycle.

Half-words are joined in ``part_ctrl``, so a macro sees whole words only.
Every access of a pixel goes to the macro that holds its record, as the
table below gives.

=========================== ======================================== ===========
Step                        Words                                    Accesses
=========================== ======================================== ===========
Fill                        1 to 15 as the bins arrive, then 0       16 writes
Seed pass                   1 to 15                                  15 reads
Header claim                0                                        1 read
Each Newton pass            1 before the pass, 2 to 15 during it     15 reads
Turnaround after the last   1                                        1 read
pass
Lifetime                    0                                        1 read
=========================== ======================================== ===========

Word 1 of the first pass is read right after the header claim and that of
each later pass in the turnaround before it. The turnaround after the last
pass reads word 1 as well, and the lane does not use it. A fitted pixel of P
passes therefore makes 16 writes and 18 + 15P reads (124 accesses at six
passes), and a no-fit pixel takes only the fill, the seed pass and the header
claim, 16 writes and 16 reads. Each word of a record is written exactly once
a fill.

4.2 Bank read pipeline
----------------------

A bank read takes 4 cycles from the address register to the lane operand, the
limit being 4. The stages are the address register, the macro access, the
data-out register at the macro's pin edge, the half and side select register,
and the bin select into the lane's operand register. Nothing but wire lies
between ``A_DOUT`` and the data-out register, because the macro's
clock-to-output (6.4 to 6.6 ns at the slow corner) leaves about 1.0 ns of the
8.474 ns period, and about 0.5 ns of 8.000 ns (section 7.2).

4.3 Lane
--------

A lane interleaves four pixel slots, one slot a cycle, so each pixel advances
one bin every four cycles and a pass over 60 bins takes 240 cycles. The
recursion of :math:`c_b` and :math:`e_b` closes within those four cycles. Each
slot holds one 64-bit word register, so each bank word is read once a pass and
three quarters of the read cycles are free. The seed sums of the next group of
four pixels are read in those free cycles while the current group iterates.
The first group of a side has a seed pass of its own.

From release 1.1 the lane compares each pixel's early + late sum with
MIN_COUNT when a slot claims the pixel's header (``PIXEL_IDLE`` with
``read_header_now`` in ``fit_lane``). A pixel below the minimum goes straight
to its result as a no-fit with passes 7 (Interface Specification, section
5.1). It takes no pass, and its seed division is not requested. The decision
is taken at the header claim because the slot's register ``total`` holds the
pixel's settled sum by then. In the seed evaluation the sum is still being
formed, and ``total`` holds the previous pixel of that slot (X after a reset).
Each lane holds one 22-bit comparison for it.

4.4 Update unit and turnaround
------------------------------

After each pass a slot issues, in order, the step division
(:math:`|g| \cdot 2^{16} / F`, high priority) and the division
:math:`2^{36} / C` (low priority) to the divider, then the clamped rate to the
exponential unit. The Newton turnaround, from a slot's last accumulation to
its next pass's first bin, is designed for 16 cycles and is limited to 18
without contention: one cycle to the divider, 10 in the divider, one for the
add and clamp, three in the exponential unit and one to the lane. The
amplitude and :math:`\bar e` are needed a few pipeline stages after the first
bin, so the low-priority division is off the critical path.

The seed rate of a slot leaves the update unit four cycles after its product
with the constant ln 2 / 30 is formed: the product and its clamp end in a
register of their own, and three more registers complete one turn of the
lane's ring, so that the rate meets its slot at ring position 2 as the lane
expects. The seed is off the turnaround.

Each unit has a fixed-priority issue arbiter, and every slot waits on its own
ready flag. The four slots of a lane end their passes one cycle apart, so
their step divisions never collide. With two lanes a division can wait up to
four cycles behind the other lane's, and that pass is then as much longer,
since a pass has no spare cycles. In the two-lane workload run of the bench
the second lane runs 8 cycles behind the first, and every turnaround takes
exactly 28 cycles from the last bin.

4.5 Pass schedule
-----------------

A slot issues its 60 bins one every four cycles, so its last bin is issued
236 cycles after its first. The last bin's accumulation ends 12 cycles later,
and the slot issues the first bin of its next pass after the turnaround of
16 cycles (section 4.4). A Newton pass therefore takes 264 cycles, and the
four slots of the lane run one cycle apart. After the last pass the lifetime
division and the result take 16 cycles more. The slot claims its next pixel's
header 4 cycles after the result and issues that pixel's first bin 16 cycles
after the claim, once the seed :math:`\bar e` division has returned.

The schedule of one group of four pixels at six passes is given in the table
below for each ``LANES`` value.

=============================================================== ========= =========
Item                                                            LANES = 1 LANES = 2
=============================================================== ========= =========
Six Newton passes, each 236 issue + 12 drain + 16 turnaround     1,584     1,584
Lifetime division and result after the last pass                 16        16
Header claim and seed ē division of the next group               20        20
Seed of the next group, 64 reads in free read cycles             0         0
Seed pass of a side's first group (about 96 cycles), shared      6         12
over the side's groups (16 or 8)
Total per group of four                                          1,626     1,632
Cycles per pixel, against the limit of 480                       406.5     408
=============================================================== ========= =========

A side's fit time is 16 x 1,626 = 26,016 cycles with one lane and
8 x 1,632 = 13,056 cycles with two. A side of 64 records is 2,048 receive
beats, which take 20.48 us at the full receive rate, or 2,560 core cycles at
125 MHz (2,417 at 118 MHz), so all four free sides fill in 10,240 cycles.
The design relies on that fill time being shorter than a side's fit time,
which holds at both ``LANES`` values, so a lane never waits for a full side
in the sustained workload.

At 406.5 cycles per pixel, four lanes fit 1.23 million pixels a second at
125 MHz, which is 18.8 frames a second of 65,536 pixels, and 17.7 frames a
second at 118 MHz. The limit of 480 cycles gives 15.9 frames a second at
125 MHz and 15.0 at 118 MHz.

``make workload-long`` fits one whole frame of 65,536 pixels (seed 2001, six
passes each) on the RTL with one lane a partition and compares every result
with the model. It was run on the working tree after commit ``a33edf5`` with
release 1.1 folded in, and gave the figures below. The 118 MHz column is the
same bench run again with ``+period_ns=8.474``, because the make target fixes
the period at 8.000 ns. Both runs ended with ``BENCH PASS`` and no result
differing from the model.

=========================================== ================ ================
Figure                                      125 MHz          118 MHz
                                            (8.000 ns)       (8.474 ns)
=========================================== ================ ================
Lane cycles per pixel, best side             407              407
Lane cycles per pixel, sustained             406.4            406.4
Frame time, first pixel to last result       53.355 ms        56.512 ms
Frames a second over the frame               18.74            17.70
Frames a second, sustained                   18.77            17.72
=========================================== ================ ================

5 Clocks, resets and test
=========================

5.1 Clocks
----------

The clocks are listed below.

========== ========== ================= =================================
Clock      Period     Setup uncertainty Use
========== ========== ================= =================================
``clk``    8.000 ns   0.25 ns           core, every partition
``rx_clk`` 10.0 ns    0.30 ns           FIFO write side, receive resets
========== ========== ================= =================================

The core period is limited to 8.474 ns (118 MHz). Release 2.0 is built at
8.000 ns (125 MHz), and each level's sign-off configuration holds the goal of
at most 8.0 ns (section 7.6). The SDCs take the period from
``CORE_PERIOD_NS``, 8.000 ns unless given. Hold uncertainty is 50 ps on both. The clocks are
asynchronous. In the ``shift`` mode both run at 40 ns with ``scan_en`` and
``test_mode`` held at 1; in the ``func`` mode both are held at 0.

The core clock enters on the west edge and is built as one tree from the
top, each partition's clock pin being a sink whose insertion delay is the
mean clock latency of the partition's registers. The partition's slow-corner
view session writes that figure beside the views, leaving out the registers
that its useful-skew buffers delay, since the view's ``max_clock_tree_path``
is set by those (0.35 ns above the mean on release 1.0's run f14). ``rx_clk``
reaches only the FIFO write side and the receive-domain synchronizers.

At the top, the four partition pins and the two reorder macros each take a
chain of their own from a root buffer beside the clock port, with a buffer at
least every 400 um, and the register tree is built from the port without
them. A partition's pin is due that latency before the mean
arrival of the top registers that talk to it, and a reorder macro 1.20 ns
before the registers that feed it (section 7.3). The east partitions lie
about 3.5 mm from the port, and their shortest chains arrive after that
target, so the register tree starts behind buffers beside the port until
every chain can reach its target. In release 1.0 that put the top's registers
3.4 to 3.6 ns after ``clk``. Release 2.0 targets a clock arrival at the top's
registers of at most 2.8 ns after ``clk`` at the slow corner.

In the partition, the tree builder balances the side-gated bank registers
against the lanes only coarsely. Once the tree is built, the registers of a
clock net that arrive more than 0.08 ns before the mean get a buffer ahead of
them, for up to three rounds, which held the partition's register skew to
0.251 ns over the balanced registers on run r21. Capture registers with under 0.10 ns of setup slack then get a
clock buffer (``sg13g2_buf_2``) in up to two rounds, where the paths that they
launch keep 0.25 ns after it and the hold paths into them keep 0.20 ns at the
worse corner before it. These are mainly the update unit's table registers, which end
paths of about 40 gates from the lane's result registers.

The skew budget of 0.30 ns (section 7.4) holds for the balanced registers of
each level. Two groups are late or early on purpose and stand apart from it:
the SRAM macros, clocked early for hold (section 7.3), and the registers
behind a useful-skew buffer (named ``*skew_buf*``), whose launch and hold
paths keep the reserves of the rule below. ``scripts/check_targets.py``
reports both groups separately.

Release 1.0 ran a clock ECO on each level's extracted layout after routing,
three rounds at the partition and one at the top. A register got a buffer
(``sg13g2_buf_2``, about 0.12 ns at the slow corner and 0.05 ns at the fast
one) ahead of its clock pin where it missed setup as a capture register, or
where its clock arrived more than 0.27 ns before the latest balanced
register, so that the skew stayed within 0.30 ns. The buffer went in only
where the paths that the register launches kept 0.25 ns after it and the
hold paths into it kept 0.05 ns after it at each corner. Release 2.0 runs no
post-route clock ECO of useful-skew buffers at either level. Each path is
closed at its cause, and the clock-tree stage may put at most 1% of a
level's registers behind useful-skew buffers.

From release 1.1 ``part_ctrl`` holds MIN_COUNT beside the other
configuration registers, on the ungated core clock. A configuration word
arrives only while the lanes and bank sides are idle and their gated clocks
are stopped, so a register behind either gate would lose the write. The ECO
of release 1.1 hung the new flip-flops on new leaf buffers of the ungated
clock, so that no existing leaf gained load and the balance that the clock
ECO reached was kept, and it kept setup and hold at or above zero at both
corners without a new useful-skew buffer (Design Review, section 5, row D1).
In release 2.0 these flip-flops are part of the sources and are built with
the rest of the tree.

5.2 Clock gates
---------------

Clock gates use ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper, with the
test enable on ``scan_en``. One gate serves each lane, and one serves each
bank side (its macros' clocks and its address, data and data-out registers).
Each enable comes from registers on ``clk`` and passes the gate's latch while
``clk`` is low, so a gated clock rises at the end of exactly those cycles in
which its enable is high, together with ``clk``.

A side is touched in a cycle in which the partition's input register holds a
bin or header half-word of that side (the cycle after the top drives it on
``bw_*``), in which the side is active, or in which it is activated. The
gates are enabled as the following table gives (``SIDE_HOLD`` = 3).

============ ============================================== ======================================
Clock        Enable high                                    Stopped, among other cycles
============ ============================================== ======================================
Bank side    the SIDE_HOLD + 1 = 4 cycles after each cycle  while the side is free and was last
             in which the side is touched                   touched 4 cycles ago or earlier, and
                                                            while it is closed and waits for its
                                                            partner side
Lane         from the cycle after its side is activated     while the lane holds no job, every
             until the cycle in which its last result of    slot is idle and its result register
             the job moves into the partition's result      is empty, and for a lane without a
             queue, without a gap                           share of the side
============ ============================================== ======================================

A closed side is activated in the cycle in which it is closed, or in the
cycle after its partner side is released when that side is active. An
active side is released six cycles after the last bank read request of its
lanes (``rd_valid``), once the lanes report their jobs done.

Counted at the macro pins, in ``clk`` edges, the rule gives the edges below.
W is an edge on which a macro of the side is written and R1 and R2 are the
first and last edges on which it is read in one active period. The half-words
of a bin word come in consecutive cycles while the receive FIFO holds the
packet's next beat, and those of a header always do.

=========================== ================================= ==================================
Event                       Side clock edges                  Lane clock edges
=========================== ================================= ==================================
Word write at W             W - 1 to W + 2 for the high half, none
                            W - 2 to W + 1 for a low half one
                            cycle earlier
Active period, R1 to R2     R1 - 6 to R2 + 9                  from R1 - 6, none before, without
                                                              a gap to at least R2 + 4
=========================== ================================= ==================================

No other edge of a side clock occurs, and a lane clock stops before the
reorder buffer stores the last result of its run.

The idle timeout (register IDLE_TIMEOUT = N, interface specification,
section 4) counts the cycles in which the parser holds no open or dropped
packet and no beat waits for it. Cycle 0 below is the cycle in which the
parser takes the last beat of a pixel, with the receive FIFO empty after it.

====== ========================================================================
Cycle  Event
====== ========================================================================
N + 1  the timeout fires, once an idle period
N + 2  the close request is pending, and the dispatcher sends the close word
       of the partly filled side
N + 4  the close word is in the partition's input register
N + 5  the side is closed (``bw_side_free`` low) and, with its partner side
       not active, activated
N + 6  the side clock runs again
====== ========================================================================

The pixel's header is written to its macro at the end of cycle 6. Counted at
the macro, the side clock therefore starts again N edges after that write
(for N of 4 and more it stops in between), and the side is read first
N + 6 edges after it. A header still being sent holds the close word back,
so after a pixel N = 0 acts as N = 1. A side whose partner is active waits
closed, with its clock stopped, until the partner is released.

The first packet after the timeout is taken in the cycle in which its first
beat reaches the parser, as after a shorter pause, when a pixel finds credit
and a free side. Only a pixel whose first beat arrives in cycle N + 2, while
the close request is pending, waits one cycle.

5.3 Resets
----------

Each reset is asserted asynchronously and released synchronously in its own
domain, and reaches the other domain through a two-stage synchronizer that
synchronizes its assertion as well as its release. ``test_mode`` bypasses the
synchronizers so that automatic test pattern generation controls the resets.
Both sides of ``rx_fifo`` and its pointer synchronizers are held in reset while
either reset is asserted. The Gray pointers pass three synchronizer stages,
one more than the reset, so a reader never acts on a pointer cleared by the
other domain before its own side is in reset. The behaviour seen at the ports
is given in the interface specification, section 6.

5.4 Scan
--------

Every flip-flop is a scan flip-flop (``sg13g2_sdfrbp_1``). Chains are kept per
clock domain and stitched by location, and no chain ends on a synchronizer's
first stage. Each partition has two chains (``scan_in[1:0]``,
``scan_out[1:0]``). The top has eleven: chains 0 to 7 run through the
partitions (two each), chains 8 and 9 through the top's core-clock registers
and chain 10 through the receive-clock registers. The flip-flops that the ECO
of release 1.1 adds at either level are scan flip-flops too, stitched into a
chain of their own clock domain, so the number of chains stays the same.

6 Floorplan
===========

6.1 Partition
-------------

Inside a partition, two macros sit side by side along each long edge, centred
on the partition's width. The north pair is placed at R0 with pins facing
down, the south pair at MX with pins facing up, and one band of standard cells
lies between them and in the columns beside them. The band holds the data-out
registers under each macro's pins, the lanes and update unit at the centre,
and ``part_ctrl``. The two macros of each row are 60 um apart, and the
partition's pins, all on its south edge, pass through that gap into the band.
Macros are never rotated by 90 degrees.

The core area comes from 52% utilization, taken as the scan netlist's
standard-cell area over the core area less the macro footprints. Its width and
height are solved so that four partitions fill the top's die (section 8.2),
and the floorplan script computes both from the synthesized netlist.

With the pair centred, the farthest read-bus bit lies about 1,200 um from the
select register at the band's centre. Macros at the four corners of the core
were also placed (release 1.0's run f13, placement only, at 8.474 ns): the
read bus then reaches about 1,450 um, and the worst setup slack after
placement was -0.506 ns against -0.138 ns for the centred pair, on the same
update-unit path. The centred pair is used.

6.2 Top
-------

All four partitions face a central horizontal spine that holds the top's
logic. The north row (``u_part0``, ``u_part1``) is placed at R0 with its pins
on the south edge, and the south row (``u_part2``, ``u_part3``) at MX with its
pins on the north edge. The rows are set flush west and 30 um apart, which is
the widest plain channel between partitions. A column 300 um wide east of the
partitions holds the 300 x 300 um keep-out for the chip's process monitor in
the northeast corner. The die is a rectangle of about 1.6:1. The reorder
buffer's two macros are stacked at the spine's east end, reaching into the
east column below the keep-out, facing each other, with their data-out
registers in the channel between them and the result output registers next to
the east pins. The pin gaps of ``u_part1`` and ``u_part3`` lie at partition x
of about 1,070 um, west of the stack, which starts at partition x 1,602 um.

The spine is 146 rows (551.88 um) high, so that the top's core stays on the
row grid with the partitions flush to it. It holds the top's 13,000 cells and
the 64-bit result and write buses of four partitions. Its height was not
lowered: the reorder stack with its channel and halos needs about 454 um, and
each 100 um of spine adds about 0.5 mm2 of die, which the goal of 14 mm2
allows.

The receive stream, clocks, resets and test ports are on the west edge, and
the result stream on the east edge below the keep-out.

6.3 Layers and grid
-------------------

Partitions route signals on Metal1 to Metal5. Their grid is Metal1 rails,
Metal5 straps over the macros that cross their Metal4 supply pins, and
vertical TopMetal1 straps (2.2 um, one of each net every 30 um) that are the
partition's supply pins. The top routes signals up to TopMetal1 in the spine
and the east column, never over a partition. Its TopMetal2 straps carry power
and join the partitions' TopMetal1 pins.

The 3% static IR-drop limit is shared as 1.5% in the partition and 1.5% at the
top, because the drops of the two levels add. Each level's drop is analysed
from the points through which the level above feeds it, never from every
strap at once:

* The top is fed by a supply ring of the chip at the die edge on TopMetal2.
  Its horizontal TopMetal2 straps (10 um wide, one of each net every 60 um)
  run from the west to the east edge, and each is fed at both ends, or at its
  west end only where the keep-out cuts it. The feed points are the strap
  ends.
* A partition is fed where the top's TopMetal2 straps cross its TopMetal1
  pins, through the top's vias. The VDD straps cross every partition at
  partition y = 24.06 + 60k um and the VSS straps 30 um above, in both
  orientations, because the spine (551.88 um) plus twice that offset is a
  whole number of strap pitches. The feed points are the crossings.

The feed points are written by ``scripts/feed_points.sh`` from each level's
database into ``signoff/fit_partition_feed.toml`` and
``signoff/flim_fitter_feed.toml``, which the sign-off configurations include,
and the project's own checks compare them with the final databases.

7 Timing budgets
================

7.1 Ports
---------

The top's ports are budgeted as follows, all at the slow corner with 5% OCV.

======================================= ========== ===================
Ports                                   Clock      Budget
======================================= ========== ===================
``rx_tdata``, ``rx_tvalid``,            ``rx_clk`` input delay 4.5 ns
``rx_tlast``
``rx_tready``                           ``rx_clk`` output delay 5.0 ns
``res_tdata``, ``res_tvalid``,          ``clk``    output delay 3.8 ns
``res_tuser``
``res_tready``                          ``clk``    input delay 4.2 ns
======================================= ========== ===================

Every input port is captured and every output port driven by a register next
to its pin. The budgets are the board's and stay the same in ns at both speed
grades.

7.2 SRAM read
-------------

The macro read path leaves about 1.0 ns of the period: 8.474 ns less the
clock-to-output of 6.6 ns derated by 5% (6.93 ns), 0.25 ns of uncertainty and
about 0.3 ns of scan flip-flop setup (about 0.5 ns at 8.000 ns). Each data-out
register therefore sits within about 100 um of its pin, and a data-out net
carries no more than about 300 um of wire (0.064 pF). This holds for the bank
and the reorder buffer. The early macro clock of section 7.3 adds its lead to
this margin (0.35 ns in the partition and 0.78 ns at the top on release 1.0's
runs f15 and T9). The 64-bit read bus then has a full cycle from the data-out
registers to the select register, across up to 800 um of band.

7.3 SRAM hold
-------------

Hold at the macro inputs binds at the slow corner. The data and address hold
requirement there is about 1.05 ns, against about 0.35 ns of register
clock-to-output, so each input needs about 0.75 ns more. The macros are
clocked early by that amount (useful skew), which also lengthens the read
path's budget. Where that is not enough, delay cells go on the per-side write
and address trunk before it branches. At the top, the reorder macros lead the
registers that feed them by 1.20 ns at the tree stage, because on the
extracted layouts of release 1.0's runs T3 and T4 those registers arrived
0.35 to 0.45 ns earlier than the tree stage's estimate, while the macro
chains held to it. None of these figures depends on the period. The byte
masks are tied high, because only whole words are written.

7.4 Partition ports
-------------------

Every partition port is registered inside the partition in both directions, so
each path across the boundary runs from a register of one level to a register
of the other. The period less the setup uncertainty (8.474 - 0.25 = 8.224 ns)
is split between the levels. The partition's SDC gives every input and output
an external delay of 4.2 ns, as in release 1.0, which leaves 4.02 ns inside
the partition (3.55 ns at 8.000 ns) for up to 800 um of band wire and the
register. The top needs about 2.05 ns of its 4.2 ns: 0.45 ns of derated
clock-to-output, about 1.3 ns of buffered wire from the spine to the farthest
pin gap and 0.3 ns of clock skew. ``rst_n`` leaves a register of the top's
reset synchronizer and has the same budget, checked as recovery and removal
inside the partition. In the ``shift`` mode the chain ports take half the
40 ns period. Hold across the boundary is closed at the top, where the
partition's timing view gives the real clock latency.

7.5 Timing exceptions
---------------------

Each mode of the top is set by two case analyses and has ten path exceptions
on its asynchronous paths. The path exceptions come in pairs over the same
paths. ``set_max_delay -ignore_clock_latency`` gives the paths a setup bound
that neither clock tree enters, and ``set_false_path -hold`` removes their hold
check. The partition's constraints contain case analysis only.

The bounds are the core period, which the SDC takes from ``CORE_PERIOD_NS``.
The pairs are listed below with the 118 MHz grade's bounds (8.000 ns each at
the 125 MHz grade of release 2.0's build) and with the endpoints
that they cover on release 1.0's run T7 (the func mode's are the same on run
T8). Both exceptions of a pair cover the same endpoints. The shift mode has
the same pairs, and only the bound of pair 1 differs (40 ns). Pairs 2 to 5
keep the functional core period in both modes.

==== ======================== ========================================== ======== ====== =======
Pair From                     To                                         Bound    Func   Shift
==== ======================== ========================================== ======== ====== =======
1    ``rst_n``, ``rx_rst_n``  any endpoint                               8.474 ns      6   1,418
2    ``rx_clk``               ``u_rx_fifo.g_wr_sync*.u_sync.stage[0]``   8.474 ns      5       5
3    ``clk``                  ``u_rx_fifo.g_rd_sync*.u_sync.stage[0]``   8.474 ns      5       5
4    ``clk``                  ``u_rx_fifo.u_peer_sync.stage[0]``         8.474 ns      1       1
5    ``u_rx_fifo.storage*``   ``clk``                                    8.474 ns     33      33
==== ======================== ========================================== ======== ====== =======

Pair 1 covers the raw resets, which are asynchronous to both clocks. In the
func mode each reaches only the reset pins of its own synchronizer
(``u_core_reset``, ``u_rx_reset``) and the first stage of the synchronizer
that carries it into the other domain (``u_core_reset_seen``,
``u_rx_reset_seen``), because ``test_mode`` = 0 stops it at the bypass
(section 5.3). In the shift mode ``test_mode`` = 1 passes both resets to 1,412
flip-flop reset pins and the ``rst_n`` pins of the four partitions as well.
The tester holds them steady through shift, so they are bounded at the shift
period.

Pairs 2 and 3 cover the FIFO pointers, which cross in Gray code. Because only
one bit changes per step, only the spread between the bits matters, and the
bound keeps it within one core period. Each bit runs from its Gray register
straight into the first of three synchronizer stages.

Pair 4 covers ``u_rx_fifo.rd_alive``, which rises once after the core side of
the FIFO leaves reset. It is a single level into the two-stage
``u_peer_sync``, which holds ``rx_tready`` low until the core side runs.

Pair 5 covers the FIFO words (16 words of 33 bits), read into ``beat_data``
and ``beat_last``. A word is written on the same ``rx_clk`` edge that moves the
write pointer, and the core side loads it only after the pointer has passed
the three synchronizer stages, at the earliest on the fourth core edge after
the write. The word is then steady for more than three core periods
(24.0 ns), and the bound keeps its path well inside that window.

The case analyses set the mode and cut no functional path. In the func mode
``scan_en`` = 0 removes the checks on the scan enable pins (``SCE`` of the
4,231 flip-flops and ``scan_en`` of the four partitions), while the scan data
paths stay timed. ``test_mode`` = 0 removes the raw reset paths through the
bypass into the 1,412 reset pins behind it, and the checks on the partitions'
``test_mode`` pins. In the shift mode ``test_mode`` = 1 removes the
synchronized reset paths into the same 1,412 pins instead. These are paths
between registers on one clock, and they are timed in the func mode.

Over both modes the path exceptions cover 3,024 endpoints (100 in the func
mode and 2,924 in the shift mode). The paths of pair 1 also end at 16 pins
without a check, counted once for each exception. These are the inputs of the
bypass multiplexers and gates in the func mode and four antenna diodes on the
reset net in the shift mode. The 3,040 pins in all agree with the excepted
endpoints that the sign-off records for release 1.0's run T7 (run T8 has the
same constraints and the same counts in the func mode), over 24 exceptions
(12 in each mode).

``scripts/exception_report.sh`` lists every exception of a mode with its
written reason, the endpoints that it covers and any path that it covers
between two registers on the same clock. A path exception is matched against
the mode without any path exception, and a case analysis against the mode
before it is applied. The script fails if an exception of the func mode covers
such a path, or if the report cannot be made. In the shift mode it runs with
``--list``, because ``test_mode`` = 1 cuts the synchronized reset paths on
purpose. An excerpt of its report on release 1.0's run T8 (``6_final.v``,
func mode) is given below. It shows the period and bounds of 8.474 ns, which
release 2.0's constraints give at the same grade.

.. code-block:: text

   exception report, mode func
     constraints  flow/sdc/flim_fitter_func.sdc
     clocks       clk 8.474 ns (3641 registers), rx_clk 10.000 ns (596 registers)

   [11] set_max_delay 8.474 -ignore_clock_latency -from $fifo_words -to [get_clocks clk]
       source       flow/sdc/flim_fitter_func.sdc:125
       endpoints    33
       kind         register on rx_clk to register on clk                    33
       example      u_rx_fifo.storage[0][18]/Q -> beat_data[18]/D
       same clock   none

   summary
     [1]   set_case_analysis    flim_fitter_func.sdc:37                4235 endpoints  same clock: none
     [2]   set_case_analysis    flim_fitter_func.sdc:38                1416 endpoints  same clock: none
     [3]   set_max_delay        flim_fitter_func.sdc:98                   6 endpoints  same clock: none
     [4]   set_false_path       flim_fitter_func.sdc:99                   6 endpoints  same clock: none
     [5]   set_max_delay        flim_fitter_func.sdc:112                  5 endpoints  same clock: none
     [6]   set_false_path       flim_fitter_func.sdc:113                  5 endpoints  same clock: none
     [7]   set_max_delay        flim_fitter_func.sdc:114                  5 endpoints  same clock: none
     [8]   set_false_path       flim_fitter_func.sdc:115                  5 endpoints  same clock: none
     [9]   set_max_delay        flim_fitter_func.sdc:118                  1 endpoint   same clock: none
     [10]  set_false_path       flim_fitter_func.sdc:119                  1 endpoint   same clock: none
     [11]  set_max_delay        flim_fitter_func.sdc:125                 33 endpoints  same clock: none
     [12]  set_false_path       flim_fitter_func.sdc:126                 33 endpoints  same clock: none
   result: 12 exceptions, 0 cover a same-clock register path

7.6 Speed grades
----------------

The two speed grades are listed below. Each level's sign-off configuration
has a goal period of at most 8.0 ns, inside the limit of 8.474 ns
(section 5.1).

======== ============ ==================================================
Grade    ``clk``      State
======== ============ ==================================================
125 MHz  8.000 ns     built by releases 2.0 to 2.3 (``CORE_PERIOD_NS``
                      = 8.000, the default; FLIM Lifetime Fitter:
                      Release 2.0 Runs, section 5, and the Release 2.1,
                      2.2 and 2.3 Runs)
118 MHz  8.474 ns     built by release 2.0 with ``CORE_PERIOD_NS`` = 8.474
                      (section 2 of those runs), and by releases 1.0 and
                      1.1 at commit ``a33edf5``
======== ============ ==================================================

At 8.000 ns the lane's one-cycle products (20 x 14 and 20 x 12 bits at
stages 7, 9 and 11) and the exponential's scaling of the Newton step, to
which no stage can be added (below), close only because synthesis
Booth-encodes every product and maps the products, the exponential unit and
the reciprocal unit for delay on their own (FLIM Lifetime Fitter: Release 2.0
Runs, section 1.1). With the default mapping they missed by 0.32 ns after
placement.

The items below are the same at both grades.

=============================== =================================================
Item                            Value
=============================== =================================================
Function and results            release 1.1's with the arithmetic of
                                section 3.4, equal to the model in every bit
Bank read                       exactly 4 cycles (limit 4)
Newton turnaround               exactly 16 cycles (limit 18)
Lane cycles per pixel           at most 480 (407 measured, section 4.5)
Setup uncertainty               0.25 ns on ``clk``, 0.30 ns on ``rx_clk``
Hold uncertainty, OCV           50 ps, 5%
Corners                         setup at slow, hold at slow and fast
``rx_clk``, shift mode          10.0 ns, both clocks 40 ns in the shift mode
Port budgets                    the same in ns at both levels (7.1 and 7.4)
Outline                         pins, grid, die and partition outline of
                                section 8.3
=============================== =================================================

The cycle budgets are kept exactly because the lane keeps each slot's values
in a ring of four registers and never decodes a slot index. One more register
stage on the result path would put the decay factor into the next slot, and a
whole ring turn more (20 cycles) would break the turnaround limit of 18.
Timing paths are therefore cut at their cause without a change of latency.
The macros may move inside the partition where a path's cause calls for it.

Each level must leave placement with a setup slack of at least its measured
loss from placement to extraction, +0.15 ns in the partition and +0.30 ns at
the top, and this slack is confirmed at global route. Routing repair keeps a
margin of 10% under each capacitance and slew limit.

8 Sizing
========

8.1 Cell count and LANES
------------------------

The first synthesis with every unit at its specified size gave the counts
below at commit ``73fab16`` (Yosys to the slow-corner library, cells counted
without buffers from mapping). The partition's count after the timing work of
commit ``484f572`` is given beside it.

================================== =========== =========== ============ =========
Level                              Cells,      Cells,      Flip-flops,  Limit
                                   73fab16     484f572     484f572
================================== =========== =========== ============ =========
``fit_partition``, LANES = 1        49,361      53,436      6,761        36,000
``flim_fitter`` without partitions  12,988      13,115      4,231        24,000
``fit_partition``, LANES = 2        83,892
================================== =========== =========== ============ =========

The LANES = 2 figure comes from a generic Yosys synthesis without mapping to
the library, so it is an estimate.

The estimate of 18,000 cells a partition assumed a far smaller datapath than
the fit arithmetic of section 3 needs. At one bin a cycle a lane holds nine
multipliers of 17 to 24 bits, each split over two pipeline stages, and the
update unit's divider alone is about 6,000 cells, because it forms two
quotient bits a stage within the Newton turnaround. ``LANES`` is therefore
set to 1, which comes nearest the planned 84,000 cells (the whole design has
about 226,000). The partition exceeds its planned 36,000 cells but stays under
the size check's bar of 1.5 times that (54,000) at synthesis, with 564 cells
to spare. Reducing the partition towards its plan would need narrower
arithmetic formats (a change of the reference model) and is open.

Release 1.1 was an ECO on the routed databases of release 1.0. In each
partition it added the 22-bit MIN_COUNT register, one 22-bit comparison a lane
and a few gates of state, and at the top a 22-bit register with its read path,
the address map and six more configuration data bits. Its budget was at most
150 cells a partition and 120 at the top. The partition stood at 53,680 cells
on release 1.0's run f15 against the size bar of 54,000, so the budget left it
at least 170 cells under the bar, and the top (13,033 cells on run T9) stayed
far below its limit of 24,000. Partition run m2 added 125 cells (53,798 logic
cells) and top run M5 added 113, besides the 5 antenna diodes of the top's
repair, which sign-off does not count (run record of the minimum-count ECO).

Release 2.0 has the same function with the minimum count folded into the
sources, and both levels are synthesized again from RTL. The synthesized
netlists must stay within the size check's bars, 54,000 cells a partition and
36,000 for the top without its partitions, which are 1.5 times the limits
above.

8.2 Partition and die size
--------------------------

The floorplan script derives the partition from the synthesized netlist,
counting every flip-flop at the scan flip-flop's 68.95 um2, and solves its
shape for the top's plan. The top's die is 10.08 um of margin, two partitions,
the 30 um channel and the 300 um east column wide, and two partitions, the
spine and 2 x 11.34 um of margin high, at 1.6:1. With the partition's core
area fixed, that gives one partition height, found by bisection, which is
then rounded up to whole rows, and the core width is the least number of sites
that holds the core area. The figures below are those of the frozen RTL
of release 1.0 (section 8.3), from ``reports/floorplan_derivation.txt`` of
runs f14 and f15.

======================================================= =====================
Item                                                    Value
======================================================= =====================
Standard-cell area, of which flip-flops 470,909 um2      962,730 um2
Core area, 962,730 / 0.52 + 4 x 150,102                  2,451,813 um2
Partition solved for the top's plan                      2,142.11 x 1,157.81 um
Core height, 305 rows of 3.78 um                         1,152.90 um
Core width, in whole sites                               2,126.88 um
Band between the macro rows                              770.22 um
Partition (die)                                          2,137.44 x 1,160.46 um
Utilization reached at floorplan                         51.99%
Top die                                                  4,615.20 x 2,895.48 um
======================================================= =====================

Release 2.2's netlist holds 972,007 um2 of standard cells, of which
flip-flops 476,356 um2, and the same derivation gives a core of 306 rows
(1,156.68 um), a partition of 2,137.44 x 1,164.24 um at 52.27% and a die of
4,615.20 x 2,903.04 um (aspect ratio 1.590:1).

The top's floorplan script computes the die from the partition's abstract and
rounds its width up to whole sites in the east column. The first full pass
kept the partition at the width of its macro rows (1,639.68 x 1,515.78 um) and
widened the die to 1.6:1 around it, which gave 5,767.20 x 3,606.12 um, 55%
more than the partitions need.

8.3 RTL freeze
--------------

The RTL is frozen at commit ``9422c6f``. The outline below was built from it
in partition run f14 and top run T8, and again from a clean checkout in
partition run f15 and top run T9. Releases 2.0 and 2.1 keep this outline,
with the pins, grid and die of release 1.0. Release 2.2's partition is one
row taller, 2,137.44 x 1,164.24 um (2.488 mm2), and its die 4,615.20 x
2,903.04 um (13.398 mm2, 1.590:1), from the derivation of section 8.2.

=================== ============================ ============ ==============
Level               Die                          Area         Aspect ratio
=================== ============================ ============ ==============
``fit_partition``   2,137.44 x 1,160.46 um        2.480 mm2   1.84:1
``flim_fitter``     4,615.20 x 2,895.48 um       13.363 mm2   1.594:1
=================== ============================ ============ ==============

A later RTL change names the report, review finding or failing test that
calls for it.

9 Verification
==============

The reference model (``model/``) defines the result stream for any receive
stream. The self-checking testbench (``tb/``) drives the cases that the model
writes into ``tests/cases/`` and compares every result word, and its runs are
listed in ``tb/README.rst``. Unit benches under ``tests/unit/`` check the
arithmetic leaves against the model, the bank read pipeline and partition
control, and the whole partition, where the bank read latency (4 cycles) and
the Newton turnaround (16 cycles, limit 18) are measured. The sign-off
configurations in ``signoff/`` hold the specification's limits, and
``scripts/check_floorplan.py`` holds the placed design and the flow's
settings to the floorplan and scan targets. The keep-out of 300 x 300 um, the
channel of at most 30 um, the 1.6:1 outline and the partition utilization of
52% are constants of that script, not read from the flow.
