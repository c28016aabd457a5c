# Cell account of the routed layout, included by the Makefile.
# It reads the final netlist and DEF as they stand and never starts a layout stage.

ACCOUNT_SOURCE ?= $(BUILD_DIR)/final

.PHONY: cell-account
cell-account:
	python3 scripts/cell_account.py --final $(ACCOUNT_SOURCE)/kembs_crs.v --def $(ACCOUNT_SOURCE)/kembs_crs.def \
	  --synth $(BUILD_DIR)/synth/kembs_crs.v --out $(BUILD_DIR)/cell_account
