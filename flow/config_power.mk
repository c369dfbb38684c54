# Layout settings of the power revision: release 1.1's floorplan, grid, trunk and repair in release
# 1.2's pins, on the revision's netlist with its inferred clock gates

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Pins of release 1.2 from the floorplan on, as for the 1066.7 MHz grade
export FOOTPRINT_TCL = $(FLOW_DIR)/release_pins.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/release_pins.tcl

# Scan swap, then the inferred gates' test enables on scan_en
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/power_floorplan.tcl
