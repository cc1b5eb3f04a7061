Interface
=========

``dobby_txd`` serves one shader core's texture filter. The address unit sends
up to two bilinear quads a clock, the block returns their eight decoded RGBA8
texels to the filter unit in one beat, and blocks that are not in the cache
are fetched from the L1 texture cache as ETC2 or ETC2 + EAC compressed blocks.
This document gives everything that can be seen at the pins. It is complete
enough to verify the block from.

Clocks and resets
-----------------

==============  =========  ==============================================
pin             period     use
==============  =========  ==============================================
``clk``         0.938 ns   core clock, every data interface
``reg_clk``     4 ns       register port
``tck``         10 ns      test access port
==============  =========  ==============================================

The three clocks are asynchronous to each other. Each has its own active-low
reset: ``rst_n`` for ``clk``, ``reg_rst_n`` for ``reg_clk`` and ``trst_n`` for
``tck``. ``rst_n`` and ``reg_rst_n`` are synchronized inside the block and act
synchronously. ``trst_n`` acts asynchronously, as IEEE 1149.1 requires.

Ports
-----

Address unit
~~~~~~~~~~~~

=======================  =====  ====  ==========================================
port                     width  dir   meaning
=======================  =====  ====  ==========================================
``req_valid``            1      in    a request is offered
``req_ready``            1      out   the block takes it at this edge
``req_quad_en``          2      in    bit q enables quad q
``req_q0_level``         4      in    mip level of quad 0
``req_q0_x0``            14     in    left texel column of quad 0
``req_q0_x1``            14     in    right texel column of quad 0
``req_q0_y0``            14     in    top texel row of quad 0
``req_q0_y1``            14     in    bottom texel row of quad 0
``req_q1_*``                          the same for quad 1
=======================  =====  ====  ==========================================

Quad 0 is the finer mip level and quad 1 the coarser. The address unit has
already applied wrap, clamp and mirror, so the two columns and two rows of a
quad are given explicitly and need not be adjacent. Bits 13:2 of a coordinate
are the block coordinate and bits 1:0 the position inside the 4x4 block.

Filter unit
~~~~~~~~~~~

=======================  =====  ====  ==========================================
port                     width  dir   meaning
=======================  =====  ====  ==========================================
``tex_valid``            1      out   a beat is offered
``tex_ready``            1      in    the filter unit takes it at this edge
``tex_quad_en``          2      out   the request's ``req_quad_en``
``tex_data``             256    out   eight RGBA8 texels, channel-major
=======================  =====  ====  ==========================================

Texel ``t = 4*q + i`` is texel ``i`` of quad ``q``, where ``i`` is 0 for
(x0, y0), 1 for (x1, y0), 2 for (x0, y1) and 3 for (x1, y1). Bits
``64*c + 8*t + 7 : 64*c + 8*t`` of ``tex_data`` hold channel ``c`` of texel
``t``, with R, G, B and A as channels 0 to 3. The texels of a disabled quad
are zero. RGB8 texels have an alpha of 255.

L1 texture cache
~~~~~~~~~~~~~~~~

=======================  =====  ====  ==========================================
port                     width  dir   meaning
=======================  =====  ====  ==========================================
``l1_req_valid``         1      out   a block fetch is offered
``l1_req_ready``         1      in    the L1 takes it at this edge
``l1_req_id``            8      out   slot that will hold the block
``l1_req_level``         4      out   mip level of the block
``l1_req_bx``            12     out   block column
``l1_req_by``            12     out   block row
``l1_rsp_valid``         1      in    a compressed block is offered
``l1_rsp_ready``         1      out   the block takes it at this edge
``l1_rsp_id``            8      in    the id of the fetch it answers
``l1_rsp_data``          128    in    the compressed block
=======================  =====  ====  ==========================================

The L1 answers every fetch exactly once, in any order and after any delay,
with the fetch's id. An id is not fetched again until its return has been
taken. The L1 never offers a return for an id that it was not asked for. A
return whose id is not pending is still taken and dropped, and it sets the
stray return bit of STATUS (see Stray returns). This protects only a return
that is taken while its id stays not pending, since a fetch for that id made
before the return is taken would take it as its fill.

