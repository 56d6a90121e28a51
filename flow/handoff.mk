# HAND-OFF VIEWS
# Each view is made from the source folder's final layout as it stands, and only once the sign-off
# report has passed that layout's DEF. The source files are hashed into the stamp and are no
# prerequisites, so that the hand-off never runs a layout stage again.
HANDOFF_SOURCE ?= $(PNR_DIR)
HANDOFF_DIR ?= $(BUILD)/handoff/base
HANDOFF_SIGNOFF ?= $(SIGNOFF_OUT)/report.json
HANDOFF_THREADS ?= 4

HANDOFF_ECO_SOURCE ?= $(ECO_PNR_DIR)
HANDOFF_ECO_DIR ?= $(BUILD)/handoff/eco
HANDOFF_ECO_SIGNOFF ?= $(SIGNOFF_OUT)_eco/report.json

HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift
HANDOFF_RUN = $(HANDOFF_DIR)/run
HANDOFF_STAMP = $(BUILD)/stamps/handoff_$(notdir $(HANDOFF_DIR))
HANDOFF_INPUTS = $(addprefix $(HANDOFF_SOURCE)/,final.odb final.def final.gds)
HANDOFF_SCRIPTS = flow/handoff_layout.tcl flow/handoff_model.tcl flow/handoff_sdc.tcl
HANDOFF_ENV = PNR_DIR=$(HANDOFF_SOURCE) HANDOFF_DIR=$(HANDOFF_DIR) PNR_THREADS=$(HANDOFF_THREADS)

HANDOFF_LAYOUT_VIEWS = $(addprefix $(HANDOFF_DIR)/$(TOP),.lef .v _physical.v _max.spef _min.spef)
HANDOFF_MODELS = $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(TOP)_%.lib)
HANDOFF_SDCS = $(HANDOFF_MODES:%=$(HANDOFF_DIR)/$(TOP)_%.sdc)
HANDOFF_VIEWS = $(HANDOFF_LAYOUT_VIEWS) $(HANDOFF_MODELS) $(HANDOFF_SDCS) $(HANDOFF_DIR)/$(TOP).gds

# The platform's extraction rules hold one model, so every corner reads the same parasitics
HANDOFF_RC_SS = max
HANDOFF_RC_TT = max
HANDOFF_RC_FF = min

.PHONY: handoff handoff-eco handoff-check handoff-check-eco

define handoff_session
	@mkdir -p $(HANDOFF_RUN)
	@echo "handoff: $(1)"
	@$(HANDOFF_ENV) $(3) $(PNR) -exit $(2) > $(HANDOFF_RUN)/$(1).log 2>&1 || \
	  { tail -n 30 $(HANDOFF_RUN)/$(1).log; echo "handoff: $(1) failed, see $(HANDOFF_RUN)/$(1).log"; exit 1; }
endef

$(HANDOFF_STAMP): flow/handoff.mk $(HANDOFF_SCRIPTS) $(PNR_COMMON) scripts/handoff_judged.py FORCE
	@mkdir -p $(@D)
	@python3 scripts/handoff_judged.py $(HANDOFF_SIGNOFF) $(HANDOFF_SOURCE)/final.def
	@sha256sum $(HANDOFF_INPUTS) $(filter-out FORCE,$^) > $@.new || \
	  { rm -f $@.new; echo "handoff: $(HANDOFF_SOURCE) lacks a final layout file"; exit 1; }
	@echo 'handoff $(HANDOFF_SOURCE) $(HANDOFF_DIR)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; rm -f $(HANDOFF_DIR)/manifest.txt; echo "$@: inputs changed"; fi

# GDS
# Copied only if it is the file that sign-off judged
$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_STAMP)
	@mkdir -p $(@D)
	@rm -f $@
	@python3 scripts/handoff_judged.py $(HANDOFF_SIGNOFF) $(HANDOFF_SOURCE)/final.gds
	cp $(HANDOFF_SOURCE)/final.gds $@

# ABSTRACT, NETLISTS AND PARASITICS
$(HANDOFF_LAYOUT_VIEWS) &: $(HANDOFF_STAMP)
	$(call handoff_session,layout,flow/handoff_layout.tcl)

# TIMING MODELS
# One session a corner, on a copy of the constraints without set_driving_cell
# The copies keep the folders of the originals, so that a grade's constraints still find the shared ones.
HANDOFF_MODEL_SDC = $(HANDOFF_RUN)/$(SDC_DIR)/func.sdc

$(HANDOFF_MODEL_SDC): $(SDC_FILES)
	@for file in $^; do mkdir -p $(HANDOFF_RUN)/$$(dirname $$file); \
	  sed '/^[[:space:]]*set_driving_cell/d' $$file > $(HANDOFF_RUN)/$$file; done
	@grep -q '^[[:space:]]*set_driving_cell' $^ || { echo "handoff: no set_driving_cell found in constraints/"; exit 1; }
	@! grep -rq 'set_driving_cell' $(HANDOFF_RUN)/constraints || { echo "handoff: a set_driving_cell is left in $(HANDOFF_RUN)"; exit 1; }

