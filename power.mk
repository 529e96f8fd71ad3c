# power of the final layouts: the cells' power by unit from a sign-off run,
# the idle power of both levels, and the partition's power that the top's
# sign-off counts. The folders can point at another build.
include tools/power.mk

POWER_DIR ?= build/power
POWER_PART_BUILD ?= build/$(VERIFY_PARTITION)
POWER_TOP_BUILD ?= build/$(VERIFY_TOP)
POWER_PART_RUN ?= build/signoff/$(VERIFY_PARTITION)
POWER_TOP_RUN ?= build/signoff/$(VERIFY_TOP)
POWER_LEFS = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(VERIFY_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(POWER_PART_BUILD)/$(VERIFY_PARTITION).lef
breakdown = $(PYTHON_EXE) scripts/power_breakdown.py $(1) --level $(2) $(addprefix --lef ,$(POWER_LEFS))

.PHONY: power-breakdown power-breakdown-negative power-idle power-idle-survey partition-power check-partition-power \
  power-whole-run

power-breakdown:
	@mkdir -p $(POWER_DIR)
	@status=0; \
	$(call breakdown,$(POWER_PART_RUN),partition) -o $(POWER_DIR)/breakdown_$(VERIFY_PARTITION).rst || status=1; \
	$(call breakdown,$(POWER_TOP_RUN),top) -o $(POWER_DIR)/breakdown_$(VERIFY_TOP).rst || status=1; \
	exit $$status

# The partition's power table cut to its first half at a line end, cut in the
# middle of a line, or with every figure 0.2% high, and its activity with a
# line of another kind, must each fail the breakdown.
POWER_NEGATIVE_DIR := $(POWER_DIR)/negative
power-breakdown-negative:
	@rm -rf $(POWER_NEGATIVE_DIR)
	@table=$(POWER_PART_RUN)/power/instances.tsv; \
	test -f $$table || { echo "power-breakdown-negative: $$table is missing"; exit 1; }; \
	for change in lines bytes scaled activity; do \
	  run=$(POWER_NEGATIVE_DIR)/$$change; mkdir -p $$run/power $$run/activity; \
	  for part in report.json layout; do ln -s $(abspath $(POWER_PART_RUN))/$$part $$run/$$part; done; \
	  sed "$$([ $$change = activity ] && echo '2i set power_activity_scale 1.0')" \
	    $(POWER_PART_RUN)/activity/activity.tcl > $$run/activity/activity.tcl; \
	  case $$change in \
	    lines) head -n $$(( $$(wc -l < $$table) / 2 )) $$table ;; \
	    bytes) head -c $$(( $$(wc -c < $$table) / 2 )) $$table ;; \
	    scaled) awk 'BEGIN { FS = OFS = "\t" } NR > 1 { for (i = 3; i <= 6; i++) $$i *= 1.002 } { print }' $$table ;; \
	    activity) cat $$table ;; \
	  esac > $$run/power/instances.tsv; \
	  $(call breakdown,$$run,partition) -o $$run/breakdown.rst > $$run/check.log; status=$$?; \
	  echo "$$change: $$(grep '^power_breakdown' $$run/check.log | head -1) (exit $$status)"; \
	  grep -q '^power_breakdown: FAIL' $$run/check.log && [ $$status -eq 1 ] \
	    || { echo "power-breakdown-negative: the table changed by $$change did not fail"; exit 1; }; \
	done; \
	echo "power-breakdown-negative: all four inputs fail"

# idle window of the workload on the final netlists of both levels: after the
# last IFFT word and the APB accesses that follow it, before the run's last
# register read (tests/power/idle_window.sv checks that it is quiet)
IDLE_TEST ?= workload
IDLE_SEED ?= 1
IDLE_FROM ?= 131850
IDLE_CYCLES ?= 160
IDLE_LIMIT ?= 30
IDLE_DIR := $(POWER_DIR)/idle
IDLE_TOP_SCOPE := tyr_tb/dut
IDLE_PARTITIONS := u_part0 u_part1 u_part2 u_part3
IDLE_BENCH := tb/tyr_ref_pkg.sv tb/tyr_tb_if.sv tb/tyr_bench_pkg.sv tb/tyr_tb.sv tests/power/idle_window.sv
IDLE_INPUTS = $(foreach file,final.v final.odb $(VERIFY_PARTITION).lef $(VERIFY_PARTITION)_typical.lib,$(POWER_PART_BUILD)/$(file)) \
  $(POWER_TOP_BUILD)/final.v $(POWER_TOP_BUILD)/final.odb \
  $(foreach run,$(POWER_PART_RUN) $(POWER_TOP_RUN),$(run)/report.json $(run)/parasitics/TT.spef $(run)/layout/final.v)
