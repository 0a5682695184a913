GDS ?= build/frt/final/frt.gds
CHECKS_BUILD ?= build/checks
PYTHON_EXE ?= python3

.PHONY: m4_spacing m4_spacing_bad_input

# M4 LINE ENDS OF THE BLOCK'S OWN WIRING
# Stands in for the command's rule M4.S.2, whose markers lie inside the kit's macro abstracts: the block's M4 wiring
# against itself and against the macros' M4 pins, with pairs inside one macro abstract left out.
m4_spacing:
	mkdir -p $(CHECKS_BUILD)/drc
	$(PYTHON_EXE) checks/m4_spacing.py $(GDS) $(CHECKS_BUILD)/drc/m4_spacing.txt

# A stub 30 nm from a macro pin must fail the check.
m4_spacing_bad_input:
	mkdir -p $(CHECKS_BUILD)/drc/bad
	if $(PYTHON_EXE) checks/m4_spacing.py $(GDS) $(CHECKS_BUILD)/drc/bad/m4_spacing.txt --plant \
	    > $(CHECKS_BUILD)/drc/bad/m4_spacing.log 2>&1; then \
	    echo "m4_spacing passed a wire 30 nm from a macro pin"; exit 1; fi
	grep -E '^m4_spacing: planted' $(CHECKS_BUILD)/drc/bad/m4_spacing.log
	grep -E '^m4_spacing: [1-9][0-9]* markers at the planted stub' $(CHECKS_BUILD)/drc/bad/m4_spacing.log
	grep -E '^m4_spacing: FAIL [0-9]+ line-end spacings' $(CHECKS_BUILD)/drc/bad/m4_spacing.log
	@echo "m4_spacing failed on the planted stub, as it must"
