# DOBBY-TXD

DOBBY-TXD is the ETC2/EAC block decoder array and decoded-block cache of a
mobile GPU texture unit. It takes up to two bilinear quads a clock from the
address unit, looks their blocks up in a 256-block cache of decoded texels,
fetches missing blocks from the L1 texture cache, decodes ETC2 RGB8 and ETC2
RGBA8 EAC blocks in every colour mode, and returns eight RGBA8 texels a clock
to the filter unit. It is one flat block, `dobby_txd`, in ASAP7 at 1.066 GHz,
with eight 256x64 data banks and four 32x46 tag arrays, full scan, March C-
BIST on every macro and an IEEE 1149.1 TAP.

![dobby_txd after detailed routing and fill, run drt-4: signal layers M2 to M7 and the power grid](runs/routed.png)

The design is **not signed off**. The first run of every sign-off check on
one routed database (signoff-drt4) passed 25 checks, among them slack in
every mode at SS and FF, DRC, LVS, IR drop, power and the gate-level bench.
Four failed: the clock-pin slew of the pass queue's gated trees (288 ps
against 60 ps at TT), 6 pins over the slew limit at SS and 24 at FF, the
rtl comparison, which passed once the port aliases of 776 registers were
listed, and the run record. That database is drt-4 with the
threshold voltage swaps of the ECO stage (eco-5) and the power grid of flow
9666047. The committed flow, with a new grid and the gated trees' long leaf
nets split, built drt-5: its own IR estimate passes (2.82% and 2.55%) and
its clock-pin slew fell to 149.9 ps, but the sign-off command reads its
setup 37.4 ps and hold 22.9 ps short after the ECO, with 54 slew misses at
SS on the split clock leaves (see `runs/route_fourth.rst`). The table below gives what has been
measured and by which run.

## Targets

Flow figures are from the sign-off command's run signoff-drt4 on the final
database of drt-4 and eco-5 (RTL of commit 4a7d46a, flow of commit 9666047
through fill, the ECO stage of `runs/eco_swaps.rst`), timed in each mode at
SS, TT and FF with extracted parasitics, or from grt-2 at global route.
Bench figures are from function-4. Run records are in `runs/`.

| target | limit | measured | run |
|---|---|---|---|
| setup slack, every mode, SS with 5% OCV | no negative slack at sign-off | +7.6 ps (-22.0 ps before the ECO) | signoff-drt4 |
| hold slack | no negative slack at SS and FF | +2.9 ps (shift, FF) | signoff-drt4 |
| placed cells | about 52,000 (bound 104,000) | 70,609 logic cells; 61,822 synthesized | signoff-drt4 |
| utilization | 52% | 55.77% of a 211.572 x 139.590 um core | signoff-drt4 |
| SLVT share of cells | at most 28% | 15.40% of logic cells | eco-5 |
| static IR drop, each rail | 3% at 1.25 times the heaviest load | the project's estimate at 1.25 times the heaviest load 2.82% VDD and 2.55% VSS on the committed grid (4.45% and 4.65% on drt-4's); the sign-off command 1.98% and 1.71% against 2.4% at the workload's power on drt-4 | drt-5, grt-2, signoff-drt4 |
| power | (reported) | 105.1 mW on the workload at TT, 84.0 mW of it in the macros | signoff-drt4 |
| scan chain lengths | within 1% | 751 to 752 flops in 16 chains (0.13%); the shift simulation flushes all of them on the final netlist | eco-5 |
| scan stitching wirelength | at most 4% of routed signal wiring | 8.01% (44,928 um in 560,909 um) | eco-5 |
| global-route overflow | none | 0 | grt-2 |
| detailed-route violations | none | 0 after 7 iterations (3 h 6 min on 14 threads) | drt-4 |
| DRC, LVS | SIGNOFF PASS | pass (0 violations, 0 shorts, 0 opens) | signoff-drt4 |
| hit throughput | 8,000 texels per kilocycle | 8,000 | function-4 |
| conflict throughput | 4,000 texels per kilocycle | 4,000 | function-4 |
| fill rate | `DECODERS` x 250 blocks per kilocycle | 759 (limit 750) | function-4 |
| hit latency | at most 7 cycles | 7 | function-4 |
| BIST time | at most 10,000 core clocks | 2,671 | function-4 |
| mutants caught | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 | function-4 |
| coverage | 90% of lines and branches | 100% of lines, 99.1% of branches | function-4 |
| gate-level bench | passes on the synthesized and final netlists | passes on the final netlist, BIST included | signoff-drt4 |
| logic checks | SIGNOFF PASS | equiv, rtl, size, structure, crossings, placement, grid and macros pass (rtl with 231 of 39,947 points on random cycles) | signoff-drt4, signoff-drt4-rtl |
| routing, parasitics, corners, SDC, exceptions | SIGNOFF PASS | pass; antenna N/A (the kit has no antenna rules) | signoff-drt4 |
| clock-pin slew | at most 60 ps at TT | up to 288.5 ps, 858 of 12,179 clock pins over, in the pass queue's gated trees; 149.9 ps and 33 over with the leaf nets split, by the project's script | signoff-drt4, drt-5 |
| slew, capacitance | Liberty's limits | 6 pins over 320 ps at SS (worst 336.4 ps), 24 at FF; capacitance passes | signoff-drt4 |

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
floorplan and scan check. It took 48.5 minutes on 8 threads in a fresh clone
with an empty HOME (commit f60413a), most of it in the bench, the mutants,
synthesis and timing-driven global placement.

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
database in 5 minutes. `make signoff` has not yet run to the end. The drt-4
final database was written from its routed database by the same ECO, final
and stream-out stages, run by hand.

`build/` holds every result and is rebuilt from the committed files.
