.. ===========================================================================
.. r15_views.rst   Hand-off views and their check against flat timing
.. ===========================================================================

R15 Hand-off views against flat timing
======================================

The hand-off views of the block were built by ``make views`` from the
routed database of the clean-checkout run of commit 4b38402 (record R17),
inside its ``make signoff``, and checked there by ``make viewcheck``. The
sign-off's rebuilt group proved the LEF and the nine Liberty views in
``views/`` equal to the rebuilt ones (10 of 10 items).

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
path credit 1% of the period wide. On an earlier layout the worst port was
then rx_trigger[3] at 1.69% in gen3 at SS. Classes of 0.5% brought it to
1.34%, and they are used below.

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
shift  SS       890 scan_out[8]      setup      19.28   0.19   10000
shift  FF       890 scan_out[11]     setup       9.42   0.09   10000
====== ====== ===== ================ ===== ========== ====== =======

The slack figures below this point were read on an earlier layout of the
same RTL with the constraints before the hold ECO; the gen3 and gen2 rows of
the table above are the same on both.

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

Not checked
-----------

The TT views and the TT offsets of the hand-off SDC are built but not
compared with flat timing. The abstract has not been routed to in a top,
and the pin order is read from the layout, not compared with the
floorplan script. The hand-off SDC drops the doubled derate of the SRAMs,
which lie inside the block, so port paths that pass through an SRAM would
be timed with 5% only. The SRAM delays rest on typical-only views.
