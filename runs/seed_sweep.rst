Seed sweeps on the RTL and the final netlist (sweep-rtl-1 to sweep-rtl-3, sweep-gate-1, sweep-gate-2)
=======================================================================================================

Setup
-----

``scripts/seed_sweep.sh`` builds the bench with Verilator on the RTL, or on
a netlist written from a database with the kit's cells, the project's clock
gate and the macro models of ``tb/models``, as the BIST fault simulation
does. It runs every entry of ``bench.plusargs`` in ``design.json`` once for
each seed, with ``+seed=N`` and ``+period_ns=0.938`` added, four runs at a
time by default. A run passes when it exits normally and its last line is
BENCH PASS, with no BENCH FAIL or ``%Error`` before it. A missing tool or
file, a build failure, a crash, a time-out of 1,200 s or a missing verdict
fails. Seeds are given in ``SWEEP_SEEDS`` as numbers and ranges (``1-200``).
``SWEEP_TESTS`` narrows the runs to some test names, ``SWEEP_JOBS`` sets the
number of runs in parallel, and ``SWEEP_PLUSARGS`` adds plusargs to every
run. ``make seed-sweep`` sweeps the RTL and the final netlist at seeds 1 to
20. It is neither a sign-off check nor part of CI.

A netlist run starts from random register and memory contents drawn from
the seed, as the gate-level runs of the sign-off command do. An RTL run
starts from zeros, as the command's bench check does, for the reason given
below. The RTL runs used commit ``f6969cb`` with the sweep script. The
netlist runs used the final database of release 1.0 (drt-8), built from the
RTL of commit ``3e41e68``, which ``f6969cb`` leaves unchanged, as are the
bench and the macro models.

Results
-------

============  ===================  =================  =================  =================  =================
test          sweep-rtl-1, RTL,    sweep-rtl-2, RTL,  sweep-rtl-3, RTL,  sweep-gate-1,      sweep-gate-2,
              random start,        seeds 1-200        seeds 201-1000     netlist,           netlist,
              seeds 1-200                                                seeds 1-20         seeds 21-200
============  ===================  =================  =================  =================  =================
workload      184 of 200           200 of 200         800 of 800         20 of 20           180 of 180
decode_rgb8   184 of 200           200 of 200         not run            20 of 20           180 of 180
decode_rgba8  184 of 200           200 of 200         not run            20 of 20           180 of 180
conflicts     184 of 200           200 of 200         not run            20 of 20           180 of 180
backpressure  184 of 200           200 of 200         not run            20 of 20           180 of 180
registers     184 of 200           200 of 200         not run            20 of 20           180 of 180
reset_core    184 of 200           200 of 200         800 of 800         20 of 20           180 of 180
reset_reg     184 of 200           200 of 200         799 of 800         20 of 20           180 of 180
reset_tap     184 of 200           200 of 200         not run            20 of 20           180 of 180
bist          184 of 200           200 of 200         800 of 800         20 of 20           180 of 180
bist_fail     184 of 200           200 of 200         800 of 800         20 of 20           180 of 180
hazards       184 of 200           200 of 200         800 of 800         20 of 20           180 of 180
============  ===================  =================  =================  =================  =================

The RTL bench built in 57 s and sweep-rtl-2 ran its 2,400 runs in 595 s. A
hazards run took 3.2 s on average and 6 s at most, every other run 1 s or
less. On the netlist the bench built in 134 s, writing the netlist included.
sweep-gate-1 ran its 240 runs in 180 s, and sweep-gate-2 its 2,160 runs in
1,538 s after a build of 119 s. A hazards run took 9.7 s on average and 15 s
at most, every other run 7 s or less. sweep-rtl-3 ran its 4,800 runs in
1,308 s after a build of 58 s.

Random start on the RTL
-----------------------

The first RTL sweep (sweep-rtl-1) started the RTL from random contents. At
16 of the 200 seeds (3, 14, 17, 61, 74, 84, 88, 105, 121, 128, 133, 151, 152,
160, 173 and 200) every run stopped at the first or second ``clk`` edge on
an assertion of the fill unit::

   [0] %Error: txd_fill.sv:301: Assertion failed in dobby_txd_tb.dut.u_fill: 'assert' failed.
   [1000] %Error: txd_fill.sv:301: Assertion failed in dobby_txd_tb.dut.u_fill: 'assert' failed.

Of the 192 failures, 156 were at the first edge, on lines 301 to 303 (the
row conflict, buffer space and blocks in flight), and 36 at the second. The
assertions are evaluated while the synchronized core reset is high, and that
reset is the second of the two flops of ``txd_reset_sync``, which have no
reset of their own. From a random start it can read high on the first two
edges although the bench holds ``rst_n`` low from time zero, and the
assertions then check random contents. The interface document, under
resets, puts the core in reset from the third edge after the pin falls, so
nothing is specified before it, and the bench judges no output there. With
zeros the flop reads low, which is why the sign-off command's bench check
never meets it. Every run passed at the other 184 seeds. The script was
changed to start the RTL from zeros, and sweep-rtl-2 passed every run at the
same seeds. The netlists keep the random start, since they carry no
assertions.

