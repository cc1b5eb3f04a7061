First full pass
===============

This is the first pass of the three-decoder RTL (commit ``4a7d46a``) from the
placement of place-2 onwards. It reached global routing. Detailed routing was
started and stopped in its second iteration, so the ECO stage, the final
database, GDS and the full sign-off run did not run. The clock tree and global
route are those of commit ``2e8968e``, detailed routing that of commit
``e97fd0f``.

Clock tree (cts-4)
------------------

The clock tree stage was run again after two changes to the flow's
constraint file. In shift mode ``clk`` and ``reg_clk`` are one tester clock,
so the register port's crossings are hold paths there, but the flow's file
carried the functional modes' ``set_false_path -hold`` on them and no stage
repaired them (cts-2 missed by 36.8 ps). The flow's file now checks them with
``set_min_delay 0`` between the two clocks, which is shift mode's check
against the same edge. The stage's per-mode reports then showed the scan
inputs, which the flow's file had also left without a hold check, missing by
42.6 ps in shift mode::

   Startpoint: scan_in[14] (input port clocked by clk)
   Endpoint: u_fill.gen_decoder[2].u_decoder.select_offset[0][0]$_DFF_P_
    385.5  385.5   clock network delay (propagated)
    447.3  447.3   clock network delay (propagated)
           -42.6   slack (VIOLATED)

The flow's file now gives ``scan_in`` and ``scan_out`` shift mode's zero
minimum delays at the mean clock arrival. That change came after the tree was
built, so global-route repair took those paths. The tree stage added 4,777
hold buffers (4,731 in cts-3).

Each mode was reported in a session of its own, at SS and at FF, with
propagated clocks and the clock wires estimated on M5 as the stage builds
them.

=========  ==================  ===================  ==================
mode       setup WNS / TNS SS  hold WNS / TNS SS    hold WNS / TNS FF
=========  ==================  ===================  ==================
func       -26.5 / -113.0 ps   +27.2 ps             +12.3 ps
shift      +8.2 ps             -42.6 / -86.4 ps     -29.7 / -69.8 ps
capture    -26.5 / -113.0 ps   +27.2 ps             +12.3 ps
bist       -26.5 / -113.0 ps   +27.2 ps             +12.3 ps
tap        -26.5 / -113.0 ps   +27.2 ps             +12.3 ps
=========  ==================  ===================  ==================

The stage's own session, which reads both corners and the flow's file with
every mode live, ended at -1.3 ps setup and +12.3 ps hold. The single-corner
sessions place each mode's port budgets on the mean arrival at SS alone,
which moves the input paths of the request stage (``req_q1_x0[8]`` to
``u_pipeline.u_request.head_flags[6]``) by 25 ps.

Global route (grt-1)
--------------------

Global routing on M2 to M7 (clocks on M4 to M7), with the layers' capacity
reduced by a quarter and M2's by 40%, ended without overflow::

   Total          3632428        913765           25.16%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 655532 um

With global-route parasitics the setup slack fell from the tree's -1.3 ps to
-148.8 ps (TNS -30.3 ns over 758 endpoints), mostly on clock gate enables and
macro inputs. Repair at SS and FF together inserted 543 cells (207 of them
hold buffers), and after the incremental reroute and antenna repair
(no violation found) the stage stood at -16.7 ps setup and +15.0 ps hold.

=========  ==================  ==============  ==============
mode       setup WNS / TNS SS  hold WNS SS     hold WNS FF
=========  ==================  ==============  ==============
func       -16.7 / -45.8 ps    +36.3 ps        +15.0 ps
shift      +1.2 ps             +27.9 ps        +15.0 ps
capture    -16.7 / -45.8 ps    +36.3 ps        +15.0 ps
bist       -4.5 / -11.4 ps     +36.3 ps        +15.0 ps
tap        -16.7 / -45.8 ps    +36.3 ps        +15.0 ps
=========  ==================  ==============  ==============

Shift-mode hold is met in every mode at both corners. The worst setup path
ends at bank 7's address, whose clock arrives 116 ps before the launching
queue register's::

   Startpoint: u_pipeline.u_pass_queue.head[18]$_SDFFE_PN0P_
   Endpoint: gen_bank[7].u_bank.u_ram
                         425.7  425.7   clock network delay (propagated)
        1   18.0   29.3   34.3 1174.3 v place2420/Y (BUFx10_ASAP7_75t_L)
                   33.6   11.8 1186.1 v gen_bank[7].u_bank.u_ram/addr_in[2] (fakeram_256x64)
                         309.6 1247.6   clock network delay (propagated)
                               -16.7   slack (VIOLATED)

