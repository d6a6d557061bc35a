census-2: cells and hold buffers of release 1.0, by cause
=========================================================

Release 1.0 places 117,819 standard cells over all levels of the base
revision and 125,858 in the final revision, each trie bank counted four
times. Of them, 18,990 and 20,321 are hold buffers. This census counts the
cells of every level of both revisions by the step that placed them, traces
every hold buffer to the pin that drives its chain and to the loads it
reaches, and compares the final top with the base top.

Inputs and run
--------------

The layouts are those of release 1.0 (commit ``1aaec65``), which the run
record release-1.0 built with ``make signoff RELEASE=1`` in a clean clone.
They were read from that build folder (``RELEASE`` below), and nothing
was written into it:

===============  =====================================  ====================================
Level            DEF                                    md5
===============  =====================================  ====================================
trie_bank        ``trie_bank/final/trie_bank.def``      ``f52ffdecaf131e87cd8d2e5685fb9cad``
aggregator       ``aggregator/final/aggregator.def``    ``2d738d087c5e092ca24c7637665997e2``
gbe_top, base    ``gbe_top/final/gbe_top.def``          ``a4ed652a605543789862f469c8e9894b``
gbe_top, final   ``final/gbe_top/final/gbe_top.def``    ``91f65da79a13fc590be99c33bb0c21c6``
===============  =====================================  ====================================

