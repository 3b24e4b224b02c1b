.. ===========================================================================
.. r11_rate_switch.rst   Rate switches with traffic on the routed layout
.. ===========================================================================

R11 Rate switches with traffic on the routed layout
===================================================

The rate-switch simulation was run on the final netlist of the routed
layout, with SS and with FF delays, now with traffic through the transmit
port and with SRAM models whose writes replace the word. The layout is the
stage database ``6_final.odb`` of 2026-12-22 04:52 UTC, built from the RTL,
constraints and flow of commit 7426351. The runs were made in a working
tree at commit 67dd601, whose RTL and constraints are the same as those of
7426351, and whose flow differs only in the picture script and the
sign-off target. The runs will be repeated on the final layout.

SRAM models
-----------

The PDK's behavioural models of the three SRAMs OR every write into the old
word, so a bit once set can never be cleared, and a word written into
unknown contents keeps X in every zero bit. The project's simulations now
read models of their own in ``sim/sram/``, with the same names, ports,
latency and unknown handling, whose writes replace the word. The macros
have no write mask, so the partial case of ``make srammodel`` is a write
that changes only the upper half of the word. The target passes on the
project's models (21 checks) and fails as expected on the PDK's, where 12
of the 21 checks fail, the full write in each of the three macros among
them::

    SRAM_MODEL fakeram_256x64 full write: read ffffffffffffffff where 66526593c40bef58 was due
    SRAM_MODEL FAIL (12 of 21 checks)
    PASS  srammodel kit  (fails as expected, the full write is ORed into the old word)

With the new models, resetsim (RTL and synthesized netlist) and scanshift
(16 chains, both corners, no timing violation after the first shift edge)
pass as they did with the PDK's models, and so do their failure cases.

Traffic and beat checks
-----------------------

Each run loads a script over the ring that sends 256-byte memory writes
with a counting payload from one stream, opens every credit and sets
CONTROL.run and link_ready. After each core reset the credits and CONTROL
are written again, and the script starts again at Gen2 or Gen1, chosen at
random. tx_ready is high, and every TLP is acknowledged half a cycle after
its last beat, so no replay is due. At every rising edge of tx_clk the
testbench checks the points below.

* Each beat with tx_valid and tx_beat high is the next beat of the stream.
  Every TLP has 17 beats, its sequence number follows the last one and its
  payload DWs continue the count of the one before, so a lost beat shows
  as a step forward and a repeated beat as a step back.
* tx_beat is high at every edge at Gen3 and Gen2, straight through a
  switch when CONTROL.gen1 stays clear, and alternates at Gen1. The rule
  applies from the eighth edge after the rate and CONTROL.gen1 settle.
  Across a change of gen1 and in core reset, only two low edges in a row
  are checked.
* The mux output and tx_clk carry the same number of pulses.

The new failure case ``rateswitch-beat-case`` cuts the tx_beat port of a
netlist copy from its output buffer and drives it directly. Held high, the
port makes the link layer take each Gen1 beat twice, and the run fails
with 6 steps back. Held low for odd sequence numbers, it loses every
second TLP, and the run fails with 12 steps forward. ``rateswitch-case``
(clk_g2 gate always open) still fails on low phases of 61 ps at tx_clk and
76 ps at the mux output.

Results
-------

Every run passed. The table below gives the switches and core resets of
each run, the shortest high and low pulse at the mux output and at tx_clk
in ps, and the beats and TLPs checked. Runs 1 and 2 use seeds 1 and 2 at
both corners, so the two corners see the same requests.

========== ====== ==== ==== ========= ====== ======== ======= ========== ========= ====== ===== ======
Run        Corner Gen3 Gen2 Reversals Resets Mux high Mux low tx_clk     tx_clk    Beats  TLPs  Result
                                                                  high       low
========== ====== ==== ==== ========= ====== ======== ======= ========== ========= ====== ===== ======
slow.max.1 SS     109  100  13        13     320      302     335        287       22,997 1,347 pass
slow.max.2 SS     116  100  11        26     320      302     335        287       23,788 1,386 pass
fast.min.1 FF     109  100  13        13     314      308     321        301       22,996 1,348 pass
fast.min.2 FF     116  100  11        26     314      308     321        301       23,796 1,386 pass
========== ====== ==== ==== ========= ====== ======== ======= ========== ========= ====== ===== ======

The shortest pulses are the same as in the runs with the PDK's SRAM models
and no traffic (R08 at SS), because the clock path has not changed and
traffic does not load it. The first SS run reports::

    RATE_SWITCH core clock: 26058 pulses at the mux output, 26058 at tx_clk, longest tx_clk period 4.32 ns
    RATE_SWITCH shortest pulse: mux output high 320 ps, low 302 ps; tx_clk high 335 ps, low 287 ps
    RATE_SWITCH tx_beat: 16331 of 16331 edges at Gen3 or Gen2, 524 of 1044 at Gen1, 8683 edges while settling
    RATE_SWITCH transfers: 22997 beats in 1347 TLPs checked, 0 lost, 0 repeated
    RATE_SWITCH core reset: 11 TLPs cut, 4 beats with tx_valid up to 258 ps after core_rst_n fell

The longest tx_clk period, a pause of a switch or of a core reset in the
middle of one, was 4.32 ns at SS and 4.13 ns at FF. The tx outputs change
82 ps (SS) and 28 ps (FF) or more after a rising edge of tx_clk at the
port, so sampling them at that edge is not a race. Each run took about
80 s on four threads.

The same SS run with the PDK's SRAM models fails as soon as the script
starts. The descriptors were written into unknown contents and keep X in
their zero bits, and tx_valid turns X::

    RATE_SWITCH tx_valid x, tx_beat 1 at 328.083 ns

Not checked
-----------

About a third of the tx_clk edges of each run lie in the settling windows,
where only two low edges in a row count as a fault. tx_ready stays high,
so stalls during a switch are not exercised, and the traffic is one stream
of memory writes. The beats that a core reset cuts (tx_valid up to 300 ps
after core_rst_n at SS) are counted, not checked, and the 10 ns pause limit
of a switch is reported, not checked. Metastability is not modelled, the
wires are extracted at one corner for both cell corners, and the SRAM
delays in the SDF rest on typical-only views.

Final layout
------------

On the clean-checkout layout of commit 4b38402 (record R17), with the clock
gates in and the hold ECO, the four runs of ``make rateswitch`` passed again
with no beat lost or repeated (22,977 to 23,801 beats a run). The shortest
phases were 302 ps at the mux output and 293 ps at tx_clk with SS delays,
and 310 ps and 304 ps with FF delays.
