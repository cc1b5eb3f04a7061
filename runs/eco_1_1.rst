Release 1.1 ECO (eco-1, eco-2, eco-3, eco-3r)
=============================================

Release 1.1 adds STATUS bit 3, set by a stray L1 return and cleared by a
write of one, and moves the IDCODE version from 1 to 2. It is a functional
ECO on release 1.0's final database (drt-9). The RTL of release 1.0 and its
flow scripts are unchanged, so ``make`` still rebuilds release 1.0. The RTL
and test changes are ``eco/release_1_1_rtl.patch`` and
``eco/release_1_1_tests.patch``, which ``make eco-source`` applies to a copy
in ``build/eco/source`` and names in ``build/eco/design.json``. Sign-off of
release 1.1 uses ``signoff/dobby_txd_1_1.toml``, which includes the same
locked limits and the part of the configuration that both releases share.

Run eco-1 is ``make eco-layout`` in the working tree at commit ``d6ea68c``
(stage script, cone extraction and patches as committed) on the drt-9
database, which the build folder held. The clean-clone run that ``make eco``
is written for, with release 1.0 rebuilt first, is eco-2 below.

Release run (eco-2)
-------------------

Run eco-2 is ``make eco RECORD=1`` in a fresh clone of commit ``81c25af``
with an empty build folder, on the otherwise idle machine but for the DRC
window runs below. It rebuilt release 1.0 from the RTL, from 14:57 to 18:10,
and then stopped::

   make: *** No rule to make target 'build/flow/scan_chains.txt', needed by 'build/eco/flow/eco_function.inputs'.  Stop.

The stitch stage writes the chain file beside its database without naming it
as a target, and make, which reads the folder's entries before the stage
runs, does not look for the file again. eco-1 had run in a build folder that
already held the file. Commit ``18304ae`` gives the file a rule of its own
and changes nothing else. The same command, run again in the clone at that
commit, went on from release 1.0's final database at 18:28 and ended at
20:29. The one command from an empty build folder has therefore not yet
run through in one go.

Release 1.0 was rebuilt exactly. The final database and DEF of eco-2 have the
checksums of drt-9's (``b7e609cf`` and ``474fdf99``), and so do the chain file
and the ECO's cone file.

The ECO stage is not exactly repeatable. With the same database, chain file,
cone file and script, eco-2's stage took 50 minutes and ended with 0
violations, the same wire length (609,542 um) and the same via count
(817,015) as eco-1, but seven nets differ in a few wire segments, 38 lines
of the DEF. The first difference in the stage's logs is the global router's
count of M2 guides (210,667 against 210,666), after the pin access step on
14 threads. The database of eco-2 is release 1.1, and its figures follow.
Its layout picture ``6_final_small.png`` is the same file, byte for byte, as
eco-1's, which is ``runs/release_1_1_floorplan.png``.

The sign-off command on ``signoff/dobby_txd_1_1.toml`` with ``--record``
took 67 minutes in the second command and ended::

   PASS  frozen       5 of 5 items passed, 231 s
   PASS  equiv        6 of 6 items passed, 969 s
   PASS  slack        105 of 105 items passed, 1851 s
   PASS  gatesim      24 of 24 items passed, 3008 s
   PASS  drc          3 of 3 items passed, 3151 s
   PASS  mutants      2 of 2 items passed, 3328 s
   PASS  rtl          7 of 7 items passed, 3388 s
   PASS  goals        12 of 12 items passed, 0 s
   SIGNOFF PASS dobby_txd-1_1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

It wrote the same 23 figures to ``runs/signoff.csv`` as signoff-eco-1, so the
file did not change. Among them are cells_added 53, cells_removed 4,
cells_resized 0, cells_moved 0, nets_rerouted 409, setup slack +3.8 ps at
SS, hold slack +10.1 ps at FF and 106.7 mW. The project's checks in the same
command gave the figures of eco-1::

   slvt_share 11.56% limit 28% PASS
   utilization 53.21% limit 52 +/- 2 points PASS
   scan_chain_balance 0.53% limit 1% PASS
   scan_stitching_wirelength 7.80% limit 4% FAIL
   ir_drop_VDD 2.78% limit 3.00% PASS
   ir_drop_VSS 2.88% limit 3.00% PASS
   PASS scan shift: 16 chains, longest 753 flops, 816 bits each
   25 of 25 runs passed
   XCHECK PASS 2106 samples of 6 control outputs

The command ended with exit status 2, since the own checks fail on the
standing stitching miss. The gatesim quote shows the bist, bist_fail and
reset_tap runs passing on the final netlist.

Plan and bounds
---------------

