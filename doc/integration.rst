==========================
Pasodoble-FEQ integration
==========================

``pasodoble_feq`` is a hard block of one flat level that sits between the RF
transceiver on its west side, the channel estimator and the demapper on its
east side and the modem spine on its north side. It contains 15 SRAM macros and
the RF-link PHY ``rflink_phy``, which is integrated inside the block and
delivered with it. The chip sees a rectangle with signal pins on three edges,
supply pins on M8 and M9 and a PHY keep-out that reaches past the west edge.

This manual describes release 1.1: release 1.0's database with a hold ECO
of 173 delay cells, which changed no port, pin, outline, logic, placement or
clock tree (*r19 to r23: the weight inputs' hold, the hold ECO and release
1.1*). Every figure comes from run r22, ``make signoff release=1.1`` from a
clean clone of commit 8724c40, unless it names another run; figures of r17
(release 1.0, *r16 to r18: the closing runs, SIGNOFF PASS and release 1.0*)
are named so where the ECO cannot change them. r22 signed release 1.1 off,
and the hand-off set below was built by it; r23 released it (commit
244188d). Figures marked as estimates rest on an abstract view or on the
typical-only SRAM models.


Placement and outline
=====================

The block is placed in R0. Any other orientation would turn the east pins
away from the neighbours or reverse their order, and is not supported. The
chip floorplan must put the estimator and the demapper against the east edge,
the spine against the north edge and the RF transceiver against the west edge.
The south edge has no pins.

The outline was fixed at RTL freeze and is read from the finished database.
Coordinates are in um from the lower left corner of the die.

======  =======  =======  =======  =======  ==============
area    x0       y0       x1       y1       size
======  =======  =======  =======  =======  ==============
die     0.000    0.000    302.400  190.624  57,644.7 um2
core    2.160    2.160    300.240  188.460  55,532.3 um2
======  =======  =======  =======  =======  ==============

Cells, taps and macros use 52.35% of the core. Signals are routed on M2 to M7,
and the block's supply grid uses M1, M2 and M5 to M9. Chip signal wires must
not cross the block on M1 to M7, and none may cross the PHY.


Pins
====

