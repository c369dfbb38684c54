# The narrow outline: release 1.2's logic (the RTL with ECO 1's patch, synthesized at 937.5 MHz as
# the sign-off reference of release 1.2) laid out on a 117.99 x 235.98 um outline by laypnr through
# the flow of tools/flow.mk, as its own variant. The released grades' targets are untouched.

NARROW_RESULTS := $(FLOW_BUILD)/results/asap7/vlsu/narrow
NARROW_REPORTS := $(FLOW_BUILD)/reports/asap7/vlsu/narrow
NARROW_LAYOUT_NETLIST ?= $(ECO_NETLIST)

NARROW_EXTRAS = FLOW_EXTRA_2_1_floorplan='flow/narrow_pins.tcl doc/pin_order.csv' \
	FLOW_EXTRA_2_2_floorplan_macro=flow/narrow_macro_place.tcl \
	FLOW_EXTRA_2_4_floorplan_pdn=flow/narrow_pdn.tcl \
	FLOW_EXTRA_3_3_place_gp='flow/narrow_pins.tcl doc/pin_order.csv'

# Trial: the narrow floorplan as planned, through global route, timed where it lands
NARROW_TRIAL_FLOW = $(MAKE) --no-print-directory FLOW_VARIANT=narrow_trial FLOW_CONFIG=flow/config_narrow_trial.mk \
	FLOW_NETLIST=$(NARROW_LAYOUT_NETLIST) FLOW_STAMPS=$(FLOW_BUILD)/stamps/narrow_trial $(NARROW_EXTRAS) \
	FLOW_EXTRA_5_1_grt=flow/route_report.tcl

NARROW_FLOW = $(MAKE) --no-print-directory FLOW_VARIANT=narrow FLOW_CONFIG=flow/config_narrow.mk \
	FLOW_NETLIST=$(NARROW_LAYOUT_NETLIST) FLOW_STAMPS=$(FLOW_BUILD)/stamps/narrow $(NARROW_EXTRAS) \
	FLOW_ROUTED_PICTURE=$(FLOW_BUILD)/vlsu_narrow_routed.png

.PHONY: narrow-floorplan narrow-trial narrow-trial-place narrow-place narrow-grt narrow-final

narrow-floorplan: $(NARROW_LAYOUT_NETLIST)
	$(NARROW_TRIAL_FLOW) $(FLOW_BUILD)/results/asap7/vlsu/narrow_trial/2_floorplan.def

narrow-trial-place: $(NARROW_LAYOUT_NETLIST)
	$(NARROW_TRIAL_FLOW) $(FLOW_BUILD)/results/asap7/vlsu/narrow_trial/3_place.def

narrow-trial: $(NARROW_LAYOUT_NETLIST)
	$(NARROW_TRIAL_FLOW) $(FLOW_BUILD)/results/asap7/vlsu/narrow_trial/5_1_grt.odb

narrow-place: $(NARROW_LAYOUT_NETLIST)
	$(NARROW_FLOW) $(NARROW_RESULTS)/3_place.def

narrow-grt: $(NARROW_LAYOUT_NETLIST)
	$(NARROW_FLOW) $(NARROW_RESULTS)/5_1_grt.odb

narrow-final: $(NARROW_LAYOUT_NETLIST)
	$(NARROW_FLOW) flow-final

# Trial record: density by region, congestion map and floorplan picture of a stage, and the path
# classes at global route (make path-classes with the variables of narrow-trial-paths)
NARROW_RECORD_VARIANT ?= narrow_trial
NARROW_RECORD_DIR := build/narrow/$(NARROW_RECORD_VARIANT)
NARROW_RECORD_RESULTS := $(FLOW_BUILD)/results/asap7/vlsu/$(NARROW_RECORD_VARIANT)

.PHONY: narrow-region-density narrow-congestion-map narrow-trial-picture narrow-trial-paths narrow-paths

narrow-region-density:
	@mkdir -p $(NARROW_RECORD_DIR)
	$(MAKE) --no-print-directory FLOW_VARIANT=$(NARROW_RECORD_VARIANT) $(NARROW_RECORD_RESULTS)/3_place.def $(NARROW_RECORD_RESULTS)/2_floorplan.def
	python3 scripts/region_density.py --def $(NARROW_RECORD_RESULTS)/2_floorplan.def --out $(NARROW_RECORD_DIR)/regions_floorplan.txt
	python3 scripts/region_density.py --def $(NARROW_RECORD_RESULTS)/3_place.def --out $(NARROW_RECORD_DIR)/regions_placed.txt
	python3 scripts/region_density.py --def $(FLOW_BUILD)/results/asap7/vlsu/base/3_place.def --out $(NARROW_RECORD_DIR)/regions_release_1.1.txt

