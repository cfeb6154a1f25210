# Pasodoble-FEQ

Pasodoble-FEQ is the OFDM front end of an LTE handset modem on ASAP7 at
806.4 MHz. It takes the sample streams of two carriers from the RF-link PHY,
cuts them into FFT windows that follow each carrier's unicast and MBSFN
subframe timing, runs a 2,048-point block floating point FFT on one symbol at a
time and equalizes the 1,200 used subcarriers with per-resource-block weights
from the channel estimator. Reference-signal bins leave raw on `rs_*` and
equalized data on `eq_*`. The block is one flat level, `pasodoble_feq`, with
three streams (`STREAMS` = 3), 15 SRAM macros and the PHY macro `rflink_phy`,
whose LEF, Liberty and simulation model are part of this repository.

![routed layout](doc/layout.png)

The picture shows the cells of the finished database of run r11 (fill left
out): the PHY (orange) on the west edge with its keep-out ring, the nine
stream buffers in a north and a south row, the four FFT banks around the
butterfly datapath and the two weight banks in the north-east.

## Targets and results

Every figure comes from run r11, `make signoff` at commit e5ae70a from a
clean build (`runs/r11_signoff_pass.rst`), unless the row names another run.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, setup at SS | 1.240 ns | +12.66 ps in sign-off (func, SS); shift +801 ps | r11, e5ae70a |
| hold at SS, TT and FF | no violation | +4.86 ps at FF (worst of both modes), +10.99 ps at TT, +17.17 ps at SS | r11, e5ae70a |
| throughput | one symbol per 6,720 cycles | 3,715 cycles between symbols (`FIGURE symbol_cycles`) | r11, e5ae70a |
| latency without contention | at most 3,800 cycles | 3,727 cycles (`FIGURE latency_cycles`); 10,633 under contention | r11, e5ae70a |
| size | about 52,000 cells, `STREAMS` nearest | 75,750 cells after synthesis at 3 streams, 70,347 without buffers and ties; 79,489 at 4 streams | r11, e5ae70a; r01, 4d2a7d6 |
| outline | 1.6:1 at 52% utilization, fixed at RTL freeze | core 298.080 x 186.300 um, 52.35% of it used in the routed design | r11, e5ae70a |
| PHY | west edge, within 20 um of the middle, 5 um ring | passes the floorplan check on the finished database | r11, e5ae70a |
| east pins | neighbours' order, M4 and M6 | passes the floorplan check | r11, e5ae70a |
| signal layers | M1 to M7 | M2 to M7 routed (636,896 um, 900,697 vias), no signal layer open over the PHY, no router violation | r11, e5ae70a |
| clock tree | port registers balanced | `core_clk` port registers 355.3 to 367.2 ps at SS (own report), port skew 27.5 ps in sign-off (at most 62) | r11, e5ae70a |
| SLVT share | at most 25% of cells | 12,662 of 82,761, 15.3% | r11, e5ae70a |
| static IR drop | 3% a rail, 1.5% at the PHY's pins | 0.91% (VDD) and 1.00% (VSS), worst at the PHY's pins | r11, e5ae70a |
| scan | eight chains, balanced within ten flops | 8 chains of 786 to 787 flops, shift simulation passes, PHY enable low at all 1,722 cycles | r11, e5ae70a |
| coverage | 90% of lines and branches | 99.5% of lines, 98.5% of branches | r11, e5ae70a |
| power | (no limit) | 76.1 mW at TT on the workload, 64.2 mW of it the macros' stated power | r11, e5ae70a |

## Status

The design is signed off: `signoff run signoff/pasodoble_feq.toml` on the
finished database of r11 ended `SIGNOFF PASS` with 28 checks passed and
frozen, antenna, rebuilt, levels, faults and record not applicable, and the
run recorded its figures in `runs/signoff.csv`, which the sign-off command
writes (`make signoff SIGNOFF_FLAGS=--record`) and its record check compares
with later runs. Both modes were timed at SS, TT and FF. The design is one
flat level, so sign-off's timing is already flat timing. Run r12 repeated the
ECO stages and all after them with the ECO's retry in a session of its own,
and gave databases byte for byte those of r11. A whole sign-off run on r12 at
commit 10e06e5 ended `SIGNOFF PASS` with 29 checks passed, its record check
among them, against the figures that r11 recorded. `runs/runs.rst` lists every
run.

