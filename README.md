# DOBBY-TXD

DOBBY-TXD is the ETC2/EAC block decoder array and decoded-block cache of a
mobile GPU texture unit. It takes up to two bilinear quads a clock from the
address unit, looks their blocks up in a 256-block cache of decoded texels,
fetches missing blocks from the L1 texture cache, decodes ETC2 RGB8 and ETC2
RGBA8 EAC blocks in every colour mode, and returns eight RGBA8 texels a clock
to the filter unit. It is one flat block, `dobby_txd`, in ASAP7 at 1.066 GHz,
with eight 256x64 data banks and four 32x46 tag arrays, full scan, March C-
BIST on every macro and an IEEE 1149.1 TAP.

![dobby_txd after detailed routing, fill and the swap ECO, run drt-6: signal layers M2 to M7 and the power grid](runs/final_drt6.png)

The design is **not signed off**. The full sign-off run on the final
database that the committed flow builds from an empty build folder
(signoff-drt6, drt-6 after the swap ECO) passed 25 checks, among them setup
and hold in every mode at SS and FF, the clock checks, DRC, LVS, IR drop,
power, equivalence, crossings and the gate-level bench with its BIST and TAP
runs. Electrical stays open: 14 pins miss the 320 ps slew limit at SS, 8 at
TT and 45 at FF, worst 355 ps, on data nets that the swap ECO cannot repair.
The project's own checks pass except the scan stitching wirelength, 7.77%
against 4%. The table below gives what has been measured and by which run.

## Targets

Flow figures are from the sign-off command's run signoff-drt6 (commit
60df898: RTL of commit 4a7d46a and the drt-6 layout after the swap ECO),
timed in each mode at SS, TT and FF with extracted parasitics, and from the
project's own checks on the same database. Bench figures are from the same
run. Run records are in `runs/`.

| target | limit | measured | run |
|---|---|---|---|
| setup slack, every mode, SS with 5% OCV | no negative slack at sign-off | +8.2 ps (func, capture, bist, tap) | signoff-drt6 |
| hold slack | no negative slack at SS and FF | +3.8 ps (FF, shift) | signoff-drt6 |
| placed cells | about 52,000 (bound 104,000) | 72,674 logic cells; 61,822 synthesized | signoff-drt6 |
| utilization | 52% | 57.21% of a 211.572 x 139.590 um core | signoff-drt6 |
| SLVT share of cells | at most 28% | 15.01% of logic cells | signoff-drt6 |
| static IR drop, each rail | 3% at 1.25 times the heaviest load | the project's estimate at 1.25 times the heaviest load 2.84% VDD and 2.59% VSS; the sign-off command 1.99% VDD and 1.72% VSS against 2.4% at the workload's power | signoff-drt6 |
| power | (reported) | 106.2 mW on the workload at TT | signoff-drt6 |
| scan chain lengths | within 1% | 751 to 752 flops in 16 chains (0.13%); the shift simulation flushes all of them on the final netlist | signoff-drt6 |
| scan stitching wirelength | at most 4% of routed signal wiring | 7.77% (45,460 um in 584,782 um) | signoff-drt6 |
| global-route overflow | none | 0 | drt-6 |
| detailed-route violations | none | 0 (60 min on 14 threads) | drt-6 |
| DRC, LVS | SIGNOFF PASS | pass | signoff-drt6 |
| hit throughput | 8,000 texels per kilocycle | 8,000 | signoff-drt6 |
| conflict throughput | 4,000 texels per kilocycle | 4,000 | signoff-drt6 |
| fill rate | `DECODERS` x 250 blocks per kilocycle | 759 (limit 750) | signoff-drt6 |
| hit latency | at most 7 cycles | 7 | signoff-drt6 |
| BIST time | at most 10,000 core clocks | 2,671 | signoff-drt6 |
| mutants caught | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | signoff-drt6 |
| coverage | 90% of lines and branches | 100% of lines, 99.1% of branches | signoff-drt6 |
| gate-level bench | passes on the synthesized and final netlists | passes on both, BIST and TAP runs included | signoff-drt6 |
| logic checks | SIGNOFF PASS | equiv, rtl, size, structure, crossings, placement, grid and macros pass (rtl with 231 of 39,953 points on random cycles) | signoff-drt6 |
| routing, parasitics, corners, SDC, exceptions | SIGNOFF PASS | pass; antenna N/A (the kit has no antenna rules) | signoff-drt6 |
| clock-pin slew | at most 60 ps at TT | 51.2 ps, 0 of 12,179 clock pins over | signoff-drt6 |
| slew, capacitance | Liberty's limits | 14 pins over 320 ps at SS, 8 at TT, 45 at FF (worst 355 ps), on data nets; capacitance passes | signoff-drt6 |

