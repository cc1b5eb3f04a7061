Full sign-off of the committed flow (signoff-drt5)
==================================================

Run
---

``signoff run signoff/dobby_txd.toml --out build/signoff/dobby_txd -j 4
--record`` ran every check on the final database that the flow of commit
``a5c551c`` builds: drt-5 (RTL ``4a7d46a``, routed from the power grid on)
after the swap ECO eco-7 (``runs/timing_view.rst``). It took 2 h 1 min and
wrote ``runs/signoff.csv`` with 23 figures. The verdict was::

   SIGNOFF FAIL dobby_txd (not signed off): 25 passed; failed: record; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The record check failed only on its pending row, which the command asks to
remove once a record is written::

   fail pending/*: nothing fails under the pending row dobby_txd:record: remove the row

The row is removed, so the run now stands as open on slack, clocks and
electrical.

Verdicts
--------

===========  =======  ====================================================
check        verdict  figure or note
===========  =======  ====================================================
lock         pass     limits equal to the locked copy
placement    pass     4 of 4
size         pass     61,822 synthesized cells
design       pass     14 of 14
structure    pass     101 listed latches, 17 constant outputs, 31 unread inputs
grid         pass     7 of 7
lvs          pass     metal and vias traced to the cells' pins, macros as LEF pins
equiv        pass     scan_en = 0
power        pass     105.9 mW on the workload at TT
crossings    pass     17 of 17
ir           pass     96 supply points per rail from ``power.sources``
macros       pass     11 of 11
coverage     pass     3 of 3
parasitics   pass     3 of 3
electrical   open     slew 54 pins over at SS, 48 at TT, 85 at FF, worst 481 ps
slack        open     setup -17.7 ps at SS, hold -22.9 ps at FF
corners      pass     20 of 20
bench        pass     17 of 17
routing      pass     6 of 6
gatesim      pass     24 of 24, the bench's BIST and TAP runs on the final netlist
drc          pass     66 of 330 windows, no marker outside the stock blocks' rules
rtl          pass     231 of 39,947 points on random cycles
mutants      pass     26 of 30 and 17 of 20
exceptions   pass     3 of 3
constrained  pass     40 of 40
clocks       open     clock-pin slew 149.94 ps at TT, 33 of 12,179 pins over 60 ps
sdc          pass     54 of 54
goals        pass     5 of 5
record       fail     stale pending row, removed
===========  =======  ====================================================

Frozen, rebuilt, antenna, levels and faults are N/A.

Misses
------

Setup misses at SS in func, capture, bist and tap by one endpoint::

   fail setup/func/SS: -0.017699 ns (at least 0), req_q0_y0[10] to u_pipeline.u_request.head_flags[6]$_DFF_P_/D; 1 of 25297 endpoints miss, by 0.0177 ns in all

The input is budgeted at 375 ps after the mean clock arrival (447.4 ps), but
the capturing register sits behind the request stage's clock gate at
372.8 ps::

                              0.3750    0.8224 ^ input external delay
     1    1.2769    0.0155    0.0307    0.8607 ^ hold11395/Y (BUFx2_ASAP7_75t_R)
     4   11.5611    0.0765    0.0487    0.9094 ^ input5482/Y (BUFx2_ASAP7_75t_L)
   ...
                    0.0178    0.0000    1.2760 ^ u_pipeline.u_request.head_flags[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                    0.0172    0.0009    1.3108 ^ u_pipeline.u_request.head_flags[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                       -0.0177   slack (VIOLATED)

Hold misses at FF in every mode on one scan input inside pass queue entry
24. The capturing register hangs on a split leaf buffer whose input slew
comes from a parent net with 15 loads, so its clock arrives 115 ps after its
neighbour's::

     4    7.8429    0.0104    0.0245    0.2378 ^ clkbuf_3_1_0_u_pipeline.u_pass_queue.gen_entry[24].entry_clock/Y (BUFx12_ASAP7_75t_L)
     2    1.6207    0.0153    0.1145    0.3586 ^ clkbuf_3_1_0_u_pipeline.u_pass_queue.gen_entry[24].entry_clock_part_1/Y (BUFx12_ASAP7_75t_L)
                                       -0.0229   slack (VIOLATED)

The slew misses lie at the inputs of the same split leaf buffers, worst at
pass queue entry 23::

   fail slew/func/FF: 85 pins over; worst clkbuf_3_0_0_u_pipeline.u_pass_queue.gen_entry[23].entry_clock/A 0.481 ns (at most 0.32)

and the clock-pin slew behind them::

   fail slew/func/TT: 149.94 ps (at most 60), u_pipeline.u_pass_queue.gen_entry[12].stored[77]$_DFF_P_/CLK; 33 of 12179 pins over

All three misses come from the pass queue, whose entries placement spreads
over the die. The project's own clock-pin script read 149.9 ps and 33 pins
on the same database, so the command and the script agree.

Project's own checks
--------------------

``make own-checks`` on the same database:

==========================  ===========  ======  ======
check                       figure       limit   result
==========================  ===========  ======  ======
SLVT share                  14.98%       28%     pass
utilization                 56.80%       52%     pass
chain balance               0.13%        1%      pass
scan stitching wirelength   8.02%        4%      fail
IR drop VDD, 1.25x load     2.82%        3%      pass
IR drop VSS, 1.25x load     2.55%        3%      pass
==========================  ===========  ======  ======

Unchecked
---------

The bench change that catches the LRU-bit mutant (``runs/mutants.rst``) was
made in the working tree while this run was in its later checks. The bench
check had passed before it. The mutants check still lists the LRU survivor,
so it ran the earlier bench. Whether gatesim compiled the earlier or the
later bench is not known, and both pass the same runs.

The scan shift simulation (``make scan-shift``) passed on the final netlist
of this database::

   PASS scan shift: 16 chains, longest 752 flops, 812 bits each
