# DOBBY-TXD

DOBBY-TXD is the ETC2/EAC block decoder array and decoded-block cache of a
mobile GPU texture unit. It takes up to two bilinear quads a clock from the
address unit, looks their blocks up in a 256-block cache of decoded texels,
fetches missing blocks from the L1 texture cache, decodes ETC2 RGB8 and ETC2
RGBA8 EAC blocks in every colour mode, and returns eight RGBA8 texels a clock
to the filter unit. It is one flat block, `dobby_txd`, in ASAP7 at 1.066 GHz,
with eight 256x64 data banks and four 32x46 tag arrays, full scan, March C-
BIST on every macro and an IEEE 1149.1 TAP.

![dobby_txd after detailed routing, fill and the swap ECO, run drt-5: signal layers M2 to M7 and the power grid](runs/final_drt5.png)

The design is **not signed off**. The full sign-off run on the final
database that the committed flow builds (signoff-drt5, drt-5 after the swap
ECO eco-7) passed 25 checks, among them DRC, LVS, IR drop, power,
equivalence, crossings and the gate-level bench with its BIST and TAP runs.
Three stay open, all caused by the pass queue, whose entries placement
spreads over the die: setup misses by 17.7 ps at one input of the request
stage and hold by 22.9 ps at one scan input of the queue, 54 pins miss the
slew limit at SS on the queue's split clock leaves, and the clock-pin slew
reaches 149.94 ps against 60 ps at TT. An earlier database, drt-4 after
eco-5, met setup and hold in every mode (signoff-drt4) but not the clock
slew. The project's own checks pass except the scan stitching wirelength,
8.02% against 4%. The table below gives what has been measured and by which
run.

## Targets

Flow figures are from the sign-off command's run signoff-drt5 (commit
a5c551c: RTL of commit 4a7d46a, the drt-5 layout and the ECO of
`runs/timing_view.rst`), timed in each mode at SS, TT and FF with extracted
parasitics, and from the project's own checks on the same database. Bench
figures are from the same run. Run records are in `runs/`.

| target | limit | measured | run |
|---|---|---|---|
| setup slack, every mode, SS with 5% OCV | no negative slack at sign-off | -17.7 ps at one endpoint (func, capture, bist, tap); +7.6 ps on drt-4 | signoff-drt5, signoff-drt4 |
| hold slack | no negative slack at SS and FF | -22.9 ps at one scan input (FF, every mode); +2.9 ps on drt-4 | signoff-drt5, signoff-drt4 |
| placed cells | about 52,000 (bound 104,000) | 72,646 logic cells; 61,822 synthesized | signoff-drt5 |
| utilization | 52% | 56.80% of a 211.572 x 139.590 um core | signoff-drt5 |
| SLVT share of cells | at most 28% | 14.98% of logic cells | signoff-drt5 |
| static IR drop, each rail | 3% at 1.25 times the heaviest load | the project's estimate at 1.25 times the heaviest load 2.82% VDD and 2.55% VSS; the sign-off command 1.99% VDD and 1.72% VSS against 2.4% at the workload's power | signoff-drt5 |
| power | (reported) | 105.9 mW on the workload at TT | signoff-drt5 |
| scan chain lengths | within 1% | 751 to 752 flops in 16 chains (0.13%); the shift simulation flushes all of them on the final netlist | signoff-drt5, drt-5 |
| scan stitching wirelength | at most 4% of routed signal wiring | 8.02% (44,982 um in 561,022 um) | signoff-drt5 |
| global-route overflow | none | 0 | grt-4 |
| detailed-route violations | none | 0 (2 h 49 min on 14 threads) | drt-5 |
| DRC, LVS | SIGNOFF PASS | pass (0 violations in 258 rules, 0 shorts, 0 opens) | signoff-drt5 |
| hit throughput | 8,000 texels per kilocycle | 8,000 | signoff-drt5 |
| conflict throughput | 4,000 texels per kilocycle | 4,000 | signoff-drt5 |
| fill rate | `DECODERS` x 250 blocks per kilocycle | 759 (limit 750) | signoff-drt5 |
| hit latency | at most 7 cycles | 7 | signoff-drt5 |
| BIST time | at most 10,000 core clocks | 2,671 | signoff-drt5 |
| mutants caught | 26 of 30, 14 of 20 | 26 of 30, 17 of 20; 27 of 30 with the replacement-order check of `runs/mutants.rst` | signoff-drt5, after |
| coverage | 90% of lines and branches | 100% of lines, 99.1% of branches | signoff-drt5 |
| gate-level bench | passes on the synthesized and final netlists | passes on both, BIST and TAP runs included | signoff-drt5 |
| logic checks | SIGNOFF PASS | equiv, rtl, size, structure, crossings, placement, grid and macros pass (rtl with 231 of 39,947 points on random cycles) | signoff-drt5 |
| routing, parasitics, corners, SDC, exceptions | SIGNOFF PASS | pass; antenna N/A (the kit has no antenna rules) | signoff-drt5 |
| clock-pin slew | at most 60 ps at TT | 149.94 ps, 33 of 12,179 clock pins over, in the pass queue's gated trees | signoff-drt5 |
| slew, capacitance | Liberty's limits | 54 pins over 320 ps at SS, 48 at TT, 85 at FF (worst 481 ps), at the inputs of the pass queue's split clock leaf buffers; capacitance passes | signoff-drt5 |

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

`make route` ran to the end on the committed flow from the power grid stage
on (drt-5, 4 h 40 min), and `make views` wrote every view of its final
database in 5 minutes. The sign-off command's full run on that database
after the ECO took 2 h 1 min on 4 jobs (signoff-drt5), and `make own-checks`
and the scan shift simulation ran on it too, but `make signoff` has not yet
run from a clean checkout to the end.

`build/` holds every result and is rebuilt from the committed files.
