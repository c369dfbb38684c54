# Trial of the narrow outline: its floorplan, pins and grid as planned, through global route, with
# timing reported after global route without stopping, so that the trial is timed where it lands

include $(dir $(lastword $(MAKEFILE_LIST)))config_narrow.mk

export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_report.tcl