$(HANDOFF_DIR)/$(TOP)_%.lib: $(HANDOFF_STAMP) $(HANDOFF_MODEL_SDC) $(HANDOFF_DIR)/$(TOP)_max.spef
	$(call handoff_session,model_$*,flow/handoff_model.tcl,HANDOFF_CORNER=$* HANDOFF_SPEF=$(HANDOFF_DIR)/$(TOP)_$(HANDOFF_RC_$*).spef SDC=$(HANDOFF_MODEL_SDC))

# CONSTRAINTS BY MODE
$(HANDOFF_DIR)/$(TOP)_%.sdc: $(HANDOFF_STAMP) $(HANDOFF_DIR)/$(TOP)_max.spef
	$(call handoff_session,sdc_$*,flow/handoff_sdc.tcl,HANDOFF_MODE=$* SDC=$(SDC_DIR)/$*.sdc)

# MANIFEST
# The hash of every view and of the layout it came from
$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_VIEWS)
	@{ echo "source $(HANDOFF_SOURCE)"; echo "sign-off report $(HANDOFF_SIGNOFF)"; \
	  cd $(HANDOFF_DIR) && sha256sum $(notdir $^); } > $@.new
	@sha256sum $(HANDOFF_INPUTS) >> $@.new
	@mv $@.new $@

handoff: $(HANDOFF_DIR)/manifest.txt

handoff-eco:
	$(MAKE) handoff HANDOFF_SOURCE=$(HANDOFF_ECO_SOURCE) HANDOFF_DIR=$(HANDOFF_ECO_DIR) HANDOFF_SIGNOFF=$(HANDOFF_ECO_SIGNOFF)

# PORT CHECK
# Each corner's model is timed in a parent against the block's own port budgets, beside the block's
# netlist with its parasitics under the same constraints, and the two sets of port slacks are compared.
HANDOFF_CHECK = $(HANDOFF_DIR)/check
HANDOFF_PORT_TABLES = $(foreach view,block model,$(HANDOFF_CORNERS:%=$(HANDOFF_CHECK)/ports_$(view)_%.tsv))

$(HANDOFF_CHECK)/ports_block_%.tsv: $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_max.spef scripts/handoff_ports.tcl $(SDC_DIR)/func.sdc
	@mkdir -p $(@D)
	@PORTS_VIEW=block PORTS_CORNER=$* PORTS_NETLIST=$(HANDOFF_DIR)/$(TOP).v PORTS_SDC=$(SDC_DIR)/func.sdc \
	  PORTS_SPEF=$(HANDOFF_DIR)/$(TOP)_$(HANDOFF_RC_$*).spef PORTS_REPORT=$@ \
	  sta -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff_ports.tcl > $(@:.tsv=.log) 2>&1 || \
	  { tail -n 20 $(@:.tsv=.log); rm -f $@; exit 1; }

HANDOFF_PARENT_SDC = tests/cases/handoff_parent$(if $(GRADE),_$(GRADE)).sdc

$(HANDOFF_CHECK)/ports_model_%.tsv: $(HANDOFF_DIR)/$(TOP)_%.lib $(HANDOFF_DIR)/$(TOP).v scripts/handoff_ports.tcl \
  $(HANDOFF_PARENT_SDC) $(SDC_DIR)/func.sdc
	@mkdir -p $(@D)
	@PORTS_VIEW=model PORTS_CORNER=$* PORTS_NETLIST=$(HANDOFF_DIR)/$(TOP).v PORTS_SDC=$(HANDOFF_PARENT_SDC) \
	  PORTS_MODEL=$(HANDOFF_DIR)/$(TOP)_$*.lib PORTS_REPORT=$@ \
	  sta -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff_ports.tcl > $(@:.tsv=.log) 2>&1 || \
	  { tail -n 20 $(@:.tsv=.log); rm -f $@; exit 1; }

handoff-check: $(HANDOFF_PORT_TABLES) scripts/handoff_ports.py
	@python3 scripts/handoff_ports.py $(HANDOFF_CHECK) $(HANDOFF_CORNERS) --signoff $(dir $(HANDOFF_SIGNOFF))timing/func \
	  > $(HANDOFF_CHECK)/ports.txt; \
	  status=$$?; cat $(HANDOFF_CHECK)/ports.txt; exit $$status

handoff-check-eco:
	$(MAKE) handoff-check HANDOFF_SOURCE=$(HANDOFF_ECO_SOURCE) HANDOFF_DIR=$(HANDOFF_ECO_DIR) HANDOFF_SIGNOFF=$(HANDOFF_ECO_SIGNOFF)

# ABSTRACT AGAINST THE 900 MHZ GRADE
# Another grade must keep the 900 MHz grade's pins, pin order, pin shapes and outline.
HANDOFF_REFERENCE_LEF ?= build/handoff/base/$(TOP).lef

handoff-compare: $(HANDOFF_DIR)/$(TOP).lef scripts/lef_pins_compare.py
	python3 scripts/lef_pins_compare.py $(HANDOFF_REFERENCE_LEF) $(HANDOFF_DIR)/$(TOP).lef