## RTL freeze

The RTL is frozen at commit 4a7d46a; nothing under `rtl/` has changed since.
A later RTL change needs a reason from a report, a review or a failing test,
written in its commit.

The die outline for the limits is **223.560 x 149.040 um** (core 219.240 x
144.720 um inside the 2.16 um margin). It is 52% utilization at 3:2 of the
cell and macro area of the global-route database of grt-1, 16,441.9 um2,
snapped to the rows and sites as `flow/floorplan.tcl` snaps its estimate. The
flow still sizes the die from the synthesized area (215.892 x 143.910 um)
until the outline stands in the limits.

## Documents

| document | content |
|---|---|
| `doc/plan.rst` | the specification: data flow, pipeline, test, clocks and modes, floorplan, power, sizing |
| `doc/interface.rst` | every port and register, transfers, outcomes where requests meet, resets, TAP, pin order |
| `doc/microarchitecture.rst` | unit boundaries, signals between units, module ports and instance names |
| `doc/protocol.rst` | the two protocol models, what they check and what they leave out |
| `doc/design_review.rst` | the review findings, their fixes and the test or run that covers each |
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

It runs `signoff run signoff/dobby_txd.toml --only lock,design,bench,coverage,mutants`,
the reference model's tests, the four-state reset check, the flow through
global placement, `signoff run --early` on the placed database and the
floorplan and scan check. The sign-off command's part runs on 7 jobs beside
the others, which use 8 threads, since each takes about 20 minutes. The
whole took 21.2 minutes in a fresh clone with an empty HOME (commit fa4e086
with this arrangement), against 41 minutes with every check in turn.

| target | what it does |
|---|---|
| `make synth` | ORFS synthesis of `rtl/` |
| `make floorplan` | floorplan, scan replacement and power grid |
| `make ir` | the grid-only IR drop run with the real bumps |
| `make place` | global placement, scan stitching and detailed placement |
| `make cts` | clock tree, its repair at SS and FF, and every mode's timing at SS and FF |
| `make route` | global route and repair, detailed route and fill, extraction, the ECO stage (threshold voltage swaps; with `ECO_REROUTE=1` also resizing and buffering, and a detailed route of the whole die), the final database and GDS |
| `make views` | the hand-off views: LEF, netlist, SPEF, GDS, each mode's SDC and timing models at SS and FF |
| `make own-checks` | SLVT share, utilization, chain balance, scan stitching wirelength and IR drop of the final database |
| `make signoff` | `signoff run signoff/dobby_txd.toml` on the final database, the own checks, the scan shift simulation of the final netlist and the four-state reset check |
| `make model` | the protocol models and their variants (not in CI) |
| `make ci` | the CI checks above |

`make route` and then `make signoff` ran to the end from an empty build
folder on a new machine (drt-6 and signoff-drt6): the flow took 1 h 59 min
and the sign-off command 28 minutes on 8 jobs. Slack and clocks failed in
that run only on their pending rows, which are now removed, and the run
that recorded the figures (signoff-drt6-record) ended SIGNOFF OPEN with
electrical alone open. `make views`
wrote every view of that database in 5 minutes.

`build/` holds every result and is rebuilt from the committed files.