narrow-congestion-map:
	@mkdir -p $(NARROW_RECORD_DIR)
	$(MAKE) --no-print-directory FLOW_VARIANT=$(NARROW_RECORD_VARIANT) $(NARROW_RECORD_RESULTS)/5_1_grt.def
	python3 scripts/congestion_map.py --guides $(NARROW_RECORD_RESULTS)/route.guide --def $(NARROW_RECORD_RESULTS)/5_1_grt.def \
	  --out $(NARROW_RECORD_DIR)/congestion.png

narrow-trial-picture:
	@mkdir -p $(NARROW_RECORD_DIR)
	$(PYTHON_EXE) scripts/floorplan_picture.py --def $(NARROW_RECORD_RESULTS)/5_1_grt.def --out $(NARROW_RECORD_DIR)/floorplan.png

narrow-trial-paths:
	$(MAKE) --no-print-directory path-classes PATH_VARIANT=narrow_trial PATH_STAGE=5_1_grt PATH_SDC_DIR=constraints PATH_PERIOD_PS=1066.7

narrow-paths:
	$(MAKE) --no-print-directory path-classes PATH_VARIANT=narrow PATH_STAGE=$(PATH_STAGE) PATH_SDC_DIR=constraints PATH_PERIOD_PS=1066.7

# Pin check: edge, order, name and layer of every pin against release 1.2's pin order table, on the
# placed design (PIN_CHECK_DEF) and on the routed layout
NARROW_PIN_DEF ?= $(NARROW_RESULTS)/3_place.def

.PHONY: narrow-pin-check narrow-pin-check-bad-input

narrow-pin-check:
	python3 scripts/check_pin_layers.py --def $(NARROW_PIN_DEF) --reference doc/pin_order.csv

# The check must fail the placed design with uop_data[98] moved from M6 to M4
narrow-pin-check-bad-input:
	@mkdir -p build/narrow/bad
	@awk '/^    - uop_data\[98\] /{found=1} found && /LAYER M6/{sub(/LAYER M6/, "LAYER M4"); found=0} {print}' \
	  $(NARROW_PIN_DEF) > build/narrow/bad/pin_layer_moved.def
	@if cmp -s $(NARROW_PIN_DEF) build/narrow/bad/pin_layer_moved.def; then \
	  echo "FAIL: the bad input was not made, uop_data[98] is not on M6 in $(NARROW_PIN_DEF)"; exit 1; fi
	@python3 scripts/check_pin_layers.py --def build/narrow/bad/pin_layer_moved.def --reference doc/pin_order.csv \
	  > build/narrow/bad/pin_check.log; status=$$?; grep -E "^FAIL" build/narrow/bad/pin_check.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL pins west: 1 differences; .*reference uop_data\[98\] on M6, layout uop_data\[98\] on M4" \
	    build/narrow/bad/pin_check.log; then \
	  echo "PASS: the pin check rejects uop_data[98] moved to M4"; \
	else \
	  echo "FAIL: the pin check let uop_data[98] on M4 through"; exit 1; \
	fi

# The derivative's configuration: lock, design and bench
.PHONY: narrow-early-checks
narrow-early-checks: $(ECO_DESIGN) $(SRAM_VIEWS)
	$(SIGNOFF) run signoff/vlsu_narrow.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff_narrow_bench

# Sign-off of the derivative's layout, then the project's own checks on it
NARROW_OUT := build/signoff/vlsu_narrow
NARROW_IR_SIGNED := odd
NARROW_BUMP_OFFSET := 9 18

.PHONY: narrow-signoff narrow-own-checks narrow-bad-inputs narrow-netlist-bench
narrow-signoff: narrow-final $(ECO_NETLIST) $(SRAM_VIEWS)
	$(SIGNOFF) run signoff/vlsu_narrow.toml -j $(SIGNOFF_CORES) --record --out $(NARROW_OUT)
	$(MAKE) --no-print-directory narrow-own-checks

# The derivative lays out the synthesized patched RTL, so its netlist bench reads the serialize
# register at the synthesized flop, as the 1066.7 MHz grade's does
NARROW_NETLIST_BENCH := build/narrow/netlist_tb.sv
NARROW_OWN = OWN_DIR=build/own_checks_narrow OWN_DEF=$(NARROW_RESULTS)/6_final.def \
	OWN_PLACED_DEF=$(NARROW_RESULTS)/3_place.def OWN_CHAINS=$(NARROW_REPORTS)/scan_chains.rpt \
	OWN_CONFIG=flow/config_narrow.mk OWN_SDC_DIR=constraints OWN_SIGNOFF_CONFIG=signoff/vlsu_narrow.toml \
	OWN_ASPECT=2 OWN_BUMP_OFFSET='$(NARROW_BUMP_OFFSET)' IR_SIGNED_PATTERN=$(NARROW_IR_SIGNED) \
	NETLIST_BENCH=$(NARROW_NETLIST_BENCH) NETLIST_EXCERPTS=runs/excerpts/narrow-scan-bist

