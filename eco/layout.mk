# REVISION NETLIST
# The patched RTL is synthesized as the base is, but with the snoop-priority module kept whole.
# This netlist is the revision's reference for equivalence.
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_NETLIST = $(ECO_SYNTH_DIR)/$(TOP).v
ECO_SYNTH_COMMAND = $(SYNTH) tools/eco_synth.tcl $(ECO_SYNTH_DIR) $(SDC_DIR)/func.sdc $(ECO_RTL)

$(BUILD)/stamps/eco-synth: $(ECO_RTL) tools/eco_synth.tcl tools/synth.tcl $(SDC_FILES) /opt/signoff/sdc.tcl FORCE
	$(call stamp,$(ECO_SYNTH_COMMAND))

$(ECO_NETLIST): $(BUILD)/stamps/eco-synth
	@mkdir -p $(ECO_SYNTH_DIR)
	$(ECO_SYNTH_COMMAND) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@cat $(ECO_SYNTH_DIR)/cell_counts.txt

# CARRY
# The kept module's inputs are matched with base nets of the same function, and the module is
# synthesized again over those nets, in the polarity that gives the fewest cells.
ECO_CARRY_DIR = $(ECO_DIR)/carry
ECO_MODULE_PORTS = clk:1:input,rst:1:input,snoop_hit:1:input,snoop_match:19:input,rec_snooped:1:input,rec_entry:5:input,cand_valid:16:input,cand_class:32:input,cand_idx:80:input,cand_first:16:input,req_pool:7:input,req_lower:16:input,starve_any:1:input,req:16:output
ECO_WRAPPER_SYNTH = $(SYNTH) tools/eco_carry_synth.tcl {out} {sdc} {wrapper} $(ECO_DIR)/rtl/snoop_priority.sv
# A grade may have the wrapper synthesized against the arrivals that its routed base measures, in
# place of the fixed ones that suit the 900 MHz base.
ECO_MEASURE = $(PNR_ENV) BASE_DIR=$(PNR_DIR) ARRIVAL_NETS={nets} ARRIVALS={out} $(PNR) -exit eco/arrivals.tcl
ECO_CARRY_COMMAND = python3 eco/carry.py $(PNR_DIR)/final.v $(ECO_NETLIST) --out $(ECO_CARRY_DIR) \
  --rtl-ports $(ECO_MODULE_PORTS) --synthesize '$(ECO_WRAPPER_SYNTH)'$(if $(CORE_PERIOD_PS), --period $(CORE_PERIOD_PS))$(if \
  $(ECO_MEASURED_ARRIVALS), --measure '$(ECO_MEASURE)')
ECO_WRAPPER_COMMAND = $(SYNTH) tools/eco_carry_synth.tcl $(ECO_CARRY_DIR)/synth $(ECO_CARRY_DIR)/wrapper.sdc \
  $(ECO_CARRY_DIR)/wrapper.sv $(ECO_DIR)/rtl/snoop_priority.sv
ECO_EDITS_COMMAND = python3 eco/edits.py $(ECO_CARRY_DIR)/synth/snoop_priority_carry.v $(ECO_CARRY_DIR) \
  --revision $(ECO_NETLIST) --output $(ECO_CARRY_DIR)/edits.tcl

$(BUILD)/stamps/eco-carry: eco/carry.py eco/netlists.py eco/edits.py tools/eco_carry_synth.tcl $(PNR_DIR)/final.v \
  $(ECO_NETLIST) $(ECO_DIR)/rtl/snoop_priority.sv $(if $(ECO_MEASURED_ARRIVALS),eco/arrivals.tcl $(PNR_DIR)/post_route.spef) FORCE
	$(call stamp,$(ECO_CARRY_COMMAND) $(ECO_WRAPPER_COMMAND) $(ECO_EDITS_COMMAND))

$(ECO_CARRY_DIR)/edits.tcl: $(BUILD)/stamps/eco-carry
	@mkdir -p $(ECO_CARRY_DIR)
	$(ECO_CARRY_COMMAND)
	$(ECO_WRAPPER_COMMAND) > $(ECO_CARRY_DIR)/synth.log 2>&1 || { tail -30 $(ECO_CARRY_DIR)/synth.log; exit 1; }
	$(ECO_EDITS_COMMAND)

