# GDS MERGE ON BAD INPUTS
# Under klayout -zz a script that stops with sys.exit and a message ends
# with status 0, so each bad input below must give a non-zero status and
# the script's own message.
KLAYOUT ?= klayout
MERGE_FAULT_DEF ?= $(FLOW_DIR)/2_place.def
MERGE_FAULT_DIR ?= $(dir $(FLOW_DIR))merge_fault

# $(call merge_fails,DEF,NAME): the merge of DEF must fail, its log in NAME.log
merge_fails = if $(KLAYOUT) -zz -r scripts/merge_gds.py -rd def_file=$(1) -rd gds_file=$(MERGE_FAULT_DIR)/$(2).gds \
	    > $(MERGE_FAULT_DIR)/$(2).log 2>&1; then \
	  echo "the GDS merge exited 0 on the $(2) fault"; tail -5 $(MERGE_FAULT_DIR)/$(2).log; exit 1; \
	fi

.PHONY: merge-fault
merge-fault: $(MERGE_FAULT_DEF)
	mkdir -p $(MERGE_FAULT_DIR)
	rm -f $(MERGE_FAULT_DIR)/*.def $(MERGE_FAULT_DIR)/*.gds $(MERGE_FAULT_DIR)/*.log
	python3 tests/cases/merge_faults.py top $(MERGE_FAULT_DEF) $(MERGE_FAULT_DIR)/top.def
	python3 tests/cases/merge_faults.py master $(MERGE_FAULT_DEF) $(MERGE_FAULT_DIR)/master.def
	$(call merge_fails,$(MERGE_FAULT_DIR)/top.def,top)
	$(call merge_fails,$(MERGE_FAULT_DIR)/master.def,master)
	$(call merge_fails,$(MERGE_FAULT_DIR)/missing.def,missing)
	grep "^merge_gds: no cell buteo_tgx in $(MERGE_FAULT_DIR)/top.def$$" $(MERGE_FAULT_DIR)/top.log
	grep "^merge_gds: no layout for 1 cells, such as FAULTCELL_ASAP7_75t_R$$" $(MERGE_FAULT_DIR)/master.log
	grep "^merge_gds: no DEF file $(MERGE_FAULT_DIR)/missing.def$$" $(MERGE_FAULT_DIR)/missing.log
	test ! -e $(MERGE_FAULT_DIR)/top.gds -a ! -e $(MERGE_FAULT_DIR)/master.gds -a ! -e $(MERGE_FAULT_DIR)/missing.gds
	rm -f $(MERGE_FAULT_DIR)/*.def
