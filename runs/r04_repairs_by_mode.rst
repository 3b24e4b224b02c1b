.. ===========================================================================
.. r04_repairs_by_mode.rst   Repairs in every mode after the tree
.. ===========================================================================

Repairs in every mode after the tree
====================================

The flow repaired gen3 alone. Timed with all three modes at both corners,
the first tree left failures in gen2 and shift that the gen3 repair could
not see.

::

    gen2_slow   setup -99.3   hold -163.1   core_rst_n -> tx_valid, release_sync
    shift_slow  setup 391.8   hold -138.6   scan_out, ring_out, tx_clk
    shift_fast  setup 517.1   hold  -90.9

The repairs after the tree and after global routing now read the gen2 and
shift constraints as modes of their own, each with a slow and a fast scene,
so hold is mended in every mode at once. Three causes needed more than a
repair.

tx_clk is core_clk itself and is timed as data in gen2 and shift, where
its hold counts from the mean clock arrival. Hold repair leaves clock nets
alone, so two buffers are now put in ahead of the port after the tree. The
falling edge of tx_clk carries no data and comes half a period after the
launch, so its setup check in gen2 is cut with a written reason.

In shift, every port counted from scan_clk's own registers, the ring and
capture trees, which are reached over long scan_clk wires and lie about
150 ps later than the core tree. The hold buffers that this called for on
scan_out then broke the 625 ps functional bound (scan_out[1], -10.8 ps).
The link layer and scan ports now count from core_clk in shift, the tree of
their registers and of 12 of the 16 chains.

core_rst_n reaches tx_valid through the reset synchronizer's gate, and in
gen2 only 175 ps of the 625 ps bound are left after the 45% output budget.
The gate sat 150 um from both pins (280 ps). core_rst_n now leads the south
group and tx_valid the transmit group, which moved below the receive group,
and the synchronizer and the gate cells move to that corner after global
placement.

The table below gives the worst slack after the tree, in ps.

============ ===================== ===================== =====================
Scene        Setup before / after  Hold before / after   Cause before
============ ===================== ===================== =====================
gen3 slow    -29.4 / 1.6           17.3 / 17.6           tree skew, repair
gen3 fast    91.8 / 117.2          5.5 / 5.0
gen2 slow    -41.4 / 1.6           -16.4 / 17.6          tx_valid, tx_clk
gen2 fast    -25.4 / 98.0          -11.9 / 5.0           tx_clk
shift slow   420.0 / 411.5         -31.5 / 17.6          tx_clk
shift fast   529.6 / 524.1         -35.1 / 5.0           tx_clk
============ ===================== ===================== =====================

Hold repair added about 2,050 buffers after the tree and 940 after global
routing. On the extracted routed layout the worst setup slack is 9.5 ps
(gen3 slow) and the worst hold slack 2.8 ps (shift fast), and the whole
sign-off run passed all 66 slack items. Every figure rests on the SRAMs'
typical-only views and is an estimate in that respect.
