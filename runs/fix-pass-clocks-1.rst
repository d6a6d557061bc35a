fix-pass-clocks-1: pass stage clocks about the mean arrival (withdrawn)
=======================================================================

The port budgets of the top have a minimum of 0 ps from the register at the
mean clock arrival. In release 1.0 both pass stages were clocked within
20 ps of the mean, so that on global routes the outputs of the north stage
lacked hold against the late reference (61 ends, 219 ps in all) and the
inputs of the south stage lacked about 71 ps a bit after the tree
(``hold-causes-1``).

Fix
---

After the tree, ``flow/gbe_top/cts_post.tcl`` clocks the north stage, which
drives ``pass_out_data``, 15 ps to 40 ps after the mean at SS with
``BUFx4`` delay buffers at its clock gate. The south stage stays within
20 ps after the mean, as before.

A first version also brought the south stage 30 ps to 55 ps before the
mean, by moving its gate two tree levels up. On the release 1.0 database
with buffers only, the tree's hold repair then placed 2,838 cells against
4,366. On global routes, however, the south stage came about 60 ps later
than on placement wires, since the new clock wire from the upper level is
long, and its inputs lacked up to 65 ps again::

    group                                      ends   lack  worst  capture  data
    port pass_in_data -> u_pass_south D         521  31267  -65.2    484.2  453.1   (global routes)
    port pass_in_data -> u_pass_south D         492  20810  -50.3    385.8  373.6   (placement wires)

That part was taken out.

Results
-------

On the release 1.0 database with buffers only, with the north stage at
+39.9 ps: 4,330 hold cells after the tree (4,366), and on global routes 28
ends under the margin (177), none of them at a pass or east output. In the
top of the recovered layouts, a whole sign-off run then failed one item of
its clocks check::

    fail port_skew/func/SS/clk: 0.068873 ns (at most 0.0625),
      u_pass_north.data_out[396]$_DFF_P_/CLK at 0.6834, mean 0.6146;
      71 of 1447 port registers over

The window had been judged on placement wires against the mean of all
``clk`` registers, and on routed wires against the mean of the port
registers the stage stood 29 ps further out. TT (51.6 ps) and FF
(42.3 ps) passed. With hold repair of missed ends only
(``fix-hold-missed-1``) the pass outputs take few hold buffers anyway, so
the change was taken back, and the pass stages are clocked as in release
1.0.
