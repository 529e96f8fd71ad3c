SIMULATOR := poppy
VERIFY_LAYOUT := laypnr
REFERENCE_WRITER := gatesyn
EQUIVALENCE_CHECKER := eqcheck
VERIFY_THREADS := 4
VERIFY_PLATFORM ?= $(FLOW_HOME)/platforms/asap7

# chain trace of a database: database, trace file
define trace_chains
	SCAN_DB=$(1) SCAN_TRACE=$(2) $(VERIFY_LAYOUT) -threads $(VERIFY_THREADS) -no_splash -exit \
	  tests/scan/chains.tcl > $(basename $(2)).log 2>&1 || { tail -5 $(basename $(2)).log; exit 1; }
endef

# four-state run: file list, bench, bench top, log, further options.
# The cell models carry specify blocks with zero delays, so netlists run with
# -nospecify.
NETLIST_SIM_OPTIONS := -nospecify
define simulate
	$(SIMULATOR) sim -f $(1) $(2) --top $(3) --threads $(VERIFY_THREADS) $(5) > $(4) 2>&1
endef

# the same, with time and peak memory in the log's .time file, ended with
# exit 124 after SIM_TIME_LIMIT seconds
SIM_TIME_LIMIT ?= 2700
define simulate_timed
	/usr/bin/time -v -o $(basename $(4)).time timeout $(SIM_TIME_LIMIT) \
	  $(SIMULATOR) sim -f $(1) $(2) --top $(3) --threads $(VERIFY_THREADS) $(5) > $(4) 2>&1
endef

# random two-state start of every instance of a module: seed, module.
# The simulator runs such a part at its plain pace, on one thread.
random_start = --two-state=random:$(1) --two-state-module $(2)

# equivalence of one level's netlist with its RTL, in the real folder $(3):
# level, netlist, folder, synthesis stages. The top's synthesis stages name
# tyr_part without defining it, so the box is appended to each, or the
# checker reads none.
LIBRARY_GROUPS := AO INVBUF OA SIMPLE
define prove_equivalence
	rm -rf $(3)
	mkdir -p $(3)/inputs
	for vt in LVT RVT SLVT; do \
	  for group in $(LIBRARY_GROUPS); do \
	    gzip -dc $(VERIFY_PLATFORM)/lib/NLDM/asap7sc7p5t_$${group}_$${vt}_SS_nldm_2*.lib.gz > $(3)/inputs/$${group}_$${vt}.lib; \
	  done; \
	  cp $(VERIFY_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$${vt}_SS_nldm_220123.lib $(3)/inputs/SEQ_$${vt}.lib; \
	done
	cp $(foreach macro,$(VERIFY_MACROS),$(VERIFY_PLATFORM)/lib/NLDM/$(macro).lib) $(3)/inputs/
	cp -r $(4) $(3)/inputs/stages
	python3 tests/equivalence/prepare_netlist.py $(2) $(3)/inputs/net.v --remove-port scan_out \
	  $(foreach rename,$(EQUIVALENCE_RENAMES),--rename '$(rename)')
	$(REFERENCE_WRITER) ref --top $(1) $(if $(filter $(1),$(VERIFY_PARTITION)),,--blackbox $(VERIFY_PARTITION)) \
	  $(foreach lib,$(VERIFY_LIBRARY_NAMES),--lib $(3)/inputs/$(lib)) --remove-port scan_out \
	  --findings $(3)/inputs/ref.findings -o $(3)/inputs/ref.v $(VERIFY_RTL) > $(3)/reference.log 2>&1 \
	  || { tail -5 $(3)/reference.log; exit 1; }
	$(if $(filter $(1),$(VERIFY_PARTITION)),,for stage in $(3)/inputs/stages/*.v; do cat $(3)/inputs/ref.v.boxes >> $$stage; done)
	cp tools/eqcheck/$(1).yaml $(3)/job.yaml
	cd $(3) && start=$$(date +%s) && { $(EQUIVALENCE_CHECKER) --config job.yaml > run.log 2>&1; status=$$?; } ; \
	  echo "equivalence $(1): exit $$status after $$(( $$(date +%s) - start )) s" | tee result.txt; \
	  grep -h 'Verdict' run.log | tail -1 | sed 's/^.*\] //' | tee -a result.txt; \
	  [ $$status -eq 0 ] || tail -5 run.log; \
	  exit $$status
endef
VERIFY_LIBRARY_NAMES = $(foreach vt,LVT RVT SLVT,$(foreach group,$(LIBRARY_GROUPS) SEQ,$(group)_$(vt).lib)) \
  $(addsuffix .lib,$(VERIFY_MACROS))

# the testbench alone on a file list: the simulator's four-state run, and a
# compiled build that follows Verilator where it departs from the standard,
# since the sign-off bench runs in Verilator. Each takes the file list, a
# folder, the plusargs and the log.
BENCH_TIME_LIMIT ?= 900
define bench_four_state
	timeout $(BENCH_TIME_LIMIT) $(SIMULATOR) sim -f $(1) --top tyr_tb --timescale 1ns/1ps --threads $(VERIFY_THREADS) $(3) > $(4) 2>&1
endef
define bench_compiled_build
	$(SIMULATOR) verilate --poppy-as-verilator --binary --timing -Wno-fatal -j $(VERIFY_THREADS) --top-module tyr_tb \
	  --timescale 1ns/1ps -f $(1) --Mdir $(2)/compiled -o bench > $(2)/compiled.log 2>&1
endef
define bench_compiled
	timeout $(BENCH_TIME_LIMIT) $(2)/compiled/bench $(3) > $(4) 2>&1
endef
