.. ===========================================================================
.. r09_mutants.rst   Mutation check of the testbench
.. ===========================================================================

R09 Mutation check of the testbench
===================================

The first mutation run of the sign-off command could not build its
mutated design. The netlist writer of the mutation flow wrote an
assignment to a constant for the eligibility register of the last stream,
which the arbiter computed in one loop over temporaries shared by every
stream::

    mutated.v:14755:12: syntax error, unexpected INTEGER NUMBER
      assign { 7'h00, _04731_[0], _04731_[0] } = _14193_;

The arbiter now computes each stream's eligibility in a generate block of
its own, with the same logic, and the mutated design builds.

The second run caught 22 of the 30 mutants drawn over all modules, where
26 are needed, and passed the control draw. The survivors showed what the
testbench left out: streams above the first few, high address bits, most
pattern-store bits, the non-posted eligibility of other streams, several
counters and the script engine's stream decode. The testbench was then
widened (every stream, random descriptors, 4 GB crossings, complementary
store contents, credit limits at the modulo edge, sequence wrap, delay
timing, bad store addresses) without a change of the design.

=================== ============== ============== ==============
Draw                First          After          Needed
=================== ============== ============== ==============
all, default        22 of 30       28 of 30       26
control, default    16 of 20       20 of 20       14
all, seed 1         21 of 30       27 of 30       26
control, seed 1     13 of 20       18 of 20       14
all, seed 2         22 of 30       29 of 30       26
control, seed 2     17 of 20       20 of 20       14
=================== ============== ============== ==============

The survivors that remain change nothing seen at the ports within a run,
and the testbench's test plan lists each with its reason (for example the
non-posted data credits, which no read needs, and a time-base bit that
first matters after a million cycles).
