SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

DESIGN_JSON ?= design.json
BUILD_DIR ?= build/frt
THREADS ?= 8
# Global route overflow that detailed routing may start from: none. A run may set a bound of its own on make's
# command line, and its record then says so.
GRT_MAX_OVERFLOW ?= 0
YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON ?= python3
PYTHON_EXE ?= python3

export DESIGN_JSON BUILD_DIR THREADS

RTL_FILES := $(shell $(PYTHON) -c 'import json,os,sys; d=json.load(open(sys.argv[1])); r=os.path.dirname(sys.argv[1]); print(" ".join(os.path.join(r, f) for f in d["files"]))' $(DESIGN_JSON))
FLOW_COMMON := flow/config.tcl flow/geometry.tcl constraints/frt_func.sdc constraints/frt_shift.sdc

.PHONY: all synth floorplan pdn scan global_place place cts shift_hold global_route detail_route vt_eco finish check check_bad_input image image_final ci signoff clean

all: place check image

# STAGE INPUTS
# A stage reruns when the content of its inputs changes, never for a date alone: each .hash file is
# rewritten only when the checksum of its inputs differs, and the stage result depends on it. The sign-off steps
# run make side by side in one folder, so each writes its checksum to a file of its own first (SO2 lost the views
# check to two steps sharing one).
SYNTH_INPUTS := $(RTL_FILES) flow/synth.tcl
FLOORPLAN_INPUTS := $(BUILD_DIR)/synth.v flow/floorplan.tcl $(FLOW_COMMON)
PDN_INPUTS := $(BUILD_DIR)/1_floorplan.odb flow/pdn.tcl $(FLOW_COMMON)
SCAN_INPUTS := $(BUILD_DIR)/2_pdn.odb flow/scan.tcl flow/scan_trace.tcl $(FLOW_COMMON)
GLOBAL_PLACE_INPUTS := $(BUILD_DIR)/3_scan.odb flow/global_place.tcl $(FLOW_COMMON)
PLACE_INPUTS := $(BUILD_DIR)/4_global_place.odb flow/place.tcl $(FLOW_COMMON)
CTS_INPUTS := $(BUILD_DIR)/4_place.odb flow/cts.tcl flow/scan_trace.tcl $(FLOW_COMMON)
SHIFT_HOLD_INPUTS := $(BUILD_DIR)/5_cts.odb flow/shift_hold.tcl flow/gate_liberty.tcl $(FLOW_COMMON)
GLOBAL_ROUTE_INPUTS := $(BUILD_DIR)/5_shift_hold.odb flow/global_route.tcl $(FLOW_COMMON)
DETAIL_ROUTE_INPUTS := $(BUILD_DIR)/6_global_route.odb flow/detail_route.tcl flow/eco.tcl flow/extract.tcl $(FLOW_COMMON)
# The ECO repairs the routed, extracted layout and routes the changes, in the session of the detailed route
# (flow/eco.tcl). ECO=0 stops at the route; the setting is part of the stage's inputs.
ECO ?= 1
export ECO
# The threshold-voltage ECO swaps flavours on the routed layout, which changes no wire (flow/vt_eco.tcl).
VT_ECO_INPUTS := $(BUILD_DIR)/7_route.odb flow/vt_eco.tcl flow/vt_eco_shift.tcl flow/gate_liberty.tcl flow/extract.tcl $(FLOW_COMMON)
FINISH_INPUTS := $(BUILD_DIR)/7_eco.odb flow/finish.tcl flow/check_names.tcl $(FLOW_COMMON)
IMAGE_INPUTS := $(BUILD_DIR)/4_place.odb flow/unit_map.tcl flow/unit_image.py

define content_hash
	@mkdir -p $(@D)
	@new=$@.new.$$$$; sha256sum $(1) | sha256sum > $$new; \
	    if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$(@F) changed"; fi
endef

