TOP := buteo_tgx
SIGNOFF ?= signoff
OPENROAD ?= openroad

.DEFAULT_GOAL := all
include tools/tools.mk
-include model/model.mk

# BUILD FOLDER
# A fresh checkout builds into a plain build/ folder, so a CI or release run
# starts empty. A work tree that keeps its results may point build/ at a
# folder under /var/cache by hand.
$(shell mkdir -p build)

DESIGN_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_FILES := $(DESIGN_RTL_FILES)

# LAYOUT VARIANT
# The east layout builds in build/. The north variant of release 1.4, which
# is deferred, builds in build/north from the same RTL with a sign-off
# configuration of its own; the layout scripts read VARIANT too. Neither
# sign-off nor CI runs it (the README names the commit at which it was last
# built).
VARIANT ?= east
export VARIANT
ifeq ($(VARIANT),east)
BUILD_DIR := build
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_NAME := full
else ifeq ($(VARIANT),north)
BUILD_DIR := build/north
SIGNOFF_CONFIG := signoff/$(TOP)_north.toml
SIGNOFF_NAME := north
else
$(error VARIANT is east or north, not $(VARIANT))
endif
CONSTRAINTS := $(wildcard constraints/*.sdc)
FLOW_SDC := constraints/flow.sdc

.PHONY: all synth flow-place equivalence early bench bench-coverage mutants bench-mutants floorplan-check ci ci-function \
  ci-mutants ci-layout signoff FORCE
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
SYNTH_DIR := $(BUILD_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$@,design.json $(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl)

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	$(call synthesize,$(SYNTH_DIR),$(FLOW_SDC),$(RTL_FILES))

# Cells of the flat netlist by RTL unit, for the size figures in the README
.PHONY: unit-counts
unit-counts: $(SYNTH_NETLIST)
	python3 scripts/cells_by_unit.py $(SYNTH_NETLIST) | tee $(SYNTH_DIR)/cells_by_unit.txt

# LAYOUT THROUGH GLOBAL PLACEMENT
# Stages run from the project root as flow/STAGE.tcl. FLOW_DIR holds their
# databases (1_floorplan, 2_place), NETLIST is the synthesized netlist and SDC
# the flow constraints. The floorplan stage sources the power grid. Each
# stage's stamp holds the scripts that it runs, so an edit restarts the flow
# at the stage that changed.
FLOW_DIR := $(BUILD_DIR)/flow
HANDOFF_DIR := $(BUILD_DIR)/handoff
VIEWS_DIR := $(HANDOFF_DIR)/views
FLOW_COMMON := flow/settings.tcl flow/platform.tcl tools/stage_timing.tcl
FLOORPLAN_SCRIPTS := $(FLOW_COMMON) flow/floorplan.tcl flow/pdn.tcl flow/pins.tcl flow/scan_swap.tcl
PLACE_SCRIPTS := $(FLOW_COMMON) flow/place.tcl flow/io_registers.tcl flow/spares.tcl flow/scan_stitch.tcl flow/place_reports.tcl

flow-place: $(FLOW_DIR)/2_place.def

$(FLOW_DIR)/floorplan.sha256: FORCE $(SYNTH_NETLIST)
	$(call content_stamp,$@,$(SYNTH_NETLIST) $(FLOORPLAN_SCRIPTS) $(CONSTRAINTS))

$(FLOW_DIR)/1_floorplan.odb: $(FLOW_DIR)/floorplan.sha256 $(SYNTH_NETLIST)
	$(call layout_stage,floorplan,$(FLOW_DIR),$(SYNTH_NETLIST),$(FLOW_SDC))

$(FLOW_DIR)/place.sha256: FORCE $(FLOW_DIR)/1_floorplan.odb
	$(call content_stamp,$@,$(FLOW_DIR)/1_floorplan.odb $(PLACE_SCRIPTS) $(CONSTRAINTS))

$(FLOW_DIR)/2_place.def: $(FLOW_DIR)/place.sha256 $(FLOW_DIR)/1_floorplan.odb
	$(call layout_stage,place,$(FLOW_DIR),$(SYNTH_NETLIST),$(FLOW_SDC))

# EQUIVALENCE
# The synthesized netlist is proved against the RTL, and so is the placed
# one, with scan_en low and the scan outputs taken off both sides. Both jobs
# copy the synthesis hints into one folder, so the placed proof waits for
# the synthesized one (under -j they raced for it in a CI run).
EQ_DIR := $(BUILD_DIR)/eq
EQ_IN := $(EQ_DIR)/in

equivalence: $(EQ_DIR)/synth.pass $(EQ_DIR)/place.pass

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

$(EQ_DIR)/place.pass: $(EQ_DIR)/place.sha256 $(EQ_IN)/reference_scan.v $(FLOW_DIR)/2_place.def | $(EQ_DIR)/synth.pass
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
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $$layout --out $(BUILD_DIR)/early

# BENCH
# SIGNOFF_CORES bounds sign-off's simulations, which take every core
# otherwise.
SIGNOFF_CORES ?=
SIGNOFF_JOBS := $(if $(SIGNOFF_CORES),-j $(SIGNOFF_CORES))

bench:
	$(SIGNOFF) run signoff/$(TOP).toml $(SIGNOFF_JOBS) --only lock,design,bench --out build/bench

# Coverage joined these checks at RTL freeze.
bench-coverage:
	$(SIGNOFF) run signoff/$(TOP).toml $(SIGNOFF_JOBS) --only lock,design,bench,coverage --out build/bench

# The mutant check builds and runs a bench of its own, with its own run of
# every test without a mutant, so it can run apart from the others. Its
# folder is its own because each run empties the folder it writes to.
mutants:
	$(SIGNOFF) run signoff/$(TOP).toml $(SIGNOFF_JOBS) --only mutants --out build/mutants

bench-mutants:
	$(SIGNOFF) run signoff/$(TOP).toml $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/bench

# FLOORPLAN CHECK
# The placed layout must pass. The layout in tests/cases with swapped lanes
# and a lifted SRAM must fail, and so must copies of the placed layout with a
# die 3% too wide and with one PHY pin moved to the next edge.
floorplan-check: $(FLOW_DIR)/2_place.def
	LAYOUT=$(FLOW_DIR)/2_place.def $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl
	if LAYOUT=tests/cases/floorplan_swapped_lanes.def $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl; then \
	  echo "the floorplan check passed a layout with swapped lanes"; exit 1; fi
	@mkdir -p $(BUILD_DIR)/floorplan_fault
	python3 tests/cases/floorplan_faults.py outline $(FLOW_DIR)/2_place.def $(BUILD_DIR)/floorplan_fault/outline.def
	if LAYOUT=$(BUILD_DIR)/floorplan_fault/outline.def $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl \
	    > $(BUILD_DIR)/floorplan_fault/outline.log 2>&1; then \
	  echo "the floorplan check passed a die 3% too wide"; exit 1; fi
	grep "^FAIL  die_aspect" $(BUILD_DIR)/floorplan_fault/outline.log
	python3 tests/cases/floorplan_faults.py wrong_edge $(FLOW_DIR)/2_place.def $(BUILD_DIR)/floorplan_fault/wrong_edge.def
	if LAYOUT=$(BUILD_DIR)/floorplan_fault/wrong_edge.def $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl \
	    > $(BUILD_DIR)/floorplan_fault/wrong_edge.log 2>&1; then \
	  echo "the floorplan check passed a PHY pin on the wrong edge"; exit 1; fi
	grep -E "^FAIL  pin_sides .*tx0_data\[3\] on the (east|south) edge" $(BUILD_DIR)/floorplan_fault/wrong_edge.log

# CONTINUOUS INTEGRATION
# Six branches side by side. Every bench build spends most of its time
# compiling one large testbench function on a single core, so the mutant check
# runs on its own and starts its build at once rather than after the bench.
# Sign-off books four cores for a build that keeps one busy, so the counts
# below add up past 15 while the load stays under it. The mutant runs come
# last, when the other branches are done, and may take every core.
ci:
	$(MAKE) tools-check
	$(MAKE) -j6 --output-sync=target ci-function ci-mutants ci-layout

# Bench and coverage build at the same time
ci-function:
	$(MAKE) bench-coverage SIGNOFF_CORES=8

ci-mutants:
	$(MAKE) mutants SIGNOFF_CORES=15

ci-layout:
	$(MAKE) flow-place
	$(MAKE) equivalence
	$(MAKE) early
	$(MAKE) floorplan-check

# OWN CHECKS
# What sign-off does not measure, on the final layout once it exists and on
# the placed one before it. Every check leaves its log and exit code in
# OWN_RESULTS, and the table is printed from them, so one failure does not
# hide the others.
OWN_DIR := $(BUILD_DIR)/own
OWN_RESULTS := $(OWN_DIR)/results
OWN_LAYOUT ?= $(firstword $(wildcard $(FLOW_DIR)/final.def) $(FLOW_DIR)/2_place.def)
OWN_SPEF ?= $(if $(filter $(FLOW_DIR)/final.def,$(OWN_LAYOUT)),$(wildcard $(FLOW_DIR)/6_final.spef))
OWN_NETLIST := $(OWN_DIR)/netlist/$(TOP).v
OWN_CHECKS := floorplan slvt clocks scan reset phy_slow phy_fast pins model_slow model_fast \
  sdc_func_slow sdc_func_fast sdc_shift_slow sdc_shift_fast spares
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(foreach vt,R L SL,$(OWN_DIR)/cells/asap7_$(vt).v)
GATE_FILES := $(CELL_MODELS) $(wildcard tb/macros/*.v)

.PHONY: own-checks own-faults $(addprefix own-,$(OWN_CHECKS)) scan-faults reset-fault slvt-fault phy-margin-tight floorplan-fault \
  pin-order-fault model-fault sdc-fault clock-gate-fault spare-faults

own-checks:
	rm -rf $(OWN_RESULTS)
	-$(MAKE) -k $(addprefix own-,$(OWN_CHECKS))
	python3 scripts/own_summary.py $(OWN_RESULTS) $(OWN_CHECKS)

own-faults: scan-faults reset-fault slvt-fault phy-margin-tight floorplan-fault pin-order-fault model-fault sdc-fault \
  clock-gate-fault spare-faults

# $(call record_result,CHECK) right after the command that wrote the check's log
record_result = status=$$?; echo $$status > $(OWN_RESULTS)/$(1).status; grep -v "^\[INFO\|^\[WARNING\|^Warning" $(OWN_RESULTS)/$(1).log | tail -80; exit $$status

# The kit models RVT cells only. The LVT and SLVT cells behave alike, so
# copies are made under their names.
$(OWN_DIR)/cells/asap7_%.v:
	@mkdir -p $(dir $@)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v)) > $@

# Written under another name first, so that a make run beside this one
# never reads half a netlist.
$(OWN_NETLIST): FORCE
	@mkdir -p $(dir $@)
	$(call layout_file_netlist,$(OWN_LAYOUT),$@.new)
	mv $@.new $@

own-floorplan:
	@mkdir -p $(OWN_RESULTS)
	LAYOUT=$(OWN_LAYOUT) $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl > $(OWN_RESULTS)/floorplan.log 2>&1; $(call record_result,floorplan)

own-slvt:
	@mkdir -p $(OWN_RESULTS)
	LAYOUT=$(OWN_LAYOUT) $(OPENROAD) -no_splash -exit scripts/slvt_share.tcl > $(OWN_RESULTS)/slvt.log 2>&1; $(call record_result,slvt)

# The clock report is required once there is a routed layout.
own-clocks:
	@mkdir -p $(OWN_RESULTS)
	if [ -f scripts/clock_report.tcl ]; then \
	  LAYOUT=$(OWN_LAYOUT) $(OPENROAD) -no_splash -exit scripts/clock_report.tcl; \
	elif [ -f $(FLOW_DIR)/final.def ]; then \
	  echo "clock report: FAIL, scripts/clock_report.tcl is missing"; false; \
	else \
	  echo "clock report: not run, no script yet and no routed layout"; \
	fi > $(OWN_RESULTS)/clocks.log 2>&1; $(call record_result,clocks)

# Scan shift at 10 ns through every chain, with lengths traced in the netlist
own-scan: $(OWN_NETLIST) $(CELL_MODELS)
	@mkdir -p $(OWN_DIR)/scan $(OWN_RESULTS)
	{ python3 scripts/scan_chains.py $(OWN_NETLIST) $(OWN_DIR)/scan/chains.svh && \
	  $(call gate_simulation,tb_scan_shift,$(OWN_DIR)/scan,$(GATE_FILES) $(OWN_NETLIST) tests/scan/tb_scan_shift.sv); \
	} > $(OWN_RESULTS)/scan.log 2>&1; $(call record_result,scan)

# Every register from X, resets released, the link enabled
own-reset: $(OWN_NETLIST) $(CELL_MODELS)
	@mkdir -p $(OWN_RESULTS)
	$(call gate_simulation,tb_reset_x,tests/reset_x,$(GATE_FILES) $(OWN_NETLIST) tests/reset_x/tb_reset_x.sv) \
	  > $(OWN_RESULTS)/reset.log 2>&1; $(call record_result,reset)

# One session for each corner, because a generated clock's latency mixes
# corners within one session.
own-phy_slow own-phy_fast: own-phy_%:
	@mkdir -p $(OWN_RESULTS)
	LAYOUT=$(OWN_LAYOUT) CORNER=$* SPEF=$(OWN_SPEF) WORK_DIR=$(OWN_DIR)/phy \
	  $(OPENROAD) -no_splash -exit scripts/phy_margin.tcl > $(OWN_RESULTS)/phy_$*.log 2>&1; $(call record_result,phy_$*)

# SerDes pin order of the layout against the order that the integration
# notes give
own-pins:
	@mkdir -p $(OWN_RESULTS)
	python3 scripts/pin_order.py $(OWN_LAYOUT) --check > $(OWN_RESULTS)/pins.log 2>&1; $(call record_result,pins)

# Spare cells of the layout against the placed layout that created them
SPARE_START ?= $(FLOW_DIR)/2_place.def
SPARE_FLAGS ?=
own-spares:
	@mkdir -p $(OWN_RESULTS)
	python3 scripts/spare_report.py $(OWN_LAYOUT) --start $(SPARE_START) $(SPARE_FLAGS) > $(OWN_RESULTS)/spares.log 2>&1; \
	  $(call record_result,spares)

# The hand-off model in a chip-level run against the flat per-bit report and
# host port slacks of the same corner
STA ?= sta
own-model_slow own-model_fast: own-model_%: own-phy_% $(VIEWS_DIR)/$(TOP)_%.lib $(VIEWS_DIR)/$(TOP).lef
	@mkdir -p $(OWN_RESULTS)
	CORNER=$* MODEL=$(VIEWS_DIR)/$(TOP)_$*.lib LEF=$(VIEWS_DIR)/$(TOP).lef FLAT=$(OWN_DIR)/phy/margins_$*.txt \
	  WORK_DIR=$(OWN_DIR)/model $(STA) -no_splash -exit scripts/model_check.tcl > $(OWN_RESULTS)/model_$*.log 2>&1; \
	  $(call record_result,model_$*)

# The hand-off constraints of each mode, read without sign-off's SDC
# procedures, against the project's constraints read with them, one corner a
# session
SDC_CHECKS := sdc_func_slow sdc_func_fast sdc_shift_slow sdc_shift_fast
$(addprefix own-,$(SDC_CHECKS)): own-sdc_%: $(VIEWS_DIR)/%.sdc
	@mkdir -p $(OWN_RESULTS) $(OWN_DIR)/sdc
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) $(HANDOFF_SDC_LAYOUT) \
	  SDC=$(VIEWS_DIR)/$*.sdc WORK_DIR=$(OWN_DIR)/sdc \
	  $(OPENROAD) -threads 4 -no_splash -exit scripts/handoff_sdc_check.tcl > $(OWN_RESULTS)/sdc_$*.log 2>&1; \
	  $(call record_result,sdc_$*)

# CLOCK GATE DUTY
# A probe bound to every clock gate counts its enable over the workload run
# of the RTL, and the registers behind each gate are counted in the
# synthesized netlist. The table is committed as doc/gate_duty.rst, which
# sign-off compares with this one.
POWER_DIR := $(BUILD_DIR)/power
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_INCLUDES := tb model rtl

.PHONY: gate-duty
gate-duty: $(POWER_DIR)/gate_duty.rst

$(POWER_DIR)/duty.sha256: FORCE $(SYNTH_NETLIST)
	$(call content_stamp,$@,$(SYNTH_NETLIST) $(RTL_FILES) $(BENCH_FILES) tests/power/gate_duty_probe.sv scripts/gate_duty.py)

$(POWER_DIR)/gate_duty.rst: $(POWER_DIR)/duty.sha256 $(SYNTH_NETLIST) $(OWN_DIR)/cells/asap7_R.v
	$(call rtl_simulation,tb_$(TOP),$(BENCH_INCLUDES),$(OWN_DIR)/cells/asap7_R.v $(RTL_FILES) $(BENCH_FILES) \
	  tests/power/gate_duty_probe.sv +test=workload +period_ns=0.8) > $(POWER_DIR)/workload.log 2>&1 \
	  || { tail -20 $(POWER_DIR)/workload.log; exit 1; }
	grep -q "^BENCH PASS" $(POWER_DIR)/workload.log
	python3 scripts/gate_duty.py $(POWER_DIR)/workload.log $(SYNTH_NETLIST) --rst $@

# BAD INPUTS FOR THE OWN CHECKS
# Each target passes only if the check fails on its broken input, and on the
# part that was broken.
scan-faults: $(OWN_NETLIST) $(CELL_MODELS)
	for fault in cut edge; do \
	  folder=$(OWN_DIR)/scan_$$fault; mkdir -p $$folder; \
	  python3 tests/cases/scan_faults.py $$fault $(OWN_NETLIST) $$folder/netlist.v || exit 1; \
	  python3 scripts/scan_chains.py $$folder/netlist.v $$folder/chains.svh > $$folder/simulation.log || exit 1; \
	  if $(call gate_simulation,tb_scan_shift,$$folder,$(GATE_FILES) $$folder/netlist.v tests/scan/tb_scan_shift.sv) >> $$folder/simulation.log 2>&1; then \
	    echo "the scan check passed a netlist with a $$fault fault"; exit 1; \
	  fi; \
	  grep -E "^chain +[46] .*FAIL" $$folder/simulation.log || exit 1; \
	done

reset-fault: $(OWN_NETLIST) $(CELL_MODELS)
	mkdir -p $(OWN_DIR)/reset_fault
	python3 tests/cases/reset_faults.py $(OWN_NETLIST) $(OWN_DIR)/reset_fault/netlist.v
	if $(call gate_simulation,tb_reset_x,tests/reset_x,$(GATE_FILES) $(OWN_DIR)/reset_fault/netlist.v tests/reset_x/tb_reset_x.sv) \
	    > $(OWN_DIR)/reset_fault/simulation.log 2>&1; then \
	  echo "the reset check passed a netlist whose sb_tx register has no reset"; exit 1; \
	fi
	grep "^FAIL  sb_tx" $(OWN_DIR)/reset_fault/simulation.log

slvt-fault:
	mkdir -p $(OWN_DIR)/slvt_fault
	python3 tests/cases/slvt_heavy.py $(OWN_LAYOUT) $(OWN_DIR)/slvt_fault/layout.def
	if LAYOUT=$(OWN_DIR)/slvt_fault/layout.def $(OPENROAD) -no_splash -exit scripts/slvt_share.tcl > $(OWN_DIR)/slvt_fault/slvt.log 2>&1; then \
	  echo "the SLVT check passed a layout of SLVT cells"; exit 1; \
	fi
	grep "^FAIL  SLVT share" $(OWN_DIR)/slvt_fault/slvt.log

# One row more past the east edge of the finished layout's core takes its
# utilization out of the band.
floorplan-fault:
	mkdir -p $(OWN_DIR)/floorplan_fault
	python3 tests/cases/floorplan_faults.py sparse $(OWN_LAYOUT) $(OWN_DIR)/floorplan_fault/layout.def
	if LAYOUT=$(OWN_DIR)/floorplan_fault/layout.def $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl > $(OWN_DIR)/floorplan_fault/floorplan.log 2>&1; then \
	  echo "the floorplan check passed a core 5% wider"; exit 1; \
	fi
	grep "^FAIL  utilization" $(OWN_DIR)/floorplan_fault/floorplan.log

# Two east pins swapped must fail the order check, and a pin off the edge
# must stop the pin tables.
pin-order-fault:
	mkdir -p $(OWN_DIR)/pin_fault
	python3 tests/cases/pin_order_faults.py swap $(OWN_LAYOUT) $(OWN_DIR)/pin_fault/swap.def
	if python3 scripts/pin_order.py $(OWN_DIR)/pin_fault/swap.def --check > $(OWN_DIR)/pin_fault/swap.log 2>&1; then \
	  echo "the pin order check passed a layout with two east pins swapped"; exit 1; fi
	grep "^FAIL  RX lane 0" $(OWN_DIR)/pin_fault/swap.log
	python3 tests/cases/pin_order_faults.py off_edge $(OWN_LAYOUT) $(OWN_DIR)/pin_fault/off_edge.def
	if python3 scripts/pin_order.py $(OWN_DIR)/pin_fault/off_edge.def --csv $(OWN_DIR)/pin_fault/pins.csv \
	    > $(OWN_DIR)/pin_fault/off_edge.log 2>&1; then \
	  echo "the pin tables were written for a layout with a pin off the edge"; exit 1; fi
	grep "rx0_rst_n .* on no edge" $(OWN_DIR)/pin_fault/off_edge.log

# A model with one TX arc removed, one with an RX arc 5 ps late and one with
# the m_axis_tready hold arc 5 ps larger must each fail the model check on
# that item.
model-fault: own-phy_slow $(VIEWS_DIR)/$(TOP)_slow.lib $(VIEWS_DIR)/$(TOP).lef
	mkdir -p $(OWN_DIR)/model_fault
	for fault in drop shift host; do \
	  python3 tests/cases/model_faults.py $$fault $(VIEWS_DIR)/$(TOP)_slow.lib $(OWN_DIR)/model_fault/$$fault.lib || exit 1; \
	  if CORNER=slow MODEL=$(OWN_DIR)/model_fault/$$fault.lib LEF=$(VIEWS_DIR)/$(TOP).lef FLAT=$(OWN_DIR)/phy/margins_slow.txt \
	      WORK_DIR=$(OWN_DIR)/model_fault/$$fault $(STA) -no_splash -exit scripts/model_check.tcl \
	      > $(OWN_DIR)/model_fault/$$fault.log 2>&1; then \
	    echo "the model check passed a model with a $$fault fault"; exit 1; \
	  fi; \
	done
	grep -E "^tx1_data\[7\] fall setup .*FAIL" $(OWN_DIR)/model_fault/drop.log
	grep -E "^rx0_data\[3\] rise setup .*FAIL" $(OWN_DIR)/model_fault/shift.log
	grep -E "^m_axis_tready hold .*FAIL" $(OWN_DIR)/model_fault/host.log

# The hand-off model's host items, arc by arc, in the layout tool that writes
# the model and in the timing tool of the flat figures, at both corners, on
# the same layout, parasitics and constraints: the worst m_axis_tready hold
# path and the paths to the two registers where the tools ended it on the
# 1.1 layout, with the delay calculation of every cell arc, and the model's
# clock-to-output arcs against the flat arrivals (runs/r20_model.rst).
MODEL_DIAGNOSIS_DIR := $(OWN_DIR)/model_diagnosis
MODEL_DIAGNOSIS_ENDPOINTS := u_host_egress.m_axis_tdata[7]$$_SDFFE_PP0P_/D u_host_egress.m_axis_tdata[17]$$_SDFFE_PP0P_/D
.PHONY: model-diagnosis
model-diagnosis: $(FLOW_DIR)/final.def $(addprefix $(MODEL_SDC_DIR)/,$(HANDOFF_SDC)) \
  $(HANDOFF_DIR)/$(TOP)_slow.lib $(HANDOFF_DIR)/$(TOP)_fast.lib
	mkdir -p $(MODEL_DIAGNOSIS_DIR)
	for corner in slow fast; do \
	  export LAYOUT=$(FLOW_DIR)/final.def SPEF=$(FLOW_DIR)/6_final.spef SDC=$(MODEL_SDC_DIR)/func.sdc CORNER=$$corner \
	    ENDPOINTS='$(MODEL_DIAGNOSIS_ENDPOINTS)'; \
	  WORK_DIR=$(MODEL_DIAGNOSIS_DIR)/layout_$$corner $(call layout_timing,scripts/model_diagnosis.tcl,$(MODEL_DIAGNOSIS_DIR)/layout_$$corner.log); \
	  WORK_DIR=$(MODEL_DIAGNOSIS_DIR)/timing_$$corner $(OPENROAD) -threads 4 -no_splash -exit scripts/model_diagnosis.tcl \
	    > $(MODEL_DIAGNOSIS_DIR)/timing_$$corner.log 2>&1 || { tail -20 $(MODEL_DIAGNOSIS_DIR)/timing_$$corner.log; exit 1; }; \
	  grep -q "model diagnosis $$corner: done" $(MODEL_DIAGNOSIS_DIR)/layout_$$corner.log || exit 1; \
	  grep -q "model diagnosis $$corner: done" $(MODEL_DIAGNOSIS_DIR)/timing_$$corner.log || exit 1; \
	  python3 scripts/model_output_arcs.py $(HANDOFF_DIR)/$(TOP)_$$corner.lib $(MODEL_DIAGNOSIS_DIR)/layout_$$corner.log 10 \
	    > $(MODEL_DIAGNOSIS_DIR)/output_arcs_$$corner.txt || exit 1; \
	  tail -2 $(MODEL_DIAGNOSIS_DIR)/output_arcs_$$corner.txt; \
	done

# The constraints check must fail on a core_clk reference register about
# 180 ps ahead of the mean, on a missing set_output_delay and on a call to
# at_mean_arrival, each on the item that was broken.
sdc-fault: $(VIEWS_DIR)/func_slow.sdc
	mkdir -p $(OWN_DIR)/sdc_fault
	for fault in pin output call; do \
	  python3 tests/cases/handoff_sdc_faults.py $$fault $(VIEWS_DIR)/func_slow.sdc $(OWN_DIR)/sdc_fault/$$fault.sdc || exit 1; \
	  if MODE=func CORNER=slow $(HANDOFF_SDC_LAYOUT) SDC=$(OWN_DIR)/sdc_fault/$$fault.sdc WORK_DIR=$(OWN_DIR)/sdc_fault \
	      $(OPENROAD) -threads 4 -no_splash -exit scripts/handoff_sdc_check.tcl > $(OWN_DIR)/sdc_fault/$$fault.log 2>&1; then \
	    echo "the constraints check passed the $$fault fault"; exit 1; \
	  fi; \
	done
	grep "^FAIL  setup group core_clk" $(OWN_DIR)/sdc_fault/pin.log
	grep "^FAIL  setup port m_axis_tdata\[0\]" $(OWN_DIR)/sdc_fault/output.log
	grep "^FAIL .*invalid command name \"at_mean_arrival\"" $(OWN_DIR)/sdc_fault/call.log

# A clock gate held closed drops its registers from the timer's core_clk
# registers, and the clock report must fail on that gate rather than measure
# skew without them. The same holds for an SRAM whose clock buffer is cut.
clock-gate-fault:
	mkdir -p $(OWN_DIR)/clock_gate_fault
	if CORNER=slow EXTRA_SDC=tests/cases/clock_gate_stopped.sdc LAYOUT=$(OWN_LAYOUT) \
	    $(OPENROAD) -no_splash -exit scripts/clock_report.tcl > $(OWN_DIR)/clock_gate_fault/clocks.log 2>&1; then \
	  echo "the clock report passed a layout with a clock gate held closed"; exit 1; \
	fi
	grep -E "^clock slow gate .* 0 timed +FAIL" $(OWN_DIR)/clock_gate_fault/clocks.log
	if CORNER=slow EXTRA_SDC=tests/cases/sram_clock_stopped.sdc LAYOUT=$(OWN_LAYOUT) \
	    $(OPENROAD) -no_splash -exit scripts/clock_report.tcl > $(OWN_DIR)/clock_gate_fault/sram.log 2>&1; then \
	  echo "the clock report passed a layout with an SRAM clock stopped"; exit 1; \
	fi
	grep -E "^clock slow sram .* untimed +FAIL" $(OWN_DIR)/clock_gate_fault/sram.log

# A spare input taken onto a logic net, and a spare missing, must each fail
# the spare report on that cell.
spare-faults:
	mkdir -p $(OWN_DIR)/spare_fault
	for fault in tied missing; do \
	  python3 tests/cases/spare_faults.py $$fault $(OWN_LAYOUT) $(OWN_DIR)/spare_fault/$$fault.def || exit 1; \
	  if python3 scripts/spare_report.py $(OWN_DIR)/spare_fault/$$fault.def --start $(FLOW_DIR)/2_place.def \
	      > $(OWN_DIR)/spare_fault/$$fault.log 2>&1; then \
	    echo "the spare report passed a layout with a $$fault fault"; exit 1; \
	  fi; \
	done
	grep "^FAIL  spare_0_nand2_0/A: on .*, not the tie net" $(OWN_DIR)/spare_fault/tied.log
	grep "^FAIL  spare_3_xor2_0: missing from the layout" $(OWN_DIR)/spare_fault/missing.log

# A 60 ps RX window leaves 200 ps less margin on each side than 260 ps.
phy-margin-tight:
	mkdir -p $(OWN_DIR)/phy_tight
	if LAYOUT=$(OWN_LAYOUT) CORNER=slow SPEF=$(OWN_SPEF) RX_WINDOW=60 WORK_DIR=$(OWN_DIR)/phy_tight \
	    $(OPENROAD) -no_splash -exit scripts/phy_margin.tcl > $(OWN_DIR)/phy_tight/margin.log 2>&1; then \
	  echo "the margin report passed a 60 ps RX window"; exit 1; \
	fi
	grep -E "^rx0_data\[0\] .*FAIL" $(OWN_DIR)/phy_tight/margin.log
	grep "^PHY margin" $(OWN_DIR)/phy_tight/margin.log

# LAYOUT FROM THE CLOCK TREE TO GDS
# The stamps carry each stage on as above. The ECO stage always follows
# routing (with nothing left to repair it only checks and rewrites the
# database), the finish stage writes 6_final from it, and its DEF and merged
# GDS are copied to the names that the sign-off configuration reads.
KLAYOUT ?= klayout

.PHONY: flow-final flow-eco
flow-final: $(FLOW_DIR)/final.def $(FLOW_DIR)/final.gds
flow-eco: $(FLOW_DIR)/6_eco.def

$(FLOW_DIR)/cts.sha256: FORCE $(FLOW_DIR)/2_place.def
	$(call content_stamp,$@,$(FLOW_DIR)/2_place.def $(FLOW_COMMON) flow/cts.tcl flow/scan_order.tcl $(CONSTRAINTS))

$(FLOW_DIR)/3_cts.def: $(FLOW_DIR)/cts.sha256 $(FLOW_DIR)/2_place.def
	$(call layout_stage,cts,$(FLOW_DIR),$(SYNTH_NETLIST),$(FLOW_SDC))

$(FLOW_DIR)/route.sha256: FORCE $(FLOW_DIR)/3_cts.def
	$(call content_stamp,$@,$(FLOW_DIR)/3_cts.def $(FLOW_COMMON) flow/route.tcl $(CONSTRAINTS))

$(FLOW_DIR)/5_route.def: $(FLOW_DIR)/route.sha256 $(FLOW_DIR)/3_cts.def
	$(call layout_stage,route,$(FLOW_DIR),$(SYNTH_NETLIST),$(FLOW_SDC))

$(FLOW_DIR)/eco.sha256: FORCE $(FLOW_DIR)/5_route.def
	$(call content_stamp,$@,$(FLOW_DIR)/5_route.def $(FLOW_COMMON) flow/eco.tcl $(CONSTRAINTS))

$(FLOW_DIR)/6_eco.def: $(FLOW_DIR)/eco.sha256 $(FLOW_DIR)/5_route.def
	$(call layout_stage,eco,$(FLOW_DIR),$(SYNTH_NETLIST),$(FLOW_SDC))

$(FLOW_DIR)/finish.sha256: FORCE $(FLOW_DIR)/6_eco.def
	$(call content_stamp,$@,$(FLOW_DIR)/6_eco.def $(FLOW_COMMON) flow/finish.tcl $(CONSTRAINTS))

$(FLOW_DIR)/6_final.def: $(FLOW_DIR)/finish.sha256 $(FLOW_DIR)/6_eco.def
	$(call layout_stage,finish,$(FLOW_DIR),$(SYNTH_NETLIST),$(FLOW_SDC))

$(FLOW_DIR)/final.def: $(FLOW_DIR)/6_final.def
	cp $< $@

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def scripts/merge_gds.py
	$(KLAYOUT) -zz -r scripts/merge_gds.py -rd def_file=$(FLOW_DIR)/final.def -rd gds_file=$@ \
	  > $(FLOW_DIR)/merge_gds.log 2>&1 || { tail -20 $(FLOW_DIR)/merge_gds.log; exit 1; }

# LAYOUT PICTURE
# The routed layout with every spare cell marked
LAYOUT_PICTURE := $(if $(filter north,$(VARIANT)),doc/layout_north.png,doc/layout.png)
.PHONY: picture
picture: $(FLOW_DIR)/final.def
	sed -n '/^COMPONENTS/,/^END COMPONENTS/s/^ *- \(spare_[0-9]*_[a-z0-9_]*\) .*/spare \1/p' $(FLOW_DIR)/final.def > $(FLOW_DIR)/spares.txt
	QT_QPA_PLATFORM=offscreen DEF=$(FLOW_DIR)/final.def PICTURE=$(LAYOUT_PICTURE) MARK=$(FLOW_DIR)/spares.txt \
	  $(OPENROAD) -no_splash -exit scripts/layout_picture.tcl

# FULL SIGN-OFF
# From a clean checkout this builds every stage to GDS first. A run whose
# figures are to stand in runs/signoff.csv is made with
# SIGNOFF_FLAGS=--record. The own checks
# run even when sign-off fails, and either failure fails the target. The
# recursive make stands on a line of its own, because make -n runs such a
# line.
signoff: signoff-release
	test ! -f build/signoff/$(SIGNOFF_NAME).failed

.PHONY: signoff-release
signoff-release: $(FLOW_DIR)/final.def $(FLOW_DIR)/final.gds handoff-views gate-duty
	@mkdir -p build/signoff
	rm -f build/signoff/$(SIGNOFF_NAME).failed
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/$(SIGNOFF_NAME) || touch build/signoff/$(SIGNOFF_NAME).failed
	$(MAKE) own-checks || touch build/signoff/$(SIGNOFF_NAME).failed

# HAND-OFF VIEWS
# The views for chip integration, from the final database. Each corner's
# SPEF and Liberty model are written in a session of their own, and the slow
# session also writes the abstract and the netlists. The models are built
# from a copy of the functional constraints without set_driving_cell, so
# that no arc carries the input driver that the block assumes. The fast
# session waits for the slow one, because both log to handoff.log in
# FLOW_DIR.
#
# The text views in VIEWS_DIR are the ones committed under handoff/ (and the
# pin table under doc/), which sign-off compares with these on every run. The
# model gets its TX arcs from the per-bit report of its corner, and the
# constraints have the reference registers of the layout written in.
HANDOFF_SDC := $(notdir $(filter-out $(FLOW_SDC),$(CONSTRAINTS)))
MODEL_SDC_DIR := $(HANDOFF_DIR)/model_sdc
VIEWS := $(addprefix $(VIEWS_DIR)/,$(TOP).lef $(TOP)_slow.lib $(TOP)_fast.lib func_slow.sdc func_fast.sdc shift_slow.sdc \
  shift_fast.sdc $(TOP)_pins.csv pin_order.rst)

.PHONY: handoff handoff-views handoff-update
handoff: $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP)_slow.lib $(HANDOFF_DIR)/$(TOP)_fast.lib \
  $(addprefix $(HANDOFF_DIR)/sdc/,$(HANDOFF_SDC)) $(VIEWS)

