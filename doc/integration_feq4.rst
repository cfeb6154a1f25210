==========================
Pasodoble-FEQ4 integration
==========================

``pasodoble_feq4`` is the four-stream derivative of Pasodoble-FEQ, a hard
block of one flat level between the RF transceiver on its west side, the
channel estimator and the demapper on its east side and the modem spine on
its north side. It carries all four streams of the transceiver, where
release 1.x discards stream 3, and contains 18 SRAM macros and the RF-link
PHY ``rflink_phy``, which is delivered with it. Its ports, pin order, clocks,
modes and budgets are those of release 1.x, and its registers are release
1.x's at four streams. The chip sees a
rectangle with signal pins on three edges, supply pins on M8 and M9 and a
PHY keep-out that reaches past the west edge. The block is named
``pasodoble_feq4`` in every view, so that a chip library can hold it beside
release 1.x's ``pasodoble_feq``.

The derivative is not signed off. Every figure in this manual comes from run
r25, the derivative's first full pass (flow at commit bbfc580, sign-off at
d6f7ae1, *r25: first full pass of the four-stream derivative*), or was read
from r25's finished database by the command named beside it. These figures
are r25's and will be replaced by those of the derivative's closing run.
Figures marked as estimates rest on an abstract view or on the typical-only
SRAM models.


Placement and outline
=====================

The block is placed in R0. Any other orientation would turn the east pins
away from the neighbours or reverse their order, and is not supported. The
chip floorplan must put the estimator and the demapper against the east edge,
the spine against the north edge and the RF transceiver against the west edge.
The south edge has no pins.

Coordinates are in um from the lower left corner of the die.

======  =======  =======  =======  =======  ==============
area    x0       y0       x1       y1       size
======  =======  =======  =======  =======  ==============
die     0.000    0.000    326.592  205.792  67,210.0 um2
core    2.160    2.160    324.432  203.580  64,912.0 um2
======  =======  =======  =======  =======  ==============

Cells, taps and macros use 52.02% of the core. Signals are routed on M2 to M7,
and the block's supply grid uses M1, M2 and M5 to M9. Chip signal wires must
not cross the block on M1 to M7, and none may cross the PHY. The die is 24.2
um wider and 15.2 um taller than release 1.x's, so the two variants do not
share a footprint.


Pins
====

Signal pins are on M4 and M6. The table gives the order of the groups along
each edge. The position of every pin is listed in *Pasodoble-FEQ4 pins*,
which ``make pin-table release=2.0`` generates from the finished database of
r25.

=====  =====  ========================================  ====================  ==============  ======
edge   order  pins                                      position (um)         pitch (um)      layer
=====  =====  ========================================  ====================  ==============  ======
east   1      ``wt_valid``, ``wt_last``, ``wt_ready``,  y 202.572 to 137.436  0.948 to 1.028  M4, M6
              ``wt_data[63]`` to ``wt_data[0]``
east   68     ``rs_valid``, ``rs_last``, ``rs_ready``,  y 135.468 to 70.284   0.948 to 1.028  M4, M6
              ``rs_data[63]`` to ``rs_data[0]``
east   135    ``eq_valid``, ``eq_last``, ``eq_ready``,  y 68.316 to 3.132     0.948 to 1.028  M4, M6
              ``eq_data[63]`` to ``eq_data[0]``
north  1      ``ring_clk``, ``ring_rst_n``,             x 6.160 to 44.160     2.0             M6
              ``ring_in_frame``, ``ring_out_frame``,
              then ``ring_in_data[n]`` and
              ``ring_out_data[n]`` for n from 7 to 0
north  21     ``scan_mode``, ``scan_en``, then          x 57.160 to 125.160   4.0             M6
              ``scan_in[n]`` and ``scan_out[n]`` for n
              from 0 to 7
north  39     ``core_rst_n``, ``core_clk``              x 221.800, 223.800    2.0             M6
west   1      ``rf_rx_p[1]``, ``rf_rx_n[1]``,           y 103.260 to 102.684  0.192           M4
              ``rf_rx_p[0]``, ``rf_rx_n[0]``
=====  =====  ========================================  ====================  ==============  ======

