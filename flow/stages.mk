# FLOORPLAN TO DETAILED PLACEMENT
PNR_DIR ?= $(BUILD)/pnr
PNR_NETLIST ?= $(SYNTH_NETLIST)
PNR_SDC ?= $(SDC_DIR)/func.sdc
PNR_COMMON := flow/settings.tcl flow/common.tcl $(SDC_FILES) $(PNR_OPTIONS) $(GRADE_SETTINGS)
PNR_ENV = NETLIST=$(PNR_NETLIST) SDC=$(PNR_SDC) PNR_DIR=$(PNR_DIR) PNR_OPTIONS=$(PNR_OPTIONS)$(if $(GRADE_SETTINGS), GRADE_SETTINGS=$(GRADE_SETTINGS))
OPENROAD ?= openroad

define pnr_stage
	@mkdir -p $(PNR_DIR)/logs
	@echo "layout: $(1)"
	@$(PNR_ENV) $(2) $(PNR) -exit flow/$(1).tcl > $(PNR_DIR)/logs/$(1).log 2>&1 || \
	  { tail -n 30 $(PNR_DIR)/logs/$(1).log; echo "layout: $(1) failed, see $(PNR_DIR)/logs/$(1).log"; exit 1; }
endef

# Each stage reads the database of the one before it; the first reads the synthesized netlist.
PNR_INPUT_floorplan := $(PNR_NETLIST) $(PIN_SOURCE)
PNR_INPUT_pdn := $(PNR_DIR)/floorplan.odb
PNR_INPUT_scan_swap := $(PNR_DIR)/pdn.odb
PNR_INPUT_place := $(PNR_DIR)/scan_swap.odb
PNR_INPUT_spares := $(PNR_DIR)/place.odb
PNR_INPUT_scan_stitch := $(PNR_DIR)/$(if $(SPARE_CELLS),spares,place).odb
PNR_INPUT_detail_place := $(PNR_DIR)/scan_stitch.odb
PNR_STAGES := floorplan pdn scan_swap place $(if $(SPARE_CELLS),spares) scan_stitch detail_place

define pnr_rules
$(BUILD)/stamps/pnr_$(1): flow/$(1).tcl $(PNR_COMMON) $(PNR_INPUT_$(1)) FORCE
	$$(call stamp,$(PNR_ENV) $(PNR) -exit flow/$(1).tcl)

$(PNR_DIR)/$(1).odb $(PNR_DIR)/$(1).def $(PNR_DIR)/$(1).v &: $(BUILD)/stamps/pnr_$(1)
	$$(call pnr_stage,$(1))
endef
$(foreach stage,$(PNR_STAGES),$(eval $(call pnr_rules,$(stage))))

ifneq ($(SPARE_CELLS),)
$(PNR_DIR)/spare_cells.txt: $(PNR_DIR)/spares.odb ;
endif

.PHONY: floorplan pdn scan-swap place spares scan-stitch detail-place layout-picture check-floorplan check-floorplan-final \
  check-floorplan-cases layout-ci
floorplan: $(PNR_DIR)/floorplan.odb
pdn: $(PNR_DIR)/pdn.odb
scan-swap: $(PNR_DIR)/scan_swap.odb
place: $(PNR_DIR)/place.odb
scan-stitch: $(PNR_DIR)/scan_stitch.odb
spares: $(PNR_DIR)/spares.odb
detail-place: $(PNR_DIR)/detail_place.odb

# PICTURE
layout-picture: $(PNR_DIR)/layout.png

$(PNR_DIR)/layout.png: flow/picture.tcl $(PNR_DIR)/detail_place.def
	@PNR_DIR=$(PNR_DIR) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl \
	  > $(PNR_DIR)/logs/picture.log 2>&1 || { tail -n 20 $(PNR_DIR)/logs/picture.log; exit 1; }

# FLOORPLAN AND SCAN CHECK
# Every case in tests/cases/floorplan_CHECK_*.tcl spoils the placed design in one way, and the
# check must then fail on CHECK. The chains are stitched twice, after placement and again after the
# clock tree, and a layout is checked with the chain file of its own stitch.
CHECK_STAGE ?= detail_place
CHECK_STAGE_CHAINS = $(PNR_DIR)/$(if $(filter detail_place,$(CHECK_STAGE)),scan_chains_place.txt,scan_chains.txt)

