=============
Pasodoble-FEQ
=============

Pasodoble-FEQ is the OFDM front end of the handset modem. It receives the
sample streams of two LTE carriers from the RF-link PHY, cuts each stream into
FFT windows that follow the carrier's unicast and MBSFN subframe timing,
transforms one symbol at a time with a 2,048-point FFT and equalizes the 1,200
used subcarriers with per-resource-block weights from the channel estimator.
Reference-signal bins leave raw towards the estimator on ``rs_*``, and
equalized data leaves towards the demapper on ``eq_*``.

The block is one flat level, ``pasodoble_feq``, on ASAP7 at 806.4 MHz. At
the default of three streams it contains 15 SRAM macros and the PHY macro
``rflink_phy`` (instance ``u_phy``), and the first synthesis gave 75,432
standard cells (8,651 um2) against about 52,000 planned. The PHY is a black
box whose LEF, Liberty and simulation model are written by the project. Ports,
word formats and registers are given in *Pasodoble-FEQ interface*.

The parameter ``STREAMS`` of the top sets the number of sample streams. It
defaults to 3, the define ``FEQ_STREAMS``, and accepts 3 to 5. It sets the
number of window contexts, the number of buffer macros (three per stream),
the width of the buffer read multiplexer and the low bits of the ``ID``
register. The default was chosen from the first synthesis (run record *r01:
first full synthesis*), which gave 79,489 cells at four streams and 75,432 at
three. Three lies nearest the planned 52,000, and the outline is fixed with it
at RTL freeze. Five is the upper bound because the weight banks hold 50 rows
a stream in 256 rows. The four-stream derivative is described under
*Four-stream derivative*.


Data flow
=========

The RF transceiver sends four streams (two carriers, two antennas each) of
16-bit I/Q at 30.72 Msps. The PHY delivers them as 64-bit words of two samples
with a 4-bit tag on its 122.88 MHz word clock. The tag names the stream and
marks the word that carries the first sample of a radio frame.

``phy_rx`` captures each word on the falling edge of the word clock and writes
it into an 8-entry FIFO with Gray-coded pointers. The core side reads at most
one word a cycle and hands it to the window context of the tagged stream.
Words for a stream at or above ``STREAMS`` or for a disabled stream are
discarded.

Each window context follows its carrier's frame, subframe and symbol timing,
drops the cyclic prefix and writes the 2,048 in-window samples of each symbol
into its stream buffer as 512 words of 128 bits. When the last word is written
the symbol becomes ready and its descriptor (stream, carrier, frame, subframe,
symbol, MBSFN flag, prefix type, peak and slot) is latched.

The scheduler grants the idle engine to the ready symbol whose buffer will be
overwritten soonest. The engine reads the symbol once, fusing the radix-2 pass
of the FFT with the load, and then runs five radix-4 passes in place in four
bank macros. The equalizer reads the result in subcarrier order, sends the
reference-signal bins raw on ``rs_*`` and scales the data bins by interpolated
weights before packing them onto ``eq_*``. The weight store receives per-RB
weights on ``wt_*`` into two banks that alternate by subframe.

=================================  ==========  =============================================
unit                               clock       function
=================================  ==========  =============================================
``phy_rx``                         phy_clk     falling-edge capture, FIFO write side,
                                               reset report to the core domain
``link_ctrl``                      core_clk    link state, FIFO read side, link-down event
``win_ctx`` (one a stream)         core_clk    frame and window timing, buffer writes,
                                               peak, descriptor, deadline
``stream_buf`` (one a stream)      core_clk    three ``fakeram_256x128`` as a 768-word
                                               ring
``sched``                          core_clk    choice of the next symbol, grant
``fft_ctrl``, ``fft_bfly``,        core_clk    radix-2 load pass and radix-4 passes with
``fft_cmul`` (three),                          block floating point in four
``fft_twiddle``                                ``fakeram_256x64`` banks
``eq_ctrl``, ``eq_interp``,        core_clk    readout, reference-signal split, weight
``eq_cmul`` (two), ``eq_pack``                 interpolation, scaling, packing, east
                                               outputs
``wt_store``                       core_clk    weight input and the two ``fakeram_256x64``
                                               weight banks
``ring_node``                      ring_clk    8-bit register ring node
``cfg_regs``                       core_clk    register file behind a four-phase handshake
=================================  ==========  =============================================

SRAMs, clock gates, synchronizers, reset synchronizers and test clock
multiplexers sit behind wrapper modules (``sram_256x128``, ``sram_256x64``,
``clk_gate``, ``sync_2ff``, ``rst_sync``, ``clk_mux_test``).


Clocks, resets and modes
========================

Clocks
------

================  =====================================  ============  ==========================================
clock (SDC)       source                                 period        contents
================  =====================================  ============  ==========================================
``core_clk``      port ``core_clk``, north edge          1.240 ns      contexts, buffers, scheduler, engine,
                                                                       equalizer, weight store, registers,
                                                                       FIFO read side
``phy_clk``       pin ``u_phy/word_clk``                 8.138 ns      PHY capture and FIFO write side
``ring_clk``      port ``ring_clk``, north edge          10.0 ns       register ring node
``scan_clk``      port ``core_clk`` (mode ``shift``)     10.0 ns       all scan flops
================  =====================================  ============  ==========================================

The three functional clocks are mutually asynchronous. Uncertainty is 40 ps
for setup, which includes the spine jitter, and 10 ps for hold on all clocks.
Setup is signed off at SS (0.63 V, 100 C), and hold at SS and at FF, with 5%
OCV and 10% on the typical-only SRAM and PHY views.

Crossings between domains go through ``sync_2ff`` or through the Gray
pointers of the word FIFO. The crossings are the FIFO pointers, the PHY-domain
reset report, ``lock`` and ``err``, the request and acknowledge of the
register handshake and the core reset status seen by the ring node. Data that
crosses (the FIFO entries and the register index and data) is held stable
while the synchronized control that qualifies it is in flight.

Modes
-----

In mode ``func`` the ports ``scan_mode`` and ``scan_en`` are 0. In mode
``shift`` both are 1, ``clk_mux_test`` moves the ``phy_clk`` and ``ring_clk``
domains onto the ``core_clk`` port, and the tester shifts eight chains at
100 MHz. ``scan_en`` drives the test enable of the clock gates. The ``enable``
pin of the PHY is the ``CTRL`` enable bit ANDed with NOT ``scan_mode`` and with
the released core reset. Shifting the configuration registers therefore does
not reach the PHY, whose ``cfg`` pins may toggle while it is off.

Clock gates
-----------

Two ``clk_gate`` instances gate ``core_clk``. The engine clock (``u_fft``) is
enabled while the engine is busy, in the cycle of a grant and in reset. The
equalizer's datapath clock (``u_eq``) is enabled while a readout is active,
in the cycle of the FFT's done pulse and in reset.

With ``scan_en`` low both clocks must stop while the engine is idle. Let edge
A be the ``core_clk`` edge at which the later of a symbol's two last words
(``rs_last`` and ``eq_last``) is taken at the east ports. The equalizer clock
then has no rising edge from edge A + 1 until the edge that takes the next
done pulse of the FFT. The engine clock has none from edge A + 2 until the
edge that takes the next grant. It still rises at edge A + 1, at which the
engine leaves its busy state.

