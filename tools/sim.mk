# Testbench runs on Poppy

BENCH_BUILD ?= $(CURDIR)/build/bench
BENCH_THREADS ?= 4
BENCH_CELL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
BENCH_CELLS ?= $(addprefix $(BENCH_CELL_DIR)/,asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v)
BENCH_MACROS := sim/macros/fakeram_256x64.v sim/macros/fakeregfile_64x64.v

# Sources, include folders, clock period and runs come from the design description
BENCH_DESIGN ?= design.json
BENCH_JSON = python3 -c "import json; d = json.load(open('$(BENCH_DESIGN)')); print($(1))"
BENCH_RTL := $(shell $(call BENCH_JSON,' '.join(d['files'])))
BENCH_FILES := $(shell $(call BENCH_JSON,' '.join(d['bench']['files'])))
BENCH_INC := $(shell $(call BENCH_JSON,' '.join(d['bench']['inc'])))
BENCH_PERIOD_NS := $(shell $(call BENCH_JSON,d['clocks'][0]['period_ns']))
BENCH_RUNS ?= $(shell $(call BENCH_JSON,'|'.join(d['bench']['plusargs'])))
BENCH_SOURCES := $(BENCH_RTL) $(BENCH_FILES) $(BENCH_MACROS) $(wildcard tb/*.sv tb/*.svh tests/cases/*.svh)

# Run every plusargs entry of $(1) as "$(2) ENTRY +period_ns=P" and fail on any run that does not pass
define BENCH_RUN_ALL
	@mkdir -p $(1)
	@set -f; start=$$(date +%s.%N); failed=0; runs='$(BENCH_RUNS)'; \
	IFS='|'; for entry in $$runs; do \
	  name=$$(echo "$$entry" | sed 's/^ *+//; s/ *+/,/g; s/[^A-Za-z0-9_=,.-]/_/g'); \
	  log=$(1)/run.$$name.log; \
	  echo "run $$entry"; \
	  eval "$(2) $$entry +period_ns=$(BENCH_PERIOD_NS)" > $$log 2>&1; code=$$?; \
	  verdict=$$(grep -v '^- \|^FIGURE ' $$log | sed '/^ *$$/d' | tail -n 1); \
	  grep '^FIGURE ' $$log | sed 's/^/  /'; \
	  if [ $$code -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q '^ERROR\|BENCH FAIL\|%Error\|%Fatal' $$log; then \
	    echo "  pass ($$log)"; \
	  else \
	    echo "  FAIL ($$log):"; grep -m 5 'ERROR\|BENCH FAIL\|%Error\|%Fatal' $$log | sed 's/^/    /'; failed=1; \
	  fi; \
	done; \
	echo "all runs took $$(awk "BEGIN { printf \"%.2f\", $$(date +%s.%N) - $$start }") s"; \
	exit $$failed
endef

.PHONY: bench-poppy bench-clean

# Poppy compiles once into its cache and runs in four states
$(BENCH_BUILD)/poppy/files.f: $(BENCH_SOURCES) $(BENCH_DESIGN) tools/sim.mk
	@mkdir -p $(BENCH_BUILD)/poppy
	printf '%s\n' --timescale 1ns/1ps $(addprefix -I ,$(BENCH_INC)) $(BENCH_RTL) $(BENCH_MACROS) \
	  '$(addprefix -v ,$(BENCH_CELLS))' $(BENCH_FILES) > $@

bench-poppy: $(BENCH_BUILD)/poppy/files.f
	$(call BENCH_RUN_ALL,$(BENCH_BUILD)/poppy,poppy sim -f $(BENCH_BUILD)/poppy/files.f --top vlsu_tb --seed 1 --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) --cache $(BENCH_BUILD)/poppy/cache)

bench-clean:
	rm -rf $(BENCH_BUILD)
