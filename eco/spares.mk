# SPARE CELLS AFTER THE ECO
# Taken spares are matched against the connections, every other spare
# against the placed DEF that created it and the released final DEF.
METAL_LAYOUT ?= build/metal/flow/final.def
METAL_START ?= build/flow/2_place.def
METAL_RELEASED ?= build/flow/final.def
METAL_CONNECTIONS := eco/metal_connections.txt
METAL_OWN_DIR := build/metal/own
METAL_SPARE_REPORT := python3 scripts/spare_report.py --start $(METAL_START) --taken $(METAL_CONNECTIONS) \
  --released $(METAL_RELEASED)

.PHONY: metal-spares metal-spare-faults

metal-spares:
	@mkdir -p $(METAL_OWN_DIR)
	$(METAL_SPARE_REPORT) $(METAL_LAYOUT) > $(METAL_OWN_DIR)/spares.log 2>&1; \
	  status=$$?; tail -n 60 $(METAL_OWN_DIR)/spares.log; exit $$status

# A taken spare input left on its tie net, and an untaken spare input moved
# onto a logic net, must each fail the report on that cell.
metal-spare-faults:
	mkdir -p $(METAL_OWN_DIR)/spare_fault
	for fault in taken_tied untaken_touched; do \
	  python3 tests/cases/spare_faults.py $$fault $(METAL_LAYOUT) $(METAL_OWN_DIR)/spare_fault/$$fault.def || exit 1; \
	  if $(METAL_SPARE_REPORT) $(METAL_OWN_DIR)/spare_fault/$$fault.def > $(METAL_OWN_DIR)/spare_fault/$$fault.log 2>&1; then \
	    echo "the spare report passed an ECO layout with a $$fault fault"; exit 1; \
	  fi; \
	done
	grep "^FAIL  spare_39_nand2_0/A: still on the tie net spare_39_tie_lo, _016824_ expected" \
	  $(METAL_OWN_DIR)/spare_fault/taken_tied.log
	grep "^FAIL  spare_39_nor2_0/A: on _017035_, not the tie net" $(METAL_OWN_DIR)/spare_fault/untaken_touched.log
