====
Runs
====

Each row is one run of the flow or of sign-off. WNS and TNS are setup slack of
``core_clk`` at SS with the full constraints, at the last stage reached (from
sign-off where it ran); hold, overflow and DRC columns stay empty until the
stage that measures them. A record of each run that
decided something is linked from the first column.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - STREAMS
     - cells
     - area (um2)
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
   * - `r01 <r01_first_synthesis.rst>`_
     - 4d2a7d6
     - synthesis
     - 4
     - 79,489
     - 8,975
     -
     -
     -
     -
     -
   * - `r01 <r01_first_synthesis.rst>`_
     - 4d2a7d6
     - synthesis
     - 3
     - 75,432
     - 8,651
     -
     -
     -
     -
     -
   * - `r02 <r02_first_placement.rst>`_
     - b478c83
     - detailed placement
     - 3
     - 75,432
     - 28,374 (placed, with macros)
     - +26.95
     - 0
     -
     -
     -
   * - `r03 <r03_first_clock_tree.rst>`_
     - b478c83
     - global route (detailed route stopped)
     - 3
     - 75,432
     - 28,884 (after the tree, with macros)
     - -15.92
     - -0.056
     - -20.91
     - 0
     -
   * - `r04 <r04_first_full_pass.rst>`_
     - 8c006d5 and a3c7245's flow
     - detailed route (stopped, DRT-0206 at ``core_clk``)
     - 3
     - 80,891 after the tree
     - 28,890 (after the tree, with macros)
     - +10.00
     - 0
     - -2.64
     - 0
     - 117 router markers
   * - `r05 <r05_frozen_outline.rst>`_
     - a3c7245
     - GDS and whole sign-off (SIGNOFF FAIL, 21 passed, 8 failed)
     - 3
     - 81,293 placed
     - 28,941 (routed, with macros and taps)
     - -40.9
     - -0.120
     - -15.9
     - 0
     - 117 router markers, 0 beyond stock in KLayout
   * - r06
     - a3c7245 with ``core_clk`` on M4
     - global route (stopped, superseded by r05's pin finding)
     - 3
     -
     -
     - +10.64 after the tree
     - 0
     -
     -
     -
   * - `r07 <r07_north_pin_bars.rst>`_
     - 3112483
     - detailed route (stopped, DRT-0255 at ``core_clk``)
     - 3
     -
     -
     - +10.17
     - 0
     - -6.28
     - 0
     -
   * - `r08 <r07_north_pin_bars.rst>`_
     - e5d4a21's north pins on r07's global route
     - detailed route (complete, 8 iterations)
     - 3
     -
     -
     -
     -
     -
     - 0
     - 0 router markers
   * - `r09 <r05_frozen_outline.rst>`_
     - 0dcb664's func ECO on r05
     - ECO detailed route (stopped, DRT-0206 at two r05 north pins)
     - 3
     -
     -
     - +13.04 before its route
     -
     - +5.01 before its route
     -
     - 120 router markers
   * - `r10 <r10_eco_signoff.rst>`_
     - 3c18f89
     - GDS and whole sign-off (SIGNOFF FAIL, 20 passed)
     - 3
     - 82,761 placed
     - 29,070 (routed, with macros and taps)
     - +12.66
     - 0
     - +4.86
     - 0
     - 0 router markers
   * - `r11 <r11_signoff_pass.rst>`_
     - e5ae70a
     - GDS and whole sign-off (SIGNOFF PASS, 28 passed)
     - 3
     - 82,761 placed
     - 29,070 (routed, with macros and taps)
     - +12.66
     - 0
     - +4.86
     - 0
     - 0 router markers, 0 judged DRC
   * - `r12 <r12_eco_retry.rst>`_
     - 10e06e5 (ECO retry), from r11's build
     - GDS (ECO stages and later again) and whole sign-off (SIGNOFF PASS, 29 passed)
     - 3
     - 82,761 placed
     - 29,070 (routed, with macros and taps)
     - +12.66
     - 0
     - +4.86
     - 0
     - 0 router markers
   * - `r13 <r13_rehearsal.rst>`_
     - 84d02e9 (flow), 6a978f5 (sign-off)
     - GDS and whole sign-off (SIGNOFF FAIL: slack, clocks, gatesim)
     - 3
     - 76,411 synthesized
     - 29,106 (routed, with macros and taps)
     - +9.31
     - 0
     - -7.21
     - 0
     - 0 router markers
   * - `r14 <r14_stream_field.rst>`_
     - 9fba90f
     - func ECO (stopped; two FFT banks face away from their readers)
     - 3
     - 75,559 synthesized
     -
     - +10.10 (global route)
     - 0
     - +5.05 (global route)
     - 0
     - 0 router markers
   * - `r15 <r15_closing.rst>`_
     - 414c1e9
     - GDS and whole sign-off (SIGNOFF FAIL: clocks, one clock pin at 61.70 ps)
     - 3
     - 76,411 synthesized
     - 29,094 (routed, with macros and taps)
     - +9.95
     - 0
     - +3.30
     - 0
     - 0 router markers
   * - `r16 <r17_closing.rst>`_
     - 11e8576
     - GDS from an empty build and whole sign-off (SIGNOFF FAIL: only the clock-slew pending row, now met)
     - 3
     - 76,411 synthesized
     - 29,094 (routed, with macros and taps)
     - +9.95
     - 0
     - +2.76
     - 0
     - 0 router markers
   * - `r17 <r17_closing.rst>`_
     - e8ecc98
     - whole sign-off with the record on r16's database (SIGNOFF PASS)
     - 3
     - 76,411 synthesized
     - 29,094 (routed, with macros and taps)
     - +9.95
     - 0
     - +2.76
     - 0
     - 0 router markers
   * - `r18 <r17_closing.rst>`_
     - 8d979b7
     - release run on r17's database (SIGNOFF PASS with --release: release 1.0)
     - 3
     - 76,411 synthesized
     - 29,094 (routed, with macros and taps)
     - +9.95
     - 0
     - +2.76
     - 0
     - 0 router markers
   * - `r19 <r19_release_1_1.rst>`_
     - e5ae70a (r11's flow inputs), from an empty build
     - finish (to read r11's clock tree and timing again)
     - 3
     - 82,761 placed
     - 29,070 (routed, with macros and taps)
     -
     -
     - +16.86 (``wt_data``, FF)
     - 0
     -
   * - `r20 <r19_release_1_1.rst>`_
     - before 8724c40 (one round), on r18's build
     - hold ECO, one round (seven SRAM inputs fell under 6 ps)
     - 3
     - 83,008 routed
     - 29,094 (routed, with macros and taps)
     - +9.95
     - 0
     - -1.68
     - 0
     - 0 router markers
   * - `r21 <r19_release_1_1.rst>`_
     - 8724c40, on r18's build
     - hold ECO, three rounds, 173 delay cells
     - 3
     - 83,023 routed
     - 29,094 (routed, with macros and taps)
     - +9.95
     - 0
     - +7.02
     - 0
     - 0 router markers
   * - `r22 <r19_release_1_1.rst>`_
     - 8724c40, on r21's build
     - release 1.1 record run: whole sign-off with the record (SIGNOFF PASS)
     - 3
     - 83,023 routed
     - 29,094 (routed, with macros and taps)
     - +9.95
     - 0
     - +7.02
     - 0
     - 0 router markers
   * - `r23 <r19_release_1_1.rst>`_
     - 244188d, on r22's build
     - release run of r22's database (SIGNOFF PASS with --release: release 1.1)
     - 3
     - 83,023 routed
     - 29,094 (routed, with macros and taps)
     - +9.95
     - 0
     - +7.02
     - 0
     - 0 router markers
   * - `r24 <r24_release_1_rebuild.rst>`_
     - bbfc580, clean clone, empty build
     - release 1.x rebuilt at the head: make gds, hold ECO, make signoff release=1.1 (SIGNOFF PASS, the record 16 of 16); stage keys changed: all 18 of the 1.0 flow, 15 of the hold ECO's 16; databases equal to r23's
     - 3
     - 83,023 routed
     - 29,094 (routed, with macros and taps)
     - +9.95
     - 0
     - +7.02
     - 0
     - 0 router markers
   * - `r25 <r25_feq4_first_pass.rst>`_
     - bbfc580 (flow), d6f7ae1 (sign-off)
     - four-stream derivative, first full pass to GDS and sign-off (SIGNOFF FAIL: electrical, goals, record)
     - 4
     - 79,754 synthesized, 86,617 routed
     - 33,769 (routed, with macros and taps)
     - +16.76
     - 0
     - +2.78
     - 0
     - 0 router markers
   * - `r26 <r24_release_1_rebuild.rst>`_
     - 244188d, clean clone, empty build
     - release 1.1 rebuilt from its commit: make gds and the hold ECO; 1.0 databases and the ECO's DEF, netlist and SPEF equal r24's; no sign-off
     - 3
     - 83,023 routed
     - 29,094 (routed, with macros and taps)
     -
     -
     -
     - 0
     - 0 router markers
   * - `r27 <r29_feq4_closing.rst>`_
     - d2bc3f7, scratch folders on r25's databases
     - trials for the derivative's closure: one-corner hold tables, the new ECO from r25's detailed route (hold +6.113 ps at FF, setup +19.35 ps), banks 0 and 1 facing west to detailed placement, the clock port buffer at the tree stage, the Vt swap check failing on r25's database
     - 4
     - 86,617 routed (r25)
     -
     - +19.35
     -
     - +6.11
     - 0
     -
   * - `r28 <r29_feq4_closing.rst>`_
     - b47ec44, clean clone, empty build; Vt swap again at 85861ee
     - release 1.x rebuilt: make gds, the hold ECO and make signoff release=1.1; every 1.0 database equal to r24's; SIGNOFF PASS (30 passed), record 18 of 18 equal to r22's; 27 of 27 steps
     - 3
     - 83,023 routed
     - 29,094 (routed, with macros and taps)
     - +9.95
     - 0
     - +7.02
     - 0
     - 0 router markers
   * - `r29 <r29_feq4_closing.rst>`_
     - b47ec44 (flow from empty), 85861ee (Vt swap stage and sign-off with --record)
     - derivative's closing run: SIGNOFF FAIL only on the three pending rows of r25 that nothing failed under; with them removed, SIGNOFF PASS (29 passed) on the same build; slew, hold and outline goals pass; 15 of 16 steps
     - 4
     - 79,754 synthesized, 89,199 routed
     - 33,953 (routed, with macros and taps)
     - +11.70
     - 0
     - +7.87
     - 0
     - 0 router markers
