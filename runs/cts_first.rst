Clock tree, first runs
======================

``flow/cts.tcl`` was run on a copy of the detailed placement of the
three-decoder RTL taken before place-2 finished (about the flow of commit
``c37a35b``), outside the flow folder. It builds one tree per clock with
BUFx12 buffers and M5 clock wires, takes the twelve macros' clock pins off
before the tree and hangs each on the register tree through its own buffer
afterwards, delays ``reg_clk`` to ``clk``'s mean latency, reads the
constraints again with ``::clock_tree_built`` set, and repairs setup at SS and
hold at FF together with a 15 ps hold margin.

Run cts-1 had no ``reg_clk`` delay. Shift mode, in which ``clk`` and
``reg_clk`` are one tester clock, then missed hold by 166.6 ps on the
register port's crossings. Run cts-2 added the delay.

==================================  ====================  ====================
figure                              tree built            after repair (cts-2)
==================================  ====================  ====================
setup WNS / TNS, all modes at once  -260.8 / -2,116 ps    -7.7 / -13.5 ps
hold WNS / TNS at FF                -71.8 / -25,682 ps    +11.8 / 0
cells                               61,388                70,026
utilization                         53%                   56%
SLVT share                          14.0%                 13.0%
==================================  ====================  ====================

=====================  ======================  =====================
mode                   setup WNS / TNS at SS   hold WNS / TNS at FF
=====================  ======================  =====================
func, capture, bist,   -3.8 / -5.7 ps          +11.8 / 0
tap
shift                  +15.0 / 0               -36.8 / -403.6 ps
=====================  ======================  =====================

Clock latency at the registers of ``clk`` was 365.8 to 470.5 ps at SS, a
spread of 105 ps, and the macros' clock pins 339.5 to 487.2 ps. Banks 6 and 7
found no ungated tree net within 40 um and hang about 70 ps late.

The worst setup path is an input, ``req_q1_x0[6]`` to
``u_pipeline.u_request.skid_flags[6]``, nine logic levels and three hold
buffers after the 375 ps budget. The worst hold path in shift mode is the
register port's request crossing, ``u_regs.cross_request`` to
``u_regs.u_core_request_sync.sync_stage1/D``, which the all-modes constraint
file leaves without a hold check, so repair never saw it.

Open: a hold pass under the shift constraints, the request stage's input
paths, the late banks 6 and 7, the stage's per-mode reports in the flow, and
everything after the tree. The figures come from scratch reports, not from
the flow's own report step, which times ideal clocks only.

Run cts-3 is ``make cts`` in the flow on the placement of place-2 (commit
``e5649c0``). With the all-modes constraints it ended at a worst setup slack
of -1.3 ps at SS and a worst hold slack of +12.3 ps at FF, after 4,731 hold
buffers::

   cts: 4731 cells added by hold repair, -11 by setup repair
   worst slack max -1.3
   worst slack min 12.3

Its per-mode reports, and the shift-mode hold on the crossings that those
constraints leave out, have not been run.
