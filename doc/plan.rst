DOBBY-TXD plan
==============

``dobby_txd`` decodes ETC2 RGB8 and ETC2 RGBA8 EAC blocks and caches the
decoded 4x4 blocks for the texture filter of one shader core. The GPU has
twelve shader cores, each with one instance. The block is one flat level in
ASAP7 at 1.066 GHz, with about 73,000 placed cells, eight 256x64 data banks
(``fakeram_256x64``) and four 32x46 tag arrays (``fakeregfile_32x46``). The
ports and everything seen at them are given in the interface document, and the
unit boundaries in the microarchitecture document.

The ETC2 and EAC decode rules are those of the Khronos Data Format
Specification (sections on ETC2 and on EAC compressed texture image formats)
and of the OpenGL ES 3.0 specification (annex on ETC2/EAC compressed texture
image formats).

The block is not partitioned. The hit path (tag arrays, banks, crossbar)
would cross any partition boundary that could be drawn, and the whole design
routes flat.

Data flow
---------

The address unit sends one request a clock with up to two quads, one for
each of two mip levels. The request stage splits it into passes. A pass reads
at most one way of each of the four tag arrays and at most one word of each of
the eight banks, so the passes of a request never collide with each other.
The lookup finds or allocates a slot for each block, misses go to the L1, and
the pass waits in an in-order queue until all of its slots are valid. It then
reads the banks, the crossbar sorts the bank words into the channel-major
output order, and the output stage assembles one beat for each request.

Returned blocks are handed to ``DECODERS`` decoders. Each decoder writes one
row of four texels (two bank words) a clock, and after the fourth row the slot
is valid.

======================  ==========================  ============================
unit                    module                      job
======================  ==========================  ============================
request                 ``txd_request``             input register, pass split
tag lookup              ``txd_tag``                 four tag arrays, compare,
                                                    bypass, LRU, victim choice
slot state              ``txd_slots``               256 slots, state and
                                                    reference count
miss-merge queue        ``txd_pass_queue``          32 passes in request order
miss request            ``txd_miss``                16-entry fetch FIFO
decoders                ``txd_decoder``             one block in 4 clocks
fill control            ``txd_fill``                return buffer, dispatch,
                                                    row writes
banks                   ``txd_bank``                macro, BIST multiplexer,
                                                    arbiter
crossbar and output     ``txd_crossbar``,           512 bank bits to 256 output
                        ``txd_output``              bits, skid buffer
register port           ``txd_regs``                four-phase port and its
                                                    crossing
control                 ``txd_control``             FORMAT, drain sequence, BIST
                                                    active
BIST                    ``txd_bist``                March C- on twelve macros
TAP                     ``txd_tap``                 IEEE 1149.1 controller
======================  ==========================  ============================

Slots and banks
---------------

A slot is ``{class, set, way}``. The class is the block's coordinate parity
``{by[0], bx[0]}``, so the up to four blocks of an ordinary quad fall into
four different tag arrays. The set is ``bx[5:1] ^ by[5:1]``, which spreads the
blocks of a row and of a column over different sets. The tag is the rest of
the block's name, ``{level, bx[11:1], by[11:6]}``, 21 bits. Each tag array
word holds both ways of a set.

Bank ``{row, half}`` holds, at the slot's address, the two texels of row
``row`` and columns ``2*half`` and ``2*half + 1`` of that slot's block. A texel
(x, y) is therefore in bank ``{y[1:0], x[1]}``, and a bilinear quad that lies
inside one block needs two or four banks.

Hit pipeline
------------

=====  =====================================================================
edge   action
=====  =====================================================================
0      The request is registered.
1      The tag arrays take the set addresses.
2      Tag compare, bypass and victim choice are registered. A miss's tag
       write is issued from this register and lands at edge 3.
3      Allocation. The pass enters the queue, or bypasses it when the queue
       is empty, its slots are valid and a skid-buffer entry is free.
4      The banks take the head pass's addresses.
5, 6   Crossbar stages.
7      Output register.
=====  =====================================================================

A hit with no contention is therefore delivered 7 cycles after its request is
registered. The macros' 218 ps clock-to-output (240 ps with the 10% derate of a
typical-only view) and 50 ps setup fit one stage each, so no stage has to be
added for distance.

Misses and fills
----------------

