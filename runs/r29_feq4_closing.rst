===============================================
r29: closure of the four-stream derivative
===============================================

Run r29 is the derivative's closing run: ``make gds release=2.0`` in an empty
derivative folder of a clean clone of b47ec44 (six threads, 122 minutes),
then ``make gds release=2.0`` again at 85861ee, whose only flow change is
the Vt swap stage (section "Hold"): its key and those after it changed, and
the Vt swap, finish and GDS stages ran again (6 minutes); no stage was
copied in. Then ``make signoff release=2.0 SIGNOFF_FLAGS=--record`` at
85861ee. Run r28 rebuilt release 1.x beside it (section "Release 1.x"), and
r27 names the trials on r25's databases that chose each fix.

Sign-off
--------

The record run ended ``SIGNOFF FAIL pasodoble_feq4 (not signed off): 26
passed; failed: electrical, goals, record``, and each of the three failed
only because its pending row from r25 had nothing left under it
("nothing fails under the pending row ...: remove the row"). Slew, the
hold goal and the record all pass: the record wrote the derivative's 16
figures to ``runs/signoff.csv``. The rows were then removed, and
``make signoff-run release=2.0`` on the same build and clone, with the
record's row in place, ended ``SIGNOFF PASS pasodoble_feq4: 29 passed; not
applicable: lock, frozen, antenna, levels, faults`` (lock is N/A in a clone
outside the project's home). This is the derivative's sign-off; its release
run (``--release``) has not been run.

.. code-block:: text

   figures: bench_symbol_cycles=3715 bench_contended_latency_cycles=14853 bench_latency_cycles=3727
     synth_cells=79754 die_area_um2=67210 core_area_um2=64912 cell_area_um2=10939 wire_length_um=6.5737e+05
     power_mw=88.295 period_ns=1.24 setup_slack_ns=0.011701 hold_slack_ns=0.007874 timed_endpoints=31152
     exceptions=18 excepted_endpoints=723 max_delays_ns=5.24

Every other class passed: function (design, bench, gatesim 24 of 24,
coverage, mutants), logic (equiv, rtl, structure, crossings), timing
(slack 45 of 45, clocks, sdc, constrained, exceptions, corners, parasitics,
electrical apart from the pending row), layout (placement, routing, grid,
ir, power, macros) and the decks (drc on 139 of 693 windows, lvs). The items
listed since release 1.x stand for the derivative as they were in r25: the
``rtl`` check rests one compare point (``u_wt.set_stream[2]``) on random
cycles, the mutants check keeps survivors 24 and 104, which change only
power, and the DRC deck runs on sampled windows (117,442 markers in 20 rules
that stock blocks break too are not judged).

``make signoff release=2.0``: 15 steps passed and 1 failed, the sign-off run
above. The hand-off and its checks are steps of release 2.0 now.

Items, before (r25) and after (r29)
-----------------------------------

==========================  =================================  ==========================================
item                        r25                                r29
==========================  =================================  ==========================================
1. outline goal             not locked yet; die 67,209 um2     locked at most 67,215 um2; die 67,210 um2
                                                               (sign-off's figure), goals pass
2. slew                     7 pins at 0.329 ns (limit 0.32)    none over the limit; the Vt swap stage
                            at SS                              now fails on any pin left over a limit
3. hold at FF (sign-off)    +2.78 ps (``wt_data[42]``)         +7.87 ps (``u_phy_rx.u_pointer_sync.q[0]``);
                                                               weight inputs +11.54 (func), +10.68 (shift)
   setup at SS              +16.76 ps                          +11.70 ps (bank loop), goal +9 passes
4. FFT banks facing         13 of 14 items, banks 0 and 1      14 of 14 on the final database, 18 of 18
                            away (1 and 0 of 64)               SRAMs facing their read data
   bank loop, routed        +18.4 ps                           +11.7 ps (sign-off), the worst path
5. own build                hold table read release 1.1's      each 2.0 step reads build/feq4 alone;
                            sign-off folder                    ``make hold-table-compare`` compares
6. release 1.x              r24                                r28: SIGNOFF PASS, r22's figures
7. timing models            up to 7.91 ps from flat            within 2.00 ps (SS) and 1.39 ps (FF)
==========================  =================================  ==========================================

Slew
----

r25's seven pins were loads of the BUFx2 ``_118167_`` on a net of 110 um
across the middle band. Its slew read 275.3 ps by placement estimate,
315.7 ps on the detailed route's extraction, under the 320 ps limit, so the
func ECO's repair left the net, and 329.0 ps after the ECO's own route
added wire to it (38.8 to 48.8 fF). The routed repair now keeps 10% of the
limit (``FLOW_SLEW_MARGIN``): in r29 it found 80 slew violations and put 114
buffers in 77 nets. The Vt swap stage ends in an error, before writing its
database, on any pin left over the slew or capacitance limit; on r25's
database it failed naming the seven pins (trial below). In r29 it left none.

Hold
----

The ECO's func session repairs slew and setup with both corners loaded; a
session of its own then repairs func's hold, and the shift session
follows, each with the FF views alone, sign-off's constraints of the mode
and the clock gates' arcs as sign-off times them (``FLOW_HOLD_CORNER``,
margin 15 ps). In r29 the hold session found 3,127 endpoints under the
margin from -5.18 ps and put in 1,390 buffers; it ended at -0.61 ps
(RSZ-0064) on the two synchronizer paths of ``u_phy_rx.u_pointer_sync``,
whose nets between the stages take no buffer. The shift session put in 63.
After the first ``make gds`` these read +3.58 ps (``q[2]``) and +5.68 ps
(``q[0]``) at FF in one-corner tables, every other endpoint above +10 ps:
the two-corner Vt swap session had seen them above its 2 ps margin. Two
Vt swap sessions of the FF corner alone now follow (85861ee): under +8 ps
the launching flop goes to the regular Vt (``first_stage[2]``, giving
+9.8 ps), or, where it is regular already, the capturing flop goes to the
super-low Vt (``q[0]``, +7.87 ps). The hold ECO of release 1.1 was not
needed.

Hold by endpoint group at SS and FF, worst (endpoints under 6 ps), from
``make hold-table release=2.0``:

.. code-block:: text

   mode   corner  input port  output port  internal  scan input  macro input  worst setup
   func   SS      +22.92 (0)  +70.38 (0)   +32.20    +32.46      +75.91       +11.70
   func   FF      +11.54 (0)  +31.98 (0)   +7.87     +13.03      +13.44       +344.93
   shift  SS      +21.65 (0)  +71.65 (0)   +32.20    +32.46      +75.91       +816.60
   shift  FF      +10.68 (0)  +32.84 (0)   +7.87     +13.03      +13.44       +876.61

FFT banks
---------

On r25's final database, banks 0 and 1 (pins east) took write data (64
nets), address (8) and enables (2) from cells east of them (mean x 209 to
214 um), and sent their read data (127 and 128 loads) west to the rotation
multiplexer at x 172 to 178 um, beside the permute registers and the load
register; banks 2 and 3 (pins west) sent theirs west too, across the
channel. The permute registers take both the banks' read data and the load
register's word. Banks 0 and 1 now face west as banks 2 and 3 do
(``FLOORPLAN_FFT_FACING``). A placement region for the permute registers
was tried first: the scan stage recreates every flop, so the region kept
no member, and the global placer diverged (GPL-0304). The bank loop read
+19.3 ps placed and +18.4 ps routed in r25, +16.2 ps placed and +11.7 ps
in r29's sign-off, where it is the worst path.

