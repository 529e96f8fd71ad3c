CHECK_PARTITION := tyr_part
CHECK_TOP := tyr_snd
CHECK_LEVELS := $(CHECK_PARTITION) $(CHECK_TOP)
CHECK_MODES := func shift capture bist
CHECK_CORNERS := slow fast
CHECK_PERIOD_PS := 709
FLAT_DIR ?= build/flat
CHECK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

CHECK_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_128x64,$(PLATFORM_DIR)/lef/$(macro).lef) \
  build/$(CHECK_PARTITION)/$(CHECK_PARTITION).lef

# a level's final build as a sub-make's BUILD. The ECO's folder is named as
# FOLDER/. so that the Makefile's stage rules for BUILD and eco.mk's rules for
# the same files stay apart, which make would otherwise warn about.
level_build = $(call final_build,$(1))$(if $(ECO),$(if $(filter $(1),$(ECO_LEVEL)),/.))

# a level's sign-off run, which SIGNOFF_RUN_LEVEL can point elsewhere
signoff_run = $(or $(SIGNOFF_RUN_$(1)),build/signoff/$(call signoff_name,$(1)))

# a level's netlist and parasitics: the sign-off command's own once it has
# run this very layout, else the level's final netlist and our own extraction
signoff_current = $(shell test -f $(call signoff_run,$(1))/parasitics/SS.spef && \
  cmp -s $(call signoff_run,$(1))/layout/final.def $(call final_build,$(1))/final.def && echo yes)
check_netlist = $(if $(call signoff_current,$(1)),$(call signoff_run,$(1))/layout/final.v,$(call final_build,$(1))/final.v)
check_parasitics = $(if $(call signoff_current,$(1)),$(call signoff_run,$(1))/parasitics,$(call final_build,$(1))/parasitics)

CHECKS := check-hold check-slvt check-spares check-channels check-timing check-skew check-scan check-ir clock-report
.PHONY: checks $(CHECKS) check-parasitics check-flat check-scan-trace check-spares-negative

checks:
	@status=0; \
	for check in $(CHECKS); do \
	  echo "== $$check"; \
	  $(CHECK_MAKE) $$check || status=1; \
	done; \
	exit $$status

check-hold check-slvt: check-%:
	@status=0; \
	$(foreach level,$(CHECK_LEVELS),$(PYTHON_EXE) scripts/check_cells.py $* --level $(level) \
	  --def $(call final_build,$(level))/final.def --limit $(if $(filter hold,$*),7,35) \
	  $(addprefix --lef ,$(CHECK_LEFS)) || status=1;) \
	exit $$status

# spare groups, whose reach at the top is checked in the corner alone
SPARE_MIX := nand2=NAND2xp33_ASAP7_75t_L:3 nor2=NOR2xp33_ASAP7_75t_L:3 inv=INVx1_ASAP7_75t_L:3 \
  aoi21=AOI21xp33_ASAP7_75t_L:1 aoi22=AOI22xp33_ASAP7_75t_L:1 oai21=OAI21xp33_ASAP7_75t_L:1 \
  oai22=OAI22xp33_ASAP7_75t_L:1 xnor2=XNOR2xp5_ASAP7_75t_L:2 xor2=XOR2xp5_ASAP7_75t_L:1 \
  ao22=AO22x1_ASAP7_75t_L:2 dff=DFFHQNx1_ASAP7_75t_L:2 buf=BUFx2_ASAP7_75t_L:1 \
  delay1=HB1xp67_ASAP7_75t_L:1 delay4=HB4xp67_ASAP7_75t_L:1 buf4=BUFx4f_ASAP7_75t_L:1 \
  tielo=TIELOx1_ASAP7_75t_L tiehi=TIEHIx1_ASAP7_75t_L
SPARE_TIED_HIGH := nor2 oai21 oai22 ao22
SPARE_REACH_$(CHECK_PARTITION) := 30
SPARE_REACH_$(CHECK_TOP) := 40
SPARE_AREA_LIMIT := 2
# at the top, the registers fed from the descriptor input and the read
# multiplexer's last stage, each 5 um beyond the reach that placement aims at
SPARE_TARGETS_$(CHECK_TOP) := 'descriptor=cone:desc_*:23' 'read_mux=drivers:u_core_regs.apb_rdata*,u_apb.prdata*:15'
spare_check = $(PYTHON_EXE) scripts/check_spares.py check --level $(1) --def $(2) --reach $(SPARE_REACH_$(1)) \
  --area-limit $(SPARE_AREA_LIMIT) --mix $(SPARE_MIX) --tied-high $(SPARE_TIED_HIGH) \
  $(if $(filter $(1),$(CHECK_TOP)),--corner $(CHECK_PARTITION)) $(addprefix --target ,$(SPARE_TARGETS_$(1))) \
  $(addprefix --lef ,$(CHECK_LEFS))

