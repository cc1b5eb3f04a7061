Runs
====

Each row is one run of the flow. Timing is at the slow corner with 5% OCV and
the uncertainty, WNS and TNS of the worst mode, hold of the worst mode.
Overflow is from the global-route estimate. The records beside this file give
the cause and fix of each run that decided something.

.. list-table::
   :header-rows: 1

   * - run
     - RTL and flow
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - ir-grid-1
     - ``184648a``
     - power grid
     - 
     - 
     - 
     - 
     - not run
     - 
     - ``grid_ir.rst``
   * - place-1
     - RTL ``db348f3``, flow ``184648a``
     - detailed placement
     - -155.9 (capture, tap), -9.1 (func)
     - -1,944
     - +12.0
     - 0
     - not run
     - 9,892
     - ``first_placement.rst``

   * - ir-grid-2
     - RTL ``4a7d46a``, flow ``184648a``
     - power grid
     - 
     - 
     - 
     - 
     - not run
     - 
     - ``placement_repair.rst``
   * - place-2
     - RTL ``4a7d46a``, flow ``c37a35b``
     - detailed placement
     - +26.8 (func, capture, bist, tap), +32.7 (shift)
     - 0
     - +12.0
     - 0
     - not run
     - 9,414
     - ``placement_repair.rst``

   * - cts-2
     - RTL ``4a7d46a``, flow of this record
     - clock tree
     - -3.8 (func, capture, bist, tap)
     - -5.7
     - -36.8 (shift, FF)
     - not run
     - not run
     - 
     - ``cts_first.rst``

   * - cts-3
     - RTL ``4a7d46a``, flow ``e5649c0``
     - clock tree
     - -1.3 (all modes at once)
     - 
     - +12.3 (FF, crossings excluded)
     - not run
     - not run
     - 
     - ``cts_first.rst``

   * - cts-4
     - RTL ``4a7d46a``, flow ``2e8968e``
     - clock tree
     - -26.5 (func, capture, bist, tap)
     - -113.0
     - -42.6 (shift, SS, scan inputs)
     - not run
     - not run
     - 
     - ``route_first.rst``

   * - grt-1
     - RTL ``4a7d46a``, flow ``2e8968e``
     - global route
     - -16.7 (func, capture, tap)
     - -45.8
     - +15.0 (FF, every mode)
     - 0
     - not run
     - 10,415 (cells), 16,442 with macros
     - ``route_first.rst``

   * - drt-1
     - RTL ``4a7d46a``, flow ``e97fd0f``
     - detailed route, stopped in its second iteration
     - 
     - 
     - 
     - 
     - 25,124 after the first iteration
     - 
     - ``route_first.rst``

   * - cts-5
     - RTL ``4a7d46a``, flow ``d77d00c``
     - clock tree
     - -1.3 (all modes at once)
     - -1.3
     - +8.4 (FF, all modes at once)
     - not run
     - not run
     - 
     - ``route_first.rst``

   * - cts-6
     - RTL ``4a7d46a``, flow ``aeae4c4``
     - clock tree
     - -1.7 (all modes at once)
     - -1.7
     - +8.4 (FF, all modes at once)
     - not run
     - not run
     - 
     - ``route_first.rst``

   * - grt-2
     - RTL ``4a7d46a``, flow ``aeae4c4``
     - global route
     - -22.5 (func, capture, bist, tap)
     - -253.4
     - +5.3 (FF, every mode)
     - 0
     - not run
     - 
     - ``route_first.rst``

   * - drt-2
     - RTL ``4a7d46a``, flow ``aeae4c4``
     - detailed route converged; the database was lost when fill stopped
     - 
     - 
     - 
     - 
     - 0 after 7 iterations
     - 
     - ``route_second.rst``

   * - drt-3
     - RTL ``4a7d46a``, flow ``909fd67``, 14 threads
     - detailed route of grt-2, running at the end of the session
     - 
     - 
     - 
     - 
     - 
     - 
     - ``route_second.rst``

   * - ir-grid-3
     - grt-2 placement, grid of ``de1c183``
     - power grid rebuilt on a placed database
     - 
     - 
     - 
     - 
     - not run
     - 
     - ``route_second.rst``

   * - grt-3
     - RTL ``4a7d46a``, flow ``de1c183``
     - global route
     - -9.9 (func, capture, bist, tap)
     - -19.4
     - -46.4 (FF, every mode)
     - 0
     - not run
     - 
     - ``route_second.rst``

   * - stitch-3
     - grt-2 placement, stitcher outside the flow
     - scan stitching on a placed database
     - 
     - 
     - 
     - 
     - not run
     - 
     - ``scan_stitching.rst``

   * - ir-grid-4
     - grt-2 placement, grid of ``c54e760``
     - power grid rebuilt on a placed database
     - 
     - 
     - 
     - 
     - not run
     - 
     - ``grid_row_ends.rst``

   * - drt-4
     - RTL ``4a7d46a``, flow ``9666047``
     - detailed route and fill
     - -22.0 (func, capture, tap)
     - -184.8
     - +5.5 (FF)
     - 0
     - 0 (router)
     - 
     - ``route_third.rst``

   * - eco-4
     - RTL ``4a7d46a``, flow ``37442d9``
     - ECO detailed route, stopped in iteration 1
     - not measured
     - 
     - 
     - 
     - 1,000 open
     - 
     - ``route_third.rst``

   * - eco-5
     - RTL ``4a7d46a``, flow ``9666047`` through fill, ECO of this record
     - threshold voltage swaps on drt-4, final database and GDS
     - +7.6 (every mode, sign-off)
     - 0
     - +2.9 (shift, FF, sign-off)
     - 
     - 0 (sign-off deck)
     - 10,332 (cells)
     - ``eco_swaps.rst``

   * - eco-5b
     - RTL ``4a7d46a``, flow ``9666047`` through fill, ECO of ``a88c4ad``
     - committed swap ECO on drt-4, flow's extraction only
     - +5.3 (ECO's view)
     - 0
     - +3.8 (ECO's view)
     - 
     - not run
     - 
     - ``eco_swaps.rst``

   * - leaves-1
     - RTL ``4a7d46a``, flow ``9666047`` through detailed placement
     - clock tree only, four ways of building the leaves
     - 
     - 
     - 
     - 
     - not run
     - 
     - ``clock_leaves.rst``

   * - cts-7
     - RTL ``4a7d46a``, flow of ``clock_leaves.rst``, grid of ``grid_row_ends.rst``
     - clock tree, 358 long leaf nets split
     - -4.3 (all modes at once)
     - -4.3
     - +11.7 (FF, all modes at once)
     - not run
     - not run
     - 
     - ``clock_leaves.rst``

   * - grt-4
     - as cts-7, slew repaired 10% inside the limit
     - global route
     - -22.2 (all modes at once)
     - -83.2
     - -26.1 (FF, one scan input)
     - 0
     - not run
     - 16,774 with macros
     - ``route_fourth.rst``

   * - drt-5
     - RTL ``4a7d46a``, flow ``da086b7``
     - detailed route and fill
     - -39.9 (func, capture, bist, tap)
     - -320.3
     - -31.6 (FF, every mode)
     - 0
     - 0 (router)
     - 
     - ``route_fourth.rst``

   * - eco-ss-1
     - RTL ``4a7d46a``, flow ``fbc6919``
     - swap rounds on drt-5 read as the sign-off command reads it (SS alone, extraction first)
     - -52.1 before, -20.3 after eight rounds
     - 
     - 
     - 
     - not run
     - 
     - ``route_fourth.rst``

   * - eco-6
     - RTL ``4a7d46a``, flow ``da086b7``
     - swap ECO, final database and GDS
     - -40.2 (func, capture, bist, tap)
     - -163.6
     - -22.9 (FF, every mode)
     - 
     - not run
     - 
     - ``route_fourth.rst``

   * - eco-7
     - RTL ``4a7d46a``, flow ``a5c551c``
     - swap ECO read with the extraction first, final database and GDS
     - -17.7 (func, capture, bist, tap)
     - -17.7
     - -22.9 (FF, every mode)
     - 
     - not run
     - 10,634
     - ``timing_view.rst``

   * - cts-8
     - RTL ``4a7d46a``, flow ``a5c551c`` with the split below the leaf buffer
     - global route on the drt-5 placement, stopped before repair
     - -1,482.2 before repair (clock gate enables of the pass queue); -7.9 after the tree stage
     - -523,172
     - -161.8 before repair; +11.5 after the tree stage
     - 0
     - not run
     - 
     - ``pass_queue_placement.rst``
   * - place-fence-1
     - RTL ``4a7d46a``, flow ``a5c551c`` with fenced pass queue entries, 4 threads
     - global route, stopped with overflow after 33 extra iterations
     - +20.6 after placement; -6.9 after the tree stage
     - -6.9
     - +14.5 after the tree stage
     - not cleared
     - not run
     - 
     - ``pass_queue_placement.rst``
   * - place-fence-2
     - RTL ``4a7d46a``, flow ``a5c551c`` with the entries fenced in a block north of the bank row, 4 threads
     - global placement and legalization (wire 441,442 um)
     - not run
     - 
     - 
     - not run
     - not run
     - 
     - ``pass_queue_placement.rst``

   * - cts-9
     - RTL ``4a7d46a``, flow ``a1394b0`` with the split parts below the leaf buffer, in groups of up to four
     - clock tree on the drt-5 placement, stopped at global route
     - -3.5 (all modes at once)
     - -4.1
     - +11.5 (FF, all modes at once)
     - not run
     - not run
     - 
     - ``clock_leaves.rst``

   * - cts-10
     - as cts-9, with a part buffer for leaf nets whose leaf buffer stands far from them
     - clock tree on the drt-5 placement
     - -3.5 (all modes at once)
     - -4.1
     - +11.5 (FF, all modes at once)
     - not run
     - not run
     - 16,720 with macros
     - ``clock_leaves.rst``

   * - grt-5
     - as cts-10, global-route constraints read over the routes
     - global route, one repair, stopped before detailed routing
     - -335.1 before repair, -49.1 after (clock gate enables of the pass queue)
     - -248.1
     - -13.7 (FF)
     - 0 (15 extra iterations, 726,209 um)
     - not run
     - 
     - ``clock_leaves.rst``

   * - grt-6
     - as grt-5, with a second repair on the routes of the first
     - global route
     - -49.1 after the first repair, -1.5 after the second (all modes at once)
     - -1.5
     - +14.2 (FF, all modes at once)
     - 0 (15 extra iterations, 726,209 um before repair)
     - not run
     - 16,896 with macros
     - ``clock_leaves.rst``

   * - drt-6
     - RTL ``4a7d46a``, flow ``60df898``, rebuilt from an empty build folder
     - detailed route, fill, swap ECO, final database and GDS (``make route``, 1 h 59 min)
     - +8.2 (func, capture, bist, tap); -8.5 before the ECO
     - 0.0
     - +3.8 (FF, shift)
     - 0 (726,209 um before repair)
     - 0 (router)
     - 16,896 with macros
     - ``signoff_drt6.rst``
   * - synth-flat-1
     - RTL ``4a7d46a``, flow ``b88f2fc``
     - synthesis
     - 
     - 
     - 
     - 
     - not run
     - 14,278 (61,834 cells)
     - plan document, Sizing
   * - synth-hier-1
     - as synth-flat-1, hierarchy kept
     - synthesis, for the cells of each unit
     - 
     - 
     - 
     - 
     - not run
     - 15,107 (68,823 cells)
     - plan document, Sizing
   * - drt-7
     - RTL ``4a7d46a``, flow of ``177c462``: the locked outline, slew repair at 320 ps with 20% margins
     - detailed route, fill, swap ECO (``ECO_REROUTE=0``), final database and GDS
     - -62.6 at global route, -61.6 routed, +7.4 after 159 swaps
     - 0.0
     - +5.0 (FF)
     - 0 (749,598 um)
     - 0 (router, 595,275 um)
     - 16,937 with macros, 53.38%
     - ``slew_repair.rst``
   * - place-pq-1
     - the pass queue as one gated branch, flow of ``deb0e8d`` with ``-nordff``
     - detailed placement and scan stitching
     - +25.9 (placement)
     - 0.0
     - +12.0
     - 0
     - not run
     - 67,649 cells synthesized, 50.1% estimated
     - ``scan_stitching.rst``
   * - drt-8
     - RTL ``4a7d46a``, flow ``3e41e68`` with ``-nordff`` synthesis, one ``make signoff`` from an empty build folder
     - final database, GDS, sign-off and every project check (3 h 39 min)
     - -26.6 at global route, -36.5 routed, -10.3 after 494 swaps, +3.0 after the ECO's 41 cells and reroute
     - 0.0
     - +8.8 (FF)
     - 0 (766,619 um)
     - 0 (router, 609,025 um)
     - 16,879 with macros, 53.20%
     - ``release_1_0.rst``
   * - drt-9, release 1.0
     - RTL ``4a7d46a``, flow ``f6969cb``, one ``make signoff`` from an empty build folder in a fresh clone
     - final database, GDS, sign-off and every project check (3 h 44 min)
     - as drt-8, whose every stage log and final DEF it repeats
     - 0.0
     - +8.8 (FF)
     - 0 (766,619 um)
     - 0 (router, 609,025 um)
     - 16,879 with macros, 53.20%
     - ``release_1_0.rst``
   * - eco-1
     - RTL ``4a7d46a`` with ``eco/`` patches, ECO stage ``d6ea68c``, on the drt-9 database
     - ECO stage, final database, GDS, views, sign-off and every project check
     - +3.8 (SS)
     - 0.0
     - +10.1 (FF)
     - not run (incremental)
     - 0 (router, 610,464 um)
     - 16,884 with macros, 53.21%
     - ``eco_1_1.rst``
   * - eco-2, release 1.1
     - ``make eco RECORD=1`` in a fresh clone of ``81c25af`` with an empty build folder, then again at ``18304ae`` after a stop on a missing make rule
     - release 1.0 rebuilt (checksums of drt-9), ECO stage, final database, GDS, sign-off and every project check (3 h 13 min and 2 h 1 min)
     - +3.8 (SS)
     - 0.0
     - +10.1 (FF)
     - not run (incremental)
     - 0 (router, 610,464 um)
     - as eco-1; seven nets differ in a few segments
     - ``eco_1_1.rst``
   * - eco-3
     - ``make eco RECORD=1`` in a fresh clone of ``56794e0`` with an empty build folder, on a 2.0 GHz machine
     - stopped in release 1.0's detailed route after 3 h 24 min, at half drt-9's speed
     - 
     - 
     - 
     - 
     - not reached
     - 
     - ``eco_1_1.rst``
   * - eco-3r
     - eco-3's clone moved to ``1e63e42`` and its build folder, ``make eco-layout`` from release 1.0's detailed route
     - release 1.0's final database; DEF with drt-9's checksum; stopped in release 1.1's ECO stage
     - as drt-9
     - as drt-9
     - as drt-9
     - 
     - 0 (router)
     - as drt-9
     - ``eco_1_1.rst``
   * - r12-1
     - RTL ``d9e2325`` (release 1.2), flow ``d9e2325``, ``make signoff`` in a fresh clone with an empty build folder
     - global route, stopped by GRT-0116 in the incremental route after the first repair
     - -429.9 at global route before repair, -7.2 after the setup repair
     - -150,974.2 before repair
     - -107.1 before repair
     - 0 after 69 extra iterations (756,204 um); 2 gcells one track over after the first repair
     - not reached
     - 61,686 cells synthesized
     - ``release_1_2.rst``
   * - r12-2
     - as r12-1, incremental routes with 100 congestion iterations (``a193402``), from r12-1's clock tree database
     - global route, stopped as r12-1 on the same two gcells
     - as r12-1
     - as r12-1
     - as r12-1
     - as r12-1
     - not reached
     - 
     - ``release_1_2.rst``
   * - r12-3
     - as r12-1, incremental routes allowed to end with overflow and a full route when a report shows overflow left (``69d9834``), from r12-1's clock tree database
     - global route, stopped by EST-0005 after both incremental routes kept the overflow and the report that was to start the full route was not written
     - -78.5 after the first repair
     - -1,997.5 after the first repair
     - -33.8 after the first repair
     - 2 gcells one track over after each incremental route
     - not reached
     - 1,613 cells added by repair
     - ``release_1_2.rst``
   * - r12-4
     - as r12-1, a full route after the second repair (``302753d``), from r12-1's clock tree database
     - global route; stopped before the detailed route, since the full route lost the repairs' slack
     - -297.8 after repair (-78.5 after the first repair)
     - -151,474.0 after repair
     - -41.7 (FF) after repair
     - 0 after the full route's 30 extra iterations (757,164 um)
     - not reached
     - 
     - ``release_1_2.rst``
   * - r12-5
     - as r12-4, with 15% of the M4 to M7 tracks kept free in place of 25%, a full route favouring the worst 10% of nets and a third repair, from r12-1's clock tree database
     - global route; stopped on EST-0005 after the third repair's incremental route kept overflow
     - -157.4 before repair, -27.0 after the first repair, -161.0 after the full route
     - -44,807.3 after the full route
     - -62.4 (FF) after the full route
     - 0 after 21 extra iterations of the first route (722,058 um); overflow kept after the third repair
     - not reached
     - 
     - ``release_1_2.rst``
   * - r12-6
     - 15% of the M4 to M7 tracks kept free, incremental routes after both repairs (``c9608ca``), from r12-1's clock tree database
     - global route, 26 minutes
     - -25.6 after repair (-157.4 before)
     - -26.8 after repair
     - +15.0 (FF) after repair
     - 0 (21 extra iterations of the first route, 722,058 um)
     - not reached
     - 16,815 with macros
     - ``release_1_2.rst``
   * - r12-7
     - ``make signoff RECORD=1`` at ``c9608ca``, from r12-1's clock tree and r12-6's global-route databases
     - final database, sign-off command, own checks and gate-level runs (1 h 47 min from the detailed route)
     - +6.5 (func, capture, bist, tap), +34.1 (shift)
     - 0.0
     - +1.8 (FF, shift)
     - 0 (r12-6)
     - 0
     - 16,815 with macros
     - ``release_1_2.rst``
   * - r13-1
     - ``make signoff RECORD=1`` in a fresh clone of ``17b34d9`` (release 1.3's RTL), moved to ``0b692e8`` during the clock tree stage
     - final database, sign-off command (SIGNOFF FAIL on port skew), own checks (IR on VSS 3.69%)
     - +6.4 after the ECO's swaps (-143.2 before global-route repair, +0.1 after)
     - 0.0
     - +1.9 (FF, shift)
     - 0 (9 extra iterations, 693,747 um)
     - 0
     - 16,691 with macros
     - ``release_1_3.rst``
   * - r13-2
     - r13-1's clone at ``9c1d59c``: the ECO moves late port registers up the clock tree and heavy cells off hot rail ends
     - ECO; stopped on DRT-1231 after 16 hold buffers
     - 
     - 
     - 
     - 
     - not reached
     - 
     - ``release_1_3.rst``
   * - r13-3
     - r13-1's clone at ``9635a34``: repairs only for a miss
     - ECO; 10 nets changed, no cell added, stopped on the same DRT-1231
     - 
     - 
     - 
     - 
     - not reached
     - 
     - ``release_1_3.rst``
   * - r13-4
     - r13-1's clone at ``29bf90d``: every net routed again after an ECO change
     - final database, sign-off command (SIGNOFF FAIL on slew at FF, 8 pins, worst 322.1 ps against 320), own checks (only stitching fails, 7.80%), gate-level runs
     - +7.6 (func, capture, bist, tap), +41.1 (shift)
     - 0.0
     - +1.0 (FF, shift)
     - 0 (r13-1)
     - 0 (ECO route of 57 minutes)
     - 16,689 with macros
     - ``release_1_3.rst``
   * - drivers-keep
     - r13-4's ECO database, by hand, a first draft of the driver stage that kept every other net's wires
     - driver stage; place3660 moved, stopped on DRT-1231 at the end of the first iteration
     - 
     - 
     - 
     - 
     - not reached
     - 
     - ``release_1_3.rst``
   * - r13-5
     - r13-4's clone at ``236c02e``: the driver stage, every net routed again
     - sign-off command: SIGNOFF FAIL on routing, DRC and LVS, since the stage wrote its database after an extraction that had rewritten the wires; slew passes
     - +6.3 (the flow's report of the final database)
     - 0.0
     - +1.5 (FF, shift, the flow's report)
     - 0 (r13-1)
     - 0 in the stage's route; 21,639 M2 minimum-area faults in the written database
     - 16,689 with macros
     - ``release_1_3.rst``
   * - r13-6
     - r13-4's clone at ``189c48b``, sign-off command again at ``edd4236``
     - final database, sign-off command (SIGNOFF PASS), own checks (only stitching fails, 7.79%), gate-level runs
     - +6.3 (func, capture, bist, tap), +41.0 (shift)
     - 0.0
     - +1.5 (FF, shift)
     - 0 (r13-1)
     - 0 (driver stage route of 54 minutes)
     - 16,689 with macros
     - ``release_1_3.rst``

The release 1.1 ECO, run eco-1 (``eco_1_1.rst``), started from the drt-9
database at commit ``d6ea68c``: 53 cells added, 4 removed, 103 nets routed
again (409 rerouted in all), setup +3.8 ps at SS, hold +10.1 ps at FF, no
routing violation. Its sign-off run signoff-eco-1 ended SIGNOFF PASS.

Verification runs of the sign-off command. ``signoff.csv`` beside this file is
generated by the command's ``--record`` option. Its ``dobby_txd`` rows hold
the figures of release 1.2 (r12-7), and its ``dobby_txd-1_1`` rows those of
release 1.1 (eco-2). The record check compares later runs against it.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - checks
     - result
     - record
   * - function-1
     - ``18fdbb8``
     - lock, design, bench
     - pass, 17 of 17 bench items
     - 
   * - mutants-1
     - ``18fdbb8``
     - coverage, mutants
     - coverage pass, mutants 19 of 30 and 15 of 20
     - ``mutants.rst``
   * - function-2
     - ``4a7d46a``
     - lock, design, bench, coverage, mutants
     - pass; mutants 26 of 30 and 17 of 20
     - ``mutants.rst``
   * - function-3
     - ``e97fd0f``
     - lock, design, bench, coverage, mutants
     - pass, bench 17 of 17, mutants 26 of 30 and 17 of 20
     - ``route_first.rst``
   * - gatesim-cts3
     - ``01f1fb0``
     - gatesim on the cts-3 database
     - pass, 24 of 24 items
     - ``route_first.rst``
   * - logic-grt1
     - ``e97fd0f``
     - size, equiv, rtl, structure, crossings, placement, grid, macros on the grt-1 database
     - rtl fails (33 of 13,153 registers), the others pass
     - ``route_first.rst``
   * - rtl-cts5
     - ``50479a7``
     - rtl on the cts-5 database
     - pass, 231 of 40,028 points on random cycles
     - ``route_first.rst``
   * - logic-grt3
     - ``6a68772``
     - equiv, rtl, size, structure, crossings, placement, macros, grid on the grt-3 database
     - pass
     - ``route_second.rst``
   * - function-4
     - ``37442d9``
     - lock, design, bench, coverage, mutants
     - pass, bench 17 of 17, mutants 26 of 30 and 17 of 20, 38 minutes beside the ECO
     - ``route_third.rst``
   * - route-drt4
     - ``37442d9``
     - routing, antenna, parasitics, corners, slack, electrical, clocks, sdc, constrained, exceptions on the drt-4 database
     - routing, parasitics, corners, sdc, constrained and exceptions pass, antenna N/A; slack fails (-22.0 ps setup), electrical (71 slew misses at SS) and clocks (clock-pin slew 288 ps against 60 at TT)
     - ``route_third.rst``
   * - signoff-drt4
     - working tree of ``eco_swaps.rst``
     - every check, on the drt-4 final database after eco-5
     - 25 checks pass and 5 are N/A; clocks (288 ps clock-pin slew at TT), electrical (6 slew misses at SS, 24 at FF), rtl (2 outputs, 650 registers) and record fail
     - ``eco_swaps.rst``
   * - signoff-drt5-timing
     - ``ec1b4e1``
     - slack, clocks, electrical on the drt-5 final database after eco-6
     - setup -37.4 ps at SS (17 endpoints), hold -22.9 ps at FF (1 endpoint), 54 slew misses at SS and 85 at FF on split clock leaves; clocks had not finished after 28 minutes and was stopped
     - ``route_fourth.rst``
   * - signoff-drt4-rtl
     - working tree of ``eco_swaps.rst``, port aliases under ``[[retimed]]``
     - rtl on the drt-4 final database after eco-5
     - pass, 231 of 39,947 points on random cycles
     - ``eco_swaps.rst``
   * - after
     - ``e2ebfe6``
     - bench, coverage, mutants with the replacement-order check
     - pass, mutants 27 of 30 and 17 of 20, 100% of lines and 99.1% of branches
     - ``mutants.rst``
   * - bist-all
     - ``ff525c4``
     - bench, coverage, mutants with every macro faulted in the BIST fail run
     - pass, mutants 27 of 30 and 17 of 20, 34 minutes on 4 jobs
     - ``mutants.rst``
   * - gatesim-bist-all
     - ``ff525c4``
     - gatesim on the synthesized netlist and the signoff-drt5 final netlist
     - pass, 24 of 24 runs, 21 minutes on 4 jobs
     - ``mutants.rst``
   * - seeds-1
     - ``a1394b0``
     - every bench run at the default seed and seeds 1 to 20 (hazards also 21 to 220, reset_reg 1 to 40), Verilator outside the command
     - hazards failed at 5 of seeds 1 to 20 and reset_reg at seed 18, on the bench's own setup checks; pass after the two bench fixes
     - ``bench_seeds.rst``
   * - seeds-2
     - ``7ca643b`` with the reset_reg fix
     - lock, design, bench
     - pass, 9 minutes on 6 jobs
     - ``bench_seeds.rst``
   * - seeds-3
     - ``60df898``
     - lock, design, bench, coverage and mutants, the checks of CI's function half
     - pass, 5 of 5; 100% of lines, 99.1% of branches, 27 of 30 and 17 of 20 mutants; 20 minutes on 4 jobs beside global route and detailed route
     - ``bench_seeds.rst``
   * - ci-serial
     - ``4da5610``
     - ``make ci`` in a fresh clone with an empty HOME, checks in turn
     - pass, 5 of 5, 41.0 minutes
     - ``ci_time.rst``
   * - ci-parallel
     - ``fa4e086`` with the Makefile of ``132a33e``
     - ``make ci`` in a fresh clone with an empty HOME, function checks beside the rest
     - pass, 5 of 5, 21.2 minutes
     - ``ci_time.rst``
   * - ci-release
     - ``ca45a36``
     - ``make ci`` through ``.ci/run`` in a fresh clone with an empty HOME
     - pass, 5 of 5, 17.3 minutes
     - ``ci_time.rst``
   * - ci-slow
     - ``56794e0``
     - ``make ci`` through ``.ci/run`` in a fresh clone with an empty HOME, on a 2.0 GHz machine
     - pass, 6 of 6, 43.8 minutes, of which the bench's compile took 12.6 minutes three times
     - ``ci_time.rst``
   * - bench-inline
     - ``8df1105``
     - every run of both benches with ``+debug``, and lock, design, bench, coverage, mutants, against the bench of ``56794e0``
     - same output in all 24 runs, same coverage and survivors; the bench check took 212 s against 878 s
     - ``ci_time.rst``
   * - ci-compile
     - ``8df1105``
     - ``make ci`` through ``.ci/run`` in a fresh clone with an empty HOME, on the machine of ci-slow
     - pass, 6 of 6, 22.6 minutes, the flow through global placement the longest part
     - ``ci_time.rst``
   * - gatesim-scan
     - ``8df1105``
     - gatesim on the synthesized netlist and the placed, stitched database of ci-compile, in place of a final one
     - pass, 24 of 24 items, 264 s on 8 jobs
     - ``ci_time.rst``
   * - gpl-profile
     - ``1e63e42``
     - the placement stage on ci-compile's power grid database, as committed and without ``-timing_driven``, 8 threads beside a detailed route
     - ``global_placement`` 797 s timing-driven, 114 s without
     - ``ci_time.rst``
   * - ci-place
     - ``76e692c``
     - ``make ci`` through ``.ci/run`` in a fresh clone with an empty HOME, CI's flow placing without the timing-driven mode
     - pass, 6 of 6, 15.4 minutes, the flow and the early check ending last
     - ``ci_time.rst``
   * - ci-landing-3
     - ``c91d06a``
     - the CI service's run of the landing, with CI's own placement
     - pass, 768 s, 12.8 minutes
     - ``ci_time.rst``
   * - ci-landing-4
     - ``5fd96e2``
     - the CI service's run of the landing, with the main bench only
     - pass, 487 s, 8.1 minutes
     - ``ci_time.rst``
   * - ci-landing-5
     - ``a334933``
     - the CI service's run of the landing of release 1.2's records
     - pass, 566 s, 9.4 minutes
     - ``ci_time.rst``
   * - ci-landing-6
     - ``0190114``
     - the CI service's run of the landing of release 1.3's first records
     - pass, 643 s, 10.7 minutes
     - ``ci_time.rst``
   * - ci-1_3
     - ``c79b572``
     - ``.ci/run`` in a fresh clone with an empty HOME
     - pass, 5 of 5, 541 s, 9.0 minutes
     - ``ci_time.rst``
   * - ci-landing-7
     - ``406579b``
     - the CI service's run of the landing of release 1.3's last records
     - pass, 551 s, 9.2 minutes
     - ``ci_time.rst``
   * - ci-reset
     - ``ae58dc9``
     - ``.ci/run`` in a fresh clone with an empty HOME, outside the checkout's folder, so the lock was not applicable
     - pass, 5 of 5, 580 s, 9.7 minutes
     - ``ci_time.rst``
   * - r12-7
     - ``c9608ca``
     - ``make signoff RECORD=1``: every check of the sign-off command on the release 1.2 final database, 8 jobs
     - SIGNOFF PASS, 28 passed, 6 not applicable, 1,530 s; own checks fail only stitching (7.64%)
     - ``release_1_2.rst``
   * - r12-8
     - ``d930ad1``
     - ``make signoff RECORD=1`` in a fresh clone with an empty build folder, 2 h 37 min
     - SIGNOFF PASS, 28 passed, 6 not applicable; final DEF identical to r12-7's; own checks fail only stitching (7.64%)
     - ``release_1_2.rst``
   * - scan-en-r12-7
     - ``c9608ca``
     - the command's shift-mode timing scripts at SS and FF on r12-7, with a report of the paths from ``scan_en``
     - setup +2,000.7 and hold +68.7 ps at SS, +3,467.9 and +18.4 ps at FF
     - ``release_1_2.rst``
   * - views-r12-7
     - ``c9608ca``
     - ``make views`` on r12-7's database, beside the sign-off command
     - every view in 15 minutes, pin order matched, shift SDC and models carry ``scan_en``
     - ``release_1_2.rst``
   * - ci-1_2
     - ``82ff864``
     - ``.ci/run`` in a fresh clone with an empty HOME, beside a global route
     - pass, 5 of 5, 627 s
     - ``release_1_2.rst``
   * - ci-1_2b
     - ``d930ad1``
     - ``.ci/run`` in a fresh clone with an empty HOME, beside a rebuild's placement
     - pass, 5 of 5, 473 s
     - ``release_1_2.rst``
   * - function-1_2
     - ``8e7f062``
     - ``make function``: lock, design, bench, coverage and mutants on release 1.2's RTL and bench, 4 jobs
     - pass; 100% of lines, 99.1% of branches, 29 of 30 and 17 of 20 mutants caught
     - ``mutants.rst``
   * - function-1_3
     - ``0b692e8``
     - ``make function``: lock, design, bench, coverage and mutants on release 1.3's RTL and bench, 4 jobs
     - pass; 100% of lines, 99.085% of branches, 29 of 30 and 17 of 20 mutants caught
     - ``release_1_3.rst``
   * - scan-en-r13-4
     - ``29bf90d``
     - the command's shift-mode timing scripts at SS and FF on r13-4, with a report of the paths from ``scan_en``
     - setup +1,813.1 and hold +93.6 ps at SS, +3,370.8 and +18.6 ps at FF
     - ``release_1_3.rst``
   * - views-r13-4
     - ``29bf90d``
     - ``make views`` on r13-4's database, beside the sign-off command
     - every view in 14 minutes, pin order matched
     - ``release_1_3.rst``
   * - drc-windows-r13-4
     - ``29bf90d``
     - ``make drc-windows`` on r13-4's GDS, 4 jobs, beside the sign-off command
     - stopped for the landing after 161 of 345 windows, before its summary; judged nothing
     - ``release_1_3.rst``
   * - scan-en-r13-6
     - ``189c48b``
     - the command's shift-mode timing scripts at SS and FF on r13-6, with a report of the paths from ``scan_en``
     - setup +1,813.8 and hold +95.6 ps at SS, +3,372.5 and +18.4 ps at FF
     - ``release_1_3.rst``
   * - views-r13-6
     - ``189c48b``
     - ``make views`` on r13-6's database, beside the sign-off command
     - every view in 13 minutes, pin order matched
     - ``release_1_3.rst``
   * - drc-windows-r13-6
     - ``189c48b``
     - ``make drc-windows`` on r13-6's GDS, 4 jobs, beside the sign-off command
     - pass, 345 of 345 windows in 63 minutes, no judged marker; 600,304 markers in rules that are not judged
     - ``release_1_3.rst``
   * - bench-tck-stop
     - ``a334933`` with the bench of ``0b692e8``
     - lock, design and bench on release 1.2's RTL with the new case
     - fail, 11 of 12 runs; ``bist`` fails in ``bist_tck_stop`` (done 0 at the first capture after the stop)
     - ``release_1_3.rst``
   * - shift-probe
     - ``890bbe3``, r12-1's synthesized netlist
     - OpenSTA in shift mode with ideal clocks at SS, paths from ``scan_en``
     - -736.9 ps to the TAP's gate under the 4 ns crossing bound; +4,963.1 ps setup and +125.5 ps hold to the core's clock gates
     - ``release_1_2.rst``
   * - gatesim-cts-1_2
     - ``69d9834``, r12-2's synthesized netlist and clock tree database
     - the command's gatesim on the synthesized netlist and the clock tree database in place of a final one, 6 jobs
     - pass, 24 of 24 items in 235 s; reset_tap with the new cases passes on both
     - ``release_1_2.rst``
   * - gate-sims-3r
     - ``1e63e42``, eco-3r's release 1.0 database
     - ``make gate-sims``: scan shift, the command's gatesim on 4 jobs with its BIST and TAP lines quoted, BIST with each macro faulted
     - pass, 3 of 3; gatesim 24 of 24 items in 410 s; 25 of 25 BIST runs
     - ``eco_1_1.rst``
   * - signoff-drt5
     - ``a5c551c``
     - every check with ``--record``, on the drt-5 final database after eco-7
     - 25 checks pass and 5 are N/A; slack (-17.7 ps setup, -22.9 ps hold), electrical (54 slew misses at SS, 48 at TT, 85 at FF) and clocks (149.94 ps clock-pin slew at TT) stay open; record failed only on its own stale pending row; 2 h 1 min on 4 jobs
     - ``signoff_drt5.rst``
   * - signoff-drt6
     - ``60df898``
     - ``make signoff`` after ``make route`` from an empty build folder: every check on the drt-6 final database, the own checks, the scan shift simulation and the four-state reset check
     - 25 checks pass and 5 are N/A; slack (+8.2 ps setup, +3.8 ps hold) and clocks (51.2 ps) pass but fail on their stale pending rows, record fails on the figures of signoff-drt5, electrical stays open (14 slew misses at SS, 8 at TT, 45 at FF); own checks fail only the stitching wirelength (7.77%); scan shift and reset check pass; 28 minutes on 8 jobs
     - ``signoff_drt6.rst``
   * - signoff-drt6-record
     - ``77dfb14``
     - every check with ``--record``, on the drt-6 final database
     - SIGNOFF OPEN: 27 checks pass and 6 are N/A (record among them, having written 23 figures); electrical stays open with the figures of signoff-drt6; 32 minutes on 8 jobs
     - ``signoff_drt6.rst``
   * - rtl-synth-1, rtl-synth-2
     - ``b88f2fc``
     - rtl on the synthesized netlist, with both ``[[retimed]]`` lists and with the first alone
     - pass, 166 of 39,866 and 230 of 39,947 points on random cycles
     - ``rtl_proof.rst``
   * - rtl-nordff-1, rtl-nordff-2
     - ``b88f2fc`` with ``-nordff``
     - rtl on the synthesized netlist, with no list and with the five registers that synthesis still moves
     - fail (5 registers without a partner), then pass with 40 of 39,992 points on random cycles
     - ``rtl_proof.rst``
   * - pq-function
     - the pass queue as one gated branch
     - design, bench, coverage, mutants
     - pass; 27 of 30 and 17 of 20 mutants, 100% of lines and 99.07% of branches
     - ``scan_stitching.rst``
   * - macro-counts
     - ``cd253b4``
     - design, bench, coverage, mutants with the macro access counts
     - pass; 29 of 30 and 17 of 20 mutants, 100% of lines and 99.07% of branches
     - ``mutants.rst``
   * - signoff-drt7-electrical
     - ``9fe4ca1``
     - electrical on the drt-7 final database
     - pass, 0 slew misses at SS, TT and FF, worst 310.3 ps at FF
     - ``slew_repair.rst``
   * - gate-drt7
     - ``633bd82``
     - BIST with no fault and with each macro faulted alone, and the scan shift simulation, on the drt-7 scan database
     - pass, 13 of 13 BIST runs, 16 chains flushed
     - 
   * - signoff-drt8
     - ``3e41e68``
     - every check, in the release run's ``make signoff``
     - SIGNOFF FAIL: 26 checks pass and 5 are N/A; electrical fails only on its stale pending row, record on the figures of drt-6, rtl on 36 moved register bits that the configuration did not list; own checks fail only the stitching wirelength (7.80%); scan shift, gate-level BIST and TAP quotes, 13 of 13 BIST fault runs and the reset check pass; 38 minutes on 8 jobs
     - ``release_1_0.rst``
   * - signoff-drt8-record
     - ``5501585``
     - every check with ``--record``, on the drt-8 final database
     - SIGNOFF PASS: 28 checks pass and 6 are N/A (record among them, having written 23 figures); rtl with 238 of 40,052 points on random cycles; 39 minutes on 8 jobs
     - ``release_1_0.rst``
   * - bist-faults-2
     - ``2180e08``
     - BIST on the drt-8 final netlist with each macro faulted alone, at the listed stuck value and at the other
     - pass, 24 of 24 runs, each setting only its own flag
     - ``mutants.rst``
   * - signoff-drt9
     - ``f6969cb``
     - every check with ``--record``, in the release run's ``make signoff``
     - SIGNOFF PASS: 28 checks pass and 6 are N/A (record among them, having written 23 figures, the same as signoff-drt8-record); rtl with 238 of 40,052 points on random cycles; own checks fail only the stitching wirelength (7.80%); scan shift, gate-level BIST and TAP quotes, 13 of 13 BIST fault runs and the reset check pass; 40 minutes on 8 jobs
     - ``release_1_0.rst``
   * - bist-faults-3
     - ``893f1c3``
     - BIST on the drt-9 final netlist with each macro faulted alone, at the listed stuck value and at the other
     - pass, 24 of 24 runs, each setting only its own flag
     - ``release_1_0.rst``
   * - sweep-rtl-1
     - ``f6969cb``
     - every bench run at seeds 1 to 200 on the RTL from a random start, ``scripts/seed_sweep.sh``
     - 2,208 of 2,400; at 16 seeds every run stopped on a fill unit assertion in the first two cycles, before the synchronized reset
     - ``seed_sweep.rst``
   * - sweep-rtl-2
     - ``f6969cb``
     - every bench run at seeds 1 to 200 on the RTL from zeros
     - pass, 2,400 of 2,400, 11 minutes on 4 jobs
     - ``seed_sweep.rst``
   * - sweep-rtl-3
     - ``f6969cb``
     - workload, reset_core, reset_reg, bist, bist_fail and hazards at seeds 201 to 1000 on the RTL
     - 4,799 of 4,800; reset_reg fails its own setup check at seed 492, where none of the eight requests before the held drain fetches; 23 minutes on 4 jobs
     - ``seed_sweep.rst``
   * - sweep-gate-1
     - ``3e41e68``, release 1.0
     - every bench run at seeds 1 to 20 on the drt-8 final database
     - pass, 240 of 240, 5 minutes on 4 jobs
     - ``seed_sweep.rst``
   * - sweep-gate-2
     - ``3e41e68``, release 1.0
     - every bench run at seeds 21 to 200 on the drt-8 final database
     - pass, 2,160 of 2,160, 28 minutes on 4 jobs
     - ``seed_sweep.rst``
   * - eco-function-1_1
     - ``ef8dbea`` with the test patch
     - lock, design, bench, coverage, mutants on ``dobby_txd_1_1.toml``
     - pass; coverage 100% and 99.08%, mutants 29 of 30 and 17 of 20
     - ``mutants.rst``
   * - signoff-eco-1
     - ``d6ea68c``, eco-1 database
     - every check of ``dobby_txd_1_1.toml``, with ``--record``
     - SIGNOFF PASS, 29 passed, 5 not applicable
     - ``eco_1_1.rst``
   * - drc-eco-1, seeds 1 to 11
     - ``d6ea68c``, eco-1 database
     - drc with ``--seed`` 1 to 11, each with its own output folder
     - pass each; 230 of 345 windows drawn with the default
     - ``eco_1_1.rst``
   * - drc-windows-1
     - the commit that adds ``drc_windows.py``, eco-1 database
     - ``scripts/drc_windows.py``, the kit's deck on the 115 windows that drc-eco-1 never drew, 4 jobs
     - pass, no judged marker; 68 ACTIVE.LUP.1 markers in 34 windows without a tap cell and 7,983 M4.W.3 markers over the macros, not judged
     - ``eco_1_1.rst``
   * - drc-windows-2
     - the commit that adds ``drc_windows.py``, eco-1 database
     - the kit's deck on the 230 windows that drc-eco-1 drew, 3 jobs
     - stopped after 20 windows to free the cores; those 20 judged no marker
     - ``eco_1_1.rst``
   * - signoff-eco-2
     - ``18304ae``, eco-2 database, within ``make eco``
     - every check of ``dobby_txd_1_1.toml``, with ``--record``
     - SIGNOFF PASS, 29 passed, 5 not applicable; the same 23 figures as signoff-eco-1
     - ``eco_1_1.rst``
   * - mutant-core-done-before
     - ``406579b`` with the done condition of ``txd_regs`` inverted
     - lock, design, bench; ``reset_core`` at seeds 1 to 40 in the seed sweep
     - bench check passes; 29 of 40 seeds pass, the other 11 end on the watchdog
     - ``mutants.rst``
   * - mutant-core-done
     - ``9e2f5bd`` with the same mutant
     - lock, design, bench; ``reset_core`` at seeds 1 to 40 in the seed sweep
     - bench check fails, 16 of 17 items, on ``reset_core`` alone; 0 of 40 seeds pass
     - ``mutants.rst``
   * - reset-sweep
     - ``406579b`` and ``9e2f5bd``
     - seed sweep on the unchanged RTL, ``reset_core`` at seeds 1 to 40 and all twelve runs at seeds 1 to 3
     - pass with both benches
     - ``mutants.rst``
   * - function-reset
     - ``9e2f5bd``
     - ``make function``: lock, design, bench, coverage and mutants, 8 jobs
     - pass; 100% of lines, 99.1% of branches, 29 of 30 and 17 of 20 mutants caught, 6.1 minutes
     - ``mutants.rst``
   * - reset-netlist
     - ``9e2f5bd``
     - seed sweep on the netlist of ``make synth``, ``reset_core`` at seeds 1 to 10 from random starts
     - pass, 10 of 10
     - ``mutants.rst``