Signal pins are on M4 and M6. The table gives the order of the groups along
each edge. The position of every pin is listed in *Pasodoble-FEQ pins*, which
``make pin-table`` generates from the finished database, and whose committed
copy was generated again from r17's database without a change; the ECO
changed no pin (sign-off's ``frozen`` check in r22).

=====  =====  ========================================  ====================  =====  ======
edge   order  pins                                      position (um)         pitch  layer
=====  =====  ========================================  ====================  =====  ======
east   1      ``wt_valid``, ``wt_last``, ``wt_ready``,  y 187.548 to 127.260  0.9    M4, M6
              ``wt_data[63]`` to ``wt_data[0]``
east   68     ``rs_valid``, ``rs_last``, ``rs_ready``,  y 125.436 to 65.196   0.9    M4, M6
              ``rs_data[63]`` to ``rs_data[0]``
east   135    ``eq_valid``, ``eq_last``, ``eq_ready``,  y 63.324 to 3.084     0.9    M4, M6
              ``eq_data[63]`` to ``eq_data[0]``
north  1      ``ring_clk``, ``ring_rst_n``,             x 6.160 to 44.160     2.0    M6
              ``ring_in_frame``, ``ring_out_frame``,
              then ``ring_in_data[n]`` and
              ``ring_out_data[n]`` for n from 7 to 0
north  21     ``scan_mode``, ``scan_en``, then          x 57.160 to 125.160   4.0    M6
              ``scan_in[n]`` and ``scan_out[n]`` for n
              from 0 to 7
north  39     ``core_rst_n``, ``core_clk``              x 221.800, 223.800    2.0    M6
west   1      ``rf_rx_p[1]``, ``rf_rx_n[1]``,           y 95.724 to 95.148    0.192  M4
              ``rf_rx_p[0]``, ``rf_rx_n[0]``
=====  =====  ========================================  ====================  =====  ======

East pins run north to south and alternate between M4 and M6. Each is
centred on a track of its layer, so their pitch varies between 0.86 and
0.94 um. North pins are M6 bars 0.24 um wide and 0.096 um tall at the top
edge. ``core_clk`` enters above the middle of the FFT engine, where the clock
tree has its root.


PHY
===

The PHY stands against the west edge of the core, centred on the middle of
the core height, in R0. Its obstruction covers M1 to M5, and the block adds
routing blockages for signals on M6 and M7 over it, which keep every signal
wire off the PHY. The 5 um keep-out ring around it is free of cells. Because
the PHY stands 2.16 um in from the die edge, the ring reaches 2.84 um beyond
the west edge of the die, and the chip must keep its own cells out of that
strip.

=================================  ========  ========  ========  ========
object                             x0        y0        x1        y1
=================================  ========  ========  ========  ========
``u_phy``                          2.160     67.824    32.160    122.824
keep-out ring                      -2.840    62.824    37.160    127.824
ring part outside the die          -2.840    62.824    0.000     127.824
=================================  ========  ========  ========  ========

The RF lanes enter at the west pins ``rf_rx_p`` and ``rf_rx_n`` (M4, x 0.0
to 0.24) and run straight east on M4 for 2.16 um into the PHY's lane pins at
x 2.28, on the same y (95.148 to 95.724). The chip brings the four lanes from
the transceiver to these pins on M4, across the part of the ring outside the
die, which keeps out cells only. The lanes carry no digital timing.


Supply
======

``VDD`` and ``VSS`` are each brought out as nine horizontal M8 stripes across
the core width and 14 vertical M9 stripes across the core height, all 1.6 um
wide on a 21.6 um pitch. Sign-off fed each net from its 14 M9 stripes, and
the chip grid must connect to every M9 stripe of both nets. The block draws
76.1 mW at TT on the testbench workload, about 109 mA at 0.70 V, of which
64.2 mW is drawn by the macros and the PHY as their views state it
(estimate).

The static drop limits are shared between the block and the chip, because
their drops add. Sign-off solved the block at the typical corner (0.70 V)
with ideal sources at its M9 pins. On both nets the worst point of the block
is at the PHY's supply pins, where the tighter limit applies.

==========  ==========================  ==========  ==========  ==============================
net         limit                       block       left        chip drop allowed at the pins
==========  ==========================  ==========  ==========  ==============================
``VDD``     3% on the rail              0.91%       2.09%       14.6 mV
``VSS``     3% on the rail              1.00%       2.00%       14.0 mV
``VDD``     1.5% at the PHY's pins      0.91%       0.59%       4.1 mV
``VSS``     1.5% at the PHY's pins      1.00%       0.50%       3.5 mV
==========  ==========================  ==========  ==========  ==============================

The block's figures are estimates, because the power of the SRAMs and the PHY
is their stated power. The chip's own drop must stay within 4.1 mV on ``VDD``
and 3.5 mV on ``VSS`` at the M9 pins over the PHY (x 5.36 to 30.56), and
within 14.6 mV and 14.0 mV at the others. The project's drop check at the
PHY's pins (``make phy-drop``) read 6.40 mV and 7.00 mV in r11, r15, r17 and r22.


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
that drive a port, through gates alone. ``make insertion-report`` computes
them with the extracted parasitics, one corner a session, and the table gives
its figures for r22. The kit has one set of extraction rules, and the three corners share
their parasitics.

==============  =======================  ======  =========  ============  ============  ============
clock           registers                count   corner     min (ps)      max (ps)      mean (ps)
==============  =======================  ======  =========  ============  ============  ============
``core_clk``    all east port registers  543     SS         327.1         359.5         337.5
\               \                        \       TT         250.3         277.5         259.1
\               \                        \       FF         207.0         230.9         214.9
\               ``wt_*``                 134     SS         330.8         353.2         348.5
\               ``rs_*``                 202     SS         329.1         341.8         333.7
\               ``eq_*``                 207     SS         327.1         359.5         334.2
\               all registers            5,619   SS         301.1         379.0         332.9
\               \                        \       TT         225.3         290.5         252.2
\               \                        \       FF         182.7         242.1         206.7
``ring_clk``    ring port registers      61      SS         110.8         114.3         112.9
\               \                        \       TT         78.5          81.8          80.4
\               \                        \       FF         60.7          63.9          62.5
``phy_clk``     PHY capture registers    69      SS         150.7         156.1         154.2
\               \                        \       TT         106.8         111.3         109.9
\               \                        \       FF         82.7          86.8          85.7
==============  =======================  ======  =========  ============  ============  ============

The port budgets count from the mean arrival over all registers of the clock
(macros aside): 332.9, 252.2 and 206.7 ps for ``core_clk`` at SS, TT and
FF, and 112.9, 80.4 and 62.5 ps for ``ring_clk``. The budgets assume that the estimator's and the demapper's registers
are clocked at that insertion delay behind the block's ``core_clk`` pin. A
different arrival moves the difference from one side's budget to the
other's. The weight input registers are clocked 15.6 ps after that mean at SS (in
r11, 0.5 ps; 15.2 in release 1.0), which takes as much from the weight inputs'
hold margin; release 1.1's delay cells on the weight inputs give it back. The ``phy_clk`` figures rest on the PHY's own
Liberty view (estimate) and concern the chip only through the PHY.


