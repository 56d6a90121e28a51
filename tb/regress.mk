# GRANT-TRACE REGRESSION
# The random test over many seeds on the RTL of both revisions, each against its own model, and over a
# few random seeds and a workload seed on both final netlists. Every run writes its grant trace, and
# the traces of the two revisions are then compared run by run. The revision's RTL also runs on the
# base bench with its priority held off, where it must match the base model and the base's trace in
# every cycle.
REGRESS_DIR ?= build/regress
REGRESS_SEEDS ?= 100
REGRESS_WORKLOAD_SEEDS ?= 10
REGRESS_NETLIST_SEEDS ?= 10
REGRESS_NETLIST_WORKLOAD_SEEDS ?= 1
REGRESS_JOBS ?= 8
REGRESS_TIMEOUT ?= 300
VERILATOR ?= verilator

REGRESS_MACROS = macros/fakeregfile_64x64.v macros/fakeregfile_32x46.v
REGRESS_BASE_SOURCES = $(RTL) $(REGRESS_MACROS) $(UNIT_ICG) tb/langur_d2h_model.sv tb/langur_d2h_tb.sv tb/trace_dump.sv
REGRESS_ECO_SOURCES = $(ECO_RTL) $(REGRESS_MACROS) $(UNIT_ICG) $(ECO_TB) tb/trace_dump.sv
REGRESS_BASE_BENCH = $(REGRESS_DIR)/build_base/bench
REGRESS_ECO_BENCH = $(REGRESS_DIR)/build_snoop_priority/bench
REGRESS_OFF_SOURCES = $(ECO_RTL) $(REGRESS_MACROS) $(UNIT_ICG) tb/langur_d2h_model.sv tb/langur_d2h_tb.sv \
  tb/trace_dump.sv tb/snoop_priority_off.sv
REGRESS_OFF_BENCH = $(REGRESS_DIR)/build_snoop_priority_off/bench
REGRESS_BENCHES = $(REGRESS_BASE_BENCH) $(REGRESS_ECO_BENCH) $(REGRESS_OFF_BENCH)
REGRESS_CELLS = $(REGRESS_DIR)/cells/asap7_cells.v
REGRESS_BASE_NETLIST = build/pnr/final.v
REGRESS_ECO_NETLIST = build/eco/pnr/final.v

.PHONY: regress regress-ci regress-netlist-lists

# RTL BENCHES
# The revision's bench is built with TRACE_SNOOP_PRIORITY, so that the trace also carries its model's
# priority grants.
$(REGRESS_DIR)/build_base/stamp: $(REGRESS_BASE_SOURCES) FORCE
	$(call stamp,$(VERILATOR) $(VERILATOR_FLAGS))

$(REGRESS_BASE_BENCH): $(REGRESS_DIR)/build_base/stamp
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module langur_d2h_tb -Mdir $(@D) -o bench $(REGRESS_BASE_SOURCES) \
	  > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

$(REGRESS_DIR)/build_snoop_priority/stamp: $(REGRESS_ECO_SOURCES) FORCE
	$(call stamp,$(VERILATOR) $(VERILATOR_FLAGS) -DTRACE_SNOOP_PRIORITY)

$(REGRESS_ECO_BENCH): $(REGRESS_DIR)/build_snoop_priority/stamp
	$(VERILATOR) $(VERILATOR_FLAGS) -DTRACE_SNOOP_PRIORITY --top-module langur_d2h_tb -Mdir $(@D) -o bench \
	  $(REGRESS_ECO_SOURCES) > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

$(REGRESS_DIR)/build_snoop_priority_off/stamp: $(REGRESS_OFF_SOURCES) FORCE
	$(call stamp,$(VERILATOR) $(VERILATOR_FLAGS))

$(REGRESS_OFF_BENCH): $(REGRESS_DIR)/build_snoop_priority_off/stamp
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module langur_d2h_tb -Mdir $(@D) -o bench $(REGRESS_OFF_SOURCES) \
	  > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

# NETLIST BENCHES
# The netlists are read as they stand and never rebuilt from here, so a missing one fails the run.
$(REGRESS_CELLS): scripts/cell_models.py
	python3 scripts/cell_models.py $@

regress-netlist-lists: $(REGRESS_CELLS) $(ECO_TB)
	@mkdir -p $(REGRESS_DIR)
	@printf '%s\n' $(abspath $(REGRESS_CELLS) $(REGRESS_MACROS) $(REGRESS_BASE_NETLIST) tb/langur_d2h_model.sv \
	  tb/langur_d2h_tb.sv tb/trace_dump.sv) > $(REGRESS_DIR)/netlist_base.f
	@printf '%s\n' +define+TRACE_SNOOP_PRIORITY $(abspath $(REGRESS_CELLS) $(REGRESS_MACROS) $(REGRESS_ECO_NETLIST) \
	  $(ECO_TB) tb/trace_dump.sv) > $(REGRESS_DIR)/netlist_snoop_priority.f

# RUNS AND COMPARISON
# Each run is one thread, and at most REGRESS_JOBS run at a time. The comparison runs even after a
# failed run, and the target fails if either step does. Each netlist run must also equal the same
# revision's RTL run of its seed in every cycle.
REGRESS_RTL_RUNS = random:1-$(REGRESS_SEEDS) workload:1-$(REGRESS_WORKLOAD_SEEDS)
REGRESS_NETLIST_RUNS = random:1-$(REGRESS_NETLIST_SEEDS) workload:1-$(REGRESS_NETLIST_WORKLOAD_SEEDS)

