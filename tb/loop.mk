VERILATOR ?= verilator
LOOP_BUILD ?= build/loop
LOOP_THREADS ?= 4
LOOP_ARGS ?=
LOOP_TIMEOUT ?= 600
LOOP_SOURCES := tb/frt_report.sv tb/frt_codec.sv tb/far_die.sv tb/far_loop_tb.sv

# Loops of 8 and 32 slots and the longest the 64-flit window allows (63), each with loss bursts one way and then
# the other and with core resets of either end and of both, then the three cases that livelocked the run-based rules.
LOOP_TESTS ?= rt8_loss rt8_reset rt32_loss rt32_reset rtmax_loss rtmax_reset reset_then_loss core_reset_25 rt12_loss30

.PHONY: loop loop_bad_input

$(LOOP_BUILD)/obj/loop: $(LOOP_SOURCES) tb/loop.mk
	mkdir -p $(LOOP_BUILD)
	$(VERILATOR) --binary --timing --timescale 1ns/1fs -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	    -j $(LOOP_THREADS) --Mdir $(LOOP_BUILD)/obj --top-module far_loop_tb -o loop $(LOOP_SOURCES) \
	    > $(LOOP_BUILD)/build.log 2>&1 || { tail -20 $(LOOP_BUILD)/build.log; exit 1; }

loop: $(LOOP_BUILD)/obj/loop
	@failed=0; \
	for test in $(LOOP_TESTS); do \
	    timeout $(LOOP_TIMEOUT) $(LOOP_BUILD)/obj/loop +test=$$test $(LOOP_ARGS) > $(LOOP_BUILD)/$$test.log 2>&1 || true; \
	    if grep -q "^LOOP PASS $$test" $(LOOP_BUILD)/$$test.log && ! grep -q "BENCH FAIL" $(LOOP_BUILD)/$$test.log; then \
	        echo "PASS $$test"; \
	    else \
	        echo "FAIL $$test: $$(grep -m1 'BENCH FAIL' $(LOOP_BUILD)/$$test.log || echo no result line)"; \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "$$failed of $(words $(LOOP_TESTS)) loop tests failed"; \
	test $$failed -eq 0

# The far die answers a request once and goes up, as the run-based rules did, so the loop tests must fail.
loop_bad_input: $(LOOP_BUILD)/obj/loop
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) loop LOOP_ARGS=+answer_once LOOP_BUILD=$(LOOP_BUILD) \
	    > $(LOOP_BUILD)/bad_input.log 2>&1; then \
	    echo "loop passed with a far die that answers once"; exit 1; fi
	@cat $(LOOP_BUILD)/bad_input.log
	@grep -q '^FAIL' $(LOOP_BUILD)/bad_input.log
	@echo "loop failed with a far die that answers once, as it must"
