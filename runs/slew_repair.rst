Slew repair at its cause (drt-7, drt-8)
=======================================

Cause
-----

signoff-drt6 left 14 pins over the 320 ps slew limit at SS, 8 at TT and 45
at FF, worst 355 ps. More misses at the fast corner than at the slow one
pointed at the limits rather than the slews. The kit's SIMPLE Liberty group
(NAND, NOR, XOR and the like) gives its input pins a default limit of
4,000 ps at SS and TT and 320 ps only at FF, where every other group gives
320 ps at every corner::

   asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz   default_max_transition : 4000;
   asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz   default_max_transition : 320;

The flow's repair reads SS, so it held those inputs to 4,000 ps, while
sign-off held the same pins to 320 ps at FF. The ECO's report of drt-6 named
such pins, for example ``_072581_/A``, the input of an XNOR2 at 338.6 ps.
The second cause was the margin. Global-route parasitics read the slews of
long nets low, and repair at a 10% margin left pins that extraction then put
over the limit, up to 11% at SS.

Fix
---

The flow's SDC holds every pin to 320 ps (``set_max_transition 320
[current_design]``), so repair sees the limit that sign-off applies at FF at
every corner. ``repair_design`` runs with 20% slew and capacitance margins
after placement and after the first repair at global route, and once more
after the second timing repair. The ECO stage reroutes what its threshold
voltage swaps leave, by default.

Repair against extraction
-------------------------

The worst input pins of the drt-7 final database at SS and at FF, with the
slew that each stage's repair saw (placement and global-route estimates) and
the slew on the extracted parasitics of the final database, in ps.
``scripts/slew_compare.tcl`` wrote every figure. A ``_0620xx_`` pin is one
load of the same long net.

.. list-table::
   :header-rows: 1

   * - pin
     - placement SS
     - placement FF
     - global route SS
     - global route FF
     - extracted SS
     - extracted TT
     - extracted FF
   * - ``place4507/A``
     - 108.9
     - 66.8
     - 234.7
     - 154.2
     - 307.2
     - 239.0
     - 206.4
   * - ``_062032_/A2``
     - 118.1
     - 95.0
     - 233.4
     - 235.9
     - 296.7
     - 296.8
     - 310.3
   * - ``_062028_/A2``
     - 117.8
     - 94.6
     - 233.1
     - 235.5
     - 296.7
     - 296.7
     - 310.3
   * - ``_062034_/A2``
     - 118.0
     - 94.9
     - 233.4
     - 236.0
     - 296.5
     - 296.4
     - 310.0
   * - ``_062003_/A2``
     - 118.1
     - 95.0
     - 233.8
     - 236.4
     - 295.9
     - 295.8
     - 309.3
   * - ``_062001_/A2``
     - 116.5
     - 92.8
     - 234.0
     - 236.6
     - 295.3
     - 295.2
     - 308.7
   * - ``_062024_/A2``
     - 116.5
     - 92.8
     - 234.0
     - 236.7
     - 295.3
     - 295.2
     - 308.6
   * - ``_063730_/A1``
     - 115.0
     - 58.6
     - 247.8
     - 128.0
     - 297.7
     - 203.0
     - 154.8
   * - ``_062214_/B2``
     - 96.8
     - 49.5
     - 245.9
     - 124.3
     - 296.1
     - 200.6
     - 151.5
   * - ``_062107_/A2``
     - 117.0
     - 93.5
     - 231.8
     - 234.0
     - 290.8
     - 290.3
     - 303.3

Repair at global route brought every pin under 256 ps, 80% of the limit, and
extraction added 24% to 31% to those slews. The long net's loads read the
same at SS and FF at global route, since their slew is the wire's, and 5% to
6% more at FF than at SS once extracted. The 20% margin therefore still
covers the extracted figures, with about 3% to spare at FF.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - pins over at SS, TT, FF
     - worst slew SS, TT, FF (ps)
     - capacitance
   * - signoff-drt6
     - 14, 8, 45
     - 355
     - pass
   * - signoff-drt7-electrical
     - 0, 0, 0
     - 307.2, 296.8, 310.3
     - pass, worst 15.06 of 23.04 fF
   * - signoff-drt8 (release 1.0)
     - 0, 0, 0
     - 302.3, 293.2, 290.0
     - pass, worst 13.39 of 23.04 fF

On drt-8 the worst data pins read 241 to 256 ps at global route and 274 to
289 ps at SS once extracted. The worst pin of all is the input of the root
buffer under one pass queue entry's clock gate, 302.3 ps at SS, on a clock
net, which the clock tree stage builds and ``repair_design`` leaves alone.

On drt-7 the ECO found nothing to repair::

   eco: 0 slew and capacitance violations
   eco: nothing left to repair by rerouting

What was not checked
--------------------

The drt-6 database was not rebuilt, so its slews at placement and global
route were not measured. The comparison above is on drt-7, whose flow
carries the fix. The margin left at FF is small, so a layout with longer
nets could need the ECO's reroute.
