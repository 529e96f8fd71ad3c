# metal-only ECOs of the top, ECO=NAME for eco/NAME.patch
ECO ?=
ECO_LEVEL := tyr_snd
ECO_BASE := build/$(ECO_LEVEL)
ECO_BUILD := build/eco_$(ECO)
ECO_PATCH := eco/$(ECO).patch
ECO_RTL := $(ECO_BUILD)/rtl
ECO_SDC := constraints/$(ECO_LEVEL).sdc
ECO_SOURCES := $(sort $(wildcard rtl/*.sv))

# the partition's views as for the top. They and the base are only read:
# no rule here may rebuild them, so they are summed but are no prerequisites.
ECO_PARTITION_VIEWS := $(PARTITION_BUILD)/$(PARTITION).lef \
  $(foreach corner,$(CORNERS),$(PARTITION_BUILD)/$(PARTITION)_$(corner).lib)
ECO_PARTITION_ENV := PARTITION_LEF=$(CURDIR)/$(PARTITION_BUILD)/$(PARTITION).lef \
  PARTITION_GDS=$(CURDIR)/$(PARTITION_BUILD)/final.gds \
  $(foreach corner,$(CORNERS),PARTITION_LIB_$(shell echo $(corner) | tr a-z A-Z)=$(CURDIR)/$(PARTITION_BUILD)/$(PARTITION)_$(corner).lib)
ECO_SYNTH_OPTIONS := -blackbox $(PARTITION) -box_lib $(PARTITION_BUILD)/$(PARTITION)_slow.lib -stages $(ECO_BUILD)/synth_stages

eco_synth_prerequisites := $(ECO_SOURCES) $(ECO_PATCH) designs/$(ECO_LEVEL).json $(ECO_SDC) \
  flow/settings/$(ECO_LEVEL).tcl $(SYNTH_SCRIPT)
eco_synth_inputs := $(eco_synth_prerequisites) $(PARTITION_BUILD)/$(PARTITION)_slow.lib
eco_layout_prerequisites := $(ECO_BUILD)/synth.v flow/common.tcl flow/settings/$(ECO_LEVEL).tcl $(ECO_SDC) \
  flow/metal_eco.tcl scripts/eco_patch.py
eco_layout_inputs := $(eco_layout_prerequisites) $(ECO_BASE)/final.odb $(ECO_PARTITION_VIEWS) \
  $(PARTITION_BUILD)/final.gds

.PHONY: eco-synth eco eco-named
eco-synth: eco-named $(ECO_BUILD)/synth.v
eco: eco-named $(ECO_BUILD)/final.gds
eco-named:
	@test -n "$(ECO)" || { echo "eco: name the change, ECO=NAME for eco/NAME.patch"; exit 1; }

# sums as the stages' own: a step runs again when an input's content changes
define eco_sum_rule
$(ECO_BUILD)/$(1).sum: $$(eco_$(1)_prerequisites) FORCE
	@mkdir -p $(ECO_BUILD)
	@{ echo "$$(TOOL_VERSIONS) $$(PLATFORM_DIR)"; sha256sum $$(eco_$(1)_inputs); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call eco_sum_rule,synth))
$(eval $(call eco_sum_rule,layout))

# the design's description with the copy's sources, for sign-off's RTL check
define ECO_DESIGN
import json, sys
design = json.load(open(sys.argv[1]))
design["files"] = [sys.argv[3] + name[len(sys.argv[2]):] if name.startswith(sys.argv[2]) else name
                   for name in design["files"]]
print(json.dumps(design, indent=2))
endef
export ECO_DESIGN

# the synthesis reads every source of the folder that it is given, so the
# copy's folder is put last on the command line, where it wins
$(ECO_BUILD)/synth.v: LEVEL := $(ECO_LEVEL)
$(ECO_BUILD)/synth.v: BUILD := $(ECO_BUILD)
$(ECO_BUILD)/synth.v: SDC := $(ECO_SDC)
$(ECO_BUILD)/synth.v: SYNTH_OPTIONS := $(ECO_SYNTH_OPTIONS)
$(ECO_BUILD)/synth.v: PARTITION_ENV := $(ECO_PARTITION_ENV)
$(ECO_BUILD)/synth.v: STAGE_ENV += RTL_DIR=$(CURDIR)/$(ECO_RTL)
$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.sum
	test -f $(ECO_PATCH) || { echo "eco: no patch $(ECO_PATCH)"; exit 1; }
	rm -rf $(ECO_RTL)
	mkdir -p $(ECO_RTL)
	cp $(ECO_SOURCES) $(ECO_RTL)/
	patch --batch --forward --no-backup-if-mismatch --reject-file=- -p1 -d $(ECO_BUILD) < $(ECO_PATCH)
	$(PYTHON_EXE) -c "$$ECO_DESIGN" designs/$(ECO_LEVEL).json rtl/ $(ECO_RTL)/ > $(ECO_BUILD)/$(ECO_LEVEL).json
	$(run_synthesis)

$(ECO_BUILD)/final.odb: LEVEL := $(ECO_LEVEL)
$(ECO_BUILD)/final.odb: BUILD := $(ECO_BUILD)
$(ECO_BUILD)/final.odb: SDC := $(ECO_SDC)
$(ECO_BUILD)/final.odb: PARTITION_ENV := $(ECO_PARTITION_ENV)
$(ECO_BUILD)/final.odb: $(ECO_BUILD)/layout.sum
	$(call run_layout,metal_eco,metal_eco,ECO_BASE_DIR=$(CURDIR)/$(ECO_BASE) ECO_NAME=$(ECO))

ECO_LEF_FILES := $(filter-out $(CURDIR)/$(PARTITION_BUILD)/%,$(LEF_FILES)) $(CURDIR)/$(PARTITION_BUILD)/$(PARTITION).lef
ECO_GDS_FILES := $(CELL_GDS) $(CURDIR)/$(PARTITION_BUILD)/final.gds

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --def $(ECO_BUILD)/final.def \
	  --top $(ECO_LEVEL) --allow-empty 'fakeram.*' $(foreach lef,$(ECO_LEF_FILES),--lef $(lef)) \
	  $(foreach gds,$(ECO_GDS_FILES),--gds $(gds)) $@ > $(ECO_BUILD)/merge_gds.log 2>&1 \
	  || { tail -5 $(ECO_BUILD)/merge_gds.log; exit 1; }
