Scan stitching wirelength (stitch-1 to stitch-3)
================================================

The specification allows scan stitching at most 4% of the routed signal
wirelength. The flow's stitcher follows the plan's rule, under which a chain
takes the flops of one gated branch one after another, with a lockup latch
only at a change of clock or branch. Three stitching orders were tried on
copies of the grt-2 flow's databases. None of them meets 4% with a bounded
number of lockup latches, so the miss stays open. Every length below is the
chain script's estimate from pin distances on a placed database, compared
with the 560,601 um of signal wire that drt-2 routed.

Cause
-----

The pass queue holds 32 entries, each a gated branch of 81 flops. The
placer puts each bit of all 32 entries in one cluster about 6 to 8 um
across, close to the logic that reads it, so one entry's bits lie about 5 um
apart, and an entry's branch spans the die. Walking one entry costs about
5 um a hop. Walking across entries costs about 1 um a hop, plus a lockup
latch at every hop, which is the case that the plan's rule was written to
avoid. The output, miss and fill entries are interleaved in the same way, on
a smaller scale.

A lockup latch is not free wire either. The chain script counts its clock
pin, its D pin and its Q hop, about 2.7 um a latch where the stitcher puts it
and about 1.7 um at the best site beside the launching flop.

Trials
------

stitch-1 is the flow's stitcher (each gated branch whole, branches in
placement order). stitch-2 cloned the clock gate of every spread branch so
that each clone drives one placement cluster. stitch-3 cut the flops into 16
equal sectors around the scan pins, ordered each sector by nearest neighbour
with segment reversal, and charged every change of branch the latch's own
wire plus a fixed figure, so that the charge sets the trade between wire and
latches. Two further orders were computed outside the flow, with the 32 queue
entries taken as one gated branch, to see what a coarser clock gating of the
queue would give.

.. list-table::
   :header-rows: 1

   * - order
     - stitching (um)
     - share
     - lockup latches
     - of them in the pass queue
   * - stitch-1, each branch whole
     - 43,742
     - 7.80%
     - 101
     - 32
   * - stitch-2, clock gates cloned
     - 38,108
     - 6.80%
     - not counted
     - not counted
   * - stitch-3, charge 3 um a latch
     - 26,359
     - 4.70%
     - 1,835
     - 1,227
   * - stitch-3, charge 0
     - 23,000
     - 4.10%
     - 3,971
     - 2,055
   * - queue as one branch, charge 3 um (estimate outside the flow)
     - 21,763
     - 3.88%
     - 669
     - not counted

Chain lengths stayed at 751 to 752 flops, and the chain script passed, in
every stitch-3 run. The charge of 5 um gave about 29,800 um with 1,374
latches, and 10 um about 31,700 um with 1,065.

Decision
--------

stitch-3 is not adopted. Its latch count is a result of the placement, not a
bound of the rule, and at the charge of 0 it is the plan's failing case twice
over. Meeting 4% with a bounded count needs the pass queue's entries to stop
being separate gated branches, or to be placed apart. Either is a change of
the architecture and of the frozen RTL, and needs the same review as the
plan. The flow keeps stitch-1, and the miss stands in the pending list with
its figure.

Fourth attempt, the queue as one gated branch
---------------------------------------------

The pass queue's 32 entries were given one clock gate, enabled by
``allocate``, and a load enable on each entry, so that the queue became one
gated branch. The change was reviewed first (design review document, pass
queue clock gating), and the bench, coverage and mutants passed on it with
the figures of the unchanged RTL. It was placed with the committed flow on
the locked outline (run place-pq-1, with ``-nordff`` synthesis) and judged
with the chain script's estimate before routing, beside the unchanged RTL
placed by the same flow (drt-7).

.. list-table::
   :header-rows: 1

   * - figure
     - drt-7, 32 branches
     - place-pq-1, one branch
   * - gated branches and lockup latches
     - 102, 101
     - 71, 70
   * - stitching in placement, flop to flop and to the pins
     - 37,085 um and 4,433 um
     - 22,708 um and 4,569 um
   * - chain script's estimate from pin distances
     - 38,731 um
     - 25,105 um
   * - signal half perimeters
     - 397,878 um
     - 422,770 um
   * - synthesized cells and area
     - 61,645, 14,242 um2 (``-nordff`` alone)
     - 67,649, 14,813 um2
   * - placed utilization estimate at the floorplan
     - 48.4%
     - 50.1%

The stitching fell by a third, but the estimate is still 5.9% of the signal
half perimeters, against 9.7% for drt-7, which routed to 7.50% (44,671 um of
stitching in 595,275 um of signal wire). Scaled the same way, the queue as one
branch would route to about 4.6%, above 4%. What is left is the hop between
neighbouring flops of one branch, about 2.1 um on average, which no order of
the chains removes. The change also costs about 5 to 6 mW of clock power in a
full-rate hit stream (review finding P1), 6,000 cells and 1.7 points of
utilization, which the 52% target with its band of 2 points cannot take.

The change is reverted, and the miss stands with its figure from the release
run. Clock power on the workload, IR drop and shift hold across the new
latches were not measured, because the estimate missed 4% before routing.

Stitching per clock branch on the release database
---------------------------------------------------

The chain script's ``--per-branch`` option splits the stitching estimate by
clock branch, which is the clock gate output or the ungated clock root that a
flop's clock pin traces back to. A hop counts for the branch of the element
whose scan input it feeds. The D and clock hops of a lockup latch therefore
count for the branch that launches into it, and each chain's hop to
``scan_out`` counts for its last flop. The figures were measured with the
chain list of the release run drt-9 (commit ``f6969cb``) on three of its
databases. Its placed database and final DEF are byte for byte those of
drt-8, and the final databases of both runs give the same figures. On the
final database the script ends as in the release run::

   stitching wirelength: 47569 um of 609946 um routed, 7.80% (limit 4%)
   FAIL: stitching takes 7.80% of the routed wirelength

