# ===========================================================================
# targets.mk  Specification targets on the final databases of both levels
# ===========================================================================

TARGETS_DIR    := $(BUILD)/targets
TARGETS_STAGE  ?= 6_final
TARGETS_LEVELS := hxm_slice hxm_top
TARGETS_CHECK  := scripts/check_targets.tcl

.PHONY: check-targets check-targets-faults

# ---- Both levels ----------------------------------------------------------
# The databases are read as they stand and are not prerequisites, to avoid
# starting the flow from here. Both levels are always checked, and a missing
# database fails its level.
check-targets:
	@status=0; \
	for level in $(TARGETS_LEVELS); do \
	  dir=$(TARGETS_DIR)/$$level; mkdir -p $$dir; rm -f $$dir/targets.rpt; \
	  BLOCK=$$level CHECK_DB=$(BUILD)/$$level/$(TARGETS_STAGE).odb REPORT=$$dir/targets.rpt \
	    $(OPENROAD) $(TARGETS_CHECK) > $$dir/check.log 2>&1 || status=1; \
	  if [ -f $$dir/targets.rpt ]; then cat $$dir/targets.rpt; \
	  else tail -5 $$dir/check.log; echo "$$level: no report, log $$dir/check.log"; status=1; fi; \
	done; \
	exit $$status

# ---- Damaged databases ----------------------------------------------------
# Each entry is level:fault:item, and the fault must turn that item to FAIL.
# The intact verdict is shown beside it, since an item that already fails on
# the intact database proves nothing about its fault.
TARGET_FAULTS := hxm_slice:aspect:aspect hxm_slice:utilization:utilization \
                 hxm_slice:slvt:slvt hxm_slice:pin-sides:pin-sides \
                 hxm_slice:layer-use:layer-use \
                 hxm_top:aspect:aspect hxm_top:channel:channel hxm_top:slvt:slvt \
                 hxm_top:m7-reservation:m7-reservation hxm_top:m7-wire:m7-reservation \
                 hxm_top:pin-sides:pin-sides hxm_top:layer-use:layer-use

check-targets-faults:
	@for level in $(TARGETS_LEVELS); do \
	  dir=$(TARGETS_DIR)/faults/$$level-intact; mkdir -p $$dir; rm -f $$dir/targets.rpt; \
	  BLOCK=$$level CHECK_DB=$(BUILD)/$$level/$(TARGETS_STAGE).odb REPORT=$$dir/targets.rpt \
	    $(OPENROAD) $(TARGETS_CHECK) > $$dir/check.log 2>&1 || true; \
	  test -f $$dir/targets.rpt || { tail -5 $$dir/check.log; echo "$$level: intact check wrote no report"; exit 1; }; \
	done
	@for entry in $(TARGET_FAULTS); do \
	  IFS=: read -r level fault item <<< "$$entry"; \
	  dir=$(TARGETS_DIR)/faults/$$level-$$fault; mkdir -p $$dir; rm -f $$dir/targets.rpt $$dir/damaged.odb; \
	  BLOCK=$$level FAULT=$$fault SOURCE_DB=$(BUILD)/$$level/$(TARGETS_STAGE).odb DAMAGED_DB=$$dir/damaged.odb \
	    $(OPENROAD) tests/cases/target_faults.tcl > $$dir/damage.log 2>&1 \
	    || { tail -5 $$dir/damage.log; echo "fault $$level $$fault: damage failed"; exit 1; }; \
	  if BLOCK=$$level CHECK_DB=$$dir/damaged.odb REPORT=$$dir/targets.rpt \
	       $(OPENROAD) $(TARGETS_CHECK) > $$dir/check.log 2>&1; then \
	    echo "fault $$level $$fault: check passed a damaged database"; exit 1; \
	  fi; \
	  grep -q "^FAIL $$item " $$dir/targets.rpt \
	    || { cat $$dir/targets.rpt; echo "fault $$level $$fault: item $$item did not fail"; exit 1; }; \
	  intact=$$(grep -E "^(PASS|FAIL) $$item " $(TARGETS_DIR)/faults/$$level-intact/targets.rpt | cut -c1-4 || true); \
	  echo "fault $$level $$fault (intact $$intact): $$(grep "^FAIL $$item " $$dir/targets.rpt)"; \
	done
