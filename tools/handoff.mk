# Hand-off views of the routed block, written by laypnr

HANDOFF_DIR ?= build/handoff
HANDOFF_THREADS ?= 4
HANDOFF_STAMPS := $(HANDOFF_DIR)/stamps
HANDOFF_RESULTS ?= $(FLOW_RESULTS)
HANDOFF_ODB = $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_DEF = $(HANDOFF_RESULTS)/6_final.def
HANDOFF_MODES := func mbist tap shift capture
HANDOFF_SDC_DIR ?= constraints
HANDOFF_CORNERS := ss ff
HANDOFF_LAYPNR = FLOW_HOME=$(FLOW_HOME) $(LAYPNR) -exit -threads $(HANDOFF_THREADS)
handoff_corner = $(subst ss,SS,$(subst ff,FF,$(1)))

.PHONY: handoff-bad-input

# Content stamps of the views' inputs, the final layout among them. A view
# is written again only when one of them changes.
HANDOFF_INPUTS_gds = $(HANDOFF_RESULTS)/6_final.gds
HANDOFF_INPUTS_layout = $(HANDOFF_ODB) $(HANDOFF_DEF) scripts/handoff_layout.tcl scripts/corner_libraries.tcl
HANDOFF_INPUTS_views = $(HANDOFF_ODB) $(HANDOFF_SDC_DIR)/views.sdc constraints/vlsu.sdc flow/modes.tcl \
	scripts/handoff_views.tcl scripts/corner_libraries.tcl
HANDOFF_INPUTS_ports = $(HANDOFF_ODB) $(HANDOFF_SDC_DIR)/views.sdc constraints/vlsu.sdc scripts/port_timing.tcl \
	scripts/corner_libraries.tcl
$(foreach mode,$(HANDOFF_MODES),$(eval HANDOFF_INPUTS_sdc_$(mode) = $(HANDOFF_ODB) $(HANDOFF_SDC_DIR)/$(mode).sdc \
	constraints/vlsu.sdc scripts/handoff_sdc.tcl))

# Keep the stamps, which make would otherwise delete as intermediate files
.PRECIOUS: $(HANDOFF_STAMPS)/%.sha256

$(HANDOFF_STAMPS)/%.sha256: FORCE
	@$(call content_stamp,$@,$(HANDOFF_INPUTS_$*),$(LAYPNR))

# Netlists with and without the physical-only cells, the abstract as
# written, and the supply shapes for its pins
$(HANDOFF_DIR)/vlsu.v $(HANDOFF_DIR)/vlsu_physical.v $(HANDOFF_DIR)/work/vlsu_abstract.lef \
$(HANDOFF_DIR)/work/supply_shapes.tsv &: $(HANDOFF_STAMPS)/layout.sha256
	@mkdir -p $(HANDOFF_DIR)/work $(HANDOFF_DIR)/logs
	LAYOUT_DESIGN=$(HANDOFF_ODB) LAYOUT_DIR=$(HANDOFF_DIR)/work \
	  $(HANDOFF_LAYPNR) scripts/handoff_layout.tcl > $(HANDOFF_DIR)/logs/layout.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/logs/layout.log; exit 1; }
	@grep "^layout views:" $(HANDOFF_DIR)/logs/layout.log
	mv $(HANDOFF_DIR)/work/vlsu.v $(HANDOFF_DIR)/work/vlsu_physical.v $(HANDOFF_DIR)/

# Timing model and parasitics of one corner, in a session of its own with
# only that corner's libraries loaded
$(HANDOFF_DIR)/vlsu_%.lib $(HANDOFF_DIR)/vlsu_%.spef: $(HANDOFF_STAMPS)/views.sha256
	@mkdir -p $(HANDOFF_DIR)/logs
	VIEW_CORNER=$(call handoff_corner,$*) VIEW_DESIGN=$(HANDOFF_ODB) VIEW_SDC=$(HANDOFF_SDC_DIR)/views.sdc \
	  VIEW_SPEF=$(HANDOFF_DIR)/vlsu_$*.spef VIEW_MODEL=$(HANDOFF_DIR)/vlsu_$*.lib \
	  FLOW_SDC_FILE=$(abspath $(FLOW_SDC)) \
	  $(HANDOFF_LAYPNR) scripts/handoff_views.tcl > $(HANDOFF_DIR)/logs/views_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/logs/views_$*.log; exit 1; }
	@grep "^views:" $(HANDOFF_DIR)/logs/views_$*.log

# Port timing of the flat block on the same parasitics, for the model check
$(HANDOFF_DIR)/check/ports_%.tsv: $(HANDOFF_DIR)/vlsu_%.spef $(HANDOFF_STAMPS)/ports.sha256
	@mkdir -p $(HANDOFF_DIR)/check $(HANDOFF_DIR)/logs
	set -o pipefail; VIEW_CORNER=$(call handoff_corner,$*) VIEW_DESIGN=$(HANDOFF_ODB) VIEW_SDC=$(HANDOFF_SDC_DIR)/views.sdc \
	  VIEW_SPEF=$(HANDOFF_DIR)/vlsu_$*.spef PORT_TIMING=$@ \
	  $(HANDOFF_LAYPNR) scripts/port_timing.tcl 2>&1 | tee $(HANDOFF_DIR)/logs/ports_$*.log \
	  | grep --line-buffered "port timing:" \
	  || { tail -20 $(HANDOFF_DIR)/logs/ports_$*.log; rm -f $@; exit 1; }