handoff-views: $(VIEWS)

# Copies the views over the committed ones, after a change to the layout.
# The north variant's are all in handoff/north.
handoff-update: $(VIEWS)
ifeq ($(VARIANT),north)
	mkdir -p handoff/north
	cp $(VIEWS) handoff/north/
else
	cp $(filter-out %/pin_order.rst,$(VIEWS)) handoff/
	cp $(VIEWS_DIR)/pin_order.rst doc/pin_order.rst
endif

$(HANDOFF_DIR)/$(TOP).gds: $(FLOW_DIR)/final.gds
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_DIR)/sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(dir $@)
	cp $< $@

$(MODEL_SDC_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(dir $@)
	sed '/^set_driving_cell/d' $< > $@

$(HANDOFF_DIR)/views.sha256: FORCE $(FLOW_DIR)/6_final.def
	$(call content_stamp,$@,$(FLOW_DIR)/6_final.odb $(FLOW_COMMON) flow/handoff.tcl tools/model_writer.tcl $(CONSTRAINTS))

$(HANDOFF_DIR)/$(TOP)_slow.lib $(HANDOFF_DIR)/$(TOP)_fast.lib: $(HANDOFF_DIR)/$(TOP)_%.lib: \
  $(HANDOFF_DIR)/views.sha256 $(FLOW_DIR)/6_final.def $(addprefix $(MODEL_SDC_DIR)/,$(HANDOFF_SDC))
	HANDOFF_DIR=$(HANDOFF_DIR) CORNER=$* $(call layout_stage,handoff,$(FLOW_DIR),$(SYNTH_NETLIST),$(MODEL_SDC_DIR)/func.sdc)
	mv $(FLOW_DIR)/handoff.log $(HANDOFF_DIR)/handoff_$*.log

$(HANDOFF_DIR)/$(TOP)_fast.lib: | $(HANDOFF_DIR)/$(TOP)_slow.lib

# The abstract comes from the slow session. Its first line names the writer,
# and is replaced by the project's own.
$(VIEWS_DIR)/$(TOP).lef: $(HANDOFF_DIR)/$(TOP)_slow.lib
	@mkdir -p $(dir $@)
	head -1 $(HANDOFF_DIR)/$(TOP).lef | grep -q "^# generated-by:"
	{ echo "# Generated by flow/handoff.tcl from the signed-off layout. Do not edit."; \
	  tail -n +2 $(HANDOFF_DIR)/$(TOP).lef; } > $@

# Per-bit report of the final layout, for the TX figures of the models
$(HANDOFF_DIR)/phy/tx_figures_slow.txt $(HANDOFF_DIR)/phy/tx_figures_fast.txt: $(HANDOFF_DIR)/phy/tx_figures_%.txt: \
  $(HANDOFF_DIR)/views.sha256 $(FLOW_DIR)/final.def scripts/phy_margin.tcl
	@mkdir -p $(dir $@)
	LAYOUT=$(FLOW_DIR)/final.def CORNER=$* SPEF=$(FLOW_DIR)/6_final.spef WORK_DIR=$(HANDOFF_DIR)/phy \
	  $(OPENROAD) -threads 4 -no_splash -exit scripts/phy_margin.tcl > $(HANDOFF_DIR)/phy/phy_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/phy/phy_$*.log; exit 1; }

