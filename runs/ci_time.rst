CI time (ci-serial, ci-parallel, ci-release)
============================================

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
=============  =========  ==============  ==========
