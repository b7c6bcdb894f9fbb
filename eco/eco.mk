# RELEASE 1.2: COUNTER SNAPSHOT ECO
# The frozen design's RTL, testbench and model stay as released. The patches
# in eco/ are applied to a copy in ECO_SOURCE, which has its own design.json
# with every path into the copy. The layout change is a stage on the released
# final database, in ECO_FLOW_DIR.
ECO_DIR := build/eco
ECO_SOURCE := $(ECO_DIR)/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DESIGN := $(ECO_SOURCE)/design.json
ECO_RTL_FILES := $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_CONFIG := signoff/$(TOP)_eco.toml
ECO_SOURCE_FILES := design.json $(RTL_FILES) $(sort $(wildcard tb/*.sv tb/*.svh tb/macros/*.v model/*.sv))

.PHONY: eco-source eco-synth eco-bench eco-layout eco-views eco-own-checks eco-picture eco-pins signoff-eco
eco-source: $(ECO_DESIGN)
eco-synth: $(ECO_SYNTH_NETLIST)
eco-layout: $(ECO_FLOW_DIR)/final.def $(ECO_FLOW_DIR)/final.gds

# PATCHED COPY
$(ECO_DIR)/source.sha256: FORCE
	$(call content_stamp,$@,$(ECO_SOURCE_FILES) $(ECO_PATCHES) scripts/eco_design.py)

$(ECO_DESIGN): $(ECO_DIR)/source.sha256
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r design.json rtl tb model $(ECO_SOURCE)/
	for file in $(ECO_PATCHES); do \
	  patch -d $(ECO_SOURCE) -p1 -s --no-backup-if-mismatch < $$file || exit 1; \
	done
	python3 scripts/eco_design.py $@ $(ECO_SOURCE) > $@.new
	mv $@.new $@

# Lock, design and bench checks of the patched copy
eco-bench: $(ECO_DESIGN)
	$(SIGNOFF) run $(ECO_CONFIG) $(SIGNOFF_JOBS) --only lock,design,bench --out $(ECO_DIR)/bench

# SYNTHESIS OF THE PATCHED RTL
$(ECO_SYNTH_DIR)/inputs.sha256: FORCE $(ECO_DESIGN)
	$(call content_stamp,$@,$(ECO_DESIGN) $(ECO_RTL_FILES) $(CONSTRAINTS) tools/synth.tcl)

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha256
	@mkdir -p $(ECO_SYNTH_DIR)
	$(call synthesize,$(ECO_SYNTH_DIR),$(FLOW_SDC),$(ECO_RTL_FILES))

# ECO LOGIC
# The logic that the change puts in front of the released registers, mapped
# on its own, and the list of cells that the ECO stage adds.
ECO_LOGIC := $(ECO_DIR)/logic/snapshot_logic.v

$(ECO_DIR)/logic/inputs.sha256: FORCE
	$(call content_stamp,$@,eco/snapshot_logic.v eco/snapshot_logic.sdc tools/synth_logic.tcl)

$(ECO_LOGIC): $(ECO_DIR)/logic/inputs.sha256
	@mkdir -p $(dir $@)
	$(call synthesize_logic,$@,snapshot_logic,eco/snapshot_logic.sdc,eco/snapshot_logic.v)

# ECO STAGE
# The first part edits and places the netlist on the released final
# database, and its netlist is proved equal to the patched RTL before the
# second part routes it. The second part writes the ECO's own 6_final
# database, DEF and parasitics, so that the hand-off and own-check rules
# serve it unchanged.
ECO_PLACE_SCRIPTS := $(FLOW_COMMON) flow/snapshot_eco.tcl scripts/eco_patch.py tools/model_writer.tcl tools/eco_repair.tcl

$(ECO_FLOW_DIR)/place.sha256: FORCE $(FLOW_DIR)/6_final.def $(ECO_SYNTH_NETLIST) $(ECO_LOGIC)
	$(call content_stamp,$@,$(FLOW_DIR)/6_final.def $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) $(ECO_LOGIC) $(ECO_PLACE_SCRIPTS) $(CONSTRAINTS))

$(ECO_FLOW_DIR)/7_eco_place.odb: $(ECO_FLOW_DIR)/place.sha256
	@mkdir -p $(ECO_FLOW_DIR)
	python3 scripts/eco_patch.py $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) $(ECO_LOGIC) $(ECO_FLOW_DIR)/cells.txt
	START_DIR=$(FLOW_DIR) CELLS=$(ECO_FLOW_DIR)/cells.txt \
	  $(call layout_stage,snapshot_eco,$(ECO_FLOW_DIR),$(ECO_SYNTH_NETLIST),$(FLOW_SDC))

# The placed ECO netlist against the patched RTL, with scan_en low and the
# scan outputs taken off both sides
ECO_EQ_DIR := $(ECO_DIR)/eq
ECO_EQ_IN := $(ECO_EQ_DIR)/in

$(ECO_EQ_IN)/reference_scan.v: $(ECO_SYNTH_DIR)/inputs.sha256
	@mkdir -p $(ECO_EQ_IN)
	$(call equivalence_reference,$@,$(ECO_RTL_FILES),scan_out)

$(ECO_EQ_DIR)/place.pass: $(ECO_FLOW_DIR)/7_eco_place.odb $(ECO_EQ_IN)/reference_scan.v
	rm -f $@
	rm -rf $(ECO_EQ_IN)/stages && cp -r $(ECO_SYNTH_DIR)/stages $(ECO_EQ_IN)/stages
	$(call without_ports,$(ECO_FLOW_DIR)/7_eco_place.v,$(ECO_EQ_IN)/place.v,scan_out)
	$(call equivalence_job,$(ECO_EQ_DIR)/place.yaml,in/reference_scan.v,in/place.v,in/stages,scan_en: 0)
	$(call equivalence_run,$(ECO_EQ_DIR),$(ECO_EQ_DIR)/place.yaml)
	touch $@

$(ECO_FLOW_DIR)/route.sha256: FORCE $(ECO_FLOW_DIR)/7_eco_place.odb
	$(call content_stamp,$@,$(ECO_FLOW_DIR)/7_eco_place.odb $(FLOW_COMMON) flow/snapshot_route.tcl tools/model_writer.tcl tools/eco_repair.tcl $(CONSTRAINTS))

$(ECO_FLOW_DIR)/6_final.def: $(ECO_FLOW_DIR)/route.sha256 $(ECO_EQ_DIR)/place.pass
	$(call layout_stage,snapshot_route,$(ECO_FLOW_DIR),$(ECO_SYNTH_NETLIST),$(FLOW_SDC))

$(ECO_FLOW_DIR)/final.def: $(ECO_FLOW_DIR)/6_final.def
	cp $< $@

$(ECO_FLOW_DIR)/final.gds: $(ECO_FLOW_DIR)/final.def scripts/merge_gds.py
	$(KLAYOUT) -zz -r scripts/merge_gds.py -rd def_file=$(ECO_FLOW_DIR)/final.def -rd gds_file=$@ \
	  > $(ECO_FLOW_DIR)/merge_gds.log 2>&1 || { tail -20 $(ECO_FLOW_DIR)/merge_gds.log; exit 1; }

# HAND-OFF VIEWS, GATE DUTY AND OWN CHECKS OF THE ECO LAYOUT
# The rules of the released layout run on the ECO folders, in a sub-make
# that leaves out the released stages and synthesis, so that it takes the
# ECO database and netlist as they stand.
ECO_SETTINGS := ECO_SUBMAKE=1 FLOW_DIR=$(ECO_FLOW_DIR) HANDOFF_DIR=$(ECO_DIR)/handoff OWN_DIR=$(ECO_DIR)/own POWER_DIR=$(ECO_DIR)/power \
  SYNTH_NETLIST=$(ECO_SYNTH_NETLIST) RTL_FILES="$(ECO_RTL_FILES)" \
  BENCH_FILES="$(addprefix $(ECO_SOURCE)/,$(BENCH_FILES))" BENCH_INCLUDES="$(ECO_SOURCE)/tb $(ECO_SOURCE)/model $(ECO_SOURCE)/rtl"

eco-views: $(ECO_FLOW_DIR)/final.def $(ECO_DESIGN)
	$(MAKE) $(ECO_SETTINGS) handoff-views gate-duty

eco-own-checks: eco-views
	$(MAKE) $(ECO_SETTINGS) own-checks

# Every pin row of the ECO's tables equals release 1.1.1's. Only the line
# that names the layout digest may differ, and a table with one row changed
# must fail.
ECO_PIN_TABLES := handoff/$(TOP)_pins.csv:eco/handoff/$(TOP)_pins.csv doc/pin_order.rst:eco/pin_order.rst

eco-pins:
	@mkdir -p $(ECO_DIR)/pins
	for pair in $(ECO_PIN_TABLES); do \
	  grep -v 'sha256' $${pair%%:*} > $(ECO_DIR)/pins/released.txt; \
	  grep -v 'sha256' $${pair##*:} > $(ECO_DIR)/pins/eco.txt; \
	  cmp $(ECO_DIR)/pins/released.txt $(ECO_DIR)/pins/eco.txt || { echo "FAIL  pin rows of $${pair##*:}"; exit 1; }; \
	  echo "PASS  pin rows of $${pair##*:} equal to $${pair%%:*}"; \
	done
	sed '0,/rx0_data\[0\]/s/rx0_data\[0\]/rx0_data[1]/' eco/handoff/$(TOP)_pins.csv | grep -v 'sha256' > $(ECO_DIR)/pins/fault.txt
	grep -v 'sha256' handoff/$(TOP)_pins.csv > $(ECO_DIR)/pins/released.txt
	if cmp -s $(ECO_DIR)/pins/released.txt $(ECO_DIR)/pins/fault.txt; then echo "the pin row check passed a changed row"; exit 1; fi

# Picture of the ECO layout with its added and resized cells marked
eco-picture: $(ECO_FLOW_DIR)/final.def
	cat $(ECO_FLOW_DIR)/reports/eco_cells.txt $(ECO_FLOW_DIR)/reports/eco_route_cells.txt > $(ECO_FLOW_DIR)/marked.txt
	QT_QPA_PLATFORM=offscreen DEF=$(ECO_FLOW_DIR)/final.def PICTURE=doc/layout_eco.png MARK=$(ECO_FLOW_DIR)/marked.txt \
	  $(OPENROAD) -no_splash -exit scripts/layout_picture.tcl

# SIGN-OFF OF THE ECO
signoff-eco: $(ECO_FLOW_DIR)/final.def $(ECO_FLOW_DIR)/final.gds eco-views
	@mkdir -p build/signoff
	rm -f build/signoff/eco.failed
	$(SIGNOFF) run $(ECO_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/eco || touch build/signoff/eco.failed
	$(MAKE) $(ECO_SETTINGS) own-checks
	$(MAKE) eco-pins
	test ! -f build/signoff/eco.failed
