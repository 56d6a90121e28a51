SYNTH = gatesyn
PNR = laypnr
SIM = poppy
EQUIV = eqcheck
PNR_OPTIONS = tools/layout_options.tcl

# SYNTHESIS
SYNTH_DIR = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v
SYNTH_COMMAND = $(SYNTH) tools/synth.tcl $(SYNTH_DIR) $(SDC_DIR)/func.sdc $(RTL)

$(BUILD)/stamps/synth: $(RTL) tools/synth.tcl $(SDC_FILES) /opt/signoff/sdc.tcl FORCE
	$(call stamp,$(SYNTH_COMMAND))

$(SYNTH_NETLIST): $(BUILD)/stamps/synth
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH_COMMAND) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@! grep 'SDC-002' $(SYNTH_DIR)/synth.log || { echo "synthesis: a constraint failed, see $(SYNTH_DIR)/synth.log"; rm -f $@; exit 1; }
	@grep -E 'FLOW-04[0-2]' $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/cell_counts.txt

# EQUIVALENCE
# The netlist is the synthesized one unless a later stage names its own, and the synthesis stages guide
# the proof in either case
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_DIR = $(BUILD)/eqcheck
EQUIV_COMMAND = SYNTH=$(SYNTH) EQUIV=$(EQUIV) tools/eqcheck.sh $(EQUIV_NETLIST) $(SYNTH_DIR)/stages $(EQUIV_DIR) $(RTL)

$(BUILD)/stamps/eqcheck: $(EQUIV_NETLIST) $(RTL) tools/eqcheck.sh FORCE
	$(call stamp,$(EQUIV_COMMAND))

$(EQUIV_DIR)/passed: $(BUILD)/stamps/eqcheck
	@mkdir -p $(EQUIV_DIR)
	@rm -f $@
	$(EQUIV_COMMAND) > $(EQUIV_DIR)/run.log 2>&1 || { tail -30 $(EQUIV_DIR)/run.log; exit 1; }
	@grep -h 'Verdict' $(EQUIV_DIR)/run.log | tee $@
