# ============================================================================
# model.mk
# Murphi checks of the replay and credit-gate rules
# ============================================================================

model_saved_goal := $(.DEFAULT_GOAL)

MODEL_DIR   := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_CASES := $(MODEL_DIR)/../tests/cases
MODEL_BUILD ?= build/model
MODEL_LIMIT ?= 300

RUMUR       ?= rumur
MODEL_CC    ?= cc

# ============================================================================
# Checker and compiler settings
# ============================================================================

# Sixteen-bit values hold the negative intermediate results of the modular
# arithmetic, which the checker's narrowest type would reject.
MODEL_RUMUR_FLAGS := --threads 2 --value-type int16_t --pack-state off \
                     --deadlock-detection stuttering
MODEL_CFLAGS      := -O2 -mcx16

MODEL_RUN := sh $(MODEL_DIR)/run_model.sh

MODEL_CASE_NAMES := replay_link_no_skip \
                    gate_pipeline_no_space_term \
                    gate_pipeline_margin_one \
                    gate_pipeline_no_settle

# ============================================================================
# Targets
# ============================================================================

.PHONY: model

model: $(MODEL_BUILD)/replay_link.verifier \
       $(MODEL_BUILD)/gate_pipeline.verifier \
       $(MODEL_BUILD)/gate_pipeline_margin.verifier \
       $(MODEL_CASE_NAMES:%=$(MODEL_BUILD)/cases/%.verifier)
	$(MODEL_RUN) $(MODEL_BUILD)/replay_link.verifier $(MODEL_LIMIT)
	$(MODEL_RUN) $(MODEL_BUILD)/gate_pipeline.verifier $(MODEL_LIMIT)
	$(MODEL_RUN) $(MODEL_BUILD)/gate_pipeline_margin.verifier $(MODEL_LIMIT)
	$(MODEL_RUN) $(MODEL_BUILD)/cases/replay_link_no_skip.verifier $(MODEL_LIMIT) \
	  "replay reads the index entry of a purged TLP"
	$(MODEL_RUN) $(MODEL_BUILD)/cases/gate_pipeline_no_space_term.verifier $(MODEL_LIMIT) \
	  "gate sees a TLP with no free index entry"
	$(MODEL_RUN) $(MODEL_BUILD)/cases/gate_pipeline_margin_one.verifier $(MODEL_LIMIT) \
	  "header build finds no free tag"
	$(MODEL_RUN) $(MODEL_BUILD)/cases/gate_pipeline_no_settle.verifier $(MODEL_LIMIT) \
	  "gate sees a TLP with no room in the data store"

# ============================================================================
# Margin bits
# ============================================================================

# The cycle model runs once more with the margin bits selected.
$(MODEL_BUILD)/gate_pipeline_margin.m: $(MODEL_DIR)/murphi/gate_pipeline.m
	@mkdir -p $(@D)
	sed 's/^  MARGIN_BITS  : false;/  MARGIN_BITS  : true;/' $< > $@.tmp
	grep -q '^  MARGIN_BITS  : true;' $@.tmp
	mv $@.tmp $@

$(MODEL_BUILD)/gate_pipeline_margin.c: $(MODEL_BUILD)/gate_pipeline_margin.m
	$(RUMUR) $(MODEL_RUMUR_FLAGS) --output $@ $<

# ============================================================================
# Broken copies
# ============================================================================

$(MODEL_BUILD)/cases/replay_link_no_skip.m: $(MODEL_DIR)/murphi/replay_link.m \
                                             $(MODEL_CASES)/replay_link_no_skip.patch
	@mkdir -p $(@D)
	patch --quiet --output=- $^ > $@.tmp && mv $@.tmp $@

$(MODEL_BUILD)/cases/gate_pipeline_%.m: $(MODEL_DIR)/murphi/gate_pipeline.m \
                                        $(MODEL_CASES)/gate_pipeline_%.patch
	@mkdir -p $(@D)
	patch --quiet --output=- $^ > $@.tmp && mv $@.tmp $@

# ============================================================================
# Verifiers
# ============================================================================

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/murphi/%.m
	@mkdir -p $(@D)
	$(RUMUR) $(MODEL_RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/cases/%.c: $(MODEL_BUILD)/cases/%.m
	$(RUMUR) $(MODEL_RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.m $(MODEL_BUILD)/cases/%.c \
           $(MODEL_BUILD)/cases/gate_pipeline_%.m \
           $(MODEL_BUILD)/cases/%.m

.DEFAULT_GOAL := $(model_saved_goal)