# LAYOUT
# The routed base is read, the carried cells are placed and repaired with every base cell locked,
# and the nets that changed are routed again. Fill, netlist and GDS follow as in the base flow.
ECO_PNR_DIR = $(ECO_DIR)/pnr

# The new cells start inside the base's arbiter region, which the base holds below the average
# density for them. Left at their inputs' centre they stretch the region west into the head stages
# and fill it above the average.
ECO_ARBITER_REGION = 1
ECO_PNR_ENV = BASE_DIR=$(PNR_DIR) EDITS=$(ECO_CARRY_DIR)/edits.tcl PNR_DIR=$(ECO_PNR_DIR) SDC=$(PNR_SDC) \
  PNR_OPTIONS=$(PNR_OPTIONS)$(if $(GRADE_SETTINGS), GRADE_SETTINGS=$(GRADE_SETTINGS))$(if $(ECO_ARBITER_REGION), ECO_ARBITER_REGION=1)
ECO_PNR_COMMON = $(PNR_COMMON) eco/settings.tcl

define eco_stage
	@mkdir -p $(ECO_PNR_DIR)/logs $(ECO_PNR_DIR)/reports
	@echo "eco layout: $(2)"
	@$(ECO_PNR_ENV) $(PNR) -exit $(1) > $(ECO_PNR_DIR)/logs/$(2).log 2>&1 || \
	  { tail -n 30 $(ECO_PNR_DIR)/logs/$(2).log; echo "eco layout: $(2) failed, see $(ECO_PNR_DIR)/logs/$(2).log"; exit 1; }
endef

$(BUILD)/stamps/eco_insert: eco/insert.tcl $(ECO_PNR_COMMON) $(PNR_DIR)/final.odb $(PNR_DIR)/scan_chains.txt \
  $(ECO_CARRY_DIR)/edits.tcl FORCE
	$(call stamp,$(ECO_PNR_ENV) $(PNR) -exit eco/insert.tcl)

$(ECO_PNR_DIR)/global_route.odb $(ECO_PNR_DIR)/scan_chains.txt &: $(BUILD)/stamps/eco_insert
	$(call eco_stage,eco/insert.tcl,insert)
	@grep -E '^eco:' $(ECO_PNR_DIR)/logs/insert.log

$(BUILD)/stamps/eco_route: eco/route.tcl $(ECO_PNR_COMMON) $(ECO_PNR_DIR)/global_route.odb FORCE
	$(call stamp,$(ECO_PNR_ENV) $(PNR) -exit eco/route.tcl)

$(ECO_PNR_DIR)/route.odb: $(BUILD)/stamps/eco_route
	$(call eco_stage,eco/route.tcl,route)

$(BUILD)/stamps/eco_finish: flow/finish.tcl $(ECO_PNR_COMMON) $(ECO_PNR_DIR)/route.odb FORCE
	$(call stamp,$(ECO_PNR_ENV) $(PNR) -exit flow/finish.tcl)

$(ECO_PNR_DIR)/final.odb $(ECO_PNR_DIR)/final.def $(ECO_PNR_DIR)/final.v $(ECO_PNR_DIR)/final_stream.txt &: $(BUILD)/stamps/eco_finish
	$(call eco_stage,flow/finish.tcl,finish)

$(ECO_PNR_DIR)/final.gds: flow/gds.py $(ECO_PNR_DIR)/final.def $(ECO_PNR_DIR)/final_stream.txt
	@$(KLAYOUT) -zz -rd def_file=$(ECO_PNR_DIR)/final.def -rd inputs=$(ECO_PNR_DIR)/final_stream.txt \
	  -rd out=$@ -r flow/gds.py > $(ECO_PNR_DIR)/logs/gds.log 2>&1 || { tail -n 20 $(ECO_PNR_DIR)/logs/gds.log; rm -f $@; exit 1; }
	@tail -n 1 $(ECO_PNR_DIR)/logs/gds.log