``scripts/eco_cones.py`` reads release 1.0's synthesized netlist and the
patched RTL's, synthesized with release 1.0's settings. It gives every net a
value under 8,192 random patterns, with registers, ports and macros as free
inputs named alike in both netlists, and Liberty's functions for the gates.
An input of a register, clock gate or macro, or an output port, whose value
differs is changed. Nets of the new netlist whose value a gate of release 1.0
already computes are taken from the database, so only the new logic is
copied. A changed cone that random patterns miss would fail the sign-off
command's equivalence proof, which compares the final netlist with the
patched RTL's.

::

   eco_cones: 5 new registers, 3 changed inputs, 16 cells to copy
     new register u_control.stray_seen$_SDFFE_PN0P_
     new register u_fill.north_seen$_SDFF_PN0_
     new register u_regs.access_wdata[3]$_DFF_P_
     new register u_regs.core_rdata[3]$_SDFF_PP0_
     new register u_regs.reg_rdata[3]$_DFF_P_
     changed port:reg_rdata[3]: 1 cells in its cone
     changed u_tap.data_shift[28]$_DFFE_PN0P_/D: 2 cells in its cone
     changed u_tap.data_shift[29]$_DFFE_PN0P_/D: 2 cells in its cone

The change therefore adds 22 cells: five scan flops, 16 logic cells and a
port buffer for ``reg_wdata[3]``, which release 1.0 leaves unread. Hold repair
can add buffers at the 17 register inputs that the change creates or moves
(five data inputs, five scan inputs, the five scan inputs that follow the new
flops in their chains, and the two IDCODE bits). At three buffers each that
is 51, so the goal on ``cells_added`` is 73. The sweep removes the gates that
drove the three changed inputs, at most two each (``cells_removed`` at most
6). Cells of release 1.0 are locked while new ones are legalized
(``cells_moved`` 0), and repair may resize a few cells on the new paths
(``cells_resized`` at most 10). The 103 nets whose pins change are routed
again, and the router moves neighbouring wires, so ``nets_rerouted`` is held
to 600.

The stage
---------

``flow/eco_function.tcl`` reads drt-9's final database with its extracted
parasitics at both corners, removes fill and starts an incremental global
route. It creates the copied cells and the new registers as SDFH scan flops,
connects the changed inputs at the end of their buffer chains, so that the
output buffer of ``reg_rdata[3]`` and release 1.0's hold buffers stay, and
sweeps the gates that no longer drive anything. Each new cell is placed at
the mean of its placed neighbours. A new register is moved next to the
nearest register of its own clock branch, takes that register's clock net
and scan enable, and follows it in its chain, so no chain changes branch and
no lockup latch is added. The chain list is written again for the scan shift
simulation.

::

   eco_function: removed 4 cells: _081657_ _081648_ _081656_ _081647_
   eco_function: u_control.stray_seen$_SDFFE_PN0P_ follows u_fill.gen_decoder\[2\].u_decoder.fetch_active$_SDFFE_PN0N_ in chain 10, 9.5 um away
   eco_function: u_fill.north_seen$_SDFF_PN0_ follows u_fill.buffer_write_pointer\[0\]$_SDFF_PN0_ in chain 10, 4.4 um away
   eco_function: u_regs.access_wdata\[3\]$_DFF_P_ follows u_regs.access_address\[3\]$_DFF_P_ in chain 6, 10.3 um away
   eco_function: u_regs.core_rdata\[3\]$_SDFF_PP0_ follows u_regs.core_rdata\[0\]$_SDFF_PP0_ in chain 6, 48.4 um away
   eco_function: u_regs.reg_rdata\[3\]$_DFF_P_ follows u_regs.reg_rdata\[2\]$_DFF_P_ in chain 6, 8.9 um away

With the new cells placed and the changed nets not yet extracted, hold read
-36.0 ps at FF on 17 endpoints. Repair found no setup miss and added 31 hold
buffers, after which the flow read +10.1 ps of hold and +3.0 ps of setup.

::

   eco_function: after the change
   worst slack min -36.0
   [INFO RSZ-0046] Found 17 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 31 hold buffers.
   eco_function: after repair
   worst slack max 3.0
   worst slack min 10.1
   eco_function: 53 cells added or resized, 103 nets to route

The 103 nets lost their wires and were routed again. The detailed router
still works over the whole die, as in release 1.0's own ECO, and took 48.7
minutes of the stage's 55 on 14 threads, beside two other jobs. Its
violations fell from 566 after the first pass to 0 after the fourth, and
the antenna check found no violation.

Sign-off and project checks
---------------------------

