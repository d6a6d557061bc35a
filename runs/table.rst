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
   * - route-1
     - trie_bank
     - fill cells
     - +169.4
     - 0
     - +7.3
     - 0
     - router 0, deck not run
     - cells 2,786 um2
   * - route-1
     - aggregator
     - fill cells
     - +54.8
     - 0
     - +5.1
     - 0
     - router 0, deck not run
     - cells 6,049 um2
   * - route-2
     - trie_bank
     - GDS, whole sign-off run
     - +343.5
     - 0
     - +9.5
     - 0
     - 0
     - cells 2,752 um2, 54.4%
   * - route-2
     - aggregator
     - GDS, whole sign-off run
     - +56.6
     - 0
     - +4.9
     - 0
     - 0
     - cells 5,748 um2, 54.1%
   * - top-place-2
     - gbe_top
     - detailed placement
     - -115.9
     - -287.5
     - -2.6
     - 0 (trial route)
     - not routed
     - core 386.2 x 321.8 um, 14,434 cells, 2,568 um2
   * - top-route-1
     - gbe_top
     - detailed route, GDS
     - +81.3 (sign-off, SS)
     - 0 (func)
     - -10.5 (TT), -233.0 (shift, SS)
     - 0
     - 0 (router), drc not finished
     - 23,398 cells, 3,470 um2
   * - signoff-1
     - trie_bank
     - whole sign-off, FAIL on bookkeeping rows only
     - +343.5
     - 0
     - +9.5
     - 0
     - 0
     - die 188.352 x 60.480 um, 54.4%
   * - signoff-1
     - aggregator
     - whole sign-off, FAIL on bookkeeping rows only
     - +56.6
     - 0
     - +4.9
     - 0
     - 0
     - die 122.256 x 274.320 um, 54.1%
   * - top-signoff-1
     - gbe_top
     - sign-off without DRC, FAIL
     - +81.3
     - 0
     - +11.6 (func), -233.0 (shift)
     - 0
     - not run
     - die 390.528 x 326.160 um, 66.6%
   * - signoff-2
     - trie_bank
     - whole sign-off, PASS
     - +343.5
     - 0
     - +9.5
     - 0
     - 0
     - die 188.352 x 60.480 um, 54.4%
   * - signoff-2
     - aggregator
     - whole sign-off, PASS
     - +56.6
     - 0
     - +4.9
     - 0
     - 0
     - die 122.256 x 274.320 um, 54.1%
   * - route-3
     - aggregator
     - GDS, hand-off views
     - +143.3
     - 0
     - +11.9
     - 0
     - 0 (router)
     - cells 5,704 um2
   * - signoff-3
     - trie_bank
     - whole sign-off, PASS
     - +343.5
     - 0
     - +9.5
     - 0
     - 0
     - die 188.352 x 60.480 um, 54.4%
   * - signoff-3
     - aggregator
     - whole sign-off, PASS
     - +147.7
     - 0
     - +8.0
     - 0
     - 0
     - die 122.256 x 274.320 um, 53.9%
   * - top-route-2
     - gbe_top
     - detailed route, hold ECO, GDS
     - +59.6
     - 0
     - +15.2
     - 0
     - 0 (router)
     - 23,356 cells, 3,305 um2
   * - top-signoff-2
     - gbe_top
     - whole sign-off, PASS
     - +79.8
     - 0
     - +14.6
     - 0
     - 0
     - die 390.528 x 326.160 um, 66.5%
   * - rebuild-1
     - all levels
     - make signoff from a clean checkout, PASS
     - +79.8 (top)
     - 0
     - +14.6 (top)
     - 0
     - 0
     - DEF equal to the signed-off layouts
   * - release-1
     - trie_bank
     - whole sign-off with the release bars, PASS
     - +343.5
     - 0
     - +9.5
     - 0
     - 0
     - die 188.352 x 60.480 um
   * - release-1
     - aggregator
     - whole sign-off with the release bars, PASS
     - +147.7
     - 0
     - +8.0
     - 0
     - 0
     - die 122.256 x 274.320 um
   * - release-1
     - gbe_top
     - ECO timed as sign-off (``eco-timing-1``), whole sign-off with the release bars, PASS
     - +79.8
     - 0
     - +15.4
     - 0
     - 0
     - 23,320 cells
   * - final-route-1
     - gbe_top, final revision
     - detailed route, hold and slew ECO, GDS
     - +54.5 (ECO table)
     - 0
     - +15.1 (ECO table)
     - 131 at global route, 0 after detailed route
     - 0 (router)
     - 31,359 cells
   * - final-signoff-1
     - gbe_top, final revision
     - whole sign-off, PASS, outline and pins frozen to the base
     - +54.8
     - 0
     - +15.1
     - 0
     - 0
     - 31,359 cells, die 390.528 x 326.160 um
   * - release-1.0
     - all four levels, both revisions
     - make signoff RELEASE=1 in a clean checkout with an empty build folder, SIGNOFF PASS at every level
     - +343.5, +147.7, +79.8, +54.8
     - 0
     - +9.5, +8.0, +15.4, +15.1
     - 0
     - 0
     - DEF of every level equal to the signed-off layouts
   * - hold-causes-1
     - all base levels
     - release 1.0's clock tree again, database before repair
     - 
     - 
     - 
     - 
     - 
     - 7,855, 272 and 903 ends under the 15 ps hold margin after the tree
   * - fix-scan-order-1
     - aggregator
     - detailed route, release 1.0's cell lists, chains reordered
     - +87.2
     - 0
     - 
     - 0
     - not run
     - 22,917 cells, 1,065 hold buffers (release 1.0: 30,943 and 8,871)
   * - fix-setup-aim-1
     - aggregator, gbe_top
     - detailed route, setup aim 150 ps and 80 ps
     - +200.7, +108.5
     - 0
     - +14.2, +16.6
     - 0
     - not run
     - 22,710 and 20,389 cells
   * - fix-pass-clocks-1
     - gbe_top
     - whole sign-off, north pass stage 15 to 40 ps late; withdrawn
     - 
     - 0
     - 
     - 0
     - not reached
     - port skew 68.9 ps at SS, over 62.5 ps
   * - recovery-1
     - all four levels, both revisions
     - whole sign-off with --record in the working tree; the final top every check but DRC and LVS
     - +381.9, +185.8, +161.6, +117.5
     - 0
     - +8.8, +7.0, +15.4, +15.3
     - 0
     - 0 on the drawn windows of the base levels
     - 101,254 cells over all base levels, 108,386 final (release 1.0: 117,819 and 125,858)
   * - release-1.1
     - all four levels, both revisions
     - make release from a clean checkout of c9412f2: whole sign-off with --release, own checks, hand-off, second DRC draw of both tops; the final top then mended (supply pins) and signed off again in the working tree
     - +381.9, +185.8, +161.6, +117.5
     - 0
     - +8.8, +7.0, +15.4, +15.3
     - 0
     - 0 on the drawn windows, tops drawn twice
     - 101,254 cells over all base levels, 108,386 final
   * - release-1.1.1
     - all four levels, both revisions
     - make release from a clean checkout of 726b5b9, beside the locked limits: whole sign-off with --release, own checks, hand-off, second DRC draw of both tops; the final top's supply pins mended
     - +381.9, +185.8, +161.6, +117.5
     - 0
     - +8.8, +7.0, +15.4, +15.3
     - 0
     - 0 on the drawn windows, tops drawn twice
     - 101,254 cells over all base levels, 108,386 final
   * - spares-1
     - all four levels, both revisions
     - whole sign-off with --record in the working tree of every level laid out with spare clusters and the revision tie cells
     - +388.4, +244.1, +162.7, +121.9
     - 0
     - +9.4, +8.2, +15.1, +15.1
     - 0
     - 0 on the drawn windows of every level
     - 103,787 cells over all base levels, 110,849 final, spares included
   * - eco-rehearsal-1
     - gbe_top, both revisions
     - metal-only ECO of the revision field on the working tree's routed tops; frozen, equiv, rtl, timing, lvs and drc with --only
     - +162.7, +121.9
     - 0
     - +15.1, +15.1
     - 0
     - base: 0 on the drawn windows; final: not run, stopped after 18 of 264 windows
     - 0 cells changed; 2 and 4 nets rerouted; only metal and via layers differ
   * - ingress-reset-1
     - gbe_top, both revisions; partitions signed off again, unchanged
     - both tops laid out again with the ingress ready rule, the reset flag order and the reset synchronizer's bypass cells; whole sign-off with --record of every level (a first layout failed crossings and was laid out again)
     - +388.4, +244.1, +168.4, +128.7
     - 0
     - +9.4, +8.2, +15.4, +15.2
     - 0
     - 0 on the drawn windows of every level
     - 104,105 cells over all base levels, 110,913 final, spares included
   * - one-bank-order-1
     - gbe_top, both revisions
     - no layout; whole sign-off with --record of both tops on the layouts of ingress-reset-1, after the bench's one-bank load gained the hot keys in turn over every row (final revision 98.44%, listed as a miss)
     - +168.4, +128.7
     - 0
     - +15.4, +15.2
     - 0
     - 0 on the drawn windows of both tops
     - 104,105 cells over all base levels, 110,913 final, spares included
