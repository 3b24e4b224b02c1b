# =============================================================================
# Makefile   Lakeshore-TPG build, checks and sign-off
# =============================================================================

SHELL         := /bin/bash
LEVEL         ?= tpg
CONFIG        := signoff/$(LEVEL).toml
THREADS       ?= 8
export TMPDIR := /tmp

# The derivative level tpg_tall shares the RTL, constraints and scripts, and
# has its own plan, macro placement, build folder and views.
ifeq ($(LEVEL),tpg_tall)
FLOW_BUILD       := build/tall
FLOW_CONFIG      := flow/tall/config.mk
FLOW_PLAN        := flow/tall/plan.tcl
FLOW_LEVEL_FILES := flow/config.mk flow/plan.tcl flow/tall/config.mk flow/tall/plan.tcl flow/tall/macros.tcl \
                    flow/tall/placed.tcl flow/tall/clock_tree_setup.tcl
SIM_WORK         := $(or $(realpath build),$(abspath build))/tall/sim
VIEWS_DIR        := $(abspath build/tall/views)
VIEWS_COMMITTED  := views/tall
SIGNOFF_OUT      := build/signoff/tall
POWER_GEN2_CONFIG := signoff/tpg_tall_power_gen2.toml
POWER_GEN2_OUT   := build/signoff/tall_power_gen2
EARLY_OUT        := build/signoff/tall_early
SPARE_LIST       := doc/tpg_tall_spares.txt
TRIAL_WORK       := build/tall/eco_trial
TRIAL_CONFIG     := signoff/tpg_tall_eco_trial.toml
TRIAL_OUT        := build/signoff/tall_eco_trial
FLOOR_TARGETS    := CHECK_ASPECT=0.7142857 CHECK_MUX_SOUTH=50.0 CHECK_MUX_X=109.08
else ifneq ($(LEVEL),tpg)
$(error LEVEL is tpg or tpg_tall)
endif

.PHONY: all ci check bench mutants coverage power-gen2 early layout-picture

all: place

include tools/tools.mk
include flow.mk
include eco.mk
-include sim.mk
-include model/model.mk
include views.mk

# -----------------------------------------------------------------------------
# Function checks of the sign-off command
# -----------------------------------------------------------------------------

BENCH_COMMAND    = signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench
MUTANTS_COMMAND  = signoff run $(CONFIG) --only mutants -j $(1) --out build/signoff/mutants
COVERAGE_COMMAND = signoff run $(CONFIG) --only coverage --out build/signoff/coverage

bench:
	$(BENCH_COMMAND)

mutants:
	$(call MUTANTS_COMMAND,$(THREADS))

coverage:
	$(COVERAGE_COMMAND)

# Workload power with core_clk held on clk_g2
POWER_GEN2_CONFIG ?= signoff/tpg_power_gen2.toml
POWER_GEN2_OUT    ?= build/signoff/power_gen2

power-gen2:
	signoff run $(POWER_GEN2_CONFIG) --only power --out $(POWER_GEN2_OUT)

# The Gen2 bench's CONTROL check on a bad input: a copy of the bench drops
# the data word of each CONTROL write from the transmit queue before the
# check reads it. The RTL run must end with BENCH FAIL on that check.
GEN2_CASE_WORK := build/gen2_case

.PHONY: power-gen2-case
power-gen2-case:
	@rm -rf $(GEN2_CASE_WORK) && mkdir -p $(GEN2_CASE_WORK)
	sed '/request_address == REG_CONTROL) begin/a\        bench.ring_transmit.delete(1);  // bad input: data word missing' \
	  tests/power/tpg_gen2_tb.sv > $(GEN2_CASE_WORK)/tpg_gen2_tb.sv
	grep -q 'bad input: data word missing' $(GEN2_CASE_WORK)/tpg_gen2_tb.sv
	sed 's|"tests/power/tpg_gen2_tb.sv"|"$(GEN2_CASE_WORK)/tpg_gen2_tb.sv"|' design_gen2.json > $(GEN2_CASE_WORK)/design.json
	grep -q '$(GEN2_CASE_WORK)/tpg_gen2_tb.sv' $(GEN2_CASE_WORK)/design.json
	sed 's|^design *=.*|design  = "$(GEN2_CASE_WORK)/design.json"|' signoff/tpg_power_gen2.toml > $(GEN2_CASE_WORK)/case.toml
	signoff run $(GEN2_CASE_WORK)/case.toml --only design,bench --out build/signoff/gen2_case > $(GEN2_CASE_WORK)/signoff.log 2>&1 || true
	@if grep -q 'BENCH FAIL Gen2 hold: CONTROL write without its data word' build/signoff/gen2_case/bench/run.test=workload.log; then \
	  echo "power-gen2-case: PASS (the CONTROL check failed the bad bench)"; \
	else echo "power-gen2-case: FAIL (the CONTROL check did not fire)"; tail -5 $(GEN2_CASE_WORK)/signoff.log; exit 1; fi

