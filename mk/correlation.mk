# ===========================================================================
# correlation.mk  Wire RC fit, stage margins and correlation report
# ===========================================================================

CORRELATION_DIR := $(BUILD)/correlation
RUN_DIR         ?= $(BUILD)
RUN_NAME        ?= the routed run in $(RUN_DIR)
FIT_DIR         ?= $(BUILD)
FIT_SLICE_RUN   ?= slice-route-01
FIT_TOP_RUN     ?= top-route-01

.PHONY: rc-fit rc-check rc-check-fault

# ---- Wire RC fit ----------------------------------------------------------
# Rewrites the committed fit from the routed databases in FIT_DIR, which must
# name their runs. Every stage that reads the technology setup then reruns.
rc-fit:
	python3 flow/tech/fit_rc.py --kit-rc $(PLATFORM_DIR)/setRC.tcl --output flow/tech/rc_fit.tcl \
	  --hxm_slice-dir $(FIT_DIR)/hxm_slice --hxm_slice-run $(FIT_SLICE_RUN) \
	  --hxm_top-dir $(FIT_DIR)/hxm_top --hxm_top-run $(FIT_TOP_RUN)

# ---- Wire RC check --------------------------------------------------------
# The routed databases are read as they stand and are not prerequisites, to
# avoid starting the flow from here. A missing file fails the check.
rc-check: $(BUILD)/tech/rc.tcl
	@mkdir -p $(CORRELATION_DIR); rm -f $(CORRELATION_DIR)/rc_check.*
	python3 scripts/rc_check.py --rc $(TECH_DIR)/rc.tcl --tech $(TECH_DIR) \
	  --run-dir $(RUN_DIR) --run-name "$(RUN_NAME)" \
	  --report $(CORRELATION_DIR)/rc_check.rpt --json $(CORRELATION_DIR)/rc_check.json

# One layer's C is raised by 10% in a copy of the rc file, and the check must
# fail on exactly that layer, which must pass on the intact file.
RC_FAULT_LEVEL := hxm_top
RC_FAULT_LAYER := M4

rc-check-fault: $(BUILD)/tech/rc.tcl
	@dir=$(CORRELATION_DIR)/rc_fault; rm -rf $$dir; mkdir -p $$dir; \
	python3 tests/cases/rc_fault.py $(TECH_DIR)/rc.tcl $$dir/rc.tcl --level $(RC_FAULT_LEVEL) --layer $(RC_FAULT_LAYER); \
	python3 scripts/rc_check.py --rc $(TECH_DIR)/rc.tcl --tech $(TECH_DIR) --run-dir $(RUN_DIR) \
	  --report $$dir/intact.rpt --json $$dir/intact.json > /dev/null || true; \
	test -s $$dir/intact.rpt || { echo "rc-check-fault: intact check wrote no report"; exit 1; }; \
	if grep -q "^FAIL $(RC_FAULT_LEVEL) $(RC_FAULT_LAYER):" $$dir/intact.rpt; then \
	  echo "rc-check-fault: $(RC_FAULT_LEVEL) $(RC_FAULT_LAYER) already fails on the intact file"; exit 1; \
	fi; \
	if python3 scripts/rc_check.py --rc $$dir/rc.tcl --tech $(TECH_DIR) --run-dir $(RUN_DIR) \
	     --report $$dir/damaged.rpt --json $$dir/damaged.json > /dev/null; then \
	  echo "rc-check-fault: the check passed a damaged fit"; exit 1; \
	fi; \
	grep "^FAIL $(RC_FAULT_LEVEL) $(RC_FAULT_LAYER):" $$dir/damaged.rpt \
	  || { echo "rc-check-fault: $(RC_FAULT_LEVEL) $(RC_FAULT_LAYER) did not fail"; exit 1; }; \
	echo "rc-check-fault: the damaged fit failed as required"
