# Layout settings of the VLSU bank slice

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export DESIGN_NAME = vlsu
export DESIGN_NICKNAME = vlsu
export PLATFORM = asap7

# Libraries: slow corner, three Vt flavours, the two SRAM macros
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Timing corners: SS for setup, FF for hold, the SRAMs' typical views in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Repair may not add SLVT cells, which keeps their share at the synthesis
# figure. The full adder stays barred as in synthesis, because the timing
# model follows no path through its output-to-output arc. The platform sets
# this list after us, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* FAx1_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* *_ASAP7_75t_SL

# Floorplan: a 3:2 die standing on its short side, core 2.16 um inside. The
# placed design at REPLAY_DEPTH 12 holds 7,444 um2 of cells and taps and
# 6,554 um2 of macros, which fill 53.2% of a 131.76 x 199.80 um core. The
# die is a multiple of 0.54 um wide, so that its height, 1.5 times the
# width, is a whole number of 0.27 um rows.
export DIE_AREA = 0 0 136.08 204.12
export CORE_AREA = 2.16 2.16 133.92 201.96
export TARGET_UTILIZATION = 53
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/dont_use.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Signals on M2 to M7, M8 and M9 for the grid
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Pins on M4 and M6 at the west and east edges, M5 at the south edge. At two
# tracks apart (0.096 and 0.128 um) the 190 um of a long edge hold about
# 3,400 pins, against 715 on the west and 1,045 on the east.
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks -corner_avoidance 5

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/spares.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.62
export TNS_END_PERCENT = 100
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/dont_use.tcl

# Input port buffers stand at their pins, with the port nets kept from
# repair, so that the timing model's ports see no wire
export PRE_RESIZE_TCL = $(FLOW_DIR)/port_buffers.tcl

# Clock tree: a buffered trunk on M6 and M7 to the centre of the register
# mass, then one tree from its end. Timing is repaired in the closing hook,
# after the constraints are read again against the built tree, with 15 ps
# of hold kept in hand at FF.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_trunk.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 15

# Routing: signals on M2 to M7 as set above, a timing gate after global
# route, fillers in every row
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_gate.tcl

# Reports
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/layer_rc.tcl
