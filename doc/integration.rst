Integration
===========

``dobby_txd`` is hardened as one flat block, and the GPU places one instance
in each of its twelve shader cores, between the core's address unit, filter
unit and L1 texture cache. What is seen at the pins is specified in the
interface document, and this document gives what the chip needs beyond the
pins.

Every figure names the run that made it. The runs are recorded in ``runs/``.
Release 1.1 is a functional ECO on release 1.0's database, which adds STATUS
bit 3 (stray L1 return) and reads IDCODE ``32'h2D7B_0001``. It keeps release
1.0's pins, pin order, outline and the placement of every unchanged cell, so
everything below holds for both releases unless a figure says otherwise. It
is built at commit ``c91d06a`` (runs/eco_1_1.rst).

Release 1.2 has release 1.1's function and pins, clears the BIST result when
run is written as 1, updates the TAP's registers on the falling ``tck`` edge
and times ``scan_en`` in shift mode. Release 1.3 mends the TAP's view of BIST
done, which a stopped or slow ``tck`` could keep at 0 (runs/release_1_3.rst).
It is laid out anew by ``make signoff`` into ``build/flow/``, with the same
outline and pin order, and it is the release to integrate.

The figures come from release 1.3, the run r13-6 of ``make signoff`` and the
sign-off command's run in it (runs/release_1_3.rst).

Outline
-------

The block is a 3:2 rectangle with its long edges south and north, placed
unrotated. The data interfaces are on the south edge, and the register port,
TAP and scan are on the north edge. The east and west edges have no pins.

================================  ==========================================
item                              value
================================  ==========================================
die                               223.560 x 149.040 um (33,319 um2)
core                              219.240 x 144.720 um, inset 2.16 um on
                                  each side
rows and sites                    536 rows of 0.27 um, 4,060 sites of
                                  0.054 um
signal layers                     M2 to M7, cell pins on M1
supply layers                     M8 and M9 over the whole block
pin layer                         M5, every pin 0.024 um wide and 0.384 um
                                  deep from the die edge, on an M5 track
macros                            eight ``fakeram_256x64`` banks in a row
                                  across the middle, four
                                  ``fakeregfile_32x46`` tag arrays in the
                                  south band
================================  ==========================================

The layout abstract blocks every layer that the block uses over its whole
area, so the chip routes no signal across the block. The kit ships no layout
for either SRAM macro, so their cells in the block's GDS are empty.

==========  =====  ========================================================
edge        pins   interfaces, left to right
==========  =====  ========================================================
south       560    L1 request (38), L1 return (138), address unit quad 0
                   (61), quad 1 (61) and handshake (2), filter unit
                   handshake (4) and ``tex_data`` (256)
north       113    register port with ``reg_clk`` and ``reg_rst_n`` (73),
                   ``clk`` and ``rst_n`` at the centre (2), TAP (5) and
                   scan (33)
east, west  0
==========  =====  ========================================================

The south pins are spread evenly from 3.16 um inside the west corner to
3.16 um inside the east corner, about 0.38 um apart, with one empty position
between interface groups. On the north edge ``clk`` and ``rst_n`` stand
0.96 um either side of the centre, the register port ends 3.84 um left of
the centre and the TAP starts 3.84 um right of it, with pins about 1 um
apart.

Pin order
---------

The neighbours' pin order is given in the interface document. Its section
"Pin order" gives the order along each edge, and the port tables under
"Ports" give the width and direction of every bus. Buses run from bit 0 on
the left. The abutting address unit, filter unit and L1 port must place
their pins in the same order, so that no bus crosses another at the
boundary.

``make views`` writes the order as the database holds it to
``build/flow/views/dobby_txd.pins``, one line a pin with its name, edge,
order along the edge, layer and position. That file, not this document, is
the reference for the chip's pin placement.

Bumps and power grid
--------------------

The block has one supply, VDD at 0.7 V nominal (0.63 V at the slow corner), and
VSS. Power reaches the block from bumps over it. The bump sites lie on one
array of 50 um pitch, centred on the die, with VDD and VSS alternating in both
directions, so adjacent sites are 50 um apart. Each site takes a 16 um pad of
its rail. ``flow/bumps.py`` computes the sites from the die size and prints the
source points of the sign-off configuration's ``[power.sources]``.

On the fixed outline the array has 5 columns and 3 rows. Positions are pad
centres from the die's lower left corner.

