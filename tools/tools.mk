# SYNTHESIS, LAYOUT, SIMULATION AND EQUIVALENCE TOOLS
SYNTH ?= gatesyn
PNR   ?= laypnr
SIM   ?= poppy
EQUIV ?= eqcheck

TOOL_THREADS := 8
comma := ,
empty :=
space := $(empty) $(empty)
TOOL_VERSIONS := $(SYNTH) --version; $(PNR) -version; $(EQUIV) --version

.PHONY: tools-check
tools-check:
	@for command in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do \
	  command -v $$command > /dev/null || { echo "$$command is not installed"; exit 1; }; \
	done

# LIBRARIES
# Slow corner of every Vt that the layout may use, then the SRAM macros.
# Synthesis reads its own list in synth.tcl.
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS := $(foreach vt,LVT RVT SLVT,\
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
  $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_256x32,$(ASAP7_LIB_DIR)/$(macro).lib)

# SYNTHESIS
# $(call synthesize,OUT_DIR,SDC,RTL_FILES)
define synthesize
$(SYNTH) tools/synth.tcl $(1) $(2) $(3) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
grep -h "FLOW-040\|PROOF-001" $(1)/synth.log
endef

# LAYOUT STAGES
# Each stage is run from the project root as flow/STAGE.tcl, with FLOW_DIR the
# folder that holds the stage databases, NETLIST the synthesized netlist and
# SDC the flow constraints.
# $(call layout_stage,STAGE,FLOW_DIR,NETLIST,SDC)
define layout_stage
FLOW_DIR=$(2) NETLIST=$(3) SDC=$(4) $(PNR) -threads $(TOOL_THREADS) -exit flow/$(1).tcl > $(2)/$(1).log 2>&1 || { tail -20 $(2)/$(1).log; exit 1; }
endef

# A timing script of the project's in the layout tool, on four threads, from
# the project root, with its settings in the environment.
# $(call layout_timing,SCRIPT,LOG)
define layout_timing
$(PNR) -threads 4 -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

# Netlist of a stage database, without the tap and fill cells.
# $(call layout_netlist,DATABASE,NETLIST)
define layout_netlist
printf 'read_db %s\nwrite_verilog -remove_cells {TAPCELL* FILLER* DECAP*} %s\n' $(abspath $(1)) $(abspath $(2)) > $(2).tcl
$(PNR) -exit $(2).tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
endef

# EQUIVALENCE
# The checker refuses symbolic links and inputs in its own folder, so each
# job runs in the real folder with its inputs one folder below. Registers are
# compared from a reset of all three reset pins. With three clocks the glitch
# rule is off, and an x of the reference (a read past the end of a table in
# host_ingress) may take any value.
# $(call equivalence_reference,REFERENCE,RTL_FILES,REMOVED_PORTS)
define equivalence_reference
$(SYNTH) ref --top $(TOP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
  $(foreach port,$(3),--remove-port $(port)) --findings $(1).found -o $(1) $(2) > $(1).log 2>&1 || { tail -20 $(1).log; exit 1; }
endef

# $(call equivalence_job,JOB,REFERENCE,NETLIST,HINTS,CONSTANTS)
define equivalence_job
{ echo "input_paths:"; \
  echo "  - ['$(2)', '$(2).boxes']"; \
  echo "  - ['$(3)', '$(2).boxes']"; \
  echo "verilog_design1_top: '$(TOP)'"; \
  echo "verilog_design2_top: '$(TOP)'"; \
  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))]"; \
  echo "mode: replace"; \
  echo "golden_x: dont_care"; \
  echo "coarse_cells: true"; \
  echo "clock: ['core_clk', 'rx_lclk0', 'rx_lclk1']"; \
  echo "control_rule: off"; \
  echo "reset: {core_rst_n: 0, rx0_rst_n: 0, rx1_rst_n: 0}"; \
  echo "reset_cycles: 8"; \
  $(if $(5),echo "constants: {$(5)}";) \
  $(if $(4),echo "hints: ['$(4)']";) \
  echo "threads: $(TOOL_THREADS)"; \
  echo "budget_wall_s: 1200"; \
  echo "report_json: '$(basename $(notdir $(1))).json'"; \
} > $(1)
endef

# $(call equivalence_run,FOLDER,JOB)
define equivalence_run
cd $(realpath $(1)) && $(EQUIV) --config $(notdir $(2)) > $(basename $(notdir $(2))).out 2>&1; \
  status=$$?; tail -3 $(basename $(notdir $(2))).out; exit $$status
endef

# A copy of a netlist without the named output ports, which become wires.
# $(call without_ports,NETLIST,COPY,PORTS)
define without_ports
python3 -c 'import re, sys; text = open(sys.argv[1]).read(); head, body = text.split(";", 1); ports = sys.argv[3:]; head = re.sub(r"\s*,\s*(%s)\b" % "|".join(ports), "", head); body = re.sub(r"\boutput(\s*\[[^]]*\])?\s+(%s)\s*;" % "|".join(ports), r"wire\1 \2;", body); open(sys.argv[2], "w").write(head + ";" + body)' $(1) $(2) $(3)
endef

# GATE-LEVEL SIMULATION
# Four states from X, with the kit's cell models and without their timing.
# $(call gate_simulation,TOP,INCLUDE_DIR,FILES)
define gate_simulation
$(SIM) sim -nospecify --top $(1) -I $(2) $(3)
endef

# RTL SIMULATION
# Four states, with the kit's models for the cells that the RTL instantiates.
# $(call rtl_simulation,TOP,INCLUDE_DIRS,FILES_AND_PLUSARGS)
define rtl_simulation
$(SIM) sim -nospecify --timescale 1ns/1ps --top $(1) $(foreach dir,$(2),-I $(dir)) $(3)
endef

# Netlist of a layout database or DEF, without the tap and fill cells.
# $(call layout_file_netlist,LAYOUT,NETLIST)
define layout_file_netlist
LAYOUT=$(1) NETLIST=$(2) $(PNR) -exit scripts/layout_netlist.tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
endef