Neither this rule nor the chip enable rules of the buffer macros (in *Stream
buffers*, *Banks and schedule* and *Interpolation*) shows at a port.
Sign-off's testbench sees only the ports, and ``make power-rules`` checks
these rules on the RTL with a checker bound inside the design.

Resets
------

Each domain has a separate reset. Flops behind a reset synchronizer use a
synchronous reset or none, because no ASAP7 scan flop has an asynchronous
reset.

* ``core_rst_n`` (active low) enters ``rst_sync`` on ``core_clk``. Its output
  asserts asynchronously and releases after two ``core_clk`` edges.
  ``core_rst_n`` must be held low for at least eight core cycles.
* ``ring_rst_n`` enters ``rst_sync`` on ``ring_clk`` and resets the ring node
  alone.
* The PHY domain is reset while ``core_rst_n`` is low, while the ``CTRL``
  enable bit is 0, or while ``link_ctrl`` requests it. These sources enter
  ``rst_sync`` on ``phy_clk``. Its output asserts without a word clock, which
  lets a PHY that stops its clock while disabled still report the reset. The
  synchronized reset, taken into the core domain by ``sync_2ff``, is the
  report that the PHY domain is in reset.

Each clock gate ORs the synchronized reset of its domain into its enable.
Gated flops are then clocked while reset is held, and the engine and
equalizer counters and valid bits start from their reset values at the first
grant.

No port accepts a transfer while the logic behind it is in reset. The table
gives what a reset of one domain does to the other two.

.. list-table::
   :header-rows: 1
   :widths: 14 29 29 28

   * - reset
     - core domain
     - PHY domain
     - ring domain
   * - ``core_rst_n``
     - All state and registers take their reset values. ``wt_ready``,
       ``rs_valid`` and ``eq_valid`` are low.
     - Held in reset, and the PHY ``enable`` pin is low. After release the
       PHY stays off until ``CTRL`` enables it.
     - Keeps running. Frames for the node are answered with the error bit
       set while the core is in reset, and other frames pass.
   * - ``ring_rst_n``
     - Not affected. A register access already handed over is finished, and
       registers keep their values.
     - Not affected.
     - The node drops any frame in progress and returns to idle.
   * - PHY domain (``CTRL`` enable cleared, loss of lock, link request)
     - Link-down event, described in *Link-down behaviour*. Registers and
       symbols already ready or granted are kept.
     - Capture registers and the FIFO write side reset.
     - Not affected.


Frame and window timing
=======================

Each context counts samples of its stream from the frame mark (``tag[3]``),
which marks the word whose earlier sample is sample 0 of subframe 0. A frame
has ten subframes of 30,720 samples. After core reset, after a link-down event
and while its stream is disabled, a context waits for a marked word of its own
stream and starts counting there. Its 4-bit frame counter then starts at 0
and steps at each later mark. A later mark normally agrees with the count.
If it does not, the partial symbol is dropped and counting restarts at sample
0 of subframe 0, and nothing else records the event.

Streams map to carriers by ``STREAM_CARRIER``. Each carrier has an MBSFN
bitmap with one bit a subframe, a choice of one or two normal-prefix symbols
in an MBSFN subframe, a window advance of 0 to 127 samples and the
reference-signal shift ``vshift``. The window of a symbol starts ``advance``
samples before the end of its cyclic prefix and holds 2,048 samples. Because
the advance has sample resolution, a window can start on the later sample of a
PHY word.

A normal subframe has 14 symbols. The prefix is 160 samples for symbols 0 and
7 and 144 for the others.

======  ============  ======  =====================
symbol  start sample  prefix  window start
======  ============  ======  =====================
0       0             160     160 - advance
1       2,208         144     2,352 - advance
2       4,400         144     4,544 - advance
3       6,592         144     6,736 - advance
4       8,784         144     8,928 - advance
5       10,976        144     11,120 - advance
6       13,168        144     13,312 - advance
7       15,360        160     15,520 - advance
8       17,568        144     17,712 - advance
9       19,760        144     19,904 - advance
10      21,952        144     22,096 - advance
11      24,144        144     24,288 - advance
12      26,336        144     26,480 - advance
13      28,528        144     28,672 - advance
======  ============  ======  =====================

An MBSFN subframe keeps the normal grid for symbol 0, or for symbols 0 and 1
when the carrier's ``MBSFN`` register asks for two. The rest of the subframe
follows the extended grid, on which symbol l starts at l x 2,560 samples with
a prefix of 512. The symbols are numbered on that grid from the first
extended one up to 11, and an MBSFN subframe has 12 symbols in all. The samples
between the end of the last normal-prefix symbol and the first extended symbol
are discarded.

===========================  =======================  ==========================
normal-prefix symbols        discarded samples        extended windows start at
===========================  =======================  ==========================
one (symbol 0)               2,208 to 2,559           l x 2,560 + 512 - advance,
                                                      l = 1 to 11
two (symbols 0 and 1)        4,400 to 5,119           l x 2,560 + 512 - advance,
                                                      l = 2 to 11
===========================  =======================  ==========================

The last window of either kind of subframe ends ``advance`` samples before the
subframe boundary. At 30.72 Msps a sample lasts 26.25 core cycles.


Stream buffers
==============

Each stream buffer is a ring of 768 words of 128 bits in three
``fakeram_256x128`` macros. Buffer word w of a symbol holds samples 4w to
4w + 3, with sample 4w in bits 31 to 0. A symbol occupies 512 words in a slot
that starts on a macro boundary. Words 0 to 255 go to rows 0 to 255 of the
slot's first macro, and words 256 to 511 go to the same rows of the next macro
(first macro + 1, modulo 3). Successive slots start in macros 0, 2, 1, 0 and
so on. The slot advances only when a symbol completes, and after core reset
the first slot starts in macro 0.

A symbol becomes ready when its last word is written. It stays ready until the
engine's ``loaded`` pulse for its stream, which follows the last read of the
load pass, and it counts as unloaded until then. A stream holds at most one
ready symbol, because the next symbol reaches the ready one's first macro
before it can complete.

A buffer macro's chip enable (``ce``) is asserted only in a cycle that writes
a word into that macro or reads one of its rows for the load pass. The load
pass reads rows 0 to 255 of the symbol's first and second macro once each.
Each loaded symbol therefore enables these two macros without a write in
exactly 256 cycles each, and the stream's third macro in none.

Overrun
-------

Before a context writes the first word into a macro, it checks whether that
macro holds part of an unloaded symbol (ready, or being loaded). If it does,
the new symbol is dropped. Nothing more of it is written, it does not become
ready, the stream's sticky overrun bit is set and its 16-bit saturating
overrun count steps once. The context keeps counting samples, and the next
symbol starts normally in the same slot. A write and a load read therefore
never meet on one macro, and an assertion in ``stream_buf`` checks it.

Deadline
--------

While a symbol is ready its context keeps a deadline, the number of samples
still to arrive before the context would write into that symbol's first macro.
It is loaded with the samples from the end of the symbol's window to the start
of the next window (prefix, MBSFN gap and subframe boundary included) plus
1,024 for the first half of the next symbol, and it counts down by one for
each sample received. It is frozen while no samples arrive. The largest value
is 1,232 + 1,024 = 2,256 samples, after the second normal-prefix symbol of an
MBSFN subframe, and 12 bits hold it.


