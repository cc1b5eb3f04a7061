# DOBBY-TXD

DOBBY-TXD is the ETC2/EAC block decoder array and decoded-block cache of a
mobile GPU texture unit. It takes up to two bilinear quads a clock from the
address unit, looks their blocks up in a 256-block cache of decoded texels,
fetches missing blocks from the L1 texture cache, decodes ETC2 RGB8 and ETC2
RGBA8 EAC blocks in every colour mode, and returns eight RGBA8 texels a clock
to the filter unit. It is one flat block, `dobby_txd`, in ASAP7 at 1.066 GHz,
with eight 256x64 data banks and four 32x46 tag arrays, full scan, March C-
BIST on every macro and an IEEE 1149.1 TAP.

![Floorplan of release 1.1, run eco-2 (eco-1 drew the same picture): the eight banks and four tag arrays, standard cells coloured by unit, the four bank-pair channels, and the pin groups of the south and north edges](runs/release_1_1_floorplan.png)

## Release 1.1

Release 1.1 adds STATUS bit 3, set by a stray L1 return and cleared by a
write of one, and reads IDCODE `32'h2D7B_0001`. It is a functional ECO on
release 1.0's final database: the patches in `eco/` are applied to a copy of
the sources, `scripts/eco_cones.py` finds the changed cones, and
`flow/eco_function.tcl` adds 53 cells (5 scan flops, 16 logic cells, a port
buffer and 31 hold buffers), removes 4 and routes 103 nets again. The sign-off
command on `signoff/dobby_txd_1_1.toml` ended SIGNOFF PASS (29 passed, 5 not
applicable) with equiv, frozen and the goals on the ECO's size passing, setup
+3.8 ps at SS and hold +10.1 ps at FF. Release 1.1 is the database of run
eco-2, `make eco RECORD=1` in a fresh clone with an empty build folder. It
rebuilt release 1.0 exactly as drt-9 did, stopped once on a missing make rule
for the chain file, fixed in commit 18304ae, and the same command at that
commit built the ECO and ran every check. Every project check passed but the
standing stitching miss (7.80%). eco-2's figures equal those of the earlier
run eco-1, though seven nets differ in a few wire segments, and the record is
`runs/eco_1_1.rst`. The design is **not signed off** for the stitching miss,
and the one-command run from an empty folder has not gone through in one go.
A third run, eco-3, was stopped during release 1.0's detailed route, because
on its machine, at about half the speed of eco-2's, `make eco` takes about
10 hours. Its build folder, resumed at commit 1e63e42 (eco-3r), gave release
1.0's final DEF with drt-9's checksum, and `make gate-sims` passed on that
netlist with the current bench.

`make signoff` rebuilds release 1.0 from `rtl/` as before. `make eco` builds
release 1.0's final database if it is absent, then the ECO database in
`build/eco/flow`, and runs the sign-off command and the project's checks on
it. `make eco-views` writes release 1.1's views.

## Release 1.0

Release 1.0 is the database that one `make signoff` built from commit
f6969cb in a fresh clone with an empty build folder (run drt-9, 3 h 44 min,
record in `runs/release_1_0.rst`). The sign-off command ended SIGNOFF PASS
in that run, with 28 checks passed and 6 not applicable, and wrote its
figures to `runs/signoff.csv` with `--record`. The design is **not signed
off**, because the project's own scan stitching check still fails, 7.80%
against 4% after four attempts, and stands in `signoff/pending` with its
cause. Every other project check and gate-level simulation of the run
passed. drt-9 rebuilt the database of the earlier release run drt-8 (commit
3e41e68) exactly, since no flow input changed between the two commits. The
DEF is the same, and every stage's log differs only in its times. `make ci`
passed in 17.3 minutes in a fresh clone of commit ca45a36 with an empty HOME
(ci-release).

## Targets