Clock ports
-----------

On r25's database the derivative's timing models read up to 7.91 ps from
flat timing at SS (weight input setup), over the 5 ps of the model check:
the tree builder hung its root buffers about 100 um south of the
``core_clk`` pin, and a model holds the port's wire as one lumped
capacitance. Each clock port now drives a BUFx12 at its pin
(``FLOW_CLOCK_PORT_BUFFERS``); in r29 the model check passes within 2.00 ps
at SS and 1.39 ps at FF.

Trials on r25's databases (r27)
-------------------------------

Each fix was first judged on run r25's databases, in scratch build folders
(six threads for the ECO, four for placement, two for the checks).

=================================  ==========================================================
trial                              result
=================================  ==========================================================
hold read in one FF session        ``flow/hold_eco_slack.tcl`` (FF views alone, sign-off's
                                   constraints of the mode, the clock gates' arcs as
                                   sign-off times them) on r25's ``vt_swap`` database and
                                   ``clock_slew`` parasitics: func +2.782 ps at
                                   ``u_wt.entry[1][42]`` from ``wt_data[42]``, equal to
                                   sign-off's; shift +3.679 ps. The flow's two-corner
                                   session read +4.75 ps.
slew of the stream select's tree   the seven pins' slew at ``_119442_/A``: 275.3 ps by
                                   placement estimate, 315.7 ps on the detailed route's
                                   extraction (under 320 ps, so the func ECO left the
                                   net), 329.0 ps after the ECO's own route, which moved
                                   wire onto the net (38.8 to 48.8 fF). On the detailed
                                   route's extraction 145 pins are over 320 ps, 252 over
                                   304 ps and 407 over 288 ps.
