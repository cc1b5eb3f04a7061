Clock leaf nets of the gated branches (leaves-1, cts-7)
=======================================================

Cause
-----

The sign-off command read up to 288 ps of slew at TT on the clock pins of
drt-4, against a limit of 60 ps, with 858 of 12,179 clock pins over. The
worst pins belong to the pass queue's entries. Each entry has a clock gate
with 81 registers, and placement spreads an entry's registers along the
queue's data path. The tree builder gave every such branch an H-tree of
three levels and no leaf buffers:

::

   [INFO CTS-0027] Generating H-Tree topology for net u_pipeline.u_pass_queue.gen_entry\[23\].entry_clock.
   [INFO CTS-0090]  Sinks will be clustered based on buffer max cap.
   [INFO CTS-0099]  Sinks 87
   [INFO CTS-0100]  Leaf buffers 0
   [INFO CTS-0101]  Average sink wire length 96.69 um

The leaf buffer of the worst pin in drt-4 drives 12 registers over a box of
67 by 34 um. Of the tree's 1,297 leaf nets, 223 spread their registers over
more than 40 um (half perimeter), up to 119 um.

Trial
-----

The tree was built again on the drt-4 flow's detailed placement (leaves-1),
and each variant judged by the leaf spans and the estimated slew at SS with
placement parasitics. Smaller sink clusters in the tree builder
(``-sink_clustering_size 10 -sink_clustering_max_diameter 25``) changed
nothing, since the gated branches get no sink clustering. Splitting each long
leaf net after the tree is built, by halving its registers along the longer
side until every part fits a span and giving each part its own buffer beside
it, did:

=============================  ==============  =======  ===========  ===========
tree                           leaf nets over  buffers  worst slew   pins over
                               40 um           added    at SS (ps)   60 ps at SS
=============================  ==============  =======  ===========  ===========
as built                       223 of 1,297    0        143.2        1,043
smaller sink clusters          223 of 1,294    0        not run      not run
leaves split to 30 um          0               550      93.6         77
leaves split to 20 um          0               919      74.9         19
=============================  ==============  =======  ===========  ===========

The clock's setup skew went from 294.0 to 329.5 ps with 30 um and to
326.8 ps with 20 um, as the added buffers load the nets above the leaves.
The 20 um split is in ``flow/cts.tcl`` and runs before the macros' clock
pins are hung on the tree.

First build with the split (cts-7)
----------------------------------

The build that starts at the new power grid (flow of this record) split 358
leaf nets and added 919 buffers. Hold repair then added 5,543 cells (5,273 in
cts-6), and the stage ended at -4.3 ps of setup and +11.7 ps of hold::

   cts: 358 long leaf nets split, 919 leaf buffers added
   cts: 5543 cells added by hold repair, 3 by setup repair

Unchecked
---------

The slew figures above are estimates from placement. Whether the routed
clock pins meet 60 ps at TT is known only from the sign-off command on the
routed database of this build.
