# Kembs-CRS build: synthesis through timing repair after global placement.
# The tools and their options are in tools/tools.mk.

BUILD_DIR ?= build
THREADS ?= 4
export BUILD_DIR THREADS

include tools/tools.mk
-include $(filter-out tools/tools.mk,$(wildcard tools/*.mk))

RTL_FILES := $(sort $(wildcard rtl/*.sv))
# views.sdc and views_*.sdc serve only the timing models, and flow/views.mk hashes them itself
CONSTRAINTS := $(sort $(filter-out constraints/views.sdc constraints/views_%.sdc,$(wildcard constraints/*.sdc)))
FLOW_COMMON := flow/load.tcl flow/settings/common.tcl

.PHONY: all synth floorplan pdn swap spares place place-checked repair picture check-floorplan timing-modes ci signoff clean
all: repair place-checked

# A stage runs again when the content of its inputs changes, or WINDOW given
# on the command line in place of the RTL's default; dates alone do not count.
# inputs.sha256 is rewritten only when its content would differ.
define inputs_hash
	@mkdir -p $(@D)
	@{ echo "WINDOW=$(WINDOW)"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Names that match no object, and checks of the constraints, fail a stage.
define run_layout
	@mkdir -p $(BUILD_DIR)/$(1)
	@start=$$(date +%s); \
	$(LAYOUT) flow/$(2) > $(BUILD_DIR)/$(1)/log.txt 2>&1 || { tail -20 $(BUILD_DIR)/$(1)/log.txt; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" > $(BUILD_DIR)/$(1)/time.txt
	@if grep -E 'STA-036[0-9]|STA-0473' $(BUILD_DIR)/$(1)/log.txt; then echo "$(1): constraint matches nothing"; exit 1; fi
	@cat $(BUILD_DIR)/$(1)/time.txt
endef

FORCE:

# synthesis
$(BUILD_DIR)/synth/inputs.sha256: FORCE
	$(call inputs_hash,$(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk)

$(BUILD_DIR)/synth/kembs_crs.v: $(BUILD_DIR)/synth/inputs.sha256
	@rm -rf $(BUILD_DIR)/synth/rtl && mkdir -p $(BUILD_DIR)/synth/rtl && cp $(RTL_FILES) $(BUILD_DIR)/synth/rtl/
	@start=$$(date +%s); \
	$(SYNTHESIS) > $(BUILD_DIR)/synth/log.txt 2>&1 || { tail -20 $(BUILD_DIR)/synth/log.txt; exit 1; }; \
	echo "synth $$(( $$(date +%s) - start )) s" > $(BUILD_DIR)/synth/time.txt
	@$(call synthesis_summary,$(BUILD_DIR)/synth/log.txt)
	@cat $(BUILD_DIR)/synth/time.txt

synth: $(BUILD_DIR)/synth/kembs_crs.v

# floorplan
$(BUILD_DIR)/floorplan/inputs.sha256: FORCE $(BUILD_DIR)/synth/kembs_crs.v
	$(call inputs_hash,$(BUILD_DIR)/synth/kembs_crs.v $(CONSTRAINTS) $(FLOW_COMMON) flow/floorplan.tcl flow/settings/floorplan.tcl)

$(BUILD_DIR)/floorplan/kembs_crs.odb: $(BUILD_DIR)/floorplan/inputs.sha256
	$(call run_layout,floorplan,floorplan.tcl)

floorplan: $(BUILD_DIR)/floorplan/kembs_crs.odb

# power grid
$(BUILD_DIR)/pdn/inputs.sha256: FORCE $(BUILD_DIR)/floorplan/kembs_crs.odb
	$(call inputs_hash,$(BUILD_DIR)/floorplan/kembs_crs.odb $(FLOW_COMMON) flow/pdn.tcl flow/settings/pdn.tcl)

$(BUILD_DIR)/pdn/kembs_crs.odb: $(BUILD_DIR)/pdn/inputs.sha256
	$(call run_layout,pdn,pdn.tcl)

pdn: $(BUILD_DIR)/pdn/kembs_crs.odb

# scan flop swap
$(BUILD_DIR)/swap/inputs.sha256: FORCE $(BUILD_DIR)/pdn/kembs_crs.odb
	$(call inputs_hash,$(BUILD_DIR)/pdn/kembs_crs.odb $(FLOW_COMMON) flow/scan_swap.tcl)

$(BUILD_DIR)/swap/kembs_crs.odb: $(BUILD_DIR)/swap/inputs.sha256
	$(call run_layout,swap,scan_swap.tcl)

swap: $(BUILD_DIR)/swap/kembs_crs.odb

# spare cell groups, fixed ahead of placement
$(BUILD_DIR)/spares/inputs.sha256: FORCE $(BUILD_DIR)/swap/kembs_crs.odb
	$(call inputs_hash,$(BUILD_DIR)/swap/kembs_crs.odb $(FLOW_COMMON) flow/spares.tcl flow/settings/spares.tcl)

$(BUILD_DIR)/spares/kembs_crs.odb: $(BUILD_DIR)/spares/inputs.sha256
	$(call run_layout,spares,spares.tcl)

spares: $(BUILD_DIR)/spares/kembs_crs.odb

# global placement and scan stitching
$(BUILD_DIR)/place/inputs.sha256: FORCE $(BUILD_DIR)/spares/kembs_crs.odb
	$(call inputs_hash,$(BUILD_DIR)/spares/kembs_crs.odb $(CONSTRAINTS) $(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl flow/settings/place.tcl)

$(BUILD_DIR)/place/kembs_crs.odb: $(BUILD_DIR)/place/inputs.sha256
	$(call run_layout,place,place.tcl)

place: $(BUILD_DIR)/place/kembs_crs.odb

# timing repair
$(BUILD_DIR)/repair/inputs.sha256: FORCE $(BUILD_DIR)/place/kembs_crs.odb
	$(call inputs_hash,$(BUILD_DIR)/place/kembs_crs.odb $(CONSTRAINTS) $(FLOW_COMMON) flow/repair.tcl flow/settings/repair.tcl)

$(BUILD_DIR)/repair/kembs_crs.odb: $(BUILD_DIR)/repair/inputs.sha256
	$(call run_layout,repair,repair.tcl)

repair: $(BUILD_DIR)/repair/kembs_crs.odb

# timing of each sign-off mode on the repaired placement
MODES := func bist shift capture
timing-modes: $(BUILD_DIR)/repair/kembs_crs.odb
	@for mode in $(MODES); do \
	  MODE=$$mode $(LAYOUT) flow/report_mode.tcl > $(BUILD_DIR)/repair/$$mode.log 2>&1 || { tail -20 $(BUILD_DIR)/repair/$$mode.log; exit 1; }; \
	  if grep -E 'STA-036[0-9]|STA-0473' $(BUILD_DIR)/repair/$$mode.log; then echo "$$mode: constraint matches nothing"; exit 1; fi; \
	  echo "$$mode: $$(grep -E '^(worst slack|tns)' $(BUILD_DIR)/repair/$$mode.log | tr '\n' ' ')"; \
	done

# checks and pictures, on the placement unless STAGE names another stage
STAGE ?= place
place-checked: $(BUILD_DIR)/place/kembs_crs.odb
	python3 scripts/check_floorplan.py $(BUILD_DIR)/place/kembs_crs.def

check-floorplan: $(BUILD_DIR)/$(STAGE)/kembs_crs.odb
	python3 scripts/check_floorplan.py $(BUILD_DIR)/$(STAGE)/kembs_crs.def

picture: $(BUILD_DIR)/$(STAGE)/kembs_crs.odb
	python3 scripts/layout_picture.py $(BUILD_DIR)/$(STAGE)/kembs_crs.def $(BUILD_DIR)/$(STAGE)/kembs_crs.png

# landing checks, each run even when an earlier one fails
ci:
	scripts/ci.sh

# release: layout to GDS and views, the whole sign-off and the own checks
signoff:
	scripts/signoff.sh

clean:
	rm -rf $(BUILD_DIR)/synth $(BUILD_DIR)/floorplan $(BUILD_DIR)/pdn $(BUILD_DIR)/swap $(BUILD_DIR)/spares $(BUILD_DIR)/place $(BUILD_DIR)/repair
include flow/back_end.mk
-include flow/views.mk
include tests/scan/reach.mk
include flow/account.mk
