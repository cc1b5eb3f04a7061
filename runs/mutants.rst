Mutants
=======

The first mutant run of ``signoff run --only mutants,coverage`` on the bench
of commit ``18fdbb8`` caught 19 of the 30 mutants drawn over all modules
against 26 needed, and 15 of the 20 drawn in control logic. Coverage passed.
Eleven survivors were single slots of the 256 (a reference count that never
fell, a slot that became valid when made pending, references released for the
wrong slot), one bit of the replacement order, a high coordinate bit of the
quad compare, test mode, and the beat assembly.

The bench was improved, never the design. It now replaces every slot of every
set with passes waiting in the queue behind held returns and a held
``tex_ready``, checks the replacement order by counting fetches, uses the
whole 14-bit coordinate range, checks the exact ``rst_n`` timing and test
mode, and splits requests into several passes under back-pressure.

=============  ======  =====
draw           before  after
=============  ======  =====
all modules    19/30   26/30
control logic  15/20   17/20
=============  ======  =====

The runs took 2.3 s before and 3.5 s after, all twelve together.

With ``DECODERS`` = 3 (commit ``4a7d46a``, run function-2) the same draw gave
26 of 30 and 17 of 20 again, with one control mutant set aside by the
command. The survivors of that run were the LRU bit, the BIST tag read
enable, slot 232 made valid when pending and the extra bank read enable, and
in control logic ``assembling`` (twice) and ``any_pending``. The LRU bit was
caught with four decoders and survived with three.

Replacement order at three decoders
-----------------------------------

