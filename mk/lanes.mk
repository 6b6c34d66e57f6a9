# ===========================================================================
# lanes.mk  Slice drain spacing at each accepted lane count
# ===========================================================================

LANES_DIR     := $(BUILD)/lanes
LANES_TOP     := hxm_slice_drain_tb
LANES_BENCH   := tb/hxm_slice_drain_tb.sv
LANES_RTL_DIR ?= rtl

# Even counts from 6 to 16 cover BEATS 2, 3 and 4, each with a full and a
# padded last beat. An odd count leaves its top lane without a bank macro,
# and above 16 the drain spacing counter wraps.
LANES_VALUES  ?= 6 8 10 12 14 16
LANES_TIMEOUT := 120

# Slice RTL and models, package first, read only when the target runs
LANES_RTL      = $(LANES_RTL_DIR)/common/hxm_pkg.sv \
                 $(filter-out %/hxm_pkg.sv,$(sort $(wildcard $(LANES_RTL_DIR)/common/*.sv))) \
                 $(sort $(wildcard $(LANES_RTL_DIR)/slice/*.sv)) \
                 $(sort $(wildcard $(LANES_RTL_DIR)/models/*.sv))

.PHONY: lanes

# ---- Build and run per lane count -------------------------------------------
# Every count is built and run even after a failure. A count passes only on
# a clean build, a zero exit and DRAIN PASS as the last bench line.
lanes:
	@test -f $(LANES_RTL_DIR)/slice/hxm_slice.sv || { echo "lanes: no slice RTL in $(LANES_RTL_DIR)"; exit 1; }
	@mkdir -p $(LANES_DIR)
	@failed=""; \
	for lanes in $(LANES_VALUES); do \
	  dir=$(LANES_DIR)/drain$$lanes; rm -rf $$dir; mkdir -p $$dir; \
	  start=$$(date +%s.%N); \
	  if ! iverilog -g2012 -P $(LANES_TOP).LANES=$$lanes -s $(LANES_TOP) -o $$dir/$(LANES_TOP).vvp \
	       $(LANES_RTL) $(LANES_BENCH) > $$dir/build.log 2>&1; then \
	    printf 'LANES %-3s FAIL  build, see %s\n' $$lanes $$dir/build.log; failed="$$failed $$lanes"; continue; \
	  fi; \
	  status=0; timeout $(LANES_TIMEOUT) vvp -n $$dir/$(LANES_TOP).vvp > $$dir/run.log 2>&1 || status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep '^DRAIN' $$dir/run.log | tail -1 || true); \
	  result=$$(grep '^DRAIN LANES' $$dir/run.log | tail -1 || true); \
	  if [ -z "$$result" ]; then \
	    printf 'LANES %-3s FAIL  exit %s, no result line, see %s\n' $$lanes $$status $$dir/run.log; \
	    failed="$$failed $$lanes"; continue; \
	  fi; \
	  set -- $$result; \
	  if [ $$status -eq 0 ] && [ "$$last" = "DRAIN PASS" ]; then verdict=PASS; \
	  else verdict=FAIL; failed="$$failed $$lanes"; fi; \
	  printf 'LANES %-3s %s  BEATS %s  largest gap %4s  bound %s  %5.2f s\n' $$lanes $$verdict $$5 $$9 $$7 $$seconds; \
	  if [ $$verdict = FAIL ]; then \
	    grep '^DRAIN CASE.*FAIL$$' $$dir/run.log | sed 's/^DRAIN CASE LANES *[0-9]* */  /' || true; \
	    grep -m1 '^DRAIN ERROR' $$dir/run.log | sed 's/^DRAIN ERROR LANES *[0-9]* */  first error: /' || true; \
	    echo "  exit $$status, last bench line '$$last', see $$dir/run.log"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "lanes: FAIL at LANES$$failed, RTL $(LANES_RTL_DIR)"; exit 1; fi; \
	echo "lanes: PASS at LANES $(strip $(LANES_VALUES)), RTL $(LANES_RTL_DIR)"
