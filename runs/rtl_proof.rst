RTL proof of every register (rtl-synth-1, rtl-synth-2, rtl-nordff-1, rtl-nordff-2)
==================================================================================

Cause
-----

The sign-off command's ``rtl`` check proved the drt-6 final netlist equal to
the RTL register by register, except for 231 of 39,953 compare points that
rested on random runs. The configuration listed two groups of registers under
``[[retimed]]``. The first named registers that Yosys folds into the read
port that they address. The second named registers by the port nets that
carry them, with wide patterns such as ``u_pipeline.u_pass_queue.entry*``,
which put whole structures on random runs.

The four runs below each ran ``signoff run --only rtl`` on a database written
from the synthesized netlist alone, with a copy of the configuration pointing
at it. That is enough for this check, which compares the netlist's logic and
not its layout.

.. list-table::
   :header-rows: 1

   * - run
     - synthesis
     - ``[[retimed]]``
     - points on random cycles
     - result
   * - rtl-synth-1
     - as drt-6
     - both groups
     - 166 of 39,866
     - pass
   * - rtl-synth-2
     - as drt-6
     - the first group only
     - 230 of 39,947
     - pass
   * - rtl-nordff-1
     - ``-nordff``
     - none
     - 45 listed in ``points.txt``
     - fail, 5 registers without a partner
   * - rtl-nordff-2
     - ``-nordff``
     - bit 0 of texel 0's bank number
     - 40 of 39,992
     - pass

Findings
--------

The second group was not needed. Flattening already names every register
after its own output net (``gen_entry[3].stored``, for example), and with the
group dropped the same registers matched by name. What grew from 166 to 230
points were the registers that the first group's fan-out feeds.

Those came from synthesis itself. Yosys's ``memory_dff`` merges an address
register into the read port of the table that it addresses, so the EAC
modifier table's index registers (``alpha_word[51:48]`` of each decoder) and
the crossbar's bank registers left the netlist, and everything that they feed
(``select_alpha_product``, the crossbar's ``stored`` registers) rested on
random runs. With ``-nordff`` the registers stay where the RTL puts them,
which the check reported as::

   FAIL  rtl          5 of 6 items passed, 150 s
         note: 5 registers of the RTL have no partner: u_pipeline.read_texel_bank[0],
         u_pipeline.u_crossbar.gen_channel[3].gather_texel_bank[0], ...

Bit 0 of texel 0's bank number is still folded into the gather multiplexer
that it selects, so the first group now names only those five registers::

   PASS  rtl          7 of 7 items passed, 277 s
         note: not a full proof: 40 of 39992 compare points rest on 20000 random cycles
         (u_fill.gen_decoder[0].u_decoder.param_horizontal_step3[0][8], ...)

The 40 points left are the 32 crossbar register bits fed by those five
registers and 8 decoder registers whose next state the solver left
undecided.

Cost
----

``-nordff`` synthesized 61,645 cells and 14,242 um2, against 61,834 and
14,278 um2 without it.

Release
-------

The release's synthesis (8 threads) moved 36 bits of the read and gather
stages' bank and column registers, not one, and its first ``rtl`` check
failed on them (signoff-drt8). With the four registers listed whole, the check
on the drt-8 final database passed (signoff-drt8-record)::

   PASS  rtl          7 of 7 items passed, 2245 s
         note: not a full proof: 238 of 40052 compare points rest on 20000 random cycles

That is no better than drt-6's 231 of 39,953. The EAC table's registers and
every register known by a port net are now proved by name, but the crossbar
register bits behind the listed registers still rest on random cycles. Which
bits synthesis folds differed between the 4-thread and the 8-thread
synthesis, so a list of bits would not be sure to hold from one build to the
next.

What was not run
----------------

The four runs used the synthesized netlist, not a routed one.
