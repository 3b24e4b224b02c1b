# ============================================================================
# equiv.mk   Equivalence checker commands
# ============================================================================

EQUIV_EXE       ?= /usr/local/bin/eqcheck
EQUIV_THREADS   ?= 4
EQUIV_BUDGET_S  ?= 900
EQUIV_CLOCKS    := clk_g3 clk_g2 cap_clk ring_clk scan_clk
EQUIV_LIBS       = $(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS)

# Reference of the RTL without the scan outputs
# $(1) reference, $(2) findings, $(3) sources
equiv_reference_command = TMPDIR=/tmp $(SYNTH_EXE) ref --top $(FLOW_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) \
                            --remove-port scan_out --findings $(2) -o $(1) $(3) > $(1).log 2>&1

# Job file
# $(1) job file, $(2) golden, $(3) candidate, $(4) hints folder, $(5) findings
equiv_job_command = EQUIV_LIBS='$(EQUIV_LIBS)' EQUIV_CLOCKS='$(EQUIV_CLOCKS)' EQUIV_HINTS="$(4)" \
                    EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) EQUIV_FINDINGS="$(5)" \
                    tools/equiv_job.sh $(1) $(2) $(3)

# The checker refuses a path through a symbolic link, so $(1) must be a real
# path. Exit 0 is equivalent, 1 a difference and 2 no answer.
# $(1) work folder
equiv_command = (cd $(1) && TMPDIR=/tmp taskset -c $(CHECK_CPUS) $(EQUIV_EXE) --config job.yaml > checker.out 2>&1)

# Verdict line. $(1) work folder
equiv_verdict = grep -h 'Verdict:' $(1)/checker.out | sed 's/.*\(Verdict:\)/\1/' | cut -c1-240
