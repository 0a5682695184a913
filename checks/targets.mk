# PROJECT TARGETS ON THE FINAL LAYOUT
# The database is never a prerequisite, because a stage rule would then rebuild it. Its presence is tested instead.
ODB ?= $(BUILD_DIR)/final/frt.odb
TARGETS_DIR ?= build/checks/targets
TARGETS_SPEF := $(TARGETS_DIR)/frt.spef
TARGETS_PARASITICS ?= $(TARGETS_SPEF)
TARGETS_THREADS := 4
TARGETS_TIMEOUT ?= 3600
TARGETS_CASE_FILE := tests/cases/target_misses.tcl

.PHONY: targets lane_report targets_bad_input

targets_session = TARGETS_ODB=$(ODB) TARGETS_DIR=$(1) TARGETS_PARASITICS=$(2) THREADS=$(TARGETS_THREADS) \
	timeout $(TARGETS_TIMEOUT) $(OPENROAD) -exit -no_init -threads $(TARGETS_THREADS)

area_targets_verdicts := slvt_share utilisation outline
clock_targets_verdicts := core_clk_insertion host_clk_insertion rx_clk0_insertion rx_clk1_insertion \
	core_clk_skew host_clk_skew rx_clk0_lane_spread rx_clk0_module_spread rx_clk1_lane_spread rx_clk1_module_spread
lane_report_verdicts := lane_spread lane_receive_slack lane_transmit_slack

# One session of checks/SCRIPT.tcl at CORNER. A step fails on a non-zero exit, a time-out or a verdict missing
# from its log, and the recipe goes on so that every figure is printed.
define target_step
log=$(TARGETS_DIR)/$(1)_$(2).log; code=0; missing=0; \
TARGETS_CORNER=$(2) $(call targets_session,$(TARGETS_DIR),$(TARGETS_PARASITICS)) checks/$(1).tcl > $$log 2>&1 || code=$$?; \
grep -E '^(PASS|FAIL) ' $$log || true; \
for name in $($(1)_verdicts); do \
  grep -qE "^(PASS|FAIL) $$name " $$log || { echo "no verdict $$name in $$log"; missing=1; }; \
done; \
if [ $$code -ne 0 ] || [ $$missing -ne 0 ]; then \
  echo "FAILED checks/$(1).tcl $(2) (exit $$code), see $$log"; failed=$$((failed + 1)); \
fi;
endef

# The SPEF is extracted again whenever the database differs in path, date or size from the one it came from.
define target_inputs
test -f $(ODB) || { echo "no database $(ODB)"; exit 1; }; \
mkdir -p $(TARGETS_DIR); \
source="$(ODB) $$(stat -c '%Y %s' $(ODB))"; \
if [ "$(TARGETS_PARASITICS)" = "$(TARGETS_SPEF)" ] && [ "$$(cat $(TARGETS_SPEF).source 2>/dev/null)" != "$$source" ]; then \
  rm -f $(TARGETS_SPEF) $(TARGETS_SPEF).source; \
  $(call targets_session,$(TARGETS_DIR),none) checks/extract_spef.tcl > $(TARGETS_DIR)/extract_spef.log 2>&1 \
    || { echo "extraction failed, see $(TARGETS_DIR)/extract_spef.log"; exit 1; }; \
  echo "$$source" > $(TARGETS_SPEF).source; \
fi;
endef

# The hand-off report must hold all 32 lanes at each corner.
define lane_rows
for corner in slow fast; do \
  rows=$$(grep -cE ' (PASS|FAIL)$$' $(TARGETS_DIR)/lane_report_$$corner.txt 2>/dev/null || true); \
  [ "$$rows" = 32 ] || { echo "lane_report_$$corner.txt holds $${rows:-no} lanes, not 32"; failed=$$((failed + 1)); }; \
done;
endef

targets:
	@$(target_inputs) failed=0; \
	$(call target_step,area_targets,slow) \
	$(call target_step,clock_targets,slow) \
	$(call target_step,clock_targets,fast) \
	$(call target_step,lane_report,slow) \
	$(call target_step,lane_report,fast) \
	$(lane_rows) \
	echo "project targets on $(ODB): $$failed failed steps"; \
	test $$failed -eq 0

lane_report:
	@$(target_inputs) failed=0; \
	$(call target_step,lane_report,slow) \
	$(call target_step,lane_report,fast) \
	$(lane_rows) \
	test $$failed -eq 0

# The planted case must make each session fail through its verdicts and not by a crash, and every miss that the
# case names must be reported. Wires are estimated here, since the case edits nets that no SPEF describes.
TARGETS_BAD_DIR := $(TARGETS_DIR)/bad_input

targets_bad_input:
	@test -f $(ODB) || { echo "no database $(ODB)"; exit 1; }
	@mkdir -p $(TARGETS_BAD_DIR)
	@for step in area_targets clock_targets lane_report; do \
	  log=$(TARGETS_BAD_DIR)/$$step.log; \
	  if TARGETS_CASE=$(TARGETS_CASE_FILE) TARGETS_CORNER=slow $(call targets_session,$(TARGETS_BAD_DIR),placement) \
	      checks/$$step.tcl > $$log 2>&1; then \
	    echo "checks/$$step.tcl passed a design with planted misses"; exit 1; fi; \
	  grep -qE '^Error: .* checks failed$$' $$log || { echo "checks/$$step.tcl ended without its verdict, see $$log"; exit 1; }; \
	done
	@for miss in $$(grep -o 'expect: .*' $(TARGETS_CASE_FILE) | cut -d' ' -f2-); do \
	  grep -qh "^FAIL $$miss " $(TARGETS_BAD_DIR)/*.log || { echo "missed: $$miss"; exit 1; }; done
	@grep -h '^FAIL' $(TARGETS_BAD_DIR)/*.log
	@echo "the target checks failed on the planted misses, as they must"
