===================================
r07: north pins as bars on the top track
===================================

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
be left only along its own track, which leads nowhere. A detailed route of
this run's global route with each north pin drawn two tracks tall, from the
second track to the edge, is recorded in r08.

Run r06 (``core_clk`` moved to the M4 pin of its pair after r04) was stopped
at global route, once r05 had shown that the markers came from every north
pin and not from the clock alone.
