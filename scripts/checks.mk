# NETLIST CHECKS
# Each check reads the netlist as it stands and never rebuilds it, and a missing netlist fails
CHECK_NETLIST ?= $(PNR_DIR)/detail_place.v
CHECK_CHAINS ?= $(PNR_DIR)/scan_chains.txt
SLVT_LIMIT ?= 25
CHECK_ENV = SIM=$(SIM)

# A grade with spare cells checks its layouts against their list. The scan flush and the reset check
# then hold the netlist to it, and the scan flush leaves the listed flops out of the chains.
CHECK_SPARES ?= $(if $(SPARE_CELLS),$(PNR_DIR)/spare_cells.txt)
SPARE_OPTION = $(if $(CHECK_SPARES),--spares $(CHECK_SPARES))

# Each netlist's runs have a folder named after its path, and each grade's RTL run one in the grade's
# folder, so that the grades' checks can run side by side.
CHECK_NAME = $(subst /,-,$(basename $(CHECK_NETLIST)))

.PHONY: check-scan check-reset check-reset-rtl check-reset-netlist check-slvt check-cases

check-scan:
	$(CHECK_ENV) scripts/scan_flush $(CHECK_NETLIST) $(CHECK_CHAINS) --work build/checks/scan/$(CHECK_NAME) $(SPARE_OPTION)

check-reset: check-reset-rtl check-reset-netlist

check-reset-rtl:
	$(CHECK_ENV) scripts/reset_check --rtl $(RTL) --work $(BUILD)/checks/reset/rtl

check-reset-netlist:
	$(CHECK_ENV) scripts/reset_check --netlist $(CHECK_NETLIST) --work build/checks/reset/$(CHECK_NAME) $(SPARE_OPTION)

check-slvt:
	scripts/slvt_share $(CHECK_NETLIST) --limit $(SLVT_LIMIT)

# SHIFT CHECK
# Reads held in the window and requests waiting at the heads during a scan shift with random data,
# then both resets and traffic against the reference model. SHIFT_RTL may name other RTL files, for
# example a copy from before a change.
SHIFT_RTL ?= $(RTL)
SHIFT_NAME ?= rtl

.PHONY: check-shift check-shift-rtl check-shift-netlist

check-shift: check-shift-rtl check-shift-netlist

check-shift-rtl:
	$(CHECK_ENV) scripts/shift_check --rtl $(SHIFT_RTL) --work $(BUILD)/checks/shift/$(SHIFT_NAME)

check-shift-netlist:
	$(CHECK_ENV) scripts/shift_check --netlist $(CHECK_NETLIST) --work build/checks/shift/$(CHECK_NAME) $(SPARE_OPTION)

# POWER BY GROUP
# Sign-off's TT workload power of the final layout, split by group from the files of the last
# sign-off run. It reads them as they stand and never rebuilds the layout.
POWER_NETLIST ?= $(PNR_DIR)/final.v
POWER_SPEF ?= $(SIGNOFF_OUT)/parasitics/TT.spef
POWER_ACTIVITY ?= $(SIGNOFF_OUT)/activity/activity.tcl
POWER_MACRO_LIBS ?= $(sort $(wildcard $(SIGNOFF_OUT)/power/macro*.lib))
POWER_LIMITS ?= signoff/$(GRADE_NAME).limits.toml

.PHONY: power-groups

power-groups:
	POWER_NETLIST=$(POWER_NETLIST) POWER_SPEF=$(POWER_SPEF) POWER_ACTIVITY=$(POWER_ACTIVITY) \
	  POWER_MACRO_LIBS="$(POWER_MACRO_LIBS)" POWER_LIMITS=$(POWER_LIMITS) $(PNR_ENV) \
	  sta -no_init -exit scripts/power_groups.tcl

# BAD INPUTS
# Every case in tests/cases/ spoils a copy of the netlist, the chain file or the RTL under CASES_DIR.
# The check must then fail, and with the message given.
CASES_DIR = $(BUILD)/checks/cases

define expect_failure
	@mkdir -p $(CASES_DIR)
	@if $(CHECK_ENV) $(2) > $(CASES_DIR)/$(1).log 2>&1; then \
	  echo "$(1): the check passed a bad input, see $(CASES_DIR)/$(1).log"; exit 1; fi
	@grep -Eq '$(3)' $(CASES_DIR)/$(1).log || \
	  { echo "$(1): the check failed without '$(3)', see $(CASES_DIR)/$(1).log"; exit 1; }
	@echo "$(1): $$(grep -Em1 '$(3)' $(CASES_DIR)/$(1).log)"
