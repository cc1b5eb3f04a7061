Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan. Each finding below was fixed in the plan, and each
row names the bench run, protocol model or recorded run that covers it. Bench
runs are named by their ``+test`` argument. The protocol models are described
in the protocol document.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A TEST_SETUP update at an arbitrary TCK edge switched the macro inputs
       to the idle BIST controller in mid-cycle, and with ``trst_n`` low and
       TCK parked the test bits never cleared.
     - serious
     - The TAP and test-control register reset asynchronously from
       ``trst_n``. The BIST multiplexer selects come from a core-clock flop
       set after the drain and cleared after the last access or an abort. The
       test-mode bit changes only while ``rst_n`` is low.
     - ``bist``, ``reset_tap``, the four-state reset simulation
   * - R2
     - The kit's behavioural macro models OR a write into the old word and the
       tag array model ignores its mask, so March C- and slot reuse fail.
     - serious
     - The project's own models of both macros, with the kit's pins, replace
       the word and honour the mask. Every simulation uses them.
     - ``bist``, ``registers`` (slot reused with complementary data)
   * - R3
     - After ``rst_n`` alone a return for a fetch made before the reset
       completed another block in the same slot.
     - serious
     - The L1 side shares ``rst_n``. A return whose id is not pending is taken
       and dropped.
     - ``reset_core``, ``backpressure`` (return for an id that is not pending),
       message model
   * - R4
     - An access started right after ``reg_rst_n`` was acknowledged by the
       completion of the access that the reset interrupted.
     - serious
     - The core does not acknowledge a withdrawn access, and the register side
       passes on nothing until the core reports idle.
     - ``reset_reg``
   * - R5
     - After one lost bank arbitration two decoders wanted the same row.
       ``DECODERS`` = 5 could not reach its fill rate.
     - serious
     - A lost row write stalls every decoder. A decoder starts only when no
       decoder writes row 0. ``DECODERS`` is 3 or 4.
     - ``hazards`` (hits colliding with fills on every row), pipeline model
   * - R6
     - Fills share the single-port banks with the reads that use them, so one
       block a clock cannot be sustained by a stream of new blocks.
     - serious
     - The fill rate is the fill path's capacity with no reads. The bank-limited
       rate of an all-miss stream is specified as 8/(8+k).
     - ``workload`` (``fill_blocks_per_kcycle``, ``all_miss_blocks_per_kcycle``)
   * - R7
     - A miss evicted the way that the pass just ahead of it had hit.
     - serious
     - The victim choice skips every way hit or taken by a pass in the edge-2
       or edge-3 register.
     - ``hazards`` (back-to-back passes in one set), pipeline model
   * - R8
     - With the tag written one stage after allocation, a lookup three passes
       later read the old word after the allocation had left both bypass
       registers.
     - serious
     - The tag write is issued from the edge-2 register and lands at edge 3.
       Lookups compare with the edge-2 and edge-3 registers.
     - ``hazards`` (one block in four consecutive requests), pipeline model
   * - R9
     - The empty-queue bypass ignored the skid buffer, so beats were lost with
       ``tex_ready`` low.
     - serious
     - The bypass also needs a free skid-buffer entry, counting beats in
       flight.
     - ``hazards`` (``tex_ready`` low in a hit stream), pipeline model
   * - R10
     - Static IR drop over the bank row was predicted at 4.6% against a 2.4%
       limit, and the bump offset gave the rails unequal rows.
     - serious
     - Bumps on one array with the rails alternating. Straps over the bank row
       sized for at least twice the reference conductance. A grid-only IR run
       before placement.
     - the grid-only IR run in ``runs/``, then signoff's ``ir``
   * - R11
     - The cell budget left too little for hold buffers and the clock tree,
       and under-counted the slot state.
     - minor
     - Physical cells are budgeted. The first placed count chooses
       ``DECODERS``.
     - first synthesis and placement counts in ``runs/``
   * - R12
     - Stitching by placement alone could need up to 2,000 lockup latches.
     - minor
     - Each chain takes a gated branch's flops consecutively, with latches only
       at branch and clock changes.
     - the chain script's latch count and chain lengths

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A lookup held in the lookup stage behind a long allocation stall
       compared a tag word read before an older allocation's write landed,
       after that allocation had left the edge-3 register. It then hit a
       replaced block or allocated a duplicate.
     - serious
     - While the lookup stage is stalled it reads the tag arrays again every
       cycle with its own address.
     - ``hazards`` (lookup held behind a long stall), pipeline model
   * - S2
     - The byte order of a compressed block on ``l1_rsp_data`` was undefined,
       so an L1 with the other reading would decode every texture wrongly.
     - serious
     - Byte lane k carries memory byte k. The RGBA8 alpha block is in bits
       63:0 and the colour block in bits 127:64. Each 8-byte block is read
       big-endian as the Khronos specification numbers its bits.
     - ``decode_rgb8``, ``decode_rgba8`` (vectors given as memory bytes)
   * - S3
     - Giving each rail its own 50 um bump grid doubled the bumps that a 50 um
       pitch provides.
     - serious
     - One 50 um array with VDD and VSS alternating, used for the grid, the
       early IR run and signoff's ``ir``.
     - the grid-only IR run in ``runs/``, then signoff's ``ir``
   * - S4
     - The effect of each single-domain reset on FORMAT was not defined.
     - minor
     - FORMAT is core state, reset to RGB8 by ``rst_n``. ``reg_rst_n`` alone
       leaves it unchanged except for a FORMAT write already under way.
     - ``reset_core``, ``reset_reg``

