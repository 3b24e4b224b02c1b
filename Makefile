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

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only mutants -j $(THREADS) --out build/signoff/mutants

coverage:
	signoff run $(CONFIG) --only coverage --out build/signoff/coverage

# Workload power with core_clk held on clk_g2
POWER_GEN2_CONFIG ?= signoff/tpg_power_gen2.toml
POWER_GEN2_OUT    ?= build/signoff/power_gen2

power-gen2:
	signoff run $(POWER_GEN2_CONFIG) --only power --out $(POWER_GEN2_OUT)

# -----------------------------------------------------------------------------
# Constraints and taps on the placed design
# -----------------------------------------------------------------------------

early: $(FLOW_STAMPS)/place.done
	signoff run $(CONFIG) --early $(FLOW_DEFS)/3_place.def --out build/signoff/early

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

ci: bench mutants coverage route early floorcheck sparecheck sparecheck-case checks-landing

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
