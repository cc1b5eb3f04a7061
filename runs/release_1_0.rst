Release 1.0 (drt-8, drt-9, signoff-drt8, signoff-drt8-record, signoff-drt9)
============================================================================

The release run
---------------

Release 1.0 is the database of drt-9, one ``make signoff`` in a fresh clone
of commit ``f6969cb`` with an empty build folder. It ran from 21:37 to
01:21, 3 h 44 min, beside a seed sweep of the bench on four jobs. The
stages took these times.

==============================================  ==========
stage                                           minutes
==============================================  ==========
synthesis                                       2.5
floorplan, scan replacement, power grid         1.5
global placement and scan stitching             7
detailed placement                              2
clock tree and its repair                       10
global route and its repairs                    38
detailed route                                  70
ECO (swaps, 41 cells, reroute of the die)       45
final database, parasitics and GDS              0.5
sign-off command with ``--record``              40
own checks and gate-level simulations           7
==============================================  ==========

The sign-off command ended::

   PASS  electrical   31 of 31 items passed, 1318 s
   PASS  slack        105 of 105 items passed, 1321 s
   PASS  ir           2 of 2 items passed, 1576 s
   PASS  rtl          7 of 7 items passed, 2108 s
         note: not a full proof: 238 of 40052 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed, 2141 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dobby_txd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and the project's checks after it::

   scan_stitching_wirelength 7.80% limit 4% FAIL
   PASS scan shift: 16 chains, longest 750 flops, 812 bits each
   13 of 13 runs passed
   XCHECK PASS 2106 samples of 6 control outputs
   5 passed, 1 failed

Every check of the command in drt-9, in the order it reported them::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 29 s
   PASS  size         2 of 2 items passed, 34 s
   PASS  structure    7 of 7 items passed, 45 s
   PASS  grid         7 of 7 items passed, 58 s
   PASS  design       14 of 14 items passed, 74 s
   PASS  lvs          7 of 7 items passed, 213 s
   PASS  equiv        6 of 6 items passed, 1221 s
   PASS  bench        17 of 17 items passed, 1246 s
   PASS  parasitics   3 of 3 items passed, 1318 s
   PASS  electrical   31 of 31 items passed, 1318 s
   PASS  slack        105 of 105 items passed, 1321 s
   PASS  corners      20 of 20 items passed, 1321 s
   PASS  crossings    17 of 17 items passed, 1350 s
   PASS  coverage     3 of 3 items passed, 1364 s
   PASS  power        5 of 5 items passed, 1390 s
   PASS  macros       11 of 11 items passed, 1533 s
   PASS  ir           2 of 2 items passed, 1576 s
   PASS  routing      6 of 6 items passed, 1900 s
   PASS  drc          3 of 3 items passed, 1946 s
   PASS  gatesim      24 of 24 items passed, 2069 s
   PASS  rtl          7 of 7 items passed, 2108 s
   PASS  mutants      2 of 2 items passed, 2141 s
   PASS  clocks       55 of 55 items passed, 2255 s
   PASS  constrained  40 of 40 items passed, 2255 s
   PASS  exceptions   3 of 3 items passed, 2256 s
   PASS  sdc          54 of 54 items passed, 2256 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dobby_txd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The one failure is the own checks, of which only the scan stitching
wirelength fails. It stands in the pending list with its cause and four
attempts (``scan_stitching.rst``).

No input of the flow changed between ``3e41e68`` and ``f6969cb``, and drt-9
repeated drt-8 exactly at the pinned thread counts. The synthesized netlist,
every database up to the clock tree and the final DEF are byte for byte the
same, the logs of every stage from the clock tree to the final database
differ only in their times and memory figures, the parasitics only in their
date line, and the GDS only in its structure dates. The command's report
differs only in its paths and the bench's run time, and the
``runs/signoff.csv`` that it wrote equals the one that signoff-drt8-record
wrote. The layout picture of the README is the same file for both. Every
figure below therefore holds for drt-9 as well.

The first run
-------------

The first release run, drt-8, was one ``make signoff`` in a fresh clone of
commit ``3e41e68`` with an empty build folder. It synthesized, placed,
routed and repaired the design on the locked outline, ran the sign-off
command on the final database, and then the project's own checks, the scan
shift simulation, the quotes of the command's gate-level BIST and TAP runs,
the BIST runs with each macro faulted alone and the four-state reset check.
It took 3 h 39 min, from 16:37 to 20:17 on a machine that was also routing
another database for the first hour and a half. The flow's ECO found a setup
miss that the threshold voltage swaps could not close and routed the die
again, which took about 40 minutes of that.

The command ended::

   SIGNOFF FAIL dobby_txd (not signed off): 26 passed; failed: rtl, electrical, record;
   not applicable: frozen, antenna, rebuilt, levels, faults

and ``make signoff``::

   4 passed, 2 failed

Three of the command's failures were in the configuration, not the design:

- electrical passed every item, and failed only because the pending list
  still held its row (``nothing fails under the pending row
  dobby_txd:electrical: remove the row``).
- record compared the figures with those of drt-6, on the old die, and the
  die, core and wire length had moved by more than 2%.
- rtl found 36 bits of the crossbar's read and gather registers folded into
  the gather multiplexer, where the synthesis of rtl-nordff-2 had folded one,
  and the list of moved registers named only that one::

     fail registers: 164 of 12970 registers' next states differ from the RTL
     note: 36 registers of the RTL have no partner: u_pipeline.read_texel_column[1],
     u_pipeline.read_texel_bank[19], ...

