# ECO 1 on the release 1.1 database: patched sources, their synthesis, and the metal-only change on laypnr

ECO_NAME := eco1
ECO_DIR := build/eco
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/vlsu.v
ECO_RESULTS := $(FLOW_BUILD)/results/asap7/vlsu/$(ECO_NAME)
ECO_REPORTS := $(FLOW_BUILD)/reports/asap7/vlsu/$(ECO_NAME)
ECO_LOGS := $(FLOW_BUILD)/logs/asap7/vlsu/$(ECO_NAME)
ECO_STAMPS := $(ECO_DIR)/stamps
# The release 1.1 routed DEF that the change starts from
ECO_START_SHA256 := 9acec364247751d01a397935530b98df9caa27dda57033260bb933c6300967ca

ORFS_ECO := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_BUILD) \
	FLOW_VARIANT=$(ECO_NAME) \
	OPENROAD_EXE=$(LAYPNR) \
	NUM_CORES=$(FLOW_THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(ECO_NETLIST)) \
	SDC_FILE=$(abspath $(FLOW_SDC)) \
	FLOW_SDC_FILE=$(abspath $(FLOW_SDC))

.PHONY: eco-sources eco-synth eco-start eco-layout eco-timing eco-paths eco-signoff eco-own-checks masks masks-bad-input \
	eco-bench eco-early-checks

