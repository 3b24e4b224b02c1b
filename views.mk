# ============================================================================
# views.mk   Hand-off views of the routed block and their check
# ============================================================================

include tools/views.mk

.PHONY: views views-update viewcheck viewcheck-case

VIEWS_MODES     := gen3 gen2 shift
VIEWS_CORNERS   := SS TT FF
VIEWS_DIR       ?= $(abspath build/views)
VIEWS_WORK      := $(VIEWS_DIR)/work

# The routed layout of this build by default. Another build's results can
# stand in, read only, with VIEWS_RESULTS set to its folder and VIEWS_LAYOUT
# to a file in it, so that no flow stage runs here.
VIEWS_RESULTS   ?= $(FLOW_RESULTS)
VIEWS_LAYOUT    ?= $(FLOW_STAMPS)/gds.done
VIEWS_DB        := $(VIEWS_RESULTS)/6_final.odb

VIEWS_CASES     := $(foreach mode,$(VIEWS_MODES),$(addprefix $(mode)_,$(VIEWS_CORNERS)))
VIEWS_LIBS      := $(foreach case,$(VIEWS_CASES),$(VIEWS_DIR)/$(FLOW_TOP)_$(case).lib)
VIEWS_SDCS      := $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(FLOW_TOP)_$(mode).sdc)
VIEWS_SPEFS     := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(FLOW_TOP)_$(corner).spef)
VIEWS_ABSTRACT  := $(VIEWS_DIR)/$(FLOW_TOP).lef $(VIEWS_DIR)/$(FLOW_TOP).v $(VIEWS_DIR)/$(FLOW_TOP)_pins.csv $(VIEWS_SPEFS)

# Constraints without the port drivers, for the Liberty views
VIEWS_PLAIN_SDC := $(patsubst constraints/%,$(VIEWS_WORK)/sdc/%,$(FLOW_CONSTRAINTS))

# $(1) mode_corner, $(2) word: 1 mode, 2 corner
views_part       = $(word $(2),$(subst _, ,$(1)))

views: $(VIEWS_DIR)/$(FLOW_TOP).gds $(VIEWS_ABSTRACT) $(VIEWS_LIBS) $(VIEWS_SDCS) $(VIEWS_DIR)/$(FLOW_TOP)_scan.def

# ----------------------------------------------------------------------------
# GDS, abstract, netlist, parasitics and pin order
# ----------------------------------------------------------------------------
$(VIEWS_DIR)/$(FLOW_TOP).gds: $(VIEWS_LAYOUT)
	@mkdir -p $(dir $@)
	cp $(VIEWS_RESULTS)/6_final.gds $@

$(VIEWS_ABSTRACT) &: $(VIEWS_LAYOUT) flow/views/abstract.tcl tools/views.mk
	@mkdir -p $(VIEWS_DIR)
	@echo "views: abstract, netlist, parasitics and pin order"
	@VIEWS_DB=$(VIEWS_DB) VIEWS_LEF=$(VIEWS_DIR)/$(FLOW_TOP).lef VIEWS_NETLIST=$(VIEWS_DIR)/$(FLOW_TOP).v \
	VIEWS_RULES=$(ASAP7_DIR)/rcx_patterns.rules VIEWS_SPEFS='$(VIEWS_SPEFS)' VIEWS_PINS=$(VIEWS_DIR)/$(FLOW_TOP)_pins.csv \
	  $(call views_command,flow/views/abstract.tcl) > $(VIEWS_DIR)/abstract.log 2>&1

# The scan chains of the netlist in stitched order, as a DEF SCANCHAINS
# section for the test tools of the chip.
$(VIEWS_DIR)/$(FLOW_TOP)_scan.def: $(VIEWS_DIR)/$(FLOW_TOP).v scripts/scan_chains.py
	python3 scripts/scan_chains.py --scandef $@ $< > $(VIEWS_DIR)/scan_chains.log || { tail -3 $(VIEWS_DIR)/scan_chains.log; exit 1; }
	tail -1 $(VIEWS_DIR)/scan_chains.log

# ----------------------------------------------------------------------------
# Liberty views, one mode and corner a session
# ----------------------------------------------------------------------------
$(VIEWS_WORK)/sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(dir $@)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