Vt swap stage's check              ``flow/vt_swap.tcl`` (func) on r25's ``clock_slew``
                                   database ends in ``vt_swap func: 7 pins left over the
                                   slew or capacitance limit: _119442_/A _119198_/A
                                   _118953_/A _118706_/A _118197_/A _118459_/A
                                   _118203_/A``, exit 1, and writes no database
the new ECO, from r25's            func session (two corners, slew margin 10%): 126 slew
detailed route                     violations, 186 buffers in 123 nets, no hold repair;
                                   DRT-1231 at ``u_fft.permuted[94]/SE`` in the first
                                   route, clean in the retry. Hold session (func, FF
                                   alone): -18.83 ps before, 939 endpoints under the 10 ps
                                   margin, 157 buffers, +10.00 ps after. Shift session (FF
                                   alone): -5.27 ps, 21 endpoints, 11 buffers, +10.00 ps.
                                   The Vt swap stage left no pin over a limit. Tables of
                                   the final database, one mode and corner a session:
                                   hold +6.113 ps at FF in both modes
                                   (``g_stream[3].u_buf.g_macro[0]`` write input
                                   ``wd_in[3]``; 12 endpoints under +10 ps, 9 of them
                                   weight inputs), +25.77 ps at SS; setup +19.354 ps at SS
                                   (func). The margin was raised to 15 ps for the stages
                                   after the hold sessions, which took up to 3.9 ps.
banks 0 and 1 facing west, to      buffer read +498.9 ps (r25 +493.6), stream select
detailed placement                 +19.0 ps (+27.8), bank loop +16.2 ps (+19.3), worst
                                   setup +16.18 ps (-69.9), by estimate with ideal clocks;
                                   floorplan check 13 of 13 judged items pass, 18 of 18
                                   SRAMs facing their read data (chains not yet stitched)
a buffer at the clock pins, the    on the stitched database of the same floorplan:
tree stage                         ``core_clk`` buffer at (223.8, 203.6) um, legalized
                                   within 3.4 um; the tree report's largest ``core_clk``
                                   latency 390.2 ps against 402.9 ps without the buffer
=================================  ==========================================================

Worst paths and margins
-----------------------

From ``make worst-paths release=2.0`` on r29's sign-off (func, SS):

.. code-block:: text

   slack ps  start                                   end                                              limited by
       11.7  u_fft.u_bfly.butterfly[98]/QN           u_fft.u_bfly.u_cmul_3.re_sin_low[23]/D           bank loop
       11.7  u_fft.u_twiddle.twiddle[86]/QN          u_fft.u_bfly.u_cmul_3.im_sin_low[22]/D           bank loop
       13.5  u_wt.entry[0][0]/QN                     u_wt.set_row[2]/D                                core logic
       19.2  _151317_/QN                             u_wt.held_subframe[0][2]/D                       core logic
       19.7  _151317_/QN                             u_wt.held_subframe[2][0]/D                       core logic
       20.4  _151317_/QN                             u_wt.held_subframe[0][0]/D                       core logic
       21.2  _151317_/QN                             u_wt.held_subframe[2][2]/D                       core logic
       21.2  u_fft.u_bfly.butterfly[58]/QN           u_fft.u_bfly.u_cmul_1.im_sin_low[23]/D           bank loop
       21.7  u_wt.entry[0][0]/QN                     u_wt.set_row[5]/D                                core logic
       22.6  _151317_/QN                             u_wt.held_subframe[0][1]/D                       core logic