Byte lane ``k`` of ``l1_rsp_data`` (bits ``8*k + 7 : 8*k``) carries byte ``k``
of the compressed block as it lies in memory. An RGB8 block (8 bytes) is in
bits 63:0, and bits 127:64 are ignored. An RGBA8 block is the EAC alpha block
(memory bytes 0 to 7) in bits 63:0, followed by the ETC2 colour block (bytes 8
to 15) in bits 127:64. Each 8-byte block is read as a 64-bit number whose most
significant byte is memory byte 0, which is how the Khronos Data Format
Specification numbers the bits of ETC2 and EAC blocks (sections on ETC2 and on
EAC compressed texture image formats).

Register port
~~~~~~~~~~~~~

=======================  =====  ====  ==========================================
port                     width  dir   meaning
=======================  =====  ====  ==========================================
``reg_req``              1      in    an access is requested
``reg_ack``              1      out   the access is done
``reg_write``            1      in    1 for a write
``reg_addr``             4      in    register address
``reg_wdata``            32     in    write data
``reg_rdata``            32     out   read data, valid while ``reg_ack`` is high
=======================  =====  ====  ==========================================

Test access port and scan
~~~~~~~~~~~~~~~~~~~~~~~~~

=======================  =====  ====  ==========================================
port                     width  dir   meaning
=======================  =====  ====  ==========================================
``tck``                  1      in    test clock
``trst_n``               1      in    test reset, asynchronous
``tms``                  1      in    test mode select
``tdi``                  1      in    test data in
``tdo``                  1      out   test data out, changes on the falling edge
``scan_en``              1      in    shift enable of the 16 scan chains
``scan_in``              16     in    chain inputs
``scan_out``             16     out   chain outputs
=======================  =====  ====  ==========================================

``scan_en`` and ``scan_in`` must be held low in functional operation.

Transfers
---------

Every data interface is valid/ready. A transfer happens at a rising edge of
``clk`` at which valid and ready are both high. The sender holds valid and its
data until the transfer. Every output of the block is driven by a register.

A request taken at edge 0 that hits in every block, with no contention and
``tex_ready`` high, is on ``tex_*`` after edge 7, so the filter unit takes it
at edge 8. The hit latency is therefore 7 cycles. One beat is delivered for
every request, in request order.

Throughput
~~~~~~~~~~

The block reads at most one way of each tag array and one word of each bank
in a cycle. A request whose quads fall into different tag arrays and different
banks is served in one pass, so a stream of such hits runs at one request, or
8 texels, a clock. A request whose quads share a tag array or a bank takes one
pass for each quad, which gives 4 texels a clock. Quads that share a tag
array or a bank only through a block that both name are served in one pass.
A quad that needs two blocks
of one tag array, or two words of one bank, takes one pass for each of its
blocks. This happens when wrap or clamp joins blocks across an odd block
count.

=============================================  =====================
case                                           rate
=============================================  =====================
hits, quads in different tag arrays and banks  8 texels a clock
hits, quads sharing a tag array or a bank      4 texels a clock
fills, a return offered every clock            ``DECODERS``/4 blocks a clock
fills, every block new and read once           8/9 blocks a clock at most
=============================================  =====================

The fill rate is the fill path's capacity, measured while a return is offered
every clock and no pass reads the banks. When every block is new, each block
takes eight bank writes and at least one read, so a stream of new blocks is
limited by the banks to 8/(8+k) blocks a clock, where k is the number of bank
reads of each block.

A decoded block takes one word in each of the eight banks. Texel (x, y) of a
block is held in bank {y[1:0], x[1]}, so each word holds two texels of one
row. A pass reads exactly the bank words that its texels need, once each, and
hits write no bank.

Registers
---------

An access is four-phase. ``reg_req`` rises with ``reg_write``, ``reg_addr``
and ``reg_wdata`` stable, ``reg_ack`` rises when the access is done, then
``reg_req`` falls, then ``reg_ack`` falls. The next access may start once
``reg_ack`` is low. Every address is acknowledged.

