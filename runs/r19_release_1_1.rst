==================================================================
r19 to r23: the weight inputs' hold, the hold ECO and release 1.1
==================================================================

Release 1.0 (r18, commit 8d979b7) shipped with a worst hold slack of
+2.76 ps (shift, FF) and +3.88 ps (func, FF), both at ``wt_data[63]``, below
the 4 to 6 ps by which hold inside a block may read worse in flat chip
timing. Release 1.1 regains the margin by an ECO on the released database,
with its own sign-off. Five runs:

- **r19**: ``make finish`` from an empty build at commit e5ae70a, the flow
  inputs of r11, to read r11's clock tree and timing again (r11's build is
  gone). Its insertion figures equal those that the integration notes gave
  for r11 (weight registers 349.4 to 361.4 ps, mean 355.3 ps at SS;
  ``wt_data`` hold +16.9 ps at FF), so it stands for r11 below.
- **r20**: the first ECO trial, one round, in the working tree on r18's
  build (the scripts of 8724c40 before they ran in rounds).
- **r21**: ``make hold-eco`` at 8724c40 on r18's build: three rounds, 173
  delay cells.
- **r22**, the record run: a clean clone of 8724c40 on a copy of r21's build,
  ``make gds`` (every 1.0 stage key matched; the GDS was streamed again from
  the same DEF), then ``make signoff release=1.1 SIGNOFF_FLAGS=--record``
  (every ECO key matched too).
- **r23**, the release run: a clean clone of the commit that holds r22's
  figures, with r22's build copied, ``make gds`` and ``make signoff
  release=1.1 SIGNOFF_FLAGS=--release`` (section 5).

1. The cause
------------

**Size.** From sign-off's timing facts of r17 (``make hold-table``, table in
section 3): no hold endpoint under +6 ps at SS in either mode. At FF, in
func: 8 input ports (the weight data), 1 internal data endpoint, 40 scan
inputs and 12 SRAM write inputs; in shift: 11 input ports, 1, 40 and 12.
Together 64 endpoints under +6 ps, and 158 under +7 ps.

**What moved.** ``flow/insertion_report.tcl`` (``make insertion-report``) on
both final databases, each with the flow's own extraction (``FINAL_DIR`` and
``INSERTION_SPEF`` set to the run's ``build/flow``), the lines of r19 and of
r16, whose tree is r15's (no flow input up to the tree changed between r15
and r16):

.. code-block:: text

   r19 (r11)  insertion SS core_clk wt              134 registers  min  349.4  max  361.4  mean  355.3 ps
   r19 (r11)  insertion SS core_clk all_registers  5625 registers  min  300.1  max  426.3  mean  354.8 ps
   r19 (r11)  insertion FF core_clk wt              134 registers  min  217.8  max  228.1  mean  223.0 ps
   r19 (r11)  insertion FF core_clk all_registers  5625 registers  min  180.2  max  281.1  mean  217.6 ps
   r19 (r11)  port FF wt   in  hold    16.86 ps  wt_data[63] to u_wt.entry[1][63]$_DFFE_PP_/D
   r16 (r15)  insertion SS core_clk wt              134 registers  min  330.8  max  352.5  mean  348.1 ps
   r16 (r15)  insertion SS core_clk all_registers  5619 registers  min  301.1  max  379.4  mean  332.9 ps
   r16 (r15)  insertion FF core_clk wt              134 registers  min  207.4  max  228.4  mean  223.7 ps
   r16 (r15)  insertion FF core_clk all_registers  5619 registers  min  182.7  max  242.0  mean  206.7 ps
   r16 (r15)  port FF wt   in  hold     3.88 ps  wt_data[63] to u_wt.entry[0][63]$_DFFE_PP_/D

The weight registers kept their clock (223.0 and 223.7 ps at FF); the mean
of all registers, from which the port budgets count, came 10.9 ps earlier
at FF and 21.9 ps earlier at SS. The rest of the east port registers moved
with the mean (``rs_*`` 362.8 to 333.7 ps at SS, ``eq_*`` 362.6 to 334.2).
The hold path of ``wt_data[63]`` at FF in each run (``report_checks
-format full_clock_expanded`` on the final database and parasitics; the
input delay counts from the register nearest the mean):

