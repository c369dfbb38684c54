# Mend tests on poppy

MENDS_DIR := build/mends
MENDS_UNMENDED := $(MENDS_DIR)/unmended
MENDS_UNMENDED_DESIGN := $(MENDS_UNMENDED)/design.json
MENDS_UNMENDED_PATCHES ?= $(POWER_PATCH) tests/cases/mends_reverted.patch
MENDS_SEEDS ?= 1 2 3 4 5 6 7 8
MENDS_TAP_BENCH := tests/tap/vlsu_tap_tb.sv
MENDS_TAP_RTL = $(filter %/vlsu_sync.sv %/vlsu_tap.sv,$(BENCH_RTL))

# Runs as target;plusargs;the message that shows the run's fault, separated by |
MENDS_TWO_STATE = --two-state=random:$(seed) --two-state-module vlsu
MENDS_REGPORT_RUN := bench-poppy;+test=regport_reset;^ERROR \[cycle
MENDS_STORE_RUN := bench-poppy;+test=store_age;stores_commit_in_age_order
MENDS_POWER_UP_RUNS := $(foreach seed,$(MENDS_SEEDS),bench-poppy;+test=power_up $(MENDS_TWO_STATE);writeback_data_follows_read|)
MENDS_TAP_RUNS := mend-tap;+transition=end;done with busy|mend-tap;+transition=start;done with busy
MENDS_RUNS := $(MENDS_REGPORT_RUN)|$(MENDS_STORE_RUN)|$(MENDS_POWER_UP_RUNS)$(MENDS_TAP_RUNS)

.PHONY: mend-tests mend-tests-bad-input mend-tap

# The TAP alone, with the synchronizer from the design's file list
$(BENCH_BUILD)/tap/files.f: $(BENCH_DESIGN) $(MENDS_TAP_BENCH) tools/mends.mk
	@mkdir -p $(dir $@)
	@test "$(words $(MENDS_TAP_RTL))" = 2 \
	  || { echo "FAIL mend tests: no vlsu_sync.sv and vlsu_tap.sv in $(BENCH_DESIGN)"; exit 1; }
	printf '%s\n' --timescale 1ns/1ps $(MENDS_TAP_RTL) $(MENDS_TAP_BENCH) > $@

MENDS_TAP_SIM = poppy sim -f $(BENCH_BUILD)/tap/files.f --top vlsu_tap_tb --seed 1 --threads $(BENCH_THREADS) \
	--build-threads $(BENCH_THREADS) --cache $(BENCH_BUILD)/tap/cache

mend-tap: $(BENCH_BUILD)/tap/files.f
	$(call BENCH_RUN_ALL,$(BENCH_BUILD)/tap,$(MENDS_TAP_SIM))

# Run every entry of $(4), or of MENDS_RUNS without it, on design $(1) in build folder $(2), one line
# each. $(3) is pass where every run must pass, or fail where each must fail showing its fault,
# power-up in one seed at least where the list has power-up runs.
define mends_runs
	@mkdir -p $(2)
	@set -f; status=0; power_runs=0; power_failed=0; runs='$(or $(4),$(MENDS_RUNS))'; IFS='|'; \
	for run in $$runs; do \
	  IFS=';' read -r target entry fault <<< "$$run"; target=$${target# }; fault=$${fault% }; \
	  if [ -z "$$target" ] || [ -z "$$entry" ] || [ -z "$$fault" ]; then \
	    echo "FAIL: the run '$$run' lacks a target, plusargs or fault"; status=1; continue; fi; \
	  name=$$(echo "$$entry" | sed 's/^ *+//; s/ *+/,/g; s/[^A-Za-z0-9_=,.-]/_/g'); log=$(2)/mends.$$name.log; \
	  $(MAKE) --no-print-directory $$target BENCH_DESIGN=$(1) BENCH_BUILD=$(CURDIR)/$(2) BENCH_RUNS="$$entry" > $$log 2>&1; \
	  code=$$?; \
	  seconds=$$(sed -n 's/^all runs took \(.*\) s$$/\1/p' $$log); \
	  run_log=$$(sed -n 's/^  FAIL (\(.*\)):$$/\1/p' $$log); \
	  if [ $$code -eq 0 ]; then verdict=pass; \
	  elif [ -n "$$run_log" ] && grep -q "$$fault" "$$run_log"; then verdict=fault; \
	  else verdict=broken; fi; \
	  case "$$entry" in +test=power_up*) power_runs=$$((power_runs + 1)); \
	    [ $$verdict = fault ] && power_failed=$$((power_failed + 1)); esac; \
	  if [ $$verdict = pass ]; then \
	    if [ $(3) = pass ]; then echo "$$entry: pass, $$seconds s"; \
	    else case "$$entry" in +test=power_up*) echo "$$entry: passes, $$seconds s";; \
	      *) echo "$$entry: FAIL, passes on the unmended sources ($$seconds s, $$log)"; status=1;; esac; fi; \
	  elif [ $$verdict = fault ] && [ $(3) = fail ]; then \
	    echo "$$entry: fails as expected, $$seconds s: $$(grep -m 1 "$$fault" "$$run_log" | sed 's/^ *//')"; \
	  else \
	    echo "$$entry: FAIL ($${run_log:-$$log})"; \
	    { grep -m 3 '^ERROR\|BENCH FAIL\|%Error\|error:' "$${run_log:-$$log}" || tail -n 3 "$$log"; } | sed 's/^/    /'; \
	    status=1; \
	  fi; \
	done; \
	if [ $(3) = fail ] && [ $$power_runs -gt 0 ] && [ $$power_failed -eq 0 ]; then \
	  echo "FAIL: power-up passed in all $$power_runs seeds on the unmended sources"; status=1; fi; \
	if [ $$status -ne 0 ]; then echo "FAIL mend tests on $(1)"; \
	elif [ $(3) = pass ]; then echo "PASS mend tests on $(1)"; \
	elif [ $$power_runs -gt 0 ]; then \
	  echo "PASS: each mend test fails on the unmended sources $(1), power-up in $$power_failed of $$power_runs seeds"; \
	else echo "PASS: each mend test fails on the unmended sources $(1)"; fi; \
	exit $$status
endef

# Every run passes on the revision's sources
mend-tests: $(POWER_DESIGN)
	$(call mends_runs,$(POWER_DESIGN),$(MENDS_DIR)/revision,pass)

# Release 4.0's RTL: the revision's patch, then the patch that takes the mends back out
$(MENDS_UNMENDED)/stamps/sources.sha256: FORCE
	@$(call content_stamp,$@,$(POWER_SOURCE_INPUTS) $(MENDS_UNMENDED_PATCHES),)

$(MENDS_UNMENDED_DESIGN): $(MENDS_UNMENDED)/stamps/sources.sha256
	python3 scripts/eco_sources.py --out $(MENDS_UNMENDED) $(addprefix --patch ,$(MENDS_UNMENDED_PATCHES))

# Each run fails on its own fault with the mends taken out, power-up in one seed at least
mend-tests-bad-input: $(MENDS_UNMENDED_DESIGN)
	$(call mends_runs,$(MENDS_UNMENDED_DESIGN),$(MENDS_UNMENDED)/bench,fail)