=======  ==============  ======  ==============================================
address  name            access  fields
=======  ==============  ======  ==============================================
0        FORMAT          RW      bit 0: 0 for RGB8, 1 for RGBA8 (EAC alpha)
1        INVALIDATE      W       any write invalidates the cache; reads give 0
2        STATUS          R/W1C   bit 0 drain in progress, bit 1 BIST active,
                                 bit 2 BIST done, bit 3 stray return (sticky,
                                 write 1 to clear), bits 27:16 BIST fail flags
3 to 15  reserved        R       read 0, writes ignored
=======  ==============  ======  ==============================================

FORMAT bits 31:1 and the STATUS bits without a field read 0, and writes to
them are ignored.

A write to FORMAT or INVALIDATE stops the block taking requests, waits until
every request already taken has been delivered and every fetch has returned,
and then invalidates every slot. A FORMAT write changes the format at that
point. ``reg_ack`` rises after that, so the access ends once the new state is
in force. Requests taken before the write are decoded and delivered in the old
format. The BIST fail flags are ordered bank 0 to 7, then tag array 0 to 3.

FORMAT is held in the core clock domain. ``rst_n`` sets it to RGB8.
``reg_rst_n`` alone leaves it unchanged, except that a FORMAT write that the
core has already started completes.

A write to STATUS with bit 3 set clears the stray return bit. A write with bit
3 clear changes nothing, and no other STATUS bit is writable. A STATUS write
does not drain and is acknowledged like a read.

Reads and STATUS writes are acknowledged at once, also during a drain or a
BIST, so STATUS bits 0 and 1 can be watched. A FORMAT or INVALIDATE write
that arrives during a BIST is carried out after run is written as 0.

Stray returns
~~~~~~~~~~~~~

An id is pending from the allocation of its slot, which follows the miss, to
the end of its fill, when the last row of the decoded block has been written.
A return whose id is pending is taken as that id's fill. A return whose id is
not pending is taken, dropped and sets STATUS bit 3, which stays set until a
clearing write or ``rst_n``. Nothing else changes, so such a return seen in
mid-traffic has no effect on the requests around it.

Two cases look stray from the L1's side but are taken as fills, with no change
to the bit.

* A second return for an id whose first return's fill has not ended. With the
  fill path idle the fill ends 10 cycles after the first return's transfer, so
  a second return taken 1 to 9 cycles after the first is taken as the fill,
  and one taken 10 or more cycles after it sets the bit. When returns queue
  for the decoders the fill ends later and the first window grows with it.
* A return for an id that is allocated but whose fetch has not been
  transferred, for example one offered while ``l1_req_valid`` waits for
  ``l1_req_ready`` with that id. The allocation takes effect at the third
  edge after the request that misses is taken, so a return taken then or
  later is the fill and one taken earlier is stray. It is later when the
  request waits for a way or behind an earlier request's passes. The fetch
  that follows is still made, and its own return is then stray.

A clearing write and a stray return can meet. Since the write crosses into the
core clock domain, its clearing edge moves with the phase of ``reg_clk``, and
the outcome is given at the pins.

=====================================================  ==========================
stray return taken                                     bit after the write
=====================================================  ==========================
before ``reg_req`` of the clearing write rises         clear
after ``reg_ack`` of the clearing write rises          set
between the two                                        either
=====================================================  ==========================

``rst_n`` clears the bit. ``reg_rst_n`` alone leaves it as it is, except that a
clearing write that the core has already started completes without an
acknowledge, as a FORMAT write does.

Requests that meet
------------------

Each block has at most one slot, so it is fetched once however many requests
name it while it stays in the cache. When a block misses, its tag array's set
gives one of two ways to it. A way is free when no waiting request reads it
and its fetch is not outstanding. When both ways are free the one used less
recently is taken, and way 0 when neither has been used since the slots were
cleared (by ``rst_n``, an invalidate, a FORMAT write or BIST). After A and B are delivered from one set and A is
read again, a miss C in that set therefore replaces B, and a later A is not
fetched again.

The passes of one request look up their blocks in a fixed order, which
decides the way that each of two misses in one set takes. Quad 0's passes
come first, and a quad that takes one pass for each block looks up the block
of its lowest-numbered texel first.

=====================================================  ===============================================
case                                                   outcome
=====================================================  ===============================================
both quads name the same block                         one lookup, both quads served from one slot
both quads name the same level and the same texels     both quads carry the same texels
a block requested while its fetch is pending           no second fetch; the request waits for the fill
                                                       and is delivered in order