.. code-block:: text

   r19 (r11): budget register u_fft.u_bfly.u_cmul_3.re_cos_low[14]  clocked at 203.05
              data: pin 204.42, hold1928 hold1849 hold1929 _135766_ (AO21) hold1930, D at 273.90
              capture clock:  26.63 delaybuf_1_core_clk   79.40 clkbuf_regs_0   203.24 clkbuf_5_30__f
                              37.80 clkbuf_leaf_171       241.23 u_wt.entry[0][63]/CLK
              slack +18.02
   r16 (r15): budget register u_fft.u_bfly.u_cmul_1.re_sin_low[4]   clocked at 192.77
              data: pin 194.16, hold2561 hold2550 _137169_ (AO21) hold2551, D at 255.21
              capture clock:  (no delay buffer)        67.05 clkbuf_regs_0   203.27 clkbuf_5_30__f
                              32.71 clkbuf_leaf_177       236.40 u_wt.entry[0][63]/CLK
              slack +3.88

The 14.1 ps are: the budget register 10.3 ps earlier, one hold buffer fewer
on the data path (61.1 ps from pin to D against 70.9), and the capture
clock 4.8 ps earlier.

**The change.** Between r11's flow inputs (e5ae70a) and r15's (414c1e9) the
only change that reaches synthesis, placement and the tree is the RTL of
84d02e9 (``wt_store`` holds bits 3 to 1 of each slot's subframe; the reset
port that ``stream_buf`` gained feeds an assertion only). The flow scripts up
to the tree are unchanged but for d330722, which moved the clock pins of two
registers (``g_stream[2].u_buf.read_select[1]`` and
``u_fft.engine_desc[3]``), neither of them a weight register. The new
netlist placed differently, and the tree builder built another register
tree from it:

- it left out the delay buffer at the root of the register tree
  (``delaybuf_1_core_clk``, 26.6 ps at FF in r11), which made most registers,
  the mean with them, earlier;
- the branch to the east edge, where the weight registers stand (x = 276 to
  290 um), got slower: from ``clkbuf_regs_0`` to the level-5 buffer 136.2 ps
  against 123.8 at FF. Its level-5 buffer ``clkbuf_5_30__f`` stands at
  (254.5, 146.1) um, 17 um east of its parent and 30 um from its ten leaf
  buffers, which drive the weight registers (r11: 2 um from its parent).

The flow's hold repair then stopped short. It times with both corners in
one session, where the budget register is the one nearest the mean at both
corners, and its shift mode leaves the registers behind clock gates untimed
(a gate whose enable is held at 1 passes no edge in OpenSTA). Its last
reading of 1.0 (finish stage of r16) was +5.01 ps, the repair's margin;
sign-off, one corner a session and with the gates' arcs unconditioned,
reads +3.88 ps in func and +2.76 ps in shift.

**Why not in the tree.** Clocking the weight registers 15 ps earlier (at the
mean) would take 15 ps from every path that they launch, most of them the
writes into the weight banks: at FF, 104 endpoints outside the weight
registers have under 21 ps of hold on paths from them (the worst,
``u_wt.u_bank1.u_macro/wd_in[59]``, +6.07 ps). The late clock of the
weight registers balances their SRAMs' clock (``clkbuf_sram_u_wt_u_bank1``
at 246.8 ps at FF), so a tree fix would trade 11 input endpoints for about
a hundred SRAM inputs, and it would change the frozen clock tree. The ECO
keeps the tree (sign-off's ``frozen`` check keeps ``clock_tree``) and
gives the endpoints delay cells.

2. The ECO
----------

``make hold-eco`` (``flow/hold_eco.mk``) reads release 1.0's
``build/flow/final.odb`` and ``final.spef`` and writes to ``build/hold_eco``
alone; the 1.0 flow's scripts, constraints and RTL are unchanged, and
``make gds`` in r22 matched every 1.0 stage key.

- ``flow/hold_eco_slack.tcl`` writes a slack table for each mode and
  corner, one corner a session, with run-time copies of the sequential
  views whose clock gates' clock-to-output arcs lose their condition, as
  sign-off's copies do. On 1.0 its tables read exactly sign-off's r17
  figures: +3.883 ps (func, FF), +2.760 ps (shift, FF), setup +9.954 ps.
- ``flow/hold_eco.tcl`` (edit) puts a ``BUFx2_ASAP7_75t_R`` before the sink
  pin of every endpoint under +7 ps at FF in either mode (the extra
  picosecond for the reroute of neighbouring nets), at the pin's place;
  an endpoint with under 45 ps of setup at SS would be kept and listed
  (none was). The fill is taken out, the new cells are legalized with
  every other cell locked, the changed nets lose their wires, and the
  incremental global route and the detailed route follow
  (``flow/hold_eco_route.tcl``, with the DRT-1231 retry of the 1.0 flow).
- Rounds: the router shortens a few untouched nets beside the new cells at
  the SRAMs' crowded pin edges, and their hold falls. Round N reads round
  N-1's extracted tables; three rounds run, and one with nothing to pick
  passes its database on. Then fill, DEF, netlist, extraction and GDS.
- ``make hold-eco-check`` reads the tables of the result against the
  targets (hold +6 ps at SS and FF in both modes, setup +9 ps in func at SS)
  and fails on release 1.0's tables (``hold-eco-check-fails``: 125 mode
  endpoints under the bounds).

