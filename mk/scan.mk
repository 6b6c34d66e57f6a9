# ===========================================================================
# scan.mk  Scan shift simulation of the slice and the cluster
# ===========================================================================

SCAN_STAGE     ?= 6_final
SCAN_DIR       := $(BUILD)/scan
SCAN_RUN       := $(SCAN_DIR)/$(SCAN_STAGE)
SCAN_STDCELL   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_MODELS    := rtl/models/fakeram_256x64.sv rtl/models/fakeram7_256x32.sv
SCAN_SLICE_V   := $(SCAN_RUN)/hxm_slice.v
SCAN_TOP_V     := $(SCAN_RUN)/hxm_top.v
SCAN_TRACE     := tb/scan/trace_chains.py
SCAN_DAMAGE    := tb/scan/damage_flop.py
SCAN_CELLS     := $(SCAN_DIR)/cells.v

.PHONY: scan-sim-slice scan-sim-slice-fault scan-sim-top scan-sim-top-flat scan-sim-top-fault scan-netlists

# ---- Netlists and cell models -------------------------------------------------
# The stage databases are read as they stand and are not prerequisites, to
# avoid starting the flow from here. A netlist is replaced only when its text
# changes.
define scan_netlist
	@mkdir -p $(dir $@)
	@test -f $(1)/$(SCAN_STAGE).odb \
	  || { echo "scan: $(1)/$(SCAN_STAGE).odb missing, the flow has not written stage $(SCAN_STAGE)"; exit 1; }
	@TECH_DIR=$(TECH_DIR) SOURCE_DB=$(1)/$(SCAN_STAGE).odb NETLIST=$@.new \
	  $(OPENROAD) tb/scan/write_netlist.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }
	@grep '^SCAN-NETLIST' $@.log || true
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
	@echo "scan: $@ from $(1)/$(SCAN_STAGE).odb"
endef

$(SCAN_SLICE_V): tb/scan/write_netlist.tcl FORCE
	$(call scan_netlist,$(SLICE_DIR))

$(SCAN_TOP_V): tb/scan/write_netlist.tcl FORCE
	$(call scan_netlist,$(TOP_DIR))

scan-netlists: $(SCAN_SLICE_V) $(SCAN_TOP_V)

$(SCAN_CELLS): tb/scan/cell_models.sh
	bash tb/scan/cell_models.sh $(SCAN_STDCELL) $@

# ---- Shift simulation -------------------------------------------------------
# Traces the chains and shifts a pattern through them: $(1) run folder, $(2)
# trace netlists, $(3) bench, $(4) netlists, $(5) bench options.
# Icarus prints a "sorry" for the edge-sensitive ifnone paths of the kit's
# clock gates. Specify blocks are not compiled without -gspecify, so these
# lines are harmless and are left out of the error excerpt.
define scan_sim
	@mkdir -p $(1)
	python3 $(SCAN_TRACE) $(2) --order $(1)/chains.order $(1)/chains.args | tee $(1)/trace.log
	iverilog -g2012 -o $(1)/scan.vvp -s $(3) tb/scan/$(3).sv $(4) $(SCAN_CELLS) $(SCAN_MODELS) \
	  > $(1)/compile.log 2>&1 \
	  || { grep -v 'sorry: ifnone' $(1)/compile.log | tail -20; exit 1; }
	@start=$$(date +%s); \
	vvp -n $(1)/scan.vvp $$(cat $(1)/chains.args) $(5) > $(1)/sim.log 2>&1 \
	  || { grep -v 'not run' $(1)/sim.log | tail -12; exit 1; }; \
	echo "scan: simulation took $$(( $$(date +%s) - start )) s" | tee $(1)/sim.time
	@sed -n '/^chain/,$$p' $(1)/sim.log | grep -v 'not run\|\$$finish'
	@grep -q '^SCAN-SIM PASS' $(1)/sim.log
endef

SCAN_SLICE_IN := $(SCAN_SLICE_V) $(SCAN_CELLS) tb/scan/hxm_slice_scan_tb.sv $(SCAN_TRACE)
SCAN_TOP_IN   := $(SCAN_SLICE_IN) $(SCAN_TOP_V) tb/scan/hxm_top_scan_tb.sv

scan-sim-slice: $(SCAN_SLICE_IN)
	$(call scan_sim,$(SCAN_RUN)/slice,--slice $(SCAN_SLICE_V),hxm_slice_scan_tb,$(SCAN_SLICE_V))

