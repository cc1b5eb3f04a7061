Release 1.2 (r12-1 to r12-7)
============================

Release 1.2 folds release 1.1's ECO patches into the sources and mends three
faults of release 1.1, and it is laid out anew by ``make signoff``.

The faults and their mends
--------------------------

A second BIST showed the previous run's done and fail flags during its drain.
``txd_bist`` cleared done only when its run input, BIST active, rose after the
drain, so until then STATUS and the TAP capture showed the old result. The
core now clears done and the flags at the rising edge of its synchronized run
bit, before the drain. The TAP's done synchronizer shows the old value for two
more ``tck`` edges, so the TAP also reads done as 0 from the update that sets
run until the synchronizer has passed the cleared value.

The TAP wrote its instruction, the test-mode bit and the BIST run bit at the
rising ``tck`` edge that leaves Update-IR or Update-DR, half a TCK period
after IEEE 1149.1 has them change. They are now written on the falling edge
in those states and in Test-Logic-Reset.

Shift mode held ``scan_en`` at 1 by case analysis, and every other mode at 0,
so no sign-off mode timed it. It is now free in shift mode. Its one path into
the ``tck`` domain, the enable of the TAP's data register clock gate, then
fell under the crossing bound of 4 ns, which its own 4.5 ns input delay
already exceeds. On r12-1's synthesized netlist with ideal clocks at SS (run
shift-probe)::

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_tap.u_data_gate.u_cell
   4000.0 4000.0   max_delay
          -736.9   slack (VIOLATED)

A bound of 8.5 ns, the scan budget plus the crossing bound, met that path,
but the sign-off command's early run on CI's placed database failed it
against the locked limit of 4 ns for a bound::

   FAIL  sdc          53 of 54 items passed, 112 s
           fail limits/shift: set_max_delay: 8.5 (at most 4)

Timing the path against ``tck`` with a second input delay, and cutting the
two cross-clock arrivals with false paths, failed the constrained check
instead, as crossings without a bound. TCK is held while the chains shift and
the TAP is not on them, so shift mode now holds that one gate's enable at 1
by case analysis, and the early run passed exceptions, constrained and sdc.
The paths to the core's clock gates met the shift clock with 4,963.1 ps to
spare, and their hold with 125.5 ps, before any clock tree.

The bench cases
---------------

Both cases run at the end of ``reset_tap``. On release 1.1's RTL (commit
``7b6ea28``) they fail::

   BENCH FAIL at 11793.141 ns, cycle 12573: second BIST: BIST capture 26 core clocks after run was written as 1 reads run 1, done 1, fail flags 000, expected run 1 with done and the flags 0
   BENCH FAIL at 11983.141 ns, cycle 12775: second BIST: STATUS 00000005 read during the drain shows done 1 and fail flags 000, expected 0
   BENCH FAIL at 19314.200 ns, cycle 20591: 111 requests taken at the rising clk edges after the falling tck edge that wrote run as 1, 5 allowed

=========================================================  ============  ============
check                                                      ``7b6ea28``   ``d9e2325``
=========================================================  ============  ============
TAP capture 26 core clocks after the update                done 1        done 0
STATUS read with ``reg_req`` 7.6 ns after the update       00000005      00000001
requests taken after the falling edge, TCK at 200 ns       111           4
bench runs passing                                         11 of 12      12 of 12
=========================================================  ============  ============

The sign-off command's gatesim check, pointed at r12-2's synthesized netlist
and its clock tree database in place of a final one (run gatesim-cts-1_2),
passed every run on both, 24 of 24 items in 235 s on 6 jobs. Its report
quotes the intake case on the clock tree netlist::

   PASS gatesim final/test=reset_tap: passes from seed1, seed2, seed3, ones; BIST start with tck at 200 ns: 4 requests taken after the falling tck edge of update-dr, the last at 4 core clocks

Neither case has run on a routed netlist.

The layout runs
---------------

Each run is ``make signoff RECORD=1`` in a fresh clone with an empty build
folder, on 8 threads (detailed routing on 14). r12-1 started at commit
``d9e2325``. The clone was moved forward to ``890bbe3`` during global
placement and to ``8e7f062`` during the clock tree stage. Those commits
changed the shift mode's constraints, the bench and the documents, which no
stage before sign-off reads. The stages took these times.

==============================================  =========
stage                                           minutes
==============================================  =========
synthesis                                       3.3
floorplan, scan replacement, power grid         2
global placement and scan stitching             11
detailed placement                              2.5
clock tree and its repair                       15.5
==============================================  =========

