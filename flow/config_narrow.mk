# Layout settings of the narrow outline: release 1.2's logic at 937.5 MHz on a 1:2 outline of
# 117.99 x 235.98 um, with its own floorplan, pins, grid, tree and scan order

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Floorplan: 437 by 874 times the 0.27 um row height, core 2.16 um inside as on release 1.1, which
# leaves 113.67 x 231.66 um (2,105 sites by 858 rows). The placed cells and taps of release 1.1
# (7,444 um2) and the macros (6,554 um2) fill 53.2% of it.
export DIE_AREA = 0 0 117.99 235.98
export CORE_AREA = 2.16 2.16 115.83 233.82
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/narrow_macro_place.tcl
export PDN_TCL = $(FLOW_DIR)/narrow_pdn.tcl

# The 50 um bump array in the block's frame: a requirement on the top, with the slices stacked on a
# 250 um pitch
export NARROW_BUMP_OFFSET = 9.0 18.0

# Pins: release 1.2's edge, order and layer on every pin, spread over the new edges. Placed after
# the floorplan and again before the timing-driven global placement, since the placement stage runs
# the pin placer all the same.
export FOOTPRINT_TCL = $(FLOW_DIR)/narrow_pins.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/narrow_pins.tcl