Worst hold at FF, both modes: +7.9 ps and +9.8 ps on the word FIFO's
pointer synchronizer (``u_phy_rx.u_pointer_sync`` ``first_stage[0]`` to
``q[0]``, ``[2]`` to ``[2]``), limited by the unbuffered net between the
stages and the capture flop's later leaf; then ``wt_data[58]`` into
``u_wt.entry[1][58]`` (+11.5 func, +10.7 shift).

Port paths (func): input setup +130.8 ps at SS (``rs_ready``), +344.9 at FF;
output setup +379.3 / +478.3 ps; input hold +56.8 ps at SS (``wt_last``),
+11.5 ps at FF (``wt_data[58]``); output hold +70.4 / +32.0 ps
(``rs_data[16]``). The port paths leave +11.5 ps of hold at FF for flat chip
timing, above the 4 to 6 ps by which hold inside a block reads worse there.

Clock insertion delay to the port registers (``make insertion-report
release=2.0``), mean (min to max), ps:

=============  =======================  =======================  =======================
clock          SS                       TT                       FF
=============  =======================  =======================  =======================
``core_clk``   331.4 (323.5 to 339.6)   255.7 (249.6 to 262.0)   212.1 (206.9 to 217.4)
``ring_clk``   134.8 (133.5 to 136.1)   99.8 (98.6 to 101.0)     79.7 (78.6 to 81.0)
``phy_clk``    154.6 (149.2 to 157.1)   110.6 (105.7 to 113.0)   86.6 (81.9 to 88.9)
=============  =======================  =======================  =======================

The spread over the port registers (the port skew) is 16.1 ps for
``core_clk`` at SS, 2.6 ps for ``ring_clk`` and 7.9 ps for ``phy_clk``.
Sign-off's clocks check passed (clock slew and port skew within their
limits); its report was emptied by the run started afterwards and the
figures are not copied here.

Other figures of r29: SLVT share 12,308 of 89,199 cells (13.8%, at most
25%); drop at the PHY's supply pins 1.111% (VDD) and 1.215% (VSS), at most
1.5%, and sign-off's ir check passed per rail against 3%; PHY interface
setup at SS data +3,807.5, tag +3,812.8, valid +3,767.6 ps, FIFO crossing
+950.2 ps, hold at SS / FF data +4,139.0 / +4,222.1 ps; power 88.3 mW at TT on
the workload; scan 8 chains of 832 to 833 flops, the shift simulation
passes; floorplan check 14 of 14 (utilization 52.31%). The layout picture is
``doc/layout_feq4.png``.

Next for setup margin: the bank loop's two worst paths end in
``u_fft.u_bfly.u_cmul_3``, from the butterfly and twiddle registers; useful
skew on the multiplier's input registers (a later leaf), or keeping the
routed repair's setup margin above the 10 ps now used, are the next things
to try, each judged at global route.

Release 1.x (r28)
-----------------

In a clean clone of b47ec44, eight threads: ``make gds && make hold-eco &&
make signoff release=1.1`` from an empty build. Every 1.0 database
(floorplan to final, 23 files) equals r24's byte for byte, the netlist and
DEF of both releases too, the GDS files differ only in their date records,
and the hold ECO's SPEF equals r24's apart from its date line. Sign-off:
``SIGNOFF PASS pasodoble_feq-1.1: 30 passed; not applicable: lock, antenna,
levels, faults``, record 18 of 18 (setup +9.949 ps, hold +7.02 ps, 644,180 um
of wire, 83,023 cells as in r22); 27 of 27 steps passed. The Vt swap change
of 85861ee came after: ``make gds && make hold-eco`` in the same clone at
85861ee ran only release 1.x's two Vt swap sessions again, whose database
equals r24's byte for byte; no later key changed, so the final database, the
hold ECO and the sign-off above stand for the head.
