eco-rehearsal-1: the revision field set in metal and vias alone
================================================================

The metal-only ECO stage (``make eco-<name>``, integration notes, section
Spare cells and metal-only changes) was rehearsed on both tops: the base
top, which reads revision 0, was set to read revision 1, and the final top,
which reads revision 1, was set to read revision 2, each in a build folder
of its own. This is no release. The final top already reads revision 1 as
the interface document states, so its rehearsal takes the next value.

Release 1.2 has not been made yet, so both rehearsals start from the
working tree's routed tops (``spares-1``: the base top of commit
``efec318``, the final top of commit ``dd8dd8e``), the layouts that release
1.2 is to repeat, copied by the stage into ``build/eco/<name>/base``.

Runs
----

On 2026-12-26, in the working copy, with the ECO rules of commit
``dd8dd8e``:

* ``make eco-revision_base`` and ``make eco-revision_final``: the RTL
  patch (``eco/rehearsal/revision_base.patch``: ``REVISION`` 0 to 1;
  ``revision_final.patch``, applied after the key cache: 1 to 2), synthesis
  of the changed top, the change script (``eco/rehearsal/<name>.tcl``,
  ``eco::set_revision``) on the release's routed database, incremental
  global and detailed routing of the touched nets, the final report, the
  GDS merge, the views and the layer comparison.
* ``signoff run signoff/eco_<name>.toml --only
  frozen,equiv,rtl,timing,lvs,drc -j 4``, own ``--out`` in
  ``build/signoff-eco/<name>``.
* ``signoff run signoff/eco_<name>.toml --only bench``, to show the bench
  failing on the rehearsal's RTL.

What changed
------------

========================================  ==============================  ==============================
Figure                                    base top, revision 0 to 1       final top, revision 1 to 2
========================================  ==============================  ==============================
revision bits changed                     bit 0                           bits 0 and 1
pins moved to the other tie cell          2 (``A2``, ``A3`` of one        3 (``B2``, ``B3`` of an
                                          ``AO332x1``)                    ``AO332x1``, ``B1`` of an
                                                                          ``AO221x1``)
spare cells used                          0                               0
nets rerouted                             2                               4
cells added, removed, moved or resized    0                               0
GDS layers that differ                    M2, V1                          M2, V1, V2, M3
GDS layers that differ, not metal or via  none                            none
========================================  ==============================  ==============================

Each revision bit's two tie cells stand side by side, so the swap needs
no spare cell from a cluster: the stage moved the loads of the bit's net
from one tie cell to the other and routed the two nets again. The layer
comparison (``scripts/gds_xor.py``, ``build/eco/<name>/final/layers.rpt``)
read every layer of both GDS files; the XOR areas were 0.0136 um2 on M2
and 0.0019 um2 on V1 for the base top.

Sign-off of the patched layouts
-------------------------------

``signoff run signoff/eco_<name>.toml --only frozen,equiv,rtl,timing,lvs,drc
-j 4``. The base top's run ended SIGNOFF PARTIAL, as every ``--only`` run does,
with every check passed. The final top's run was stopped during its DRC,
after 18 of 264 windows, so that the whole sign-off of the final top
(``spares-1``), which ran beside it, could end within the session: every
other check of it had passed (its log), and it wrote no report. The final
rehearsal's DRC is open.

==============================  ======================================  ======================================
Check                           base top                                final top
==============================  ======================================  ======================================
frozen (base layers, pins,      pass: 0 cells added, removed, resized   pass (4 items); the stage's
pin order, outline)             or moved; 2 nets rerouted               report: 0 cells changed,
                                                                        4 nets rerouted
equiv (against the rehearsal's  pass, with ``scan_en`` = 0              pass, with ``scan_en`` = 0
synthesized netlist)
rtl (against the rehearsal's    pass, with ``scan_en`` = 0              pass, with ``scan_en`` = 0
RTL)
timing (slack, clocks,          pass                                    pass
electrical, sdc, constrained,
exceptions, corners,
parasitics)
lvs                             pass (metal and vias traced to the      pass
                                cells' pins; the kit has no LVS deck)
drc                             pass on 264 of the die's 1,320 windows  NOT RUN: stopped after 18 of
                                (seed 0), 6,616 s                       264 windows, see above
==============================  ======================================  ======================================

Setup and hold before and after
-------------------------------

Setup at SS and hold at FF, worst over both modes, from the whole sign-off
of the working tree's tops (``spares-1``) and from the rehearsal's timing
check:

==========================  ==============  ==============  ==============  ==============
Figure                      base before     base after      final before    final after
==========================  ==============  ==============  ==============  ==============
setup slack at SS (ps)      +162.7          +162.7          +121.9          +121.9
hold slack at FF (ps)       +15.1           +15.1           +15.1           +15.1
==========================  ==============  ==============  ==============  ==============

The revision bits feed the CONFIG read select, far from the worst paths,
so neither figure moved.

The bench fails on the rehearsal's RTL
--------------------------------------

With the rehearsal's design file, the bench (``--only bench``) fails in
every run that reads CONFIG, since the revision now reads 1 (base) or 2
(final), and passes the others:

* base, 13 of 16 items: ``resets``, ``csr_resets`` and ``registers`` fail,
  for example ``ERROR at 1717.4 ns, cycle 1374: register 0018 read
  00000110, expected 00000010``.
* final, 12 of 16 items: ``resets,cache_resets``, ``csr_resets`` and
  ``registers`` fail on ``register 0018 read 00000210, expected
  00000110``, and ``spills,cache_registers`` fails on its own check of the
  cache registers after that read.

The stage's own checks fail on bad inputs
-----------------------------------------

* A change script that also resized one spare buffer (``swapMaster`` of
  ``spare_c00_buf2`` from ``BUFx2`` to ``BUFx4``, after the revision swap),
  run by the stage in a scratch copy of the base rehearsal's folder, stopped
  it with ``FLW-0044`` (the change is not metal-only) and named the cell in
  ``6_eco.rpt``.
* ``scripts/gds_xor.py`` on release 1.1.1's ``trie_bank`` GDS against the
  layout with spares failed with 10 layers that are neither metal nor via
  (active, gate, gcut, LIG, LISD, SDT, the Vt layers and the well texts),
  and passed a file against itself.

What was not done
-----------------

* The rehearsal ran on the working tree's layouts, not on a release 1.2
  build from its commit, since release 1.2 has not been made. Its
  ``[frozen]`` start is the copy of that layout that the stage keeps.
* No rehearsal used a spare cell of a cluster: ``eco::take_spare`` and
  ``eco::connect`` have not been run on a layout yet. No tool maps a changed
  cone onto spares; the change script names them, and ``equiv`` judges the
  result.
* The stage takes the wires of the touched nets out and lets the router
  route them again, and the router may move other wires too; only the
  layer comparison and ``frozen`` judge what changed.
