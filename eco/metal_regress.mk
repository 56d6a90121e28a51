# GRANT TRACE WITH MERGE_OFF AT 0
# The base bench's random and workload runs never set bit 8, so on both final netlists their traces
# must be equal in every cycle.
METAL_REGRESS_DIR = $(METAL_DIR)/regress
METAL_REGRESS_RUNS = random:1-$(REGRESS_NETLIST_SEEDS) workload:1-$(REGRESS_NETLIST_WORKLOAD_SEEDS)

.PHONY: metal-regress
metal-regress: $(REGRESS_CELLS) $(PNR_DIR)/final.v $(METAL_PNR_DIR)/final.v
	@mkdir -p $(METAL_REGRESS_DIR)
	@for revision in base merge_off; do \
	  netlist=$$([ $$revision = base ] && echo $(PNR_DIR)/final.v || echo $(METAL_PNR_DIR)/final.v); \
	  printf '%s\n' $(abspath $(REGRESS_CELLS) $(REGRESS_MACROS)) $$(realpath $$netlist) \
	    $(abspath tb/langur_d2h_model.sv tb/langur_d2h_tb.sv tb/trace_dump.sv) > $(METAL_REGRESS_DIR)/netlist_$$revision.f; \
	done
	SIM=$(SIM) python3 scripts/grant_regress.py --out $(METAL_REGRESS_DIR) --jobs $(REGRESS_JOBS) \
	  --timeout $(REGRESS_TIMEOUT) --inputs $(PNR_DIR)/final.v $(METAL_PNR_DIR)/final.v \
	  --netlist base=$(METAL_REGRESS_DIR)/netlist_base.f --netlist merge_off=$(METAL_REGRESS_DIR)/netlist_merge_off.f \
	  --netlist-runs $(METAL_REGRESS_RUNS); status=$$?; \
	python3 scripts/grant_trace_compare.py $(METAL_REGRESS_DIR)/netlist_base $(METAL_REGRESS_DIR)/netlist_merge_off \
	  $(METAL_REGRESS_RUNS) --held --out $(METAL_REGRESS_DIR)/compare.txt || status=1; exit $$status
