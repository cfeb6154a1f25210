==================================================
r25: first full pass of the four-stream derivative
==================================================

``make gds release=2.0`` from an empty derivative build at commit bbfc580,
then ``make signoff release=2.0`` at d6f7ae1, whose changes after bbfc580
touch no flow input. The synthesis was copied in under its stage key from
the same ORFS command run on four threads on the same RTL, since the netlist
does not depend on the thread count (the size table's synthesis on one
thread gave the same netlist, and at three streams four and eight threads
did). Six threads, beside run r24 on eight. The flow took 80 minutes from
the floorplan to GDS, detailed routing 27 of them, and the sign-off run 35
minutes.

The pass reached GDS with no router violation and no global-route overflow.
Setup and hold are met at every corner in both modes. Sign-off failed three
checks: seven slew pins over the limit at SS, the derivative's own hold goal,
and the record, which has no row for the derivative yet.

Synthesis and floorplan
-----------------------

The flow's flat synthesis at ``STREAMS`` = 4 gave 79,754 standard cells
(9,435.8 um2) and 19 macros, against 76,411 cells at three streams. The trial outline came
from 10,700 um2 of standard cells: core 322.272 x 201.420 um, die 326.592 x
205.792 um (67,209 um2), 51.94% at the floorplan.

The first floorplan grouped the buffer macros as release 1.x does, by where
their read data meet in the netlist. At four streams that mixed streams and
rows (unit 0 held stream 0 macro 0, stream 2 macros 0 and 1 and stream 0
macro 1), so the flow was stopped at placement and ``FLOORPLAN_BUFFER_ORDER``
= ``stream`` added (bbfc580): unit k holds macro k of each stream, streams 0
and 2 north and 1 and 3 south. The FFT banks stand at x 187.92 um, 6.6 um
east of the rows' end at 181.32 um.

Timing by stage
---------------

From ``make read-paths release=2.0 PATHS_STAGE=...`` at SS, in ps. Placement
is read by estimate with ideal clocks, the tree stage by estimate with
propagated clocks, the routed stages on the flow's extraction.

=====================  ===========  ============  ============  =========  ===========
stage                  buffer read  stream        bank loop     WNS        reading
                       (worst of    select
                       12 macros)
=====================  ===========  ============  ============  =========  ===========
repair (placed)        +496.0       +25.5         +26.2         +25.5      estimate
detail_place           +493.6       +27.8         +19.3         -69.9      estimate
shift_repair           +393.2       +38.5         +5.9          -13.6      estimate
detail_route           +338.8       +52.3         +18.1         +16.8      extracted
final                  +338.0       +92.9         +18.4         +16.8      extracted
=====================  ===========  ============  ============  =========  ===========

The worst buffer read is stream 1, macro 0, the farthest from the engine
(x 45, south row), into ``u_fft.load_word[28]``. The select path runs from
``u_fft.engine_desc[1]`` through eleven buffers of its fan-out tree into the
4:1 multiplexer of the load register. Both stay well inside 5% of the
period (62 ps) at every stage, so the registered one-hot select is not
needed. The bank loop ends in ``u_fft.u_bfly.u_cmul_3``, as in release 1.x.

After detailed placement the ten worst endpoints were all in the weight
store (``u_wt.set_stream[1]``, ``u_wt.written[3]`` and others, -64 to -70
ps), through the header check's 30 gates. The repair after the clock tree
took them to +10.4 ps. Global routing reported no overflow on any layer
(usage 15.5% over M2 to M7, M2 the fullest at 26.1% and M3 at 23.2%), with
setup +10.26 ps and hold +5.01 ps in the flow's reading. Detailed routing
cleared its markers in seven iterations (24,467, 4,002, 2,480, 67, 5, 5, 0).
The func ECO and the shift ECO routed without DRT-1231.

Sign-off
--------