check-floorplan: $(PNR_DIR)/$(CHECK_STAGE).def scripts/check_floorplan.tcl
	@mkdir -p $(PNR_DIR)/logs
	@PNR_DIR=$(PNR_DIR) CHECK_DEF=$(PNR_DIR)/$(CHECK_STAGE).def CHECK_CHAINS=$(CHECK_STAGE_CHAINS) CHECK_SPARES=$(CHECK_SPARES) \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(PNR_DIR)/logs/check_floorplan_$(CHECK_STAGE).log 2>&1; status=$$?; \
	  grep -E "^(pass|FAIL|floorplan check)" $(PNR_DIR)/logs/check_floorplan_$(CHECK_STAGE).log; \
	  grep -q "^floorplan check: 0 failures" $(PNR_DIR)/logs/check_floorplan_$(CHECK_STAGE).log && [ $$status -eq 0 ]

# The final layout with its own chain file, and with a copy of that file in which one chain is a
# flop longer, which must fail
check-floorplan-final: $(PNR_DIR)/final.def $(PNR_DIR)/scan_chains.txt scripts/check_floorplan.tcl
	$(MAKE) check-floorplan CHECK_STAGE=final
	@mkdir -p $(CASES_DIR)
	@awk '$$1 == "chain" && $$2 == 4 { $$4 = $$4 + 1 } { print }' $(PNR_DIR)/scan_chains.txt \
	  > $(CASES_DIR)/scan_chains_spoiled.txt
	@if PNR_DIR=$(PNR_DIR) CHECK_DEF=$(PNR_DIR)/final.def CHECK_CHAINS=$(CASES_DIR)/scan_chains_spoiled.txt \
	  CHECK_SPARES=$(CHECK_SPARES) $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(CASES_DIR)/floorplan_spoiled_chains.log 2>&1; then \
	  echo "floorplan check passed a spoiled chain file"; exit 1; fi
	@grep -q "^FAIL scan: chain 4 .*records" $(CASES_DIR)/floorplan_spoiled_chains.log || \
	  { echo "floorplan check failed without the chain 4 record, see $(CASES_DIR)/floorplan_spoiled_chains.log"; exit 1; }
	@echo "spoiled chain file: $$(grep -m1 '^FAIL scan: chain 4' $(CASES_DIR)/floorplan_spoiled_chains.log)"

# The spares cases run only on a layout with spare cells.
FLOORPLAN_CASES = $(filter-out $(if $(CHECK_SPARES),,tests/cases/floorplan_spares_%),$(sort $(wildcard tests/cases/floorplan_*.tcl)))

check-floorplan-cases: $(PNR_DIR)/$(CHECK_STAGE).def scripts/check_floorplan.tcl
	@mkdir -p $(PNR_DIR)/logs
	@for case in $(FLOORPLAN_CASES); do \
	  name=$$(basename $$case .tcl); check=$$(echo $$name | cut -d_ -f2); \
	  log=$(PNR_DIR)/logs/case_$$name.log; \
	  if PNR_DIR=$(PNR_DIR) CHECK_DEF=$(PNR_DIR)/$(CHECK_STAGE).def CHECK_CHAINS=$(CHECK_STAGE_CHAINS) CHECK_CASE=$$case \
	    CHECK_SPARES=$(CHECK_SPARES) $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $$log 2>&1; then \
	    echo "$$case: the check passed a spoiled design"; exit 1; \
	  fi; \
	  grep -q "^FAIL $$check:" $$log || { echo "$$case: no failure of $$check, see $$log"; exit 1; }; \
	  echo "$$case: $$(grep -m1 "^FAIL $$check:" $$log)"; \
	done

# CI
# CI runs the flow on to the legal placement, since the macro keep-outs hold only once cells sit
# in rows, holds it to the floorplan and scan targets, and proves and judges its netlist and DEF.
CI_LAYOUT = layout-ci
CI_NETLIST = $(PNR_DIR)/detail_place.v
CI_DEF = $(PNR_DIR)/detail_place.def

layout-ci: check-floorplan check-floorplan-cases


