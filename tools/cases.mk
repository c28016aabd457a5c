# Reference model against the testbench's mirror of it, on the vectors in
# tests/cases (make model-compare).

BUILD_DIR ?= build

CASES_DIR = $(BUILD_DIR)/cases
CASES_FILE = tests/cases/cases.txt
CASES_SIM = poppy sim tb/crs_tb_pkg.sv tests/cases/mirror_tb.sv --top crs_mirror_tb --threads 1 \
  +cases=$(CASES_FILE) +out=$(CASES_DIR)/mirror.txt

.PHONY: model-compare
model-compare:
	@mkdir -p $(CASES_DIR)
	python3 tests/cases/make_cases.py --check $(CASES_FILE)
	python3 scripts/compare_model.py --cases $(CASES_FILE) --mirror $(CASES_DIR)/mirror.txt \
	  --log $(CASES_DIR)/log.txt -- $(CASES_SIM)
