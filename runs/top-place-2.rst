top-place-2: where the top's buffers went
==========================================

The first placement of the top (``place-1``) put 11,003 buffers among 4,573
flops. After the RTL change that gives every region its own core reset and
ties the output bits above 208, the same settings still gave 9,883 buffers
for 4,247 flops. The buffers were counted by region and by name on the
placed database (``build/scratch/top``), and the pass stream was traced from
each ``u_pass_north`` data flop back to its driver.

Pass stream
-----------

Every pass bit runs through an inverter between the stages, because the
scan flops have only a QN output. These inverters carry no unit name, so
they were left out of the fences and sat in the spine. Each pass wire then
ran from the south strip up the spine and back into the north strip, and
the placer added about eight buffers a bit on that path::

    u_pass_north.data_out\[0\]$_DFF_P_(215.1 318.9) <- rebuffer7130:BUFx3(236.2 283.2)
      <- rebuffer7129:BUFx3(236.0 161.2) <- ... <- _12206_:INVx1(236.1 115.6) <- ...
    PASS north flops 530, buffers on their D side 4111

The fence hook now takes each inverter behind a fenced register's QN into
that register's fence. The wires then leave the spine, but the repair passes
of timing-driven placement still left four to six small buffers a wire,
sized while the cells were heaped at the die centre. With those passes
kept from changing the netlist (``GPL_KEEP_OVERFLOW = 0``), the repair after
placement buffers each wire once in the south strip and once in each of
the two outer channels under the band, and none in the spine::

    u_pass_north.data_out\[0\]$_DFF_P_(213.3 316.7) <- load_slew31992:BUFx2(213.6 231.1)
      <- load_slew31991:BUFx2(213.5 88.8) <- load_slew31990:BUFx2(213.4 20.2) <- _12206_:INVx1(228.1 13.5)

The middle channel has no rows, so no repeater lands there.

Strip congestion
----------------

Each pass stage then packed into the east 30 um of its 60 um fence, and the
horizontal wires from the pins, which are spread over the band, overflowed
the south strip (4,886 of the 6,249 overflowing tracks of a trial global
route). Six sites of padding on each side of the fenced cells spread each
stage over the whole band, and the trial route dropped to one overflowing
track.

Scan ports
----------

The top's chains are now stitched with two flops each, the ones nearest the
middle of the scan pin range, as their first and last members. The worst
top chain port path went from a die crossing to 370 ps of slack. The chains
that pass straight through to the partitions cannot be stitched at the top,
and their paths are left to repair after the clock tree.

Results
-------

==================================  ========  ========  =========  ==============
Run                                 Buffers   Pass      Spine      Setup WNS
==================================  ========  ========  =========  ==============
new RTL, old settings               9,883     4,111     1,899      -126.6 ps
inverters fenced, chain ends        7,926     3,490     1,665      -59.6 ps
no repair in timing-driven passes   5,164     2,120     492        -172.0 ps
pass stages padded                  5,275     2,120     not read   -114.9 ps
==================================  ========  ========  =========  ==============

The pass column counts buffers between the stages and the spine column all
buffers in the spine. Slack is the flow's own at SS with ideal clocks. The
worst paths of the last two rows are the scan ports of the chains that pass
through ``u_bank0``, which the repair after the clock tree closes. The last
row also read the routed views of both partitions, which had landed in the
meantime.
