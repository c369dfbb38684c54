# Layout settings of the 1066.7 MHz grade: those of the 937.5 MHz grade (release 1.1's floorplan,
# placement, tree and repair), with release 1.2's pins, on the netlist synthesized at 937.5 ps

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Pins of release 1.2 at the floorplan, which also keeps the pin placer from moving them
export FOOTPRINT_TCL = $(FLOW_DIR)/release_pins.tcl
