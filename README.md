# DOBBY-TXD

DOBBY-TXD is the ETC2/EAC block decoder array and decoded-block cache of a
mobile GPU texture unit. It takes up to two bilinear quads a clock from the
address unit, looks their blocks up in a 256-block cache of decoded texels,
fetches missing blocks from the L1 texture cache, decodes ETC2 RGB8 and ETC2
RGBA8 EAC blocks in every colour mode, and returns eight RGBA8 texels a clock
to the filter unit. It is one flat block, `dobby_txd`, in ASAP7 at 1.066 GHz,
with eight 256x64 data banks and four 32x46 tag arrays, full scan, March C-
BIST on every macro and an IEEE 1149.1 TAP.

![Floorplan of release 1.3, run r13-6: the eight banks and four tag arrays, standard cells coloured by unit, the four bank-pair channels, and the pin groups of the south and north edges](runs/release_1_3_floorplan.png)

## Release 1.3

Release 1.3 mends one fault of release 1.2. The TAP masked BIST done from the
update that writes run as 1 until its own done synchronizer showed done as 0,
so with `tck` stopped through the BIST, or slower than about 200 kHz, no
capture ever showed done. The mask now ends when the core's acknowledge of
run, raised six `clk` edges after the clear, has passed a `tck`
synchronizer. The function is otherwise release 1.2's. The bench case
`bist_tck_stop` fails on release 1.2's RTL (commit a334933) and passes on
release 1.3's (commit cf9e2f1), where every bench run passes, with 100% of
lines, 99.1% of branches and 29 of 30 and 17 of 20 mutants caught (run
function-1_3).

Release 1.3 is laid out anew from `rtl/` by `make signoff`, and `make
signoff` at commit edd4236 runs its stages. Its database comes from one
clone in which `make signoff RECORD=1` ran from an empty build folder at
commit 17b34d9 (run r13-1), again at commit 29bf90d (run r13-4), which kept
every stage up to the detailed route and ran the ECO and everything after
it, and again at commit 189c48b (run r13-6), which kept the ECO's database
and ran the driver stage and everything after it. r13-1's ECO left two
misses. Twelve port registers of the L1 request reached the sign-off
command's port skew of 69.7 ps against 46.9 ps, and the project's IR check
read 3.69% on VSS, where repair buffers sat on a rail stub beside a tag
array. The ECO now moves late port registers up the clock tree and heavy
cells off hot rail ends, and after such a change routes every net again.
That route left one buffer driving 90 loads from one end of their cluster,
whose far loads reached 322.1 ps of slew at FF against Liberty's 320 ps
(r13-4). The driver stage, which follows the ECO, moves the driver of each
net that misses slew or capacitance to the median of its loads and routes
every net again. In r13-6 the sign-off command, run again on the final
database with `--record` after the cleared pending row was removed (commit
edd4236), ended **SIGNOFF PASS**, with setup +6.3 ps at SS, hold +1.5 ps at
FF and a worst slew of 294.8 ps. `scan_en` is timed in shift mode on the
final database, with setup +1,813.8 ps and hold +95.6 ps at SS and
+3,372.5 ps and +18.4 ps at FF (run scan-en-r13-6). The project's checks
pass but stitching, which fails at 7.79% against 4% and stands in
`signoff/pending`, so the design is **not signed off**. The scan shift
simulation, the quoted gate-level runs (`bist_tck_stop` among them), the
BIST fault runs and the four-state reset check passed. `make views` wrote
every hand-off view in 13 minutes, and the pin order matched the interface
document. `make drc-windows` ran the kit's deck on all 345 windows of the
GDS and judged no marker (run drc-windows-r13-6). A rebuild of release 1.3
from an empty build folder has not been run. The record is
`runs/release_1_3.rst`.

## Release 1.2

Release 1.2 mended three faults of release 1.1. Writing run as 1 clears the
BIST result at once, the TAP updates its registers on the falling `tck` edge
as IEEE 1149.1 has it, and `scan_en` is timed in shift mode. It was laid out
anew by `make signoff` at commit c9608ca (run r12-7, rebuilt from an empty
build folder at d930ad1 as r12-8). The sign-off command ended SIGNOFF PASS
with setup +6.5 ps and hold +1.8 ps, and the project's stitching check
failed at 7.64%. The record is `runs/release_1_2.rst`.

## Release 1.1

