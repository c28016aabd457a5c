# Back end: clock tree, global and detailed routing, the lead ECO, fill and
# GDS, included by the Makefile after its own stages.

BACK_END_COMMON := $(FLOW_COMMON) flow/corners.tcl $(ROUTER_OPTIONS)
ROUTE_THREADS := $(or $(ROUTE_THREADS),$(THREADS))
PYTHON_EXE ?= python3

.PHONY: cts global_route detail_route lead_eco finish gds clean-back-end

# clock tree, and repair at SS and FF
$(BUILD_DIR)/cts/inputs.sha256: FORCE $(BUILD_DIR)/repair/kembs_crs.odb
	$(call inputs_hash,$(BUILD_DIR)/repair/kembs_crs.odb $(CONSTRAINTS) $(BACK_END_COMMON) flow/cts.tcl flow/settings/cts.tcl)

$(BUILD_DIR)/cts/kembs_crs.odb: $(BUILD_DIR)/cts/inputs.sha256
	$(call run_layout,cts,cts.tcl)

cts: $(BUILD_DIR)/cts/kembs_crs.odb

# global route
$(BUILD_DIR)/global_route/inputs.sha256: FORCE $(BUILD_DIR)/cts/kembs_crs.odb
	$(call inputs_hash,$(BUILD_DIR)/cts/kembs_crs.odb $(CONSTRAINTS) $(BACK_END_COMMON) flow/global_route.tcl flow/settings/cts.tcl flow/settings/route.tcl)

$(BUILD_DIR)/global_route/kembs_crs.odb: $(BUILD_DIR)/global_route/inputs.sha256
	$(call run_layout,global_route,global_route.tcl)

global_route: $(BUILD_DIR)/global_route/kembs_crs.odb

# detailed route, the one stage that may take more threads
$(BUILD_DIR)/detail_route/inputs.sha256: FORCE $(BUILD_DIR)/global_route/kembs_crs.odb
	$(call inputs_hash,$(BUILD_DIR)/global_route/kembs_crs.odb $(CONSTRAINTS) $(BACK_END_COMMON) flow/detail_route.tcl flow/settings/route.tcl)

$(BUILD_DIR)/detail_route/kembs_crs.odb: THREADS = $(ROUTE_THREADS)
$(BUILD_DIR)/detail_route/kembs_crs.odb: $(BUILD_DIR)/detail_route/inputs.sha256
	$(call run_layout,detail_route,detail_route.tcl)

detail_route: $(BUILD_DIR)/detail_route/kembs_crs.odb

# memory clock leads on the extracted routes, with a metal ECO where one is off
$(BUILD_DIR)/lead_eco/inputs.sha256: FORCE $(BUILD_DIR)/detail_route/kembs_crs.odb
	$(call inputs_hash,$(BUILD_DIR)/detail_route/kembs_crs.odb $(CONSTRAINTS) $(BACK_END_COMMON) flow/lead_eco.tcl flow/settings/cts.tcl flow/settings/route.tcl)

$(BUILD_DIR)/lead_eco/kembs_crs.odb: THREADS = $(ROUTE_THREADS)
$(BUILD_DIR)/lead_eco/kembs_crs.odb: $(BUILD_DIR)/lead_eco/inputs.sha256
	$(call run_layout,lead_eco,lead_eco.tcl)

lead_eco: $(BUILD_DIR)/lead_eco/kembs_crs.odb

# fill, final DEF and netlist
$(BUILD_DIR)/final/inputs.sha256: FORCE $(BUILD_DIR)/lead_eco/kembs_crs.odb
	$(call inputs_hash,$(BUILD_DIR)/lead_eco/kembs_crs.odb $(CONSTRAINTS) $(BACK_END_COMMON) flow/finish.tcl flow/settings/route.tcl)

$(BUILD_DIR)/final/kembs_crs.odb: $(BUILD_DIR)/final/inputs.sha256
	$(call run_layout,final,finish.tcl)

finish: $(BUILD_DIR)/final/kembs_crs.odb

# GDS from the final DEF
$(BUILD_DIR)/final/gds.sha256: FORCE $(BUILD_DIR)/final/kembs_crs.odb
	$(call inputs_hash,$(BUILD_DIR)/final/kembs_crs.def flow/gds.py)

$(BUILD_DIR)/final/kembs_crs.gds: $(BUILD_DIR)/final/gds.sha256
	$(PYTHON_EXE) flow/gds.py $(BUILD_DIR)/final/kembs_crs.def $@ > $(BUILD_DIR)/final/gds.log 2>&1 || { tail -20 $(BUILD_DIR)/final/gds.log; exit 1; }
	@tail -1 $(BUILD_DIR)/final/gds.log

gds: $(BUILD_DIR)/final/kembs_crs.gds

clean-back-end:
	rm -rf $(BUILD_DIR)/cts $(BUILD_DIR)/global_route $(BUILD_DIR)/detail_route $(BUILD_DIR)/lead_eco $(BUILD_DIR)/final

# Memory clock leads at SS and FF, and hold at the memory inputs at FF in
# functional mode, on the final netlist and extraction, read by the open timer
# one corner a session (make memory-leads). LEADS_NETLIST and LEADS_SPEF may
# name damaged copies, to see the check fail, and LEADS_LOG_DIR a folder
# outside the build. The constraints derate the memories' delays but not their
# checks, so the timer takes the typical 50 ps hold, and the hold slack must
# keep the other 5 ps of the plan's 55.
LEADS_NETLIST ?= $(BUILD_DIR)/final/kembs_crs.v
LEADS_SPEF ?= $(BUILD_DIR)/final/kembs_crs.spef
LEADS_LOG_DIR ?= $(BUILD_DIR)/memory_leads

.PHONY: memory-leads
memory-leads:
	LEADS_NETLIST=$(LEADS_NETLIST) LEADS_SPEF=$(LEADS_SPEF) python3 scripts/memory_leads.py \
	  --log-dir $(LEADS_LOG_DIR) --memories 20 --low 60 --high 80 \
	  --lead-sdc constraints/flow.sdc --hold-sdc constraints/func.sdc --hold-least 5 \
	  --inputs $(LEADS_NETLIST) $(LEADS_SPEF) \
	  -- sta -no_init -no_splash -threads $(THREADS) -exit scripts/memory_leads.tcl

# Scan enable tree in capture mode at SS and FF on the final netlist and its
# extraction (make scan-enable). SCAN_ENABLE_SDC may name a damaged copy of the
# capture constraints, to see the check fail.
SCAN_ENABLE_NETLIST ?= $(BUILD_DIR)/final/kembs_crs.v
SCAN_ENABLE_SPEF ?= $(BUILD_DIR)/final/kembs_crs.spef
SCAN_ENABLE_SDC ?= constraints/capture.sdc

.PHONY: scan-enable
scan-enable:
	python3 scripts/scan_enable.py --netlist $(SCAN_ENABLE_NETLIST) --spef $(SCAN_ENABLE_SPEF) \
	  --sdc $(SCAN_ENABLE_SDC) --log-dir $(BUILD_DIR)/scan_enable \
	  -- sta -no_init -no_splash -threads $(THREADS) -exit scripts/scan_enable.tcl