The run ``before-head`` repeated the check on the unchanged bench and gave the
same figures and survivors::

   survivor 3 (all): rtl/txd_tag.sv:334: bit 22 of the value after
   'lru[c][compare_set[c]] <= !compare_way[c];' inverted, in the logic of
   u_pipeline.u_tag.lru (Yosys's $mux, pin Y, bit 22 of 32)

The inverted bit is the output of the multiplexer that the class's LRU
register loads in every cycle, so set 22's bit toggles every clock and takes
the wrong value when that set allocates. The way a miss takes there depends
on the parity of the cycle, and the single pass of the first replacement
check happened to meet the right parity with three decoders.

The ``hazards`` run now ends with a second check of the replacement order. In
each step one request per class misses or hits in one set, and the bench waits
until the block is idle, so both ways are free. The fetch's id names the slot
``{class, set, way}`` that will hold the block, so the bench follows the ways
of every set from the ids and requires each miss to take the way used less
recently, as the interface document states under requests that meet. Hits
must cause no fetch. The sequence covers all 32 sets of the four classes
twice, the second time one cycle later, so every choice is made at both
parities. In the run ``after`` it caught the mutant::

   BENCH FAIL at 35222.680 ns, cycle 37551: class 0 set 22 round 1 step 1:
   miss took way 0, the way used more recently

=============  ===========  ===========
draw           before-head  after
=============  ===========  ===========
all modules    26/30        27/30
control logic  17/20        17/20
=============  ===========  ===========

Both runs were ``signoff run --only bench,coverage,mutants`` with
``DECODERS`` = 3, and coverage passed in both with 100% of lines and 99.1% of
branches. The bench passed in both. The twelve runs took 3.26 s before and
3.94 s after, and the ``hazards`` run grew from 24 us to 37 us of simulated
time.

Survivors
---------

The other survivors change nothing that the interface specifies at the pins.
All but the BIST read enable were also tried on a copy of the RTL outside the
design, and every run gave the same beats, fetches, figures and cycle counts
as the unchanged design, except where noted.

- The BIST's tag read enable stuck at 1 adds tag reads in BIST cycles that
  compare nothing. The read that a compare uses is made at the same edge as
  before, so the fail flags do not change.
- A slot made valid when it becomes pending lets a younger pass that hits it
  enter the queue ready. The pass that made the slot pending is ahead of it in
  the queue and waits for the fill, so the younger pass still reads after the
  fill.
- A pending slot counted as free never decides, because the pass that makes a
  slot pending takes its reference in the same cycle and gives it back only
  after its bank read, which waits for the fill that ends the pending state.
  With every slot changed this way all twelve runs matched the unchanged
  design exactly. The watchdog catch noted for function-2 could not be
  reproduced.
- The extra bank read enable reads one bank in every pass, which only makes
  row writes of that bank lose to reads more often. It moved the end of
  the mixed traffic in the ``workload`` run from 6526 ns to 7182 ns and the
  all-miss stream from 615 to 613 blocks per kilocycle, but the interface gives a fill
  rate only while no pass reads the banks, so no figure bounds it.
- ``assembling`` stuck at 0 feeds only the idle flag of the drain. While a
  request is half assembled its later passes are still in the request stage,
  the lookup, the queue or the crossbar, whose own busy flags hold the drain.
- ``any_pending`` stuck at 0 also feeds only the drain, and a pending slot
  always has its pass in the queue.

BIST multiplexers and compares
------------------------------

A BIST multiplexer select held at its functional value leaves its macro idle
or at one address during BIST, so that macro's fail flag rises. The ``bist``
run requires every flag clear through the TAP and in STATUS, and on a copy of
the RTL it failed with the select of bank 3 held (flags ``008``) and with the
read address select of tag array 2 held (flags ``400``).

A compare that never flags is seen only on a faulty macro. The ``bist_fail``
run used to fault bank 5 alone, with read bit 0 stuck at 1, so it checked
bank 5's compare of zeros and nothing else. With the compare removed for bank
3, for tag array 1, or for bank 5's reads of ones, every run passed, and the
command's limit of twelve runs left no room for more fault runs.

The ``bist_fail`` run now faults all twelve macros at once. ``+macro_fault``
takes a list of entries separated by commas, each a part of an instance path,
a read bit and the value it is stuck at (``bank[3]:27:0``), and each macro
model applies every entry that matches its own path. An entry of a path part
alone still sticks bit 0 at 1. The run sticks one bit in each macro.

=================  ========  ==========
macro              read bit  stuck at
=================  ========  ==========
bank 0             0         1
bank 1             9         0
bank 2             18        1
bank 3             27        0
bank 4             36        1
bank 5             45        0
bank 6             54        1
bank 7             63        0
tag array 0        0         1
tag array 1        15        0
tag array 2        30        1
tag array 3        45        0
=================  ========  ==========

The bench reads the same list and fails unless it faults every macro, with
bits stuck at 1 and at 0 among the banks and among the tag arrays. It then
requires done and all twelve fail flags (``fff``) through the TAP and in
STATUS. The TAP checks ahead of the BIST, the bound of 10,000 core clocks and
the check that no request is taken while BIST runs are as before. The run
sends no traffic, and no other run names a fault.

On copies of the RTL outside the project, each with one compare of
``txd_bist`` tied to 0, the run gave these results. The ``bist`` run passed
on the last copy as well.

=====================================  ======================
compare removed                        ``bist_fail``
=====================================  ======================
bank 3                                 fails, flags ``ff7``
tag array 1                            fails, flags ``dff``
bank 5, reads of ones                  fails, flags ``fdf``
bank 5, reads of zeros                 passes
=====================================  ======================

::

   BENCH FAIL at 4523.141 ns, cycle 4822: BIST fail flags ff7, expected fff
   BENCH FAIL at 4559.777 ns, cycle 4861: STATUS after BIST: register 2 reads
   0ff70004, expected 0fff0004 under mask 0fff0006

   BENCH FAIL at 4523.141 ns, cycle 4822: BIST fail flags dff, expected fff
   BENCH FAIL at 4559.777 ns, cycle 4861: STATUS after BIST: register 2 reads
   0dff0004, expected 0fff0004 under mask 0fff0006

   BENCH FAIL at 4523.141 ns, cycle 4822: BIST fail flags fdf, expected fff
   BENCH FAIL at 4559.777 ns, cycle 4861: STATUS after BIST: register 2 reads
   0fdf0004, expected 0fff0004 under mask 0fff0006

The run ``bist-all`` (``signoff run --only bench,coverage,mutants``, with
``DECODERS`` = 3) passed the bench and coverage, with 100% of lines and 99.1%
of branches. The mutant draw holds no BIST compare, so its figures and
survivors are those of the run ``after``, mutant for mutant. The twelve runs
took 3.51 s together, against 3.94 s in ``after``. The ``bist_fail`` run takes
0.16 s, and its BIST 2671 core clocks.

=============  =======  ========
draw           after    bist-all
=============  =======  ========
all modules    27/30    27/30
control logic  17/20    17/20
=============  =======  ========

Each fail flag collects every mismatch of one BIST, so a macro shows only the
compare that its own fault trips. The compares of zeros of banks 1, 3, 5 and
7 and tag arrays 1 and 3, and the compares of ones of the other six macros,
are still seen by no run, as the last row above shows. With every flag set,
the run also no longer shows two flags exchanged, which the single fault on
bank 5 did. Both need a second fault run with the values reversed, and the
limit of twelve runs is still used.

On the final netlist, the project's own BIST fault runs (``make
bist-faults``) fault each macro alone with each read bit of the list stuck
at its listed value and then at the other value. All 24 runs on the
database of drt-8 set exactly the macro's own flag (run bist-faults-2, 24 of
24 passed, 1 to 2 s each), so every compare of ones and of zeros is seen to
flag there, and no two flags are exchanged. The sign-off command's bench and
mutant runs still do not see them.