``SIGNOFF FAIL pasodoble_feq4 (not signed off): 27 passed; failed:
electrical, goals, record``.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 1048 s
           fail slew/func/SS: 7 pins over; worst _119442_/A 0.329 ns (at most 0.32), _119198_/A 0.329 ns (at most 0.32)
           fail slew/shift/SS: 7 pins over; worst _119442_/A 0.329 ns (at most 0.32), _119198_/A 0.329 ns (at most 0.32)
   PASS  slack        45 of 45 items passed, 1054 s
   FAIL  goals        3 of 4 items passed, 0 s
           fail hold_slack_ns: 0.002782 (at least 0.006)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for pasodoble_feq4: run once with --record, and commit it
   figures: bench_symbol_cycles=3715 bench_contended_latency_cycles=14853 bench_latency_cycles=3727
     synth_cells=79754 die_area_um2=67210 core_area_um2=64912 cell_area_um2=10755 wire_length_um=6.4596e+05
     power_mw=88.244 period_ns=1.24 setup_slack_ns=0.016757 hold_slack_ns=0.002782

======================  ============================================================
class                   result
======================  ============================================================
function                design, bench (16 items), gatesim (24), coverage, mutants
                        pass; survivors 24 and 104 change only power, as in 1.x
logic                   equiv, rtl, structure, crossings pass; ``rtl`` rests 1 of
                        22,398 compare points on random cycles
                        (``u_wt.set_stream[2]``), as in 1.x
timing                  slack (45 items), clocks, sdc (no unmatched object),
                        constrained, exceptions, corners, parasitics pass;
                        electrical fails on 7 slew pins
layout                  placement, routing, grid, ir, power (88.2 mW), macros pass
decks                   drc (139 of 693 windows) and lvs pass
project                 lock passes; goals fail on hold; record has no row
======================  ============================================================

The ten worst setup endpoints of sign-off (func, SS; ``make worst-paths
release=2.0``):

.. code-block:: text

   slack ps  start                                  end
       16.8  u_eq.u_buffer.x[38]$_DFFE_PP_/QN       u_eq.u_cmul_upper.re_im_high[22]$_DFFE_PP_/D
       18.4  u_fft.u_bfly.butterfly[97]$_DFF_P_/QN  u_fft.u_bfly.u_cmul_3.re_sin_high[22]$_DFF_P_/D
       19.6  u_eq.u_buffer.x[42]$_DFFE_PP_/QN       u_eq.u_cmul_upper.re_im_low[23]$_DFFE_PP_/D
       22.2  u_fft.u_bfly.butterfly[104]$_DFF_P_/QN u_fft.u_bfly.u_cmul_3.re_sin_low[23]$_DFF_P_/D
       23.1  u_fft.u_twiddle.twiddle[93]$_DFF_P_/QN u_fft.u_bfly.u_cmul_3.im_sin_high[22]$_DFF_P_/D
       23.3  u_eq.u_buffer.x[38]$_DFFE_PP_/QN       u_eq.u_cmul_upper.re_im_high[23]$_DFFE_PP_/D
       24.7  u_fft.u_twiddle.twiddle[70]$_DFF_P_/QN u_fft.u_bfly.u_cmul_3.im_cos_low[23]$_DFF_P_/D
       24.7  u_fft.u_twiddle.twiddle[72]$_DFF_P_/QN u_fft.u_bfly.u_cmul_3.im_cos_high[20]$_DFF_P_/D
       25.4  u_fft.u_twiddle.twiddle[70]$_DFF_P_/QN u_fft.u_bfly.u_cmul_3.im_cos_low[20]$_DFF_P_/D
       26.9  u_eq.u_buffer.x[48]$_DFFE_PP_/QN       u_eq.u_cmul_upper.im_im_high[22]$_DFFE_PP_/D

Neither the buffer read nor the stream select is among them. The seven slew
pins are the loads of one BUFx2 (``_118167_``, super-low Vt)
that drives eight buffers and two gates of the stream select's fan-out tree.
The flow sees them too. The Vt swap stage found ten pins over the limit
after the last route, moved the three AO21 drivers among them to the
super-low Vt, which cleared their pins, and left ``_118167_``, which is
already super-low Vt; the stage neither upsizes a driver nor stops on what
it leaves (its log, ``vt_swap_func.log``, and the flow's own reading of the
final database, 328.97 ps at ``_119442_/A``). The worst hold is
+2.78 ps at FF, under the derivative's goal of +6 ps; the flow's own hold
repair, which times both corners in one session, stopped at +4.75 ps.

