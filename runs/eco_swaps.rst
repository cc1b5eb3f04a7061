ECO by threshold voltage swaps (eco-5) and the first full sign-off (signoff-drt4)
=================================================================================

Cause
-----

The ECO of eco-4 sent 198 changed nets back to the detailed router, which
then took up every net of the die again. Its first iteration took 46 min on
14 threads and left 1,393 violations, and the run did not finish. A repair
that adds or resizes cells therefore costs as long as the routing stage.

The three threshold voltages of an ASAP7 cell have the same pins, the same
routing obstructions and the same width. A comparison of all 424 pairs in
the database found them different only in the implant layers (``LVTN``,
``LVTP``, ``SLVTN``, ``SLVTP``). A swap moves no wire and keeps the extracted
parasitics valid.

Fix
---

``flow/eco_swap.tcl`` repairs the routed database by swaps alone, in three
steps on the extracted parasitics at SS and FF:

#. the driver of each net with a slew or capacitance miss goes one step
   faster (RVT to LVT to SLVT), up to twice,
#. every cell on each setup path with less than 5 ps of slack goes one step
   faster, a round at a time, while the SLVT share stays one point under its
   limit, clock buffers and clock gates excepted,
#. each failing hold path slows down by one step on the two cells along it
   with the most setup slack, where that slack is at least 20 ps.

The stage routes again only with ``ECO_REROUTE=1``. Otherwise it writes what
the swaps left to ``reports/eco_left.rpt``.

Result on drt-4 (eco-5)
-----------------------

The ECO ran on the filled and extracted drt-4 database (flow ``9666047``
through fill, RTL ``4a7d46a``), before the hold step existed::

   eco: 10801 SLVT cells of 70609 logic cells, swaps stop at 19064
   eco: electrical round 0, 16 drivers, 15 swapped
   eco: electrical round 1, 4 drivers, 0 swapped
   eco: setup round 0, 75 swapped, worst slack -0.0
   eco: setup round 1, 50 swapped, worst slack 0.0
   eco: 140 threshold voltage swaps, 10875 SLVT cells

It took 6 minutes on 4 threads. The final database, netlist and GDS were
written from it by ``flow/final.tcl`` and the flow's stream-out, and the
sign-off command ran on them in full, from a scratch copy of the
configuration that names these files (run signoff-drt4, 4 jobs).

=============================  ====================  ====================
figure                         drt-4 before the ECO  after eco-5
=============================  ====================  ====================
setup, worst mode at SS        -22.0 ps              +7.6 ps
hold at FF                     +5.5 ps               +2.9 ps
pins over the slew limit, SS   71                    6 (worst 336.4 ps)
pins over the slew limit, FF   31                    24 (worst 326.8 ps)
SLVT cells                     10,801                10,875 (15.4%)
=============================  ====================  ====================

The slew misses that remain are on nets whose drivers are already SLVT, and
need a larger driver or a buffer, which the swaps cannot give.

The run above was an earlier form of the stage, which swapped cells as it
walked the paths, took clock buffers and clock gates along (28 of its 140
swaps) and stopped at zero slack. The committed stage ran on the same
database afterwards (eco-5b) and, by the flow's own extraction, gave::

   eco: setup round 0, 69 swapped, worst slack 0.0 ps
   eco: setup round 1, 5 swapped, worst slack 1.2 ps
   eco: setup round 2, 5 swapped, worst slack 5.3 ps
   eco: 94 threshold voltage swaps, 10835 SLVT cells

with hold at +3.8 ps and the same slew misses. The sign-off command has not
been run on the eco-5b database.

Sign-off on the drt-4 final database
------------------------------------

This is the first run of every check on one routed database. The database
has the power grid of flow ``9666047``, not the committed one.

=============  =======  ==========================================================
check          verdict  figure
=============  =======  ==========================================================
lock, size,    pass
design, goals
placement      pass     4 of 4 items
structure      pass     7 of 7 items
grid           pass     7 of 7 items
equiv          pass     6 of 6 items
crossings      pass     17 of 17 items
lvs            pass     7 of 7 items, 0 shorts, 0 of 70,706 nets open
drc            pass     258 rules, 0 violations
macros         pass     11 of 11 items
power          pass     105.1 mW on the workload at TT, 100% of pins annotated
ir             pass     1.98% VDD, 1.71% VSS against 2.4%, from the bumps'
                        96 points a rail
parasitics     pass     3 of 3 items
slack          pass     every mode at SS and FF; setup +7.6 ps, hold +2.9 ps
                        (shift, FF)
