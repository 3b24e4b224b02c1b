.. ===========================================================================
.. r07_first_signoff.rst   First whole sign-off run
.. ===========================================================================

R07 First whole sign-off run
============================

The first whole sign-off run read the routed layout of the RTL at commit
5d89818 (18 streams), in all three modes at the slow, typical and fast
corners with extracted parasitics. It took 47 minutes, 31 of them in the
timing of shift mode. The verdict was SIGNOFF FAIL. Timing, layout, decks,
power and drop passed; the failures were in the netlist checks.

The table below gives the main figures of the run.

=================================== =====================================
Figure                              Value
=================================== =====================================
synthesized cells                   78,499 (78,231 logic)
placed cells                        92,749
die, core (um)                      330.0 x 209.5, 325.7 x 205.2
utilization                         63.8%
setup slack gen3 SS, gen2 SS        +17.9 ps, +22.4 ps
hold slack, worst (FF)              +4.7 ps
router faults, DRC, LVS             0, 0, pass
power at the workload               290.5 mW (250.3 mW in the SRAMs)
static IR drop                      1.62% (11.3 mV)
coverage, lines and branches        99.3%, 99.0%
mutants, all and control            28 of 30, 19 of 20
=================================== =====================================

The checks that failed are listed below with their cause.

=============== ============================================================
Check           Cause
=============== ============================================================
equiv, rtl      One SRAM input, u_front.u_tags.u_table.u_ram/wd_in[47],
                differed from the synthesized netlist and the RTL. The scan
                stitch connected the last flip-flop of a chain to the net
                that still carried the name scan_out[0], and that net was
                also the tie-off of the reserved table bit. 319 registers
                of the LCRC stage were left undecided beside that
                difference.
structure       scan_out[0] had two drivers, from the same cause.
crossings       No [[crossing]] entries had been written yet.
electrical      tx_ready reached logic without a port buffer.
record          No runs/signoff.csv row had been recorded.
=============== ============================================================

The scan stitch now renames a tie-off net that keeps a port's name before
it connects the chain, the crossing list was written from the run's
drafts, and tx_ready gets its buffer. These fixes are judged by the next
whole run.
