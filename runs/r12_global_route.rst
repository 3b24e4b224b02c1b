.. ===========================================================================
.. r12_global_route.rst   Global-route overflow of the final floorplan
.. ===========================================================================

Global-route overflow of the final floorplan
============================================

The global route of the clean-checkout layout of commit 4b38402 ended with
45 gcell edges over the adjusted capacity, each by one or two tracks. Its
first report put them on M6 (32) and M4 (22). The hot spot was no longer
over the replay wall, as in record R05, but in the crossbar below the
north row::

    [INFO GRT-9010] 45 gcell edges exceed the adjusted capacity by 48 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (169.9, 115.1) (172.1, 117.4) um: 111% of what detailed routing can fill

The nets through the edges at x 169 to 202 um and y 109 to 121 um were
the read data of the pattern-store wrappers (u_xbar.u_pattern2 to
u_pattern7 rd_out) and the crossbar's multiplexers that take them. The
read data registers sit in the north row's channels, so their 128-bit
buses leave each channel at its mouth and run along the lower edge of the
row, on M2, M4 and M6, to multiplexers placed between the mouths. The
standard-cell density there was 50%, as everywhere else, so the fault was
the wires, not the cells. A few edges remained at the west edge of the last
replay column, where the wall's channel wires cross on M6 alone.

Two changes addressed these causes:

- The M6 straps of the power grid now have the pitch of the M7 straps
  (10.8 um) instead of that of M5 (5.4 um). M6 is the only horizontal
  layer over every SRAM, and the straps only tie M5 to M7, so half of them
  freed about 7% of M6's tracks over the whole core.
- The north row's channels are 9.4 um wide instead of 8 um, which takes
  up the core's spare width east of the row. The mouths are wider, and the
  read data registers spread over more rows.

Every idea was run to global route with the same netlist (synthesis of
commit 4b38402). The table below gives the edges over the adjusted
capacity after the first route and at the end of the stage. Runs a to n
were made at 4 threads, the base and d at 8; d gave the same
figures at both.

=== ============================================= ======= ======= ==============================
Run Change                                        First   Final   Tightest area (um)
=== ============================================= ======= ======= ==============================
--  base (commit 4b38402)                         55      45      169.9, 115.1 (crossbar)
a   M6 straps at 10.8 um                          23      23      169.9, 115.1
b   a, a 30% density cap under the middle pairs   --      --      placement fails
c   a, soft blockage 8.6 um under the middle      75      62      85.5, 103.7 (wall)
    pairs
d   a, north channels 9.4 um                      21      11      171.0, 115.1
e   d, wall banks against the north and south     32      29      169.9, 116.3
    core edges
f   d, M6 straps 0.16 um wide                     43      42      169.9, 116.3
g   d, soft blockage as in c                      56      50      85.5, 112.9
h   d, wall with one channel, outer columns       9       6       68.4, 91.2 (wall)
    facing the port strip and the logic
k   h, soft blockage over the wall channel        102     86      25.1, 88.9
l   d, no M2 rails (M1 tied to M5)                35      33      165.3, 119.7
m   h with a 14 um logic strip east of the wall,  39      18      185.8, 114.0
    north channels 8.6 um
n   d, M6 straps moved 3.6 um north, so that the  36      36      168.7, 115.1
    top strap lies 4.1 um from the core edge
=== ============================================= ======= ======= ==============================

Run b stopped in legalization, because the taps in the capped area are
fixed cells. Runs c and g relieved the crossbar but moved cells towards
the wall, whose M6 then overflowed. Run h gave the fewest edges, but its
east wall column faces the backs of P0 and P6, and detailed routing found
no access point for 444 of its pins. It is not a valid floorplan. Run m
gives that column a strip of logic of 14 um, the least that the floorplan
check accepts in front of a macro's back, and takes the width from the
north channels; the crossbar then overflowed again. Runs
on top of h (narrower M6 straps, a split wall, the wall channel capped at
40% in global placement, no M2 rails) gave 14 to 60 edges and are left out
of the table. The spread of these figures shows that the crossbar and the
wall both lie within a few percent of their horizontal capacity, so that
any change of the placement moves the overflow between them.

Run d is taken. The full flow at 8 threads gave the figures below, against
the clean-checkout layout of commit 4b38402.

==================================== ============ ============
Figure                               4b38402      d
==================================== ============ ============
edges over capacity, first route     55           21
edges over capacity, end of stage    45           11
setup WNS at global route (ps)       +7.8         +16.4
setup WNS after routing, SS (ps)     +16.5        +18.7
hold WNS after routing, FF (ps)      +6.2         +5.5
hold ECO buffers                     58           12
router faults                        0            0
sign-off setup, gen3 SS (ps)         +14.6        +17.7
sign-off hold, FF (ps)               +6.3         +5.8
sign-off static IR drop              1.31%        2.38%
sign-off power (mW)                  270.3        269.8
==================================== ============ ============

Run n was made after the feed-point runs of record R18 showed that the
halved M6 straps leave the north edge 7.7 um from the top strap, which
takes the drop at the chip's feed points over 3% unless every M7 strap is
fed every 10.8 um. Moving the straps would shorten that distance, but the
global route then overflowed on 36 edges, so the straps stay where they
are.

The sign-off figures of d come from a run of the corners, parasitics,
slack, electrical, power and ir groups on the layout of the flow's own
run. Halving the M6 straps costs static drop: the worst rail now drops
16.7 mV (2.38%) with the default feed, against the limit of 3%.

The 11 edges exceed the adjusted capacity by one track each and all have
free tracks. They lie below P3 and P4 (x 169 to 202 um, y 113 to 121 um)
and at the mouth of the P2 and P3 channel, with the reserve of R05 (M6
0.15, the other layers 0.25). The item stays open. A fix with margin
needs more horizontal capacity at the crossbar than this core gives, for
example a wider core within the die-area goal (1.8% left), which changes
the outline rule of the specification (section 5.1).
