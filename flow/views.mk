# Hand-off views of the final database, included by the Makefile.
# VIEWS_SOURCE may name a copy of the final folder in place of the flow's own.

VIEWS_DIR ?= $(BUILD_DIR)/views
VIEWS_SOURCE ?= $(BUILD_DIR)/final
VIEW_CORNERS := SS TT FF
TEST_MODES := shift capture
VIEW_MODELS := $(VIEW_CORNERS) $(foreach mode,$(TEST_MODES),$(addprefix $(mode)_,$(VIEW_CORNERS)))
TEST_MODE_SDC := $(foreach mode,$(TEST_MODES),$(VIEWS_DIR)/kembs_crs_$(mode).sdc)
VIEW_FILES := $(addprefix $(VIEWS_DIR)/kembs_crs,.lef _func.sdc $(foreach model,$(VIEW_MODELS),_$(model).lib) .v .spef .gds .scan) \
  $(TEST_MODE_SDC)
COMMITTED_VIEWS := $(addprefix kembs_crs,.lef $(foreach model,$(VIEW_MODELS),_$(model).lib))

.PHONY: views views-commit clean-views

# One layout session for each view, its log in views_work/VIEW.
define view_session
	@mkdir -p $(VIEWS_DIR) $(BUILD_DIR)/views_work/$(1)
	@start=$$(date +%s); \
	VIEW=$(1) VIEWS_SOURCE=$(VIEWS_SOURCE) VIEWS_DIR=$(VIEWS_DIR) $(LAYOUT) flow/views.tcl > $(BUILD_DIR)/views_work/$(1)/log.txt 2>&1 || { tail -20 $(BUILD_DIR)/views_work/$(1)/log.txt; exit 1; }; \
	echo "views $(1) $$(( $$(date +%s) - start )) s" > $(BUILD_DIR)/views_work/$(1)/time.txt
	@if grep -E 'STA-036[0-9]|STA-0473' $(BUILD_DIR)/views_work/$(1)/log.txt; then echo "views $(1): constraint matches nothing"; exit 1; fi
	@cat $(BUILD_DIR)/views_work/$(1)/time.txt
endef

$(VIEWS_DIR)/inputs.sha256: FORCE $(VIEWS_SOURCE)/kembs_crs.odb
	$(call inputs_hash,$(VIEWS_SOURCE)/kembs_crs.odb $(VIEWS_SOURCE)/kembs_crs.spef $(sort $(CONSTRAINTS) $(wildcard constraints/views*.sdc)) flow/settings/common.tcl flow/views.tcl scripts/release_arcs.py)

$(VIEWS_DIR)/kembs_crs.lef $(VIEWS_DIR)/kembs_crs_func.sdc &: $(VIEWS_DIR)/inputs.sha256
	$(call view_session,abstract)

$(TEST_MODE_SDC): $(VIEWS_DIR)/kembs_crs_%.sdc: $(VIEWS_DIR)/inputs.sha256
	$(call view_session,$*)

# The model writer has no recovery or removal type, so each model has its
# reset release arcs rewritten as soon as it is written.
$(VIEWS_DIR)/kembs_crs_%.lib: $(VIEWS_DIR)/inputs.sha256
	$(call view_session,$*)
	python3 scripts/release_arcs.py $@

# netlist without fill, parasitics and layout, copied so that the set stays whole
$(VIEWS_DIR)/kembs_crs.v $(VIEWS_DIR)/kembs_crs.spef: $(VIEWS_DIR)/inputs.sha256
	cp $(VIEWS_SOURCE)/$(@F) $@

$(VIEWS_DIR)/kembs_crs.gds: $(VIEWS_SOURCE)/kembs_crs.gds
	@mkdir -p $(@D)
	cp $< $@

# scan chains traced in the routed netlist
$(VIEWS_DIR)/kembs_crs.scan: $(VIEWS_SOURCE)/kembs_crs.v scripts/scan_chains.py $(SCAN_CELLS)
	@mkdir -p $(BUILD_DIR)/views_work/scan
	python3 scripts/scan_chains.py $< --models $(SCAN_CELLS) $(SCAN_MACROS) \
	  --out $(BUILD_DIR)/views_work/scan/chains.txt --handoff $@.new
	mv $@.new $@

views: $(VIEW_FILES)
	python3 scripts/check_views.py $(VIEWS_DIR) --def $(VIEWS_SOURCE)/kembs_crs.def

# The abstract and the models are kept in views/ once they pass their checks.
views-commit: views
	@mkdir -p views
	cp $(addprefix $(VIEWS_DIR)/,$(COMMITTED_VIEWS)) views/

clean-views:
	rm -rf $(VIEWS_DIR) $(addprefix $(BUILD_DIR)/views_work/,$(VIEW_MODELS) $(TEST_MODES) abstract scan)