Synthesis gave 61,686 cells, against 61,633 for release 1.0, and the stitch
stage made 16 chains of 750 or 751 flops from 12,002 scan flops in 102
branches. The first global route cleared its overflow only after 69 extra
iterations (32 to 35 minutes), with 756,204 um of wire and no overflow left::

   Total          3386255       1045056           30.86%             0 /  0 /  0

It read setup -429.9 ps and hold -107.1 ps before repair. Repair took setup to
-7.2 ps and added 315 buffers for slew and 31 hold buffers. The incremental
route that follows the first repair then stopped::

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   Error: global_route.tcl, 55 GRT-0116

Its congestion report named two gcells, each one track over, at (104.3 to
105.5, 52.4 to 53.0) um in the pass queue, among the gated clocks of its
entries::

   comment: capacity:17 usage:18 overflow:1
   comment: capacity:19 usage:20 overflow:1

``make signoff`` went on to its checks, and the first of them that reads the
final database started the failed stage again. The run was stopped there.
The signoff target now builds the flow before its checks, so that a failing
stage ends the run.

An incremental route took the router's default of 50 congestion iterations,
fewer than the first route needed, so r12-2 gave both incremental routes 100
(commit ``a193402``) and went on from the clock tree database. Its first
route and repair were those of r12-1, line for line, and its incremental
route stopped with the same error on the same two gcells. The incremental
route reroutes only the nets that repair touched, and more iterations do not
reach the nets that hold those tracks. r12-3 (commit ``69d9834``) lets both
incremental routes end with overflow and routes the whole design again when
any is left after the second repair, judged by the congestion report that
the second incremental route was to write.

In r12-3 the first repair and its incremental route went as before, now
ending with a warning in place of the error::

   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   global route: after the first repair
   worst slack max -78.5
   worst slack min -33.8

The second repair added one hold buffer, 1,613 cells in all, and its
incremental route ended with the same warning. The incremental route had
kept the first route's report file and wrote the overflow there, so the
report that the script read did not exist, and no full route ran. The check
took a missing report for a clean route, which is wrong: a report that is
not there proves nothing. The stage then stopped on its last estimate::

   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

r12-4 (commit ``302753d``) drops the check and the second incremental route.
After the second repair the whole design is routed again with 100
iterations, and that route allows no congestion.

r12-4 repeated r12-1's first route and r12-3's first repair, line for line.
The full route after the second repair cleared the overflow after 30 extra
iterations, in 10 minutes, but the slack that the repairs had reached was
lost on the new routes::

   Total          3386257       1072210           31.66%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 757164 um
   global route: after repair
   worst slack max -297.8
   worst slack min -41.7

The timing reports of the stage, at global-route parasitics::

   func     5_global_route   SS setup WNS   -297.8 TNS  -150270.1  hold WNS   -20.7 TNS     -31.4  worst u_pipeline.u_pass_queue.head[5]$_SDFFE_PN0P_ -> u_fill.gen_row[3].u_write_clock_gate.u_cell
   shift    5_global_route   SS setup WNS     20.6 TNS        0.0  hold WNS   -20.7 TNS     -31.4  worst u_tap.tdo$_DFF_NN0_ -> tdo
   func     5_global_route   FF setup WNS     28.8 TNS        0.0  hold WNS   -41.7 TNS    -707.1  worst u_pipeline.u_pass_queue.head[5]$_SDFFE_PN0P_ -> gen_bank[7].u_bank.u_ram

Setup TNS is back at the level before any repair, so the full route undid
what the repairs had gained, on paths from the pass queue's head to the clock
gate enables of the fill rows and to the banks. The cause has not been looked
into. A detailed route from a setup slack of -297.8 ps was not started, and
the run was stopped. In shift mode the worst path from ``scan_en`` had
+1,832.9 ps of setup at SS on these parasitics, and no path from it was
among the worst hold paths.

The picture shows r12-4's global-route database, with cell outlines only
(``flow/picture.py`` with ``PICTURE_LAYERS=OUTLINE`` on its DEF). The bank
pairs stand in the middle row, and the standard cells fill the bands above
and below them and the pair channels. The two gcells that overflowed in
r12-1 to r12-3 lie at the north edge of the south band, near the middle of
the die.

.. image:: r12_4_global_route.png

Detours at the first route (r12-5, r12-6)
-----------------------------------------

The worst path of r12-4 shows where the slack went. A placement buffer drives
the pass queue's head index to eight loads that lie within 76 by 12 um, yet
the net carried 57.5 fF of wire, and its far pins saw 739 ps of slew against
the limit of 320 ps::

     8   62.0   94.4   47.5  616.7 ^ place4279/Y (BUFx5_ASAP7_75t_L)
               738.9  246.8  863.5 ^ _057830_/B2 (OA22x2_ASAP7_75t_R)
                           -297.8   slack (VIOLATED)