The gatesim check (``signoff run --only gatesim``, run ``gatesim-bist-all``)
passed all 24 runs with the new list on the synthesized netlist and on the
final netlist of signoff-drt5, so the escaped instance names of the flat
netlist match the list's path parts.

Access counts at the macro pins
-------------------------------

Two survivors of ``bist-all`` changed only how often a macro is accessed. The
macro models now count the reads and writes at their own pins, and the bench
compares the counts with what the operation needs. Each model finds its
macro number from its instance path, as the fault hook does, so the counts
also work on a flat netlist.

BIST from idle must give every word of every macro five reads and five
writes, which is 1,280 of each for a bank and 160 for a tag array. The
``bist`` run checks this for its BIST from idle, and ``bist_fail`` for its
only BIST. The BIST started during traffic is not checked, because its drain
still reads. In the ``workload`` run both hit windows check every bank against
the words that the requests need. Each texel (x, y) is in bank
``{y[1:0], x[1]}`` and each block has one word in every bank, as the plan
states, and the passes of a quad read each of its words once. Every block is
resident in these windows, so a bank write there is an error as well.

The run ``macro-counts`` caught both mutants::

   BENCH FAIL at 4523.141 ns, cycle 4822: BIST from idle: tag array 0 took
   2565 reads and 160 writes, expected 160 and 160

   BENCH FAIL at 7621.092 ns, cycle 8125: hit window: bank 3 took 400 reads
   and 0 writes, expected 204 and 0

=============  ========  ============
draw           bist-all  macro-counts
=============  ========  ============
all modules    27/30     29/30
control logic  17/20     17/20
=============  ========  ============

Both runs were ``signoff run --only bench,coverage,mutants`` with
``DECODERS`` = 3, ``macro-counts`` adding ``design``. In ``macro-counts`` the
bench passed all twelve runs, coverage passed with 100% of lines (876 of
876) and 99.1% of branches (425 of 429), and the twelve runs took 1.94 s
together. The control draw of ``macro-counts`` set aside mutant 99, a
crossbar valid held at 1, without proof, and drew another in its place. The
figures of the workload run did not change.

The other four survivors of ``bist-all`` still survive. They are equivalent
at every port and at every macro pin, since each changes a flag that another
flag always covers.

- Slot 232 made valid when it becomes pending. A slot's valid bit is read
  only by the lookup, to set the ready bit of the queue entry of a pass that
  hits the slot. The pass that made the slot pending sits in the queue ahead
  of every such pass until its fill, and the queue issues only its head, so
  every read happens in the same cycle as before.
