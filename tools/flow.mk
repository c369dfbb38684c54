# Layout flow on laypnr

FLOW_HOME ?= /opt/orfs/flow
FLOW_NETLIST ?= build/synth/vlsu.v
FLOW_SDC ?= constraints/flow.sdc
FLOW_THREADS ?= 8
FLOW_BUILD ?= $(CURDIR)/build/flow
# The 937.5 MHz grade is the variant base. Another grade names its own variant, settings, netlist,
# constraints, stamps and picture (tools/vlsu_1067.mk).
FLOW_VARIANT ?= base
FLOW_CONFIG ?= flow/config.mk
FLOW_SDC_INPUTS ?= $(wildcard constraints/*.sdc)
FLOW_RESULTS := $(FLOW_BUILD)/results/asap7/vlsu/$(FLOW_VARIANT)
FLOW_REPORTS := $(FLOW_BUILD)/reports/asap7/vlsu/$(FLOW_VARIANT)
FLOW_LOGS := $(FLOW_BUILD)/logs/asap7/vlsu/$(FLOW_VARIANT)
FLOW_STAMPS ?= $(FLOW_BUILD)/stamps
FLOW_ROUTED_PICTURE ?= $(FLOW_BUILD)/vlsu_routed.png
LAYPNR := /usr/local/bin/laypnr

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
	WORK_HOME=$(FLOW_BUILD) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	OPENROAD_EXE=$(LAYPNR) \
	NUM_CORES=$(FLOW_THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) \
	SDC_FILE=$(abspath $(FLOW_SDC)) \
	FLOW_SDC_FILE=$(abspath $(FLOW_SDC))

.PHONY: flow-floorplan flow-place flow-cts flow-route flow-eco flow-final flow-timing flow-clean flow-picture \
	flow-check flow-check-bad-input FORCE

FLOW_FLOORPLAN_STAGES := 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn 2_floorplan
FLOW_PLACE_STAGES := 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp \
	3_6_place_repair_timing 3_place

flow-floorplan: $(patsubst %,$(FLOW_RESULTS)/%.def,$(FLOW_FLOORPLAN_STAGES))
flow-place: flow-floorplan $(patsubst %,$(FLOW_RESULTS)/%.def,$(FLOW_PLACE_STAGES))
flow-cts: flow-place $(FLOW_RESULTS)/4_cts.def
flow-route: flow-cts $(patsubst %,$(FLOW_RESULTS)/%.def,5_1_grt 5_2_route 5_3_fillcell)
flow-eco: flow-route $(FLOW_RESULTS)/5_route.def
flow-final: flow-eco $(FLOW_RESULTS)/6_final.gds $(FLOW_ROUTED_PICTURE)

flow-clean:
	rm -rf $(FLOW_BUILD)

# Content stamps: a stamp is rewritten only when the hash of its inputs changes
FLOW_INPUTS_synth := $(FLOW_NETLIST) $(FLOW_SDC_INPUTS) $(sort flow/config.mk $(FLOW_CONFIG))
FLOW_INPUTS_2_1_floorplan := flow/scan_swap.tcl flow/dont_use.tcl
FLOW_INPUTS_2_2_floorplan_macro := flow/macro_place.tcl
FLOW_INPUTS_2_3_floorplan_tapcell := flow/tapcell.tcl
FLOW_INPUTS_2_4_floorplan_pdn := flow/pdn.tcl
FLOW_INPUTS_3_1_place_gp_skip_io := flow/scan_stitch.tcl
FLOW_INPUTS_3_2_place_iop := flow/pins.tcl
FLOW_INPUTS_3_3_place_gp := flow/spares.tcl
FLOW_INPUTS_3_4_place_resized := flow/port_buffers.tcl
FLOW_INPUTS_4_1_cts := flow/clock_trunk.tcl flow/cts_repair.tcl flow/scan_branches.tcl
FLOW_INPUTS_5_1_grt := flow/route_gate.tcl
FLOW_INPUTS_5_4_eco := flow/eco.tcl flow/modes.tcl

$(FLOW_STAMPS)/%.sha256: FORCE
	@mkdir -p $(FLOW_STAMPS)
	@sha256sum $(FLOW_INPUTS_$*) $(FLOW_EXTRA_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Netlist and constraints. The SDC is sourced from its own folder, so that
# the files it sources are found.
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/synth.sha256
	mkdir -p $(FLOW_RESULTS)
	cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	echo "source $(abspath $(FLOW_SDC))" > $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

# Floorplan, with the scan swap in its closing hook. Swapping a flop
# rebuilds its instance, which drops the constraints that name it, so the
# later stages read the project's SDC again instead of the written one.
$(FLOW_RESULTS)/2_1_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOW_STAMPS)/2_1_floorplan.sha256
	$(ORFS) do-2_1_floorplan
	echo "source $(abspath $(FLOW_SDC))" > $(FLOW_RESULTS)/2_1_floorplan.sdc

$(FLOW_RESULTS)/2_2_floorplan_macro.odb: $(FLOW_RESULTS)/2_1_floorplan.odb $(FLOW_STAMPS)/2_2_floorplan_macro.sha256
	$(ORFS) do-2_2_floorplan_macro

$(FLOW_RESULTS)/2_3_floorplan_tapcell.odb: $(FLOW_RESULTS)/2_2_floorplan_macro.odb $(FLOW_STAMPS)/2_3_floorplan_tapcell.sha256
	$(ORFS) do-2_3_floorplan_tapcell

$(FLOW_RESULTS)/2_4_floorplan_pdn.odb: $(FLOW_RESULTS)/2_3_floorplan_tapcell.odb $(FLOW_STAMPS)/2_4_floorplan_pdn.sha256
	$(ORFS) do-2_4_floorplan_pdn

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/2_4_floorplan_pdn.odb
	$(ORFS) do-2_floorplan do-2_floorplan.sdc

# Placement: a first global placement and the scan stitch, pins, timing-driven
# global placement with the spare cells, repair, detailed placement and setup repair
$(FLOW_RESULTS)/3_1_place_gp_skip_io.odb: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_STAMPS)/3_1_place_gp_skip_io.sha256
	$(ORFS) do-3_1_place_gp_skip_io

$(FLOW_RESULTS)/3_2_place_iop.odb: $(FLOW_RESULTS)/3_1_place_gp_skip_io.odb $(FLOW_STAMPS)/3_2_place_iop.sha256
	$(ORFS) do-3_2_place_iop

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/3_2_place_iop.odb $(FLOW_STAMPS)/3_3_place_gp.sha256
	$(ORFS) do-3_3_place_gp

$(FLOW_RESULTS)/3_4_place_resized.odb: $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_STAMPS)/3_4_place_resized.sha256
	$(ORFS) do-3_4_place_resized

$(FLOW_RESULTS)/3_5_place_dp.odb: $(FLOW_RESULTS)/3_4_place_resized.odb
	$(ORFS) do-3_5_place_dp

$(FLOW_RESULTS)/3_6_place_repair_timing.odb: $(FLOW_RESULTS)/3_5_place_dp.odb
	$(ORFS) do-3_place.sdc do-3_6_place_repair_timing

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_6_place_repair_timing.odb
	cp $< $@

# Clock tree, with timing repaired in its closing hook. Later stages read the
# project's SDC again, with the port budgets counted from the built tree.
define tree_sdc
printf 'set ::clock_tree_built 1\nsource %s\n' $(abspath $(FLOW_SDC)) > $(1)
endef

$(FLOW_RESULTS)/4_1_cts.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_STAMPS)/4_1_cts.sha256
	$(ORFS) do-4_1_cts

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/4_1_cts.odb
	cp $< $@
	$(call tree_sdc,$(FLOW_RESULTS)/4_cts.sdc)

# Global route with repair on its parasitics, detailed route and fillers.
# The router stops on overflow beyond the tracks, and the closing hook on
# timing that is far from met.
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(FLOW_STAMPS)/5_1_grt.sha256
	$(ORFS) do-5_1_grt
	$(call tree_sdc,$(FLOW_RESULTS)/5_1_grt.sdc)

$(FLOW_RESULTS)/5_2_route.odb: $(FLOW_RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route

$(FLOW_RESULTS)/5_3_fillcell.odb: $(FLOW_RESULTS)/5_2_route.odb
	$(ORFS) do-5_3_fillcell

# Timing ECO on the routed database, whose result stands in for the routed
# design in the final stage
$(FLOW_RESULTS)/5_4_eco.odb: $(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_STAMPS)/5_4_eco.sha256
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	@touch $@
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/mode_timing.tcl RUN_LOG_NAME_STEM=5_4_eco_modes \
		MODE_TIMING_ODB=5_4_eco.odb MODE_TIMING_REPORT=$(FLOW_REPORTS)/5_4_eco_modes_after.tsv

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_4_eco.odb
	cp $< $@
	$(call tree_sdc,$(FLOW_RESULTS)/5_route.sdc)

# Final database, DEF, netlist and parasitics, then the GDS merged by KLayout
$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_route.odb
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb
	$(ORFS) do-gds

# DEF beside every database, written by laypnr's write_def. The final
# stage writes its own.
$(FLOW_RESULTS)/6_final.def: $(FLOW_RESULTS)/6_final.odb ;

$(FLOW_RESULTS)/%.def: $(FLOW_RESULTS)/%.odb
	ODB_FILE=$< DEF_FILE=$@ $(LAYPNR) -exit -no_init -threads $(FLOW_THREADS) $(FLOW_HOME)/scripts/write_def.tcl

# Placed timing in the functional mode, with scan_en held low
FLOW_TIMING_SDC ?= constraints/func.sdc
flow-timing: $(FLOW_RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/placed_timing.tcl RUN_LOG_NAME_STEM=3_place_func_timing \
		TIMING_SDC=$(abspath $(FLOW_TIMING_SDC))

# Pictures of the placed and the routed layout, drawn by the open openroad
flow-picture: $(FLOW_BUILD)/vlsu_placed.png

$(FLOW_BUILD)/vlsu_placed.png: $(FLOW_RESULTS)/3_place.def
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ \
		openroad -no_init -threads $(FLOW_THREADS) -exit scripts/layout_picture.tcl

$(FLOW_ROUTED_PICTURE): $(FLOW_RESULTS)/6_final.def
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ \
		openroad -no_init -threads $(FLOW_THREADS) -exit scripts/layout_picture.tcl

# Floorplan and scan targets on the placed DEF
flow-check: $(FLOW_RESULTS)/3_place.def
	python3 scripts/check_floorplan.py --def $< --config flow/config.mk --chains $(FLOW_REPORTS)/scan_chains.rpt

# The checker must reject a macro turned R90
flow-check-bad-input:
	@mkdir -p $(FLOW_BUILD)
	@python3 scripts/check_floorplan.py --def tests/cases/macro_r90.def --config flow/config.mk \
		> $(FLOW_BUILD)/check_bad_input.log; status=$$?; cat $(FLOW_BUILD)/check_bad_input.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL macro orientation" $(FLOW_BUILD)/check_bad_input.log; then \
		echo "PASS: the check rejects a macro turned R90"; \
	else \
		echo "FAIL: the check let a macro turned R90 through"; exit 1; \
	fi
