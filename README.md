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

The picture shows the routed design of run r05: the PHY (orange) on the west
edge with its keep-out ring, the nine stream buffers in a north and a south
row, the four FFT banks around the butterfly datapath and the two weight banks
in the north-east.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, setup at SS | 1.240 ns | -40.9 ps in sign-off (6 endpoints); the ECO stage reads -40.88 ps and repairs it to +13.04 ps before its route | r05, a3c7245; r09, 0dcb664 |
| hold at SS, TT and FF | no violation | -7.6 ps at FF in func (39 SRAM write pins), -15.9 ps at FF in shift (48 endpoints) | r05, a3c7245 |
| throughput | one symbol per 6,720 cycles | 3,715 cycles between symbols (`FIGURE symbol_cycles`) | r05 sign-off, a3c7245 |
| latency without contention | at most 3,800 cycles | 3,727 cycles (`FIGURE latency_cycles`) | r05 sign-off, a3c7245 |
| size | about 52,000 cells, `STREAMS` nearest | 75,432 cells at 3 streams, 79,489 at 4 | r01, 4d2a7d6 |
| outline | 1.6:1 at 52% utilization, fixed at RTL freeze | 298.080 x 186.300 um, 52.1% of the core in the routed design | r05, a3c7245 |
| PHY | west edge, within 20 um of the middle, 5 um ring | passes the floorplan check on the routed database | r05, a3c7245 |
| east pins | neighbours' order, M4 and M6 | passes the floorplan check | r05, a3c7245 |
| signal layers | M1 to M7 | M2 to M7 routed, no signal layer open over the PHY | r05, a3c7245 |
| SLVT share | at most 25% of cells | 15.3% | r05, a3c7245 |
| static IR drop | 3% a rail, 1.5% at the PHY's pins | 1.00% worst rail; 0.91% (VDD) and 1.00% (VSS) at the PHY's pins | r05, a3c7245 |
| scan | eight chains, balanced within ten flops | 8 chains of 786 to 787 flops, shift simulation passes, PHY enable low throughout | r05, a3c7245 |
| coverage | 90% of lines and branches | 99.5% of lines, 98.5% of branches | r05 sign-off, a3c7245 |
| power | (no limit) | 76.1 mW at TT on the workload, 64.3 mW of it the macros' stated power | r05, a3c7245 |

The design is not signed off. Only `signoff run signoff/pasodoble_feq.toml`
ending in SIGNOFF PASS signs it off. Its first whole run, on the routed
database of r05, ended SIGNOFF FAIL with 21 checks passed and eight failed;
every failed check stands in `signoff/pending` with its figure and cause.
`runs/runs.rst` lists every run, and `runs/r05_frozen_outline.rst` gives the
whole result. The design is one flat level, so sign-off's timing is already
flat timing.

## Status

RTL freeze is declared in the plan (section RTL freeze), with the outline
derived from the first full pass: 298.080 um by 186.300 um. One RTL change
followed it, which gates the PHY enable pin with `core_rst_n` as the
gate-level simulation of r05 asked.

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`,
`doc/design_review.rst`), the reference model and its vectors, the full RTL,
the PHY views, the testbench with twelve runs (all pass), constraints for both
modes, the flow from synthesis to GDS (`make gds`) and `make signoff`, which
runs the whole sign-off and the project's own scripts:

| script | make target | result on r05 |
|---|---|---|
| scan shift simulation through every chain, PHY enable watched | `scan-shift`, `scan-shift-fails` | passes; fails on a cut chain and on a tied enable |
| four-state reset simulation (Icarus) | `four-state`, `four-state-fails` | passes; fails on a clock gate without the reset |
| floorplan, scan, utilization, outline and SLVT check | `final-floorplan-check`, `floorplan-check-fails` | 14 items pass; the spoiled twin fails 8 |
| static drop at the PHY's supply pins | `phy-drop`, `phy-drop-fails` | passes; fails with the pins 15 mV lower |

Open, each listed in `signoff/pending`:

- Setup and hold after routing. The flow now ends with an ECO stage in each
  mode on extracted parasitics, whose reading equals sign-off's. On the r05
  database (run r09) it repaired setup to +13.04 ps and hold to +5.01 ps
  before its route, but its detailed route stopped at two of r05's faulty
  north pins, so no sign-off run has judged an ECO result yet.
- `make signoff` has not yet run end to end on the flow as it now stands
  (two-track north pins, ECO stages, the PHY enable change).
- The north pins. In r05 each stood across its layer and left three
  rectangle-only markers where the router joined it, and one net stayed open.
  In r07 they were M6 bars on the top track, where no via fits, and detailed
  routing found no path to them. They now stand two tracks tall, and a
  detailed route of r07's global route with pins so drawn (r08) ended with no
  violation; no full pass has run with them yet.
- The PHY enable glitch in the gate-level simulation, fixed in the RTL but
  not yet through the flow.
- `runs/signoff.csv` is written by the first run that records.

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
| `make ci` | the test command: the checks that every landing runs (about 14 minutes on 15 cores) |
| `make function` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make detail-place` | the flow from synthesis through detailed placement |
| `make gds` | the flow on to scan chains, clock trees, routing, the ECO stages in each mode, fill and GDS |
| `make signoff` | every result from a clean checkout, the whole sign-off and the own scripts |
| `make early` | `signoff run --early` on the placed database |
| `make floorplan-check` | the floorplan and scan targets on the placed database |
| `make model` | regenerates `tests/cases` from the reference model |
| `make check-model`, `make sram-model`, `make four-state` | the model's self-check, the SRAM model test and the four-state reset simulation |
| `make scan-shift`, `make phy-drop` | the scan shift simulation on the routed netlist, and the drop at the PHY's supply pins from the last sign-off run |

`build/` holds every result and is not committed. On eight threads the flow
took about 2 hours 10 minutes to GDS in r05 (synthesis 7 minutes, placement to
global route 30, detailed route 70), and the whole sign-off run 62 minutes
with six jobs; the ECO stages add one detailed route each.
