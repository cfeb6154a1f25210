=======================================================
r15: the closing run, one clock pin over the slew bound
=======================================================

The run was ``make gds`` from an empty build at commit 414c1e9 (flow inputs
as at fd5c7d0), then ``make signoff SIGNOFF_FLAGS=--record`` on its
database, on eight flow threads and six sign-off jobs. A first
``make signoff`` with ``SIGNOFF_FLAGS="--release --record"`` stopped at once:
sign-off refuses to write the record and compare with it in one run
(``SIGNOFF ERROR: CI and releases compare figures with the record; write it
in a run of your own``), so the release run has to follow a recording run.

Result: ``SIGNOFF FAIL`` with 28 checks passed and one failed, ``clocks``
(clock slew 61.698 ps at TT, bound 60 ps, at one of 6,312 clock pins, in
both modes). The goals check passed (die 57,645 um2, at most 57,650). Of
the 25 own steps after the sign-off run, 23 passed and
``timing-model-check`` failed (ring output hold at SS, 5.26 ps between
model and flat timing, bound 5 ps). The release run was not made, since
a release bar cannot pass with ``clocks`` failing. The block is therefore
not signed off in this run; r11 (commit e5ae70a) remains the last run that
ended ``SIGNOFF PASS``.

Times: synthesis to detailed placement 13 minutes, clock trees to global
route 19, detailed route 57 (a CI rehearsal shared the host for half of
it), the func ECO 50 with one stop and a retry (below), the shift ECO 22,
Vt swap, fill and GDS 8: 2 hours 49 minutes to the GDS. The recording
sign-off run took 43 minutes.

Figures of the run
------------------

From sign-off's ``report.json`` and ``runs/signoff.csv`` (written by this
run), the finish stage and the own steps:

===============================  ===============================================
figure                           r15
===============================  ===============================================
setup slack, func SS             +9.95 ps (r11 +12.66)
hold slack, worst of both modes  +3.30 ps, shift at FF (r11 +4.86)
synthesized cells                76,411 (sign-off's count 70,984 without buffers
                                 and ties)
routed cells                     82,849; 13,960 SLVT (16.8%)
die, core                        57,645 um2 and 55,532 um2; 52.39% of the core
                                 used
wire                             644,010 um, 0 router violations, 0 opens
static drop                      0.914% VDD, 0.999% VSS, worst at the PHY's pins
port skew                        core_clk 26.5 ps at SS (at most 62)
power at TT, workload            76.09 mW
coverage                         99.5% of lines, 98.5% of branches
scan                             8 chains of 785 to 786 flops, shift simulation
                                 passes, PHY enable low at all 1,720 cycles
===============================  ===============================================

Items of the closure
--------------------

1. **Outline goal.** The locked limits are copied unchanged; ``lock`` passed
   (2 of 2) and the goals check passed, ``die_area_um2`` 57,645 against at
   most 57,650 (before: no goal).
2. **Planned size.** The plan's table of cells by unit is
   ``doc/size_by_unit.rst`` (``make size-table``), and the planned size is the
   synthesized count at ``STREAMS`` = 3, 76,411 cells, which this run's
   synthesis repeated (r11: 75,750). ``size_target`` is gone from
   ``signoff/pending``.
3. **PHY interface timing** (``make phy-interface`` on sign-off's extracted
   parasitics of each corner):

   ========  ===========  ========  ====================================================
   paths     check        slack ps  start -> end
   ========  ===========  ========  ====================================================
   data      setup SS     +3807.7   u_phy/data[8] -> u_phy_rx.capture_data[8]/D
   data      hold SS      +4140.4   u_phy/data[63] -> u_phy_rx.capture_data[63]/D
   data      hold FF      +4224.4   u_phy/data[63] -> u_phy_rx.capture_data[63]/D
   tag       setup SS     +3811.9   u_phy/tag[1] -> u_phy_rx.capture_tag[1]/D
   tag       hold SS      +4141.0   u_phy/tag[2] -> u_phy_rx.capture_tag[2]/D
   tag       hold FF      +4224.7   u_phy/tag[2] -> u_phy_rx.capture_tag[2]/D
   valid     setup SS     +3773.4   u_phy/valid -> u_phy_rx.capture_valid/D
   valid     hold SS      +4177.8   u_phy/valid -> u_phy_rx.capture_valid/D
   valid     hold FF      +4244.2   u_phy/valid -> u_phy_rx.capture_valid/D
   crossing  setup SS     +927.4    u_phy_rx.entry[5][60]/QN -> u_phy_rx.rx_data[60]/D
   ========  ===========  ========  ====================================================

   The word FIFO crossing into the core is bounded by ``set_max_delay`` to one
   core period; between the unrelated clocks it has no hold relation
   (``constraints/func.sdc``: Gray-coded pointers), so no hold path is timed. The capture flops take the PHY's word clock on its
   falling edge, half a period after launch, hence the large margins.
4. **Equivalence.** The four compare points at ``u_wt.held_subframe`` are
   proved in this run (fix 84d02e9: the slot holds the three bits that a
   subframe number needs). One compare point of 20,834 still rests on 20,000
   random cycles: ``u_wt.set_stream[2]``, whose bit is always 0 once a header
   is accepted, so that synthesis rebuilds its next state from the header
   check. Holding only the stream bits that a header can name (r14, 9fba90f)
   moved the FFT banks' read multiplexer in placement and was taken back
   (fd5c7d0). Listed.
