.. ===========================================================================
.. r16_clock_gating.rst   Functional clock gating: trees and power
.. ===========================================================================

Functional clock gating: trees and power
========================================

Every register with a load enable held its value through a multiplexer on
the free-running 1.6 GHz tree. The RTL now clocks the register groups that
hold state between uses through tpg_clock_gate (specification 4.5, design
review C3). 77 gates clock 9,657 of the 12,920 core_clk flip-flops (74.7%).

The tree builder balanced the gated branches with the free ones without
help. It reported that clk_g3 reaches a gate 260.9 ps before its last
register, which is the gate's place high in the tree, not skew at a sink.
The enables are registered or a few gates from registers, and the gating
checks of the sign-off slack group pass in every mode at SS and FF (worst
reg-to-gate setup +81.7 ps at gen3 SS, hold +59.1 ps at FF).

The table below compares the layout of commit 7426351 (records R03 and
R07) with the clean-checkout layout of commit 4b38402 (record R17), both
with extracted parasitics. Power is that of the sign-off power group on
the same workload (gen3, TT).

=================================== =============== ===============
Figure                              Ungated         Gated
=================================== =============== ===============
Synthesized cells                   78,251          70,705
Routed cells                        91,728          86,773
core_clk insertion, SS (g3 / g2)    304 / 320 ps    315.3 / 325.8 ps
core_clk skew, SS, every sink       25.0 ps         31.7 ps
core_clk skew, FF, every sink       --              28.0 ps
Macro clock lead (SS)               4.2 ps          2.6 ps
SLVT share                          13.6%           15.9%
Total power                         289.6 mW        270.3 mW
Clock power                         11.5 mW         6.8 mW
Sequential power                    22.2 mW         7.7 mW
Combinational power                 5.7 mW          5.5 mW
Macro power                         250.2 mW        250.2 mW
=================================== =============== ===============

The logic outside the SRAMs now takes 20.1 mW against 39.4 mW. The skew is
over all 12,950 sinks of core_clk, gated and free flip-flops and the 30
SRAM clock pins, in both rate modes (scripts/check_clocks.tcl). The macro
power is the figure per macro that the specification states, so it does
not move.

The bench's twelve runs pass unchanged, and the scan shift simulation of
the routed netlist shifts through all 16 chains at SS and FF with the gates
in. An equivalence check of the gated against the ungated RTL gave no
answer within its budget, so function rests on the bench, the equivalence
of each netlist to the gated RTL and the netlist simulations.
