Pass queue entries in placement (cts-8, place-fence-1)
======================================================

Cause
-----

Every miss still open in signoff-drt5 comes from the pass queue. Timing-driven
placement puts the 32 entries' registers by bit, each bit's 32 copies near
the logic that writes and reads it, so every entry's 81 registers spread over
the middle of the die. On the drt-5 placement each entry spans about 140 by
55 um. The entry's gated clock branch and its stretch of scan chain follow
that span:

- the tree builder gives each entry an H-tree without leaf buffers, the split
  of ``flow/cts.tcl`` hangs up to 19 buffers on one net of it, and sign-off
  reads 481 ps of slew there and 149.94 ps at the clock pins,
- a register on one split part is clocked 115 ps after its neighbour on the
  chain, which is the hold miss,
- the entries hold 19,535 um of the 43,778 um of stitching in placement.

The 32 entry clock gates all stand at about (128, 72) um, in the channel
between banks 4 and 5.

Split below the leaf buffer (cts-8)
-----------------------------------

The split was changed to hang every part below the leaf buffer, so that the
leaf buffer's input net keeps the load that the tree builder gave it. The
tree stage was built again on the drt-5 placement. It split the same 358
leaf nets with 1,277 buffers and ended at -7.9 ps of setup and +11.5 ps of
hold (cts-7: -4.3 and +11.7). Global route then read -1,482.2 ps before any
repair, on the enables of the entries' clock gates::

     5  105.4 1111.4  181.0 1441.0 ^ _072528_/Y (INVx1_ASAP7_75t_SL)
              2874.2  941.1 2382.1 ^ u_pipeline.u_pass_queue.gen_entry[6].u_gate.u_cell/ENA (ICGx1_ASAP7_75t_R)
                            -1482.2   slack (VIOLATED)

The enable net spans 57 um between its pins but was estimated at 105 fF, so
its route crosses the crowded channel the long way. drt-5's global route had
read -257.6 ps on the same kind of path before repair. The stage was stopped,
and the change is not in the flow.

Fenced entries (place-fence-1)
------------------------------

Each entry's clock gate and registers (29.4 um2 of cells) were fenced in a
box of 7.29 by 6.21 um at 65% density, 32 boxes in two rows of 16 with
1.62 um between them, in the band of 49 rows between the tag arrays and the
bank row (rows 131 to 180). The flow ran from global placement with the
split below the leaf buffer, on 4 threads, which gave a global placement
identical to one on 8 threads.

======================================  ============  ===============
figure                                  drt-5         place-fence-1
======================================  ============  ===============
entry span (um)                         about 140x55  5.9x5.9
stitching in placement (um)             43,778        27,232
of it in the pass queue (um)            19,535        2,096
wire after detailed placement (um)      388,511       505,228
setup before and after placement        -4.8, +23.2   -93.7, +20.6
repair (ps)
leaf nets split, buffers                358, 919      140, 408
tree stage setup and hold (ps)          -4.3, +11.7   -6.9, +14.5
hold cells of the tree stage            5,543         5,337
clock pins over 60 ps at TT, placement  19            13
estimate
======================================  ============  ===============

The entries' registers and their stitching came together as intended, and
the tree stage closed as before. The queue's 81-bit write bus and its read
multiplexer now run along a 141 um band, though, which added 30% to the
wire. The worst path after placement, ahead of repair, went from the queue's
head to bank 7's address. Global routing did not converge: after the first
pass it was still removing overflow after 33 of its 100 extra iterations and
1 h 19 min, against 12 iterations and 6 min for drt-5 (grt-4) and 29
iterations and 14 min for cts-8. It was stopped there, so no global-route timing or routed figure exists, and the
fences are not in the flow.

A third layout was placed but not routed (place-fence-2): the same 32 fences
as a block of four rows of eight, centred just north of the bank row. After
global placement and legalization the wire read 441,442 um, against
354,137 um for the free placement of drt-5 and 487,739 um for the band of
place-fence-1. Any layout that keeps each entry together therefore costs a
quarter to a third more wire, because the queue's buses then gather from 32
boxes instead of 32 neighbouring bits.

Next
----

Keeping each entry together settles the clock slew, the hold miss and most
of the stitching, but the band is too long and too narrow for the queue's
buses. The compact block of place-fence-2, with wider gaps for the read
multiplexer, is the next layout to judge at global route, against the
alternative of leaving placement free and building each split part of a
gated branch as a small tree of its own.
