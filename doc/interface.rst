.. ===========================================================================
.. interface.rst : ports, packets, registers and ordering rules
.. ===========================================================================

==============================================
FLIM Lifetime Fitter: Interface Specification
==============================================

1 Overview
==========

The fitter takes pixel histograms and configuration on a 32-bit receive
stream clocked by ``rx_clk`` and returns one 64-bit result word for every
pixel, and one for every register read, on a result stream clocked by
``clk``. Results leave in the order in which their packets arrived. Both
streams follow the usual valid/ready rule: a beat transfers on a rising edge
of its clock at which both valid and ready are high, and the sender holds its
data stable while valid is high and ready low.

This specification is that of release 1.1, which adds a minimum count
(register MIN_COUNT, section 4). A pixel whose early and late sums together
fall below it is not fitted and leaves as a no-fit (section 5.1). Release 1.0
has neither the register nor the behaviour. MIN_COUNT resets to 0, which no
sum is below, so until it is written every result of release 1.1 equals that
of release 1.0 bit for bit.

2 Ports
=======

2.1 Top level (``flim_fitter``)
-------------------------------

The top's ports are listed below.

================ ===== ===== ========== ==============================================
Port             Dir   Width Clock      Function
================ ===== ===== ========== ==============================================
``clk``          in    1                core clock, 118 MHz
``rst_n``        in    1                core reset, active low, asynchronous assert
``rx_clk``       in    1                receive clock, 100 MHz, asynchronous to clk
``rx_rst_n``     in    1                receive reset, active low, asynchronous assert
``rx_tdata``     in    32    rx_clk     receive data
``rx_tvalid``    in    1     rx_clk     receive beat valid
``rx_tlast``     in    1     rx_clk     last beat of a packet
``rx_tready``    out   1     rx_clk     receive beat accepted
``res_tdata``    out   64    clk        result word
``res_tvalid``   out   1     clk        result valid
``res_tuser``    out   1     clk        1 for register read data, 0 for a pixel result
``res_tready``   in    1     clk        result accepted
``scan_en``      in    1                scan shift enable, 0 in functional use
``test_mode``    in    1                test mode, bypasses the reset synchronizers, 0 in functional use
``scan_in``      in    11               scan chain inputs
``scan_out``     out   11               scan chain outputs
================ ===== ===== ========== ==============================================

A beat is written into the FIFO on the ``rx_clk`` edge after the one that
takes it, so ``rx_clk`` must run for at least one edge after the last beat.

2.2 Partition (``fit_partition``)
---------------------------------

Every partition port is registered inside the partition, in both directions.
``rst_n`` is the top's synchronized core reset.

================ ===== ===== ==============================================================
Port             Dir   Width Function
================ ===== ===== ==============================================================
``clk``          in    1     core clock
``rst_n``        in    1     core reset, active low
``scan_en``      in    1     scan shift enable
``test_mode``    in    1     test mode
``scan_in``      in    2     scan chain inputs
``scan_out``     out   2     scan chain outputs
``bw_valid``     in    1     write word valid
``bw_op``        in    2     0 bin half-word, 1 header half-word, 2 close side, 3 configuration
``bw_addr``      in    12    bin and header: {side, record[5:0], word[3:0], half};
                             close: bit 11 is the side; configuration: bits [7:0]
``bw_data``      in    32    write data
``bw_side_free`` out   2     the side is free (empty, neither closed nor active)
``pr_valid``     out   1     result beat valid
``pr_data``      out   32    result beat, low half first
``pr_last``      out   1     marks the second (high) beat
``pr_ready``     in    1     result beat accepted
================ ===== ===== ==============================================================

The write words have no ready signal, because the top writes only into a
free side and sends configuration only to a drained partition. Half 0 of a bin
or header word is held, and half 1 writes the whole 64-bit word. Half 1 of a
header commits the record, and the side's record count becomes the record
number plus one. Records of a side are written in order from 0. A close with
no committed record is ignored. ``bw_side_free`` falls within three cycles of a
close.

Because ``pr_ready`` is registered inside the partition, a result beat is
offered for one cycle at a time: the partition raises ``pr_valid`` for one
cycle, learns one cycle later whether ``pr_ready`` was high with it, and
offers the same beat again in the following cycle if it was not taken. The
top must therefore take a beat only in a cycle in which ``pr_valid`` and
``pr_ready`` are both high, and never rely on ``pr_valid`` staying high. A
result of two beats takes at most five cycles when ``pr_ready`` stays high,
far more often than the lanes produce results. The partition configuration addresses are 0 to 59 for the IRF entries
(bits [15:0]), 64 for the bin width, 65 for the threshold and 66 for the
iteration limit. From release 1.1, address 67 holds the minimum count in bits
[21:0].