Port timing
===========

The budgets of mode ``func`` are what the neighbours see. An input budget is
the time from the clock's mean arrival at the block's registers to the data
at the pin, and an output budget is the time from the pin to the capturing
register outside, its setup included. Every port has a minimum delay of 0.
Setup uncertainty is 40 ps, hold uncertainty 10 ps, with 5% OCV on cells and
wires.

The table gives the budgets and the worst slack of the port paths of r22,
from sign-off's timing of the finished database. ``make insertion-report``
reads the same database, parasitics and constraints and gives the same
figures. It also gives the hold slack of ``rs_ready`` at SS, which sign-off's
list of endpoints does not show because no endpoint has its worst path from
that pin.

========================================  =====  ===========  ===========  ==========  ==========
ports                                     dir    budget (ps)  setup, SS    hold, SS    hold, FF
========================================  =====  ===========  ===========  ==========  ==========
``wt_data``, ``wt_valid``, ``wt_last``    in     560          +184.6       +61.3       +7.9
``wt_ready``                              out    560          +452.8       +148.5      +78.7
``rs_data``, ``rs_valid``, ``rs_last``    out    620          +347.9       +92.0       +46.0
``rs_ready``                              in     620          +59.8        +90.2       +31.4
``eq_data``, ``eq_valid``, ``eq_last``    out    500          +484.8       +92.9       +49.2
``eq_ready``                              in     500          +247.9       +75.2       +20.2
``ring_in_data``, ``ring_in_frame``       in     4,000        +5,369.3     +73.6       +29.0
``ring_out_data``, ``ring_out_frame``     out    4,000        +5,798.1     +113.8      +52.1
========================================  =====  ===========  ===========  ==========  ==========

The tightest setup path is ``rs_ready``, which drives the
enables of the reference-signal output register directly. The tightest hold
path is ``wt_data[43]`` into the weight input register, +7.9 ps at FF in
``func`` and +7.5 ps in ``shift`` (release 1.0: ``wt_data[63]``, +3.9 and
+2.8 ps; r11: +16.9 ps). With the minimum budget of 0, a weight bit may
change at the pin no earlier than the block's mean clock arrival, counting
the estimator's own clock arrival, clock-to-output and wire. Hold inside a
block usually reads 4 to 6 ps worse in flat timing at the chip level than in
the block's own timing; the 7.5 ps cover that, and no endpoint of the block
has less than +7.0 ps at FF, so the chip need not time the weight inputs
flat or pad them. The ECO's delay cells took 17 ps of the weight inputs'
setup margin at SS (+201.5 ps in release 1.0).

``core_rst_n`` and ``ring_rst_n`` have a maximum delay of 4.0 ns from the pin
to their reset synchronizers and no hold check, and the worst of them used
0.21 ns at SS. The scan ports carry no data in ``func`` and have a budget of
100 ps there.