Scheduler
=========

The scheduler considers the streams that are enabled and hold a ready symbol.
It picks the smallest deadline, and a tie goes to the lower stream number. It
grants only while the engine is idle (no load, FFT or readout in progress) and
not in the cycle of its previous grant. A ready symbol is granted within
4 cycles when the engine is idle. The grant loads the symbol's descriptor into
the engine, and the engine stays busy until the equalizer reports that both
last words have been taken at the ports.

Disabling a stream drops its partial symbol, and a symbol already granted
finishes normally. A ready symbol of a disabled stream stays ready. The
scheduler does not grant it until the stream is enabled again, and it holds
its weight bank meanwhile, so a header of that stream for that bank waits with
``wt_ready`` low, and so do the sets behind it on the port. A stream must
therefore be disabled only after its last symbol has left the east ports, or
the weight port will wait until the stream is enabled again.

Ranking by samples left, rather than by time since a symbol became ready,
accounts for prefixes, MBSFN gaps and subframe boundaries. When the streams
share the word rate evenly it is the same as ranking by time to overwrite.


FFT engine
==========

Numerics
--------

The engine computes the following steps bit for bit, and so does the
reference model. Samples are two's complement 16-bit I and Q. All shifts
written ``>>>`` are arithmetic (floor), and rounding in the twiddle table is
half away from zero.

The twiddle table is one octant of W2048 with 257 entries, for m = 0 to 256::

   C[m] = min(32767, round(32768 * cos(2*pi*m/2048)))
   S[m] = round(32768 * sin(2*pi*m/2048))

For n = 0 to 2,047, W^n = c - j*s is formed from the table::

   q = n >> 9,  r = n & 511
   (c0, s0) = (C[r], S[r])             if r <= 256
            = (S[512 - r], C[512 - r]) otherwise
   q = 0: (c, s) = ( c0,  s0)
   q = 1: (c, s) = (-s0,  c0)
   q = 2: (c, s) = (-c0, -s0)
   q = 3: (c, s) = ( s0, -c0)

A complex product z * W^n, with W^0 = (32767, 0), is::

   re = (zr*c + zi*s + 2^14) >>> 15
   im = (zi*c - zr*s + 2^14) >>> 15

The radix-2 pass takes its input shift s0 from the peak P in the descriptor,
the largest \|I\| or \|Q\| over the window (\|-32768\| counts as 32768). It
is 0 for P up to 11,585, 1 for P up to 23,170 and 2 above. With
x' = x >>> s0 per component, for n = 0 to 1,023::

   a[n] = x'[n] + x'[n + 1024]
   b[n] = (x'[n] - x'[n + 1024]) * W^n

Word n of the 1,024-word array holds b[n] in bits 63 to 32 and a[n] in bits
31 to 0. The two halves are then independent 1,024-point FFTs with the same
twiddles.

Five radix-4 decimation-in-frequency passes follow with strides L = 256, 64,
16, 4 and 1, on the a and b halves alike. Before each pass the shift sh is the
smallest s in 0 to 3 for which Ppass <= 5,791 x 2^s, where Ppass is the
largest \|I\| or \|Q\| over both halves of all words that the previous pass
wrote. A shift of 3 always suffices. An index set has base p = g x 4L + j with
j < L and holds the words p, p + L, p + 2L and p + 3L. The inputs x0 to x3 are
these words shifted right by sh per component, the twiddle exponent is e =
(512 / L) x j, and the results go back in place (yk to word p + kL)::

   y0 = x0 + x1 + x2 + x3
   y1 = (x0 - j*x1 - x2 + j*x3) * W^e
   y2 = (x0 - x1 + x2 - x3)     * W^(2e)
   y3 = (x0 + j*x1 - x2 - j*x3) * W^(3e)

The products for y1, y2 and y3 are always formed, also for an exponent of 0.
The limits 11,585 and 5,791 lie just below 32,768 / (2 x sqrt(2)) and
32,768 / (4 x sqrt(2)), which keeps all sums and products within 16 bits
without saturation.

The block exponent E is s0 plus the five radix-4 shifts, 0 to 17. Afterwards
the word at address p holds X[2k + 1] in bits 63 to 32 and X[2k] in bits 31
to 0, where k is the base-4 digit reversal of p over five digits. X[k] equals
the DFT of the window divided by 2^E, up to rounding.

Banks and schedule
------------------

A word address p (10 bits, base-4 digits d4 to d0) lives in bank
(d0 + d1 + d2 + d3 + d4) mod 4 at row p >> 2. The four words of a radix-4
index set then lie in four different banks in each pass, and so do the words
4r to 4r + 3 of the radix-2 pass.

The load pass reads buffer row r of the first macro in cycle 2r and row r of
the second macro in cycle 2r + 1 over the single 128-bit read path, which
gives x[4r..4r+3] and x[1024+4r..1024+4r+3]. It runs two radix-2 butterflies
and two bank writes a cycle, and it pulses ``loaded`` for the stream after the
last read. It takes at most 520 cycles including the drain.

In a radix-4 pass the datapath does one butterfly a cycle. The banks read one
index set in a read slot and write a finished set in the next write slot, and
read and write slots alternate. No bank is therefore read and written in one
cycle, and an assertion checks this. The butterfly takes the a half of a set
in one cycle and the b half in the next with the same twiddles. Because a bank
word holds both halves and the macro has no write mask, a set is written only
after its b half. The loop stages are the address register, the bank read, the
permute register, the butterfly, two multiplier stages, and the write permute
with the bank write. Twiddles come from the octant table with three lookups a
cycle.

After the FFT the equalizer reads word k (the address is digit-reversed in
``fft_ctrl``) and receives it three cycles after the request.

A bank's chip enable is asserted only at an engine clock edge that reads or
writes the bank in this schedule. For each symbol every bank is written at
1,536 edges (256 in the radix-2 pass and 256 in each radix-4 pass), read at
1,280 edges in the radix-4 passes and read once for each readout word that it
holds. The 601 readout words lie 150, 150, 151 and 150 in banks 0 to 3.

Loop depth
----------

Let D be the number of cycles from the bank read edge of a set to its bank
write edge, counted along the b half. D must be odd so that each write lands
in a write slot. A pass issues its 256 reads in cycles 0, 2, ... 510. Its last
write then falls in cycle 510 + D, and its peak is known from that cycle. The
next pass applies its shift when its first set reaches the butterfly, two
cycles after the read, and may therefore issue its first read in cycle 508 + D
at the earliest, moved up to the next read slot. A pass therefore takes 509 +
D cycles.

With a budget of 520 cycles a pass, D may be at most 11. Because the pass
length is set by the peak and not by the data of single sets, a register after
the read multiplexer or a third multiplier stage can be added if timing needs
it, as long as D stays odd and at most 11. A word written late in one pass is
read at least 125 cycles later in the next for any D in that range.


Equalizer
=========

The equalizer reads one word a cycle, two adjacent bins, for k = 724 to 1,023
and then 0 to 300, which is 601 words. Bins 1,448 + i map to used subcarrier
u = i (i = 0 to 599) and bins i = 1 to 600 map to u = 599 + i. Bins 0 and 601
are dropped. The readout starts when the FFT is done and stalls while either
output cannot take another word.