East pins run north to south and alternate between M4 and M6, each centred on
a track of its layer. The groups are 1.968 um apart. North pins are M6 bars
0.24 um wide and 0.096 um tall at the top edge, at the same x as in release
1.x. ``core_clk`` enters above the FFT engine.


PHY
===

The PHY stands against the west edge of the core, centred on the middle of
the core height (0.01 um off it), in R0. Its obstruction covers M1 to M5,
and the block adds routing blockages for signals on M6 and M7 over it, which
keep every signal wire off the PHY. The 5 um keep-out ring around it is free
of cells. Because the PHY stands 2.16 um in from the die edge, the ring
reaches 2.84 um beyond the west edge of the die, and the chip must keep its
own cells out of that strip.

=================================  ========  ========  ========  ========
object                             x0        y0        x1        y1
=================================  ========  ========  ========  ========
``u_phy``                          2.160     75.360    32.160    130.360
keep-out ring                      -2.840    70.360    37.160    135.360
ring part outside the die          -2.840    70.360    0.000     135.360
=================================  ========  ========  ========  ========

The RF lanes enter at the west pins ``rf_rx_p`` and ``rf_rx_n`` (M4, x 0.0
to 0.24) and run straight east on M4 for 2.16 um into the PHY's lane pins at
x 2.28, on the same y (102.684 to 103.260). The chip brings the four lanes
from the transceiver to these pins on M4, across the part of the ring outside
the die, which keeps out cells only. The abstract leaves M4 open over the
lanes from y 102.624 to 103.320. The lanes carry no digital timing.


Supply
======

``VDD`` and ``VSS`` are each brought out as ten horizontal M8 stripes across
the core width and 15 vertical M9 stripes across the core height, all 1.6 um
wide on a 21.6 um pitch. Sign-off fed each net from its 15 M9 stripes, and
the chip grid must connect to every M9 stripe of both nets. The block draws
88.2 mW at TT on the testbench workload in r25, about 126 mA at 0.70 V. The
share of the SRAMs and the PHY is their stated power (estimate).

The static drop limits are shared between the block and the chip, because
their drops add. Sign-off solved the block at the typical corner (0.70 V)
with ideal sources at its M9 pins. On both nets the worst point of the block
is at the PHY's supply pins, where the tighter limit applies.

==========  ==========================  ==========  ==========  ==============================
net         limit                       block, r25  left        chip drop allowed at the pins
==========  ==========================  ==========  ==========  ==============================
``VDD``     3% on the rail              1.11%       1.89%       13.2 mV
``VSS``     3% on the rail              1.21%       1.79%       12.5 mV
``VDD``     1.5% at the PHY's pins      1.11%       0.39%       2.7 mV
``VSS``     1.5% at the PHY's pins      1.21%       0.29%       2.0 mV
==========  ==========================  ==========  ==========  ==============================

The block uses 74% of the PHY limit on ``VDD`` and 81% on ``VSS``, against
61% and 67% in release 1.1, because four streams draw more current through
the same grid. The chip's own drop must stay within 2.7 mV on ``VDD`` and
2.0 mV on ``VSS`` at the M9 pins over the PHY (x 5.36 to 30.56), and within
13.2 mV and 12.5 mV at the others. The project's drop check at the PHY's pins
(``make phy-drop release=2.0``) read 7.77 mV and 8.50 mV in r25.


Clocks
======

The three functional clocks are mutually asynchronous. ``core_clk`` (1.240 ns)
comes from the spine on the north pin, ``ring_clk`` (10.0 ns) comes from the
ring on its north pin, and ``phy_clk`` (8.138 ns) starts at the PHY's word
clock pin inside the block and has no port. In ``shift`` the scan clock
(10.0 ns) enters on ``core_clk``.

The insertion delay is the clock arrival at a register's active edge, taken
midway between its early and late arrival, from the block's clock pin with
no source latency. Port registers are the registers that a port reaches, or
that drive a port, through gates alone. ``make insertion-report release=2.0``
computes them on r25's database with r25's sign-off parasitics, one corner a
session. The kit has one set of extraction rules, and the three corners share
their parasitics.

