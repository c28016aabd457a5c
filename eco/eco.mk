# FULL_REPLAY change: the locked tree with the ECO patches, and its checks

BUILD_DIR ?= build

ECO_DIR := $(abspath $(BUILD_DIR)/eco)
ECO_SOURCE := $(ECO_DIR)/source
ECO_PATCHES := eco/full_replay_rtl.patch eco/full_replay_model.patch eco/full_replay_bench.patch eco/full_replay_doc.patch \
  eco/full_replay_cases.patch
ECO_CELLS := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
ECO_RUNS := 12

.PHONY: eco-source eco-bench eco-model

# patched copy, made again only when a patch or a copied file changes, so
# that a sign-off run reading it is never disturbed by a later target
# No fuzz is allowed, so a patch that no longer fits the tree fails here
# rather than landing in the wrong place.
ECO_COPIED = $(sort $(wildcard rtl/* tb/* model/* doc/* sim/* tests/cases/*)) scripts/bench.sh scripts/compare_model.py

$(ECO_DIR)/source.sha256: FORCE
	$(call inputs_hash,$(ECO_COPIED) $(ECO_PATCHES))

$(ECO_DIR)/source.done: $(ECO_DIR)/source.sha256
	@rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)/scripts $(ECO_SOURCE)/tests
	@cp -r rtl tb model doc sim $(ECO_SOURCE)/
	@cp -r tests/cases $(ECO_SOURCE)/tests/
	@cp scripts/bench.sh scripts/compare_model.py $(ECO_SOURCE)/scripts/
	@for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || { echo "eco-source: $$patch does not apply"; exit 1; }; \
	done
	@touch $@

eco-source: $(ECO_DIR)/source.done

# bench on the patched design
eco-bench: eco-source
	@BENCH_BUILD=$(ECO_DIR)/bench \
	BENCH_DESIGN="$(ECO_SOURCE)/rtl/*.sv $(ECO_SOURCE)/sim/fakeram_256x64.v $(ECO_SOURCE)/sim/fakeram7_128x64.v $(ECO_SOURCE)/sim/fakeram7_256x32.v -v $(ECO_CELLS)" \
	$(ECO_SOURCE)/scripts/bench.sh > $(ECO_DIR)/bench.txt 2>&1; \
	status=$$?; \
	cat $(ECO_DIR)/bench.txt; \
	if [ $$status -ne 0 ] || ! grep -qx '$(ECO_RUNS) passed, 0 failed' $(ECO_DIR)/bench.txt; then \
	  echo "eco-bench: FAIL, logs in $(ECO_DIR)/bench"; exit 1; \
	fi

# reference model tests on the patched model
eco-model: eco-source
	@cd $(ECO_SOURCE) && python3 model/test_crs_model.py > $(ECO_DIR)/model.txt 2>&1; \
	status=$$?; \
	cat $(ECO_DIR)/model.txt; \
	if [ $$status -ne 0 ]; then echo "eco-model: FAIL"; exit 1; fi

# design description of the patched copy, for its sign-off configuration
$(ECO_SOURCE)/design.json: $(ECO_DIR)/source.done design.json eco/design_json.py
	python3 eco/design_json.py $(BUILD_DIR)/eco/source $@

eco-design: $(ECO_SOURCE)/design.json

# The patched RTL synthesized on its own, as the reference of the layout's
# equivalence check. It uses the release's synthesis script and constraints.
.PHONY: eco-design eco-synth eco-layout eco-gds eco
eco-synth: eco-source
	$(MAKE) --no-print-directory synth BUILD_DIR=$(BUILD_DIR)/eco/resynth \
	  RTL_FILES="$$(ls $(ECO_SOURCE)/rtl/*.sv | sort | tr '\n' ' ')"

# metal-only change on release 1.3's final database
ECO_TABLE := eco/full_replay_gates.txt
ECO_LAYOUT := $(BUILD_DIR)/eco/final

$(ECO_LAYOUT)/inputs.sha256: FORCE $(BUILD_DIR)/final/kembs_crs.odb
	$(call inputs_hash,$(BUILD_DIR)/final/kembs_crs.odb $(ECO_TABLE) $(CONSTRAINTS) $(BACK_END_COMMON) flow/eco_metal.tcl flow/settings/route.tcl)

$(ECO_LAYOUT)/kembs_crs.odb: export ECO_TABLE := $(ECO_TABLE)
$(ECO_LAYOUT)/kembs_crs.odb: export ECO_OUT := $(ECO_LAYOUT)
$(ECO_LAYOUT)/kembs_crs.odb: $(ECO_LAYOUT)/inputs.sha256
	$(call run_layout,eco/final,eco_metal.tcl)
	@grep -E '^eco: ' $(ECO_LAYOUT)/log.txt

eco-layout: $(ECO_LAYOUT)/kembs_crs.odb

$(ECO_LAYOUT)/gds.sha256: FORCE $(ECO_LAYOUT)/kembs_crs.odb
	$(call inputs_hash,$(ECO_LAYOUT)/kembs_crs.def flow/gds.py)

$(ECO_LAYOUT)/kembs_crs.gds: $(ECO_LAYOUT)/gds.sha256
	$(PYTHON_EXE) flow/gds.py $(ECO_LAYOUT)/kembs_crs.def $@ > $(ECO_LAYOUT)/gds.log 2>&1 || { tail -20 $(ECO_LAYOUT)/gds.log; exit 1; }
	@tail -1 $(ECO_LAYOUT)/gds.log

eco-gds: $(ECO_LAYOUT)/kembs_crs.gds

# hand-off views of the ECO layout, to compare with those of release 1.3
.PHONY: eco-views
eco-views: eco-gds
	$(MAKE) --no-print-directory views BUILD_DIR=$(BUILD_DIR)/eco/view_build VIEWS_SOURCE=$(ECO_LAYOUT) VIEWS_DIR=$(BUILD_DIR)/eco/views

# The ECO layout's views differ from release 1.3's (the APB decode path and
# the reset net's load), so release 1.4 keeps its own in views/eco.
.PHONY: eco-views-commit
eco-views-commit: eco-views
	@mkdir -p views/eco
	cp $(addprefix $(BUILD_DIR)/eco/views/,$(COMMITTED_VIEWS)) views/eco/

# everything that the ECO's sign-off configuration reads
eco: eco-design eco-synth eco-gds eco-views

# Own checks of the ECO layout, on its netlist and extraction, with logs in
# $(BUILD_DIR)/eco/checks
ECO_CHECKS := $(BUILD_DIR)/eco/checks
ECO_NETLIST := $(ECO_LAYOUT)/kembs_crs.v
ECO_SPEF := $(ECO_LAYOUT)/kembs_crs.spef

.PHONY: eco-scan-shift eco-comparator-reach eco-memory-test-netlist eco-memory-leads eco-scan-enable eco-model-compare eco-xcheck
eco-scan-shift:
	$(MAKE) --no-print-directory scan-shift BUILD_DIR=$(ECO_CHECKS) SCAN_NETLIST=$(ECO_NETLIST)

eco-comparator-reach:
	$(MAKE) --no-print-directory comparator-reach BUILD_DIR=$(ECO_CHECKS) REACH_NETLIST=$(ECO_NETLIST)

eco-memory-test-netlist:
	$(MAKE) --no-print-directory memory-test-netlist BUILD_DIR=$(ECO_CHECKS) BIST_NETLIST=$(ECO_NETLIST)

eco-memory-leads:
	$(MAKE) --no-print-directory memory-leads BUILD_DIR=$(ECO_CHECKS) LEADS_NETLIST=$(ECO_NETLIST) LEADS_SPEF=$(ECO_SPEF)

eco-scan-enable:
	$(MAKE) --no-print-directory scan-enable BUILD_DIR=$(ECO_CHECKS) SCAN_ENABLE_NETLIST=$(ECO_NETLIST) SCAN_ENABLE_SPEF=$(ECO_SPEF)

# the patched model against the patched bench's mirror of it, on vectors
# that set FULL_REPLAY for draws 30 to 44
eco-model-compare: eco-source
	$(MAKE) --no-print-directory -C $(ECO_SOURCE) -f $(CURDIR)/tools/cases.mk model-compare BUILD_DIR=$(abspath $(ECO_CHECKS))

# four-state reset check of the patched RTL
eco-xcheck: eco-source
	$(MAKE) --no-print-directory xcheck BUILD_DIR=$(ECO_CHECKS) XCHECK_RTL="$$(ls $(ECO_SOURCE)/rtl/*.sv | sort | tr '\n' ' ')"

# setup slack at SS of the paths that the change touches, before and after
.PHONY: eco-slack
eco-slack: $(ECO_LAYOUT)/kembs_crs.odb
	@for stage in final eco/final; do \
	  if [ $$stage = final ]; then pin=_051808_/Y; else pin=$$(awk '$$3 == "_021015_" { print $$1 "/" $$2 }' $(ECO_TABLE)); fi; \
	  echo "$$stage"; \
	  SLACK_STAGE=$$stage SLACK_SPEF=$(BUILD_DIR)/$$stage/kembs_crs.spef SLACK_FILL_PIN=$$pin ROUTER_OPTIONS=$(ROUTER_OPTIONS) \
	    $(LAYOUT) flow/eco_slack.tcl > $(BUILD_DIR)/eco/slack_$$(basename $$stage).log 2>&1 || { tail -5 $(BUILD_DIR)/eco/slack_$$(basename $$stage).log; exit 1; }; \
	  grep '^slack' $(BUILD_DIR)/eco/slack_$$(basename $$stage).log; \
	done

# picture of the area that the change touched
.PHONY: eco-picture
eco-picture: $(ECO_LAYOUT)/kembs_crs.odb
	$(PYTHON_EXE) scripts/eco_picture.py $(ECO_LAYOUT)/kembs_crs.def $(ECO_TABLE) $(ECO_LAYOUT)/nets.txt $(ECO_LAYOUT)/eco_area.png --width 700