=========  ======  ======  ======  ======  ======
row, y     11.78   61.78   111.78  161.78  211.78
=========  ======  ======  ======  ======  ======
124.52     VDD     VSS     VDD     VSS     VDD
74.52      VSS     VDD     VSS     VDD     VSS
24.52      VDD     VSS     VDD     VSS     VDD
=========  ======  ======  ======  ======  ======

======  =====  =============  ==============================================
rail    sites  source points  M8 and M9 straps
======  =====  =============  ==============================================
VDD     8      104            1.5 um wide on a 4 um pitch, centred on 4k um
                              from the die origin
VSS     7      96             1.5 um wide on a 4 um pitch, centred on
                              2 + 4k um
======  =====  =============  ==============================================

Each source point lies on an M9 strap of its rail under the pad, 2 um and
6 um either side of the pad's centre, so each site has 12 or 16 points. The
chip must put a bump of the named rail on every site.

Below M8 the grid has M7, M6 and M5 straps on a 5.4 um pitch, M1 and M2
rails, and M5 and M6 straps over every macro tied to its M4 supply stripes.

Static IR drop
--------------

The specification limits static IR drop to 3% of the supply on each rail at
1.25 times the heaviest load, and shares that limit between the levels of the
hierarchy, since their drops add. The heaviest load is parallel BIST, with
every macro at one access a clock (4 mW for each bank and 1 mW for each tag
array). The block's figures below are from its own grid alone, measured from
its bump sites, so the chip's package and bumps have what is left of the 3%.

=========================================  ======  ======  ======  ============
figure                                     VDD     VSS     limit   run
=========================================  ======  ======  ======  ============
own check, 1.25 times the heaviest load    2.67%   2.61%   3%      r13-6
the same at the heaviest load              2.14%   2.09%   2.4%    r13-6
sign-off command, workload power           1.72%   1.78%   2.4%    r13-6
share of the 3% taken by the block         89%     87%             r13-6
left for the chip at 1.25 times the load   0.33%   0.39%           r13-6
=========================================  ======  ======  ======  ============

The own check (``flow/ir_final.tcl``, run by ``make own-checks``) draws each
instance's power at its place, the macros at the figures above and the logic at
OpenSTA's typical-corner power with every input toggling at 0.2 a cycle, all
times 1.25. The figures at the heaviest load are those at 1.25 times divided by
1.25, since static drop is linear in current. The sign-off command's ``ir``
reads the power of the bench workload, which the power check puts at 105.9 mW
at TT (r13-6). At 0.7 V the chip's share at 1.25 times the load is 2.3
mV on VDD and 2.7 mV on VSS. The block takes most of the budget, so the chip's
bumps over it must add little drop.

Clocks
------

=============  ==========  ========  ==========================================
clock          frequency   period    source and use
=============  ==========  ========  ==========================================
``clk``        1.066 GHz   0.938 ns  the shader core's clock, an eighth of the
                                     LPDDR5X 8533 MT/s rate, shared with the
                                     address unit, filter unit and L1
``reg_clk``    250 MHz     4 ns      the register port's clock
``tck``        100 MHz     10 ns     the TAP's clock
=============  ==========  ========  ==========================================

The three clocks are asynchronous to each other, and the chip must declare
them so. ``clk`` must be synchronous with the neighbours' clock, since every
data interface is timed on it. The port budgets (375 ps for the address and
filter units, 470 ps for the L1) are counted from the mean clock arrival at
the block's port registers, so the chip balances the block's ``clk`` pin
against the neighbours with the latency that the timing models carry.

In shift mode ``clk`` and ``reg_clk`` are one tester clock on two pins, at up
to 100 MHz, with their edges together. Capture and BIST run ``clk`` at speed.

Resets
------

Each reset acts on its own domain, as the interface document's section
"Resets" states.

=============  =======  ================================  ======================
reset          clock    takes effect                      assertion
=============  =======  ================================  ======================
``rst_n``      clk      at the third rising edge,         at least 3 rising
                        through two synchronizer flops    edges of ``clk``
``reg_rst_n``  reg_clk  at the third rising edge,         at least 3 rising
                        through two synchronizer flops    edges of ``reg_clk``
``trst_n``     tck      at once, even with ``tck``        at power-up, while
                        stopped                           ``rst_n`` is low
=============  =======  ================================  ======================