r20, one round: 158 cells (13 weight input endpoints, 6 internal, 47 SRAM
inputs, 92 scan inputs); detailed route 8 minutes, no DRT-1231. Seven
SRAM write inputs that had no cell fell under +6 ps, the worst
``u_wt.u_bank1.u_macro/wd_in[16]`` from +7.45 to -1.68 ps: its net was
routed again and its load fell from 17.5 to 12.0 fF. 48 untouched SRAM
inputs lost more than 1 ps.

r21, three rounds (41 minutes on eight threads, 23:08 to 23:49):

======  ============================================  ============  ===============  ==============
round   cells                                         route         DRT-1231 retry   worst hold, FF
======  ============================================  ============  ===============  ==============
1       158 (13 input, 6 internal, 47 SRAM, 92 scan)  7.1 minutes   not needed       -1.68 ps
2       12 (11 SRAM, 1 internal)                      7.0 minutes   not needed       +6.23 ps
3       3 (SRAM)                                      7.1 minutes   not needed       +7.02 ps
======  ============================================  ============  ===============  ==============

The ECO's own reading of the result: hold +7.02 ps at FF in both modes,
+18.51 ps at SS; setup +9.949 ps in func at SS (1.0: +9.954);
``hold-eco-check`` passes.

3. Sign-off of the ECO: r22
---------------------------

``signoff/pasodoble_feq_1_1.toml`` includes the locked limits file and the
settings that release 1.0's configuration uses (now
``signoff/pasodoble_feq.common.toml``), names the ECO's database and GDS,
and adds a ``[frozen]`` table whose start is release 1.0's
``build/flow/final.odb``, keeping ports, pins, pin order, outline, logic,
placement and clock tree, and two goals: ``hold_slack_ns`` at least 0.006
and ``setup_slack_ns`` at least 0.009. No ``except`` entry is needed: on the
first trial sign-off's ``frozen`` check counted the new cells and the
refilled fill as no change.

r22 (23:51 to 00:38): ``SIGNOFF PASS pasodoble_feq-1.1: 30 passed; not
applicable: antenna, levels, faults, record`` in 28 minutes with six jobs,
the record written to ``runs/signoff.csv`` under ``pasodoble_feq-1.1``. All
27 steps of ``make signoff release=1.1`` passed (the sign-off run and 26
project steps, ``hold-eco-check`` and its failing twin among them).

``frozen`` figures: cells added 173, removed 0, resized 0, moved 0; nets
rerouted 354. Every item passed with 0 changes: ports, pins, pin order,
outline, logic, placement, clock tree.

Hold by endpoint group (``make hold-table``: r17's sign-off facts of 1.0
against r22's; worst slack in ps, and in brackets the endpoints under
+6 ps):

=====  ======  ===========  ==========  ==========
mode   corner  endpoints    before      after
=====  ======  ===========  ==========  ==========
func   SS      input port   +29.25 (0)  +61.33 (0)
func   SS      output port  +91.98 (0)  +91.97 (0)
func   SS      internal     +27.67 (0)  +33.47 (0)
func   SS      scan input   +18.62 (0)  +18.51 (0)
func   SS      macro input  +65.22 (0)  +66.00 (0)
func   SS      worst hold   +18.62      +18.51
func   SS      worst setup  +9.95       +9.95
func   FF      input port   +3.88 (8)   +7.89 (0)
func   FF      output port  +45.75 (0)  +46.01 (0)
func   FF      internal     +5.36 (1)   +7.49 (0)
func   FF      scan input   +5.00 (40)  +7.02 (0)
func   FF      macro input  +5.29 (12)  +7.03 (0)
func   FF      worst hold   +3.88       +7.02
func   FF      worst setup  +323.40     +323.17
shift  SS      input port   +20.85 (0)  +51.69 (0)
shift  SS      output port  +94.27 (0)  +95.22 (0)
shift  SS      internal     +27.67 (0)  +33.47 (0)
shift  SS      scan input   +18.62 (0)  +18.51 (0)
shift  SS      macro input  +65.22 (0)  +66.00 (0)
shift  SS      worst hold   +18.62      +18.51
shift  SS      worst setup  +805.00     +804.06
shift  FF      input port   +2.76 (11)  +7.54 (0)
shift  FF      output port  +42.43 (0)  +41.89 (0)
shift  FF      internal     +5.36 (1)   +7.49 (0)
shift  FF      scan input   +5.00 (40)  +7.02 (0)
shift  FF      macro input  +5.29 (12)  +7.03 (0)
shift  FF      worst hold   +2.76       +7.02
shift  FF      worst setup  +868.38     +868.91
=====  ======  ===========  ==========  ==========

