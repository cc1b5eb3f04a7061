Protocol models
===============

The slot protocol of ``dobby_txd`` is checked by two Murphi models. The message model follows requests, L1 requests and returns,
slot states, the register port and the resets as atomic steps of independent
agents. The pipeline model follows the lookup pipeline edge by edge with every
table it reads and writes. Both are run by the explicit-state checker rumur
with ``make model``, which is not part of CI. Each fix that the models depend
on is a boolean constant, and ``make model`` also runs one variant for each
with the fix switched off, which must stop on an error.

Message model
-------------

The model holds one set of one tag array, that is two slots, three blocks that
map to that set, and at most two requests accepted and not yet delivered.
These are the smallest sizes at which a third block must replace one of two
resident blocks. Every request is one pass that names one block.

=========================  ==================================================
agent                      steps
=========================  ==================================================
address unit               sends a request while no register access or BIST
                           drain holds requests
lookup                     the oldest unallocated pass hits a slot that is
                           pending or valid, or takes a free way (LRU first)
                           and sends a miss, or waits while no way is free
L1                         takes the miss, offers its return for any
                           outstanding id in any order, holds the offer
                           until it is taken
fill path                  takes the offered return, decodes it and makes the
                           slot valid
filter unit                takes the oldest request's beat once its slot is
                           valid
register master            starts an access, waits for ``reg_ack``, drops
                           ``reg_req``, waits for ``reg_ack`` to fall
register side              passes the access to the core, acknowledges it,
                           withdraws it, waits for the core to report idle
                           after ``reg_rst_n``
core side                  takes the access, drains, clears every slot,
                           changes FORMAT, reports done
resets                     ``rst_n`` pulse and ``reg_rst_n`` pulse, each
                           alone, at any step
=========================  ==================================================

Texel data is represented by the block it was decoded from and by a memory
epoch. The epoch changes when the slots are cleared by an invalidate, a FORMAT
write or BIST, and at every ``rst_n``, because texture memory may be rewritten
then. The L1 returns the block it was asked for with the epoch at the time of
the return.

The synchronizers of the register crossing are not modelled as delays. Each
side sees the other's level at some later step, which covers every delay.

Pipeline model
--------------

One rule is one rising edge of ``clk``. The environment chooses, for every
edge, the address unit's request (none or one of three blocks), ``tex_ready``,
``l1_req_ready``, the id of the L1 return offered (none, an outstanding slot,
or a slot of another tag array), and the pair of block rows that a bank read
uses (rows r and r + 1). The model holds the registers and tables listed
below.

==========================  =================================================
item                        size in the model
==========================  =================================================
tag array                   one set, two ways
slot state and references   two slots, invalid, pending or valid, references
                            up to three
LRU                         one way index
request register            one pass, edge 0
lookup stage                one pass and the tag word and slot states read
                            with its set address, edge 1
edge-2 register             compare result (hit or miss, way or victim)
edge-3 register             the allocation made at edge 3 (block, way, hit
                            or miss)
queue                       two entries
bypass register             one pass, loaded at edge 3 when the queue is empty
bank read and crossbar      edge 4 read, edge 5 and edge 6 registers
output register and skid    one entry in total, counted as one credit
miss FIFO                   one entry
L1                          one outstanding request per slot, any order
decoders                    two, one row of four texels a clock
bank rows                   four rows, a read wins over a row write
==========================  =================================================

The model implements exactly the stalls and bypasses of the plan.

* Allocation holds the lookup stages when no way is free, the miss FIFO is
  full, or the queue is full and the pass cannot bypass it.
* The queue head reads the banks once its slot is valid and a credit is free.
* A row write that loses its bank to a read holds every decoder for that
  clock.
* A decoder starts only in a clock in which no decoder writes row 0 and no
  row write is lost.
* The lookup compares its block with the allocations in the edge-2 and edge-3
  registers and takes a match as a hit on that way.
* A tag-array hit on a way that the edge-2 or edge-3 allocation is replacing
  counts as a miss.
* The victim choice skips every way that a pass in the edge-2 or edge-3
  register hit or took.
* A pass bypasses the queue only when the queue is empty, its slot is valid
  and a credit is free.
* While the lookup stage is held it reads the tag array and the slot states
  again every clock.

Two slots cannot hold two running fills and a readable block at the same time,
and a queue that waits for a fill lets no other pass read the banks. The
decoder rules only matter when reads and two fills overlap, so the model also
contains the traffic of the other tag arrays. The L1 may return blocks of
another tag array, which are decoded and written into the bank rows like any
other block, and while both decoders are busy a pass of another tag array may
read any pair of rows in any clock in which no modelled pass reads.

Properties
----------

