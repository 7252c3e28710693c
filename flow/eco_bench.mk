# ============================================================
# eco_bench.mk  Top bench on the functional ECO revision
# ============================================================

.PHONY: bench-eco bench-eco-two-state bench-eco-four-state bench-eco-crossed

# The file lists are set later in the Makefile, so only recipes and
# recursive variables read them.
ECO_BENCH_DIR    := $(BUILD_ROOT)/bench/eco
ECO_CASES        := $(ECO_SOURCE)/tests/cases
ECO_BENCH_FILES   = $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(TOP_FILES) $(MACRO_MODELS)) $(BENCH_FILES)
ECO_BASE_FILES    = $(TOP_FILES) $(MACRO_MODELS) $(BENCH_FILES)
ECO_BENCH_INPUTS := $(wildcard tb/*.sv tb/cells/*.sv) design.json tools/tools.mk

# $(call bench_passed,LOG)  same rule as bench-two-state
bench_passed = [ "$$(grep -v "^- " $(1) | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(1)

# ------------------------------------------------------------
# Builds
# ------------------------------------------------------------
$(ECO_BENCH_DIR)/two-state/built: $(ECO_SOURCE)/done $(ECO_BENCH_INPUTS)
	$(call two_state_build,$(BENCH_TOP),$(ECO_BENCH_FILES),$(@D))
	touch $@

$(ECO_BENCH_DIR)/base-two-state/built: $(wildcard rtl/*.sv rtl/macros/*.v) $(ECO_BENCH_INPUTS)
	$(call two_state_build,$(BENCH_TOP),$(ECO_BASE_FILES),$(@D))
	touch $@

# ------------------------------------------------------------
# Revision's RTL with the revision's cases
# ------------------------------------------------------------
bench-eco: bench-eco-two-state bench-eco-four-state

bench-eco-two-state: $(ECO_BENCH_DIR)/two-state/built
	@failed=0; for run in $(BENCH_RUNS); do \
	  log=$(ECO_BENCH_DIR)/two-state/$${run#+test=}.log; \
	  timeout 300 $(ECO_BENCH_DIR)/two-state/$(BENCH_TOP) $$run $(PERIOD_ARG) +cases=$(ECO_CASES) > $$log 2>&1; \
	  if $(call bench_passed,$$log); then \
	    echo "eco two-state $$run: pass"; else echo "eco two-state $$run: FAIL"; failed=$$((failed + 1)); fi; \
	done; exit $$failed

bench-eco-four-state: $(ECO_SOURCE)/done
	@mkdir -p $(ECO_BENCH_DIR)/four-state
	@failed=0; for run in $(BENCH_RUNS); do \
	  log=$(ECO_BENCH_DIR)/four-state/$${run#+test=}.log; \
	  $(call four_state_run,$(BENCH_TOP),$(ECO_BENCH_FILES),$$run $(PERIOD_ARG) +cases=$(ECO_CASES),$$log); \
	  if $(call bench_passed,$$log); then \
	    echo "eco four-state $$run: pass"; else echo "eco four-state $$run: FAIL"; failed=$$((failed + 1)); fi; \
	done; exit $$failed

# ------------------------------------------------------------
# Crossed runs
# ------------------------------------------------------------
# Each revision's RTL runs the other revision's cases. Only edge_cases
# carries flags, so it must fail there and pass every other run.
# $(call crossed_runs,LABEL,BINARY,CASES)  adds its misses to failed
define crossed_runs
mkdir -p $(ECO_BENCH_DIR)/$(1); \
	for run in $(BENCH_RUNS); do \
	  log=$(ECO_BENCH_DIR)/$(1)/$${run#+test=}.log; \
	  timeout 300 $(2) $$run $(PERIOD_ARG) +cases=$(3) > $$log 2>&1; \
	  if $(call bench_passed,$$log); then result=pass; else result=FAIL; fi; \
	  if [ "$$run" = "+test=edge_cases" ]; then wanted=FAIL; else wanted=pass; fi; \
	  echo "$(1) $$run: $$result, $$wanted wanted"; \
	  [ $$result = $$wanted ] || failed=$$((failed + 1)); \
	done
endef

bench-eco-crossed: $(ECO_BENCH_DIR)/two-state/built $(ECO_BENCH_DIR)/base-two-state/built
	@failed=0; \
	$(call crossed_runs,base-rtl-eco-cases,$(ECO_BENCH_DIR)/base-two-state/$(BENCH_TOP),$(ECO_CASES)); \
	$(call crossed_runs,eco-rtl-base-cases,$(ECO_BENCH_DIR)/two-state/$(BENCH_TOP),tests/cases); \
	exit $$failed
