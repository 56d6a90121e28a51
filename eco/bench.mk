# PATCHED BENCH
# The revision's model and testbench are a patch on a copy of tb/, built beside the patched RTL. The
# base bench stays as it is, because its model has no snoop priority.
ECO_BENCH_PATCH = eco/snoop_priority_bench.patch
ECO_TB_SOURCES = $(sort $(shell find tb -type f))
ECO_TB = $(ECO_DIR)/tb/langur_d2h_model.sv $(ECO_DIR)/tb/langur_d2h_tb.sv

.PHONY: eco-tb

$(BUILD)/stamps/eco-tb: $(ECO_TB_SOURCES) $(ECO_BENCH_PATCH) FORCE
	$(call stamp,patch $(ECO_BENCH_PATCH))

$(ECO_TB) &: $(BUILD)/stamps/eco-tb
	rm -rf $(ECO_DIR)/tb
	mkdir -p $(ECO_DIR)
	cp -r tb $(ECO_DIR)/tb
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_DIR) < $(ECO_BENCH_PATCH)

eco-tb: $(ECO_TB)

# The revision's sign-off runs its bench from the patched copy
SIGNOFF_BUILD += eco-tb

# SNOOP-PRIORITY UNIT TEST
# The level alone, at the planned window depth and at 32, where every 5-bit entry value names an entry.
# ECO_UNIT_MODULE and ECO_UNIT_DIR can point the bench at another copy of the module.
ECO_UNIT_DIR = $(ECO_DIR)/unit
ECO_UNIT_MODULE = $(ECO_DIR)/rtl/snoop_priority.sv
ECO_UNIT_BENCH = eco/unit/snoop_priority_tb.sv
ECO_UNIT_DEPTHS = 19 32

.PHONY: eco-unit eco-unit-mutants

eco-unit: $(ECO_RTL)
	@mkdir -p $(ECO_UNIT_DIR)
	@status=0; for depth in $(ECO_UNIT_DEPTHS); do \
	  name=snoop_priority_$$depth; \
	  rm -rf $(ECO_UNIT_DIR)/$$name; \
	  verilator $(VERILATOR_FLAGS) --top-module snoop_priority_tb -GD=$$depth -Mdir $(ECO_UNIT_DIR)/$$name \
	    -o bench $(ECO_UNIT_MODULE) $(ECO_UNIT_BENCH) > $(ECO_UNIT_DIR)/$$name.build.log 2>&1 \
	    || { echo "$$name: build failed, see $(ECO_UNIT_DIR)/$$name.build.log"; status=1; continue; }; \
	  if $(ECO_UNIT_DIR)/$$name/bench > $(ECO_UNIT_DIR)/$$name.log 2>&1 && grep -q PASSED $(ECO_UNIT_DIR)/$$name.log; \
	  then echo "$$name: passed"; \
	  else echo "$$name: FAILED, see $(ECO_UNIT_DIR)/$$name.log"; status=1; fi; \
	done; exit $$status

# Each mutant of the module must fail the unit bench
eco-unit-mutants: $(ECO_RTL)
	eco/unit/mutants.sh $(ECO_DIR)/rtl/snoop_priority.sv $(ECO_DIR)/unit_mutants

# CI runs the unit bench beside the revision's system bench
ci: eco-unit
