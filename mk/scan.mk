# ===========================================================================
# scan.mk  Scan shift simulation of the placed slice
# ===========================================================================

SCAN_DIR       := $(BUILD)/scan
SCAN_STDCELL   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_TB        := tb/scan/hxm_slice_scan_tb.sv
SCAN_MODELS    := rtl/models/fakeram_256x64.sv rtl/models/fakeram7_256x32.sv

.PHONY: scan-sim-slice scan-sim-slice-fault

# ---- Netlist and cell models ------------------------------------------------
# The placed database is read as it stands and is not a prerequisite, to
# avoid starting the placement flow from here.
$(SCAN_DIR)/hxm_slice.v: tb/scan/write_netlist.tcl FORCE
	@mkdir -p $(SCAN_DIR)
	@test -f $(SLICE_DIR)/3_place.odb \
	  || { echo "scan: $(SLICE_DIR)/3_place.odb missing, run make place-slice"; exit 1; }
	SCAN_DIR=$(SCAN_DIR) SOURCE_DB=$(SLICE_DIR)/3_place.odb \
	  $(OPENROAD) tb/scan/write_netlist.tcl > $(SCAN_DIR)/write_netlist.log 2>&1 \
	  || { tail -20 $(SCAN_DIR)/write_netlist.log; exit 1; }

$(SCAN_DIR)/cells.v: tb/scan/cell_models.sh
	bash tb/scan/cell_models.sh $(SCAN_STDCELL) $@

# ---- Shift simulation -------------------------------------------------------
# Runs the trace and the shift on one netlist: $(1) netlist, $(2) run folder.
# Icarus prints a "sorry" for the edge-sensitive ifnone paths of the kit's
# clock gates. Specify blocks are not compiled without -gspecify, so these
# lines are harmless and are left out of the error excerpt.
define scan_sim
	@mkdir -p $(2)
	python3 tb/scan/trace_chains.py $(1) $(2)/chains.args | tee $(2)/trace.log
	iverilog -g2012 -o $(2)/scan.vvp -s hxm_slice_scan_tb $(SCAN_TB) $(1) \
	  $(SCAN_DIR)/cells.v $(SCAN_MODELS) > $(2)/compile.log 2>&1 \
	  || { grep -v 'sorry: ifnone' $(2)/compile.log | tail -20; exit 1; }
	vvp -n $(2)/scan.vvp $$(cat $(2)/chains.args) > $(2)/sim.log 2>&1 \
	  || { tail -12 $(2)/sim.log; exit 1; }
	@tail -8 $(2)/sim.log | grep -v '\$$finish'
	@grep -q '^SCAN-SIM PASS' $(2)/sim.log
endef

scan-sim-slice: $(SCAN_DIR)/hxm_slice.v $(SCAN_DIR)/cells.v $(SCAN_TB) tb/scan/trace_chains.py
	$(call scan_sim,$(SCAN_DIR)/hxm_slice.v,$(SCAN_DIR)/intact)

# ---- Damaged copies -----------------------------------------------------------
# Flop _85082_ (chain 1) is damaged in two copies. With its SI tied low the
# trace must stop. With its SE tied low the trace still finds four whole
# chains, so only the simulation can see the break. The target passes only
# when both checks fail.
SCAN_FAULT_FLOP := _85082_

scan-sim-slice-fault: $(SCAN_DIR)/hxm_slice.v $(SCAN_DIR)/cells.v $(SCAN_TB) tb/scan/trace_chains.py
	@mkdir -p $(SCAN_DIR)/fault_si $(SCAN_DIR)/fault
	sed "/ $(SCAN_FAULT_FLOP) /,/;/s/\.SI([^)]*)/.SI(1'b0)/" $(SCAN_DIR)/hxm_slice.v > $(SCAN_DIR)/fault_si/hxm_slice.v
	sed "/ $(SCAN_FAULT_FLOP) /,/;/s/\.SE([^)]*)/.SE(1'b0)/" $(SCAN_DIR)/hxm_slice.v > $(SCAN_DIR)/fault/hxm_slice.v
	@for copy in fault_si fault; do \
	  ! cmp -s $(SCAN_DIR)/hxm_slice.v $(SCAN_DIR)/$$copy/hxm_slice.v \
	    || { echo "scan fault: $(SCAN_FAULT_FLOP) not found, $$copy copy unchanged"; exit 1; }; \
	done
	@if python3 tb/scan/trace_chains.py $(SCAN_DIR)/fault_si/hxm_slice.v $(SCAN_DIR)/fault_si/chains.args \
	    > $(SCAN_DIR)/fault_si/trace.log; then \
	  echo "scan fault: trace passed a tied SI"; exit 1; fi
	@grep 'SCAN-TRACE FAIL' $(SCAN_DIR)/fault_si/trace.log
	@if $(MAKE) --no-print-directory scan-sim-fault-run; then \
	  echo "scan fault: simulation passed a tied SE"; exit 1; fi
	@echo "scan fault: trace and simulation failed as expected"

.PHONY: scan-sim-fault-run
scan-sim-fault-run:
	$(call scan_sim,$(SCAN_DIR)/fault/hxm_slice.v,$(SCAN_DIR)/fault)