# Synthesis reads only the top, the file list and the include folders of the design file, so its bench entry
# does not count.
$(BUILD_DIR)/synth.hash: $(SYNTH_INPUTS) $(DESIGN_JSON) FORCE
	@mkdir -p $(@D)
	@{ $(PYTHON) -c 'import json,sys; d=json.load(open(sys.argv[1])); print(d["top"], d["files"], d["inc"])' $(DESIGN_JSON); \
	    sha256sum $(SYNTH_INPUTS); } | sha256sum > $@.new.$$$$; \
	    if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; echo "$(@F) changed"; fi
$(BUILD_DIR)/floorplan.hash: $(FLOORPLAN_INPUTS) FORCE
	$(call content_hash,$(FLOORPLAN_INPUTS))
$(BUILD_DIR)/pdn.hash: $(PDN_INPUTS) FORCE
	$(call content_hash,$(PDN_INPUTS))
$(BUILD_DIR)/scan.hash: $(SCAN_INPUTS) FORCE
	$(call content_hash,$(SCAN_INPUTS))
$(BUILD_DIR)/global_place.hash: $(GLOBAL_PLACE_INPUTS) FORCE
	$(call content_hash,$(GLOBAL_PLACE_INPUTS))
$(BUILD_DIR)/place.hash: $(PLACE_INPUTS) FORCE
	$(call content_hash,$(PLACE_INPUTS))
$(BUILD_DIR)/cts.hash: $(CTS_INPUTS) FORCE
	$(call content_hash,$(CTS_INPUTS))
$(BUILD_DIR)/shift_hold.hash: $(SHIFT_HOLD_INPUTS) FORCE
	$(call content_hash,$(SHIFT_HOLD_INPUTS))
$(BUILD_DIR)/global_route.hash: $(GLOBAL_ROUTE_INPUTS) FORCE
	$(call content_hash,$(GLOBAL_ROUTE_INPUTS))
$(BUILD_DIR)/detail_route.hash: $(DETAIL_ROUTE_INPUTS) FORCE
	@mkdir -p $(@D)
	@{ echo ECO=$(ECO); sha256sum $(DETAIL_ROUTE_INPUTS); } | sha256sum > $@.new.$$$$; \
	    if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; echo "$(@F) changed"; fi
$(BUILD_DIR)/vt_eco.hash: $(VT_ECO_INPUTS) FORCE
	$(call content_hash,$(VT_ECO_INPUTS))
$(BUILD_DIR)/finish.hash: $(FINISH_INPUTS) FORCE
	$(call content_hash,$(FINISH_INPUTS))
$(BUILD_DIR)/image.hash: $(IMAGE_INPUTS) FORCE
	$(call content_hash,$(IMAGE_INPUTS))

FORCE:

# STAGES
$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.hash
	$(YOSYS) -c flow/synth.tcl 2>&1 | tee $(BUILD_DIR)/synth.log > /dev/null
	@cat $(BUILD_DIR)/synth.rpt

# One OpenROAD stage: script, log, and the report excerpt that it leaves.
define openroad_stage
	$(OPENROAD) -exit -no_init -threads $(THREADS) flow/$(1).tcl 2>&1 | tee $(BUILD_DIR)/$(1).log > /dev/null
	@! grep -E '^\[ERROR|^Error' $(BUILD_DIR)/$(1).log
endef

$(BUILD_DIR)/1_floorplan.odb: $(BUILD_DIR)/floorplan.hash
	$(call openroad_stage,floorplan)
	@cat $(BUILD_DIR)/floorplan.rpt | head -3

$(BUILD_DIR)/2_pdn.odb: $(BUILD_DIR)/pdn.hash
	$(call openroad_stage,pdn)
	@grep -h PSM-0040 $(BUILD_DIR)/pdn.log

$(BUILD_DIR)/3_scan.odb: $(BUILD_DIR)/scan.hash
	$(call openroad_stage,scan)
	@cat $(BUILD_DIR)/scan.rpt | head -8

$(BUILD_DIR)/4_global_place.odb: $(BUILD_DIR)/global_place.hash
	$(call openroad_stage,global_place)
	@tail -1 $(BUILD_DIR)/global_place_cuts.rpt