A lookup that misses allocates a way at once. The tag is written, the slot
becomes pending and the block goes to the miss FIFO. A later lookup of the
same block hits the pending slot, which folds repeated misses into one fetch.
Each pass holds a reference on each of its slots from allocation until its
bank read. A way can be a victim only with no reference and not pending, and
the least recently used way is preferred. Allocation is in request order, so
an allocation that finds no free way waits until older passes read and
release, and never waits on a younger pass.

Returns enter a return buffer as deep as the path from the pins to the
decoders, and ``l1_rsp_ready`` follows its free entries. The fill control
hands each return to a free decoder. All decoders stall together and start in
different cycles, so running decoders always write different rows. A hit read
wins a bank over a row write, and a lost row write stalls every decoder.

Stalls and bypasses
-------------------

These are all the stalls and bypasses of the pipeline. The protocol models
cover exactly these.

Stalls:

- the request stage holds ``req_ready`` low while it issues a request's
  passes,
- allocation holds the lookup stages for no free way, a full miss FIFO or a
  full queue, and meanwhile the lookup stage reads the tag arrays again every
  cycle with its own address,
- the queue head waits for its slots to be valid and for a free skid-buffer
  entry,
- a lost row write stalls every decoder,
- a decoder starts only in an unstalled cycle, and at most one starts a
  cycle, so no two decoders ever write the same row (this is how the rule
  that a decoder starts only when no decoder writes row 0 is built, since
  read literally with a decoder latency of two it would halve the fill rate),
- ``l1_rsp_ready`` follows the return buffer's free entries.

Bypasses:

- a lookup compares its blocks with the allocations in the edge-2 and edge-3
  registers and takes them as pending hits,
- a hit on a way that an older allocation is replacing counts as a miss,
- the victim choice skips every way that a pass in the edge-2 or edge-3
  register hit or took, since their references are not counted yet,
- the empty-queue bypass at edge 3, which also needs a free skid-buffer entry.

Invalidate, format and BIST start
---------------------------------

Each stops accepting requests, waits until every accepted request has been
delivered and every fill has returned, then clears every slot. A format write
changes the format at that point. BIST then runs, and afterwards every slot
stays invalid.

Resets
------

Each reset acts on its own domain, as the interface document states. Logic
resets are synchronous, from one synchronizer for each of ``clk`` and
``reg_clk``. In test mode the synchronized resets follow the reset pins, so
capture controls them directly. The synchronizers are not on the scan chains.
``trst_n`` resets the TAP and its test-control register asynchronously.

Test
----

Every flip-flop is a scan flip-flop on one of 16 chains, stitched after global
placement, with lengths within 1% of each other. The TAP and its
test-control register, which hold the test setup, and the reset synchronizers
are not on the chains. Each chain takes the flops of one gated branch
consecutively (branches in placement order, flops inside a branch by
placement), and a lockup latch (``DLLx1_ASAP7_75t_R``) is placed wherever a
chain passes from one clock or gated branch to another, so the number of
latches is bounded by the number of branches. Clock gates are
``ICGx1_ASAP7_75t_R`` behind the ``txd_clock_gate`` wrapper, with ``scan_en``
on SE.

The TAP has no boundary register. Its instructions are BYPASS, IDCODE,
TEST_SETUP (test mode) and BIST. The test-mode bit is written only while
``rst_n`` is asserted and is a static crossing. It leaves the TAP through an
instantiated buffer whose output pin is its case-analysis point. The BIST run
bit crosses to the core through a synchronizer. The core drains as for an
invalidate, then sets a core-clock flop, BIST active, which drives the twelve
BIST multiplexer selects, and clears it after the last BIST access or on an
abort. That flop's output buffer is the case-analysis point of the bist mode.
BIST done and the core's acknowledge of the run bit cross back to the TAP
through synchronizers. The TAP reads done as 0 from the update that sets run
until the acknowledge has arrived, which holds however long ``tck`` stops.

March C- runs on all twelve macros in parallel at the core clock. It makes ten
accesses to each word, so the 256-word banks take 2,560 accesses, about 2,600
clocks with the drain and the pipeline, against the limit of 10,000. The BIST
multiplexer is the last gate before each macro input pin, and the compare reads
the macro output directly. The kit's behavioural models OR each write into the
old word and the tag array's ignores its mask, so every simulation uses the
project's own models of both macros, with the kit's pins.

Clocks, modes and constraints
-----------------------------

