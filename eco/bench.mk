# PATCHED BENCH
# The revision's model and testbench are a patch on a copy of tb/, built beside the patched RTL. The
# base bench stays as it is, because its model has no snoop priority.
ECO_BENCH_PATCH = eco/snoop_priority_bench.patch
ECO_TB_SOURCES = $(sort $(shell find tb -type f))
ECO_TB = $(ECO_DIR)/tb/langur_d2h_model.sv $(ECO_DIR)/tb/langur_d2h_tb.sv

.PHONY: eco-tb

build/stamps/eco-tb: $(ECO_TB_SOURCES) $(ECO_BENCH_PATCH) FORCE
	$(call stamp,patch $(ECO_BENCH_PATCH))

$(ECO_TB) &: build/stamps/eco-tb
	rm -rf $(ECO_DIR)/tb
	mkdir -p $(ECO_DIR)
	cp -r tb $(ECO_DIR)/tb
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_DIR) < $(ECO_BENCH_PATCH)

eco-tb: $(ECO_TB)

# The revision's sign-off runs its bench from the patched copy
SIGNOFF_BUILD += eco-tb
