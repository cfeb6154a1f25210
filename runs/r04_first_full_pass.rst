======================================
r04: first full pass, trial outline
======================================

The run went through ``make gds`` on eight threads, from synthesis on the
trial outline (292.032 um by 182.520 um), with the changes of commit a3c7245
apart from two: the SRAM clock buffers could still hang on any leaf net, and
the outline was still sized from the synthesized area. Synthesis reproduced the
75,432 cells of r01.

Pins on the routing grid
------------------------

The floorplan stage now places each east pin on a track of its layer and each
north pin on a multiple of its width. Pin access in detailed routing found an
access point on every pin, against 24 north pins without one in r03.

SRAM clocks
-----------

Each SRAM clock buffer stood at its pin, fed from the net of the nearest leaf
buffer. Two SRAMs (``g_stream[1]`` and ``g_stream[2]`` buffer macro 2) found
their nearest leaf on ``clkbuf_1_0__f_core_clk``, a net two levels from the
root that also feeds clock gates, so they were clocked 200 ps early::

  latency core_clk  slow  macros   15 sinks  min  156.3  mean  356.2  max  402.3  skew 245.9 ps

Repair after the tree still closed (setup +9.14 ps, hold +3.66 ps with
placement parasitics), but at global route 849 endpoints missed hold and hold
repair took 20 minutes. The SRAM buffers now hang only on leaf nets at the
tree's usual depth (commit a3c7245). A tree built so on this run's database
put the SRAMs at 375.9 to 390.3 ps at SS against a register mean of 362.3 ps.

Global route
------------

Repair now runs a second round after the first legalization and incremental
route, which took back 26 ps of setup and hold in r03.

==============================  ===============  ===============
item                            r03              r04
==============================  ===============  ===============
overflow                        0                0
setup WNS after repair (ps)     -15.92           +10.00
hold WNS after repair (ps)      -20.91           -2.64
hold buffers at global route    1,083            224
==============================  ===============  ===============

Area and outline
----------------

After the clock trees and their repair the standard cells took 10,140.1 um2
(80,891 cells) and the taps 246.4 um2, at 54.2% of the trial core. This area
fixes the outline at RTL freeze (see the plan's outline section): 298.080 um
by 186.300 um.

Detailed route
--------------

The router ran 28 iterations in 65 minutes. Violations fell from 24,165 after
the first to 132 after the fifth and stayed at 117 from the ninth on. Its
connectivity check then stopped the run::

  Error: core_clk 1 pin not visited #guides = 8
  Error: checkConnectivity break, net core_clk
  [ERROR DRT-0206] checkConnectivity error.

The route of ``core_clk`` climbed on M5 to y 185.82 um and ended 1.5 um west
of and 0.8 um below its M6 pin at the north edge. The 39 other north pins,
M6 ones among them, were reached. ``ring_clk``, the other clock entering
north, has its pin on M4 and was reached, so ``core_clk`` now takes the M4 pin
of its pair and ``core_rst_n`` the M6 one. No routed database, DRC report or
GDS came out of this run. The 117 remaining router violations were not read,
since the router writes its report only at the end.
