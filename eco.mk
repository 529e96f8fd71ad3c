# metal-only change of the top. rtl/ holds the base's sources and
# eco/$(ECO).patch the change, which make applies to a copy of rtl/; the
# stage finds the change from the two netlists and wires it from the base's
# spares.
ECO_BASE := build/$(ECO_LEVEL)
ECO_SDC := constraints/$(ECO_LEVEL).sdc
ECO_SOURCES := $(sort $(shell $(PYTHON_EXE) -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' designs/$(ECO_LEVEL).json))

# the partition's views as for the top. They and the base are only read:
# no rule here may rebuild them, so they are summed but are no prerequisites.
ECO_PARTITION_VIEWS := $(PARTITION_BUILD)/$(PARTITION).lef \
  $(foreach corner,$(CORNERS),$(PARTITION_BUILD)/$(PARTITION)_$(corner).lib)
ECO_PARTITION_ENV := PARTITION_LEF=$(CURDIR)/$(PARTITION_BUILD)/$(PARTITION).lef \
  PARTITION_GDS=$(CURDIR)/$(PARTITION_BUILD)/final.gds \
  $(foreach corner,$(CORNERS),PARTITION_LIB_$(shell echo $(corner) | tr a-z A-Z)=$(CURDIR)/$(PARTITION_BUILD)/$(PARTITION)_$(corner).lib)
ECO_BOX_OPTIONS := -blackbox $(PARTITION) -box_lib $(PARTITION_BUILD)/$(PARTITION)_slow.lib
ECO_CHOICES := $(ECO_BUILD)/base/choices.txt
ECO_SYNTH_OPTIONS := $(ECO_BOX_OPTIONS) -stages $(ECO_BUILD)/synth_stages -like $(ECO_CHOICES)
ECO_BASE_SYNTH_OPTIONS := $(ECO_BOX_OPTIONS) -stages $(ECO_BUILD)/base/synth_stages -choices $(ECO_CHOICES)

eco_choices_prerequisites := $(ECO_SOURCES) designs/$(ECO_LEVEL).json $(ECO_SDC) \
  flow/settings/$(ECO_LEVEL).tcl $(SYNTH_SCRIPT)
eco_choices_inputs := $(eco_choices_prerequisites) $(PARTITION_BUILD)/$(PARTITION)_slow.lib
# the copy follows from rtl/ and the patch, so these stand for it
eco_synth_prerequisites := $(ECO_SOURCES) $(ECO_PATCH) designs/$(ECO_LEVEL).json $(ECO_SDC) flow/settings/$(ECO_LEVEL).tcl \
  $(SYNTH_SCRIPT) $(ECO_BUILD)/base/synth.v
eco_synth_inputs := $(eco_synth_prerequisites) $(PARTITION_BUILD)/$(PARTITION)_slow.lib $(ECO_CHOICES)
eco_layout_prerequisites := $(ECO_BUILD)/synth.v flow/common.tcl flow/settings/$(ECO_LEVEL).tcl $(ECO_SDC) \
  flow/metal_eco.tcl scripts/eco_patch.py $(CONE_SYNTH_SCRIPT) signoff/pending
eco_layout_inputs := $(eco_layout_prerequisites) $(ECO_BASE)/final.odb $(ECO_PARTITION_VIEWS) \
  $(PARTITION_BUILD)/final.gds

.PHONY: eco-synth eco eco-rtl
ifeq ($(ECO),)
eco eco-synth eco-rtl:
	@echo "eco: no change named; make eco ECO=NAME applies eco/NAME.patch"; exit 1
else
eco-synth: $(ECO_BUILD)/synth.v
eco: $(ECO_BUILD)/final.gds

eco/%.patch:
	@echo "eco: no patch eco/$*.patch"; exit 1

# the change's sources: rtl/ with the patch applied forward. Files are
# rewritten only where their content changes.
eco-rtl: $(ECO_PATCH)
	@rm -rf $(ECO_RTL_DIR).new
	@mkdir -p $(ECO_RTL_DIR).new/rtl $(ECO_RTL_DIR)
	@cp rtl/*.sv $(ECO_RTL_DIR).new/rtl/
	@patch --forward --batch --quiet --no-backup-if-mismatch --reject-file=- -p1 -d $(ECO_RTL_DIR).new < $(ECO_PATCH) \
	  || { echo "eco-rtl: $(ECO_PATCH) does not apply to rtl/"; rm -rf $(ECO_RTL_DIR).new; exit 1; }
	@for file in $(ECO_RTL_DIR).new/rtl/*.sv; do \
	  cmp -s $$file $(ECO_RTL_DIR)/$$(basename $$file) || cp $$file $(ECO_RTL_DIR)/; done
	@for file in $(ECO_RTL_DIR)/*.sv; do \
	  test -f $(ECO_RTL_DIR).new/rtl/$$(basename $$file) || rm $$file; done
	@rm -rf $(ECO_RTL_DIR).new
endif

# sums as the stages' own: a step runs again when an input's content changes
define eco_sum_rule
$(ECO_BUILD)/$(1).sum: $$(eco_$(1)_prerequisites) FORCE
	@mkdir -p $(ECO_BUILD)
	@{ echo "$$(TOOL_VERSIONS) $$(PLATFORM_DIR)"; sha256sum $$(eco_$(1)_inputs); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call eco_sum_rule,choices))
$(eval $(call eco_sum_rule,synth))
$(eval $(call eco_sum_rule,layout))
$(ECO_BUILD)/synth.sum: eco-rtl

# the base's synthesis again, which writes the choices that the change's
# synthesis follows, so that the two netlists differ where the RTL does. Its
# netlist must be the base's own.
$(ECO_BUILD)/base/synth.v: LEVEL := $(ECO_LEVEL)
$(ECO_BUILD)/base/synth.v: BUILD := $(ECO_BUILD)/base
$(ECO_BUILD)/base/synth.v: SDC := $(ECO_SDC)
$(ECO_BUILD)/base/synth.v: RTL_SOURCES := rtl
$(ECO_BUILD)/base/synth.v: SYNTH_OPTIONS := $(ECO_BASE_SYNTH_OPTIONS)
$(ECO_BUILD)/base/synth.v: PARTITION_ENV := $(ECO_PARTITION_ENV)
$(ECO_BUILD)/base/synth.v: $(ECO_BUILD)/choices.sum
	mkdir -p $(ECO_BUILD)/base
	$(run_synthesis)
	cmp -s $@ $(ECO_BASE)/synth.v || { echo "eco: the base's synthesis no longer gives the base's netlist"; rm $@; exit 1; }

# the change's sources, synthesized as the base was
$(ECO_BUILD)/synth.v: LEVEL := $(ECO_LEVEL)
$(ECO_BUILD)/synth.v: BUILD := $(ECO_BUILD)
$(ECO_BUILD)/synth.v: SDC := $(ECO_SDC)
$(ECO_BUILD)/synth.v: RTL_SOURCES := $(ECO_RTL_DIR)
$(ECO_BUILD)/synth.v: SYNTH_OPTIONS := $(ECO_SYNTH_OPTIONS)
$(ECO_BUILD)/synth.v: PARTITION_ENV := $(ECO_PARTITION_ENV)
$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.sum
	$(run_synthesis)

$(ECO_BUILD)/final.odb: LEVEL := $(ECO_LEVEL)
$(ECO_BUILD)/final.odb: BUILD := $(ECO_BUILD)
$(ECO_BUILD)/final.odb: SDC := $(ECO_SDC)
$(ECO_BUILD)/final.odb: PARTITION_ENV := $(ECO_PARTITION_ENV)
# a miss of the change's margins stops the stage unless the pending list
# holds the stage's margins as open
ECO_SLACK_OPEN = $(if $(shell grep -s '^tyr_eco_margins ' signoff/pending),1,0)

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/layout.sum
	$(call run_layout,metal_eco,metal_eco,ECO_BASE_DIR=$(CURDIR)/$(ECO_BASE) ECO_NAME=$(ECO) \
	  ECO_CONE_SYNTHESIS="$(CONE_SYNTHESIS)" ECO_SLACK_OPEN=$(ECO_SLACK_OPEN))

ECO_LEF_FILES := $(filter-out $(CURDIR)/$(PARTITION_BUILD)/%,$(LEF_FILES)) $(CURDIR)/$(PARTITION_BUILD)/$(PARTITION).lef
ECO_GDS_FILES := $(CELL_GDS) $(CURDIR)/$(PARTITION_BUILD)/final.gds

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --def $(ECO_BUILD)/final.def \
	  --top $(ECO_LEVEL) --allow-empty 'fakeram.*' $(foreach lef,$(ECO_LEF_FILES),--lef $(lef)) \
	  $(foreach gds,$(ECO_GDS_FILES),--gds $(gds)) $@ > $(ECO_BUILD)/merge_gds.log 2>&1 \
	  || { tail -5 $(ECO_BUILD)/merge_gds.log; exit 1; }