$(VIEWS_DIR)/$(FLOW_TOP)_%.lib $(VIEWS_WORK)/%.latency: $(VIEWS_DIR)/$(FLOW_TOP).lef $(VIEWS_PLAIN_SDC) \
                                                        flow/views/timing_model.tcl tools/views.mk
	@mkdir -p $(VIEWS_WORK)
	@echo "views: Liberty view $*"
	@VIEWS_LIBS='$(call flow_corner_libs,$(call views_part,$*,2))' VIEWS_DB=$(VIEWS_DB) \
	VIEWS_SDC=$(VIEWS_WORK)/sdc/$(call views_part,$*,1).sdc VIEWS_SPEF=$(VIEWS_DIR)/$(FLOW_TOP)_$(call views_part,$*,2).spef \
	VIEWS_MODE=$(call views_part,$*,1) VIEWS_CORNER=$(call views_part,$*,2) VIEWS_TOP=$(FLOW_TOP) \
	VIEWS_LIBRARY=$(FLOW_TOP)_$* VIEWS_LIB=$(VIEWS_DIR)/$(FLOW_TOP)_$*.lib VIEWS_LATENCY=$(VIEWS_WORK)/$*.latency \
	  $(call views_command,flow/views/timing_model.tcl) > $(VIEWS_WORK)/$*.lib.log 2>&1

# ----------------------------------------------------------------------------
# Hand-off SDC of each mode
# ----------------------------------------------------------------------------
# Each corner's session reads the mode as the sign-off does and writes the
# constraints and the offsets of its budgets, which one file of the mode
# then joins.
$(VIEWS_WORK)/%.raw.sdc $(VIEWS_WORK)/%.offsets: $(VIEWS_DIR)/$(FLOW_TOP).lef $(FLOW_CONSTRAINTS) \
                                                  flow/views/port_budgets.tcl tools/views.mk
	@mkdir -p $(VIEWS_WORK)
	@echo "views: constraints of $*"
	@VIEWS_LIBS='$(call flow_corner_libs,$(call views_part,$*,2))' VIEWS_DB=$(VIEWS_DB) \
	VIEWS_SDC=constraints/$(call views_part,$*,1).sdc VIEWS_SPEF=$(VIEWS_DIR)/$(FLOW_TOP)_$(call views_part,$*,2).spef \
	VIEWS_RAW_SDC=$(VIEWS_WORK)/$*.raw.sdc VIEWS_OFFSETS=$(VIEWS_WORK)/$*.offsets \
	  $(call views_command,flow/views/port_budgets.tcl) > $(VIEWS_WORK)/$*.sdc.log 2>&1

.SECONDEXPANSION:
$(VIEWS_DIR)/$(FLOW_TOP)_%.sdc: $$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/$$*_$$(corner).raw.sdc \
                                  $(VIEWS_WORK)/$$*_$$(corner).offsets $(VIEWS_WORK)/$$*_$$(corner).latency) \
                                flow/views/handoff_sdc.tcl
	VIEWS_MODE=$* VIEWS_CORNERS='$(VIEWS_CORNERS)' VIEWS_TOP=$(FLOW_TOP) VIEWS_WORK=$(VIEWS_WORK) \
	VIEWS_HANDOFF_SDC=$@ tclsh flow/views/handoff_sdc.tcl

# ----------------------------------------------------------------------------
# Committed copies
# ----------------------------------------------------------------------------
# The abstract and the Liberty views are committed under views/, and the
# sign-off compares them with the ones built here.
VIEWS_COMMITTED ?= views

views-update: $(VIEWS_DIR)/$(FLOW_TOP).lef $(VIEWS_LIBS)
	@mkdir -p $(VIEWS_COMMITTED)
	cp $^ $(VIEWS_COMMITTED)/

signoff: views

# ----------------------------------------------------------------------------
# Views against flat timing
# ----------------------------------------------------------------------------
# Each mode at SS and FF: every port's setup and hold slack through the
# Liberty view and the hand-off SDC must lie within 2% of its clock's period
# of flat timing on the extracted layout. Flat timing reads the mode's own
# SDC in the router's timer. The top with the view is timed in OpenSTA, so
# that the hand-off SDC is seen read by a timer other than the one that
# wrote it, and any warning on that file fails the case.
VIEWCHECK_CASES := gen3_SS gen3_FF gen2_SS gen2_FF shift_SS shift_FF
VIEWCHECK_WORK  := $(VIEWS_DIR)/check
VIEWCHECK_CLOCK_PORTS := clk_g3 clk_g2 cap_clk ring_clk scan_clk tx_clk
VIEWCHECK_TIMER ?= sta

