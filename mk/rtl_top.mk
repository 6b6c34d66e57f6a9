# ===========================================================================
# rtl_top.mk  Cluster RTL lint with all three readers
# ===========================================================================

# ---- Sources ----------------------------------------------------------------
RTL_TOP_BUILD  := $(BUILD)/rtl_top
RTL_TOP_PKG    := rtl/common/hxm_pkg.sv
RTL_TOP_COMMON := $(RTL_TOP_PKG) $(filter-out $(RTL_TOP_PKG),$(sort $(wildcard rtl/common/*.sv)))
RTL_TOP_SLICE  ?= $(sort $(wildcard rtl/slice/*.sv rtl/models/*.sv))
RTL_TOP_SPINE  := $(sort $(wildcard rtl/top/*.sv))
RTL_TOP_ALL     = $(RTL_TOP_COMMON) $(RTL_TOP_SLICE) $(RTL_TOP_SPINE)

# ---- Lint -------------------------------------------------------------------
.PHONY: lint-top
lint: lint-top

# scan_in is open in RTL at both levels because the flow stitches the chains,
# and the reserved packet and table bits are never read.
lint-top:
	@test -n "$(filter %/hxm_slice.sv,$(RTL_TOP_SLICE))" || \
	  { echo "lint-top: hxm_slice.sv is missing"; exit 1; }
	mkdir -p $(RTL_TOP_BUILD)
	printf '%s\n' '`verilator_config' \
	  'lint_off -rule UNUSEDSIGNAL -file "*/hxm_top.sv" -match "*scan_in*"' \
	  'lint_off -rule UNUSEDSIGNAL -file "*/hxm_slice.sv" -match "*scan_in*"' \
	  'lint_off -rule UNUSEDSIGNAL -file "*/hxm_cfg_dec.sv" -match "*fab_cfg_data*"' \
	  'lint_off -rule UNUSEDSIGNAL -file "*/hxm_slice_cfg.sv" -match "*table_word*"' \
	  > $(RTL_TOP_BUILD)/waiver.vlt
	verilator --lint-only -Wall --top-module hxm_top $(RTL_TOP_BUILD)/waiver.vlt $(RTL_TOP_ALL)
	iverilog -g2012 -s hxm_top -o $(RTL_TOP_BUILD)/hxm_top.vvp $(RTL_TOP_ALL)
	yosys -q -l $(RTL_TOP_BUILD)/yosys.log -p "read_slang --top hxm_top $(RTL_TOP_ALL); hierarchy -check -top hxm_top"