$(BUILD_DIR)/4_place.odb: $(BUILD_DIR)/place.hash
	$(call openroad_stage,place)
	@tail -1 $(BUILD_DIR)/place_cuts.rpt
	@grep -A3 -E '^(cells|utilisation|setup)' $(BUILD_DIR)/place.rpt | head -12

$(BUILD_DIR)/5_cts.odb: $(BUILD_DIR)/cts.hash
	$(call openroad_stage,cts)
	@grep -A3 -E '^worst setup' $(BUILD_DIR)/cts.rpt | head -12

$(BUILD_DIR)/5_shift_hold.odb: $(BUILD_DIR)/shift_hold.hash
	$(call openroad_stage,shift_hold)
	@grep -A1 'after repair' $(BUILD_DIR)/shift_hold.rpt | tail -1

$(BUILD_DIR)/6_global_route.odb: $(BUILD_DIR)/global_route.hash
	$(call openroad_stage,global_route)
	@grep -A12 'GRT-0096' $(BUILD_DIR)/global_route.log | tail -13
	@# Detailed routing starts only from a global route without overflow, unless a run sets a bound of its own.
	@grep -A12 'GRT-0096' $(BUILD_DIR)/global_route.log | grep '^Total' | tail -1 \
	    | awk -v bound=$(GRT_MAX_OVERFLOW) '$$NF <= bound {ok = 1} END {exit !ok}' \
	    || { echo "global route overflows by more than $(GRT_MAX_OVERFLOW)"; exit 1; }
	@grep -A3 -E '^worst setup' $(BUILD_DIR)/global_route.rpt | head -12

$(BUILD_DIR)/7_route.odb: $(BUILD_DIR)/detail_route.hash
	$(call openroad_stage,detail_route)
	@grep -E 'DRT-0199|Number of violations' $(BUILD_DIR)/detail_route.log | tail -2
	@if [ "$(ECO)" = 1 ]; then grep -h -A3 -E '^worst setup' $(BUILD_DIR)/eco.rpt | tail -8; fi

$(BUILD_DIR)/7_eco.odb: $(BUILD_DIR)/vt_eco.hash
	$(call openroad_stage,vt_eco)
	@grep -E '^(setup|slew|hold|shift) round|^cells to|^SLVT share' $(BUILD_DIR)/vt_eco.log
	@grep -A3 -E '^after the threshold' $(BUILD_DIR)/vt_eco.rpt

$(BUILD_DIR)/final/frt.odb: $(BUILD_DIR)/finish.hash
	$(call openroad_stage,finish)
	@grep -A3 -E '^worst setup' $(BUILD_DIR)/finish.rpt | head -12

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/1_floorplan.odb
pdn: $(BUILD_DIR)/2_pdn.odb
scan: $(BUILD_DIR)/3_scan.odb
global_place: $(BUILD_DIR)/4_global_place.odb
place: $(BUILD_DIR)/4_place.odb
cts: $(BUILD_DIR)/5_cts.odb
shift_hold: $(BUILD_DIR)/5_shift_hold.odb
global_route: $(BUILD_DIR)/6_global_route.odb
detail_route: $(BUILD_DIR)/7_route.odb
vt_eco: $(BUILD_DIR)/7_eco.odb
finish: $(BUILD_DIR)/final/frt.odb

# CHECKS
# The placed design against the floorplan and scan targets, and the same check on a known-bad case,
# which must fail with the misses that the case plants.
check: $(BUILD_DIR)/4_place.odb
	$(OPENROAD) -exit -no_init -threads $(THREADS) flow/check_floorplan.tcl 2>&1 | tee $(BUILD_DIR)/check_floorplan.log