==============  =======================  ======  =========  ============  ============  ============
clock           registers                count   corner     min (ps)      max (ps)      mean (ps)
==============  =======================  ======  =========  ============  ============  ============
``core_clk``    all east port registers  543     SS         365.9         382.2         374.7
\               \                        \       TT         270.8         284.6         277.9
\               \                        \       FF         218.6         231.1         224.8
\               ``wt_*``                 134     SS         367.0         382.2         376.7
\               ``rs_*``                 202     SS         365.9         381.1         371.8
\               ``eq_*``                 207     SS         367.1         381.3         376.3
\               all registers            5,998   SS         331.0         393.3         364.2
\               \                        \       TT         243.4         293.4         269.2
\               \                        \       FF         193.7         238.6         216.7
``ring_clk``    ring port registers      61      SS         129.8         133.0         131.2
\               \                        \       TT         92.9          95.7          94.0
\               \                        \       FF         72.5          75.0          73.5
``phy_clk``     PHY capture registers    69      SS         144.5         155.3         153.1
\               \                        \       TT         102.1         111.6         109.5
\               \                        \       FF         79.1          87.8          85.7
==============  =======================  ======  =========  ============  ============  ============

The port budgets count from the mean arrival over all registers of the clock
(macros aside): 364.2, 269.2 and 216.7 ps for ``core_clk`` at SS, TT and FF,
and 131.3, 94.1 and 73.6 ps for ``ring_clk``. For ``core_clk`` these are
31.3, 17.0 and 10.0 ps later than in release 1.1. The budgets assume that
the estimator's and the demapper's registers are clocked at that insertion
delay behind the block's ``core_clk`` pin. A different arrival moves the difference from one side's
budget to the other's. The east port registers are clocked 10.5 ps after the
mean at SS (12.5 ps for the weight inputs), which takes as much from the
input hold margins. The ``phy_clk`` figures rest on the PHY's own Liberty
view (estimate) and concern the chip only through the PHY.


Port timing
===========

The budgets of mode ``func`` are what the neighbours see. An input budget is
the time from the clock's mean arrival at the block's registers to the data
at the pin, and an output budget is the time from the pin to the capturing
register outside, its setup included. Every port has a minimum delay of 0.
Setup uncertainty is 40 ps, hold uncertainty 10 ps, with 5% OCV on cells and
wires.

The table gives the budgets and the worst slack of the port paths of r25,
from ``make insertion-report release=2.0``, which reads the finished database
with sign-off's parasitics and constraints. Its figures for the worst input
and output paths are those of sign-off's own timing in r25.

========================================  =====  ===========  ===========  ==========  ==========
ports                                     dir    budget (ps)  setup, SS    hold, SS    hold, FF
========================================  =====  ===========  ===========  ==========  ==========
``wt_data``, ``wt_valid``, ``wt_last``    in     560          +101.5       +39.7       +2.8
``wt_ready``                              out    560          +364.2       +225.5      +120.6
``rs_data``, ``rs_valid``, ``rs_last``    out    620          +333.3       +95.9       +45.1
``rs_ready``                              in     620          +152.2       +54.0       +17.4
``eq_data``, ``eq_valid``, ``eq_last``    out    500          +496.0       +101.1      +49.8
``eq_ready``                              in     500          +200.4       +79.3       +25.5
``ring_in_data``, ``ring_in_frame``       in     4,000        +5,312.0     +50.2       +23.6
``ring_out_data``, ``ring_out_frame``     out    4,000        +5,743.7     +136.9      +63.8
========================================  =====  ===========  ===========  ==========  ==========

The tightest setup path is ``wt_valid`` into the weight input register. The
tightest hold path is ``wt_data[42]`` into the same register, +2.8 ps at FF
in ``func`` and +3.7 ps in ``shift``, and 33 weight inputs are below +6 ps
at FF. Hold inside a block usually reads 4 to 6 ps worse in flat timing at
the chip level than in the block's own timing, so with r25's database the
chip must time the weight inputs flat or delay them. The derivative's
configuration requires +6 ps at every endpoint, which r25 misses. With the
minimum budget of 0, a weight bit may change at the pin no earlier than the
block's mean clock arrival, counting the estimator's own clock arrival,
clock-to-output and wire.

``core_rst_n`` and ``ring_rst_n`` have a maximum delay of 4.0 ns from the pin
to their reset synchronizers and no hold check. The scan ports carry no data
in ``func`` and have a budget of 100 ps there.