5. **DRT-1231.** The func ECO's first detailed route stopped after 7 minutes
   on ``u_fft.bank[0].u_bank.data[61]$_DFFE_PP_/SE`` (SDFHx1_ASAP7_75t_L, at
   215.244, 90.720 um, in the FFT bank area, not under the north pin bars).
   The cell was not moved by the ECO (the same place at global route and on
   the ECO's placed database); its neighbours within a row are three hold
   buffers, a leaf clock buffer and four scan flops, placed before the
   ECO. The retry branch ran for the first time in a flow run
   (``build/flow/eco_func_retry1.log``): it cleared the wires of the cell's
   five nets (clock, data, scan input, scan enable, output), routed again in
   22 minutes to no violation, and the run went on. The cause inside the
   router is not found; the retry stays and is now seen to work.
6. **Surviving mutants.** Sign-off's mutants check still lists survivors 24
   (a clock gate's test enable stuck at 1) and 108 (a stream-buffer macro's
   chip enable stuck at 1): its bench cannot see inside the design. The
   project's ``make power-rules`` catches both (bound checker on the chip
   enables and gated clocks, rules in the plan); ``power-rules`` and
   ``power-rules-fails`` passed in this run.
7. **Power-on from random starts.** ``make random-start``: 1,000 seeds, 1,000
   passed; ``random-start-fails`` failed 286 and 475 seeds of 1,000 on its
   two bad inputs, as it should.
8. **Worst paths** (``make worst-paths`` on sign-off's timing reports):

   ======== ============================================= ================================================= ============
   slack ps start                                         end                                               limited by
   ======== ============================================= ================================================= ============
   +10.0    u_fft.u_bfly.butterfly[97]/QN                 u_fft.u_bfly.u_cmul_3.re_sin_low[22]/D            bank loop
   +14.0    u_fft.u_bfly.u_cmul_3.re_cos_low[7]/QN        u_fft.u_bfly.u_cmul_3.product[15]/D               bank loop
   +20.0    u_fft.engine_desc[1]/QN                       u_fft.load_word[121]/D                            FFT control
   +23.6    u_fft.u_twiddle.twiddle[70]/QN                u_fft.u_bfly.u_cmul_3.im_cos_low[23]/D            bank loop
   +29.1    u_fft.u_twiddle.twiddle[70]/QN                u_fft.u_bfly.u_cmul_3.re_cos_low[22]/D            bank loop
   +32.6    u_fft.u_bfly.butterfly[97]/QN                 u_fft.u_bfly.u_cmul_3.re_sin_low[21]/D            bank loop
   +42.4    u_fft.u_twiddle.twiddle[80]/QN                u_fft.u_bfly.u_cmul_3.im_sin_low[22]/D            bank loop
   +42.5    u_fft.engine_desc[1]/QN                       u_fft.load_word[118]/D                            FFT control
   +45.4    u_fft.u_twiddle.twiddle[70]/QN                u_fft.u_bfly.u_cmul_3.im_cos_low[22]/D            bank loop
   +49.6    u_fft.engine_desc[1]/QN                       u_fft.load_word[56]/D                             FFT control
   ======== ============================================= ================================================= ============

   The worst hold endpoints at FF are the east weight inputs: ``wt_data[63]``
   into ``u_wt.entry[0][63]``, +3.6 ps in func and +3.3 ps in shift; the
   worst internal one is +5.0 ps (``u_eq.u_cmul_lower`` into the
   reference skid buffer's scan input). Worst port paths: input setup
   +59.1 ps at SS (``rs_ready``), output setup +348.5 ps at SS
   (``rs_last``), input hold +57.9 ps at SS and +3.6 ps at FF
   (``wt_data[63]``), output hold +92.5 ps at SS and +46.0 ps at FF
   (``rs_data[3]``). The input hold margin at FF, 3.6 ps, is below the 4 to
   6 ps by which hold inside a block usually reads worse in flat chip
   timing; the integrator should time the weight inputs flat or the block
   should gain hold margin on them in the next pass. The cause is the clock tree: the weight input
   registers are clocked 15.2 ps after the mean of all registers at SS, on
   which the budgets count (0.5 ps in r11). Next for setup margin: place
   ``u_cmul_3`` beside the twiddle table and the butterfly's output
   registers (the bank loop's three worst paths start there), useful skew
   on its capture registers, SLVT on the multiplier's partial-product
   adders only, and a register at the descriptor fan-out into
   ``load_word``.
9. **Closing run.** This run. It did not end ``SIGNOFF PASS``: one clock
   pin is over the slew bound (below), listed in ``signoff/pending`` with
   its figure and cause.

The miss: clock slew at ``u_fft.engine_desc[3]``
------------------------------------------------

The clock tree stage moves a register that the tree builder left on a trunk
net to the nearest leaf (fix d330722, which took this pin from 138 ps in r13).
Here the nearest leaf of the FFT bank 0 gated tree,
``clkbuf_leaf_47_u_fft.bank[0].u_bank.clk``, lies 45.0 um away, and the wire
gives the pin 61.70 ps at TT. An OpenROAD session at TT on the final database with the run's SPEF read
the same 61.70 ps as sign-off. Moving the leaf buffer to the super-low Vt gave 59.90 ps, and the
three buffers above it as well 59.87 ps: the wire sets the slew, and a bound
less 1 ps of margin is not met by Vt alone. The fix is a buffer of its own
beside the register, placed and routed as an ECO on the routed database
before the Vt swap stage; it was not through a whole run when this record
was written.

The timing model miss
---------------------

``make timing-model-check`` at SS: every port group within 1.75 ps except
``ring_out`` hold, model +125.52 ps against flat +120.26 ps (5.26 ps, the
model optimistic); at FF every group within 2.25 ps. The cause of the
5.26 ps has not been traced. Listed.