Held drain with nothing to hold
-------------------------------

One run failed in sweep-rtl-3, reset_reg at seed 492, on a setup check of
the bench, and the two checks that depend on that setup failed after it::

   BENCH FAIL at 1070.100 ns, cycle 1141: bench setup: no fetch held for the drain
   BENCH FAIL at 1351.500 ns, cycle 1441: INVALIDATE acknowledged while fetches were still held
   BENCH FAIL at 1407.777 ns, cycle 1501: access after reg_rst_n acknowledged before the interrupted invalidate could finish
   808 requests accepted, 808 beats checked, 720 fetches, 720 returns

Before it holds the returns, the run sends eight mixed requests whose first
quad takes four fresh blocks with a chance of one half, and the other quads
read mip blocks that earlier traffic may have left resident. A rerun of the
seed with a bound monitor, outside the repository, showed the eight requests
taken in cycles 1069 to 1080, one of them with ``quad_en`` 00 and seven with
both quads hitting. The last fetch before them returned in cycle 1042, so no
fetch was in flight when the hold began, and the setup check failed 60
cycles later. With nothing outstanding, the INVALIDATE write was carried out
at once, as the interface document requires under registers, because it
waits only for requests taken and fetches made. The block was right
throughout: every beat matched and every fetch was answered. The failure is
a gap in the bench's setup, of the kind that ``bench_seeds.rst`` records,
and it is rare (1 of 1,000 seeds). The seed fails the same way with the
final script (run repeat-492, seeds 491 to 493). Neither the bench nor the
RTL was changed.

Failing inputs
--------------

The script was run once on each of four bad inputs, and failed each time.
With ``SWEEP_PLUSARGS="+macro_fault=bank[0]:0:1"`` on the RTL, which faults a
read bit of bank 0 in runs that expect no fault, all four runs of workload
and hazards at seeds 1 and 2 failed (run fail-rtl-fault)::

   FAIL test=workload seed=1: BENCH FAIL at 118.030 ns, cycle 126: request 5 (quad_en 10 q0 L4 x(7153,13303) y(13833,15899) q1 L4 x(720,721) y(196,197), accepted at cycle 70): texel 4 is ff9573a7 ABGR, expected ff9573a6
   0 of 4 runs passed

A copy of the release netlist in which the output buffer of ``tex_data[5]``
(``output5936``) was made an inverter failed all four runs of workload and
decode_rgb8 (run fail-gate-cell)::

   FAIL test=decode_rgb8 seed=1: BENCH FAIL at 94.580 ns, cycle 101: request 0 (quad_en 11 q0 L0 x(3,0) y(2,0) q1 L0 x(1,2) y(2,0), accepted at cycle 63): texel 0 is fffffff9 ABGR, expected ffffffd9
   0 of 4 runs passed

A database that does not exist, and a test that ``design.json`` does not
list, stopped the script before any build::

   FAIL seed sweep: no netlist or database /var/cache/dobby_txd/release_build/flow/7_final.odb
   FAIL seed sweep: SWEEP_TESTS names lookup, which is no run of design.json

Runs that hold returns
----------------------

The fill measurement of the workload run, the BIST runs, reset_core,
reset_reg and the hazards run hold L1 returns for a while. They were run to
seed 1000 on the RTL (sweep-rtl-3) and to seed 200 on the netlist, and none
stopped on a wait loop or the watchdog. Only the fill measurement waits on
the block while it holds them, until 120 fetches are in flight. Its 30
requests take fresh blocks in 30 consecutive sets of every class once the
block is idle, so no lookup waits for a way, and the traffic before it does
not change this. The other runs release their returns after a fixed or
randomly drawn number of cycles, whatever the block has taken. Since the fix
that ``bench_seeds.rst`` records, reset_reg waits for its eight requests to
be taken before the hold begins.

Icarus
------

Icarus 13.0 (``iverilog -g2012``) does not compile the bench, so the sweep
runs on Verilator alone. The first errors are the array assignment patterns
of the hit measurement::

   tb/txd_tb_tests.svh:364: syntax error
   tb/txd_tb_tests.svh:364: error: Malformed statement
   tb/txd_tb_tests.svh:365: syntax error
   tb/txd_tb_tests.svh:365: error: Malformed statement

In a copy of the bench outside the repository with those two lines written
as loops, Icarus next refused the queues of packed structures
(``Sorry: Queue of type `11netstruct_t` is not yet supported``) and the
associative arrays of the bench state, and stopped on an internal error. The
bench was not changed.

Unchecked
---------

The runs other than those that hold returns were swept on the RTL to seed
200 only. The netlist ran to seed 200 with the random start and never from
all ones. No run used the default seed, which the sign-off command runs
itself. Neither Icarus nor a four-state simulator ran the bench. The
synthesized netlist and netlists of databases other than the release's
final one were not swept. The RTL from a random start ran in sweep-rtl-1
alone. The setup gap of reset_reg at seed 492 stays in the bench.