RTL freeze is declared in the plan (section RTL freeze), with the outline
derived from the first full pass: 298.080 um by 186.300 um. One RTL change
followed it, which gates the PHY enable pin with `core_rst_n` as the
gate-level simulation of r05 asked.

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`,
`doc/design_review.rst`), the reference model and its vectors, the full RTL,
the PHY views, the testbench with twelve runs (all pass), constraints for both
modes, the flow from synthesis to GDS (`make gds`) and `make signoff`, which
rebuilds everything, runs the whole sign-off and the project's own scripts.
In r11 it ended with all 12 of its steps passing:

| script | make target | result on r11 |
|---|---|---|
| scan shift simulation through every chain, PHY enable watched | `scan-shift`, `scan-shift-fails` | passes; fails on a cut chain and on an ungated enable |
| four-state reset simulation (Icarus) | `four-state`, `four-state-fails` | passes; fails on a clock gate without the reset |
| floorplan, scan, utilization, outline and SLVT check | `final-floorplan-check`, `floorplan-check-fails` | 14 items pass; the spoiled twin fails 8 |
| static drop at the PHY's supply pins | `phy-drop`, `phy-drop-fails` | passes; fails with the pins 15 mV lower |
| reference model self-check, SRAM model test | `check-model`, `check-model-fails`, `sram-model` | pass; the broken model fails 2 of 7 |

The flow after detailed routing: an ECO stage in each mode on extracted
parasitics (port buffers, slew, setup and hold repair, legalizing only new
and resized cells, rerouting changed nets), then a Vt swap stage for what
the ECO may not buffer: hold on the synchronizer nets, which are kept free
of buffers, and slew left after the ECO's route. No antenna repair runs:
the kit's technology LEF has no antenna rules, so `check_antennas` after
each route finds nothing to repair, and sign-off's antenna check is not
applicable for the same reason. The finish stage fills every row and streams
the GDS from the final database. Sign-off's scan ports get a
0.1 ns budget in func (`constraints/func_scan.sdc`), where they carry no data.

Open:

- The size: the locked planned size (104,000 cells) is twice the
  requirements' 52,000, so the size check passes at up to 156,000. The design
  is 35% over 52,000 by sign-off's count and 46% by synthesis' (20 real
  16 x 16 multipliers, mapped without the kit's adder cells for speed); listed in `signoff/pending` as the project's
  own item.
- The ECO's detailed route can stop with DRT-1231 (a pin with no access point)
  on a net that it did not touch. The attempt then lists the stopping cells
  and ends, and a session of its own routes again with those cells' nets
  cleared (`flow/eco_route.tcl`, run r12). That retry routed clean when run by
  hand on r11's func ECO; the branch that ends an attempt has not met
  DRT-1231 in a run, so it has not been seen to run.
- Sign-off's equivalence of RTL and netlist (check rtl) is not a full proof at
  four of 20,855 compare points (`u_wt.held_subframe`), which rest on 20,000
  random cycles.
- Sign-off's DRC ran the deck on 124 of the die's 620 windows; 102,234 markers
  of 19 rules that stock blocks break too are not judged by it.

Weaknesses seen outside sign-off: run on the RTL from random starts (60
seeds), the assertions in `fft_ctrl`, `eq_pack` and `stream_buf` fire at 1 ns
in 14 seeds, and one seed reports `ring_out_frame` high while the ring node is
in reset. When a reset input starts low it has no falling edge, so the RTL
reset synchronizer sets only at the first clock edge. The netlists set their
synchronizers at time 0 and are not affected.

Two mutants of the last draw survive (stream-buffer macro enable stuck at 1,
clock-gate test enable stuck at 1). Both change only power, so no port shows
them; they stay listed.

## Use

The tools are those of the machine: OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy,
and the installed sign-off command `signoff`, which judges the design.

| command | what it does |
|---|---|
| `make ci` | the test command: the checks that every landing runs (7 minutes 24 seconds on 15 cores from a clean clone at commit 41d3542) |
| `make function` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make detail-place` | the flow from synthesis through detailed placement |
| `make gds` | the flow on to scan chains, clock trees, routing, the ECO stages in each mode, fill and GDS |
| `make signoff` | every result from a clean checkout, the layout picture, the whole sign-off and the own scripts; `SIGNOFF_FLAGS=--record` rewrites `runs/signoff.csv` |
| `make early` | `signoff run --early` on the placed database |
| `make floorplan-check` | the floorplan and scan targets on the placed database |
| `make model` | regenerates `tests/cases` from the reference model |
| `make check-model`, `make sram-model`, `make four-state` | the model's self-check, the SRAM model test and the four-state reset simulation |
| `make scan-shift`, `make phy-drop` | the scan shift simulation on the routed netlist, and the drop at the PHY's supply pins from the last sign-off run |

`build/` holds every result and is not committed. On eight threads the flow
took 1 hour 16 minutes to GDS in r11 (synthesis and placement 7 minutes,
clock trees to global route 12, the detailed route stage 27, the two ECO stages 27),
and the whole sign-off run 29 minutes with six jobs. The same run took 2 hours
23 minutes to the ECO's database in r10 on a slower host.
