.. ===========================================================================
.. r05_global_route_m6.rst   Congestion over the replay wall
.. ===========================================================================

Congestion over the replay wall
===============================

The first global route of the full flow ended over the adjusted capacity
of 337 gcell edges, 303 of them on M6. The hot spot lay at the west edge of
the last replay column (x 85 um, y 80 to 130 um).

::

    [INFO GRT-9010] 337 gcell edges exceed the adjusted capacity by 351 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (85.5, 119.7) (87.8, 122.0) um: 110% of what detailed routing can fill

The SRAMs block M1 to M4, so M6 is the only horizontal layer over the
wall. The replay data of every column, the transmit and receive ports and
the capture bus all cross the wall there. Of the nets in the congestion
report, 1,259 were logic nets, 31 macro pin nets and 6 capture nets. The
platform reserves a quarter of every layer's tracks. M6's reserve is now
0.15, the other layers keep 0.25.

=============================== ============ ============
Figure                          M6 at 0.25   M6 at 0.15
=============================== ============ ============
edges over capacity, first      337          150
edges over capacity, final      244          91
setup WNS at global route (ps)  -9.2         7.9
hold WNS at global route (ps)   5.5          5.5
router faults after routing     not run      8, then 0
=============================== ============ ============

The remaining edges exceed the adjusted capacity only and all have free
tracks, so the global route is not free of overflow in the router's
adjusted sense. Detailed routing closed them. The 8 faults of the first
detailed route lay between back-to-back SRAMs and had another cause (see
the record on macro abutment). After that fix the route ended with none.