Pass queue clock gating
-----------------------

A change after RTL freeze was reviewed in the same way, by a reader who had
only the requirements and the change: the 32 entries of the pass queue would
share one clock gate enabled by ``allocate``, with a load enable on each
entry, so that scan chains could take the queue as one gated branch. The
reader worked the queue's limits (empty, full, allocate and issue together,
wrap, back-to-back allocates), reset in traffic, scan shift and capture, BIST
and test mode through the change, and compared the old and new queue in a
random simulation of 400,000 cycles with 137 resets, in which every output
matched. No functional fault was found. The power finding below decided
against the change, together with its stitching estimate (scan stitching
record, fourth attempt).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - In a full-rate hit stream ``allocate`` is high almost every cycle, so
       all 2,560 entry flops and their tree take a clock edge every cycle
       instead of the 80 of one entry. The queue's clock power rises from
       about 0.57 mW to 5 or 6 mW, and the project's IR estimate, which sets
       an activity of 0.2 on the gate enables, would not count it.
     - serious
     - The change is not adopted. A gate for each group of eight entries
       would clock 640 flops for each allocate but leaves four spread
       branches.
     - not needed, the change is not in the design
   * - P2
     - Each of the 32 load enables ``allocate && tail[i]`` drives the hold
       multiplexers of 80 flops spread across the queue's area, and the
       shared gate's subtree reaches 2,560 sinks, which moves the gate's
       clock earlier against its enable.
     - minor
     - None needed, the change is not adopted.
     - not needed

Release 1.1 change
------------------

The release 1.1 change (STATUS bit 3 for stray returns and IDCODE version 2,
made as an ECO on the release 1.0 database) was reviewed in the same way, by a
reader who had the requirements, the interface document and the change and
read the release 1.0 RTL and documents against it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - A slot is pending from its allocation to ``fill_done``. A duplicate
       return for X taken about one to nine cycles after X's return, or a
       return for an allocated X before its fetch, sees X pending, is taken
       as the fill and sets nothing, while a bench that reads "not pending"
       as "not fetched" expects the bit.
     - serious
     - The trigger is the design's pending state, and the interface
       document gives both windows at the pins (second return 1 to 9 cycles
       after the first with the fill path idle, and a return while the fetch
       waits for ``l1_req_ready``).
     - ``hazards`` (duplicate one cycle after the first, at 9 and 10
       cycles, after the fill has ended, and a return before its fetch)
   * - C2
     - Bit 3 is set and a write of 8 to STATUS is captured on ``reg_clk``
       while ``reg_rst_n`` falls. The register side's synchronized reset
       acts only on the third edge, so the request reaches the core, the bit
       clears and no acknowledge comes, although the change said that
       ``reg_rst_n`` alone keeps the bit.
     - serious
     - As for FORMAT, a clearing write that the core has started completes
       without an acknowledge.
     - ``reset_reg`` (``reg_rst_n`` falling around a clearing write)
   * - C3
     - The clear lands on a core edge after two synchronizers, so its edge
       moves by a clock or more with the phase of ``reg_clk``. "Set wins
       over clear" cannot be told at the pins from "clear one edge later",
       and a return taken between the STATUS read and the clear is wiped.
     - serious
     - The outcome is given at the pins (stray return before ``reg_req``
       rises: cleared, after ``reg_ack`` rises: kept, between: either), and
       set-wins stays a microarchitecture rule.
     - ``registers`` (a stray return in each of the three windows); the
       clear-wins mutant is argued in the mutants record
   * - C4
     - An ECO configuration that changes only the synthesized netlist still
       takes the RTL, bench, gate-level runs, coverage and mutants from the
       release 1.0 design file, so the 1.0 bench reads IDCODE
       ``32'h1D7B_0001`` from the 1.1 netlist and fails, and the RTL
       comparison finds the new flops different from 1.0.
     - serious
     - The ECO's sign-off configuration names its own design file, written
       by ``make eco``, with the patched RTL and bench.
     - the ECO's sign-off run (runs/eco_1_1.rst)
   * - C5
     - The 1.0 bench has twelve runs, the sign-off command's maximum, so new
       runs for the change fail the bench check.
     - serious
     - The new cases go into the existing runs.
     - the ECO's bench check, with twelve runs
   * - C6
     - Release 1.0 has no flops behind ``reg_wdata[3]`` or
       ``reg_rdata[3]`` and lists them as unread and constant, so the ECO
       adds flops on several clock branches and must drop those entries.
     - minor
     - The ECO adds five flops (write data capture, the core's sticky bit
       and its read data, the register side's read data, and the stray
       report register) and its configuration leaves both bits out of its
       lists.
     - the ECO's sign-off run (structure and scan chains)


