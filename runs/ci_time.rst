CI time (ci-serial, ci-parallel, ci-release, ci-slow, ci-compile, ci-place)
===========================================================================

Cause
-----

``make ci`` ran its five checks in turn. In a fresh clone with an empty HOME
(run ci-serial, commit ``4da5610``) it passed in 2,460 s, 41 minutes. The
sign-off command's bench, coverage and mutants took 1,226 s of it, and the
reference model tests, the reset check, the flow through global placement
and the early check took the other 1,234 s::

   PASS  mutants      2 of 2 items passed, 1226 s
   5 passed, 0 failed
   exit 0 seconds 2460

Fix
---

The two halves share no file, so the Makefile now starts the function checks
in the background on 7 jobs and runs the others in turn on 8 threads beside
them. Every check still runs when another fails, and the count at the end
includes the background one. A stand-in Makefile with a failing check and
with a failing background check ended non-zero both times (``2 passed, 1
failed`` and ``1 passed, 1 failed``).

=============  =========  ==============  ==========
run            commit     arrangement     time
=============  =========  ==============  ==========
ci-serial      4da5610    in turn         41.0 min
ci-parallel    fa4e086    side by side    21.2 min
=============  =========  ==============  ==========

ci-parallel ran the committed Makefile of ``132a33e`` on the tree of
``fa4e086``, which differ only in that Makefile::

   PASS  mutants      2 of 2 items passed, 1192 s
   5 passed, 0 failed
   exit 0 seconds 1274

Measured again (ci-release)
---------------------------

After the locked outline, ``-nordff`` synthesis and the bench's macro access
counts, ``make ci`` ran again in a fresh clone of commit ``ca45a36`` with an
empty HOME, through ``.ci/run``, on the otherwise idle machine::

   PASS  mutants      2 of 2 items passed, 1032 s
   5 passed, 0 failed
   exit 0 seconds 1040

=============  =========  ==============  ==========
run            commit     arrangement     time
=============  =========  ==============  ==========
ci-parallel    fa4e086    side by side    21.2 min
ci-release     ca45a36    side by side    17.3 min
ci-drt9        8f36955    side by side    16.5 min
=============  =========  ==============  ==========

The flow's half ended after about 13.5 minutes and the function half after
17.3. No check was dropped. The mutant runs took 1,032 s against 1,192 s,
and the figures come from this machine with 15 cores, so a CI host with
fewer cores gains less.

ci-drt9 ran ``.ci/run`` the same way in a fresh clone of commit ``8f36955``,
after the release run drt-9, and ended ``5 passed, 0 failed`` from 01:32 to
01:49.

With the release 1.1 bench (ci-eco)
-----------------------------------

Commit ``81c25af`` added ``eco-bench`` to the checks that run in turn, which
patches a copy of the sources and runs the sign-off command's bench on
release 1.1's RTL. The CI service passed that commit in 1,153 s, 19.2
minutes, against the aim of 20. The bench of release 1.1 builds its own
Verilator model, so it lengthens the half that runs in turn by the length of
that run. The CI service reports only the total, so which half ended last was
not seen. The margin of 47 s was measured once, on the CI service's host, and
is not a bound.

=============  =========  ==============  ==========
run            commit     arrangement     time
=============  =========  ==============  ==========
ci-drt9        8f36955    side by side    16.5 min
ci-eco         81c25af    side by side    19.2 min
ci-landing     56794e0    side by side    25.5 min
=============  =========  ==============  ==========

The CI service passed commit ``56794e0`` in 1,531 s, 25.5 minutes, over the
aim of 20. The commits between ``81c25af`` and ``56794e0`` changed records,
the own checks and a rule of ``make eco``, and none of the targets that
``make ci`` runs, so the 378 s between the two totals came from the
service's host. The aim is therefore missed on that host, and the cause has
not been measured there, since the service reports only the total.

The bench's compile (ci-slow, ci-compile)
-----------------------------------------

