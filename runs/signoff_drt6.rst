Clean rebuild and sign-off of the committed flow (drt-6, signoff-drt6)
======================================================================

Run
---

The flow of commit ``60df898`` was rebuilt on a new machine from an empty
``build/``. ``make route`` took the design from synthesis to the final
database, its GDS and every mode's timing in 1 h 59 min (synthesis 2 min,
floorplan and grid 3 min, placement and stitching 10 min, clock tree 9 min,
global route with both repair rounds 26 min, detailed route 60 min, fill,
extraction, ECO and GDS 8 min). ``make signoff`` then ran the sign-off
command on 8 jobs (28 minutes), the project's own checks, the scan shift
simulation of the final netlist and the four-state reset check. This is the
first run of the whole sign-off from a clean checkout to the end.

The clock tree of ``runs/clock_leaves.rst`` (split parts below the leaf
buffer, a part buffer for far leaf buffers) and the second repair round at
global route carried over to the routed database. Global route ended as
grt-6 did, with 1,979 cells added by repair. The router finished with no
violation::

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 583868 um.

The ECO stage needed three swap rounds::

   eco: setup round 0, 117 swapped, worst slack 2.0 ps
   eco: setup round 1, 5 swapped, worst slack 4.8 ps
   eco: setup round 2, 5 swapped, worst slack 7.3 ps
   eco: 131 threshold voltage swaps, 10907 SLVT cells

Verdict
-------

::

   SIGNOFF FAIL dobby_txd (not signed off): 25 passed; failed: slack, clocks, record; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Slack and clocks failed only because their pending rows no longer covered a
miss::

   fail pending/*: nothing fails under the pending row dobby_txd:slack: remove the row
   fail pending/*: nothing fails under the pending row dobby_txd:clocks: remove the row

Both rows are removed. Record failed because ``signoff.csv`` holds the
figures of signoff-drt5::

   fail hold_slack_ns: 0.003841, recorded as -0.022917 (within 0.0188)
   fail setup_slack_ns: 0.008201, recorded as -0.017699 (within 0.0188)
   fail wire_length_um: 5.8387e+05, recorded as 5.6013e+05 (within 1.12e+04)

A second full run with ``--record`` (signoff-drt6-record, 32 minutes on 8
jobs) wrote the figures of drt-6 and left electrical as the only open
check::

   SIGNOFF OPEN dobby_txd (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========  =======  ====================================================
check       verdict  figure or note
==========  =======  ====================================================
slack       pass     setup +8.2 ps at SS (func, capture, bist, tap), hold +3.8 ps at FF (shift)
clocks      pass     clock-pin slew 51.2 ps at TT, 0 of 12,179 pins over 60 ps
electrical  open     slew 14 pins over at SS, 8 at TT, 45 at FF, worst 355 ps; capacitance passes
ir          pass     1.99% VDD and 1.72% VSS against 2.4%
power       pass     106.2 mW on the workload at TT
drc, lvs    pass     no marker outside the stock blocks' rules
gatesim     pass     24 of 24, the bench's BIST and TAP runs on the final netlist
bench       pass     17 of 17
mutants     pass     2 of 2
coverage    pass     3 of 3
others      pass     lock, placement, size, structure, grid, design, equiv, crossings, parasitics, corners, macros, routing, constrained, exceptions, sdc, rtl, goals
==========  =======  ====================================================

Timing
------

The worst setup path is the same request stage input as on drt-5, now met::

   Startpoint: req_q0_y1[9] (input port clocked by clk)
   Endpoint: u_pipeline.u_request.head_flags[6]$_DFF_P_
                                  8.2   slack (MET)

The worst hold path is a scan input of the pass queue in shift mode at FF::

   Startpoint: scan_in[10] (input port clocked by clk)
   Endpoint: u_pipeline.u_pass_queue.gen_entry[17].stored[65]$_DFF_P_
             3.8   slack (MET)

=====================  ==============  ==============
figure                 signoff-drt5    signoff-drt6
=====================  ==============  ==============
setup WNS at SS        -17.7 ps        +8.2 ps
hold WNS at FF         -22.9 ps        +3.8 ps
clock-pin slew at TT   149.94 ps       51.2 ps
pins over 60 ps        33              0
slew misses SS/TT/FF   54/48/85        14/8/45
worst slew             481 ps          355 ps
routed wire            560,130 um      583,869 um
cell area              10,634 um2      10,756 um2
=====================  ==============  ==============

Remaining slew misses
---------------------

The clock leaf buffers no longer appear among the slew misses. What is left
is data nets, listed by the ECO stage in ``eco_left.rpt``::

   u_pipeline.u_pass_queue.release_block_valid[3]$_DFF_P_/D  320.00  355.07  -35.07 (VIOLATED)
   _072581_/A                            320.00  338.59  -18.59 (VIOLATED)
   _072353_/A                            320.00  338.48  -18.48 (VIOLATED)

The ECO stage's default mode only swaps threshold voltages, which cannot
repair slew, and it reported 46 slew and capacitance violations left for
rerouting. The next step is the ECO stage with ``ECO_REROUTE=1``, which
resizes and buffers these drivers and routes the die again. It was not run.

Project's own checks
--------------------

==========================  ===========  ======  ======
check                       figure       limit   result
==========================  ===========  ======  ======
SLVT share                  15.01%       28%     pass
utilization                 57.21%       52%     pass
chain balance               0.13%        1%      pass
scan stitching wirelength   7.77%        4%      fail
IR drop VDD, 1.25x load     2.84%        3%      pass
IR drop VSS, 1.25x load     2.59%        3%      pass
==========================  ===========  ======  ======

The scan shift simulation flushed all 16 chains on the final netlist::

   PASS scan shift: 16 chains, longest 752 flops, 812 bits each

and the four-state reset check passed::

   XCHECK PASS 2106 samples of 6 control outputs

Unchecked
---------

``make signoff`` ran after ``make route`` as a second command, not as one
command from the empty folder. The ECO with rerouting was not run.

``make views`` then wrote every hand-off view of this database in 5 minutes:
GDS, LEF, netlist, SPEF, each mode's SDC and timing models at SS and FF.
