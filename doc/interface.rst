=======================
Pasodoble-FEQ interface
=======================

The top is ``pasodoble_feq #(parameter int STREAMS = `FEQ_STREAMS)``, with
``STREAMS`` from 3 to 5. The define ``FEQ_STREAMS`` is 3 unless the
elaboration sets it. Release 1.x is built at three streams and the
four-stream derivative ``pasodoble_feq4`` at four, with the same ports and
registers. Core-domain ports are sampled and driven on the rising edge of
``core_clk``. On the valid/ready ports a word is transferred at a rising
edge at which ``valid`` and ``ready`` are both high. Once ``valid`` is high,
the word and ``last`` hold until the transfer. All outputs come from flops.
``wt_ready``, ``rs_valid`` and ``eq_valid`` also pass one gate with the
synchronized core reset, so that they fall as soon as ``core_rst_n`` is
asserted. Drivers are taken as ``BUFx4_ASAP7_75t_R`` and loads as 5 fF. All
signal pins are on M4 and M6.


Ports
=====

East edge
---------

The three groups run north to south in the order of the table, which is the
neighbours' pin order. Within a group the order is ``valid``, ``last``,
``ready``, then data from bit 63 down to bit 0. The internal budget is the
core period less the external delay and 40 ps of setup uncertainty.

================  =====  =====  ==========  ===========  ===========
port              dir    width  clock       delay (ns)   inside (ns)
================  =====  =====  ==========  ===========  ===========
``wt_valid``      in     1      core_clk    0.560        0.640
``wt_last``       in     1      core_clk    0.560        0.640
``wt_ready``      out    1      core_clk    0.560        0.640
``wt_data``       in     64     core_clk    0.560        0.640
``rs_valid``      out    1      core_clk    0.620        0.580
``rs_last``       out    1      core_clk    0.620        0.580
``rs_ready``      in     1      core_clk    0.620        0.580
``rs_data``       out    64     core_clk    0.620        0.580
``eq_valid``      out    1      core_clk    0.500        0.700
``eq_last``       out    1      core_clk    0.500        0.700
``eq_ready``      in     1      core_clk    0.500        0.700
``eq_data``       out    64     core_clk    0.500        0.700
================  =====  =====  ==========  ===========  ===========

``wt_data``, ``wt_valid`` and ``wt_last`` go straight into flops. ``rs_ready``
and ``eq_ready`` drive the enables of their output registers directly, so
their internal budget covers the fan-out to 66 flops and the skid control.

North edge
----------

==================  =====  =====  ==========  =========================================
port                dir    width  clock       budget
==================  =====  =====  ==========  =========================================
``core_clk``        in     1                  1.240 ns, 10.0 ns in ``shift``
``core_rst_n``      in     1                  4.0 ns maximum delay to the synchronizer
``ring_clk``        in     1                  10.0 ns
``ring_rst_n``      in     1                  4.0 ns maximum delay to the synchronizer
``ring_in_data``    in     8      ring_clk    4.0 ns input delay
``ring_in_frame``   in     1      ring_clk    4.0 ns input delay
``ring_out_data``   out    8      ring_clk    4.0 ns output delay
``ring_out_frame``  out    1      ring_clk    4.0 ns output delay
``scan_in``         in     8      scan_clk    4.0 ns input delay in ``shift``
``scan_en``         in     1                  held at 1 in ``shift`` and 0 in ``func``, not timed
``scan_mode``       in     1                  1 in ``shift``, 0 in ``func``
``scan_out``        out    8      scan_clk    4.0 ns output delay in ``shift``
==================  =====  =====  ==========  =========================================

West edge
---------

================  =====  =====  ==================================================
port              dir    width  use
================  =====  =====  ==================================================
``rf_rx_p``       in     2      lanes to ``u_phy/rx_p``, no timing constraint
``rf_rx_n``       in     2      lanes to ``u_phy/rx_n``, no timing constraint
================  =====  =====  ==================================================

The lane pins sit on the west edge within the PHY's span (y 67.8 to 122.8 um in
the die, 65.7 to 120.7 um in the core).


East transfers
==============

Symbols
-------

Each symbol produces one transfer sequence on ``rs_*`` and one on ``eq_*``.
Each opens with the symbol header, which is the same on both ports, and
continues with data words. The n-th data word of a port carries that port's
subcarriers 2n and 2n + 1 of the symbol, counted in order of u. The last word
of the sequence has ``last`` high. An odd count would leave the upper half of
the final word zero. A symbol without reference-signal bins sends its
``rs_*`` header alone, with ``rs_last`` high.

