# SNOOP-PRIORITY TRIAL
# The base RTL and a patched copy of it are synthesized alike, one after the other, and the trial
# fails when the patch adds more standard cells than the revision may.
ECO_DIR = $(BUILD)/eco
ECO_PATCH = eco/snoop_priority.patch
ECO_RTL = $(patsubst $(ECO_DIR)/rtl/grant_arbiter.sv,$(ECO_DIR)/rtl/snoop_priority.sv $(ECO_DIR)/rtl/grant_arbiter.sv,$(RTL:rtl/%=$(ECO_DIR)/rtl/%))
ECO_BASE = $(ECO_DIR)/synth_base
ECO_PATCHED = $(ECO_DIR)/synth_patched
ECO_CELL_LIMIT ?= 240
ECO_SYNTH_INPUTS = tools/synth.tcl $(SDC_FILES) /opt/signoff/sdc.tcl

.PHONY: eco-rtl eco-trial

# PATCHED COPY
$(BUILD)/stamps/eco-rtl: $(RTL) $(ECO_PATCH) FORCE
	$(call stamp,patch $(ECO_PATCH))

$(ECO_RTL) &: $(BUILD)/stamps/eco-rtl
	rm -rf $(ECO_DIR)/rtl
	mkdir -p $(ECO_DIR)
	cp -r rtl $(ECO_DIR)/rtl
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_DIR) < $(ECO_PATCH)

eco-rtl: $(ECO_RTL)

# SYNTHESIS OF BOTH
# The patched run waits for the base run, so that the two never share the machine.
$(BUILD)/stamps/eco-synth-base: $(RTL) $(ECO_SYNTH_INPUTS) FORCE
	$(call stamp,$(SYNTH) base)

$(BUILD)/stamps/eco-synth-patched: $(ECO_RTL) $(ECO_SYNTH_INPUTS) FORCE
	$(call stamp,$(SYNTH) patched)

$(ECO_BASE)/cell_counts.txt: $(BUILD)/stamps/eco-synth-base
	@mkdir -p $(@D)
	$(SYNTH) tools/synth.tcl $(@D) $(SDC_DIR)/func.sdc $(RTL) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }

$(ECO_PATCHED)/cell_counts.txt: $(BUILD)/stamps/eco-synth-patched | $(ECO_BASE)/cell_counts.txt
	@mkdir -p $(@D)
	$(SYNTH) tools/synth.tcl $(@D) $(SDC_DIR)/func.sdc $(ECO_RTL) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }

# TRIAL COUNT
# Rows are matched by their label, and a row missing from either report fails the trial.
ECO_ROWS = standard cells less buffers and ties|standard cells|flip-flops|buffers

eco-trial: $(ECO_BASE)/cell_counts.txt $(ECO_PATCHED)/cell_counts.txt
	@awk -v rows='$(ECO_ROWS)' -v limit=$(ECO_CELL_LIMIT) ' \
	  FNR == 1 { run++ } \
	  { label = $$0; sub(/ +[0-9.]+( +[0-9.]+%| um2)?$$/, "", label); count[run, label] = $$(NF) } \
	  END { \
	    n = split(rows, row, "|"); \
	    printf "%-40s %8s %8s %8s\n", "cells", "base", "patched", "added"; \
	    for (i = 1; i <= n; i++) { \
	      if (!((1, row[i]) in count) || !((2, row[i]) in count)) { print "missing row: " row[i]; exit 1 } \
	      printf "%-40s %8d %8d %+8d\n", row[i], count[1, row[i]], count[2, row[i]], count[2, row[i]] - count[1, row[i]] \
	    } \
	    added = count[2, "standard cells"] - count[1, "standard cells"]; \
	    if (added > limit) { printf "the patch adds %d standard cells, over the limit of %d\n", added, limit; exit 1 } \
	    printf "the patch adds %d standard cells, within the limit of %d\n", added, limit \
	  }' $^ > $(ECO_DIR)/trial.txt; status=$$?; cat $(ECO_DIR)/trial.txt; exit $$status

include eco/bench.mk
include eco/layout.mk

# REVISION'S BENCH IN CI
# The revision's lock, design and bench checks on its patched RTL and bench
ECO_CI_CHECKS ?= lock,design,bench

.PHONY: bench-eco check-shift-eco
bench-eco: eco-rtl eco-tb
	$(SIGNOFF) run signoff/$(GRADE_NAME)_eco.toml --only $(ECO_CI_CHECKS) --out $(BUILD)/signoff/eco_bench_ci

# The shift check on the patched RTL
check-shift-eco: eco-rtl
	$(MAKE) check-shift-rtl SHIFT_RTL="$(ECO_RTL)" SHIFT_NAME=eco_rtl

# The 1.0 GHz grade's merge-off revision
ifeq ($(GRADE),1ghz)
include eco/metal.mk
endif
