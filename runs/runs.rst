.. ===========================================================================
.. runs.rst   Table of the runs that decided something
.. ===========================================================================

Runs of Lakeshore-TPG
=====================

Each run that decided something has a record in this folder. The table
below gives the stage that each reached and its figures. Slack is at SS in
gen3 unless the record says otherwise, hold at FF, in ps. Overflow counts
the global-route edges over the adjusted capacity, and DRC the router's
faults after detailed routing.

===== ======================== ============ ======== ======= ======= ========== ====== =====================
Run   Record                   Stage        WNS      TNS     Hold    Overflow   DRC    Area (core, um)
===== ======================== ============ ======== ======= ======= ========== ====== =====================
R01   r01_stream_count         synthesis    --       --      --      --         --     --
R02   r02_first_placement      placement    +17.3    0       --      --         --     322.7 x 203.0
R03   r03_clock_tree           clock tree   +1.6     0       +5.0    --         --     325.7 x 205.2
R04   r04_repairs_by_mode      clock tree   +1.6     0       +5.0    --         --     325.7 x 205.2
R05   r05_global_route_m6      routing      +7.9     0       +5.5    337 to 91  0      325.7 x 205.2
R06   r06_macro_abutment       routing      --       --      --      --         8 to 0 325.7 x 205.2
R07   r07_signoff_runs         sign-off     +13.7    0       +0.7    --         0      325.3 x 205.2
R08   r08_netlist_checks       netlists     --       --      --      --         --     --
R09   r09_mutants              bench        --       --      --      --         --     --
R11   r11_rate_switch          netlists     --       --      --      --         --     --
R12   r12_global_route         routing      +17.7    0       +5.8    45 to 11   0      323.1 x 203.0
R13   r13_ir_feed_points       sign-off     --       --      --      --         --     323.1 x 203.0
R14   r14_forwarded_tx_clk     sign-off     +17.1    0       +6.2    --         --     --
R15   r15_views                views        --       --      --      --         --     --
R16   r16_clock_gating         sign-off     +14.6    0       +6.3    45         0      323.1 x 203.0
R17   r17_hold_eco             sign-off     +14.6    0       +6.3    45         0      323.1 x 203.0
R18   r18_release              sign-off     +17.7    0       +5.8    11         0      323.1 x 203.0
R19   r19_global_route_guides  sign-off     +17.8    0       +5.7    11 to 0    0      323.1 x 203.0
R20   r20_spare_cells          quick        +19.6    0       +5.8    0 (guides) 0      323.1 x 203.0
R21   r21_north_edge_grid      power, ir    --       --      --      0 (guides) 0      323.1 x 203.0
R22   r22_size_outline         synthesis    --       --      --      --         --     323.1 x 203.0
R23   r23_release              sign-off     +19.6    0       +5.8    0 (guides) 0      323.1 x 203.0
R24   r24_change_e1            sign-off     +19.6    0       +5.8    0 (guides) 0      323.1 x 203.0
R25   r25_power_breakdown      power        +19.6    0       +5.8    0 (guides) 0      323.1 x 203.0
R26   r26_sram_clock_gates     quick        +15.3    0       +4.7    0 (guides) 0      323.1 x 203.0
R27   r27_release              sign-off     +14.5    0       +4.1    0 (guides) 0      323.1 x 203.0
R28   r28_tall_floorplan       global route +11.3    0       --      53 to 3    --     216.0 x 302.4 (tall)
R29   r29_gen2_power_scan      power, sim   --       --      --      --         --     323.1 x 203.0
R30   r30_release_2_1          sign-off     +10.6    0       +5.5    0 (guides) 0      216.0 x 302.4 (tall)
R31   r31_release_3_0          sign-off     +8.0     0       +5.3    0 (guides) 0      322.7 x 203.0
R31t  r31_release_3_0          sign-off     +9.7     0       +6.5    0 (guides) 0      216.0 x 302.4 (tall)
R32   r32_ci_both_levels       CI           --       --      --      --         0      both levels
R33   r33_release_3_0_rechecks power, ir    --       --      --      --         --     322.7 x 203.0
R34   r34_release_3_1          sign-off     +8.7     0       +6.6    0 (guides) 0      322.7 x 203.0
R34t  r34_release_3_1          sign-off     +16.1    0       +7.0    0 (guides) 0      216.0 x 302.4 (tall)
R35   r35_release_3_1_rechecks sign-off     +8.7     0       +6.6    --         0      322.7 x 203.0
R35t  r35_release_3_1_rechecks sign-off     +16.1    0       +7.0    --         0      216.0 x 302.4 (tall)
===== ======================== ============ ======== ======= ======= ========== ====== =====================

R04's first tree, before the repairs in every mode, missed setup by 99.3 ps
in gen2 and hold by 163.1 ps; the figures in the table are after them.

R19's overflow runs from the layout tool's global route (11) to that of
the guides that the detailed route follows (0).

R17 holds the clean-checkout run of commit 4b38402 that gave SIGNOFF PASS,
R18 that of commit dd9a626, the layout of release 1.0, R19 that of release
1.1, R23 that of release 1.2 (layout of commit a87269e) and R27 that of
release 2.0. R25 is the rebuild of release 1.3 for its power breakdown,
and R26's figures are those of its second layout, before the port
buffers of the release layout.
R31 holds the release 3.0 runs of both levels: its tpg row is the
clean-checkout run of commit f3f2b67 and its R31t row that of tpg_tall at
commit 6a0cbe9, with the sign-off's worst slack of every mode.
R32 times CI with the layout of both levels, and R33 runs the chip feed,
the mutant scripts and the metal-only trial again on release 3.0.
R34 holds the release 3.1 runs of both levels, the clean-checkout runs of
commit 06264ad and the release runs of 666151f. R35's rows are the
metal-only trials on the release 3.1 layouts of tpg and tpg_tall; the
record also reads the SLVT share and the global-route overflow of that
release.
R07 lists the last of its whole sign-off runs, which gave SIGNOFF PASS. The
first read +17.9 ps of setup and +4.7 ps of hold, before the scan and port
fixes.
