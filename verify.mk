# checks of the built netlists: scan shift, unknowns after reset, equivalence.
# They read the current builds and never start the flow.
VERIFY_PARTITION := tyr_part
VERIFY_TOP := tyr_snd
VERIFY_MACROS := fakeram_256x128 fakeram_256x64 fakeram7_128x64
VERIFY_CELLS := build/verify/cells
SRAM_MODELS := $(sort $(wildcard tb/models/*.sv))
VERIFY_RTL_DIR ?= rtl
VERIFY_RTL = $(VERIFY_RTL_DIR)/tyr_pkg.sv $(filter-out %_pkg.sv,$(sort $(wildcard $(VERIFY_RTL_DIR)/*.sv)))

include tools/verify.mk

.PHONY: scan-inputs scan-sim scan-timing-negative xcheck equivalence verify-cells

verify-cells:
	tests/scan/cell_models.sh $(VERIFY_CELLS)

# scan shift
# At the top, chains 0 to 47 run through the partitions' own netlists and
# databases.
SCAN_DIR ?= build/$(LEVEL)/verify/scan
SCAN_PARTITION_DIR ?= build/$(VERIFY_PARTITION)/verify/scan
SCAN_PARTITION_NETLIST ?= build/$(VERIFY_PARTITION)/final.v
SCAN_TOP_NETLIST ?= build/$(VERIFY_TOP)/final.v
SCAN_PARTITION_DB ?= build/$(VERIFY_PARTITION)/final.odb
SCAN_TOP_DB ?= build/$(VERIFY_TOP)/final.odb
SCAN_PARTITION_RECORD ?= build/$(VERIFY_PARTITION)/scan_chains.rpt
SCAN_TOP_RECORD ?= build/$(VERIFY_TOP)/scan_chains.rpt
ifeq ($(LEVEL),$(VERIFY_PARTITION))
SCAN_NETLISTS = $(SCAN_PARTITION_NETLIST)
SCAN_INPUTS = $(SCAN_PARTITION_DB) $(SCAN_PARTITION_RECORD)
SCAN_TABLE_OPTIONS = --trace $(SCAN_PARTITION_DIR)/trace.tsv --report $(SCAN_PARTITION_RECORD)
SCAN_DEFINES =
else
SCAN_NETLISTS = $(SCAN_PARTITION_NETLIST) $(SCAN_TOP_NETLIST)
SCAN_INPUTS = $(SCAN_PARTITION_DB) $(SCAN_PARTITION_RECORD) $(SCAN_TOP_DB) $(SCAN_TOP_RECORD)
SCAN_TABLE_OPTIONS = --trace $(SCAN_DIR)/trace.tsv --report $(SCAN_TOP_RECORD) \
  --partition-trace $(SCAN_PARTITION_DIR)/trace.tsv --partition-report $(SCAN_PARTITION_RECORD)
SCAN_DEFINES = +define+SCAN_TOP
endif
SCAN_BENCH = +incdir+$(SCAN_DIR) $(SCAN_DEFINES) tests/scan/scan_timing_check.sv tests/scan/scan_tb.sv

scan-inputs: verify-cells
	@for file in $(SCAN_INPUTS) $(SCAN_NETLISTS); do \
	  test -f $$file || { echo "scan-sim: $$file is missing"; exit 1; }; done
	mkdir -p $(SCAN_DIR) $(SCAN_PARTITION_DIR)
	$(call trace_chains,$(SCAN_PARTITION_DB),$(SCAN_PARTITION_DIR)/trace.tsv)
	$(if $(filter $(LEVEL),$(VERIFY_PARTITION)),,$(call trace_chains,$(SCAN_TOP_DB),$(SCAN_DIR)/trace.tsv))
	python3 tests/scan/chain_table.py $(SCAN_TABLE_OPTIONS) --table $(SCAN_DIR)/chains.tsv --include $(SCAN_DIR)/scan_chains.svh
	printf '%s\n' "-f $(VERIFY_CELLS)/cells.f" $(SRAM_MODELS) $(SCAN_NETLISTS) > $(SCAN_DIR)/files.f

# a run ends with the bench's verdict line, so one that stops early fails
scan-sim: scan-inputs
	start=$$(date +%s); \
	{ $(call simulate,$(SCAN_DIR)/files.f,$(SCAN_BENCH),scan_tb,$(SCAN_DIR)/sim.log,$(NETLIST_SIM_OPTIONS)); } ; \
	status=$$?; \
	grep -q '^scan: all [0-9]* chains pass' $(SCAN_DIR)/sim.log || status=1; \
	sed -n '/^scan timing:/p;/^chain flops/,/^scan:/p' $(SCAN_DIR)/sim.log > $(SCAN_DIR)/chains.rpt; \
	cat $(SCAN_DIR)/chains.rpt; \
	echo "scan-sim $(LEVEL): exit $$status after $$(( $$(date +%s) - start )) s"; \
	[ $$status -eq 0 ] || tail -5 $(SCAN_DIR)/sim.log; \
	exit $$status

# The first shift edge comes 13 core periods (9.217 ns) after the last capture
# edge, one short of the multicycle on the partitions' scan outputs, so the
# strobe before it must fail the timing checker. Any other ending fails here.
SCAN_NEGATIVE_GAP_PS := 9217
scan-timing-negative: scan-inputs
	start=$$(date +%s); \
	{ $(call simulate,$(SCAN_DIR)/files.f,$(SCAN_BENCH),scan_tb,$(SCAN_DIR)/sim_negative.log,$(NETLIST_SIM_OPTIONS) +capture_gap_ps=$(SCAN_NEGATIVE_GAP_PS)); } ; \
	status=$$?; \
	echo "scan-timing-negative $(LEVEL): exit $$status after $$(( $$(date +%s) - start )) s"; \
	grep -m 1 'scan timing: strobe .* capture edge .*multicycle' $(SCAN_DIR)/sim_negative.log \
	  || { echo "scan-timing-negative: no multicycle failure in $(SCAN_DIR)/sim_negative.log"; exit 1; }; \
	[ $$status -ne 0 ] || { echo "scan-timing-negative: the run passed"; exit 1; }

# four-state run from reset, on the RTL and on the synthesized netlists
XCHECK_DIR := build/verify/xcheck
XCHECK_NETLISTS ?= build/$(VERIFY_PARTITION)/synth.v build/$(VERIFY_TOP)/synth.v

xcheck: verify-cells
	mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(VERIFY_RTL) $(SRAM_MODELS) tb/cells/ICGx1_ASAP7_75t_L.sv > $(XCHECK_DIR)/rtl.f
	printf '%s\n' "-f $(VERIFY_CELLS)/cells.f" $(SRAM_MODELS) $(XCHECK_NETLISTS) > $(XCHECK_DIR)/synth.f
	status=0; \
	for view in rtl synth; do \
	  start=$$(date +%s); \
	  options=$$([ $$view = rtl ] || echo "$(NETLIST_SIM_OPTIONS)"); \
	  $(call simulate,$(XCHECK_DIR)/$$view.f,tests/xcheck/xcheck_tb.sv,xcheck_tb,$(XCHECK_DIR)/$$view.log,$$options) || status=1; \
	  echo "xcheck $$view: $$(grep -h '^xcheck:\|^ERROR' $(XCHECK_DIR)/$$view.log | head -3) ($$(( $$(date +%s) - start )) s)"; \
	done; \
	exit $$status

# equivalence of the last netlist of the flow with the RTL
EQUIVALENCE_NETLIST ?= build/$(LEVEL)/final.v
EQUIVALENCE_DIR = $(realpath build/$(LEVEL))/equivalence

equivalence:
	@test -f $(EQUIVALENCE_NETLIST) -a -d build/$(LEVEL)/synth_stages || { echo "equivalence: no netlist or synthesis stages for $(LEVEL)"; exit 1; }
	$(call prove_equivalence,$(LEVEL),$(abspath $(EQUIVALENCE_NETLIST)),$(EQUIVALENCE_DIR))