idle_session = PLATFORM_DIR=$(PLATFORM_DIR) POWER_LABEL=$(1) POWER_OUT=$(IDLE_DIR)/$(1).rpt POWER_ODB=$(2) \
  POWER_SPEF=$(3)/parasitics/TT.spef POWER_EXTRA_LIBS='$(4)' POWER_VCD=$(IDLE_DIR)/idle.vcd POWER_SCOPE=$(5) \
  POWER_VCD_OPTIONS='$(POWER_VCD_OPTIONS)' POWER_PARTITION=$(VERIFY_PARTITION)

define newline


endef
idle_partition_session = $(call power_session,$(call idle_session,$(VERIFY_PARTITION)_$(1),$(POWER_PART_BUILD)/final.odb,$(POWER_PART_RUN),,$(IDLE_TOP_SCOPE)/$(1)),$(IDLE_DIR)/$(VERIFY_PARTITION)_$(1).log)

power-idle: verify-cells
	@for file in $(IDLE_INPUTS); do test -f $$file || { echo "power-idle: FAIL: $$file is missing"; exit 1; }; done
	rm -rf $(IDLE_DIR)
	mkdir -p $(IDLE_DIR)
	printf '%s\n' "-f $(VERIFY_CELLS)/cells.f" $(SRAM_MODELS) $(POWER_PART_BUILD)/final.v $(POWER_TOP_BUILD)/final.v \
	  > $(IDLE_DIR)/files.f
	start=$$(date +%s); \
	$(call simulate,$(IDLE_DIR)/files.f,$(IDLE_BENCH),tyr_tb,$(IDLE_DIR)/sim.log,$(NETLIST_SIM_OPTIONS) \
	  +test=$(IDLE_TEST) +seed=$(IDLE_SEED) +idle_from=$(IDLE_FROM) +idle_cycles=$(IDLE_CYCLES) \
	  +idle_vcd=$(IDLE_DIR)/window.vcd); \
	status=$$?; \
	echo "power-idle: simulation exit $$status after $$(( $$(date +%s) - start )) s"; \
	[ $$status -eq 0 ] || { tail -5 $(IDLE_DIR)/sim.log; exit 1; }
	$(PYTHON_EXE) scripts/power_idle.py window $(IDLE_DIR)/sim.log $(IDLE_DIR)/window.vcd $(IDLE_DIR)/idle.vcd
	rm $(IDLE_DIR)/window.vcd
	$(foreach instance,$(IDLE_PARTITIONS),$(call idle_partition_session,$(instance))$(newline))
	$(call power_session,$(call idle_session,$(VERIFY_TOP),$(POWER_TOP_BUILD)/final.odb,$(POWER_TOP_RUN),$(POWER_PART_BUILD)/$(VERIFY_PARTITION)_typical.lib,$(IDLE_TOP_SCOPE)),$(IDLE_DIR)/$(VERIFY_TOP).log)
	@status=0; \
	for level in $(foreach instance,$(IDLE_PARTITIONS),partition:$(VERIFY_PARTITION)_$(instance):$(POWER_PART_RUN)) \
	  top:$(VERIFY_TOP):$(POWER_TOP_RUN); do \
	  IFS=: read kind name run <<< "$$level"; \
	  total=$$(awk '$$1 == "cells_total_mw" { print $$2 }' $(IDLE_DIR)/$$name.rpt); \
	  $(call breakdown,$$run,$$kind) --instances $(IDLE_DIR)/$$name.rpt.instances.tsv --total-mw $$total \
	    --title "$$name: idle power by unit" -o $(IDLE_DIR)/breakdown_$$name.rst || status=1; \
	done; \
	$(PYTHON_EXE) scripts/power_idle.py report --log $(IDLE_DIR)/sim.log \
	  $(foreach instance,$(IDLE_PARTITIONS),--partition $(IDLE_DIR)/$(VERIFY_PARTITION)_$(instance).rpt --scope $(IDLE_TOP_SCOPE)/$(instance)) \
	  --top $(IDLE_DIR)/$(VERIFY_TOP).rpt --partition-run $(POWER_PART_RUN) --top-run $(POWER_TOP_RUN) \
	  --partition-cell $(VERIFY_PARTITION) --test $(IDLE_TEST) --seed $(IDLE_SEED) \
	  --limit $(IDLE_LIMIT) -o $(POWER_DIR)/idle.rpt || status=1; \
	exit $$status