- ``assembling`` stuck at 0, in both places. While a request is half
  assembled, its later passes are in the request stage, the lookup, the
  queue, the read register or the crossbar, whose busy flags join the same
  idle flag of the drain.
- ``any_pending`` stuck at 0. A pending slot always has the pass that made
  it pending waiting in the queue, which keeps the queue busy.

Single-fault BIST run
---------------------

The ``bist_fault`` run runs BIST once from idle through the TAP with the
``+macro_fault`` list given, in the syntax of ``bist_fail``, and requires the
fail flags read back through the TAP and in STATUS to be exactly the set of
macros that the list names. It needs at least one macro, and an entry that
names no macro fails the run. It prints one line ahead of ``BENCH PASS``::

   BIST fail flags 008 expected 008 in 2671 core clocks

It shares the code of ``bist`` and ``bist_fail``, including the access counts,
and is meant for a netlist with each macro faulted in turn. It is not in the
list of runs of ``design.json``, which already holds twelve. On the RTL
(bench of ``macro-counts``) each of the twelve single faults of the
``bist_fail`` list passed with its own flag, and so did bank 2 and tag array
3 faulted together (flags ``804``). With no fault it failed, and with the
expected flags changed to include bank 0, in a copy of the bench outside the
project, it failed as well::

   BENCH FAIL at 4523.141 ns, cycle 4822: BIST fail flags 008, expected 009
   BENCH FAIL at 4559.777 ns, cycle 4861: STATUS after BIST: register 2 reads
   00080004, expected 00090004 under mask 0fff0006
   BIST fail flags 008 expected 009 in 2671 core clocks
   BENCH FAIL 2 errors

The run with no fault ends with::

   BENCH FAIL at 0.000 ns, cycle 0: a faulty BIST run needs at least one macro
   named in +macro_fault

Release 1.1
-----------

The tests of release 1.1 are the patch ``eco/release_1_1_tests.patch``, which
``make eco-source`` applies after the RTL patch. They add no run. The stray
return bit and IDCODE version 2 are checked in ``registers``,
``reset_core``, ``reset_reg``, ``hazards``, ``bist``, ``bist_fail`` and
``reset_tap``, and the STATUS masks of the BIST and TAP checks now include bit
3, which must read 0 there.

Stray returns are sent for the two slots of class 3, set 29. The traffic of
those runs is drawn without any block of that set, so the two ids are never
pending, and two blocks held in them must be read again without a second
fetch and with the right texels after the stray returns. The L1 model also
sends a second return for a new block a chosen number of cycles after the
first, with the fill path idle, and a return for an allocated id while its
fetch waits for ``l1_req_ready``.

On the unpatched RTL of release 1.0 the bench failed in seven runs (run
``eco-bench-1_0-rtl``), in ``registers``, ``reset_core``, ``reset_reg`` and
``hazards`` on the bit and in ``bist``, ``bist_fail`` and ``reset_tap`` on
IDCODE::

   BENCH FAIL at 219.777 ns, cycle 234: STATUS after a stray return:
   register 2 reads 00000000, expected 00000008 under mask 0fff000f
   BENCH FAIL at 38751.777 ns, cycle 41313: STATUS after a second return 10
   cycles after the first: register 2 reads 00000000, expected 00000008
   under mask 0fff000f
   BENCH FAIL at 583.141 ns, cycle 622: after trst_n: IDCODE reads
   1d7b0001, expected 2d7b0001

Own mutants of the change
~~~~~~~~~~~~~~~~~~~~~~~~~

The command's draw of run ``eco-function-1_1`` held no mutant in the new
logic, so the change was mutated by hand. Each mutant below is one change to
a copy of the patched RTL. All twelve runs were made on each copy with the
bench's Verilator command (run ``own-mutants-1_1``). The unchanged patched
RTL passes all twelve.

