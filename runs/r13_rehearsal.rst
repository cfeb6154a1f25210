===================================================
r13: the weight store change and a sign-off preview
===================================================

The run was ``make gds`` from an empty build at commit 84d02e9, which holds
three bits of each weight slot's subframe instead of four, followed by the
sign-off command and the project's own steps at commit 6a978f5 on its
database, so that the new scripts met a finished design before the closing
run. It reached the GDS in 1 hour 27 minutes on eight threads while other
runs shared the host.

Synthesis gave 76,411 standard cells (75,750 in r11): removing six flops
changed the mapping of the logic around them. Detailed placement read
+27.70 ps of setup slack (r11 +32.17), global route +11.10 ps and -0.56 ps of
hold, the detailed route 900,206 vias and no violation in 25 minutes, the
func ECO 211 hold buffers (748 nets rerouted) and the shift ECO 16. The first
attempt of each ECO route ended clean, so DRT-1231 did not occur.

What sign-off found
-------------------

``signoff run`` on the finished database failed three checks::

  FAIL  slack   fail output_setup/func/SS: -0.000892 ns (at least 0), u_core_rst.rst$_DFF_PN1_/QN to wt_ready
                fail hold/func/FF: -0.007211 ns (at least 0), u_eq.u_ctrl.header_fields[0]$_DFFE_PP_/QN to u_fft.fft_done$_SDFF_PP0_/SI
  FAIL  clocks  fail slew/func/TT: 138.4 ps (at most 60), u_fft.engine_desc[3]$_SDFFE_PP0P_/CLK
  FAIL  gatesim fail final/test=core_reset: phy enable rose after core reset before CTRL was written

and its ``rtl`` check noted that one compare point of 20,834
(``u_wt.set_stream[2]``) rested on random cycles.

==================================  ==============================================  ==========
miss                                cause and fix                                   commit
==================================  ==============================================  ==========
``wt_ready`` setup from the core    the synchronized reset falls only at an edge    a3dbc64
reset synchronizer, -0.9 ps         at which ``ready_q`` and ``valid_q`` are
                                    already 0, so the path never launches a
                                    transition; a false path in sign-off's func
                                    mode, proved by k-induction
                                    (``make reset-path-proof``)
``fft_done/SI`` hold, -7.2 ps at    the func ECO's route left it after the          2f8b589
FF                                  repair (-7.21 ps on ``eco_func.odb``
                                    already); the Vt swap stage moves the
                                    launching flop to the regular Vt for any
                                    hold miss, not only on kept nets, which read
                                    +1.25 ps on a copy of this database
clock slew 138 ps at TT             the tree builder left the flop on a trunk net   d330722
                                    of the engine's gated tree beside seven leaf
                                    buffers; the clock tree stage now moves such
                                    a register to the nearest leaf (two in this
                                    run's tree, 45 and 48 um away)
gate-level ``core_reset``,          the testbench had begun to drive the resets     549b6af
``link``, ``registers``             high for 1 ps at time zero, which passes a
                                    power-up enable to the PHY pin through the
                                    AND with ``core_rst_n``; reverted
``u_wt.set_stream[2]`` on random    bit 2 is always 0 once a header is accepted,    9fba90f
cycles                              and synthesis rebuilt its next state from the
                                    header check; the weight store now holds the
                                    stream bits a header can name
==================================  ==============================================  ==========

With the false path read, ``signoff run --only sdc,constrained,exceptions,slack``
on the same database passed ``exceptions`` (3 of 3), ``sdc`` and
``constrained``, and ``slack`` failed only the hold miss above.

ECO probe
---------

To look for DRT-1231 on purpose, the func ECO ran on r11's routed database
with its margins raised to 40 ps of setup and 25 ps of hold, on four
threads. It inserted 8,218 hold buffers, changed 7,071 nets and routed them
to no violation in 26 minutes, without DRT-1231. The stop has been seen in
one trial only, on the database of r08 (*r10: ECO stages and sign-off*),
which is not kept, so its cause is not known.
