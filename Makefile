LEVEL ?= tyr_part
LEVELS := tyr_part tyr_snd
PARTITION := tyr_part
PARTITION_BUILD ?= build/$(PARTITION)
CORNERS := slow fast typical
PYTHON_EXE ?= python3

BUILD ?= build/$(LEVEL)
SDC := constraints/$(LEVEL).sdc

# The release's top is its base layout, built from the base's sources, with a
# metal-only change on top. The base's sources are the RTL with the change
# taken back out, checked against their recorded sums.
ECO ?= ltf_rule
ECO_LEVEL := tyr_snd
ECO_BUILD := build/eco_$(ECO)
ECO_PATCH := eco/$(ECO).patch
BASE_RTL_DIR := build/base_rtl
BASE_RTL_SUMS := eco/base_rtl.sha256
BASE_LAYOUT_SUMS := eco/base_layout.sha256

# a level's final build and its sign-off run
final_build = $(if $(filter $(1),$(ECO_LEVEL)),$(ECO_BUILD),build/$(1))
signoff_name = $(if $(filter $(1),$(ECO_LEVEL)),$(1)_eco,$(1))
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
RTL := $(patsubst rtl/%,$(BASE_RTL_DIR)/%,$(sort $(shell $(PYTHON_EXE) -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' designs/$(LEVEL).json)))
RTL_SOURCES := $(BASE_RTL_DIR)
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
finish_inputs := $(BUILD)/route.odb $(COMMON) flow/$(FINISH_SCRIPT).tcl $(TRUNK_SCRIPTS) \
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

$(BUILD)/synth.sum: base-rtl

$(BUILD)/synth.v: $(BUILD)/synth.sum
	$(run_synthesis)

# files are rewritten only where their content changes
.PHONY: base-rtl check-base
$(BASE_RTL_DIR)/%.sv: base-rtl ;
base-rtl:
	@rm -rf $(BASE_RTL_DIR).new
	@mkdir -p $(BASE_RTL_DIR).new/rtl $(BASE_RTL_DIR)
	@cp rtl/*.sv $(BASE_RTL_DIR).new/rtl/
	@patch --reverse --batch --quiet --no-backup-if-mismatch --reject-file=- -p1 -d $(BASE_RTL_DIR).new < $(ECO_PATCH) \
	  || { echo "base-rtl: $(ECO_PATCH) does not come out of rtl/"; exit 1; }
	@cd $(BASE_RTL_DIR).new/rtl && sha256sum --check --quiet --strict $(CURDIR)/$(BASE_RTL_SUMS) \
	  || { echo "base-rtl: the base's sources differ from $(BASE_RTL_SUMS)"; exit 1; }
	@test "$$(ls $(BASE_RTL_DIR).new/rtl)" = "$$(awk '{print $$2}' $(BASE_RTL_SUMS) | sort)" \
	  || { echo "base-rtl: the base's files are not those of $(BASE_RTL_SUMS)"; exit 1; }
	@for file in $(BASE_RTL_DIR).new/rtl/*.sv; do \
	  cmp -s $$file $(BASE_RTL_DIR)/$$(basename $$file) || cp $$file $(BASE_RTL_DIR)/; done
	@rm -rf $(BASE_RTL_DIR).new

# the rebuilt base layouts against the release that taped out their base layers
base_check = ( cd $(1) && sha256sum --check --strict $(CURDIR)/$(BASE_LAYOUT_SUMS) ) \
  && echo "check-base: PASS, both final DEFs equal the base release's" \
  || { echo "check-base: FAIL, a final DEF differs from $(BASE_LAYOUT_SUMS)"; exit 1; }
check-base:
	@$(call base_check,.)

# the same check on a copy whose top has its first row moved by a site must fail
BASE_NEGATIVE_DIR := build/verify/base_negative
check-base-negative:
	@rm -rf $(BASE_NEGATIVE_DIR); mkdir -p $(BASE_NEGATIVE_DIR)/build/tyr_part $(BASE_NEGATIVE_DIR)/build/tyr_snd
	@cp build/tyr_part/final.def $(BASE_NEGATIVE_DIR)/build/tyr_part/
	@awk '!done && /^ROW / { $$4 = $$4 + 54; done = 1 } { print }' build/tyr_snd/final.def > $(BASE_NEGATIVE_DIR)/build/tyr_snd/final.def
	@( $(call base_check,$(BASE_NEGATIVE_DIR)) ) > $(BASE_NEGATIVE_DIR)/check.log 2>&1; \
	status=$$?; cat $(BASE_NEGATIVE_DIR)/check.log; \
	grep -q '^check-base: FAIL' $(BASE_NEGATIVE_DIR)/check.log || { echo "check-base-negative: no failure"; exit 1; }; \
	[ $$status -ne 0 ] || { echo "check-base-negative: the check passed"; exit 1; }; \
	echo "check-base-negative: PASS, the check fails on a moved row"
.PHONY: check-base-negative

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
	$(MAKE) check-base check-base-negative
	$(MAKE) eco
	status=0; \
	for level in $(LEVELS); do \
	  $(MAKE) LEVEL=$$level check-floorplan || status=1; \
	  signoff run signoff/$$([ $$level = $(ECO_LEVEL) ] && echo $(call signoff_name,$(ECO_LEVEL)) || echo $$level).toml \
	    -j $(SIGNOFF_CORES) || status=1; \
	  $(MAKE) LEVEL=$$level scan-sim scan-timing-negative equivalence || status=1; \
	done; \
	$(MAKE) xcheck checks check-spares-negative || status=1; \
	tests/run_random_start.sh > build/random_start.log 2>&1 & random=$$!; \
	$(MAKE) -j $(BIST_JOBS) bist-sim || status=1; \
	wait $$random || status=1; \
	cat build/random_start.log; \
	exit $$status

# a console log made into an excerpt for runs/, with the checkout's and the
# build folder's paths written relative to the repository
EXCERPT_LOG ?= $(SIGNOFF_CONSOLE)
EXCERPT_COMMAND ?= make signoff
EXCERPT_OUT ?= runs/make_signoff_$(shell git rev-parse --short=7 HEAD).txt
# the lines kept: the sign-off command's verdicts and figures, and the results
# and figures of the project's own checks
EXCERPT_KEEP := '^check-base(-negative)?:\s' '^signoff\s[0-9]' '^(PASS|FAIL|N/A)\s' '^figures:' '^SIGNOFF' '^check_[a-z]+(\s[a-z_]+)?:\s' \
  '^(scan-sim|scan-timing-negative|equivalence)\s' '^xcheck\s' '^FIGURE\s' '^bist[\s-]' '^random\sstart' \
  '^(tyr_part|tyr_snd)\s+(slow|fast)\s' '^(slow|fast)\s+[0-9]' '^(level|corner)\s'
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
	$(PYTHON_EXE) scripts/bump_sources.py build/tyr_snd/final.def signoff/tyr_snd.bumps.toml
.PHONY: bumps
include handoff.mk
include eco.mk
