# ============================================================================
# sim.mk   Equivalence, netlist simulations and capture path check
# ============================================================================

include tools/equiv.mk
include tools/sim.mk

.PHONY: equiv equiv-case resetsim resetsim-case capcheck capcheck-case rateswitch rateswitch-case \
        rateswitch-beat-case scanshift scanshift-case scanshift-sram-case srammodel checks-landing \
        checks-signoff checks-cases rollover-mutants gate-mutants

CHECK_CPUS      ?= 0-3
CHECK_BUILD     := $(or $(realpath build),$(abspath build))
SIM_WORK        ?= $(CHECK_BUILD)/sim
SIM_LAYOUT      := $(SIM_WORK)/layout
DESIGN_FILES    ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# PDK cell models, and SRAM models of the project. The PDK's SRAM models OR
# every write into the old word, so sim/sram holds models with the same
# names and ports whose writes replace it.
SIM_KIT_DIR          := $(ASAP7_DIR)/verilog
SIM_KIT_MODELS       := $(addprefix $(SIM_KIT_DIR)/stdcell/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
                          OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v)
SIM_SRAMS            := fakeram_256x128 fakeram_256x64 fakeram7_256x32
SIM_MACRO_MODELS     := $(SIM_SRAMS:%=sim/sram/%.v)
SIM_KIT_MACRO_MODELS := $(SIM_SRAMS:%=$(SIM_KIT_DIR)/%.v)

# Groups: on every landing, in sign-off, and the failure cases
checks-landing: srammodel equiv resetsim capcheck
checks-signoff: rateswitch scanshift
checks-cases: equiv-case resetsim-case capcheck-case rateswitch-case rateswitch-beat-case scanshift-case \
              scanshift-sram-case

# ----------------------------------------------------------------------------
# Layout netlist and delays
# ----------------------------------------------------------------------------
# A stamp left from an earlier run must not count, so the stage is the last
# of an unbroken row of stamps from placement on. LAYOUT_STAGE names a
# database instead (3_place, say).
layout_stage = $(or $(LAYOUT_STAGE),$$(last=; for step in place:3_place cts:4_cts grt:5_1_grt route:5_route \
                 gds:6_final; do \
                 [ -f $(FLOW_STAMPS)/$${step%%:*}.done ] || break; last=$$(echo $$step | cut -d: -f2); done; echo $$last))

# Netlist of the last stage. $(1) check
define layout_netlist
stage=$(layout_stage); \
[ -n "$$stage" ] || { echo "$(1): FAIL, the flow has no placed stage"; exit 1; }; \
database=$(FLOW_RESULTS)/$$stage.odb; netlist=$(SIM_LAYOUT)/$$stage.v; \
[ -f $$database ] || { echo "$(1): FAIL, no database $$database"; exit 1; }; \
mkdir -p $$(dirname $$netlist); \
if [ ! -s $$netlist ] || [ $$database -nt $$netlist ]; then \
  $(call layout_netlist_command,$$database,$$netlist) || { echo "$(1): FAIL, no netlist from $$database"; exit 1; }; \
fi
endef

# Delays of the last stage. $(1) check, $(2) slow or fast
define layout_sdf
sdf=$(SIM_LAYOUT)/$$stage.$(2).sdf; \
case $$stage in *5_route|*6_final) wires=extract;; *) wires=estimate;; esac; \
if [ ! -s $$sdf ] || [ $$database -nt $$sdf ]; then \
  $(call layout_sdf_command,$$database,$$sdf,$(2),$$wires) || { echo "$(1): FAIL, no SDF from $$database"; exit 1; }; \
fi; \
echo "$(1): $(2) corner delays of $$stage, wires by $$wires"
endef

# The PDK models its RVT cells alone. LVT and SLVT cells have the same
# functions, so their models are copies under the other names.
SIM_CELLS := $(foreach flavour,R L SL,$(SIM_WORK)/cells/asap7_$(flavour).v)

$(SIM_WORK)/cells/asap7_%.v: $(SIM_KIT_MODELS)
	@mkdir -p $(dir $@)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(SIM_KIT_MODELS) > $@

# ----------------------------------------------------------------------------
# SRAM models
# ----------------------------------------------------------------------------
# The project's models must pass. The PDK's must fail on the full write, in
# each of the three macros, because they keep the old word's ones.
SRAM_WORK       := $(SIM_WORK)/sram_model

