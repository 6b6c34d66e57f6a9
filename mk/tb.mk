# ===========================================================================
# tb.mk  Top-level testbench builds and runs
# ===========================================================================

TB_DIR      := $(BUILD)/tb
TB_TOP      := hxm_top_tb
TB_PERIOD   := 0.909
TB_JOBS     := 4

TB_RTL      := rtl/common/hxm_pkg.sv \
               $(filter-out rtl/common/hxm_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
               $(sort $(wildcard rtl/slice/*.sv)) \
               $(sort $(wildcard rtl/top/*.sv)) \
               $(sort $(wildcard rtl/models/*.sv))
TB_SOURCES  := tb/hxm_ref_pkg.sv tb/hxm_top_tb.sv

# One run per line, in the form that design.json lists them. Sign-off takes
# twelve runs at most, so later tests join a run after a comma.
TB_RUNS     := +test=workload \
               +test=latency \
               +test=order,exchange \
               +test=patterns,accumulate,pairing \
               +test=sums,arbiter,drain_stream \
               +test=errors \
               +test=config,fabric_reset \
               +test=resets \
               +test=reset_min \
               +test=random \
               +test=models \
               +test=tokens

# Added to every run of make bench, to check the fall of fab_cfg_ready at the
# resets of every run. The reset_min test makes that check in any case.
TB_EXTRA    := +reset_edges

.PHONY: bench bench-build bench-iverilog

# ---- Verilator ---------------------------------------------------------------

$(TB_DIR)/verilator/V$(TB_TOP): $(TB_RTL) $(TB_SOURCES)
	@mkdir -p $(TB_DIR)/verilator
	verilator --binary --timing -j $(TB_JOBS) -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  --top-module $(TB_TOP) -Mdir $(TB_DIR)/verilator $(TB_RTL) $(TB_SOURCES) > $(TB_DIR)/verilator.log 2>&1

bench-build: $(TB_DIR)/verilator/V$(TB_TOP)

# A run passes when its last bench line is BENCH PASS; the simulator's own
# closing lines start with a dash and are left out.
bench: bench-build
	@status=0; \
	for run in $(TB_RUNS); do \
	  args=$$(echo $$run | tr '+' ' '); \
	  name=$$(echo $$args | tr ' =' ',='); \
	  start=$$(date +%s.%N); \
	  $(TB_DIR)/verilator/V$(TB_TOP) $$(for a in $$args; do printf '+%s ' $$a; done) $(TB_EXTRA) +period_ns=$(TB_PERIOD) \
	    > $(TB_DIR)/$$name.log 2>&1 || true; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $(TB_DIR)/$$name.log | tail -1); \
	  grep '^FIGURE' $(TB_DIR)/$$name.log || true; \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(TB_DIR)/$$name.log; then \
	    printf '%-28s PASS %6.2f s\n' $$name $$seconds; \
	  else \
	    printf '%-28s FAIL %6.2f s  %s\n' $$name $$seconds "$$(grep -m1 'BENCH FAIL' $(TB_DIR)/$$name.log || echo "$$last")"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# ---- Icarus ------------------------------------------------------------------

$(TB_DIR)/icarus/$(TB_TOP).vvp: $(TB_RTL) $(TB_SOURCES)
	@mkdir -p $(TB_DIR)/icarus
	iverilog -g2012 -o $@ -s $(TB_TOP) $(TB_RTL) $(TB_SOURCES) > $(TB_DIR)/icarus.log 2>&1

bench-iverilog: $(TB_DIR)/icarus/$(TB_TOP).vvp
	@status=0; \
	for run in $(TB_RUNS); do \
	  args=$$(echo $$run | tr '+' ' '); \
	  name=$$(echo $$args | tr ' =' ',='); \
	  vvp -n $(TB_DIR)/icarus/$(TB_TOP).vvp $$(for a in $$args; do printf '+%s ' $$a; done) $(TB_EXTRA) +period_ns=$(TB_PERIOD) \
	    > $(TB_DIR)/icarus-$$name.log 2>&1 || true; \
	  last=$$(grep -v '^- \|\$$finish called' $(TB_DIR)/icarus-$$name.log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(TB_DIR)/icarus-$$name.log; then \
	    printf '%-28s PASS\n' $$name; \
	  else \
	    printf '%-28s FAIL  %s\n' $$name "$$(grep -m1 'BENCH FAIL' $(TB_DIR)/icarus-$$name.log || echo "$$last")"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