At power-up all three are asserted with ``clk`` and ``reg_clk`` running. The
test-mode and BIST run bits power up unknown. They are cleared by ``trst_n``,
or by the TAP's Test-Logic-Reset state while ``rst_n`` is low, so one of the
two must happen before ``rst_n`` is released. ``trst_n`` is released with
``tms`` held high. ``rst_n`` and ``reg_rst_n`` may then be released in either
order. A register access started while the core is still in reset is carried
out once the core leaves it.

The address unit, the filter unit and the L1 port must be reset by the same
``rst_n``, because requests taken before the reset are not delivered and no
block fetched before it may return after it. Either of ``rst_n`` and
``reg_rst_n`` may be pulsed alone in operation.

Test mode and scan
------------------

Test mode is the TAP's TEST_SETUP bit. It can be written only while ``rst_n``
is low, so that the multiplexers it steers never switch under a running core.
In test mode the synchronized resets follow the reset pins directly, so the
tester drives the core's reset in capture.

The TAP's instructions and data registers are defined in the interface
document's section "Test access port". The table gives the ``tck`` cycles of
one scan from Run-Test/Idle back to Run-Test/Idle. Registers shift bit 0
first.

===========  ========  ========  ===============  =========  ================
instruction  code      DR bits   instruction      data scan  use
                                 scan
===========  ========  ========  ===============  =========  ================
IDCODE       ``0001``  32        10               37         identifies the
                                                             block, selected
                                                             after reset
TEST_SETUP   ``0100``  1         10               6          test mode
BIST         ``0101``  14        10               19         BIST run, done
                                                             and fail flags
BYPASS       ``1111``  1         10               6          every other code
===========  ========  ========  ===============  =========  ================

==  ===========================================================================
    step
==  ===========================================================================
1   Hold ``rst_n`` low with ``clk`` running. The TAP samples ``rst_n``
    through two ``tck`` flops, so it must be low at least three ``tck``
    cycles before the update of step 3.
2   Shift the instruction TEST_SETUP.
3   Shift a 1 into the data register and pass Update-DR. A later capture
    reads the bit back.
4   Park the TAP in Run-Test/Idle. Test-Logic-Reset while ``rst_n`` is low
    clears test mode, and so does ``trst_n``.
5   Shift with ``scan_en`` high, the tester clock on ``clk`` and ``reg_clk``,
    and the chains between ``scan_in[i]`` and ``scan_out[i]``.
6   Capture with ``scan_en`` low and at-speed pulses on ``clk``. The tester
    drives ``rst_n`` and ``reg_rst_n``.
==  ===========================================================================

Test mode is left by writing 0 through TEST_SETUP while ``rst_n`` is low, or
by ``trst_n``. ``scan_en`` and ``scan_in`` must be held low in functional
operation. Shift itself needs no test mode, because ``scan_en`` selects the
scan input of every flop and opens every clock gate. The scan shift
simulation holds both core resets low and the TAP in reset.

Scan chains
-----------

The chains are stitched after placement, so only the final netlist has them.
The order is written by the flow to ``build/flow/scan_chains.txt``, one line
a flop or lockup latch with its chain, position, kind, instance, gated branch
and clock. Each scan flop inverts the bit that it passes on and a lockup
latch does not, so a chain of odd length delivers its input inverted. The
TAP with its test-control register and the two reset synchronizers are not
on the chains.

=====================================  ======================  ==============
item                                   figure                  run
=====================================  ======================  ==============
chains                                 16                      r13-6
flops in each chain                    750 to 751 (0.13%)      r13-6
shift simulation of the final netlist  all 16 chains flushed,  r13-6
                                       812 bits each
flops on chains, not on chains         12,008 and 58           r13-6
gated branches                         102                     r13-6
lockup latches                         101                     r13-6
=====================================  ======================  ==============

A lockup latch (``DLLx1_ASAP7_75t_R``) stands wherever a chain passes from
one clock or gated branch to another. The counts are those of the stitching
stage of r13-1, whose placement r13-6 carries.

BIST
----

March C- runs on all twelve macros in parallel at the core clock, started and
read through the TAP. The core must be out of reset, with ``clk`` at speed
and ``scan_en`` low. The BIST data register is 14 bits. A capture gives
run in bit 0, done in bit 1 and the fail flags in bits 13:2, banks 0 to 7 in
bits 2 to 9 and tag arrays 0 to 3 in bits 10 to 13. A flag of 1 marks a
failing macro, and the flags read 0 until done is set. Writing run as 1
clears done and the flags, so no capture after the update of step 2 shows
the result of an earlier BIST.