# $(1) name, $(2) models
define sram_model_run
mkdir -p $(SRAM_WORK); printf '%s\n' $(2) sim/sram_model_tb.sv > $(SRAM_WORK)/$(1).f; \
$(call sim_command,$(SRAM_WORK)/$(1).f,sram_model_tb,$(sim_rtl_options),$(SRAM_WORK)/$(1).log); \
status=$$?; grep -h '^SRAM_MODEL' $(SRAM_WORK)/$(1).log | cut -c1-110 | sed 's/^/  /' | head -16
endef

srammodel:
	@failed=0; \
	$(call sram_model_run,project,$(SIM_MACRO_MODELS)); \
	if [ $$status -eq 0 ] && grep -q '^SRAM_MODEL PASS' $(SRAM_WORK)/project.log; then echo "PASS  srammodel project"; \
	else echo "FAIL  srammodel project  (exit $$status, see $(SRAM_WORK)/project.log)"; failed=1; fi; \
	$(call sram_model_run,kit,$(SIM_KIT_MACRO_MODELS)); \
	kept=$$(grep -c '^SRAM_MODEL [a-z0-9_]* full write:' $(SRAM_WORK)/kit.log); \
	if [ $$status -ne 0 ] && [ $$kept -eq $(words $(SIM_SRAMS)) ]; then \
	  echo "PASS  srammodel kit  (fails as expected, the full write is ORed into the old word)"; \
	else echo "FAIL  srammodel kit  (exit $$status, $$kept of $(words $(SIM_SRAMS)) full writes wrong where all were due)"; failed=1; fi; \
	exit $$failed

# ----------------------------------------------------------------------------
# Equivalence of the last netlist of the flow with the RTL
# ----------------------------------------------------------------------------
# EQUIV_NETLIST=synth compares the synthesized netlist instead.
EQUIV_WORK      := $(CHECK_BUILD)/equiv
EQUIV_NETLIST   ?= layout
EQUIV_STAGES    ?= $(FLOW_WORK)/synth/stages
EQUIV_SYNTH     ?= $(FLOW_NETLIST)

# The design's RTL and its synthesized netlist: those of release 1.2, or of a
# change, whose make include sets them
DESIGN_SOURCES  ?= .
DESIGN_NETLIST  ?= $(FLOW_NETLIST)

# $(1) work folder, $(2) netlist, $(3) change made to the netlist or nothing
define equiv_run
rm -rf $(1)/in $(1)/checker.out; mkdir -p $(1)/in; \
if [ -n "$(3)" ]; then python3 $(3) $(2) $(1)/in/changed.v || exit 1; netlist_in=$(1)/in/changed.v; \
else netlist_in=$(2); fi; \
python3 scripts/netlist_without_ports.py --top $(FLOW_TOP) --port scan_out $$netlist_in $(1)/in/netlist.v || exit 1; \
$(call equiv_reference_command,$(1)/in/reference.v,$(1)/in/reference.findings,$(DESIGN_FILES)) \
  || { echo "equiv: FAIL, no reference (see $(1)/in/reference.v.log)"; exit 1; }; \
hints=; if [ -d $(EQUIV_STAGES) ]; then cp -r $(EQUIV_STAGES) $(1)/in/stages; hints=in/stages; \
else echo "equiv: no synthesis stages, so the search runs without hints"; fi; \
$(call equiv_job_command,$(1)/job.yaml,in/reference.v,in/netlist.v,$$hints,$(1)/in/reference.findings) || exit 1; \
start=$$(date +%s); $(call equiv_command,$(1)); status=$$?; \
echo "equiv: exit $$status after $$(( $$(date +%s) - start )) s, $$($(call equiv_verdict,$(1)))"
endef

equiv:
	@set -o pipefail; \
	if [ "$(EQUIV_NETLIST)" = synth ]; then netlist=$(EQUIV_SYNTH); \
	  [ -f $$netlist ] || { echo "equiv: FAIL, no synthesized netlist"; exit 1; }; \
	else $(call layout_netlist,equiv); fi; \
	echo "equiv: $$netlist against the RTL of design.json"; \
	$(call equiv_run,$(EQUIV_WORK),$$netlist,); \
	if [ $$status -eq 0 ]; then echo "PASS  equiv"; else echo "FAIL  equiv  (exit $$status, see $(EQUIV_WORK)/checker.log)"; exit 1; fi