Reference signals
-----------------

The bins that the carrier's reference-signal pattern marks leave raw on
``rs_*``. All other used bins are data and leave equalized on ``eq_*``.

=====================================  =====================  ==============================
subframe and symbol                    symbols l              reference-signal subcarriers
=====================================  =====================  ==============================
normal subframe                        0, 4, 7, 11            u mod 3 = vshift mod 3
MBSFN, normal-prefix symbol 0          0                      u mod 3 = vshift mod 3
MBSFN, normal-prefix symbol 1          1                      none
MBSFN, extended symbols                2, 10                  u even
MBSFN, extended symbols                6                      u odd
any other symbol                                              none
=====================================  =====================  ==============================

Interpolation
-------------

The weight of resource block b = u / 12 applies at its centre. For
j = u mod 12 the neighbour is n = b - 1 for j < 6 and n = b + 1 for j >= 6,
and at the band edges (b = 0 with j < 6, b = 99 with j >= 6) n = b. Per
component::

   c = [117, 96, 75, 53, 32, 11, 11, 32, 53, 75, 96, 117]
   w = w_b + (((w_n - w_b) * c[j] + 128) >>> 8)

The coefficients are (5.5 - j) / 12 or (j - 5.5) / 12 in units of 1/256,
the distance to the centre in resource blocks. Since c[j] / 256 < 0.5, w lies
between w_b and w_n, and the 17-bit difference needs no saturation.

The weights of a symbol come from the bank chosen when its readout starts
(see *Bank choice*) in 52 reads of rows stream x 50 to stream x 50 + 51. The
first read follows the FFT's done pulse by one cycle and the second follows
the first. One more follows each step of the readout from an odd-numbered
resource block into the next. The last two rows lie beyond the stream's 50
words. A weight bank's chip enable is asserted only for these reads and for
the writes of set words that arrive on ``wt_*``.

Equalization
------------

Weights are Q4.12 (value / 4,096). With x the FFT output and w the
interpolated weight::

   yr = sat16((xr*wr - xi*wi + 2048) >>> 12)
   yi = sat16((xr*wi + xi*wr + 2048) >>> 12)

The block exponent is not applied. It travels in the symbol header.

Packing and output
------------------

Each symbol opens with a header word on both ``rs_*`` and ``eq_*``, followed
by its subcarriers two to a word in order of u, and ends with ``last``. The
word formats and counts are in *Pasodoble-FEQ interface*. All outputs come
from flops. The output register advances when it is empty or the port's ready
is high, and a two-entry skid buffer behind it takes the words that the
pipeline has in flight when a stall begins, so no word is lost or repeated.
Both outputs come from one readout, and the stall rules seen at the ports are
given in *Pasodoble-FEQ interface*, section *Output stalls*.

Clock gates stop the engine datapath and the equalizer datapath while the
engine is idle.


Weight store
============

Weights arrive on ``wt_*`` as one header word (stream and subframe) followed
by 50 data words, each with the weights of two adjacent resource blocks. They
are stored in two ``fakeram_256x64`` banks, bank = subframe mod 2, at row
stream x 50 + word. For each stream and bank the store keeps the subframe it
holds, whether the set is complete and whether it is being written. A set is
complete when ``wt_last`` arrives with its 50th data word. If ``wt_last``
comes earlier, the set is incomplete and the next word is a header. If the
50th data word lacks it, the set is incomplete and the words after it are
dropped up to and including the one with ``wt_last``.

Bank choice
-----------

When a symbol's readout starts, the equalizer takes the bank of the symbol's
subframe (subframe mod 2) if that bank holds the stream's weights for that
subframe and the set is complete. Otherwise it takes the other bank, whatever
it holds, and sets the fallback bit of the symbol header. The time of the
readout plays no part in the choice. Writes to the chosen stream and bank wait
until the readout ends, and each symbol is equalized with a single set.

Note that a weight header carries no frame number. A complete set left from the
same subframe of the previous frame therefore counts as the symbol's own, and
its symbol is equalized with weights ten subframes old and without the fallback
bit. The estimator must send every subframe's set to avoid this.

Bank release
------------

A header for subframe m of stream s (bank b = m mod 2) is accepted only when
both of the following hold:

* no outstanding symbol of stream s belongs to the subframe h that bank b
  holds for the stream. Outstanding symbols are the context's current
  subframe while the context is counting, the stream's ready symbol, and the
  engine's symbol from grant until the readout ends. The current subframe
  moves to the next one at the start of that subframe's first window, 160 -
  advance samples after the subframe boundary, and not at the boundary. Only
  a frame mark sets it at once, to subframe 0.
* no readout has chosen stream s and bank b.

A bank that was never written since reset is free. A dropped symbol frees
nothing, and symbols that can no longer arrive (after a link-down event) hold
nothing. Until the header is accepted it waits and ``wt_ready`` falls. Because
the port carries all streams, a waiting header also holds back the sets of
other streams behind it.

The last symbol of a subframe can be read out up to about 11,200 cycles after
the subframe boundary at three aligned streams (two engine times of waiting
and its latency), and ``wt_ready`` may stay low that long for the header
two subframes ahead.


Link-down behaviour
===================

``link_ctrl`` tracks the PHY in three states.

=========  ========================================  =================================================
state      outputs                                   leaves
=========  ========================================  =================================================
DOWN       PHY-domain reset requested, FIFO read     to RELEASE when the PHY domain reports reset,
           side and its pointer synchronizers held   ``CTRL`` enables the PHY and ``lock`` is high
           at 0
RELEASE    reset request removed                     to UP when the report shows the PHY domain out
                                                     of reset, or to DOWN (no event) if the enable
                                                     or ``lock`` drops
UP         link up (``STATUS`` bit 0)                to DOWN with a link-down event when the enable
                                                     is cleared, ``lock`` falls or the report shows
                                                     the PHY domain in reset
=========  ========================================  =================================================

The state is DOWN after core reset. The link-down event is a one-cycle pulse
in the core domain. It steps the 16-bit saturating ``LINK_DOWN_COUNT``, and
each context drops its partial symbol, returns to the start of its current
slot and waits for the next frame mark of its stream. A symbol that is ready
or granted is kept and leaves normally. Holding the read side until the PHY
domain reports its reset keeps stale pointers from presenting old words after
the link returns. The remaining symbols of the current subframe do not arrive
and hold no weight bank.

``lock`` and ``err`` are asynchronous and reach the core through ``sync_2ff``.
``err`` is not a link-down event. It sets a sticky status bit and its rising
edges are counted in ``ERR_COUNT``.


Sizes and margins
=================

Standard cells
--------------

The planned size is the synthesized count at ``STREAMS`` = 3, which replaces
the requirements' estimate of about 52,000 cells. It is 76,411 standard cells
from the flow's flat synthesis in run r15, without the SRAM and PHY macros.
Run r11 had 75,750. The weight store lost six flops between them, and the
rest of the difference is the mapping of the logic around them, which moves
by a few hundred cells with any change to the netlist.

