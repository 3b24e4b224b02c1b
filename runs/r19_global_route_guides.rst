.. ===========================================================================
.. r19_global_route_guides.rst   Global-route overflow: cause and guides
.. ===========================================================================

Global-route overflow: cause and guides
=======================================

Record R12 left the global route of the release layout (commit dd9a626)
with 11 gcell edges over the adjusted capacity, each by one track, and
judged that the crossbar below the north row and the replay wall lie
within a few percent of their horizontal capacity. This record tests that
judgement and finds the cause elsewhere: in the layout tool's global
router, not in the floorplan.

1 The hot spot
==============

On the routed layout of dd9a626, the horizontal wires that cross the
line x = 169.6 um (the east side of the mouth of the P2 and P3 channel)
were counted by layer in bins of 2 um. Between y = 106 and 121 um each bin
held 25 to 33 tracks of M2, 26 to 31 of M4 and 17 to 30 of M6, about 88
in all, against adjusted capacities of about 38, 31 and 25; from y = 45 to
100 um the same bins held 25 to 50. Of the 456 nets that cross
x = 185 um between y = 108 and 121 um, 344 lie entirely above
y = 110 um: they join cells placed in that band. Besides the crossbar's
read-data registers and multiplexers, the band holds the ring node's four
128-bit data registers (store_wdata, resp_data, collect_data,
issued_data; median x 180 um, y 103 um), whose write data goes to the
write ports of all twelve pattern and script macros, and 472 hold and
363 rebuffer cells.

2 Ideas judged at global route
==============================

Each idea ran from the floorplan to the end of the global route stage at 4
threads on the synthesis of dd9a626. The figure is the count of edges over
the adjusted capacity at the end of the stage; dd9a626 gives 11.

=== ========================================================== =======
Run Change                                                     Edges
=== ========================================================== =======
a   the placer judges congestion with the global route's        30
    layers and reserves (its routability step read none)
b   hard placement blockage 6.3 um below P3 and P4              placement fails
c   soft blockage 6.3 um below P3 and P4                        31
d   soft blockages 6.3 um below P1, P2 and below P3, P4         7
e   rows cut 6.3 um below P3 and P4                             17
f   one soft blockage 6.3 um from P1 to P4                      28
g   as d, 8.5 um                                                25
h   one soft blockage 6.3 um from P0 to S0                      30
i   ring ports at 0.80 to 0.97 of the north edge                28
j   ring ports at 0.70 to 0.90                                  41
k   ring ports at 0.85 to 0.98                                  23
l   utilization 61% (die 69,152 um2, over the goal)             23
m   l with d                                                    10
n   l with a                                                    32
o   router without timing (critical nets 0)                     23
p   router with 100 rounds in place of 30                       11
q   M6 strap pair at y 110.5 um cut out from x 145 to 247 um    27
r   as q, from x 102.5 to 316 um                                26
s   placer seed 11, 22 and 33 in place of 1                     34, 15, 17
t   utilization 57% (die 71,328 um2, 9% larger)                 29
u   signals also on M8                                          17
v   d with placer seed 11                                       11
=== ========================================================== =======

Run b stopped in legalization on the fixed taps under the blockage. In
runs i to k the ring node's registers stayed at x 176 to 199 um whatever
the ports' place, because their loads pull them there. The tightest area
moved with the placer's seed alone, from the crossbar to the top of the
S0 and S1 channel and to the bottom of the P6 and P7 channel.

Neither a 9% larger die (t) nor a seventh routing layer (u) brought the
figure under 17. Capacity is therefore not what the figure measures. In
every run the router's rounds went on until no gcell edge was short of
tracks (round 8 of 30 at dd9a626, and of 100 in run p) and then ended,
with the edges that exceed only the reserve left as they were. Its layer
choice also kept M2 at 17% of its capacity while M6 reached 40%.

3 The same placement in OpenROAD's global router
================================================

OpenROAD's global router (26Q2) was given the DEF of dd9a626's global
route stage with the same layers (signals M2 to M7, clocks M5 to M7) and
reserves (M6 0.15, the others 0.25):

==================================== ============== ==============
Figure                               layout tool    OpenROAD
==================================== ============== ==============
edges over the adjusted capacity     11             0
M2 / M4 / M6 use of capacity         17 / 33 / 40%  37 / 27 / 28%
wire length (um)                     1,316,507      1,327,832
==================================== ============== ==============

OpenROAD's figures are those of the timing-driven run (critical nets 10%,
layers by resistance, gen3 at SS) that the flow now makes; without timing
it also ended with none (1,337,716 um). The floorplan of dd9a626 therefore
has a global route with no edge over the adjusted capacity at the reserve
of record R05, and the 11 edges came from the router that was used.

4 Change
========

The global route stage keeps the layout tool's global route and the
repairs that time it. Then OpenROAD's global router routes the stage's DEF
again with the stage's layers and reserves (``flow/global_route_open.tcl``)
and writes the guides, and the detailed route reads them
(``flow/detail_route_setup.tcl``). The step fails if any edge is left over
the adjusted capacity; ``make guidecheck-case`` runs it with every reserve
at 0.85 and sees it fail. The floorplan, the grid and the reserves are
those of dd9a626.