Its route guides covered about 250 um of the vertical layers M3 and M5 for a
net 12 um tall. The router had detoured it around the crowded band, and every
route of the stage did the same to other nets. That is also why the first
route needed 124 extra iterations in all (55, then 69). The global router
kept 25% of the tracks free on M4 to M7, besides 65% on M2 and 50% on M3, and
that left too little capacity over the pass queue, although those layers
were only 14% to 38% used over the die after the first route.

Four copies of the stage started together from r12-1's clock tree database.
Three kept 25% and changed only what follows the second repair. They were
stopped during the first route, which is r12-4's, once the fourth had shown
the cause. The fourth, r12-5, kept 15% free on M4 to M7, with a full route
after the second repair that favoured the worst 10% of nets and a third
repair after it. Its first route cleared the overflow after 21 extra
iterations, in 5.5 minutes, with 722,058 um of wire against 756,204 um, and
read -157.4 ps before repair, against -429.9 ps. After the first repair it
read -27.0 ps, and the incremental route kept no overflow. The full route
after the second repair again lost the slack (-161.0 ps), the incremental
route after the third repair kept some overflow, and the stage stopped on
EST-0005 as r12-3 had.

r12-6 (commit ``c9608ca``) keeps 15% on M4 to M7 and routes incrementally
after both repairs, with no congestion allowed. Its first route and first
repair were those of r12-5, line for line, and both incremental routes ended
without overflow. It took 26 minutes.

============================================  ===========  ===========
figure                                        r12-4        r12-6
============================================  ===========  ===========
extra iterations of the first route           124          21
wire after the first route (um)               756,204      722,058
setup before repair (ps)                      -429.9       -157.4
setup TNS before repair (ps)                  -150,974.2   -17,893.8
setup after the first repair (ps)             -78.5        -27.0
setup at the end of the stage (ps)            -297.8       -25.6
setup TNS at the end of the stage (ps)        -151,474.0   -26.8
hold at the end of the stage (ps)             -41.7        +15.0
cells added by repair                         1,613        960
overflow at the end of the stage              0            0
time of the stage (min)                       about 95     26
============================================  ===========  ===========

The worst path left at r12-6 ends on a crossbar register
(``u_pipeline.u_crossbar.gen_channel[2].gather_data[26]``), for the ECO stage
to take after extraction.

The release run (r12-7)
-----------------------

r12-7 is ``make signoff RECORD=1`` at commit ``c9608ca`` in the same clone.
Make found every stage up to the clock tree unchanged. The global-route
database is r12-6's, which the committed stage script wrote from the same
clock tree database on the same 8 threads, so make found that stage up to
date too and started at the detailed route. The rebuild r12-8 below then
built the same database from an empty build folder in one run.

The detailed route began with 21,841 violations after its first iteration
and ended with none, in 68 minutes on 14 threads, with 576,567 um of wire::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 13:13:01, elapsed time = 01:05:09, memory = 28418.32 (MB), peak = 33356.97 (MB)

The ECO stage read -17.5 ps of setup and -9.3 ps of hold on the extracted
database and closed both with threshold voltage swaps alone, so nothing was
routed again::

   eco: 110 threshold voltage swaps, 7868 SLVT cells
   eco: after threshold voltage swaps
   worst slack max 6.5
   worst slack min 0.4
   eco: nothing left to repair by rerouting

The sign-off command then passed every check, in 1,530 s on 8 jobs::

   PASS  slack        105 of 105 items passed, 537 s
   PASS  mutants      2 of 2 items passed, 1468 s
   PASS  rtl          7 of 7 items passed, 1480 s
         note: not a full proof: 74 of 40112 compare points rest on 20000 random cycles
   SIGNOFF PASS dobby_txd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its worst slack per mode, from its timing of the final database:

=======  ==============  ==============  ==============  ==============
mode     setup SS (ps)   hold SS (ps)    setup FF (ps)   hold FF (ps)
=======  ==============  ==============  ==============  ==============
func     +6.5            +21.7           +120.0          +6.1
shift    +34.1           +5.9            +120.0          +1.8
capture  +6.5            +21.7           +120.0          +6.1
bist     +6.5            +21.7           +120.0          +6.1
tap      +6.5            +21.7           +120.0          +6.1
=======  ==============  ==============  ==============  ==============

The project's checks passed but the standing stitching miss::

   slvt_share 10.95% limit 28% PASS
   utilization 53.00% limit 52 +/- 2 points PASS
   scan_chain_balance 0.13% limit 1% PASS
   scan_stitching_wirelength 7.64% limit 4% FAIL
   ir_drop_VDD 2.86% limit 3.00% PASS
   ir_drop_VSS 2.93% limit 3.00% PASS
   PASS scan shift: 16 chains, longest 751 flops, 812 bits each
   PASS gatesim final/test=reset_tap: passes from seed1, seed2, seed3, ones; BIST start with tck at 200 ns: 4 requests taken after the falling tck edge of update-dr, the last at 4 core clocks
   XCHECK PASS 2106 samples of 6 control outputs
   5 passed, 1 failed

