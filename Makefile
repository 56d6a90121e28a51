TOP = langur_d2h

# SPEED GRADES
# The 900 MHz grade builds in build/ from the constraints in constraints/. Another grade, such as
# GRADE=1ghz, builds in a folder of its own from its own constraints, flow settings, design files and
# sign-off configurations, so that none of its changes reaches the 900 MHz layouts.
GRADE ?=
GRADES = 1ghz
BUILD = build$(if $(GRADE),/$(GRADE))
SDC_DIR = constraints$(if $(GRADE),/$(GRADE))
SDC_FILES = $(sort $(wildcard constraints/*.sdc $(SDC_DIR)/*.sdc))
GRADE_NAME = $(TOP)$(if $(GRADE),_$(GRADE))
GRADE_SETTINGS = $(if $(GRADE),flow/settings_$(GRADE).tcl)
BASE_SLVT_LIMIT = 25

ifneq ($(GRADE),)
include flow/grade_$(GRADE).mk
endif
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIGNOFF_CONFIG = signoff/$(GRADE_NAME).toml
SIGNOFF_OUT = build/signoff/$(GRADE_NAME)
SIGNOFF = signoff

.PHONY: all synth synth-timing equiv kit model bench early ci signoff
.DELETE_ON_ERROR:

all: synth

# CONTENT STAMPS
# A stamp holds the hashes of its inputs and the command that reads them. It is rewritten only when one of
# them changes, so the stage behind it is redone for a change of content and not of file dates, and a new
# checkout beside an existing build folder redoes nothing. Each make writes its own new stamp, since the
# grades' makes can read one stamp at once.
define stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $$new && \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$@: inputs changed"; fi
endef

FORCE:

# SYNTHESIS AND EQUIVALENCE
include tools/tools.mk

synth: $(SYNTH_NETLIST)

equiv: $(EQUIV_DIR)/passed

# NETLIST TIMING
# The synthesized netlist at the slow corner with ideal clocks and no wires, in each mode
TIMING_REPORTS = $(SYNTH_DIR)/timing_func.txt $(SYNTH_DIR)/timing_shift.txt

$(BUILD)/stamps/synth-timing: $(SYNTH_NETLIST) scripts/netlist_timing.tcl $(SDC_FILES) FORCE
	$(call stamp,timing)

$(SYNTH_DIR)/timing_%.txt: $(BUILD)/stamps/synth-timing
	NETLIST=$(SYNTH_NETLIST) SDC=$(SDC_DIR)/$*.sdc REPORT=$@ sta -no_splash -exit scripts/netlist_timing.tcl > $(SYNTH_DIR)/timing_$*.log 2>&1

synth-timing: $(TIMING_REPORTS)
	@grep -H 'worst slack' $(TIMING_REPORTS)

# MACRO VIEWS FOR POWER
# Power analysis reads copies of the macros' Liberty without internal and leakage power
KIT_SOURCE = $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_LIBS = build/kit/fakeregfile_64x64.lib build/kit/fakeregfile_32x46.lib

build/stamps/kit: scripts/macro_timing_lib.tcl $(KIT_LIBS:build/kit/%=$(KIT_SOURCE)/%) FORCE
	$(call stamp,kit)

build/kit/%.lib: build/stamps/kit
	tclsh scripts/macro_timing_lib.tcl $(KIT_SOURCE)/$*.lib $@

kit: $(KIT_LIBS)

# LAYOUT AND MODELS
ifneq ($(wildcard flow/stages.mk),)
include flow/stages.mk
endif

ifneq ($(wildcard formal/model.mk),)
include formal/model.mk
else
model:
	@echo "formal/model.mk is missing, so there is no model to check" >&2
	@exit 1
endif

# UNIT TESTS
# Short self-checking benches of single units, built with Verilator; the engine queue at both ends of
# the window depth's range as well
UNIT_DIR = build/unit
VERILATOR_FLAGS = --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style
UNIT_ICG = tb/unit/ICGx1_ASAP7_75t_L.sv
UNIT_FILES_engine_queue = rtl/clock_gate.sv rtl/reset_sync.sv rtl/sram_queue.sv rtl/engine_queue.sv \
  macros/fakeregfile_64x64.v $(UNIT_ICG) tb/unit/engine_queue_tb.sv
UNIT_FILES_sram_tags = rtl/sram_tags.sv macros/fakeregfile_32x46.v tb/unit/sram_tags_tb.sv
UNIT_FILES_axil_regs = rtl/clock_gate.sv rtl/reset_sync.sv rtl/axil_regs.sv $(UNIT_ICG) tb/unit/axil_regs_tb.sv
UNIT_FILES_langur_d2h_smoke = $(RTL) macros/fakeregfile_64x64.v macros/fakeregfile_32x46.v $(UNIT_ICG) \
  tb/smoke/langur_d2h_smoke_tb.sv
UNIT_RUNS = engine_queue:16 engine_queue:19 engine_queue:32 sram_tags: axil_regs: langur_d2h_smoke:

.PHONY: unit
unit:
	@mkdir -p $(UNIT_DIR)
	@status=0; for run in $(UNIT_RUNS); do \
	  bench=$${run%%:*}; depth=$${run#*:}; name=$$bench$${depth:+_$$depth}; \
	  files=$$(make -s --no-print-directory unit-files-$$bench); \
	  verilator $(VERILATOR_FLAGS) --top-module $${bench}_tb $${depth:+-GD=$$depth} -Mdir $(UNIT_DIR)/$$name \
	    -o bench $$files > $(UNIT_DIR)/$$name.build.log 2>&1 || { echo "$$name: build failed"; status=1; continue; }; \
	  if $(UNIT_DIR)/$$name/bench > $(UNIT_DIR)/$$name.log 2>&1; then echo "$$name: passed"; \
	  else echo "$$name: FAILED, see $(UNIT_DIR)/$$name.log"; status=1; fi; \
	done; exit $$status

unit-files-%:
	@echo $(UNIT_FILES_$*)

# LATE CHANGE
# The snoop-priority change as a patch on a copy of the RTL, and its trial synthesis against the base
include eco/eco.mk

# OWN CHECKS
# Scan flush through every chain, the four-state reset simulation and the SLVT share
include scripts/checks.mk
include scripts/mask.mk

# BENCH AND EARLY SIGN-OFF
CI_CHECKS ?= lock,design,bench,mutants,coverage
EARLY_INPUT ?= $(SYNTH_NETLIST)

bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out $(BUILD)/signoff/bench

early: $(EARLY_INPUT) kit
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT)

# CI
# The layout include may set CI_LAYOUT to the flow through global placement, with CI_NETLIST and CI_DEF
# as its last netlist and placed DEF. Without it, CI proves and judges the synthesized netlist.
CI_LAYOUT ?=
CI_NETLIST ?= $(SYNTH_NETLIST)
CI_DEF ?= $(SYNTH_NETLIST)

# The parts are independent, and .ci/run starts them side by side with make -j. The layout is
# listed first because synthesis, layout and the early run make the longest chain.
ci: $(CI_LAYOUT) ci-proof bench bench-eco check-shift-rtl check-shift-eco check-shift-cases regress-ci $(if $(GRADE),,ci-grades)

# Every other grade's base: its lock, design and bench checks, its flow through placement with the
# floorplan and scan check, and its equivalence proof and early run, in a make of its own. Those
# grades copy their pins from this grade's floorplan, which is made here first.
CI_GRADE_CHECKS ?= lock,design,bench

.PHONY: ci-grades
ci-grades: $(PNR_DIR)/floorplan.def
	for grade in $(GRADES); do \
	  $(MAKE) --no-print-directory GRADE=$$grade CI_CHECKS=$(CI_GRADE_CHECKS) SIGNOFF="$(SIGNOFF)" \
	    layout-ci ci-proof bench || exit 1; \
	done

# The equivalence proof and the early run start once the netlist and DEF exist, beside the layout's
# own checks. Both read their input from a variable, hence the make of their own.
.PHONY: ci-proof
ci-proof: $(CI_NETLIST) $(CI_DEF)
	$(MAKE) --no-print-directory equiv early EQUIV_NETLIST=$(CI_NETLIST) EARLY_INPUT=$(CI_DEF)

# The bench checks and the regression's builds run at a lower priority, so that they take only the
# cores that synthesis, layout and the early run leave free.
CI_BACKGROUND ?= nice -n 10
ci: SIGNOFF = $(CI_BACKGROUND) signoff
ci: VERILATOR = $(CI_BACKGROUND) verilator

# CI compiles its Verilator benches without optimization. The testbench's main process is one
# function of about 120,000 lines, which takes 3 to 5 minutes to compile at the default -Os and
# at -O1, and 40 s at -O0. Runs are then about four times slower, a few seconds each in CI.
CI_VERILATOR_FLAGS ?= -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_GLOBAL=-O0
ci: VERILATOR_FLAGS += $(CI_VERILATOR_FLAGS)

# SIGN-OFF
# The layout include adds its final stages and own checks to SIGNOFF_BUILD, and the ECO's configuration
# to SIGNOFF_CONFIGS. Every configuration is run, and the target fails if any of them fails.
SIGNOFF_BUILD += kit synth equiv final-checks
SIGNOFF_CONFIGS += $(SIGNOFF_CONFIG)

# The project's own checks on the final netlist: scan flush, four-state reset, shift and SLVT share
.PHONY: final-checks
final-checks: $(PNR_DIR)/final.v
	$(MAKE) check-scan check-reset check-shift check-slvt CHECK_NETLIST=$(PNR_DIR)/final.v SLVT_LIMIT=$(BASE_SLVT_LIMIT)

SIGNOFF_FLAGS ?= -j 8

# Every other grade follows in a make of its own. It needs only the 900 MHz floorplan, whose pins it
# copies, and the macros' power views, so that with make -j 2 the grades run side by side; without -j
# the 900 MHz grade goes first.
.PHONY: signoff-grade $(GRADES:%=signoff-%)
signoff: signoff-grade $(if $(GRADE),,$(GRADES:%=signoff-%))

signoff-grade: $(SIGNOFF_BUILD)
	status=0; for config in $(SIGNOFF_CONFIGS); do $(SIGNOFF) run $$config $(SIGNOFF_FLAGS) || status=1; done; exit $$status

$(GRADES:%=signoff-%): signoff-%: kit $(PNR_DIR)/floorplan.def
	$(MAKE) --no-print-directory signoff GRADE=$*

# GRANT-TRACE REGRESSION
include tb/regress.mk
ifeq ($(GRADE),1ghz)
include eco/metal_regress.mk
endif