# OVERRIDE STAGE RESERVE
# Worst setup slack of every path through the override stage, by endpoint group, against the
# 110 ps that the late change needs
loop-report: $(PNR_DIR)/detail_place.odb flow/loop_report.tcl
	@mkdir -p $(PNR_DIR)/logs
	@$(PNR_ENV) $(PNR) -exit flow/loop_report.tcl > $(PNR_DIR)/logs/loop_report.log 2>&1 || \
	  { tail -n 30 $(PNR_DIR)/logs/loop_report.log; exit 1; }
	@cat $(PNR_DIR)/reports/loop_slack.rpt

# The same on the routed design with its extracted parasitics
loop-report-routed: $(PNR_DIR)/post_route.odb flow/loop_report.tcl
	@mkdir -p $(PNR_DIR)/logs
	@$(PNR_ENV) LOOP_STAGE=post_route LOOP_PARASITICS=extracted LOOP_REPORT=$(PNR_DIR)/reports/loop_slack_route.rpt \
	  $(PNR) -exit flow/loop_report.tcl > $(PNR_DIR)/logs/loop_report_route.log 2>&1 || \
	  { tail -n 30 $(PNR_DIR)/logs/loop_report_route.log; exit 1; }
	@cat $(PNR_DIR)/reports/loop_slack_route.rpt

# README PICTURE
# Drawn large enough for the cells to show, then scaled down with ImageMagick (Debian package
# imagemagick) to a small palette image
PICTURE_STAGE ?= detail_place

doc/layout.png: flow/picture.tcl $(PNR_DIR)/$(PICTURE_STAGE).def
	@PNR_DIR=$(PNR_DIR) PICTURE_DEF=$(PNR_DIR)/$(PICTURE_STAGE).def PICTURE=$(PNR_DIR)/readme_picture.png \
	  PICTURE_PIXELS=1200 QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl \
	  > $(PNR_DIR)/logs/readme_picture.log 2>&1 || { tail -n 20 $(PNR_DIR)/logs/readme_picture.log; exit 1; }
	convert $(PNR_DIR)/readme_picture.png -resize 620x -colors 64 PNG8:$@

# CLOCK TREE TO FINISH
# The routing stage also saves its global routes as global_route.odb, and stops there when
# timing is short; the finishing stage writes the final database, DEF and netlist.
PNR_INPUT_cts := $(PNR_DIR)/detail_place.odb
PNR_INPUT_route := $(PNR_DIR)/cts.odb
PNR_INPUT_post_route := $(PNR_DIR)/route.odb
$(foreach stage,cts route post_route,$(eval $(call pnr_rules,$(stage))))

# Chain files come with the stages that stitch
$(PNR_DIR)/scan_chains_place.txt: $(PNR_DIR)/scan_stitch.odb ;
$(PNR_DIR)/scan_chains.txt: $(PNR_DIR)/cts.odb ;
# The post-route stage writes its extracted parasitics beside its database
$(PNR_DIR)/post_route.spef: $(PNR_DIR)/post_route.odb ;

$(BUILD)/stamps/pnr_finish: flow/finish.tcl $(PNR_COMMON) $(PNR_DIR)/post_route.odb FORCE
	$(call stamp,$(PNR_ENV) FINISH_STAGE=post_route $(PNR) -exit flow/finish.tcl)

$(PNR_DIR)/final.odb $(PNR_DIR)/final.def $(PNR_DIR)/final.v $(PNR_DIR)/final_stream.txt &: $(BUILD)/stamps/pnr_finish
	$(call pnr_stage,finish,FINISH_STAGE=post_route)

# GDS
# The cells' layouts are merged into the final DEF; the register-file macros stay empty.
KLAYOUT ?= klayout

$(PNR_DIR)/final.gds: flow/gds.py $(PNR_DIR)/final.def $(PNR_DIR)/final_stream.txt
	@$(KLAYOUT) -zz -rd def_file=$(PNR_DIR)/final.def -rd inputs=$(PNR_DIR)/final_stream.txt \
	  -rd out=$@ -r flow/gds.py > $(PNR_DIR)/logs/gds.log 2>&1 || { tail -n 20 $(PNR_DIR)/logs/gds.log; rm -f $@; exit 1; }
	@tail -n 1 $(PNR_DIR)/logs/gds.log

# CLOCK REPORT
# Insertion delay and skew by clock and corner, port registers against the mean arrival and the
# clock pins' slew at the typical corner, on the extracted final layout unless CLOCK_STAGE names
# another stage.
CLOCK_STAGE ?= final

