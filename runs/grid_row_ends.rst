Power grid at row ends and macro edges (ir-grid-4)
==================================================

The grid of ``flow/pdn.tcl`` was rebuilt on a copy of the grt-2 database, with
its special wires and bump pins removed first, and the own IR estimate
(``flow/ir_final.tcl``) run on the result. The load is the one of ir-grid-3,
74.51 mW of logic and 36.00 mW of macros times 1.25, or 197.3 mA.

Row ends
--------

Rows beside a macro end at its halo, so their followpins are fed from one
side only. Measured on the M2 rails, the last via to a regular M5 strap stood
up to 5.21 um from the rail's end (VSS, rows right of bank 2) against 2.7 um
in the middle of a regular span. A one-sided end of length L drops as much as
a two-sided span of 2L, so every rail end more than half a pitch from its
last strap is worse than the rest of the grid.

The script now finds each macro side that faces rows, works out for each rail
how far the regular pattern leaves its end, and where that is more than half
a pitch adds a strap of that rail over the rows' last sites, only as tall as
those rows. This gives 14 straps at eight macro sides, 416 um of M5 in all.
pdngen draws each side's straps as one full-height command, and the script
then removes their vias and pads outside the rows, shrinks the M5 to the
vias that stay, and returns any M6 strap that pdngen had stretched towards
the removed part to its last via. pdngen silently drops a strap of a separate
command that comes within 0.144 um of another, twice the wide-wire spacing,
so the straps step past the regular pairs and are centred on M5 tracks. The
script stops if a strap is missing or lacks a via stack on any rail of its
rows::

   row-end VSS strap at x 73.104 um, right side of gen_bank\[2\].u_bank.u_ram: 83 via stacks on 83 rails, 9 vias to M6
   row-end VDD strap at x 60.624 um, left side of u_pipeline.u_tag.gen_array\[0\].u_array: 36 via stacks on 36 rails, 4 vias to M6

With the row-end straps alone VSS fell from 4.65% to 2.52%, and VDD from
4.45% to 3.22%, with the worst VDD nodes left on the row under the bank row::

   worst node of VDD at clkbuf_0_u_pipeline.u_pass_queue.read_clock VDD M1 112.3740 50.4900
   ir_drop_VDD 3.22% limit 3.00% FAIL

Macro edges
-----------

That row carries the clock roots (``clkbuf_0_clk``, the pass queue's read
clock buffers), more than three times the power per rail of the rows below
it, and its VDD rail is fed by M5 strap tips. The core's M5 straps stop one
spacing short of a macro, and the regular VDD M6 strap under the bank row
lies 0.039 um below the banks, so it gets no via and pdngen trims it away
under every bank. The VDD M5 straps there end 4.2 um above their last M6 strap. The same
holds under the four tag arrays.

The script now puts back an M6 strap of the lost rail below the other rail's
strap, at y = 50.624 um under the banks and 18.24 um under the tag arrays, kept
only along the macros (nine pieces, 137 um). It adds vias from M5 to M7 and no
M2 to M5 stacks. VDD then read 2.53%.

Results
-------

=========================================  =====  =====  ========  ========
grid on the grt-2 placement                VDD    VSS    M5        M2 to M5
                                                         straps    stacks
                                                         added
=========================================  =====  =====  ========  ========
M5 straps every 5.4 um (grt-2)             4.45%  4.65%  0         15,899
M5 straps every 2.7 um (ir-grid-3)         2.40%  2.49%  80        31,800
row-end straps                             3.22%  2.52%  14        16,682
ten of them and the macro-edge M6 straps   2.83%  2.52%  10        16,538
row-end and macro-edge M6 straps           2.53%  2.52%  14        16,682
=========================================  =====  =====  ========  ========

The ten straps of the fourth row leave out the pairs right of tag arrays 0
and 2. The stacks of the second row are counted as twice those of the first.

The final grid's worst nodes are in the middle of regular spans in the pair
channels, not at row ends::

   worst node of VDD at place4680 VDD M1 129.5460 64.5300
   ir_drop_VDD 2.53% limit 3.00% PASS
   worst node of VSS at _060215_ VSS M1 86.2920 91.8000
   ir_drop_VSS 2.52% limit 3.00% PASS

The 783 added stacks are 4.9% of the grid's, all at row ends beside macros.
The rows right of bank 0 and left of bank 7 read below 2.1% even without
their straps at this placement. Without the straps right of tag arrays 0 and
2, the rows right of tag array 0 read 2.83% at clock buffers::

   worst node of VDD at clkbuf_5_6_0_clk_regs VDD M1 70.2540 29.9700

The grid is drawn before placement, so the rule keeps the half-pitch reach
rather than one fitted to this placement. pdngen gave the same six PDN-0110
warnings as before, and ``check_power_grid`` found every shape of both nets
connected.

The grid has not been through placement, routing or the DRC and LVS decks, so
its effect on the M3 and M4 spacing markers beside the stacks is not known.
The script ran on the grt-2 copy only, not from the floorplan stage. The M6
rule was seen at the bottom edges of the banks and tag arrays, and no top
edge loses a strap in this floorplan.

From the floorplan stage
------------------------

The committed script was then run on the flow's ``2_scan.odb``, before
placement, as ``make`` runs it. It drew the same 14 row-end straps and nine
M6 pieces with the same six ``PDN-0110`` warnings, and the global placement
stage's own checks passed on the result::

   checks: macros legal, every supply pin connected

The grid-only estimate (``flow/ir.tcl``), which spreads an estimate of the
logic's power evenly over the rows, read about what it read on the old grid
(1.54% VDD and 1.44% VSS in ``placement_repair.rst``), since its hot spots
are at the tag arrays and the die's corner rather than at row ends::

   worst node VDD 10.80 mV, 1.54% of the supply, limit 2.4%, at u_pipeline.u_tag.gen_array\[1\].u_array (89.3440, 27.9840)
   worst node VSS 10.81 mV, 1.54% of the supply, limit 2.4%, at TAP_TAPCELL_ROW_516_3805 (151.9020, 141.4800)