3 Packets
=========

3.1 Formats
-----------

Bits [31:28] of a packet's first beat give its type, as listed below. A packet
is taken only when ``rx_tlast`` comes exactly on its last beat. Any other
packet is dropped whole, its beats being discarded up to ``rx_tlast``, and
``ERROR_COUNT`` increments once.

====== ================ ====== ===============================================================
Type   Packet           Beats  Content
====== ================ ====== ===============================================================
0      pixel            32     beat 0: [15:0] pixel index, [20:16] IRF shift in bins, [27:21]
                               ignored; beat 1: [15:0] background (U12.4, counts per bin), [31:16]
                               ignored; beat 2+k: bin 2k in [15:0], bin 2k+1 in [31:16]
1      config write     2      beat 0: [7:0] register address; beat 1: data
2      register read    1      beat 0: [7:0] register address
3      flush            1      closes every partly filled side at once
4      IRF table        31     beat 1+k: entry 2k in [15:0], entry 2k+1 in [31:16] (U0.16)
5-15   unknown          any    dropped and counted as an error
====== ================ ====== ===============================================================

Bits of a first beat that the table does not name are ignored.

The IRF table must sum to one (65,536 in U0.16) for the amplitude to be in
counts. The reset IRF table is all zero, so a pixel fitted before an IRF table
has been sent gives a meaningless result.

3.2 Stored header
-----------------

A pixel's first two beats are stored as word 0 of its bank record: bits
[31:0] hold beat 0, [47:32] the background, [57:48] the sequence tag and
[63:58] zero.

4 Registers
===========

The registers are listed below. Other addresses read as zero, and writes to
read-only or unknown addresses are ignored.

====== ================ ====== ============ =====================================================
Addr   Name             Access Reset        Content
====== ================ ====== ============ =====================================================
0x00   ID               RO     0x464C0100
0x01   BIN_WIDTH        RW     208          [15:0] bin width in ps
0x02   THRESHOLD        RW     16           [15:0] convergence threshold in LSBs of s (2^-16 nats
                                            per bin)
0x03   ITER_LIMIT       RW     6            [2:0] Newton passes at most; 0 is taken as 1
0x04   IDLE_TIMEOUT     RW     4096         [23:0] parser-idle cycles after which partly filled
                                            sides close
0x05   STATUS           RO                  [0] reads 0, because a read is parsed only after every
                                            earlier configuration write has applied. [1] receive
                                            FIFO empty. [7:4] partitions holding pixels.
0x06   ERROR_COUNT      RO     0            [15:0] dropped packets, saturating
0x07   RESULT_COUNT     RO     0            [31:0] pixel results sent
0x08   MIN_COUNT        RW     0            [21:0] least early + late sum that is fitted, in
                                            counts (release 1.1 on)
====== ================ ====== ============ =====================================================

Bits outside a register's field read as zero and are ignored when written.
ITER_LIMIT reads back as written.

STATUS and RESULT_COUNT depend on timing, so a test compares only their
address and tag.

MIN_COUNT exists from release 1.1 on. Release 1.0 has no register at 0x08, so
there 0x08 is an unknown address, which reads as zero and ignores writes.

5 Results
=========

5.1 Result word
---------------

A pixel result (``res_tuser`` = 0) has the fields below.

========== ==============================================================
Bits       Field
========== ==============================================================
[15:0]     pixel index
[31:16]    lifetime in ps, saturating at 65,535 (0 for no-fit)
[47:32]    amplitude in counts, saturating at 65,535 (0 for no-fit)
[49:48]    status: 0 converged, 1 iteration limit, 2 clamped, 3 no-fit
[50]       0 (reserved)
[53:51]    Newton passes taken (0 for no-fit, 7 below MIN_COUNT)
[63:54]    sequence tag
========== ==============================================================

From release 1.1, a pixel whose early + late sum is below MIN_COUNT leaves
with status 3 and passes 7, its lifetime and amplitude 0, and takes no Newton
pass. Every other no-fit pixel has passes 0, so status 3 with passes 7 marks
the minimum count alone. The minimum count is judged first: a pixel below it
has passes 7 even if its early or late sum is zero, and a pixel at or above it
with a zero early or late sum has passes 0, as in release 1.0. Bit [50] is 0
in every pixel result of both releases, because the top uses it inside the
reorder path to mark register read data.

