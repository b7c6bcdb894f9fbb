# MASK COMPARISON
# The GDS of release 1.3 against that of the metal ECO, layer by layer. Any
# change on a layer that the ECO holds fails the comparison.
KLAYOUT ?= klayout
MASKS_BEFORE ?= build/flow/final.gds
MASKS_AFTER ?= build/metal/flow/final.gds
MASKS_DIR := build/metal/masks

# The base layers (those below M1, those that only the cells carry and the
# die area, 235), and the metal and via layers above M3. M1 is left out,
# because every V1 via that the ECO draws lands on an M1 shape.
MASKS_HELD ?= well fin P_SUB Gate Dummy GCut Active Nselect Pselect LIG LISD V0 SDT SLVT LVT SRAMDRC BOUNDARY TEXT SRAMVT 235 \
  V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9

compare_masks = $(KLAYOUT) -zz -r scripts/gds_layers.py -rd before=$(1) -rd after=$(2) -rd held="$(MASKS_HELD)"

.PHONY: metal-masks mask-faults
metal-masks:
	@mkdir -p $(MASKS_DIR)
	$(call compare_masks,$(MASKS_BEFORE),$(MASKS_AFTER)) > $(MASKS_DIR)/layers.txt; \
	  status=$$?; cat $(MASKS_DIR)/layers.txt; exit $$status

# One active shape moved in one cell, one cell moved in the top cell and
# one M4 shape moved in the top cell must fail. One M2 shape moved in the
# top cell must show and pass.
mask-faults:
	mkdir -p $(MASKS_DIR)/faults
	for fault in cell instance top_m4 top_m2; do \
	  $(KLAYOUT) -zz -r tests/cases/gds_faults.py -rd fault=$$fault -rd source=$(MASKS_BEFORE) \
	    -rd copy=$(MASKS_DIR)/faults/$$fault.gds || exit 1; \
	done
	for fault in cell instance top_m4; do \
	  if $(call compare_masks,$(MASKS_BEFORE),$(MASKS_DIR)/faults/$$fault.gds) > $(MASKS_DIR)/faults/$$fault.log 2>&1; then \
	    echo "the mask comparison passed a layout with a $$fault fault"; exit 1; \
	  fi; \
	done
	$(call compare_masks,$(MASKS_BEFORE),$(MASKS_DIR)/faults/top_m2.gds) > $(MASKS_DIR)/faults/top_m2.log 2>&1 || \
	  { echo "the mask comparison failed a layout with one M2 shape moved"; tail -20 $(MASKS_DIR)/faults/top_m2.log; exit 1; }
	rm -f $(MASKS_DIR)/faults/*.gds
	grep "^FAIL  11/0 Active drawing: shapes removed 1, added 1, cells 1 (" $(MASKS_DIR)/faults/cell.log
	grep "^INSTANCE moved " $(MASKS_DIR)/faults/instance.log
	grep "^FAIL  11/0 Active drawing: shapes removed [1-9][0-9]*, added [1-9][0-9]*, cells 1 (" $(MASKS_DIR)/faults/instance.log
	grep "^20/0 *M2 drawing *changed *1 *1 *1$$" $(MASKS_DIR)/faults/top_m2.log
	grep "^changed layers: 20/0 (M2 drawing)$$" $(MASKS_DIR)/faults/top_m2.log
	grep "^FAIL  40/0 M4 drawing: shapes removed 1, added 1, cells 1 (" $(MASKS_DIR)/faults/top_m4.log
	grep "^held layers unchanged$$" $(MASKS_DIR)/faults/top_m2.log