Release 1.1 adds STATUS bit 3, set by a stray L1 return and cleared by a
write of one, and reads IDCODE `32'h2D7B_0001`. It is a functional ECO on
release 1.0's final database, which adds 53 cells, removes 4 and routes 103
nets again. The sign-off command ended SIGNOFF PASS (29 passed, 5 not
applicable) with setup +3.8 ps at SS and hold +10.1 ps at FF, and every
project check passed but the standing stitching miss (7.80%), in run eco-2
(record `runs/eco_1_1.rst`). Its files, the patches in `eco/`, its make rules
in `eco/release_1_1.mk`, `flow/eco_function.tcl`, `scripts/eco_cones.py` and
`signoff/dobby_txd_1_1.toml`, stay in the tree outside the build and CI. They
run at commit c91d06a, where `make eco` builds release 1.0 and then the ECO.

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
(ci-release). Release 1.0 is rebuilt by `make signoff` at commit f6969cb.

## Targets

Figures are from the sign-off command's run at commit edd4236 on the
release 1.3 final database of run r13-6 (RTL of commit cf9e2f1, flow of
commit 189c48b), timed
in each mode at SS, TT and FF with extracted parasitics and 5% OCV, and from
the project's own checks and gate-level simulations in the same `make
signoff`. Bench figures are from the same run. Run records are in `runs/`.

| target | limit | measured | run |
|---|---|---|---|
| setup slack, every mode, SS with 5% OCV | no negative slack | +6.3 ps (func, capture, bist, tap), +41.0 ps (shift) | r13-6 |
| hold slack | no negative slack at SS and FF | +1.5 ps (FF, shift), +8.0 ps (SS, shift) | r13-6 |
| `scan_en` in shift mode | 4.5 ns input budget, setup and hold at SS and FF | setup +1,813.8 ps and hold +95.6 ps at SS, setup +3,372.5 ps and hold +18.4 ps at FF | scan-en-r13-6 |
| port skew of `clk` | 5% of the period, 46.9 ps | 37.1 ps at SS, 0 of 735 port registers over | r13-6 |
| die outline | 223.560 x 149.040 um, 33,150 to 33,490 um2 | 223.560 x 149.040 um, 33,319 um2 | r13-6 |
| utilization | 52%, within 2 points | 52.97% of a 219.240 x 144.720 um core | r13-6 |
| placed cells | about 52,000 (bound 104,000) | 71,572 placed, 57,143 logic; 61,357 synthesized | r13-6 |
| SLVT share of cells | at most 28% | 12.23% of logic cells | r13-6 |
| static IR drop, each rail | 3% at 1.25 times the heaviest load | the project's check 2.67% VDD and 2.61% VSS; the sign-off command 1.72% VDD and 1.78% VSS against 2.4% at the workload's power | r13-6 |
| power | (reported) | 105.9 mW on the workload at TT | r13-6 |
| scan chain lengths | within 1% | 750 to 751 flops in 16 chains (0.13%), 101 lockup latches | r13-6 |
| scan stitching wirelength | at most 4% of routed signal wiring | 7.79% (43,371 um in 556,677 um), **miss** | r13-6 |
| global-route overflow | none | 0 | r13-1 |
| detailed-route violations | none | 0 | r13-6 |
| DRC, LVS | SIGNOFF PASS | pass; drc runs the deck on 69 of 345 windows and does not judge the 19 rules with markers that stock blocks break too, and lvs traces metal and vias to cell pins without extracting devices; the own `make drc-windows` ran the deck on all 345 windows and judged no marker, judging as the sign-off command does with ACTIVE.LUP.1 and M4.W.3 over the macros also left out | r13-6, drc-windows-r13-6 |
| slew, capacitance | Liberty's limits | 0 pins over at SS, TT and FF, worst 294.8 ps (SS) against 320 ps; capacitance at most 16.0 fF against 23.0 fF | r13-6 |
| clock-pin slew | at most 60 ps at TT | 48.6 ps, 0 of 12,167 clock pins over | r13-6 |
| hit throughput | 8,000 texels per kilocycle | 8,000 | r13-6 |
| conflict throughput | 4,000 texels per kilocycle | 4,000 | r13-6 |
| fill rate | `DECODERS` x 250 blocks per kilocycle | 759 (limit 750) | r13-6 |
| hit latency | at most 7 cycles | 7 | r13-6 |
| BIST time | at most 10,000 core clocks | 2,670 | r13-6 |
| BIST on the final netlist | every macro's flag | passes with no fault; each of the 12 macros faulted alone sets exactly its own flag, at either stuck value | r13-6 |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | r13-6 |
| coverage | 90% of lines and branches | 100% of lines, 99.08% of branches | r13-6 |
| gate-level bench | passes on the synthesized and final netlists | passes on both, BIST and TAP runs included, `bist_tck_stop` among them | r13-6 |
| logic checks | SIGNOFF PASS | equiv, size, structure, crossings, placement, grid and macros pass; rtl passes with 109 of 40,131 points on random cycles | r13-6 |

## RTL freeze

The RTL of release 1.0 was frozen at commit 4a7d46a, and release 1.1 changed
it only by the patches of its ECO. The RTL of release 1.2, commit d9e2325,
folds those patches in and mends three faults of release 1.1, and the RTL of
release 1.3, commit cf9e2f1, mends the TAP's done mask. One change after the
first freeze, the pass queue's entries on one clock gate, was tried for the
stitching target and not adopted (`runs/scan_stitching.rst`). The die
outline, 223.560 x 149.040 um, stands in the sign-off limits, and
`flow/floorplan.tcl` builds it.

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
in the background on 4 jobs, and beside it the reference model's tests, the
four-state reset
check, the flow through global placement on 8 threads, `signoff run --early`
on the placed database and the floorplan and scan check. CI's flow runs in
`build/ci/flow` and places without the timing-driven mode, which the release
flow keeps, since none of CI's checks depends on it. The whole took 15.4
minutes in a fresh clone with an empty HOME on a machine with 2.0 GHz cores
(commit 76e692c, run ci-place), against 22.6 minutes with the release flow's
placement (run ci-compile). Without release 1.1's bench it took 10.5 minutes
through `.ci/run` at commit 82ff864 (ci-1_2), beside a global route, and the
CI service took 8.1 minutes for commit 5fd96e2 (ci-landing-4), 9.4
minutes for commit a334933 (ci-landing-5), 10.7 minutes for commit
0190114 (ci-landing-6) and 9.2 minutes for commit 406579b
(ci-landing-7), within the aim of 20. `.ci/run` took 9.0 minutes in a
fresh clone of commit c79b572 with an empty HOME (ci-1_3), and 9.7 minutes
at commit ae58dc9 with the longer `reset_core` run (ci-reset).

| target | what it does |
|---|---|
| `make synth` | ORFS synthesis of `rtl/` |
| `make floorplan` | floorplan, scan replacement and power grid |
| `make ir` | the grid-only IR drop run with the real bumps |
| `make place` | global placement, scan stitching and detailed placement |
| `make cts` | clock tree, its repair at SS and FF, and every mode's timing at SS and FF |
| `make route` | global route and repair, detailed route and fill, extraction, the ECO stage (threshold voltage swaps; port registers late on their clock moved up the tree and heavy cells moved off rail ends that the project's IR load finds hot; resizing and buffering for what the swaps leave; after any such change a detailed route of every net from the global route's guides; `ECO_REROUTE=0` stops after the swaps), the driver stage (the driver of each net that still misses slew or capacitance on the ECO's extracted database moves to the median of its loads, and every net is routed again), the final database, GDS and layout pictures |
| `make views` | the hand-off views: LEF, netlist, SPEF, GDS, each mode's SDC, timing models at SS, TT and FF, and the pin order file, which is checked against the interface document |
| `make own-checks` | SLVT share, utilization, chain balance, scan stitching wirelength and IR drop of the final database |
| `make drc-windows` | the kit's DRC deck on every window of the final GDS, or on those in `DRC_WINDOWS`, judged as the sign-off command judges, with ACTIVE.LUP.1 and M4.W.3 over the macros left out (`signoff/drc_window_rules.txt`) |
| `make signoff` | the flow, then `signoff run signoff/dobby_txd.toml --record` on the final database (`RECORD=0` compares with `runs/signoff.csv` instead), the own checks, the scan shift simulation, the gate-level BIST and TAP runs, BIST with each macro faulted alone at each stuck value and the four-state reset check |
| `make gate-sims` | the scan shift simulation, a gatesim run of the sign-off command with its BIST and TAP lines quoted, and BIST with each macro faulted alone, on the final netlist |
| `make seed-sweep` | every bench run at seeds 1 to 20 (`SWEEP_SEEDS`) on the RTL and on the final netlist, outside sign-off and CI |
| `make model` | the protocol models and their variants (not in CI) |
| `make ci` | the CI checks above |

`make signoff` ran to the end in one command from an empty build folder in
3 h 44 min for release 1.0 (drt-9) and in 2 h 37 min for release 1.2 (r12-8).
For release 1.2 (r12-7), on a machine
with 2.45 GHz cores, the stages from synthesis to the clock tree took about
35 minutes, the global route stage 26, the detailed route 68, the ECO (swaps
only), final database and GDS 3, the sign-off command 26 and the project's
checks and gate-level runs 8.
For release 1.3 (r13-1, r13-4 and r13-6), on the same machine, the stages
from synthesis to the clock tree took about 22 minutes, the global route
stage 12, the detailed route 48, the ECO with its route of every net 64, the
driver stage with its route of every net 57 and the sign-off command 26,
beside the views (13) and the DRC windows.

`build/` holds every result and is rebuilt from the committed files.