corners        pass     20 of 20 items
routing        pass     6 of 6 items, wire 560,043 um
sdc,           pass     54, 40 and 3 items
constrained,
exceptions
bench,         pass     17, 3 and 2 items; lines 100%, branches 99.1%
coverage,
mutants
gatesim        pass     24 of 24 items, the bench's runs on the final netlist
clocks         fail     clock-pin slew at TT up to 288.5 ps against 60 ps,
                        858 of 12,179 pins over
electrical     fail     slew: 6 pins over at SS, 24 at FF
rtl            fail     2 outputs, 650 registers and 740 macro inputs unproved;
                        passes with the port aliases listed (see below)
record         fail     ``runs/signoff.csv`` has no row (a scratch
                        configuration cannot record)
antenna,       N/A      no antenna rules in the kit, no hardened block, nothing
levels,                 frozen, rebuilt or planted
frozen,
rebuilt,
faults
=============  =======  ==========================================================

Eighteen of the passing checks ended as failures in the run only because
signoff/pending still held their rows from before, which has since been
brought up to date. The run took 2 h 18 min with 4 jobs beside the cts-7
and grt-4 stages and the first iterations of drt-5.

Worst paths
-----------

The worst setup path at SS (func, and the same in capture, bist and tap)
runs from an address-unit input through the request stage's flag logic.
Its launch is the port budget of 375 ps after the mean clock arrival at
the port registers::

   Startpoint: req_q0_y1[0] (input port clocked by clk)
   Endpoint: u_pipeline.u_request.head_flags[6]$_DFF_P_
                                 0.3750    0.7668 ^ input external delay
        4   12.9844    0.0742    0.0434    0.8180 ^ input5495/Y (BUFx2_ASAP7_75t_SL)
        3    1.5702    0.0198    0.0792    0.8972 v _106923_/Y (XNOR2x2_ASAP7_75t_R)
        ...
        1    0.5749    0.0177    0.0202    1.2034 ^ _107068_/Y (AO21x1_ASAP7_75t_SL)
                                           1.2035   data arrival time
                                           1.2111   data required time
                                           0.0076   slack (MET)

The worst hold path at FF is in shift mode, where clk and reg_clk are one
tester clock, from the core's idle flag into its synchronizer on the
register side::

   Startpoint: u_regs.core_idle$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_regs.u_idle_sync.sync_stage1$_DFF_P_ (rising edge-triggered flip-flop clocked by reg_clk)
                       0.0126    0.0008    0.2158 ^ u_regs.core_idle$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        2    1.3895    0.0149    0.0312    0.2470 ^ u_regs.core_idle$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        1    0.7098    0.0057    0.0139    0.2609 ^ hold8854/Y (BUFx2_ASAP7_75t_R)
        1    0.6460    0.0051    0.0045    0.2654 v _107403_/Y (INVx1_ASAP7_75t_R)
                                           0.2655   data arrival time
                                           0.2626   data required time
                                           0.0029   slack (MET)

The rtl check compares the final netlist with the RTL. It reported
``l1_req_id[6]``, ``l1_req_id[7]``, every input of tag array 3 and the
decoders' ``row_texels`` registers as unproved, and named the cause: 776
registers of the RTL had no partner in the netlist. The RTL knows them by
the nets that carry them across module ports (``bist_data``, the
``tag_bist_*`` buses, ``l1_req_id``, the pass queue's ``entry``, the texel
selects), and none of those names is in the synthesized netlist, which
keeps each register's own name or merges it with an equal one. With these
registers listed under ``[[retimed]]``, as the command asks, the check
passed on the same database (run signoff-drt4-rtl, 11 min)::

   FAIL  rtl          7 of 8 items passed, 678 s
           fail pending/*: nothing fails under the pending row dobby_txd:rtl: remove the row
           note: not a full proof: 231 of 39947 compare points rest on 20000 random cycles

The 231 points on random cycles are the decoders' alpha products, as on
grt-3. The list is in the configuration and the pending row is gone.

The project's own layout checks on this database read an SLVT share of
15.40%, utilization of 55.77%, chains of 751 to 752 flops (0.13%) and a
scan stitching wirelength of 8.01% (44,928 um in 560,909 um of signal
wire), against 4%. The scan shift simulation of its netlist flushed all 16
chains (812 bits each), once its clock gate models also covered the LVT
clock gates that the swaps brought in.

Unchecked
---------

The hold step of ``flow/eco_swap.tcl`` was added after eco-5 and did not run
there, since hold passed. Two crashes of OpenSTA showed that a path found by
``find_timing_paths`` is invalid after a swap or a slack query, so each
round now lists its cells before it swaps or reads a slack. The project's
own IR estimate was not run on this database, whose grid is the old one.
