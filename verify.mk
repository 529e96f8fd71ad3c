# checks of the built netlists: scan shift, unknowns after reset, equivalence.
# They read the current builds and never start the flow.
VERIFY_PARTITION := tyr_part
VERIFY_TOP := tyr_snd
VERIFY_MACROS := fakeram_256x128 fakeram_256x64 fakeram7_128x64
VERIFY_CELLS := build/verify/cells
SRAM_MODELS := $(sort $(wildcard tb/models/*.sv))
# an ECO's netlist against the change's sources
VERIFY_RTL_DIR ?= $(if $(and $(ECO),$(filter $(LEVEL),$(ECO_LEVEL))),$(ECO_RTL_DIR),rtl)
VERIFY_RTL = $(VERIFY_RTL_DIR)/tyr_pkg.sv $(filter-out %_pkg.sv,$(sort $(wildcard $(VERIFY_RTL_DIR)/*.sv)))

include tools/verify.mk

.PHONY: scan-inputs scan-sim scan-timing-negative xcheck equivalence verify-cells

verify-cells:
	tests/scan/cell_models.sh $(VERIFY_CELLS)

# scan shift
# At the top, chains 0 to 47 run through the partitions' own netlists and
# databases. The top's ECO keeps the base's chains, so their record is the
# base's.
SCAN_DIR ?= $(call final_build,$(LEVEL))/verify/scan
SCAN_PARTITION_DIR ?= $(call final_build,$(VERIFY_PARTITION))/verify/scan
SCAN_PARTITION_NETLIST ?= $(call final_build,$(VERIFY_PARTITION))/final.v
SCAN_TOP_NETLIST ?= $(call final_build,$(VERIFY_TOP))/final.v
SCAN_PARTITION_DB ?= $(call final_build,$(VERIFY_PARTITION))/final.odb
SCAN_TOP_DB ?= $(call final_build,$(VERIFY_TOP))/final.odb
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
XCHECK_NETLISTS ?= $(foreach level,$(VERIFY_PARTITION) $(VERIFY_TOP),$(call final_build,$(level))/synth.v)

xcheck: verify-cells
	mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(VERIFY_RTL) $(SRAM_MODELS) tb/cells/*.sv > $(XCHECK_DIR)/rtl.f
	printf '%s\n' "-f $(VERIFY_CELLS)/cells.f" $(SRAM_MODELS) $(XCHECK_NETLISTS) > $(XCHECK_DIR)/synth.f
	status=0; \
	for view in rtl synth; do \
	  start=$$(date +%s); \
	  options=$$([ $$view = rtl ] || echo "$(NETLIST_SIM_OPTIONS)"); \
	  $(call simulate,$(XCHECK_DIR)/$$view.f,tests/xcheck/xcheck_tb.sv,xcheck_tb,$(XCHECK_DIR)/$$view.log,$$options) || status=1; \
	  echo "xcheck $$view: $$(grep -h '^xcheck:\|^ERROR' $(XCHECK_DIR)/$$view.log | head -3) ($$(( $$(date +%s) - start )) s)"; \
	done; \
	exit $$status

# memory BIST on the final netlists of both levels, started and read through
# the TAP and then through APB
BIST_DIR ?= build/verify/bist
BIST_TOP_NETLIST ?= $(call final_build,$(VERIFY_TOP))/final.v
BIST_PARTITION_NETLIST ?= $(call final_build,$(VERIFY_PARTITION))/final.v
BIST_SEED ?= 1
BIST_TAP_SEED ?= 2
BIST_RUNS := clean grid_fault top_fault random_start random_start_tap

# A stuck bit in partition 3, chain 1, buffer 0, bank 2 is fail bit
# 3 + 17 x 3 + 8 + 2 = 64, and one in the mask table is fail bit 1.
BIST_GRID_FAULT := u_part3.g_chain[1].g_buffer[0].g_bank[2].u_grid.u_mem.u_mem
BIST_EXPECT_grid_fault := 64
BIST_TOP_FAULT := u_builder.u_mask.u_mem
BIST_EXPECT_top_fault := 1
BIST_OPTIONS_grid_fault := '+sram_stuck=$(BIST_GRID_FAULT)'
BIST_OPTIONS_top_fault := '+sram_stuck=$(BIST_TOP_FAULT)'
# A random start is simulated on one thread, over a hundred times slower, so
# each port has a run of its own from one. random_start takes BIST through APB
# alone after an IDCODE read at the TAP (about 18 minutes), and random_start_tap
# starts and reads it through the TAP alone with APB idle (about 27 minutes,
# with tck at its specified 20 ns).
BIST_APB_ONLY := random_start
BIST_TAP_ONLY := random_start_tap
BIST_OPTIONS_random_start := +apb_only $(call random_start,$(BIST_SEED),$(VERIFY_TOP))
BIST_OPTIONS_random_start_tap := +tap_only $(call random_start,$(BIST_TAP_SEED),$(VERIFY_TOP))
BIST_RUN_TARGETS := $(addprefix bist-run-,$(BIST_RUNS))

bist-inputs: verify-cells
	rm -rf $(BIST_DIR)
	mkdir -p $(BIST_DIR)
	printf '%s\n' "-f $(VERIFY_CELLS)/cells.f" $(SRAM_MODELS) $(BIST_PARTITION_NETLIST) $(BIST_TOP_NETLIST) > $(BIST_DIR)/files.f
	python3 tests/bist/check_netlists.py --files $(BIST_DIR)/files.f \
	  --top $(BIST_TOP_NETLIST) --partition $(BIST_PARTITION_NETLIST) > $(BIST_DIR)/netlists.txt; \
	  status=$$?; cat $(BIST_DIR)/netlists.txt; exit $$status

# every run ends and leaves its exit status, and the report judges them all
$(BIST_RUN_TARGETS): bist-run-%: bist-inputs
	$(call simulate_timed,$(BIST_DIR)/files.f,tests/bist/bist_tb.sv,bist_tb,$(BIST_DIR)/$*.log,$(NETLIST_SIM_OPTIONS) \
	  +expect_fail=$(or $(BIST_EXPECT_$*),none) $(BIST_OPTIONS_$*)); \
	  echo $$? > $(BIST_DIR)/$*.status; \
	  echo "bist $*: exit $$(cat $(BIST_DIR)/$*.status), $$(grep -h '^bist:' $(BIST_DIR)/$*.log || echo 'no result')"

bist-sim: $(BIST_RUN_TARGETS)
	python3 tests/bist/bist_report.py --dir $(BIST_DIR) --top $(BIST_TOP_NETLIST) --partition $(BIST_PARTITION_NETLIST) \
	  $(foreach run,$(BIST_RUNS),$(if $(BIST_EXPECT_$(run)),--expect $(run)=$(BIST_EXPECT_$(run)))) \
	  $(addprefix --apb-only ,$(BIST_APB_ONLY)) $(addprefix --tap-only ,$(BIST_TAP_ONLY)) \
	  --seed random_start=$(BIST_SEED) --seed random_start_tap=$(BIST_TAP_SEED) --report $(BIST_DIR)/bist.rpt

.PHONY: bist-inputs $(BIST_RUN_TARGETS)

# equivalence of the last netlist of the flow with the RTL, guided by the
# synthesis stages of the build that holds the netlist
EQUIVALENCE_NETLIST ?= $(call final_build,$(LEVEL))/final.v
EQUIVALENCE_STAGES ?= $(dir $(EQUIVALENCE_NETLIST))synth_stages
EQUIVALENCE_DIR = $(realpath $(dir $(EQUIVALENCE_NETLIST)))/equivalence
# spare flops that an ECO used take their registers' names, from its table
EQUIVALENCE_SPARES = $(dir $(EQUIVALENCE_NETLIST))eco_spares.tsv
EQUIVALENCE_RENAMES = $(if $(wildcard $(EQUIVALENCE_SPARES)),$(shell awk -F'\t' '$$7 == "used" && $$2 == "dff" \
  { split($$8, stands, " "); print $$1 "=" stands[2] }' $(EQUIVALENCE_SPARES)))

equivalence:
	@test -f $(EQUIVALENCE_NETLIST) -a -d $(EQUIVALENCE_STAGES) || { echo "equivalence: no netlist or synthesis stages for $(LEVEL)"; exit 1; }
	$(call prove_equivalence,$(LEVEL),$(abspath $(EQUIVALENCE_NETLIST)),$(EQUIVALENCE_DIR),$(EQUIVALENCE_STAGES))

# other lane counts, each on a copy of the RTL whose package sets LANES. A
# change may be tried on another source folder with LANES_RTL.
LANES_RTL ?= rtl
LANES_OUT := build/lanes
LANES_COUNTS := 3 4 5 6
LANES_SIM ?= 3
LANES_SEED ?= 1
LANES_TESTS ?= ndps workload stalls
LANES_SIM_DIR = $(LANES_OUT)/sim_$(LANES_SIM)

# copy of the RTL: source folder, lane count, copy
define lanes_copy
	rm -rf $(3) && mkdir -p $(3) && cp $(1)/*.sv $(3)/ \
	  && sed -i "s/^  localparam int LANES = [0-9]*;/  localparam int LANES = $(2);/" $(3)/tyr_pkg.sv \
	  && grep -qx "  localparam int LANES = $(2);" $(3)/tyr_pkg.sv
endef

.PHONY: lanes-elaborate lanes-sim

lanes-elaborate:
	@status=0; \
	for lanes in $(LANES_COUNTS); do \
	  dir=$(LANES_OUT)/elaborate_$$lanes; \
	  if { $(call lanes_copy,$(LANES_RTL),$$lanes,$$dir/rtl); } && $(call run_elaboration,$$dir/rtl,$(VERIFY_TOP),$$dir/elaborate.log); then \
	    echo "lanes-elaborate $$lanes: pass"; \
	  else \
	    echo "lanes-elaborate $$lanes: FAIL ($$dir/elaborate.log)"; status=1; \
	  fi; \
	done; \
	exit $$status

# each test in both forms of the bench, four-state and compiled; a run passes
# only if it ends with the bench's verdict and the bench read the lane count
# from the ID register
lanes-sim:
	@rm -rf $(LANES_SIM_DIR)
	@$(call lanes_copy,$(LANES_RTL),$(LANES_SIM),$(LANES_SIM_DIR)/rtl) || { echo "lanes-sim: no copy at $(LANES_SIM) lanes"; exit 1; }
	@{ echo $(LANES_SIM_DIR)/rtl/tyr_pkg.sv; ls $(LANES_SIM_DIR)/rtl/*.sv | grep -v tyr_pkg.sv; ls tb/models/*.sv tb/cells/*.sv; \
	  echo tb/tyr_ref_pkg.sv tb/tyr_tb_if.sv tb/tyr_bench_pkg.sv tb/tyr_tb.sv | tr ' ' '\n'; } > $(LANES_SIM_DIR)/bench.f
	@status=0; \
	$(call bench_compiled_build,$(LANES_SIM_DIR)/bench.f,$(LANES_SIM_DIR)) \
	  || { echo "lanes-sim $(LANES_SIM): the compiled bench does not build ($(LANES_SIM_DIR)/compiled.log)"; status=1; }; \
	for test in $(LANES_TESTS); do \
	  for form in four_state compiled; do \
	    log=$(LANES_SIM_DIR)/$${test}_$$form.log; \
	    start=$$(date +%s); \
	    if [ $$form = four_state ]; then \
	      $(call bench_four_state,$(LANES_SIM_DIR)/bench.f,$(LANES_SIM_DIR),+test=$$test +seed=$(LANES_SEED),$$log); \
	    else \
	      $(call bench_compiled,$(LANES_SIM_DIR)/bench.f,$(LANES_SIM_DIR),+test=$$test +seed=$(LANES_SEED),$$log); \
	    fi; \
	    code=$$?; \
	    if [ $$code -eq 0 ] && grep -qx 'lanes $(LANES_SIM)' $$log && grep -qx 'BENCH PASS' $$log; then \
	      verdict=pass; \
	    else \
	      verdict=FAIL; status=1; \
	    fi; \
	    echo "lanes-sim $(LANES_SIM) $$test $$form: $$verdict, exit $$code after $$(( $$(date +%s) - start )) s;" \
	      "$$(grep -m 1 '^checked [0-9]* words' $$log || echo 'no words checked')"; \
	    [ $$verdict = pass ] || { grep -m 3 '^ERROR\|^BENCH FAIL' $$log || tail -n 3 $$log; } | sed 's/^/  /'; \
	  done; \
	done; \
	exit $$status
