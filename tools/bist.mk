# Memory test on a gate-level netlist through the APB port (make memory-test-netlist).
# BIST_NETLIST may name another stage's netlist, or a damaged copy to see the
# check fail.

BUILD_DIR ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

BIST_DIR = $(BUILD_DIR)/bist/netlist
BIST_NETLIST ?= $(BUILD_DIR)/final/kembs_crs.v
BIST_SEED ?= 1
BIST_JOBS ?= 3
BIST_MACROS = $(sort $(wildcard sim/*.v))
BIST_CELL_SOURCES = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)) \
  $(PLATFORM_DIR)/verilog/stdcell/empty.v
BIST_CELLS = $(foreach vt,R L SL,$(BIST_DIR)/cells/asap7_$(vt).v)

# One thread a case, BIST_JOBS cases at once
BIST_SIM = poppy sim tests/bist/bist_netlist_tb.sv $(BIST_DIR)/kembs_crs.v $(BIST_MACROS) \
  $(foreach cells,$(BIST_CELLS),-v $(cells)) -nospecify --top bist_netlist_tb --threads 1

.PHONY: memory-test-netlist
memory-test-netlist: $(BIST_CELLS)
	@test -f $(BIST_NETLIST) || { echo "memory test FAIL: no netlist $(BIST_NETLIST)"; exit 1; }
	cp $(BIST_NETLIST) $(BIST_DIR)/kembs_crs.v.new && mv $(BIST_DIR)/kembs_crs.v.new $(BIST_DIR)/kembs_crs.v
	python3 tests/bist/run_netlist.py --seed $(BIST_SEED) --jobs $(BIST_JOBS) --log-dir $(BIST_DIR)/logs -- $(BIST_SIM)

# The kit models only its RVT cells, so the LVT and SLVT cells get a copy of
# them under their own names.
$(BIST_DIR)/cells/asap7_%.v: $(BIST_CELL_SOURCES)
	@mkdir -p $(@D)
	sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $^ > $@
