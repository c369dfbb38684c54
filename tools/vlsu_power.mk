# The power revision (release 4.0): release 1.2's RTL with ECO 1's patch and the revision's own patch,
# synthesized by gatesyn with inferred clock gates and laid out by laypnr in release 1.2's outline,
# pins and grid, as its own variant

POWER_DIR := build/power
POWER_DESIGN := $(POWER_DIR)/design.json
POWER_PATCH := revision/rtl.patch
POWER_BENCH := revision/bench.json
POWER_SIGNOFF_CONFIG := signoff/vlsu_power.toml

# Patched copies of the RTL, bench and netlist tests: ECO 1's patches, then the revision's
POWER_SOURCE_INPUTS := design.json $(wildcard eco/*.patch) $(POWER_PATCH) $(POWER_BENCH) eco/bench.json scripts/eco_sources.py \
	$(shell find rtl tb sim tests/netlist -type f | sort)

$(POWER_DIR)/stamps/sources.sha256: FORCE
	@$(call content_stamp,$@,$(POWER_SOURCE_INPUTS),)

$(POWER_DESIGN): $(POWER_DIR)/stamps/sources.sha256
	python3 scripts/eco_sources.py --out $(POWER_DIR) --patch $(POWER_PATCH) --bench $(POWER_BENCH)

.PHONY: power-sources power-bench power-early-checks power-mutants

power-sources: $(POWER_DESIGN)

# The bench on the simulator, and the configuration's lock, design and bench checks
power-bench: $(POWER_DESIGN)
	$(MAKE) --no-print-directory bench-poppy BENCH_DESIGN=$(POWER_DESIGN) BENCH_BUILD=$(CURDIR)/$(POWER_DIR)/bench

power-early-checks: $(POWER_DESIGN) $(SRAM_VIEWS)
	$(SIGNOFF) run $(POWER_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff_power_bench

power-mutants: $(POWER_DESIGN) $(SRAM_VIEWS)
	$(SIGNOFF) run $(POWER_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants \
	  --out build/signoff_power_mutants

# Synthesis with inferred clock gates. POWER_NAME names a step's variant, and POWER_SYNTH_DESIGN its
# sources: release 1.2's (build/eco/design.json) for inferred gating alone, the revision's otherwise.
POWER_NAME ?= power
POWER_SYNTH_DESIGN ?= $(POWER_DESIGN)
POWER_SYNTH_DIR := build/$(POWER_NAME)/synth
POWER_NETLIST := $(POWER_SYNTH_DIR)/vlsu.v
POWER_GATE_MIN_BITS ?= 4
POWER_GATE_MAX_BITS ?= 64
POWER_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(POWER_SYNTH_DESIGN)"))["files"]))' 2>/dev/null)

$(POWER_SYNTH_DIR)/stamps/synth.sha256: $(POWER_SYNTH_DESIGN) FORCE
	@$(call content_stamp,$@,$(POWER_SYNTH_DESIGN) $(POWER_RTL) tools/synth_power.tcl constraints/vlsu.sdc \
	  constraints/tap.sdc /opt/signoff/sdc.tcl,$(POWER_GATE_MIN_BITS) $(POWER_GATE_MAX_BITS) $(shell $(GATESYN) --version))

$(POWER_NETLIST): $(POWER_SYNTH_DIR)/stamps/synth.sha256
	@mkdir -p $(POWER_SYNTH_DIR)
	@rm -rf $(POWER_SYNTH_DIR)/stages $(POWER_SYNTH_DIR)/hints
	@echo "synthesis of $(POWER_SYNTH_DESIGN) with clock gates: log in $(POWER_SYNTH_DIR)/synth.log"
	@POWER_GATE_MIN_BITS=$(POWER_GATE_MIN_BITS) POWER_GATE_MAX_BITS=$(POWER_GATE_MAX_BITS) $(GATESYN) tools/synth_power.tcl $(POWER_SYNTH_DIR) $(POWER_RTL) \
	  > $(POWER_SYNTH_DIR)/synth.log 2>&1 || { grep -E "ERROR|Error" $(POWER_SYNTH_DIR)/synth.log | head -20; exit 1; }
	@grep -E "FLOW-04[0-2]|SEQ-0" $(POWER_SYNTH_DIR)/synth.log || true
	@cat $(POWER_SYNTH_DIR)/counts.txt

# The revision's flow: a make of its own with the variant's names, in release 1.2's pins
POWER_CONFIG ?= flow/config_power.mk
POWER_FLOW = $(MAKE) --no-print-directory FLOW_VARIANT=$(POWER_NAME) FLOW_CONFIG=$(POWER_CONFIG) \
	FLOW_NETLIST=$(POWER_NETLIST) FLOW_STAMPS=$(FLOW_BUILD)/stamps/$(POWER_NAME) \
	FLOW_ROUTED_PICTURE=$(FLOW_BUILD)/vlsu_$(POWER_NAME)_routed.png \
	FLOW_EXTRA_2_1_floorplan='flow/release_pins.tcl flow/power_floorplan.tcl flow/gate_test_enable.tcl' \
	FLOW_EXTRA_3_3_place_gp=flow/release_pins.tcl FLOW_EXTRA_3_4_place_resized=flow/power_port_buffers.tcl
POWER_RESULTS = $(FLOW_BUILD)/results/asap7/vlsu/$(POWER_NAME)
POWER_REPORTS = $(FLOW_BUILD)/reports/asap7/vlsu/$(POWER_NAME)

.PHONY: power-synth power-place power-grt power-final power-measure power-budget

power-synth: $(POWER_NETLIST)

power-place: $(POWER_NETLIST)
	$(POWER_FLOW) $(POWER_RESULTS)/3_place.def

power-grt: $(POWER_NETLIST)
	$(POWER_FLOW) $(POWER_RESULTS)/5_1_grt.odb

power-final: $(POWER_NETLIST)
	$(POWER_FLOW) flow-final

# Power of a step's routed layout as sign-off measures it, then its split by unit, kind and register
# feed: make power-measure POWER_NAME=power_gating POWER_SYNTH_DESIGN=build/eco/design.json
POWER_MEASURE_DIR = build/power_steps/$(POWER_NAME)

power-measure: $(POWER_RESULTS)/6_final.def $(SRAM_VIEWS)
	$(SIGNOFF) run $(POWER_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only power \
	  -D results=$(POWER_RESULTS) -D sources=$(dir $(POWER_SYNTH_DESIGN)) --out $(POWER_MEASURE_DIR)/signoff
	$(MAKE) --no-print-directory power-budget POWER_BUDGET_DEF=$< POWER_BUDGET_RUN=$(POWER_MEASURE_DIR)/signoff \
	  POWER_BUDGET_OUT=$(POWER_MEASURE_DIR)/budget.txt

# Split of a sign-off power run: release 1.2's by default
POWER_BUDGET_DEF ?= $(ECO_RESULTS)/6_final.def
POWER_BUDGET_RUN ?= build/signoff/vlsu_eco1
POWER_BUDGET_OUT ?= $(POWER_DIR)/budget_release_1.2.txt

power-budget:
	@mkdir -p $(dir $(POWER_BUDGET_OUT))
	$(PYTHON_EXE) scripts/power_budget.py --def $(POWER_BUDGET_DEF) --instances $(POWER_BUDGET_RUN)/power/instances.tsv \
	  --activity $(POWER_BUDGET_RUN)/activity/activity.tcl --out $(POWER_BUDGET_OUT)

# Release 1.2 and the revision side by side on every run of the bench, every output compared at every
# edge of its clock (scripts/lockstep_sources.py, tests/lockstep/vlsu_lockstep.sv), on the simulator
POWER_LOCKSTEP_DIR := $(POWER_DIR)/lockstep
POWER_LOCKSTEP_THREADS ?= 4

# $(1) folder, $(2) generator options
define power_lockstep_runs
	@python3 scripts/lockstep_sources.py --out $(1) $(2) || exit 1
	@set -f; failed=0; \
	while IFS= read -r entry; do \
	  name=$$(echo "$$entry" | sed 's/ *+period_ns=[^ ]*//; s/^ *+//; s/ *+/,/g; s/[^A-Za-z0-9_=,.-]/_/g'); \
	  log=$(1)/run.$$name.log; \
	  poppy sim -f $(1)/files.f --top vlsu_tb --seed 1 --threads $(POWER_LOCKSTEP_THREADS) \
	    --build-threads $(POWER_LOCKSTEP_THREADS) --cache $(1)/cache $$entry > $$log 2>&1; code=$$?; \
	  if [ $$code -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL\|^ERROR' $$log \
	     && sed '/^ *$$/d' $$log | tail -n 1 | grep -q '^LOCKSTEP PASS'; then \
	    echo "$$entry: pass, $$(sed '/^ *$$/d' $$log | tail -n 1)"; \
	  else \
	    echo "$$entry: FAIL ($$log)"; grep -m 3 '^ERROR\|BENCH FAIL' $$log; grep '^LOCKSTEP FAIL' $$log; failed=1; \
	  fi; \
	done < $(1)/runs.txt; exit $$failed
endef

.PHONY: power-lockstep power-lockstep-bad-input

power-lockstep:
	$(call power_lockstep_runs,$(POWER_LOCKSTEP_DIR)/revision,$(POWER_LOCKSTEP_OPTIONS))

# The comparison must fail on release 1.2 with wb_be held while no beat is valid
power-lockstep-bad-input:
	@if $(MAKE) --no-print-directory power-lockstep POWER_LOCKSTEP_DIR=$(POWER_LOCKSTEP_DIR)/bad \
	    POWER_LOCKSTEP_OPTIONS='--revision-patch none --patch tests/lockstep/stale_wb_be.patch' \
	    > $(POWER_DIR)/lockstep_bad_input.log 2>&1; then \
	  echo "FAIL: the lockstep comparison let a held wb_be through"; exit 1; \
	elif grep -q '^LOCKSTEP FAIL .* wb_be' $(POWER_LOCKSTEP_DIR)/bad/revision/run.test=workload.log; then \
	  grep '^LOCKSTEP FAIL' $(POWER_LOCKSTEP_DIR)/bad/revision/run.test=workload.log; \
	  echo "PASS: the lockstep comparison rejects wb_be held while no beat is valid"; \
	else \
	  tail -5 $(POWER_DIR)/lockstep_bad_input.log; echo "FAIL: the lockstep comparison failed for another reason"; exit 1; \
	fi

# Sign-off of the revision's layout with its record, then the project's own checks on it
POWER_OUT := build/signoff/vlsu_power
POWER_OWN_DIR := build/own_checks_power
# Release 1.2's mean arrival of clk at the registers by mode and corner (doc/integration.rst), which
# the revision keeps within 5 ps
POWER_ARRIVAL_REFERENCES := func:SS:262.9 mbist:SS:262.9 tap:SS:262.9 shift:SS:262.8 capture:SS:262.8 \
	func:FF:154.2 mbist:FF:154.2 tap:FF:154.2 shift:FF:154.2 capture:FF:154.2
# The revision synthesizes the patched RTL, so its netlist bench reads the serialize register at the
# synthesized flop, as the 1066.7 MHz grade's does
POWER_NETLIST_BENCH := $(POWER_DIR)/netlist_tb.sv
POWER_OWN = OWN_DIR=$(POWER_OWN_DIR) OWN_DEF=$(POWER_RESULTS)/6_final.def \
	OWN_PLACED_DEF=$(POWER_RESULTS)/3_place.def OWN_CHAINS=$(POWER_REPORTS)/scan_chains.rpt \
	OWN_CONFIG=$(POWER_CONFIG) OWN_SDC_DIR=constraints OWN_SIGNOFF_CONFIG=$(POWER_SIGNOFF_CONFIG) \
	OWN_CLOCK_CORNERS='SS FF' OWN_CLOCK_ARRIVAL='$(POWER_ARRIVAL_REFERENCES)' \
	NETLIST_BENCH=$(POWER_NETLIST_BENCH) NETLIST_EXCERPTS=runs/excerpts/power-scan-bist

.PHONY: power-signoff power-own-checks power-bad-inputs power-netlist-bench power-ir-patterns power-handoff \
	power-pin-check power-ci-checks

# Release 1.2's routed DEF is the start of sign-off's frozen check
power-signoff: power-final $(ECO_RESULTS)/6_final.def $(POWER_DESIGN) $(SRAM_VIEWS)
	$(SIGNOFF) run $(POWER_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --record --out $(POWER_OUT)
	$(MAKE) --no-print-directory power-own-checks

power-netlist-bench: $(ECO_DESIGN) $(POWER_DESIGN)
	$(MAKE) --no-print-directory $(POWER_OWN) $(POWER_OWN_DIR)/netlist/vlsu.v
	$(MAKE) --no-print-directory $(POWER_NETLIST_BENCH) G1067_NETLIST_BENCH=$(POWER_NETLIST_BENCH) \
	  G1067_BENCH_NETLIST=$(POWER_OWN_DIR)/netlist/vlsu.v

power-own-checks: power-netlist-bench
	@status=0; $(MAKE) --no-print-directory own-checks $(POWER_OWN) || status=1; \
	echo "--- power-pin-check, placed and routed"; \
	$(MAKE) --no-print-directory power-pin-check POWER_PIN_DEF=$(POWER_RESULTS)/3_place.def || status=1; \
	$(MAKE) --no-print-directory power-pin-check POWER_PIN_DEF=$(POWER_RESULTS)/6_final.def || status=1; \
	exit $$status

power-bad-inputs: power-netlist-bench
	$(MAKE) --no-print-directory own-bad-inputs $(POWER_OWN)

# Edge, order, name and layer of every pin against release 1.2's pin order table
POWER_PIN_DEF ?= $(POWER_RESULTS)/6_final.def
power-pin-check:
	python3 scripts/check_pin_layers.py --def $(POWER_PIN_DEF) --reference doc/pin_order.csv

# Drop of the other checkerboard and of the row pattern on the revision's layout
power-ir-patterns: $(POWER_RESULTS)/6_final.def
	$(MAKE) --no-print-directory ir-patterns IR_CONFIG=$(POWER_SIGNOFF_CONFIG) IR_DEF=$< IR_DIR=build/ir_power

# Hand-off views of the revision, checked as release 1.2's are: its own models checked on every port,
# its abstract held equal to release 1.2's with the obstructions, and release 1.2's pin order
POWER_HANDOFF := build/handoff_power
POWER_HANDOFF_MAKE = $(MAKE) --no-print-directory HANDOFF_DIR=$(POWER_HANDOFF) HANDOFF_RESULTS=$(POWER_RESULTS) \
	HANDOFF_SDC_DIR=constraints FLOW_SDC=constraints/flow.sdc

power-handoff: power-final
	$(POWER_HANDOFF_MAKE) handoff-views handoff-check-model handoff-pin-order
	$(MAKE) --no-print-directory build/handoff/vlsu.lef
	python3 scripts/compare_abstract.py --obstructions --reference build/handoff/vlsu.lef --lef $(POWER_HANDOFF)/vlsu.lef
	cp $(POWER_REPORTS)/scan_chains.rpt $(POWER_HANDOFF)/scan_chains.rpt
	@echo "handoff: views of $(POWER_RESULTS) in $(POWER_HANDOFF)"

# CI: the revision's placed design against its floorplan and scan targets, and its pins
power-ci-checks: power-place
	python3 scripts/check_floorplan.py --def $(POWER_RESULTS)/3_place.def --config $(POWER_CONFIG) \
	  --chains $(POWER_REPORTS)/scan_chains.rpt
	$(MAKE) --no-print-directory power-pin-check POWER_PIN_DEF=$(POWER_RESULTS)/3_place.def

# The abstract comparison with obstructions must fail an abstract whose first obstruction is 0.108 um
# wider
.PHONY: power-abstract-bad-input
power-abstract-bad-input: build/handoff/vlsu.lef
	@mkdir -p $(POWER_HANDOFF)/bad
	@awk '/^ *OBS *$$/ {inside = 1} inside && !done && $$1 == "RECT" {$$4 = sprintf("%g", $$4 + 0.108); done = 1} {print}' \
	  $< > $(POWER_HANDOFF)/bad/obstruction_wider.lef
	@python3 scripts/compare_abstract.py --obstructions --reference $< --lef $(POWER_HANDOFF)/bad/obstruction_wider.lef \
	  > $(POWER_HANDOFF)/bad/compare.txt; status=$$?; cat $(POWER_HANDOFF)/bad/compare.txt; \
	if [ $$status -ne 0 ] && grep -q "^FAIL abstract obstructions" $(POWER_HANDOFF)/bad/compare.txt; then \
	  echo "PASS: the abstract comparison rejects a wider obstruction"; \
	else \
	  echo "FAIL: the abstract comparison let a wider obstruction through"; exit 1; \
	fi
