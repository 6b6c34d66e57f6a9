# ===========================================================================
# correlation.mk  Wire RC fit, stage margins and correlation report
# ===========================================================================

CORRELATION_DIR := $(BUILD)/correlation
RUN_DIR         ?= $(BUILD)
RUN_NAME        ?= the routed run in $(RUN_DIR)
FIT_DIR         ?= $(BUILD)
FIT_SLICE_RUN   ?= slice-route-01
FIT_TOP_RUN     ?= top-route-01

.PHONY: rc-fit rc-estimates rc-check rc-check-fault stage-margins stage-margins-fault correlation

# ---- Wire RC fit ----------------------------------------------------------
# Rewrites the committed fit from the routed databases in FIT_DIR, which must
# name their runs. The placement estimates of that run, written with the
# current setup, set the wire values. Every stage that reads the technology
# setup then reruns.
FIT_ESTIMATES := $(CORRELATION_DIR)/fit_estimates

rc-fit: $(BUILD)/tech/rc.tcl
	$(call estimate_sessions,$(FIT_DIR),$(FIT_ESTIMATES))
	python3 flow/tech/fit_rc.py --kit-rc $(PLATFORM_DIR)/setRC.tcl --output flow/tech/rc_fit.tcl \
	  --estimate-rc $(TECH_DIR)/rc.tcl --estimates $(FIT_ESTIMATES) \
	  --hxm_slice-dir $(FIT_DIR)/hxm_slice --hxm_slice-run $(FIT_SLICE_RUN) \
	  --hxm_top-dir $(FIT_DIR)/hxm_top --hxm_top-run $(FIT_TOP_RUN)
	$(MAKE) --no-print-directory tech

# ---- Wire RC check --------------------------------------------------------
# The routed databases are read as they stand and are not prerequisites, to
# avoid starting the flow from here. A missing file fails the check. The
# flow's own placement and global-route estimates of the routed layout are
# written first, one session a level.
ESTIMATE_DIR := $(CORRELATION_DIR)/estimates

