# idle power. The dump holds the netlists' nets and ports alone, and laypnr's
# read_vcd -nets gives each net's signal to every pin on the net.
POWER_VCD_OPTIONS := -nets

# one power session of scripts/power_idle.tcl: its variables, log
define power_session
	$(1) $(LAYOUT) -threads $(THREADS) -no_splash -exit scripts/power_idle.tcl > $(2) 2>&1 \
	  || { tail -5 $(2); exit 1; }
endef
