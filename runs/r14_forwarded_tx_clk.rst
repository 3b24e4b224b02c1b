.. ===========================================================================
.. r14_forwarded_tx_clk.rst   tx_clk forwarded in every mode
.. ===========================================================================

tx_clk forwarded in every mode
==============================

The link layer receives core_clk as tx_clk, samples tx_* on it and launches
rx_* and tx_ready on it. tx_clk was a generated clock in gen3 only. In gen2
and shift it was timed as data against core_clk's mean register arrival,
and the clock tree step put hold buffers between the port buffer and the
port until that data check held. The port budgets counted from the mean
register arrival rather than from tx_clk at the pin.

The constraints now create tx_clk on its port in every mode (0.625, 1.0
and 10 ns), and tx_*, tx_ready and rx_* carry their budgets against it
(outputs 45%, inputs 50% of the period, minimum 0). The hold buffers, the
data check of tx_clk and the falling-edge setup cut in gen2 are gone.

Timed at the pin, the old layout (commit 7426351) missed setup on the
tx_ready input by 56.8 ps at SS, because tx_clk left the block 136 ps after
the port registers were clocked: the tree builder had hung the port buffer
on a leaf net, and two delay buffers followed. The clock tree step now
moves the port buffer one level up, onto the net that drives the leaf
buffers (flow/clock_tree.tcl), so tx_clk leaves the block about when the
transmit and receive registers are clocked. tx_* then hold at the pin by
their own clock-to-output delay.

The table below gives the worst slack of the link ports in ps, from
sign-off timing runs (slack, clocks and electrical groups).

=============================== ============== ============== ==============
Check                           7426351 layout flow rerun,    clock gating
                                new SDC        ungated RTL    layout (g1)
=============================== ============== ============== ==============
gen3 SS setup, tx_ready input   -56.8          +13.1          +17.1
gen3 SS setup, tx_* outputs     --             --             +78.7
gen2 SS setup, core_rst_n to    --             --             +16.5
tx_valid
FF hold, tx_* outputs           -3.1           +46.0          +47.0
=============================== ============== ============== ==============

The first two columns were run before the clock gating of record R16, on
layouts that are no longer built; the third is run g1 of R16. The
sign-off command judges the pin-timed ports against the forwarded clock
with one corner loaded, and its clocks and sdc groups pass.
