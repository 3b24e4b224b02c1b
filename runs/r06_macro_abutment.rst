.. ===========================================================================
.. r06_macro_abutment.rst   Spacing faults between back-to-back SRAMs
.. ===========================================================================

Spacing faults between back-to-back SRAMs
=========================================

The first detailed route ended with 8 spacing faults on M4 that no round
could mend.

::

    Violations left: 8 Metal Spacing on M4.
      1 at ( 58.57 19.44 ) - ( 58.59 61.44 ): pins or wires hemmed in by obstructions
      1 at ( 143.57 123.12 ) - ( 143.59 207.12 ): pins or wires hemmed in by obstructions

Each lay along the full height of a pair of SRAMs placed back to back. The
floorplan snapped the macro widths of 16.72 um up to the site pitch
(16.74 um), so two macros meant to touch stood 20 nm apart, and their M4
obstructions broke the 24 nm spacing rule. The same gap stood between the
last replay column and the north row and south-edge pairs.

Macro widths are now exact and x positions lie on the manufacturing grid,
so back-to-back macros touch. Heights stay snapped to the rows and M4
tracks. The next detailed route ended with no fault.

=============================== ========= =========
Figure                          Before    After
=============================== ========= =========
router faults left              8         0
wall channel (um)               9.98      10.00
=============================== ========= =========