The partitions' DEFs are the ones that census-1 read. Its top was an
earlier one with 23,356 cells. The netlists are ``<level>/synth/<level>.v``
(the final top's is ``final/gbe_top/synth/gbe_top.v``), and the hold
buffers are split by stage with the stage logs of each level. The final
top's logs name the same four hold stages as the base top's
(``4_1_cts``, ``4_2_shift_hold``, ``5_1_grt``, ``5_4_eco_shift``). The
runs were, one thread each::

    python3 scripts/cell_census.py --build RELEASE --json base.json                 # 20 s
    python3 scripts/cell_census.py --build RELEASE --revision final \
        --json final.json --compare base.json                                      # 46 s

Both ended with ``census: every placed cell classified and every hold
buffer traced``. No timing or power analysis was run. The power figures
below are those of the run record release-1.0.

Method
------

Cells are classed by name as in census-1. Port buffers are the
``input*`` and ``output*`` cells. Repair buffers are the cells named by
repair (``load_slew*``, ``rebuffer*`` and the like), inverters included,
less the logic that timing repair rebuilt (``remap*``), which is counted
apart. The clock tree includes the ``csr_clk`` delay chain of the top (22
cells in the base top, 21 in the final top). Cell area is the sum of the
LEF ``SIZE`` of every counted cell, without fill, decap, tap and endcap
cells, SRAMs and partitions.

A hold chain is followed from each ``hold<N>`` up its input and down its
output through every cell that the layout added with exactly one input and
one output: hold buffers, port buffers, repair buffers and inverters, and
pass repeaters. Upstream it ends at an output pin of a synthesized cell, a
partition or SRAM pin, or a port, and downstream at the first such pins.
Rebuilt logic counts as synthesized logic. A hold buffer whose input has no
driver, which reaches no load, or whose chain ends at any other cell (a
clock buffer, for example) stops the script with exit 1. Each chain is put
in the first group whose rule it meets:

======================================  ==========================================
Group                                   Driver and loads
======================================  ==========================================
input port to flop D (SI)               a port, only D (SI) pins of flops
flop to output port                     a flop, only ports
scan shift path                         a flop ``QN``, only ``SI`` pins of flops
scan flop output to logic inputs        a scan flop ``QN``, only logic inputs
flop D pins behind *X*                  cell type or partition pin *X*, only flop
                                        ``D`` pins
SRAM (partition) inputs behind *X*      *X*, only SRAM (partition) pins
output port behind *X*                  *X*, only ports
rest                                    anything else
======================================  ==========================================

Within a group the script lists the chains by driver (port, partition pin,
unit and pin, or the type of an unnamed cell) and by loads (port,
partition pin, unit and register, or ``logic`` for unnamed cells). For the
tops it prints this for every group, and for a partition for its rest. For
the top it also counts the placed cells by unit: the synthesized cells
named under a unit, and every other cell whose loads all lie in one unit.

On a copy of the trie bank's DEF in which ``hold2237`` was taken off its
input net, the script failed as it should::

    census: trie_bank: 1 hold buffers not traced to logic, a macro or a port
      hold2237: its input net has no driver
    census: FAIL, 1 cells unclassified or hold buffers untraced

A second copy, in which the load of ``hold2199`` was moved to a clock
buffer's input, failed with ``its chain ends at clkbuf_2_0_0_clk/A``.

Levels
------

==========================  ==========  ==========  ==========  ==========
Figure                      trie_bank   aggregator  gbe_top     gbe_top
                                                    base        final
==========================  ==========  ==========  ==========  ==========
placed cells                15,889      30,943      23,320      31,359
synthesized                 13,800      18,941      10,810      15,694
hold buffers                493         8,871       8,147       9,478
port buffers                369         436         1,585       1,593
repair buffers              869         1,528       1,632       3,152
rebuilt logic               47          0           32          42
clock tree                  125         734         399         582
scan enable tree            186         433         185         288
pass repeaters              0           0           530         530
cell area (um2)             2,751.7     5,704.1     3,303.1     4,746.3
hold buffer area (um2)      40.9        710.8       671.9       797.1
power (mW)                  18.1        45.6        127.0       128.3
==========================  ==========  ==========  ==========  ==========

The synthesized count includes the pass wire drivers and tie cells. The
power of a top counts all levels. Over all levels, with each bank counted
four times, the base revision places 117,819 cells in 20,014.1 um2 and the
final revision 125,858 cells in 21,457.4 um2, with 3,497 and 3,505 port
buffers and 6,636 and 8,156 repair buffers.

Hold buffers of the partitions
------------------------------

======================================  =========  ==========
Group                                   trie_bank  aggregator
======================================  =========  ==========
scan shift path                         78         8,179
scan flop output to logic inputs        200        6
flop D pins behind AO32                 134        1
flop D pins behind other logic          4          53
SRAM inputs behind AND2                 45
input port to flop D                    2          611
input port to flop SI                   22         17
rest                                    8          4
total                                   493        8,871
======================================  =========  ==========

Every shift path of the aggregator runs from an ``SDFHx1`` ``QN`` pin to
exactly one ``SDFHx1`` ``SI`` pin. The other logic is ``AND2`` (3) and
``AO22`` (1) in the bank, and ``INV`` (27), ``NAND2`` (21) and five other
cells in the aggregator. The rest are chains from the bank's ``in_key``
(5), ``in_measure_a`` and ``in_measure_b`` ports and one inverter to logic
inputs, and in the aggregator chains from ``ctl_flush`` (2) and
``in_valid`` to logic and one ``u_combine`` flop that drives logic and an
``SI`` pin. The bank's hold buffers came 414 after the tree and 79 after
global routing, the aggregator's 5,981 and 2,890.

Hold buffers of the tops
------------------------

=============================================================  ======  ======
Group and its largest chains                                   base    final
=============================================================  ======  ======
input port to flop D                                           4,307   4,515
  ``pass_in_data`` to ``u_pass_south`` ``data_out`` D          3,194   3,628
  ``row_data`` to ``u_ingress`` ``captured`` D                 1,096   871
  other ports                                                  17      16
flop D pins behind AO32                                        1,053   1,214
  to ``u_merge`` ``g_pair`` D                                  894     887
  to ``u_output`` ``head_data`` D                              42      225
  to ``u_csr_front``                                           103     99
  to other flops                                               14      3
flop D pins behind ``u_aggregator`` ``out_data``               687     975
  (all to ``u_output`` ``port_data`` D)
flop D pins behind other logic                                 122     103
output port behind INV                                         1,580   449
  to ``pass_out_data``                                         1,032   46
  to ``out_data``                                              540     403
  to other ports                                               8       0
scan shift path                                                178     1,810
  from ``u_key_cache`` to ``u_key_cache``                      0       1,532
input port to flop SI (``scan_in``)                            76      74
flop to output port (``scan_out``)                             36      13
output port behind ``u_bank2`` and ``u_bank3`` ``scan_out``    25      0
input port to partition (``scan_in``)                          7       10
scan flop output to logic inputs                               33      25
rest                                                           43      290
total                                                          8,147   9,478
=============================================================  ======  ======

The base top's ``u_merge`` ``g_pair`` flops take 973 hold buffers in all:
894 behind ``AO32`` cells, 75 behind ``AO22`` cells that timing repair
rebuilt, 3 behind ``OA21`` and 1 behind an inverter. In the final top they
take 891, and no rebuilt cell drives them. The other logic of the base top
is mainly the rebuilt ``AO22`` cells (75), ``AND2`` (19) and ``OAI22``
(15), and of the final top ``INV`` (51, of which 28 feed ``u_key_cache``
``g_slot``), ``AND2`` (19) and ``OAI22`` (18). The final top's rest is
mostly chains from unnamed logic to logic inputs (``INV`` 114, ``NAND2``
101, ``OA332`` 20). By stage, the base top's hold buffers came 4,366
after the tree, 78 in shift mode after the tree, 3,690 after global routing
and 13 in the routed shift ECO, and the final top's 4,635, 104, 4,719 and
20.

Final top against base top
--------------------------

The key cache of the final top is ``u_key_cache``. Synthesis names its
flops (2,165) and clock gates (22) under it, and leaves its other logic
unnamed, so that logic is counted here by its loads.

=========================================================  ======  ======  ======
Cause                                                      base    final   change
=========================================================  ======  ======  ======
synthesized, named under ``u_key_cache``                   0       2,187   +2,187
synthesized, unnamed, all loads in ``u_key_cache``         0       1,049   +1,049
synthesized, other                                         10,810  12,458  +1,648
hold buffers                                               8,147   9,478   +1,331
port buffers                                               1,585   1,593   +8
repair buffers and rebuilt logic                           1,664   3,194   +1,530
clock tree                                                 399     582     +183
scan enable tree                                           185     288     +103
pass repeaters                                             530     530     0
total                                                      23,320  31,359  +8,039
=========================================================  ======  ======  ======

The key cache logic is 3,236 cells against the plan's 4,000 or so. Another
2,489 cells of the final top have all their loads in the key cache: 1,600
hold buffers, 598 repair cells, 204 clock tree cells and 87 scan enable
buffers, so 5,725 placed cells serve the key cache alone. Of
the other 1,648 synthesized cells, 1,089 have loads in more than one unit,
and ``u_merge`` gains 387, ``u_csr_core`` 166, ``u_query`` 29 and
``u_ingress`` 19, while the logic that feeds only ``u_aggregator`` loses
49.

The hold buffers change by group as in the table above: +1,632 on shift
paths, +288 behind ``u_aggregator`` ``out_data``, +208 from input ports,
+161 behind ``AO32``, +247 in the rest and -1,131 behind the inverters
that drive output ports. The port buffers add 6 for scan and test, 1 for
the north CSR ports and 1 for the resets. In the classes of census-1, the
repair cells change by +499 near the west row ports, +405 in the spine,
+329 in the bank channels, +198 in the pass band, +93 for scan and test,
+47 on the row fan-out to the banks, +33 at the north CSR ports, +9 on
partition control and +2 in the south strip, and by -68 on returns and
grants, -13 on resets and -4 at the east output. Those classes name no key
cache, so its buffers fall in the classes of the nets and areas they are
in.

Notes
-----

The trie bank's groups agree with an earlier trace of the same DEFs (200,
134, 78 and 45). The aggregator has 8,179 hold buffers on shift paths, against 8,178
in that trace, and the one buffer was not found. The base top has 8,147
hold buffers, not 8,183: the stage logs of release 1.0 report 13 in the
routed shift ECO, where census-1's earlier top had 49. Its chains from
``pass_in_data`` (3,194), ``row_data`` (1,096), to ``pass_out_data``
(1,032), to ``u_merge`` ``g_pair`` (973), from ``u_aggregator``
``out_data`` (687) and to ``out_data`` (540) agree with that trace.
