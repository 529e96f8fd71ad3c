LEVEL ?= tyr_part
LEVELS := tyr_part tyr_snd
PARTITION := tyr_part
PARTITION_BUILD ?= build/$(PARTITION)
CORNERS := slow fast typical
PYTHON_EXE ?= python3

BUILD ?= build/$(LEVEL)
SDC := constraints/$(LEVEL).sdc

# a metal-only change of the top, when a release has one: eco/$(ECO).patch
# holds the change from rtl/ to the change's sources
ECO ?=
ECO_LEVEL := tyr_snd
ECO_BUILD := build/eco_$(ECO)
ECO_PATCH := eco/$(ECO).patch
ECO_RTL_DIR := $(ECO_BUILD)/rtl

# a level's final build and its sign-off run. With a change named, the
# top's final build is the ECO's.
final_build = $(if $(and $(ECO),$(filter $(1),$(ECO_LEVEL))),$(ECO_BUILD),build/$(1))
signoff_name = $(1)
SETTINGS := flow/settings/$(LEVEL).tcl

ifneq ($(LEVEL),$(PARTITION))
PARTITION_VIEWS := $(PARTITION_BUILD)/$(PARTITION).lef $(foreach corner,$(CORNERS),$(PARTITION_BUILD)/$(PARTITION)_$(corner).lib)
PARTITION_ENV := PARTITION_LEF=$(CURDIR)/$(PARTITION_BUILD)/$(PARTITION).lef \
  PARTITION_GDS=$(CURDIR)/$(PARTITION_BUILD)/final.gds \
  $(foreach corner,$(CORNERS),PARTITION_LIB_$(shell echo $(corner) | tr a-z A-Z)=$(CURDIR)/$(PARTITION_BUILD)/$(PARTITION)_$(corner).lib)
SYNTH_OPTIONS := -blackbox $(PARTITION) $(foreach lib,$(wildcard $(PARTITION_BUILD)/$(PARTITION)_slow.lib),-box_lib $(lib))
endif

# inner stages of synthesis, which guide the equivalence check
SYNTH_OPTIONS += -stages $(BUILD)/synth_stages

include tools/flow.mk

