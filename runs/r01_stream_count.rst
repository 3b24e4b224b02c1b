.. ===========================================================================
.. r01_stream_count.rst   First synthesis and the stream count
.. ===========================================================================

R01 First synthesis and the stream count
========================================

The first synthesis of the full RTL, at the planned 16 streams, gave 74,578
cells. The stream count sets the size of the block, so it was then chosen
within the accepted range of 4 to 20 to come nearest the planned 80,000
synthesized cells. Each setting was synthesized from the same RTL with the
flow's synthesis script and the gen3 constraints (slow corner, RVT and LVT,
registers kept).

The table below gives the counts.

============ ========= =========== ================ =====================
NUM_STREAMS  Cells     Registers   Area (um2)       Off 80,000
============ ========= =========== ================ =====================
16           75,783    13,167      38,992           -5.3%
18           78,529    13,827      39,409           -1.8%
19           82,389    14,157      39,846           +3.0%
20           84,371    14,487      40,119           +5.5%
============ ========= =========== ================ =====================

Each stream adds about 1,950 cells. NUM_STREAMS is set to 18 on tpg_top.
The area includes the 30 macros (29,143 um2). All four settings were
synthesized from the same RTL. The first synthesis, on the RTL of the
first placement run (R02), gave 74,578 cells at 16 streams.

The slack printed by synthesis is an estimate before any buffering, so it
decided nothing here. Timing at 18 streams is judged after placement.
