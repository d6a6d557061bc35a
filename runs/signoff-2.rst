signoff-2: partitions signed off, and flat timing
=================================================

After the stale pending rows were removed and the workload's new figure was
recorded (``signoff-1``), both partitions were run through the whole
sign-off again on the same layouts of ``route-2``::

    SIGNOFF PASS trie_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS aggregator: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The figures equal those of ``signoff-1`` within the record check's 2%.

Flat timing
-----------

``make flat-timing`` then linked the three levels' final netlists from
these runs and ``top-signoff-1``, annotated each level with its own
extraction (``read_spef -path`` for every partition instance), read the
top's SDC as after its clock tree, and timed each mode at SS and FF with
propagated clocks:

=====  ======  ==========  ==========
Mode   Corner  Setup WNS   Hold WNS
=====  ======  ==========  ==========
func   SS      +56.6 ps    +37.1 ps
func   FF      +265.5 ps   +11.6 ps
shift  SS      +4289.2 ps  -233.0 ps
shift  FF      +4623.4 ps  -137.1 ps
=====  ======  ==========  ==========

The worst setup path is inside the aggregator (``u_accum.r2_payload`` to
``u_accum.r3_value``), as in its own run. The shift-mode hold misses are the
register-port crossings that the top's sign-off also fails
(``top-signoff-1``). A first version of the script read the top's SDC as
before the clock tree, so that every port budget counted from an ideal
clock, and it reported -519 ps on ``scan_out``. It now sets the clock tree
as built before reading the SDC, as sign-off does.

Not run: the typical corner in the flat check, and DRC of the top.