# ---- Cluster, flat ------------------------------------------------------------
# Eight slice netlists under the cluster netlist, every chain compared for a
# whole chain length after its flush (2 L + 64 cycles), as in the slice run.
# It takes close to two hours on one thread.
scan-sim-top-flat: $(SCAN_TOP_IN)
	$(call scan_sim,$(SCAN_RUN)/top_flat,--slice $(SCAN_SLICE_V) --top $(SCAN_TOP_V),hxm_top_scan_tb,\
	  $(SCAN_TOP_V) $(SCAN_SLICE_V))

# ---- Cluster, one slice a run -----------------------------------------------------
# Each run keeps one slice netlist under the cluster netlist and checks that
# slice's four chains. The other seven become stand-ins whose every output is
# X, so a chain that depended on them would show X. A last run stands in all
# eight slices and checks the two spine chains. Each chain is compared for
# SCAN_WINDOW bits after its flush (empty for 2 L + 64 cycles).
SCAN_PARTS  := 0 1 2 3 4 5 6 7 spine
SCAN_JOBS   ?= 2
SCAN_WINDOW ?= 64

scan_part_mask   = $(if $(filter spine,$(1)),300000000,$(shell printf '%x' $$((15 << 4 * $(1)))))
scan_part_slices = $(if $(filter spine,$(1)),0-7,^$(1))
scan_part_stubs  = $(if $(filter spine,$(1)),8,7)

# $(1) folder with chains.args and the netlists, $(2) part
define scan_part
	@mkdir -p $(1)/part_$(2)
	@sed -E 's/^( *)hxm_slice (u_slice[$(call scan_part_slices,$(2))] )/\1hxm_slice_stub \2/' \
	  $(1)/hxm_top.v > $(1)/part_$(2)/hxm_top.v
	@test $$(grep -c '^ *hxm_slice_stub u_slice' $(1)/part_$(2)/hxm_top.v) = $(call scan_part_stubs,$(2)) \
	  || { echo "scan: part $(2) does not stand in $(call scan_part_stubs,$(2)) slices"; exit 1; }
	@iverilog -g2012 -o $(1)/part_$(2)/scan.vvp -s hxm_top_scan_tb tb/scan/hxm_top_scan_tb.sv \
	  $(1)/part_$(2)/hxm_top.v $(1)/hxm_slice.v $(1)/hxm_slice_stub.v $(SCAN_CELLS) $(SCAN_MODELS) \
	  > $(1)/part_$(2)/compile.log 2>&1 \
	  || { grep -v 'sorry: ifnone' $(1)/part_$(2)/compile.log | tail -20; exit 1; }
	@start=$$(date +%s); \
	vvp -n $(1)/part_$(2)/scan.vvp $$(cat $(1)/chains.args) +check=$(call scan_part_mask,$(2)) \
	  $(if $(SCAN_WINDOW),+window=$(SCAN_WINDOW)) > $(1)/part_$(2)/sim.log 2>&1 || true; \
	echo "scan: part $(2) took $$(( $$(date +%s) - start )) s, $$(grep '^SCAN-SIM' $(1)/part_$(2)/sim.log)" \
	  | tee $(1)/part_$(2)/sim.time
endef

# $(1) folder, $(2) trace netlists, $(3) parts
define scan_parts
	@rm -rf $(1)/part_* $(1)/chains.result
	@mkdir -p $(1)
	python3 $(SCAN_TRACE) $(2) --order $(1)/chains.order $(1)/chains.args | tee $(1)/trace.log
	python3 tb/scan/slice_stub.py $(1)/hxm_slice.v $(1)/hxm_slice_stub.v
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j$(SCAN_JOBS) SCAN_PART_DIR=$(1) $(addprefix scan-part-,$(3)); \
	echo "scan: $(words $(3)) runs took $$(( $$(date +%s) - start )) s on $(SCAN_JOBS) threads" | tee $(1)/sim.time
	@for part in $(3); do \
	  grep -q '^SCAN-SIM' $(1)/part_$$part/sim.log || { echo "scan: part $$part did not finish"; exit 1; }; \
	done
	@grep -h '^chain' $(1)/part_spine/sim.log $(1)/part_0/sim.log 2>/dev/null | head -1
	@cat $(foreach part,$(3),$(1)/part_$(part)/sim.log) \
	  | awk '$$1 ~ /^[0-9]+$$/ && ($$NF == "pass" || $$NF == "FAIL")' | sort -n -k1,1 | tee $(1)/chains.result
	@grep -h 'cycles at' $(foreach part,$(3),$(1)/part_$(part)/sim.log) | sort | uniq -c