The sign-off command on ``signoff/dobby_txd_1_1.toml`` with ``--record``
(run signoff-eco-1, 41 minutes, beside the views and the DRC seed runs)
ended::

   PASS  frozen       5 of 5 items passed, 171 s
   PASS  equiv        6 of 6 items passed, 760 s
   PASS  slack        105 of 105 items passed, 1528 s
   PASS  gatesim      24 of 24 items passed, 2469 s
   PASS  drc          3 of 3 items passed, 2495 s
   PASS  rtl          7 of 7 items passed, 2603 s
         note: not a full proof: 76 of 40107 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed, 2803 s
   PASS  goals        12 of 12 items passed, 0 s
   figures: cells_added=53 cells_removed=4 cells_resized=0 cells_moved=0 nets_rerouted=409
   SIGNOFF PASS dobby_txd-1_1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every other check of the command passed as well. The project's checks on the
ECO's final database, run one at a time with the ``make eco`` targets::

   slvt_share 11.56% limit 28% PASS
   utilization 53.21% limit 52 +/- 2 points PASS
   scan_chain_balance 0.53% limit 1% PASS
   scan_stitching_wirelength 7.80% limit 4% FAIL
   ir_drop_VDD 2.78% limit 3.00% PASS
   ir_drop_VSS 2.88% limit 3.00% PASS
   PASS scan shift: 16 chains, longest 753 flops, 816 bits each
   25 of 25 runs passed            (BIST with each macro faulted alone, both stuck values)
   XCHECK PASS 2106 samples of 6 control outputs   (on the final netlist)

The gatesim check ran every bench run of release 1.1 on the final netlist,
which includes IDCODE ``32'h2D7B_0001`` read back in the bist, bist_fail and
reset_tap runs. ``make eco-views`` wrote the 25 views in about 17 minutes, and
the pin order file matched the interface document.

=====================================  ===================  ===================
figure                                 release 1.0 (drt-9)  release 1.1 (eco-1)
=====================================  ===================  ===================
setup slack, SS, every mode            +3.0 ps              +3.8 ps
hold slack, FF                         +8.8 ps              +10.1 ps
IR drop, own check, VDD and VSS        2.79%, 2.89%         2.78%, 2.88%
utilization                            53.20%               53.21%
scan chains                            749 to 750 flops     749 to 753 flops
stitching                              7.80%                7.80%
synthesized cells                      61,633               61,730
power, workload at TT                  106.7 mW             106.7 mW
=====================================  ===================  ===================

The worst IR nodes are the same as release 1.0's: VDD at (63.45, 32.13) um,
1.9 um west of tag array 0, the row-end weak spot first seen in drt-7, and VSS
at (112.27, 31.32) um, just west of tag array 2. Both pass with about 0.1
point to spare.

DRC windows
-----------

The command's drc check draws 69 of the die's 345 windows. It was run again
on the release 1.1 database for seeds 1 to 11, each with its own output
folder and about 10 minutes. Every run passed with no judged violation and no
marker outside the rules that stock blocks break. Each seed drew the same
windows as on release 1.0, so the eleven seeds and the default draw covered
230 of the 345 windows. The 115 windows never drawn are mostly over macros or
without logic cells, which the draw rarely picks (about 0.01 a window a seed),
so the command cannot cover every window in a practical number of seeds.
Since the own check below ran the deck on the 115 windows that the command
missed, every window has been checked by one of the two, and no row for the
coverage stands in ``signoff/pending``.

The own check ``make drc-windows`` (``scripts/drc_windows.py``) stands in for
the windows that the draw misses. It cuts each window of the same 23 by 15
grid from the GDS with a halo of 1 um, flattens it, runs the kit's deck on it
in a KLayout session of its own, and counts the markers whose centre lies in
the window. It judges every rule but those in ``signoff/drc_window_rules.txt``.
These are the 21 rules that the command reports as broken by stock blocks,
ACTIVE.LUP.1, whose reach of 30 um is wider than any window, and M4.W.3 over
the macros. In window 79, which the command's default draw also ran, the two
agreed rule by rule inside the window, except LIG.S.4-5 (33 markers against
30) and M8.S.8 and M9.S.8 (5 and 4 against none). With a 10 nm wide M3 line
added to window 0 of the GDS, the check failed on one judged M3.W.1 marker.

Run drc-windows-1 ran the deck on the 115 windows that the command never drew,
on the eco-1 database, 4 jobs from 16:13 to 16:32. No marker was judged::

   ACTIVE.LUP.1                   68  not judged
   M4.W.3 over macros           7983  not judged
   drc_unjudged_markers 184120
   drc_judged_markers 0
   drc_windows PASS

The 68 ACTIVE.LUP.1 markers are two in each of 34 windows that hold devices
but no tap cell. Each marker covers its whole cut window, and a tap cell
stands at most 12.4 um from the marker's centre, so every device there lies
within about 21 um of a tap, under the rule's 30 um. Every M4.W.3 marker of
the reports, 11,254 with the halos, lies inside a macro's outline, on the M4
pads of the macro grid's via4. The macros have no layout, so the pads stand
alone, and they are 96 nm tall to match the M4 supply pins of the kit's LEF.

