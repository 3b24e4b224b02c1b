# =============================================================================
# Makefile   Lakeshore-TPG build, checks and sign-off
# =============================================================================

SHELL         := /bin/bash
CONFIG        := signoff/tpg.toml
THREADS       ?= 8
export TMPDIR := /tmp

.PHONY: all ci check bench mutants coverage early

all: place

include tools/tools.mk
include flow.mk
-include sim.mk
-include model/model.mk

# -----------------------------------------------------------------------------
# Function checks of the sign-off command
# -----------------------------------------------------------------------------

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only mutants -j $(THREADS) --out build/signoff/mutants

coverage:
	signoff run $(CONFIG) --only coverage --out build/signoff/coverage

# -----------------------------------------------------------------------------
# Constraints and taps on the placed design
# -----------------------------------------------------------------------------

early: $(FLOW_STAMPS)/place.done
	signoff run $(CONFIG) --early $(FLOW_DEFS)/3_place.def --out build/signoff/early

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

ci: bench mutants coverage route early floorcheck checks-landing

check: ci
