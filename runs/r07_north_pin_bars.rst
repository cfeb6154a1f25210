==========================================
r07 and r08: north pins as bars on the top
==========================================

The run went through ``make gds`` from the netlist of r04 with the flow of
commit 3112483, in which every north pin is an M6 bar 0.24 um long and one
wire wide on the topmost M6 track, and the die's north edge lies half a wire
width above that track (190.624 um). Up to global route it matched r05 (setup
+10.17 ps, hold -6.28 ps on one endpoint, no overflow).

The first iteration of detailed routing stopped on the north pins::

  Failed to find a path between pin ring_in_frame and source aps:
  [ERROR DRT-0255] Maze Route cannot find path of net ring_in_frame in worker
  of routeBox ( 7980 187530 ) ( 11970 190624 ).

The same came for ``ring_in_data[6]``, ``core_clk`` and others. A via onto
the top track needs metal on M5 or M7 beyond the die's edge, so the bar could
be left only along its own track, which leads nowhere.

r08: north pins two tracks tall
-------------------------------

Run r08 took this run's global route, drew each north pin again as an M6 bar
from the second track to the edge (0.24 um by 0.096 um, the shape that
commit e5d4a21 gives the floorplan) and ran the same detailed route on eight
threads. It completed in 55 minutes and eight iterations with no violation
left::

  [INFO DRT-0199]   Number of violations = 23158.
  [INFO DRT-0199]   Number of violations = 3934.
  [INFO DRT-0199]   Number of violations = 2664.
  [INFO DRT-0199]   Number of violations = 209.
  [INFO DRT-0199]   Number of violations = 67.
  [INFO DRT-0199]   Number of violations = 4.
  [INFO DRT-0199]   Number of violations = 4.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0198] Complete detail routing.

r05 had stopped at 117 markers after 64 iterations. The database of r08 went
no further (no ECO, fill, GDS or sign-off), since its pins were drawn by a
scratch step and not by the floorplan stage.

Run r06 (``core_clk`` moved to the M4 pin of its pair after r04) was stopped
at global route, once r05 had shown that the markers came from every north
pin and not from the clock alone.