====================================================  ==========  ==========
symbol                                                ``rs_*``    ``eq_*``
====================================================  ==========  ==========
normal symbol 0, 4, 7 or 11, MBSFN symbol 0           201 words   401 words
MBSFN extended symbol 2, 6 or 10                      301 words   301 words
any other symbol                                      1 word      601 words
====================================================  ==========  ==========

Symbols leave in the order of their grants on both ports. The interleaving of
transfers between ``rs_*`` and ``eq_*`` is free, and ``valid`` may fall
between the words of a symbol.

Weight sets
-----------

A weight set is one header word followed by 50 data words, with ``wt_last``
on the 50th. Data word i holds resource blocks 2i and 2i + 1. The rules for
incomplete sets and for when a header is accepted are in the plan, section
*Weight store*. A header that names a stream at or above ``STREAMS`` or a
subframe above 9 is taken, and its words up to ``wt_last`` are discarded. A
header with ``wt_last`` high starts and ends an empty, incomplete set.


Word formats
============

All values are two's complement unless stated.

Sample
------

=========  ===========================
bits       field
=========  ===========================
15:0       I
31:16      Q
=========  ===========================

PHY word
--------

==============  ==============================================================
signal, bits    field
==============  ==============================================================
data[31:0]      earlier sample of the word
data[63:32]     later sample of the word
tag[2:0]        stream
tag[3]          frame mark, data[31:0] is sample 0 of subframe 0 of a frame
valid           the word is present
==============  ==============================================================

A word tagged for a stream at or above ``STREAMS``, or for a stream whose bit
in ``STREAM_EN`` is clear, is read from the FIFO and discarded, frame mark
included. It reaches no buffer and changes no count.

East data word
--------------

=========  ==================================================================
bits       field
=========  ==================================================================
31:0       subcarrier 2n of the port, as a sample
63:32      subcarrier 2n + 1 of the port, zero if there is none
=========  ==================================================================

Symbol header
-------------

=========  ==================================================================
bits       field
=========  ==================================================================
2:0        stream
3          carrier
7:4        subframe, 0 to 9
11:8       symbol, 0 to 13 in a normal subframe. In an MBSFN subframe 0 and 1
           for the normal-prefix symbols and the extended-grid index up to 11
           for the others.
16:12      block exponent E, 0 to 17
17         MBSFN subframe
18         extended prefix
22:19      frame counter
23         weight fallback, the symbol used the other bank's weights
63:24      zero
=========  ==================================================================

Weight header
-------------

=========  ==================================================================
bits       field
=========  ==================================================================
2:0        stream
3          ignored, sent as zero
7:4        subframe, 0 to 9
63:8       ignored, sent as zero
=========  ==================================================================

Weight data word
----------------

Weights are Q4.12 (value / 4,096).

=========  ==================================================================
bits       field
=========  ==================================================================
15:0       I of resource block 2i
31:16      Q of resource block 2i
47:32      I of resource block 2i + 1
63:48      Q of resource block 2i + 1
=========  ==================================================================


PHY macro
=========

``rflink_phy`` (instance ``u_phy``) is 30 x 55 um with an obstruction over its
whole outline on M1 to M5. It needs a 5 um ring free of cells, and it draws
15 mW from the core supply.

==============  =====  =====  ===============  =============================================
pin             dir    width  place            timing
==============  =====  =====  ===============  =============================================
``rx_p``        in     2      M4, west edge    analog lanes
``rx_n``        in     2      M4, west edge    analog lanes
``word_clk``    out    1      M4, east edge    122.88 MHz, source of ``phy_clk``
``data``        out    64     M4, east edge    300 ps after the rise of ``word_clk``
``tag``         out    4      M4, east edge    300 ps after the rise of ``word_clk``
``valid``       out    1      M4, east edge    300 ps after the rise of ``word_clk``
``lock``        out    1      M4, east edge    asynchronous
``err``         out    1      M4, east edge    asynchronous
``enable``      in     1      M4, east edge    asynchronous, no check
``cfg``         in     16     M4, east edge    static while ``enable`` is high, no check
``VDD``         inout  1      M6 stripes       supply
``VSS``         inout  1      M6 stripes       ground
==============  =====  =====  ===============  =============================================

