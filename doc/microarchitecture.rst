Microarchitecture
=================

This document fixes the unit boundaries of ``dobby_txd``, the signals between
units and the cycle on which each one is valid. The plan gives the reasons for
the structure, and the interface specification gives what is seen at the pins.

Conventions
-----------

Every unit runs on ``clk`` unless stated otherwise. Resets inside the core are
synchronous and active low, named ``rst_n`` at each unit, and come from the
core reset synchronizer. A cycle is named by the rising edge that ends it, so
"valid at edge 4" means the value is sampled by the edge numbered 4 of the hit
pipeline. Vectors that carry one field per bank, class or decoder are flattened
with the index as the major part: bank ``b`` of ``bank_read_slot`` is
``bank_read_slot[8*b +: 8]``.

Every output pin is driven by a register, apart from ``tdo``, which is
registered on the falling edge of ``tck`` as IEEE 1149.1 requires.

Shared definitions live in ``txd_pkg``.

Blocks, slots and banks
-----------------------

A block is named by its mip level and block coordinates (``level``, ``bx``,
``by``), where ``bx`` and ``by`` are bits 13:2 of the texel coordinates.

===================  ========================================================
item                 definition
===================  ========================================================
class                ``{by[0], bx[0]}``, which selects one of the four tag arrays
set                  ``bx[5:1] ^ by[5:1]``
tag                  ``{level, bx[11:1], by[11:6]}``, 21 bits
slot                 ``{class, set, way}``, 8 bits, also the L1 request id
bank of a texel      ``{y[1:0], x[1]}``
column in the word   ``x[0]``
bank word address    the slot
===================  ========================================================

A tag array word holds way 0 in bits 22:0 and way 1 in bits 45:23. Each way is
the 21-bit tag in its low bits and two spare bits written as zero.

A decoded texel is 32 bits, ``{A, B, G, R}`` with R in bits 7:0. A bank word
holds two texels of one block row, column ``2*half`` in bits 31:0 and column
``2*half + 1`` in bits 63:32.

Compressed block on the L1 return
---------------------------------

Byte lane ``k`` of ``l1_rsp_data`` (bits ``8*k+7:8*k``) carries byte ``k`` of
the block as it lies in memory. An RGB8 block is memory bytes 0 to 7, in bits
63:0, and bits 127:64 are ignored. An RGBA8 block is the EAC alpha block in
memory bytes 0 to 7 (bits 63:0) followed by the ETC2 colour block in bytes 8 to
15 (bits 127:64). Each 8-byte half is read as a 64-bit number with memory byte
0 as its most significant byte, as the Khronos Data Format Specification
numbers the bits of ETC2 and EAC blocks.

Hit pipeline
------------

=====  =====================================================================
edge   action
=====  =====================================================================
0      The request is registered.
1      The tag arrays take the set addresses of the pass being issued.
2      Tag compare, bypass and victim choice are registered. A miss's tag
       write is issued from this register and lands at edge 3.
3      Allocation. Slot states and references change, misses enter the miss
       FIFO, and the pass enters the queue or bypasses it.
4      The banks take the read addresses of the head pass.
5      First crossbar register.
6      Second crossbar register.
7      Output register.
=====  =====================================================================

While the lookup stage is stalled it presents its own set addresses to the tag
arrays again on every cycle. The tag word that it finally compares was
therefore read on the cycle before it moves on, and every allocation older than
that read is visible in the word or in the edge-2 and edge-3 registers.

Units
-----

``txd_pipeline``
    The hit path: ``txd_request``, ``txd_tag``, ``txd_slots``,
    ``txd_pass_queue``, ``txd_miss``, ``txd_crossbar`` and ``txd_output``.
    It owns the address unit, filter unit and L1 request pins.

``txd_fill``
    The return buffer, decoder dispatch, the ``DECODERS`` instances of
    ``txd_decoder`` and the row writes. It owns the L1 return pins.

``txd_bank``
    One per bank. It holds the ``fakeram_256x64`` macro, the BIST multiplexer
    in front of every macro input pin, and the arbiter in which a read wins
    over a row write.

``txd_regs``
    The four-phase register port and its crossing into the core.

``txd_control``
    The core-side register file (FORMAT), the drain sequence shared by
    invalidate, format write and BIST start, and the BIST active flop.

``txd_bist``
    March C- on all twelve macros in parallel.

``txd_tap``
    The IEEE 1149.1 controller with IDCODE, BYPASS, TEST_SETUP and BIST.

``txd_sync``, ``txd_reset_sync``, ``txd_clock_gate``, ``txd_buffer``
    Wrappers for the synchronizer, the reset synchronizer, the integrated
    clock gate (``ICGx1_ASAP7_75t_R``, ``scan_en`` on SE) and the kit buffer
    whose output pin is a case-analysis point.

Signals between units
---------------------