narrow-netlist-bench: $(ECO_DESIGN)
	$(MAKE) --no-print-directory $(NARROW_OWN) build/own_checks_narrow/netlist/vlsu.v
	$(MAKE) --no-print-directory $(NARROW_NETLIST_BENCH) G1067_NETLIST_BENCH=$(NARROW_NETLIST_BENCH) \
	  G1067_BENCH_NETLIST=build/own_checks_narrow/netlist/vlsu.v

narrow-own-checks: narrow-netlist-bench
	@status=0; $(MAKE) --no-print-directory own-checks $(NARROW_OWN) || status=1; \
	echo "--- narrow-pin-check, placed and routed"; \
	$(MAKE) --no-print-directory narrow-pin-check NARROW_PIN_DEF=$(NARROW_RESULTS)/3_place.def || status=1; \
	$(MAKE) --no-print-directory narrow-pin-check NARROW_PIN_DEF=$(NARROW_RESULTS)/6_final.def || status=1; \
	exit $$status

narrow-bad-inputs: narrow-netlist-bench
	@status=0; $(MAKE) --no-print-directory own-bad-inputs $(NARROW_OWN) || status=1; \
	$(MAKE) --no-print-directory narrow-pin-check-bad-input || status=1; exit $$status

# Drop of the other checkerboard and the row pattern at the chosen offset, and of both checkerboards
# at the vertical offset with four bump rows that leaves the most core beyond the last row (36 um),
# each a drop run of its own on the final layout
NARROW_IR_DIR := build/ir_narrow
NARROW_IR_CASES := even:9:18 rows:9:18 even:9:36 odd:9:36

.PHONY: narrow-ir-patterns
narrow-ir-patterns: $(NARROW_RESULTS)/6_final.def $(SRAM_VIEWS)
	@mkdir -p $(NARROW_IR_DIR)
	@failed=0; for case in $(NARROW_IR_CASES); do \
	  pattern=$${case%%:*}; offset=$${case#*:}; x=$${offset%%:*}; y=$${offset#*:}; name=$${pattern}_$${x}_$${y}; \
	  $(PYTHON) scripts/bump_sources.py --def $< --pattern $$pattern --offset $$x $$y --config signoff/vlsu_narrow.toml \
	    --out $(NARROW_IR_DIR)/vlsu_$$name.toml || exit 1; \
	  $(SIGNOFF) run $(NARROW_IR_DIR)/vlsu_$$name.toml -v --only ir --out $(NARROW_IR_DIR)/$$name > $(NARROW_IR_DIR)/$$name.log 2>&1; \
	  echo "$$pattern at ($$x, $$y):"; grep -E "drop/|^SIGNOFF" $(NARROW_IR_DIR)/$$name.log; \
	  grep -q "^PASS  ir" $(NARROW_IR_DIR)/$$name.log || failed=1; \
	done; exit $$failed

# Hand-off views of the derivative: GDS, netlists, LEF, timing models checked on every port, SPEF,
# SDC per mode, its own pin order file and chain report
NARROW_HANDOFF := build/handoff_narrow
NARROW_HANDOFF_MAKE = $(MAKE) --no-print-directory HANDOFF_DIR=$(NARROW_HANDOFF) HANDOFF_RESULTS=$(NARROW_RESULTS) \
	HANDOFF_SDC_DIR=constraints FLOW_SDC=constraints/flow.sdc HANDOFF_PIN_ORDER=doc/pin_order_narrow.csv

.PHONY: narrow-handoff narrow-pin-order
narrow-handoff: narrow-final
	$(NARROW_HANDOFF_MAKE) handoff-views handoff-check-model handoff-pin-order
	$(MAKE) --no-print-directory narrow-pin-check NARROW_PIN_DEF=$(NARROW_RESULTS)/6_final.def
	cp $(NARROW_REPORTS)/scan_chains.rpt $(NARROW_HANDOFF)/scan_chains.rpt
	@echo "handoff: views of $(NARROW_RESULTS) in $(NARROW_HANDOFF)"

narrow-pin-order:
	$(NARROW_HANDOFF_MAKE) pin-order

# CI: the derivative's placed design against its floorplan and scan targets, and the pin check with
# its bad input
.PHONY: narrow-ci-checks
narrow-ci-checks: narrow-place
	python3 scripts/check_floorplan.py --def $(NARROW_RESULTS)/3_place.def --config flow/config_narrow.mk --aspect 2 \
	  --chains $(NARROW_REPORTS)/scan_chains.rpt
	$(MAKE) --no-print-directory narrow-pin-check NARROW_PIN_DEF=$(NARROW_RESULTS)/3_place.def
	$(MAKE) --no-print-directory narrow-pin-check-bad-input NARROW_PIN_DEF=$(NARROW_RESULTS)/3_place.def