define regress_run
	SIM=$(SIM) python3 scripts/grant_regress.py --out $(REGRESS_DIR) --jobs $(REGRESS_JOBS) \
	  --timeout $(REGRESS_TIMEOUT) --rtl base=$(REGRESS_BASE_BENCH) --rtl snoop_priority=$(REGRESS_ECO_BENCH) \
	  --rtl snoop_priority_off=$(REGRESS_OFF_BENCH) --runs $(1) \
	  --inputs $(ECO_PATCH) $(ECO_BENCH_PATCH) $(if $(2),$(REGRESS_BASE_NETLIST) $(REGRESS_ECO_NETLIST)) \
	  $(if $(2),--netlist base=$(REGRESS_DIR)/netlist_base.f \
	  --netlist snoop_priority=$(REGRESS_DIR)/netlist_snoop_priority.f --netlist-runs $(2)); status=$$?; \
	python3 scripts/grant_trace_compare.py $(REGRESS_DIR)/rtl_base $(REGRESS_DIR)/rtl_snoop_priority $(1) \
	  --out $(REGRESS_DIR)/compare_rtl.txt || status=1; \
	python3 scripts/grant_trace_compare.py $(REGRESS_DIR)/rtl_base $(REGRESS_DIR)/rtl_snoop_priority_off $(1) \
	  --held --out $(REGRESS_DIR)/compare_rtl_off.txt || status=1; \
	$(if $(2),python3 scripts/grant_trace_compare.py $(REGRESS_DIR)/netlist_base $(REGRESS_DIR)/netlist_snoop_priority \
	  $(2) --out $(REGRESS_DIR)/compare_netlist.txt || status=1;) \
	$(if $(2),for revision in base snoop_priority; do python3 scripts/grant_trace_compare.py \
	  $(REGRESS_DIR)/rtl_$$revision $(REGRESS_DIR)/netlist_$$revision $(2) --views \
	  --out $(REGRESS_DIR)/compare_views_$$revision.txt || status=1; done;) \
	exit $$status
endef

regress: $(REGRESS_BENCHES) regress-netlist-lists
	$(call regress_run,$(REGRESS_RTL_RUNS),$(REGRESS_NETLIST_RUNS))

# A few seeds on the RTL alone, for CI
regress-ci: REGRESS_SEEDS = 4
regress-ci: REGRESS_WORKLOAD_SEEDS = 1
regress-ci: $(REGRESS_BENCHES)
	$(call regress_run,$(REGRESS_RTL_RUNS),)

# BAD TRACES
# Each case spoils a copy of the revision's trace of random seed 1 from the latest run, and the
# comparison must then fail with the message given.
REGRESS_CASE_TRACE = $(REGRESS_DIR)/rtl_snoop_priority/random_1.trace

.PHONY: regress-cases
regress-cases:
	@for kind in grant_moved flags_lost stimulus_changed; do \
	  python3 tests/cases/grant_trace_spoiled.py $(REGRESS_CASE_TRACE) $(CASES_DIR)/trace_$$kind $$kind || exit 1; \
	done
	$(call expect_failure,trace_grant_moved,scripts/grant_trace_compare.py $(REGRESS_DIR)/rtl_base \
	  $(CASES_DIR)/trace_grant_moved random:1 --out $(CASES_DIR)/trace_grant_moved.txt,which is not the revision)
	$(call expect_failure,trace_flags_lost,scripts/grant_trace_compare.py $(REGRESS_DIR)/rtl_base \
	  $(CASES_DIR)/trace_flags_lost random:1 --out $(CASES_DIR)/trace_flags_lost.txt,decided in None)
	$(call expect_failure,trace_stimulus_changed,scripts/grant_trace_compare.py $(REGRESS_DIR)/rtl_base \
	  $(CASES_DIR)/trace_stimulus_changed random:1 --out $(CASES_DIR)/trace_stimulus_changed.txt,stimulus differs)
	$(call expect_failure,trace_views_stimulus,scripts/grant_trace_compare.py $(REGRESS_DIR)/rtl_snoop_priority \
	  $(CASES_DIR)/trace_stimulus_changed random:1 --views --out $(CASES_DIR)/trace_views_stimulus.txt,views. inputs differ)

# BAD DRAINS
# Each case builds a copy of the base bench whose host misbehaves once the drain starts, runs it as the
# regression does, and the run must then fail with the message given: a silent host at random seed 9,
# and a host that answers once every 200 cycles at random seed 1.
DRAIN_CASES = host_silent host_slow
DRAIN_CASE_SOURCES = $(RTL) $(REGRESS_MACROS) $(UNIT_ICG) tb/langur_d2h_model.sv tb/trace_dump.sv

$(CASES_DIR)/drain_%/bench: tests/cases/drain_host_spoiled.py $(DRAIN_CASE_SOURCES) tb/langur_d2h_tb.sv
	python3 tests/cases/drain_host_spoiled.py tb/langur_d2h_tb.sv $(@D) $(patsubst drain_%,%,$(notdir $(@D)))
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module langur_d2h_tb -Mdir $(@D)/obj -o ../bench $(DRAIN_CASE_SOURCES) \
	  $(@D)/langur_d2h_tb.sv > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

.PHONY: drain-cases
drain-cases: $(DRAIN_CASES:%=$(CASES_DIR)/drain_%/bench)
	$(call expect_failure,drain_host_silent,scripts/grant_regress.py --out $(CASES_DIR)/drain_host_silent/runs \
	  --rtl base=$(CASES_DIR)/drain_host_silent/bench --runs random:9,seed 9: BENCH FAIL: random: .*traffic stopped draining)
	$(call expect_failure,drain_host_slow,scripts/grant_regress.py --out $(CASES_DIR)/drain_host_slow/runs \
	  --rtl base=$(CASES_DIR)/drain_host_slow/bench --runs random:1,seed 1: BENCH FAIL: random: .*did not drain within)