# the ECO's table of the spares that it used, and the base it was made on
ECO_SPARE_TABLE ?= $(ECO_BUILD)/eco_spares.tsv
eco_spare_options = $(if $(ECO),$(if $(filter $(1),$(ECO_LEVEL)),--base-def build/$(1)/final.def --state $(ECO_SPARE_TABLE)))

check-spares:
	@status=0; \
	$(foreach level,$(CHECK_LEVELS),$(call spare_check,$(level),$(call final_build,$(level))/final.def) \
	  $(call eco_spare_options,$(level)) || status=1;) \
	exit $$status

# The groups within 60 um of the partition's centre are taken out of a copy
# of its layout, which leaves logic out of reach, so the check must fail on
# distance. At the top the groups within 15 um of the read multiplexer's
# last stage are taken out, and the check must fail on that target. Any
# other ending fails here.
SPARE_NEGATIVE_RADIUS := 60
SPARE_NEGATIVE_DIR := build/verify/spares_negative
SPARE_NEGATIVE_TARGET := read_mux
SPARE_NEGATIVE_TARGET_RADIUS := 15
spare_negative_verdict = status=$$?; \
	cat $(2); \
	echo "check-spares-negative: $(1) exit $$status"; \
	grep -q '^check_spares $(1): FAIL (.*$(3).*)' $(2) || { echo "check-spares-negative: no failure on $(3) at $(1)"; exit 1; }; \
	$(if $(4),grep -q '^check_spares $(1): $(3): $(4):' $(2) || { echo "check-spares-negative: no failure on $(4)"; exit 1; };) \
	[ $$status -eq 1 ] || { echo "check-spares-negative: the check ended with exit $$status"; exit 1; }