=======  ======  ========  =====  ==========================================
mode     clk     reg_clk   tck    case analysis
=======  ======  ========  =====  ==========================================
func     0.938   4         10     scan_en 0, test mode 0, BIST active 0
shift    10      10        10     test mode 1; scan_en free
capture  0.938   4         10     scan_en 0, test mode 1
bist     0.938   4         10     scan_en 0, BIST active 1
tap      0.938   4         10     scan_en 0, test mode 0; TAP and BIST free
=======  ======  ========  =====  ==========================================

The core clock is an eighth of the LPDDR5X 8533 MT/s rate, so the L1 return
stays synchronous. Setup uncertainty is 3% of each period (28 ps on ``clk``)
and hold uncertainty 8 ps, with 5% OCV at SS 0.63 V 100 C and at FF. The
macros have only a typical Liberty view and are derated by 10%. In shift mode
``clk`` and ``reg_clk`` are one tester clock on two pins, timed together.
``scan_en`` is free in shift mode, so its paths to every scan enable are timed
against the shift clock with the 4.5 ns scan budget. Its one path into the
``tck`` domain, the enable of the TAP's data register clock gate, is held at 1
in shift mode, since TCK is held while the chains shift.

The port budgets are the external delays of the neighbours, counted from the
mean clock arrival at the port registers.

=========================  ======  ==================================
interface                  budget  internal time left on ``clk``
=========================  ======  ==================================
address and filter units   375 ps  535 ps after uncertainty
L1 request and return      470 ps  440 ps after uncertainty
register port              2 ns    on ``reg_clk``
TAP and scan               4.5 ns  on ``tck`` or the shift clock
=========================  ======  ==================================

Every port is registered next to its pin, so the internal time covers one
flop and the wire to the pin. The crossings between the three clocks keep a
bound of one destination period (``set_max_delay -ignore_clock_latency`` with
``set_false_path -hold``), and the static test-mode bit 4 ns.

The flow repairs every mode from one constraint file in which scan enable,
test mode and BIST active are free. In shift mode ``clk`` and ``reg_clk`` are
one tester clock, so the register port's crossings and the scan inputs are
hold paths there. The flow's file therefore checks them against the same edge
(``set_min_delay 0`` between the two clocks, and a zero minimum input delay on
``scan_in``) instead of leaving them without a hold check.

Floorplan
---------

The die is a 3:2 rectangle with the long edges south and north, sized for
52% utilization of cells and macros over the core. The twelve macros take
8 x 16.72 x 42 + 4 x 6.08 x 16.8 = 6,026 um2. The first estimate of 52,000
cells at about 0.13 um2 each added about 6,800 um2, so 12,800 um2 at 52%
needed a core of 24,600 um2, about 192 x 128 um. The measured size under
Sizing replaced the estimate.

The first full pass held 16,441.9 um2 of cells and macros at global route.
At 52% and 3:2, with the 2.16 um core margin and the core snapped to rows and
sites, that gives the die outline frozen with the RTL, 223.560 x 149.040 um
(core 219.240 x 144.720 um).

All data interfaces are on the south edge, left to right: L1 request and
return, address unit (quad 0, quad 1, handshake), filter unit (handshake, then
``tex_data`` in bit order, channel-major). Register port, TAP and scan are on
the north edge.

The eight banks form a row of four mirrored pairs across the middle of the
die. The macros' pins are on their left edges, so the left macro of each pair
is mirrored and the two face a shared vertical channel that holds the bank
wrappers, BIST multiplexers and bank input registers. The crossbar is split
into four channel slices (R, G, B, A), each under its quarter of the
``tex_data`` pins, south of the banks, and each takes its channel's bytes from
all eight banks. The tag arrays, request stage, slot state and queue sit south
near the request pins. The decoders and the fill control sit north of the
banks and write down into the pair channels. The L1 return is registered once
at the south edge and once in the north band, and crosses the bank row on M5
to M7 over the macros. BIST and TAP are in the north band. Signals route on M1
to M7.

Power
-----

M8 and M9 carry power from bumps over the block. The bumps lie on one array
of 50 um pitch, VDD and VSS alternating, so adjacent bumps are 50 um apart and
each rail has half of the sites. The grid is M1 and M2 rails, M5 and M6
straps, M7, and wide M8 and M9 straps, with M5 straps over every macro tied to
its M4 supply stripes.

Rows that end at a macro are fed from one side only. Where a rail's last
regular M5 strap stands more than half a pitch (2.7 um) from the end of such
rows, a short M5 strap of that rail is added over their last sites, only as
tall as the rows. The regular M6 strap that would pass just below a macro's
bottom edge gets no via there and is trimmed away, so an M6 strap of that
rail is put back below the other rail's strap, along the macro only.

