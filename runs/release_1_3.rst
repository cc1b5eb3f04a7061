Release 1.3 (r13-1 to r13-6)
============================

Release 1.3 mends one fault of release 1.2 in the TAP's view of BIST done,
and it is laid out anew by ``make signoff``.

The fault and its mend
----------------------

Writing run as 1 clears done and the fail flags in the core. The TAP's done
synchronizer shows the old value for two more ``tck`` edges, so release 1.2
masked done in the TAP from the update that writes run as 1 until that
synchronizer showed done as 0. Done is 0 in the core only from a few ``clk``
edges after the update until March C- ends, about 2.7 us from an idle core.
When ``tck`` is stopped at 0 through that time, as IEEE 1149.1 allows, or
runs slower than about 200 kHz, the synchronizer goes from the earlier
BIST's 1 straight to the new 1. The mask then never ends, and every capture
reads done 0 although STATUS shows the BIST as done.

The mask now ends on a level that the core holds. The core raises an
acknowledge of run six ``clk`` edges after it clears done and holds it while
run is 1, and the TAP ends the mask once the acknowledge has passed a
``tck`` synchronizer of its own. Six edges, 5.6 ns, exceed the 4 ns bound on
both crossings into the TAP, so the acknowledge cannot reach the TAP before
the cleared done. The change adds six core flops, which go on the chains, and
two TAP flops.

The bench case
--------------

The case ``bist_tck_stop`` runs in ``bist``. It writes run as 1 while an
earlier result is held and checks the capture straight from Update-DR (done
0), then writes run as 1 again and stops ``tck`` at 0 for 10,000 core clocks
after the update. The first capture after the stop must read done 1 with no
flag. On release 1.2's RTL (commit ``a334933``) it fails::

   tck stop: first capture, 10037 core clocks after run was written as 1 and tck stopped for 9380 ns, reads 0001
   BENCH FAIL at 24243.141 ns, cycle 25846: tck stop: BIST capture 10037 core clocks after run was written as 1, with tck stopped at 0 for 9380 ns after the update, reads run 1, done 0, fail flags 000, expected run 1 and done 1 at the first capture

On the mended RTL the same capture reads ``0003`` and every run passes.

==========================================  ============  ============
check                                       ``a334933``   ``0b692e8``
==========================================  ============  ============
first capture after the stop                done 0        done 1
capture straight from Update-DR             done 0        done 0
bench runs passing                          11 of 12      12 of 12
==========================================  ============  ============

``make function`` on ``0b692e8`` (run function-1_3, 4 jobs) passed lock,
design, bench, coverage and mutants, with 100% of lines (896 of 896), 99.085%
of branches (433 of 437) and 29 of 30 and 17 of 20 mutants caught, the same
survivors as release 1.2.

A slow-``tck`` case was tried on a copy of the bench and left out. At a 4 us
period the old RTL passed, because the first edge after the update came
while done was still low, and at 5 to 8 us it failed. Each poll at those
periods takes 100 to 160 us of simulated time, which every mutant would
repeat, and the case would test the same thing as the stop, no ``tck`` edge
while done is low.

Review
------

The change was reviewed by simulating each case on the whole block
(``doc/design_review.rst``, release 1.3 table). The first draft raised the
acknowledge one ``clk`` edge after the clear, which a done crossing more than
0.94 ns slower than the acknowledge's could overtake within the 4 ns bound.
The acknowledge now rises six edges after the clear. Two faults of release
1.2 were found and stay open. ``rst_n`` clearing the result between the
rising ``tck`` edge into Select-DR-Scan and the capture gives done 1 with
the flags already cleared, and ``trst_n`` within one ``clk`` period after the
run update leaves the earlier result readable. The interface document states
both windows.

The first layout run (r13-1)
----------------------------

r13-1 is ``make signoff RECORD=1`` in a fresh clone of ``17b34d9`` with an
empty build folder, on 8 threads (detailed routing on 14). The clone was
moved forward to ``0b692e8`` during the clock tree stage. That commit added
the bench case and documents, which no stage before sign-off reads.
Synthesis gave 61,357 cells, and the stitch stage made 16 chains of 750 or
751 flops from 12,008 scan flops in 102 branches, with 101 lockup latches.
The first global route needed 9 extra iterations and left no overflow with
693,747 um of wire. Repair took setup from -143.2 ps to +0.1 ps, with hold at
+15.0 ps::

   global route: routed, before repair
   worst slack max -143.2
   global route: after repair
   worst slack max 0.1
   worst slack min 15.0

