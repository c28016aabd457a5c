# Tool commands and options of the flow; the Makefile names only these variables.

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# synthesis, from the copy of the RTL that the Makefile takes at its start
SYNTH_RTL = $(addprefix $(BUILD_DIR)/synth/rtl/,$(notdir $(RTL_FILES)))
SYNTHESIS = SYNTH_DIR=$(BUILD_DIR)/synth PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
  SYNTH_TOP=kembs_crs SYNTH_PARAMETERS="$(if $(WINDOW),-G WINDOW=$(WINDOW))" SYNTH_SOURCES="$(SYNTH_RTL)" \
  SYNTH_SDC=constraints/flow.sdc gatesyn tools/synth.tcl
SYNTHESIS_VERSION = gatesyn --version
synthesis_summary = grep -E 'FLOW-040' $(1) || true

# place and route: OpenROAD commands from the flow's Tcl, and the router's own
# options, which the back-end stages source through ROUTER_OPTIONS
ROUTER_OPTIONS = tools/router_options.tcl
LAYOUT = ROUTER_OPTIONS=$(ROUTER_OPTIONS) laypnr -threads $(THREADS) -exit
LAYOUT_VERSION = laypnr --version

# simulation and equivalence
SIMULATOR_VERSION = poppy --version
EQUIVALENCE_VERSION = eqcheck --version

# Equivalence of the flow's last netlist with the RTL, as a replacement of
# the flat word-level reference written from the RTL copy that synthesis read.
# Registers are free, so the lockup latch that the layout adds on the scan
# path is a register the reference lacks, which nothing reads while scan
# enable is held low. The scan outputs are taken off both sides.
#
# The reads past the end of the side table and of the replay entries are x
# in the RTL and any value in the netlist, so the reference's x may take any
# value (golden_x: dont_care). An undriven net or a z in the RTL stops the
# check instead, since dont_care would let it pass.
#
# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real build folder with its inputs one folder below. With two
# clocks the pulse rule is off, and crossings are left to the sign-off's own
# check.
comma := ,
EQUIVALENCE_STAGE ?= repair
EQUIVALENCE_NETLIST ?= $(BUILD_DIR)/$(EQUIVALENCE_STAGE)/kembs_crs.v
EQUIVALENCE_DIR = $(realpath $(BUILD_DIR))/equivalence
EQUIVALENCE_BUDGET ?= 900
EQUIVALENCE_LIBS = $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib*)) \
  $(foreach macro,fakeram_256x64 fakeram7_128x64 fakeram7_256x32,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

.PHONY: equivalence
equivalence: $(BUILD_DIR)/$(EQUIVALENCE_STAGE)/kembs_crs.odb
	rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/in
	gatesyn ref --top kembs_crs $(if $(WINDOW),-G WINDOW=$(WINDOW)) $(foreach lib,$(EQUIVALENCE_LIBS),--lib $(lib)) \
	  --remove-port test_scan_out --findings $(EQUIVALENCE_DIR)/findings.txt \
	  -o $(EQUIVALENCE_DIR)/in/ref.v $(SYNTH_RTL) > $(EQUIVALENCE_DIR)/ref.log 2>&1 || { tail -5 $(EQUIVALENCE_DIR)/ref.log; exit 1; }
	@if grep -E '^(undriven|z) ' $(EQUIVALENCE_DIR)/findings.txt; then echo "equivalence: the RTL has undriven nets or z"; exit 1; fi
	python3 scripts/strip_scan_outputs.py $(EQUIVALENCE_NETLIST) $(EQUIVALENCE_DIR)/in/net.v
	cp -r $(BUILD_DIR)/synth/stages $(EQUIVALENCE_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'kembs_crs'"; \
	  echo "verilog_design2_top: 'kembs_crs'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQUIVALENCE_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'apb_pclk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {test_scan_en: 0}"; \
	  echo "ignored_cells: ['TAPCELL_ASAP7_75t_L']"; \
	  echo "hints: ['in/stages']"; \
	  echo "report_json: 'report.json'"; \
	  echo "budget_wall_s: $(EQUIVALENCE_BUDGET)"; \
	  echo "threads: $(THREADS)"; } > $(EQUIVALENCE_DIR)/job.yaml
	cd $(EQUIVALENCE_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -2 eqcheck.log; exit $$status