# -----------------------------------------------------------------------------
# Constraints and taps on the placed design
# -----------------------------------------------------------------------------

EARLY_OUT    ?= build/signoff/early
EARLY_COMMAND = signoff run $(CONFIG) --early $(FLOW_DEFS)/3_place.def --out $(EARLY_OUT)

early: $(FLOW_STAMPS)/place.done
	$(EARLY_COMMAND)

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

# Three lines side by side, so that CI takes about half an hour: the RTL
# checks of the sign-off (bench, mutants at four threads, coverage, the Gen2
# bench's case), and the layout of each level at the flow's eight threads
# with the checks on it. In each layout line the early sign-off of the
# placed DEF runs beside routing. Each level has a build of its own, and the
# Gen2 case builds no flow stage, so no two makes race on a stamp. The tall
# level's netlist checks are pinned to other cores than the tpg level's.
# Every part runs to its end, and any failure fails CI.
CI_MUTANT_THREADS := 4
CI_LOGS           := build/ci
CI_MAKE            = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: ci-layout
ci:
	@mkdir -p $(CI_LOGS)
	@{ status=0; \
	  $(BENCH_COMMAND) || status=1; \
	  $(call MUTANTS_COMMAND,$(CI_MUTANT_THREADS)) || status=1; \
	  $(COVERAGE_COMMAND) || status=1; \
	  $(CI_MAKE) power-gen2-case || status=1; \
	  exit $$status; } > $(CI_LOGS)/rtl.log 2>&1 & rtl=$$!; \
	$(CI_MAKE) ci-layout LEVEL=tpg_tall CHECK_CPUS=4-7 > $(CI_LOGS)/tpg_tall.log 2>&1 & tall=$$!; \
	status=0; \
	$(CI_MAKE) ci-layout LEVEL=tpg || status=1; \
	wait $$tall || status=1; cat $(CI_LOGS)/tpg_tall.log; \
	wait $$rtl || status=1; cat $(CI_LOGS)/rtl.log; \
	echo "ci: $$( [ $$status = 0 ] && echo PASS || echo FAIL )"; exit $$status

# The layout line of one level
ci-layout:
	@mkdir -p $(CI_LOGS)
	@status=0; early=; \
	if $(CI_MAKE) place floorcheck; then \
	  $(EARLY_COMMAND) > $(CI_LOGS)/early_$(LEVEL).log 2>&1 & early=$$!; \
	  $(CI_MAKE) -k route sparecheck sparecheck-case checks-landing || status=1; \
	else status=1; fi; \
	if [ -n "$$early" ]; then wait $$early || status=1; cat $(CI_LOGS)/early_$(LEVEL).log; \
	else echo "ci-layout $(LEVEL): early sign-off not run: placement failed"; status=1; fi; \
	echo "ci-layout $(LEVEL): $$( [ $$status = 0 ] && echo PASS || echo FAIL )"; exit $$status

# -----------------------------------------------------------------------------
# Derivative level
# -----------------------------------------------------------------------------

.PHONY: signoff-tall
signoff-tall:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) signoff LEVEL=tpg_tall

check: ci

# -----------------------------------------------------------------------------
# Layout pictures of the README
# -----------------------------------------------------------------------------
# The routed picture shows the clock nets, with a white square on each
# spare-cell cluster. The placed picture is drawn fine enough to show the
# cells, then reduced in colours (Debian package pngquant) to keep it small.

PICTURE_ARGS = PICTURE_LEFS='$(FLOW_LEFS)'

layout-picture: $(FLOW_STAMPS)/gds.done
	$(PICTURE_ARGS) PICTURE_DEF=$(FLOW_DEFS)/6_final.def PICTURE_FILE=$(abspath doc/images/$(LEVEL)_layout.png) \
	PICTURE_RESOLUTION=0.5 PICTURE_CLOCK_ONLY=1 $(call picture_command,flow/picture.tcl) > build/layout-picture.log 2>&1
	python3 scripts/mark_spares.py doc/images/$(LEVEL)_layout.png $(FLOW_DEFS)/6_final.def 0.5
	$(PICTURE_ARGS) PICTURE_DEF=$(FLOW_DEFS)/3_place.def PICTURE_FILE=$(abspath build/$(LEVEL)_placed.png) \
	PICTURE_RESOLUTION=0.25 $(call picture_command,flow/picture.tcl) >> build/layout-picture.log 2>&1
	pngquant --quality 10-40 --speed 1 --force --posterize 2 --output doc/images/$(LEVEL)_placed.png build/$(LEVEL)_placed.png