endef

scan-part-%:
	$(call scan_part,$(SCAN_PART_DIR),$*)

# The netlists are copied beside the runs, so that damaged copies run alike.
scan-sim-top: $(SCAN_TOP_IN) tb/scan/slice_stub.py
	@mkdir -p $(SCAN_RUN)/top
	cp $(SCAN_TOP_V) $(SCAN_SLICE_V) $(SCAN_RUN)/top/
	$(call scan_parts,$(SCAN_RUN)/top,--slice $(SCAN_RUN)/top/hxm_slice.v --top $(SCAN_RUN)/top/hxm_top.v,\
	  $(SCAN_PARTS))
	@passed=$$(awk '$$NF == "pass" {print $$1}' $(SCAN_RUN)/top/chains.result | xargs); \
	test "$$passed" = "$$(seq -s ' ' 0 33)" \
	  || { echo "SCAN-SIM FAIL passed chains '$$passed'"; exit 1; }
	@echo "SCAN-SIM PASS 34 chains in $(words $(SCAN_PARTS)) runs"

# ---- Damaged copies -----------------------------------------------------------
# Flops are named by chain and position from scan_in in the intact trace, so
# the same flop is damaged at every stage. A copy with an SI pin tied low must
# fail the trace. With an SE pin tied low the trace still finds whole chains,
# so only the simulation can see the fault, and exactly the damaged chains
# must fail it. Each target passes only when both checks fail.
SCAN_FAULT_SLICE := 1 809
SCAN_FAULT_SPINE := 33 100

# $(1) folder, $(2) trace netlists
define scan_fault_start
	@rm -rf $(1) $(1)_si
	@mkdir -p $(1) $(1)_si
	python3 $(SCAN_TRACE) $(2) --order $(1)/intact.order $(1)/intact.args > $(1)/intact.log
endef

# $(1) folder, $(2) level, $(3) netlist, $(4) chain and position, $(5) file
define scan_damage
	python3 $(SCAN_DAMAGE) $(3) $(1)/intact.order $(2) $(4) SI $(1)_si/$(5)
	python3 $(SCAN_DAMAGE) $(3) $(1)/intact.order $(2) $(4) SE $(1)/$(5)
endef

# $(1) folder, $(2) trace netlists, $(3) chains that must fail
define scan_fault_trace
	@if python3 $(SCAN_TRACE) $(2) $(1)_si/chains.args > $(1)_si/trace.log; then \
	  echo "scan fault: trace passed a tied SI"; exit 1; fi
	@grep 'SCAN-TRACE FAIL' $(1)_si/trace.log
	@for chain in $(3); do \
	  grep -q "FAIL hxm_[a-z]* chain $$chain:" $(1)_si/trace.log \
	    || { echo "scan fault: trace did not fail on chain $$chain"; exit 1; }; \
	done
endef

# $(1) simulation log or results, $(2) chains that must fail
define scan_fault_result
	@grep -q 'FAIL' $(1) \
	  || { echo "scan fault: no chain failed in $(1)"; exit 1; }
	@failed=$$(awk '$$NF == "FAIL" {print $$1}' $(1) | xargs); \
	test "$$failed" = "$(strip $(2))" \
	  || { echo "scan fault: failing chains '$$failed', not '$(strip $(2))'"; exit 1; }
	@echo "scan fault: trace and simulation failed as expected"
endef

SCAN_SLICE_FAULT := $(SCAN_RUN)/slice_fault
SCAN_TOP_FAULT   := $(SCAN_RUN)/top_fault

