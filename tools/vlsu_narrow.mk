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