endef

check-cases:
	@python3 tests/cases/scan_chain_cut.py $(CHECK_NETLIST) $(CHECK_CHAINS) $(CASES_DIR)/scan_chain_cut
	$(call expect_failure,scan_chain_cut,scripts/scan_flush $(CASES_DIR)/scan_chain_cut/netlist.v \
	  $(CHECK_CHAINS) --work $(CASES_DIR)/scan_chain_cut/run $(SPARE_OPTION),^FAIL chain 3 .*does not shift)
	@python3 tests/cases/scan_flop_bypassed.py $(CHECK_NETLIST) $(CHECK_CHAINS) $(CASES_DIR)/scan_flop_bypassed
	$(call expect_failure,scan_flop_bypassed,scripts/scan_flush $(CASES_DIR)/scan_flop_bypassed/netlist.v \
	  $(CHECK_CHAINS) --work $(CASES_DIR)/scan_flop_bypassed/run $(SPARE_OPTION),^FAIL chain 1 .*shows length)
	@python3 tests/cases/scan_flops_swapped.py $(CHECK_CHAINS) $(CASES_DIR)/scan_flops_swapped
	$(call expect_failure,scan_flops_swapped,scripts/scan_flush $(CHECK_NETLIST) \
	  $(CASES_DIR)/scan_flops_swapped/scan_chains.txt --work $(CASES_DIR)/scan_flops_swapped/run $(SPARE_OPTION),^FAIL chain 5 .*not at their recorded positions)
	@python3 tests/cases/reset_rvalid_unreset_rtl.py . $(CASES_DIR)/reset_rvalid_unreset_rtl
	$(call expect_failure,reset_rvalid_unreset_rtl,scripts/reset_check \
	  --rtl $(addprefix $(CASES_DIR)/reset_rvalid_unreset_rtl/,$(RTL)) --work $(CASES_DIR)/reset_rvalid_unreset_rtl/run,axil_rvalid is unknown)
	@python3 tests/cases/reset_rvalid_unreset_netlist.py $(CHECK_NETLIST) $(CASES_DIR)/reset_rvalid_unreset_netlist
	$(call expect_failure,reset_rvalid_unreset_netlist,scripts/reset_check \
	  --netlist $(CASES_DIR)/reset_rvalid_unreset_netlist/netlist.v --work $(CASES_DIR)/reset_rvalid_unreset_netlist/run $(SPARE_OPTION),axil_rvalid is unknown)
	@python3 tests/cases/slvt_cells_swapped.py $(CHECK_NETLIST) $(CASES_DIR)/slvt_cells_swapped
	$(call expect_failure,slvt_cells_swapped,scripts/slvt_share $(CASES_DIR)/slvt_cells_swapped/netlist.v,FAIL: SLVT share)
	$(call expect_failure,slvt_limit,scripts/slvt_share $(CHECK_NETLIST) --limit 0.5,FAIL: SLVT share)

# A layout with spare cells also gets a functional flop added to its list, and a listed spare flop
# clocked from a leaf in a copy of its netlist.
check-cases: $(if $(CHECK_SPARES),check-spare-cases)

.PHONY: check-spare-cases
check-spare-cases:
	@python3 tests/cases/spare_functional_flop.py $(CHECK_NETLIST) $(CHECK_SPARES) $(CHECK_CHAINS) \
	  $(CASES_DIR)/spare_functional_flop
	$(call expect_failure,spare_functional_flop,scripts/scan_flush $(CHECK_NETLIST) $(CHECK_CHAINS) \
	  --spares $(CASES_DIR)/spare_functional_flop/spare_cells.txt --work $(CASES_DIR)/spare_functional_flop/run,^FAIL spare .*: on chain 2 at position 0)
	@python3 tests/cases/spare_flop_clocked.py $(CHECK_NETLIST) $(CHECK_SPARES) $(CHECK_CHAINS) \
	  $(CASES_DIR)/spare_flop_clocked
	$(call expect_failure,spare_flop_clocked,scripts/scan_flush $(CASES_DIR)/spare_flop_clocked/netlist.v \
	  $(CHECK_CHAINS) --spares $(CHECK_SPARES) --work $(CASES_DIR)/spare_flop_clocked/run,^FAIL spare .*: pin CLK is on)
	$(call expect_failure,spare_flop_clocked_reset,scripts/reset_check --netlist $(CASES_DIR)/spare_flop_clocked/netlist.v \
	  --spares $(CHECK_SPARES) --work $(CASES_DIR)/spare_flop_clocked/reset,^FAIL spare .*: pin CLK is on)

