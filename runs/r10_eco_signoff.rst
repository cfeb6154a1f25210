==================================================
r10: ECO stages, first routed pass without markers
==================================================

The run was ``make signoff`` from a clean build at commit 3c18f89 on eight
flow threads and six sign-off jobs: synthesis, the frozen outline with the
two-track north pins, scan, clock trees, both repairs, global and detailed
route, the ECO stage in each mode on extracted parasitics, the synchronizer
hold stage, fill, GDS, the whole sign-off and the project's own scripts.

Flow
----

==============================  ==============  ==================================
stage                           setup WNS (ps)  other
==============================  ==============  ==================================
synthesis                                       75,766 cells, 27,204 um2 with
                                                macros
detailed placement              +32.17
repair                          +37.45
clock tree and repair                           hold +4.26 ps
shift-mode hold repair                          hold -11.06 to +5.03 ps
global route                    +10.12          hold +0.18 ps, no overflow, 17.59%
                                                of the capacity, 769,225 um
detailed route                                  0 violations after 5 iterations,
                                                50.5 minutes, 636,975 um, 898,480
                                                vias, 14.5 GB peak
ECO, func                       +0.69 read      hold -8.76 ps read (TNS -49.42 ps)
ECO, shift                                      hold -4.66 ps read (TNS -9.07 ps)
synchronizer hold, finish       +12.66          hold +4.86 ps
==============================  ==============  ==================================

``core_clk`` at SS after global route: sinks at a mean of 374.3 ps (skew
136.4 ps), SRAM clock pins at 375.6 to 459.1 ps, port registers at 374.1 to
390.0 ps (15.9 ps apart). In the finished database the port registers sit at
355.3 to 367.2 ps (11.9 ps apart) and the SRAMs at 359.7 to 438.1 ps. The
north pins, two M6 tracks tall, routed with no marker: the first whole pass
in which detailed routing ended clean.

ECO stages
----------

The func ECO read the extracted parasitics of the detailed route (setup
+0.69 ps, hold -8.76 ps), buffered 17 ports that met logic directly
(``eq_last``, ``eq_valid``, ``ring_in_data[0]`` to ``[7]``, ``ring_rst_n``,
``rs_ready``, ``rs_valid``, ``scan_en``, ``scan_mode``, ``wt_ready``,
``wt_valid``), put 60 buffers on 49 nets over the slew limit, swapped the Vt
of three cells for setup and added 199 hold buffers for 202 endpoints.
``repair_timing`` left one endpoint (RSZ-0064): the second stage of the link
status synchronizer at -1.04 ps, whose nets take no buffer. 301 nets were
routed again, to no violation in 16.5 minutes. The shift ECO then read hold
-4.66 ps, added eight buffers for ten endpoints and routed them clean in
13.3 minutes. From the start of the run to the ECO's database took 2 hours
23 minutes.

The synchronizer hold stage moved the launching flop
``u_link.u_status_sync.first_stage[1]`` from the low to the regular Vt:
hold there went from -1.04 ps to +4.86 ps with 546.58 ps of setup left.

Sign-off
--------

``signoff run signoff/pasodoble_feq.toml`` took 48 minutes with six jobs and
ended ``SIGNOFF FAIL`` with 20 checks passed. Two checks failed on the
design:

- ``electrical``: seven pins over the 320 ps slew limit at SS in both modes,
  the worst 335.9 ps, all on the net that the ``QN`` of the scan flop
  ``u_cfg.c0_mbsfn_map[9]`` (SDFHx1, low Vt) drives.
- ``sdc``: ``scan_in`` and ``scan_out`` had no budget in ``func`` in the
  configuration.

The other failures were the pending list's own: each row left from r05
(setup, hold, routing, opens, parasitics, the gate-level glitch, port
buffers, the func budget of the scan ports) had nothing left failing under
it, and sign-off asks for such a row to be removed. The record check stays
open until a run records.

Passed: lock, size, structure, design, bench, crossings, coverage, equiv,
grid, placement, power (76.146 mW), corners, macros, exceptions, clocks, ir,
rtl, drc (102,234 markers of 19 stock rules that sign-off does not judge),
mutants (survivors: the clock gate's test enable and the stream buffer's
macro enable, as before) and goals. Its figures: 3,715 cycles between
symbols, latency 3,727 cycles (10,633 under contention), die 57,645 um2,
core 55,532 um2, routed wire 636,900 um, setup slack +12.663 ps, hold slack
+4.862 ps, 28,832 timed endpoints, 17 exceptions.

The project's own scripts on this database: the floorplan check passes its
14 items (52.35% utilization, 12,661 SLVT of 82,761 cells, 15.3%) and its
spoiled twin fails eight; the scan shift simulation passes (eight chains of
785 to 787 cycles, PHY enable low at all 1,722 cycles) and fails on its bad
inputs; the model check, the SRAM model test and the four-state simulation
pass, with their twins failing.

What followed
-------------

The synchronizer hold stage became a Vt swap stage that also moves the
driver of any pin over the slew limit to the super-low Vt. On this run's ECO
database it swapped ``u_cfg.c0_mbsfn_map[9]`` to SDFHx1 in super-low Vt: the
seven slew misses went and hold at its output stayed at +51.57 ps; worst
hold stayed +4.86 ps and setup +12.66 ps, and in the shift session nothing
was left to swap. The pending rows from r05 were removed, and the scan ports
got a func budget in the configuration.

Detailed routing in the ECO can stop with DRT-1231 (a pin with no access
point) on a net that it did not touch. The ECO script of commit d1732c8
catches it and routes again in the same session, with the nets of the
stopping cell cleared. A trial on the database of r08 showed that this does
not converge: the second ``detailed_route`` in the session kept the stopped
attempt's 556 markers for 64 iterations. The same retry in a fresh session
(the placed ECO database read again, that cell's nets' wires destroyed)
routed to no violation. r10 did not meet DRT-1231; the in-session retry
stays the flow's, and the fresh-session retry is the next change to the
ECO stage.
