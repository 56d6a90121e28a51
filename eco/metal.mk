# MERGE-OFF REVISION
# Made in metal on the 1.0 GHz grade's spare-cell base. Its RTL and bench changes are patches on
# copies of rtl/ and tb/, beside those of the snoop-priority revision.
METAL_DIR = $(BUILD)/metal
METAL_PATCH = eco/merge_off.patch
METAL_BENCH_PATCH = eco/merge_off_bench.patch
METAL_RTL = $(RTL:rtl/%=$(METAL_DIR)/rtl/%)
METAL_TB = $(METAL_DIR)/tb/langur_d2h_model.sv $(METAL_DIR)/tb/langur_d2h_tb.sv

.PHONY: metal-rtl metal-tb metal-synth bench-metal

# PATCHED RTL
$(BUILD)/stamps/metal-rtl: $(RTL) $(METAL_PATCH) FORCE
	$(call stamp,patch $(METAL_PATCH))

$(METAL_RTL) &: $(BUILD)/stamps/metal-rtl
	rm -rf $(METAL_DIR)/rtl
	mkdir -p $(METAL_DIR)
	cp -r rtl $(METAL_DIR)/rtl
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(METAL_DIR) < $(METAL_PATCH)

metal-rtl: $(METAL_RTL)

# PATCHED BENCH
$(BUILD)/stamps/metal-tb: $(ECO_TB_SOURCES) $(METAL_BENCH_PATCH) FORCE
	$(call stamp,patch $(METAL_BENCH_PATCH))

$(METAL_TB) &: $(BUILD)/stamps/metal-tb
	rm -rf $(METAL_DIR)/tb
	mkdir -p $(METAL_DIR)
	cp -r tb $(METAL_DIR)/tb
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(METAL_DIR) < $(METAL_BENCH_PATCH)

metal-tb: $(METAL_TB)

# REFERENCE NETLIST
# The patched RTL synthesized by the base's own script and constraints. The spare cells take its
# changed cones, and equivalence is proved against it.
METAL_SYNTH_DIR = $(METAL_DIR)/synth
METAL_NETLIST = $(METAL_SYNTH_DIR)/$(TOP).v
METAL_SYNTH_COMMAND = $(SYNTH) tools/synth.tcl $(METAL_SYNTH_DIR) $(SDC_DIR)/func.sdc $(METAL_RTL)

$(BUILD)/stamps/metal-synth: $(METAL_RTL) tools/synth.tcl $(SDC_FILES) /opt/signoff/sdc.tcl FORCE
	$(call stamp,$(METAL_SYNTH_COMMAND))

$(METAL_NETLIST): $(BUILD)/stamps/metal-synth
	@mkdir -p $(METAL_SYNTH_DIR)
	$(METAL_SYNTH_COMMAND) > $(METAL_SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(METAL_SYNTH_DIR)/synth.log; exit 1; }
	@cat $(METAL_SYNTH_DIR)/cell_counts.txt

metal-synth: $(METAL_NETLIST)

# REVISION'S BENCH IN CI
# The grade's CI runs its bench target, which takes the revision's lock, design and bench checks along.
METAL_CI_CHECKS ?= lock,design,bench

bench-metal: metal-rtl metal-tb
	$(SIGNOFF) run signoff/$(GRADE_NAME)_metal.toml --only $(METAL_CI_CHECKS) --out $(BUILD)/signoff/metal_bench_ci

bench: bench-metal
