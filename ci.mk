# continuous integration, included by the Makefile

CI_LEVELS := tyr_part tyr_snd
CI_OUT := build/ci
CI_CORES := 7
CI_STEP_CORES ?= $(CI_CORES)
CI_LOG_LINES := 20

# stage that each level's flow must reach in CI: the ECO stage, which the
# finishing runs after routing at both levels
CI_STAGE_tyr_part ?= finish
CI_STAGE_tyr_snd ?= finish

# lanes
# The three lanes run side by side, each one step at a time. The flow and the
# check lanes run at the flow's THREADS and the sign-off lane at CI_CORES,
# which together fill the 15 cores without exceeding them.
CI_FLOW_LANE := ci-place-tyr_part ci-flow-tyr_part ci-views-tyr_part ci-place-tyr_snd ci-flow-tyr_snd \
  ci-equivalence-tyr_snd
CI_SIGNOFF_LANE := ci-signoff-tyr_part ci-signoff-tyr_snd ci-route-tyr_snd
CI_CHECK_LANE := ci-model ci-records ci-lanes ci-floorplan-tyr_part ci-early-tyr_part ci-route-tyr_part ci-equivalence-tyr_part \
  ci-floorplan-tyr_snd ci-early-tyr_snd
CI_LANES := CI_FLOW_LANE CI_SIGNOFF_LANE CI_CHECK_LANE
CI_STEPS := $(foreach lane,$(CI_LANES),$($(lane)))

# steps that another step reads from
# A step whose input failed is not run and counts as failed. The top's flow
# starts only after the partition's views, so that no two steps ever build
# the partition's stages at once, and so that the top's synthesis finds the
# partition's timing views when its make starts.
define ci_level_needs
ci_needs_ci-flow-$(1) := ci-place-$(1)
ci_needs_ci-floorplan-$(1) := ci-place-$(1)
ci_needs_ci-early-$(1) := ci-place-$(1)
ci_needs_ci-route-$(1) := ci-flow-$(1)
ci_needs_ci-equivalence-$(1) := ci-flow-$(1)
endef
$(foreach level,$(CI_LEVELS),$(eval $(call ci_level_needs,$(level))))
ci_needs_ci-views-tyr_part := ci-flow-tyr_part
ci_needs_ci-place-tyr_snd := ci-views-tyr_part

# one status file a step, holding its exit status
ci_status = $(patsubst %,$(CI_OUT)/%.status,$(1))
$(foreach step,$(CI_STEPS),$(eval $(call ci_status,$(step)): $(call ci_status,$(ci_needs_$(step)))))
ci_chain = $(if $(word 2,$(1)),$(eval $(call ci_status,$(word 2,$(1))): | $(call ci_status,$(firstword $(1))))$(call ci_chain,$(wordlist 2,$(words $(1)),$(1))))
$(foreach lane,$(CI_LANES),$(call ci_chain,$($(lane))))
ci_cores = $(if $(filter $(1),$(CI_SIGNOFF_LANE)),$(CI_CORES),$(THREADS))

# The step's own make is given no job slots, since it would otherwise share
# the lanes' slots and build its targets side by side.
define ci_run
start=$$(date +%s); \
blocked=$$(for need in $(ci_needs_$(1)); do grep -qsx 0 $(CI_OUT)/$$need.status || echo $$need; done); \
if [ -n "$$blocked" ]; then \
  echo "not run, because "$$blocked" failed" > $(CI_OUT)/$(1).log; status=1; \
else \
  MAKEFLAGS="$(filter-out -j% --jobserver-auth=% --sync-mutex=%,$(MAKEFLAGS))" $(MAKE) -Onone --no-print-directory $(1) CI_STEP_CORES=$(call ci_cores,$(1)) \
    > $(CI_OUT)/$(1).log 2>&1; status=$$?; \
fi; \
seconds=$$(( $$(date +%s) - start )); \
if [ $$status -eq 0 ]; then \
  echo "ci: $(1) passed ($$seconds s)"; \
else \
  echo "ci: $(1) failed ($$seconds s), end of $(CI_OUT)/$(1).log:"; \
  tail -n $(CI_LOG_LINES) $(CI_OUT)/$(1).log | sed 's/^/  /'; \
fi; \
echo $$status > $@
endef

$(CI_OUT)/%.status:
	@$(call ci_run,$*)

.PHONY: ci ci-model ci-lanes ci-records ci-place-% ci-flow-% ci-views-% ci-signoff-% ci-route-% ci-early-% ci-floorplan-% ci-equivalence-%

# every step runs, so that one failure does not hide the next
ci:
	@mkdir -p $(CI_OUT); rm -f $(CI_OUT)/*.status $(CI_OUT)/*.log; date +%s > $(CI_OUT)/started
	@$(MAKE) --no-print-directory -j $(words $(CI_LANES)) -Otarget $(call ci_status,$(CI_STEPS)) || echo "ci: the lanes stopped early"
	@passed=0; failed=; \
	for step in $(CI_STEPS); do \
	  if grep -qsx 0 $(CI_OUT)/$$step.status; then passed=$$((passed + 1)); else failed="$$failed $$step"; fi; \
	done; \
	seconds=$$(( $$(date +%s) - $$(cat $(CI_OUT)/started) )); \
	[ -z "$$failed" ] || echo "ci: failed:$$failed"; \
	echo "ci: $$passed passed, $$(echo $$failed | wc -w) failed, $$((seconds / 60)) min $$((seconds % 60)) s"; \
	[ -z "$$failed" ]

# sources, bench and lock
ci-signoff-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(CI_STEP_CORES) --out $(CI_OUT)/$*.sources

ci-model:
	python3 tests/test_model.py

# the other lane counts elaborate, and three lanes give every word
ci-lanes:
	$(MAKE) lanes-elaborate
	$(MAKE) lanes-sim LANES_SIM=3

# records and console excerpts give paths relative to the repository
ci-records:
	$(MAKE) check-records

# the flow at full size, as far as the level goes so far
ci-place-%:
	$(MAKE) LEVEL=$* place

ci-flow-%:
	$(MAKE) LEVEL=$* $(CI_STAGE_$*)

ci-views-%:
	$(MAKE) LEVEL=$* finish views

# constraints before routing, on the placed layout or else the netlist
ci-early-%:
	@if [ -f build/$*/place.def ]; then database=build/$*/place.def; else database=build/$*/synth.v; fi; \
	signoff run signoff/$*.toml --early $$database -j $(CI_STEP_CORES) --out $(CI_OUT)/$*.early

# unrouted nets, supplies, router DRC and slack not listed as open
ci-route-%:
	$(MAKE) LEVEL=$* check-route

# reads the placed database as it is, since a rebuild here would race the
# steps that run beside it
ci-floorplan-%:
	$(MAKE) LEVEL=$* check-floorplan -o build/$*/place.odb

# the last netlist of the flow that CI ran; the finishing stage saves its
# database and netlist as final
ci_netlist = build/$(1)/$(if $(filter finish,$(CI_STAGE_$(1))),final,$(CI_STAGE_$(1))).v
ci-equivalence-%:
	$(MAKE) LEVEL=$* equivalence EQUIVALENCE_NETLIST=$(call ci_netlist,$*)
