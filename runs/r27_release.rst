.. ===========================================================================
.. r27_release.rst   Release 2.0 sign-off
.. ===========================================================================

Release 2.0 sign-off
====================

Release 2.0 is the gated layout of record R26, signed off from a clean
checkout. This record gives the two sign-off runs and the figures that
they recorded.

1 Clean-checkout sign-off
=========================

A clean checkout of commit 0105ec5, with build/ empty and an empty HOME,
ran ``make signoff SIGNOFF_ARGS="-j 8 --record"``. Its flow rebuilt the
layout of the working build byte for byte (the final DEF and database
have the same SHA-256). Before the sign-off command started, the checkout
was moved to commit 3524a9d, which adds only the Liberty views rebuilt from
this layout and a document, so the sign-off's rebuilt group compares the
committed views with the built ones. The run ended::

    PASS  rebuilt      10 of 10 items passed, 13 s
    PASS  slack        66 of 66 items passed, 1040 s
    PASS  power        7 of 7 items passed, 1744 s
    PASS  drc          3 of 3 items passed, 3014 s
    figures: bench_write256_cycles=17 bench_inject_cycles=9 synth_cells=71579 die_area_um2=67901 ... power_mw=168.01 period_ns=0.625 setup_slack_ns=0.014502 hold_slack_ns=0.004124
    SIGNOFF PASS tpg: 29 passed; not applicable: frozen, antenna, levels, faults, record

The figures went to ``runs/signoff.csv`` (15 figures). The table below
gives them against release 1.3.

=================================== ============ ============
Figure                              Release 1.3  Release 2.0
=================================== ============ ============
setup, worst (gen3 SS)              +19.6 ps     +14.5 ps
setup, gen2 SS                      +24.2 ps     +15.4 ps
hold, worst (FF)                    +5.8 ps      +4.1 ps
power, workload (gen3, TT)          270.3 mW     168.0 mW
static drop, default feed           1.72%        1.12%
synthesized cells                   71,393       71,579
cells after routing                 89,244       89,285
routed wire                         1,133,130 um 1,151,738 um
router violations                   0            0
coverage, lines / branches          99.3/99.0%   99.3/99.0%
mutants, all / control              96.7/95%     96.7/95%
=================================== ============ ============

The rtl check proved 45,077 of 45,130 compare points and rested the other
53, all in the back end's side CRC registers, on 20,000 random cycles with
no difference. The equiv check proved the layout equal to the synthesis of
the RTL in full (6 of 6).

The project's own checks ran in the same ``make signoff``, and every one passed on the same layout, as the table below gives.

=================================== ==========================================
Check                               Result
=================================== ==========================================
clock check, gen3 and gen2, SS, FF  pass (insertion 355.9 ps, skew 46.3 ps at
                                    SS, macro lead 8.3 ps)
SLVT check                          14.7% of 89,285 cells
spare check                         96 clusters, 1,536 spares, none in use
SRAM models                         project's pass, the kit's fail as expected
equivalence, layout to RTL          pass
reset from X, RTL and synthesis     pass
capture path                        pass on both netlists
rate switch, SS and FF, two seeds   pass
scan shift, SS and FF               16 chains, longest 1,093 flip-flops
view check, six cases               worst 1.59% (rx_tag0[5] hold, gen3 SS)
=================================== ==========================================

2 Release run
=============

The same checkout, moved to commit fb6951a, which adds the recorded
figures and documents, ran ``signoff run signoff/tpg.toml --release -j 8``
with nothing in ``signoff/pending``. It took 71 minutes and ended::

    figures: ... power_mw=168.01 period_ns=0.625 setup_slack_ns=0.014502 hold_slack_ns=0.004124 ...
    SIGNOFF PASS tpg: 30 passed; not applicable: frozen, antenna, levels, faults

The record group compared the run's figures with ``runs/signoff.csv``
(17 of 17 items within their bars). The mutants group drew the same two survivors as before
(be_npd_avail bit 6 inverted, beat_fit stuck at 1), for 29 of 30 and 19 of
20 control mutants.

3 Feed points
=============

The chip-feed patterns of the integration notes (section 7.3) were run
again on the release layout with the sign-off's power and ir groups, from
their own configurations: ``signoff run signoff/tpg_feed.toml --only
power,ir -j 4`` and the same with ``signoff/tpg_feed_coarse.toml``. Both
gave 168.01 mW.

====================================== =========== =========== ========
Feed points                            VDD         VSS         Points
                                                               a rail
====================================== =========== =========== ========
every strap, full length (sign-off)    1.11%       1.12%       30 pins
every second strap, rows 21.6 um       1.93%       1.93%       135
every second strap, rows 10.8 um       1.77%       1.59%       285
====================================== =========== =========== ========

Both fed patterns peak on VDD at the clock buffer clkbuf_4_0_0_net766 in
the replay wall's first channel (38.9, 72.6 um). Release 1.3 needed rows of
10.8 um (2.91% and 2.01%); at the new power the rows of 21.6 um stay under
3% with 1.07% to spare, so the requirement is relaxed to them. The patterns
that feed every strap were not run again.

The sign-off's power group was also run in the gen2 mode
(``signoff/tpg_power_gen2.toml``, ``--only power``): 168.01 mW, the gen3
figure again, since the workload's activity switches core_clk to Gen3 in
every mode (record R26).
