Grid-only IR drop
=================

Before placement the power grid was run alone (``make ir``) with the real
bumps, the macros' currents and an estimate of the logic spread over the tap
cells, as the plan's power section asks. The bumps stand on one 50 um array
with VDD and VSS alternating, so adjacent bumps are 50 um apart and each rail
has half of the sites. The load was 49.97 mW of logic and 36 mW of macros,
85.97 mW or 122.8 mA at 0.7 V. The limit is 2.4% at the heaviest load.

The runs were made on the die of the first floorplan, 213.462 x 142.290 um,
with the strap pattern that the later die keeps.

=================================================  =======  =======
grid                                               VDD      VSS
=================================================  =======  =======
stub netlist, first grid                           3.29%    2.77%
stub, denser M5 and M6 over the macros             2.42%    2.33%
stub, M8 and M9 1.5 um wide on a 4 um pitch        1.59%    1.60%
real netlist, end caps given logic load too        1.75%    2.45%
real netlist, load on interior taps only           1.47%    3.18%
real netlist, macro grid halo set to 0             1.48%    1.39%
=================================================  =======  =======

The 3.18% on VSS came from the macro grid's halo, which cut the row under the
bank row off its outer rail, so that one rail fed the whole row alone. With
the halo at zero the worst nodes sit at the tag arrays::

   worst node VDD 10.35 mV, 1.48% of the supply, limit 2.4%, at u_pipeline.u_tag.gen_array\[0\].u_array (64.0520, 25.8240)
   worst node VSS 9.76 mV, 1.39% of the supply, limit 2.4%, at u_pipeline.u_tag.gen_array\[3\].u_array (136.7720, 25.0560)

The bank pairs did not need to be spread. The figure rests on an estimate of
the logic's current, not on the workload's power, and signoff's ``ir`` on the
routed design has not run.
