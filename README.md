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

![placed layout](doc/layout.png)

The picture shows the design after detailed placement: the PHY (orange) on the
west edge with its keep-out ring, the nine stream buffers in a north and a
south row, the four FFT banks around the butterfly datapath and the two weight
banks in the north-east.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, setup at SS | 1.240 ns, placed WNS no worse than -62 ps | +26.95 ps, TNS 0 (ideal clocks, placement parasitics) | r02, b478c83 |
| throughput | one symbol per 6,720 cycles | 3,715 cycles between symbols (`FIGURE symbol_cycles`) | bench, c7ad6f7 |
| latency without contention | at most 3,800 cycles | 3,727 cycles (`FIGURE latency_cycles`) | bench, c7ad6f7 |
| size | about 52,000 cells, `STREAMS` nearest | 75,432 cells at 3 streams, 79,489 at 4 | r01, 4d2a7d6 |
| outline | 1.6:1 at 52% utilization | 292.032 x 182.520 um, 52.05% | r02, b478c83 |
| PHY | west edge, within 20 um of the middle, 5 um ring | passes the floorplan check | r02, b478c83 |
| east pins | neighbours' order, M4 and M6 | passes the floorplan check | r02, b478c83 |
| SLVT share | at most 25% of cells | 16.1% | r02, b478c83 |
| hold at SS and FF | no violation | -20.91 ps at FF after global route | r03, b478c83 |
| signal layers | M1 to M7 | set in the flow; not yet routed | |
| static IR drop | 3% a rail, 1.5% at the PHY's pins | not measured (no routing yet) | |
| scan | eight chains, balanced within ten flops | 8 chains of 786 to 787 flops | r03, b478c83 |

The design is not signed off. Only `signoff run signoff/pasodoble_feq.toml`
ending in SIGNOFF PASS signs it off, and so far only its lock, design, bench,
coverage and mutants checks and the early run on the placed database have been
run;
`runs/runs.rst` lists every run.

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`,
`doc/design_review.rst`), the reference model and its vectors, the full RTL,
the PHY views, the testbench with twelve runs (all pass), constraints for both
modes, and the flow through detailed placement with its floorplan check.

The four-state reset simulation (`make four-state`) passes, and coverage by
the bench is 99.5% of lines and 98.5% of branches (commit dc787da).

The first pass past placement (runs/r03) stitched eight chains of 786 and 787
flops, built the clock trees (port registers within 15.8 ps at SS) and routed
globally with no overflow, at -15.92 ps setup and -20.91 ps hold after repair.
Its detailed route stopped at the router's connectivity check, and pins are
now moved onto the routing grid before it; no routed database or GDS exists
yet.

Open: detailed routing, GDS, the full sign-off run (`make signoff`) and the
project's own scripts that depend on them (scan shift simulation, IR drop at
the PHY's pins). Two mutants of the last draw survive (stream-buffer macro enable stuck at 1,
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
| `make gds` | the flow on to scan chains, clock trees, routing, fill and GDS |
| `make signoff` | every result from a clean checkout, the whole sign-off and the own scripts |
| `make early` | `signoff run --early` on the placed database |
| `make floorplan-check` | the floorplan and scan targets on the placed database |
| `make model` | regenerates `tests/cases` from the reference model |
| `make check-model`, `make sram-model`, `make four-state` | the model's self-check, the SRAM model test and the four-state reset simulation |

`build/` holds every result and is not committed.