Detailed routing went from 21,279 violations after the first iteration to
none in 47.6 minutes. The ECO closed setup with 42 threshold voltage swaps,
at +6.4 ps, with hold at +2.1 ps. The sign-off command then failed only its
clocks check, on the skew of the port registers of ``clk``::

   FAIL  clocks       47 of 55 items passed, 1388 s
           fail port_skew/func/SS/clk: 0.06974 ns (at most 0.0469), u_pipeline.u_miss.l1_req_bx[0]$_DFF_P_/CLK at 0.45, mean 0.3803; 12 of 735 port registers over

and the project's IR check failed on VSS::

   ir_drop_VDD 2.91% limit 3.00% PASS
   worst node of VSS at place3163 VSS M1 112.1040 31.3200
   ir_drop_VSS 3.69% limit 3.00% FAIL

Every other check passed, the scan shift simulation, the quoted gate-level
runs (with ``bist_tck_stop`` on the final netlist), the BIST fault runs and
the four-state reset check among them.

The two misses and their ECO
----------------------------

The L1 request's output registers hang on one clock gate, whose tree has four
leaf buffers. The registers of one leaf spread from x = 26 to 58 um, since
one of them sits near its pin far east of the rest, so the clock tree stage
split that leaf into five parts under four group buffers. Its twelve
registers came out two buffers, 55 ps, later than those of the three other
leaves::

   clkbuf_2_3__f_u_pipeline.u_miss.out_clock_group_4   A at 425.4 ps
     clkbuf_2_3__f_u_pipeline.u_miss.out_clock_part_5  A at 455.8 ps
       u_pipeline.u_miss.l1_req_bx[0]$_DFF_P_          CLK at 480.8 ps
   clkbuf_2_2__f_u_pipeline.u_miss.out_clock           A at 395.1 ps
       u_pipeline.u_miss.l1_req_bx[2]$_DFF_P_          CLK at 427.9 ps

Threshold voltage swaps of those buffers gained about 4 ps a step, too little.
The ECO now moves a port register that is later than the mean by more than
half the bound up the tree, to the lowest net within it, through buffers
that drive port registers only, and removes the buffers left without loads.

The VSS hot spot is the east end of the rails of one row between tag arrays 1
and 2. The last via from those rails to the M5 straps stands at x = 110.41
um, and the rails run on to 112.70 um, where the row ends at the macro's
halo. The grid adds a strap at such a row end only when the last regular
strap stands more than half a pitch short, which matches the middle of a
span for an even load. r13-1 put two repair buffers and an OR gate, 57 uW
by the project's load, on the last 1.5 um of that stub. The ECO now runs the
own IR load on the routed database first and moves every cell other than a
clock buffer that draws more than ten times the mean cell's power from a node
above 2.7% one strap pitch towards the middle of its row.

The ECO runs (r13-2, r13-3)
---------------------------

Both runs are ``make signoff RECORD=1`` in r13-1's clone, moved forward to
the commit of the ECO change, so that every stage up to the detailed route
was kept and the ECO and everything after it ran again. The pre-ECO IR run
named five cells on hot rail ends, two on VDD beside tag array 0 and three on
the VSS stub::

   eco: place3161, 23.9 uW, on VDD at 2.91%, moves from 63.450 to 58.050 um
   eco: place3163, 19.7 uW, on VSS at 3.69%, moves from 111.780 to 106.380 um
   eco: place2899, 34.4 uW, on VSS at 3.69%, moves from 111.834 to 106.434 um
   eco: _068484_, 15.7 uW, on VSS at 3.21%, moves from 111.186 to 105.786 um

and the ECO moved the twelve late registers up the tree::

   eco: 560 port registers of clk, mean clock arrival 420.1 ps, latest 480.8 ps, bound 46.9 ps
   eco: 12 port registers moved up the clock tree, 9 buffers removed

