Build on the new grid with split clock leaves (cts-7, grt-4, drt-5, eco-6)
==========================================================================

The committed flow (commit ``da086b7``, RTL ``4a7d46a``) was built from the
power grid stage on, with the row-end and macro-edge straps of
``grid_row_ends.rst``, the split clock leaf nets of ``clock_leaves.rst``,
slew repaired 10% inside its limit at global route, and the swap ECO of
``eco_swaps.rst``. The run went from the grid to the GDS in 4 h 40 min
(``make route``, 8 threads, 14 for detailed routing). The sign-off command
ran its slack, clocks and electrical checks on the final database (run
signoff-drt5-timing, 12 jobs).

The final layout is in ``final_drt5.png`` (signal layers M2 to M7 and the
grid, drawn by ``flow/picture.py`` from the final DEF).

Global and detailed route
-------------------------

Global route had no overflow (700,466 um). Its repair took setup from
-257.6 to -22.2 ps with 2,459 cells, but left one hold miss of -26.1 ps at a
scan input of the pass queue
(``u_pipeline.u_pass_queue.gen_entry[24].stored[81]$_DFF_P_/SI``)::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Detailed routing ended clean after seven iterations:

=========  ==========  ==========  ===========
iteration  violations  time (min)  peak memory
=========  ==========  ==========  ===========
0          22,409      49          29.6 GB
1          2,240       57          33.1 GB
2          1,412       36          33.1 GB
3          33          22          33.1 GB
4          1           0.6         33.1 GB
5          1           0           33.1 GB
6          0           4           33.1 GB
=========  ==========  ==========  ===========

::

   Total wire length = 560130 um.
   Total number of vias = 789416.
   [INFO ANT-0002] Found 0 net violations.
   [INFO DPL-0001] Placed 96270 filler instances.

ECO (eco-6)
-----------

The swap ECO made 201 swaps in 6 minutes but could not close the routed
database::

   eco: routed
   worst slack max -39.9
   worst slack min -31.6
   eco: setup round 5, 0 swapped, worst slack -8.3 ps
   eco: hold round 3, 0 swapped, worst slack -22.9 ps
   eco: 88 slew and capacitance violations

The slew misses are new, and they sit on the clock tree. The split put up
to five buffers where one leaf buffer stood, all on that buffer's input net.
In the widest gated branches (pass queue entries 23 and 27) those nets now
reach buffers far apart, whose inputs see up to 481 ps at SS::

   clkbuf_3_0_0_u_pipeline.u_pass_queue.gen_entry[23].entry_clock/A  320.00  481.00 -161.00 (VIOLATED)

The same slow edges spread the clock arrivals inside a branch, which is the
likely cause of the hold misses between consecutive flops of one chain in
the pass queue (-22.9 ps at the SI pin above, after the ECO). A swap cannot
give either of them a new buffer.

Timing by mode
--------------

The flow's reports time each mode alone at SS and at FF on the extraction of
the final database, as the sign-off command does. They read worse setup than
the ECO did::

   func     6_final          SS setup WNS    -40.2 TNS     -163.6  hold WNS    30.5  worst req_q0_y1[6] -> u_pipeline.u_request.head_flags[...]
   func     6_final          FF setup WNS    110.9 TNS        0.0  hold WNS   -22.9

The worst path is an address-unit input whose budget starts at the clock
arrival of a reference register that ``at_mean_arrival`` picks when the
constraints are read. The sign-off command reads its extraction first and
then the constraints, one corner a session. The ECO reads the constraints
with both corners loaded and before the extraction, and the flow's reports
read them before the extraction too, so each picks its reference register
on other clock arrivals, and the three views of the same database differ.
A trial (eco-ss-1) that read the routed database (before the ECO) as the sign-off
command does, at SS alone with ``func.sdc``, found setup at -52.1 ps, and
the swap rounds took it only to -20.3 ps in the eight rounds allowed (208
swaps)::

   SS before: setup -52.121640337077224
   eco: setup round 0, 166 swapped, worst slack -47.5 ps
   eco: setup round 7, 3 swapped, worst slack -20.3 ps

The ECO and the reports must read the extraction before the constraints,
and the ECO must judge setup at SS alone and hold at FF alone. Swaps alone
will not close drt-5.

Figures
-------

The clock-pin slew at TT was read by a short script that loads the final
database at TT with the flow's extraction and takes the worst slew over
every clock pin. On drt-4 it gave the sign-off command's figure exactly
(288.5 ps, 858 pins over).

=========================  ====================  ====================
figure                     drt-4 and eco-5       drt-5 and eco-6
=========================  ====================  ====================
setup, ECO's view          +5.3 ps (eco-5b)      -8.3 ps
setup, by mode at SS       +7.6 ps (sign-off)    -40.2 ps (flow report)
hold at FF                 +2.9 ps (sign-off)    -22.9 ps (flow report)
clock-pin slew at TT       288.5 ps, 858 over    149.9 ps, 33 over
Liberty slew misses        30 report lines       88, mostly clock
SLVT share                 15.40%                14.92%
utilization                55.77%                56.80%
chain balance              0.13%                 0.13%
stitching wirelength       8.01%                 8.02%
IR drop at 1.25x, own      4.45% / 4.65%         2.82% / 2.55%
scan shift simulation      pass, 16 chains       pass, 16 chains
wire                       560,043 um            560,130 um
=========================  ====================  ====================

The IR figures of the project's own estimate pass 3% for the first time on
a routed database. The drt-4 figures for IR are from grt-2's placement on
the same grid.

Next
----

The split moved the long wires of the widest gated branches one level up
the tree. The cause is the placement, which spreads each pass queue entry's
81 registers along the queue's data path over the die. The same spread
keeps the scan stitching at 8%. Keeping each entry's registers together, or
building each split part as its own small tree, is the next change to
judge at global route.

Sign-off timing
---------------

The sign-off command confirmed the flow's reports::

   fail setup/func/SS: -0.037399 ns (at least 0), req_q0_y1[6] to u_pipeline.u_request.head_flags[6]$_DFF_P_/D; 17 of 25297 endpoints miss, by 0.1139 ns in all
   fail hold/func/FF: -0.022917 ns (at least 0), u_pipeline.u_pass_queue.gen_entry[24].stored[80]$_DFF_P_/QN to u_pipeline.u_pass_queue.gen_entry[24].stored[81]$_DFF_P_/SI; 1 of 25254 endpoints miss
   fail slew/func/SS: 54 pins over; worst clkbuf_3_0_0_u_pipeline.u_pass_queue.gen_entry[23].entry_clock/A 0.4665 ns (at most 0.32)
   fail slew/func/FF: 85 pins over; worst clkbuf_3_0_0_u_pipeline.u_pass_queue.gen_entry[23].entry_clock/A 0.481 ns (at most 0.32)

The same misses stand in capture, bist and tap, and the hold miss in shift.
The clocks check had not finished after 28 minutes and was stopped, so the
clock-pin slew of drt-5 rests on the project's script (149.9 ps).

Not run
-------

The other sign-off checks and the gate-level bench were not run on this
database. ``make views`` wrote every view of it in 5 minutes.