Figures are from the sign-off command's run on the drt-9 final database
(RTL of commit 4a7d46a, flow of commit f6969cb), timed in each mode at SS,
TT and FF with extracted parasitics and 5% OCV, and from the project's own
checks and gate-level simulations in the same `make signoff`. Bench figures
are from the same run. Run records are in `runs/`.

| target | limit | measured | run |
|---|---|---|---|
| setup slack, every mode, SS with 5% OCV | no negative slack | +3.0 ps (func, capture, bist, tap), +8.7 ps (shift) | drt-9 |
| hold slack | no negative slack at SS and FF | +8.8 ps (FF), +26.3 ps (SS) | drt-9 |
| die outline | 223.560 x 149.040 um, 33,150 to 33,490 um2 | 223.560 x 149.040 um, 33,319 um2 | drt-9 |
| utilization | 52%, within 2 points | 53.20% of a 219.240 x 144.720 um core | drt-9 |
| placed cells | about 52,000 (bound 104,000) | 72,672 placed, 57,417 logic; 61,633 synthesized | drt-9 |
| SLVT share of cells | at most 28% | 11.57% of logic cells | drt-9 |
| static IR drop, each rail | 3% at 1.25 times the heaviest load | the project's check 2.79% VDD and 2.89% VSS; the sign-off command 1.72% VDD and 1.79% VSS against 2.4% at the workload's power | drt-9 |
| power | (reported) | 106.7 mW on the workload at TT | drt-9 |
| scan chain lengths | within 1% | 749 to 750 flops in 16 chains (0.13%), 101 lockup latches | drt-9 |
| scan stitching wirelength | at most 4% of routed signal wiring | 7.80% (47,569 um in 609,946 um) | drt-9 |
| global-route overflow | none | 0 | drt-9 |
| detailed-route violations | none | 0 | drt-9 |
| DRC, LVS | SIGNOFF PASS | pass; drc runs the deck on 69 of 345 windows and does not judge the 18 rules that stock blocks break, and lvs traces metal and vias to cell pins without extracting devices; on release 1.1 the default draw and 11 seeds covered 230 windows, and the own `make drc-windows` ran the deck on the other 115 with no judged marker, so every window has been checked by one of the two | drt-9, eco-1, drc-eco-1, drc-windows-1 |
| slew, capacitance | Liberty's limits | 0 pins over at SS, TT and FF, worst 302.3 ps against 320 ps; capacitance at most 13.4 fF against 23.0 fF | drt-9 |
| clock-pin slew | at most 60 ps at TT | 55.9 ps, 0 of 12,152 clock pins over | drt-9 |
| hit throughput | 8,000 texels per kilocycle | 8,000 | drt-9 |
| conflict throughput | 4,000 texels per kilocycle | 4,000 | drt-9 |
| fill rate | `DECODERS` x 250 blocks per kilocycle | 759 (limit 750) | drt-9 |
| hit latency | at most 7 cycles | 7 | drt-9 |
| BIST time | at most 10,000 core clocks | 2,671 | drt-9 |
| BIST on the final netlist | every macro's flag | passes with no fault; each of the 12 macros faulted alone sets exactly its own flag, at either stuck value (bist-faults-3) | drt-9 |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | drt-9 |
| coverage | 90% of lines and branches | 100% of lines, 99.07% of branches | drt-9 |
| gate-level bench | passes on the synthesized and final netlists | passes on both, BIST and TAP runs included | drt-9 |
| logic checks | SIGNOFF PASS | equiv, size, structure, crossings, placement, grid and macros pass; rtl passes with 238 of 40,052 points on random cycles | drt-9 |

## RTL freeze

The RTL is frozen at commit 4a7d46a; nothing under `rtl/` has changed since.
One change after freeze, the pass queue's entries on one clock gate, was
reviewed and tried for the stitching target and not adopted
(`runs/scan_stitching.rst`). The die outline, 223.560 x 149.040 um, stands in
the sign-off limits, and `flow/floorplan.tcl` builds it.

## Documents