=============================================  ==========  ==================================================
mutant                                         result      runs that fail
=============================================  ==========  ==================================================
``stray_seen`` never set                       caught      registers, reset_core, reset_reg, hazards
set without ``north_valid``                    caught      registers, reset_core, reset_tap, bist, hazards
clear without ``access_wdata[3]``              caught      registers
clear on any STATUS access, reads too          caught      registers, reset_core, reset_reg, hazards
clear at any address                           caught      registers
``north_seen`` without its reset               survives    none, equivalent under the reset rule
``stray_seen`` without its reset               caught      reset_core
IDCODE ``32'h1D7B_0001``                       caught      reset_tap, bist, bist_fail
clear wins over a set in the same cycle        survives    none, not visible at the pins
=============================================  ==========  ==================================================

The first lines of three of them::

   BENCH FAIL at 339.777 ns, cycle 362: STATUS after a write of 0: register 2
   reads 00000000, expected 00000008 under mask 0fff000f
   BENCH FAIL at 1675.777 ns, cycle 1787: STATUS after writes with bit 3 to
   other addresses: register 2 reads 00000000, expected 00000008 under mask
   0fff000f
   BENCH FAIL at 551.777 ns, cycle 588: STATUS reads 00000008 after rst_n,
   the stray return bit and the others must be clear

``north_seen`` only copies ``pin_valid``, which is reset with the core. A
core reset lasts at least three edges, so ``north_seen`` reads 0 from the
second edge of every reset on, exactly as with its own reset. The one edge
in which it can still be 1 falls inside the reset of ``stray_seen``, which
therefore stores nothing. No input sequence that meets the interface's reset
rule tells the two apart.

Clear against set
~~~~~~~~~~~~~~~~~

The patched RTL lets a stray return win over a clearing write that acts in
the same core cycle. The mutant that lets the clear win differs only when
both act at one edge. The clear acts at the edge after ``access_start``. The
request reaches it through a two-flop synchronizer and the capture register
on ``reg_clk`` and a two-flop synchronizer on ``clk``, about 13 core cycles
after ``reg_req`` rises. The acknowledge follows the clear by at least two
core cycles and three ``reg_clk`` edges. A stray return sets the bit two
edges after it is taken. A return that meets the
clear was therefore taken strictly after ``reg_req`` rose and before
``reg_ack`` rose, where the interface allows either outcome, and the
``reg_clk`` phase moves the clearing edge by a cycle or more in any case.
Checking set-wins at the pins would need a rule that the interface does not
give, so the mutant is argued here and the rule is not weakened. The sweep of
the ``registers`` run shows this directly. Of 41 stray returns around
clearing writes, 1 was taken before ``reg_req``, 15 after ``reg_ack`` and 25
between, and the bit stayed set after 15 of those 25 on the patched RTL and
after 14 on the mutant.

Figures
~~~~~~~