5 Results
=========

The full flow at 8 threads, against the layout of dd9a626 (record R18).
The sign-off figures come from a run of the corners, parasitics, slack and
electrical groups on the layout of the flow's own run; those of the
clean-checkout run follow in section 6.

==================================== ============ ============
Figure                               dd9a626      guides
==================================== ============ ============
layout tool's global route, edges    11           11
guides' global route, edges          --           0
routed wire length (um)              1,126,205    1,145,507
setup WNS after routing, SS (ps)     +18.7        +14.4
hold WNS after routing, FF (ps)      +5.5         +5.7
hold ECO buffers                     12           6
router faults                        0            0
sign-off setup, gen3 SS (ps)         +17.7        +17.8
sign-off hold, FF (ps)               +5.8         +5.7
==================================== ============ ============

The guides were first made without timing and then with the slowest 10%
of the nets routed first; both ended with no edge over the adjusted
capacity, but the first lost 10.5 ps of setup after routing and the second
11.8 ps on one path (the transmit stall register), so the flow routes the
slowest 30% first. No margin was given away: setup and hold at sign-off
are within 0.1 ps of dd9a626.

The layout tool's own global route still reports its 11 edges, since the
stage's repairs time its routes; only the detailed route follows the new
guides. The reserve stays that of record R05, which this record does not
change.

The guide step was seen to fail on a bad input: with every reserve at 0.85
and three rounds it ended in error GRT-0116 after about 25 minutes (total
overflow 1,162,117 tracks), and with every reserve at 0.6 and one round,
as ``make guidecheck-case`` now runs it, in 78 s (overflow 177,815); both
wrote no guides.

6 Clean-checkout sign-off
=========================

A clean checkout of commit cd8c889 (the flow change and its Liberty
views), with build/ linked to an empty folder and an empty HOME, ran
``make signoff SIGNOFF_ARGS="-j 8 --record"`` at 8 threads:
``SIGNOFF PASS tpg: 29 passed``, and every project check passed on the
same layout. An excerpt of its report::

    PASS  lvs          7 of 7 items passed, 286 s
    PASS  slack        66 of 66 items passed, 633 s
    PASS  power        7 of 7 items passed, 686 s
    PASS  routing      5 of 5 items passed, 826 s
    PASS  ir           2 of 2 items passed, 928 s
    PASS  drc          3 of 3 items passed, 1286 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS tpg: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its figures, against record R18:

=================================== ============ ============
Figure                              R18          R19
=================================== ============ ============
setup, gen3 SS (ps)                 +17.7        +17.8
setup, gen2 SS (ps)                 +29.7        +23.3
hold, FF (ps)                       +5.8         +5.7
shift hold at a port, FF (ps)       +7.8         +6.9
core_clk insertion g3 / g2, SS (ps) 313.5/327.6  312.1/324.7
core_clk skew SS / FF (ps)          35.4/29.2    29.6/26.7
macro clock lead (ps)               4.8          7.4
cap_clk insertion / skew (ps)       235.5/12.3   236.7/12.1
SLVT share                          16.7%        16.7%
cells after routing                 87,240       87,234
routed wire (um)                    1,126,205    1,145,507
power (mW) / clock (mW)             269.8/6.6    269.9/6.6
static drop, default feed           2.38%        2.39%
drop, every strap, rows 10.8 um     2.56/2.47%   2.56/2.48%
rate switch, shortest pulse SS (ps) 302/295      302/294
rate switch, shortest pulse FF (ps) 309/302      309/302
=================================== ============ ============

The worst paths by class (``scripts/path_classes.py``): gen3 SS setup
tx_ready to tx_data[112] (+17.8 ps, in-reg), a stream's data credits to the
arbiter (+27.1 ps, reg-reg), tlp_reads to the pattern store's address
(+41.4 ps, reg-sram); gen2 SS core_rst_n to tx_valid (+23.3 ps, in-out);
hold at FF the ECRC state's scan path (+5.7 ps, reg-reg) and
cap_in_data[24] in shift (+6.9 ps, in-reg). The drop at feed points on
every strap in rows of 10.8 um is a run of the power and ir groups on the
working build's layout, which is byte-identical in its routed DEF.

The project checks on the same layout: clock and SLVT checks as above,
SRAM models, equivalence, reset from X at RTL and synthesis, capture path
(272 bits, two stages each), rate switch (four runs, 22,987 to 23,796
beats, none lost or repeated; longest tx_clk period 4.37 ns at SS and
4.21 ns at FF), scan shift (16 chains, longest 1,077 flip-flops, at SS and
FF) and the view check. The view check's worst case moved from 1.31% of
the period (rx_tag_valid[1], 8.19 ps) to 1.71% (rx_nph_limit[3] hold,
10.68 ps, gen3 SS), inside the limit of 2%; the integration notes now ask
a top for a hold margin of 2% on the link-layer inputs.

7 Release run
=============

The same checkout, moved to commit f3b89b1 (these documents and the
recorded figures), ran ``signoff run signoff/tpg.toml --release -j 8``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tpg: 30 passed; not applicable: frozen, antenna, levels, faults

Its figures equal those of section 6.
