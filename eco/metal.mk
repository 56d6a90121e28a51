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

bench: bench-metal check-shift-metal

# The shift check on the patched RTL
.PHONY: check-shift-metal
check-shift-metal: metal-rtl
	$(MAKE) check-shift-rtl SHIFT_RTL="$(METAL_RTL)" SHIFT_NAME=metal_rtl

# PATCH
# The cuts and cones that make the routed base compute the reference netlist's functions
METAL_MAP_DIR = $(METAL_DIR)/map
METAL_MAP_COMMAND = python3 eco/metal_map.py $(PNR_DIR)/final.v $(METAL_NETLIST) --spares $(PNR_DIR)/spare_cells.txt \
  --out $(METAL_MAP_DIR)

$(BUILD)/stamps/metal-map: eco/metal_map.py eco/netlists.py $(PNR_DIR)/final.v $(METAL_NETLIST) \
  $(PNR_DIR)/spare_cells.txt FORCE
	$(call stamp,$(METAL_MAP_COMMAND))

$(METAL_MAP_DIR)/patch.v $(METAL_MAP_DIR)/cuts.tsv &: $(BUILD)/stamps/metal-map
	$(METAL_MAP_COMMAND)

# The patch is synthesized onto the masters that the spare list offers, flops aside.
METAL_MASTERS = $(METAL_MAP_DIR)/spare_masters.txt
METAL_PATCH_SYNTH = $(SYNTH) tools/eco_spare_synth.tcl $(METAL_MAP_DIR)/synth merge_off_patch $(METAL_MASTERS) \
  $(METAL_MAP_DIR)/patch.v

$(METAL_MASTERS): $(PNR_DIR)/spare_cells.txt
	@mkdir -p $(@D)
	awk '$$1 == "spare" && $$3 !~ /^SDF/ { print $$3 }' $< | sort -u > $@

$(BUILD)/stamps/metal-patch: tools/eco_spare_synth.tcl $(METAL_MAP_DIR)/patch.v $(METAL_MASTERS) FORCE
	$(call stamp,$(METAL_PATCH_SYNTH))

$(METAL_MAP_DIR)/synth/merge_off_patch.v: $(BUILD)/stamps/metal-patch
	@mkdir -p $(@D)
	$(METAL_PATCH_SYNTH) > $(METAL_MAP_DIR)/synth.log 2>&1 || { tail -30 $(METAL_MAP_DIR)/synth.log; exit 1; }
	@cat $(METAL_MAP_DIR)/synth/cell_usage.txt

# EDITS
# Each patch gate on the nearest free spare of its master, and the new register on the spare flop
# nearest a leaf of the write clock gate
METAL_EDITS_DIR = $(METAL_DIR)/edits
METAL_EDITS_COMMAND = python3 eco/metal_edits.py $(PNR_DIR)/final.v $(PNR_DIR)/final.def \
  $(METAL_MAP_DIR)/synth/merge_off_patch.v $(METAL_MAP_DIR)/cuts.tsv --spares $(PNR_DIR)/spare_cells.txt \
  --chains $(PNR_DIR)/scan_chains.txt --out $(METAL_EDITS_DIR)

$(BUILD)/stamps/metal-edits: eco/metal_edits.py eco/netlists.py $(PNR_DIR)/final.v $(PNR_DIR)/final.def \
  $(METAL_MAP_DIR)/synth/merge_off_patch.v $(METAL_MAP_DIR)/cuts.tsv $(PNR_DIR)/scan_chains.txt FORCE
	$(call stamp,$(METAL_EDITS_COMMAND))

$(METAL_EDITS_DIR)/edits.tcl: $(BUILD)/stamps/metal-edits
	$(METAL_EDITS_COMMAND)

# LAYOUT
# The routed base with the edits, only the touched nets routed again, and the base's fill kept
METAL_PNR_DIR = $(METAL_DIR)/pnr
METAL_PNR_ENV = BASE_DIR=$(PNR_DIR) METAL_EDITS_DIR=$(METAL_EDITS_DIR) PNR_DIR=$(METAL_PNR_DIR) SDC=$(PNR_SDC) \
  PNR_OPTIONS=$(PNR_OPTIONS)$(if $(GRADE_SETTINGS), GRADE_SETTINGS=$(GRADE_SETTINGS))

define metal_stage
	@mkdir -p $(METAL_PNR_DIR)/logs $(METAL_PNR_DIR)/reports
	@echo "metal layout: $(2)"
	@$(METAL_PNR_ENV) $(3) $(PNR) -exit $(1) > $(METAL_PNR_DIR)/logs/$(2).log 2>&1 || \
	  { tail -n 30 $(METAL_PNR_DIR)/logs/$(2).log; echo "metal layout: $(2) failed, see $(METAL_PNR_DIR)/logs/$(2).log"; exit 1; }
endef

$(BUILD)/stamps/metal_route: eco/metal.tcl $(ECO_PNR_COMMON) $(PNR_DIR)/final.odb $(METAL_EDITS_DIR)/edits.tcl FORCE
	$(call stamp,$(METAL_PNR_ENV) $(PNR) -exit eco/metal.tcl)

