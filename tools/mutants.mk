# Equivalence of the surviving sign-off mutants with the locked RTL (make
# mutant-proofs, make mutant-proofs-open or make mutant-proof-JOB). CI does
# not run it.

BUILD_DIR ?= build
THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

MUTANT_DIR = $(BUILD_DIR)/mutants
MUTANT_BUDGET ?= 900
MUTANT_CELL_LIBS = $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*))
MUTANT_MACROS = fakeram_256x64 fakeram7_128x64 fakeram7_256x32

# Jobs. The top is the level of the claim: a module alone takes inputs that
# the top never gives, so a difference there may be false at the top. Macros
# are boxes compared at their pins, but those of MUTANT_LOGIC, which both
# sides take as logic from their models in sim/. A job passes only when the
# checker ends with MUTANT_EXPECT: 0 for equal, or 1 with the difference at
# MUTANT_POINT. No answer (2) never passes.
MUTANT_PATCH_intake_reserved_topology = intake_reserved_topology
MUTANT_EXPECT_intake_reserved_topology = 1
MUTANT_POINT_intake_reserved_topology = desc_queue.collar_low.ram.sram.macro.wd_in[2]

MUTANT_PATCH_intake_reserved_topology_memory = intake_reserved_topology
MUTANT_LOGIC_intake_reserved_topology_memory = fakeram7_128x64
MUTANT_EXPECT_intake_reserved_topology_memory = 0

MUTANT_PATCH_replay_in_flight_bit3 = replay_in_flight_bit3
MUTANT_EXPECT_replay_in_flight_bit3 = 0

MUTANT_PATCH_replay_in_flight_bit3_module = replay_in_flight_bit3
MUTANT_TOP_replay_in_flight_bit3_module = crs_replay
MUTANT_EXPECT_replay_in_flight_bit3_module = 1
MUTANT_POINT_replay_in_flight_bit3_module = issue_ready

MUTANT_PATCH_side_full_threshold = side_full_threshold
MUTANT_EXPECT_side_full_threshold = 0

MUTANT_PATCH_side_full_threshold_module = side_full_threshold
MUTANT_TOP_side_full_threshold_module = crs_desc_side
MUTANT_PARAMETERS_side_full_threshold_module = -G WINDOW=32
MUTANT_EXPECT_side_full_threshold_module = 1
MUTANT_POINT_side_full_threshold_module = full

MUTANT_PATCH_seg_store_chip_enable = seg_store_chip_enable
MUTANT_EXPECT_seg_store_chip_enable = 1
MUTANT_POINT_seg_store_chip_enable = seg_store.collar_prim.ram.sram.macro.ce_in

MUTANT_PATCH_seg_store_chip_enable_memory = seg_store_chip_enable
MUTANT_LOGIC_seg_store_chip_enable_memory = fakeram7_256x32
MUTANT_EXPECT_seg_store_chip_enable_memory = 0

# Jobs with a settled outcome, and the top-level proofs that still end with
# no answer, which fail until one passes
MUTANT_JOBS = intake_reserved_topology seg_store_chip_enable replay_in_flight_bit3_module \
  side_full_threshold_module
MUTANT_OPEN_JOBS = intake_reserved_topology_memory replay_in_flight_bit3 side_full_threshold \
  seg_store_chip_enable_memory

