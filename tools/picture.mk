# global route of a routed database for the congestion picture: level,
# database and gcell table, with the log beside the table
define run_congestion_map
	LEVEL=$(1) FLOW_DIR=$(CURDIR)/flow DATABASE=$(2) GCELLS=$(3) \
	  $(LAYOUT) -threads $(THREADS) -no_splash -exit scripts/congestion_map.tcl > $(3).log 2>&1 \
	  || { tail -20 $(3).log; exit 1; }
	@grep '^congestion_map:' $(3).log
endef
