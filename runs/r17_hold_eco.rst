.. ===========================================================================
.. r17_hold_eco.rst   Hold ECO on the routed layout
.. ===========================================================================

Hold ECO on the routed layout
=============================

The repairs after the tree and after global routing time every mode at
both corners in one session. With the clock gates in (record R16), the
first routed layout (run g1) passed the flow's own slack report but missed
hold at sign-off in shift at FF by 0.4 ps, on cap_in_data[73] into the
first capture stage. Sign-off times one mode and one corner a session, and
the port budgets of shift count from a reference register near the mean
scan_clk arrival, which each timer chooses for itself.

Two faults were found on the way. The hold repair after the tree was stuck
at -123.7 ps on the core reset synchronizer in shift, because core_rst_n
counted from the mean arrival of scan_clk's own trees (ring and capture),
about 100 ps ahead of the core_clk tree that clocks every register it
reaches. core_rst_n now counts from core_clk in shift. And the scan data
bound had been raised to one shift cycle in the functional modes, which
broke the 0.625 ns limit of set_max_delay (sdc group); it is back at
625 ps.

The route stage now ends with a scripted ECO (flow/hold_eco_find.tcl,
flow/hold_eco.tcl). Each mode is timed at SS and at FF in a session of its
own on the extracted layout, and each endpoint under its margin gets
BUFx2_ASAP7_75t_R buffers ahead of its pin, one for every 10 ps short.
Only the new buffers' nets and the nets of cells that legalizing moved are
routed again. On the same layout the router's timer chose the reference
register of the scan_clk budgets 8.7 ps later than sign-off's
(u_capture.stage1[23] at 206.8 ps against u_capture.stage2[171] at
198.1 ps), so inputs timed against scan_clk get a margin of 15 ps and every
other endpoint 5 ps. A first try with 15 ps on every port put a buffer on
the Ack input, which then missed gen2 setup at SS by 2.6 ps.

The table below gives the sign-off slack groups (slack, corners,
parasitics, electrical) on the layouts of the runs, in ps.

====== ================================ ========== =========== ===========
Run    ECO                              Setup SS   Hold FF     Hold shift
                                                               FF
====== ================================ ========== =========== ===========
g1     none                             +16.5      +6.2        -0.4
g4     5 ps margin, 1 buffer            +14.6      +6.4        -1.1
g6     15 ps on scan_clk inputs,        +14.6      +6.4        +6.3
       58 buffers
====== ================================ ========== =========== ===========

In g6 the ECO routed 116 nets again with no router fault. The worst paths
by class after it (scripts/path_classes.py) are tx_ready into the output
register (+14.6 ps, gen3 SS), stream data credits into the arbiter's room
(+18.0 ps reg-reg, gen3 SS), core_rst_n to tx_valid (+19.0 ps, gen2 SS),
and a scan input hold of +6.3 ps (cap_in_data[99], shift FF) and +6.4 ps
(a scan path into u_ring.store_wdata, FF).

Clean-checkout sign-off
-----------------------

Commit 4b38402 was cloned into an empty folder, build/ was linked to an
empty folder under /var/cache, and ``make signoff SIGNOFF_ARGS="-j 8
--record"`` ran with an empty HOME. It rebuilt the layout from synthesis
(8 threads), the hand-off views, the project's clock and SLVT checks, the
whole sign-off and the netlist checks, in about 50 minutes::

    PASS  slack        66 of 66 items passed, 418 s
    PASS  rebuilt      10 of 10 items passed, 6 s
    PASS  drc          3 of 3 items passed, 1333 s
    PASS  sdc          36 of 36 items passed, 1598 s
    SIGNOFF PASS tpg: 29 passed; not applicable: frozen, antenna, levels, faults, record
    figures: setup_slack_ns=0.014612 hold_slack_ns=0.006348

Every project check passed on the same layout: clock insertion and skew in
both rate modes at SS and FF, SLVT share (15.9% of 86,773 cells),
equivalence, reset from X, capture path, the SRAM models, four rate-switch
runs, scan shift at SS and FF and the six view checks. The figures went to
runs/signoff.csv. The global route of this layout still ends with 45 gcell
edges over the adjusted capacity over the replay wall (no fault after
detailed routing); that item is open.
