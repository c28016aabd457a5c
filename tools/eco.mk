# Trial of the router's own functional ECO on the FULL_REPLAY change
# (make eco-functional-trial). It fails, because update_layout maps the
# change onto new cells and takes the fill out; tools/README.rst keeps what
# it printed.

ECO_TRIAL_DIR = $(BUILD_DIR)/eco/functional

.PHONY: eco-functional-trial
eco-functional-trial: $(BUILD_DIR)/final/kembs_crs.odb
	@mkdir -p $(ECO_TRIAL_DIR)
	python3 scripts/eco_netlist.py eco/full_replay_gates.txt $(BUILD_DIR)/final/kembs_crs.v --out $(ECO_TRIAL_DIR)/kembs_crs.v
	ECO_TRIAL_DIR=$(ECO_TRIAL_DIR) ECO_TABLE=eco/full_replay_gates.txt ECO_NETLIST=$(ECO_TRIAL_DIR)/kembs_crs.v ROUTER_OPTIONS=$(ROUTER_OPTIONS) \
	  laypnr -threads $(THREADS) -exit tools/eco_functional.tcl > $(ECO_TRIAL_DIR)/log.txt 2>&1; \
	  status=$$?; grep -E 'ECO-|^cells|^Error' $(ECO_TRIAL_DIR)/log.txt; \
	  if [ $$status -ne 0 ]; then exit $$status; fi; \
	  grep -q 'ECO-0023.* 0 go and 0 come' $(ECO_TRIAL_DIR)/log.txt || { echo "eco-functional-trial FAIL: cells added or removed, not a metal-only change"; exit 1; }
