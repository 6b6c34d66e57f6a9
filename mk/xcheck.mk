# ===========================================================================
# xcheck.mk  Four-state output check after reset under Icarus
# ===========================================================================

XCHECK_DIR    := $(BUILD)/xcheck
XCHECK_TOP    := hxm_xcheck_tb
XCHECK_BENCH  := tests/cases/hxm_xcheck_tb.sv
XCHECK_ARGS   ?=

# RTL in the order of design.json, read only when the target runs
XCHECK_RTL     = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
XCHECK_MODELS := $(sort $(wildcard rtl/models/*.sv))

.PHONY: xcheck

# ---- Build and run ---------------------------------------------------------
# The run passes only on a zero exit together with XCHECK PASS as its last bench line.
xcheck:
	@test -n "$(XCHECK_RTL)" || { echo "xcheck: no RTL files read from design.json"; exit 1; }
	@mkdir -p $(XCHECK_DIR)
	iverilog -g2012 -s $(XCHECK_TOP) -o $(XCHECK_DIR)/$(XCHECK_TOP).vvp \
	  $(XCHECK_RTL) $(XCHECK_MODELS) $(XCHECK_BENCH)
	@status=0; \
	vvp -n $(XCHECK_DIR)/$(XCHECK_TOP).vvp $(XCHECK_ARGS) > $(XCHECK_DIR)/xcheck.log 2>&1 || status=$$?; \
	cat $(XCHECK_DIR)/xcheck.log; \
	last=$$(grep '^XCHECK' $(XCHECK_DIR)/xcheck.log | tail -1); \
	if [ $$status -ne 0 ] || [ "$$last" != "XCHECK PASS" ]; then \
	  echo "xcheck: FAIL (exit $$status), see $(XCHECK_DIR)/xcheck.log"; \
	  exit 1; \
	fi
