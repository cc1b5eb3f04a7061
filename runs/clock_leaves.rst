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

Parts below the leaf buffer (cts-9, cts-10)
-------------------------------------------

drt-5 hung every part but the first on the leaf buffer's input net. The
sign-off command then read 481 ps of slew at FF on the inputs of those
buffers, since one net of an entry's H-tree fed 18 buffers over 55 by 53 um::

   clkbuf_3_0_0_u_pipeline.u_pass_queue.gen_entry[23].entry_clock/A    0.320000    0.481000   -0.161000 (VIOLATED)

The flow's own extraction of drt-5 gives that net 47.8 fF of wire and
232 ps from its driver to the farthest buffer at FF. The split now hangs
every part below the leaf buffer, so the nets above the leaves keep the
loads that the tree builder gave them. A leaf buffer with more than four
parts drives up to four group buffers, each at the centre of its parts,
which keeps all parts of a net one level apart from it.

The tree stage was built again on the drt-5 placement with this split
(cts-9). The placement estimate at TT still showed 19 clock pins over
60 ps, as cts-7 did, all on two leaf nets whose registers lay close together but whose
leaf buffer stood up to 60 um away, for example entry 12's::

   72.6 u_pipeline.u_pass_queue.gen_entry[12].stored[70]$_DFF_P_/CLK net clknet_3_3__leaf_u_pipeline.u_pass_queue.gen_entry[12].entry_clock ... loads 12

The same register had the worst clock pin of drt-5 (149.94 ps at TT in
signoff-drt5), and the global-route estimate of drt-5 had already named it
(180.2 ps, 33 pins over 60 ps, against 33 pins routed), so that estimate is
a fair guide. The split therefore also gives one part buffer to a leaf net
whose registers fit but which spans more than 40 um with its leaf buffer
(cts-10).

=============================  ============  ============  ============
figure                         cts-7         cts-9         cts-10
=============================  ============  ============  ============
leaf nets split                358           358           363
part and group buffers         919, 0        1,277, 308    1,282, 308
worst clock pin slew at TT,    71.6          72.6          27.5
placement estimate (ps)
clock pins over 60 ps          19            19            0
tree stage setup, hold (ps)    -4.3, +11.7   -3.5, +11.5   -3.5, +11.5
hold cells of the tree stage   5,543         5,366         5,374
=============================  ============  ============  ============

cts-7 is the tree stage of the drt-5 build. The estimate reads the
placement with the tree's wires on M5, as the tree stage does. It saw
none of the 481 ps of drt-5, which the tree's routes on M4 to M7 made. The tree builder still leaves
the pass queue's entries about 340 ps later than the queue's read gate
(setup skew 351.6 ps in cts-10, 318.4 ps in cts-7), which hold repair
pays for.

Global route of cts-10 (grt-5, grt-6)
-------------------------------------

Global routing of cts-10 cleared its overflow after 15 extra iterations
(12 for drt-5's grt-4), with 726,209 um of wire against 700,466 um. The
global-route estimate at TT read a worst clock pin of 49.2 ps and none over
60 ps, and no slew misses, where the same estimate of drt-5 read 180.2 ps,
33 pins over 60 ps and 55 slew misses.

Setup repair ended at +0.2 ps, but after the hold repair and the
legalization of the repair's cells the stage read -49.1 ps (grt-5), on the
enables of the pass queue's clock gates. The gates stand high in the tree
and are clocked about 265 ps before the registers that drive their enables::

     5   24.7  203.9  105.2 1107.9 ^ _072108_/Y (INVx2_ASAP7_75t_R)
               228.2   38.7 1146.7 ^ u_pipeline.u_pass_queue.gen_entry[18].u_gate.u_cell/ENA (ICGx1_ASAP7_75t_R)
                             -49.1   slack (VIOLATED)

The stage now repairs a second time on the routes of the first, and moves
cells by 2.3 um at most in its second legalization. grt-6 ended at -1.5 ps
of setup and +14.2 ps of hold, against -22.2 and -26.1 ps for grt-4, and
went on to detailed routing.

=============================  ============  ============  ============
figure                         grt-4         grt-5         grt-6
=============================  ============  ============  ============
setup after repair (ps)        -22.2         -49.1         -1.5
hold after repair (ps)         -26.1         -13.7         +14.2
cells added by repair          2,459         1,935         1,979
worst clock pin at TT,         180.2         49.2          49.2
global-route estimate (ps)
clock pins over 60 ps          33            0             0
slew misses, estimate          55            0             0
=============================  ============  ============  ============