comma := ,
mutant_boxes = $(filter-out $(MUTANT_LOGIC_$(1)),$(MUTANT_MACROS))
mutant_box_libs = $(foreach macro,$(call mutant_boxes,$(1)),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
mutant_models = $(foreach macro,$(MUTANT_LOGIC_$(1)),$(MUTANT_DIR)/$(1)/models/$(macro).v)
mutant_quoted = $(subst $(eval) ,$(comma) ,$(foreach item,$(1),'$(item)'))
mutant_top = $(or $(MUTANT_TOP_$(1)),kembs_crs)

# Both clocks tick from one reset, so the reset counts one edge of each.
# Functional mode only: test_mode and test_scan_en are held low.
mutant_top_settings = "reset: {rst_n: 0, apb_presetn: 0}" "settle_on: two_clocks" \
  "clock: ['clk', 'apb_pclk']" "control_rule: off" "constants: {test_mode: 0, test_scan_en: 0}"
mutant_module_settings = "reset: {rst: 1}" "clock: ['clk']"

.PHONY: mutant-proofs mutant-proofs-open $(addprefix mutant-proof-,$(MUTANT_JOBS) $(MUTANT_OPEN_JOBS))
mutant-proofs: $(addprefix mutant-proof-,$(MUTANT_JOBS))
mutant-proofs-open: $(addprefix mutant-proof-,$(MUTANT_OPEN_JOBS))

$(addprefix mutant-proof-,$(MUTANT_JOBS) $(MUTANT_OPEN_JOBS)): mutant-proof-%:
	@rm -rf $(MUTANT_DIR)/$* && mkdir -p $(MUTANT_DIR)/$*/in $(MUTANT_DIR)/$*/models
	@cp -r rtl $(MUTANT_DIR)/$*/rtl
	patch -s -p1 -d $(MUTANT_DIR)/$* < tests/mutants/$(MUTANT_PATCH_$*).patch
	$(if $(MUTANT_LOGIC_$*),python3 tests/mutants/memory_logic.py --out $(MUTANT_DIR)/$*/models $(foreach macro,$(MUTANT_LOGIC_$*),sim/$(macro).v))

# reference from the locked RTL
	gatesyn ref --top $(call mutant_top,$*) $(MUTANT_PARAMETERS_$*) $(foreach lib,$(call mutant_box_libs,$*),--lib $(lib)) \
	  --findings $(MUTANT_DIR)/$*/findings.txt -o $(MUTANT_DIR)/$*/in/ref.v \
	  $(sort $(wildcard rtl/*.sv)) $(call mutant_models,$*) > $(MUTANT_DIR)/$*/ref.log 2>&1 \
	  || { tail -5 $(MUTANT_DIR)/$*/ref.log; exit 1; }
	@if grep -E '^(undriven|z) ' $(MUTANT_DIR)/$*/findings.txt; then echo "$*: the RTL has undriven nets or z"; exit 1; fi

# netlist of the mutant, with its stages as hints
	gatesyn --top $(call mutant_top,$*) $(MUTANT_PARAMETERS_$*) $(foreach lib,$(MUTANT_CELL_LIBS) $(call mutant_box_libs,$*),--lib $(lib)) \
	  --threads $(THREADS) --same-polarity --registers keep --effort 1 --period 1000 --mem-max-bits 20000 \
	  --stages $(MUTANT_DIR)/$*/in/stages -o $(MUTANT_DIR)/$*/in/net.v \
	  $(addprefix $(MUTANT_DIR)/$*/,$(sort $(wildcard rtl/*.sv))) $(call mutant_models,$*) > $(MUTANT_DIR)/$*/synth.log 2>&1 \
	  || { tail -5 $(MUTANT_DIR)/$*/synth.log; exit 1; }

	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(call mutant_top,$*)'"; \
	  echo "verilog_design2_top: '$(call mutant_top,$*)'"; \
	  echo "liberty_files: [$(call mutant_quoted,$(MUTANT_CELL_LIBS) $(call mutant_box_libs,$*))]"; \
	  echo "mode: reset"; \
	  echo "reset_cycles: 1"; \
	  for line in $(if $(MUTANT_TOP_$*),$(mutant_module_settings),$(mutant_top_settings)); do echo "$$line"; done; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "hints: ['in/stages']"; \
	  echo "report_json: 'report.json'"; \
	  echo "trace_vcd: 'difference.vcd'"; \
	  echo "budget_wall_s: $(MUTANT_BUDGET)"; \
	  echo "threads: $(THREADS)"; } > $(MUTANT_DIR)/$*/job.yaml

# The checker refuses links and inputs in its own folder, so it runs in
# the real job folder with its inputs one folder below.
	@cd "$$(realpath $(MUTANT_DIR)/$*)" && start=$$(date +%s); \
	eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	echo "$* exit $$status wall $$(( $$(date +%s) - start )) s" > outcome.txt; \
	cat outcome.txt; grep -E 'Found difference for PO|Verdict' eqcheck.log | tail -2; \
	if [ $$status -ne $(MUTANT_EXPECT_$*) ]; then \
	  echo "$*: FAIL, the checker ended with $$status, expected $(MUTANT_EXPECT_$*)"; exit 1; \
	fi; \
	if [ $$status -eq 1 ] && ! grep -qF 'Found difference for PO: $(MUTANT_POINT_$*) ' eqcheck.log; then \
	  echo "$*: FAIL, the difference is not at $(MUTANT_POINT_$*)"; exit 1; \
	fi; \
	echo "$*: PASS"
