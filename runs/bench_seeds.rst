Bench runs at other seeds (seeds-1, seeds-2)
============================================

Cause
-----

The bench draws its traffic from one seed (``+seed``). Without it, as in
every run of the sign-off command, the generator starts from a fixed state
of its own, the default seed. Its runs were tried at the default seed and
at seeds 1 to 20 and more, on a Verilator build of the bench outside the
sign-off command (seeds-1). Two runs failed on a check of the
bench's own setup, never on a beat or a register result:

::

   BENCH FAIL at 15710.404 ns, cycle 16749: bench setup: slot 219 filled 1 times in the slot stress
   BENCH FAIL at 19786.952 ns, cycle 21095: requests before the held drain: only 306 of 308 requests accepted

The hazards run's slot stress sends four blocks per class and set, three
times each in random order, and then needs every slot filled at least twice.
With two ways a set, a block whose hits keep falling just after the other
way's uses stays the more recently used, so every later miss takes the other
way. At seed 3, class 3 and set 13 gave way 0 four fills and way 1 one. Each
choice was the one that the victim rule of the interface specification
(section "Requests that meet") defines.

The reset_reg run holds every L1 return until eight more requests are
taken. At seed 18 one of them needed a set whose one way was pending on a
held fetch and whose other way was referenced by an older pass, which
waited in the in-order queue behind a pass with four held fetches. The
specification lets such a lookup wait for the older pass, and the L1
answers every fetch after some delay, so the bench's hold closed the loop.

Fix
---

The slot stress now ends each window with two new blocks per set, in random
order, behind the set's other blocks. The first of the pair takes one way
and the second the other, so each way is filled again. The reset_reg run
sends its eight requests with an L1 latency of 200 to 300 cycles and holds
the returns only once they are taken, so the drain still waits on held
fetches. No check was removed or changed.

=====================  ===========================  ===========================
run                    before                       after
=====================  ===========================  ===========================
hazards, seeds 1-20    15 of 20 (3, 4, 14, 17 and   20 of 20
                       18 fail)
hazards, seeds 21-220  165 of 200                   200 of 200
reset_reg, seeds 1-40  39 of 40 (18 fails)          40 of 40
other ten runs,        pass                         pass
seeds 1-20
=====================  ===========================  ===========================

The default-seed bench then passed through the sign-off command (seeds-2,
lock, design and bench).

Unchecked
---------

The seed sweeps ran on Verilator only, not on Icarus or a netlist. The fill
measurement, the BIST run in traffic and the hazards run also hold returns
for a while, and were not examined for the same kind of loop beyond these
seeds. The sweeps of ``seed_sweep.rst`` repeat every run at seeds 1 to 200
on the RTL and on the release's final netlist, and the runs that hold
returns to seed 1000 on the RTL, with no wait loop found and one setup
failure of reset_reg at seed 492, and find that Icarus cannot compile the
bench. Coverage and mutants ran again with both changes at commit
``60df898`` (run seeds-3) and passed: 100% of lines, 99.1% of branches, 27
of 30 mutants and 17 of 20 control mutants caught.
