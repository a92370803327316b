# Own checks of the wide-accumulator levels

WIDE_BANK_DIR ?= $(PNR_BUILD)/kva_bank_wide
WIDE_CHECKS_BUILD ?= $(WIDE_BUILD)/checks
WIDE_BANK_NETLIST ?= $(WIDE_BANK_DIR)/final.v
WIDE_BANK_CHAINS ?= $(WIDE_BANK_DIR)/scan_chains.txt
WIDE_BANK_MEMORIES := fakeram_256x128 fakeram_256x64 fakeram7_256x256
WIDE_SIGNOFF_RUNS ?= $(BUILD)/signoff
WIDE_TOP_CHECKS_BUILD ?= $(WIDE_BUILD)
WIDE_TOP_BUILD ?= $(WIDE_BUILD)
WIDE_TOP_SRC ?= $(OPEN_SRC)
WIDE_DROP_LEVELS ?= kva_bank_wide kva_top_wide

# The derivative's define for the simulation rules of tools/checks.mk
WIDE_SIM_DEFINE := +define+KVA_WIDE_ACCUMULATORS

# Scan shift through the four chains of the routed bank
wide_scan_dir = $(WIDE_CHECKS_BUILD)/scan_kva_bank_wide
wide_scan_files = $(CHECK_CELL_MODELS) $(addprefix models/,$(addsuffix .sv,$(WIDE_BANK_MEMORIES))) \
	$(WIDE_BANK_NETLIST) tests/scan/kva_bank_scan_dut.sv tests/scan/scan_shift_tb.sv

.PHONY: scan-sim-kva_bank_wide
scan-sim-kva_bank_wide: scripts/scan_expect.tcl tests/scan/scan_shift_tb.sv tests/scan/kva_bank_scan_dut.sv
	@mkdir -p $(wide_scan_dir)
	$(MAKE) --no-print-directory $(CHECK_CELL_MODELS)
	tclsh scripts/scan_expect.tcl $(wide_scan_dir)/expected.txt $(WIDE_BANK_CHAINS) $(WIDE_BANK_NETLIST)
	printf '%s\n' $(abspath $(wide_scan_files)) > $(wide_scan_dir)/files.f
	$(SIMULATE) $(abspath $(wide_scan_dir)/files.f) scan_shift_tb $(abspath $(wide_scan_dir)) $(SIM_SEED) $(WIDE_SIM_DEFINE) \
	  -nospecify +chains=$(abspath $(wide_scan_dir)/expected.txt) +chain_count=4 \
	  > $(wide_scan_dir)/sim.log 2>&1; status=$$?; cat $(wide_scan_dir)/sim.log; \
	if test $$status -eq 0 && grep -q '^SCAN SHIFT PASS: 4 chains' $(wide_scan_dir)/sim.log; \
	then echo "PASS: scan shift of kva_bank_wide ($(WIDE_BANK_NETLIST))"; \
	else echo "FAIL: scan shift of kva_bank_wide ($(WIDE_BANK_NETLIST)), simulator exit $$status"; exit 1; fi

# Vt and cell-use report on each wide level's routed layout
wide_layout_kva_bank_wide = $(WIDE_BANK_DIR)/final.def
wide_layout_kva_top_wide = $(WIDE_TOP_BUILD)/kva_top/final.def
wide_reports_kva_bank_wide = $(WIDE_BANK_DIR)/reports
wide_reports_kva_top_wide = $(WIDE_TOP_BUILD)/kva_top/reports
cell_report_lefs_kva_bank_wide = $(CELL_LEFS) $(addprefix $(KIT_LEF)/,$(addsuffix .lef,$(WIDE_BANK_MEMORIES)))
cell_report_lefs_kva_top_wide = $(CELL_LEFS) $(KIT_LEF)/fakeregfile_128x64.lef $(KIT_LEF)/fakeregfile_64x64.lef \
	$(WIDE_BANK_DIR)/kva_bank_wide.lef

.PHONY: cell-report-kva_bank_wide cell-report-kva_top_wide
cell-report-kva_bank_wide cell-report-kva_top_wide: cell-report-%: scripts/cell_report.tcl lists/approved_cells.txt
	@mkdir -p $(wide_reports_$*)
	tclsh scripts/cell_report.tcl $* $(wide_layout_$*) lists/approved_cells.txt signoff/$*.toml \
	  $(SLVT_LIMIT_PCT) $(wide_reports_$*)/vt_cells.rpt $(cell_report_lefs_$*); status=$$?; \
	if test $$status -eq 0; then echo "PASS: cell report of $* ($(wide_layout_$*))"; \
	else echo "FAIL: cell report of $* ($(wide_layout_$*)), exit $$status"; exit 1; fi

