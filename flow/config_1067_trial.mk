# Trial of the 1066.7 MHz grade: the layout settings of the 937.5 MHz grade (release 1.1's floorplan,
# placement, tree and repair) with release 1.2's pins, run through global route against the grade's
# constraints, before any fix.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Pins of release 1.2 from the floorplan on. The placement stage runs the pin placer all the same
# and saves its result before its closing hook, so the same script puts every pin back where
# release 1.2 has it before the timing-driven global placement.
export FOOTPRINT_TCL = $(FLOW_DIR)/release_pins.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/release_pins.tcl

# Report timing after global route without stopping, so that the trial is timed where it lands
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_report.tcl
