# Synthesis

GATESYN ?= gatesyn
SYNTH_DIR := build/synth
SYNTH_INPUTS := design.json $(RTL_FILES) tools/synth.tcl constraints/vlsu.sdc constraints/tap.sdc /opt/signoff/sdc.tcl

$(SYNTH_DIR)/inputs.sha256: FORCE
	@$(call content_stamp,$@,$(SYNTH_INPUTS),$(shell $(GATESYN) --version))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@echo "synthesis: $(words $(RTL_FILES)) RTL files, log in $(SYNTH_DIR)/synth.log"
	@rm -rf $(SYNTH_DIR)/stages
	@$(GATESYN) tools/synth.tcl $(SYNTH_DIR) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { grep -E "ERROR|Error" $(SYNTH_DIR)/synth.log | head -20; echo "synthesis: failed"; exit 1; }
	@grep -E "FLOW-04[0-2]|PROOF-001" $(SYNTH_DIR)/synth.log || true
	@cat $(SYNTH_DIR)/counts.txt

# Cells by unit, from a build that keeps the hierarchy
.PHONY: synth-units
synth-units:
	@mkdir -p build/synth_units
	@SYNTH_UNITS=1 $(GATESYN) tools/synth.tcl build/synth_units $(RTL_FILES) > build/synth_units/synth.log 2>&1 \
	  || { tail -20 build/synth_units/synth.log; exit 1; }
	@echo "synthesis by unit: build/synth_units/cell_usage.txt"
