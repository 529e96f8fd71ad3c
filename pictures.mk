# layout pictures of both levels, included by the Makefile: the placement by
# hierarchy, and the partition's routing congestion. The inputs can be set
# on the command line, for instance to copies of earlier layouts.
PICTURE_DIR ?= runs
PICTURE_WORK ?= build/pictures
PICTURE_DEF_tyr_part ?= build/tyr_part/final.def
PICTURE_DEF_tyr_snd ?= $(call final_build,tyr_snd)/final.def
PICTURE_DATABASE_tyr_part ?= build/tyr_part/final.odb
PICTURE_ABSTRACT ?= build/tyr_part/tyr_part.lef
PICTURE_WIDTH ?= 560

include tools/picture.mk

PICTURE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_128x64,$(PLATFORM_DIR)/lef/$(macro).lef) \
  $(PICTURE_ABSTRACT)

# KLayout's Qt binding draws the text, so the pictures run in KLayout itself
draw_picture = QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -rd 'lef_paths=$(PICTURE_LEFS)' \
  -rd width=$(PICTURE_WIDTH) -rd partition=$(PARTITION) $(1) -r scripts/layout_pictures.py

pictures: $(foreach level,$(LEVELS),$(PICTURE_DIR)/$(level)_placement.png) \
  $(PICTURE_DIR)/$(PARTITION)_congestion.png
.PHONY: pictures
.PRECIOUS: $(PICTURE_WORK)/%.gcells

$(PICTURE_DIR)/%_placement.png: FORCE
	@mkdir -p $(PICTURE_DIR)
	$(call draw_picture,-rd mode=placement -rd def_path=$(PICTURE_DEF_$*) -rd picture=$@)

$(PICTURE_WORK)/%.gcells: FORCE
	@mkdir -p $(PICTURE_WORK)
	$(call run_congestion_map,$*,$(PICTURE_DATABASE_$*),$@)

$(PICTURE_DIR)/%_congestion.png: $(PICTURE_WORK)/%.gcells
	@mkdir -p $(PICTURE_DIR)
	$(call draw_picture,-rd mode=congestion -rd def_path=$(PICTURE_DEF_$*) -rd gcells=$< -rd picture=$@)
