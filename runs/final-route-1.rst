final-route-1: the final top from the base top's floorplan
============================================================

The final top was laid out by ``make gds-final`` from the patched copy in
``build/final``, four times as the key cache patch and the top's ECO
changed. Each run restarted from the floorplan and read the partitions'
views in their own folders, which ``make final-views-check`` found equal
to the ones that the base top was built on. Every pin was placed from the
base top's pin placement before the pin placer ran, which then found no
pin to place.

.. list-table::
   :header-rows: 1

   * - Layout
     - Patch
     - Top flops a chain
     - Setup WNS, SS (ps)
     - Hold WNS, FF (ps)
     - Slew violations
   * - 1
     - first patch, hit queue of 13 words of 189 bits, merge stage 3
     - 628 (over the 600 of the specification)
     - +67.0
     - +14.8
     - 3
   * - 2
     - hits into merge stage 2, no fill register
     - 594
     - +54.5
     - +15.1
     - 1 (321.05 ps at a north pass stage D pin, limit 320)
   * - 3
     - same, ECO adds ``repair_design -slew_margin 2``
     - 594
     - +54.5
     - +15.1
     - 1 (320.00 ps); the pass nets are kept from repair
   * - 4
     - same, ECO upsizes a pass repeater within 2% of the limit
     - 594
     - +54.5
     - +15.1
     - 0

The figures are those of the ECO's own table after its repair, which times
the layout as sign-off does (``eco-timing-1``). Layout 4 is the one signed
off. Its ECO opened at -31.9 ps of shift-mode hold at SS and inserted 20
hold buffers, and it upsized ``pass_repeater_419`` from ``BUFx4`` to
``BUFx6f``. The base top has no pass wire within 2% of the limit: rebuilt
with the same ECO, its DEF came out equal to the signed-off one.

Synthesis gave 15,756 cells (15,691 without buffers and ties), 6,599 of
them registers, against 10,861 and 4,247 in the base. Placed, the top holds
31,359 cells, of which 2,187 registers and cells sit in the key cache's
fence in the west strip. Global routing ended with 131 overflowed
resources (12 in the base), detailed routing with no violation. The
chains 0 to 10 hold 594 flops each and chain 11 holds 61 (``make
scan-check-final``: all 64 chains shift their pattern after exactly their
length). The four-state check of the final RTL passed (``make
xcheck-final``).

Not judged here: the layout was not stopped at placement or global route
for a review of its own, since the base's settings carried over and every
run reached a clean detailed route in about fifteen minutes.
