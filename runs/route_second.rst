Second pass through routing
===========================

The second pass (RTL ``4a7d46a``, flow ``aeae4c4``) was taken from its global
route (grt-2, recorded in ``route_first.rst``) into detailed routing on 8
threads. The own IR estimate on the same database led to a denser M5 grid, and
a third pass (flow ``de1c183``) was run from the power grid to global route
beside it on 7 threads. That grid was withdrawn again, for the reasons below.
Detailed routing of the second pass converged to no violation after 4 hours 18
minutes, but the fill step that followed in the same stage stopped with an
error before the database was written, so the routed database was lost. The
ECO stage, the final database, GDS and the full sign-off run are still open.

Detailed route (drt-2)
----------------------

With 65% of M2 and 50% of M3 held back in global routing, the first iteration
took 62 minutes, against 72 in drt-1, and the second brought the count down by
a factor of ten::

   [INFO DRT-0199]   Number of violations = 21830.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Recheck             18   4373      0   2977      0   1103      0    275      0     53      0      8
   eolKeepOut           0   4971      0    476      0   1044      0    151      0     21      0      3

   [INFO DRT-0199]   Number of violations = 2111.
   Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6     M7
   Recheck             11    273    179      0     15      0      0      0      0      0
   eolKeepOut           0    504     79      0    146      0     18      0      0      0

=========  ===========  ==========  ===========
iteration  violations   time (min)  peak memory
=========  ===========  ==========  ===========
0          21,830       62          26.4 GB
1          2,111        91          29.1 GB
2          1,451        55          29.1 GB
3          25           28          29.1 GB
4          6            2           29.1 GB
5          6            0.3         29.1 GB
6          0            19          29.1 GB
=========  ===========  ==========  ===========

The stage then found no antenna violation and went on to fill, which stopped::

   [INFO DRT-0267] cpu time = 32:51:18, elapsed time = 04:18:20, memory = 25705.61 (MB), peak = 29134.73 (MB)
   [INFO ANT-0002] Found 0 net violations.
   [ERROR DPL-0050] No fillers found for RVTN.

The fill list held only the LVT fill and decap cells, and the filler placer
wants fill of each gap's own threshold implant. From commit ``909fd67`` the
list holds every flavour's cells (checked on the grt-2 database: 97,598 fill
cells placed), and fill is a stage of its own after the routed database is
written.

The per-iteration report of iteration 1 puts the 2,111 markers all over the
core, at 0 to 47 in each 10 um square, with the most in the pair channel
between banks 4 and 5 (30 to 47 a square). 468 of them involve a supply net,
mostly VSS. No single region holds them, so iterations 1 and 2 worked on most
of the die. From iteration 3 the markers were few and the iterations short.

After iteration 2, 267 of the 1,451 markers involve a supply net, 176 of them
M3 spacing to VSS or VDD::

   violation type: Metal Spacing
           srcs: net:_008999_ net:VSS
           bbox = (78.1050, 85.8430) - (78.1200, 85.8440) on Layer M3

Measured from the M5 strap pattern (a VDD and a VSS strap from 2.46 um to
2.772 um, repeated every 5.4 um), 333 of the 694 markers on M3, M4 and V2 to
V4 lie within 0.2 um of a strap pair, a band that covers 13% of the core's
width. They are the M3 and M4 landings of the via stacks that tie each M2 rail
to each M5 strap, one every 0.54 um along every strap, with signal wires
squeezed beside them. The third pass's 2.7 um strap pitch doubles those
stacks, so its detailed route can only be harder. For that reason, and for the
hold miss of grt-3 below, the grid returned to 5.4 um straps in commit
``909fd67``, and the IR miss at row ends stays open. The next grid must feed
the row ends without more M2 to M5 stacks across the core, for example with
straps only where rows end at a macro.

``global_route.png`` beside this record shows the grt-2 database, the one that
drt-2 routed, drawn by ``flow/picture.py`` from its DEF: cells in blue, the
eight banks in four pairs across the middle and the four tag arrays below
them. No routed picture exists yet.

Power grid at row ends (ir-grid-3)
----------------------------------

