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