The Liberty view has one file for each corner, each with 0.300 ns. It gives
``data``, ``tag`` and ``valid`` a rising-edge arc from the output
``word_clk``. OpenSTA reads such an arc with warning 1212 and times the macro
as a register on ``phy_clk``. ``lock`` and ``err`` have no arcs.

The simulation model ``rflink_phy`` ignores the lanes. It takes its words and
pin levels from the package ``rflink_phy_pkg``, which the testbench fills, and
reports what it did there.

==================  ===============  ===========================================================
field               type, default    use
==================  ===============  ===========================================================
``word_data``       queue of 64 bit  ``data`` of the words to send, in order
``word_tag``        queue of 4 bit   ``tag`` of the words to send, in order
``half_period``     time, 4.069 ns   half the period of ``word_clk``
``output_delay``    time, 0.300 ns   delay from a rise of ``word_clk`` to its word
``lock_level``      bit, 1           level of ``lock`` while ``enable`` is high
``err_level``       bit, 0           level of ``err``
``send_gaps``       bit, 0           with ``gap_next``, sends no word at a rise of ``word_clk``
``gap_next``        bit, 0           see ``send_gaps``
``words_sent``      count            words sent
``idle_clocks``     count            rises of ``word_clk`` without a word because a queue was empty
``last_cfg``        16 bit           ``cfg`` at the latest rise of ``enable``
``enable_rises``    count            rises of ``enable``
==================  ===============  ===========================================================

``word_clk`` runs only while ``enable`` is high. It rises ``half_period`` after
``enable`` rises, and a high phase that has begun lasts its full
``half_period`` even if ``enable`` falls. ``output_delay`` after each rise the
model pops one word from both queues and drives it on ``data`` and ``tag`` with
``valid`` high. ``valid`` is low instead when a queue is empty, when
``send_gaps`` and ``gap_next`` are both set at that moment (no word is popped),
and whenever ``enable`` is low. ``lock`` is ``enable`` AND ``lock_level``, and
``err`` is ``err_level``. The model reports an error at each rise of
``word_clk`` at which ``cfg`` differs from ``last_cfg``, which is how it
reports a change of ``cfg`` while ``enable`` is high.

``enable`` is the ``CTRL`` enable bit ANDed with NOT ``scan_mode``, with the
released core reset and with ``core_rst_n`` itself. The last term keeps the
pin low at power-up, before the reset has reached the enable register and the
reset synchronizer, whose states are unknown until then. ``cfg`` follows
``PHY_CFG`` directly.


Register ring
=============

The ring carries 8-bit bytes on ``ring_clk``. A frame is six consecutive
bytes with ``ring_in_frame`` high on each. The node counts six bytes from the
first byte with the frame signal high. Frames may therefore follow each other
without a gap. A request for the node whose frame signal falls before the
sixth byte is dropped, without an access or a response. Any other frame that
ends early passes on byte for byte, as a whole frame does.

=======  ========  ==========================================================
byte     bits      field
=======  ========  ==========================================================
0        7         write (1) or read (0)
0        6         response
0        5         error, in a response. Ignored in a request, which is
                   performed as if it were clear.
0        4:0       node id
1        7:0       register index
2 to 5   7:0       data bits 7:0, 15:8, 23:16 and 31:24
=======  ========  ==========================================================

A frame whose id differs from the parameter ``NODE_ID`` (default 1), or whose
response bit is set, passes from ``ring_in_*`` to ``ring_out_*`` with one
cycle of delay. A request for the node (response bit 0) is absorbed and
performed in the core domain through a four-phase request and acknowledge.
The node then sends a response frame with the same id, write bit and index
and the response bit set. A read returns the register value, and a write
echoes its data. A response with the error bit set carries the request's own
data bytes. While the node absorbs a request, ``ring_out_frame`` stays
low until the response is sent. ``ring_out_data`` is not defined while
``ring_out_frame`` is low.

The ring master keeps one frame outstanding and sends the next one only after the
response has returned. A response begins at most 12 ``ring_clk`` cycles after
the later of the last byte of its request and the rise of ``core_rst_n``, while
the ring domain is not in reset.


Registers
=========

Registers are 32 bits wide and reset by the core reset alone. Bits not listed
read 0 and ignore writes. Indices not listed read 0, and writes to them and to
read-only registers are ignored. Each access gets a response with the error
bit clear unless the core is in reset.

