# Scan shift and capture simulation on a gate-level netlist (make scan-shift).
# SCAN_NETLIST may name another stage's netlist, or a damaged copy to see the
# check fail.

BUILD_DIR ?= build
THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

SCAN_DIR = $(BUILD_DIR)/scan
SCAN_NETLIST ?= $(BUILD_DIR)/final/kembs_crs.v
SCAN_SEED ?= 1
SCAN_CAPTURES ?= 256
SCAN_MACROS = $(sort $(wildcard sim/*.v))
SCAN_CELL_SOURCES = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)) \
  $(PLATFORM_DIR)/verilog/stdcell/empty.v
SCAN_CELLS = $(foreach vt,R L SL,$(SCAN_DIR)/cells/asap7_$(vt).v)
SCAN_SIM = poppy sim tests/scan/scan_shift_tb.sv $(SCAN_DIR)/kembs_crs.v $(SCAN_MACROS) \
  $(foreach cells,$(SCAN_CELLS),-v $(cells)) -nospecify --top scan_shift_tb --threads $(THREADS) \
  +chains=$(SCAN_DIR)/chains.txt +seed=$(SCAN_SEED) +captures=$(SCAN_CAPTURES)

.PHONY: scan-shift
scan-shift: $(SCAN_CELLS)
	@test -f $(SCAN_NETLIST) || { echo "scan FAIL: no netlist $(SCAN_NETLIST)"; exit 1; }
	cp $(SCAN_NETLIST) $(SCAN_DIR)/kembs_crs.v.new && mv $(SCAN_DIR)/kembs_crs.v.new $(SCAN_DIR)/kembs_crs.v
	python3 scripts/scan_chains.py $(SCAN_DIR)/kembs_crs.v --models $(SCAN_CELLS) $(SCAN_MACROS) \
	  --out $(SCAN_DIR)/chains.txt
	python3 scripts/scan_shift.py --chains $(SCAN_DIR)/chains.txt --log $(SCAN_DIR)/log.txt -- $(SCAN_SIM)

# The kit models only its RVT cells, so the LVT and SLVT cells get a copy of
# them under their own names. The primitives are guarded and load once.
$(SCAN_DIR)/cells/asap7_%.v: $(SCAN_CELL_SOURCES)
	@mkdir -p $(@D)
	sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $^ > $@
