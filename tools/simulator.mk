# Testbench runs in the simulator, outside the sign-off command.

SIM_DIR ?= build/sim
SEED ?= 1
SIM_FILES = $(SIM_DIR)/bench.f
SIM_OPTIONS = -f $(SIM_FILES) --top tyr_tb --timescale 1ns/1ps --seed $(SEED)

$(SIM_FILES): rtl/*.sv tb/*.sv tb/models/*.sv tb/cells/*.sv
	mkdir -p $(SIM_DIR)
	ls rtl/tyr_pkg.sv > $@
	ls rtl/*.sv | grep -v tyr_pkg.sv >> $@
	ls tb/models/*.sv tb/cells/*.sv >> $@
	ls tb/tyr_ref_pkg.sv tb/tyr_tb_if.sv tb/tyr_bench_pkg.sv tb/tyr_tb.sv >> $@

# reset run from a random start state of the design
bench-random-start: $(SIM_FILES)
	poppy sim $(SIM_OPTIONS) --two-state=random:$(SEED) --two-state-module tyr_snd +test=resets +seed=$(SEED) \
	  > $(SIM_DIR)/random_start_$(SEED).log 2>&1

# four-state run: the bench fails on an unknown control output once reset has acted
bench-four-state: $(SIM_FILES)
	poppy sim $(SIM_OPTIONS) +test=apb +seed=$(SEED) \
	  > $(SIM_DIR)/four_state_$(SEED).log 2>&1

.PHONY: bench-random-start bench-four-state
