Routed database and first ECO (drt-4, eco-4)
============================================

The second pass's global route (grt-2, RTL ``4a7d46a``, flow ``9666047``
through global route) was routed again, this time to a saved database. The
flow writes the routed database before fill, fills it in a stage of its own,
extracts it and hands it to the ECO stage.

Detailed route (drt-4)
----------------------

The router ran on 14 threads and took 3 h 6 min. Every iteration ended with
the same count as drt-2's on 8 threads, but the wire differs (560,043 um
against 560,601), so the thread count changes the result. The Makefile now
pins detailed routing and the ECO to 14 threads whatever ``THREADS`` is, so
that a rebuild gives the same wires.

=========  ==========  ==========  ===========
iteration  violations  time (min)  peak memory
=========  ==========  ==========  ===========
0          21,830      41          28.2 GB
1          2,111       67          31.9 GB
2          1,451       47          32.0 GB
3          25          18          32.0 GB
4          6           2           32.0 GB
5          6           0.2         32.0 GB
6          0           10          32.0 GB
=========  ==========  ==========  ===========

::

   Total wire length = 560043 um.
   Total number of vias = 776831.
   [INFO ANT-0002] Found 0 net violations.
   [INFO DPL-0001] Placed 97598 filler instances.

Sign-off on the routed database
-------------------------------

The sign-off command's timing and routing checks were run on the filled
routed database (``5_route.odb``) before any ECO, from a scratch copy of the
configuration that names it:

=============  =======  ==========================================================
check          verdict  figure
=============  =======  ==========================================================
routing        pass     6 of 6 items
parasitics     pass     3 of 3 items
corners        pass     20 of 20 items
antenna        N/A      the kit has no antenna rules
slack          fail     setup -22.0 ps at SS in func, capture and tap, 17 endpoints,
                        -184.8 ps in all; bist -16.6 ps; hold +5.5 ps at FF
electrical     fail     71 pins over the 320 ps slew limit at SS, 31 at FF
sdc            pass     54 of 54 items
constrained    pass     40 of 40 items
exceptions     pass     3 of 3 items
clocks         fail     clock-pin slew at TT up to 288 ps against 60 ps,
                        858 of 12,179 clock pins over
=============  =======  ==========================================================

::

   fail setup/func/SS: -0.022042 ns (at least 0), u_pipeline.u_pass_queue.head[9]$_SDFFE_PN0P_/QN to gen_bank[1].u_bank.u_ram/addr_in[1]; 17 of 25297 endpoints miss, by 0.1848 ns in all
   fail slew/func/SS: 71 pins over; worst u_fill.gen_row[2].held_texels[123]$_DFF_P_/D 0.3813 ns (at most 0.32), _064011_/A2 0.3813 ns (at most 0.32)

   fail slew/func/TT: 288.49 ps (at most 60), u_pipeline.u_pass_queue.gen_entry[23].stored[76]$_DFF_P_/CLK; 858 of 12179 pins over

The clock slew misses are the other face of the clock tree finding of the
third pass: the 32 pass-queue entry branches of 81 flops each spread over
the die, and their leaf nets run up to 60 um and more from the last buffer.
The tree's leaf placement has to follow those branches before the next
routing.

The flow's own timing on the extracted database agreed with sign-off to
0.1 ps in setup (-22.0 ps) and read hold 1.7 ps lower (+3.8 ps).

ECO stage
---------

The first attempt stopped in OpenSTA's fanout count (a segmentation fault in
``CheckFanouts::check``). Neither Liberty nor the SDC limits fanout, so the
stage now counts only slew and capacitance. The second stopped in
``repair_design`` without wire parasitics (``RSZ-0089``), and the third,
once those were set, repaired 16 of the 71 slew misses: ``repair_design``
judges the nets from estimates, which fall well short of the routed wires.
That run was stopped, for a second reason too. Its list of nets to route
again compared each net's pins by instance, pin and location, so a cell
resized in place kept its old wires over new pin shapes.

The stage now lists the slew and capacitance misses from the extracted
timing and upsizes each driver within its family and threshold voltage. A
driver already at its largest size gets a ``BUFx4f`` of its own threshold
voltage beside it. A cell's master is now part of each pin's key, so every
net of a resized cell is routed again. A trial of the upsizing alone on a
copy of the routed database took the misses from 78 to 46 (16 drivers, 7 of
them upsizable; the rest are ``OAI21x1``, ``AOI21x1`` and scan flip-flops).

The ECO stage with these changes (eco-4, flow ``37442d9``) upsized 7
drivers, buffered 9, resized 22 cells and added 59 hold buffers, and sent
198 nets back to the router::

   eco: 78 slew and capacitance violations
   eco: 16 drivers of slew or capacitance misses, 7 upsized, 9 buffered
   [INFO RSZ-0051] Resized 22 instances: 9 up, 0 up match, 0 down, 13 VT
   [INFO RSZ-0032] Inserted 59 hold buffers.
   eco: 198 nets to route again

Its detailed routing works over the whole die at about the pace of a full
routing pass. Iteration 0 took 55 minutes and left 1,393 violations, where
the new and moved cells meet the old wires, and iteration 1 had 1,000 left
at 60% after 25 minutes, when the run was stopped. eco-4 therefore
gave no database, and its slack and slew are not measured. For the next
round, the router should be limited to the changed nets' surroundings, or
the new cells placed clear of routed wires.

Bench and mutants (function-4)
------------------------------

The sign-off command's function checks ran on commit ``37442d9`` beside the
ECO and passed: bench 17 of 17, coverage 100% of lines and 99.1% of branches,
mutants 26 of 30 and 17 of 20 in control logic. The workload run gives 8,000
hit texels and 4,000 conflict texels per kilocycle, 759 filled blocks per
kilocycle with three decoders, a hit latency of 7 cycles and BIST in 2,671
core clocks.

What did not run
----------------

The final database, its GDS, the DRC and LVS decks, the sign-off power and IR
checks, the gate-level simulation and the scan shift simulation of the final
netlist, the routed stitching figure and the hand-off views have not run on
this pass.
