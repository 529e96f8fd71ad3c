# hand-off to chip integration, included by the Makefile. It reads the
# finished builds of both levels and never starts the flow.
HANDOFF_DIR ?= build/handoff
HANDOFF_SOURCE ?= build
HANDOFF_TOP := tyr_snd
HANDOFF_LEVELS := $(PARTITION) $(HANDOFF_TOP)
HANDOFF_WORK := $(HANDOFF_DIR)_work
HANDOFF_LEVEL_DIR = $(HANDOFF_DIR)/$(LEVEL)
HANDOFF_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
# each level's finished build, the top's being its ECO's folder
handoff_build = $(if $(filter build,$(HANDOFF_SOURCE)),$(call level_build,$(1)),$(HANDOFF_SOURCE)/$(1))
handoff_level = $(HANDOFF_MAKE) LEVEL=$(1) BUILD=$(call handoff_build,$(1)) PARTITION_BUILD=$(call handoff_build,$(PARTITION)) $(2)
handoff_spare_tables = $(if $(filter build,$(HANDOFF_SOURCE)),$(foreach level,$(filter $(HANDOFF_LEVELS),$(ECO_LEVEL)), \
  --state $(level)=$(ECO_SPARE_TABLE)))
HANDOFF_VIEWS = $(if $(filter $(LEVEL),$(PARTITION)),0,1)
HANDOFF_FLOW_VIEWS = $(if $(filter $(LEVEL),$(PARTITION)),$(BUILD)/$(LEVEL).lef $(foreach corner,$(CORNERS),$(BUILD)/$(LEVEL)_$(corner).lib))

.PHONY: handoff handoff-level handoff-excerpts check-handoff check-handoff-timing check-abstract-fit \
  check-abstract-fit-level