A register read result (``res_tuser`` = 1) carries the data in [31:0], the
address in [39:32], zero in [53:40] and the sequence tag in [63:54].

5.2 Sequence tags and credit
----------------------------

Every pixel and every register read takes the next sequence tag, counting from
0 after a core reset and wrapping at 1,024. The tag is the pixel's slot in the
reorder buffer. A pixel or read is accepted only while fewer than 1,024 slots
are allocated and not yet sent, and the parser waits otherwise.

6 Ordering and shared resources
===============================

The outcome wherever requests meet on one address or resource is given below.

========================================= ==============================================================
Requests                                  Outcome
========================================= ==============================================================
Configuration write against pixels in     The write closes every partly filled side, waits until every
flight                                    earlier pixel has left its partition, then applies to all four
                                          partitions at once. Pixels before it use the old value, and
                                          pixels after it the new one. An IRF table does the same.
MIN_COUNT write against pixels in flight  A write of MIN_COUNT is applied as one of BIN_WIDTH, THRESHOLD
(release 1.1 on)                          or ITER_LIMIT is. It closes every partly filled side, waits
                                          until every earlier pixel has left its partition, then applies
                                          to all four partitions at once. Pixels before it are judged
                                          against the old minimum, and pixels after it against the new
                                          one.
Register read against results             The read takes the next slot and credit. Its data is sampled when
                                          it is parsed, after every earlier configuration write has
                                          applied, and it leaves after every earlier result. It never holds
                                          the parser otherwise.
Credit exhausted                          The parser waits, and every partly filled side closes at once, so
                                          the oldest slots always drain.
Flush against fill                        A flush closes every partly filled side at once and is never held.
                                          A pixel arriving after it starts a new side.
Idle timeout against a packet             The timeout counts only while no packet is open or being dropped
                                          and no beat waits, so it never expires inside a packet.
Four partition result ports               Arbitrated in any order into the reorder buffer. The order in
                                          which partitions finish is free, and the reorder buffer restores
                                          arrival order.
Lanes and slots at the update unit        Fixed priority at the input of each of the three units. The step
                                          division of a slot has priority over the amplitude division. The
                                          order of service changes no result.
========================================= ==============================================================

A pixel whose early or late sum is zero leaves with the no-fit status at its
place in the stream. From release 1.1 so does a pixel below MIN_COUNT, with
``res_tuser`` = 0, and RESULT_COUNT counts it as it counts every pixel result.

7 Resets
========

7.1 Behaviour
-------------

Each reset has the effect below when asserted alone.

================ ===================================================================================
Reset            Effect
================ ===================================================================================
``rst_n`` alone  Every pixel and result in flight is dropped, tags restart at 0, registers return to
                 their reset values, and ``res_tvalid`` is low. The receive side sees the reset through a
                 two-stage synchronizer whose data input is ``rst_n``. ``rx_tready`` falls within two or
                 three ``rx_clk`` edges of ``rst_n`` falling (three when the first stage settles to 1) and
                 stays low until both domains have released. The FIFO is emptied, and beats taken on
                 those edges are discarded with it. If the reset cut a packet, the beats up to and
                 including the next ``rx_tlast`` are discarded. Whether the reset cut a packet is judged
                 on the beats taken while ``rx_tready`` was still high. The discarded beats count no
                 error.
``rx_rst_n``     ``rx_tready`` is low, and the FIFO is emptied. The core sees the reset through a
alone            synchronizer and drops the parser's open packet, counting one error if a packet was open
                 and not already being dropped. Committed pixels are fitted and sent as usual. The sender
                 is reset too and starts a new packet, so the first beat after the release is taken as a
                 packet's first beat.
================ ===================================================================================

No transfer is accepted on the receive port while ``rx_rst_n`` is low, nor
from the third or fourth ``rx_clk`` edge after ``rst_n`` falls (the edge after
``rx_tready`` falls) until both domains have released.

MIN_COUNT (release 1.1 on) returns to 0 with ``rst_n``, as every register
does, and keeps its value through ``rx_rst_n`` alone.

7.2 Minimum length
------------------

``rst_n`` and ``rx_rst_n`` must each be held low for at least 50 ns (five
``rx_clk`` periods). That covers the two-stage synchronizer of each reset in
the other domain and the three-stage pointer synchronizers. The first transfer
may be offered in the first cycle after the release and is accepted once
``rx_tready`` is high.