.. list-table::
   :header-rows: 1
   :widths: 8 18 10 8 14 42

   * - index
     - name
     - bits
     - access
     - reset
     - meaning
   * - 0x00
     - ``ID``
     - 31:0
     - RO
     - 0x5046_0000 + S
     - block identity with ``STREAMS`` in the low bits (0x5046_0003 at the
       default of three streams)
   * - 0x01
     - ``CTRL``
     - 0
     - RW
     - 0
     - PHY enable
   * - 0x02
     - ``PHY_CFG``
     - 15:0
     - RW
     - 0
     - value of the PHY ``cfg`` pins
   * - 0x03
     - ``STREAM_EN``
     - S-1:0
     - RW
     - 0
     - bit s enables stream s
   * - 0x04
     - ``STREAM_CARRIER``
     - S-1:0
     - RW
     - 0
     - bit s is the carrier of stream s
   * - 0x08
     - ``C0_MBSFN``
     - 9:0
     - RW
     - 0
     - MBSFN bitmap of carrier 0, bit n for subframe n
   * - 0x08
     - ``C0_MBSFN``
     - 16
     - RW
     - 0
     - two normal-prefix symbols in an MBSFN subframe (0 means one)
   * - 0x09
     - ``C0_TIMING``
     - 6:0
     - RW
     - 0
     - window advance of carrier 0 in samples
   * - 0x09
     - ``C0_TIMING``
     - 10:8
     - RW
     - 0
     - vshift of carrier 0, 0 to 5
   * - 0x0A
     - ``C1_MBSFN``
     - 9:0, 16
     - RW
     - 0
     - as ``C0_MBSFN`` for carrier 1
   * - 0x0B
     - ``C1_TIMING``
     - 6:0, 10:8
     - RW
     - 0
     - as ``C0_TIMING`` for carrier 1
   * - 0x10
     - ``STATUS``
     - 0
     - RO
     - 0
     - link up
   * - 0x10
     - ``STATUS``
     - 1
     - RO
     - 0
     - ``lock``, synchronized
   * - 0x10
     - ``STATUS``
     - 2
     - RO
     - 0
     - ``err``, synchronized
   * - 0x10
     - ``STATUS``
     - 3
     - RO
     - 0
     - ``err`` seen since the last clear (sticky)
   * - 0x11
     - ``LINK_DOWN_COUNT``
     - 15:0
     - RO
     - 0
     - link-down events, saturating
   * - 0x12
     - ``ERR_COUNT``
     - 15:0
     - RO
     - 0
     - rising edges of ``err``, saturating
   * - 0x13
     - ``OVERRUN``
     - S-1:0
     - W1C
     - 0
     - bit s is set when stream s drops a symbol for overrun
   * - 0x14 + s
     - ``OVERRUN_COUNT`` s
     - 15:0
     - RO
     - 0
     - symbols of stream s dropped for overrun, saturating
   * - 0x1C
     - ``SYMBOL_COUNT``
     - 31:0
     - RO
     - 0
     - symbols whose readout finished, modulo 2^32
   * - 0x1D
     - ``CLEAR``
     - 0
     - WO
     - 0
     - writing 1 clears ``STATUS`` bit 3 and the counts at 0x11, 0x12,
       0x14 + s and 0x1C (reads 0)

S is ``STREAMS``. The ``vshift`` rule uses vshift mod 3, so the values 6 and 7
act as 0 and 1. A stream's carrier and its carrier's ``MBSFN`` and ``TIMING``
registers may change only while the stream is disabled, and ``PHY_CFG`` only
while ``CTRL`` bit 0 is 0. A change at another time takes effect at once and
its result is not specified. A stream's enable may be set or cleared at any
time. Clearing it in mid-traffic has the outcome that the plan gives in
section *Scheduler*.

Start-up after core reset takes these steps:

#. write the carrier and stream registers,
#. set ``STREAM_EN`` for the active streams,
#. write ``PHY_CFG`` and then set ``CTRL`` bit 0.

The link comes up once the PHY locks, and each context starts at the next
frame mark of its stream. With ``CTRL`` bit 0 set, ``STATUS`` bit 0 rises at
most 3 word clocks and 8 core cycles after the later of the rise of ``lock``
and the last link-down event, 34.3 ns at the specified periods: up to 3 core
cycles to synchronize ``lock``, 1 to release the PHY-domain reset, up to 3
word clocks for that domain's reset synchronizer, up to 3 core cycles to
report its release and 1 to raise the link. Weight sets may be sent at any
time after reset.