=====================================================  =========  ===========
property                                               message    pipeline
=====================================================  =========  ===========
no two slots hold one block                            invariant  invariant
a pending slot has exactly one fill on its way         invariant  invariant
references equal the passes that will read the slot    invariant  invariant
a victim is neither pending nor referenced             assertion  assertion
a hit names a slot that holds the block                           assertion
a return is taken only for the request it answers      assertion  assertion
a slot is not requested while the L1 owes its return   assertion  assertion
a bank read finds all four rows of the right block                assertion
no two decoders write one bank row in one clock                   assertion
rows of a block are written in order                              assertion
a delivered beat comes from the block requested        assertion  assertion
a delivered beat comes from the current epoch          assertion
beats are delivered in request order                   structure  assertion
no beat is lost at the output                                     assertion
``reg_ack`` rises only for an access carried out       assertion
FORMAT is RGB8 or the value last written since rst_n   invariant
every accepted request is delivered                    deadlock   drain bound
=====================================================  =========  ===========

Progress is checked the same way in both models. From any reachable state the
environment may turn cooperative: the address unit stops, no reset or register
access starts, the filter unit is always ready, and the L1 takes every request
and offers a return whenever one is owed. Every accepted request must then be
delivered. In the message model a state in which nothing can move before that
is reported by rumur's deadlock detection, and no step can repeat for ever
while draining because each moves a pass, a fill or the handshake forward. In
the pipeline model the drain must end within 60 clocks. A variant with a bound
of 20 clocks fails, which shows that the check can fail.

Order is part of the structure of the message model, which delivers only the
oldest request. The pipeline model numbers each pass at allocation, relative to
the oldest undelivered pass, and checks the number of every delivered beat.

Results
-------

Each run is one ``make model`` checker compiled with ``cc -O2 -mcx16`` and run
with all threads, on a shared 15-core machine. Run times vary with the load.

The full models must finish with no error and every variant must stop on the
error named. Failing variants stop at the first error that any thread finds, so
their state counts change from run to run.

========================================  ========================================  ==========  ======
run                                       result                                    states      time
========================================  ========================================  ==========  ======
message model                             no error                                  1,184,312   2 s
without L1 reset with ``rst_n`` (R3)      slot allocated while the L1 still owes    2,140       0 s
                                          a return for it
without waiting for core idle (R4)        acknowledge for an access that was not    12,551      0 s
                                          carried out
without request drop at acknowledge       FORMAT is not the value last written      19,539      0 s
                                          since rst_n
without clearing at drain end             texels of an invalidated block            7,782       0 s
                                          delivered
out-of-order allocation, three passes     deadlock                                  125,646     0 s
with returns for ids never requested      return taken as the fill of a later       386         0 s
                                          request for its slot
pipeline model                            no error                                  5,936,204   229 s
without skipping ways hit (R7)            victim is pending or referenced           209,113     3 s
without skipping ways taken (R7)          victim is pending or referenced           49,814      1 s
without edge-3 compare (R8)               no two slots hold one block               14,295      0 s
without replaced hit as miss              hit on a slot that holds another block    69,025      1 s
without bypass credit (R9)                beat lost at the output                   3,345,341   70 s
without read again while stalled          hit on a slot that holds another block    259,024     4 s
without decoders stalling together (R5)   two decoders write one bank row           20,330      0 s
with a drain bound of 20 clocks           drain bound exceeded                      211,001     4 s
========================================  ========================================  ==========  ======

The pipeline model with the row-0 start rule switched off ran for five minutes
and more than 8.5 million states without an error and was stopped there.

Findings
--------

Register request during ``rst_n``
  After the core has finished an access and ``reg_ack`` has risen, the
  register side keeps its request to the core high until ``reg_req`` falls and
  the withdrawal crosses to the core. A ``rst_n`` pulse in that window clears
  the core's done flag while the request is still visible, so the core carries
  the acknowledged access out a second time. A FORMAT write of RGBA8 is then
  applied after ``rst_n`` has set RGB8, and the core's done flag for the
  repeated access can acknowledge the next access before that access is
  carried out. The register side must drop its request to the core in the
  clock in which it raises ``reg_ack``, and the core side's copy of that
  request must be cleared by ``rst_n``. An access whose acknowledge has not
  risen is still carried out after ``rst_n``, as the interface specification
  requires.

Returns for ids that are not pending
  A return is dropped only if its id is not pending when the return is taken.
  A return offered for an id that the L1 was not asked for, and held while
  that slot is allocated to a new block, is taken as that block's fill. The
  L1 must therefore never offer a return for an id that it has not been asked
  for. A testbench case that sends a return for an id that is not pending must
  send it while no lookup can allocate that slot.

Queue depth and the victim choice
  With a one-entry queue a second miss cannot allocate on the edge after a
  first miss, because the first pass fills the queue while it waits for its
  fill. The hazard of a victim taken by the pass in the edge-2 register then
  disappears. The model keeps two queue entries for that reason.

