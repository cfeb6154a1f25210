# Pasodoble-FEQ

Pasodoble-FEQ is the OFDM front end of an LTE handset modem on ASAP7 at
806.4 MHz. It takes the sample streams of two carriers from the RF-link PHY,
cuts them into FFT windows that follow each carrier's unicast and MBSFN
subframe timing, runs a 2,048-point block floating point FFT on one symbol at a
time and equalizes the 1,200 used subcarriers with per-resource-block weights
from the channel estimator. Reference-signal bins leave raw on `rs_*` and
equalized data on `eq_*`. The block is one flat level, `pasodoble_feq`, with
three streams (`STREAMS` = 3), 15 SRAM macros and the PHY macro `rflink_phy`,
whose LEF, Liberty and simulation model are part of this repository. The
four-stream derivative `pasodoble_feq4` (the same RTL at `STREAMS` = 4, 18
SRAM macros) is in progress; its first full pass is described below.

![routed layout](doc/layout.png)

The picture shows the cells of the finished database of run r17 (fill left
out): the PHY (orange) on the west edge with its keep-out ring, the nine
stream buffers in a north and a south row, the four FFT banks around the
butterfly datapath and the two weight banks in the north-east. Release 1.1
adds 173 delay cells to that database; its picture (drawn by
`flow/picture.py` from r21's DEF) shows no difference at this scale, so the
picture of r17 stays.

## Status: signed off; release 1.1

**Release 1.1** is release 1.0 with a hold ECO: 173 delay cells beside the
sinks of every endpoint that 1.0 left under +7 ps of hold at FF, placed and
routed on 1.0's routed database (`make hold-eco`, `flow/hold_eco.mk`), with
nothing else of the layout changed (sign-off's `frozen` check: ports, pins,
pin order, outline, logic, placement and clock tree as in 1.0). Worst hold
rose from +2.76 ps (shift, FF) and +3.88 ps (func, FF) to +7.02 ps in both
modes; setup moved from +9.954 to +9.949 ps. The cause of 1.0's low margin
and the ECO are in `runs/r19_release_1_1.rst`.

Run r22 (`make gds`, then `make signoff release=1.1
SIGNOFF_FLAGS=--record`, from a clean clone of commit 8724c40 on the build of
r21) ended `SIGNOFF PASS` with the configuration `signoff/pasodoble_feq_1_1.toml`:
30 checks passed, the goals (hold at least +6 ps, setup at least +9 ps, the
outline) and `frozen` among them, and all 27 steps of `make signoff` passed
(the sign-off run and 26 project steps). Run r23 (`make gds`, then `make
signoff release=1.1 SIGNOFF_FLAGS=--release`, from a clean clone of commit
244188d, which holds r22's figures, on r22's build; a run of its own, since
sign-off refuses `--record` and `--release` in one) ended `SIGNOFF PASS` with
the release bars: 31 checks passed, the record among them (18 of 18 figures
equal to r22's), nothing pending, and all 27 steps passed: this is
**release 1.1**, at commit 244188d.

Run r24 rebuilt release 1.x from an empty build in a clean clone of commit
bbfc580, after the settings that the four-stream derivative needs had gone
into the shared scripts (`make gds`, `make hold-eco`, `make signoff
release=1.1`). Every stage key changed, every database of the 1.0 flow came
out byte for byte as r23's, and the sign-off ended `SIGNOFF PASS` with the
record check's 16 figures equal to r22's (83,023 cells, 644,177 um of wire,
setup +9.949 ps, hold +7.02 ps); `runs/r24_release_1_rebuild.rst`.
Run r26 rebuilt release 1.1 from an empty build at its own commit 244188d
(`make gds`, `make hold-eco`) and gave the same 1.0 databases and the same
ECO layout (DEF, netlist, and SPEF but its date line).

**Release 1.0** (commit 8d979b7) stays buildable and listed: `make gds`
rebuilds its database (at the head under new stage keys, with the same
databases, as r24 showed), and
`make signoff` (release 1.0 is the default) signs it off with
`signoff/pasodoble_feq.toml`; r17 recorded it and r18 released it
(`runs/r17_closing.rst`).

## Four-stream derivative: closing run r29

`pasodoble_feq4` serves all four streams of the transceiver, where release
1.x discards stream 3. It is the RTL of release 1.x elaborated at `STREAMS`
= 4 (define `FEQ_STREAMS` in `designs/pasodoble_feq4.json`, top parameter
in synthesis), with the top module, instance paths, ports, pin order and
constraints of release 1.x, built by `make gds release=2.0` into
`build/feq4`, signed off by `make signoff release=2.0` with
`signoff/pasodoble_feq4.toml`, and handed over by `make handoff
release=2.0` under the name `pasodoble_feq4` (`doc/integration_feq4.rst`).
It is not released: release 1.1 stays the released design. The plan's
section *Four-stream derivative* gives its floorplan and budgets,
`runs/r29_feq4_closing.rst` the closing run and `runs/r25_feq4_first_pass.rst`
the first pass.

![four-stream derivative, routed](doc/layout_feq4.png)

| item | r29 (flow from empty at b47ec44, Vt swap stage and sign-off at 85861ee) |
|---|---|
| synthesized cells | 79,754 standard cells (the derivative's planned size), 89,199 routed |
| outline | core 322.272 x 201.420 um, die 67,210 um2 (goal at most 67,215), 52.31% used |
| setup at SS, sign-off | +11.70 ps, the bank loop into `u_fft.u_bfly.u_cmul_3` (goal +9) |
| hold, sign-off | +7.87 ps at FF (`u_phy_rx.u_pointer_sync.q[0]`), weight inputs +11.54 ps (goal +6) |
| slew | no pin over the limit (r25: 7 pins at 0.329 ns) |
| FFT banks | all four face west; floorplan check 14 of 14, 18 of 18 SRAMs face their read data |
| routing | no global-route overflow, 0 router markers, 657,373 um |
| timing models | within 2.00 ps (SS) and 1.39 ps (FF) of flat timing |
| PHY drop | 1.111% (VDD) and 1.215% (VSS), at most 1.5% |
| power | 88.3 mW at TT on the workload |
| verdict | record run: `SIGNOFF FAIL`, 26 passed, electrical, goals and record failing only because r25's pending rows had nothing left under them; with the rows removed, the sign-off run on the same build: `SIGNOFF PASS pasodoble_feq4: 29 passed` |

Open for the derivative: the release run (`SIGNOFF_FLAGS=--release`) of
release 2.0, and the integration notes' figures, which are still r25's.
The items listed since release 1.x stand for it too: one `rtl` compare
point on random cycles, the mutants 24 and 104 that change only power, and
the DRC windows that sign-off samples. Release 2.0's steps are the
layout-level steps and the hand-off; the RTL-level steps (`four-state`,
`random-start`, `power-rules`, `reset-path-proof`) run at three streams and
were not run at four.

## Targets and results

Every figure comes from run r22, release 1.1's record run at commit 8724c40
on the database of r21 (release 1.0's with the hold ECO), unless the row
names another run. Release 1.0's figures (r17) are in `runs/r17_closing.rst`
and under the name `pasodoble_feq` in `runs/signoff.csv`.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, setup at SS | 1.240 ns | +9.95 ps in sign-off (func, SS; +9.949, 1.0 +9.954); worst path the FFT bank loop into `u_cmul_3` | r22, 8724c40 |
| hold at SS, TT and FF | no violation; release 1.1: at least +6 ps at SS and FF in both modes | +7.02 ps at FF in both modes (`u_eq.u_buffer.entry[1][18]` scan input), +12.59 ps at TT, +18.51 ps at SS; weight inputs +7.89 ps (func) and +7.54 ps (shift) at FF (1.0: +3.88 and +2.76) | r22, 8724c40 |
| throughput | one symbol per 6,720 cycles | 3,715 cycles between symbols | r22, 8724c40 |
| latency without contention | at most 3,800 cycles | 3,727 cycles; 10,633 under contention | r22, 8724c40 |
| size | about 52,000 cells (estimate) | planned size 76,411 cells, the synthesized count at `STREAMS` = 3 (plan, Sizes and margins; table by unit in `doc/size_by_unit.rst`); measured 76,411 after synthesis, 70,984 in sign-off's count without buffers and ties, 83,023 routed (82,850 in 1.0, and the 173 delay cells of the ECO) | r22, 8724c40 (planned size at fd5c7d0) |
| outline goal | die at most 57,650 um2 | 57,645 um2 (core 298.080 x 186.300 um), goals check passes; 52.41% of the core used | r22, 8724c40 |
| PHY | west edge, within 20 um of the middle, 5 um ring | 0.01 um from the middle, 0 cells in the ring, no signal layer open over it | r22, 8724c40 |
| PHY interface, setup at SS | inside the limits | `data` +3,807.7 ps, `tag` +3,811.9 ps, `valid` +3,773.4 ps to the capture flops; word FIFO crossing +927.4 ps (`set_max_delay`) | r22, 8724c40 |
| PHY interface, hold at SS and FF | no violation | `data` +4,140.4 / +4,224.4 ps, `tag` +4,141.0 / +4,224.7 ps, `valid` +4,177.8 / +4,244.2 ps; the FIFO crossing has no hold relation | r22, 8724c40 |
| east pins | neighbours' order, M4 and M6 | 201 pins in order, floorplan check passes; `frozen`: no pin changed since 1.0 | r22, 8724c40 |
| signal layers | M1 to M7 | M2 to M7 routed (644,177 um), no router violation, no open; the ECO rerouted 354 nets | r22, 8724c40 |
| clock tree | port registers balanced, slew at most 60 ps | port skew 26.6 ps at SS (at most 62); slew at most 36.39 ps at TT over 6,312 clock pins; `frozen`: tree unchanged since 1.0 | r22, 8724c40 |
| SLVT share | at most 25% of cells | 13,961 of 83,023, 16.8% | r22, 8724c40 |
| static IR drop | 3% a rail, 1.5% at the PHY's pins | 0.914% (VDD) and 0.999% (VSS), worst at the PHY's pins | r22, 8724c40 |
| scan | eight chains, balanced within ten flops | 8 chains of 785 to 786 flops, shift simulation on the ECO's netlist passes, PHY enable low at all 1,720 cycles | r22, 8724c40 |
| coverage | 90% of lines and branches | 99.5% of lines, 98.5% of branches | r22, 8724c40 |
| timing models | within 5 ps of flat timing | within 1.76 ps at SS and 1.22 ps at FF | r22, 8724c40 |
| power | (no limit) | 76.09 mW at TT on the workload (1.0: 76.08) | r22, 8724c40 |

## Closed and open

Closed in release 1.1 (r22): the hold margin at the weight inputs and
everywhere else. Release 1.0 read +3.88 ps (func) and +2.76 ps (shift) at FF
at `wt_data[63]`, below the 4 to 6 ps by which hold inside a block may read
worse in flat chip timing. The cause: the RTL change of 84d02e9 placed the
design differently, and the tree builder built a register tree without
r11's root delay buffer (most registers, and the mean from which the port
budgets count, 11 ps earlier at FF) and with a slower branch to the east
edge, where the weight registers stayed at 223 ps; the flow's own hold
repair, reading both corners in one session, stopped at +5.01 ps. The ECO
gives the weight inputs and 160 other endpoints delay cells (clocking the
weight registers earlier instead would take the margin from about a hundred
weight SRAM write inputs). Every endpoint now has at least +7.02 ps at FF.

Closed in r17: the clock-pin slew (a stage after the ECO gives a pin over
59 ps at TT a buffer of its own beside its leaf's driver, which took
`u_fft.engine_desc[3]` from 61.70 to 25.18 ps); the timing models' ring
output hold at SS (5.26 ps from flat timing in r15, 1.53 ps now: the early
model's clock-to-output arcs are moved to the early arrival). Closed in r15
and repeated in r17: the outline goal; the planned size; the PHY interface
figures (`make phy-interface`); the equivalence at `u_wt.held_subframe`; the
power rules that sign-off's two surviving mutants break (`make
power-rules`); power-on from random starts as a CI test (`make
random-start`); the worst paths and port margins (`make worst-paths`); the
hand-off views, their checks and the integration notes.

Open:

- The weight registers are still clocked 15.2 ps after the mean of all
  registers at SS (the frozen tree); the ECO's delay cells carry the margin.
  The 1.0 flow's own hold reading remains 1 to 2 ps more optimistic than
  sign-off's; release 1.1's ECO reads as sign-off does.
- Equivalence: one compare point of 20,834, `u_wt.set_stream[2]`, rests on
  20,000 random cycles. The RTL change that removes it moved the placement
  (r14) and was taken back.
- DRT-1231: the 1.0 flow's func ECO's first detailed route stops on a pin
  of a cell it did not move, the same cell in r15 and r16; the retry in a
  session of its own routes clean. Its cause inside the router is not known.
  None of the hold ECO's three routes needed the retry.
- Sign-off's mutants check keeps survivors 24 and 108, which its bench cannot
  see inside the design; `make power-rules` catches both.
- Sign-off's DRC ran the deck on 124 of the die's 620 windows; 99,732
  markers of 20 rules that stock blocks break too are not judged by it
  (99,731 in 1.0).
- The hand-off set's PHY simulation model (`rflink_phy/rflink_phy.sv`)
  imports the package `rflink_phy_pkg`, which the set does not carry
  (`tb/rflink_phy_pkg.sv`), so it does not compile from the set alone; the
  same holds for the derivative's set.

## Hand-off set

`make handoff release=1.1` builds release 1.1's set into
`build/release_1.1/handoff/` from the ECO's database, and `make handoff`
release 1.0's into `build/handoff/` (nothing of either is committed); `doc/integration.rst` is the integrator's
manual and `doc/pin_table.rst` the pin table (generated by
`make pin-table`, `flow/pin_table.tcl`).

| file | contents |
|---|---|
| `pasodoble_feq.gds` | routed and filled layout |
| `pasodoble_feq.v` | final scan netlist |
| `pasodoble_feq.chains`, `pasodoble_feq_chain_flops.txt` | the eight chains: ports, lengths, shift edge, inversions, lockup latches, and their flops |
| `pasodoble_feq.lef`, `pasodoble_feq_keepout.txt`, `pasodoble_feq_keepout.tcl` | abstract with pins, obstructions and the PHY keep-out, and the keep-out as a placement blockage for the chip |
| `pasodoble_feq_{ss,tt,ff}.lib`, `pasodoble_feq_{ss,tt,ff}_early.lib` | func timing models, late and early, one corner a session, without driving cells |
| `pasodoble_feq_slow.spef`, `pasodoble_feq_fast.spef` | parasitics (one set of extraction rules serves both) |
| `constraints/` | `func.sdc`, `func_scan.sdc`, `func_reset_outputs.sdc`, `shift.sdc` |
| `rflink_phy/` | the PHY's LEF, Liberty at SS, TT and FF, and simulation model |

`make abstract-check` holds the abstract to the final database and fails on
a spoiled one (`abstract-check-fails`); `make timing-model-check` compares
the models with flat timing.

## Project steps

`make signoff release=1.1` runs after the sign-off run, in r22 (release
1.0's `make signoff` runs the same steps but the last, on its own database):

| step | make targets | result in r22 |
|---|---|---|
| reference model self-check, SRAM model | `check-model`, `check-model-fails`, `sram-model` | pass; the broken model fails 2 of 7 |
| four-state reset simulation | `four-state`, `four-state-fails` | pass; fails on a clock gate without the reset |
| power-on from random starts | `random-start`, `random-start-fails` | 1,000 of 1,000 seeds pass; 286 and 475 fail on the two bad inputs |
| macro enables and gated clocks | `power-rules`, `power-rules-fails` | pass; fails on both stuck enables |
| reset-path proof (false path to `wt_ready` and others) | `reset-path-proof`, `reset-path-proof-fails` | proof passes; fails on both mutants (skid valid and ready without the reset) |
| floorplan, scan, utilization, outline and SLVT | `final-floorplan-check`, `floorplan-check-fails` | 14 items pass; the spoiled twin fails 8 |
| scan shift through every chain, PHY enable watched | `scan-shift`, `scan-shift-fails` | pass; fails on a cut chain and an ungated enable |
| drop at the PHY's supply pins | `phy-drop`, `phy-drop-fails` | pass; fails with the pins 15 mV lower |
| PHY interface timing | `phy-interface`, `phy-interface-fails` | pass; fails with 5 ns less slack |
| hand-off views and abstract | `handoff`, `abstract-check`, `abstract-check-fails` | pass; the spoiled abstracts fail |
| timing models against flat timing | `timing-model-check`, `timing-model-check-fails` | pass, every port group within 1.76 ps at SS and 1.22 ps at FF; the SS models against FF timing fail on 13 slacks, as they should |
| the hold ECO's own reading against release 1.1's targets (release 1.1 only) | `hold-eco-check`, `hold-eco-check-fails` | pass (hold +7.02 ps at FF, setup +9.949 ps); fails on release 1.0's tables (125 mode endpoints) |

## Use

The tools are those of the machine: OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy,
and the installed sign-off command `signoff`, which judges the design.

| command | what it does |
|---|---|
| `make ci` | the test command: the checks that every landing runs (17 steps, the bench at three and at four streams among them; 9 minutes from a clean clone at commit 1aae655 with `.ci/run` and an empty HOME) |
| `make function` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make detail-place` | the flow from synthesis through detailed placement |
| `make gds` | the flow on to scan chains, clock trees, routing, the ECO stages in each mode, the clock-slew stage, the Vt swap, fill and GDS: release 1.0's database |
| `make hold-eco` | release 1.1's hold ECO on that database, in `build/hold_eco` (`flow/hold_eco.mk`); `make hold-eco-check` reads its result against the targets |
| `make signoff` | every result from a clean checkout, the layout picture, the whole sign-off and the own scripts for release 1.0; with `release=1.1` the same on the hold ECO's database and its configuration, writing to `build/signoff/pasodoble_feq-1.1` and `build/release_1.1`; `SIGNOFF_FLAGS=--record` rewrites the release's rows of `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` (in a later run of its own: sign-off refuses both in one) applies the release bars |
| `make gds release=2.0`, `make signoff release=2.0` | the four-stream derivative's flow in `build/feq4/flow`, and its sign-off with the project's steps that read its layout |
| `make read-paths PATHS_STAGE=stage` | the buffer read of each macro, the stream select, the bank loop and the ten worst endpoints at one stage of the flow (with `release=2.0`, of the derivative) |
| `make early` | `signoff run --early` on the placed database |
| `make floorplan-check` | the floorplan and scan targets on the placed database |
| `make model` | regenerates `tests/cases` from the reference model |
| `make check-model`, `make sram-model`, `make four-state` | the model's self-check, the SRAM model test and the four-state reset simulation |
| `make scan-shift`, `make phy-drop` | the scan shift simulation on the routed netlist, and the drop at the PHY's supply pins from the last sign-off run |
| `make power-rules`, `make random-start`, `make reset-path-proof` | the macro enable and gated clock rules, power-on from random starts, and the proof of the reset false path |
| `make phy-interface`, `make worst-paths`, `make hold-table` | the PHY interface slacks on sign-off's parasitics, the worst paths from sign-off's reports, and hold by endpoint group of release 1.0 against 1.1 |
| `make handoff`, `make abstract-check`, `make timing-model-check` | the hand-off set and its checks |
| `make pin-table`, `make insertion-report`, `make size-table` | the generated tables of the integration notes and the plan |

`build/` holds every result and is not committed. On eight threads the flow
took 1 hour 21 minutes from an empty build to GDS in r16 (synthesis and
placement 6 minutes, clock trees to global route 8, detailed route 23, the
func ECO 19 with one DRT-1231 retry, the shift ECO 8, the clock-slew stage
11, Vt swap, fill and GDS 5), and the whole `make signoff` of r17 38
minutes with six sign-off jobs (25 of them the sign-off run). The hold ECO
took 41 minutes in r21 (three rounds of edit and route, their extractions and
slack tables), and `make signoff release=1.1` 47 minutes in r22 (28 of them
the sign-off run).