a block requested in several consecutive requests      one fetch
a set with both ways referenced or pending             the lookup waits until an older request has read
                                                       its data; it never waits on a younger one
a return for an id that is not pending                 taken and dropped, and sets STATUS bit 3
a stray return and a write clearing STATUS bit 3       see Stray returns
invalidate or format write during traffic              requests taken before it are delivered with the
                                                       old contents and format, later ones see the new
BIST started through the TAP during traffic            drains as for an invalidate, then runs; every
                                                       slot is invalid afterwards
a FORMAT or INVALIDATE write and a BIST start          served one after the other, in either order
=====================================================  ===============================================

Resets
------

Each reset acts on its own domain.

``rst_n``
    The pin is synchronized by two flops, so the core is in reset from the
    third ``clk`` edge after the pin falls to the third edge after it rises.
    The outputs below are low after the third edge following the fall, and
    ``req_ready`` rises after the third edge following the rise, not
    earlier. While the core is in reset,
    ``req_ready``, ``tex_valid``, ``l1_req_valid`` and ``l1_rsp_ready`` are low
    and no register access is acknowledged. An access that is pending then is
    carried out after the reset ends. After the reset every slot is invalid,
    FORMAT is RGB8 and the stray return bit is clear. The L1 side of the interface is reset by the same
    ``rst_n``, so nothing fetched before the reset returns after it.
    Requests taken before the reset are not delivered, so the address and
    filter units are reset by ``rst_n`` as well. A register access that the
    core completed before the reset is acknowledged after it and is not
    carried out again.

    The register side does not see ``rst_n``. An access that the core
    completes up to two ``reg_clk`` cycles before its reset takes effect can
    therefore be acknowledged while the core is in reset. Done crosses to the
    register side through two ``reg_clk`` flops, and ``reg_ack`` rises at the
    edge after it. An acknowledge that rises less than two ``reg_clk``
    periods after the core's reset ends therefore belongs to an access that
    the core completed before the reset, and that access is not carried out
    again.

``reg_rst_n``
    Clears the register side, so ``reg_ack`` is low. An access that the core
    has already started completes but is not acknowledged. The register side
    passes on no new access until the core reports that it is idle, so an
    access started in the first cycle after the reset is carried out and
    acknowledged.

``trst_n``
    Resets the TAP and its test-control register at once, even with ``tck``
    stopped. Test mode is cleared, and a running BIST stops, after which
    every slot is invalid. With no BIST running the core is not affected.

A reset pin must stay low for at least three rising edges of its clock, so
that the synchronized reset is asserted before the pin rises again. In the
first cycle after any reset ends the port behind it works normally.

Test access port
----------------

The TAP follows IEEE 1149.1 without a boundary register, so SAMPLE/PRELOAD
and EXTEST are absent. The instruction register is 4 bits wide and resets to
IDCODE. As the standard has it, the instruction changes on the falling edge of
``tck`` in Update-IR, and the test-mode bit and run change on the falling edge
in Update-DR. In Test-Logic-Reset the instruction returns to IDCODE and run to
0 on the falling edge.

===========  ==========  ======  ==================================================
instruction  code        DR      use
===========  ==========  ======  ==================================================
IDCODE       ``0001``    32      reads ``32'h2D7B_0001`` (version 2)
TEST_SETUP   ``0100``    1       test mode; an update takes effect only while
                                 ``rst_n`` is low, and a capture reads the bit
BIST         ``0101``    14      bit 0 run; capture gives bit 0 run, bit 1 done,
                                 bits 13:2 fail flags
BYPASS       ``1111``    1       bypass; every other code selects it too
===========  ==========  ======  ==================================================

Writing run as 1 makes the core drain as for an invalidate and then run March
C- ({w0} up{r0,w1} up{r1,w0} down{r0,w1} down{r1,w0} {r0}) on all twelve
macros in parallel at the core clock. Done is then set with one fail flag for
each macro. A bank holds 256 words and a tag array 32, and March C- reads and
writes each word five times, so a BIST started from an idle core makes 1,280
reads and 1,280 writes in each bank and 160 of each in each tag array, and no
other macro access until done. Run crosses into the core through a
synchronizer, so requests are taken at no more than the first five rising
``clk`` edges after the falling ``tck`` edge that writes run as 1. No request
is taken from the start of the drain until run is written as 0, and every slot
is invalid afterwards.