The static IR limit is 3% of the supply at 1.25 times the heaviest load,
which is 2.4% at the heaviest load because static drop is linear in current.
The heaviest load is parallel BIST, with every macro accessed each clock: 4 mW
for each bank and 1 mW for each tag array, 36 mW of macro power, which bounds
full-rate hits and full-rate fills. The bank row is the densest load, 32 mW
over about 5,600 um2, or 5.7 W/mm2. A grid fed from a 50 um array over 16 um
pads reads about 1.3% at 1.6 W/mm2, which would predict 4.6% over the bank
row. The straps over the row are therefore sized for at least twice that
conductance, and a grid-only IR run with the real bumps, the macros' currents
and an estimate of the logic proves the grid before placement. If it cannot,
the bank pairs are spread apart before anything else is placed.

Sizing
------

The decoder count ``DECODERS`` is 3 or 4. Five is not used, because one block
a clock is both the L1 return rate and the banks' full write bandwidth. The
first placed count chose between 3 and 4, whichever came nearer the estimate
of 52,000 cells. With four decoders 64,554 cells were placed (place-1), so
``DECODERS`` is 3.

With three decoders the design synthesizes to 61,822 cells and 12,078 flops,
macros excluded (synth-flat-1, the flow's flat synthesis, which repeats the
count of drt-6). The final database of drt-6 holds 72,674 logic cells. The
placed total is the synthesized netlist after scan replacement, which swaps
each flop for its scan twin, with the lockup latches, the clock tree, hold
buffers and repair buffers added. The repair at global route alone added 1,979
cells in drt-6.

The cells and flops of each unit below, macros excluded, come from a synthesis
with the hierarchy kept (synth-hier-1, ``make synth SYNTH_HIERARCHICAL=1
SYNTH_MINIMUM_KEEP_SIZE=0`` at commit ``b88f2fc``, RTL of ``4a7d46a``), beside
the first estimate of each unit. Kept apart, the units cannot be optimized
across their boundaries, so that run has 6,989 cells and 713 flops more than
the flat synthesis. Clock gates are counted as cells.

===============================  ========  ======  ======
unit                             estimate  cells   flops
===============================  ========  ======  ======
request                          1,500     1,487   270
tag lookup                       3,000     5,200   606
slot state                       8,500     15,047  2,048
miss-merge queue                 5,000     8,191   3,347
miss request                     1,000     1,638   497
decoders (3)                     15,000    13,415  1,605
fill control                     1,500     7,010   1,932
banks (8)                        2,500     1,472   0
crossbar and output              5,000     13,833  2,237
register port and control        500       426     138
BIST                             2,500     780     44
TAP                              600       282     63
reset synchronizers, top level             30      4
total, synth-hier-1              46,600    68,811  12,791
total, synth-flat-1                        61,822  12,078
placed, drt-6                    52,000    72,674
===============================  ========  ======  ======

The estimate assumed about 7,000 flops and budgeted 6,000 to 9,000 physical
cells from that count. Four units hold more flops than that between them, 9,564
in synth-hier-1. The slot state has a 2-bit state and a 6-bit reference count
for each of its 256 slots, 2,048 flops, and each slot compares three slot
numbers a cycle and counts up and down, which nearly doubles that unit. The
miss-merge queue holds 32 entries of up to 96 bits. The crossbar and output
hold two crossbar register stages, the output register and a four-beat skid
buffer of 256-bit beats. The fill control holds the return buffer, the L1
return's registers at the pins and in the north band, and each row's write and
skid registers. Each of these flops brings its enable multiplexer, and at
placement its scan twin, clock tree load and hold buffers, so the physical
cells came to 10,852 in drt-6.

Targets
-------

=============================================  ============================
target                                         limit
=============================================  ============================
setup and hold, every mode, SS and FF, OCV     no negative slack
SLVT share of cells                            at most 28%
static IR drop, each rail                      2.4% at the heaviest load
scan chain lengths                             within 1% of each other
scan stitching wirelength                      at most 4% of signal wiring
BIST time                                      at most 10,000 core clocks
hit throughput                                 8 texels a clock
conflict throughput                            4 texels a clock
fill rate                                      ``DECODERS``/4 blocks a clock
hit latency                                    7 cycles
=============================================  ============================