Resets
======

Each clock domain has its own reset, as in release 1.x. Both reset pins
assert asynchronously and release on their own clock through a reset
synchronizer, and neither may glitch. The chip may drive ``ring_rst_n`` from
any domain. ``core_rst_n`` makes ``wt_ready``, ``rs_valid`` and ``eq_valid``
fall as soon as it is asserted, between clock edges, so the chip must hold
the estimator and the demapper in reset from at least one ``core_clk`` cycle
before ``core_rst_n`` falls until it has risen. Otherwise the fall can land in
their setup and hold window while they run, where their handshake flops can
go metastable or count a word that was not taken. The rise of ``core_rst_n``
reaches those outputs only at a clock edge. The rules for power-on are given
in *Pasodoble-FEQ interface*, section *Power-on and reset*, and come to the
following for the chip.

=================  ===================================================================
reset              what the chip must do
=================  ===================================================================
``core_rst_n``     Low from power-on until ``core_clk`` has given at least eight rising
                   edges and ``ring_clk`` at least two with ``ring_rst_n`` low. It may
                   then rise at any time. Core reset ends at the second rising edge of
                   ``core_clk`` after the rise, or the third if the rise falls inside
                   the recovery window of the first. The reset synchronizer's output
                   falls at that edge, and the core acts normally from the next one.
                   The PHY ``enable`` pin is gated by the pin itself and is low from
                   power-on.
``ring_rst_n``     Low from power-on for at least two rising edges of ``ring_clk``. It
                   may rise before or after ``core_rst_n``. Ring reset ends likewise at
                   the second or third rising edge of ``ring_clk`` after the rise, and
                   the ring node acts normally from the next one. A ring reset alone
                   leaves the registers as they are.
PHY domain         Nothing. The domain has no pin and is in reset while ``core_rst_n``
                   is low, while ``CTRL`` bit 0 is 0 and while the link is down.
=================  ===================================================================

A start-up takes these steps:

#. power up with both reset pins, ``scan_mode``, ``scan_en`` and
   ``ring_in_frame`` low, and start ``core_clk`` and ``ring_clk``,
#. release ``core_rst_n`` and ``ring_rst_n`` as the table allows,
#. over the ring, write the carrier and stream registers of all four
   streams, set ``STREAM_EN``, write ``PHY_CFG`` and then set ``CTRL`` bit 0.

The link comes up (``STATUS`` bit 0) at most 3 word clocks and 8 core
cycles after the PHY locks, or after a link-down event if that was later,
and each stream starts at its next frame mark. Weight sets may be sent at
any time after the core reset ends.
The first access after each reset is specified in *Pasodoble-FEQ interface*,
section *First cycle after each reset*, and gives the chip these cases:

======================  ======================================================
access                  first cycle after the reset
======================  ======================================================
``wt_*``                ``wt_ready`` is still low in the first cycle after core
                        reset, and a word held on ``wt_valid`` is taken within
                        four cycles.
``rs_*`` and ``eq_*``   ``rs_valid`` and ``eq_valid`` stay low after core reset
                        until the link is up and a window completes.
ring request            A request that reaches the core while it is in reset is
                        answered with the error bit set and performs nothing.
                        Near an edge of ``core_rst_n`` the outcome depends on
                        the rising edge of ``ring_clk`` after it that takes
                        the request's last byte. After the fall, a request
                        at the first edge is performed once the reset has
                        ended and answered without error, and one at the
                        third edge or later gets the error bit. After the
                        rise, one at the first edge gets the error bit, and
                        one at the third edge or later is performed
                        normally. At the second edge either outcome occurs.
                        The ring master must repeat a request answered with
                        the error bit.
ring frame              A frame whose first byte comes in the first cycle after
                        ring reset is received and answered.
PHY word                The first word that the PHY presents with ``valid``
                        after its domain leaves reset is captured and
                        delivered, on any of the four streams.
======================  ======================================================


Scan
====

The block has eight chains with their ports on the north edge. They hold
6,663 scan flops, which are all flops except the synchronizer and
reset-synchronizer stages, and were stitched by location. The table is the
chain list of the hand-off (``pasodoble_feq4.chains``), which ``make handoff
release=2.0`` traces through r25's netlist.