The ECO's own count finds 560 port registers where the sign-off command
counts 735, since it follows buffers and inverters only, and its arrivals
include the source latency, so it judges against the bound with half of it
as margin.

In r13-2 the timing repair ran after the moves, as it did after every
reroute. Setup and hold were met (+6.4 ps and +2.1 ps), but the hold repair
works to a margin of 10 ps, and it buffered 16 endpoints inside that margin.
The detailed route then stopped at the end of its first iteration::

   [ERROR DRT-1231] Pin u_fill.gen_decoder\[0\].u_decoder.param_vertical_step\[0\]\[9\]$_DFF_P_/SE does not have access point

The repairs now run only for a setup, hold or electrical miss. In r13-3 the
ECO added no cell and routed 10 nets again.

r13-3 kept every other net's wires, added no cell and changed 10 nets, and
its detailed route stopped on the same error at the same pin, 60 um from any
change. That pin's access point is in the routed database. After an ECO
change every net now loses its wires and is routed again from the global
route's guides, as in the route stage.

The first release run (r13-4)
-----------------------------

r13-4 is ``make signoff RECORD=1`` in the same clone at ``29bf90d``. The ECO
made the same swaps and moves as r13-3 and routed every net again in 57
minutes, from 21,201 violations after the first iteration to none::

   [INFO DRT-0199]   Number of violations = 21201.
   [INFO DRT-0199]   Number of violations = 2380.
   [INFO DRT-0199]   Number of violations = 1542.
   [INFO DRT-0199]   Number of violations = 27.
   [INFO DRT-0199]   Number of violations = 0.

The flow's own timing of the final database read setup +7.6 ps at SS and
hold +1.0 ps at FF (shift)::

   func     6_final          SS setup WNS      7.6 TNS        0.0  hold WNS    30.1 TNS       0.0
   shift    6_final          FF setup WNS    121.9 TNS        0.0  hold WNS     1.0 TNS       0.0

