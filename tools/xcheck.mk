# Four-state reset check in the simulator (make xcheck). XCHECK_RTL may name
# another copy of the design, to see the check fail on it.

BUILD_DIR ?= build
THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

XCHECK_DIR = $(BUILD_DIR)/xcheck
XCHECK_RTL ?= $(sort $(wildcard rtl/*.sv))
XCHECK_CELLS = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
XCHECK_SEED ?= 1
XCHECK_SIM = poppy sim -f tests/xcheck/xcheck.f $(XCHECK_RTL) -v $(XCHECK_CELLS) \
  --top xcheck_tb --seed $(XCHECK_SEED) --threads $(THREADS)

.PHONY: xcheck
xcheck:
	@mkdir -p $(XCHECK_DIR)
	python3 scripts/xcheck.py --log $(XCHECK_DIR)/log.txt -- $(XCHECK_SIM)