=======  =====  ======  ===========================================================
chain    flops  shift   contents
=======  =====  ======  ===========================================================
0        832    831     the 617 PHY-domain flops (the 69 falling-edge capture flops
                        first), lockup latch ``scan_lockup_0``, then core flops.
                        ``scan_out`` equals the bit shifted in.
1        833    833     the 66 ring flops, lockup latch ``scan_lockup_1``, then
                        core flops
2 to 7   833    833     core flops
=======  =====  ======  ===========================================================

The shift column gives the cycles from a bit at ``scan_in`` to the same bit
at ``scan_out``. On chains 1 to 7 ``scan_out`` is the inverse of the bit
shifted in. Chain 0 shifts in one cycle fewer than it has flops because of
its falling-edge head.

==========  ===============  ============  ===========================================
mode        ``scan_mode``    ``scan_en``   clocks
==========  ===============  ============  ===========================================
``func``    0                0             ``core_clk``, ``ring_clk``, ``phy_clk``
``shift``   1                1             every flop on the ``core_clk`` pin at
                                           100 MHz, ``ring_clk`` and the word clock
                                           unused
==========  ===============  ============  ===========================================

In ``shift`` the test clock multiplexers move the PHY and ring domains onto
the ``core_clk`` pin and ``scan_en`` opens every clock gate. The PHY
``enable`` pin is low whenever ``scan_mode`` is high, and shifting the
configuration registers never reaches the PHY. The scan shift simulation of
r25 (``make scan-shift release=2.0``) shifted every chain on the final
netlist and saw the enable low in all 1,814 cycles. The scan ports and the
functional ports have 4.0 ns budgets against the scan clock in ``shift``,
where sign-off read setup +808.9 ps at SS and hold +3.7 ps at FF at the
weight inputs (+4.8 ps at the scan inputs of the flops).


Register ring
=============

The block is one node of the 8-bit register ring on ``ring_clk``, with node id
1, fixed in the hardened block. No other node on the ring may use it. A frame
is six bytes with ``ring_in_frame`` high on each. Frames for other nodes, and
responses, pass from ``ring_in_*`` to ``ring_out_*`` with one cycle of delay.
A request for this node is answered with a response frame that begins at most
12 ``ring_clk`` cycles after the later of the last byte of the request and the
rise of ``core_rst_n``, while the ring domain is not in reset, and
``ring_out_frame`` stays low until then. ``ring_out_data`` is not defined
while ``ring_out_frame`` is low. The ring master keeps one frame outstanding.
Frames and registers are specified in *Pasodoble-FEQ interface*, sections
*Register ring* and *Registers*.

The register map is that of release 1.x at ``STREAMS`` = 4. Software that
takes the stream count from the low bits of ``ID`` serves both variants.
These fields change:

=========================  ======  ==============================  ====================================
register                   index   release 1.x                     ``pasodoble_feq4``
=========================  ======  ==============================  ====================================
``ID``                     0x00    0x5046_0003                     0x5046_0004
``STREAM_EN``              0x03    bits 2:0, bit 3 reads 0 and     bits 3:0, bit 3 enables stream 3
                                   ignores writes
``STREAM_CARRIER``         0x04    bits 2:0                        bits 3:0, bit 3 is the carrier of
                                                                   stream 3
``OVERRUN``                0x13    bits 2:0                        bits 3:0
``OVERRUN_COUNT`` 3        0x17    reads 0                         symbols of stream 3 dropped for
                                                                   overrun
=========================  ======  ==============================  ====================================

Stream 3 is carried as the other streams are. With its ``STREAM_EN`` bit
set, its window context counts PHY words tagged 3 from its next frame mark,
following the ``MBSFN`` and ``TIMING`` registers of the carrier that
``STREAM_CARRIER`` bit 3 selects, and writes its windows into its own three
buffer macros. While the bit is clear, words tagged 3 are discarded as in
release 1.x, so that software written for release 1.x runs unchanged and
leaves stream 3 unused. As for every stream, the carrier and that carrier's
registers may change only while the stream is disabled. The enable may be
set or cleared at any time, and clearing it in mid-traffic has the outcome
that the plan gives in section *Scheduler*.

