# Structural check of the macro bypasses and the memory-test comparators in scan capture
# (make comparator-reach).
# REACH_NETLIST may name another stage's netlist, or a damaged copy to see the check fail.

BUILD_DIR ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

REACH_DIR = $(BUILD_DIR)/reach
REACH_NETLIST ?= $(BUILD_DIR)/final/kembs_crs.v
REACH_LIBERTY = $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib*)) \
  $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/fakeram*.lib))

.PHONY: comparator-reach
comparator-reach:
	@test -f $(REACH_NETLIST) || { echo "comparator reach FAIL: no netlist $(REACH_NETLIST)"; exit 1; }
	@mkdir -p $(REACH_DIR)
	cp $(REACH_NETLIST) $(REACH_DIR)/kembs_crs.v.new && mv $(REACH_DIR)/kembs_crs.v.new $(REACH_DIR)/kembs_crs.v
	@python3 scripts/comparator_reach.py $(REACH_DIR)/kembs_crs.v --liberty $(REACH_LIBERTY)