# An RTL copy whose checks rest only while the core is in reset must stop in the shift.
check-cases: check-shift-cases

.PHONY: check-shift-cases
check-shift-cases:
	@python3 tests/cases/shift_checks_reset_only_rtl.py . $(CASES_DIR)/shift_checks_reset_only_rtl
	$(call expect_failure,shift_checks_reset_only_rtl,scripts/shift_check \
	  --rtl $(addprefix $(CASES_DIR)/shift_checks_reset_only_rtl/,$(RTL)) \
	  --work $(CASES_DIR)/shift_checks_reset_only_rtl/run,assertion one_entry_per_line)

# HOLD CHANGE
# Per-endpoint hold slack of the base and the revision, each with its own sign-off parasitics, and
# the change between them in each mode. The layouts and SPEF files are read as they stand, so a
# missing one fails, and make -j 4 runs the four timing sessions side by side.
HOLD_CHANGE_CORNER ?= FF
HOLD_CHANGE_MODES ?= func shift
HOLD_BASE_NETLIST ?= $(PNR_DIR)/final.v
HOLD_BASE_SPEF ?= $(SIGNOFF_OUT)/parasitics/$(HOLD_CHANGE_CORNER).spef
HOLD_REVISION_NETLIST ?= $(ECO_PNR_DIR)/final.v
HOLD_REVISION_SPEF ?= $(SIGNOFF_OUT)_eco/parasitics/$(HOLD_CHANGE_CORNER).spef
HOLD_CHANGE_DIR ?= $(BUILD)/checks/hold_change
HOLD_BASE_RUNS = $(HOLD_CHANGE_MODES:%=hold-slacks-base-%)
HOLD_REVISION_RUNS = $(HOLD_CHANGE_MODES:%=hold-slacks-revision-%)

.PHONY: hold-change $(HOLD_BASE_RUNS) $(HOLD_REVISION_RUNS)

define hold_slacks
	@mkdir -p $(HOLD_CHANGE_DIR)
	@rm -f $(HOLD_CHANGE_DIR)/$(1)_$(2)_$(HOLD_CHANGE_CORNER).txt
	PNR_THREADS=1 HOLD_CORNER=$(HOLD_CHANGE_CORNER) HOLD_NETLIST=$(3) HOLD_SPEF=$(4) SDC=$(SDC_DIR)/$(2).sdc \
	  HOLD_SLACKS=$(HOLD_CHANGE_DIR)/$(1)_$(2)_$(HOLD_CHANGE_CORNER).txt sta -no_init -exit scripts/hold_change.tcl \
	  > $(HOLD_CHANGE_DIR)/$(1)_$(2)_$(HOLD_CHANGE_CORNER).log 2>&1 || \
	  { tail -n 3 $(HOLD_CHANGE_DIR)/$(1)_$(2)_$(HOLD_CHANGE_CORNER).log; exit 1; }
endef

$(HOLD_BASE_RUNS): hold-slacks-base-%:
	$(call hold_slacks,base,$*,$(HOLD_BASE_NETLIST),$(HOLD_BASE_SPEF))

$(HOLD_REVISION_RUNS): hold-slacks-revision-%:
	$(call hold_slacks,revision,$*,$(HOLD_REVISION_NETLIST),$(HOLD_REVISION_SPEF))

hold-change: $(HOLD_BASE_RUNS) $(HOLD_REVISION_RUNS)
	@for mode in $(HOLD_CHANGE_MODES); do \
	  report=$(HOLD_CHANGE_DIR)/change_$${mode}_$(HOLD_CHANGE_CORNER).rpt; \
	  python3 scripts/hold_change.py $(HOLD_CHANGE_DIR)/base_$${mode}_$(HOLD_CHANGE_CORNER).txt \
	    $(HOLD_CHANGE_DIR)/revision_$${mode}_$(HOLD_CHANGE_CORNER).txt > $$report || exit 1; \
	  cat $$report; \
	done