The BIST fault runs set exactly the faulted macro's flag for each of the 12
macros at each stuck value, and both new bench cases passed on the final
netlist.

``scan_en`` on the final database (scan-en-r12-7)
-------------------------------------------------

The sign-off command's slack check covers every path of shift mode, but it
reports only the worst paths, which do not start at ``scan_en``. Its own
timing scripts for shift mode at SS and FF, with its parasitics, constraints
and derates, were run again with a report of the paths from ``scan_en``
added at the end::

   u_fill.pin_data[7]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L) 10034.5 8033.8 2000.7 (MET)
   u_regs.u_capture_gate.u_cell/SE (ICGx1_ASAP7_75t_R) 9937.3 5262.6 4674.7 (MET)
   u_regs.core_rdata[25]$_SDFF_PP0_/SE (SDFHx1_ASAP7_75t_L)  466.7  560.9   94.3 (MET)
   u_regs.reg_rdata[21]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)  444.7  513.5   68.7 (MET)

======  ==============  =============
corner  setup (ps)      hold (ps)
======  ==============  =============
SS      +2,000.7        +68.7
FF      +3,467.9        +18.4
======  ==============  =============

The worst setup path ends on a fill register's scan enable, and the worst
hold path on a register of the register port's read data. The paths start at
the 4.5 ns input delay that the constraints give the port in shift mode.

Views (views-r12-7)
-------------------

``make views`` wrote every view of r12-7's database in 15 minutes, beside
the sign-off command, and the pin order file matched the interface document
(673 pins). The shift mode's SDC keeps the port's input delays and no case
analysis on it::

   set_input_delay 4500.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_pipeline.u_slots.gen_slot[111].valid$_SDFFE_PP0P_/CLK}] [get_ports {scan_en}]
   set_case_analysis 1 [get_pins {u_tap.u_data_gate.u_cell/SE}]
   set_case_analysis 1 [get_pins {u_tap.u_test_mode_buffer.u_cell/Y}]

Each of the shift mode's three models gives ``scan_en`` setup and hold arcs
against ``clk`` and ``reg_clk``. At SS the arcs to ``clk`` ask for up to
2,664.2 ps of setup and 177.9 ps of hold.

Release 1.0 against release 1.2
-------------------------------

============================================  ===============  ===============
figure                                        drt-9 (1.0)      r12-7 (1.2)
============================================  ===============  ===============
setup, SS (ps)                                +3.0             +6.5
hold, FF (ps)                                 +8.8             +1.8
placed cells                                  72,672           71,832
SLVT share of logic cells                     11.57%           10.95%
routed signal wire (um)                       609,946          577,460
scan stitching                                7.80%            7.64%
IR drop, own check, VDD and VSS               2.79%, 2.89%     2.86%, 2.93%
worst slew (ps)                               302.3            289.2
clock-pin slew at TT (ps)                     55.9             49.0
power on the workload at TT (mW)              106.7            106.0
============================================  ===============  ===============

The picture shows the final database of r12-7 (``flow/picture.py``).

.. image:: release_1_2_floorplan.png

CI
--

``.ci/run`` in a fresh clone of ``82ff864`` with an empty HOME, beside r12-4's
global route, passed ``5 passed, 0 failed`` in 627 s (run ci-1_2), with the
early check on CI's placed database passing exceptions, constrained and sdc
under the new shift constraints. At ``d930ad1``, the commit that records
r12-7, it passed again in 473 s, beside the first stages of a rebuild (run
ci-1_2b).

The rebuild (r12-8)
-------------------

r12-8 is ``make signoff RECORD=1`` in a fresh clone of ``d930ad1`` with an
empty build folder, on the same machine, from 02:12 to 04:50. The global
placement and clock tree databases are byte for byte those of r12-1, every
stage's figures repeat r12-7's, and the final DEF is identical to r12-7's.
The sign-off command ended ``SIGNOFF PASS dobby_txd: 28 passed``, the project's
checks failed only stitching at 7.64%, and ``--record`` wrote the same
``signoff.csv``. The global-route database differs from r12-6's in its bytes
(first at byte 38,551,233) with the same figures, and the detailed route
took it to the same DEF.

What was not run
----------------

``make drc-windows`` and the sign-off command's other DRC
seeds have not run on it, so 276 of the 345 windows were checked on release
1.1's layout only. The intake bound of five edges holds in simulation with
one edge of margin (4 taken). The stitching miss stands.