# Bank: scan shift on the routed netlist, cell report on the routed layout, the rest on the RTL
.PHONY: wide-bank-checks
wide-bank-checks:
	$(MAKE) -k scan-sim-kva_bank_wide xcheck-kva_bank cell-report-kva_bank_wide bank-targets \
	  CHECKS_BUILD=$(WIDE_CHECKS_BUILD) SIM_DEFINES=$(WIDE_SIM_DEFINE) BANK_DEFINES=KVA_WIDE_ACCUMULATORS

# Top: the released top's rules on the wide build, with the wide bank's netlist, chains, parasitics and models
# The timing sessions would otherwise remake a bank named kva_bank in the wide build, so -o holds its
# targets and the top's parasitics, and the wide bank's parasitics are made before the run.
wide_top_settings = CHECK_STAGE=final PNR_BUILD=$(WIDE_TOP_BUILD) CHECKS_BUILD=$(WIDE_CHECKS_BUILD) \
	FLAT_BUILD=$(WIDE_TOP_CHECKS_BUILD)/flat BOUNDARY_BUILD=$(WIDE_TOP_CHECKS_BUILD)/boundary XCHECK_RTL=$(WIDE_TOP_SRC)/rtl \
	SIM_DEFINES=$(WIDE_SIM_DEFINE) WIDE_BANK_DIR=$(WIDE_BANK_DIR) \
	CHECK_NETLIST_kva_bank=$(WIDE_BANK_NETLIST) scan_bank_chains_kva_top=$(WIDE_BANK_CHAINS) \
	FLAT_BANK_NETLIST=$(WIDE_BANK_NETLIST) FLAT_BANK_SPEF=$(WIDE_BANK_DIR)/kva_bank_wide.spef \
	FLAT_BANK_MODULE=kva_bank_wide FLAT_BANK_MEMORIES="$(WIDE_BANK_MEMORIES)" \
	BOUNDARY_BANK_NETLIST=$(WIDE_BANK_NETLIST) BOUNDARY_BANK_SPEF=$(WIDE_BANK_DIR)/kva_bank_wide.spef \
	BOUNDARY_BANK_LIB=$(WIDE_BANK_DIR)/kva_bank_wide_CORNER.lib BOUNDARY_BANK_LATENCY=$(WIDE_BANK_DIR)/kva_bank_wide_CORNER.latency \
	BOUNDARY_BANK_MODULE=kva_bank_wide BOUNDARY_BANK_MEMORIES="$(WIDE_BANK_MEMORIES)" \
	-o $(WIDE_TOP_BUILD)/kva_top/spef.done -o $(WIDE_TOP_BUILD)/kva_bank/spef.done -o $(WIDE_TOP_BUILD)/kva_bank/kva_bank.lef

.PHONY: wide-top-checks
wide-top-checks: $(WIDE_BANK_DIR)/spef.done $(WIDE_TOP_SRC)/applied
	$(MAKE) -k scan-sim-kva_top xcheck-kva_top xcheck-netlist-kva_top cell-report-kva_top_wide flat-timing \
	  boundary-timing $(wide_top_settings)

# Drop bound of the 1 GHz grade from the sign-off runs of a wide bank and the top on it
.PHONY: wide-drop-bound
wide-drop-bound:
	@mkdir -p $(BUILD)
	python3 scripts/drop_bound.py $(addprefix $(WIDE_SIGNOFF_RUNS)/,$(WIDE_DROP_LEVELS)) \
	  > $(BUILD)/drop_bound_$(lastword $(WIDE_DROP_LEVELS)).rpt; status=$$?; cat $(BUILD)/drop_bound_$(lastword $(WIDE_DROP_LEVELS)).rpt; exit $$status

.PHONY: wide-checks
wide-checks:
	$(MAKE) -k wide-bank-checks wide-top-checks wide-drop-bound

# The wide bank's shift must fail with one flop taken off chain 1
wide_cases = $(WIDE_CHECKS_BUILD)/cases

.PHONY: wide-checks-fails
wide-checks-fails:
	@mkdir -p $(wide_cases)
	tclsh tests/cases/scan_skipped_flop.tcl $(WIDE_BANK_CHAINS) $(WIDE_BANK_NETLIST) $(wide_cases)/kva_bank_wide_skipped_flop.v
	$(MAKE) --no-print-directory scan-sim-kva_bank_wide WIDE_CHECKS_BUILD=$(wide_cases) \
	  WIDE_BANK_NETLIST=$(wide_cases)/kva_bank_wide_skipped_flop.v > $(wide_cases)/scan_sim.log 2>&1; \
	status=$$?; grep -E '^(chain|MISS|SCAN|PASS|FAIL)' $(wide_cases)/scan_sim.log; \
	if test $$status -ne 0 && grep -q '^MISS: chain 1: ' $(wide_cases)/scan_sim.log; \
	then echo "PASS: the wide bank's scan shift refused a chain with a flop left off"; \
	else echo "FAIL: the wide bank's scan shift did not refuse the broken chain"; exit 1; fi
