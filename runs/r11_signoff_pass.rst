==================================
r11: a clean build to SIGNOFF PASS
==================================

The run was ``make signoff SIGNOFF_FLAGS=--record`` from an empty build at
commit e5ae70a, on eight flow threads and six sign-off jobs. Its flow stages
up to the ECO's database are those of r10 (commit 3c18f89) and repeated it
exactly: every figure logged on the way matched, from detailed placement
(+32.17 ps) and global route (769,225 um) to the detailed route (636,975 um,
898,480 vias, no violation after five iterations) and the ECO stages (199
hold buffers in func, eight in shift). What changed after the ECO: the Vt
swap stage in place of the synchronizer hold stage (commit 6c5dda9), and in
sign-off's configuration a func budget for the scan ports (commit e5ae70a).

The host was faster than r10's: 1 hour 16 minutes from the empty build to
the GDS, of which detailed routing took 23 minutes (50.5 in r10).

Vt swap
-------

::

  vt_swap func: u_link.u_status_sync.q[1]$_SDFF_PP0_/D hold -1.04 ps, 4 pins on kept nets
  vt_swap func: u_link.u_status_sync.first_stage\[1\]$_SDFF_PP0_ DFFHQNx1_ASAP7_75t_L to DFFHQNx1_ASAP7_75t_R (hold on a kept path)
  vt_swap func: u_cfg.c0_mbsfn_map\[9\]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL (slew)
  vt_swap func: u_link.u_status_sync.q[1]$_SDFF_PP0_/D hold 4.86 ps setup 546.58 ps
  vt_swap func: _130444_/A hold 138.85 ps setup 374.90 ps

The shift session found nothing to swap. The finish stage's report: setup
+12.66 ps, hold +4.86 ps, 29,070 um2 of design area at 52% utilization;
``core_clk`` at SS reaches the port registers at 355.3 to 367.2 ps (11.9 ps
apart) and the SRAMs at 359.7 to 438.1 ps.

Scan port budgets
-----------------

The r10 sign-off failed ``sdc`` in func for want of a budget on the scan
ports. A budget of [0, 0] ns is refused by the configuration. With
``input_ns = output_ns = [0.0, 0.1]`` for ``scan_in*`` and ``scan_out*`` in
func and 100 ps in ``constraints/func_scan.sdc``, ``signoff run --only sdc``
on this run's detailed-route database passed 23 of 23 items; the same run
with the configuration of commit 6c5dda9 failed ``input_delay/func`` and
``output_delay/func`` on those ports.

Sign-off
--------

``SIGNOFF PASS pasodoble_feq: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record`` in 29 minutes. The run wrote its 16 main
figures to ``runs/signoff.csv``.

======================  =====================================================
figure                  value
======================  =====================================================
setup slack             +12.663 ps (func, SS); shift +801.0 ps
hold slack              +4.862 ps (FF, both modes; the link status
                        synchronizer), +10.985 ps at TT, +17.173 ps at SS
port skew               27.5 ps of ``core_clk`` at SS (at most 62)
clock slew              32.6 ps at TT (at most 60)
cells                   75,750 after synthesis; 70,347 without buffers and
                        ties; 82,761 placed
area                    core 55,532 um2, cells 10,307 um2, 52.35% used
wire                    636,896 um, 900,697 vias, no router violation
IR drop                 0.91% (VDD), 1.00% (VSS), worst at the PHY
power                   76.1 mW at TT on the workload, 64.2 mW of it macros
bench                   3,715 cycles between symbols, latency 3,727 cycles,
                        10,633 under contention
coverage                99.5% of lines, 98.5% of branches
mutants                 29 of 30 caught, 19 of 20 control mutants
======================  =====================================================

Notes of the run that stay open: ``rtl`` rests four of 20,855 compare points
(``u_wt.held_subframe``) on 20,000 random cycles rather than a proof;
``drc`` ran the deck on 124 of 620 windows and left 102,234 markers of 19
stock rules unjudged; the two surviving mutants change only power.

The project's own scripts in the same ``make signoff``: 12 of 12 steps
passed. The floorplan check passed its 14 items on the finished database
(12,662 of 82,761 cells SLVT, 15.3%) and its spoiled twin failed eight; the
scan shift simulation passed with the PHY enable low at all 1,722 cycles and
failed on a cut chain and an ungated enable; the PHY drop check read 0.914%
and 0.999% and failed with 15 mV more; the model check, the SRAM model test
and the four-state simulation passed, their twins failing.
