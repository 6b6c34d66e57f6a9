# ===========================================================================
# signoff.mk  Full sign-off of both levels from a clean checkout
# ===========================================================================

SIGNOFF_DIR := $(BUILD)/signoff

.PHONY: signoff signoff-slice signoff-top bumps

# ---- Bump feed points -----------------------------------------------------
# Regenerates the committed feed point list after a change of the cluster's
# M9 straps. The grid database is read as it stands.
bumps: scripts/bumps.tcl
	@test -f $(TOP_DIR)/2_3_pdn.odb || { echo "bumps: $(TOP_DIR)/2_3_pdn.odb missing, run make pdn-top"; exit 1; }
	SOURCE_DB=$(TOP_DIR)/2_3_pdn.odb BUMPS_TOML=signoff/hxm_top.bumps.toml \
	  $(OPENROAD) scripts/bumps.tcl

# ---- Levels ---------------------------------------------------------------
# The slice runs first: the cluster's levels check reads the slice's report.
signoff-slice: $(SLICE_DIR)/6_final.gds $(SIGNOFF_VIEWS)
	signoff run signoff/hxm_slice.toml -j $(THREADS) --record --out $(SIGNOFF_DIR)/hxm_slice

signoff-top: $(TOP_DIR)/6_final.gds $(SIGNOFF_VIEWS)
	signoff run signoff/hxm_top.toml -j $(THREADS) --record --out $(SIGNOFF_DIR)/hxm_top

# ---- Everything -----------------------------------------------------------
# Each step runs even when an earlier one fails, and the target fails at the
# end if any did.
SIGNOFF_STEPS := xcheck signoff-slice signoff-top check-targets flat-timing scan-sim-slice scan-sim-top \
                 scan-func-proof rc-check stage-margins correlation

signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "==== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"