define estimate_sessions
	@mkdir -p $(2); rm -f $(2)/*.spef
	@for level in hxm_slice hxm_top; do \
	  views=""; if [ $$level = hxm_top ]; then views="EXTRA_LIBS=$(1)/hxm_slice/hxm_slice_slow.lib"; fi; \
	  env BLOCK=$$level BLOCK_DIR=$(1)/$$level OUT_DIR=$(2) $$views \
	    $(OPENROAD) -threads 2 scripts/estimate_spef.tcl > $(2)/$$level.log 2>&1 \
	    || { tail -5 $(2)/$$level.log; echo "$$level estimates failed, log $(2)/$$level.log"; }; \
	done
endef

rc-estimates: $(BUILD)/tech/rc.tcl
	$(call estimate_sessions,$(RUN_DIR),$(ESTIMATE_DIR))

rc-check: rc-estimates
	@mkdir -p $(CORRELATION_DIR); rm -f $(CORRELATION_DIR)/rc_check.*
	python3 scripts/rc_check.py --rc $(TECH_DIR)/rc.tcl --tech $(TECH_DIR) \
	  --run-dir $(RUN_DIR) --run-name "$(RUN_NAME)" --estimates $(ESTIMATE_DIR) \
	  --report $(CORRELATION_DIR)/rc_check.rpt --json $(CORRELATION_DIR)/rc_check.json

# One layer's C is raised by 10% in a copy of the rc file, and the check must
# fail on exactly that layer, which must pass on the intact file.
RC_FAULT_LEVEL := hxm_top
RC_FAULT_LAYER := M4

rc-check-fault: rc-estimates
	@dir=$(CORRELATION_DIR)/rc_fault; rm -rf $$dir; mkdir -p $$dir; \
	python3 tests/cases/rc_fault.py $(TECH_DIR)/rc.tcl $$dir/rc.tcl --level $(RC_FAULT_LEVEL) --layer $(RC_FAULT_LAYER); \
	python3 scripts/rc_check.py --rc $(TECH_DIR)/rc.tcl --tech $(TECH_DIR) --run-dir $(RUN_DIR) \
	  --estimates $(ESTIMATE_DIR) --report $$dir/intact.rpt --json $$dir/intact.json > /dev/null || true; \
	test -s $$dir/intact.rpt || { echo "rc-check-fault: intact check wrote no report"; exit 1; }; \
	if grep -q "^FAIL $(RC_FAULT_LEVEL) $(RC_FAULT_LAYER):" $$dir/intact.rpt; then \
	  echo "rc-check-fault: $(RC_FAULT_LEVEL) $(RC_FAULT_LAYER) already fails on the intact file"; exit 1; \
	fi; \
	if python3 scripts/rc_check.py --rc $$dir/rc.tcl --tech $(TECH_DIR) --run-dir $(RUN_DIR) \
	     --estimates $(ESTIMATE_DIR) --report $$dir/damaged.rpt --json $$dir/damaged.json > /dev/null; then \
	  echo "rc-check-fault: the check passed a damaged fit"; exit 1; \
	fi; \
	grep "^FAIL $(RC_FAULT_LEVEL) $(RC_FAULT_LAYER):" $$dir/damaged.rpt \
	  || { echo "rc-check-fault: $(RC_FAULT_LEVEL) $(RC_FAULT_LAYER) did not fail"; exit 1; }; \
	echo "rc-check-fault: the damaged fit failed as required"

# ---- Stage margins --------------------------------------------------------
stage-margins:
	@mkdir -p $(CORRELATION_DIR); rm -f $(CORRELATION_DIR)/stage_margins.*
	python3 scripts/stage_margins.py --run-dir $(RUN_DIR) --run-name "$(RUN_NAME)" \
	  --report $(CORRELATION_DIR)/stage_margins.rpt --json $(CORRELATION_DIR)/stage_margins.json

# A copy of the slice's figures loses its clock tree stage and has its global
# route WNS raised by 40 ps. Both items must fail, and the second must pass
# on the intact figures.
stage-margins-fault:
	@dir=$(CORRELATION_DIR)/margin_fault; rm -rf $$dir; mkdir -p $$dir/hxm_slice $$dir/hxm_top; \
	cp $(RUN_DIR)/hxm_slice/*.figures $$dir/hxm_slice/; cp $(RUN_DIR)/hxm_top/*.figures $$dir/hxm_top/; \
	rm $$dir/hxm_slice/4_cts.figures; \
	awk '$$1 == "wns_ps" { $$2 = sprintf("%.1f", $$2 + 40) } { print }' $(RUN_DIR)/hxm_slice/5_1_grt.figures \
	  > $$dir/hxm_slice/5_1_grt.figures; \
	python3 scripts/stage_margins.py --run-dir $(RUN_DIR) --report $$dir/intact.rpt --json $$dir/intact.json \
	  > /dev/null || true; \
	test -s $$dir/intact.rpt || { echo "stage-margins-fault: intact check wrote no report"; exit 1; }; \
	if grep -q "^FAIL hxm_slice 5_1_grt" $$dir/intact.rpt; then \
	  echo "stage-margins-fault: hxm_slice 5_1_grt already fails on the intact figures"; exit 1; \
	fi; \
	if python3 scripts/stage_margins.py --run-dir $$dir --report $$dir/damaged.rpt --json $$dir/damaged.json \
	     > /dev/null; then \
	  echo "stage-margins-fault: the check passed damaged figures"; exit 1; \
	fi; \
	for item in "hxm_slice 4_cts: stage missing" "hxm_slice 5_1_grt:"; do \
	  grep "^FAIL $$item" $$dir/damaged.rpt || { echo "stage-margins-fault: '$$item' did not fail"; exit 1; }; \
	done; \
	echo "stage-margins-fault: the damaged figures failed as required"

# ---- Correlation and margin report ----------------------------------------
# Both checks run first and may fail; the report records what they found and
# fails only when a check wrote nothing.
correlation:
	-@$(MAKE) --no-print-directory rc-check > /dev/null
	-@$(MAKE) --no-print-directory stage-margins > /dev/null
	python3 scripts/correlation_report.py --rc-check $(CORRELATION_DIR)/rc_check.json \
	  --stage-margins $(CORRELATION_DIR)/stage_margins.json --output runs/correlation.rst
