.. ===========================================================================
.. r15_views.rst   Hand-off views and their check against flat timing
.. ===========================================================================

R15 Hand-off views against flat timing
======================================

The hand-off views of the block were built by ``make views`` from the
routed database ``6_final.odb`` of 2026-12-22 11:37 UTC, and checked by
``make viewcheck``. That layout was built in another working tree at
commit c975593 with uncommitted changes to the RTL, to the shift and
functional constraints and to the route stage (a hold ECO). The views, the
hand-off SDC and the check read the constraints of commit c975593. The
views in ``views/`` come from this layout, so they must be built again with
``make views views-update`` once the final layout is routed.

Views
-----

The abstract is 327.456 x 207.36 um, with 897 signal pins (551 on the left
edge and 272 on the right, on M4; 36 on the top edge and 38 on the bottom,
on M5) and the VDD and VSS straps on M7. M1 to M7 are blocked over the
whole die, as in the kit's SRAM abstracts. Each Liberty view was written in
a session with one corner's libraries loaded, from the mode's constraints
without ``set_driving_cell``. The kit has one set of extraction rules, so
the SPEF of SS, TT and FF is the same file three times.

The mode's own constraints count the port budgets from the mean clock
arrival at the registers and name pins inside the block, which a top that
holds the Liberty view cannot see. The hand-off SDC of each mode names
ports and port clocks only. core_clk becomes clk_g3, clk_g2 or scan_clk,
and tx_clk is generated on its port from that clock. The arrivals, the
common clock path credit of flat timing, and the tree latency behind the
ports bounded by ``set_max_delay -ignore_clock_latency`` go into offsets,
one table for each corner, which the reader selects with ``tpg_corner``.
The file sources nothing.

Check
-----

For each mode at SS and FF, flat timing (the routed netlist with its SPEF
and the mode's own SDC, in the router's timer) is compared with a top that
instantiates the block by its Liberty view and reads the hand-off SDC, in
OpenSTA. Every data port's setup and hold slack must agree within 2% of
the period of the clock that times it. The six clock ports and the ports
held by case analysis are left out.

A first build put the ports of each tx_clk budget into classes of common
path credit 1% of the period wide. Against the layout of 09:31 UTC the
worst port was then rx_trigger[3] at 1.69% in gen3 at SS. Classes of 0.5%
brought it to 1.34%, and they are used below.

The table gives, for each case, the ports compared and the port and check
with the largest difference from flat timing. All six cases pass.

====== ====== ===== ================ ===== ========== ====== =======
Mode   Corner Ports Worst port       Check Difference Share  Period
                                           (ps)       (%)    (ps)
====== ====== ===== ================ ===== ========== ====== =======
gen3   SS       889 rx_nph_limit[0]  hold       10.11   1.62     625
gen3   FF       889 rx_nph_limit[0]  hold        6.60   1.06     625
gen2   SS       889 cap_in_data[118] setup      15.49   1.24    1250
gen2   FF       889 rx_ack_seq[10]   hold        7.05   0.70    1000
shift  SS       890 core_rst_n       hold       22.50   0.23   10000
shift  FF       890 core_rst_n       hold       10.48   0.10   10000
====== ====== ===== ================ ===== ========== ====== =======

The worst setup and hold slacks of any port, flat and through the view, are
given in the next table in ps.

====== ====== ============ ============ =========== ===========
Mode   Corner Setup, flat  Setup, view  Hold, flat  Hold, view
====== ====== ============ ============ =========== ===========
gen3   SS          12.76         5.98       40.58       41.33
gen3   FF         132.35       129.76       17.10       17.64
gen2   SS          13.47        13.21       40.58       41.33
gen2   FF          92.38        92.13       17.10       17.64
shift  SS        1337.52      1355.58       24.78       24.56
shift  FF        1523.20      1532.12        6.70        7.19
====== ====== ============ ============ =========== ===========

The remaining difference is largest on the link-layer inputs, where the
view gives 8.7 ps less setup slack and 10.1 ps more hold slack than flat
timing (rx_nph_limit[0] in gen3 at SS). In the flat design the port's
driver sees the wire to the input buffer, and in the view only the pin's
capacitance, so its delay is 20.1 ps flat and 28.3 ps in the view on the
hold path (26.8 and 36.1 ps on the setup path). OpenSTA adds 1.7 ps of
common path credit for the clock port's driver. The hold slack through the
view is therefore optimistic by up to 1.6% of the period, and a top should
keep that margin on these ports.

``make viewcheck-case`` reads the gen3 view written at SS against flat
timing at FF, and the check fails it as it must::

    FAIL  viewcheck gen3  FF  worst 325.94 ps (52.15% of 625 ps) at scan_out[4] setup, 889 ports
          rx_ack_nak: setup slack 178.40 flat, 71.16 in the view
    PASS  viewcheck-case  (the check failed the SS view at FF)

``make views`` took 24 s on six jobs, and ``make viewcheck`` 51 s. The
sign-off's ``rebuilt`` check passed on the committed copies (10 of 10
items). Run folders are ``build/views/check/`` and
``build/signoff/rebuilt/``.

The same scripts were run with the constraints of the other working tree
(core_rst_n timed from core_clk in shift, scan bounds of 625 ps). All six
cases passed there too, the worst again rx_nph_limit[0] at 1.62% in gen3 at
SS.

Not checked
-----------

The TT views and the TT offsets of the hand-off SDC are built but not
compared with flat timing. The abstract has not been routed to in a top,
and the pin order is read from the layout, not compared with the
floorplan script. The hand-off SDC drops the doubled derate of the SRAMs,
which lie inside the block, so port paths that pass through an SRAM would
be timed with 5% only. The SRAM delays rest on typical-only views.
