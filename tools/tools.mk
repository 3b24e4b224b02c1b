# ============================================================================
# tools.mk   Tool commands and settings for the flow targets
# ============================================================================
# flow.mk names no tool; it runs the commands defined here.

FLOW_HOME      ?= /opt/orfs/flow
ASAP7_DIR      := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR  := $(ASAP7_DIR)/lib/NLDM

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH_EXE       ?= /usr/local/bin/gatesyn
SYNTH_SCRIPT    := tools/synth.tcl
SYNTH_VT        ?= R L SL
SYNTH_THREADS   ?= $(FLOW_THREADS)

# Slow corner, every flavour named in SYNTH_VT; the first file sets ps.
SYNTH_CELL_LIBS := $(foreach vt,$(SYNTH_VT), \
                     $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
                     $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
                     $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
                     $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
                     $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz)
SYNTH_MACRO_LIBS := $(ASAP7_LIB_DIR)/fakeram_256x128.lib \
                    $(ASAP7_LIB_DIR)/fakeram_256x64.lib \
                    $(ASAP7_LIB_DIR)/fakeram7_256x32.lib
SYNTH_LEF_FILES := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
                   $(foreach vt,$(SYNTH_VT),$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                   $(ASAP7_DIR)/lef/fakeram_256x128.lef \
                   $(ASAP7_DIR)/lef/fakeram_256x64.lef \
                   $(ASAP7_DIR)/lef/fakeram7_256x32.lef

# Tiny cells and flip-flops without a scan twin stay out; scan flip-flops come
# in at the floorplan swap. The asynchronous reset flip-flop stays for the reset
# synchronizers, which are left off the chains. SLVT is read only for the
# clock cells that the RTL instantiates; repair after placement may use it.
SYNTH_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* *_ASAP7_75t_SL

# $(1) output folder, $(2) top, $(3) sources, $(4) SDC
define synth_command
	mkdir -p $(1)
	SYNTH_TOP='$(2)' SYNTH_SOURCES='$(3)' SYNTH_SDC='$(4)' SYNTH_OUT_DIR='$(1)' \
	SYNTH_CELL_LIBS='$(SYNTH_CELL_LIBS)' SYNTH_MACRO_LIBS='$(SYNTH_MACRO_LIBS)' \
	SYNTH_LEF_FILES='$(SYNTH_LEF_FILES)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	SYNTH_THREADS='$(SYNTH_THREADS)' TMPDIR=/tmp \
	$(SYNTH_EXE) $(SYNTH_SCRIPT) > $(1)/synth.log 2>&1
endef

SYNTH_SETTINGS  = $(SYNTH_EXE) $(SYNTH_VT) $(SYNTH_DONT_USE) $(shell $(SYNTH_EXE) --version 2>/dev/null | head -1)

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------
PNR_EXE         ?= /usr/local/bin/laypnr

# Settings of the router that the stock flow passes on to it. The tree
# builder's skew bound keeps it from spending skew on data paths; it is the
# router's own option and joins CTS_ARGS in flow/config.mk.
PNR_CTS_LIMITS  := -max_skew 35
PNR_VARIABLES   := OPENROAD_EXE=$(PNR_EXE) PNR_CTS_LIMITS='$(PNR_CTS_LIMITS)'

PNR_SETTINGS    = $(PNR_EXE) $(PNR_VARIABLES) $(shell $(PNR_EXE) -version 2>/dev/null | head -1)

# The project's own timing checks run in the router's timer, which takes
# OpenROAD's commands. $(1) Tcl script
timer_command   = $(PNR_EXE) -exit $(1)

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
PICTURE_EXE     ?= /usr/local/bin/openroad

# $(1) Tcl script, run on a DEF in an offscreen session
picture_command = QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -no_init -exit $(1)