check_bad_input: $(BUILD_DIR)/4_place.odb
	@if CHECK_CASE=tests/cases/floorplan_misses.tcl $(OPENROAD) -exit -no_init -threads $(THREADS) \
	    flow/check_floorplan.tcl > $(BUILD_DIR)/check_bad_input.log 2>&1; then \
	    echo "check_floorplan passed a design with planted misses"; exit 1; fi
	@for miss in $$(grep -o 'expect: .*' tests/cases/floorplan_misses.tcl | cut -d' ' -f2-); do \
	    grep -q "FAIL $$miss" $(BUILD_DIR)/check_bad_input.log || { echo "missed: $$miss"; exit 1; }; done
	@grep '^FAIL' $(BUILD_DIR)/check_bad_input.log
	@echo "check_floorplan failed on the planted misses, as it must"

# PICTURE
# The placed layout as a PNG drawn by KLayout, cells coloured by unit and macros in grey.
$(BUILD_DIR)/4_place.png: $(BUILD_DIR)/image.hash
	MAP_ODB=$(BUILD_DIR)/4_place.odb MAP_FILE=$(BUILD_DIR)/4_place_units.txt \
	    $(OPENROAD) -exit -no_init -threads $(THREADS) flow/unit_map.tcl 2>&1 | tee $(BUILD_DIR)/image.log > /dev/null
	$(PYTHON_EXE) flow/unit_image.py $(BUILD_DIR)/4_place_units.txt $@ 2>&1 | tee -a $(BUILD_DIR)/image.log

image: $(BUILD_DIR)/4_place.png

# The routed layout, cells coloured by unit.
$(BUILD_DIR)/final/frt.png: $(BUILD_DIR)/final/frt.odb flow/unit_map.tcl flow/unit_image.py
	MAP_ODB=$(BUILD_DIR)/final/frt.odb MAP_FILE=$(BUILD_DIR)/final/frt_units.txt \
	    $(OPENROAD) -exit -no_init -threads $(THREADS) flow/unit_map.tcl 2>&1 | tee $(BUILD_DIR)/image_final.log > /dev/null
	$(PYTHON_EXE) flow/unit_image.py $(BUILD_DIR)/final/frt_units.txt $@ 2>&1 | tee -a $(BUILD_DIR)/image_final.log

image_final: $(BUILD_DIR)/final/frt.png

# CI
# Steps run side by side, each into a log of its own that is printed in order, and the last line counts them.
# The word wait holds later steps until the earlier ones end, since the flow checks read the database that the
# steps before them build. The flow keeps to CI_THREADS, beside the single-threaded simulations.
# CI stops at global placement. The floorplan check reads 4_place.odb of its build folder, so CI gives it a
# folder of its own in which that name links to the global placement, and keeps make from rebuilding it there.
SIGNOFF ?= signoff
CI_THREADS ?= 4
CI_LOGS := build/ci
CI_CHECK_DIR := $(BUILD_DIR)/ci_check
ci_check_step = CHECK_STAGE=global $(MAKE) --no-print-directory -o $(CI_CHECK_DIR)/4_place.odb BUILD_DIR=$(CI_CHECK_DIR) THREADS=$(CI_THREADS) $(1)
CI_STEPS := \
	"$(PYTHON) model/test_model.py" \
	"$(PYTHON) model/gen_vectors.py --check" \
	"$(SIGNOFF) run signoff/frt.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci-function" \
	"$(MAKE) --no-print-directory xcheck" \
	"$(MAKE) --no-print-directory xcheck_bad_input" \
	"$(MAKE) --no-print-directory two_ends" \
	"$(MAKE) --no-print-directory two_ends_bad_input" \
	"$(MAKE) --no-print-directory THREADS=$(CI_THREADS) global_place && mkdir -p $(CI_CHECK_DIR) \
	    && ln -sfn ../4_global_place.odb $(CI_CHECK_DIR)/4_place.odb" \
	wait \
	"$(SIGNOFF) run signoff/frt.toml --early $(BUILD_DIR)/4_global_place.odb --out build/signoff/ci-early" \
	"$(call ci_check_step,check)" \
	"$(call ci_check_step,check_bad_input)"