==  ===========================================================================
    step
==  ===========================================================================
1   Shift the instruction BIST.
2   Shift the data register with bit 0 set and pass Update-DR. Run is set
    on the falling ``tck`` edge there. The block stops taking requests
    within five ``clk`` edges, waits until every request taken has been
    delivered and every L1 fetch has returned, and starts March C-.
3   Shift the data register again with bit 0 set, until the captured bit 1
    (done) is 1. Bits 13:2 then hold the fail flags.
4   Shift the data register with bit 0 clear. The block takes requests again,
    and every slot is invalid.
==  ===========================================================================

``tck`` may stop at 0 at any point of these steps. ``rst_n`` and ``trst_n``
must stay high from step 2 until the result has been read, because either
can otherwise leave a capture that mixes two results (see the interface
document, section "Test access port").

BIST took 2,670 core clocks from the update of step 2 to the capture that
showed done, against the specification's 10,000 (bench figure ``bist_cycles``,
r13-6, the same on the RTL and on the final netlist). The run had no traffic, and the figure includes the interval
between polls of step 3. The drain adds the time that the requests and fetches
in flight take. The same result can be read at the register port, in STATUS
(see "Registers" in the interface document). Writing run as 0 before done
aborts the BIST, and so do ``trst_n`` and Test-Logic-Reset. Run survives
``rst_n``, so a BIST with run still set starts again when ``rst_n`` ends.

Hand-off views
--------------

``make views`` writes the hand-off views of the final database into
``build/flow/views/``. It needs the final database, its SPEF and GDS, which
``make route`` builds from a clean checkout. For r13-6 the views took
13 minutes, beside a run of the sign-off command.

===============================  ============================================
file                             content
===============================  ============================================
``dobby_txd.gds``                the final layout, with empty SRAM macro cells
``dobby_txd.lef``                layout abstract, pins and blocked layers
``dobby_txd.v``                  final netlist, with scan chains, clock tree
                                 and the ECO's cells
``dobby_txd.spef``               parasitics of the final database, one file
                                 for every corner
``dobby_txd_MODE.sdc``           each mode's constraints as OpenSTA writes
                                 them, for MODE in func, shift, capture,
                                 bist and tap
``dobby_txd_MODE_SS.lib``        timing model of each mode at SS 0.63 V 100 C
``dobby_txd_MODE_TT.lib``        timing model of each mode at TT 0.7 V
``dobby_txd_MODE_FF.lib``        timing model of each mode at FF
``dobby_txd.pins``               pin order, with pin, edge, order, layer
                                 and position
===============================  ============================================

The kit has one set of extraction rules, so one SPEF serves every corner.

Timing models and their limits
------------------------------

Each model is OpenSTA's ``write_timing_model`` of one mode at one corner,
from that mode's written SDC and the final SPEF. The models give only the
boundary arcs. Every data port is registered next to its pin, so its arcs
start or end at a port register and pass no macro.

- The models keep the block's 5% on-chip variation derate, so the chip must
  not derate this cell again.
- The SDC's driving cells are left out of the models, so the chip's own
  drivers apply at the inputs.
- The crossings between the three clocks are bounded inside the block, to
  one destination period and to 4 ns for the static test-mode bit.
- Setup is signed off at SS, and hold at SS and FF. The TT models are
  given for typical timing, and no sign-off figure rests on them.

The SRAM macros have Liberty views at one typical corner only. Every corner
reads that view, with 10% derate instead of the cells' 5%. Every figure that
rests on a macro arc at SS or FF is therefore an estimate. That covers the
block's internal setup and hold slack on paths that start or end at a macro,
the hit path's tag and bank reads and the BIST compares. The worst setup and
hold paths of r13-6 (+6.3 ps at SS and +1.5 ps at FF) pass no macro,
so those two figures are not estimates, but the slack of every path through a
macro is. The IR figures rest on the specification's macro power, not on the
views.

Open misses
-----------

The block is not signed off. The sign-off command's run on release 1.3
(r13-6) ended SIGNOFF PASS, and the project's stitching check fails. The
miss stands in ``signoff/pending``.

==============================  =================================  ============
miss                            figure against the limit           run
==============================  =================================  ============
scan stitching wirelength       7.79% (43,371 um of 556,677 um)    r13-6
                                against 4%
==============================  =================================  ============

The stitching miss costs wire, not function, and the chains shift on the
final netlist.