The table below is written by ``make size-table``, which runs a synthesis that
keeps every module and a flat one beside it and tabulates both with
``flow/size_by_unit.py``. Its flat count equals r15's.

.. include:: size_by_unit.rst

The count lies about 24,400 cells (47%) above the estimate, and the excess is
in the datapath rather than in the streams, which take about 3,000 cells each.
The five complex multipliers hold nearly half of the cells in the table. Each
forms four 16 x 16 real products from registered byte partial products, and
its adders are built from XNOR, XOR, majority and AND-OR gates, because the
kit's full-adder map made them about 160 ps too slow for the 1.240 ns cycle
and the flow leaves it out. Registers with their multiplexers come next,
chiefly in the word FIFO, the equalizer input buffer and the east skid buffers
(about 1,550 flops in 7,300 cells), and the twiddle table holds its 257
constant words as logic.

Memories
--------

==================  ======  ==========  ===============  ====================================
use                 count   macro       size (um)        derivation
==================  ======  ==========  ===============  ====================================
stream buffers      3 x S   256 x 128   16.72 x 84.0     1.5 symbols of 2,048 samples,
                                                         so a symbol can be loaded while the
                                                         next is written
FFT banks           4       256 x 64    16.72 x 42.0     1,024 words of two samples, one
                                                         bank for each word of an index set
weight banks        2       256 x 64    16.72 x 42.0     100 RBs as 50 words a stream,
                                                         5 x 50 = 250 rows, two subframes
==================  ======  ==========  ===============  ====================================

S is ``STREAMS``. The default has nine buffer macros, 15 macros in all. The
kit's simulation model ORs each write into the old word. The project therefore
writes a model of both macros in which a write overwrites, a write cycle
returns the old word, and a cycle without ``ce_in`` returns unknown data. It is
named as the macro model for sign-off and used in all of the project's
simulations. Read data is used only in the cycle after the read.

East edge
---------

The three east interfaces carry 67 pins each (64 data, ``valid``, ``last``,
``ready``), 201 pins on the 182.5 um edge. Each interface takes a third of the
edge, which puts its pins 0.9 um apart. The M4 track pitch is 48 nm and the M6
pitch 64 nm, and the pins use a small share of the tracks. The constraint is
the routing from the pins into the equalizer and the output registers, which
is why the weight banks are set back 26 um from the edge.

Buffer read path
----------------

The engine drives the read request in cycle t, the macro is clocked at edge t
+ 1, and the data is registered at the engine at edge t + 2. The path from the
macro clock to the engine register has one cycle. The macro's clock-to-output
is 218 ps in its view, 240 ps with the 10% derate. With 40 ps of uncertainty
and about 40 ps of register setup, 920 ps remain for the multiplexer and wire,
about 875 ps of nominal delay after the 5% OCV. The multiplexer is 3:1 inside
each stream (select registered at the read edge) and S:1 in ``fft_ctrl``, 9:1
in all at three streams. The farthest buffer macro is about 200 um of wire
from the engine register, and 200 um of M4 or M5 is about 4 kOhm and 38 fF,
which fits the budget with repeaters. The buffer macros are clocked early
relative to the engine register if placed timing needs it. The request path
towards the macros has about 1,060 ps after clock-to-output and the macro's 50
ps setup.

PHY capture
-----------

``data``, ``tag`` and ``valid`` settle 300 ps after the rising edge of
``word_clk`` at the PHY pins. Capturing on the falling edge leaves
4,069 - 300 - 40 ps, about 3.7 ns less setup, for the wire to the capture
flops, and hold has about 4.3 ns of margin. The FIFO is written on the next
rising edge. From the pins to the FIFO output in the core takes one word
period (6.6 core cycles), the pointer synchronizer (two cycles and up to one
of phase) and the output register, about 11 cycles against a budget of 12. The
core reads 6.56 times faster than the PHY writes, so the 8-entry FIFO cannot
overflow, and an assertion flags it if it does.

Engine time and throughput
--------------------------

The PHY's full word rate is 122.88 M words/s of two samples, 245.76 Msps over
all streams, or 3.28125 core cycles a sample. A window of 2,048 samples then
arrives once in 6,720 cycles, which is the symbol period the engine must
sustain. The engine is busy about 3,740 cycles a symbol (load 520, radix-4
2,600, readout 612 and the grant), which keeps up with 44% in hand. At the LTE
rate of three streams at 30.72 Msps with normal prefixes, 42 symbols arrive in
806,400 cycles and the engine is busy 19% of the time.

Buffer deadline and scheduler bound
-----------------------------------

When N streams share the full word rate evenly, each stream receives one
sample in 3.28125 x N cycles. A ready symbol is overwritten only after the
next symbol's first 1,024 samples, which gives it at least 1,024 x 3.28125 x N
= N x 3,360 cycles, more with the prefix. In the worst case it waits for the
symbol in the engine and for N - 2 others with nearer deadlines, and its load
must then finish. It is therefore loaded within (N - 1) x 3,740 + 520 cycles.

====  ==========  ======================  ========
N     N x 3,360   (N - 1) x 3,740 + 520   margin
====  ==========  ======================  ========
3     10,080      8,000                   2,080
4     13,440      11,740                  1,700
5     16,800      15,480                  1,320
8     26,880      26,700                  180
9     30,240      30,440                  -200
====  ==========  ======================  ========

The bound holds for N up to 8. Uneven sharing can overrun a buffer, and the
overrun rule handles it. At the LTE rate the shortest deadline is 1,168
samples (1,024 plus a 144-sample prefix), 30,660 cycles.


Latency and throughput
======================

The latency runs from the last in-window sample at the PHY pins to the last
equalized subcarrier leaving east, for a symbol granted to an idle engine with
the east outputs ready.

=================================================  ============
step                                               core cycles
=================================================  ============
PHY pins to FIFO output in the core domain         12
context and buffer write of the last word          4
ready to grant                                     4
radix-2 pass with load, 512 reads and drain        520
five radix-4 passes, 5 x 520                       2,600
readout and equalizer, 601 words and pipeline      612
east output register                               2
total without contention (limit 3,800)             3,754
=================================================  ============

The two antenna streams of a carrier share its timing and become ready within
about 30 cycles of each other, and the second waits one engine time and leaves
about 7,490 cycles after its last sample. The limit of 3,800 applies to a
symbol granted to an idle engine.

The testbench prints three figures:

* ``FIGURE symbol_cycles``, the spacing of consecutive symbols at the east
  edge while the engine is backlogged, in the workload run at the full word
  rate (limit 6,720),
* ``FIGURE latency_cycles``, the largest latency over symbols granted to an
  idle engine, from a run with one active stream (limit 3,800),
* the contended worst case of the workload run, printed without a limit
  (10,633 cycles at three streams, 14,853 at four with both carriers
  aligned).


Floorplan and clocking
======================

Outline
-------

Utilization counts standard cells, taps and all macros against the core area.
At three streams the nine buffer macros (16.72 um by 84.0 um) take 12,640 um2,
the four FFT banks and two weight banks (16.72 um by 42.0 um) 4,213 um2 and
the PHY (30 um by 55 um) 1,650 um2, together 18,504 um2.