$(VIEWS_DIR)/$(TOP)_slow.lib $(VIEWS_DIR)/$(TOP)_fast.lib: $(VIEWS_DIR)/$(TOP)_%.lib: \
  $(HANDOFF_DIR)/$(TOP)_%.lib $(HANDOFF_DIR)/phy/tx_figures_%.txt scripts/model_tx_arcs.py constraints/environment.sdc
	@mkdir -p $(dir $@)
	python3 scripts/model_tx_arcs.py $(HANDOFF_DIR)/$(TOP)_$*.lib $(HANDOFF_DIR)/phy/tx_figures_$*.txt \
	  constraints/environment.sdc $@

# One SDC a mode and corner that reads without sign-off's SDC procedures,
# with the reference registers that at_mean_arrival chooses at that corner
# written in. OpenROAD cannot read the final database, whose schema is newer, so the
# DEF that the finish stage writes beside it is read instead.
HANDOFF_SDC_LAYOUT := LAYOUT=$(FLOW_DIR)/6_final.def SPEF=$(FLOW_DIR)/6_final.spef

$(VIEWS_DIR)/sdc.sha256: FORCE $(FLOW_DIR)/6_final.def
	$(call content_stamp,$@,$(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.spef $(FLOW_COMMON) scripts/handoff_sdc.tcl $(CONSTRAINTS))

HANDOFF_SDC_VIEWS := func_slow.sdc func_fast.sdc shift_slow.sdc shift_fast.sdc
$(addprefix $(VIEWS_DIR)/,$(HANDOFF_SDC_VIEWS)): $(VIEWS_DIR)/%.sdc: $(VIEWS_DIR)/sdc.sha256 $(FLOW_DIR)/6_final.def
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) $(HANDOFF_SDC_LAYOUT) OUT=$@.new \
	  $(OPENROAD) -threads 4 -no_splash -exit scripts/handoff_sdc.tcl > $(VIEWS_DIR)/$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/$*.log; exit 1; }
	mv $@.new $@

$(VIEWS_DIR)/$(TOP)_pins.csv $(VIEWS_DIR)/pin_order.rst &: $(FLOW_DIR)/final.def scripts/pin_order.py
	@mkdir -p $(dir $@)
	python3 scripts/pin_order.py $(FLOW_DIR)/final.def --csv $(VIEWS_DIR)/$(TOP)_pins.csv --rst $(VIEWS_DIR)/pin_order.rst --check

FORCE:

include tests/merge.mk
