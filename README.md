# DOBBY-TXD

DOBBY-TXD is the ETC2/EAC block decoder array and decoded-block cache of a
mobile GPU texture unit. It takes up to two bilinear quads a clock from the
address unit, looks their blocks up in a 256-block cache of decoded texels,
fetches missing blocks from the L1 texture cache, decodes ETC2 RGB8 and ETC2
RGBA8 EAC blocks in every colour mode, and returns eight RGBA8 texels a clock
to the filter unit. It is one flat block, `dobby_txd`, in ASAP7 at 1.066 GHz,
with eight 256x64 data banks and four 32x46 tag arrays, full scan, March C-
BIST on every macro and an IEEE 1149.1 TAP.

![placed dobby_txd](runs/placed.png)

The design is **not signed off**. It has been placed, not yet routed; the
table below gives what has been measured and by which run.

## Targets

Figures of the flow are from run place-2 (RTL of commit 4a7d46a, flow
of commit c37a35b), timed at the slow corner with ideal clocks and
placement parasitics. Bench figures are from run function-2 (commit
`4a7d46a`). Run records are in `runs/`.

| target | limit | measured | run |
|---|---|---|---|
| setup slack, every mode, SS with 5% OCV | no negative slack at sign-off | +26.8 ps in func, capture, bist and tap, +32.7 ps in shift, at detailed placement | place-2 |
| hold slack | no negative slack at SS and FF | +12.0 ps at SS at placement; FF not run | place-2 |
| placed cells | about 52,000 (bound 104,000) | 61,378 with `DECODERS` = 3 | place-2 |
| utilization | 52% | 52.7% of a 211.572 x 139.590 um core with taps, 52.3% without | place-2 |
| SLVT share of cells | at most 28% | 14.0% of placed cells (18.7% of synthesized) | place-2 |
| static IR drop, each rail | 2.4% at the heaviest load | 1.54% VDD, 1.44% VSS, grid alone with an estimate of the logic | ir-grid-2 |
| scan chain lengths | within 1% | 785 to 786 flops, 16 chains, 106 lockup latches | place-1 |
| scan stitching wirelength | at most 4% of signal wiring | 5.3% to 7.5% estimated before routing; not measured | place-1 |
| global-route overflow | none | 0 | place-2 |
| hit throughput | 8,000 texels per kilocycle | 8,000 | function-2 |
| conflict throughput | 4,000 texels per kilocycle | 4,000 | function-2 |
| fill rate | `DECODERS` x 250 blocks per kilocycle | 759 (limit 750) | function-2 |
| hit latency | at most 7 cycles | 7 | function-2 |
| BIST time | at most 10,000 core clocks | 2,670 | function-2 |
| mutants caught | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 | function-2 |
| coverage | 90% of lines and branches | pass | function-2 |
| clock tree, routing, DRC, LVS, power, sign-off timing | SIGNOFF PASS | not run | |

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
OpenROAD-flow-scripts (`$FLOW_HOME`, synthesis only) with the ASAP7 platform,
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
floorplan and scan check. It took 50 minutes on 8 threads in a fresh clone, most of it
in synthesis, timing-driven global placement and the mutants.

| target | what it does |
|---|---|
| `make synth` | ORFS synthesis of `rtl/` |
| `make floorplan` | floorplan, scan replacement and power grid |
| `make ir` | the grid-only IR drop run with the real bumps |
| `make place` | global placement, scan stitching and detailed placement |
| `make cts` | clock tree and its repair at SS and FF (not yet closed, see `runs/cts_first.rst`) |
| `make model` | the protocol models and their variants (not in CI) |
| `make ci` | the CI checks above |

`build/` holds every result and is rebuilt from the committed files.
