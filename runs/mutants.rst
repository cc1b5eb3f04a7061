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
in control logic ``assembling`` (twice) and ``any_pending``. The LRU bit
(``txd_tag.sv`` line 334, one set's replacement order inverted) was caught
with four decoders and survived with three. The replacement check in the
``hazards`` run therefore does not reach every set's LRU bit in every
configuration, which is a weakness of the test.

Survivors
---------

The remaining survivors change nothing that the interface lets a test see at
the pins:

- the BIST's tag read enable stuck at 1 only adds tag reads during BIST,
  whose compare looks at read operations alone, and every slot is invalid
  afterwards,
- a slot made valid when it becomes pending only lets a younger pass that hit
  the pending slot become ready early, and the queue issues in order behind
  the pass that waits for the fill,
- a pending slot counted as free always still holds the reference of the pass
  that allocated it, so the ``!pending`` term never decides (this one was
  caught in function-2 through a watchdog, so the argument is not complete),
- an extra bank read enable only costs lost row writes, and no rate bounds
  that from below,
- the output's ``assembling`` flag stuck at 0 feeds only the idle flag, and a
  request's later passes always keep another stage busy,
- ``any_pending`` stuck at 0 changes nothing because a pending slot always has
  a queued pass, so the drain waits anyway.

These are listed as weaknesses of the test, not of the design.
