Runs
====

One row per layout run that decided something. Setup slack is at SS with the
derates and uncertainties of the functional SDC, hold slack at FF. Clocks
are ideal before the clock tree. Each run has a record of the same name in
this folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area
   * - place-1
     - trie_bank
     - detailed placement
     - +205.8
     - 0
     - +2.0
     - not routed
     - not run
     - core 184.0 x 56.2 um, 51.9%
   * - place-1
     - aggregator
     - detailed placement
     - +163.3
     - 0
     - +5.4
     - not routed
     - not run
     - core 117.9 x 270.0 um, 49.9%
   * - place-1
     - gbe_top
     - detailed placement
     - -163.3
     - not read
     - -2.9
     - not routed
     - not run
     - core 386.2 x 321.8 um