Release 1.3 change
------------------

Release 1.3 changes how the TAP ends its mask of BIST done after the update
that writes run as 1. The change was reviewed by a reader who had the
requirements, the plan, the interface document and the change, and who
simulated each case on the whole block. The first row is the fault that the
change mends.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - A BIST has ended and run is written 0, then 1. ``tck`` stops at 0
       right after the falling edge in Update-DR for 20 us. The TAP's done
       synchronizer goes from the earlier BIST's 1 straight to the new 1,
       so the mask, which ended only when that synchronizer showed 0, never
       ends and every capture reads done 0. ``tck`` slower than about
       200 kHz does the same.
     - serious
     - The mask ends when the core's acknowledge of run, raised after the
       clear and held while run is 1, has passed a ``tck`` synchronizer.
     - ``bist`` (``bist_tck_stop``: the first capture after a stop of
       10,000 core clocks must read done 1)
   * - T2
     - With the acknowledge raised one ``clk`` edge after the clear, a done
       crossing 3.5 ns slower than the acknowledge's, within the 4 ns bound
       on both, lets the mask end while the done synchronizer still holds
       the earlier 1. The routed done crossing of release 1.2 is 0.170 ns
       at SS, so it did not fail there.
     - minor
     - The acknowledge rises six ``clk`` edges (5.6 ns) after the clear,
       more than the bound.
     - the crossing bound, timed by the sign-off command in every mode
   * - T3
     - Done that rises just before the rising ``tck`` edge into
       Select-DR-Scan can resolve one edge late in its synchronizer, so that
       capture still reads 0, while the first draft of the interface
       document promised 1.
     - minor
     - The interface document says such a BIST may show only at the next
       capture.
     - not tested, a synchronizer property
   * - T4
     - A failed BIST has ended and run is written 0. A data scan enters
       Capture-DR and ``tck`` stops. ``rst_n`` then clears done and the
       flags in the core, and the capture edge reads done 1 from the
       synchronizer with the flags, sampled directly, already 0. The fault
       was already in release 1.2.
     - minor
     - None in this release. The interface document states the window,
       from the rising ``tck`` edge into Select-DR-Scan to the capture, and
       the integration notes keep ``rst_n`` high
       until the result has been read.
     - open, not tested
   * - T5
     - ``trst_n`` falls within one ``clk`` period after the falling ``tck``
       edge that writes run as 1. No ``clk`` edge samples run, so done is
       never cleared, and ``trst_n`` has cleared the mask, so the earlier
       BIST's done and flags read again. The fault was already in release
       1.2.
     - minor
     - None in this release. The interface document states the window, and
       the integration notes keep ``trst_n`` high until the result has been
       read.
     - open, not tested

The reader also worked through ``tck`` stopped in Update-DR before a capture,
the fastest ``tck`` with the capture two cycles after the update, run written
0 before the acknowledge returns and 1 again soon after 0, run written 1 and 0
while ``rst_n`` holds the core, Test-Logic-Reset right after the update,
``rst_n`` during the drain, the BIST and with the acknowledge in flight,
``trst_n`` at other points, test mode, STATUS bit 2, and the register port's
request, done and idle levels. None of them failed.