The outline is fixed at RTL freeze. It follows from the standard-cell area of
the first full pass (run record *r04: first full pass*) after scan insertion,
clock tree synthesis and the repair that follows it, which is 10,140 um2. The
taps add 259 um2, which makes 28,903 um2 with the macros. At 52% the core is
55,583 um2, and a width of 1.6 times the height gives 186.4 um by 298.2 um.
Rounded to whole rows (0.54 um) and sites (0.054 um), the core is 298.080 um by
186.300 um (345 rows), at 52.05% for that area. The die adds a 2.16 um margin
on each side, 302.400 um by 190.620 um.

The floorplan stage holds the standard-cell area of 10,140 um2 as a constant
and counts the macros from the netlist, so the outline does not move with
later netlists. Cells added at routing (hold buffers of the last repair) come
on top, and the floorplan check allows the routed design up to 53%. The PHY's
5 um cell-free ring (625 um2 inside the core) is not counted in the
utilization.

The trial outline of the first placements (runs r02 and r03) was sized from
the synthesized area alone (8,651 um2) and came to 292.032 um by 182.520 um.
Scan flops, clock trees and repair then took its utilization to 54.2%.

Regions
-------

The data flows from west to east. The regions are given in core coordinates
(um) of the frozen outline for three streams, as the floorplan stage places
the macros on the M4 track grid.

===================================  ======================================================
region                               contents
===================================  ======================================================
x 0 to 30, y 65.7 to 120.7           PHY against the west edge, centred on the middle
                                     (y 93.2), with a 5 um cell keep-out ring to x 35
                                     and a routing blockage for signals on M6 and M7
x 0 to 45 outside the ring           PHY capture, word FIFO, window contexts, link
                                     control, ring node
x 45 to 181.3, y 102.3 to 186.3      north row of six buffer macros (streams 0 and 2)
                                     flush with the edge, three pairs at x 45.0 and 73.7,
                                     90.4 and 119.2, 135.9 and 164.6
x 45 to 152.6, y 0 to 84             south row of three buffer macros (stream 1) flush
                                     with the edge at x 45.0, 90.4 and 135.9, pins east
x 45 to 181.3, y 84 to 102.3         write bus and the read multiplexer trunk to the
                                     engine
x 187.9 to 255.4, y 50.9 to 135.4    FFT banks, two stacked on each side with their pins
                                     facing the 34 um butterfly datapath between them
                                     (x 204.6 to 238.6)
x 255.4 to 272.1, y 101.8 to 186.3   weight banks, stacked against the north edge, pins
                                     east, 26 um from the east edge
x 255.4 to 298.1, y 0 to 101.8       equalizer, packing and east output registers, which
                                     also use the column east of the weight banks
===================================  ======================================================

A pair of buffer macros has its pins facing a 12 um channel between the two,
which makes the pair 45.4 um wide. The two rows leave a band of 18.3 um for
the write bus and read trunk, and the buses can also cross the buffer macros
on M5 to M7, above their obstruction. All macros have their pins on the west
edge in R0, and a macro is mirrored where its logic lies to the east. The
north row is mirrored top to bottom so that the address and control pins of
both rows face the middle band.

Pins and clocks
---------------

The PHY blocks M1 to M5 with its obstruction and the blockage covers M6
and M7, which keeps signal wires off it. The east pins run north to south as
weights, reference signals and equalized data, in the neighbours' pin order.
The core clock, reset, ring and scan pins are on the north edge. Signal pins
are on M4 and M6.

The floorplan, pin and grid scripts find macros by master and hierarchy and
compute positions from the outline and the number of buffer macros. The core
clock pin sits above the middle of the FFT engine, which puts the engine and
its bank macros nearest the root of the ``core_clk`` tree. ``phy_clk`` starts
at the PHY's ``word_clk`` pin on its east edge and serves only the capture and
FIFO flops beside it. ``ring_clk`` serves the ring node.

The east pins lie on a track of their layer, and the north pins, which stand
across their layer, on a multiple of their width, because the router reaches
a pin only there.

Clock trees
-----------

The tree builder would put the SRAMs on a tree of their own, clocked far from
their registers, so their clock pins leave the tree while it is built. Each
SRAM then gets a buffer of its own at its clock pin, fed from the net that
feeds the nearest leaf buffer at the tree's usual depth. The SRAM is so
clocked at the insertion delay of the registers around it, which serves both
the 128-bit buffer read into the engine and the FFT bank loop, whose read and
write registers share the engine's leaves.

The test clock multiplexers pass ``core_clk`` to the PHY and ring domains in
``shift``. Their test inputs also leave the tree and are fed afterwards from
the ``core_clk`` tree at the depth that puts the registers behind them at the
core registers' depth. Clock wires are estimated on M5 while the tree is
built. The nets between the two stages of every synchronizer take no buffer,
so that hold repair leaves the stages adjacent.

Clock-pin slew is bounded at the typical corner (60 ps), where the tree
builder does not judge it. After the ECO on the routed design, a stage of
its own times every register and macro clock pin at TT on the extracted
parasitics; a pin over 59 ps gets a buffer of its own, placed beside its
leaf's driver so that the long wire is driven afresh, and only that buffer
is legalized and its two nets routed again (``flow/clock_slew.tcl``). The
flow stops if any clock pin is then over 60 ps.


Power
=====

Rails run on M1 and M2. M5 straps cross the SRAM supply pins on M4, M6 and M7
straps cover the core, and M7 straps over the PHY drop onto its M6 supply
stripes. M8 and M9 straps carry the block's supply pins. Signals stay on M1 to
M7.

Static IR drop is at most 3% on each rail, 21 mV at 0.70 V, counting 1.5 mW
for each ``fakeram_256x128``, 1 mW for each ``fakeram_256x64`` and 15 mW for
the PHY. The macros and PHY add up to 34.5 mW at three streams, on top of the
standard cells at the workload's activity. At the PHY's supply pins the limit
is 1.5%, 10.5 mV. The PHY alone draws about 21 mA. The path from the block's
supply pins to its stripes must therefore stay below about 0.5 Ohm on each
net, which sets the M7 straps over the PHY. SLVT cells are at most 25% of all
cells.


Test
====

Scan replaces all flops except the synchronizer and reset-synchronizer
stages. Eight chains are stitched by location, balanced within ten flops, and
none ends on the first stage of a synchronizer. The scan ports are declared in
the RTL and tied off until scan insertion.

The self-checking testbench is written from this specification and compares
the east outputs word for word with the reference model. It has twelve runs.

=================  ==================================================================
run                content
=================  ==================================================================
workload           every stream at the full word rate, symbols 0 to 3 of subframe 0
                   with the weights of subframes 0 and 1, a word at every word clock;
                   at four streams both carriers on one advance, so that all four
                   streams end each window together, with no overrun; measures
                   ``symbol_cycles`` and gives the activity for power
latency            one active stream, measures ``latency_cycles``
mbsfn              MBSFN bitmaps with one and two normal-prefix symbols, advances of
                   0 and 127, all reference-signal patterns
weights            weights that change each subframe, the next set offered at the
                   boundary while symbol 13 waits, late and incomplete sets
backpressure       random ``rs_ready`` and ``eq_ready``, long stalls; stream 3 fed with
                   its weights, carried at four streams and discarded at three
