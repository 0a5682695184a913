# HAND-OFF VIEWS
VIEWS_DIR := $(BUILD_DIR)/views
MODEL_CORNERS := slow typ fast
HANDOFF_VIEWS := $(addprefix $(VIEWS_DIR)/,frt.lef frt.v frt_pg.v frt.spef \
	$(MODEL_CORNERS:%=frt_%.lib) frt_func.sdc frt_shift.sdc)

GDS_INPUTS := $(BUILD_DIR)/final/frt.def flow/stream.py
VIEWS_INPUTS := $(BUILD_DIR)/final/frt.odb flow/views.tcl $(FLOW_COMMON)
MODEL_INPUTS := $(BUILD_DIR)/final/frt.odb $(VIEWS_DIR)/frt.spef flow/timing_model.tcl $(FLOW_COMMON)

$(BUILD_DIR)/gds.hash: $(GDS_INPUTS) FORCE
	$(call content_hash,$(GDS_INPUTS))
$(BUILD_DIR)/views.hash: $(VIEWS_INPUTS) FORCE
	$(call content_hash,$(VIEWS_INPUTS))
$(BUILD_DIR)/timing_model.hash: $(MODEL_INPUTS) FORCE
	$(call content_hash,$(MODEL_INPUTS))

# The finishing stage writes the DEF next to the database.
$(BUILD_DIR)/final/frt.def: $(BUILD_DIR)/final/frt.odb ;

# GDS
$(BUILD_DIR)/final/frt.gds: $(BUILD_DIR)/gds.hash
	$(PYTHON_EXE) flow/stream.py $(BUILD_DIR)/final/frt.def $@ > $(BUILD_DIR)/stream.log 2>&1 \
	    || { grep '^ERROR' $(BUILD_DIR)/stream.log; exit 1; }
	@grep -E '^(WARNING|stream check)' $(BUILD_DIR)/stream.log

# ABSTRACT, NETLISTS AND PARASITICS
$(VIEWS_DIR)/frt.lef $(VIEWS_DIR)/frt.v $(VIEWS_DIR)/frt_pg.v $(VIEWS_DIR)/frt.spef &: $(BUILD_DIR)/views.hash
	$(call openroad_stage,views)
	@grep -E '^(abstract|left out)' $(BUILD_DIR)/views.log

# TIMING MODELS
# One OpenROAD session for each corner.
$(VIEWS_DIR)/frt_%.lib: $(BUILD_DIR)/timing_model.hash
	CORNER=$* $(OPENROAD) -exit -no_init -threads $(THREADS) flow/timing_model.tcl 2>&1 \
	    | tee $(BUILD_DIR)/timing_model_$*.log > /dev/null
	@! grep -E '^\[ERROR|^Error' $(BUILD_DIR)/timing_model_$*.log
	@test -s $@

# CONSTRAINTS
$(VIEWS_DIR)/frt_%.sdc: constraints/frt_%.sdc
	@mkdir -p $(@D)
	cp $< $@

.PHONY: gds views
gds: $(BUILD_DIR)/final/frt.gds
views: $(HANDOFF_VIEWS)
