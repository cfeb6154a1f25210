===========================================
r05: frozen outline, first GDS and sign-off
===========================================

The run went through ``make gds`` on eight threads from the netlist of r04
(75,432 cells), with the flow of commit a3c7245: the frozen outline of 298.080
um by 186.300 um, pins on the routing grid, SRAM clock buffers at their pins on
leaves of the usual depth, synchronizer nets kept free of buffers and two rounds
of repair at global route. It is the first run with a routed database, a GDS
and a whole sign-off run.

Flow
----

==============================  ==============  ==================================
stage                           setup WNS (ps)  other
==============================  ==============  ==================================
detailed placement              +24.19          51.1% of the core used
clock tree and repair           +10.33          hold +4.35 ps, port registers
                                                within 17.0 ps at SS
shift-mode hold repair                          hold -27.32 to +5.01 ps
global route and two repairs    +10.74          hold +5.02 ps, no overflow, 17.2%
                                                of the capacity, 756,948 um
detailed route                                  117 markers left after 64
                                                iterations
==============================  ==============  ==================================

The SRAMs reached their clock at 374.6 to 403.5 ps at SS against a register
mean of 367.8 ps after the tree, where two of them had been 200 ps early in r04.

Detailed route and pins
-----------------------

The router's violations fell from 24,017 to 117 in ten iterations and stayed
there. Every one of the 117 is ``Rect Only`` on M4 or M6 at a north pin, three
at each of the 40. A north pin stood across its layer, and wherever the router
joined it the merged shape was no longer a rectangle. ``ring_in_data[1]``
was left open. The north pins are now M6 bars along the top M6 track, with the
die's north edge set half a wire width above it (commit 3112483).

Extraction in the finish stage
------------------------------

The finish stage reported setup +210.44 ps and a ``core_clk`` insertion of
234 ps at SS, against 372 ps at global route. Extraction in a session with two
corners had annotated neither, so the report timed the routed design without
its wires. The parasitics are now written and read back for each corner, and
the cut layers get the platform's via resistance (commit a245004).

Sign-off
--------

``signoff run signoff/pasodoble_feq.toml`` on this database took 62 minutes
with six jobs and ended ``SIGNOFF FAIL``: 21 checks passed, eight failed.

===========  ================================================================
check        result
===========  ================================================================
slack        setup -40.9 ps at SS in func (6 endpoints, ``u_fft.engine_desc``
             to ``u_fft.load_word``), hold -7.6 ps at FF in func (39 SRAM
             write pins), hold -15.9 ps at FF in shift (48 endpoints)
electrical   156 pins over the 320 ps slew limit at SS, 15 ports that meet
             logic with no buffer
constrained  scan ports without a budget in func
routing      117 ``Rect Only`` markers at the north pins, ``ring_in_data[1]``
             open
lvs          ``ring_in_data[1]`` open
parasitics   ``ring_in_data[1]`` without parasitics
gatesim      the PHY enable rises after a core reset from some random starts
             (``core_reset``, ``link`` and ``registers`` runs), on both
             netlists
record       no ``runs/signoff.csv`` yet
===========  ================================================================

Passed: lock, size, structure, design, bench, crossings, coverage (99.5% of
lines, 98.5% of branches), equiv, placement, grid, corners, power (76.1 mW),
clocks, exceptions, sdc, macros, rtl, ir (1.0% worst drop), drc (no marker
beyond the 20 rules that stock blocks break), mutants (96.7%, control
95.0%) and goals. Utilization of the routed design was 52.1%.

The project's own checks on this database: the scan shift simulation passed
on ``build/flow/final.v`` (eight chains of 786 and 787 flops, the PHY enable
low at all 1,722 cycles), and the static drop at the PHY's supply pins was
6.40 mV (0.91%) on VDD and 7.00 mV (1.00%) on VSS, against 1.5%.

Setup and hold after extraction: r09
------------------------------------

A repair on the routed design with extracted parasitics read the same worst
figures as sign-off (setup -40.88 ps, hold -7.56 ps in func), so the flow now
ends with that repair (the ECO stages), followed by incremental global and
detailed routing. Run r09 was the func ECO on this run's routed database, with
the stage as committed in 0dcb664, on eight threads. Its first two tries
failed and changed the stage:

* Extraction in the same session dropped the router's patches, and the
  detailed route then found 14,589 nets broken. Extraction now runs in a
  session of its own (``flow/spef.tcl``).
* Cells that repair had resized stayed locked and overlapped their
  neighbours (``DPL-0033``). Only cells with their old master are locked now.

The third try read -40.88 ps and -7.56 ps, buffered 19 ports, added 46
buffers on 39 nets for slew, resized 8 cells for setup (+13.04 ps) and added
253 hold buffers (+5.01 ps), all with the parasitics of the unchanged nets.
355 nets were routed again. The detailed route went from 1,474 violations to
120 in eight iterations (about 25 minutes), against 117 before the ECO, and
then stopped at its connectivity check on ``ring_in_data[0]`` and
``ring_in_data[1]``, two nets of the north pins that this run left open or
marked and that now carry a port buffer. No database was written, so
sign-off has not judged the ECO. With the north pins of r08 the stage is
expected to meet no such pin, which is not yet shown.