overrun            uneven sharing of the word rate, dropped symbols and counts
fullscale          full-scale and near-full-scale symbols through the shift rules
core_reset         core reset in mid-traffic, accesses in the first cycle after it
ring_reset         ring reset in mid-frame, a frame in the first cycle after it
link               PHY disable and loss of lock in mid-traffic, PHY errors
registers          all registers, reset values, access types, counts and clear
stalls             ``eq_ready`` held low to build cases S2 to S6 of *Design review*: a
                   short loss of lock with the enable set, link-down in mid-subframe
                   and the release of the weight header behind it, the overrun drop
                   of symbol 13 while symbol 12 waits, weights that arrive during a
                   readout (fallback bit and held writes), deadline ranking against
                   the stream order, a wrapped 4-bit frame counter and an overrun at
                   the second macro on every stream
=================  ==================================================================

``signoff`` judges the level ``pasodoble_feq`` with the PHY as a black box. It
checks the bench on RTL and netlists, coverage, mutants, equivalence, clock
crossings, timing in both modes at both corners, port budgets, layout, the
power grid and IR drop, DRC and LVS, and the bench figures against their
limits. Scripts of the project cover the rest:

* a scan shift simulation through each chain, which also checks that the
  PHY ``enable`` stays low,
* the macro model test (``make sram-model``), in which the kit's model fails
  a write over a write and the project's model passes,
* a four-state simulation in Icarus (``make four-state``) in which no
  control output or gated control state is unknown after reset; with a clock
  gate whose enable lacks the reset it must fail (``make four-state-fails``),
* utilization and outline, the PHY position, its keep-out ring and the
  absence of signal wires over it,
* east pin order, pin layers, macro orientation, chain count and balance,
* the SLVT share and the IR drop at the PHY's supply pins.

Each of these scripts has a twin run on a spoiled input that must fail: a
chain cut and a PHY enable tied high for the scan shift simulation (the chain
with falling-edge capture flops at its head shifts in one cycle fewer than it
has flops, and the simulation counts it so), a clock gate without the reset
for the four-state simulation, a spoiled database (PHY moved, two east pins
swapped, core cut by a quarter, every third cell made SLVT) for the floorplan
check, and the PHY supply pins lowered by 15 mV for the drop check, which
reads the voltage files of the sign-off run at the typical corner (0.70 V).

The design is one flat level, so sign-off times it flat, with every macro by
its Liberty view, and no timing across a hierarchy is left to a script.

RTL freeze
----------

The RTL is frozen at the state of the first full passes (run records *r04:
first full pass* and *r05: frozen outline, first GDS and sign-off*), which had
changed only in comments since the trial netlist. The outline derived from
r04 (see Outline) is fixed with it. A later RTL change needs a reason from a
sign-off report, a review finding or a failing test, named in its commit.

One change has followed. Sign-off's gate-level simulation of r05 failed the
``core_reset``, ``link`` and ``registers`` runs from some random starts: the
enable register started at 1 and the reset synchronizer's output at 0, so the
PHY ``enable`` pin rose for zero time before the asynchronous set of the
synchronizer, and the PHY model counted one rise too many. The pin is now also
ANDed with ``core_rst_n``. With it, sign-off's gate-level simulation passes in
run r11 (*r11: a clean build to SIGNOFF PASS*).

Two more followed. Sign-off's equivalence check of r11 left bit 0 of the
held subframe of each even weight slot (``u_wt.held_subframe``) to random
cycles, because synthesis rebuilt that bit's next state from the slot's bank,
which is the subframe's lowest bit. The weight store now holds bits 3 to 1
only and takes bit 0 from the slot. The random-start test fired two
assertions at the first clock edge, ``port_collision`` in ``stream_buf`` and
``fifo_overflow`` in ``phy_rx``, which now hold off while their domain's
reset is asserted. Neither change touches another register or a port. The
same treatment of bit 2 of ``u_wt.set_stream``, which also rests on random
cycles, was tried in run r14 and taken back, because placement then put the
FFT banks' read multiplexer west of all four banks and two of them faced
away from it (*r14: the stream field trial*).


Four-stream derivative
======================

Release 1.x serves three of the transceiver's four streams and discards words
tagged for stream 3. The derivative ``pasodoble_feq4`` serves all four. It is
the RTL of release 1.x elaborated at ``STREAMS`` = 4, with the same ports,
pin order, budgets, clocks, modes, registers and PHY. The ``ID`` register
reads 0x5046_0004. It has 12 buffer macros and 18 SRAM macros in all, the
count that the requirements give for the block.

Names and build
---------------

The derivative keeps the top module ``pasodoble_feq`` and every instance path
of release 1.x (``u_phy``, ``u_fft``, ``u_wt`` and the rest), so one set of
constraints and flow scripts serves both. ``STREAMS`` is set at elaboration.
The flow passes it as the top parameter to synthesis, and sign-off's RTL
checks take it from the define ``FEQ_STREAMS``, which the derivative's design
description (``designs/pasodoble_feq4.json``) sets to 4 and whose default in
the RTL is 3. The testbench reads the stream count from the ``ID`` register.

==========================  ==================================  ==========================================
item                        release 1.x                         derivative
==========================  ==================================  ==========================================
make                        ``release=1.0``, ``release=1.1``    ``release=2.0``
design description          ``design.json``                     ``designs/pasodoble_feq4.json``
sign-off configuration      ``signoff/pasodoble_feq.toml``,     ``signoff/pasodoble_feq4.toml``
                            ``signoff/pasodoble_feq_1_1.toml``
locked limits               ``pasodoble_feq.limits.toml``       ``pasodoble_feq4.limits.toml``
build folder                ``build/flow``                      ``build/feq4/flow``
flow threads                8                                   6
==========================  ==================================  ==========================================

The derivative's configuration adds two goals that release 1.1 set for
itself: hold at least +6 ps in both modes at every corner, which covers the 4
to 6 ps by which flat chip timing reads hold worse than the block alone, and
setup at least +9 ps. The hand-off views of the derivative will name the cell
``pasodoble_feq4`` (LEF macro, Liberty cell, GDS top cell, netlist module and
SPEF design), renamed as they are written, so that a chip library can hold
both variants. They are not built yet.

Size
----

The planned size of the derivative is its own synthesized count, 79,754
standard cells from the flow's flat synthesis in run r25 (79,773 with the 19
macros), against 76,411 at three streams. By the per-unit tables, the fourth
stream adds a window context (2,251 cells), a stream buffer with its macro
select (768), a 4:1 in place of a 3:1 stream select in FFT control (506) and
wider per-stream state in the scheduler, weight store and register file
(452). The locked ``cells`` ceiling of 104,000 holds it. The table below is
written by ``make size-table release=2.0``, whose flat synthesis equals
r25's.

.. include:: size_by_unit_feq4.rst

Memories and supply
-------------------

The 12 buffer macros take 16,854 um2, the four FFT banks and two weight banks
4,213 um2 and the PHY 1,650 um2, 22,717 um2 in all. The weight banks hold 200
of their 256 rows. The fixed supply loads rise from 34.5 mW to 39 mW (12 x
1.5 + 6 x 1 + 15).

Outline
-------