Run drc-windows-2 started on the other 230 windows, which the command had
drawn, with 3 jobs. It was stopped after 20 windows (2 to 27) to leave the
cores to the release run, and those 20 judged no marker. The check has
therefore not run on every window of one database in one run.

Release run eco-3 (stopped)
---------------------------

Run eco-3 was ``make eco RECORD=1`` in a fresh clone of ``56794e0`` with an
empty build folder, alone on a machine whose 15 cores run at 2.0 GHz. It
started at 21:24 and rebuilt release 1.0 at about half the speed of drt-9:

==============================================  ===========  ===========
stage                                           drt-9 (min)  eco-3 (min)
==============================================  ===========  ===========
synthesis                                       2.5          9
clock tree and its repair                       10           21
global route and its repairs                    38           78
detailed route, first two of its iterations                  67
detailed route, whole                           70
==============================================  ===========  ===========

The detailed router reported, on 14 threads::

   [INFO DRT-0267] cpu time = 06:10:19, elapsed time = 00:28:35, memory = 26879.14 (MB), peak = 29913.26 (MB)
   [INFO DRT-0267] cpu time = 08:24:12, elapsed time = 00:38:12, memory = 29392.81 (MB), peak = 33560.66 (MB)

At that speed the whole of ``make eco`` takes about 10 hours, longer than a
working session on the machine, so the run was stopped at 00:48 in the
third iteration of the detailed route, after 3 h 24 min. It wrote no
result that this record uses.

Release 1.0 resumed from eco-3 (eco-3r)
---------------------------------------

eco-3's build folder kept release 1.0's stages through the global route. Its
clone was moved to ``1e63e42``, which changes only the bench, the CI target
and the records, and ``make eco-layout`` went on in it from the detailed
route at 03:01, on the same 2.0 GHz machine. This is not the one command
from an empty folder that the release needs.

==============================================  ===========  ============
stage                                           drt-9 (min)  eco-3r (min)
==============================================  ===========  ============
detailed route                                  70           149
ECO (swaps, 41 cells, reroute of the die)       45           95
==============================================  ===========  ============

The detailed route was stopped (SIGSTOP) for the 15 minutes of run ci-place
and shared the cores with CI's trial runs for about 40 minutes more. It
ended::

   [INFO DRT-0267] cpu time = 26:18:18, elapsed time = 02:29:03, memory = 28129.25 (MB), peak = 32910.79 (MB)

The final DEF has drt-9's MD5 checksum (``474fdf99``), so every cell, pin, wire
and via of release 1.0 came out the same on this machine. The database file
does not (``1291da3f`` against ``b7e609cf``). Which of its other contents
differ was not looked into.

The gate-level runs of ``make gate-sims`` ran on this final netlist, the
first on a final netlist with the bench whose functions are out of line::

   PASS scan shift: 16 chains, longest 750 flops, 812 bits each
   PASS  gatesim      24 of 24 items passed, 410 s
   PASS gatesim final/test=bist: passes from seed1, seed2, seed3, ones; BIST started during traffic took 2969 core clocks; FIGURE bist_cycles 2671
   PASS gatesim final/test=bist_fail,...: passes from seed1, seed2, seed3, ones; BIST fail flags fff expected fff in 2671 core clocks
   PASS gatesim final/test=reset_tap: passes from seed1, seed2, seed3, ones
   25 of 25 runs passed
   3 passed, 0 failed

The figures are those of drt-9. The 25 runs are BIST with no fault and with
each macro faulted alone at each stuck value, and each set exactly the
faulted macro's flag. The command's gatesim check took 410 s on 4 jobs
beside the ECO stage below.

The ECO stage of release 1.1 started at 07:12 beside those runs and was
stopped at 07:42, before it ended, so eco-3r has no result for release
1.1.

What was not run
----------------

``make eco`` from a clean clone with an empty build folder has not run
through in one command. eco-2 needed a second command after the fix of
``18304ae``. A run of the fixed commit from an empty folder takes about 5.5
hours on the machine of eco-2 and about 10 on that of eco-3, which was
stopped. The ECO stage's small differences between runs (seven nets) were
seen and not traced to their cause in the router. eco-3r's final database
file differs from drt-9's while its DEF is the same, and the cause was not
looked into. ``make eco-views`` was not run on eco-2's database. The bench
with its functions out of line has run at gate level only on release 1.0's
final netlist (eco-3r), not yet on release 1.1's. ``flow/eco_function.tcl`` repeats the first
lines of ``flow/eco.tcl`` (reading the database and parasitics), which is
release 1.0's frozen script and is left as it is.