scan-sim-slice-fault: $(SCAN_SLICE_IN) $(SCAN_DAMAGE)
	$(call scan_fault_start,$(SCAN_SLICE_FAULT),--slice $(SCAN_SLICE_V))
	$(call scan_damage,$(SCAN_SLICE_FAULT),hxm_slice,$(SCAN_SLICE_V),$(SCAN_FAULT_SLICE),hxm_slice.v)
	$(call scan_fault_trace,$(SCAN_SLICE_FAULT),--slice $(SCAN_SLICE_FAULT)_si/hxm_slice.v,\
	  $(word 1,$(SCAN_FAULT_SLICE)))
	@if $(MAKE) --no-print-directory scan-sim-slice-fault-run; then \
	  echo "scan fault: simulation passed a tied SE"; exit 1; fi
	$(call scan_fault_result,$(SCAN_SLICE_FAULT)/sim.log,$(word 1,$(SCAN_FAULT_SLICE)))

.PHONY: scan-sim-slice-fault-run
scan-sim-slice-fault-run:
	$(call scan_sim,$(SCAN_SLICE_FAULT),--slice $(SCAN_SLICE_FAULT)/hxm_slice.v,hxm_slice_scan_tb,\
	  $(SCAN_SLICE_FAULT)/hxm_slice.v)

# The slice copy has the flop damaged in all eight slices. Only the runs of
# slice 0 and of the spine are made.
scan-sim-top-fault: $(SCAN_TOP_IN) $(SCAN_DAMAGE) tb/scan/slice_stub.py
	$(call scan_fault_start,$(SCAN_TOP_FAULT),--slice $(SCAN_SLICE_V) --top $(SCAN_TOP_V))
	$(call scan_damage,$(SCAN_TOP_FAULT),hxm_slice,$(SCAN_SLICE_V),$(SCAN_FAULT_SLICE),hxm_slice.v)
	$(call scan_damage,$(SCAN_TOP_FAULT),hxm_top,$(SCAN_TOP_V),$(SCAN_FAULT_SPINE),hxm_top.v)
	$(call scan_fault_trace,$(SCAN_TOP_FAULT),--slice $(SCAN_TOP_FAULT)_si/hxm_slice.v \
	  --top $(SCAN_TOP_FAULT)_si/hxm_top.v,$(word 1,$(SCAN_FAULT_SLICE)) $(word 1,$(SCAN_FAULT_SPINE)))
	$(call scan_parts,$(SCAN_TOP_FAULT),--slice $(SCAN_TOP_FAULT)/hxm_slice.v --top $(SCAN_TOP_FAULT)/hxm_top.v,\
	  0 spine)
	$(call scan_fault_result,$(SCAN_TOP_FAULT)/chains.result,$(word 1,$(SCAN_FAULT_SLICE)) $(word 1,$(SCAN_FAULT_SPINE)))

# ---- Scan inputs in the functional mode -----------------------------------------
# The functional mode does not time the setup of the scan ports. This shows on
# the netlists that every scan input ends at a chain's first SI pin (or a
# slice's scan input) and that each of those flops is held in capture by
# scan_en. The fault target damages each netlist once and must see it fail.
SCAN_LIBERTY := $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_*_SS_nldm_220123.lib*)
SCAN_PROOF   := python3 scripts/scan_func_proof.py --liberty $(SCAN_LIBERTY)

.PHONY: scan-func-proof scan-func-proof-fault

scan-func-proof: $(SCAN_SLICE_V) $(SCAN_TOP_V) scripts/scan_func_proof.py
	$(SCAN_PROOF) --slice $(SCAN_SLICE_V) --top $(SCAN_TOP_V) | tee $(SCAN_RUN)/func_proof.log

scan-func-proof-fault: $(SCAN_SLICE_V) $(SCAN_TOP_V) scripts/scan_func_proof.py tests/cases/scan_func_damage.py
	@mkdir -p $(SCAN_RUN)/func_fault
	python3 tests/cases/scan_func_damage.py $(SCAN_SLICE_V) $(SCAN_RUN)/func_fault/hxm_slice.v si_to_d
	python3 tests/cases/scan_func_damage.py $(SCAN_TOP_V) $(SCAN_RUN)/func_fault/hxm_top.v slice_enable_high
	@if $(SCAN_PROOF) --slice $(SCAN_RUN)/func_fault/hxm_slice.v; then \
	  echo "scan-func-proof-fault: the slice with scan_in on a D pin passed"; exit 1; fi
	@if $(SCAN_PROOF) --slice $(SCAN_SLICE_V) --top $(SCAN_RUN)/func_fault/hxm_top.v; then \
	  echo "scan-func-proof-fault: the cluster with a slice's scan_en tied high passed"; exit 1; fi
	@echo "scan-func-proof-fault: both damaged netlists failed as required"
