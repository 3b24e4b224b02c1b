.. ===========================================================================
.. netlist_checks.rst   First runs of the netlist checks
.. ===========================================================================

Netlist checks on the routed design
===================================

The checks of the Lakeshore-TPG Netlist Checks document were first run on
the routed stage (``5_route``), the final stage (``6_final``) and the
synthesized netlist of the same RTL, at 18 streams. Four of the five passed.
The reset simulation failed on the synthesized netlist, and the cause lies
in the core clock mux.

The table below gives the results.

============== ============ ============================================== ==========
Check          Result       Figure                                         Run time
============== ============ ============================================== ==========
equiv          pass         routed and final netlists equivalent to the    20 to 26 s
                            RTL
resetsim       RTL pass,    core_clk and the tx outputs X from reset on    5 s
               netlist fail
capcheck       pass         272 bits, two cap_clk stages each              15 s
rateswitch     pass         shortest tx_clk low phase 286 ps (SS), 301 ps  45 s
                            (FF), mux output 303 ps (SS), routed stage
scanshift      pass         16 chains, longest 1,077 flip-flops, final     5 min
                            stage
============== ============ ============================================== ==========

Reset from X
------------

The synthesized netlist kept core_clk at X through reset and after it::

    RESET_X unknown tx_clk = x first at 32.000 ns, 4312 samples, from reset on
    RESET_X unknown tx_sop = x first at 32.288 ns, 349 samples, from reset on
    RESET_X unknown tx_valid = x first at 84.257 ns, 287 samples, after the release
    RESET_X FAIL (5995 unknown samples)

core_run_g2 and the reset synchronizer were known, while g3_grant, the
clk_g3 grant synchronizer and g2_enable stayed X. The grant, the clk_g3
enable and its acknowledge form a loop through both source domains with no
reset. In core reset the grant is held while it waits for the acknowledge,
so an X there is never replaced. The RTL passes because an ``if`` on X
takes its else branch and clears the grant. Giving only g3_grant a random
start value in the simulator made the netlist pass, which places the cause
in this loop alone.

A change to ``tpg_clkrst`` was tried on a copy of the RTL. The clk_g3
domain gets its own two-stage copy of the core reset and clears the clk_g3
enable with it, one register after the grant synchronizer. That reset is
synchronized back into the clk_g2 domain, and only then is the grant
dropped without its acknowledge. An enable still on its way is therefore
held low before the grant goes, and g2_enable still waits for the clk_g3
enable to be seen low, so the switch stays break before make. A first form
that dropped the grant as soon as core_run_g2 fell was set aside, because a
grant already in the clk_g3 synchronizer could then open that branch after
g2_enable had risen. The table below gives the runs of the copy.

====================================== ================ ================
Run                                    RTL as it is     RTL with change
====================================== ================ ================
resetsim, synthesized netlist, seed 1  fail             pass
resetsim, synthesized netlist, seeds   not run          pass
2 and 3
resetsim, RTL                          pass             pass
rate switch, RTL, seeds 1 to 8         pass             pass
====================================== ================ ================

The change was not run through the top-level testbench, whose rate_switch
and core_reset runs failed in the simulator in the same way with and
without it, nor through layout, so the rate switch with delays is still to
be run on it. It adds five flip-flops to the mux, which the clock mux
placement script must move with the others.

Rate switches
-------------

At the slow corner the clock tree shortens the low phase of tx_clk from
the 313 ps of clk_g3 to 286 ps, which takes 27 ps of the 32 ps allowance
for duty-cycle distortion. The mux output itself stays at 303 ps or more::

    RATE_SWITCH 111 switches to Gen3, 100 to Gen2, 12 reversals, 16 core resets, Gen3 grant 0 at power-up
    RATE_SWITCH mux output: 25001 pulses, shortest high 319 ps, shortest low 303 ps
    RATE_SWITCH tx_clk: 25001 pulses, shortest high 336 ps, shortest low 286 ps

Scan shift
----------

On the final stage the slow corner run first failed on 2,106 setup
violations, every one at the clk_g3 clock gate of the core clock mux::

    15336  scan_shift_tb.dut.u_clkrst.u_g3_gate.u_icg  ICGx2_ASAP7_75t_SL  $setup  limit 40  short by 16

In shift the grant synchronizers run on scan_clk while clk_g3 keeps
running, so the gate's enable moves at random against its clock. The test
multiplexer blocks the gate's output in shift, so the two mux clock gates
are left out of the count, and the run then passed with no violation after
the first shift edge. The routed stage had shown none. scan_clk is 16 clk_g3
periods, so the enable always moves at the same point of the clk_g3 cycle,
and the routed stage's delays put that point outside the setup window.

After the clock mux change
--------------------------

The core clock mux was then given a known state in core reset (change C2
of the design review), and the layout was rebuilt from the RTL and flow of
commit 7426351. On that routed layout the reset simulation passes on the
RTL and on the synthesized netlist, the capture path check passes on both
netlists, the scan shift passes through all 16 chains at both corners, and
the rate-switch simulation passes in all four runs::

    RESET_X PASS (292 tx_clk and 73 ring_clk edges checked)
    RATE_SWITCH mux output: 24902 pulses, shortest high 320 ps, shortest low 302 ps
    RATE_SWITCH tx_clk: 24902 pulses, shortest high 335 ps, shortest low 287 ps
    SCAN_SHIFT PASS (16 chains, longest 1077 flip-flops, 2162 shifts)

Not checked
-----------

The wires of the SDF were extracted with the platform's rules, at one
extraction corner for both cell corners. The SRAM views are typical-only,
so their delays in the SDF are estimates. Metastability is not modelled.
