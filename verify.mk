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

.PHONY: scan-sim xcheck equivalence verify-cells

verify-cells:
	tests/scan/cell_models.sh $(VERIFY_CELLS)

# scan shift
# At the top, chains 0 to 47 run through the partitions' own netlists and
# databases.
SCAN_DIR := build/$(LEVEL)/verify/scan
SCAN_PARTITION_DIR := build/$(VERIFY_PARTITION)/verify/scan
SCAN_PARTITION_NETLIST ?= build/$(VERIFY_PARTITION)/final.v
SCAN_TOP_NETLIST ?= build/$(VERIFY_TOP)/final.v
ifeq ($(LEVEL),$(VERIFY_PARTITION))
SCAN_NETLISTS = $(SCAN_PARTITION_NETLIST)
SCAN_TABLE_OPTIONS = --trace $(SCAN_PARTITION_DIR)/trace.tsv --report build/$(LEVEL)/scan_chains.rpt
SCAN_DEFINES =
else
SCAN_NETLISTS = $(SCAN_PARTITION_NETLIST) $(SCAN_TOP_NETLIST)
SCAN_TABLE_OPTIONS = --trace $(SCAN_DIR)/trace.tsv --report build/$(LEVEL)/scan_chains.rpt \
  --partition-trace $(SCAN_PARTITION_DIR)/trace.tsv --partition-report build/$(VERIFY_PARTITION)/scan_chains.rpt
SCAN_DEFINES = +define+SCAN_TOP
endif

scan-sim: verify-cells
	@for file in build/$(LEVEL)/final.odb build/$(VERIFY_PARTITION)/final.odb $(SCAN_NETLISTS); do \
	  test -f $$file || { echo "scan-sim: $$file is missing"; exit 1; }; done
	mkdir -p $(SCAN_DIR) $(SCAN_PARTITION_DIR)
	$(call trace_chains,build/$(VERIFY_PARTITION)/final.odb,$(SCAN_PARTITION_DIR)/trace.tsv)
	$(if $(filter $(LEVEL),$(VERIFY_PARTITION)),,$(call trace_chains,build/$(LEVEL)/final.odb,$(SCAN_DIR)/trace.tsv))
	python3 tests/scan/chain_table.py $(SCAN_TABLE_OPTIONS) --table $(SCAN_DIR)/chains.tsv --include $(SCAN_DIR)/scan_chains.svh
	printf '%s\n' "-f $(VERIFY_CELLS)/cells.f" $(SRAM_MODELS) $(SCAN_NETLISTS) > $(SCAN_DIR)/files.f
	start=$$(date +%s); \
	{ $(call simulate,$(SCAN_DIR)/files.f,+incdir+$(SCAN_DIR) $(SCAN_DEFINES) tests/scan/scan_tb.sv,scan_tb,$(SCAN_DIR)/sim.log,$(NETLIST_SIM_OPTIONS)); } ; \
	status=$$?; \
	sed -n '/^chain flops/,/^scan:/p' $(SCAN_DIR)/sim.log > $(SCAN_DIR)/chains.rpt; \
	cat $(SCAN_DIR)/chains.rpt; \
	echo "scan-sim $(LEVEL): exit $$status after $$(( $$(date +%s) - start )) s"; \
	[ $$status -eq 0 ] || tail -5 $(SCAN_DIR)/sim.log; \
	exit $$status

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
