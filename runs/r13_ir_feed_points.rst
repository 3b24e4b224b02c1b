.. ===========================================================================
.. r13_ir_feed_points.rst   Static drop with the chip grid's feed points
.. ===========================================================================

Static drop with the chip grid's feed points
============================================

The whole sign-off run feeds each rail over its M7 pin shapes, so every
strap stands as an ideal supply along its full length. A chip grid on M8
meets the straps only where its own straps cross them. These runs feed
each rail at such points instead, to find the pitch that the block asks of
the chip's grid.

The points are written by ``scripts/feed_points.py`` from the M7 supply
pins of the routed DEF. Each rail is fed on every second strap (21.6 um in
x) in rows at a pitch P in y, with the VSS rows half a pitch from the VDD
rows, as the alternating straps of a chip grid would give. The generated
configuration ``signoff/tpg_feed.toml`` repeats the files, modes, macros
and scan entries of ``signoff/tpg.toml`` and adds the points under
``[power]``. Each run was::

    python3 scripts/feed_points.py --every 2 --pitch-y P build/flow/def/6_final.def
    signoff run signoff/tpg_feed.toml --only power,ir -j 4 --out build/signoff/ir_feed

The table below gives the drop of each feed pattern at the workload's
power. The last row is the clean-checkout layout of commit 4b38402
(record R17, 270.3 mW); the others are the layout of commit 7426351
(289.6 mW).

====================================== =========== =========== ========
Feed points                            VDD         VSS         Points
====================================== =========== =========== ========
every strap, full length (7426351)     1.17%       1.41%       30 pins
every second strap, rows of 21.6 um    2.19%       2.41%       150
(7426351)
every second strap, rows of 43.2 um    3.51%       3.35%       75
(7426351)
every second strap, rows of 21.6 um    2.11%       2.23%       135
(4b38402)                              14.8 mV     15.6 mV
====================================== =========== =========== ========

On the final layout the worst points lie near the north edge (VDD at
248.8, 204.4 um and VSS at 124.5, 204.1 um), above the north row of
SRAMs. The drop along a strap between two feed rows grows with the square
of the row pitch, so a pitch of 43.2 um took the drop past 3%.

The block therefore asks the chip for a feed point on every second M7
strap of each rail, at most 21.6 um apart along the strap. The locked
limit stays judged on the main run with the default feed (1.31% on the
final layout).

Not checked: the resistance of the chip's M8 and M9 and its bumps, which
add their own drop, and other row phases. The 43.2 um pitch was not run on
the final layout. The SRAM power is the estimate of the specification, so
every figure here is an estimate too.
