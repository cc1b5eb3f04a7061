Release 1.0 (drt-8, signoff-drt8, signoff-drt8-record)
======================================================

The run
-------

Release 1.0 was built by one ``make signoff`` in a fresh clone of commit
``3e41e68`` with an empty build folder. It synthesized, placed, routed and
repaired the design on the locked outline, ran the sign-off command on the
final database, and then the project's own checks, the scan shift
simulation, the quotes of the command's gate-level BIST and TAP runs, the
BIST runs with each macro faulted alone and the four-state reset check. It
took 3 h 39 min, from 16:37 to 20:17 on a machine that was also routing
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
     - drt-8, release 1.0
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

The command's slack check on the drt-8 final database, with extracted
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

and the four-state reset check passed::

   XCHECK PASS 2106 samples of 6 control outputs

What was not run
----------------

``make views`` ran after the release run, as a command of its own, and wrote
every view of drt-8 in 11 minutes beside the sign-off command's second run::

   PASS: the 673 pins of build/flow/views/dobby_txd.pins (south 560, north 113) are in the order of doc/interface.rst

``make ci`` passed in 17.3 minutes in a fresh clone (ci-release,
``ci_time.rst``).