$(METAL_PNR_DIR)/route.odb $(METAL_PNR_DIR)/spare_cells.txt $(METAL_PNR_DIR)/scan_chains.txt &: $(BUILD)/stamps/metal_route
	$(call metal_stage,eco/metal.tcl,route)
	@grep -E '^(metal|route):' $(METAL_PNR_DIR)/logs/route.log

$(BUILD)/stamps/metal_finish: flow/finish.tcl $(ECO_PNR_COMMON) $(METAL_PNR_DIR)/route.odb FORCE
	$(call stamp,$(METAL_PNR_ENV) FINISH_STAGE=route $(PNR) -exit flow/finish.tcl)

$(METAL_PNR_DIR)/final.odb $(METAL_PNR_DIR)/final.def $(METAL_PNR_DIR)/final.v $(METAL_PNR_DIR)/final_stream.txt &: \
  $(BUILD)/stamps/metal_finish
	$(call metal_stage,flow/finish.tcl,finish,FINISH_STAGE=route)

$(METAL_PNR_DIR)/final.gds: flow/gds.py $(METAL_PNR_DIR)/final.def $(METAL_PNR_DIR)/final_stream.txt
	@$(KLAYOUT) -zz -rd def_file=$(METAL_PNR_DIR)/final.def -rd inputs=$(METAL_PNR_DIR)/final_stream.txt \
	  -rd out=$@ -r flow/gds.py > $(METAL_PNR_DIR)/logs/gds.log 2>&1 || { tail -n 20 $(METAL_PNR_DIR)/logs/gds.log; rm -f $@; exit 1; }
	@tail -n 1 $(METAL_PNR_DIR)/logs/gds.log

.PHONY: metal-map metal-patch metal-edits metal-route metal-finish metal-gds metal-checks
metal-map: $(METAL_MAP_DIR)/patch.v
metal-patch: $(METAL_MAP_DIR)/synth/merge_off_patch.v
metal-edits: $(METAL_EDITS_DIR)/edits.tcl
metal-route: $(METAL_PNR_DIR)/route.odb
metal-finish: $(METAL_PNR_DIR)/final.odb
metal-gds: $(METAL_PNR_DIR)/final.gds

# OWN CHECKS ON THE REVISION
# As for the snoop-priority revision, with the revision's own spare list and chains, and the mask
# report against the base's GDS
METAL_CHECK_SPARES = $(METAL_PNR_DIR)/spare_cells.txt

metal-checks: $(METAL_PNR_DIR)/final.def $(METAL_PNR_DIR)/final.v $(METAL_PNR_DIR)/final.gds $(PNR_DIR)/final.gds \
  $(METAL_PNR_DIR)/scan_chains.txt scripts/check_floorplan.tcl
	@PNR_DIR=$(METAL_PNR_DIR) CHECK_DEF=$(METAL_PNR_DIR)/final.def CHECK_CHAINS=$(METAL_PNR_DIR)/scan_chains.txt \
	  CHECK_SPARES=$(METAL_CHECK_SPARES) $(OPENROAD) -no_init -exit \
	  scripts/check_floorplan.tcl > $(METAL_PNR_DIR)/logs/check_floorplan.log 2>&1; status=$$?; \
	  grep -E "^(pass|FAIL|floorplan check)" $(METAL_PNR_DIR)/logs/check_floorplan.log; \
	  grep -q "^floorplan check: 0 failures" $(METAL_PNR_DIR)/logs/check_floorplan.log && [ $$status -eq 0 ]
	$(MAKE) check-scan check-reset-netlist check-shift-netlist check-slvt CHECK_NETLIST=$(METAL_PNR_DIR)/final.v \
	  CHECK_CHAINS=$(METAL_PNR_DIR)/scan_chains.txt CHECK_SPARES=$(METAL_CHECK_SPARES)
	$(MAKE) check-shift-metal
	python3 eco/check_unchanged.py $(PNR_DIR)/final.def $(METAL_PNR_DIR)/final.def
	$(MAKE) mask-report MASK_BASE=$(PNR_DIR)/final.gds MASK_REVISION=$(METAL_PNR_DIR)/final.gds \
	  MASK_REPORT=$(METAL_PNR_DIR)/reports/mask_report.txt

SIGNOFF_BUILD += metal-tb metal-synth $(METAL_PNR_DIR)/final.gds metal-checks
SIGNOFF_CONFIGS += signoff/$(GRADE_NAME)_metal.toml

# HAND-OFF VIEWS
HANDOFF_METAL_DIR ?= $(BUILD)/handoff/metal
HANDOFF_METAL_SIGNOFF ?= $(SIGNOFF_OUT)_metal/report.json

.PHONY: handoff-metal handoff-check-metal
handoff-metal:
	$(MAKE) handoff HANDOFF_SOURCE=$(METAL_PNR_DIR) HANDOFF_DIR=$(HANDOFF_METAL_DIR) HANDOFF_SIGNOFF=$(HANDOFF_METAL_SIGNOFF)

handoff-check-metal:
	$(MAKE) handoff-check HANDOFF_SOURCE=$(METAL_PNR_DIR) HANDOFF_DIR=$(HANDOFF_METAL_DIR) HANDOFF_SIGNOFF=$(HANDOFF_METAL_SIGNOFF)