The sign-off command ran on 8 jobs beside the views and the DRC windows and
ended in 1,640 s::

   PASS  clocks       55 of 55 items passed, 1638 s
   FAIL  electrical   26 of 31 items passed, 538 s
           fail slew/func/FF: 8 pins over; worst _063693_/B1 0.3221 ns (at most 0.32), _063689_/B1 0.322 ns (at most 0.32)
   SIGNOFF FAIL dobby_txd (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The port skew of ``clk`` is now 37.5 ps, 0 of 735 port registers over. The
slew miss is new. The ECO checks slew and capacitance after its swaps and
before the reroute, where the worst of these pins read 266.1 ps at FF with
r13-1's routes. The reroute of every net lengthened those nets, and the
stage reads no parasitics after it. The miss stood in ``signoff/pending`` until r13-6.

The project's checks passed but stitching, and the IR hot spot is gone::

   slvt_share 12.23% limit 28% PASS
   utilization 52.97% limit 52 +/- 2 points PASS
   scan_chain_balance 0.13% limit 1% PASS
   scan_stitching_wirelength 7.80% limit 4% FAIL
   ir_drop_VDD 2.67% limit 3.00% PASS
   ir_drop_VSS 2.61% limit 3.00% PASS

The scan shift simulation, the quoted gate-level runs, the BIST fault runs
and the four-state reset check passed on the final netlist::

   PASS scan shift: 16 chains, longest 751 flops, 812 bits each
   PASS gatesim final/test=bist: passes from seed1, seed2, seed3, ones; BIST started during traffic took 2969 core clocks; FIGURE bist_cycles 2670
   XCHECK PASS 2106 samples of 6 control outputs

The ``bist`` run on the final netlist holds ``bist_tck_stop``. Each of the 12
macros faulted alone at each stuck value set exactly its own flag.

The driver stage (r13-5, r13-6)
-------------------------------

The eight pins are loads of one net, ``net3660``, which the buffer
``place3660`` (BUFx8, LVT) drives to 90 OA22 inputs of the decoder rows'
texel registers. The buffer stood at (118, 106) um, at the west end of its
loads, which spread from x = 121 to 144 um. On the extracted database the
wire to the farthest load is 3.4 kOhm, with an Elmore delay of 97 ps, and at
FF the load pins read 283 to 322 ps of slew where the buffer's output reads
20 ps. A faster threshold voltage or a larger buffer changes only those
20 ps, so no swap could clear the miss.

A new stage, ``flow/eco_drivers.tcl``, runs on the ECO's database and its
extraction. For each net that misses slew or capacitance, it moves the
driver to the median of its loads, legalizes it with every other cell
locked, and routes again. A first draft, run by hand on a copy of r13-4's
ECO database (run drivers-keep), kept every other net's wires. It moved the buffer 0.4 um from
the median, and its detailed route stopped at the end of the first
iteration on the same DRT-1231 as r13-2 and r13-3::

   eco_drivers: place3660 (BUFx8_ASAP7_75t_L) of net3660 with 90 loads moves to (134.46, 101.925)
   [ERROR DRT-1231] Pin u_fill.gen_decoder\[0\].u_decoder.param_vertical_step\[0\]\[9\]$_DFF_P_/SE does not have access point

The stage therefore routes every net again, as the ECO does. r13-5 is
``make signoff RECORD=1`` in r13-4's clone at ``236c02e``. The stage's
detailed route went from 20,953 violations after the first iteration to
none in 54 minutes, and its own extraction read no slew or capacitance miss,
with setup +4.7 ps and hold +3.0 ps. The sign-off command then passed slew
everywhere but failed routing, DRC and LVS::

   FAIL  lvs          6 of 7 items passed, 281 s
           fail gds/wires: 10 wires, vias or pins of the database are missing from the GDS
   FAIL  routing      5 of 18 items passed, 1416 s
           fail rules/Min_Area/M2: 21639 in .../routing/violations.txt
   FAIL  drc          2 of 8 items passed, 1195 s
           fail rule/V1.M2.EN.2: 22004 of 'enclosure of V1 by M2 on one side : 5nm'

The stage had written its database after the extraction for its report.
``extract_parasitics`` rewrites the routed wires in memory. A DEF written
from r13-4's ECO database before and after an extraction showed it, with
1,541,559 wire segments and 132,291 patches before and 210,962 and 680
after. The stage now writes its database before it extracts.

Starting the stage in r13-4's clone also started the ECO again. A fresh
checkout gives ``flow/extract.tcl`` a new date, so make extracted the routed
database again, and the new SPEF differed from the old only in its date
line, which changed the checksum of the ECO's inputs. The ECO was stopped
within a minute, before it wrote a database, but after it had emptied the
log of r13-4's IR pre-run. The flow now blanks the SPEF's date line. The ECO's database of r13-4 was kept, since its inputs differ
from those at ``29bf90d`` only in that line.

The release run (r13-6)
-----------------------

r13-6 is ``make signoff RECORD=1`` in the same clone at ``189c48b``, which
ran the driver stage and everything after it. The stage repeated r13-5's
move, the violation count of every iteration of its detailed route, its wire
length (555,806 um) and its via count (775,866), and the final database has
no slew or capacitance miss. The sign-off command failed only on the
pending slew row, which no longer had a miss under it::

   FAIL  electrical   31 of 32 items passed, 628 s
           fail pending/slew/*/FF: nothing fails under the pending row dobby_txd:electrical:slew/*/FF: remove the row
   SIGNOFF FAIL dobby_txd (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

With the row removed (commit ``edd4236``), the command ran once more on the
same database, with ``--record``, on 8 jobs beside the project's checks and
the DRC windows. It ended in 1,654 s with SIGNOFF PASS and the same figures
as the run before::

   PASS  electrical   31 of 31 items passed, 666 s
   PASS  routing      6 of 6 items passed, 1186 s
   PASS  drc          3 of 3 items passed, 1434 s
   PASS  clocks       55 of 55 items passed, 1653 s
   SIGNOFF PASS dobby_txd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==================================  ===============  ===============
figure                              r13-4            r13-6
==================================  ===============  ===============
pins over the slew limit at FF      8                0
worst slew at FF (ps)               322.1            274.4
worst slew, every corner (ps)       322.1 (FF)       294.8 (SS)
setup, SS (ps)                      +7.6             +6.3
hold, FF (ps)                       +1.0             +1.5
port skew of ``clk``, SS (ps)       37.5             37.1
routed wire, sign-off command (um)  555,858          555,807
DRC, routing and LVS checks         pass             pass
==================================  ===============  ===============

The project's checks passed but stitching::

   slvt_share 12.23% limit 28% PASS
   utilization 52.97% limit 52 +/- 2 points PASS
   scan_chain_balance 0.13% limit 1% PASS
   scan_stitching_wirelength 7.79% limit 4% FAIL
   ir_drop_VDD 2.67% limit 3.00% PASS
   ir_drop_VSS 2.61% limit 3.00% PASS

The scan shift simulation, the quoted gate-level runs, the BIST fault runs
and the four-state reset check passed on the final netlist::

   PASS scan shift: 16 chains, longest 751 flops, 812 bits each
   PASS gatesim final/test=bist: passes from seed1, seed2, seed3, ones; BIST started during traffic took 2969 core clocks; FIGURE bist_cycles 2670
   XCHECK PASS 2106 samples of 6 control outputs

The ``bist`` run on the final netlist holds ``bist_tck_stop``, and each of
the 12 macros faulted alone at each stuck value set exactly its own flag.

``scan_en`` on the final database (scan-en-r13-6)
-------------------------------------------------

The sign-off command's own shift-mode timing scripts at SS and FF were run
again with a report of the paths from ``scan_en`` added, as for release 1.2,
on r13-4 and on r13-6.

======  ==================  ==================
corner  setup, r13-4 (ps)   setup, r13-6 (ps)
======  ==================  ==================
SS      +1,813.1            +1,813.8
FF      +3,370.8            +3,372.5
======  ==================  ==================

======  ==================  ==================
corner  hold, r13-4 (ps)    hold, r13-6 (ps)
======  ==================  ==================
SS      +93.6               +95.6
FF      +18.6               +18.4
======  ==================  ==================

Views and DRC windows
---------------------

``make views`` wrote every view of r13-4's database in 14 minutes and of
r13-6's in 13 minutes, each beside the sign-off command, and both times the
pin order file matched the interface document::

   PASS: the 673 pins of build/flow/views/dobby_txd.pins (south 560, north 113) are in the order of doc/interface.rst

The project's ``make drc-windows`` was started on r13-4's GDS with 4 jobs
beside the sign-off command, and stopped for the landing after 161 of the
345 windows, before its summary, so it judged nothing. On r13-6's GDS it
ran on all 345 windows with 4 jobs in 63 minutes, beside the sign-off
command, and judged no marker::

   the kit's deck on 345 of 345 windows (23 x 15, 9.720 x 9.936 um)
   drc_unjudged_markers 600304
   drc_judged_markers 0
   drc_windows PASS

Release 1.2 against release 1.3
-------------------------------

============================================  ===============  ===============
figure                                        r12-7 (1.2)      r13-6 (1.3)
============================================  ===============  ===============
setup, SS (ps)                                +6.5             +6.3
hold, FF (ps)                                 +1.8             +1.5
port skew of ``clk``, SS (ps)                 40.5             37.1
placed cells                                  71,832           71,572
SLVT share of logic cells                     10.95%           12.23%
routed signal wire (um)                       577,460          556,677
scan stitching                                7.64%            7.79%
IR drop, own check, VDD and VSS               2.86%, 2.93%     2.67%, 2.61%
worst slew (ps)                               289.2            294.8 (SS)
clock-pin slew at TT (ps)                     49.0             48.6
power on the workload at TT (mW)              106.0            105.9
============================================  ===============  ===============

The picture shows the final database of r13-6 (``flow/picture.py``).

.. image:: release_1_3_floorplan.png

What was not run
----------------

No rebuild of release 1.3 from an empty build folder has run, so the
release's database is shown to follow from its commits only stage by stage,
in one clone. The ECO's database of r13-4 was kept across the change that
blanks the SPEF's date line and was not rebuilt under it. ``.ci/run``
passed on ``c79b572`` in a fresh clone with an empty HOME in 9.0 minutes
(ci-1_3, ``ci_time.rst``). The two BIST windows that the
review found (T4, T5) stay open and untested. The stitching miss stands.

The driver stage repeats the ECO's first ten commands, which load the routed
database with its parasitics and constraints. Moving them into one file
would change the ECO's inputs and run the ECO again, so they stay repeated
until the ECO stage next changes.