The tree stage hung bank 7 on ``delaynet_8_clk``, 52.7 um away, because no
ungated tree net lay within its 40 um radius, at an estimated 63 ps before the
register mean. The next tree run should take the nearest net within reach
and balance the macro's own buffer to the mean, rather than accept an early
net outside the radius.

The worst hold path at FF in every mode is a scan hop inside the tag unit,
at the repair margin::

   Startpoint: u_pipeline.u_tag.compare_victim_ok[2]$_DFFE_PP_
   Endpoint: u_pipeline.u_tag.lru[90]$_SDFFE_PP0P_
         15.0   slack (MET)

Detailed route (drt-1, stopped)
-------------------------------

Detailed routing on 8 threads took 72 minutes for its first iteration and
ended it with 25,124 violations, most of them on M2 and M3::

   [INFO DRT-0199]   Number of violations = 25124.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
   EOL                  0      0   1203      0    193      0    170      0     26
   Metal Spacing      105      0    614      0   1427      0    615      0    168
   Recheck             22      0   4299      0   2599      0    730      0    156
   Short                0      1   1952     77    579     29    573     16    151
   eolKeepOut           0      0   6732      0    701      0    896      0    126

The second iteration ran slower than the first, about 10% in 11 minutes, so
the run could not have ended within the time left, and it was stopped after
35 minutes of it. The global route had left M2 and M3 with most of their
tracks, at an average usage of 25%, so the detailed router met the cells'
pin access and end-of-line rules in crowded M2 and M3. From commit
``d77d00c`` the global router reserves 65% of M2 and 50% of M3 (40% and 25%
before) and every iteration writes its DRC report. That change has been run
through no layout yet.

Sign-off runs on the pass's databases
-------------------------------------

The sign-off command was run with ``--only`` on copies of the configuration
whose ``odb`` names the pass's clock-tree or global-route database, each into
a folder of its own.

===========  ============================  ==============================
check        database                      result
===========  ============================  ==============================
gatesim      synthesis and cts-3           pass, 24 of 24 items, 1,423 s
size         synthesis                     pass, 61,602 cells
equiv        grt-1                         pass, 6 of 6 items
rtl          grt-1                         fail, 33 of 13,153 registers
structure    grt-1                         fail, then pass (7 of 7)
crossings    grt-1                         fail, then pass (17 of 17)
placement    grt-1                         pass, 4 of 4 items
grid         grt-1                         pass, 7 of 7 items
macros       grt-1                         pass, 11 of 11 items
timing       grt-1                         error, no routed net
===========  ============================  ==============================

``structure`` asked for the 17 reserved read-data bits and the 31 unread
write-data bits to be listed, and ``crossings`` for ``u_regs.core_idle`` to
be named as the idle level's source and for the TAP's sample of ``rst_n`` to
stand ahead of the reset entries. The configuration was changed and both
checks then passed on the same database.

``rtl`` found ``u_regs.core_idle`` different from the RTL and 32 bits of
``u_pipeline.u_crossbar.gen_channel[*].stored`` unmatched, behind RTL
registers with no partner in the netlist (``read_texel_bank[1]`` and the four
``gather_texel_bank[1]``)::

   differs registers u_regs.core_idle
   unmatched registers u_pipeline.u_crossbar.gen_channel[0].stored[0]
   note: 5 registers of the RTL have no partner: u_pipeline.read_texel_bank[1], ...

A gate-level simulation of the bench's BIST, BIST failure and TAP runs on the
cts-3 netlist, with Verilator and cell models from Liberty, hung the register
port from a start with every flop's output at 0. Yosys had recoded ``u_regs.core_state`` to one
hot, with its conditional reset inside the state table, and the all-zero code
had no transition. A flop powers up in that code once in eight starts, and
neither reset clears it. The same runs on a netlist synthesized with
``-nofsm`` passed from two random starts and from that start. The sign-off
command's own gatesim, from three random starts and all ones, did not meet
that state. From commit ``d77d00c`` synthesis keeps written encodings, which
should also clear the ``core_idle`` difference.

The function checks (run function-3, commit ``e97fd0f``) passed lock, design,
bench (17 of 17), coverage and mutants (26 of 30 and 17 of 20, the same
survivors as function-2) again.

The scan shift simulation (``scripts/scan_shift_sim.sh``) on the netlist of
the grt-1 database, with its hold buffers, flushed every chain::

   PASS scan shift: 16 chains, longest 752 flops, 812 bits each

Own checks
----------

``make own-checks`` on the global-route database of grt-1:

