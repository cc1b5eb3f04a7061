Placement with every mode live
==============================

Run place-1 missed by 155.9 ps in capture and tap mode on the BIST active
select tree (see the record of the first placement). The placement stages had
read the func constraints, in which the BIST active buffer's output is held at
0 by case analysis, so timing-driven placement and repair saw the tree as a
constant and only fixed its slew.

Run place-2 reads ``constraints/flow.sdc`` in global placement and in the
repair before detailed placement. That file has the same clocks, budgets and
crossings as the sign-off modes, but no case analysis on ``scan_en``, the
test-mode bit or BIST active, so every mode's paths are timed at once. The two
case-analysis buffers are kept from repair with ``set_dont_touch``.
``scan_en`` cannot be left wholly free. With it timed at the core clock the
first trial showed every SE pin at -2,030 ps on 11,025 endpoints, and repair
worked on it for minutes, although no sign-off mode times ``scan_en`` at the
core clock. The flow file bounds it by 5.2 ns, the 10 ns shift clock less its
4.5 ns budget and 0.3 ns uncertainty. ``DECODERS`` was 3 for this run.

The gain came from global placement reading the new file. The
``repair_timing -setup`` with a 20 ps margin that detailed placement now runs
found no violation (RSZ-0098) and is kept as a safeguard.

On the same three-decoder RTL the old flow gave -516.9 ps after global
placement and -121.3 ps after detailed placement in capture and tap, so the
change of decoder count did not close the path.

=======  ====================  ====================
mode     place-1 WNS / TNS     place-2 WNS / TNS
=======  ====================  ====================
func     -9.1 / -22.4 ps       +26.8 / 0
shift    +38.8 / 0             +32.7 / 0
capture  -155.9 / -1,944 ps    +26.8 / 0
bist     -9.1 / -22.4 ps       +26.8 / 0
tap      -155.9 / -1,944 ps    +26.8 / 0
=======  ====================  ====================

Hold at the slow corner stayed at +12.0 ps. The BIST select path now has
+124.3 ps in capture. The worst path of place-2 is an input, which pops the
miss FIFO directly instead of through a register at the pin::

   func     5_detail_place setup WNS     26.8 TNS        0.0  hold WNS    12.0 TNS       0.0  worst l1_req_ready -> u_pipeline.u_miss.gen_class[2].count[0]$_SDFFE_PN0P_

==============================  ==============  ==============
figure                          place-1         place-2
==============================  ==============  ==============
synthesized cells               66,054          61,614
placed cells, no taps           64,554          61,378
placed cell area                9,892 um2       9,414 um2
die                             219.942 x       215.892 x
                                146.610 um      143.910 um
global-route overflow           0               0
total wirelength estimate       621,505 um      592,466 um
SLVT share of synthesized       14.8%           18.7%
SLVT share of placed cells      not counted     14.0%
==============================  ==============  ==============

The grid-only IR run on the die of place-2 (ir-grid-2), with 47.4 mW of
estimated logic and 36 mW of macros, gave::

   worst node VDD 10.75 mV, 1.54% of the supply, limit 2.4%, at u_pipeline.u_tag.gen_array\[1\].u_array (89.3440, 27.9840)
   worst node VSS 10.11 mV, 1.44% of the supply, limit 2.4%, at TAP_TAPCELL_ROW_516_3805 (151.9020, 141.4800)

These figures use ideal clocks and placement parasitics. The clock tree,
hold repair at the fast corner, routing and sign-off timing have not run, and
the 20 ps setup margin is what the tree and routing are expected to take
back.