The row was removed, the four registers were listed whole under
``[[retimed]]`` (commit ``5501585``), and the command was run again with
``--record`` on the same database (signoff-drt8-record, 39 minutes on 8
jobs), which ended::

   PASS  electrical   31 of 31 items passed, 1569 s
   PASS  rtl          7 of 7 items passed, 2245 s
         note: not a full proof: 238 of 40052 compare points rest on 20000 random cycles
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dobby_txd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The other failure of ``make signoff`` is the project's own stitching check,
7.80% against 4%, which stands in the pending list.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - drt-6
     - drt-8 and drt-9, release 1.0
   * - die
     - 215.892 x 143.910 um
     - 223.560 x 149.040 um, the locked outline
   * - setup slack, SS, worst mode
     - +8.2 ps
     - +3.0 ps (func, capture, bist, tap)
   * - hold slack, worst corner
     - +3.8 ps (FF)
     - +8.8 ps (FF)
   * - slew misses SS, TT, FF
     - 14, 8, 45
     - 0, 0, 0 (worst 302.3 ps at SS, on a clock buffer input)
   * - clock-pin slew at TT
     - 51.2 ps
     - 55.9 ps
   * - port skew on clk at SS
     - 45.4 ps
     - 26.3 ps
   * - IR drop, sign-off command, workload power
     - 1.99% VDD, 1.72% VSS
     - 1.72% VDD, 1.79% VSS
   * - IR drop, own check, 1.25 times the heaviest load
     - 2.84% VDD, 2.59% VSS
     - 2.79% VDD, 2.89% VSS
   * - power on the workload at TT
     - 106.2 mW
     - 106.7 mW
   * - placed cells, logic cells
     - 72,674
     - 72,672 placed, 57,417 logic
   * - utilization
     - 57.21%
     - 53.20%
   * - SLVT share
     - 15.01%
     - 11.57%
   * - routed signal wire
     - 583,869 um
     - 609,025 um
   * - scan stitching wirelength
     - 7.77%
     - 7.80%
   * - chain lengths
     - 751 to 752
     - 749 to 750 (0.13%)
   * - mutants caught
     - 27 of 30, 17 of 20
     - 29 of 30, 17 of 20
   * - coverage
     - 100% of lines, 99.1% of branches
     - 100% of lines, 99.07% of branches
   * - DRC, LVS, detailed-route violations
     - pass, pass, 0
     - pass, pass, 0

Worst paths of each mode
------------------------

The command's slack check on the drt-8 and drt-9 final databases, with extracted
parasitics and 5% OCV. func, capture, bist and tap share their worst paths,
since their case analysis changes no path of the core clock that binds.

.. list-table::
   :header-rows: 1

   * - mode
     - setup at SS
     - hold at FF
   * - func, capture, bist, tap
     - +3.0 ps, ``u_tag.allocate_block_valid[3]`` to ``u_tag.compare_victim_ok[3]``
     - +8.8 ps, ``u_request.head_fields[33]`` to ``u_tag.lookup_set[17]``
   * - shift
     - +8.7 ps, ``u_tap.tdo`` to ``tdo``; the core's worst is 3.38 ns, ``rst_n`` to a slot's reference count
     - +8.8 ps, as in func, and +26.3 ps at SS from ``scan_in[0]`` to a decoder register's scan input

Gate-level simulations
----------------------

The scan shift simulation flushed all 16 chains of the final netlist::

   PASS scan shift: 16 chains, longest 750 flops, 812 bits each

The command's gatesim check ran every bench run on the final netlist from
three random starts and all ones. Its BIST and TAP runs, quoted by
``make signoff``::

   PASS gatesim final/test=bist: passes from seed1, seed2, seed3, ones; BIST started during traffic took 2969 core clocks; FIGURE bist_cycles 2671
   PASS gatesim final/test=bist_fail,...: passes from seed1, seed2, seed3, ones; BIST fail flags fff expected fff in 2671 core clocks
   PASS gatesim final/test=reset_tap: passes from seed1, seed2, seed3, ones

The bist and bist_fail runs read IDCODE and BYPASS through the TAP before
BIST. The BIST runs on the final netlist with each macro faulted alone set
exactly that macro's fail flag::

   PASS test=bist_fault macro_fault=bank[0]:0:1: BIST fail flags 001 expected 001 in 2671 core clocks (1 s)
   ...
   PASS test=bist_fault macro_fault=array[3]:45:0: BIST fail flags 800 expected 800 in 2671 core clocks (1 s)
   13 of 13 runs passed

The same script at ``893f1c3`` also sticks each listed bit at the other
value. On the drt-9 final netlist all 24 single-fault runs set exactly the
faulted macro's flag (bist-faults-3)::

   PASS test=bist_fault macro_fault=bank[0]:0:0: BIST fail flags 001 expected 001 in 2671 core clocks (1 s)
   ...
   PASS test=bist_fault macro_fault=array[3]:45:1: BIST fail flags 800 expected 800 in 2671 core clocks (1 s)
   24 of 24 runs passed

and the four-state reset check passed::

   XCHECK PASS 2106 samples of 6 control outputs

What was not run
----------------

``make views`` ran after the release run, as a command of its own, and wrote
every view of drt-8 in 11 minutes beside the sign-off command's second run::

   PASS: the 673 pins of build/flow/views/dobby_txd.pins (south 560, north 113) are in the order of doc/interface.rst

``make ci`` passed in 17.3 minutes in a fresh clone (ci-release,
``ci_time.rst``).