===========================  ===============  ===========  =======
check                        figure           limit        verdict
===========================  ===============  ===========  =======
slvt_share                   13.18%           28%          pass
utilization                  55.67%           52% or more  pass
scan_chain_balance           0.13%            1%           pass
scan_stitching_wirelength    not routed       4%           fail
ir_drop_VDD at 1.25 x load   3.96%            3%           fail
ir_drop_VSS at 1.25 x load   4.01%            3%           fail
===========================  ===============  ===========  =======

The 16 chains hold 751 or 752 flops, 12,027 in all. The drop rests on
OpenSTA's power at TT with an input activity of 0.2 (71.3 mW of logic) and
the plan's 36 mW of macros, times 1.25. Its worst nodes are M1 rail ends
beside the bank macros in the pair channels (``hold8144`` at 142.6, 77.0 um
and ``delaybuf_23_clk`` at 73.4, 70.7 um), where the grid-only run, which
spread the logic's power evenly over the taps, had read 1.54%. Each check was
seen to fail on a bad input (a chain with a cut scan input, a chain moved off
its port, tightened limits, a database without routing, a missing database).

Second pass, to global route (cts-5, cts-6, grt-2)
--------------------------------------------------

The fixes above were run from synthesis in a second pass, with the first
pass's floorplan sizing. Synthesis with written encodings gave 61,834 cells
(61,602 before). The first tree run of the pass (cts-5, commit ``d77d00c``)
delayed the early macros, but the nets it had chosen for banks 0 and 1 and
for the tag arrays were already late, and a macro's clock pin loads its leaf
buffer about 15 ps more than a register. From commit ``aeae4c4`` the choice
weighs lateness ten times and counts that load (cts-6). Clock pin arrivals at
SS against the register mean of 408.2 ps:

===============  ============  ============
macro            cts-5         cts-6
===============  ============  ============
bank 0, 1        469.2, 470.9  413.2, 412.0
bank 2, 3        424.6, 430.2  413.3, 396.3
bank 4, 5, 6     406 to 409    406 to 409
bank 7           428.6         428.6
tag arrays       439 to 442    399 to 409
hold buffers     6,146         5,273
===============  ============  ============

Bank 7 has no ungated net within 40 um but one that arrives late, and stays
20 ps late. The stage's own session ended cts-6 at -1.7 ps setup and +8.4 ps
hold.

The rtl check on the cts-5 netlist no longer reports ``u_regs.core_idle``,
but found 296 registers different, all behind RTL registers with no partner:
bits 48 to 51 of each decoder's ``alpha_word``, which index the EAC modifier
table, and the crossbar's texel bank and column selects. The netlist has
registers of the table's output (``parse_alpha_magnitudes``) in their place,
so synthesis had moved them through the read port that they address. With
them listed under ``[[retimed]]`` the check passed::

   PASS  rtl          7 of 7 items passed, 699 s
           note: not a full proof: 231 of 40028 compare points rest on 20000 random cycles

Global routing of the second pass (grt-2) with M2 and M3 reserved at 65% and
50% had no overflow, but its wire grew by 7.6% (705,583 um against 655,532)
and its setup slack before repair fell to -260.3 ps (-148.8 in grt-1). Repair
added 1,610 cells (543 in grt-1), 353 of them hold buffers:

=================  =====================  =====================
figure             grt-1                  grt-2
=================  =====================  =====================
setup WNS / TNS    -16.7 / -45.8 ps       -22.5 / -253.4 ps
hold WNS at FF     +15.0 ps               +5.3 ps
overflow           0                      0
wirelength         655,532 um             705,583 um
=================  =====================  =====================

Its worst setup path ends at a clock gate enable of the pass queue
(``u_pipeline.u_tag.allocate_block_valid[2]`` to
``u_pipeline.u_pass_queue.gen_entry[12].u_gate.u_cell``). Whether the
reserved tracks shorten detailed routing is not known, since no detailed
route of grt-2 ran.

Not run, or open
----------------

Detailed routing did not finish, so there is no routed database, ECO run,
final database, GDS, routed picture, extracted timing, scan shift simulation
of the final netlist or full sign-off run. The routing, antenna, parasitics,
timing, power, IR, DRC and LVS checks have no figure. The scan stitching
wirelength is not measured.

A probe with one BIST multiplexer select of bank 3 tied to its functional
value still passed the bench's BIST run from random starts, because March C-
sees a broken select only where the functional input holds the opposite
value.

Written state encodings and the macro clock choice have been run to the
clock tree of the second pass, and the reserved M2 and M3 tracks through its
global route. No detailed route of the second pass was started.
