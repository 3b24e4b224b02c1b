# ============================================================================
# eco.mk   Metal-only changes on the signed-off layout
# ============================================================================
# The base of a metal-only change is the routed database of the released
# layout, build/flow/results/asap7/tpg/base/5_route.odb, which a clean build
# makes again byte for byte at the pinned thread count. A change takes
# spares into use by a script on that database and routes only the nets
# whose pins change; the sign-off's frozen group then compares the changed
# DEF with the routed one (signoff/tpg_eco_trial.toml shows the entry),
# 'make sparecheck' judges the spares with the list of those in use, and
# 'make masks' names the masks that differ between two GDS. 'make
# eco-trial' (flow.mk) runs the whole machinery on a trial change that is
# never released. None of these is part of the build or of CI (README,
# Metal-only changes).
#
# Change E1 of release 1.3 was made so on the release 1.2 layout: its RTL and
# testbench patches, change script and spare list stand at the commit of
# release 1.3 (README, Releases). The RTL and testbench carry E1 since
# release 2.0.

# Spares in use: a file with one instance name and its function a line,
# which 'make sparecheck' takes with SPARE_USED=FILE. The released layouts use
# none.
SPARE_USED       ?=

# ----------------------------------------------------------------------------
# Masks that differ between two GDS
# ----------------------------------------------------------------------------
# A flattened comparison layer by layer. MASKS_FROM and MASKS_TO name the
# two GDS; by default the routed trial change against the routed layout.
MASK_PYTHON      ?= $(or $(PYTHON_EXE),python3)
MASKS_FROM       ?= $(FLOW_RESULTS)/6_final.gds
MASKS_TO         ?= $(TRIAL_WORK)/6_final.gds
MASKS_REPORT     ?= $(FLOW_WORK)/masks.rpt

.PHONY: masks
masks:
	@for file in $(MASKS_FROM) $(MASKS_TO); do [ -f $$file ] || { echo "FAIL  masks  no file $$file"; exit 1; }; done
	$(MASK_PYTHON) scripts/gds_layers_diff.py $(MASKS_FROM) $(MASKS_TO) --top $(FLOW_TOP) \
	  > $(MASKS_REPORT) 2>&1 || { tail -5 $(MASKS_REPORT); exit 1; }
	grep -E "^(via cell|masks changed|layers changed|PASS|FAIL)" $(MASKS_REPORT)