check-clocks: $(PNR_DIR)/$(CLOCK_STAGE).def scripts/clock_report.tcl
	@mkdir -p $(PNR_DIR)/logs
	@rm -f $(PNR_DIR)/reports/clocks_$(CLOCK_STAGE).rpt
	@PNR_DIR=$(PNR_DIR) SDC=$(PNR_SDC) CLOCK_DEF=$(PNR_DIR)/$(CLOCK_STAGE).def \
	  CLOCK_REPORT=$(PNR_DIR)/reports/clocks_$(CLOCK_STAGE).rpt $(OPENROAD) -no_init -exit scripts/clock_report.tcl \
	  > $(PNR_DIR)/logs/clocks_$(CLOCK_STAGE).log 2>&1; status=$$?; \
	  cat $(PNR_DIR)/reports/clocks_$(CLOCK_STAGE).rpt 2>/dev/null || tail -n 20 $(PNR_DIR)/logs/clocks_$(CLOCK_STAGE).log; \
	  exit $$status

# Every case in tests/cases/clocks_*.tcl spoils the clock tree of the CLOCK_STAGE layout, and the
# clock report must then fail.
check-clocks-cases: $(PNR_DIR)/$(CLOCK_STAGE).def scripts/clock_report.tcl
	@mkdir -p $(PNR_DIR)/logs
	@for case in tests/cases/clocks_*.tcl; do \
	  name=$$(basename $$case .tcl); log=$(PNR_DIR)/logs/case_$$name.log; \
	  if PNR_DIR=$(PNR_DIR) SDC=$(PNR_SDC) CLOCK_DEF=$(PNR_DIR)/$(CLOCK_STAGE).def CLOCK_CASE=$$case \
	    CLOCK_REPORT=$(PNR_DIR)/reports/case_$$name.rpt $(OPENROAD) -no_init -exit scripts/clock_report.tcl > $$log 2>&1; then \
	    echo "$$case: the clock report passed a spoiled tree"; exit 1; \
	  fi; \
	  grep -q "^clock report: [1-9]" $$log || { echo "$$case: no failure reported, see $$log"; exit 1; }; \
	  echo "$$case: $$(grep -m1 FAIL $$log)"; \
	done

# FINAL PICTURE
$(PNR_DIR)/final.png: flow/picture.tcl $(PNR_DIR)/final.def
	@PNR_DIR=$(PNR_DIR) PICTURE_DEF=$(PNR_DIR)/final.def PICTURE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init \
	  -exit flow/picture.tcl > $(PNR_DIR)/logs/final_picture.log 2>&1 || { tail -n 20 $(PNR_DIR)/logs/final_picture.log; exit 1; }

post-route: $(PNR_DIR)/post_route.odb

.PHONY: cts route post-route finish gds check-clocks check-clocks-cases final-picture
cts: $(PNR_DIR)/cts.odb
route: $(PNR_DIR)/route.odb
finish: $(PNR_DIR)/final.odb
gds: $(PNR_DIR)/final.gds
final-picture: $(PNR_DIR)/final.png

SIGNOFF_BUILD += $(PNR_DIR)/final.gds check-clocks check-floorplan-final
include flow/handoff.mk

# STARTING LIST
# The 900 MHz grade's routed base timed with this grade's constraints and that layout's sign-off
# parasitics, by endpoint class, and again with the loop's cells at SLVT. It reads the released
# layout as it stands and never rebuilds it.
STARTING_LIST_BASE ?= build/pnr
STARTING_LIST_SPEF ?= build/signoff/$(TOP)/parasitics/SS.spef

starting-list: flow/starting_list.tcl
	@mkdir -p $(PNR_DIR)/logs
	@$(PNR_ENV) STARTING_LIST_BASE=$(STARTING_LIST_BASE) STARTING_LIST_SPEF=$(STARTING_LIST_SPEF) \
	  $(PNR) -exit flow/starting_list.tcl > $(PNR_DIR)/logs/starting_list.log 2>&1 || \
	  { tail -n 30 $(PNR_DIR)/logs/starting_list.log; exit 1; }
	@sed -n '1,/^Endpoints below/p' $(PNR_DIR)/reports/starting_list.rpt