Power-on and reset
==================

Flops behind a reset synchronizer (``rst_sync``) are reset synchronously or
not at all. The two flops of the synchronizer are set asynchronously by the low level of
its reset input, so its output is high from power-on for as long as that input
is low. An output register shows its reset value from the first rising edge
of its clock, at which the synchronizer output is already high, and holds its
power-up state before that edge. ``wt_ready``, ``rs_valid``, ``eq_valid`` and
the PHY ``enable`` pin are also gated by the reset itself and are low without
a clock edge.

Reset sources
-------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - what the source must do at power-on
   * - ``core_rst_n``
     - Low from power-on. It stays low until ``core_clk`` has given at least
       eight rising edges and ``ring_clk`` at least two rising edges with
       ``ring_rst_n`` low. It may then rise at any time.
   * - ``ring_rst_n``
     - Low from power-on, for at least two rising edges of ``ring_clk``. It may
       rise before or after ``core_rst_n``.
   * - PHY domain
     - Internal, without a pin. The domain is in reset while ``core_rst_n`` is
       low, while ``CTRL`` bit 0 is 0 and while the link is in state DOWN, so
       it needs nothing beyond ``core_rst_n``.

The rule on ``ring_clk`` is needed because the ring node's request to the core
domain has no defined value before the node's first clock edge in ring reset.
If core reset ended before that edge, the core could perform a register read
or write taken from that power-up state. Eight core cycles are shorter than
one ``ring_clk`` period, so the core rule alone does not cover it.

``scan_mode`` and ``scan_en`` are held at 0. The other inputs may take any
value while their domain is in reset and are ignored. ``ring_in_frame`` must
be low for at least one ``ring_clk`` cycle before the first frame, because the
node joins the ring only at a gap.

The PHY domain is clocked by the word clock, which runs only while ``enable``
is high. Its capture valid bit and FIFO write pointer therefore keep their
power-up state through core reset and are reset at the first edges of the
word clock after ``CTRL`` bit 0 is set. The FIFO read side is held at
zero until the link is up, so that state does not reach the core. The domain
leaves reset as stated in *First cycle after each reset*.

Outputs
-------

.. list-table::
   :header-rows: 1
   :widths: 22 12 30 36

   * - port
     - value
     - from
     - until
   * - ``wt_ready``
     - 0
     - power-on, without a clock edge
     - the end of core reset and one cycle more
   * - ``rs_valid``, ``eq_valid``
     - 0
     - power-on, without a clock edge
     - the first word of a symbol, which needs the link up and a complete
       window
   * - ``rs_last``, ``eq_last``
     - 0
     - the first rising edge of ``core_clk``
     - the end of core reset, after which they have meaning only while
       ``rs_valid`` or ``eq_valid`` is high
   * - ``rs_data``, ``eq_data``
     - not defined
     -
     - defined only while ``rs_valid`` or ``eq_valid`` is high
   * - ``ring_out_frame``
     - 0
     - the first rising edge of ``ring_clk``
     - the first frame that passes the node, or its first response
   * - ``ring_out_data``
     - not defined
     -
     - defined only while ``ring_out_frame`` is high
   * - ``scan_out``
     - not defined
     -
     - carries data only in mode ``shift``
   * - PHY ``enable``
     - 0
     - power-on, without a clock edge
     - ``CTRL`` bit 0 is set after core reset has ended
   * - PHY ``cfg``
     - 0
     - the first rising edge of ``core_clk``
     - a write to ``PHY_CFG``

Before the edge in the third column an output holds its power-up state and is
not defined. Core and ring reset end as stated in *First cycle after each
reset*, which also gives the accesses allowed in the first cycle after each.

Simulation
----------

``rst_sync`` sets its flops on the falling edge of the reset input, which is
how synthesis reads an asynchronous set, so a simulation sets them only when
the input falls. A reset input that starts low at time zero never falls. Its
synchronizer then sets only at its first clock edge, and the registers and
assertions of the domain see their power-up state for one cycle more than in
silicon. A power-on simulation of the RTL therefore drives ``core_rst_n``
and ``ring_rst_n`` high at time zero and low before the first edge of either
clock, which sets both synchronizers as the level does at power-on. Outputs
are judged from that fall. The testbench's own runs, which sign-off repeats
on the netlists, hold both resets low from time zero instead. The PHY
``enable`` pin is ANDed with ``core_rst_n`` itself, so a reset input that
starts high passes the power-up value of the enable register to the pin for
that instant, and the PHY model counts it as a rise.