Before and after:

=================================  ===========================  ===========================
figure                             release 1.0 (r17)            release 1.1 (r22)
=================================  ===========================  ===========================
hold, worst, func at FF            +3.88 ps (``wt_data[63]``)   +7.02 ps (scan input of
                                                                ``u_eq.u_buffer.entry[1][18]``)
hold, worst, shift at FF           +2.76 ps (``wt_data[63]``)   +7.02 ps (the same)
hold at TT, SS                     +9.96, +18.62 ps             +12.59, +18.51 ps
setup, func at SS                  +9.954 ps                    +9.949 ps (same path, the
                                                                FFT bank loop into
                                                                ``u_cmul_3``)
weight inputs, hold SS / FF        +58.5 / +3.9 ps              +61.3 / +7.9 ps
weight inputs, setup SS            +201.5 ps                    +184.6 ps
``rs_ready`` setup, SS             +59.7 ps                     +59.8 ps
``rs_data`` hold, FF               +45.8 ps                     +46.0 ps
routed cells                       82,850                       83,023
SLVT share                         13,961, 16.9%                13,961, 16.8% (the delay cells
                                                                are regular Vt)
wire                               643,968 um                   644,177 um
static drop                        0.914% VDD, 0.999% VSS       0.914% VDD, 0.999% VSS
power at TT, workload              76.08 mW                     76.09 mW
port skew, clock slew              26.5 ps, 36.39 ps            26.6 ps, 36.39 ps
timing models against flat         1.75 ps SS, 1.22 ps FF       1.76 ps SS, 1.22 ps FF
PHY interface, PHY drop            unchanged                    unchanged (data setup
                                                                +3,807.7 ps, 6.40 / 7.00 mV)
=================================  ===========================  ===========================

The layout picture of r21's DEF shows no difference from r17's at the size
of ``doc/layout.png``, which stays.

4. The hand-off set from the ECO
--------------------------------

``make handoff release=1.1`` (a step of r22) built the set into
``build/release_1.1/handoff`` from ``build/hold_eco``: GDS, scan netlist and
chains, abstract and keep-out, the late and early models at SS, TT and FF,
parasitics, constraints and the PHY's views. ``abstract-check`` passed and
failed on both spoiled abstracts (2 and 1 items); ``timing-model-check``
passed, every port group within 1.76 ps of flat timing at SS (ring input
setup) and within 1.22 ps at FF, and the SS models against FF timing failed
on 13 slacks, as they should. ``make insertion-report release=1.1`` gave the
integration notes' insertion delays and port slacks (weight registers
348.5 ps mean at SS, 15.6 ps after the mean of all registers; weight input
hold +7.9 ps at FF). The weight-input hold item is closed in the
integration notes and the README.

Scripts and names: the slack tables, the rounds, the check and the route
are ``flow/hold_eco_slack.tcl``, ``flow/hold_eco.tcl``,
``flow/hold_eco_check.tcl`` and ``flow/hold_eco_route.tcl``; the route
script repeats the frozen flow's ``flow/eco_route.tcl`` with the ECO's
folders, since that script is an input of the frozen flow's stage keys.

5. Release 1.1: r23
-------------------

r23, ``make gds`` and then ``make signoff release=1.1
SIGNOFF_FLAGS=--release`` from a clean clone of commit 244188d (r22's
figures committed) with r22's build copied (00:41 to 01:15): every 1.0
stage key and every ECO key matched, so no stage ran again; the two GDS were
streamed again from the same DEFs. ``SIGNOFF PASS pasodoble_feq-1.1: 31
passed; not applicable: antenna, levels, faults`` with the release bars, the
``record`` check among them (18 of 18 figures equal to r22's), nothing
pending; all 27 steps passed. This is release 1.1 of the block, at commit
244188d. Release 1.0 stays at 8d979b7: ``make gds`` rebuilds its database
(every key matched in r22 and r23) and ``make signoff`` signs it off.

Open at release 1.1, each listed in the README with its reason: the one
compare point on random cycles (``u_wt.set_stream[2]``), the DRT-1231 retry
of the frozen flow's func ECO, the two mutants that sign-off's bench cannot
see, and the DRC windows that sign-off samples. The weight registers'
late clock stays (the tree is frozen), and the margin rests on the delay
cells.