``txd_pipeline`` to and from the banks
  ==========================  ======  ==========================================
  signal                      width   meaning
  ==========================  ======  ==========================================
  ``bank_read_enable``        8       read bank b, sampled at edge 4
  ``bank_read_slot``          64      word address of each bank
  ``bank_read_data``          512     macro output, valid after the edge that
                                      sampled the read, registered at edge 5
  ==========================  ======  ==========================================

``txd_fill`` to and from the banks
  ==========================  ======  ==========================================
  signal                      width   meaning
  ==========================  ======  ==========================================
  ``bank_write_enable``       8       row write into bank b this cycle
  ``bank_write_slot``         64      word address of each bank
  ``bank_write_data``         512     two texels per bank
  ``bank_write_lost``         8       the bank was read this cycle, so the write
                                      did not happen; every decoder holds
  ==========================  ======  ==========================================

``txd_fill`` and ``txd_pipeline``
  ==========================  ======  ==========================================
  signal                      width   meaning
  ==========================  ======  ==========================================
  ``slot_pending``            256     slot state is pending; a return whose id is
                                      not pending is accepted and dropped
  ``fill_done``               1       the fourth row of ``fill_slot`` was written
                                      at this edge; the slot is valid from the
                                      next cycle
  ``fill_slot``               8       slot of the completed fill
  ==========================  ======  ==========================================

``txd_control`` and the data path
  ==========================  ======  ==========================================
  signal                      width   meaning
  ==========================  ======  ==========================================
  ``hold_requests``           1       ``req_ready`` stays low
  ``pipeline_idle``           1       no request held, nothing in the lookup
                                      stages, queue, miss FIFO, crossbar or
                                      output
  ``fill_idle``               1       return buffer empty and every decoder idle
  ``any_pending``             1       some slot is pending
  ``clear_slots``             1       one-cycle pulse: every slot invalid,
                                      references zero, LRU reset
  ``format``                  1       0 RGB8, 1 RGBA8; changes only while idle
  ``bist_active``             1       the BIST multiplexers select the BIST
                                      controller
  ==========================  ======  ==========================================

BIST to the macros
  The BIST controller broadcasts one operation to all eight banks
  (``bist_enable``, ``bist_write``, ``bist_address[7:0]``,
  ``bist_data[63:0]``) and one to all four tag arrays
  (``tag_bist_read_enable``, ``tag_bist_read_address[4:0]``,
  ``tag_bist_write_enable``, ``tag_bist_write_address[4:0]``,
  ``tag_bist_write_data[45:0]``; the write mask is all ones). It compares
  ``bank_read_data`` and ``tag_read_data[183:0]`` (array c in bits
  ``46*c +: 46``) directly, one fail flag per macro.

Module ports
------------

.. code-block:: systemverilog

   module txd_pipeline (
     input  logic         clk,
     input  logic         rst_n,
     input  logic         scan_en,
     input  logic         req_valid,
     output logic         req_ready,
     input  logic [1:0]   req_quad_en,
     input  logic [3:0]   req_q0_level,
     input  logic [13:0]  req_q0_x0, req_q0_x1, req_q0_y0, req_q0_y1,
     input  logic [3:0]   req_q1_level,
     input  logic [13:0]  req_q1_x0, req_q1_x1, req_q1_y0, req_q1_y1,
     output logic         tex_valid,
     input  logic         tex_ready,
     output logic [1:0]   tex_quad_en,
     output logic [255:0] tex_data,
     output logic         l1_req_valid,
     input  logic         l1_req_ready,
     output logic [7:0]   l1_req_id,
     output logic [3:0]   l1_req_level,
     output logic [11:0]  l1_req_bx, l1_req_by,
     output logic [7:0]   bank_read_enable,
     output logic [63:0]  bank_read_slot,
     input  logic [511:0] bank_read_data,
     input  logic         fill_done,
     input  logic [7:0]   fill_slot,
     output logic [255:0] slot_pending,
     input  logic         hold_requests,
     input  logic         clear_slots,
     output logic         pipeline_idle,
     output logic         any_pending,
     input  logic         bist_active,
     input  logic         tag_bist_read_enable,
     input  logic [4:0]   tag_bist_read_address,
     input  logic         tag_bist_write_enable,
     input  logic [4:0]   tag_bist_write_address,
     input  logic [45:0]  tag_bist_write_data,
     output logic [183:0] tag_read_data
   );

   module txd_fill #(parameter int DECODERS = txd_pkg::DECODERS) (
     input  logic         clk,
     input  logic         rst_n,
     input  logic         scan_en,
     input  logic         format,
     input  logic         l1_rsp_valid,
     output logic         l1_rsp_ready,
     input  logic [7:0]   l1_rsp_id,
     input  logic [127:0] l1_rsp_data,
     input  logic [255:0] slot_pending,
     output logic         fill_done,
     output logic [7:0]   fill_slot,
     output logic         fill_idle,
     output logic [7:0]   bank_write_enable,
     output logic [63:0]  bank_write_slot,
     output logic [511:0] bank_write_data,
     input  logic [7:0]   bank_write_lost
   );

   module txd_decoder (
     input  logic         clk,
     input  logic         rst_n,
     input  logic         scan_en,
     input  logic         stall,       // every register holds
     input  logic         start,       // only while ready and not stalled
     input  logic         format,
     input  logic [127:0] block,       // as on l1_rsp_data
     input  logic [7:0]   slot,
     output logic         ready,       // a new block may start; once every 4 cycles
     output logic         row_valid,   // rows 0 to 3 of a block on consecutive unstalled cycles
     output logic [1:0]   row,
     output logic [7:0]   row_slot,
     output logic [127:0] row_texels   // texel x in bits 32*x +: 32, {A, B, G, R}
   );

   module txd_bank (
     input  logic        clk,
     input  logic        read_enable,
     input  logic [7:0]  read_slot,
     input  logic        write_enable,
     input  logic [7:0]  write_slot,
     input  logic [63:0] write_data,
     output logic        write_lost,
     output logic [63:0] read_data,
     input  logic        bist_active,
     input  logic        bist_enable,
     input  logic        bist_write,
     input  logic [7:0]  bist_address,
     input  logic [63:0] bist_data
   );

   module txd_clock_gate (
     input  logic clk,
     input  logic enable,
     input  logic scan_en,
     output logic gated_clk
   );