On the machine of the later runs, whose cores run at 2.0 GHz, ``.ci/run`` in
a fresh clone of ``56794e0`` with an empty HOME (run ci-slow) passed in
2,630 s, 43.8 minutes. Each line of the log was stamped with the seconds
since the start::

   17 ci: ci-flow
   1339 ci: early
   1528 ci: eco-bench
   2628 PASS  bench        17 of 17 items passed, 1098 s
   2630 PASS  mutants      2 of 2 items passed, 1806 s
   2630 6 passed, 0 failed

Most of that time was one compiler process. Verilator inlined every
function and task of the bench into the one test process, so the model's
file ``Vbench_dobby_txd_tb__0.cpp`` held 19 MB and a single function of
266,027 lines. Its compile took 12.6 minutes of the bench check's 878 s,
the mutant check compiled the same file again, and the bench of release
1.1 compiled its own copy after the flow. The runs themselves take about a
second each.

The bench now keeps its functions out of line (``no_inline_task``) where
they drive no input of the block, 53 of them in all. A function that drives
an input, contains a timing control or calls one that does stays inlined,
as does every task. The largest file of the model is then 3.0 MB and the
compile takes 1.7 minutes on the same 4 jobs. Verilator warns (IMPURE) that
it cannot order the bench state that such functions touch, and the bench
turns that warning off, since every process of the bench reads that state
at a clock edge and the block reads none of it. With ``+debug``, which
prints every transfer, all 12 runs of release 1.0's bench and all 12 of
release 1.1's gave the same output before and after the change, 43,542 and
45,726 lines, but for the wall time and the line of ``$finish``. The
function checks gave the same coverage and the same four surviving
mutants.

CI now also runs release 1.1's bench in the background, beside the
function checks of release 1.0, each on 4 jobs, and the flow through
global placement is the longest part. With a failing check in each half,
``make ci`` ended ``2 passed, 2 failed`` and exit status 2.

No final database was built after the change. The command's gatesim check
was run instead on the synthesized netlist and on the placed database with
its scan chains that ci-compile wrote, through an uncommitted copy of the
configuration that names ``4_scan.odb`` in place of the final database (run
gatesim-scan)::

   PASS  gatesim      24 of 24 items passed, 264 s

The gatesim check on a final netlist and ``make gate-sims`` did not run
with the bench in this form until run eco-3r, which passed both on release
1.0's final netlist.

=============  =========  ==================================  ==========
run            commit     arrangement                         time
=============  =========  ==================================  ==========
ci-slow        56794e0    inlined bench, 1.1 bench in turn    43.8 min
ci-compile     8df1105    bench out of line, both benches     22.6 min
                          in the background
=============  =========  ==================================  ==========

In ci-compile the function checks ended after 528 s and the bench of
release 1.1 after 128 s, while the flow through global placement and the
early check ran to the end::

   1226 ci: early
   1352 PASS  sdc          54 of 54 items passed, 125 s
   1352 PASS  mutants      2 of 2 items passed, 528 s
   1353 PASS  bench        17 of 17 items passed, 120 s
   1353 6 passed, 0 failed

On this machine CI therefore still misses the aim of 20 minutes by 2.6, on
the flow alone, whose synthesis and global placement are release 1.0's and
stay as they are. The CI service's time for the new arrangement is known
only after it has run there.

CI's placement (gpl-profile, ci-place)
--------------------------------------

The CI service passed commit ``1e63e42``, the first with the bench out of
line, in 1,589 s, 26.5 minutes, against 1,531 s for ``56794e0``. The
service's host therefore did not gain what ci-compile gained, and the part
of CI that ran longest there was not seen.

In ci-compile the placement stage alone took 836 s of the flow's 1,226.
The stage's script was run again on ci-compile's power grid database, with
the time stamped between its commands, first as committed and then without
``-timing_driven`` (run gpl-profile). Both ran on 8 threads beside a
detailed route on 14, so their times are longer than on an idle machine,
but the two are comparable:

==============================  ==================  ==============
step                            timing-driven (s)   plain (s)
==============================  ==================  ==============
reading the design              11                  11
``global_placement``            797                 114
``detailed_placement``          2                   1
==============================  ==================  ==============

