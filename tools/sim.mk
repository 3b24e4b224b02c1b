# ============================================================================
# sim.mk   Simulator commands and layout views for simulation
# ============================================================================

SIM_EXE          ?= /usr/local/bin/poppy

# Four-state run. $(1) file list, $(2) top, $(3) options, $(4) log
sim_command = TMPDIR=/tmp taskset -c $(CHECK_CPUS) $(SIM_EXE) sim --threads 4 -f $(1) --top $(2) $(3) > $(4) 2>&1

sim_rtl_options     := --timescale 1ns/1ps
sim_netlist_options := --timescale 1ns/1ps -nospecify

# The kit models set 10 ps precision, which would round the SDF delays, so
# every module is taken at 1 ps.
# $(1) scope of the netlist, $(2) SDF, $(3) min or max
sim_sdf_options      = --timescale-override 1ns/1ps -sdf $(3):$(1)=$(2) -sdf_mtm $(3)

# Timing checks stay out where clocks are asynchronous on purpose: a
# synchronizer's first stage would otherwise turn unknown at every crossing.
sim_no_timing_checks := -notimingchecks

# SDF applied to every cell and connection. $(1) log
sim_sdf_applied = grep -Eq '^\[sdf\] .* cells ([0-9]+)/\1 matched \(0 not found, 0 CELLTYPE mismatch\).* 0 unresolved\)' $(1)

# Table of timing violations, which the run only reports. $(1) table
sim_timing_report    = -tchk_report $(1)

# ----------------------------------------------------------------------------
# Layout views
# ----------------------------------------------------------------------------
# $(1) database, $(2) netlist
layout_netlist_command = NETLIST_DB=$(1) NETLIST_OUT=$(2) $(PNR_EXE) -exit tools/write_netlist.tcl > $(2).log 2>&1

# Delays at the slow (SS) or fast (FF) corner
SIM_SLOW_LIBS     = $(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS)
SIM_FAST_LIBS     = $(subst _SS_,_FF_,$(SYNTH_CELL_LIBS)) $(SYNTH_MACRO_LIBS)

# $(1) database, $(2) SDF, $(3) slow or fast, $(4) extract or estimate
layout_sdf_command = SDF_DB=$(1) SDF_OUT=$(2) SDF_LIBS='$(if $(filter fast,$(3)),$(SIM_FAST_LIBS),$(SIM_SLOW_LIBS))' \
                     SDF_RC=$(ASAP7_DIR)/setRC.tcl SDF_RULES=$(ASAP7_DIR)/rcx_patterns.rules SDF_PARASITICS=$(4) \
                     taskset -c $(CHECK_CPUS) $(PNR_EXE) -threads 4 -exit tools/write_sdf.tcl > $(2).log 2>&1