Resets
======

Each clock domain has its own reset. Both reset pins assert asynchronously
and release on their own clock through a reset synchronizer, and neither may
glitch. The chip may drive ``ring_rst_n`` from any domain. ``core_rst_n``
makes ``wt_ready``, ``rs_valid`` and ``eq_valid`` fall as soon as it is
asserted, between clock edges, so the chip must hold the estimator and the
demapper in reset from at least one ``core_clk`` cycle before ``core_rst_n``
falls until it has risen. Otherwise the fall can land in their setup and hold
window while they run, where their handshake flops can go metastable or count
a word that was not taken. The rise of ``core_rst_n`` reaches those outputs
only at a clock edge. The rules for power-on are given in *Pasodoble-FEQ
interface*, section *Power-on and reset*, and come to the following for the
chip.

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
#. over the ring, write the carrier and stream registers, set ``STREAM_EN``,
   write ``PHY_CFG`` and then set ``CTRL`` bit 0.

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
======================  ======================================================


Scan
====

The block has eight chains with their ports on the north edge. They hold
6,290 scan flops, which are all flops except the synchronizer and
reset-synchronizer stages, and were stitched by location.

=======  =====  ======  ===========================================================
chain    flops  shift   contents
=======  =====  ======  ===========================================================
0        786    785     the PHY-domain flops (the 69 falling-edge capture flops
                        first), lockup latch ``scan_lockup_0``, then core flops
1        786    786     the 66 ring flops, lockup latch ``scan_lockup_1``, then
                        core flops
2 to 5   786    786     core flops
6 and 7  787    787     core flops, and ``scan_out`` is the inverse of the bit
                        shifted in
=======  =====  ======  ===========================================================

The shift column gives the cycles from a bit at ``scan_in`` to the same bit
at ``scan_out``, as measured by the scan shift simulation of r11 (in r15
and r17 the chains hold 785 to 786 flops)
(``make scan-shift``). Chain 0 shifts in one cycle fewer than it has flops
because of its falling-edge head.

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
configuration registers never reaches the PHY. The simulation saw it low in
all 1,722 cycles of r11's shift run. The scan ports and the functional ports
have 4.0 ns budgets against the scan clock in ``shift``. Setup has +801 ps at
SS, and the worst scan port hold is +10.0 ps at FF on ``scan_in[2]``.


Register ring
=============

The block is one node of the 8-bit register ring on ``ring_clk``. Its node id
is 1, fixed in the hardened block, and no other node on the ring may use it. A
frame is six bytes with ``ring_in_frame`` high on each. Frames for other
nodes, and responses, pass from ``ring_in_*`` to ``ring_out_*`` with one cycle
of delay. A request for this node is answered with a response frame that
begins at most 12 ``ring_clk`` cycles after the later of the last byte of the
request and the rise of ``core_rst_n``, while the ring domain is not in reset,
and ``ring_out_frame`` stays low until then. ``ring_out_data`` is not defined
while ``ring_out_frame`` is low. The ring master keeps one frame outstanding.
Frames and registers are specified in *Pasodoble-FEQ interface*, sections
*Register ring* and *Registers*.


Hand-off views
==============

