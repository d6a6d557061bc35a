census-1: the top's placed cells by cause
=========================================

The routed top places 23,356 cells of its own against the 10,000 of the
plan, and synthesis gave it 10,861 (the netlist's 10,866 instances less the
five partitions). This census counts every placed cell of the top by the
step that put it there, and the two partitions more briefly, so that the
size in the plan can be corrected on the figures.

The census read the layout recorded in ``top-route-2`` (commit ``efb5870``),
which ``rebuild-1`` reproduced line for line from commit ``ecef4e1``:

==========  ===========================================  ====================================
Level       DEF                                          md5
==========  ===========================================  ====================================
gbe_top     ``build/gbe_top/final/gbe_top.def``          ``819521385d2086da77ccf4dcb92c6539``
trie_bank   ``build/trie_bank/final/trie_bank.def``      ``f52ffdecaf131e87cd8d2e5685fb9cad``
aggregator  ``build/aggregator/final/aggregator.def``    ``2d738d087c5e092ca24c7637665997e2``
==========  ===========================================  ====================================

The top's DEF is the one written from ``6_final.odb`` (the same file as
``6_final.def``), so the database itself was not opened. The netlists are
``build/<level>/synth/<level>.v``, each equal to the ``1_2_yosys.v`` that
its layout read. The run was ``make census`` (``scripts/cell_census.py``,
one thread, 20 s), and with ``--detail`` (80 s) for the lists below. No timing
was run.

Method
------

A placed cell whose name is an instance of the synthesized netlist is
synthesized logic. Every other cell must carry a name that a layout step
gives, or the script stops with exit 1:

============================  =====================================================
Name                          Step
============================  =====================================================
``FILLER_*``                  fill and decap cells after routing
``TAP_TAPCELL_ROW_*``         tap cells of the floorplan
``PHY_EDGE_ROW_*``            endcaps of the floorplan
``pass_repeater_*``           pass wire repeaters (``pass_drivers.tcl``)
``clkbuf_*``                  clock tree builder
``csr_clk_delay_buffer_*``    ``csr_clk`` root delay (``cts_post.tcl``)
``hold*``                     hold repair, in four stages
``port_tie_*``                one tie cell per constant output (``port_ties.tcl``)
``scan_en_buffer_*``          scan enable tree (``scan_stitch.tcl``)
``input*``, ``output*``       port buffering before global placement
``load_slew*`` and others     repair of slew, length and timing (also
                              ``max_length*``, ``rebuffer*``, ``wire*``), and
                              logic rebuilt by timing repair (``remap*``)
============================  =====================================================

The hold buffers carry one running number, so they are split by stage in
number order with the counts that the stage logs report (``Inserted N hold
buffers`` in ``4_1_cts``, ``4_2_shift_hold``, ``5_1_grt`` and
``5_4_eco_shift``). The sum must equal the DEF's hold buffers, else the
script fails. The pass wire drivers are the synthesized inverters whose net
feeds a pass repeater. A port or repair buffer is classed by the net it
sits on: the script follows the net up and down through the added buffers
to the cell, partition pin or port at each end. Bank row inputs
(``in_key``, ``in_measure_*``, ``in_length``, ``in_valid``) give the row
fan-out, and bank returns (``ret_*``, ``in_credit``) or ``ret_grant`` give
returns and grants. Otherwise the ports and units at the ends decide, and
where both ends are unnamed logic the area that the buffer stands in
decides (273 buffers).

On a copy of the trie bank's DEF with one component renamed to
``mystery_cell_1``, the script failed as it should::

    census: trie_bank: 1 cells left unclassified
      mystery_cell_1: in no netlist and named by no layout rule
    census: FAIL, 1 cells unclassified

The top by cause
----------------

The 23,356 cells exclude 137,381 physical cells: 128,934 fill and decap
cells, 6,464 endcaps and 1,983 tap cells (the DEF lists 160,742 components
with the five partitions).