# the APB accesses after the last IFFT word of the same run, from which a
# window is chosen when the workload's timing moves
IDLE_SURVEY_DIR := $(POWER_DIR)/survey
power-idle-survey: verify-cells
	@for file in $(POWER_PART_BUILD)/final.v $(POWER_TOP_BUILD)/final.v; do \
	  test -f $$file || { echo "power-idle-survey: FAIL: $$file is missing"; exit 1; }; done
	mkdir -p $(IDLE_SURVEY_DIR)
	printf '%s\n' "-f $(VERIFY_CELLS)/cells.f" $(SRAM_MODELS) $(POWER_PART_BUILD)/final.v $(POWER_TOP_BUILD)/final.v \
	  > $(IDLE_SURVEY_DIR)/files.f
	$(call simulate,$(IDLE_SURVEY_DIR)/files.f,$(IDLE_BENCH),tyr_tb,$(IDLE_SURVEY_DIR)/sim.log,$(NETLIST_SIM_OPTIONS) \
	  +test=$(IDLE_TEST) +seed=$(IDLE_SEED) +idle_survey); \
	status=$$?; \
	grep '^idle survey\|^bus\|^BENCH' $(IDLE_SURVEY_DIR)/sim.log; \
	grep -q '^BENCH PASS' $(IDLE_SURVEY_DIR)/sim.log && [ $$status -eq 0 ]

# the partition's power in the top's configuration, from the partition's own
# sign-off run of the same build
PARTITION_POWER_REPORT ?= $(POWER_PART_RUN)/report.json
PARTITION_POWER_CONFIGS ?= signoff/$(VERIFY_TOP).toml
PARTITION_POWER_LIMIT := 1
partition_power = $(PYTHON_EXE) scripts/partition_power.py $(1) --report $(PARTITION_POWER_REPORT) \
  --cell $(VERIFY_PARTITION) --limit $(PARTITION_POWER_LIMIT) $(PARTITION_POWER_CONFIGS)

partition-power:
	@$(call partition_power,write)

check-partition-power:
	@$(call partition_power,check)

# release 1.3's power was the average of the whole workload run, so a
# comparison with it takes both levels on that span: copies of their
# configurations without the window, the top's counting each partition at
# the partition's own figure of the same span
WHOLE_DIR := $(POWER_DIR)/whole
WHOLE_JOBS ?= 4
whole_config = grep -v '^from_ns\|^to_ns' signoff/$(1).toml > $(WHOLE_DIR)/$(1).toml
whole_run = signoff run $(WHOLE_DIR)/$(1).toml --only power --out $(WHOLE_DIR)/$(1) -j $(WHOLE_JOBS) > $(WHOLE_DIR)/$(1).log 2>&1

power-whole-run:
	rm -rf $(WHOLE_DIR)
	mkdir -p $(WHOLE_DIR)
	$(call whole_config,$(VERIFY_PARTITION))
	$(call whole_run,$(VERIFY_PARTITION)) || { tail -5 $(WHOLE_DIR)/$(VERIFY_PARTITION).log; exit 1; }
	$(call whole_config,$(VERIFY_TOP))
	$(PYTHON_EXE) scripts/partition_power.py write --report $(WHOLE_DIR)/$(VERIFY_PARTITION)/report.json \
	  --cell $(VERIFY_PARTITION) $(WHOLE_DIR)/$(VERIFY_TOP).toml
	$(call whole_run,$(VERIFY_TOP)) || { tail -5 $(WHOLE_DIR)/$(VERIFY_TOP).log; exit 1; }
	$(PYTHON_EXE) scripts/power_whole.py --partition $(WHOLE_DIR)/$(VERIFY_PARTITION)/report.json \
	  --top $(WHOLE_DIR)/$(VERIFY_TOP)/report.json --copies 4 | tee $(WHOLE_DIR)/summary.rpt