.PHONY: eco-synth eco-carry eco-insert eco-route eco-finish eco-gds eco-checks eco-loop-report
eco-synth: $(ECO_NETLIST)
eco-carry: $(ECO_CARRY_DIR)/edits.tcl
eco-insert: $(ECO_PNR_DIR)/global_route.odb
eco-route: $(ECO_PNR_DIR)/route.odb
eco-finish: $(ECO_PNR_DIR)/final.odb
eco-gds: $(ECO_PNR_DIR)/final.gds

# OWN CHECKS ON THE REVISION
# Floorplan rules on the revision's layout, the scan flush, four-state reset and SLVT share on its
# final netlist with its own chain file, and macros, pins, outline and power grid as in the base,
# with a spoiled copy that must fail
# The floorplan check runs on its own here, since a sub-make with another PNR_DIR would take the
# revision's layout for the base. A revision on a base with spare cells is held to its own copy of
# their list, which leaves out the spares that it used.
ECO_CHECK_SPARES = $(if $(SPARE_CELLS),$(ECO_PNR_DIR)/spare_cells.txt)
eco-checks: $(ECO_PNR_DIR)/final.def $(ECO_PNR_DIR)/final.v $(ECO_PNR_DIR)/scan_chains.txt scripts/check_floorplan.tcl
	@PNR_DIR=$(ECO_PNR_DIR) CHECK_DEF=$(ECO_PNR_DIR)/final.def CHECK_SPARES=$(ECO_CHECK_SPARES) $(OPENROAD) -no_init -exit \
	  scripts/check_floorplan.tcl > $(ECO_PNR_DIR)/logs/check_floorplan.log 2>&1; status=$$?; \
	  grep -E "^(pass|FAIL|floorplan check)" $(ECO_PNR_DIR)/logs/check_floorplan.log; \
	  grep -q "^floorplan check: 0 failures" $(ECO_PNR_DIR)/logs/check_floorplan.log && [ $$status -eq 0 ]
	$(MAKE) check-scan check-reset-netlist check-shift-netlist check-slvt CHECK_NETLIST=$(ECO_PNR_DIR)/final.v \
	  CHECK_CHAINS=$(ECO_PNR_DIR)/scan_chains.txt CHECK_SPARES=$(ECO_CHECK_SPARES)
	$(MAKE) check-shift-eco
	python3 eco/check_unchanged.py $(PNR_DIR)/final.def $(ECO_PNR_DIR)/final.def
	@python3 tests/cases/eco_macro_moved.py $(ECO_PNR_DIR)/final.def $(CASES_DIR)/eco_macro_moved
	$(call expect_failure,eco_macro_moved,python3 eco/check_unchanged.py $(PNR_DIR)/final.def \
	  $(CASES_DIR)/eco_macro_moved/final.def,^FAIL macros)

SIGNOFF_BUILD += $(ECO_PNR_DIR)/final.gds eco-checks
SIGNOFF_CONFIGS += signoff/$(GRADE_NAME)_eco.toml

# OVERRIDE STAGE ON THE REVISION
# The base's report on the revision's routed layout. Groups below the reserve show what
# the change used of it; sign-off judges the slack itself.
eco-loop-report: $(ECO_PNR_DIR)/route.odb flow/loop_report.tcl
	@PNR_DIR=$(ECO_PNR_DIR) SDC=$(PNR_SDC) $(if $(GRADE_SETTINGS),GRADE_SETTINGS=$(GRADE_SETTINGS)) LOOP_STAGE=route LOOP_PARASITICS=extracted \
	  LOOP_REPORT=$(ECO_PNR_DIR)/reports/loop_slack_route.rpt $(PNR) -exit flow/loop_report.tcl \
	  > $(ECO_PNR_DIR)/logs/loop_report_route.log 2>&1 || { tail -n 30 $(ECO_PNR_DIR)/logs/loop_report_route.log; exit 1; }
	@cat $(ECO_PNR_DIR)/reports/loop_slack_route.rpt