| document | content |
|---|---|
| `doc/plan.rst` | the specification: data flow, pipeline, test, clocks and modes, floorplan, power, sizing |
| `doc/interface.rst` | every port and register, transfers, outcomes where requests meet, resets, TAP, pin order |
| `doc/microarchitecture.rst` | unit boundaries, signals between units, module ports and instance names |
| `doc/protocol.rst` | the two protocol models, what they check and what they leave out |
| `doc/design_review.rst` | the review findings, their fixes and the test or run that covers each |
| `doc/integration.rst` | for the chip team: outline, pins, bumps, IR share, clocks, resets, test entry, scan, BIST, views and what stands open |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs these installed tools: the `signoff` command (the project's
sign-off; only its SIGNOFF PASS is signed off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`, for synthesis and the GDS stream-out) with the ASAP7 platform,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with
pytest, and rumur for the protocol models.

## Use

The test command, which CI runs:

```
make ci
```

It runs `signoff run signoff/dobby_txd.toml --only lock,design,bench,coverage,mutants`
in the background on 4 jobs, and beside it the reference model's tests, the four-state reset
check, the flow through global placement on 8 threads, `signoff run --early`
on the placed database and the floorplan and scan check. CI's flow runs in
`build/ci/flow` and places without the timing-driven mode, which the release
flow keeps, since none of CI's checks depends on it. The whole took 15.4
minutes in a fresh clone with an empty HOME on a machine with 2.0 GHz cores
(commit 76e692c, run ci-place), against 22.6 minutes with the release flow's
placement (run ci-compile). The CI service took 12.8 minutes for commit
c91d06a with CI's own placement (ci-landing-3), within the aim of 20. That
arrangement still ran release 1.1's bench beside the main one, which CI no
longer runs.

| target | what it does |
|---|---|
| `make synth` | ORFS synthesis of `rtl/` |
| `make floorplan` | floorplan, scan replacement and power grid |
| `make ir` | the grid-only IR drop run with the real bumps |
| `make place` | global placement, scan stitching and detailed placement |
| `make cts` | clock tree, its repair at SS and FF, and every mode's timing at SS and FF |
| `make route` | global route and repair, detailed route and fill, extraction, the ECO stage (threshold voltage swaps, then resizing, buffering and a detailed route for what they leave; `ECO_REROUTE=0` stops after the swaps), the final database, GDS and layout pictures |
| `make views` | the hand-off views: LEF, netlist, SPEF, GDS, each mode's SDC, timing models at SS, TT and FF, and the pin order file, which is checked against the interface document |
| `make own-checks` | SLVT share, utilization, chain balance, scan stitching wirelength and IR drop of the final database |
| `make drc-windows` | the kit's DRC deck on every window of the final GDS, or on those in `DRC_WINDOWS`, judged as the sign-off command judges, with ACTIVE.LUP.1 and M4.W.3 over the macros left out (`signoff/drc_window_rules.txt`) |
| `make signoff` | the flow, then `signoff run signoff/dobby_txd.toml --record` on the final database (`RECORD=0` compares with `runs/signoff.csv` instead), the own checks, the scan shift simulation, the gate-level BIST and TAP runs, BIST with each macro faulted alone at each stuck value and the four-state reset check |
| `make gate-sims` | the scan shift simulation, a gatesim run of the sign-off command with its BIST and TAP lines quoted, and BIST with each macro faulted alone, on the final netlist |
| `make seed-sweep` | every bench run at seeds 1 to 20 (`SWEEP_SEEDS`) on the RTL and on the final netlist, outside sign-off and CI |
| `make model` | the protocol models and their variants (not in CI) |
| `make ci` | the CI checks above |

`make signoff` ran to the end in one command from an empty build folder in
3 h 44 min (drt-9), of which the detailed route took 70 minutes, the ECO's
reroute about 45 and the sign-off command 40. `make views` wrote every view
of the same database (drt-8) in 11 minutes, beside a run of the sign-off
command, and the pin order file matched the interface document.

`build/` holds every result and is rebuilt from the committed files.