``make handoff release=1.1`` writes the views from the finished database in
``build/hold_eco`` into ``build/release_1.1/handoff`` (``make handoff``
writes release 1.0's from ``build/flow`` into ``build/handoff``):

=======================  ====================================================================
view                     contents
=======================  ====================================================================
GDS                      the routed block. The SRAMs and the PHY are empty cells in it,
                         because the kit has no layout for them, and their layouts are
                         merged at the chip.
netlist                  the final netlist with the scan chains, and a list of every
                         chain's elements in shift order with their inversions
LEF abstract             the pins as in *Pasodoble-FEQ pins*, the PHY and its 5 um ring
                         obstructed on M1 to M7 inside the die, and the part of the ring
                         beyond the west edge as a placement blockage and M1 to M7
                         obstructions for the chip floorplan, with an M4 opening at the
                         RF lane pins
Liberty                  timing models of mode ``func`` at SS, TT and FF, a late model
                         (``pasodoble_feq_ss.lib``) for max analysis and an early one
                         (``pasodoble_feq_ss_early.lib``) for min analysis at each, written
                         a corner a session from the ``func`` constraints without driving
                         cell, load or derate, at the input transitions that the budgets'
                         drivers give
SPEF                     the slow and the fast extraction corner, which carry the same
                         parasitics in this kit
SDC                      the constraints of ``func`` (with the scan port budgets) and of
                         ``shift``
PHY views                the LEF, the Liberty views at SS, TT and FF and the simulation
                         model of ``rflink_phy``
=======================  ====================================================================

The chip reads both models of a corner, the late one with ``read_liberty
-max`` and the early one with ``read_liberty -min``. Timed so in a wrapper
with the budgets of ``constraints/func.sdc``, every port group's setup and
hold slack lies within 1.75 ps of flat timing of the final netlist and SPEF
at SS and within 1.22 ps at FF (``make timing-model-check``, which fails
beyond 5 ps). The model writer keeps only the late path of each arc, so the
early model is written on library copies with early pin capacitances, and
each of its clock-to-output delay tables is then moved by the difference
between the early and the late arrival at that output (3.73 ps on the ring
outputs at SS, where the ring clock passes the scan clock multiplexer; the
ring output hold read 5.26 ps optimistic in r15 without the move). The models
carry no on-chip variation, because the model writer leaves the derates out,
and the chip's own derate reaches only their output arcs. Flat timing with
the block's 5% derates reads the input groups 42 to 59 ps lower at SS and 26
to 34 ps lower at FF than without, so the chip must keep that margin at the
block's inputs or time them flat. The path from the core reset synchronizer
to ``wt_ready``, ``rs_valid`` and ``eq_valid`` is left out of the models,
because it never launches a transition at a clock edge (``make
reset-path-proof`` proves it by induction). The SRAM paths rest on the
typical-only SRAM views, so chip timing with the models is an estimate of
flat timing, and sign-off judges the flat database, not these views.

``make signoff release=1.1`` rebuilds every result from a clean checkout,
from synthesis to GDS with the ECO stages of the frozen flow, then the hold
ECO, and runs the whole sign-off and the project's own checks. In r16 the
flow took 1 hour 21 minutes from an empty build to GDS on eight threads, the
hold ECO 41 minutes in r21, and ``make signoff`` took 38 minutes in r17 and
47 minutes in r22 with six sign-off jobs. ``make handoff`` then writes
the views of that database. ``make pin-table`` regenerates
*Pasodoble-FEQ pins* in a few seconds, and ``make insertion-report`` took
206 s for its three corners on two threads for r11's database.


Open items
==========

These items of the block stay open, and the first three concern the chip:

* Sign-off's DRC ran the deck on 124 of the die's 620 windows. The 99,732
  markers of 20 rules that stock blocks break too were not judged. The
  chip's own DRC must cover the whole block.
* Capture (``scan_mode`` high, ``scan_en`` low) is not a timed mode. Only
  ``func`` and ``shift`` were signed off.
* The hand-off set carries the PHY's simulation model ``rflink_phy.sv``
  without the package ``rflink_phy_pkg`` that it imports (*Pasodoble-FEQ
  interface*, section *PHY macro*), so the model does not compile from the
  set alone. The package is the repository's ``tb/rflink_phy_pkg.sv``.
* Sign-off's equivalence of RTL and netlist is not a full proof at one of
  20,834 compare points (``u_wt.set_stream[2]``), which rests on 20,000
  random cycles.
* The frozen flow's ECO's detailed route can stop with DRT-1231 on a pin of
  a cell that it did not move. In r15 and r16 it stopped once, at the same
  cell, and the retry in a session of its own routed clean; the cause inside
  the router is not known. The hold ECO's three routes needed no retry.
* Two mutants survive sign-off's draw, a stream-buffer macro enable and a
  clock-gate test enable stuck at 1. Both change only power, and the
  project's ``make power-rules`` catches both.