# Inverted capture output
equiv-case:
	@set -o pipefail; netlist=$(EQUIV_SYNTH); \
	[ -f $$netlist ] || { echo "equiv-case: FAIL, no synthesized netlist"; exit 1; }; \
	$(call equiv_run,$(EQUIV_WORK)_case,$$netlist,tests/cases/equiv_inverted_output.py); \
	if [ $$status -eq 1 ]; then echo "PASS  equiv-case  (the check found the inverted output)"; \
	else echo "FAIL  equiv-case  (exit $$status where 1 was due)"; exit 1; fi

# ----------------------------------------------------------------------------
# Reset from unknown state
# ----------------------------------------------------------------------------
RESET_WORK      := $(SIM_WORK)/reset_x
RESET_SEED      ?= 1

# $(1) name, $(2) files, $(3) options
define reset_run
mkdir -p $(RESET_WORK); printf '%s\n' $(2) sim/reset_x_tb.sv > $(RESET_WORK)/$(1).f; \
$(call sim_command,$(RESET_WORK)/$(1).f,reset_x_tb,$(3) +seed=$(RESET_SEED),$(RESET_WORK)/$(1).log); \
status=$$?; grep -h '^RESET_X' $(RESET_WORK)/$(1).log | sed 's/^/  /' | head -12; \
if [ $$status -eq 0 ] && grep -q '^RESET_X PASS' $(RESET_WORK)/$(1).log; then echo "PASS  resetsim $(1)"; \
else echo "FAIL  resetsim $(1)  (exit $$status, see $(RESET_WORK)/$(1).log)"; failed=1; fi
endef

resetsim: $(SIM_CELLS)
	@failed=0; \
	$(call reset_run,rtl,sim/asap7_clock_cells.v $(SIM_MACRO_MODELS) $(DESIGN_FILES),$(sim_rtl_options)); \
	[ -f $(DESIGN_NETLIST) ] || { echo "FAIL  resetsim synthesized  (no netlist)"; exit 1; }; \
	$(call reset_run,synthesized,$(SIM_CELLS) $(SIM_MACRO_MODELS) $(DESIGN_NETLIST),$(sim_netlist_options)); \
	exit $$failed

# tx_sop left out of the reset
resetsim-case:
	@rm -rf $(RESET_WORK)/case; mkdir -p $(RESET_WORK)/case/$(DESIGN_SOURCES); cp -r $(DESIGN_SOURCES)/rtl $(RESET_WORK)/case/$(DESIGN_SOURCES)/; \
	patch -s -p1 -d $(RESET_WORK)/case/$(DESIGN_SOURCES) < tests/cases/reset_x_unreset_sop.patch || { echo "FAIL  resetsim-case  (patch)"; exit 1; }; \
	failed=0; \
	$(call reset_run,case,sim/asap7_clock_cells.v $(SIM_MACRO_MODELS) $(addprefix $(RESET_WORK)/case/,$(DESIGN_FILES)),$(sim_rtl_options)); \
	if [ $$failed -eq 1 ] && grep -q 'RESET_X unknown tx_sop' $(RESET_WORK)/case.log; then \
	  echo "PASS  resetsim-case  (the check found tx_sop unknown)"; \
	else echo "FAIL  resetsim-case  (the check passed the unreset tx_sop)"; exit 1; fi

# ----------------------------------------------------------------------------
# Capture path
# ----------------------------------------------------------------------------
capcheck:
	@failed=0; \
	[ -f $(DESIGN_NETLIST) ] || { echo "FAIL  cap_path  no synthesized netlist"; exit 1; }; \
	echo "capcheck: $(DESIGN_NETLIST)"; python3 scripts/check_cap_path.py $(DESIGN_NETLIST) || failed=1; \
	$(call layout_netlist,capcheck); \
	echo "capcheck: $$netlist"; python3 scripts/check_cap_path.py $$netlist || failed=1; \
	exit $$failed

capcheck-case:
	@[ -f $(DESIGN_NETLIST) ] || { echo "FAIL  capcheck-case  no synthesized netlist"; exit 1; }; \
	python3 tests/cases/cap_path_stages.py $(DESIGN_NETLIST) $(SIM_WORK)/cap_case

# ----------------------------------------------------------------------------
# Rate switches on the layout netlist with delays
# ----------------------------------------------------------------------------
RATE_WORK       := $(SIM_WORK)/rate_switch
RATE_RUNS       ?= slow.max.1 slow.max.2 fast.min.1 fast.min.2

