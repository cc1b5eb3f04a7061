Order of parasitics and constraints (eco-7)
===========================================

Cause
-----

The port budgets of the constraints are set against the mean clock arrival
at the port registers, which the SDC measures on the built tree when it is
read. The ECO stage read the SDC before the extracted parasitics, so the
budgets took the arrival of a tree without wires, and the timing reports did
the same. The sign-off command reads the SPEF first. On the drt-5 database
after eco-6, each order and each set of corners was loaded in a session of
its own:

==========================  ==============  ==============
view                        setup at SS     hold at FF
==========================  ==============  ==============
SDC first, both corners     -8.3 ps         not read
SDC first, SS alone         -40.2 ps        not read
SPEF first, SS alone        -37.4 ps        
SPEF first, FF alone                        -22.9 ps
SPEF first, both corners    -37.5 ps        -22.9 ps
sign-off command            -37.4 ps        -22.9 ps
==========================  ==============  ==============

The constraint files of the mode (``func.sdc``) and of the flow
(``flow.sdc``) gave the same figures. Two corners in one session are
therefore not the fault here, and the order is.

Fix
---

``flow/eco.tcl`` reads the SPEF of both corners before the SDC, and
``flow/report.tcl`` reads the constraints again over the parasitics once the
tree is built. The setup swaps of ``flow/eco_swap.tcl`` also take the
capturing register, for its shorter setup time, and run up to twelve rounds.
The ECO on drt-5 (eco-7) then saw what the command sees::

   eco: routed
   worst slack max -52.5
   worst slack min -31.6
   eco: setup round 0, 209 swapped, worst slack -44.9 ps
   eco: setup round 11, 5 swapped, worst slack -14.5 ps
   eco: hold round 3, 0 swapped, worst slack -22.9 ps
   eco: 325 threshold voltage swaps, 10880 SLVT cells
   eco: 88 slew and capacitance violations

================================  ===============  ===============
figure                            eco-6            eco-7
================================  ===============  ===============
setup at SS, flow report          -40.2 ps         -17.7 ps
hold at FF, flow report           -22.9 ps         -22.9 ps
swaps                             201              325
SLVT cells                        14.92%           14.98%
================================  ===============  ===============

What remains
------------

The worst setup path runs from the address unit's input ``req_q0_y0`` to the
request stage's ``head_flags[6]``. Its capturing register is clocked at
372.8 ps against a mean arrival of 447.1 ps, so the path loses 74 ps to the
tree, and two hold buffers that the FF corner put on the input pin cost it
another 64 ps. Threshold voltage swaps cannot take back either.

The one hold miss is a scan input inside pass queue entry 24, driven
directly by its neighbour's output. The ECO swapped the launching register
to RVT, a step slower, and nothing else stands on the path to swap.

The global route stage reads its SDC before the route parasitics as well,
so its repair works to the same wrong budgets. That is corrected with the
next build of the tree and routing, since changing it rebuilds both.