handoff:
	@start=$$(date +%s); \
	$(foreach level,$(HANDOFF_LEVELS),$(call handoff_level,$(level),handoff-level) || exit 1;) \
	$(PYTHON_EXE) scripts/chain_map.py --partition $(PARTITION)=$(HANDOFF_WORK)/chains_$(PARTITION).tsv \
	  --top $(HANDOFF_TOP)=$(HANDOFF_WORK)/chains_$(HANDOFF_TOP).tsv --dir $(HANDOFF_DIR) \
	  --excerpt $(HANDOFF_WORK)/chain_map_excerpt.txt || exit 1; \
	$(PYTHON_EXE) scripts/bist_map.py --partition $(PARTITION)=$(HANDOFF_WORK)/bist_$(PARTITION).tsv \
	  --top $(HANDOFF_TOP)=$(HANDOFF_WORK)/bist_$(HANDOFF_TOP).tsv --out $(HANDOFF_DIR)/bist_map.tsv \
	  --excerpt $(HANDOFF_WORK)/bist_map_excerpt.txt || exit 1; \
	$(PYTHON_EXE) scripts/check_spares.py map $(foreach level,$(HANDOFF_LEVELS),--def $(level)=$(call handoff_build,$(level))/final.def) \
	  $(handoff_spare_tables) $(addprefix --lef ,$(CHECK_LEFS)) --out $(HANDOFF_DIR)/spare_map.tsv || exit 1; \
	( cd $(HANDOFF_DIR) && sha256sum bist_map.tsv spare_map.tsv $(addsuffix /*,$(HANDOFF_LEVELS)) > SHA256SUMS ) || exit 1; \
	echo "handoff: $(HANDOFF_DIR) written in $$(( $$(date +%s) - start )) s"

# one level: layout, netlist, views, parasitics, the constraints of each mode
# and the traces of its chains and memories. the partition's views come from
# its own flow; the top's are written here, one session a corner.
handoff-level: export HANDOFF_OUT := $(abspath $(HANDOFF_LEVEL_DIR))
handoff-level: export HANDOFF_TRACE := $(abspath $(HANDOFF_WORK))
handoff-level:
	@for file in $(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.gds $(PARTITION_VIEWS) $(HANDOFF_FLOW_VIEWS); do \
	  test -f $$file || { echo "handoff: $$file is missing"; exit 1; }; done
	rm -rf $(HANDOFF_LEVEL_DIR)
	mkdir -p $(HANDOFF_LEVEL_DIR) $(HANDOFF_WORK)
	cp $(BUILD)/final.gds $(HANDOFF_LEVEL_DIR)/$(LEVEL).gds
	cp $(BUILD)/final.v $(HANDOFF_LEVEL_DIR)/$(LEVEL).v
	$(if $(HANDOFF_FLOW_VIEWS),cp $(HANDOFF_FLOW_VIEWS) $(HANDOFF_LEVEL_DIR)/)
	$(call run_layout,handoff_slow,handoff,HANDOFF_STEP=corner HANDOFF_CORNER=slow HANDOFF_VIEWS=$(HANDOFF_VIEWS))
	$(if $(filter 1,$(HANDOFF_VIEWS)),$(PYTHON_EXE) scripts/abstract_outline.py --lef $(HANDOFF_WORK)/$(LEVEL)_box.lef \
	  --def $(BUILD)/final.def --out $(HANDOFF_LEVEL_DIR)/$(LEVEL).lef && rm $(HANDOFF_WORK)/$(LEVEL)_box.lef)
	$(call run_layout,handoff_typical,handoff,HANDOFF_STEP=corner HANDOFF_CORNER=typical HANDOFF_VIEWS=$(HANDOFF_VIEWS))
	$(call run_layout,handoff_fast,handoff,HANDOFF_STEP=corner HANDOFF_CORNER=fast HANDOFF_VIEWS=$(HANDOFF_VIEWS))
	$(call run_layout,handoff_func,handoff,HANDOFF_STEP=sdc HANDOFF_MODE=func)
	$(call run_layout,handoff_shift,handoff,HANDOFF_STEP=sdc HANDOFF_MODE=shift)
	$(call run_layout,handoff_capture,handoff,HANDOFF_STEP=sdc HANDOFF_MODE=capture)
	$(call run_layout,handoff_bist,handoff,HANDOFF_STEP=sdc HANDOFF_MODE=bist)
	$(call run_check,chain_map)
	$(call run_check,bist_map)

# the committed excerpts of both maps, from the last hand-off
handoff-excerpts:
	cp $(HANDOFF_WORK)/chain_map_excerpt.txt $(HANDOFF_WORK)/bist_map_excerpt.txt runs/

# outlines, pins and ports of every level against its layout and netlist,
# the top's outline against its die, each level's slow view against its
# routed database, the spare map against the netlists, and the top's
# abstract beside a block in its notch
check-handoff:
	@$(foreach level,$(HANDOFF_LEVELS),test -d $(HANDOFF_DIR)/$(level) \
	  || { echo "check-handoff: no hand-off of $(level) in $(HANDOFF_DIR)"; exit 1; }; \
	  $(call handoff_level,$(level),check-handoff-timing) || exit 1;)
	$(PYTHON_EXE) scripts/check_handoff.py --dir $(HANDOFF_DIR) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --die $(HANDOFF_TOP)=$(call handoff_build,$(HANDOFF_TOP))/final.def $(addprefix --cell-lef ,$(CHECK_LEFS)) \
	  $(foreach level,$(HANDOFF_LEVELS),--level $(level) --timing $(level)=$(HANDOFF_WORK)/timing_$(level).json)
	@$(HANDOFF_MAKE) check-abstract-fit

check-handoff-timing: export HANDOFF_OUT := $(abspath $(HANDOFF_LEVEL_DIR))
check-handoff-timing: export HANDOFF_TIMING := $(abspath $(HANDOFF_WORK))/timing_$(LEVEL).json
check-handoff-timing:
	mkdir -p $(HANDOFF_WORK)
	rm -f $(HANDOFF_TIMING)
	$(call run_check,check_handoff_timing)

# the top's abstract as the chip reads it, with a stand-in block in the notch.
# ABSTRACT_FIT_SHIFT moves the stand-in (x y in um) and ABSTRACT_FIT_LEF
# takes another abstract of the top.
ABSTRACT_FIT_LEF ?= $(HANDOFF_DIR)/$(HANDOFF_TOP)/$(HANDOFF_TOP).lef
ABSTRACT_FIT_SHIFT ?= 0 0

check-abstract-fit:
	@$(call handoff_level,$(HANDOFF_TOP),check-abstract-fit-level)

check-abstract-fit-level: export FIT_TOP_LEF := $(abspath $(ABSTRACT_FIT_LEF))
check-abstract-fit-level: export FIT_PARTITION_LEF := $(abspath $(HANDOFF_DIR)/$(PARTITION)/$(PARTITION).lef)
check-abstract-fit-level: export FIT_DEF := $(abspath $(BUILD)/final.def)
check-abstract-fit-level: export FIT_SHIFT := $(ABSTRACT_FIT_SHIFT)
check-abstract-fit-level: export FIT_DIR := $(abspath $(HANDOFF_WORK))
check-abstract-fit-level:
	mkdir -p $(HANDOFF_WORK)
	$(call run_check,check_abstract_fit)