Weight sets for stream 3 are stored, where release 1.x takes a header for
stream 3 and discards its words. They use rows 150 to 199 of the bank of
their subframe, and the rules for accepting a header and choosing a bank in
the plan, section *Weight store*, apply to them as to streams 0 to 2. The
estimator must send every subframe's set for stream 3 once it is enabled, or
its symbols take a set left from an earlier frame or fall back to the other
bank. Symbols of stream 3 leave on ``rs_*`` and ``eq_*`` with 3 in bits 2:0
of the symbol header. Throughput is unchanged at one symbol per 6,720
cycles, because the PHY's word rate is shared by all streams. The
testbench measured 3,715 cycles between symbols, 3,727 cycles of latency
without contention and 14,853 cycles with all four streams ending their
windows together, which has no limit (r25).


Hand-off views
==============

``make handoff release=2.0`` writes the views from r25's finished database
in ``build/feq4/flow`` into ``build/feq4/handoff``. Nothing of either is
committed. The database's own top module is ``pasodoble_feq``, as in release
1.x, and each view is renamed as it is written.

=========================================  ====================================================================
file                                       contents
=========================================  ====================================================================
``pasodoble_feq4.gds``                     the routed and filled block, top cell ``pasodoble_feq4``, otherwise
                                           byte for byte the flow's GDS. The SRAMs and the PHY are empty cells
                                           in it, because the kit has no layout for them, and their layouts
                                           are merged at the chip.
``pasodoble_feq4.v``                       the final netlist with the scan chains, top module
                                           ``pasodoble_feq4``, otherwise the flow's final netlist
``pasodoble_feq4.chains``,                 the eight chains (ports, lengths, shift edges, inversions, lockup
``pasodoble_feq4_chain_flops.txt``         latches) and every chain's flops in shift order
``pasodoble_feq4.lef``,                    abstract of macro ``pasodoble_feq4`` with the pins as in
``pasodoble_feq4_keepout.txt``,            *Pasodoble-FEQ4 pins*, the PHY and its 5 um ring obstructed on M1
``pasodoble_feq4_keepout.tcl``             to M7 inside the die, and the part of the ring beyond the west edge
                                           as a placement blockage and M1 to M7 obstructions for the chip
                                           floorplan (procedure ``pasodoble_feq4_keepout``), with an M4 opening
                                           at the RF lane pins
``pasodoble_feq4_{ss,tt,ff}.lib``,         timing models of mode ``func``, cell ``pasodoble_feq4``, a late
``pasodoble_feq4_{ss,tt,ff}_early.lib``    model for max analysis and an early one for min analysis at each
                                           corner, written a corner a session from the ``func`` constraints
                                           without driving cell, load or derate, at the input transitions
                                           that the budgets' drivers give
``pasodoble_feq4_slow.spef``,              the slow and the fast extraction corner, design
``pasodoble_feq4_fast.spef``               ``pasodoble_feq4``, which carry the same parasitics in this kit
``constraints/``                           ``func.sdc``, ``func_scan.sdc``, ``func_reset_outputs.sdc`` and
                                           ``shift.sdc``, which release 1.x shares
``rflink_phy/``                            the LEF, the Liberty views at SS, TT and FF and the simulation
                                           model of ``rflink_phy``
=========================================  ====================================================================

The chip reads both models of a corner, the late one with ``read_liberty
-max`` and the early one with ``read_liberty -min``. The models of the two
variants are not interchangeable. Against release 1.1's, the derivative's
``core_clk`` pin carries 16.94 fF instead of 7.73 fF, and its clock arrives
about 22 ps later at SS, which moves every setup, hold and clock-to-output
arc of the core ports.

``make abstract-check release=2.0`` holds the abstract to r25's database. The
macro name, size, pin names, layers and places, sides, east order, supply
pins, core obstructions and the PHY keep-out all pass, and
``make abstract-check-fails release=2.0`` fails as it should on abstracts with
two east pins swapped, with the M5 keep-out 1 um short and with the macro
under the database's name ``pasodoble_feq``.

