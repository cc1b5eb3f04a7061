First synthesis and placement
=============================

The first full synthesis and placement ran with the RTL of commit
``db348f3`` (``DECODERS`` = 4) and the flow of commit ``184648a``, through
detailed placement with scan stitched. Timing is at the slow corner with ideal
clocks, 5% OCV, the 28 ps setup uncertainty and placement parasitics.

Counts
------

========================================  =============
item                                      value
========================================  =============
synthesized cells, macros excluded        66,054
synthesized flops                         12,628
SLVT share of synthesized cells           14.8%
placed cells, taps and end caps excluded  64,554
placed cell area                          9,892 um2
die                                       219.942 x 146.610 um
utilization after detailed placement      52.3%
scan flops, chains, lockup latches        12,561, 16, 106
========================================  =============

The plan estimated about 7,000 flops and 52,000 placed cells with four
decoders. The slot state (2,048 state flops and 256 reference counters), the
32-entry pass queue, the five output beats and the fill path's write and skid
registers account for most of the difference. The plan's sizing rule takes
the decoder count that comes nearer 52,000 cells, so ``DECODERS`` became 3 in
commit ``4a7d46a``, which removes one decoder of about 3,600 cells.

Timing
------

=======  ==========================  ==========================
mode     global placement WNS / TNS  detailed placement WNS / TNS
=======  ==========================  ==========================
func     -4.0 / -6.8 ps              -9.1 / -22.4 ps
shift    +56.9 / 0                   +38.8 / 0
capture  -527.8 / -8,419 ps          -155.9 / -1,944 ps
bist     -4.0 / -6.8 ps              -9.1 / -22.4 ps
tap      -527.8 / -8,419 ps          -155.9 / -1,944 ps
=======  ==========================  ==========================

Hold after detailed placement was +12.0 ps in every mode. The global route
estimate after detailed placement had no overflow, with 21.7% of the routing
resources used and M2 the fullest at 37.5%.

The worst path in capture and tap mode runs from the BIST active flop through
its case-analysis buffer to about 1,000 BIST multiplexer selects in front of
every pin of the twelve macros::

   u_control.bist_run$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)      59.4
   u_control.u_bist_active_buffer.u_cell/Y (BUFx2_ASAP7_75t_R) 245.0
   _063906_/Y (BUFx2_ASAP7_75t_SL)                              620.5
   u_pipeline.u_tag.gen_array[3].u_array/wdata_in[21]          1059.9
   slack (VIOLATED)                                            -200.0

The placement stages repaired with the func constraints, in which BIST
active is held at 0, so the select tree was never repaired for timing. In
capture and tap mode the tree is live and must meet the core clock, because
BIST runs at speed. The fix goes into the placement stage's repair.

The worst func path comes from ``l1_req_ready``, which has 440 ps inside the
block after its 470 ps budget and pops the miss FIFO through six gates.

Not run
-------

No clock tree, routing or sign-off timing. The scan stitching wirelength was
estimated by the chain script at 5.3% to 7.5% of the routed signal
wirelength, against a target of 4%, and is measured only after routing.
