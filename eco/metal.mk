# RELEASE 1.3.1: METAL-ONLY ECO
# The released RTL, testbench and model stay as they are. The patches in
# eco/ are applied to a copy in METAL_SOURCE, which has its own design.json
# with every path into the copy. The layout change is a stage on the final
# database of release 1.3 in FLOW_DIR: spare cells are rewired and only
# wires and vias change.
METAL_DIR := build/metal
METAL_SOURCE := $(METAL_DIR)/source
METAL_PATCHES := $(sort $(wildcard eco/metal_*.patch))
METAL_DESIGN := $(METAL_SOURCE)/design.json
METAL_RTL_FILES := $(addprefix $(METAL_SOURCE)/,$(DESIGN_RTL_FILES))
METAL_SYNTH_DIR := $(METAL_DIR)/synth
METAL_SYNTH_NETLIST := $(METAL_SYNTH_DIR)/$(TOP).v
METAL_FLOW_DIR := $(METAL_DIR)/flow
METAL_CONFIG := signoff/$(TOP)_metal.toml
METAL_SOURCE_FILES := design.json $(DESIGN_RTL_FILES) $(sort $(wildcard tb/*.sv tb/*.svh tb/macros/*.v model/*.sv))

.PHONY: metal-source metal-synth metal-bench metal-bench-coverage metal-mutants
metal-source: $(METAL_DESIGN)
metal-synth: $(METAL_SYNTH_NETLIST)

# PATCHED COPY
# $(call patched_copy,FOLDER) writes the copy with its design.json. The
# north variant of release 1.4 has a copy of its own in its build folder,
# so that the two never write one folder at the same time.
define patched_copy
rm -rf $(1)
mkdir -p $(1)
cp -r design.json rtl tb model $(1)/
for file in $(METAL_PATCHES); do \
  patch -d $(1) -p1 -s --no-backup-if-mismatch < $$file || exit 1; \
done
python3 scripts/eco_design.py $(1)/design.json $(1) > $(1)/design.json.new
mv $(1)/design.json.new $(1)/design.json
endef

$(METAL_DIR)/source.sha256: FORCE
	$(call content_stamp,$@,$(METAL_SOURCE_FILES) $(METAL_PATCHES) scripts/eco_design.py)

$(METAL_DESIGN): $(METAL_DIR)/source.sha256
	$(call patched_copy,$(METAL_SOURCE))

ifeq ($(VARIANT),north)
$(BUILD_DIR)/source.sha256: FORCE
	$(call content_stamp,$@,$(METAL_SOURCE_FILES) $(METAL_PATCHES) scripts/eco_design.py)

$(SOURCE_DESIGN): $(BUILD_DIR)/source.sha256
	$(call patched_copy,$(SOURCE_DIR))
endif

# Lock, design and bench checks of the patched copy
metal-bench: $(METAL_DESIGN)
	$(SIGNOFF) run $(METAL_CONFIG) $(SIGNOFF_JOBS) --only lock,design,bench --out $(METAL_DIR)/bench

metal-bench-coverage: $(METAL_DESIGN)
	$(SIGNOFF) run $(METAL_CONFIG) $(SIGNOFF_JOBS) --only lock,design,bench,coverage --out $(METAL_DIR)/bench

metal-mutants: $(METAL_DESIGN)
	$(SIGNOFF) run $(METAL_CONFIG) $(SIGNOFF_JOBS) --only mutants --out $(METAL_DIR)/mutants

# SYNTHESIS OF THE PATCHED RTL
# Sign-off's equivalence check compares the ECO netlist with this one. The
# stamp leaves out the copy's design.json, whose bench list synthesis does
# not read.
$(METAL_SYNTH_DIR)/inputs.sha256: FORCE $(METAL_DESIGN)
	$(call content_stamp,$@,$(METAL_RTL_FILES) $(CONSTRAINTS) tools/synth.tcl)

$(METAL_SYNTH_NETLIST): $(METAL_SYNTH_DIR)/inputs.sha256
	@mkdir -p $(METAL_SYNTH_DIR)
	$(call synthesize,$(METAL_SYNTH_DIR),$(FLOW_SDC),$(METAL_RTL_FILES))

# ECO STAGE
# The connect step puts the listed pins on their nets and writes the ECO
# netlist. The route step routes only the ECO's nets in a scratch session,
# the splice copies their wires into the connected layout, and the finish
# step checks the wires, writes the final database and extracts it.
METAL_CONNECTIONS := eco/metal_connections.txt
METAL_STAGE_COMMON := $(FLOW_COMMON)

.PHONY: metal-layout
metal-layout: $(METAL_FLOW_DIR)/final.def $(METAL_FLOW_DIR)/final.gds

$(METAL_FLOW_DIR)/connect.sha256: FORCE $(EAST_FLOW_DIR)/6_final.def
	$(call content_stamp,$@,$(EAST_FLOW_DIR)/6_final.def $(METAL_CONNECTIONS) $(METAL_STAGE_COMMON) flow/metal_connect.tcl)

$(METAL_FLOW_DIR)/7_metal_connect.odb: $(METAL_FLOW_DIR)/connect.sha256
	START_DIR=$(EAST_FLOW_DIR) CONNECTIONS=$(METAL_CONNECTIONS) \
	  $(call layout_stage,metal_connect,$(METAL_FLOW_DIR),$(METAL_SYNTH_NETLIST),$(FLOW_SDC))

# The connected netlist against the patched RTL, with scan_en low and the
# scan outputs taken off both sides. The spare register keeps its name in
# the layout, so the proof's copy of the netlist gives it the name that
# synthesis gives the RTL's register. The checker has not decided this job
# within its budget (run record r28), so routing does not wait for it, and
# sign-off's equiv and rtl checks of the final netlist stand for it.
METAL_EQ_DIR := $(METAL_DIR)/eq
METAL_EQ_IN := $(METAL_EQ_DIR)/in

$(METAL_EQ_IN)/reference_scan.v: $(METAL_SYNTH_DIR)/inputs.sha256
	@mkdir -p $(METAL_EQ_IN)
	$(call equivalence_reference,$@,$(METAL_RTL_FILES),scan_out)

$(METAL_EQ_DIR)/connect.sha256: FORCE $(METAL_FLOW_DIR)/7_metal_connect.odb $(METAL_EQ_IN)/reference_scan.v $(METAL_SYNTH_NETLIST)
	$(call content_stamp,$@,$(METAL_FLOW_DIR)/7_metal_connect.v $(METAL_EQ_IN)/reference_scan.v $(METAL_SYNTH_NETLIST))

$(METAL_EQ_DIR)/connect.pass: $(METAL_EQ_DIR)/connect.sha256
	rm -f $@
	rm -rf $(METAL_EQ_IN)/stages && cp -r $(METAL_SYNTH_DIR)/stages $(METAL_EQ_IN)/stages
	$(call without_ports,$(METAL_FLOW_DIR)/7_metal_connect.v,$(METAL_EQ_IN)/connect_ports.v,scan_out)
	sed 's/^ *SDFHx1_ASAP7_75t_R spare_35_flop_0 (/ SDFHx1_ASAP7_75t_R \\u_host_ingress.lane_skew_seen$$_SDFFE_PP0P_  (/' \
	  $(METAL_EQ_IN)/connect_ports.v > $(METAL_EQ_IN)/connect.v
	grep -q 'lane_skew_seen' $(METAL_EQ_IN)/connect.v
	$(call equivalence_job,$(METAL_EQ_DIR)/connect.yaml,in/reference_scan.v,in/connect.v,in/stages,scan_en: 0)
	$(call equivalence_run,$(METAL_EQ_DIR),$(METAL_EQ_DIR)/connect.yaml)
	touch $@

$(METAL_FLOW_DIR)/route.sha256: FORCE $(METAL_FLOW_DIR)/7_metal_connect.odb
	$(call content_stamp,$@,$(METAL_FLOW_DIR)/7_metal_connect.odb $(METAL_STAGE_COMMON) flow/metal_route.tcl)

.PHONY: metal-equivalence
metal-equivalence: $(METAL_EQ_DIR)/connect.pass

$(METAL_FLOW_DIR)/7_metal_scratch.def: $(METAL_FLOW_DIR)/route.sha256
	$(call layout_stage,metal_route,$(METAL_FLOW_DIR),$(METAL_SYNTH_NETLIST),$(FLOW_SDC))

$(METAL_FLOW_DIR)/7_metal_spliced.def: $(METAL_FLOW_DIR)/7_metal_scratch.def scripts/metal_splice.py
	python3 scripts/metal_splice.py $(METAL_FLOW_DIR)/7_metal_connect.def $(METAL_FLOW_DIR)/7_metal_scratch.def \
	  $(METAL_FLOW_DIR)/reports/metal_nets.txt $@.new
	mv $@.new $@

$(METAL_FLOW_DIR)/finish.sha256: FORCE $(METAL_FLOW_DIR)/7_metal_spliced.def
	$(call content_stamp,$@,$(METAL_FLOW_DIR)/7_metal_connect.odb $(METAL_FLOW_DIR)/7_metal_spliced.def $(METAL_STAGE_COMMON) \
	  flow/metal_finish.tcl $(CONSTRAINTS))

$(METAL_FLOW_DIR)/6_final.def: $(METAL_FLOW_DIR)/finish.sha256
	$(call layout_stage,metal_finish,$(METAL_FLOW_DIR),$(METAL_SYNTH_NETLIST),$(FLOW_SDC))
	grep -q "Number of violations = 0\.$$" $(METAL_FLOW_DIR)/metal_finish.log || \
	  { echo "the router counts rule violations on the spliced wires"; exit 1; }

$(METAL_FLOW_DIR)/final.def: $(METAL_FLOW_DIR)/6_final.def
	cp $< $@

$(METAL_FLOW_DIR)/final.gds: $(METAL_FLOW_DIR)/final.def scripts/merge_gds.py
	$(KLAYOUT) -zz -r scripts/merge_gds.py -rd def_file=$(METAL_FLOW_DIR)/final.def -rd gds_file=$@ \
	  > $(METAL_FLOW_DIR)/merge_gds.log 2>&1 || { tail -20 $(METAL_FLOW_DIR)/merge_gds.log; exit 1; }

# Every net that the ECO did not route keeps its wires word for word, and
# a layout with one wire of another net moved must fail.
.PHONY: metal-kept metal-kept-fault
metal-kept: $(METAL_FLOW_DIR)/final.def
	python3 scripts/metal_kept.py $(EAST_FLOW_DIR)/final.def $(METAL_FLOW_DIR)/final.def $(METAL_FLOW_DIR)/reports/metal_nets.txt

metal-kept-fault: $(METAL_FLOW_DIR)/final.def
	mkdir -p $(METAL_DIR)/kept_fault
	python3 tests/cases/kept_faults.py $(METAL_FLOW_DIR)/final.def $(METAL_DIR)/kept_fault/layout.def
	if python3 scripts/metal_kept.py $(EAST_FLOW_DIR)/final.def $(METAL_DIR)/kept_fault/layout.def \
	    $(METAL_FLOW_DIR)/reports/metal_nets.txt > $(METAL_DIR)/kept_fault/kept.log 2>&1; then \
	  echo "the kept-wire check passed a layout with a wire of _000001_ moved"; exit 1; \
	fi
	grep "^FAIL  _000001_: differs from release 1.3" $(METAL_DIR)/kept_fault/kept.log
	rm -f $(METAL_DIR)/kept_fault/layout.def

# HAND-OFF VIEWS, GATE DUTY AND OWN CHECKS OF THE ECO LAYOUT
# The rules of the released layout run on the ECO folders in a sub-make
# that leaves out the released stages and synthesis, so that it takes the
# ECO database and the patched netlist as they stand.
METAL_SETTINGS := METAL_SUBMAKE=1 FLOW_DIR=$(METAL_FLOW_DIR) HANDOFF_DIR=$(METAL_DIR)/handoff OWN_DIR=$(METAL_DIR)/own \
  POWER_DIR=$(METAL_DIR)/power SYNTH_NETLIST=$(METAL_SYNTH_NETLIST) RTL_FILES="$(METAL_RTL_FILES)" \
  BENCH_FILES="$(addprefix $(METAL_SOURCE)/,$(BENCH_FILES))" BENCH_INCLUDES="$(METAL_SOURCE)/tb $(METAL_SOURCE)/model $(METAL_SOURCE)/rtl" \
  SPARE_START=$(EAST_FLOW_DIR)/2_place.def SPARE_FLAGS="--taken $(METAL_CONNECTIONS) --released $(EAST_FLOW_DIR)/final.def"

.PHONY: metal-views metal-own-checks metal-pins signoff-metal metal-picture
metal-views: $(METAL_FLOW_DIR)/final.def $(METAL_FLOW_DIR)/final.gds $(METAL_DESIGN) $(METAL_SYNTH_NETLIST)
	$(MAKE) $(METAL_SETTINGS) handoff-views gate-duty

metal-own-checks: metal-views
	$(MAKE) $(METAL_SETTINGS) own-checks

# The abstract and every pin row of the ECO equal release 1.3's. Only the
# line that names the layout digest may differ, and a table with one row
# changed must fail.
METAL_PIN_TABLES := handoff/$(TOP)_pins.csv:eco/handoff/$(TOP)_pins.csv doc/pin_order.rst:eco/pin_order.rst

metal-pins:
	@mkdir -p $(METAL_DIR)/pins
	cmp handoff/$(TOP).lef $(METAL_DIR)/handoff/views/$(TOP).lef && echo "PASS  abstract equal to release 1.3's"
	for pair in $(METAL_PIN_TABLES); do \
	  grep -v 'sha256' $${pair%%:*} > $(METAL_DIR)/pins/released.txt; \
	  grep -v 'sha256' $${pair##*:} > $(METAL_DIR)/pins/eco.txt; \
	  cmp $(METAL_DIR)/pins/released.txt $(METAL_DIR)/pins/eco.txt || { echo "FAIL  pin rows of $${pair##*:}"; exit 1; }; \
	  echo "PASS  pin rows of $${pair##*:} equal to $${pair%%:*}"; \
	done
	sed '0,/rx0_data\[0\]/s/rx0_data\[0\]/rx0_data[1]/' eco/handoff/$(TOP)_pins.csv | grep -v 'sha256' > $(METAL_DIR)/pins/fault.txt
	grep -v 'sha256' handoff/$(TOP)_pins.csv > $(METAL_DIR)/pins/released.txt
	if cmp -s $(METAL_DIR)/pins/released.txt $(METAL_DIR)/pins/fault.txt; then echo "the pin row check passed a changed row"; exit 1; fi

# Copies the ECO's views over the committed ones, after a change to the ECO
.PHONY: metal-views-update
metal-views-update: metal-views
	mkdir -p eco/handoff
	cp $(addprefix $(METAL_DIR)/handoff/views/,$(TOP)_slow.lib $(TOP)_fast.lib func_slow.sdc func_fast.sdc shift_slow.sdc \
	  shift_fast.sdc $(TOP)_pins.csv) eco/handoff/
	cp $(METAL_DIR)/handoff/views/pin_order.rst eco/pin_order.rst

# Picture of the ECO layout with the taken spares and the wires of the ECO's
# nets marked
metal-picture: $(METAL_FLOW_DIR)/final.def
	{ sed -n 's/^\s*- \(spare_[0-9]*_[a-z0-9_]*\) .*/spare \1/p' $(METAL_FLOW_DIR)/final.def; \
	  sed -n 's/^moved \(spare_[^/]*\)\/.*/taken \1/p' $(METAL_FLOW_DIR)/reports/metal_nets.txt | sort -u; \
	  python3 scripts/net_boxes.py $(METAL_FLOW_DIR)/final.def $(METAL_FLOW_DIR)/reports/metal_nets.txt; } > $(METAL_FLOW_DIR)/marked.txt
	QT_QPA_PLATFORM=offscreen DEF=$(METAL_FLOW_DIR)/final.def PICTURE=doc/layout_metal.png MARK=$(METAL_FLOW_DIR)/marked.txt \
	  $(OPENROAD) -no_splash -exit scripts/layout_picture.tcl

# SIGN-OFF OF THE ECO
# The own checks of the ECO layout run even when sign-off fails, and with
# them the checks that only the ECO has: the abstract and pin rows, the kept
# wires, the masks and the spares' fault cases.
signoff-metal: $(METAL_FLOW_DIR)/final.def $(METAL_FLOW_DIR)/final.gds metal-views
	@mkdir -p build/signoff
	rm -f build/signoff/metal.failed
	$(SIGNOFF) run $(METAL_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/metal || touch build/signoff/metal.failed
	$(MAKE) $(METAL_SETTINGS) own-checks || touch build/signoff/metal.failed
	$(MAKE) -k metal-pins metal-kept metal-kept-fault metal-masks metal-spare-faults mask-faults || touch build/signoff/metal.failed
	test ! -f build/signoff/metal.failed

include eco/masks.mk eco/spares.mk