# One mode's constraints written out plain, then held to contain nothing
# of the sign-off command's SDC procedures that the project's constraints source
$(HANDOFF_DIR)/sdc/%.sdc: $(HANDOFF_DIR)/vlsu_ss.spef $(HANDOFF_DIR)/vlsu_ff.spef $(HANDOFF_STAMPS)/sdc_%.sha256
	@mkdir -p $(HANDOFF_DIR)/sdc $(HANDOFF_DIR)/logs
	SDC_MODE=$* SDC_DIR=$(HANDOFF_SDC_DIR) SDC_DESIGN=$(HANDOFF_ODB) SDC_OUT=$@.new \
	  SDC_SPEF_SS=$(HANDOFF_DIR)/vlsu_ss.spef SDC_SPEF_FF=$(HANDOFF_DIR)/vlsu_ff.spef \
	  $(HANDOFF_LAYPNR) scripts/handoff_sdc.tcl > $(HANDOFF_DIR)/logs/sdc_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/logs/sdc_$*.log; exit 1; }
	@if grep -n -E '/opt/signoff|at_mean_arrival|mean_clock_arrival|clock_arrival|^[[:space:]]*source[[:space:]]' $@.new; then \
	  echo "FAIL constraints $*: the written file still calls on the sign-off command's SDC procedures"; exit 1; \
	fi
	@mv $@.new $@
	@echo "constraints $*: $$(grep -c . $@) lines in $@, no call on the sign-off command's SDC procedures"

# Bad inputs of the model check. A model written without the routed wires
# must be rejected. A driver on the clock ports is also tried: the notes on
# the tool say that it folds the driver into every arc, so the model it
# gives must either be unchanged or be rejected.
handoff-bad-input: $(HANDOFF_DIR)/vlsu_ss.lib $(HANDOFF_DIR)/check/ports_ss.tsv
	@mkdir -p $(HANDOFF_DIR)/bad $(HANDOFF_DIR)/logs
	@VIEW_DESIGN=$(HANDOFF_ODB) VIEW_MODEL=$(HANDOFF_DIR)/bad/vlsu_ss_without_wires.lib \
	  $(HANDOFF_LAYPNR) tests/cases/views_without_wires.tcl > $(HANDOFF_DIR)/logs/views_without_wires.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/logs/views_without_wires.log; echo "FAIL: no model without the wires"; exit 1; }
	@$(PYTHON) scripts/check_timing_model.py --model $(HANDOFF_DIR)/bad/vlsu_ss_without_wires.lib \
	  --ports $(HANDOFF_DIR)/check/ports_ss.tsv --corner SS > $(HANDOFF_DIR)/bad/check_without_wires.txt; status=$$?; \
	tail -2 $(HANDOFF_DIR)/bad/check_without_wires.txt; \
	if [ $$status -ne 0 ] && grep -q "^FAIL timing model" $(HANDOFF_DIR)/bad/check_without_wires.txt; then \
	  echo "PASS: the model check rejects a model written without the routed wires"; \
	else \
	  echo "FAIL: the model check let a model without the routed wires through"; exit 1; \
	fi
	@VIEW_CORNER=SS VIEW_DESIGN=$(HANDOFF_ODB) VIEW_SDC=tests/cases/views_clock_driver.sdc \
	  VIEW_SPEF=$(HANDOFF_DIR)/bad/vlsu_ss.spef VIEW_MODEL=$(HANDOFF_DIR)/bad/vlsu_ss_clock_driver.lib \
	  FLOW_SDC_FILE=$(abspath $(FLOW_SDC)) \
	  $(HANDOFF_LAYPNR) scripts/handoff_views.tcl > $(HANDOFF_DIR)/logs/views_clock_driver.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/logs/views_clock_driver.log; echo "FAIL: no model with a driven clock port"; exit 1; }
	@if cmp -s $(HANDOFF_DIR)/bad/vlsu_ss_clock_driver.lib $(HANDOFF_DIR)/vlsu_ss.lib; then \
	  echo "PASS: a driver on the clock ports leaves the model unchanged"; \
	elif $(PYTHON) scripts/check_timing_model.py --model $(HANDOFF_DIR)/bad/vlsu_ss_clock_driver.lib \
	    --ports $(HANDOFF_DIR)/check/ports_ss.tsv --corner SS > $(HANDOFF_DIR)/bad/check_clock_driver.txt; then \
	  echo "FAIL: the model check let a model changed by a clock driver through"; exit 1; \
	else \
	  tail -1 $(HANDOFF_DIR)/bad/check_clock_driver.txt; \
	  echo "PASS: the model check rejects a model changed by a clock driver"; \
	fi
