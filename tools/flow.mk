SYNTHESIS := gatesyn
LAYOUT := laypnr
THREADS := 4
SYNTH_SCRIPT := tools/synth.tcl
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# changes of tool version are part of every stage's sum.
TOOL_VERSIONS := $(shell $(SYNTHESIS) --version 2>/dev/null | head -1; $(LAYOUT) -version 2>/dev/null | head -1)

STAGE_ENV = LEVEL=$(LEVEL) BUILD_DIR=$(CURDIR)/$(BUILD) FLOW_DIR=$(CURDIR)/flow \
  PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(CURDIR)/$(SDC) RTL_DIR=$(CURDIR)/$(RTL_SOURCES) $(PARTITION_ENV)

# synthesis: level, constraints, build folder and the partition as a black box
define run_synthesis
	$(STAGE_ENV) /usr/bin/time -v -o $(BUILD)/synth.time \
	  $(SYNTHESIS) $(SYNTH_SCRIPT) $(LEVEL) $(SDC) $(BUILD) $(SYNTH_OPTIONS) > $(BUILD)/synth.log 2>&1 \
	  || { tail -20 $(BUILD)/synth.log; exit 1; }
	$(call check_synth_log,$(BUILD)/synth.log)
endef

# an input of a module or cell that is left open is tied by synthesis, while
# the RTL simulation sees it unknown: such a log fails the stage
define check_synth_log
	test -s $(1) || { echo "synthesis log check: $(1) is missing or empty"; exit 1; }; \
	if grep -q 'WIR-004' $(1); then \
	  grep 'WIR-004' $(1); echo "synthesis log check: $(1) names inputs left open"; exit 1; \
	fi
endef

# one layout stage: the name of its log, its script and any further variables
define run_layout
	$(STAGE_ENV) $(3) /usr/bin/time -v -o $(BUILD)/$(1).time \
	  $(LAYOUT) -threads $(THREADS) -no_splash -exit flow/$(2).tcl > $(BUILD)/$(1).log 2>&1 \
	  || { tail -20 $(BUILD)/$(1).log; exit 1; }
endef

# a check of the project's own on a saved stage
define run_check
	$(STAGE_ENV) $(LAYOUT) -threads $(THREADS) -no_splash -exit scripts/$(1).tcl 2>&1 | tee $(BUILD)/$(1).log | grep -v '^\[' ; \
	  exit $${PIPESTATUS[0]}
endef

# a metal-only change's cones, built again from the spare cells named after
# the cone's source and result files
CONE_SYNTH_SCRIPT := tools/eco_cone.tcl
CONE_SYNTHESIS = $(SYNTHESIS) $(CURDIR)/$(CONE_SYNTH_SCRIPT)

# elaboration alone by the synthesis front end: RTL folder, top, log. Any
# warning fails as an error does, but SV-265, which the TAP's test-mode path
# gives at every lane count and in the signed-off synthesis too.
ELABORATE_SCRIPT := tools/elaborate.tcl
ELABORATE_ALLOWED := SV-265
define run_elaboration
	( RTL_DIR=$(1) PLATFORM_DIR=$(PLATFORM_DIR) $(SYNTHESIS) $(ELABORATE_SCRIPT) $(2) > $(3) 2>&1 || exit 1; \
	  ! grep -E '^(Warning|ERROR)' $(3) | grep -v -F $(foreach code,$(ELABORATE_ALLOWED),-e '[$(code)]') | grep . \
	  && grep -qx 'elaborated $(2)' $(3) )
endef
