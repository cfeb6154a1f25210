===========================================
r03: scan chains, clock trees, global route
===========================================

The first pass past detailed placement started from the r02 database (RTL of
commit b478c83, ``STREAMS`` 3) and ran the new stages on eight threads: scan
stitching, clock tree synthesis, post-tree repair in both modes, global route
with repair, and a first detailed route. Each stage ran with the command of its
make recipe but outside make, so the next run through ``make gds`` repeats them
from synthesis.

Scan
----

Eight chains were stitched by location: 786 flops in six, 787 in two, within
the ten-flop balance. The chains hold 5,607 ``core_clk`` flops, 548 rising and
69 falling ``phy_clk`` flops and 66 ``ring_clk`` flops, with a lockup latch
where a chain leaves the ``phy_clk`` and the ``ring_clk`` flops. Buffering the
released ``scan_en`` took 344 buffers in 16 nets and moved placed WNS from
+26.95 ps to +15.54 ps.

Clock trees
-----------

The first tree hung each SRAM clock pin on the nearest leaf net, and a 25 fF
pin slowed its whole leaf (SRAMs 397 to 472 ps at SS against a register mean of
392). Each SRAM now has a buffer of its own beside the nearest leaf buffer.
The same tree took the test clock multiplexers' ``core_clk`` inputs for sinks
and put 19 delay buffers in front of them, so in ``shift`` the ring and PHY
trees arrived 200 to 300 ps after the core registers (hold -312.6 ps at SS).
The multiplexer inputs are now kept off the tree and fed afterwards from
``core_clk`` at the depth that lines the two trees up.

=========================  ====================  ====================
``core_clk`` insertion     SS (ps)               FF (ps)
=========================  ====================  ====================
registers                  317.4 to 399.1        189.8 to 254.0
SRAMs                      364.8 to 399.1
port registers             351.6 to 367.4        217.4 to 229.1
=========================  ====================  ====================

``phy_clk`` reaches its registers in 150.0 to 181.3 ps and ``ring_clk`` in
135.0 to 144.5 ps at SS. Repair after the tree moved setup from -8.62 ps to
+10.41 ps and added 2,944 hold buffers (hold -0.13 ps left, placement
parasitics). In ``shift``, 42 buffers took hold from -3.95 ps to +5.02 ps.

Global route
------------

Global route found no overflow on any layer (18.5% of the capacity used, M2
28.8% and M3 29.2%, 769,515 um of wire). Repair with global-route parasitics
added 97 buffers for slew and 1,083 hold buffers. After legalization and
incremental routing:

==============================  ===============  ==================================
item                            result           worst endpoint
==============================  ===============  ==================================
setup WNS / TNS at SS           -15.92 / -56.4   ``u_wt.held_subframe[2][2]``
hold WNS / TNS at FF            -20.91 / -150    buffer macro 2 of stream 2, ``wd_in``
``core_clk`` skew at SS         138.6 ps         port registers within 16.9 ps
==============================  ===============  ==================================

Detailed route
--------------

The first try stopped at pin access: 24 of the 50 north pins had no access
point, because pins on M4 and M6 that run across their layer's direction are
reached only where their centre lies on a multiple of the pin width. The pin
stage now moves each north pin by at most half its width onto that grid. The
second try ran its first iteration on M2 to M7 in 13 minutes, ended it with
17,930 violations and stopped with ``DRT-0206`` (connectivity check). No GDS
was made.

Not checked in this run: extracted timing, IR drop, DRC and LVS, and the scan
shift simulation. The floorplan check passes the chain count on the globally
routed database, but now fails its synchronizer item where a hold buffer sits
between the two stages of ``u_link.u_status_sync``.
