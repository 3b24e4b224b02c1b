# ============================================================================
# flow.mk   Flow targets from synthesis to GDS
# ============================================================================

FLOW_THREADS     ?= 8
FLOW_TOP         ?= tpg_top
FLOW_RTL         ?= $(sort $(wildcard rtl/*.v))
FLOW_SDC         ?= constraints/gen3.sdc
FLOW_BUILD       ?= build/flow
FLOW_CONFIG      ?= flow/config.mk
FLOW_PLAN        ?= flow/plan.tcl
FLOW_LEVEL_FILES ?= flow/config.mk flow/plan.tcl flow/macros.tcl
FLOW_HOME        ?= /opt/orfs/flow

FLOW_WORK        := $(abspath $(FLOW_BUILD))
FLOW_RESULTS     := $(FLOW_WORK)/results/asap7/tpg/base
FLOW_REPORTS     := $(FLOW_WORK)/reports/asap7/tpg/base
FLOW_STAMPS      := $(FLOW_WORK)/stamps
FLOW_DEFS        := $(FLOW_WORK)/def
FLOW_NETLIST     := $(FLOW_WORK)/synth/$(FLOW_TOP).v
FLOW_LEF_DIR     := $(FLOW_HOME)/platforms/asap7/lef
FLOW_LEFS        := $(FLOW_LEF_DIR)/asap7_tech_1x_201209.lef \
                    $(foreach vt,R L SL,$(FLOW_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                    $(foreach name,fakeram_256x128 fakeram_256x64 fakeram7_256x32,$(FLOW_LEF_DIR)/$(name).lef)

FLOW_LIB_DIR     := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Liberty of one corner (SS or FF), as the flow reads it, macros last
flow_corner_libs = $(foreach vt,RVT LVT SLVT,$(addprefix $(FLOW_LIB_DIR)/asap7sc7p5t_, \
                     AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                     OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
                     SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) \
                   $(foreach name,fakeram_256x128 fakeram_256x64 fakeram7_256x32,$(FLOW_LIB_DIR)/$(name).lib)

# Kit cells that no step may choose: tiny ones, and flip-flops, latches and
# gates without a scan twin.
FLOW_DONT_USE    := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

FLOW_MAKE         = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                    DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(FLOW_WORK) \
                    NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)' $(PNR_VARIABLES)

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------
FLOW_CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
SYNTH_INPUTS     := $(FLOW_RTL) $(FLOW_CONSTRAINTS) tools/synth.tcl tools/tools.mk
FLOORPLAN_INPUTS := $(FLOW_CONSTRAINTS) $(FLOW_LEVEL_FILES) flow/outline.tcl flow/dont_use.tcl \
                    flow/scan_swap.tcl flow/macro_stores.tcl flow/pins.tcl flow/pdn.tcl tools/tools.mk
PLACE_INPUTS     := flow/placed.tcl flow/scan_stitch.tcl flow/clock_mux.tcl flow/clock_domains.tcl flow/reset_path.tcl \
                    flow/placed_repair.tcl flow/place_report.tcl \
                    flow/spares.tcl flow/spare_mix.txt flow/spare_clock_pins.tcl
CTS_INPUTS       := flow/clock_tree_setup.tcl flow/clock_tree.tcl flow/modes.tcl flow/clock_report.tcl flow/spare_clock_pins.tcl
GRT_INPUTS       := flow/global_route_setup.tcl flow/global_route_layers.tcl flow/global_routed.tcl flow/port_buffers.tcl flow/modes.tcl flow/clock_report.tcl \
                    flow/global_route_open.tcl
ROUTE_INPUTS     := flow/detail_route_setup.tcl flow/routed.tcl flow/modes.tcl flow/clock_report.tcl flow/hold_eco_find.tcl flow/hold_eco.tcl \
                    flow/eco_report.tcl flow/global_route_layers.tcl flow/setup_eco.tcl
GDS_INPUTS       := flow/gds_pins.py

# A stage runs again only when the content of its inputs changes: its stamp
# holds a hash of them and is rewritten, and so dated anew, only when that
# hash moves. Each stamp takes in the one before it.
# $(1) stamp, $(2) files, $(3) settings
define flow_stamp
	@mkdir -p $(dir $(1))
	@{ cat $(2) /dev/null | sha256sum; echo '$(3)' | sha256sum; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(notdir $(1)): inputs changed"; fi
endef

# $(1) stage database under results, $(2) DEF
define flow_def
	@mkdir -p $(FLOW_DEFS)
	STAGE_ODB=$(FLOW_RESULTS)/$(1) STAGE_DEF=$(FLOW_DEFS)/$(2) $(PNR_EXE) -exit flow/write_def.tcl > $(FLOW_DEFS)/$(2).log 2>&1
endef

.PHONY: synth floorplan place cts grt route gds floorcheck floorcheck-case clockcheck slvtcheck clockcheck-case slvtcheck-case routecheck-case guidecheck-case signoff pictures FORCE
FORCE:

$(FLOW_STAMPS)/synth.hash: FORCE
	$(call flow_stamp,$@,$(SYNTH_INPUTS),$(FLOW_TOP) $(SYNTH_SETTINGS))
$(FLOW_STAMPS)/floorplan.hash: $(FLOW_STAMPS)/synth.done FORCE
	$(call flow_stamp,$@,$(FLOW_NETLIST) $(FLOORPLAN_INPUTS),$(PNR_SETTINGS) $(FLOW_DONT_USE) $(FLOW_THREADS))
$(FLOW_STAMPS)/place.hash: $(FLOW_STAMPS)/floorplan.done FORCE
	$(call flow_stamp,$@,$(FLOW_STAMPS)/floorplan.hash $(PLACE_INPUTS),)
$(FLOW_STAMPS)/cts.hash: $(FLOW_STAMPS)/place.done FORCE
	$(call flow_stamp,$@,$(FLOW_STAMPS)/place.hash $(CTS_INPUTS),)
$(FLOW_STAMPS)/grt.hash: $(FLOW_STAMPS)/cts.done FORCE
	$(call flow_stamp,$@,$(FLOW_STAMPS)/cts.hash $(GRT_INPUTS),$(GUIDE_SETTINGS))
$(FLOW_STAMPS)/route.hash: $(FLOW_STAMPS)/grt.done FORCE
	$(call flow_stamp,$@,$(FLOW_STAMPS)/grt.hash $(ROUTE_INPUTS),$(ECO_SETTINGS))
$(FLOW_STAMPS)/gds.hash: $(FLOW_STAMPS)/route.done FORCE
	$(call flow_stamp,$@,$(FLOW_STAMPS)/route.hash $(GDS_INPUTS),)

# $(1) KLayout Python script, $(2) GDS that it edits in place
gds_command = klayout -zz -rd gds=$(2) -r $(1)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synth: $(FLOW_STAMPS)/synth.done
$(FLOW_STAMPS)/synth.done: $(FLOW_STAMPS)/synth.hash
	$(call synth_command,$(FLOW_WORK)/synth,$(FLOW_TOP),$(FLOW_RTL),$(FLOW_SDC))
	@touch $@

# ----------------------------------------------------------------------------
# Floorplan: outline, scan flip-flops, macros, pins, taps and grid
# ----------------------------------------------------------------------------
# The synthesized netlist stands in for the stock flow's synthesis step. Its
# constraints are read from constraints/ through a one-line file, so that the
# mode file finds the files it sources.
floorplan: $(FLOW_STAMPS)/floorplan.done
$(FLOW_STAMPS)/floorplan.done: $(FLOW_STAMPS)/floorplan.hash
	rm -f $(FLOW_STAMPS)/place.done $(FLOW_WORK)/outline.mk
	mkdir -p $(FLOW_RESULTS)
	cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	echo 'source $(abspath $(FLOW_SDC))' > $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_MAKE) do-1_synth
	OUTLINE_DB=$(FLOW_RESULTS)/1_synth.odb OUTLINE_FILE=$(FLOW_WORK)/outline.mk FLOW_PLAN=$(abspath $(FLOW_PLAN)) \
	  $(PNR_EXE) -exit flow/outline.tcl > $(FLOW_WORK)/outline.log 2>&1
	$(FLOW_MAKE) do-floorplan
	$(call flow_def,2_floorplan.odb,2_floorplan.def)
	@touch $@

# ----------------------------------------------------------------------------
# Placement, with scan stitching after global placement
# ----------------------------------------------------------------------------
place: $(FLOW_STAMPS)/place.done
$(FLOW_STAMPS)/place.done: $(FLOW_STAMPS)/place.hash
	rm -f $(FLOW_STAMPS)/cts.done
	$(FLOW_MAKE) do-place
	$(call flow_def,3_place.odb,3_place.def)
	@touch $@

# ----------------------------------------------------------------------------
# Clock tree, routing and GDS
# ----------------------------------------------------------------------------
cts: $(FLOW_STAMPS)/cts.done
$(FLOW_STAMPS)/cts.done: $(FLOW_STAMPS)/cts.hash
	rm -f $(FLOW_STAMPS)/grt.done
	$(FLOW_MAKE) do-cts
	$(call flow_def,4_cts.odb,4_cts.def)
	@touch $@

# Global routing with the repairs on its parasitics, then detailed routing
# and filler cells. The guides of the detailed route come from OpenROAD's
# global router on the same placement, layers and reserves, which must end
# with no gcell edge over the adjusted capacity (record R19).
GUIDE_EXE        ?= openroad
GUIDE_SETTINGS    = $(GUIDE_EXE) $(shell $(GUIDE_EXE) -version 2>/dev/null | head -1) $(FLOW_THREADS)

grt: $(FLOW_STAMPS)/grt.done
$(FLOW_STAMPS)/grt.done: $(FLOW_STAMPS)/grt.hash
	rm -f $(FLOW_STAMPS)/route.done
	$(FLOW_MAKE) do-5_1_grt
	$(call flow_def,5_1_grt.odb,5_1_grt.def)
	GUIDE_LEFS='$(FLOW_LEFS)' GUIDE_LIBS='$(call flow_corner_libs,SS)' GUIDE_SDC=$(abspath constraints/gen3.sdc) \
	GUIDE_DEF=$(FLOW_DEFS)/5_1_grt.def GUIDE_FILE=$(FLOW_RESULTS)/5_1_grt_open.guide \
	GUIDE_CONGESTION=$(FLOW_REPORTS)/congestion_open.rpt FLOW_SCRIPTS=$(abspath flow) \
	SET_RC_TCL=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
	FASTROUTE_TCL=$(FLOW_HOME)/platforms/asap7/fastroute.tcl $(ECO_LAYERS) \
	  $(GUIDE_EXE) -exit -threads $(FLOW_THREADS) flow/global_route_open.tcl > $(FLOW_WORK)/global_route_open.log 2>&1 \
	  || { tail -20 $(FLOW_WORK)/global_route_open.log; exit 1; }
	grep -E "^Total |global_route_open.tcl:" $(FLOW_WORK)/global_route_open.log
	@touch $@

ROUTE_FAULT_REPORTS = $(FLOW_REPORTS)/5_route_drc.rpt $(FLOW_REPORTS)/eco_drc.rpt \
                      $(foreach pass,$(SETUP_ECO_PASSES),$(FLOW_REPORTS)/setup_eco$(pass).rpt)

route: $(FLOW_STAMPS)/route.done
	tclsh scripts/check_route.tcl '$(ROUTE_FAULT_REPORTS)' $(FLOW_REPORTS)/5_route_timing.rpt
$(FLOW_STAMPS)/route.done: $(FLOW_STAMPS)/route.hash
	rm -f $(FLOW_STAMPS)/gds.done
	$(FLOW_MAKE) do-5_2_route do-5_3_fillcell do-5_route.sdc
	$(call flow_def,5_3_fillcell.odb,5_3_fillcell.def)
	$(eco_commands)
	$(call flow_def,5_route.odb,5_route.def)
	@touch $@

# The guide step must fail where the reserves leave too few tracks.
guidecheck-case: $(FLOW_STAMPS)/grt.done
	GUIDE_EXE=$(GUIDE_EXE) GUIDE_THREADS=$(FLOW_THREADS) GUIDE_LEFS='$(FLOW_LEFS)' GUIDE_LIBS='$(call flow_corner_libs,SS)' \
	GUIDE_SDC=$(abspath constraints/gen3.sdc) GUIDE_DEF=$(FLOW_DEFS)/5_1_grt.def SET_RC_TCL=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
	FASTROUTE_TCL=$(FLOW_HOME)/platforms/asap7/fastroute.tcl $(ECO_LAYERS) tests/cases/guide_overflow.sh

# The route check must fail on a router fault and on a negative slack.
routecheck-case: $(FLOW_STAMPS)/route.done
	FLOW_REPORTS=$(FLOW_REPORTS) tests/cases/check_route_faults.sh

# Hold ECO on the routed layout, the last step of the route stage. Each mode
# is timed at each corner in a session of its own on the extracted
# parasitics, and every endpoint under the margin gets buffers ahead of its
# pin (flow/hold_eco.tcl). The ECO reads the filled database and writes
# 5_4_hold.odb. The setup ECO below then writes 5_route.odb, which the final
# report and the GDS start from. Rerouting the
# changed nets costs a neighbour up to about 1.5 ps (record R20), so the
# margin is 7 ps to keep 5.7 ps at sign-off.
ECO_MARGIN       := 7.0
ECO_PORT_MARGIN  := 20.0
ECO_PORT_CLOCKS  := scan_clk
ECO_STEP         := 10.0
ECO_BUFFER       := BUFx2_ASAP7_75t_R
ECO_CASES        := gen3.FF gen2.FF shift.FF gen3.SS gen2.SS shift.SS
ECO_WORK         := $(FLOW_WORK)/eco
ECO_FILL_CELLS   := $(foreach vt,R L SL,$(addsuffix $(vt),FILLERxp5_ASAP7_75t_ FILLER_ASAP7_75t_ \
                      DECAPx1_ASAP7_75t_ DECAPx2_ASAP7_75t_ DECAPx4_ASAP7_75t_ DECAPx6_ASAP7_75t_ DECAPx10_ASAP7_75t_))
# Setup ECO after the hold ECO (flow/setup_eco.tcl): hold buffers come off
# the paths under the target while every path through them keeps the hold
# ECO's margin and 3 ps for the routing. The target leaves room for the
# wire of a joined net, which is only estimated until the next pass routes
# it.
SETUP_ECO_TARGET := 10.0
SETUP_ECO_MARGIN := 10.0
SETUP_ECO_PASSES := 1 2
# The layers of flow/config.mk, for the global route of the changed nets
ECO_LAYERS       := MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M5
ECO_SETTINGS      = $(ECO_LAYERS) $(SETUP_ECO_TARGET) $(SETUP_ECO_MARGIN) $(SETUP_ECO_PASSES) $(ECO_MARGIN) $(ECO_PORT_MARGIN) $(ECO_PORT_CLOCKS) $(ECO_STEP) $(ECO_BUFFER) $(ECO_CASES) $(FLOW_THREADS)

# Run inside a loop over ECO_CASES, with mode, corner and libs set
eco_find = ECO_LEFS='$(FLOW_LEFS)' ECO_LIBS="$$libs" ECO_DEF=$(FLOW_DEFS)/5_3_fillcell.def \
           ECO_SPEF=$(FLOW_RESULTS)/5_3_fillcell.spef ECO_SDC=constraints/$$mode.sdc ECO_MODE=$$case \
           ECO_MARGIN=$(ECO_MARGIN) ECO_PORT_MARGIN=$(ECO_PORT_MARGIN) \
           ECO_PORT_CLOCKS='$(ECO_PORT_CLOCKS)' ECO_LIST=$(ECO_WORK)/$$case.list \
           $(call timer_command,flow/hold_eco_find.tcl) > $(ECO_WORK)/$$case.log 2>&1

define eco_commands
	rm -rf $(ECO_WORK) && mkdir -p $(ECO_WORK)
	status=0; for case in $(ECO_CASES); do mode=$${case%.*}; corner=$${case#*.}; \
	  libs="$(call flow_corner_libs,SS)"; [ $$corner = FF ] && libs="$(call flow_corner_libs,FF)"; \
	  ( $(eco_find) ) & done; \
	  for case in $(ECO_CASES); do wait -n || status=1; done; \
	  grep -h "hold_eco_find.tcl:" $(ECO_WORK)/*.log; exit $$status
	ECO_DB=$(FLOW_RESULTS)/5_3_fillcell.odb ECO_OUT=$(FLOW_RESULTS)/5_4_hold.odb \
	ECO_LIBS='$(call flow_corner_libs,FF)' ECO_LISTS='$(foreach case,$(ECO_CASES),$(ECO_WORK)/$(case).list)' \
	ECO_BUFFER=$(ECO_BUFFER) ECO_STEP=$(ECO_STEP) ECO_THREADS=$(FLOW_THREADS) \
	ECO_DRC=$(FLOW_REPORTS)/eco_drc.rpt FILL_CELLS='$(ECO_FILL_CELLS)' FLOW_SCRIPTS=$(abspath flow) \
	FASTROUTE_TCL=$(FLOW_HOME)/platforms/asap7/fastroute.tcl $(ECO_LAYERS) \
	  $(PNR_EXE) -exit flow/hold_eco.tcl > $(ECO_WORK)/hold_eco.log 2>&1 || { tail -20 $(ECO_WORK)/hold_eco.log; exit 1; }
	grep "hold_eco.tcl:" $(ECO_WORK)/hold_eco.log
	for pass in $(SETUP_ECO_PASSES); do \
	  ECO_DB=$(FLOW_RESULTS)/$$( [ $$pass = 1 ] && echo 5_4_hold || echo 5_5_setup$$((pass - 1)) ).odb \
	  ECO_OUT=$(FLOW_RESULTS)/5_5_setup$$pass.odb ECO_SPEF=$(ECO_WORK)/setup$$pass.spef \
	  SLOW_LIB_FILES='$(call flow_corner_libs,SS)' FAST_LIB_FILES='$(call flow_corner_libs,FF)' \
	  SET_RC_TCL=$(FLOW_HOME)/platforms/asap7/setRC.tcl RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	  SETUP_ECO_TARGET=$(SETUP_ECO_TARGET) SETUP_ECO_MARGIN=$(SETUP_ECO_MARGIN) ECO_THREADS=$(FLOW_THREADS) \
	  ECO_DRC=$(FLOW_REPORTS)/setup_eco$$pass.rpt FILL_CELLS='$(ECO_FILL_CELLS)' FLOW_SCRIPTS=$(abspath flow) \
	  PROJECT_ROOT=$(CURDIR) FASTROUTE_TCL=$(FLOW_HOME)/platforms/asap7/fastroute.tcl $(ECO_LAYERS) \
	    $(PNR_EXE) -exit flow/setup_eco.tcl > $(ECO_WORK)/setup_eco$$pass.log 2>&1 \
	    || { tail -20 $(ECO_WORK)/setup_eco$$pass.log; exit 1; }; \
	  grep "setup_eco.tcl:" $(ECO_WORK)/setup_eco$$pass.log; \
	done
	cp $(FLOW_RESULTS)/5_5_setup$(lastword $(SETUP_ECO_PASSES)).odb $(FLOW_RESULTS)/5_route.odb
	ECO_OUT=$(FLOW_RESULTS)/5_route.odb SLOW_LIB_FILES='$(call flow_corner_libs,SS)' FAST_LIB_FILES='$(call flow_corner_libs,FF)' \
	SET_RC_TCL=$(FLOW_HOME)/platforms/asap7/setRC.tcl RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	RESULTS_DIR=$(FLOW_RESULTS) REPORTS_DIR=$(FLOW_REPORTS) FLOW_SCRIPTS=$(abspath flow) PROJECT_ROOT=$(CURDIR) \
	  $(PNR_EXE) -exit flow/eco_report.tcl > $(ECO_WORK)/eco_report.log 2>&1 || { tail -20 $(ECO_WORK)/eco_report.log; exit 1; }
endef

# Final report with extracted parasitics, then the GDS merge, whose port pins
# are copied onto the drawn metal.
gds: $(FLOW_STAMPS)/gds.done
$(FLOW_STAMPS)/gds.done: $(FLOW_STAMPS)/gds.hash
	$(FLOW_MAKE) do-finish
	$(call flow_def,6_final.odb,6_final.def)
	$(FLOW_MAKE) do-gds
	$(call gds_command,flow/gds_pins.py,$(FLOW_RESULTS)/6_final.gds) > $(FLOW_RESULTS)/6_final.gds.log 2>&1
	@touch $@

# ----------------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------------
# Rebuilds what changed up to the GDS, runs the project's own clock, flavour
# and spare checks on the final layout, the sign-off command, then the
# project's netlist checks.
SIGNOFF_OUT      ?= build/signoff/full
SIGNOFF_ARGS     ?= -j $(THREADS)

signoff: $(FLOW_STAMPS)/gds.done
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) clockcheck slvtcheck sparecheck \
	  CLOCK_DEF=$(FLOW_DEFS)/6_final.def CLOCK_SPEF=$(FLOW_RESULTS)/6_final.spef SPARE_DEF=$(FLOW_DEFS)/6_final.def
	status=0; signoff run $(CONFIG) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k checks-landing checks-signoff || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Clusters, ties, clock and test pins and reach on the routed layout, with
# the spares in use (eco.mk; none in the released layouts). Lakeshore-TPG
# Specification, section 5.4. The case must see the check fail on a lost
# cluster, on an open input and on a spare in use that the list leaves out.
SPARE_DEF        ?= $(FLOW_DEFS)/5_route.def
SPARE_OPTIONS    := --unit-clock ring=u_clkrst.u_ring_test_mux.u_mux/Y $(if $(SPARE_USED),--used $(SPARE_USED))
SPARE_LIST       ?= doc/tpg_spares.txt

.PHONY: sparecheck sparecheck-case spare-list
sparecheck: $(FLOW_STAMPS)/route.done
	python3 scripts/check_spares.py --def $(SPARE_DEF) --mix flow/spare_mix.txt --lef $(FLOW_LEFS) \
	  --plan $(FLOW_REPORTS)/spares_plan.rpt $(SPARE_OPTIONS)

sparecheck-case: $(FLOW_STAMPS)/route.done
	DEF=$(SPARE_DEF) MIX=flow/spare_mix.txt LEFS='$(FLOW_LEFS)' PLAN=$(FLOW_REPORTS)/spares_plan.rpt \
	OPTIONS='$(SPARE_OPTIONS)' USED=$(SPARE_USED) tests/cases/check_spares_cases.sh

# The list of the integration notes, from the routed layout
spare-list: $(FLOW_STAMPS)/gds.done
	{ echo "# Spare clusters of the routed layout, by kind. Generated by 'make spare-list'"; \
	  echo "# (scripts/check_spares.py on the routed DEF of commit $$(git rev-parse --short HEAD)); do not edit."; \
	  python3 scripts/check_spares.py --def $(FLOW_DEFS)/6_final.def --mix flow/spare_mix.txt --lef $(FLOW_LEFS) \
	    --plan $(FLOW_REPORTS)/spares_plan.rpt $(SPARE_OPTIONS); } > $(SPARE_LIST)

# ----------------------------------------------------------------------------
# Trial of a metal-only change
# ----------------------------------------------------------------------------
# A flow variant of its own, never released: spares taken into use on the
# routed layout (flow/eco_trial.tcl), the GDS merge of the changed DEF in
# the flow variant 'trial', then the sign-off's frozen check against the
# routed layout (signoff/tpg_eco_trial.toml, or that of tpg_tall). 'make
# masks' then compares the two GDS.
TRIAL_WORK       ?= build/eco_trial
TRIAL_CONFIG     ?= signoff/tpg_eco_trial.toml
TRIAL_OUT        ?= build/signoff/eco_trial
TRIAL_RESULTS    := $(FLOW_WORK)/results/asap7/tpg/trial
TRIAL_THREADS    ?= 4

.PHONY: eco-trial
eco-trial: $(FLOW_STAMPS)/gds.done
	rm -rf $(TRIAL_WORK) && mkdir -p $(TRIAL_WORK)
	TRIAL_DB=$(FLOW_RESULTS)/6_final.odb TRIAL_PLAN=$(FLOW_REPORTS)/spares_plan.rpt TRIAL_OUT=$(abspath $(TRIAL_WORK))/6_final.odb \
	TRIAL_DRC=$(abspath $(TRIAL_WORK))/route_drc.rpt TRIAL_THREADS=$(TRIAL_THREADS) FLOW_SCRIPTS=$(abspath flow) \
	FASTROUTE_TCL=$(FLOW_HOME)/platforms/asap7/fastroute.tcl $(ECO_LAYERS) \
	  $(PNR_EXE) -exit flow/eco_trial.tcl > $(TRIAL_WORK)/eco_trial.log 2>&1 || { tail -20 $(TRIAL_WORK)/eco_trial.log; exit 1; }
	grep "eco_trial.tcl:" $(TRIAL_WORK)/eco_trial.log
	STAGE_ODB=$(abspath $(TRIAL_WORK))/6_final.odb STAGE_DEF=$(abspath $(TRIAL_WORK))/6_final.def \
	  $(PNR_EXE) -exit flow/write_def.tcl > $(TRIAL_WORK)/6_final.def.log 2>&1
	rm -rf $(TRIAL_RESULTS) && mkdir -p $(TRIAL_RESULTS) $(FLOW_WORK)/logs/asap7/tpg/trial
	cp $(TRIAL_WORK)/6_final.def $(TRIAL_RESULTS)/6_final.def
	$(FLOW_MAKE) FLOW_VARIANT=trial do-gds > $(TRIAL_WORK)/gds.log 2>&1 || { tail -20 $(TRIAL_WORK)/gds.log; exit 1; }
	$(call gds_command,flow/gds_pins.py,$(TRIAL_RESULTS)/6_final.gds) > $(TRIAL_WORK)/gds_pins.log 2>&1
	cp $(TRIAL_RESULTS)/6_final.gds $(TRIAL_WORK)/6_final.gds
	signoff run $(TRIAL_CONFIG) --only frozen --out $(TRIAL_OUT)

# The changed layout's wires, decks and timing, after 'make eco-trial'
.PHONY: eco-trial-layout
eco-trial-layout:
	@[ -f $(TRIAL_WORK)/6_final.gds ] || { echo "FAIL  eco-trial-layout  no $(TRIAL_WORK)/6_final.gds: run make eco-trial"; exit 1; }
	signoff run $(TRIAL_CONFIG) --only routing,drc,lvs,slack $(SIGNOFF_ARGS) --out $(TRIAL_OUT)_layout

# ----------------------------------------------------------------------------
# Cells of each unit
# ----------------------------------------------------------------------------
# The flow's netlist is flat, so each unit is measured in a synthesis of its
# own that keeps the units apart (Lakeshore-TPG Specification, section 1).
UNIT_WORK        := build/units
UNIT_MODULES     := tpg_clkrst tpg_ring tpg_capture tpg_frontend tpg_script tpg_stream tpg_arb tpg_xbar tpg_tags \
                    tpg_backend tpg_ecrc tpg_lcrc tpg_credit tpg_replay tpg_txport

.PHONY: unit-cells
unit-cells: export SYNTH_KEEP := $(UNIT_MODULES)
unit-cells:
	$(call synth_command,$(UNIT_WORK),$(FLOW_TOP),$(FLOW_RTL),$(FLOW_SDC))
	python3 scripts/unit_cells.py $(UNIT_WORK)/cells.rpt $(UNIT_WORK)/$(FLOW_TOP).v --flat $(FLOW_NETLIST) --rst

# ----------------------------------------------------------------------------
# Checks and pictures of the placed design
# ----------------------------------------------------------------------------
FLOOR_TARGETS    ?=

floorcheck: $(FLOW_STAMPS)/place.done
	CHECK_DEF=$(FLOW_DEFS)/3_place.def CHECK_LEFS='$(FLOW_LEFS)' CHECK_OUTLINE=$(FLOW_WORK)/outline.mk \
	CHECK_CONFIG=flow/config.mk CHECK_LIMITS=signoff/$(LEVEL).limits.toml CHECK_NETLIST=$(FLOW_NETLIST) $(FLOOR_TARGETS) \
	  $(PNR_EXE) -exit scripts/check_floorplan.tcl

# The check must fail on the placed design with one SRAM turned.
floorcheck-case: $(FLOW_STAMPS)/place.done
	FLOW_BUILD=$(FLOW_BUILD) FLOW_HOME=$(FLOW_HOME) PNR_EXE=$(PNR_EXE) tests/cases/check_floorplan_turned_macro.sh

# ----------------------------------------------------------------------------
# Clock trees and cell flavours
# ----------------------------------------------------------------------------
# Insertion, skew and macro lead of core_clk and cap_clk in both rate modes at
# both corners. A routed layout is checked on its extracted parasitics.
CLOCK_DEF        ?= $(FLOW_DEFS)/4_cts.def
CLOCK_SPEF       ?=
CLOCK_REPORTS    := $(FLOW_WORK)/reports/clocks
CLOCK_CASES      := gen3.slow gen3.fast gen2.slow gen2.fast

clockcheck: $(FLOW_STAMPS)/cts.done
	@mkdir -p $(CLOCK_REPORTS)
	@status=0; for case in $(CLOCK_CASES); do \
	  mode=$${case%.*}; corner=$${case#*.}; \
	  libs="$(call flow_corner_libs,SS)"; [ $$corner = fast ] && libs="$(call flow_corner_libs,FF)"; \
	  CHECK_DEF=$(CLOCK_DEF) CHECK_SPEF=$(CLOCK_SPEF) CHECK_LEFS='$(FLOW_LEFS)' CHECK_LIBS="$$libs" \
	  CHECK_SDC=constraints/$$mode.sdc CHECK_MODE=$$mode CHECK_CORNER=$$corner \
	  CHECK_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
	    $(call timer_command,scripts/check_clocks.tcl) > $(CLOCK_REPORTS)/$$case.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|check_clocks)' $(CLOCK_REPORTS)/$$case.log || { echo "check_clocks: $$case did not run"; status=1; }; \
	done; exit $$status

slvtcheck: $(FLOW_STAMPS)/cts.done
	CHECK_DEF=$(CLOCK_DEF) CHECK_LEFS='$(FLOW_LEFS)' $(call timer_command,scripts/check_slvt.tcl)

# Each check must fail on a bad layout: the placed one without its tree, and
# the tree's with every cell made SLVT.
clockcheck-case: $(FLOW_STAMPS)/cts.done
	FLOW_BUILD=$(FLOW_BUILD) CHECK_LEFS='$(FLOW_LEFS)' CHECK_LIBS='$(call flow_corner_libs,SS)' \
	CHECK_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl TIMER_COMMAND='$(call timer_command,)' \
	  tests/cases/check_clocks_no_tree.sh

slvtcheck-case: $(FLOW_STAMPS)/cts.done
	FLOW_BUILD=$(FLOW_BUILD) CHECK_LEFS='$(FLOW_LEFS)' TIMER_COMMAND='$(call timer_command,)' \
	  tests/cases/check_slvt_all_slvt.sh

pictures: $(FLOW_STAMPS)/place.done
	PICTURE_LEFS='$(FLOW_LEFS)' PICTURE_DEF=$(FLOW_DEFS)/3_place.def PICTURE_FILE=$(FLOW_WORK)/place.png \
	PICTURE_RESOLUTION=0.25 $(call picture_command,flow/picture.tcl) > $(FLOW_WORK)/place.png.log 2>&1