Writing run as 1 clears done and the fail flags. They then hold, also after
run is written as 0, until run is next written as 1 or ``rst_n``. A write of 1
while run is already 1 changes nothing. Every capture after the update that
writes run as 1, and every STATUS read whose ``reg_req`` rises after that
update, reads done and the flags as 0 until that BIST has ended.

As IEEE 1149.1 allows, ``tck`` may stop at 0 for any time in any controller
state. Done crosses to the TAP through two ``tck`` flops, so a capture reads
done as 1 with the flags when that BIST ended before the rising ``tck`` edge
that enters Select-DR-Scan, however long ``tck`` was stopped before it. A BIST
that ends just before that edge may show only at the next capture.

Two cases fall outside these rules. When ``rst_n`` clears the result after the
rising ``tck`` edge that enters Select-DR-Scan and before the capture, the
capture can read done as 1 with the flags already cleared. ``trst_n`` falling
within one ``clk`` period after the update that writes run as 1 can clear run
before the core has seen it, and the earlier BIST's done and flags then stay
readable.

Writing run as 0 ends the BIST, or aborts it. When run is written as 0, or
Test-Logic-Reset or ``trst_n`` acts, while the core is still draining for the
BIST, the drain completes, STATUS bit 0 stays 1 until it has, and then every
slot is cleared. No request is taken until then. Run is a TAP register, so it
survives ``rst_n``. If run is still 1 when ``rst_n`` ends, the BIST runs
again.

Test mode
~~~~~~~~~

In test mode the synchronized resets follow the reset pins directly, so
``rst_n`` low resets the core at the next ``clk`` edge and ``reg_rst_n`` high
lets register accesses complete. Everything else behaves as in functional
mode. Test mode is meant for scan, with ``scan_en`` driving every clock gate
and the chains described in the plan.

Pin order
---------

Every data interface is on the south edge in the neighbours' order. The
register port, TAP and scan are on the north edge.

The table lists each edge's pin groups from west to east. The order column
counts the pins of an edge from its west end, starting at 1. A bus is written
as ``name[msb:0]``, and its pins run from bit 0 upwards, left to right.

=====  ==========  =================================================================
edge   order       pins
=====  ==========  =================================================================
south  1 to 38     ``l1_req_valid``, ``l1_req_ready``, ``l1_req_id[7:0]``,
                   ``l1_req_level[3:0]``, ``l1_req_bx[11:0]``, ``l1_req_by[11:0]``
south  39 to 176   ``l1_rsp_valid``, ``l1_rsp_ready``, ``l1_rsp_id[7:0]``,
                   ``l1_rsp_data[127:0]``
south  177 to 237  ``req_quad_en[0]``, ``req_q0_level[3:0]``, ``req_q0_x0[13:0]``,
                   ``req_q0_x1[13:0]``, ``req_q0_y0[13:0]``, ``req_q0_y1[13:0]``
south  238 to 298  ``req_quad_en[1]``, ``req_q1_level[3:0]``, ``req_q1_x0[13:0]``,
                   ``req_q1_x1[13:0]``, ``req_q1_y0[13:0]``, ``req_q1_y1[13:0]``
south  299 to 300  ``req_valid``, ``req_ready``
south  301 to 304  ``tex_valid``, ``tex_ready``, ``tex_quad_en[1:0]``
south  305 to 560  ``tex_data[255:0]``
north  1 to 73     ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_write``,
                   ``reg_addr[3:0]``, ``reg_wdata[31:0]``, ``reg_ack``, ``reg_rdata[31:0]``
north  74 to 75    ``clk``, ``rst_n``
north  76 to 80    ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``
north  81 to 113   ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
=====  ==========  =================================================================

``clk`` and ``rst_n`` sit at the centre of the north edge, so that the clock
trunk reaches the north band and, over the bank row, the south band in the
same distance. ``make views`` writes the placed order of every pin, with its
layer and centre, to ``dobby_txd.pins`` and fails where it differs from this
table.
