# Layout settings of the power revision: release 1.1's floorplan, grid, trunk and repair in release
# 1.2's pins, on the revision's netlist with its inferred clock gates

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Pins of release 1.2 from the floorplan on, as for the 1066.7 MHz grade
export FOOTPRINT_TCL = $(FLOW_DIR)/release_pins.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/release_pins.tcl

# Input port buffers at their pins, delay cells among them, and a buffer on each data input that feeds
# one register alone (power_port_buffers.tcl)
export PRE_RESIZE_TCL = $(FLOW_DIR)/power_port_buffers.tcl
export PORT_BUFFER_MASTERS = ^(BUF|INV|HB)

# Scan swap, then the inferred gates' test enables on scan_en
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/power_floorplan.tcl

# Hold repair with the delay cells HB1xp67 to HB4xp67, which release 1.2 barred with the other
# weak cells: one delay cell stands in for a string of buffers on the refill and writeback data
# (run power_hb: hold buffers 4,414 to 2,171, their power 1.013 to 0.381 mW). The other weak cells,
# the full adder and the SLVT cells stay barred as in config.mk.
override export DONT_USE_CELLS = *x1p*_ASAP7* A*xp*_ASAP7* HAxp*_ASAP7* INVxp*_ASAP7* MAJ*xp*_ASAP7* \
  NAND*xp*_ASAP7* NOR*xp*_ASAP7* O*xp*_ASAP7* XNOR*xp*_ASAP7* XOR*xp*_ASAP7* \
  FAx1_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* *_ASAP7_75t_SL

# Tree closing: the repair of cts_repair.tcl, then power recovery on paths with slack (run
# power_rec), then the trunk's buffer size chosen for the mean arrival at SS and FF
export POST_CTS_TCL = $(FLOW_DIR)/power_cts.tcl
export POWER_RECOVER_PERCENT = 100
export POWER_TRUNK_MASTERS = BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx24_ASAP7_75t_L \
  BUFx16f_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx24_ASAP7_75t_R
# Mean arrival aimed at the tree stage, below the references (262.9 ps at SS, 154.2 ps at FF) by
# what routing added on average over three layouts of this flow (release 1.2 +4.4 and +6.1 ps, run
# power_c1 +6.1 and +7.3 ps, the first run of these settings +4.2 and +6.5 ps, at SS and FF)
export POWER_ARRIVAL_AIM_SS = 258.0
export POWER_ARRIVAL_AIM_FF = 147.6