The PHY-domain reset cannot be applied this way, because its input is internal
and is usually low from time zero. Where that input is still low at the first
rising edge of the word clock, the RTL sets its synchronizer at that edge, one
edge later than silicon. Only the FIFO write pointer and one FIFO entry can
change there, and the pointer is cleared at the next edge while the read side
is still held, so no port shows the difference. In a two-state simulation in
which the synchronizer powers up reporting reset with its first stage clear,
the link can instead release the PHY-domain reset before the first rising edge
of the word clock. The domain then leaves reset at that edge, and the word
presented at it is delivered. The PHY word row of *First cycle after each
reset* therefore holds in simulation only from the first enable after the
domain's reset input has fallen once, such as any enable after ``CTRL`` bit 0
has been cleared.

``make random-start`` runs this power-on from 1,000 random starts, in which all
flops, latches and memories start at random values, the clocks start at random
phases and the reset lengths are drawn within the rules above. It checks the
outputs against the table, that the core performs no register access that the
ring master did not send, an ``ID`` read whose first byte enters in the first
cycle after ring reset, a weight header offered in the first cycle after core
reset, and that the link comes up. ``make random-start-fails`` applies the
resets in two forbidden ways (inputs that start low and never fall, and a
``ring_clk`` that starts after core reset has ended) and passes only if both
fail.


Concurrent requests
===================

This section gives the outcome wherever two requests can meet on one address
or resource, and states where the order is free.

Buffer macro
------------

A context write and a load read never meet on one buffer macro. The overrun
rule drops the writing symbol instead (plan, section *Stream buffers*). The
engine asserts ``loaded`` no earlier than the cycle after its last read
request. A symbol still counts as unloaded in the cycle of its ``loaded``
pulse. A context that reaches its macro in that cycle therefore drops the
new symbol. From the next cycle the macro is free.

FFT banks
---------

No bank is read and written in one cycle (plan, section *FFT engine*). The
load pass only writes and the readout only reads.

Weight bank
-----------

A weight write and an equalizer read on the same bank in the same cycle
resolve in favour of the read. The write waits a cycle and tries again, as
often as needed. Accesses to different banks proceed together. Writes to a
stream and bank chosen by a running readout also wait (plan, section *Weight
store*). These waits show at the port only as ``wt_ready`` low, and the stored
set is the same. Outside the first cycle after core reset, these waits and a
waiting header (below), ``wt_ready`` stays high and the port takes a word in
every cycle in which ``wt_valid`` is high.

Weight header and bank release
------------------------------

A header is accepted under the release rule in the plan, section *Weight
store*. While it waits, the header and at most three words behind it are
taken before ``wt_ready`` falls, and no later word is taken until the header
is accepted. A testbench must not rely on the exact number. A symbol of the
subframe that the bank held never uses any word of the new set.

If a readout chooses a stream and bank in the cycle in which a header for the
same stream and bank would be accepted, the readout wins and the header waits
until the readout ends. If the header was accepted earlier, the set is being
written and is incomplete, so a readout that needs it falls back to the other
bank and sets the fallback bit. A readout that falls back takes the other bank
whatever it holds. If that bank holds a complete set, the symbol is equalized
with it. If the set there is incomplete or being written, or the bank was never
written for the stream since core reset, the data words of the symbol are not
specified, while its header (fallback bit set) and word counts are as usual.

Output stalls
-------------

``rs_ready`` and ``eq_ready`` may change in any cycle, independent of
``valid``. The block does not wait for ready before it raises ``valid``. While
a port's ready is low, its word holds. Both ports are fed by one readout, so
a stall on either port stops it. The other port then delivers only the words
that were produced before the readout stopped, and the readout resumes when
both ports can take words again. No word is lost or repeated on either port.
Neither output waits on ``wt_*``, to avoid a deadlock with the estimator. The
engine stays busy until both last words are taken, so a long stall delays
later grants, and the overrun rule applies to the buffers meanwhile.

Scheduler
---------

Ties between equal deadlines are settled in the plan, section *Scheduler*. A
symbol that becomes ready in the cycle of a grant is considered from the next
cycle.