The 102 branches fall into four groups. On the routed final database they
give these figures.

.. list-table::
   :header-rows: 1

   * - group
     - branches
     - flops
     - hops
     - stitching (um)
     - um a hop
     - share of stitching
   * - pass queue entries (``u_pipeline.u_pass_queue.gen_entry[*].u_gate``)
     - 32
     - 2,560
     - 2,627
     - 24,198
     - 9.21
     - 50.9%
   * - other gated branches
     - 68
     - 6,853
     - 6,997
     - 18,836
     - 2.69
     - 39.6%
   * - ungated ``clk``
     - 1
     - 2,573
     - 2,578
     - 4,482
     - 1.74
     - 9.4%
   * - ungated ``reg_clk``
     - 1
     - 10
     - 12
     - 53
     - 4.41
     - 0.1%
   * - all
     - 102
     - 11,996
     - 12,214
     - 47,569
     - 3.89
     - 100%

The two placed databases give the estimate from pin distances.
``4_scan.odb`` is the global placement that the stitcher ordered the chains
on, and ``5_detail_place.odb`` follows detailed placement.

.. list-table::
   :header-rows: 1

   * - group, um a hop
     - ``4_scan.odb``
     - ``5_detail_place.odb``
     - ``6_final.odb``, routed
   * - pass queue entries
     - 7.67
     - 7.30
     - 9.21
   * - other gated branches
     - 2.74
     - 2.53
     - 2.69
   * - ungated ``clk``
     - 1.91
     - 1.78
     - 1.74
   * - all
     - 3.62
     - 3.40
     - 3.89
   * - pass queue entries, share of stitching
     - 45.5%
     - 46.2%
     - 50.9%
   * - stitching (um)
     - 44,266
     - 41,520
     - 47,569

The budget is 4% of the 609,946 um of routed signal wire, or 24,398 um.
Spread over the 12,214 hops it allows 2.00 um a hop. The pass queue entries
hold a fifth of the hops and half of the routed stitching. Their entries
range from 6.69 to 12.75 um a hop, and routing lengthens their hops by 26%
over the detailed placement's estimate, against 6% for the other gated
branches. The flops on the ungated core clock already walk less than the
budget's mean.

The pass queue is not the only cause. If its entries walked 1.74 um a hop,
as the ungated flops do, the routed stitching would be about 27,940 um, or
4.58%, which agrees with the 4.6% that place-pq-1 predicted. The other gated
branches walk 2.69 um a hop and would have to come down to about 2.19 um a
hop as well. The gated branches on the final database, grouped by clock
gate with the indices of the generated instances left out, are these.

=======================================================  ========  =====  =====  ==========  ========
clock gate                                               branches  flops  hops   stitching   um a hop
                                                                                   (um)
=======================================================  ========  =====  =====  ==========  ========
``u_pipeline.u_output.gen_entry[*].u_gate``                     4  1,032  1,042       3,420      3.28
``u_pipeline.u_miss.gen_class[*].gen_entry[*].u_gate``         16    432    464       1,505      3.24
``u_fill.gen_row[*].u_skid_clock_gate``                         4    544    553       1,448      2.62
``u_fill.gen_entry[*].u_clock_gate``                            4    544    552       1,321      2.39
``u_fill.gen_row[*].u_write_clock_gate``                        4    544    552       1,266      2.29
``u_fill.gen_decoder[*].u_decoder.u_block_clock_gate``          3    411    418       1,235      2.96
``u_pipeline.u_crossbar.gen_channel[*].u_gather_gate``          4    608    617       1,151      1.87
``u_fill.gen_decoder[*].u_decoder.u_select_clock_gate``         3    264    271       1,089      4.02
``u_fill.gen_decoder[*].u_decoder.u_params_clock_gate``         3    384    391       1,044      2.67
``u_pipeline.u_tag.u_compare_gate``                             1    164    167         998      5.98
``u_fill.gen_decoder[*].u_decoder.u_output_clock_gate``         3    414    420         614      1.46
``u_pipeline.u_request.u_skid_gate``                            1    129    132         608      4.61
``u_pipeline.u_tag.u_lookup_gate``                              1    144    146         454      3.11
``u_pipeline.u_crossbar.gen_channel[*].u_select_gate``          4    256    264         408      1.55
``u_pipeline.u_output.u_out_gate``                              1    258    260         408      1.57
``u_fill.gen_decoder[*].u_decoder.u_base0_clock_gate``          3     90     95         398      4.20
``u_pipeline.u_tag.u_allocated_gate``                           1    108    110         367      3.34
``u_fill.u_north_clock_gate``                                   1    136    138         285      2.06
``u_pipeline.u_pass_queue.u_read_gate``                         1     56     58         255      4.39
``u_fill.u_pin_clock_gate``                                     1    136    138         204      1.48
``u_pipeline.u_request.u_head_gate``                            1    129    131         198      1.51
``u_regs.u_core_rdata_gate``                                    1     15     17          74      4.33
``u_pipeline.u_miss.u_out_gate``                                1     34     36          42      1.17
``u_regs.u_rdata_gate``                                         1     15     17          30      1.76
``u_regs.u_capture_gate``                                       1      6      8          13      1.64
=======================================================  ========  =====  =====  ==========  ========

What was not run
----------------

None of the trials went through the clock tree or routing, so the shift hold
across the added latches, their effect on placement density and the routed
stitching figure are not measured. The estimate outside the flow does not
include the latches' sites. The split by clock branch was not measured on the
clock tree database.