The own IR estimate (``make own-checks``, OpenSTA's power at TT with an input
activity of 0.2, macros at the plan's figures, all of it times 1.25) read
4.45% on VDD and 4.65% on VSS on the grt-2 database, against 3%. The load was
74.51 mW of logic and 36.00 mW of macros. A map of the worst drop in 10 um
squares showed 1.0% to 2.2% over most of the core and three spots of 3.7% to
4.5%. All three are row ends beside a macro::

   worst node of VDD at place2932 VDD M1 60.0480 31.5900
   PHY_EDGE_EDGE_ROW_108_1_Right_2136,VDD,M1,60.9120,31.5900,0.668994
   PHY_EDGE_EDGE_ROW_106_3_Right_2419,VDD,M1,109.4040,31.0500,0.669821
   PHY_EDGE_EDGE_ROW_218_6_Right_890,VDD,M1,142.7760,61.2900,0.673821

The first two end at tag arrays 0 and 2, the third at bank 5 in its pair
channel. A row that ends at a macro is fed from one side only, from the last
M5 strap before the macro, up to 5.4 um away. The grid was rebuilt on the
grt-2 placement in a scratch copy, with the bump pins put back, and the
estimate run again:

==================================================  =======  =======
grid on the grt-2 placement                         VDD      VSS
==================================================  =======  =======
M5 straps every 5.4 um (grt-2)                      4.45%    4.65%
M5 every 5.4 um, each rail on a 50 um bump grid     3.96%    4.06%
M5 straps every 2.7 um                              2.40%    2.49%
M5 every 5.4 um, and one strap pair 1.6 um left     2.93%    4.00%
or 1.25 um right of each macro side that faces
standard cells
==================================================  =======  =======

A macro grid drawn over a 1.08 um halo at each macro's sides and tied to the
M2 rails as well read the same 4.45% and 4.65%, so the row ends gained no feed
from it. More bumps help little, because the drop is in the rails. The
design's bump array is kept (one 50 um array, rails alternating). Commit
``de1c183`` set the core's M5 straps every 2.7 um, and the worst nodes were
then still row ends at tag array 0 and bank 5. On the third pass's own
global-route database (grt-3, below) the estimate reads 2.38% on VDD and 2.44%
on VSS, with the worst nodes at clock tree buffers::

   worst node of VDD at clkbuf_0_clk VDD M1 109.9980 50.4900
   ir_drop_VDD 2.38% limit 3.00% PASS
   ir_drop_VSS 2.44% limit 3.00% PASS

The 16 added pairs run the core's full height, so they add 40% to the grid's
40 M5 pairs and their via stacks, against 100% for the 2.7 um pitch. They
brought VDD within the limit. The worst VSS node then sat 1.65 um right of
bank 2, where the added pair falls within 0.02 um of a regular strap pair, at
a clock buffer::

   worst node of VSS at clkbuf_3_0_0_u_pipeline.u_pass_queue.gen_entry\[19\].entry_clock VSS M1 73.3860 58.8600
   ir_drop_VSS 4.00% limit 3.00% FAIL

In that trial's database the rows right of bank 2 start at x = 72.846 um. The
regular VSS strap there ends at 72.72 um, short of the rail, and the added
pair lost its VSS strap, which pdngen left out beside the regular VDD strap,
so the first VSS feed of that 17 um rail segment is the next regular strap, 5
um in. Straps that cover only the rows ending at a macro, placed on the rails
and clear of the regular straps, come next. That grid has not been through
placement or routing.

Third pass to global route (grt-3)
----------------------------------

The denser grid changes nothing before global routing: the tree stage added
the same 5,273 hold buffers and gave the same slack as cts-6. Global routing
had 4% fewer M3 and 5% fewer M5 tracks, ended without overflow, and its wire
grew by 2.7%::

   M3              548567        245731           44.80%             0 /  0 /  0
   M5              640259        189663           29.62%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 724434 um

Setup improved, but the stage's hold repair gave up with 46 ps left, where
grt-2 had repaired the same kind of paths with 353 buffers::

   final |       0 |      11 |            0 |    +0.5% | -46.621 | -173.259 | u_pipeline.u_pass_queue.gen_entry[3].stored[27]$_DFF_P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

==============  =====================  ==================  ==================
run             setup WNS / TNS SS     hold WNS FF         wire
==============  =====================  ==================  ==================
grt-2           -22.5 / -253.4 ps      +5.3 ps             705,583 um
grt-3           -9.9 / -19.4 ps        -46.4 / -2,587 ps   724,434 um
==============  =====================  ==================  ==================

The failing paths are scan hops inside one queue entry, and the capture clock
is late by 131 ps because one leaf net of the entry's gated tree was routed
around the bank row on M2 and M3::

   321.5  106.9  399.1 ^ u_pipeline.u_pass_queue.gen_entry[3].stored[27]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

Its driver, ``clkbuf_3_5_0`` of that entry's tree, stands at x = 141.6 um,
west of banks 5 and 6, while its twelve flops lie in the next pair channel at
x = 178 to 192 um. The tree stage left 170 of its 1,801 buffers with a sink
more than 40 um away (98 more than 60 um), almost all in the pass queue's
entry trees, whose flops are spread over the die. Such a leaf net gives the
skew inside an entry that hold repair must cover, as on the path above, and in
grt-3 it also took the detour. The tree's leaf placement around the bank row
has to be fixed before the next routing.

``make own-checks`` on the grt-3 database:

===========================  ===============  ===========  =======
check                        figure           limit        verdict
===========================  ===============  ===========  =======
slvt_share                   15.36%           28%          pass
utilization                  55.76%           52% or more  pass
scan_chain_balance           0.13%            1%           pass
scan_stitching_wirelength    not routed       4%           fail
ir_drop_VDD at 1.25 x load   2.38%            3%           pass
ir_drop_VSS at 1.25 x load   2.44%            3%           pass
===========================  ===============  ===========  =======

Sign-off checks on grt-3
------------------------

The logic and layout checks that need no routing were run on the grt-3
database with a scratch copy of the configuration:

===========  ===============================================
check        result
===========  ===============================================
equiv        pass, 6 of 6
rtl          pass, 231 of 40,028 points on random cycles
size         pass, 61,822 synthesized cells
structure    pass, 7 of 7
crossings    pass, 17 of 17
placement    pass, 4 of 4
macros       pass, 11 of 11
grid         pass, 7 of 7
===========  ===============================================

Scan stitching wirelength
-------------------------

``scripts/check_chains.py`` on the cts database of the third pass estimates
44,403 um of stitching from pin distances. Against the 560,601 um of signal
wire of drt-2 after its second iteration this is 7.9%, twice the 4% limit::

   flops on chains: 12023, excluded: 55, branches: 102, lockup latches: 101
   stitching wirelength: about 44403 um from pin distances, database not routed

Each chain takes a gated branch's flops one after another, so the stitching
wire is at least the sum of each branch's own shortest tour. The pass queue's
entry branches spread over the whole die, as above, so their tours are long.
The limit cannot be met by reordering inside branches.

A scratch prototype, not part of the flow, then split each clock gate whose
flops spread beyond 50 um into copies that each drive one compact cluster, and
the project's stitcher and chain script were run on the result. The estimate
fell only from 43,742 um to 38,108 um, with 422 lockup latches instead of 101,
and 109 buffers were needed on the gates' enables. At a 20 um cluster it was
35,754 um with 1,094 latches. A nearest-neighbour order through all 12,023
flops, with no branch rule, gives about 15,600 um. The 32 queue entries are
placed interleaved bit by bit, so one entry's flops stay about 5 um apart even
inside a cluster. Meeting 4% therefore needs the plan's stitching rule to
change: a chain must be allowed to pass between branches where that saves
wire, with a lockup latch at each such change, which the plan's review bounded
for a reason (R12) and which needs the same review before it is built.

Detailed route again (drt-3)
----------------------------

The second pass's global route was routed again with the fill fix (flow
``909fd67``), on 14 threads so that it could end within the session. Its
iteration 0 ended with the same count as drt-2's, in 37 minutes against 62,
which suggests that the thread count does not change the wires, though only a
finished run can show it::

   [INFO DRT-0199]   Number of violations = 21830.
   [INFO DRT-0267] cpu time = 08:07:23, elapsed time = 00:36:49, memory = 25652.30 (MB), peak = 28999.97 (MB)

It was still running when this record was written.

What did not run
----------------

No routed database exists yet, so the routing, antenna, parasitics, timing,
power, IR, DRC, LVS and gatesim checks on a final database, the ECO stage,
the scan shift simulation of the final netlist, the routed stitching figure
and the hand-off views have not run.
