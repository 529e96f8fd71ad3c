# continuous integration, included by the Makefile

CI_LEVELS := tyr_part tyr_snd
CI_OUT := build/ci
CI_CORES := 8

# stage that each level's flow must reach in CI: routing, and at the top the
# ECO stage, which the finishing runs
CI_STAGE_tyr_part ?= route
CI_STAGE_tyr_snd ?= finish

CI_STEPS := ci-signoff ci-model $(addprefix ci-flow-,$(CI_LEVELS)) \
  $(addprefix ci-route-,$(CI_LEVELS)) $(addprefix ci-early-,$(CI_LEVELS)) $(addprefix ci-floorplan-,$(CI_LEVELS)) \
  $(addprefix ci-equivalence-,$(CI_LEVELS))

.PHONY: ci ci-signoff ci-model ci-flow-% ci-route-% ci-early-% ci-floorplan-% ci-equivalence-%

# every step runs, so that one failure does not hide the next
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); echo "ci: $$step failed"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# sources, bench and lock
ci-signoff:
	@status=0; \
	for level in $(CI_LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(CI_OUT)/$$level.sources || status=1; \
	done; \
	exit $$status

ci-model:
	python3 tests/test_model.py

# the flow at full size, as far as the level goes so far
ci-flow-%:
	$(MAKE) LEVEL=$* $(CI_STAGE_$*)

# constraints before routing, on the placed layout or else the netlist
ci-early-%:
	@if [ -f build/$*/place.def ]; then database=build/$*/place.def; else database=build/$*/synth.v; fi; \
	signoff run signoff/$*.toml --early $$database -j $(CI_CORES) --out $(CI_OUT)/$*.early

# unrouted nets, supplies, router DRC and slack not listed as open
ci-route-%:
	$(MAKE) LEVEL=$* check-route

ci-floorplan-%:
	$(MAKE) LEVEL=$* check-floorplan

# the last netlist of the flow that CI ran; the finishing stage saves its
# database and netlist as final
ci_netlist = build/$(1)/$(if $(filter finish,$(CI_STAGE_$(1))),final,$(CI_STAGE_$(1))).v
ci-equivalence-%:
	$(MAKE) LEVEL=$* equivalence EQUIVALENCE_NETLIST=$(call ci_netlist,$*)
