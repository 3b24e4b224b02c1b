# ============================================================================
# eco.mk   Change E1 on the release 1.2 layout
# ============================================================================
# rtl/ and tb/ stay those of release 1.2, which synthesis, floorplan,
# placement, clock tree and routing read. The change stands as patches in
# eco/, applied to a copy under build/eco/src, and the design's RTL and
# testbench (design.json) are that copy. Lakeshore-TPG Specification,
# section 9.

ECO_PATCHES      := $(sort $(wildcard eco/*.patch))
ECO_SOURCES      := build/eco/src
ECO_RTL          := $(addprefix $(ECO_SOURCES)/,$(sort $(wildcard rtl/*.v)))
ECO_STAMPS       := $(FLOW_WORK)/stamps/eco1

.PHONY: eco-sources synth-eco1 gates-eco1 eco1 gds-eco1

eco-sources: $(ECO_SOURCES)/patched
$(ECO_SOURCES)/patched: $(ECO_SOURCES)/patched.hash
	rm -rf $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb $(ECO_SOURCES)/
	for file in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCES) < $$file || exit 1; done
	@touch $@

$(ECO_SOURCES)/patched.hash: FORCE
	$(call flow_stamp,$@,$(sort $(wildcard rtl/* tb/*)) $(ECO_PATCHES),)

# ----------------------------------------------------------------------------
# Synthesis of the changed RTL
# ----------------------------------------------------------------------------
# The layout is not built from this netlist. It is the reference of the
# sign-off's equivalence check, and its stages guide the project's own.
ECO_SYNTH        := $(FLOW_WORK)/synth_eco1

synth-eco1: $(ECO_STAMPS)/synth.done
$(ECO_STAMPS)/synth.hash: $(ECO_SOURCES)/patched FORCE
	$(call flow_stamp,$@,$(ECO_RTL) $(FLOW_CONSTRAINTS) tools/synth.tcl tools/tools.mk,$(FLOW_TOP) $(SYNTH_SETTINGS))
$(ECO_STAMPS)/synth.done: $(ECO_STAMPS)/synth.hash
	$(call synth_command,$(ECO_SYNTH),$(FLOW_TOP),$(ECO_RTL),$(FLOW_SDC))
	@touch $@

# The changed RTL's registers stand on spare flip-flops, whose names the
# equivalence checker can't pair by itself. Its hints, the stages of this
# synthesis, get those names in the register ladder.
ECO_HINTS        := $(ECO_SYNTH)/hints
ECO_REGISTERS    := eco/e1_registers.txt

$(ECO_HINTS)/ladder.txt: $(ECO_STAMPS)/synth.done $(ECO_REGISTERS)
	rm -rf $(ECO_HINTS) && cp -r $(ECO_SYNTH)/stages $(ECO_HINTS)
	awk 'FNR == NR { if ($$0 !~ /^#/ && NF == 2) spare[$$1] = $$2; next } \
	     /^#/ || !($$1 in spare) { print; next } { $$3 = spare[$$1]; renamed++; print } \
	     END { if (renamed != length(spare)) { print "ladder: " renamed " of " length(spare) " registers renamed" > "/dev/stderr"; exit 1 } }' \
	  OFS='\t' $(ECO_REGISTERS) $(ECO_SYNTH)/stages/ladder.txt > $(ECO_HINTS)/ladder.txt

equiv: $(ECO_HINTS)/ladder.txt eco-sources
equiv: EQUIV_STAGES = $(ECO_HINTS)
equiv equiv-case: EQUIV_SYNTH = $(ECO_SYNTH)/tpg_top.v
equiv-case: $(ECO_STAMPS)/synth.done eco-sources

DESIGN_SOURCES   := $(ECO_SOURCES)
DESIGN_NETLIST   := $(ECO_SYNTH)/tpg_top.v
resetsim resetsim-case capcheck capcheck-case: $(ECO_STAMPS)/synth.done eco-sources
equiv-case: EQUIV_STAGES = $(ECO_SYNTH)/stages

# The same change at gate level on the synthesized netlist of release 1.2:
# the sign-off's equivalence reference for the changed layout. The full
# resynthesis restructures the CRC logic, and the sign-off's check leaves
# two of its registers undecided against the layout (record R24); this
# netlist is proved equal to the changed RTL by the project's own check.
ECO_GATES        := $(FLOW_WORK)/synth_eco1_gates

gates-eco1: $(ECO_GATES)/tpg_top.v
$(ECO_GATES)/tpg_top.v: $(FLOW_STAMPS)/synth.done flow/eco1_change.tcl
	mkdir -p $(ECO_GATES)
	ECO_SYNTH_NETLIST=$(FLOW_NETLIST) ECO_OUT=$@ ECO_TOP=$(FLOW_TOP) ECO_THREADS=$(FLOW_THREADS) \
	ECO_LIBS='$(call flow_corner_libs,SS)' ECO_LEFS='$(FLOW_LEFS)' \
	  $(PNR_EXE) -exit flow/eco1_change.tcl > $(ECO_GATES)/eco1_change.log 2>&1 || { tail -20 $(ECO_GATES)/eco1_change.log; rm -f $@; exit 1; }
	grep "eco1_change.tcl:" $(ECO_GATES)/eco1_change.log | cut -c1-200

# The reference must itself be equal to the changed RTL.
.PHONY: equiv-gates
equiv-gates: $(ECO_GATES)/tpg_top.v $(ECO_HINTS)/ladder.txt eco-sources
	@set -o pipefail; echo "equiv-gates: $(ECO_GATES)/tpg_top.v against the RTL of design.json"; \
	$(call equiv_run,$(CHECK_BUILD)/equiv_gates,$(ECO_GATES)/tpg_top.v,); \
	if [ $$status -eq 0 ]; then echo "PASS  equiv-gates"; else echo "FAIL  equiv-gates  (exit $$status)"; exit 1; fi
equiv-gates: EQUIV_STAGES = $(ECO_HINTS)
checks-landing: equiv-gates

# ----------------------------------------------------------------------------
# Metal-only change on the routed layout
# ----------------------------------------------------------------------------
# The ECO reads the release 1.2 database after the hold ECO and writes the
# route stage of the flow variant eco1, whose final report and GDS the stock
# flow then makes.
ECO1_VARIANT     := eco1
ECO1_RESULTS     := $(FLOW_WORK)/results/asap7/tpg/$(ECO1_VARIANT)
ECO1_REPORTS     := $(FLOW_WORK)/reports/asap7/tpg/$(ECO1_VARIANT)
ECO1_WORK        := $(FLOW_WORK)/eco1
ECO1_DEFS        := $(FLOW_DEFS)/$(ECO1_VARIANT)
ECO1_INPUTS      := flow/eco1_change.tcl flow/global_route_layers.tcl

eco1: $(ECO_STAMPS)/route.done
$(ECO_STAMPS)/route.hash: $(FLOW_STAMPS)/route.done FORCE
	$(call flow_stamp,$@,$(FLOW_STAMPS)/route.hash $(ECO1_INPUTS),$(ECO_LAYERS) $(FLOW_THREADS))
$(ECO_STAMPS)/route.done: $(ECO_STAMPS)/route.hash
	rm -rf $(ECO1_WORK) $(ECO1_RESULTS) $(ECO1_REPORTS) && mkdir -p $(ECO1_WORK) $(ECO1_RESULTS) $(ECO1_REPORTS)
	rm -f $(ECO_STAMPS)/gds.done
	cp $(FLOW_RESULTS)/5_route.sdc $(ECO1_RESULTS)/5_route.sdc
	ECO_DB=$(FLOW_RESULTS)/5_route.odb ECO_OUT=$(ECO1_RESULTS)/5_route.odb ECO_DRC=$(ECO1_REPORTS)/eco1_drc.rpt \
	ECO_THREADS=$(FLOW_THREADS) FLOW_SCRIPTS=$(abspath flow) FASTROUTE_TCL=$(FLOW_HOME)/platforms/asap7/fastroute.tcl $(ECO_LAYERS) \
	  $(PNR_EXE) -exit flow/eco1_change.tcl > $(ECO1_WORK)/eco1_change.log 2>&1 || { tail -20 $(ECO1_WORK)/eco1_change.log; exit 1; }
	grep "eco1_change.tcl:" $(ECO1_WORK)/eco1_change.log | cut -c1-200
	mkdir -p $(ECO1_DEFS)
	$(call flow_def,../$(ECO1_VARIANT)/5_route.odb,$(ECO1_VARIANT)/5_route.def)
	@touch $@

gds-eco1: $(ECO_STAMPS)/gds.done
$(ECO_STAMPS)/gds.done: $(ECO_STAMPS)/route.done
	$(FLOW_MAKE) FLOW_VARIANT=$(ECO1_VARIANT) do-finish
	$(call flow_def,../$(ECO1_VARIANT)/6_final.odb,$(ECO1_VARIANT)/6_final.def)
	$(FLOW_MAKE) FLOW_VARIANT=$(ECO1_VARIANT) do-gds
	$(call gds_command,flow/gds_pins.py,$(ECO1_RESULTS)/6_final.gds) > $(ECO1_RESULTS)/6_final.gds.log 2>&1
	@touch $@

# The spare check and the spare list judge the changed layout.
sparecheck sparecheck-case: $(ECO_STAMPS)/route.done
spare-list: $(ECO_STAMPS)/gds.done

# The sign-off, its own checks and the hand-off views take the changed layout.
signoff: $(ECO_STAMPS)/gds.done $(ECO_GATES)/tpg_top.v $(ECO_HINTS)/ladder.txt eco-sources
VIEWS_RESULTS    ?= $(ECO1_RESULTS)
VIEWS_LAYOUT     ?= $(ECO_STAMPS)/gds.done

# The masks that the change touches: the release 1.2 GDS against the changed
# one, layer by layer, flattened.
MASK_PYTHON      ?= $(or $(PYTHON_EXE),python3)

.PHONY: masks-eco1
masks-eco1: $(ECO_STAMPS)/gds.done $(FLOW_STAMPS)/gds.done
	$(MASK_PYTHON) scripts/gds_layers_diff.py $(FLOW_RESULTS)/6_final.gds $(ECO1_RESULTS)/6_final.gds --top $(FLOW_TOP) \
	  > $(FLOW_WORK)/masks_eco1.rpt 2>&1 || { tail -5 $(FLOW_WORK)/masks_eco1.rpt; exit 1; }
	grep -E "^(via cell|masks changed|layers changed|PASS|FAIL)" $(FLOW_WORK)/masks_eco1.rpt
checks-signoff: masks-eco1

# The landing checks judge the changed layout, so CI makes it.
checks-landing: $(ECO_STAMPS)/route.done
