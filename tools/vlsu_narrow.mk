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
