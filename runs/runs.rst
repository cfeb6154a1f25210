====
Runs
====

Each row is one run of the flow or of sign-off. WNS and TNS are setup slack of
``core_clk`` at SS with the full constraints; hold, overflow and DRC columns
stay empty until the stage that measures them. A record of each run that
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
