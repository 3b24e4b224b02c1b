.. ===========================================================================
.. r21_north_edge_grid.rst   Grid at the north edge and the chip feed
.. ===========================================================================

Grid at the north edge and the chip feed
========================================

Record R18 found the worst static drop at the chip's feed points in the
script-store channels at the north edge. The M6 straps stand at 0.513 +
10.8 k um from the core's south edge, so the last one lies 7.7 um below its
north edge, and the cells there reach M7 over long M5 straps. Only a feed
point on every M7 strap every 10.8 um kept both rails under 3% then.

1 Change
========

``flow/pdn.tcl`` adds one M6 pair 1.2 um inside the north edge (VSS at
y = 204.00 um and VDD at 204.38 um, as wide as the others), which the M5
and M7 straps meet as usual. The other straps keep their place: moving the
whole pitch 3.6 um north had overflowed the global route (record R12,
run n), and this pair lies 80 um north of the global-route hot spot of
records R12 and R19 (y = 106 to 121 um). It was judged at global route in
the run of record R20: the guides' global route ended with no gcell edge
over the adjusted capacity, as before.

2 Feed points
=============

As in records R13 and R18, ``scripts/feed_points.py`` writes feed points
on the M7 straps of the routed DEF, on every strap or every n-th one, in
rows at a pitch P along the strap with the VSS rows half a pitch from the
VDD rows, and ``signoff run signoff/feed_X.toml --only power,ir -j 4``
measures the static drop at the workload's power. These configurations
are generated and not kept. The runs were made on the layout of record
R20's flow run: the first on the layout before the last hold ECO margins
(commit c416ab2, which differs from the release layout by 86 hold buffers
at the capture inputs on the west edge), the others on the release layout
(commit a87269e).

====================================== =========== =========== ========
Feed points                            VDD         VSS         Points
                                                               a rail
====================================== =========== =========== ========
every second strap, rows 21.6 um       3.23%       2.71%       135
(release 1.0: 3.36% / 3.77%)
every second strap, rows 10.8 um       2.91%       2.01%       285
every strap, rows 21.6 um              2.18%       2.02%       270
====================================== =========== =========== ========

The north edge is no longer the worst place: every pattern now peaks at a
clock leaf buffer in the replay wall's channel (82.7, 147.2 um), and only
the VSS rail of the last pattern at the north edge (168.7, 204.7 um).

3 Chosen pattern
================

The coarsest pattern that keeps both rails under 3% is a feed point on
every second M7 strap of each rail (21.6 um apart in x), in rows 10.8 um
apart along the strap: 2.91% on VDD and 2.01% on VSS. Every second strap
in rows of 21.6 um, the pattern aimed at, still gives 3.23% on VDD. The
integration notes state the chosen pattern as the block's requirement on
the chip grid. The drop of the chip's own M8, M9 and bumps adds to these
figures, and the default full-strap feed of the sign-off was not run on
this layout within this record. Record R23 repeats every pattern on the
release layout, with the default feed at 1.72% (VDD) and 1.24% (VSS).

4 Worst paths by class
======================

The layout is that of record R20, where the worst paths by class are
given; the grid change moved no cell.
