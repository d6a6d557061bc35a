top-signoff-2: the top signed off
=================================

The top of ``top-route-2``, after its shift-mode hold ECO, was run through
the whole sign-off with ``--record``, DRC included, on the views of the
partitions signed off in ``signoff-3``::

    SIGNOFF PASS gbe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every check of ``top-signoff-1`` that failed now passes. Lines from the
report::

    PASS  electrical   13 of 13 items passed, 139 s
    PASS  slack        36 of 36 items passed, 141 s
    PASS  crossings    7 of 7 items passed, 115 s
    PASS  ir           2 of 2 items passed, 1136 s
    PASS  lvs          7 of 7 items passed, 1711 s
    PASS  drc          3 of 3 items passed, 3192 s
            note: the deck ran on 264 of the die's 1320 windows; --seed draws others
    PASS  levels       2 of 2 items passed, 0 s

Figures
-------

======================  ============================  ============================
Figure                  top-signoff-1                 top-signoff-2
======================  ============================  ============================
setup slack, func       +81 ps SS                     +80 ps SS, +216 TT, +283 FF
hold slack, func        +12 ps FF                     +15 ps FF, +25 TT, +41 SS
hold slack, shift       -233 ps SS                    +15 ps FF
worst slew, SS          0.54 ns (299 pins over)       0.308 ns at a pass repeater
clock latency, skew     630 ps, 73 ps                 777 ps, 55 ps (SS)
port skew, clock slew   42.6 ps, 57.7 ps              25.2 ps, 37.7 ps
IR drop, VDD / VSS      2.83% / 2.92%                 0.83% / 1.20%
power, TT, workload     127.8 mW                      127.1 mW
placed cells            23,398                        23,356, utilization 66.5%
DRC                     not run                       0 on 264 windows
======================  ============================  ============================

The drop now peaks at the banks' centres (``u_bank1`` on VDD, ``u_bank2`` on
VSS), where the analysis feeds each bank's current. Added to the
partitions' own 0.30% and 0.17%, each rail stays under the 3% in all.

Notes
-----

* The worst slew, 0.308 ns at the input of ``pass_repeater_376``, is 12 ps
  under the limit. The pass wires' halves have little margin left.
* DRC judged a fifth of the die's windows, as the command draws them.
  Other draws (``--seed``) were not run.
* Figures that depend on the SRAMs rest on their typical-only view.
* Three mutants survive at the top: a merge priority term, bit 25 of the
  row counter and the ``test_mode`` bypass of the csr reset synchronizer.
  None changes a port in the bench (see the README's known weaknesses).
