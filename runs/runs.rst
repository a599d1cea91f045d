Runs
====

One row for each run that decided something. Timing is at SS; before the
clock tree it uses placement parasitics and ideal clocks.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - width 24, first placement
     - 5d317a8 (RTL of 15:38)
     - detailed placement
     - -224.3
     - -66.75
     - +3.2
     - 0
     - not run
     - 15,359 (synthesis)
     - 2026-12-21-first-placement
   * - width 24, second placement
     - uncommitted RTL of 16:45
     - detailed placement
     - -269.3
     - -102.9
     - +11.3
     - 0
     - not run
     - 14,709 (synthesis)
     - 2026-12-21-first-placement
   * - widths 16 to 28, synthesis only
     - d9553ec
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 14,059 to 14,832
     - 2026-12-21-slice-width