# the sources that the level's design lists, so that a change to the top's
# RTL alone leaves the partition's synthesis as it is
RTL := $(sort $(shell $(PYTHON_EXE) -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' designs/$(LEVEL).json))
RTL_SOURCES := rtl
COMMON := flow/common.tcl $(SETTINGS) $(SDC)

synth_inputs := $(RTL) $(SDC) $(SETTINGS) $(SYNTH_SCRIPT) $(filter %.lib,$(SYNTH_OPTIONS))
floorplan_inputs := $(BUILD)/synth.v $(COMMON) flow/floorplan_$(LEVEL).tcl flow/scan_replace.tcl $(PARTITION_VIEWS)
place_inputs := $(BUILD)/floorplan.odb $(COMMON) flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl scripts/spare_sites.py
# the top's clock trunk
TRUNK_LEVELS := tyr_snd
TRUNK_SCRIPTS = $(if $(filter $(LEVEL),$(TRUNK_LEVELS)),flow/clock_align.tcl)
cts_inputs := $(BUILD)/place.odb $(COMMON) flow/cts.tcl $(TRUNK_SCRIPTS) $(if $(filter $(LEVEL),$(TRUNK_LEVELS)),flow/clock_trunk.tcl)
route_inputs := $(BUILD)/cts.odb $(COMMON) flow/route.tcl $(TRUNK_SCRIPTS)
# a level named here is finished by its ECO script, which repairs the routed
# database before the finishing steps
ECO_LEVELS := tyr_snd tyr_part
FINISH_SCRIPT := $(if $(filter $(LEVEL),$(ECO_LEVELS)),eco,finish)
finish_inputs := $(BUILD)/route.odb $(COMMON) flow/$(FINISH_SCRIPT).tcl flow/clock_balance.tcl flow/balance_extract.tcl $(TRUNK_SCRIPTS) \
  $(if $(filter $(LEVEL),$(ECO_LEVELS)),flow/settings/$(LEVEL)_eco.tcl)
views_inputs := $(BUILD)/final.odb $(COMMON) flow/views.tcl
STAGES := synth floorplan place cts route finish views

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: all synth floorplan place cts route finish views signoff check-floorplan clean FORCE
all: finish

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
finish: $(BUILD)/final.gds
views: $(BUILD)/$(LEVEL).lef

$(BUILD):
	mkdir -p $@

# A stage runs again only when the content of one of its inputs changes: its
# sum file is rewritten only then, and the stage's output depends on it.
define sum_rule
$(BUILD)/$(1).sum: $$($(1)_inputs) FORCE | $(BUILD)
	@{ echo "$$(TOOL_VERSIONS) $$(PLATFORM_DIR)"; sha256sum $$($(1)_inputs); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(foreach stage,$(STAGES),$(eval $(call sum_rule,$(stage))))

$(BUILD)/synth.v: $(BUILD)/synth.sum
	$(run_synthesis)

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.sum
	$(call run_layout,floorplan,floorplan_$(LEVEL))

$(BUILD)/place.odb: $(BUILD)/place.sum
	$(call run_layout,place,place)

$(BUILD)/cts.odb: $(BUILD)/cts.sum
	$(call run_layout,cts,cts)

$(BUILD)/route.odb: $(BUILD)/route.sum
	$(call run_layout,route,route)

$(BUILD)/final.odb: $(BUILD)/finish.sum
	$(call run_layout,finish,$(FINISH_SCRIPT))

# the platform's cell layouts and, at the top, the partition's GDS
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_128x64,$(PLATFORM_DIR)/lef/$(macro).lef) \
  $(addprefix $(CURDIR)/,$(filter %.lef,$(PARTITION_VIEWS)))
PARTITION_GDS := $(if $(PARTITION_VIEWS),$(PARTITION_BUILD)/final.gds)

# the SRAMs are abstracts with no layout of their own.
$(BUILD)/final.gds: $(BUILD)/final.odb flow/merge_gds.py $(PARTITION_GDS)
	$(PYTHON_EXE) flow/merge_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --def $(BUILD)/final.def \
	  --top $(LEVEL) --allow-empty 'fakeram.*' $(foreach lef,$(LEF_FILES),--lef $(lef)) \
	  $(foreach gds,$(CELL_GDS) $(addprefix $(CURDIR)/,$(PARTITION_GDS)),--gds $(gds)) $@ > $(BUILD)/merge_gds.log 2>&1 \
	  || { tail -5 $(BUILD)/merge_gds.log; exit 1; }

# one session for each corner, since a view made with several corners loaded
# takes the slow corner's clock-to-output
$(BUILD)/$(LEVEL).lef: $(BUILD)/views.sum
	$(call run_layout,views_slow,views,VIEW_CORNER=slow)
	$(call run_layout,views_fast,views,VIEW_CORNER=fast)
	$(call run_layout,views_typical,views,VIEW_CORNER=typical)

ifneq ($(LEVEL),$(PARTITION))
$(PARTITION_VIEWS) $(PARTITION_BUILD)/final.gds: partition-views
.PHONY: partition-views
partition-views:
	$(MAKE) LEVEL=$(PARTITION) finish views
endif

check-floorplan: $(BUILD)/place.odb
	$(call run_check,check_floorplan)

# reads the routed stage as it is, without rebuilding it; a level with an ECO
# stage is read after it
check-route: export ROUTE_STAGE := $(if $(filter $(LEVEL),$(ECO_LEVELS)),final,route)
check-route: export PENDING_NAME := $(or $(PENDING_NAME),$(LEVEL))
check-route: export ROUTE_BASE_DIR := $(ROUTE_BASE_DIR)
check-route:
	$(call run_check,check_route)
.PHONY: check-route

# sign-off's cores, pinned so that a run repeats; a partition's run takes
# about 25 GB at 10. the partition's views come first, since the top's
# synthesis reads them only if they exist when its make starts.
SIGNOFF_CORES ?= 10
# the BIST runs are single-threaded simulations, side by side with each
# other and with the random-start runs
BIST_JOBS ?= 5
SIGNOFF_CONSOLE := build/signoff_console.log
signoff:
	@mkdir -p $(dir $(SIGNOFF_CONSOLE))
	$(MAKE) signoff-steps 2>&1 | tee $(SIGNOFF_CONSOLE); exit $${PIPESTATUS[0]}

.PHONY: signoff-steps
signoff-steps:
	$(MAKE) LEVEL=$(PARTITION) finish views
	for level in $(LEVELS); do $(MAKE) LEVEL=$$level finish || exit 1; done
	status=0; \
	for level in $(LEVELS); do \
	  $(MAKE) LEVEL=$$level check-floorplan check-route || status=1; \
	  signoff run signoff/$$level.toml \
	    -j $(SIGNOFF_CORES) || status=1; \
	  if [ $$level = $(PARTITION) ]; then $(MAKE) check-partition-power || status=1; fi; \
	  $(MAKE) LEVEL=$$level scan-sim scan-timing-negative equivalence || status=1; \
	done; \
	$(MAKE) xcheck checks check-spares-negative power-breakdown lanes-elaborate || status=1; \
	$(MAKE) lanes-sim LANES_SIM=3 || status=1; \
	tests/run_random_start.sh > build/random_start.log 2>&1 & random=$$!; \
	$(MAKE) power-idle > build/power_idle.log 2>&1 & idle=$$!; \
	$(MAKE) -j $(BIST_JOBS) bist-sim || status=1; \
	wait $$random || status=1; \
	wait $$idle || status=1; \
	cat build/random_start.log build/power_idle.log; \
	exit $$status

# a console log made into an excerpt for runs/, with the checkout's and the
# build folder's paths written relative to the repository
EXCERPT_LOG ?= $(SIGNOFF_CONSOLE)
EXCERPT_COMMAND ?= make signoff
EXCERPT_OUT ?= runs/make_signoff_$(shell git rev-parse --short=7 HEAD).txt
# the lines kept: the sign-off command's verdicts and figures, and the results
# and figures of the project's own checks
EXCERPT_KEEP := '^signoff\s[0-9]' '^(PASS|FAIL|N/A)\s' '^figures:' '^SIGNOFF' '^check_[a-z]+(\s[a-z_]+)?:\s' \
  '^(scan-sim|scan-timing-negative|equivalence)\s' '^xcheck\s' '^FIGURE\s' '^bist[\s-]' '^random\sstart' \
  '^(tyr_part|tyr_snd)\s+(slow|fast)\s' '^(slow|fast)\s+[0-9]' '^(level|corner)\s' \
  '^power[-_](idle|breakdown)' '^(check-)?partition-power' '^ERROR:\s' '^[0-9]+( -?[0-9]+)+ FAIL$$'
excerpt:
	@test -n "$(EXCERPT_RUN)" || { echo "excerpt: name the run with EXCERPT_RUN"; exit 1; }
	$(PYTHON_EXE) scripts/console_excerpt.py write $(EXCERPT_LOG) --command '$(EXCERPT_COMMAND)' --run $(EXCERPT_RUN) \
	  -o $(EXCERPT_OUT) $(foreach pattern,$(EXCERPT_KEEP),--keep $(pattern)) $(EXCERPT_OPTIONS)

check-records:
	$(PYTHON_EXE) scripts/console_excerpt.py check $(wildcard runs/*.txt runs/*.csv runs/*.rst)
.PHONY: excerpt check-records

clean:
	rm -rf $(BUILD)

include ci.mk checks.mk verify.mk
include pictures.mk

# supply feed points of the top, from its routed straps
bumps: build/tyr_snd/final.def scripts/bump_sources.py
	$(PYTHON_EXE) scripts/bump_sources.py flow/settings/tyr_snd.tcl build/tyr_snd/final.def signoff/tyr_snd.bumps.toml
.PHONY: bumps
include handoff.mk
include eco.mk
include power.mk
