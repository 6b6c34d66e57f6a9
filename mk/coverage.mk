# ===========================================================================
# coverage.mk  Bench coverage check of the slice and cluster
# ===========================================================================

COVERAGE_DIR    := $(BUILD)/signoff
COVERAGE_TOP    ?= signoff/hxm_top.toml
COVERAGE_SLICE  ?= signoff/hxm_slice.toml

.PHONY: coverage

# ---- Both levels -------------------------------------------------------------
# The slice level runs even when the cluster level fails, so that one target
# reports both. The target fails unless both runs pass.
coverage:
	@status=0; \
	signoff run $(COVERAGE_TOP)   --only coverage -j $(THREADS) --out $(COVERAGE_DIR)/hxm_top.coverage   || status=1; \
	signoff run $(COVERAGE_SLICE) --only coverage -j $(THREADS) --out $(COVERAGE_DIR)/hxm_slice.coverage || status=1; \
	if [ $$status -ne 0 ]; then \
	  echo "coverage: FAIL, see $(COVERAGE_DIR)/hxm_top.coverage and $(COVERAGE_DIR)/hxm_slice.coverage"; \
	fi; \
	exit $$status
