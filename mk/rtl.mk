# ===========================================================================
# rtl.mk  Slice RTL lint with all three readers
# ===========================================================================

# ---- Sources ---------------------------------------------------------------
REQUANT_RTL  ?= rtl/slice/hxm_requant.sv
SLICE_RTL    := rtl/common/hxm_pkg.sv \
                rtl/common/hxm_sram_256x64.sv \
                rtl/common/hxm_sram_256x32.sv \
                rtl/common/hxm_clock_gate.sv \
                $(filter-out rtl/slice/hxm_requant.sv,$(sort $(wildcard rtl/slice/*.sv))) \
                $(REQUANT_RTL)
SLICE_MODELS := rtl/models/fakeram_256x64.sv \
                rtl/models/fakeram7_256x32.sv \
                rtl/models/ICGx1_ASAP7_75t_R.sv
SLICE_LINT   := $(BUILD)/rtl_slice/lint

# ---- Lint ------------------------------------------------------------------
.PHONY: lint-slice
lint: lint-slice

# scan_in is left open in RTL because the chains are stitched in the netlist, and the
# reserved table bits are never read.
lint-slice:
	test -f $(REQUANT_RTL)
	mkdir -p $(SLICE_LINT)
	printf '%s\n' '`verilator_config' \
	  'lint_off -rule UNUSEDSIGNAL -file "*/hxm_slice.sv" -match "*scan_in*"' \
	  'lint_off -rule UNUSEDSIGNAL -file "*/hxm_slice_cfg.sv" -match "*table_word*"' > $(SLICE_LINT)/waiver.vlt
	verilator --lint-only -Wall --top-module hxm_slice $(SLICE_LINT)/waiver.vlt $(SLICE_RTL) $(SLICE_MODELS)
	iverilog -g2012 -s hxm_slice -o $(SLICE_LINT)/hxm_slice.vvp $(SLICE_RTL) $(SLICE_MODELS)
	yosys -q -l $(SLICE_LINT)/yosys.log -p "read_slang --top hxm_slice $(SLICE_RTL) $(SLICE_MODELS); hierarchy -check -top hxm_slice"
