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

What was not run
----------------

None of the trials went through the clock tree or routing, so the shift hold
across the added latches, their effect on placement density and the routed
stitching figure are not measured. The estimate outside the flow does not
include the latches' sites.
