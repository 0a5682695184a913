VERILATOR ?= verilator
TWO_ENDS_BUILD ?= build/two_ends
TWO_ENDS_THREADS ?= 2
TWO_ENDS_ARGS ?=
TWO_ENDS_SEED ?= 1
TWO_ENDS_TIMEOUT ?= 600
TWO_ENDS_TESTS ?= startup restart
TWO_ENDS_BENCH := tb/frt_report.sv tb/frt_codec.sv tb/two_ends_tb.sv
TWO_ENDS_MODELS := tb/models/fakeram_256x128.v tb/models/fakeregfile_64x64.v tb/models/fakeregfile_128x64.v
# The clock gate of the RTL is the kit cell, simulated by the platform's own model.
TWO_ENDS_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: two_ends two_ends_bad_input

# Verilator build of the bench on the RTL files given: $(1) sources, $(2) folder
define two_ends_build
	@test -s $(TWO_ENDS_CELLS) || { echo "no cell models at $(TWO_ENDS_CELLS): is FLOW_HOME set?"; exit 1; }
	mkdir -p $(2)
	$(VERILATOR) --binary --timing --timescale 1ns/1fs -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	    -j $(TWO_ENDS_THREADS) --Mdir $(2)/obj --top-module two_ends_tb -o two_ends \
	    $(1) $(TWO_ENDS_BENCH) $(TWO_ENDS_MODELS) $(TWO_ENDS_CELLS) \
	    > $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; exit 1; }
endef

# Each test runs its twelve trials in one simulation: $(1) folder with the build, $(2) extra plusargs
define two_ends_run
	@failed=0; \
	for test in $(TWO_ENDS_TESTS); do \
	    log=$(1)/$$test.log; start=$$(date +%s); \
	    timeout $(TWO_ENDS_TIMEOUT) $(1)/obj/two_ends +test=$$test +seed=$(TWO_ENDS_SEED) \
	        +verilator+rand+reset+2 +verilator+seed+$(TWO_ENDS_SEED) $(2) > $$log 2>&1 || true; \
	    if grep -q "^TWO_ENDS PASS $$test" $$log && ! grep -q "BENCH FAIL" $$log; then \
	        echo "PASS $$test ($$(( $$(date +%s) - start )) s)"; \
	    else \
	        echo "FAIL $$test: $$(grep -m1 'BENCH FAIL' $$log || echo no result line)"; \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "$$failed of $(words $(TWO_ENDS_TESTS)) two-end tests failed"; \
	test $$failed -eq 0
endef

$(TWO_ENDS_BUILD)/obj/two_ends: $(RTL_FILES) $(TWO_ENDS_BENCH) $(TWO_ENDS_MODELS) tb/two_ends.mk
	$(call two_ends_build,$(RTL_FILES),$(TWO_ENDS_BUILD))

two_ends: $(TWO_ENDS_BUILD)/obj/two_ends
	$(call two_ends_run,$(TWO_ENDS_BUILD),$(TWO_ENDS_ARGS))

# BAD INPUT
# A copy of replay_ctrl whose request state sends no empty slots, as before the mend, so that two ends that both
# request with a module unframed wait for each other for ever. Both tests must fail on it, and every failed trial
# with both ends in request. The error limit lets a run go on past its first failure, so that it counts the trials.
TWO_ENDS_OLD := $(TWO_ENDS_BUILD)/before_mend

$(TWO_ENDS_OLD)/rtl/replay_ctrl.sv: $(RTL_FILES) tb/two_ends.mk
	rm -rf $(TWO_ENDS_OLD)/rtl
	mkdir -p $(TWO_ENDS_OLD)
	cp -r rtl $(TWO_ENDS_OLD)/rtl
	sed 's/((link_state == LINK_REQUEST) | (link_state == LINK_ANSWER)) & (state_slots/(link_state == LINK_ANSWER) \& (state_slots/' \
	    rtl/replay_ctrl.sv > $@
	! cmp -s rtl/replay_ctrl.sv $@

$(TWO_ENDS_OLD)/obj/two_ends: $(TWO_ENDS_OLD)/rtl/replay_ctrl.sv $(TWO_ENDS_BENCH) $(TWO_ENDS_MODELS) tb/two_ends.mk
	$(call two_ends_build,$(patsubst rtl/%,$(TWO_ENDS_OLD)/rtl/%,$(RTL_FILES)),$(TWO_ENDS_OLD))

.PHONY: two_ends_before_mend
two_ends_before_mend: $(TWO_ENDS_OLD)/obj/two_ends
	$(call two_ends_run,$(TWO_ENDS_OLD),+verilator+error+limit+100 $(TWO_ENDS_ARGS))

two_ends_bad_input: $(TWO_ENDS_OLD)/obj/two_ends
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) two_ends_before_mend \
	    > $(TWO_ENDS_OLD)/bad_input.log 2>&1; then \
	    echo "two_ends passed a request state without empty slots"; exit 1; fi
	@cat $(TWO_ENDS_OLD)/bad_input.log
	@for test in $(TWO_ENDS_TESTS); do \
	    log=$(TWO_ENDS_OLD)/$$test.log; \
	    grep -q "^TWO_ENDS FAIL $$test" $$log || { echo "$$test: no result line"; exit 1; }; \
	    stuck=$$(grep -c '^BENCH FAIL link not up within .* (A in request, B in request)' $$log); \
	    test "$$stuck" -gt 0 && test "$$(grep -c '^BENCH FAIL' $$log)" -eq "$$stuck" \
	        || { echo "$$test: a trial failed otherwise than with both ends in request"; exit 1; }; \
	    echo "$$test: $$(grep '^TWO_ENDS' $$log), $$stuck with both ends in request"; \
	done
	@echo "two_ends failed on the request state without empty slots, as it must"