=====================================================  ========  ======
Cause                                                  Cells     %
=====================================================  ========  ======
synthesized logic                                      10,233    43.8
pass wire drivers (synthesized inverters, resized)     530       2.3
pass wire repeaters                                    530       2.3
tie cells (46 port ties, 1 from synthesis)             47        0.2
scan enable tree                                       185       0.8
clock tree                                             377       1.6
``csr_clk`` delay chain                                22        0.1
hold after the tree, func (scan enable free)           4,366     18.7
hold after the tree, shift mode                        78        0.3
hold after global routing                              3,690     15.8
hold in the routed ECO, shift mode                     49        0.2
port buffers, pass ports                               1,082     4.6
port buffers, east output                              210       0.9
port buffers, west row ports                           168       0.7
port buffers, scan and test                            72        0.3
port buffers, north csr                                53        0.2
repair, row fan-out to the banks                       473       2.0
repair, returns and grants across the spine            78        0.3
repair, pass band                                      284       1.2
repair, east output                                    268       1.1
repair, scan and test (partition chains included)      217       0.9
repair, near the west row ports                        163       0.7
repair, spine                                          83        0.4
repair, north csr                                      35        0.1
repair, resets                                         27        0.1
repair, bank channels                                  17        0.1
repair, partition control (``ctl_*``, ``rst_n``)       13        0.1
repair, south strip                                    6         0.0
total                                                  23,356    100.0
=====================================================  ========  ======

Of the netlist's 10,861 cells, 10,764 are placed and 97 were taken out by
the layout: 59 ``BUFx2`` removed before port buffering and 38 logic gates,
most likely where timing repair rebuilt logic (its 32 ``remap`` cells). The layout added 12,592 cells, 53.9% of the top. Hold buffers
are the largest share at 8,183 (35.0%), and most of them sit on port
paths::

    4_1_cts   u_pass_south.data_out/D    3049
    4_1_cts   u_ingress.captured/D        949
    5_1_grt   port pass_out_data         1000
    5_1_grt   u_merge.g_pair/D            972
    5_1_grt   u_output.port_data/D        644
    5_1_grt   port out_data               540

The pass stream alone holds 6,652 cells: 530 drivers, 530 repeaters,
1,082 port buffers, 284 repair buffers and 4,226 hold buffers. No
placed cell of the top drives no load.

Partitions
----------

==========  ========  =========  ========  ======  =====  ======  ======  =====  ========
Level       Planned   Netlist    Placed    Ratio   Hold   Port    Repair  Clock  Scan en.
==========  ========  =========  ========  ======  =====  ======  ======  =====  ========
gbe_top     10,000    10,861     23,356    2.15    8,183  1,585   1,664   399    185
trie_bank   19,000    13,879     15,889    1.14    493    369     916     125    186
aggregator  21,000    18,988     30,943    1.63    8,871  436     1,528   734    433
total       107,000   85,365     117,855
==========  ========  =========  ========  ======  =====  ======  ======  =====  ========

The netlist column counts standard cells, the total counts the bank four
times, and the ratio is placed over netlist. The bank places within its
plan. The aggregator is 9,943 over its plan, and 8,871 of its cells are
hold buffers (29%). The trie bank has one tie cell (``_23593_``) whose net
has no load.

Later recovery work
-------------------

The census is structural. It finds no dead logic at the top, and it cannot
tell on its own whether a buffer is still needed. These are left for later
and were not changed now:

* The 1,585 port buffers of the top were placed at every port by port
  buffering, which checks no slew or timing. Of them, 1,082 are on the
  pass ports, whose stage flops stand in the strip under the pins. Remove
  those that a timing run shows are not needed (the partitions have 369
  and 436).
* 5,920 hold buffers are on port paths (3,194 from ``pass_in_data``,
  1,096 from ``row_data``, 1,032 to ``pass_out_data``, 540 to
  ``out_data``, 58 to ``scan_out``). They follow from the port budgets,
  whose minimum delay is 0 ps from the mean clock arrival, so the sending
  flop gets no clock-to-output credit. They are needed under the present
  constraints. Review the minimum budgets against the interface before any
  are removed.
* The dangling tie cell in the trie bank.

The ``csr_clk`` delay chain and the 127 shift-mode hold buffers are needed
while the two trees stay unbalanced, as the top's layout notes describe.
