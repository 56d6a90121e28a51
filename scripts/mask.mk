# MASK REPORT
# A metal-only revision may change M1 to M7 and V1 to V6 and no other layer. Both GDS files are read
# as they stand and never rebuilt, so a missing one fails.
MASK_BASE ?= build/1ghz/pnr/final.gds
MASK_REVISION ?= build/1ghz/metal/pnr/final.gds
MASK_REPORT ?= build/1ghz/metal/pnr/reports/mask_report.txt
MASK_PYTHON ?= python3
MASK_THREADS ?= 4
MASK_COMMAND = $(MASK_PYTHON) scripts/mask_report.py --threads $(MASK_THREADS)

.PHONY: mask-report mask-report-cases

mask-report:
	@mkdir -p $(dir $(MASK_REPORT))
	@$(MASK_COMMAND) $(MASK_BASE) $(MASK_REVISION) > $(MASK_REPORT) 2>&1; status=$$?; \
	  cat $(MASK_REPORT); exit $$status

# BAD INPUTS
# Copies of the base under CASES_DIR. One active shape moved by 1 nm must fail on that layer alone;
# one M3 wire moved by 1 nm must pass and still show on M3.
mask-report-cases:
	@$(MASK_PYTHON) tests/cases/mask_base_layer_changed.py $(MASK_BASE) $(CASES_DIR)/mask_base_layer_changed
	$(call expect_failure,mask_base_layer_changed,$(MASK_COMMAND) $(MASK_BASE) \
	  $(CASES_DIR)/mask_base_layer_changed/final.gds,^FAIL mask report: frozen layers differ: Active drawing$$)
	@$(MASK_PYTHON) tests/cases/mask_metal_moved.py $(MASK_BASE) $(CASES_DIR)/mask_metal_moved
	@$(MASK_COMMAND) $(MASK_BASE) $(CASES_DIR)/mask_metal_moved/final.gds > $(CASES_DIR)/mask_metal_moved.log 2>&1 || \
	  { echo "mask_metal_moved: the report failed a metal-only change, see $(CASES_DIR)/mask_metal_moved.log"; exit 1; }
	@grep -Eq '^mask report: metal and via layers changed: M3 drawing$$' $(CASES_DIR)/mask_metal_moved.log || \
	  { echo "mask_metal_moved: the report missed the moved M3 wire, see $(CASES_DIR)/mask_metal_moved.log"; exit 1; }
	@echo "mask_metal_moved: $$(grep -E '^pass +metal +M3 drawing' $(CASES_DIR)/mask_metal_moved.log)"
