# FULL_REPLAY change: the locked tree with the ECO patches, and its checks

BUILD_DIR ?= build

ECO_DIR := $(abspath $(BUILD_DIR)/eco)
ECO_SOURCE := $(ECO_DIR)/source
ECO_PATCHES := eco/full_replay_rtl.patch eco/full_replay_model.patch eco/full_replay_bench.patch eco/full_replay_doc.patch
ECO_CELLS := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
ECO_RUNS := 12

.PHONY: eco-source eco-bench eco-model

# patched copy
# No fuzz is allowed, so a patch that no longer fits the tree fails here
# rather than landing in the wrong place.
eco-source:
	@rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)/scripts
	@cp -r rtl tb model doc sim $(ECO_SOURCE)/
	@cp scripts/bench.sh $(ECO_SOURCE)/scripts/
	@for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || { echo "eco-source: $$patch does not apply"; exit 1; }; \
	done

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
