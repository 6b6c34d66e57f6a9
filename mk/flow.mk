# ===========================================================================
# flow.mk  Synthesis to placement of the slice and the cluster
# ===========================================================================

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
TECH_DIR     := $(BUILD)/tech
SLICE_DIR    := $(BUILD)/hxm_slice
TOP_DIR      := $(BUILD)/hxm_top
PERIOD_PS    := 909

export FLOW_HOME TECH_DIR

OPENROAD := openroad -no_init -no_splash -exit
YOSYS    := yosys -q

# ---- Sources --------------------------------------------------------------
COMMON_RTL      := rtl/common/hxm_pkg.sv \
                   $(filter-out rtl/common/hxm_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
SLICE_RTL_FILES := $(COMMON_RTL) $(sort $(wildcard rtl/slice/*.sv))
TOP_RTL_FILES   := $(SLICE_RTL_FILES) $(sort $(wildcard rtl/top/*.sv))
SLICE_SDC       ?= constraints/hxm_slice/flow.sdc
TOP_SDC         ?= constraints/hxm_top/flow.sdc

FLOW_LIB        := flow/lib/common.tcl flow/lib/checks.tcl flow/lib/scan.tcl flow/lib/report.tcl
TECH_KIT        := $(TECH_DIR)/kit.tcl
TECH_SET        := $(TECH_KIT) $(TECH_DIR)/cells.tcl $(TECH_DIR)/rc.tcl $(TECH_DIR)/tracks.tcl

# ---- Content keys ---------------------------------------------------------
# A stage depends on a key file that is rewritten only when the hash of its
# inputs changes, so a rebuilt input with the same content reruns nothing.
define content_key
	@mkdir -p $(dir $@)
	@sha256sum $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs one OpenROAD stage: level, script, log, then extra environment.
define openroad_stage
	@echo "[$(1)] $(2)"
	@start=$$(date +%s); \
	BLOCK=$(1) BLOCK_DIR=$(BUILD)/$(1) $(4) $(OPENROAD) $(2) > $(3) 2>&1 \
	  || { tail -40 $(3); echo "[$(1)] $(2) failed, log $(3)"; exit 1; }; \
	echo "[$(1)] $(2) done in $$(( $$(date +%s) - start )) s"
endef

.PHONY: FORCE tech synth-slice floorplan-slice pdn-slice place-slice cts-slice abstract-slice signoff-views \
        synth-top floorplan-top pdn-top place-top cts-top check-floorplan check-floorplan-top \
        pictures routed-pictures flow-clean check-floorplan-faults lanes-trial clock-arrivals eco-retry
FORCE:

# ---- Technology -----------------------------------------------------------
tech: $(TECH_KIT)

$(TECH_DIR)/make_tech.key: flow/tech/make_tech.tcl flow/tech/rc_fit.tcl FORCE
	$(call content_key,flow/tech/make_tech.tcl flow/tech/rc_fit.tcl)

$(TECH_KIT): $(TECH_DIR)/make_tech.key
	PLATFORM_DIR=$(PLATFORM_DIR) TECH_DIR=$(abspath $(TECH_DIR)) \
	  $(OPENROAD) flow/tech/make_tech.tcl > $(TECH_DIR)/make_tech.log 2>&1 \
	  || { tail -20 $(TECH_DIR)/make_tech.log; exit 1; }

$(TECH_DIR)/cells.tcl $(TECH_DIR)/rc.tcl $(TECH_DIR)/tracks.tcl \
  $(TECH_DIR)/layers_hxm_slice.tcl $(TECH_DIR)/layers_hxm_top.tcl: $(TECH_KIT)

# ---- Slice ----------------------------------------------------------------
SLICE_SYNTH_IN := $(SLICE_RTL_FILES) flow/hxm_slice/synth.tcl flow/lib/synth.tcl $(TECH_SET)
SLICE_SETUP    := flow/hxm_slice/setup.tcl $(FLOW_LIB) $(TECH_SET) $(TECH_DIR)/layers_hxm_slice.tcl
SLICE_ENV      := SDC_FILE=$(SLICE_SDC)

synth-slice:     $(SLICE_DIR)/1_synth.v
floorplan-slice: $(SLICE_DIR)/2_2_floorplan.odb
pdn-slice:       $(SLICE_DIR)/2_3_pdn.odb
place-slice:     $(SLICE_DIR)/3_place.odb

$(SLICE_DIR)/1_synth.key: $(SLICE_SYNTH_IN) FORCE
	$(call content_key,$(SLICE_SYNTH_IN))

$(SLICE_DIR)/1_synth.v: $(SLICE_DIR)/1_synth.key
	@echo "[hxm_slice] synthesis"
	@start=$$(date +%s); \
	BLOCK_DIR=$(SLICE_DIR) CLOCK_PERIOD_PS=$(PERIOD_PS) RTL_FILES="$(SLICE_RTL_FILES)" \
	  $(YOSYS) -l $(SLICE_DIR)/1_synth.log -c flow/hxm_slice/synth.tcl > /dev/null \
	  || { tail -30 $(SLICE_DIR)/1_synth.log; exit 1; }; \
	echo "[hxm_slice] synthesis done in $$(( $$(date +%s) - start )) s"

$(SLICE_DIR)/2_1_eco.key: $(SLICE_DIR)/1_synth.v flow/hxm_slice/eco.tcl $(SLICE_SETUP) FORCE
	$(call content_key,$(filter-out FORCE,$^))

$(SLICE_DIR)/2_1_eco.odb: $(SLICE_DIR)/2_1_eco.key
	$(call openroad_stage,hxm_slice,flow/hxm_slice/eco.tcl,$(SLICE_DIR)/2_1_eco.log)

$(SLICE_DIR)/2_2_floorplan.key: $(SLICE_DIR)/2_1_eco.odb flow/hxm_slice/floorplan.tcl $(SLICE_SETUP) FORCE
	$(call content_key,$(filter-out FORCE,$^))

$(SLICE_DIR)/2_2_floorplan.odb: $(SLICE_DIR)/2_2_floorplan.key
	$(call openroad_stage,hxm_slice,flow/hxm_slice/floorplan.tcl,$(SLICE_DIR)/2_2_floorplan.log)

$(SLICE_DIR)/2_3_pdn.key: $(SLICE_DIR)/2_2_floorplan.odb flow/hxm_slice/pdn.tcl $(SLICE_SETUP) FORCE
	$(call content_key,$(filter-out FORCE,$^))

$(SLICE_DIR)/2_3_pdn.odb: $(SLICE_DIR)/2_3_pdn.key
	$(call openroad_stage,hxm_slice,flow/hxm_slice/pdn.tcl,$(SLICE_DIR)/2_3_pdn.log)

$(SLICE_DIR)/3_place.key: $(SLICE_DIR)/2_3_pdn.odb flow/hxm_slice/place.tcl $(SLICE_SETUP) \
                          $(wildcard $(dir $(SLICE_SDC))*.sdc) FORCE
	$(call content_key,$(filter-out FORCE,$^))

$(SLICE_DIR)/3_place.odb: $(SLICE_DIR)/3_place.key
	$(call openroad_stage,hxm_slice,flow/hxm_slice/place.tcl,$(SLICE_DIR)/3_place.log,$(SLICE_ENV))

# ---- Slice clock tree -----------------------------------------------------
# Beyond placement, so outside the continuous integration targets.
cts-slice: $(SLICE_DIR)/4_cts.odb

$(SLICE_DIR)/4_1_cts.key: $(SLICE_DIR)/3_place.odb flow/hxm_slice/clock.tcl flow/lib/clocks.tcl $(SLICE_SETUP) \
                          $(wildcard $(dir $(SLICE_SDC))*.sdc) FORCE
	$(call content_key,$(filter-out FORCE,$^))

$(SLICE_DIR)/4_1_cts.odb: $(SLICE_DIR)/4_1_cts.key
	$(call openroad_stage,hxm_slice,flow/hxm_slice/clock.tcl,$(SLICE_DIR)/4_1_cts.log,$(SLICE_ENV))

$(SLICE_DIR)/4_cts.key: $(SLICE_DIR)/4_1_cts.odb flow/lib/cts_repair.tcl $(SLICE_SETUP) \
                        $(wildcard $(dir $(SLICE_SDC))*.sdc) FORCE
	$(call content_key,$(filter-out FORCE,$^))

$(SLICE_DIR)/4_cts.odb: $(SLICE_DIR)/4_cts.key
	$(call openroad_stage,hxm_slice,flow/lib/cts_repair.tcl,$(SLICE_DIR)/4_cts.log,$(SLICE_ENV))

# ---- Slice views for the cluster ------------------------------------------
# Two sets are written, each corner's model in a session of its own and the
# LEF in the slow one. The cluster's flow is built on views of the globally
# routed slice (FLOW_VIEW_STAGE), so that it need not wait for the slice's
# detailed routing; CI takes them from placement. Sign-off and flat timing
# read the views of the routed, extracted slice.
FLOW_VIEW_STAGE ?= 5_1_grt
FLOW_VIEW_DIR   := $(SLICE_DIR)/views_$(FLOW_VIEW_STAGE)
SIGNOFF_VIEWS   := $(SLICE_DIR)/hxm_slice.lef $(SLICE_DIR)/hxm_slice_slow.lib \
                   $(SLICE_DIR)/hxm_slice_typical.lib $(SLICE_DIR)/hxm_slice_fast.lib
FLOW_VIEWS      := $(FLOW_VIEW_DIR)/hxm_slice.lef $(FLOW_VIEW_DIR)/hxm_slice_slow.lib \
                   $(FLOW_VIEW_DIR)/hxm_slice_typical.lib $(FLOW_VIEW_DIR)/hxm_slice_fast.lib
SLICE_VIEWS     := $(FLOW_VIEWS)
abstract-slice: $(FLOW_VIEWS)
signoff-views:  $(SIGNOFF_VIEWS)

# $(1) stage, $(2) folder
define slice_views
$(2)/abstract.key: $(SLICE_DIR)/$(1).odb $(filter $(SLICE_DIR)/6_final.spef,$(SLICE_DIR)/$(1).spef) \
                   flow/hxm_slice/abstract.tcl constraints/hxm_slice/views.sdc \
                   constraints/hxm_slice/clocks.sdc $(FLOW_LIB) FORCE
	$$(call content_key,$$(filter-out FORCE,$$^))

$(2)/hxm_slice.lef $(2)/hxm_slice_slow.lib &: $(2)/abstract.key
	$$(call openroad_stage,hxm_slice,flow/hxm_slice/abstract.tcl,$(2)/abstract_slow.log,\
	  SDC_FILE=constraints/hxm_slice/views.sdc ABSTRACT_STAGE=$(1) VIEW_DIR=$(2) VIEW_CORNER=slow)

$(2)/hxm_slice_typical.lib $(2)/hxm_slice_fast.lib: $(2)/hxm_slice_%.lib: $(2)/abstract.key
	$$(call openroad_stage,hxm_slice,flow/hxm_slice/abstract.tcl,$(2)/abstract_$$*.log,\
	  SDC_FILE=constraints/hxm_slice/views.sdc ABSTRACT_STAGE=$(1) VIEW_DIR=$(2) VIEW_CORNER=$$*)
endef

$(eval $(call slice_views,$(FLOW_VIEW_STAGE),$(FLOW_VIEW_DIR)))
$(eval $(call slice_views,6_final,$(SLICE_DIR)))

# ---- Cluster --------------------------------------------------------------
TOP_SYNTH_IN := $(TOP_RTL_FILES) flow/hxm_top/synth.tcl flow/lib/synth.tcl $(TECH_SET)
TOP_SETUP    := flow/hxm_top/setup.tcl $(FLOW_LIB) $(TECH_SET) $(TECH_DIR)/layers_hxm_top.tcl \
                $(FLOW_VIEW_DIR)/hxm_slice_slow.lib
TOP_VIEWS    := EXTRA_LEFS=$(FLOW_VIEW_DIR)/hxm_slice.lef EXTRA_LIBS=$(FLOW_VIEW_DIR)/hxm_slice_slow.lib
TOP_ENV      := $(TOP_VIEWS) SDC_FILE=$(TOP_SDC)

# From the ECO on, the cluster is timed on the routed slice's views, as
# sign-off times it.
TOP_ECO_ENV  := EXTRA_LEFS=$(SLICE_DIR)/hxm_slice.lef EXTRA_LIBS=$(SLICE_DIR)/hxm_slice_slow.lib SDC_FILE=$(TOP_SDC)

# The cluster netlist is read together with the slice views, so they are
# built with it.
synth-top:     $(TOP_DIR)/1_synth.v $(SLICE_VIEWS)
floorplan-top: $(TOP_DIR)/2_2_floorplan.odb
pdn-top:       $(TOP_DIR)/2_3_pdn.odb
place-top:     $(TOP_DIR)/3_place.odb $(SLICE_VIEWS)

$(TOP_DIR)/1_synth.key: $(TOP_SYNTH_IN) FORCE
	$(call content_key,$(TOP_SYNTH_IN))

$(TOP_DIR)/1_synth.v: $(TOP_DIR)/1_synth.key
	@echo "[hxm_top] synthesis"
	@start=$$(date +%s); \
	BLOCK_DIR=$(TOP_DIR) CLOCK_PERIOD_PS=$(PERIOD_PS) RTL_FILES="$(TOP_RTL_FILES)" \
	  $(YOSYS) -l $(TOP_DIR)/1_synth.log -c flow/hxm_top/synth.tcl > /dev/null \
	  || { tail -30 $(TOP_DIR)/1_synth.log; exit 1; }; \
	echo "[hxm_top] synthesis done in $$(( $$(date +%s) - start )) s"

$(TOP_DIR)/2_1_eco.key: $(TOP_DIR)/1_synth.v flow/hxm_top/eco.tcl $(TOP_SETUP) \
                        $(FLOW_VIEW_DIR)/hxm_slice.lef $(FLOW_VIEW_DIR)/hxm_slice_slow.lib FORCE
	$(call content_key,$(filter-out FORCE,$^))

$(TOP_DIR)/2_1_eco.odb: $(TOP_DIR)/2_1_eco.key
	$(call openroad_stage,hxm_top,flow/hxm_top/eco.tcl,$(TOP_DIR)/2_1_eco.log,$(TOP_VIEWS))

$(TOP_DIR)/2_2_floorplan.key: $(TOP_DIR)/2_1_eco.odb flow/hxm_top/floorplan.tcl $(TOP_SETUP) FORCE
	$(call content_key,$(filter-out FORCE,$^))

$(TOP_DIR)/2_2_floorplan.odb: $(TOP_DIR)/2_2_floorplan.key
	$(call openroad_stage,hxm_top,flow/hxm_top/floorplan.tcl,$(TOP_DIR)/2_2_floorplan.log,$(TOP_VIEWS))

$(TOP_DIR)/2_3_pdn.key: $(TOP_DIR)/2_2_floorplan.odb flow/hxm_top/pdn.tcl $(TOP_SETUP) FORCE
	$(call content_key,$(filter-out FORCE,$^))

$(TOP_DIR)/2_3_pdn.odb: $(TOP_DIR)/2_3_pdn.key
	$(call openroad_stage,hxm_top,flow/hxm_top/pdn.tcl,$(TOP_DIR)/2_3_pdn.log,$(TOP_VIEWS))

$(TOP_DIR)/3_place.key: $(TOP_DIR)/2_3_pdn.odb flow/hxm_top/place.tcl $(TOP_SETUP) \
                        $(wildcard $(dir $(TOP_SDC))*.sdc) FORCE
	$(call content_key,$(filter-out FORCE,$^))

$(TOP_DIR)/3_place.odb: $(TOP_DIR)/3_place.key
	$(call openroad_stage,hxm_top,flow/hxm_top/place.tcl,$(TOP_DIR)/3_place.log,$(TOP_ENV))

# ---- Cluster clock trees --------------------------------------------------
cts-top: $(TOP_DIR)/4_cts.odb

$(TOP_DIR)/4_1_cts.key: $(TOP_DIR)/3_place.odb flow/hxm_top/clock.tcl flow/lib/clocks.tcl flow/lib/trunk.tcl \
                        $(TOP_SETUP) \
                        $(wildcard $(dir $(TOP_SDC))*.sdc) FORCE
	$(call content_key,$(filter-out FORCE,$^))

$(TOP_DIR)/4_1_cts.odb: $(TOP_DIR)/4_1_cts.key
	$(call openroad_stage,hxm_top,flow/hxm_top/clock.tcl,$(TOP_DIR)/4_1_cts.log,$(TOP_ENV))

# Repair from here on times the fast corner too.
$(TOP_DIR)/4_cts.key: $(TOP_DIR)/4_1_cts.odb flow/lib/cts_repair.tcl $(TOP_SETUP) $(FLOW_VIEWS) \
                      $(wildcard $(dir $(TOP_SDC))*.sdc) FORCE
	$(call content_key,$(filter-out FORCE,$^))

$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/4_cts.key
	$(call openroad_stage,hxm_top,flow/lib/cts_repair.tcl,$(TOP_DIR)/4_cts.log,$(TOP_ENV))

# ---- Routing and GDS ------------------------------------------------------
# The same stage scripts serve both levels: $(1) level, $(2) folder, $(3)
# setup files, $(4) environment, $(5) flow SDC, $(6) and $(7) the views of
# hardened blocks for the GDS, $(8) the stage that the final stage reads.
ROUTE_SCRIPTS := flow/lib/groute.tcl flow/lib/droute.tcl flow/lib/route_fix.tcl flow/lib/final.tcl
KLAYOUT_TECH  := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS      := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KIT_LEFS      := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                 $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                 $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef

define route_stages
$(2)/5_1_grt.key: $(2)/4_cts.odb flow/lib/groute.tcl $(3) $$(wildcard $$(dir $(5))*.sdc) FORCE
	$$(call content_key,$$(filter-out FORCE,$$^))

$(2)/5_1_grt.odb: $(2)/5_1_grt.key
	$$(call openroad_stage,$(1),flow/lib/groute.tcl,$(2)/5_1_grt.log,$(4))

$(2)/5_2_route.key: $(2)/5_1_grt.odb flow/lib/droute.tcl $(3) FORCE
	$$(call content_key,$$(filter-out FORCE,$$^))

$(2)/5_2_route.odb: $(2)/5_2_route.key
	$$(call openroad_stage,$(1),flow/lib/droute.tcl,$(2)/5_2_route.log,$(4))

$(2)/5_3_fix.key: $(2)/5_2_route.odb flow/lib/route_fix.tcl $(3) FORCE
	$$(call content_key,$$(filter-out FORCE,$$^))

$(2)/5_3_fix.odb: $(2)/5_3_fix.key
	$$(call openroad_stage,$(1),flow/lib/route_fix.tcl,$(2)/5_3_fix.log,$(4))

$(2)/6_final.key: $(2)/$(8).odb flow/lib/final.tcl $(3) $(10) FORCE
	$$(call content_key,$$(filter-out FORCE,$$^))

$(2)/6_final.odb $(2)/6_final.def $(2)/6_final.v $(2)/6_final.spef &: $(2)/6_final.key
	$$(call openroad_stage,$(1),flow/lib/final.tcl,$(2)/6_final.log,$(if $(9),$(9),$(4)) FINAL_INPUT=$(8))

# The layout tech names its LEFs relative to the DEF's folder, so it is
# generated there.
$(2)/6_final.gds: $(2)/6_final.def $(6)
	$$(PYTHON_EXE) $$(FLOW_HOME)/util/generate_klayout_tech.py --template $$(KLAYOUT_TECH) \
	  --output $(2)/klayout.lyt --reference-dir $(2) \
	  --lef-files $$(KIT_LEFS) $(7)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(1) -rd in_def=$(2)/6_final.def \
	  -rd in_files="$$(CELL_GDS) $(6)" -rd seal_file="" -rd out_file=$$(@:.gds=.new.gds) \
	  -rd tech_file=$(2)/klayout.lyt -rd layer_map="" \
	  -r $$(FLOW_HOME)/util/def2stream.py > $(2)/6_final_gds.log 2>&1 \
	  || { tail -20 $(2)/6_final_gds.log; exit 1; }
	mv $$(@:.gds=.new.gds) $$@
	@echo "[$(1)] GDS written to $$@"
endef

$(eval $(call route_stages,hxm_slice,$(SLICE_DIR),$(SLICE_SETUP),$(SLICE_ENV),$(SLICE_SDC),,,5_6_eco))
# The cluster's final stage reads its first ECO round. Its second round
# (5_5_eco, below) keeps the unchanged wires, and such a route of the
# cluster has taken about 75 minutes for its first two iterations alone and
# stopped on DRT-1231 in its third (top-eco-06); it is built only on request.
$(eval $(call route_stages,hxm_top,$(TOP_DIR),$(TOP_SETUP),$(TOP_ENV),$(TOP_SDC),$(SLICE_DIR)/6_final.gds,$(FLOW_VIEW_DIR)/hxm_slice.lef,5_4_eco,$(TOP_ECO_ENV),$(SIGNOFF_VIEWS)))

# ---- ECO on the filled layout ---------------------------------------------
# The final stage of both levels reads the ECO's database. The edits end in
# 5_4_eco_edit.odb; the detailed route runs in sessions of its own, started
# again by eco_droute.sh after a stop on DRT-1231, so a change to the route
# alone reruns only the route.
define eco_stage
$(2)/5_4_eco_edit.key: $(2)/5_3_fix.odb flow/lib/eco_extract.tcl flow/lib/route_eco.tcl flow/lib/ports.tcl \
                  flow/lib/clocks.tcl flow/lib/eco_figures.tcl $(3) $(6) \
                  $$(wildcard $$(dir $(5))*.sdc) FORCE
	$$(call content_key,$$(filter-out FORCE,$$^))

$(2)/5_4_eco_edit.odb $(2)/5_4_eco.edits &: $(2)/5_4_eco_edit.key
	$$(call openroad_stage,$(1),flow/lib/eco_extract.tcl,$(2)/5_4_eco_extract.log,$(4) THREADS=$$(THREADS))
	$$(call openroad_stage,$(1),flow/lib/route_eco.tcl,$(2)/5_4_eco_edit.log,$(4) THREADS=$$(THREADS))

$(2)/5_4_eco.key: $(2)/5_4_eco_edit.odb $(2)/5_4_eco.edits flow/lib/eco_droute.tcl flow/lib/eco_droute.sh \
                  flow/lib/eco_figures.tcl $(3) $(6) $$(wildcard $$(dir $(5))*.sdc) FORCE
	$$(call content_key,$$(filter-out FORCE,$$^))

$(2)/5_4_eco.odb: $(2)/5_4_eco.key
	@flow/lib/eco_droute.sh $(1) $(2) $(4) THREADS=$$(THREADS)

endef

# Further rounds on the routed and extracted round before (eco_round.tcl):
# $(1) level, $(2) folder, $(3) setup files, $(4) environment, $(5) flow SDC,
# $(6) views, $(7) input stage, $(8) output stage.
define eco_round
$(2)/$(8).key: $(2)/$(7).odb flow/lib/eco_round.tcl flow/lib/drt_retry.sh flow/lib/ports.tcl \
                  flow/lib/eco_figures.tcl $(3) $(6) \
                  $$(wildcard $$(dir $(5))*.sdc) FORCE
	$$(call content_key,$$(filter-out FORCE,$$^))

$(2)/$(8).odb: $(2)/$(8).key
	@flow/lib/drt_retry.sh $(1) $(2) $(8) flow/lib/eco_round.tcl $(4) ECO_INPUT=$(7) ECO_OUTPUT=$(8) THREADS=$$(THREADS)
endef

$(eval $(call eco_stage,hxm_slice,$(SLICE_DIR),$(SLICE_SETUP),$(SLICE_ENV),$(SLICE_SDC)))
$(eval $(call eco_stage,hxm_top,$(TOP_DIR),$(TOP_SETUP),$(TOP_ECO_ENV),$(TOP_SDC),$(SIGNOFF_VIEWS)))
# The slice's final stage reads its third round; the cluster's second round
# is built by make eco-top-round2.
$(eval $(call eco_round,hxm_slice,$(SLICE_DIR),$(SLICE_SETUP),$(SLICE_ENV),$(SLICE_SDC),,5_4_eco,5_5_eco))
$(eval $(call eco_round,hxm_slice,$(SLICE_DIR),$(SLICE_SETUP),$(SLICE_ENV),$(SLICE_SDC),,5_5_eco,5_6_eco))
$(eval $(call eco_round,hxm_top,$(TOP_DIR),$(TOP_SETUP),$(TOP_ECO_ENV),$(TOP_SDC),$(SIGNOFF_VIEWS),5_4_eco,5_5_eco))

# The ECO route's restart on DRT-1231, run against a stub router.
eco-retry:
	@tests/cases/drt_retry_stub.sh $(BUILD)/eco_retry

.PHONY: eco-slice eco-top
eco-slice: $(SLICE_DIR)/5_6_eco.odb
eco-top:   $(TOP_DIR)/5_4_eco.odb
.PHONY: eco-top-round2
eco-top-round2: $(TOP_DIR)/5_5_eco.odb

.PHONY: grt-slice route-slice final-slice gds-slice grt-top route-top final-top gds-top
grt-slice:   $(SLICE_DIR)/5_1_grt.odb
route-slice: $(SLICE_DIR)/5_2_route.odb
final-slice: $(SLICE_DIR)/6_final.odb
gds-slice:   $(SLICE_DIR)/6_final.gds
grt-top:     $(TOP_DIR)/5_1_grt.odb
route-top:   $(TOP_DIR)/5_2_route.odb
final-top:   $(TOP_DIR)/6_final.odb
gds-top:     $(TOP_DIR)/6_final.gds

# ---- Cluster clock arrivals ------------------------------------------------
# Spine flops against the slices' flops (pin arrival plus the view's tree
# path), one corner a session. The database is read as it stands.
# From the ECO on, the slices are read through the routed slice's views, as
# the ECO stage and sign-off read them; before it, through the flow's views.
ARRIVALS_STAGE ?= 6_final
ARRIVALS_VIEWS := $(if $(filter 5_4_eco 5_5_eco 5_6_eco 6_final,$(ARRIVALS_STAGE)),\
                    EXTRA_LEFS=$(SLICE_DIR)/hxm_slice.lef EXTRA_LIBS=$(SLICE_DIR)/hxm_slice_slow.lib,$(TOP_VIEWS))

clock-arrivals:
	@mkdir -p $(BUILD)/clock_arrivals
	@for corner in slow typical fast; do \
	  BLOCK=hxm_top BLOCK_DIR=$(TOP_DIR) CORNER=$$corner STAGE=$(ARRIVALS_STAGE) SDC_FILE=constraints/hxm_top/func.sdc \
	    REPORT=$(BUILD)/clock_arrivals/$$corner.rpt $(ARRIVALS_VIEWS) \
	    $(OPENROAD) scripts/clock_arrivals.tcl > $(BUILD)/clock_arrivals/$$corner.log 2>&1 \
	    || { tail -5 $(BUILD)/clock_arrivals/$$corner.log; exit 1; }; \
	  cat $(BUILD)/clock_arrivals/$$corner.rpt; \
	done

# ---- Floorplan checks -----------------------------------------------------
check-floorplan: $(SLICE_DIR)/3_place.odb
	$(call openroad_stage,hxm_slice,scripts/check_floorplan.tcl,$(SLICE_DIR)/check_floorplan.log)
	@cat $(SLICE_DIR)/check_floorplan.rpt

check-floorplan-top: $(TOP_DIR)/3_place.odb
	$(call openroad_stage,hxm_top,scripts/check_floorplan.tcl,$(TOP_DIR)/check_floorplan.log,$(TOP_VIEWS))
	@cat $(TOP_DIR)/check_floorplan.rpt

# ---- Pictures -------------------------------------------------------------
pictures: $(SLICE_DIR)/3_place.png $(TOP_DIR)/3_place.png
routed-pictures: $(SLICE_DIR)/6_final.png $(TOP_DIR)/6_final.png

# The metals up to M7 only, since the cluster's M8 and M9 mesh would hide the
# wiring.
$(BUILD)/%/6_final.png: $(BUILD)/%/6_final.gds flow/lib/gds_picture.py
	$(PYTHON_EXE) flow/lib/gds_picture.py $< $(PLATFORM_DIR)/KLayout/asap7.lyp $@ 640 70 > $(BUILD)/$*/gds_picture.log 2>&1 \
	  || { tail -5 $(BUILD)/$*/gds_picture.log; exit 1; }

$(BUILD)/%/3_place.png: $(BUILD)/%/3_place.odb flow/lib/shapes.tcl flow/lib/picture.py
	BLOCK=$* BLOCK_DIR=$(BUILD)/$* $(OPENROAD) flow/lib/shapes.tcl > $(BUILD)/$*/picture.log 2>&1
	python3 flow/lib/picture.py $(BUILD)/$*/3_place.shapes $@ >> $(BUILD)/$*/picture.log

flow-clean:
	rm -rf $(SLICE_DIR) $(TOP_DIR) $(TECH_DIR)

# ---- Lane count trial -------------------------------------------------------
# Synthesizes the slice at each allowed LANES for the cell count record.
LANES_TRIAL := 6 8 10

lanes-trial: $(TECH_SET)
	@for lanes in $(LANES_TRIAL); do \
	  mkdir -p $(BUILD)/lanes/$$lanes; \
	  ( LANES=$$lanes BLOCK_DIR=$(BUILD)/lanes/$$lanes CLOCK_PERIOD_PS=$(PERIOD_PS) RTL_FILES="$(SLICE_RTL_FILES)" \
	    $(YOSYS) -l $(BUILD)/lanes/$$lanes/1_synth.log -c flow/hxm_slice/synth.tcl > /dev/null ) & \
	done; wait
	@for lanes in $(LANES_TRIAL); do \
	  printf 'LANES %-3s ' $$lanes; \
	  grep -E 'Number of cells|Chip area for module' $(BUILD)/lanes/$$lanes/1_synth.log | tail -2 | tr -s ' ' | tr '\n' ' '; echo; \
	done

# ---- Floorplan check on damaged databases -----------------------------------
# Each fault must turn its own item of the check to FAIL.
# A fault named item:variant is a second damage to the same item.
FLOORPLAN_FAULTS := outline utilization keep-outs pin-sides routing-layers \
                    macro-orientation macro-orientation:abutted scan-swap scan-chains

check-floorplan-faults: $(SLICE_DIR)/3_place.odb
	@for fault in $(FLOORPLAN_FAULTS); do \
	  item=$${fault%%:*}; \
	  dir=$(SLICE_DIR)/faults/$$(echo $$fault | tr : -); mkdir -p $$dir; \
	  FAULT=$$fault SOURCE_DB=$(SLICE_DIR)/3_place.odb BLOCK_DIR=$$dir \
	    $(OPENROAD) tests/cases/floorplan_faults.tcl > $$dir/damage.log 2>&1 \
	    || { tail -5 $$dir/damage.log; echo "fault $$fault: damage failed"; exit 1; }; \
	  if BLOCK=hxm_slice BLOCK_DIR=$$dir CHECK_DB=$$dir/damaged.odb \
	       $(OPENROAD) scripts/check_floorplan.tcl > $$dir/check.log 2>&1; then \
	    echo "fault $$fault: check passed a damaged database"; exit 1; \
	  fi; \
	  grep -q "^FAIL $$item " $$dir/check_floorplan.rpt \
	    || { cat $$dir/check_floorplan.rpt; echo "fault $$fault: item did not fail"; exit 1; }; \
	  echo "fault $$fault: $$(grep "^FAIL $$item " $$dir/check_floorplan.rpt)"; \
	done
