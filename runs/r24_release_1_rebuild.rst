=====================================
r24: release 1.x rebuilt at the head
=====================================

The derivative needed settings in files that release 1.x shares: the define
``FEQ_STREAMS`` in the top, the build folder ``FLOW_DIR`` in every flow
script, and ``FLOORPLAN_CELL_AREA``, ``FLOORPLAN_ENGINE_GAP`` and
``FLOORPLAN_BUFFER_ORDER`` in the floorplan (commits 6a9c9aa and bbfc580).
Each defaults to release 1.x's value or leaves its code path as it was. Run
r24 rebuilt release 1.x from an empty build in a clean clone of bbfc580,
eight threads, beside run r25:

.. code-block:: text

   make gds && make hold-eco && make signoff release=1.1

Stage keys
----------

Every key of the 1.0 flow changed (18 of 18), since every flow script now
reads ``FLOW_DIR`` and the synthesis sources hold the define. Of the hold
ECO's 16 keys, 15 changed: their inputs include the flow's SPEF, whose
``*DATE`` line differs, and the databases of the rounds before.

Results against release 1.1's build
-----------------------------------

The build of r23 (release 1.1 at 244188d, on r22's databases) was compared
file by file.

===========================================  ==========================================
file                                         against r23
===========================================  ==========================================
``synth.v``                                  equal but for the source line and path
                                             in its ``src`` attributes
floorplan to global route, 11 databases      equal byte for byte
``detail_route.odb``                         equal
``detail_route.spef``                        equal but for its ``*DATE`` line
``eco_func``, ``eco``, ``clock_slew``,        equal byte for byte; the func ECO met
``vt_swap``, ``final`` databases             DRT-1231 and routed in its retry, as in r22
1.0 ``final.v``                              equal
1.0 ``final.gds``                            equal but for the time stamp in its header
1.1 ``final.def``, ``final.v``               equal
1.1 ``final.spef``                           equal but for its ``*DATE`` line
1.1 ``final.odb``                            same size, other bytes; its DEF, netlist and
                                             SPEF are equal
1.1 ``final.gds``                            equal but for the time stamp in its header
===========================================  ==========================================

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS pasodoble_feq-1.1: 30 passed; not applicable: lock, antenna, levels, faults

The lock check has nothing to compare in a clone that has no lock folder
beside it; in the working tree the three configurations pass ``--only
lock``. The record check found all 16 recorded figures equal to r22's, and
the report's other figures equal r23's:

========================  ==============  ==============
figure                    r23 (244188d)   r24 (bbfc580)
========================  ==============  ==============
cells, synthesized        76,411          76,411
cells, placed             83,023          83,023
cells added by the ECO    173             173
cell area (um2)           10,343.96       10,343.96
wire length (um)          644,177.4       644,177.4
setup, func SS (ps)       +9.949          +9.949
hold, FF (ps)             +7.020          +7.020
hold, SS (ps)             +18.513         +18.513
power (mW)                76.088          76.088
========================  ==============  ==============

``make signoff release=1.1`` counted 27 steps passed and none failed, the
sign-off run and the 26 project steps of r22, the hand-off views, their
abstract check and the timing-model check among them. The whole command took
2 h 57 min: the 1.0 flow 83 minutes, the hold ECO 44 and the sign-off with
its steps 51, beside r25 on six threads.

Run r26 then built release 1.1 from its own commit: ``make gds && make
hold-eco`` from an empty build in a clean clone of 244188d, eight threads,
alone, in 2 h 16 min. Every database of the 1.0 flow, the 1.0 netlist and
the hold ECO's DEF and netlist equal r24's (and so r23's), the ECO's SPEF
differs only in its ``*DATE`` line and its GDS only in the header's time
stamp. Its stage keys from the grid on equal r23's; the synthesis and
floorplan keys differ, since the netlist's ``src`` attributes hold the
clone's path. No sign-off was run on r26, whose layout is r24's.