# $(1) name, $(2) netlist, $(3) SDF, $(4) min or max, $(5) seed
define rate_run
printf '%s\n' $(SIM_CELLS) $(SIM_MACRO_MODELS) $(2) sim/rate_switch_tb.sv > $(RATE_WORK)/$(1).f; \
$(call sim_command,$(RATE_WORK)/$(1).f,rate_switch_tb,$(call sim_sdf_options,rate_switch_tb.dut,$(3),$(4)) \
  $(sim_no_timing_checks) +seed=$(5),$(RATE_WORK)/$(1).log); \
status=$$?; grep -h '^RATE_SWITCH' $(RATE_WORK)/$(1).log | grep -v 'after clk_g2' | sed 's/^/  /' | head -12; \
$(call sim_sdf_applied,$(RATE_WORK)/$(1).log) || { echo "  SDF not applied to every cell"; status=sdf; }; \
if [ "$$status" = 0 ] && grep -q '^RATE_SWITCH PASS' $(RATE_WORK)/$(1).log; then echo "PASS  rateswitch $(1)"; \
else echo "FAIL  rateswitch $(1)  (exit $$status, see $(RATE_WORK)/$(1).log)"; failed=1; fi
endef

rateswitch: $(SIM_CELLS)
	@$(call layout_netlist,rateswitch); \
	$(call layout_sdf,rateswitch,slow); slow_sdf=$$sdf; $(call layout_sdf,rateswitch,fast); fast_sdf=$$sdf; \
	mkdir -p $(RATE_WORK); failed=0; echo "rateswitch: $$netlist"; \
	for run in $(RATE_RUNS); do \
	  corner=$${run%%.*}; rest=$${run#*.}; delays=$${rest%%.*}; seed=$${rest#*.}; \
	  [ $$corner = slow ] && sdf=$$slow_sdf || sdf=$$fast_sdf; \
	  $(call rate_run,$$run,$$netlist,$$sdf,$$delays,$$seed); \
	done; exit $$failed

# clk_g2 gate always open
rateswitch-case: $(SIM_CELLS)
	@$(call layout_netlist,rateswitch-case); $(call layout_sdf,rateswitch-case,slow); \
	mkdir -p $(RATE_WORK); failed=0; \
	python3 tests/cases/rate_switch_open_gate.py $$netlist $(RATE_WORK)/open_gate.v || exit 1; \
	$(call rate_run,case,$(RATE_WORK)/open_gate.v,$$sdf,max,1); \
	if [ $$failed -eq 1 ] && grep -Eq 'RATE_SWITCH .* (high|low) for' $(RATE_WORK)/case.log; then \
	  echo "PASS  rateswitch-case  (the check found a short pulse)"; \
	else echo "FAIL  rateswitch-case  (no short pulse found)"; exit 1; fi

# tx_beat port held high, so beats repeat at Gen1, or held low for odd
# sequence numbers, so TLPs are lost
rateswitch-beat-case: $(SIM_CELLS)
	@$(call layout_netlist,rateswitch-beat-case); $(call layout_sdf,rateswitch-beat-case,slow); \
	mkdir -p $(RATE_WORK); result=0; \
	for mode in high:repeated odd:lost; do \
	  failed=0; name=beat_$${mode%%:*}; fault=$${mode#*:}; \
	  python3 tests/cases/rate_switch_beat_port.py $$netlist $(RATE_WORK)/$$name.v $${mode%%:*} || exit 1; \
	  $(call rate_run,$$name,$(RATE_WORK)/$$name.v,$$sdf,max,1); \
	  if [ $$failed -eq 1 ] && grep -Eq "^RATE_SWITCH transfers: .* [1-9][0-9]* $$fault" $(RATE_WORK)/$$name.log; then \
	    echo "PASS  rateswitch-beat-case $$name  (the check found $$fault beats)"; \
	  else echo "FAIL  rateswitch-beat-case $$name  (no $$fault beats found)"; result=1; fi; \
	done; exit $$result

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------
# The clock nets leave X during the first ns and set off timing checks, so
# only violations after the first shift edge count. The two clock gates of
# the core clock mux take an enable that moves with scan_clk against a
# running clk_g3 or clk_g2. The test multiplexer blocks their output in
# shift, so their violations do not count either. Every SRAM macro clock
# pin must follow the shift clock, and the bench's count of them must match
# the macros of the netlist.
SCAN_WORK       := $(SIM_WORK)/scan_shift
SCAN_RUNS       ?= fast.min slow.max
SCAN_FIRST_PS   := 5000
SCAN_BLOCKED    := *.u_clkrst.u_g3_gate.u_icg *.u_clkrst.u_g2_gate.u_icg
SCAN_SRAM_PINS  := 30

# $(1) name, $(2) netlist, $(3) SDF, $(4) min or max
define scan_run
printf '%s\n' $(SIM_CELLS) $(SIM_MACRO_MODELS) $(2) sim/scan_shift_tb.sv > $(SCAN_WORK)/$(1).f; \
rm -f $(SCAN_WORK)/$(1).chains; \
python3 scripts/scan_chains.py --plusargs $(SCAN_WORK)/$(1).chains $(2) > $(SCAN_WORK)/$(1).chains.log \
  || { tail -5 $(SCAN_WORK)/$(1).chains.log; echo "FAIL  scanshift $(1)  (chains)"; failed=1; }; \
if [ -s $(SCAN_WORK)/$(1).chains ]; then \
  rm -f $(SCAN_WORK)/$(1).violations; \
  $(call sim_command,$(SCAN_WORK)/$(1).f,scan_shift_tb,$(call sim_sdf_options,scan_shift_tb.dut,$(3),$(4)) \
    $(call sim_timing_report,$(SCAN_WORK)/$(1).violations) $$(cat $(SCAN_WORK)/$(1).chains) +seed=1,$(SCAN_WORK)/$(1).log); \
  status=$$?; grep -h '^SCAN_SHIFT' $(SCAN_WORK)/$(1).log | sed 's/^/  /' | head -12; \
  $(call sim_sdf_applied,$(SCAN_WORK)/$(1).log) || { echo "  SDF not applied to every cell"; status=sdf; }; \
  late=$$(python3 tools/timing_violations.py --after-ps $(SCAN_FIRST_PS) \
    $(foreach pattern,$(SCAN_BLOCKED),--except-instance '$(pattern)') $(SCAN_WORK)/$(1).violations) \
    || { echo "  $$late"; late=unread; }; \
  echo "  timing violations after $(SCAN_FIRST_PS) ps: $$late"; \
  macros=$$(grep -cE '^\s*fakeram\w*\s' $(2)); \
  pins=$$(sed -n 's/^SCAN_SHIFT sram clock pins toggling \([0-9]*\) of \([0-9]*\)$$/\1 of \2/p' $(SCAN_WORK)/$(1).log); \
  echo "  sram clock pins toggling: $${pins:-unread}, $$macros macros in the netlist"; \
  [ "$$pins" = "$(SCAN_SRAM_PINS) of $(SCAN_SRAM_PINS)" ] && [ "$$macros" = $(SCAN_SRAM_PINS) ] && sram=ok || sram=wrong; \
  if [ "$$status" = 0 ] && [ "$$late" = 0 ] && [ $$sram = ok ] && grep -q '^SCAN_SHIFT PASS' $(SCAN_WORK)/$(1).log; then \
    echo "PASS  scanshift $(1)"; \
  else echo "FAIL  scanshift $(1)  (exit $$status, $$late late violations, sram clock pins $${pins:-unread}," \
    "see $(SCAN_WORK)/$(1).log)"; failed=1; fi; \
fi
endef

scanshift: $(SIM_CELLS)
	@$(call layout_netlist,scanshift); \
	$(call layout_sdf,scanshift,slow); slow_sdf=$$sdf; $(call layout_sdf,scanshift,fast); fast_sdf=$$sdf; \
	mkdir -p $(SCAN_WORK); failed=0; echo "scanshift: $$netlist"; \
	for run in $(SCAN_RUNS); do \
	  corner=$${run%%.*}; delays=$${run#*.}; \
	  [ $$corner = slow ] && sdf=$$slow_sdf || sdf=$$fast_sdf; \
	  $(call scan_run,$$run,$$netlist,$$sdf,$$delays); \
	done; exit $$failed

# One scan enable tied low
scanshift-case: $(SIM_CELLS)
	@$(call layout_netlist,scanshift-case); $(call layout_sdf,scanshift-case,slow); \
	mkdir -p $(SCAN_WORK); failed=0; \
	python3 tests/cases/scan_shift_open_enable.py $$netlist $(SCAN_WORK)/open_enable.v || exit 1; \
	$(call scan_run,case,$(SCAN_WORK)/open_enable.v,$$sdf,max); \
	if [ $$failed -eq 1 ] && grep -q '^SCAN_SHIFT chain' $(SCAN_WORK)/case.log; then \
	  echo "PASS  scanshift-case  (the check found the broken chain)"; \
	else echo "FAIL  scanshift-case  (the broken chain was not found)"; exit 1; fi

# Test enable of every SRAM macro clock gate tied low. The gates still pass
# the edges in which ce_in, decoded from the shifting pattern, is high.
scanshift-sram-case: $(SIM_CELLS)
	@$(call layout_netlist,scanshift-sram-case); $(call layout_sdf,scanshift-sram-case,slow); \
	mkdir -p $(SCAN_WORK); failed=0; \
	python3 tests/cases/scan_shift_sram_test_enable.py $$netlist $(SCAN_WORK)/sram_test_enable.v || exit 1; \
	$(call scan_run,sram_case,$(SCAN_WORK)/sram_test_enable.v,$$sdf,max); \
	toggling=$$(sed -n 's/^SCAN_SHIFT sram clock pins toggling \([0-9]*\) of $(SCAN_SRAM_PINS)$$/\1/p' $(SCAN_WORK)/sram_case.log); \
	if [ $$failed -eq 1 ] && [ -n "$$toggling" ] && [ "$$toggling" -lt $(SCAN_SRAM_PINS) ] \
	  && grep -q '^SCAN_SHIFT sram clock pin ' $(SCAN_WORK)/sram_case.log; then \
	  echo "PASS  scanshift-sram-case  (the check found $$(( $(SCAN_SRAM_PINS) - toggling )) SRAM clock pins missing shift edges)"; \
	else echo "FAIL  scanshift-sram-case  (no SRAM clock pin was found missing shift edges)"; exit 1; fi

# ----------------------------------------------------------------------------
# Mutants of the replay-number rollover
# ----------------------------------------------------------------------------
# The bench is built with the command line of the sign-off bench run of
# 'make bench', which must exist. ROLLOVER_OPTIONS=--equivalent adds a mutant that changes
# nothing, and the target must then fail.
ROLLOVER_BENCH  ?= build/signoff/bench/bench

rollover-mutants:
	@BENCH=$(ROLLOVER_BENCH) THREADS=4 JOBS=4 tests/cases/rollover_mutants.sh $(ROLLOVER_OPTIONS)

# ----------------------------------------------------------------------------
# Mutants of the SRAM macro clock gates
# ----------------------------------------------------------------------------
# The bench is built with the command line of the sign-off bench run of
# 'make bench', which must exist. GATE_OPTIONS=--equivalent adds a mutant that changes nothing,
# and the target must then fail.
GATE_BENCH      ?= build/signoff/bench/bench

gate-mutants:
	@BENCH=$(GATE_BENCH) THREADS=4 JOBS=4 tests/cases/gate_mutants.sh $(GATE_OPTIONS)

# ----------------------------------------------------------------------------
# SRAM accesses of the workload
# ----------------------------------------------------------------------------
# The bench's workload run, built like the sign-off's bench run, with the
# counters of tests/power/access_count.sv bound into the SRAM wrappers and
# macro models. The table gives each macro's core_clk edges, the edges at
# its clock pin, and its accesses.
ACCESS_WORK     := $(SIM_WORK)/access
ACCESS_TESTS    ?= workload
BENCH_FILES     ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

.PHONY: access-count
access-count:
	@rm -rf $(ACCESS_WORK) && mkdir -p $(ACCESS_WORK)
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
	  -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $(ACCESS_WORK)/obj --cc --main --exe --build -j 4 --top-module tpg_tb \
	  -o bench --x-initial unique --x-assign unique -Itb -Irtl sim/asap7_clock_cells.v $(SIM_KIT_MACRO_MODELS) $(DESIGN_FILES) $(BENCH_FILES) \
	  tests/power/access_count.sv > $(ACCESS_WORK)/build.log 2>&1 || { tail -20 $(ACCESS_WORK)/build.log; exit 1; }
	for test in $(ACCESS_TESTS); do \
	  $(ACCESS_WORK)/obj/bench +verilator+seed+1 +test=$$test +period_ns=0.625 > $(ACCESS_WORK)/$$test.log 2>&1 \
	    || { tail -5 $(ACCESS_WORK)/$$test.log; exit 1; }; \
	  python3 scripts/access_table.py $(ACCESS_WORK)/$$test.log > $(ACCESS_WORK)/$$test.txt || exit 1; \
	  cat $(ACCESS_WORK)/$$test.txt; done