``make timing-model-check release=2.0`` times the models in a wrapper with the
budgets of ``func.sdc`` against flat timing of the final netlist and SPEF. On
r25's database it fails. Every port group moves by 5.1 to 7.9 ps at SS and by
2.6 to 6.3 ps at FF, in the direction of a clock that arrives later in the
model than in flat timing.

=========  =====================  ==========  ==========  ==========
corner     worst port path        flat (ps)   model (ps)  difference
=========  =====================  ==========  ==========  ==========
SS         input setup            +161.64     +169.55     +7.91
SS         input hold             +67.93      +62.63      -5.30
SS         output setup           +345.08     +337.96     -7.12
SS         output hold            +101.46     +109.19     +7.73
FF         input setup            +379.19     +385.42     +6.23
FF         input hold             +27.91      +21.68      -6.23
FF         output setup           +466.13     +460.60     -5.53
FF         output hold            +48.00      +54.03      +6.03
=========  =====================  ==========  ==========  ==========

The figures are without derates on both sides, as the models carry no
on-chip variation. The cause is the ``core_clk`` pin's net. In r25 the pin
drives 104 um of wire south to the root buffer of the tree and a branch to
the register tree's delay buffers, 14.6 fF of wire in all. In release 1.1 it
drives one repeater 55 um away (5.4 fF). A Liberty pin holds one lumped
capacitance, so the chip's driver sees all 16.9 fF at once, where in flat
timing the wire's resistance shields the driver from part of it. Timed on both sides with
an ideal 78 ps transition at the clock pins in place of the budgets'
``BUFx4_ASAP7_75t_R``, in a session of its own outside the make targets,
every group lay within 2.02 ps of flat timing at SS. Until the closing run,
the chip must therefore read the derivative's models as up to 7.9 ps
optimistic for input setup and output hold at SS, and time the east ports
flat where that margin matters.

Flat timing with the block's 5% derates reads the core input groups 43 to 60
ps lower at SS and 25 to 34 ps lower at FF than without, so the chip must
keep that margin at the block's inputs or time them flat. The path from the
core reset synchronizer to ``wt_ready``, ``rs_valid`` and ``eq_valid`` is
left out of the models, because it never launches a transition at a clock
edge (``make reset-path-proof``). The SRAM paths rest on the typical-only
SRAM views, so chip timing with the models is an estimate of flat timing,
and sign-off judges the flat database, not these views.

The hand-off of r25's database took 4 minutes on two sessions of four
threads. ``make pin-table release=2.0`` regenerates
*Pasodoble-FEQ4 pins* in a minute, and ``make insertion-report release=2.0``
took 4 minutes for its three corners on two threads. ``make signoff
release=2.0`` rebuilds the derivative from a clean checkout to GDS and runs
its sign-off and the project's steps that read its layout. The hand-off and
its checks are not among those steps yet.


Open items
==========

These items of the derivative stay open, and the first six concern the chip:

* The derivative is not signed off. r25 ended ``SIGNOFF FAIL`` on seven slew
  pins of the stream select's fan-out tree (0.329 ns against 0.32 ns at SS),
  on the hold goal and on the record.
* Hold at the weight inputs is +2.78 ps at FF, under the derivative's goal of
  +6 ps and under the margin by which chip timing reads hold worse.
* The timing models differ from flat timing by up to 7.91 ps at SS and 6.34
  ps at FF, beyond the 5 ps that the project allows, because of the
  ``core_clk`` pin's net.
* Sign-off's DRC ran the deck on 139 of the die's 693 windows. The chip's own
  DRC must cover the whole block.
* Capture (``scan_mode`` high, ``scan_en`` low) is not a timed mode. Only
  ``func`` and ``shift`` were timed.
* The hand-off set carries the PHY's simulation model ``rflink_phy.sv``
  without the package ``rflink_phy_pkg`` that it imports (*Pasodoble-FEQ
  interface*, section *PHY macro*), so the model does not compile from the
  set alone. The package is the repository's ``tb/rflink_phy_pkg.sv``.
* FFT banks 0 and 1 face away from their read data, which the project's
  floorplan check fails on r25's database.
* Sign-off's equivalence of RTL and netlist rests one of 22,398 compare points
  (``u_wt.set_stream[2]``) on random cycles, as in release 1.x.
* Two mutants survive sign-off's draw (24 and 104). Both change only power, as
  in release 1.x.