The outline follows the rule of release 1.x from the derivative's first full
pass, run r25. Its standard cells after scan insertion, the clock trees and
the repair that follows them (the ``shift_repair`` stage) take 10,731.4 um2.
With 297 um2 of taps and 22,717 um2 of macros, the core at 52% is 64,900 um2,
and 1.6 times as wide as tall it is 201.4 um by 322.3 um. Rounded to whole
rows (0.54 um) and sites (0.054 um), the core is 322.272 um by 201.420 um (373
rows), at 51.99%. The die adds a 2.16 um margin on each side and rounds its
height to the north pins' track, 326.592 um by 205.792 um, 67,209 um2.

The first pass was placed in a trial outline sized from 10,700 um2 of
standard cells (release 1.x's 10,140 um2 scaled by the cell count), which
rounds to the same core. The floorplan stage takes the area from the setting
``FLOORPLAN_CELL_AREA`` of the derivative's build and holds it from then on.

Regions
-------

Core coordinates in um, as the floorplan stage places the macros on the M4
track grid.

===================================  ======================================================
region                               contents
===================================  ======================================================
x 0 to 30, y 73.2 to 128.2           PHY against the west edge, centred on the middle
                                     (y 100.7), ring to x 35 and y 68.2 to 133.2
x 0 to 45 outside the ring           PHY capture, word FIFO, window contexts, link
                                     control, ring node
x 45 to 181.3, y 117.4 to 201.4      north row of six buffer macros (streams 0 and 2)
x 45 to 181.3, y 0 to 84             south row of six buffer macros (streams 1 and 3)
x 45 to 181.3, y 84 to 117.4         write bus and read multiplexer trunk, 33.4 um
x 187.9 to 255.4, y 58.5 to 143.0    FFT banks and the 34 um butterfly datapath; all
                                     four banks' pins face west
x 255.4 to 272.1, y 116.9 to 201.4   weight banks, pins east
x 255.4 to 322.3, y 0 to 116.9       equalizer, packing and east output registers, with
                                     the 50 um column east of the weight banks
===================================  ======================================================

Unit k of the buffer rows holds macro k of every stream: streams 0 and 2 in a
pair in the north row and streams 1 and 3 in a pair in the south row, each
pair with its pins facing a 12 um channel, so that each stream's three macros
stand in one row beside its write path (``FLOORPLAN_BUFFER_ORDER`` =
``stream``). Release 1.x groups the macros by where their read data meet in
the netlist, which at three streams gives the same order; at four it mixed
streams and rows.

The FFT banks stand 6.6 um east of the rows' end, as in release 1.x
(``FLOORPLAN_ENGINE_GAP``). The floorplan of release 1.x places the engine
from the east edge, which in the wider core would open the gap to 30.8 um,
and the buffer read and the stream select both cross it in one cycle. The
core's 24 um of added width goes to the east region, where the 201 east pins
spread over 201.4 um. The core clock pin stays above the engine.

All four FFT banks face west (``FLOORPLAN_FFT_FACING`` = ``west``). The
engine's permute registers take the read data of all four banks and also
the load register's 128-bit word from the buffer rows to the west, and the
placer puts them beside the load register, west of banks 0 and 1. With banks
0 and 1 facing east, as in release 1.x, their read data left the macros away
from their pins and the floorplan check found them facing away (run r25);
their write data, address and enables come from the butterfly's channel and
the engine to the east (64, 8 and 2 nets each). The tree builder hangs its
root buffers about 100 um south of the clock pins, and a timing model holds
a port's wire as one lumped capacitance, so each clock port drives one BUFx12
at its pin (``FLOW_CLOCK_PORT_BUFFERS``).

Buffer read and stream select
-----------------------------

The 128-bit read is 12:1, a 3:1 multiplexer in each stream on the registered
macro select and a 4:1 multiplexer in ``fft_ctrl`` on the stream field of
``u_fft.engine_desc``, and stays one cycle, registered at the engine
(``u_fft.load_word``). The data path has the budget of release 1.x: 920 ps
for the multiplexer and wire after the macro's 240 ps and the uncertainty and
setup, about 875 ps of nominal delay after 5% OCV. In run r25 the placer put
the load register in the middle band at x 142 to 168 um, west of the FFT
banks, about 100 um in x from the farthest read pins (stream 1 and 0, macro
0), and the data path kept +338 ps.

The stream select is the path that limited release 1.x (-40.9 ps in r05,
+20.0 ps at release). At four streams each select bit steers a 4:1
multiplexer on all 128 bits, so it carries about four times the 128-bit load
through its buffer tree. Both paths are read at every stage with ``make
read-paths release=2.0 PATHS_STAGE=STAGE``. If placement cannot close the
select, the change is a registered one-hot stream select in each
``stream_buf`` with the four words ORed in ``fft_ctrl``. That is an RTL change
after freeze, which reaches release 1.x too, and is made only with a placed
report as its reason.

Budgets at four streams
-----------------------

Throughput is that of release 1.x, since the PHY's word rate is shared by all
streams: one symbol every 6,720 cycles. The scheduler bound at N = 4 leaves
1,700 cycles (13,440 against 11,740). The latency without contention is
unchanged and is measured in the one-stream run. With four aligned streams
the last symbol of a window leaves about 14,970 cycles after its last sample,
which has no limit. Scan stays eight chains at 100 MHz, about 833 flops each.
Hold at SS and FF must keep +6 ps in both modes and setup at SS +9 ps, and
the flow's own hold repair is to read hold as sign-off does, one corner a
session with the clock gates' arcs timed in ``shift``.

Release 1.x
-----------

Release 1.x stays buildable from the same scripts. Every change that the
derivative needed in a script, constraint or RTL file shared with release
1.x is a setting whose default gives release 1.x's commands exactly:

===========================  ==================================  ===========================
setting                      release 1.x                         derivative
===========================  ==================================  ===========================
``FEQ_STREAMS``              unset, 3                            4 (design description)
``STREAMS`` (make)           3                                   4
``FLOW_DIR``                 ``build/flow``                      ``build/feq4/flow``
``FLOORPLAN_CELL_AREA``      unset, 10,140.1 um2                 10,731.4 um2
``FLOORPLAN_ENGINE_GAP``     unset, engine from the east edge    6.6 um past the buffer rows
``FLOORPLAN_BUFFER_ORDER``   unset, read data groups             ``stream``
``FLOORPLAN_FFT_FACING``     unset, banks 0 and 1 pins east      ``west``: all four banks'
                                                                 pins west
``FLOW_CLOCK_PORT_BUFFERS``  unset, no buffer                    ``core_clk ring_clk``: a
                                                                 BUFx12 at each pin after
                                                                 the tree is built
``FLOW_HOLD_CORNER``         unset, hold in the two-corner       ``ff``: func's hold in a
                             ECO sessions                        session of its own and
                                                                 shift's, FF views alone
``FLOW_HOLD_MARGIN``         unset (5 ps in the two-corner       15 ps
                             sessions)
``FLOW_SLEW_MARGIN``         unset, no margin                    10% of the limit in the
                                                                 routed repair
===========================  ==================================  ===========================

After the first group of settings release 1.x was rebuilt from an empty
build, with the hold ECO of release 1.1 and its sign-off (run r24, *r24:
release 1.x rebuilt at the head*); after the closure settings again (run
r28, *r29: closure of the four-stream derivative*).