Instance names
--------------

The top instantiates ``u_pipeline``, ``u_fill``, ``gen_bank[b].u_bank`` (the
macro inside is ``u_ram``), ``u_regs``, ``u_control``, ``u_bist`` and
``u_tap``. Inside ``txd_pipeline`` the tag arrays are
``u_tag.gen_array[c].u_array``, and inside ``txd_fill`` the decoders are
``gen_decoder[d].u_decoder``. The test-mode buffer is ``u_tap.u_test_mode_buffer``
and the BIST active buffer ``u_control.u_bist_active_buffer``, each a
``txd_buffer`` whose instance ``u_cell`` is ``BUFx2_ASAP7_75t_R`` with output
pin ``Y``.

Unit details
------------

The units were built with these choices, which the boundaries above leave
open.

=====================  ======================================================
unit                   choice
=====================  ======================================================
``txd_request``        a head register and one skid register, so that
                       ``req_ready`` comes from a register and one request a
                       clock is sustained; the pass split flags are computed
                       from the pins and registered at edge 0
``txd_tag``            the victim is chosen again every cycle from the
                       current slot states while allocation is stalled
``txd_miss``           four per-class queues of four entries, drained round
                       robin, since one pass can miss in all four classes at
                       once; fetches of different classes can leave out of
                       allocation order
``txd_pass_queue``     a ready bit per class in every entry, set by a
                       matching ``fill_done``; references are released one
                       cycle after the bank read
``txd_output``         five credits (``BEAT_CREDITS``): the output register
                       and four skid entries cover the five cycles from a
                       bank read to the return of its credit
``txd_fill``           four-entry return buffer; row writes are gathered in
                       a write register with a skid register behind it, so
                       a lost write is retried and the decoders see only a
                       registered stall
``txd_fill``           a stray return is reported one cycle after the north
                       register, as ``north_seen`` set and ``north_valid``
                       clear, so no second read of ``slot_pending`` joins the
                       pin register's path
``txd_control``        STATUS bit 3 is set by a stray return and cleared by
                       a STATUS write with bit 3 set; a set and a clear in
                       the same cycle leave the bit set
``txd_decoder``        latency 2: row 0 of a block started at edge 0 is on
                       the outputs after edge 2; a new block every 4 cycles
``txd_regs``           the core request is dropped at the acknowledge; a
                       completed access stays done across ``rst_n``; the
                       idle level is registered before its synchronizer
``txd_control``        the drain waits for the three idle inputs to hold for
                       four cycles in a row, which covers the two cycles by
                       which they lag ``hold_requests``
``txd_control``        the rising edge of the synchronized run bit clears
                       BIST done and the fail flags at once, before the
                       drain, so STATUS never shows the previous result
``txd_bist``           the tag arrays run on addresses 0 to 31 of the banks'
                       sequence; 2,564 core cycles from BIST active to done
``txd_tap``            the instruction, the test-mode bit and run change on
                       the falling ``tck`` edge; done is captured as 0 from
                       the update that sets run until the core's acknowledge
                       of run, raised six ``clk`` edges after the clear
                       and held while run is 1, has passed a ``tck``
                       synchronizer, so a stopped ``tck`` cannot keep it
                       masked; six edges exceed the 4 ns bound on both
                       crossings, so the acknowledge never overtakes the
                       cleared done
=====================  ======================================================

``pipeline_idle`` also requires ``req_ready`` to be low, because
``hold_requests`` acts through the registered ``req_ready`` one cycle later.
``txd_control`` therefore keeps ``hold_requests`` high for the whole drain.

