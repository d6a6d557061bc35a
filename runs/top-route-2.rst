top-route-2: the top with pass repeaters, balanced clocks and a stronger grid
============================================================================

The top was laid out again from its floorplan with the new aggregator of
``route-3`` and these changes, each against a miss of ``top-signoff-1``:

* each pass wire is repeated once by a ``BUFx4`` in the middle channel
  under the band (slew),
* the ``csr_clk`` root is delayed by a buffer chain until its registers are
  clocked with the ``clk`` registers, and shift-mode hold is repaired after
  the tree and again by ECO after routing (shift hold),
* chain 11 no longer ends on a crossing's source, and chain 11's scan pins
  are timed against ``csr_clk`` in func mode (crossings),
* an M7 pair on the bank column's centre line and M8 and M9 straps 2 um
  wide, M8 at 10.8 um (IR),
* one tie cell for each constant output (LVS).

Routing the repeaters
---------------------

With the repeaters spread over all 24 rows of the channel, detailed routing
stood at 41,416 M6 shorts in its fourth round and was stopped. The two
halves of neighbouring wires then ran side by side across the channel
height, and the wires that found no M7 track in the band came into the
channel from its ends on M6. With the repeaters in seven adjacent rows
between two M6 straps the router still stood at 32,531 violations (27,487
M6 shorts) after four rounds. Long nets were kept on M5 to M7, so M6 was
their one horizontal layer in the channels. With M4 allowed as well, the
same layout routed with no violation::

    [INFO DRT-0199]   Number of violations = 0.

Clock trees and hold
--------------------

The first routed layout met every check of slack and electrical, but the
north pass stage's gated subtree arrived 86 ps after the mean of the port
registers (limit 62.5 ps) and 33 of its clock pins had 62.7 ps of slew at
TT (limit 60 ps). With a slew aim of 35 ps in place of 45 ps both passed.
The last layout has 22 delay buffers at the ``csr_clk`` root::

    Clock balance: 22 buffers at the csr_clk root, mean arrival clk 751.6 ps, csr_clk 772.2 ps at SS
    Shift hold: hold WNS -90.8 ps before repair
    Shift hold: hold WNS 15.0 ps, setup WNS 3876.0 ps after repair

Sign-off then read one shift-mode hold miss of 1.7 ps at FF, from
``u_csr_core.core_in_reset`` to the front end's synchronizer. The ECO on the
routed database put 49 hold buffers on 12 endpoints and routed clean::

    ECO before (gbe_top.shift.sdc): setup WNS 4109.2 ps, TNS 0.0 ps, hold WNS -229.2 ps, slew violations 0
    ECO after (gbe_top.shift.sdc): setup WNS 3962.6 ps, TNS 0.0 ps, hold WNS 15.0 ps, slew violations 0

The session's report before repair (-229.2 ps) disagrees with its own
repair, which starts from +4.2 ps at ``u_reset.u_core_sync.u_sync.first_stage``,
and with sign-off's -1.7 ps. The path behind the -229.2 ps was not found.

Results
-------

=====================  ============  ============
Figure                 top-route-1   top-route-2
=====================  ============  ============
flow setup WNS, route  +68.3 ps      +59.6 ps
flow hold WNS, route   +13.4 ps      +15.2 ps
router violations      0             0
cells                  23,398        23,356
cell area              3,470 um2     3,305 um2
pass slew, SS          0.54 ns       within limit
shift hold, SS         -233 ps       met
IR drop, VDD / VSS     2.83 / 2.92%  0.77 / 0.82%
=====================  ============  ============

The flow's figures are at SS for setup and FF for hold, with the scan enable
free. The slew, hold and IR figures of the new layout are those of
sign-off runs by check on this layout, before and after the ECO. The whole
run is ``top-signoff-2``.