# Patched copies of the RTL, bench and netlist tests
ECO_SOURCE_INPUTS := design.json $(wildcard eco/*.patch) eco/bench.json scripts/eco_sources.py \
	$(shell find rtl tb sim tests/netlist -type f | sort)

$(ECO_STAMPS)/sources.sha256: FORCE
	@$(call content_stamp,$@,$(ECO_SOURCE_INPUTS),)

$(ECO_DESIGN): $(ECO_STAMPS)/sources.sha256
	python3 scripts/eco_sources.py --out $(ECO_DIR)

eco-sources: $(ECO_DESIGN)

# Synthesis of the patched RTL with the frozen script
$(ECO_STAMPS)/synth.sha256: $(ECO_DESIGN) FORCE
	@$(call content_stamp,$@,$(ECO_DESIGN) $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))' 2>/dev/null) \
	  tools/synth.tcl constraints/vlsu.sdc constraints/tap.sdc /opt/signoff/sdc.tcl,$(shell $(GATESYN) --version))

$(ECO_NETLIST): $(ECO_STAMPS)/synth.sha256
	@mkdir -p $(ECO_SYNTH_DIR)
	@rm -rf $(ECO_SYNTH_DIR)/stages
	@echo "synthesis of the patched RTL: log in $(ECO_SYNTH_DIR)/synth.log"
	@$(GATESYN) tools/synth.tcl $(ECO_SYNTH_DIR) $$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))') \
	  > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { grep -E "ERROR|Error" $(ECO_SYNTH_DIR)/synth.log | head -20; exit 1; }
	@cat $(ECO_SYNTH_DIR)/counts.txt

eco-synth: $(ECO_NETLIST)

# Start from the release 1.1 database, and stop if its routed DEF is not the released one
$(ECO_RESULTS)/6_0_start.odb: $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.def
	@echo "$(ECO_START_SHA256)  $(FLOW_RESULTS)/6_final.def" | sha256sum --check --status \
	  || { echo "FAIL ECO start: $(FLOW_RESULTS)/6_final.def is not the release 1.1 layout (sha256 $(ECO_START_SHA256))"; exit 1; }
	@echo "ECO start: release 1.1 routed DEF, sha256 $(ECO_START_SHA256)"
	mkdir -p $(ECO_RESULTS)
	cp $(FLOW_RESULTS)/6_final.odb $@
	$(foreach sdc,6_0_start 5_1_grt 5_route,$(call tree_sdc,$(ECO_RESULTS)/$(sdc).sdc);)

eco-start: $(ECO_RESULTS)/6_0_start.odb

# Reconnect the spare cells and route the touched nets, then write the final views as the flow does
$(ECO_STAMPS)/layout.sha256: FORCE
	@$(call content_stamp,$@,flow/eco1.tcl,$(ECO_START_SHA256) $(shell $(LAYPNR) -version 2>/dev/null | head -1))

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/6_0_start.odb $(ECO_STAMPS)/layout.sha256
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco1.tcl RUN_LOG_NAME_STEM=6_0_eco1
	$(call tree_sdc,$(ECO_RESULTS)/6_1_fill.sdc)
	@grep -E "^ECO 1|Number of violations" $(ECO_LOGS)/6_0_eco1.log | tail -4

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS_ECO) do-6_final.sdc do-6_report

$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/6_final.odb ;

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(ORFS_ECO) do-gds

eco-layout: $(ECO_RESULTS)/6_final.gds

# Every mode on the extracted wires of the ECO layout
eco-timing: $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/mode_timing.tcl RUN_LOG_NAME_STEM=6_0_eco1_modes \
		MODE_TIMING_ODB=6_1_fill.odb MODE_TIMING_REPORT=$(ECO_REPORTS)/6_0_eco1_modes.tsv

# Endpoints of the new logic in every mode
eco-paths: $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/scripts/eco_paths.tcl RUN_LOG_NAME_STEM=6_0_eco1_paths \
		MODE_TIMING_ODB=6_1_fill.odb ECO_FLOW_DIR=$(CURDIR)/flow ECO_PATHS_REPORT=$(ECO_REPORTS)/eco1_paths.tsv

# Chain report of the ECO layout: the serialize register, a spare flop, follows command_data[0] in its chain
ECO_CHAINS := $(ECO_REPORTS)/scan_chains.rpt

$(ECO_CHAINS): $(FLOW_REPORTS)/scan_chains.rpt scripts/eco_chains.py
	@mkdir -p $(ECO_REPORTS)
	python3 scripts/eco_chains.py --report $< --after 'u_regport.command_data\[0\]$$_DFFE_PP_' \
	  --insert spare_regport_dff_2 --out $@

# The patched bench on the simulator, and the ECO configuration's early checks
eco-bench: $(ECO_DESIGN)
	$(MAKE) --no-print-directory bench-poppy BENCH_DESIGN=$(ECO_DESIGN) BENCH_BUILD=$(CURDIR)/$(ECO_DIR)/bench

eco-early-checks: $(ECO_DESIGN) $(SRAM_VIEWS)
	$(SIGNOFF) run signoff/vlsu_eco1.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff_eco1_bench

# Sign-off of the ECO layout with its own configuration, then the project's own checks on it
eco-signoff: $(ECO_RESULTS)/6_final.gds $(ECO_NETLIST) $(ECO_CHAINS) $(SRAM_VIEWS)
	$(SIGNOFF) run signoff/vlsu_eco1.toml -j $(SIGNOFF_CORES) --record --out build/signoff/vlsu_eco1
	$(MAKE) --no-print-directory eco-own-checks

ECO_OWN = OWN_DIR=build/own_checks_eco1 OWN_DEF=$(ECO_RESULTS)/6_final.def OWN_CHAINS=$(ECO_CHAINS) \
	NETLIST_BENCH=$(ECO_DIR)/src/tests/netlist/netlist_tb.sv NETLIST_EXCERPTS=runs/excerpts/eco-1-scan-bist

eco-own-checks: $(ECO_CHAINS) $(ECO_DESIGN)
	$(MAKE) --no-print-directory own-checks $(ECO_OWN)

# Masks that the change needs: the layers whose shapes differ between the release 1.1 and ECO GDS
MASKS_BEFORE ?= $(FLOW_RESULTS)/6_final.gds
MASKS_AFTER ?= $(ECO_RESULTS)/6_final.gds
MASKS_DIR ?= build/masks

masks: $(MASKS_BEFORE) $(MASKS_AFTER)
	@mkdir -p $(MASKS_DIR)
	$(PYTHON_EXE) scripts/gds_masks.py --before $(MASKS_BEFORE) --after $(MASKS_AFTER) --top vlsu \
	  --out $(MASKS_DIR)/masks.txt

# The comparison must fail a copy of the layout with one M1 shape of the top cell moved by 300 nm
masks-bad-input:
	@mkdir -p $(MASKS_DIR)/bad
	$(PYTHON_EXE) scripts/gds_move_shape.py --input $(MASKS_BEFORE) --output $(MASKS_DIR)/bad/moved_m1.gds \
	  --top vlsu --layer 19/0 --shift 0.3
	@$(PYTHON_EXE) scripts/gds_masks.py --before $(MASKS_BEFORE) --after $(MASKS_DIR)/bad/moved_m1.gds --top vlsu \
	  --out $(MASKS_DIR)/bad/masks.txt > $(MASKS_DIR)/bad/masks.log; \
	status=$$?; tail -4 $(MASKS_DIR)/bad/masks.log; \
	if [ $$status -eq 1 ] && grep -q "^FAIL base layers: M1 drawing (19/0)$$" $(MASKS_DIR)/bad/masks.txt; then \
	  echo "PASS: the mask comparison rejects a moved M1 shape"; \
	else \
	  echo "FAIL: the mask comparison let a moved M1 shape through (exit $$status)"; exit 1; \
	fi
