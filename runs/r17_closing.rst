==========================================================
r16 to r18: the closing runs, SIGNOFF PASS and release 1.0
==========================================================

Three runs on one routed database:

- **r16**: ``make gds`` from an empty build, then ``make signoff
  SIGNOFF_FLAGS=--record``. It started at commit 69efe63 and took commit
  11e8576 (the clock-slew stage) while detailed routing ran, before any stage
  whose inputs that commit changed had started. Every stage is keyed on the
  content of its inputs, so the database is that of a run at 11e8576, whose
  flow inputs are also those of the later commits. Sign-off: ``SIGNOFF FAIL``,
  28 checks passed and ``clocks`` failed only on its pending row (``nothing
  fails under the pending row pasodoble_feq:clocks:slew/*: remove the
  row``). Project steps: 23 of 25 passed; ``timing-model-check`` failed
  again on the ring output hold at SS (5.26 ps, bound 5).
- **r17**, the closing run: a clean clone of commit e8ecc98 (the pending row
  removed, the early timing models corrected, below) with r16's build
  copied into its build folder, then ``make signoff
  SIGNOFF_FLAGS=--record``. No flow stage ran again, since every key matched;
  the GDS was streamed again from the same DEF and the hand-off models were
  rewritten. Result: ``SIGNOFF PASS`` (29 checks passed; frozen, antenna,
  levels, faults and record not applicable) and all 25 project steps
  passing, in 38 minutes. Its figures are ``runs/signoff.csv`` at 8d979b7.
- **r18**, the release run: a clean clone of commit 8d979b7 (r17's figures
  committed) with r17's build copied, then ``make signoff
  SIGNOFF_FLAGS=--release``. Sign-off refuses ``--release`` and ``--record``
  in one run (``SIGNOFF ERROR: CI and releases compare figures with the
  record; write it in a run of your own``), hence two runs. Result: see
  *Release* below.

Times of r16, on eight flow threads on a host that it had to itself until
the sign-off run: synthesis to detailed placement 6 minutes, clock trees to
global route 8, detailed route 23, the func ECO 19 (8 minutes, a DRT-1231
stop, then a retry of 11), the shift ECO 8, the clock-slew stage 11, Vt
swap, fill and GDS 5: 1 hour 21 minutes to the GDS (2 hours 49 minutes in
r15 on a shared host). The sign-off run took 25 minutes with six jobs.

Figures
-------

From sign-off's ``report.json`` of r17 (the same figures as r16's, which
ran on the same database), the finish stage and the project steps:

=================================  ===============================================
figure                             r17 (r15 before)
=================================  ===============================================
verdict                            SIGNOFF PASS, 29 checks (r15: FAIL, clocks)
setup slack, func SS               +9.95 ps (+9.95)
hold slack, worst of both modes    +2.76 ps, shift at FF, ``wt_data[63]`` (+3.30)
hold slack, func at FF             +3.88 ps, ``wt_data[63]`` (+3.6)
clock-pin slew at TT               36.39 ps, worst of 6,312 pins (61.70, failed)
port skew at SS                    core_clk 26.5 ps (at most 62), scan_clk in
                                   shift 28.0 ps (at most 500)
synthesized cells                  76,411 (sign-off's count 70,984)
routed cells                       82,850; 13,961 SLVT (16.9%)
die, core                          57,645 um2 and 55,532 um2; 52.39% used
wire                               643,968 um, 0 router violations
static drop                        0.914% VDD, 0.999% VSS, worst at the PHY's pins
power at TT, workload              76.08 mW
coverage                           99.5% of lines, 98.5% of branches
mutants                            29 of 30 and 19 of 20 caught; survivors 24 and
                                   108 as before
equivalence                        1 of 20,834 compare points on random cycles
                                   (``u_wt.set_stream[2]``), as before
timing models against flat         within 1.75 ps at SS and 1.22 ps at FF (5.26
                                   and 2.25 ps before)
scan                               8 chains of 785 to 786 flops, shift
                                   simulation passes, PHY enable low at all
                                   1,720 cycles
=================================  ===============================================

The fix: a buffer for the clock pin over the slew bound
-------------------------------------------------------

In r15 one clock pin, ``u_fft.engine_desc[3]`` at (117.67, 134.73) um, had
61.70 ps of slew at TT against sign-off's 60 ps. The nearest leaf of the FFT
bank 0 gated tree, ``clkbuf_leaf_47_u_fft.bank[0].u_bank.clk`` at (158.06,
128.79) um, drove it over 45 um of wire, and no Vt change met the bound
(59.87 ps with every buffer above it at SLVT, 1 ps short of the margin).

The new stage ``flow/clock_slew.tcl`` runs on the ECO's database between the
shift ECO and the Vt swap. It times every register and macro clock pin at
TT on the ECO's extracted parasitics and, for each pin over 59 ps, inserts a
BUFx4 (SLVT) before the pin at the place of the leaf's driver, legalizes the
new buffer alone (every other cell locked), gives the two changed nets the
clock's routing layers and routes them again with the ECO's routing script
and its DRT-1231 retry. A check session after extraction then fails the
flow if any clock pin is over 60 ps; the Vt swap reads the stage's
parasitics. In r16 the stage found the one pin (61.698 ps) and placed
``clock_slew_buffer5471`` at (158.06, 130.14) um, one row above the leaf
buffer (1.4 um of displacement); the route ended with no violation at the
first attempt. The pin then read 25.18 ps at TT, and the worst clock pin of
the block 36.39 ps (``g_stream[2].u_buf.read_select[1]``). The buffer moves
the register's clock 28.9 ps later at TT; the register's worst setup slack
as a start point is +634 ps and its hold slack +30.4 ps. The check session
was run once on the ECO's own database (``SLEW_STAGE=eco``) and failed on
the pin at 61.698 ps, as it should.

The fix: early timing models
----------------------------

``write_timing_model`` writes the late path of each arc. The early model of
a corner is written on library copies with early pin capacitances, but a
late path still takes the slowest of a cell's conditional arcs and the
largest of the merged transitions. On the ring outputs, whose clock passes
the scan clock multiplexer (an AO22 with several conditional arcs from
``ring_clk``), the written early arc lay 3.73 ps above the early arrival of
the same session at SS, and the wrapper's clock port drive added 1.53 ps:
the model read the ring output hold 5.26 ps better than flat timing.
``flow/handoff_model.tcl`` now moves each clock-to-output delay table of the
early model by the difference between the early and the late arrival at
that output, for each edge, as its own session times it; the load
dependence stays that of the written arc. The moves at SS are 0 on most
outputs, 3.73 ps on the ring outputs, up to 6.46 ps on ``rs_valid`` and 3.20
ps on ``eq_valid``. ``make timing-model-check`` in r17: every port group
within 1.75 ps of flat timing at SS (ring output hold model +121.79 against
flat +120.26 ps) and within 1.22 ps at FF; the SS models against FF timing
still fail (14 groups).

Items of the closure
--------------------

1. **Outline goal.** Fixed (r17): ``lock`` passed and the goals check passed,
   ``die_area_um2`` 57,645 against at most 57,650.
2. **Planned size.** Fixed (r15, repeated in r17): 76,411 synthesized cells
   at ``STREAMS`` = 3, table by unit in ``doc/size_by_unit.rst``.
3. **PHY interface timing** (r17, ``make phy-interface`` on sign-off's
   parasitics): unchanged from r15. Setup at SS: ``data`` +3807.7 ps
   (``u_phy/data[8]`` to ``u_phy_rx.capture_data[8]``), ``tag`` +3811.9,
   ``valid`` +3773.4, the word FIFO crossing +927.4
   (``u_phy_rx.entry[5][60]`` to ``u_phy_rx.rx_data[60]``). Hold at SS and
   FF: ``data`` +4140.4 and +4224.4 (``data[63]``), ``tag`` +4141.0 and
   +4224.7 (``tag[2]``), ``valid`` +4177.8 and +4244.2. The crossing has no
   hold relation.
4. **Equivalence.** ``u_wt.held_subframe`` proved (84d02e9). One compare
   point of 20,834, ``u_wt.set_stream[2]``, rests on 20,000 random cycles;
   listed, as in r15.
5. **DRT-1231.** The func ECO stopped again at
   ``u_fft.bank[0].u_bank.data[61]$_DFFE_PP_``, the same cell as in r15
   (the flow repeats exactly at eight threads), and the retry routed clean
   in 11 minutes. The clock-slew stage's own route needed no retry. The
   cause inside the router is not known; listed.
6. **Surviving mutants.** Survivors 24 and 108 as before; ``make
   power-rules`` catches both and ``power-rules-fails`` failed on both, as it
   should. Listed for sign-off's draw.
7. **Power-on from random starts.** 1,000 of 1,000 seeds pass; the two bad
   inputs fail 286 and 475 seeds.
8. **Worst paths** (``make worst-paths`` on r17's reports). The ten worst
   setup endpoints in func at SS are those of r15 with the same slacks:
   +10.0 ps (``u_fft.u_bfly.butterfly[97]`` to
   ``u_fft.u_bfly.u_cmul_3.re_sin_low[22]``, bank loop), +14.0, +20.0
   (``u_fft.engine_desc[1]`` to ``u_fft.load_word[121]``, FFT control),
   +23.6, +29.1, +32.6, +42.4, +42.5, +45.4 and +49.6 ps. Worst hold at FF:
   ``wt_data[63]`` into ``u_wt.entry[0][63]``, +3.9 ps in func and +2.8 ps
   in shift (then ``wt_data[60]`` and ``wt_data[53]``); the worst internal
   hold is +5.0 ps (``u_eq.u_cmul_lower`` into the reference skid buffer's
   scan inputs). Worst port paths in func: input setup +59.7 ps at SS
   (``rs_ready``), output setup +347.9 ps at SS (``rs_last``), input hold
   +58.5 ps at SS and +3.9 ps at FF (``wt_data[63]``), output hold +92.0 ps
   at SS and +45.8 ps at FF (``rs_data[3]``). The weight inputs' hold
   margin at FF stays below the 4 to 6 ps by which hold inside a block may
   read worse in flat chip timing: listed. Shift hold on that path is
   0.54 ps lower than in r15 and func hold 0.28 ps higher; the clock-slew
   stage changed no cell near the weight store, and the difference was not
   traced further. Next for setup margin, as in r15: ``u_cmul_3`` beside the
   twiddle table, useful skew on its capture registers, and a register at
   the descriptor fan-out into ``load_word``.
9. **Closing run.** Fixed: r17 ended ``SIGNOFF PASS`` with the goals check
   passing and all 25 project steps passing; ``runs/signoff.csv``, the runs
   table, this record and the layout picture are from it.

Release
-------

r18, ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit
8d979b7 with r17's build copied (18:41 to 19:16): ``SIGNOFF PASS``, 30
checks passed with the release bars, the ``record`` check among them (18 of
18 figures equal to ``runs/signoff.csv`` of r17); frozen, antenna, levels
and faults not applicable; nothing pending. All 25 project steps passed.
This is release 1.0 of the block, at commit 8d979b7.

Its ``make handoff`` step found every view's key unchanged and kept the
views that r16 and r17 wrote from this database (the models of r17), and
copied the GDS again. The hand-off set in ``build/handoff/`` (not
committed):

===============================================  ==========  =====================================
file                                             size        contents
===============================================  ==========  =====================================
``pasodoble_feq.gds``                            172 MB      routed and filled layout (sha256
                                                             adfa89643e6bf796...)
``pasodoble_feq.v``                              40 MB       final scan netlist (eb51e040ab9f12c6...)
``pasodoble_feq.chains``,                        1 kB,       the eight chains for the tester, and
``pasodoble_feq_chain_flops.txt``                452 kB      their flops in shift order
``pasodoble_feq.lef``                            41 kB       abstract with the PHY keep-out
                                                             (754ff7760da6e41e...)
``pasodoble_feq_keepout.txt``, ``.tcl``          0.3, 2 kB   the keep-out past the west edge and
                                                             its placement blockage
``pasodoble_feq_{ss,tt,ff}.lib``                 218 kB      late func timing models
                                                             (SS: cd4dd19afb8c3634...)
``pasodoble_feq_{ss,tt,ff}_early.lib``           218 kB      early func timing models
                                                             (SS: 61c90d2822191001...)
``pasodoble_feq_{ss,tt,ff}_clocks.txt``          35 B        mean clock arrivals beside the models
``pasodoble_feq_{ss,tt,ff}_transitions.sdc``     11 kB       the models' input transitions
``pasodoble_feq_slow.spef``, ``_fast.spef``      157 MB      parasitics (one set of rules)
``constraints/``                                             ``func.sdc``, ``func_scan.sdc``,
                                                             ``func_reset_outputs.sdc``,
                                                             ``shift.sdc``
``rflink_phy/``                                              the PHY's LEF, Liberty at SS, TT and
                                                             FF, and simulation model
===============================================  ==========  =====================================

The hand-off views: ``make handoff`` builds the set above
and ``make signoff`` runs it; ``make abstract-check`` holds the abstract to
the database and fails on both spoiled abstracts; ``make
timing-model-check`` passes within 1.75 ps (SS) and 1.22 ps (FF) and its
SS-against-FF run fails, as it should; sign-off's ``rebuilt`` check holds the
committed PHY views to ``views/gen_phy_views.py`` (4 of 4); the integration
notes are refreshed to r17.

Open at release, each listed above with its reason: the weight inputs' hold
margin at FF (+3.9 ps func, +2.8 ps shift), the one compare point on random
cycles, the DRT-1231 retry, the two mutants that sign-off's bench cannot
see, and the DRC windows that sign-off samples.
