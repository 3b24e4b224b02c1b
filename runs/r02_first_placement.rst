.. ===========================================================================
.. r02_first_placement.rst   First placement of the full RTL
.. ===========================================================================

R02 First placement of the full RTL
===================================

The full RTL at 16 streams was synthesized (74,578 cells, 12,848
registers) and placed in the outline that 62% utilization and a 1.6:1
aspect give, 322.7 x 203.0 um of core (61.5% after snapping to the grid).
Scan flip-flops, clock gates, OCV derates and uncertainty were in, and
timing was read at SS in gen3 with ideal clocks.

Before the setup repair after placement, 502 endpoints failed. The worst
paths were the LCRC fold into the tx_lcrc and tx_data registers in the
west strip, whose wires cross the replay wall, the free map of the tag
manager and the replay counters. The repair and legalization closed them.

=============================== ============== ==============
Figure                          Before repair  After repair
=============================== ============== ==============
setup WNS (ps)                  -155.3         +17.3
setup TNS (ns)                  -17.6          0
failing endpoints               502            0
cells                           not recorded   85,138
SLVT share                      --             15.5%
=============================== ============== ==============

The worst placed paths after the repair were the one-beat flag of a
stream engine (17.3 ps), the arbiter's class-fit bits (18.9 to 20 ps), the
replay-space bit and the tag scan (24 ps).

The first placed runs also held about 8,000 of the kit's smallest cells,
which the barred-cell list excludes: the stock floorplan and detailed
placement steps resized without that list. The flow now applies it in
those steps too, and the figures above are from after that change.

The early sign-off run (lock, sdc, constrained, exceptions and taps) passed
on this placed DEF in every mode and corner, as did the floorplan check.

Placed timing at 18 streams
---------------------------

The same flow on the RTL and scripts of commit 7426351, at 18 streams, gave
a placed setup WNS of +17.1 ps and TNS 0 at SS in gen3 (88,837 cells,
12,647 um2 of cells). The worst path runs from the tag manager's time base
to its completion-timeout scan. The excerpt below is from the flow's placed
timing report.

::

    Startpoint: u_front.u_tags.now[2]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint:   u_front.u_tags.scan_valid_3$_DFF_P_ (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk    Path Type: max    Corner: slow

      Delay   Time   Description
       70.5   70.5 v u_front.u_tags.now[2]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
       63.2  133.6 ^ _098391_/Y (INVx1_ASAP7_75t_SL)
       68.9  202.5 ^ _124022_/Y (AO32x1_ASAP7_75t_R)
       60.6  263.1 v _124062_/Y (XNOR2x2_ASAP7_75t_R)
      ...
        8.9  548.2 ^ _141180_/Y (NOR2x1_ASAP7_75t_SL)
             548.2   data arrival time
      -18.8  606.2   clock uncertainty
      -41.0  565.3   library setup time
             565.3   data required time
              17.1   slack (MET)

