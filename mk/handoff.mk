# ===========================================================================
# handoff.mk  Hand-off views of both levels for chip integration
# ===========================================================================

HANDOFF_DIR     := $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES   := func shift
HANDOFF_LEVELS  := hxm_slice hxm_top
HANDOFF_RUN     ?= the routed run in $(BUILD)

.PHONY: handoff handoff-check abstract-top

# ---- Cluster abstract -----------------------------------------------------
# Written like the slice's views, one corner a session, with the slices
# timed through the views of the routed slice.
TOP_ABSTRACT   := $(TOP_DIR)/hxm_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(TOP_DIR)/hxm_top_$(corner).lib)
TOP_FINAL_LIBS := EXTRA_LIBS=$(SLICE_DIR)/hxm_slice_slow.lib
TOP_VIEW_ENV    = SDC_FILE=constraints/hxm_top/clocks.sdc VIEW_DIR=$(TOP_DIR) $(TOP_FINAL_LIBS)

abstract-top: $(TOP_ABSTRACT)

$(TOP_DIR)/abstract.key: $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.spef flow/hxm_top/abstract.tcl \
                         constraints/hxm_top/clocks.sdc $(FLOW_LIB) $(TECH_SET) $(SIGNOFF_VIEWS) FORCE
	$(call content_key,$(filter-out FORCE,$^))

$(TOP_DIR)/hxm_top.lef $(TOP_DIR)/hxm_top_slow.lib &: $(TOP_DIR)/abstract.key
	$(call openroad_stage,hxm_top,flow/hxm_top/abstract.tcl,$(TOP_DIR)/abstract_slow.log,$(TOP_VIEW_ENV) VIEW_CORNER=slow)

$(TOP_DIR)/hxm_top_typical.lib $(TOP_DIR)/hxm_top_fast.lib: $(TOP_DIR)/hxm_top_%.lib: $(TOP_DIR)/abstract.key
	$(call openroad_stage,hxm_top,flow/hxm_top/abstract.tcl,$(TOP_DIR)/abstract_$*.log,$(TOP_VIEW_ENV) VIEW_CORNER=$*)

# ---- Clock latencies and constraints --------------------------------------
# Each mode and corner is measured in a session of its own on the routed,
# extracted database. Its constraints state as values the early and late
# clock arrival of the register nearest the mean, which the project's
# constraints name as the reference of every port delay.
# $(1) level, $(2) mode, $(3) corner, $(4) extra environment
define handoff_sdc
$(HANDOFF_DIR)/$(1)/latency_$(2)_$(3).txt: $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.spef \
    scripts/handoff_latency.tcl $(wildcard constraints/$(1)/*.sdc) $(FLOW_LIB) $(TECH_SET) \
    $(patsubst EXTRA_LIBS=%,%,$(4))
	@mkdir -p $$(@D)
	BLOCK=$(1) BLOCK_DIR=$(BUILD)/$(1) CORNER=$(3) SDC_FILE=constraints/$(1)/$(2).sdc REPORT=$$@.new $(4) \
	  $(OPENROAD) scripts/handoff_latency.tcl > $$(@:.txt=.log) 2>&1 \
	  || { tail -10 $$(@:.txt=.log); echo "$(1) $(2) $(3): latency session failed"; exit 1; }
	mv $$@.new $$@

$(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).sdc: $(HANDOFF_DIR)/$(1)/latency_$(2)_$(3).txt scripts/handoff_sdc.py \
    $(wildcard constraints/$(1)/*.sdc)
	python3 scripts/handoff_sdc.py --mode-sdc constraints/$(1)/$(2).sdc --latency $$< --corner $(3) \
	  --run "$(HANDOFF_RUN)" --output $$@
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc,hxm_slice,$(mode),$(corner),))\
  $(eval $(call handoff_sdc,hxm_top,$(mode),$(corner),$(TOP_FINAL_LIBS)))))

# ---- Copies ---------------------------------------------------------------
# One SPEF a level: the kit has a single set of extraction rules, which
# serves every timing corner.
define copy_file
$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(foreach level,$(HANDOFF_LEVELS),\
  $(eval $(call copy_file,$(HANDOFF_DIR)/$(level)/$(level).gds,$(BUILD)/$(level)/6_final.gds))\
  $(eval $(call copy_file,$(HANDOFF_DIR)/$(level)/$(level).v,$(BUILD)/$(level)/6_final.v))\
  $(eval $(call copy_file,$(HANDOFF_DIR)/$(level)/$(level).spef,$(BUILD)/$(level)/6_final.spef))\
  $(eval $(call copy_file,$(HANDOFF_DIR)/$(level)/$(level).lef,$(BUILD)/$(level)/$(level).lef))\
  $(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call copy_file,$(HANDOFF_DIR)/$(level)/$(level)_$(corner).lib,$(BUILD)/$(level)/$(level)_$(corner).lib))))

# ---- Everything -----------------------------------------------------------
HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS), \
                   $(addprefix $(HANDOFF_DIR)/$(level)/$(level), .gds .lef .v .spef \
                     $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) \
                     $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),_$(mode)_$(corner).sdc))))

handoff: $(HANDOFF_FILES)
	@cd $(HANDOFF_DIR) && for file in $(subst $(HANDOFF_DIR)/,,$(HANDOFF_FILES)); do \
	  printf '%-36s %12s\n' $$file $$(stat -c %s $$file); \
	done

# ---- Read-back check ------------------------------------------------------
# Each level and mode is timed at every corner in OpenSTA from the hand-off
# files and the kit's Liberty alone, so that a constraint that names a missing object
# or needs a tool helper fails here. The worst slacks are printed beside
# each other for comparison with sign-off.
handoff-check: $(HANDOFF_FILES)
	@rm -f $(HANDOFF_DIR)/check_*.rpt
	@for level in $(HANDOFF_LEVELS); do for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  report=$(HANDOFF_DIR)/check_$${level}_$${mode}_$${corner}.rpt; \
	  LEVEL=$$level MODE=$$mode CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) REPORT=$$report \
	    sta -no_init -no_splash -exit -threads 2 scripts/handoff_check.tcl > $${report%.rpt}.log 2>&1 \
	    || { tail -5 $${report%.rpt}.log; echo "handoff-check: $$level $$mode $$corner failed"; exit 1; }; \
	  if grep -q "^Error\|ERROR\|Warning: .*not found\|matches nothing" $${report%.rpt}.log; then \
	    grep "^Error\|ERROR\|Warning: .*not found\|matches nothing" $${report%.rpt}.log | head -5; \
	    echo "handoff-check: $$level $$mode $$corner"; exit 1; \
	  fi; \
	  cat $$report; \
	done; done; done
