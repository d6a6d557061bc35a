eco-timing-1: the top's hold ECO sees sign-off's timing
========================================================

The hold ECO on the routed top of ``top-route-2`` opened with a shift-mode
hold WNS of -229.2 ps, where sign-off read -1.7 ps on the same layout. All
runs below are on a copy of the top's work tree in ``build/h-eco``, on 4
threads pinned to CPUs 10 to 13, with the make call of ``eco-gbe_top``. The
real top was not rebuilt.

The path and its cause
----------------------

The -229.2 ps path runs from ``u_csr_core.core_in_reset`` (``clk``) to
``u_csr_front.u_core_reset_sync.first_stage`` (``csr_clk``) at SS, the same
crossing that sign-off read at -1.7 ps at FF. The old session extracted the
routed wires but never read them into the timer, which takes an extraction
only through a SPEF file. It therefore timed the layout with no wire at all.
The ``clk`` tree, with its long and heavily loaded nets, then reached the
launching flop at 406 ps, while the 22 delay buffers at the ``csr_clk``
root, which drive short nets, still brought the capturing flop to 800 ps.
The repair itself estimated wires from the placement and started from
+4.2 ps on another endpoint, a third view.

Three smaller differences to sign-off showed once the wires were read:

* The router's own extraction gives about 8% more capacitance than
  OpenROAD's with the same rules. On its wires, shift hold at SS read 6 ps
  high on the crossing before the repair and 14 ps high on the ``rst_n``
  input after it.
* The old session loaded the slow and fast corners together and read the
  SDC once, so each port budget counted from a register chosen over both
  corners. Sign-off picks one near each corner's own mean arrival.
* The old session timed shift mode only, so the repair could not see func
  setup, and it left out the typical corner.

The fix
-------

The ECO now times the database on a SPEF that OpenROAD extracts from its
DEF with the kit's rules and via resistance, as sign-off does. The two
files agree to the last digit on this layout. Without the kit's via values,
which the technology LEF lacks, OpenROAD reads a quarter less resistance. It reads each corner's
libraries with the partitions' views of that corner, times func and shift
at SS, TT and FF as six modes of their own, reads the SDC of each after the
built tree, and reads the SPEF again after the SDCs. It prints a table
before the repair and another on a new extraction after it. The repair now
sees every mode and corner, so a hold buffer cannot spend func setup
unseen.

Before and after
----------------

Worst slack in ps at registers and partition pins, on the router's
database before the ECO (``5_route_pre_eco.odb``). The old session had no
typical corner and no func mode.

=====  ======  ============  ============  ============  ===========  ===========  ===========
Mode   Corner  Setup, old    Setup, new    Setup,        Hold, old    Hold, new    Hold,
                                           sign-off                                sign-off
=====  ======  ============  ============  ============  ===========  ===========  ===========
func   SS      not timed     79.6          79.8          not timed    38.0         37.9
func   TT      not timed     216.0         215.6         not timed    23.1         23.0
func   FF      not timed     283.0         283.3         not timed    13.5         13.5
shift  SS      4109.2        4030.5        4030.0        -229.2       15.1         15.1
shift  TT      not timed     4344.5        4344.3        not timed    4.3          4.2
shift  FF      4558.4        4517.1        4516.8        -127.6       -1.6         -1.7
=====  ======  ============  ============  ============  ===========  ===========  ===========

The new session's lines::

    ECO before: shift  SS         4030.5      15.1        4244.3         96.7
    ECO before: shift  TT         4344.5       4.3        4486.4         61.9
    ECO before: shift  FF         4517.1      -1.6        4616.2         41.1

The sign-off figures are from ``signoff run --only slack`` on a copy of the
configuration whose DEF is the one of ``5_route_pre_eco.odb``; they read
the same -1.7 ps as ``top-route-2``.

With the right view the repair found 13 ends under the 15 ps margin and
inserted 13 hold buffers, against 49 buffers on 12 ends in the old session.
Left to its default, the router's hold repair also pads ends that already
meet the margin: on the same view it inserted 596 buffers, resized 713
cells and took func setup at SS from 79.6 to 34.6 ps. The make rule
therefore gives it an option of its own that stops this (see the tools
README). The ECO's detailed route ended with no violation.

After the ECO, on a new extraction, next to sign-off on a DEF of the
repaired database and next to the committed layout of ``top-signoff-2``
(the old ECO):

=====  ======  ==========  ==========  ==========  ==========  ===============
Mode   Corner  Setup, ECO  Setup,      Hold, ECO   Hold,       Hold, old ECO
                           sign-off                sign-off    (sign-off)
=====  ======  ==========  ==========  ==========  ==========  ===============
func   SS      79.6        79.8        40.9        40.9        40.9
func   TT      216.0       215.6       26.0        26.0        24.8
func   FF      283.0       283.3       15.4        15.4        14.6
shift  SS      4030.5      4030.0      40.9        40.9        40.9
shift  TT      4344.5      4344.3      26.0        26.0        24.8
shift  FF      4517.1      4516.8      15.4        15.4        14.6
=====  ======  ==========  ==========  ==========  ==========  ===============

The old ECO left shift setup at SS 33 ps lower (3997.0 ps at sign-off) and
hold at FF under its own 15 ps margin. Sign-off's slack check passed on the
repaired copy (36 of 36 items).

Open points
-----------

* Output ports still read worse in the ECO than at sign-off: setup at SS
  26.9 against 101.5 ps, hold at SS 96.7 against 114.8 ps. The router's
  timer takes an output's ``-reference_pin`` as a capture clock, with its
  early arrival and reconvergence credit, where sign-off takes the pin's
  late arrival. No SDC or session setting was found that changes this, so
  the table shows output ports in columns of their own. The repair is only
  more careful on those paths.
* The reference registers of a corner are chosen over every corner whose
  SDC was already read. This moved no register-side figure by more than
  0.5 ps here.
* Sign-off reads sequential Liberty with the clock gates' ``when`` condition
  removed. The session reads the kit's files as they are, and no figure
  differed for it on this layout, which was not checked further.
* Only sign-off's slack check ran on the repaired copy. Electrical, routing
  and DRC of the new ECO were not run, and neither was ``eco-gbe_top``
  itself on ``build/gbe_top``.
* ``eco.tcl``, the new ECO scripts and ``config.mk`` of the top are hashed
  into the top's floorplan inputs, so the next ``make gds-gbe_top``
  restarts the top from its floorplan. The partitions are not affected.
