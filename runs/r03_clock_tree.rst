.. ===========================================================================
.. r03_clock_tree.rst   Clock trees below the core clock mux
.. ===========================================================================

Clock trees below the core clock mux
====================================

The first clock-tree run, made with the stock tree cells after the first
placement, missed the 380 ps insertion limit. Its core tree hung 11,973
sinks below the mux on RVT buffers of up to 12 levels, and the clock wires
were priced at the platform's clock estimate of 51 ohm/um. The clock path
from clk_g3 spent 98 ps before the clock gate and 305 ps in the tree.

::

    clkbuf_0_clk_g3/Y (BUFx12f_ASAP7_75t_R)          32.6   38.3
    clkbuf_leaf_0_clk_g3/Y (BUFx6f_ASAP7_75t_R)      60.3   98.6
    u_clkrst.u_core_test_mux.u_mux/Y (AO22x2_..._SL) 23.9  154.4
    clkbuf_leaf_232_net767/Y (BUFx24_ASAP7_75t_R)    55.1  451.9

The tree is now built from BUFx12f_ASAP7_75t_SL cells with a
BUFx16f_ASAP7_75t_SL root, with trunks on M5 to M7 and the wire estimate
taken from M5. The skew bound of the tree builder is 35 ps, so that it
spends no skew on data paths. The macro clock pins stay on the register
tree, and their arrival lies within the flip-flops' spread, so no separate
macro tree is needed. One generated core_clk per mode sits on the mux
output, and the tree builder built the one tree below it without CTS-0114.

The table below gives the figures of the project's clock check at the slow
corner, in ps, before and after. The first two columns rest on the
placement estimate, the last on the extracted routed layout.

=============================== ============ ============ ============
Figure                          Stock tree   New tree     New, routed
=============================== ============ ============ ============
core_clk insertion from clk_g3  468          339          304
core_clk insertion from clk_g2  not run      337          319
core_clk skew, all sinks        37           29           25
macro lead before the mean      9            5            3
cap_clk insertion               409          312          249
cap_clk skew                    16           24           15
=============================== ============ ============ ============

At the fast corner the routed layout gives 204 ps of insertion from either
source, 24 ps of skew and a macro lead of 4 ps. The SLVT share is 10.2%
after the tree and 13.6% after routing, of which 462 cells are clock
buffers. The whole sign-off run passed its clocks check in every mode and
corner. Every figure rests on the SRAMs' typical-only views for
their clock pin load and is an estimate in that respect.
