# ===========================================================================
# flat.mk  Flat cluster timing across both levels
# ===========================================================================

FLAT_DIR      := $(BUILD)/flat
FLAT_SLICE    ?= $(BUILD)/signoff/hxm_slice
FLAT_TOP      ?= $(BUILD)/signoff/hxm_top
FLAT_MODES    ?= func shift
FLAT_CORNERS  ?= SS TT FF
FLAT_JOBS     ?= 2
FLAT_SCRIPT   := scripts/flat_timing.tcl
FLAT_SUMMARY  := scripts/flat_summary.py
FLAT_STA      := sta -no_splash -exit

# Liberty view of each sign-off corner
FLAT_VIEWS_SS := slow
FLAT_VIEWS_TT := typical
FLAT_VIEWS_FF := fast

.PHONY: flat-timing flat-timing-fault flat-sessions flat-fault-intact

# ---- Sessions -------------------------------------------------------------
# One single-threaded sta session per mode and corner. A session holds about
# 10 GB, so two run at a time by default. Each leaves its exit status
# behind, so that the summary judges every one of them.
FLAT_RUN      ?= $(FLAT_DIR)/signoff
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_RUN)/$(mode)/$(corner)/status))

flat-sessions: $(FLAT_SESSIONS)

$(FLAT_RUN)/%/status:
	@mkdir -p $(@D)
	@mode=$(word 1,$(subst /, ,$*)); corner=$(word 2,$(subst /, ,$*)); status=0; \
	FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_VIEWS=$(FLAT_VIEWS_$(word 2,$(subst /, ,$*))) \
	FLAT_SLICE=$(FLAT_SLICE) FLAT_TOP=$(FLAT_TOP) FLAT_OUT=$(@D) \
	TECH_DIR=$(TECH_DIR) $(FLAT_STA) $(FLAT_SCRIPT) > $(@D)/session.log 2>&1 || status=$$?; \
	echo $$status > $@; echo "flat timing $$mode $$corner: sta exit $$status"

# ---- Sign-off runs --------------------------------------------------------
# The sign-off outputs are read as they stand and are not prerequisites, to
# avoid starting either sign-off run from here.
flat-timing:
	@rm -rf $(FLAT_DIR)/signoff
	@$(MAKE) --no-print-directory -j$(FLAT_JOBS) flat-sessions FLAT_RUN=$(FLAT_DIR)/signoff
	@python3 $(FLAT_SUMMARY) $(FLAT_DIR)/signoff --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) \
	  --signoff $(FLAT_SLICE)/report.json $(FLAT_TOP)/report.json

# ---- Damaged parasitics ---------------------------------------------------
# Each entry is fault:item:list. The fault is applied to one net of the
# slice's SS SPEF, which all eight copies read, and the func SS session must
# fail on that item with the net's pin in its list in every copy, while the
# intact session beside it must not list that pin.
FLAT_FAULTS := scale:setup:setup_violators.txt drop:unannotated:unannotated.txt

flat-timing-fault:
	@rm -rf $(FLAT_DIR)/fault
	@for entry in $(FLAT_FAULTS); do \
	  fault=$${entry%%:*}; slice=$(FLAT_DIR)/fault/$$fault/hxm_slice; \
	  mkdir -p $$slice/layout $$slice/parasitics; \
	  ln -s $(abspath $(FLAT_SLICE))/layout/final.v $$slice/layout/final.v; \
	  python3 tests/cases/spef_faults.py $$fault $(FLAT_SLICE)/parasitics/SS.spef $$slice/parasitics/SS.spef \
	    > $$slice/damage.log || { cat $$slice/damage.log; echo "fault $$fault: damage failed"; exit 1; }; \
	done
	@$(MAKE) --no-print-directory -j$(FLAT_JOBS) flat-fault-intact $(foreach entry,$(FLAT_FAULTS),flat-fault-$(firstword $(subst :, ,$(entry))))
	@python3 $(FLAT_SUMMARY) $(FLAT_DIR)/fault/intact --modes func --corners SS > /dev/null || true
	@grep -q "^FAIL func SS error:" $(FLAT_DIR)/fault/intact/summary.txt \
	  && { cat $(FLAT_DIR)/fault/intact/summary.txt; echo "flat timing fault: the intact session did not run"; exit 1; } || true
	@for entry in $(FLAT_FAULTS); do \
	  IFS=: read -r fault item list <<< "$$entry"; run=$(FLAT_DIR)/fault/$$fault/run; \
	  pin=$$(sed -n 's/^expect //p' $(FLAT_DIR)/fault/$$fault/hxm_slice/damage.log); \
	  if python3 $(FLAT_SUMMARY) $$run --modes func --corners SS > /dev/null; then \
	    echo "fault $$fault: flat timing passed a damaged SPEF"; exit 1; \
	  fi; \
	  grep -q "^FAIL func SS $$item:" $$run/summary.txt \
	    || { cat $$run/summary.txt; echo "fault $$fault: item $$item did not fail"; exit 1; }; \
	  for slice in 0 1 2 3 4 5 6 7; do \
	    grep -qF "u_slice$$slice/$$pin (" $$run/func/SS/$$list \
	      || { echo "fault $$fault: u_slice$$slice/$$pin is not in $$run/func/SS/$$list"; exit 1; }; \
	    ! grep -qF "u_slice$$slice/$$pin (" $(FLAT_DIR)/fault/intact/func/SS/$$list \
	      || { echo "fault $$fault: u_slice$$slice/$$pin is already in the intact $$list"; exit 1; }; \
	  done; \
	  echo "fault $$fault, $$(head -1 $(FLAT_DIR)/fault/$$fault/hxm_slice/damage.log): $$pin listed in all eight slices"; \
	  echo "  intact $$(grep -E "^FAIL func SS $$item:" $(FLAT_DIR)/fault/intact/summary.txt | sed 's/^FAIL func SS //' || echo "$$item: pass")"; \
	  echo "  damaged $$(grep "^FAIL func SS $$item:" $$run/summary.txt | sed 's/^FAIL func SS //')"; \
	done

flat-fault-intact:
	@$(MAKE) --no-print-directory flat-sessions FLAT_RUN=$(FLAT_DIR)/fault/intact FLAT_MODES=func FLAT_CORNERS=SS

flat-fault-%:
	@$(MAKE) --no-print-directory flat-sessions FLAT_RUN=$(FLAT_DIR)/fault/$*/run FLAT_MODES=func FLAT_CORNERS=SS \
	  FLAT_SLICE=$(FLAT_DIR)/fault/$*/hxm_slice