Link-down event
---------------

A word that reaches a context in the cycle of the link-down pulse is
discarded. If it would have completed a symbol, the symbol is dropped and does
not become ready. A symbol that became ready before the pulse is kept.

Registers and counts
--------------------

A write of 1 to an ``OVERRUN`` bit in the cycle in which the same stream
records an overrun leaves the bit set. A ``CLEAR`` write in the cycle of an
event clears the count and the event is not counted. A read in the cycle of a
hardware update returns either the value before or the value after it, and
the order is free.

Ring access and resets
----------------------

=============================================  ===============================================
situation                                      outcome
=============================================  ===============================================
frame arrives while the node is in ring reset  ignored, and frames for other nodes are lost
                                               too, because nothing passes through the node
ring reset during a frame or handshake         the node drops the frame and sends no response.
                                               An access already handed to the core domain is
                                               performed. The node waits for the acknowledge
                                               to fall before its next request.
request while the core is in reset             response with the error bit set, nothing is
                                               accessed, except at the edges of
                                               ``core_rst_n`` as in the table below
core reset while a request is outstanding      the access is performed exactly once, before
                                               or after the reset, and answered with the
                                               error bit clear, within 12 ``ring_clk``
                                               cycles of the rise of ``core_rst_n``. A write
                                               answered without error may therefore be
                                               cleared by the reset that follows it.
=============================================  ===============================================

The node sees the core's reset state through a two-stage synchronizer on
``ring_clk`` and checks it one cycle after a request's last byte. At the
specified clock periods the outcome depends on the rising edge of
``ring_clk`` that takes the last byte, counted from an edge of
``core_rst_n``:

==============  ===========================================  ===========================================
last byte at    after ``core_rst_n`` falls                   after ``core_rst_n`` rises
==============  ===========================================  ===========================================
first edge      performed once the core reset has ended,     error bit set, nothing accessed
                error bit clear
second edge     either outcome of the neighbouring rows      either outcome of the neighbouring rows
third edge or   error bit set, nothing accessed              performed normally, error bit clear
later
==============  ===========================================  ===========================================

First cycle after each reset
----------------------------

Core reset takes effect at the first rising edge of ``core_clk`` after
``core_rst_n`` falls. It ends at the second rising edge after ``core_rst_n``
rises, or at the third if the rise falls inside the recovery window of the
first: at that edge the reset synchronizer's output falls, and the first
cycle after the reset begins. The core logic acts on its inputs from the next
rising edge, which ends that cycle. A word transferred on ``wt_*`` in the
cycle in which ``core_rst_n`` falls is discarded with the rest of the core
state. Ring reset ends likewise at the second or third rising edge of
``ring_clk`` after ``ring_rst_n`` rises, where its synchronizer's output
falls, and the ring node acts on its inputs from the next rising edge.
The PHY domain leaves reset two word clocks after its reset sources clear,
while the link is in state RELEASE.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - reset
     - port or resource
     - access in the first cycle after the reset
   * - core
     - ``wt_*``
     - ``wt_ready`` is still low in the first cycle. A word held on
       ``wt_valid`` is taken once ``wt_ready`` rises, which is within four
       cycles, because all banks are free after reset.
   * - core
     - ``rs_*``, ``eq_*``
     - ``rs_valid`` and ``eq_valid`` are low and the ready inputs have no
       effect. No symbol leaves before the link is up and a window completes.
   * - core
     - registers
     - A request that reaches the core domain in its first cycle is performed
       on the reset values.
   * - core
     - PHY
     - ``enable`` stays low until ``CTRL`` bit 0 is set, and the link is in
       state DOWN.
   * - ring
     - ``ring_in_*``
     - A frame whose first byte is presented in the first cycle after ring
       reset is received and answered.
   * - ring
     - registers
     - Values are unchanged, and the first request is performed normally.
   * - PHY domain
     - PHY word
     - The first word that the PHY presents with ``valid`` after its domain
       leaves reset is captured and delivered. No earlier word is delivered.
       If it carries the frame mark, its stream starts counting at it.

During ring reset ``ring_out_frame`` is low. The control outputs
``wt_ready``, ``rs_valid``, ``rs_last``, ``eq_valid``, ``eq_last`` and
``ring_out_frame`` and the PHY ``enable`` hold a known value (0 or 1) in each
cycle after their domain's reset has taken effect.