Most of the timing-driven run went into its two timing-driven iterations,
each a repair of the whole netlist followed by a pass over every buffer::

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [INFO GPL-0107] Timing-driven: repair_design delta area: -177.736 um^2 (-1.75%)
   [INFO GPL-0100] Timing-driven iteration 2/2, virtual: false.
   [INFO GPL-0107] Timing-driven: repair_design delta area: 129.284 um^2 (+1.30%)

CI now runs its flow in ``build/ci/flow`` and places with
``flow/ci_place.tcl``, which is the placement script without the
timing-driven mode. None of CI's checks depends on that mode. The stage's
own macro and supply checks, the unconstrained endpoints and unmatched
constraints of the timing reports, the floorplan and scan check and the
early check judge the netlist, the constraints and the floorplan. The
release flow (``make signoff``, ``make eco``) keeps
``flow/global_place.tcl`` in ``build/flow``, so release 1.0 rebuilds as
before, and a CI run in a working copy leaves that folder alone. What CI
no longer runs is the repair inside timing-driven placement, so a fault
there shows only in ``make signoff``.

Two things differ in CI's placed database. Its placement report has no
repair behind it, so its setup slack is that of an unrepaired placement
(``func`` WNS -256.5 ps against +22.2 ps in ci-compile), which neither
run judges. One lockup latch that the stitch stage inserted,
``scan_lockup_latch_3_751``, overlaps the end of its row, which the early
check notes as 61,717 of 61,718 cells on a row. The release flow's
detailed placement legalizes such cells after stitching.

Run ci-place was ``.ci/run`` in a fresh clone of ``76e692c`` with an empty
HOME. The detailed route of another run was stopped (SIGSTOP) for its
length, so the cores were idle but for CI::

   703 PASS: floorplan of build/ci/flow/4_scan.odb, 0 failed
   922 PASS  sdc          54 of 54 items passed, 164 s
   923 PASS  mutants      2 of 2 items passed, 684 s
   923 PASS  bench        17 of 17 items passed, 142 s
   923 6 passed, 0 failed

=============  =========  ==================================  ==========
run            commit     arrangement                         time
=============  =========  ==================================  ==========
ci-compile     8df1105    bench out of line, both benches     22.6 min
                          in the background
ci-landing-2   1e63e42    as ci-compile, on the CI service    26.5 min
ci-place       76e692c    as ci-compile, CI's own placement   15.4 min
                          without the timing-driven mode
ci-landing-3   c91d06a    as ci-place, on the CI service      12.8 min
ci-landing-4   5fd96e2    as ci-landing-3, main bench only    8.1 min
ci-landing-5   a334933    as ci-landing-4                     9.4 min
ci-landing-6   0190114    as ci-landing-4                     10.7 min
ci-1_3         c79b572    as ci-landing-4, ``.ci/run`` in a   9.0 min
                          fresh clone with an empty HOME
ci-landing-7   406579b    as ci-landing-4                     9.2 min
ci-reset       ae58dc9    as ci-1_3                           9.7 min
=============  =========  ==================================  ==========

The flow through global placement and the early check still end last, at
922 s, with synthesis at 277 s, and the function checks end at about 700 s.
The CI service passed commit ``c91d06a``, the first landing with CI's own
placement, in 768 s, 12.8 minutes, within the aim of 20 (ci-landing-3). From
the next release on, CI no longer runs release 1.1's bench beside the main
one, since the main bench is then release 1.1's.
The first landing without it, ``5fd96e2``, passed on the CI service in
487 s, 8.1 minutes (ci-landing-4).
The landing of release 1.2's records, ``a334933``, passed in 566 s, 9.4
minutes (ci-landing-5).
The landing of release 1.3's first records, ``0190114``, passed in 643 s,
10.7 minutes (ci-landing-6).
``.ci/run`` passed in 541 s, 9.0 minutes, in a fresh clone of release 1.3's
records, ``c79b572``, with an empty HOME, beside no other run (ci-1_3).
The landing of release 1.3's last records, ``406579b``, passed on the CI
service in 551 s, 9.2 minutes (ci-landing-7). With the longer ``reset_core``
run, ``.ci/run`` passed in 580 s, 9.7 minutes, in a fresh clone of
``ae58dc9`` with an empty HOME (ci-reset). The lock check was not applicable
there, because that clone lay outside the checkout's own folder.
