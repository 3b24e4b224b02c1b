.. ===========================================================================
.. r07_signoff_runs.rst   Whole sign-off runs of the routed layout
.. ===========================================================================

Whole sign-off runs of the routed layout
========================================

The sign-off command was run on the whole configuration (three modes, slow,
typical and fast corners, extracted parasitics) once the first routed GDS
existed, and again after each layout fix. Each run took about 47 minutes on
this machine, 31 of them in the timing audit of shift mode.

The first run failed five groups on the layout and one on the record.

::

    FAIL  structure  fail drivers: 1 nets with drivers that can fight ...: scan_out[0]
    FAIL  equiv      fail macros: 1 of 2986 macro inputs differ ...: u_front.u_tags.u_table.u_ram/wd_in[47]
    FAIL  rtl        fail macros: ... wd_in[47]; error registers: 319 ... undecided
    FAIL  electrical fail port_buffers: 1 ports meet logic with no buffer or pad between: tx_ready
    FAIL  crossings  fail unlisted/gen3: 3397 crossings with no [[crossing]] entry
    ERROR record     runs/signoff.csv has no row for tpg

The scan stitching moved scan_out[0] to its chain's port buffer, but the
synthesized tie-off that drives an SRAM data input kept the net name
scan_out[0]. A netlist written from the layout joined that net to the port,
so the port had two drivers and the SRAM input differed from the RTL. The
stitching now renames such a net. A repair after global routing had rebuilt
the logic behind tx_ready and taken its input buffer out, so every input
port now gets a buffer back after the last repair. The second run was
stopped after 12 minutes, once it showed these fixed and a new fault.

::

    FAIL  electrical fail slew/gen3/SS: 14 pins over; worst u_clkrst.u_cap_test_mux.u_mux/A2 0.4851 ns (at most 0.32)

test_mode is held by case analysis in every mode, so no repair buffered its
net, which runs to the four test multiplexers across the die. The net is
now repaired once after global routing with its case lifted.

The table below gives each run's result by group. Groups that passed in
every run are left out: lock, size, placement, design, bench, coverage,
grid, macros, mutants, parasitics, slack (66 items), corners, gatesim, lvs,
power, routing, drc, ir, exceptions, constrained, clocks, sdc and goals.

=========== =============== =============== ===============================
Group       Run 1           Run 2 (stopped) Run 3
=========== =============== =============== ===============================
structure   fail            pass            pass
equiv       fail            pass            pass
rtl         fail            pass            pass
electrical  fail (tx_ready) fail (slew)     pass
crossings   fail            fail            fail (configuration, RTL)
record      error           not reached     error (no row)
=========== =============== =============== ===============================

The third run gave SIGNOFF FAIL with 27 groups passed and two failed.

::

    fail unlisted/shift: 21 crossings with no [[crossing]] entry: ring_rst_n (asynchronous) to u_ring.word_count[3] (scan_clk)
    fail reset/core_rst_n: stage 1 of 2 (u_clkrst.u_core_rst_sync.stage1) must feed one flip-flop of its own clock and nothing else
    fail synchroniser/u_clkrst.g3_grant: in mode gen2, u_clkrst.u_g3_grant_sync.stage2 reaches scan_out[2], which is no flip-flop
    fail qualified/u_ring.issued_write: scan_out[15] takes u_ring.issued_addr with no select ...
    error run: runs/signoff.csv has no row for tpg: run once with --record, and commit it
    figures: setup_slack_ns=0.013703 hold_slack_ns=0.000677 power_mw=289.61 wire_length_um=1.1764e+06

None of these is a layout fault. The first and the last two crossing items
are the configuration's: the ring reset has no entry for shift, where test
mode bypasses its synchronizer, and the entry for the scan outputs comes
after the synchroniser and qualified entries, so the chains that end on
u_clkrst.u_g3_grant_sync.stage2 and u_ring.issued_addr are judged by those.
The second is the RTL's: the first stage of the core reset synchronizer
holds itself, so it feeds two flip-flops. The record needs one run with
--record. The hold slack of 0.7 ps and the setup slack of 13.7 ps are met
but thin, and rest on the SRAMs' typical-only views.

The table below gives the figures of the first and third runs.

=============================== ========= =========
Figure                          Run 1     Run 3
=============================== ========= =========
setup slack (ns)                0.018     0.014
hold slack (ns)                 0.005     0.001
synthesized cells               78,499    78,251
core area (um2)                 66,839    66,751
wire length (um)                1.20e6    1.18e6
power (mW, estimate)            290.5     289.6
=============================== ========= =========

The crossing list was then reordered so that the scan-output entry comes
first, test mode's reset bypass got a shift entry, and the core reset
synchronizer's entry names the release synchronizer that gates its first
stage. The crossing check alone then passed 16 of 16 items on the same
layout, and a fourth whole run, with --record, passed every group::

    PASS  crossings    16 of 16 items passed
    PASS  slack        66 of 66 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tpg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal the third run's.

Not run: none of the groups was left out. The timing, power and drop
figures that touch the SRAMs are estimates, because their views are
typical-only.
