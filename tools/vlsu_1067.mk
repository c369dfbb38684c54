# The 1066.7 MHz grade: release 1.2's logic (the RTL with ECO 1's patch) laid out anew at 937.5 ps,
# synthesized by gatesyn and laid out by laypnr through the flow of tools/flow.mk, as its own
# variant. The 937.5 MHz grade's targets are untouched.

G1067_DIR := build/g1067
G1067_SYNTH_DIR := $(G1067_DIR)/synth
G1067_NETLIST := $(G1067_SYNTH_DIR)/vlsu.v
G1067_PERIOD_PS := 937.5
G1067_SYNTH_OPTIONS ?= -effort high
G1067_SDC_INPUTS = $(wildcard constraints/*.sdc) $(wildcard constraints/1067/*.sdc)

# Synthesis of the patched RTL at the grade's period
$(G1067_DIR)/stamps/synth.sha256: $(ECO_DESIGN) FORCE
	@$(call content_stamp,$@,$(ECO_DESIGN) $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))' 2>/dev/null) \
	  tools/synth.tcl constraints/vlsu.sdc constraints/tap.sdc /opt/signoff/sdc.tcl,$(G1067_PERIOD_PS) $(G1067_SYNTH_OPTIONS) $(shell $(GATESYN) --version))

$(G1067_NETLIST): $(G1067_DIR)/stamps/synth.sha256
	@mkdir -p $(G1067_SYNTH_DIR)
	@rm -rf $(G1067_SYNTH_DIR)/stages
	@echo "synthesis of the patched RTL at $(G1067_PERIOD_PS) ps: log in $(G1067_SYNTH_DIR)/synth.log"
	@SYNTH_CLK_PERIOD_PS=$(G1067_PERIOD_PS) SYNTH_OPTIONS='$(G1067_SYNTH_OPTIONS)' \
	  $(GATESYN) tools/synth.tcl $(G1067_SYNTH_DIR) $$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))') \
	  > $(G1067_SYNTH_DIR)/synth.log 2>&1 || { grep -E "ERROR|Error" $(G1067_SYNTH_DIR)/synth.log | head -20; exit 1; }
	@grep -E "FLOW-04[0-2]" $(G1067_SYNTH_DIR)/synth.log || true
	@cat $(G1067_SYNTH_DIR)/counts.txt

# The grade's flow: a make of its own with the variant's names
G1067_FLOW = $(MAKE) --no-print-directory FLOW_SDC=constraints/1067/flow.sdc \
	FLOW_SDC_INPUTS='$(G1067_SDC_INPUTS)'

G1067_TRIAL_FLOW = $(G1067_FLOW) FLOW_VARIANT=g1067_trial FLOW_CONFIG=flow/config_1067_trial.mk \
	FLOW_NETLIST=$(ECO_NETLIST) FLOW_STAMPS=$(FLOW_BUILD)/stamps/g1067_trial \
	FLOW_EXTRA_2_1_floorplan=flow/release_pins.tcl FLOW_EXTRA_3_3_place_gp=flow/release_pins.tcl FLOW_EXTRA_5_1_grt=flow/route_report.tcl

# The grade lays out release 1.2's netlist: the netlist synthesized at 937.5 ps came out worse after
# global route (runs/g1067.rst)
G1067_LAYOUT_NETLIST ?= $(ECO_NETLIST)

G1067_LAYOUT_FLOW = $(G1067_FLOW) FLOW_VARIANT=g1067 FLOW_CONFIG=flow/config_1067.mk \
	FLOW_NETLIST=$(G1067_LAYOUT_NETLIST) FLOW_STAMPS=$(FLOW_BUILD)/stamps/g1067 \
	FLOW_ROUTED_PICTURE=$(FLOW_BUILD)/vlsu_1067_routed.png \
	FLOW_EXTRA_2_1_floorplan=flow/release_pins.tcl FLOW_EXTRA_3_3_place_gp=flow/release_pins.tcl

.PHONY: g1067-synth g1067-trial g1067-place g1067-grt g1067-final

g1067-synth: $(G1067_NETLIST)

# Trial: release 1.2's netlist on the 937.5 MHz grade's settings, through global route
g1067-trial: $(ECO_NETLIST)
	$(G1067_TRIAL_FLOW) $(FLOW_BUILD)/results/asap7/vlsu/g1067_trial/5_1_grt.odb

g1067-place: $(G1067_LAYOUT_NETLIST)
	$(G1067_LAYOUT_FLOW) $(FLOW_BUILD)/results/asap7/vlsu/g1067/3_place.odb

g1067-grt: $(G1067_LAYOUT_NETLIST)
	$(G1067_LAYOUT_FLOW) $(FLOW_BUILD)/results/asap7/vlsu/g1067/5_1_grt.odb

g1067-final: $(G1067_LAYOUT_NETLIST)
	$(G1067_LAYOUT_FLOW) flow-final

# Setup endpoints within a share of the period in every mode, one session a mode, on a stage of a
# variant: make path-classes PATH_VARIANT=g1067_trial PATH_STAGE=5_1_grt
PATH_VARIANT ?= g1067
PATH_STAGE ?= 5_1_grt
PATH_SHARE ?= 0.10
PATH_SDC_DIR ?= constraints/1067
PATH_PERIOD_PS ?= $(G1067_PERIOD_PS)
PATH_DIR ?= $(FLOW_BUILD)/reports/asap7/vlsu/$(PATH_VARIANT)/path_classes_$(PATH_STAGE)
PATH_WIRES = $(if $(filter 5_%,$(PATH_STAGE)),global_routing,$(if $(PATH_SPEF),spef,placement))
# Extracted wires for a routed stage, such as sign-off's parasitics at SS
PATH_SPEF ?=

.PHONY: path-classes
path-classes:
	@mkdir -p $(PATH_DIR)
	@for mode in func mbist tap shift capture; do \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	    WORK_HOME=$(FLOW_BUILD) FLOW_VARIANT=$(PATH_VARIANT) OPENROAD_EXE=$(LAYPNR) NUM_CORES=2 \
	    SDC_FILE=$(abspath $(PATH_SDC_DIR)/flow.sdc) FLOW_SDC_FILE=$(abspath $(PATH_SDC_DIR)/flow.sdc) \
	    run RUN_SCRIPT=$(CURDIR)/scripts/path_classes.tcl RUN_LOG_NAME_STEM=path_classes_$(PATH_STAGE)_$$mode \
	    PATH_MODE=$$mode PATH_ODB=$(PATH_STAGE).odb PATH_WIRES=$(PATH_WIRES) PATH_SPEF=$(abspath $(PATH_SPEF)) PATH_SHARE=$(PATH_SHARE) \
	    PATH_REPORT=$(PATH_DIR)/$$mode.tsv > $(PATH_DIR)/$$mode.log 2>&1 & \
	done; wait; grep -h "^Path classes" $(PATH_DIR)/*.log
	python3 scripts/path_classes.py $(PATH_DIR)/*.tsv --period-ps $(PATH_PERIOD_PS) --out $(PATH_DIR)/classes.txt

# Design description of the grade: ECO 1's sources and bench, clk at the grade's period, so that the
# bench and its power window run at 1066.7 MHz
G1067_DESIGN := $(G1067_DIR)/design.json
G1067_PERIOD_NS := 0.9375

$(G1067_DESIGN): $(ECO_DESIGN) scripts/grade_design.py
	python3 scripts/grade_design.py --design $(ECO_DESIGN) --period-ns $(G1067_PERIOD_NS) --out $@

# Sign-off of the grade's layout, then the project's own checks on it
G1067_RESULTS := $(FLOW_BUILD)/results/asap7/vlsu/g1067
G1067_REPORTS := $(FLOW_BUILD)/reports/asap7/vlsu/g1067
G1067_OUT := build/signoff/vlsu_1067

.PHONY: g1067-signoff g1067-own-checks g1067-bad-inputs g1067-bench-bad-input g1067-early-checks g1067-ir-patterns g1067-handoff \
	g1067-bench g1067-abstract-bad-input g1067-model-bad-input

g1067-signoff: g1067-final $(G1067_DESIGN) $(SRAM_VIEWS)
	$(SIGNOFF) run signoff/vlsu_1067.toml -j $(SIGNOFF_CORES) --record --out $(G1067_OUT)
	$(MAKE) --no-print-directory g1067-own-checks

# The netlist bench of release 1.2 reads the serialize register at ECO 1's spare flop,
# spare_regport_dff_2. The grade synthesizes the patched RTL, so its serialize register is the
# synthesized u_regport.cfg_serialize flop, and the ECO's spare flop stands unused. The grade's copy
# of the bench reads that register; its build stops unless the register is in the grade's netlist
# and every reference was replaced.
G1067_SERIALIZE := u_regport.cfg_serialize$$_DFFE_PP_
G1067_NETLIST_BENCH := $(G1067_DIR)/netlist_tb.sv
G1067_BENCH_NETLIST ?= build/own_checks_1067/netlist/vlsu.v

$(G1067_NETLIST_BENCH): $(ECO_DESIGN) tools/vlsu_1067.mk FORCE
	@mkdir -p $(dir $@)
	@grep -qF '\$(G1067_SERIALIZE) ' $(G1067_BENCH_NETLIST) || \
	  { echo 'FAIL grade bench: no register $(G1067_SERIALIZE) in $(G1067_BENCH_NETLIST)'; exit 1; }
	@sed -e 's/dut\.spare_regport_dff_2\.QN/dut.\\$(G1067_SERIALIZE) .QN/g' \
	  -e 's/the serialize register, a spare flop with an inverted output,/the serialize register, a synthesized flop with an inverted output,/' \
	  $(ECO_DIR)/src/tests/netlist/netlist_tb.sv > $@.new
	@if grep -q spare_regport_dff_2 $@.new || [ $$(grep -cF '$(G1067_SERIALIZE) .QN' $@.new) -ne 3 ]; then \
	  echo "FAIL grade bench: the serialize register's three references were not all replaced"; rm -f $@.new; exit 1; fi
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
	@echo 'grade bench: $@ reads the serialize register at $(G1067_SERIALIZE)'

G1067_OWN = OWN_DIR=build/own_checks_1067 OWN_DEF=$(G1067_RESULTS)/6_final.def \
	OWN_PLACED_DEF=$(G1067_RESULTS)/3_place.def OWN_CHAINS=$(G1067_REPORTS)/scan_chains.rpt \
	OWN_CONFIG=flow/config_1067.mk OWN_SDC_DIR=constraints/1067 OWN_SIGNOFF_CONFIG=signoff/vlsu_1067.toml \
	NETLIST_BENCH=$(G1067_NETLIST_BENCH) NETLIST_PLUSARGS=+clk_period_ns=$(G1067_PERIOD_NS) \
	NETLIST_EXCERPTS=runs/excerpts/g1067-scan-bist

# The grade's netlist, then the bench copy that reads its serialize register
.PHONY: g1067-netlist-bench
g1067-netlist-bench: $(ECO_DESIGN)
	$(MAKE) --no-print-directory $(G1067_OWN) build/own_checks_1067/netlist/vlsu.v
	$(MAKE) --no-print-directory $(G1067_NETLIST_BENCH)

g1067-own-checks: g1067-netlist-bench
	$(MAKE) --no-print-directory own-checks $(G1067_OWN)

g1067-bad-inputs: g1067-netlist-bench
	$(MAKE) --no-print-directory own-bad-inputs $(G1067_OWN)

# The bench copy must not be made for a register that the grade's netlist lacks
.PHONY: g1067-bench-bad-input
g1067-bench-bad-input: g1067-netlist-bench
	@if $(MAKE) --no-print-directory $(G1067_DIR)/bad/netlist_tb.sv G1067_SERIALIZE=u_regport.cfg_serialise \
	    G1067_NETLIST_BENCH=$(G1067_DIR)/bad/netlist_tb.sv 2>&1 | tee $(G1067_DIR)/bench_bad_input.log | grep -q '^FAIL grade bench'; then \
	  echo "PASS: the grade's bench copy is refused for a register missing from the netlist"; \
	else \
	  echo "FAIL: the grade's bench copy was made for a register missing from the netlist"; exit 1; \
	fi

# The bench on the grade's design description, and the configuration's lock and design checks
g1067-early-checks: $(G1067_DESIGN) $(SRAM_VIEWS)
	$(SIGNOFF) run signoff/vlsu_1067.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff_1067_bench

# Drop of the other checkerboard assignment and of the row pattern on the grade's layout
g1067-ir-patterns: $(G1067_RESULTS)/6_final.def
	$(MAKE) --no-print-directory ir-patterns IR_CONFIG=signoff/vlsu_1067.toml IR_DEF=$< IR_DIR=build/ir_1067

# Hand-off views of the grade, checked as release 1.2's are, with the abstract held equal to release
# 1.2's but for the obstructions
G1067_HANDOFF := build/handoff_1067
G1067_HANDOFF_MAKE = $(MAKE) --no-print-directory HANDOFF_DIR=$(G1067_HANDOFF) HANDOFF_RESULTS=$(G1067_RESULTS) \
	HANDOFF_SDC_DIR=constraints/1067 FLOW_SDC=constraints/1067/flow.sdc

g1067-handoff: g1067-final
	$(G1067_HANDOFF_MAKE) handoff-views handoff-check-model handoff-pin-order
	$(MAKE) --no-print-directory build/handoff/vlsu.lef build/handoff/vlsu_ss.lib build/handoff/vlsu_ff.lib
	python3 scripts/compare_abstract.py --reference build/handoff/vlsu.lef --lef $(G1067_HANDOFF)/vlsu.lef
	python3 scripts/compare_models.py --reference build/handoff/vlsu_ss.lib --model $(G1067_HANDOFF)/vlsu_ss.lib
	python3 scripts/compare_models.py --reference build/handoff/vlsu_ff.lib --model $(G1067_HANDOFF)/vlsu_ff.lib
	cp $(G1067_REPORTS)/scan_chains.rpt $(G1067_HANDOFF)/scan_chains.rpt
	@echo "handoff: views of $(G1067_RESULTS) in $(G1067_HANDOFF)"

# The model comparison must fail a model whose clk arcs name tck
g1067-model-bad-input: build/handoff/vlsu_ss.lib
	@mkdir -p $(G1067_HANDOFF)/bad
	@sed 's/related_pin : "clk"/related_pin : "tck"/' $< > $(G1067_HANDOFF)/bad/vlsu_ss_tck.lib
	@python3 scripts/compare_models.py --reference $< --model $(G1067_HANDOFF)/bad/vlsu_ss_tck.lib \
	  > $(G1067_HANDOFF)/bad/compare_model.txt; status=$$?; head -3 $(G1067_HANDOFF)/bad/compare_model.txt; \
	if [ $$status -ne 0 ] && grep -q "^FAIL timing model ports" $(G1067_HANDOFF)/bad/compare_model.txt; then \
	  echo "PASS: the model comparison rejects arcs moved to another clock"; \
	else \
	  echo "FAIL: the model comparison let arcs moved to another clock through"; exit 1; \
	fi

# The abstract comparison must fail an abstract with the clock pin moved by 0.2 um
g1067-abstract-bad-input: build/handoff/vlsu.lef
	@mkdir -p $(G1067_HANDOFF)/bad
	@sed 's/RECT  6 0 6.024 0.084 ;/RECT  6.2 0 6.224 0.084 ;/' $< > $(G1067_HANDOFF)/bad/clock_pin_moved.lef
	@python3 scripts/compare_abstract.py --reference $< --lef $(G1067_HANDOFF)/bad/clock_pin_moved.lef \
	  > $(G1067_HANDOFF)/bad/compare.txt; status=$$?; cat $(G1067_HANDOFF)/bad/compare.txt; \
	if [ $$status -ne 0 ] && grep -q "^FAIL abstract" $(G1067_HANDOFF)/bad/compare.txt; then \
	  echo "PASS: the abstract comparison rejects a moved clock pin"; \
	else \
	  echo "FAIL: the abstract comparison let a moved clock pin through"; exit 1; \
	fi

# The committed pin script must be the one that release 1.2's routed DEF gives
.PHONY: g1067-pins-check
g1067-pins-check: $(ECO_RESULTS)/6_final.def
	@mkdir -p $(G1067_DIR)
	@python3 scripts/release_pins.py --def $< --out $(G1067_DIR)/release_pins.tcl
	@if cmp -s $(G1067_DIR)/release_pins.tcl flow/release_pins.tcl; then \
	  echo "PASS release pins: flow/release_pins.tcl is what $< gives"; \
	else \
	  diff flow/release_pins.tcl $(G1067_DIR)/release_pins.tcl | head -5; \
	  echo "FAIL release pins: flow/release_pins.tcl differs from what $< gives"; exit 1; \
	fi