Run ``eco-function-1_1`` was ``signoff run signoff/dobby_txd_1_1.toml --only
lock,design,bench,coverage,mutants`` on the patched RTL and bench. The bench
passed, and its twelve runs took 1.98 s together. In the bench runs
``eco-bench-1_1`` and ``eco-bench-1_0`` (release 1.0's bench on its RTL) they
took 2.70 s and 2.79 s on a loaded machine. The ``registers`` run grew from
8 us to 19 us of simulated time and ``hazards`` from 38 us to 39 us.

=============  ============  ===================
check          bar           ``eco-function-1_1``
=============  ============  ===================
lines          90%           100% (886 of 886)
branches       90%           99.1% (430 of 434)
all modules    26/30         29/30
control logic  14/20         17/20
=============  ============  ===================

All four survivors are among those recorded above for release 1.0: slot 232 made valid when pending,
``assembling`` stuck at 0 (twice) and ``any_pending`` stuck at 0, with one
control mutant set aside by the command.

Release 1.2
-----------

The sign-off command's coverage and mutants checks ran on the RTL of release
1.2 with its bench (``make function`` at commit ``8e7f062`` on 4 jobs, run
function-1_2). The new code, the clear of the BIST result on the rising run
bit and the TAP's falling-edge registers, drew no mutant.

=============  ============  ===================
check          bar           ``function-1_2``
=============  ============  ===================
lines          90%           100% (894 of 894)
branches       90%           99.1% (433 of 437)
all modules    26/30         29/30
control logic  14/20         17/20
=============  ============  ===================

The four branches left uncovered are in the TAP's state decode, as before. The
survivors are the four of release 1.1, slot 232 made valid when pending,
``assembling`` stuck at 0 (twice) and ``any_pending`` stuck at 0, with one
control mutant set aside by the command.

Core state through ``rst_n``
----------------------------

In ``txd_regs`` the core side keeps an access that it has completed in its
done state while ``rst_n`` holds, and sends every other access back to idle.
The mutant inverts that condition, so the reset sends a completed access to
idle and keeps one in progress busy. At the pins a completed FORMAT write of
RGBA8 whose request is still visible after a short reset is then carried out
again, and FORMAT reads RGBA8 where it must read RGB8. An access in progress
is never finished, because the control's own reset has dropped it, and the
register port hangs.

The bench of ``406579b`` passed with the mutant in the sign-off command's
bench check, and at 29 of 40 seeds of ``reset_core`` in the project's seed
sweep (run ``mutant-core-done-before``). The 11 seeds that failed ended on
the watchdog only. The FORMAT write sweep of ``reset_core`` required RGB8 only
when the acknowledge rose at most two ``clk`` cycles after the pin rose. Done
crosses to ``reg_clk`` through two flops, so the acknowledge of an access
completed just before the reset comes up to two ``reg_clk`` periods after the
reset ends. With the mutant and seed 1, resets 6 to 12 cycles before the
acknowledge gave acknowledges 3 to 9 cycles after the pin rose and FORMAT
RGBA8, which the bench took as free. The
sweep before the acknowledge also stopped at 15 cycles, which meets the
access in progress at some phases of ``reg_clk`` only.

The interface document now states the bound at the pins. An acknowledge that
rises less than two ``reg_clk`` periods after the core's reset ends belongs
to an access completed before the reset. The bench takes the reset's end as
two ``clk`` periods after the pin rises, which is earlier than the third edge,
and the acknowledge's edge as half a ``reg_clk`` period before its negative
edge sample. The sweep before the acknowledge now runs back to the rise of
``reg_req``, 0 to 32 cycles with the idle core's latency of 32 cycles. The
mutant then fails at every seed and in the command's bench check, on
``reset_core`` alone (run ``mutant-core-done``)::

   BENCH FAIL at 11667.777 ns, cycle 12439: FORMAT reads RGBA8 after rst_n 6
   cycles before its acknowledge (pin low 12317 to 12321, ack seen 12324)
   BENCH FAIL watchdog: run reset_core still busy at 61000.0 ns, 2181
   requests accepted, 2129 beats checked, 0 beats expected, 0 requests
   queued, 0 fetches in flight

With the unchanged RTL and seed 1, resets 0 to 13 cycles before the
acknowledge count as completed before the reset and all read RGB8. Resets 14
to 32 cycles before it give acknowledges 15 to 29 cycles after the pin rose,
and those from 16 cycles on read RGBA8, as the access is carried out after
the reset.

==========================  =======  =================  =============
RTL                         seeds    bench ``406579b``  new bench
==========================  =======  =================  =============
unchanged, ``reset_core``   1 to 40  40 of 40 pass      40 of 40 pass
unchanged, all twelve runs  1 to 3   36 of 36 pass      36 of 36 pass
mutant, ``reset_core``      1 to 40  29 of 40 pass      0 of 40 pass
==========================  =======  =================  =============

The table's runs were the project's seed sweep with Verilator on the RTL,
outside the sign-off command. On the netlist of ``make synth`` the new bench
passed ``reset_core`` at seeds 1 to 10 from random starts (run
``reset-netlist``). The final netlist was not simulated with it. The
``reset_core`` run grew from 14 us to 19 us of simulated time. With the new bench, ``make function`` passed (run
``function-reset``) with 100% of lines (896 of 896), 99.1% of branches (433
of 437), and 29 of 30 and 17 of 20 mutants caught. Its survivors are the four
listed for release 1.1, and its bench check took 114 s on 8 jobs.