check-spares-negative:
	@mkdir -p $(SPARE_NEGATIVE_DIR)/$(CHECK_PARTITION) $(SPARE_NEGATIVE_DIR)/$(CHECK_TOP)
	$(PYTHON_EXE) scripts/check_spares.py remove --def build/$(CHECK_PARTITION)/final.def \
	  --radius $(SPARE_NEGATIVE_RADIUS) --out $(SPARE_NEGATIVE_DIR)/$(CHECK_PARTITION)/final.def $(addprefix --lef ,$(CHECK_LEFS))
	@$(call spare_check,$(CHECK_PARTITION),$(SPARE_NEGATIVE_DIR)/$(CHECK_PARTITION)/final.def) \
	  > $(SPARE_NEGATIVE_DIR)/$(CHECK_PARTITION)/check.log; \
	$(call spare_negative_verdict,$(CHECK_PARTITION),$(SPARE_NEGATIVE_DIR)/$(CHECK_PARTITION)/check.log,distance)
	$(PYTHON_EXE) scripts/check_spares.py remove --def build/$(CHECK_TOP)/final.def \
	  --near $(filter '$(SPARE_NEGATIVE_TARGET)=%,$(SPARE_TARGETS_$(CHECK_TOP))) --radius $(SPARE_NEGATIVE_TARGET_RADIUS) \
	  --out $(SPARE_NEGATIVE_DIR)/$(CHECK_TOP)/final.def $(addprefix --lef ,$(CHECK_LEFS))
	@$(call spare_check,$(CHECK_TOP),$(SPARE_NEGATIVE_DIR)/$(CHECK_TOP)/final.def) > $(SPARE_NEGATIVE_DIR)/$(CHECK_TOP)/check.log; \
	$(call spare_negative_verdict,$(CHECK_TOP),$(SPARE_NEGATIVE_DIR)/$(CHECK_TOP)/check.log,target,$(SPARE_NEGATIVE_TARGET))

check-channels:
	$(PYTHON_EXE) scripts/check_channels.py --def build/$(CHECK_TOP)/place.def \
	  --lef build/$(CHECK_PARTITION)/$(CHECK_PARTITION).lef --master $(CHECK_PARTITION) --limit 12

# extraction of each level's final database, redone when the database is newer
check-parasitics:
	@$(foreach level,$(CHECK_LEVELS),build=$(call final_build,$(level)); \
	if [ ! -f $$build/parasitics/slow.spef ] || [ $$build/final.odb -nt $$build/parasitics/slow.spef ]; then \
	  $(CHECK_MAKE) LEVEL=$(level) BUILD=$(call level_build,$(level)) check-parasitics-level || exit 1; \
	fi;)

.PHONY: check-parasitics-level
check-parasitics-level:
	$(call run_check,check_parasitics)

# inputs of the flat timing, which a run can point at a saved layout
FLAT_TOP_NETLIST ?= $(call check_netlist,$(CHECK_TOP))
FLAT_PARTITION_NETLIST ?= $(call check_netlist,$(CHECK_PARTITION))
FLAT_TOP_PARASITICS ?= $(call check_parasitics,$(CHECK_TOP))
FLAT_PARTITION_PARASITICS ?= $(call check_parasitics,$(CHECK_PARTITION))
FLAT_SDC ?= constraints/$(CHECK_TOP).sdc
flat_own_parasitics = $(filter $(foreach level,$(CHECK_LEVELS),$(call final_build,$(level))/parasitics), \
  $(FLAT_TOP_PARASITICS) $(FLAT_PARTITION_PARASITICS))

# flat timing: one session for each mode and corner, since the timer would
# mix the corners' clock latencies in one
check-flat: $(if $(flat_own_parasitics),check-parasitics)
	@mkdir -p $(FLAT_DIR)
	@for mode in $(CHECK_MODES); do \
	  for corner in $(CHECK_CORNERS); do \
	    rm -f $(FLAT_DIR)/$${mode}_$$corner.tsv; \
	    ( CHECK_MODE=$$mode CHECK_CORNER=$$corner TOP_LEVEL=$(CHECK_TOP) PARTITION_LEVEL=$(CHECK_PARTITION) \
	      TOP_NETLIST=$(FLAT_TOP_NETLIST) PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
	      TOP_PARASITICS=$(FLAT_TOP_PARASITICS) PARTITION_PARASITICS=$(FLAT_PARTITION_PARASITICS) \
	      TOP_SDC=$(FLAT_SDC) FLAT_DIR=$(FLAT_DIR) \
	      $(call run_check,check_flat) ) > $(FLAT_DIR)/$${mode}_$$corner.log || { tail -5 $(FLAT_DIR)/$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done

check-timing: check-flat
	$(PYTHON_EXE) scripts/check_timing.py --dir $(FLAT_DIR) --modes $(CHECK_MODES) --corners $(CHECK_CORNERS)

# the flat sessions of the functional mode hold the port registers' arrivals
check-skew:
	@test -f $(FLAT_DIR)/func_slow.tsv -a -f $(FLAT_DIR)/func_fast.tsv || $(CHECK_MAKE) check-flat
	$(PYTHON_EXE) scripts/check_skew.py --dir $(FLAT_DIR) --corners $(CHECK_CORNERS) --period $(CHECK_PERIOD_PS)

check-scan-trace:
	@$(foreach level,$(CHECK_LEVELS),$(CHECK_MAKE) LEVEL=$(level) BUILD=$(call level_build,$(level)) check-scan-level || exit 1;)

.PHONY: check-scan-level
check-scan-level:
	@rm -f $(BUILD)/scan_trace.tsv
	$(call run_check,check_scan)

check-scan: check-scan-trace
	$(PYTHON_EXE) scripts/check_scan.py --partition $(CHECK_PARTITION)=$(call final_build,$(CHECK_PARTITION))/scan_trace.tsv \
	  --top $(CHECK_TOP)=$(call final_build,$(CHECK_TOP))/scan_trace.tsv --map build/scan_map.tsv \
	  $(if $(ECO),$(foreach level,$(filter $(CHECK_LEVELS),$(ECO_LEVEL)),--spares $(level)=$(ECO_SPARE_TABLE)))

# 3% at 1.25 times the power is 2.4% at the workload's own
check-ir:
	$(PYTHON_EXE) scripts/check_ir.py --total 2.4 \
	  --level $(CHECK_PARTITION)=$(call signoff_run,$(CHECK_PARTITION))/report.json=0.4 \
	  --level $(CHECK_TOP)=$(call signoff_run,$(CHECK_TOP))/report.json=2.0

# clock insertion and skew of each level's final layout, one session for each
# level and corner. the sign-off extraction is read when sign-off ran on this
# very layout, else the project's own.
CLOCK_CORNERS ?= slow fast
CLOCK_DIR ?= build
CLOCK_MODE ?= func
export CLOCK_MODE
clock_db = $(or $(CLOCK_DB_$(1)),$(call final_build,$(1))/final.odb)

define clock_report_level
	@spef_dir=$(CLOCK_SPEF_DIR_$(1)); \
	if [ -n "$(CLOCK_DB_$(1))" ] && [ -z "$$spef_dir" ]; then \
	  echo "clock_report: CLOCK_DB_$(1) needs CLOCK_SPEF_DIR_$(1)"; exit 1; \
	fi; \
	if [ -z "$$spef_dir" ]; then \
	  if cmp -s $(call signoff_run,$(1))/layout/final.def $(call final_build,$(1))/final.def; then \
	    spef_dir=$(call signoff_run,$(1))/parasitics; \
	  else \
	    spef_dir=$(call final_build,$(1))/parasitics; \
	    if [ ! -f $$spef_dir/slow.spef ] || [ $(call final_build,$(1))/final.odb -nt $$spef_dir/slow.spef ]; then \
	      $(CHECK_MAKE) LEVEL=$(1) BUILD=$(call level_build,$(1)) check-parasitics-level || exit 1; \
	    fi; \
	  fi; \
	fi; \
	for corner in $(CLOCK_CORNERS); do \
	  CLOCK_CORNER=$$corner CLOCK_DB=$(call clock_db,$(1)) CLOCK_SPEF_DIR=$$spef_dir \
	    CLOCK_TABLE=$(CLOCK_DIR)/$(1)/clock_$$corner.tsv \
	    $(CHECK_MAKE) LEVEL=$(1) BUILD=$(CLOCK_DIR)/$(1) clock-report-session || exit 1; \
	  $(if $(filter $(1),$(CHECK_PARTITION)),CLOCK_CORNER=$$corner CLOCK_DB=$(call clock_db,$(1)) CLOCK_SPEF_DIR=$$spef_dir \
	    CLOCK_TABLE=$(CLOCK_DIR)/$(1)/clock_$${corner}_in_top.tsv CLOCK_TOP_TABLE=$(CLOCK_DIR)/$(CHECK_TOP)/clock_$$corner.tsv \
	    $(CHECK_MAKE) LEVEL=$(1) BUILD=$(CLOCK_DIR)/$(1) clock-report-session || exit 1;) \
	done

endef

.PHONY: clock-report clock-report-session clock-report-modes
# the same report in every mode, whose case analysis sets the clock gates
clock-report-modes:
	@for mode in $(CHECK_MODES); do \
	  $(CHECK_MAKE) clock-report CLOCK_MODE=$$mode CLOCK_DIR=build/clock_modes/$$mode > build/clock_modes_$$mode.log 2>&1 \
	    || { tail -5 build/clock_modes_$$mode.log; exit 1; }; \
	  echo "== $$mode"; sed -n '/^level /,/^$$/p;/^corner /,/^$$/p' build/clock_modes/$$mode/clock_report.txt; \
	done
# the top first, whose clock pin slew the partition's second session takes
clock-report:
	$(foreach level,$(CHECK_TOP) $(CHECK_PARTITION),$(call clock_report_level,$(level)))
	$(PYTHON_EXE) scripts/clock_report.py --dir $(CLOCK_DIR) --partition $(CHECK_PARTITION) --top $(CHECK_TOP) \
	  --corners $(CLOCK_CORNERS)

clock-report-session:
	@mkdir -p $(BUILD)
	@rm -f $(CLOCK_TABLE)
	@( $(call run_check,clock_report) ) > $(basename $(CLOCK_TABLE)).log \
	  || { tail -5 $(basename $(CLOCK_TABLE)).log; exit 1; }

# worst paths across the partitions' edges and the scan ports, by kind, in
# every mode: setup at SS and hold at FF, on the sign-off extraction of the
# top. BOUNDARY_LAYOUT, BOUNDARY_SPEF_DIR and BOUNDARY_PARTITION name another
# layout, its extraction and the partition views that it was built against,
# for a comparison.
BOUNDARY_DIR ?= build/boundary
BOUNDARY_LAYOUT ?= $(call final_build,$(CHECK_TOP))
BOUNDARY_SPEF_DIR ?= $(call signoff_run,$(CHECK_TOP))/parasitics
BOUNDARY_PARTITION ?= build/$(CHECK_PARTITION)
.PHONY: boundary-paths boundary-paths-session
boundary-paths:
	@for mode in $(CHECK_MODES); do \
	  for corner in $(CHECK_CORNERS); do \
	    BOUNDARY_MODE=$$mode BOUNDARY_CORNER=$$corner BOUNDARY_DB=$(BOUNDARY_LAYOUT)/final.odb \
	      BOUNDARY_SPEF_DIR=$(BOUNDARY_SPEF_DIR) BOUNDARY_TABLE=$(BOUNDARY_DIR)/$${mode}_$$corner.tsv \
	      $(CHECK_MAKE) LEVEL=$(CHECK_TOP) BUILD=$(BOUNDARY_DIR) PARTITION_BUILD=$(BOUNDARY_PARTITION) \
	      boundary-paths-session || exit 1; \
	  done; \
	done
	cat $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(BOUNDARY_DIR)/$(mode)_$(corner).tsv)) \
	  > $(BOUNDARY_DIR)/boundary_paths.tsv

boundary-paths-session:
	@mkdir -p $(BUILD)
	@rm -f $(BOUNDARY_TABLE)
	@( $(call run_check,boundary_paths) ) > $(basename $(BOUNDARY_TABLE)).log \
	  || { tail -5 $(basename $(BOUNDARY_TABLE)).log; exit 1; }