# $(1) Tcl script
viewcheck_timer  = $(VIEWCHECK_TIMER) -no_splash -threads 1 -exit $(1)

# $(1) mode
viewcheck_clock  = $(if $(filter shift,$(1)),scan_clk,core_clk)

# $(1) mode_corner, $(2) Liberty view, $(3) log name
define viewcheck_run
CHECK_MODE=$(call views_part,$(1),1) CHECK_CORNER=$(call views_part,$(1),2) CHECK_TOP=$(FLOW_TOP) \
CHECK_LEFS='$(FLOW_LEFS)' CHECK_LIBS='$(call flow_corner_libs,$(call views_part,$(1),2))' \
CHECK_NETLIST=$(VIEWS_DIR)/$(FLOW_TOP).v CHECK_SPEF=$(VIEWS_DIR)/$(FLOW_TOP)_$(call views_part,$(1),2).spef \
CHECK_SDC=constraints/$(call views_part,$(1),1).sdc CHECK_CLOCK=$(call viewcheck_clock,$(call views_part,$(1),1)) \
CHECK_CLOCK_PORTS='$(VIEWCHECK_CLOCK_PORTS)' CHECK_TABLE=$(VIEWCHECK_WORK)/$(1).flat CHECK_SIDE=flat \
  $(call views_command,scripts/check_views.tcl) > $(VIEWCHECK_WORK)/$(1).flat.log 2>&1 \
  || { echo "FAIL  viewcheck $(subst _, ,$(1))  no flat timing (see $(VIEWCHECK_WORK)/$(1).flat.log)"; exit 1; }; \
CHECK_MODE=$(call views_part,$(1),1) CHECK_CORNER=$(call views_part,$(1),2) CHECK_TOP=$(FLOW_TOP) \
CHECK_LIBS='$(call flow_corner_libs,$(call views_part,$(1),2))' \
CHECK_NETLIST=$(VIEWS_DIR)/$(FLOW_TOP).v CHECK_VIEW=$(2) CHECK_SDC=$(VIEWS_DIR)/$(FLOW_TOP)_$(call views_part,$(1),1).sdc \
CHECK_TABLE=$(VIEWCHECK_WORK)/$(1).flat CHECK_RESULT=$(VIEWCHECK_WORK)/$(3).table CHECK_SIDE=view \
  $(call viewcheck_timer,scripts/check_views.tcl) > $(VIEWCHECK_WORK)/$(3).log 2>&1; \
status=$$?; grep -E '^(PASS|FAIL|      )' $(VIEWCHECK_WORK)/$(3).log \
  || { echo "FAIL  viewcheck $(subst _, ,$(1))  did not run (see $(VIEWCHECK_WORK)/$(3).log)"; status=1; }; \
if grep -E '^(Warning|Error)' $(VIEWCHECK_WORK)/$(3).log | grep -F '$(FLOW_TOP)_$(call views_part,$(1),1).sdc'; then \
  echo "FAIL  viewcheck $(subst _, ,$(1))  the hand-off SDC was not read cleanly"; status=1; fi
endef

viewcheck: $(VIEWS_ABSTRACT) $(VIEWS_LIBS) $(VIEWS_SDCS)
	@mkdir -p $(VIEWCHECK_WORK)
	@failed=0; \
	$(foreach case,$(VIEWCHECK_CASES),( $(call viewcheck_run,$(case),$(VIEWS_DIR)/$(FLOW_TOP)_$(case).lib,$(case).view); \
	  exit $$status ) || failed=1;) \
	exit $$failed

# The check must fail the gen3 view written at SS when it is read at FF.
viewcheck-case: $(VIEWS_ABSTRACT) $(VIEWS_LIBS) $(VIEWS_SDCS)
	@mkdir -p $(VIEWCHECK_WORK)
	@( $(call viewcheck_run,gen3_FF,$(VIEWS_DIR)/$(FLOW_TOP)_gen3_SS.lib,gen3_FF.wrong_corner); exit $$status ); \
	if [ $$? -eq 1 ] && grep -Eq '^FAIL  viewcheck gen3 +FF' $(VIEWCHECK_WORK)/gen3_FF.wrong_corner.log; then \
	  echo "PASS  viewcheck-case  (the check failed the SS view at FF)"; \
	else echo "FAIL  viewcheck-case  (the check passed the SS view at FF)"; exit 1; fi

checks-signoff: viewcheck
checks-cases: viewcheck-case