ci:
	@rm -rf $(CI_LOGS); mkdir -p $(CI_LOGS); \
	index=0; \
	for step in $(CI_STEPS); do \
	  if [ "$$step" = wait ]; then wait; continue; fi; \
	  index=$$((index + 1)); \
	  echo "$$step" > $(CI_LOGS)/$$index.step; \
	  ( start=$$(date +%s); code=0; bash -c "$$step" > $(CI_LOGS)/$$index.log 2>&1 || code=$$?; \
	    echo $$code > $(CI_LOGS)/$$index.code; echo $$(( $$(date +%s) - start )) > $(CI_LOGS)/$$index.time ) & \
	done; \
	wait; \
	passed=0; failed=0; \
	for number in $$(seq 1 $$index); do \
	  step=$$(cat $(CI_LOGS)/$$number.step); \
	  echo "== $$step"; \
	  cat $(CI_LOGS)/$$number.log; \
	  echo "-- $$(cat $(CI_LOGS)/$$number.time 2>/dev/null || echo ?) s: $$step"; \
	  if [ "$$(cat $(CI_LOGS)/$$number.code 2>/dev/null)" = 0 ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# SIGN-OFF
# From a clean checkout: the flow to GDS, the hand-off views, the sign-off command and the project's own
# scripts. Every step runs even after an earlier one fails, and the run fails if any step failed.
# SIGNOFF_ARGS=--record renews runs/signoff.csv, after a change that moves the main figures.
SIGNOFF_ARGS ?=
SIGNOFF_STEPS := \
	"$(SIGNOFF) run signoff/frt.toml --out build/signoff/frt $(SIGNOFF_ARGS)" \
	"$(MAKE) --no-print-directory scan_shift" \
	"$(MAKE) --no-print-directory scan_shift_bad_input" \
	"$(MAKE) --no-print-directory xcheck" \
	"$(MAKE) --no-print-directory xcheck_bad_input" \
	"$(MAKE) --no-print-directory two_ends" \
	"$(MAKE) --no-print-directory two_ends_bad_input" \
	"$(MAKE) --no-print-directory xcheck_gates" \
	"$(MAKE) --no-print-directory targets" \
	"$(MAKE) --no-print-directory targets_bad_input" \
	"$(MAKE) --no-print-directory views_check" \
	"$(MAKE) --no-print-directory views_check_bad_input" \
	"$(MAKE) --no-print-directory m4_spacing" \
	"$(MAKE) --no-print-directory m4_spacing_bad_input"

# The steps share no files, so they run side by side, each into a log of its own that is printed in order.
SIGNOFF_LOGS := build/signoff/steps

signoff: $(BUILD_DIR)/final/frt.odb gds views
	@rm -rf $(SIGNOFF_LOGS); mkdir -p $(SIGNOFF_LOGS); \
	index=0; \
	for step in $(SIGNOFF_STEPS); do \
	  index=$$((index + 1)); \
	  echo "$$step" > $(SIGNOFF_LOGS)/$$index.step; \
	  ( bash -c "$$step" > $(SIGNOFF_LOGS)/$$index.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/$$index.code ) & \
	done; \
	wait; \
	passed=0; failed=0; \
	for number in $$(seq 1 $$index); do \
	  step=$$(cat $(SIGNOFF_LOGS)/$$number.step); \
	  echo "== $$step"; \
	  cat $(SIGNOFF_LOGS)/$$number.log; \
	  if [ "$$(cat $(SIGNOFF_LOGS)/$$number.code 2>/dev/null)" = 0 ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

include checks/scan.mk
include checks/drc.mk
include checks/targets.mk
include flow/views.mk

# PROTOCOL MODELS
# Murphi models of the link rules, run outside CI; rumur comes from Debian's package of that name.
include model/Makefile.model

# LOOP BENCH
# Two far-die models back to back through delay lines, for the link rules at long loops (make loop).
include tb/loop.mk

# TWO-END BENCH
# Two instances of the block linked back to back, for start-ups and restarts with both ends in request.
include tb/two_ends.mk

clean:
	rm -rf $(BUILD_DIR)