The project's steps
-------------------

``make signoff release=2.0`` counted 8 steps passed and 3 failed: the
sign-off run, the floorplan check (FFT banks 0 and 1) and the hold table,
which reads release 1.1's sign-off folder and was run again once r24 had
written it. The hand-off views and timing models of the derivative are not
built yet, so their steps were not run.

=====================================  ====================================================
step                                   result
=====================================  ====================================================
floorplan check on the final database  13 of 14 items pass: utilization 52.02%, outline
                                       1.600, PHY 0.01 um from the middle, 0 cells in the
                                       ring, no signal layer over the PHY, 201 east pins in
                                       order on M4 and M6, 8 chains of 832 to 833 flops,
                                       SLVT 14.0%; FFT banks 0 and 1 face away from their
                                       read data (1 and 0 of 64 nets)
floorplan check on a spoiled copy      fails 9 items, as it should
scan shift through every chain         passes: 8 chains of 832 to 833 flops (chain 0
                                       shifts in 831 cycles past its falling-edge flops),
                                       PHY enable low at all 1,814 cycles; the cut chain
                                       and the ungated enable fail
drop at the PHY's supply pins          VDD 7.77 mV (1.110%), VSS 8.50 mV (1.215%), at most
                                       1.5% (release 1.1: 0.914% and 0.999%); fails with
                                       the pins 15 mV lower
PHY interface                          setup at SS: data +3,805.4, tag +3,810.2, valid
                                       +3,766.6 ps, FIFO crossing +943.0 ps; hold at SS
                                       and FF: data +4,140.9 / +4,223.0, tag +4,141.5 /
                                       +4,223.5, valid +4,184.0 / +4,248.3 ps; fails with
                                       5 ns less slack
worst paths                            setup +16.8 ps into ``u_eq.u_cmul_upper``, then the
                                       bank loop into ``u_fft.u_bfly.u_cmul_3`` (+18.4);
                                       hold at FF +2.8 ps (func) and +3.7 ps (shift) at
                                       ``wt_data[42]``; port paths: input setup +101.5 ps,
                                       output setup +333.3 ps, input hold +39.7 / +2.8
                                       ps at SS / FF, output hold +95.9 / +45.1 ps
hold by endpoint group                 none under +6 ps at SS; at FF in func 33 input
                                       ports (weight data, +2.78 ps), 33 scan inputs
                                       (+4.75) and 20 SRAM inputs (+5.03), in shift 17,
                                       33 and 20; release 1.1 in r24 has none (``make
                                       hold-table release=2.0``)
=====================================  ====================================================

Banks facing away is the symptom that r14 met at three streams: the
placer puts the permute registers, which take both the load register and the
bank data, west of banks 0 and 1, next to the load register. The load
register itself stands in the middle band at x 142 to 168 um (mean 157 um),
20 to 46 um west of the banks, pulled by its 12 macros' read data. The west region
between the PHY ring and the buffer rows is also left empty, and the window
contexts sit in the middle band (layout picture, ``doc/layout_feq4.png``).

Outline
-------

The standard cells after scan, the trees and their repair (``shift_repair``)
take 10,731.4 um2, within 0.3% of the trial's 10,700 um2. By release 1.x's
rule this rounds to the same core, 322.272 x 201.420 um, at 51.99%, and die
326.592 x 205.792 um (67,209 um2). The routed design uses 52.02% (10,755
um2 of cells, 297 of taps, 22,717 of macros).

Next
----

Closure: the select tree's slew by a sizing step after routing, hold to +6
ps by a repair that reads one corner a session with the clock gates' arcs
timed in shift (the ECO of release 1.1 did this on its database), the FFT
banks' read data kept east of banks 0 and 1, and the record run once the
outline goal is in the locked limits.