Decoder start and fill rate
  A decoder may start only while no row write is lost, so with the lost write
  holding every decoder the running decoders move together and never meet.
  The second start rule, no start in a clock in which a decoder writes row 0,
  then adds nothing. The pipeline model without it found no error in five
  minutes but did not finish, so this rests on the argument above. Read
  literally the rule also halves
  the fill rate, because a decoder that starts at one edge writes row 0 in the
  next clock and the following start must wait one more clock, so four
  decoders start at most one block every two clocks against the DECODERS/4
  blocks a clock of the interface specification. The rule should be read as
  no start while a decoder will write row 0 in the next clock, which is the
  same as no start while a row write is lost.

Testbench cases
---------------

Each variant's counterexample is a directed case for the testbench. Clock
numbers count rising edges of ``clk`` from the first request.

==========================  =====================================================
fix switched off            case
==========================  =====================================================
L1 reset with ``rst_n``     Block A misses into slot s and ``rst_n`` pulses while
                            the L1 holds the request. After the reset block B of
                            the same class and set misses into slot s. The L1
                            model must have dropped A's request and must flag a
                            second request for s while one is owed.
wait for core idle          A FORMAT write starts while two misses are
                            outstanding, so the drain is long. ``reg_rst_n``
                            pulses during the drain, and a second access starts
                            in the first ``reg_clk`` cycle after it. Its
                            ``reg_ack`` must follow its own drain.
request drops at ack        FORMAT is written with RGBA8 and ``rst_n`` pulses
                            within three ``clk`` cycles after ``reg_ack`` rises.
                            FORMAT must then read RGB8.
clear at drain end          Block B is filled, the L1 model changes B's data, and
                            INVALIDATE is written. A new request for B must miss
                            and return the new data.
allocation in order         Three requests A, B, C of one set with A missing and
                            both ways busy; no younger request may allocate ahead
                            of B. Covered by any ordered miss stream.
unrequested return          A return for an id that is not pending is sent while
                            no lookup can allocate that slot, and is dropped.
skip ways taken             Two misses of different blocks of one set on
                            consecutive clocks with both ways free. They must
                            take different ways.
skip ways hit               Way 1 of a set is pending, way 0 holds A with no
                            references. A request for A and a request for a new
                            block C of the set follow on consecutive clocks.
                            C must wait and must not evict way 0.
compare edge 3              One block X, not resident, requested at clocks 0
                            and 2 with an unrelated request between. X must be
                            allocated once.
replaced hit is a miss      Way 0 holds A with no references and way 1 is busy.
                            A request for a new block C and then a request for A
                            follow on consecutive clocks. A must miss.
bypass needs credit         A hit stream with ``tex_ready`` low for longer than
                            the skid buffer. No beat may be lost.
read again while stalled    Ways 0 and 1 hold A and C, and ``tex_ready`` is held
                            low until the queue is full. A request for a new
                            block B (replacing A) and then a request for A follow
                            on consecutive clocks. A must miss.
decoders stall together     Two fills start two clocks apart and hits read rows
                            1 and 2, then rows 2 and 3, on the next two clocks.
                            No two decoders may write one row.
==========================  =====================================================

Decisions
---------

The following choices were made where the plan leaves the protocol open.

* A decoder that writes its last row in a clock may take a new block at the
  edge that ends it.
* A return whose id is pending but whose request was already answered, or
  that answers an earlier request of the slot, is an error. A return whose id
  is not pending is accepted and dropped, as the interface allows.
* A request for a slot while the L1 still owes a return for that slot is an
  error. The interface forbids it, and it is what a stale return after
  ``rst_n`` turns into when the L1 is not reset with the core.
* The lookup stage reads the slot states with the tag array, at the edge that
  registers its set address. An allocation that lands at that edge or later
  is seen only through the edge-2 and edge-3 registers, which is why their
  references are not yet counted for the victim choice.
* A miss held for want of a free way chooses its victim again every clock
  from the live slot states. Nothing allocates while it waits, so no pass
  ahead of it can be missing from them.
* The request register accepts a new request in the clock in which its pass
  moves to the lookup stage.
* An L1 return goes straight into a free decoder. The return buffer is not
  modelled, since its depth only changes how long the L1 waits.
* Requests accepted before ``rst_n`` are never delivered. The address unit and
  the filter unit must therefore be reset with ``rst_n``, as the L1 is.
* Texture memory changes only while the slots are being cleared or the core
  is in reset.

What the models leave out
-------------------------

The models do not cover the split of a request into passes, quads with more
than one block, more than one set or tag array (apart from the other-array
fills), the two halves of a bank row, reference counts beyond three, the
16-entry miss FIFO and 32-entry queue, a skid buffer of more than one entry,
the return buffer, the decoded texel values and the effect of FORMAT on them,
the synchronizer delays of the register crossing, ``trst_n``, the TAP and the
BIST march itself. A BIST start drains and clears the slots exactly as an invalidate does and is
not modelled separately.
The pipeline model has no invalidate, FORMAT write or reset, which the message
model covers. The queue of two entries and the skid of one were chosen to keep
the pipeline model within five minutes.
