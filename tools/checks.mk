# Simulations of the own checks: scan shift on netlists, unknown outputs on the RTL

SIMULATE := tools/simulate
SIM_SEED ?= 1
# Defines of the simulation, such as the wide-accumulator derivative's
SIM_DEFINES ?=

# Scan shift files by level
scan_files_kva_bank = $(CHECK_CELL_MODELS) models/fakeram_256x128.sv models/fakeram_256x64.sv \
	$(CHECK_NETLIST_kva_bank) tests/scan/kva_bank_scan_dut.sv tests/scan/scan_shift_tb.sv
scan_files_kva_top = $(CHECK_CELL_MODELS) $(wildcard models/*.sv) $(CHECK_NETLIST_kva_bank) \
	$(CHECK_NETLIST_kva_top) tests/scan/kva_top_scan_dut.sv tests/scan/scan_shift_tb.sv
scan_chain_count_kva_bank := 4
scan_chain_count_kva_top := 24
scan_bank_chains_kva_top := $(PNR_BUILD)/kva_bank/scan_chains.txt

.PHONY: scan-sim scan-sim-kva_bank scan-sim-kva_top scan-sim-fails
scan-sim: scan-sim-kva_bank scan-sim-kva_top

# Shift a pattern through every chain of the netlist
scan-sim-kva_bank scan-sim-kva_top: scan-sim-%: $(CHECK_CELL_MODELS) scripts/scan_expect.tcl
	@mkdir -p $(CHECKS_BUILD)/scan_$*
	tclsh scripts/scan_expect.tcl $(CHECKS_BUILD)/scan_$*/expected.txt $(PNR_BUILD)/$*/scan_chains.txt \
	  $(CHECK_NETLIST_$*) $(scan_bank_chains_$*)
	printf '%s\n' $(abspath $(scan_files_$*)) > $(CHECKS_BUILD)/scan_$*/files.f
	$(SIMULATE) $(abspath $(CHECKS_BUILD)/scan_$*/files.f) scan_shift_tb $(abspath $(CHECKS_BUILD)/scan_$*) $(SIM_SEED) $(SIM_DEFINES) \
	  -nospecify +chains=$(abspath $(CHECKS_BUILD)/scan_$*/expected.txt) +chain_count=$(scan_chain_count_$*) \
	  > $(CHECKS_BUILD)/scan_$*/sim.log 2>&1; status=$$?; cat $(CHECKS_BUILD)/scan_$*/sim.log; \
	if test $$status -eq 0 && grep -q '^SCAN SHIFT PASS' $(CHECKS_BUILD)/scan_$*/sim.log; \
	then echo "PASS: scan shift of $* ($(CHECK_NETLIST_$*))"; \
	else echo "FAIL: scan shift of $* ($(CHECK_NETLIST_$*)), simulator exit $$status"; exit 1; fi

# The shift must fail on a bank with one flop taken off chain 1
scan-sim-fails: $(CHECK_NETLIST_kva_bank)
	@mkdir -p $(CHECKS_BUILD)/cases
	tclsh tests/cases/scan_skipped_flop.tcl $(PNR_BUILD)/kva_bank/scan_chains.txt $(CHECK_NETLIST_kva_bank) \
	  $(CHECKS_BUILD)/cases/kva_bank_skipped_flop.v
	$(MAKE) --no-print-directory scan-sim-kva_bank CHECKS_BUILD=$(CHECKS_BUILD)/cases \
	  CHECK_NETLIST_kva_bank=$(CHECKS_BUILD)/cases/kva_bank_skipped_flop.v > $(CHECKS_BUILD)/cases/scan_sim.log 2>&1; \
	status=$$?; grep -E '^(chain|MISS|SCAN|PASS|FAIL)' $(CHECKS_BUILD)/cases/scan_sim.log; \
	if test $$status -ne 0 && grep -q '^MISS: chain 1: ' $(CHECKS_BUILD)/cases/scan_sim.log; \
	then echo "PASS: the scan shift refused a chain with a flop left off"; \
	else echo "FAIL: the scan shift did not refuse the broken chain"; exit 1; fi

# Unknown-output runs on the RTL
XCHECK_RTL ?= rtl
xcheck_files = $(KIT_VERILOG)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(wildcard models/*.sv) \
	$(wildcard $(XCHECK_RTL)/*.sv) tests/xcheck/$(1)_xcheck_tb.sv

.PHONY: xcheck xcheck-kva_bank xcheck-kva_top xcheck-fails
xcheck: xcheck-kva_bank xcheck-kva_top

# Start from unknown state, reset at the minimum length, and run traffic
xcheck-kva_bank xcheck-kva_top: xcheck-%:
	@mkdir -p $(CHECKS_BUILD)/xcheck_$*
	printf '%s\n' $(abspath $(call xcheck_files,$*)) > $(CHECKS_BUILD)/xcheck_$*/files.f
	$(SIMULATE) $(abspath $(CHECKS_BUILD)/xcheck_$*/files.f) $*_xcheck_tb $(abspath $(CHECKS_BUILD)/xcheck_$*) $(SIM_SEED) $(SIM_DEFINES) \
	  > $(CHECKS_BUILD)/xcheck_$*/sim.log 2>&1; status=$$?; cat $(CHECKS_BUILD)/xcheck_$*/sim.log; \
	if test $$status -eq 0 && grep -q '^XCHECK PASS' $(CHECKS_BUILD)/xcheck_$*/sim.log; \
	then echo "PASS: no unknown control output of $* after reset"; \
	else echo "FAIL: unknown-output check of $*, simulator exit $$status"; exit 1; fi

# The same run on the routed top netlist with the bank's, from unknown state
xcheck_netlist_files = $(CHECK_CELL_MODELS) $(wildcard models/*.sv) $(CHECK_NETLIST_kva_bank) $(CHECK_NETLIST_kva_top) \
	tests/xcheck/kva_top_xcheck_tb.sv

.PHONY: xcheck-netlist-kva_top
xcheck-netlist-kva_top: $(CHECK_CELL_MODELS)
	@mkdir -p $(CHECKS_BUILD)/xcheck_netlist_kva_top
	printf '%s\n' $(abspath $(xcheck_netlist_files)) > $(CHECKS_BUILD)/xcheck_netlist_kva_top/files.f
	$(SIMULATE) $(abspath $(CHECKS_BUILD)/xcheck_netlist_kva_top/files.f) kva_top_xcheck_tb \
	  $(abspath $(CHECKS_BUILD)/xcheck_netlist_kva_top) $(SIM_SEED) $(SIM_DEFINES) -nospecify \
	  > $(CHECKS_BUILD)/xcheck_netlist_kva_top/sim.log 2>&1; status=$$?; cat $(CHECKS_BUILD)/xcheck_netlist_kva_top/sim.log; \
	if test $$status -eq 0 && grep -q '^XCHECK PASS' $(CHECKS_BUILD)/xcheck_netlist_kva_top/sim.log; \
	then echo "PASS: no unknown control output of the kva_top netlist after reset ($(CHECK_NETLIST_kva_top))"; \
	else echo "FAIL: unknown-output check of the kva_top netlist, simulator exit $$status"; exit 1; fi

# The netlist run must fail on a top whose spill queue valid flop never sees its reset
.PHONY: xcheck-netlist-fails
xcheck-netlist-fails: $(CHECK_NETLIST_kva_top)
	@mkdir -p $(CHECKS_BUILD)/cases
	tclsh tests/cases/xcheck_netlist_unreset_valid.tcl $(CHECK_NETLIST_kva_top) $(CHECKS_BUILD)/cases/kva_top_unreset_valid.v
	$(MAKE) --no-print-directory xcheck-netlist-kva_top CHECKS_BUILD=$(CHECKS_BUILD)/cases \
	  CHECK_NETLIST_kva_top=$(CHECKS_BUILD)/cases/kva_top_unreset_valid.v > $(CHECKS_BUILD)/cases/xcheck_netlist.log 2>&1; \
	status=$$?; grep -E '^(MISS|XCHECK|PASS|FAIL)' $(CHECKS_BUILD)/cases/xcheck_netlist.log; \
	if test $$status -ne 0 && grep -q '^MISS at cycle .*spill_valid x' $(CHECKS_BUILD)/cases/xcheck_netlist.log; \
	then echo "PASS: the netlist unknown-output check refused an unreset spill_valid"; \
	else echo "FAIL: the netlist unknown-output check did not refuse the unreset spill_valid"; exit 1; fi

# The check must fail on a top whose spill queue valid has no reset
xcheck-fails:
	@mkdir -p $(CHECKS_BUILD)/cases
	tclsh tests/cases/xcheck_unreset_valid.tcl rtl $(CHECKS_BUILD)/cases/rtl_unreset_valid
	$(MAKE) --no-print-directory xcheck-kva_top CHECKS_BUILD=$(CHECKS_BUILD)/cases \
	  XCHECK_RTL=$(CHECKS_BUILD)/cases/rtl_unreset_valid > $(CHECKS_BUILD)/cases/xcheck.log 2>&1; \
	status=$$?; grep -E '^(MISS|XCHECK|PASS|FAIL)' $(CHECKS_BUILD)/cases/xcheck.log; \
	if test $$status -ne 0 && grep -q '^MISS at cycle .*spill_valid x' $(CHECKS_BUILD)/cases/xcheck.log; \
	then echo "PASS: the unknown-output check refused an unreset spill_valid"; \
	else echo "FAIL: the unknown-output check did not refuse the unreset spill_valid"; exit 1; fi

# Flat timing of the top with the banks' netlists and parasitics, one corner a session
FLAT_BUILD ?= $(BUILD)/flat
FLAT_TOP_NETLIST ?= $(PNR_BUILD)/kva_top/final.v
FLAT_BANK_NETLIST ?= $(PNR_BUILD)/kva_bank/final.v
FLAT_TOP_SPEF ?= $(PNR_BUILD)/kva_top/kva_top.spef
FLAT_BANK_SPEF ?= $(PNR_BUILD)/kva_bank/kva_bank.spef
FLAT_SDC_func ?= constraints/kva_top.func.sdc
FLAT_SDC_shift ?= constraints/kva_top.shift.sdc
FLAT_SESSIONS := func-ss func-ff shift-ss shift-ff

.PHONY: flat-timing flat-timing-fails $(addprefix flat-timing-,$(FLAT_SESSIONS))
flat-timing: $(addprefix flat-timing-,$(FLAT_SESSIONS))

# Setup at SS and hold at FF, in each mode
$(addprefix flat-timing-,$(FLAT_SESSIONS)): flat-timing-%: $(PNR_BUILD)/kva_top/spef.done $(PNR_BUILD)/kva_bank/spef.done scripts/flat_timing.tcl scripts/annotation.tcl
	@mkdir -p $(FLAT_BUILD)/$*
	mode=$(word 1,$(subst -, ,$*)); corner=$(word 2,$(subst -, ,$*)); start=$$SECONDS; \
	DESIGN=kva_top PNR_BUILD_DIR=$(FLAT_BUILD)/$* FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) \
	FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_BANK_SPEF=$(FLAT_BANK_SPEF) FLAT_SDC=$(FLAT_SDC_$(word 1,$(subst -, ,$*))) \
	$(PLACE_TOOL) -threads $(PNR_THREADS) -exit scripts/flat_timing.tcl > $(FLAT_BUILD)/$*/flat.log 2>&1; \
	status=$$?; grep -v -E '^(read |wrote |generated-by)|STA-0198' $(FLAT_BUILD)/$*/flat.log; \
	echo "Session took $$((SECONDS - start)) s"; \
	if test $$status -eq 0 && grep -q '^FLAT TIMING PASS' $(FLAT_BUILD)/$*/flat.log; \
	then echo "PASS: flat timing, $$mode mode at $$corner"; \
	else echo "FAIL: flat timing, $$mode mode at $$corner, exit $$status"; exit 1; fi

# The check must fail on a faster clock, untimed outputs, a bank with one net of parasitics,
# a missing file and an unknown cell
flat_cases = $(FLAT_BUILD)/cases
flat_case_run = $(MAKE) --no-print-directory flat-timing-$(1) FLAT_BUILD=$(flat_cases)/$(2) $(3) \
	> $(flat_cases)/$(2).log 2>&1; status=$$?; grep -E '^(MISS|FLOW FAIL|FLAT|PASS|FAIL)' $(flat_cases)/$(2).log; \
	if test $$status -ne 0 && grep -q -- '$(4)' $(flat_cases)/$(2).log; \
	then echo "PASS: flat timing refused $(5)"; \
	else echo "FAIL: flat timing did not refuse $(5)"; exit 1; fi

flat-timing-fails: $(PNR_BUILD)/kva_top/spef.done $(PNR_BUILD)/kva_bank/spef.done
	@mkdir -p $(flat_cases)
	tclsh tests/cases/flat_timing_bad_inputs.tcl $(FLAT_SDC_func) $(FLAT_BANK_SPEF) $(FLAT_BANK_NETLIST) $(flat_cases)
	$(call flat_case_run,func-ss,fast_clock,FLAT_SDC_func=$(flat_cases)/kva_top_fast_clock.sdc,^MISS: setup slack is negative,a 900 ps clk)
	$(call flat_case_run,func-ss,no_egress_delay,FLAT_SDC_func=$(flat_cases)/kva_top_no_egress_delay.sdc,^FLOW FAIL: untimed endpoint [a-z_]*\[,untimed egress outputs)
	$(call flat_case_run,func-ss,bank_one_net,FLAT_BANK_SPEF=$(flat_cases)/kva_bank_one_net.spef,^MISS: [1-9][0-9]* unannotated,bank parasitics of one net)
	$(call flat_case_run,func-ss,missing_spef,FLAT_TOP_SPEF=$(flat_cases)/missing.spef,top parasitics .* can.t be read,a missing top parasitics file)
	$(call flat_case_run,func-ss,unknown_cell,FLAT_BANK_NETLIST=$(flat_cases)/kva_bank_unknown_cell.v,INVx1_ASAP7_75t_UNKNOWN has neither,a bank cell without a view)

# Timing across the bank edge, the top on the bank's timing model against the flat netlists, one corner a session
BOUNDARY_BUILD ?= $(BUILD)/boundary
BOUNDARY_TOP_NETLIST ?= $(PNR_BUILD)/kva_top/final.v
BOUNDARY_TOP_SPEF ?= $(PNR_BUILD)/kva_top/kva_top.spef
BOUNDARY_BANK_NETLIST ?= $(PNR_BUILD)/kva_bank/final.v
BOUNDARY_BANK_SPEF ?= $(PNR_BUILD)/kva_bank/kva_bank.spef
BOUNDARY_BANK_LIB ?= $(PNR_BUILD)/kva_bank/kva_bank_CORNER.lib
BOUNDARY_BANK_LATENCY ?= $(PNR_BUILD)/kva_bank/kva_bank_CORNER.latency
BOUNDARY_SDC ?= constraints/kva_top.func.sdc
BOUNDARY_SESSIONS := model-ss model-ff flat-ss flat-ff

.PHONY: boundary-timing boundary-timing-fails $(addprefix boundary-timing-,$(BOUNDARY_SESSIONS))

# Join the four tables into one report of the differences
boundary-timing: $(addprefix boundary-timing-,$(BOUNDARY_SESSIONS)) scripts/boundary_compare.tcl
	tclsh scripts/boundary_compare.tcl $(BOUNDARY_BUILD) $(BOUNDARY_BANK_LIB) $(BOUNDARY_BANK_LATENCY)

# Setup at SS and hold at FF, in each view
$(addprefix boundary-timing-,$(BOUNDARY_SESSIONS)): boundary-timing-%: $(PNR_BUILD)/kva_top/spef.done \
  $(PNR_BUILD)/kva_bank/spef.done $(PNR_BUILD)/kva_bank/kva_bank.lef scripts/boundary_timing.tcl scripts/annotation.tcl
	@mkdir -p $(BOUNDARY_BUILD)/$*
	view=$(word 1,$(subst -, ,$*)); corner=$(word 2,$(subst -, ,$*)); start=$$SECONDS; \
	DESIGN=kva_top PNR_BUILD_DIR=$(BOUNDARY_BUILD)/$* BOUNDARY_VIEW=$$view BOUNDARY_CORNER=$$corner \
	BOUNDARY_TOP_NETLIST=$(BOUNDARY_TOP_NETLIST) BOUNDARY_TOP_SPEF=$(BOUNDARY_TOP_SPEF) \
	BOUNDARY_BANK_NETLIST=$(BOUNDARY_BANK_NETLIST) BOUNDARY_BANK_SPEF=$(BOUNDARY_BANK_SPEF) \
	BOUNDARY_BANK_LIB=$(subst CORNER,$(word 2,$(subst -, ,$*)),$(BOUNDARY_BANK_LIB)) BOUNDARY_SDC=$(BOUNDARY_SDC) \
	$(PLACE_TOOL) -threads $(PNR_THREADS) -exit scripts/boundary_timing.tcl > $(BOUNDARY_BUILD)/$*/boundary.log 2>&1; \
	status=$$?; grep -v -E '^(read |wrote |generated-by)|STA-0198' $(BOUNDARY_BUILD)/$*/boundary.log; \
	echo "Session took $$((SECONDS - start)) s"; \
	if test $$status -eq 0 && grep -q '^BOUNDARY TIMING DONE' $(BOUNDARY_BUILD)/$*/boundary.log; \
	then echo "PASS: boundary timing, $$view view at $$corner"; \
	else echo "FAIL: boundary timing, $$view view at $$corner, exit $$status"; exit 1; fi

# The check must refuse a missing or renamed bank model, a top netlist that carries the bank's module,
# a bank netlist without it, constraints that cut every path through the banks and a table line out of form
boundary_cases = $(BOUNDARY_BUILD)/cases
boundary_case_run = $(MAKE) --no-print-directory boundary-timing-$(1) BOUNDARY_BUILD=$(boundary_cases)/$(2) $(3) \
	> $(boundary_cases)/$(2).log 2>&1; status=$$?; grep -E '^(FLOW FAIL|BOUNDARY (TIMING|FAIL)|PASS|FAIL)' $(boundary_cases)/$(2).log; \
	if test $$status -ne 0 && grep -q -- '$(4)' $(boundary_cases)/$(2).log; \
	then echo "PASS: boundary timing refused $(5)"; \
	else echo "FAIL: boundary timing did not refuse $(5)"; exit 1; fi

boundary-timing-fails: $(PNR_BUILD)/kva_top/spef.done $(PNR_BUILD)/kva_bank/spef.done $(PNR_BUILD)/kva_bank/kva_bank.lef
	@mkdir -p $(boundary_cases)
	$(MAKE) --no-print-directory $(addprefix boundary-timing-,$(BOUNDARY_SESSIONS)) BOUNDARY_BUILD=$(boundary_cases)/broken_table \
	  > $(boundary_cases)/broken_table_sessions.log 2>&1 || { grep -E '^(FLOW FAIL|PASS|FAIL)' $(boundary_cases)/broken_table_sessions.log; exit 1; }
	tclsh tests/cases/boundary_bad_inputs.tcl $(subst CORNER,ss,$(BOUNDARY_BANK_LIB)) $(BOUNDARY_BANK_NETLIST) \
	  $(BOUNDARY_TOP_NETLIST) $(BOUNDARY_SDC) $(boundary_cases)/broken_table/flat-ff/boundary.tsv $(boundary_cases)
	$(call boundary_case_run,model-ss,missing_model,BOUNDARY_BANK_LIB=$(boundary_cases)/missing_CORNER.lib,bank timing model .* can.t be read,a missing bank model)
	$(call boundary_case_run,model-ss,unlinked_model,BOUNDARY_BANK_LIB=$(boundary_cases)/kva_bank_CORNER_unlinked.lib,holds no cell kva_bank_ss/kva_bank,a bank model whose cell the top does not name)
	$(call boundary_case_run,model-ss,model_with_netlist,BOUNDARY_TOP_NETLIST=$(boundary_cases)/kva_top_with_bank.v,u_bank0 is not linked to the Liberty cell,a model view whose banks link to a netlist)
	$(call boundary_case_run,flat-ss,unlinked_flat,BOUNDARY_BANK_NETLIST=$(boundary_cases)/kva_bank_unlinked.v,u_bank0 is not linked to the bank.s netlist,a flat view without the bank's module)
	$(call boundary_case_run,flat-ss,no_boundary,BOUNDARY_SDC=$(boundary_cases)/kva_top_no_boundary.sdc,no setup path crosses a bank edge,constraints without a path across the banks)
	tclsh scripts/boundary_compare.tcl $(boundary_cases)/broken_table $(BOUNDARY_BANK_LIB) $(BOUNDARY_BANK_LATENCY) \
	  > $(boundary_cases)/broken_table.log 2>&1; status=$$?; grep -E '^BOUNDARY' $(boundary_cases)/broken_table.log; \
	if test $$status -ne 0 && grep -q 'line [0-9]* of .*flat-ff/boundary.tsv can.t be parsed' $(boundary_cases)/broken_table.log; \
	then echo "PASS: the boundary report refused a table line out of form"; \
	else echo "FAIL: the boundary report did not refuse the broken table line"; exit 1; fi
