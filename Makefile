TOP := buteo_tgx
SIGNOFF ?= signoff
OPENROAD ?= openroad

include tools/tools.mk
-include model/model.mk

# BUILD FOLDER
# A fresh checkout builds into a plain build/ folder, so a CI or release run
# starts empty. A work tree that keeps its results may point build/ at a
# folder under /var/cache by hand.
$(shell mkdir -p build)

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSTRAINTS := $(wildcard constraints/*.sdc)
FLOW_SDC := constraints/flow.sdc

.PHONY: all synth flow-place eqcheck early bench bench-mutants floorplan-check ci signoff FORCE
all: synth

# CONTENT STAMPS
# A stage is redone when the content of its inputs or the tool versions
# change, never for a newer date alone. The stamp file is rewritten only
# when the digest differs, and each stage output depends on its stamp.
# $(call content_stamp,STAMP,INPUTS)
define content_stamp
@mkdir -p $(dir $(1))
@{ sha256sum $(2); $(TOOL_VERSIONS); } > $(1).new 2>&1
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# SYNTHESIS
SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$@,design.json $(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl)

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	$(call synthesize,$(SYNTH_DIR),$(FLOW_SDC),$(RTL_FILES))

# LAYOUT THROUGH GLOBAL PLACEMENT
# Stages run from the project root as flow/STAGE.tcl. FLOW_DIR holds their
# databases (1_floorplan, 2_place), NETLIST is the synthesized netlist and SDC
# the flow constraints. The floorplan stage sources the power grid.
FLOW_DIR := build/flow
FLOW_SCRIPTS := $(wildcard flow/*.tcl)

flow-place: $(FLOW_DIR)/2_place.def

$(FLOW_DIR)/floorplan.sha256: FORCE $(SYNTH_NETLIST)
	$(call content_stamp,$@,$(SYNTH_NETLIST) $(FLOW_SCRIPTS) $(CONSTRAINTS))

$(FLOW_DIR)/1_floorplan.odb: $(FLOW_DIR)/floorplan.sha256 $(SYNTH_NETLIST)
	$(call layout_stage,floorplan,$(FLOW_DIR),$(SYNTH_NETLIST),$(FLOW_SDC))

$(FLOW_DIR)/place.sha256: FORCE $(FLOW_DIR)/1_floorplan.odb
	$(call content_stamp,$@,$(FLOW_DIR)/1_floorplan.odb $(FLOW_SCRIPTS) $(CONSTRAINTS))

$(FLOW_DIR)/2_place.def: $(FLOW_DIR)/place.sha256 $(FLOW_DIR)/1_floorplan.odb
	$(call layout_stage,place,$(FLOW_DIR),$(SYNTH_NETLIST),$(FLOW_SDC))

# EQUIVALENCE
# The synthesized netlist is proved against the RTL, and so is the placed
# one, with scan_en low and the scan outputs taken off both sides.
EQ_DIR := build/eq
EQ_IN := $(EQ_DIR)/in

eqcheck: $(EQ_DIR)/synth.pass $(EQ_DIR)/place.pass

$(EQ_DIR)/reference.sha256: FORCE
	$(call content_stamp,$@,design.json $(RTL_FILES))

$(EQ_IN)/reference.v: $(EQ_DIR)/reference.sha256
	@mkdir -p $(EQ_IN)
	$(call equivalence_reference,$@,$(RTL_FILES),)

$(EQ_IN)/reference_scan.v: $(EQ_DIR)/reference.sha256
	@mkdir -p $(EQ_IN)
	$(call equivalence_reference,$@,$(RTL_FILES),scan_out)

$(EQ_DIR)/synth.sha256: FORCE $(SYNTH_NETLIST) $(EQ_IN)/reference.v
	$(call content_stamp,$@,$(SYNTH_NETLIST) $(EQ_IN)/reference.v)

$(EQ_DIR)/synth.pass: $(EQ_DIR)/synth.sha256 $(EQ_IN)/reference.v $(SYNTH_NETLIST)
	rm -f $@
	rm -rf $(EQ_IN)/stages && cp -r $(SYNTH_DIR)/stages $(EQ_IN)/stages
	cp $(SYNTH_NETLIST) $(EQ_IN)/synth.v
	$(call equivalence_job,$(EQ_DIR)/synth.yaml,in/reference.v,in/synth.v,in/stages,)
	$(call equivalence_run,$(EQ_DIR),$(EQ_DIR)/synth.yaml)
	touch $@

$(EQ_DIR)/place.sha256: FORCE $(FLOW_DIR)/2_place.def $(EQ_IN)/reference_scan.v
	$(call content_stamp,$@,$(FLOW_DIR)/2_place.def $(EQ_IN)/reference_scan.v)

$(EQ_DIR)/place.pass: $(EQ_DIR)/place.sha256 $(EQ_IN)/reference_scan.v $(FLOW_DIR)/2_place.def
	rm -f $@
	rm -rf $(EQ_IN)/stages && cp -r $(SYNTH_DIR)/stages $(EQ_IN)/stages
	$(call layout_netlist,$(FLOW_DIR)/2_place.odb,$(EQ_DIR)/place_full.v)
	$(call without_ports,$(EQ_DIR)/place_full.v,$(EQ_IN)/place.v,scan_out)
	$(call equivalence_job,$(EQ_DIR)/place.yaml,in/reference_scan.v,in/place.v,in/stages,scan_en: 0)
	$(call equivalence_run,$(EQ_DIR),$(EQ_DIR)/place.yaml)
	touch $@

# EARLY SIGN-OFF
# Constraints and taps on the placed layout, or on the netlist before there
# is one.
early: $(SYNTH_NETLIST)
	if [ -f $(FLOW_DIR)/2_place.def ]; then layout=$(FLOW_DIR)/2_place.def; else layout=$(SYNTH_NETLIST); fi; \
	$(SIGNOFF) run signoff/$(TOP).toml --early $$layout --out build/early

# BENCH
bench:
	$(SIGNOFF) run signoff/$(TOP).toml --only lock,design,bench --out build/bench

bench-mutants:
	$(SIGNOFF) run signoff/$(TOP).toml --only lock,design,bench,mutants --out build/bench

# FLOORPLAN CHECK
# The placed layout must pass, and the layout in tests/cases with swapped
# lanes and a lifted SRAM must fail.
floorplan-check: $(FLOW_DIR)/2_place.def
	LAYOUT=$(FLOW_DIR)/2_place.def $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl
	if LAYOUT=tests/cases/floorplan_swapped_lanes.def $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl; then \
	  echo "the floorplan check passed a layout with swapped lanes"; exit 1; fi

# CONTINUOUS INTEGRATION
ci:
	$(MAKE) bench-mutants
	$(MAKE) flow-place
	$(MAKE) eqcheck
	$(MAKE) early
	$(MAKE) floorplan-check

# FULL SIGN-OFF
signoff: flow-place
	$(SIGNOFF) run signoff/$(TOP).toml

FORCE:
