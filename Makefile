# VLSU bank slice

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

.DEFAULT_GOAL := all
.PHONY: all synth flow-place equiv early bench mutants model check-floorplan signoff ci flow-floorplan-picture bump-map \
	handoff handoff-check-model handoff-pin-order pin-order handoff-abstract-bad-input ir-patterns stage-timing \
	handoff-abstract-release handoff-masks eco-chains-bad-input eco-picture handoff-views FORCE
FORCE:

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_NETLIST := build/synth/vlsu.v
PLACED_DEF = $(FLOW_RESULTS)/3_place.def

# Rewrite a stamp only when the hash of its inputs changes, so that a stage reruns on content, not dates.
# $(1) stamp, $(2) files, $(3) other words that count, such as tool versions. The new hash goes to a
# file of the shell's own, so that makes running side by side can stamp the same inputs.
define content_stamp
mkdir -p $(dir $(1)) && { sha256sum $(2) && echo '$(3)'; } > $(1).new$$$$ \
  && if cmp -s $(1).new$$$$ $(1); then rm -f $(1).new$$$$; else mv -f $(1).new$$$$ $(1); fi
endef

# SRAM views for power, with internal power and leakage removed. Set ahead of the includes, whose
# sign-off targets name them as prerequisites.
SRAM_VIEWS := build/views/fakeram_256x64.lib build/views/fakeregfile_64x64.lib
$(SRAM_VIEWS): scripts/sram_power_views.py
	$(PYTHON) scripts/sram_power_views.py build/views

include tools/synth.mk
include $(filter-out tools/synth.mk tools/equivalence.mk,$(sort $(wildcard tools/*.mk)))
include tools/equivalence.mk

all: synth flow-place equiv

# Have the layout flow hash the netlist only after synthesis has written it
$(FLOW_STAMPS)/synth.sha256: $(FLOW_NETLIST)

synth: $(SYNTH_NETLIST)

flow-place: synth

equiv: equiv-synth equiv-place

# Constraints and taps of the placed design in every mode
early: flow-place $(SRAM_VIEWS)
	$(SIGNOFF) run signoff/vlsu.toml -j $(SIGNOFF_CORES) --early $(PLACED_DEF) --out build/signoff_early

bench: $(SRAM_VIEWS)
	$(SIGNOFF) run signoff/vlsu.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff_bench

mutants: $(SRAM_VIEWS)
	$(SIGNOFF) run signoff/vlsu.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff_mutants

model:
	$(MAKE) -C model

check-floorplan: flow-check flow-check-bad-input

# Every level from a clean checkout to GDS, the sign-off command with its figures recorded in
# runs/signoff.csv, then the project's own checks. Release 1.1 is built and signed off first, then
# ECO 1 is made on its routed database and signed off with its own configuration.
signoff: all flow-final $(SRAM_VIEWS)
	$(SIGNOFF) run signoff/vlsu.toml -j $(SIGNOFF_CORES) --record --out build/signoff/vlsu
	$(MAKE) own-checks
	$(MAKE) eco-signoff

ci:
	bash .ci/run

# The 1066.7 MHz grade (tools/vlsu_1067.mk), on release 1.2's logic, outline and pins:
#   make g1067-final          its layout, variant g1067, after release 1.2's netlist
#   make g1067-signoff        signoff/vlsu_1067.toml with the record, then the own checks on it
#   make g1067-handoff        its views, the model checked, the abstract and models held to release 1.2's
#   make g1067-ir-patterns    the drop of the other checkerboard and of the row pattern
#   make g1067-pins-check     the committed pin script against release 1.2's routed DEF
#   make g1067-trial          the trial: release 1.1's settings at 937.5 ps through global route
#   make g1067-own-checks     the own checks on the grade's layout, its bench reading its own serialize register
#   make g1067-bad-inputs, g1067-bench-bad-input, g1067-model-bad-input, g1067-abstract-bad-input
#                             the bad inputs of the grade's own checks and comparisons
#   make power-split, vt-by-unit   both grades' power split and cells by unit and Vt
#   make release-2.0          the release build of both grades, as run release-2.0 ran it

# The narrow outline (tools/vlsu_narrow.mk), release 1.2's logic at 937.5 MHz on 117.99 x 235.98 um:
#   make narrow-final         its layout, variant narrow, after release 1.2's netlist
#   make narrow-signoff       signoff/vlsu_narrow.toml with the record, then the own checks and pin check on it
#   make narrow-handoff       its views with the model checked, its pin order file and the pin check
#   make narrow-ir-patterns   the drop of the other checkerboard, the rows and the four-row offset
#   make narrow-trial         the trial: the planned floorplan through global route, variant narrow_trial
#   make narrow-trial-paths, narrow-region-density, narrow-congestion-map, narrow-trial-picture
#                             the trial's record: path classes, density by region, congestion, floorplan
#   make narrow-own-checks, narrow-bad-inputs, narrow-pin-check, narrow-pin-check-bad-input
#                             the own checks on its layout and their bad inputs
#   make narrow-early-checks, narrow-ci-checks   what CI runs of it
#   make release-3.0          the release build of the three designs, as run release-3.0 ran it

# The release build of both grades from a clean checkout: release 1.1 and 1.2 rebuilt, release 1.2
# signed off with its own checks, the grade signed off with its record and own checks, its hand-off
# and drop patterns, and the grade's release run
.PHONY: release-2.0
release-2.0:
	$(MAKE) eco-layout g1067-final
	$(MAKE) eco-signoff
	$(MAKE) g1067-signoff
	$(MAKE) g1067-handoff g1067-ir-patterns
	$(SIGNOFF) run signoff/vlsu_1067.toml -j $(SIGNOFF_CORES) --release --out build/signoff/release_1067

# The release build of the three designs from a clean checkout: release 1.1, 1.2, 2.0 and the narrow
# outline laid out, release 1.2 and 2.0 signed off with their own checks, the narrow outline signed
# off with its record, own checks, hand-off and drop patterns, and its release run
.PHONY: release-3.0
release-3.0:
	$(MAKE) eco-layout g1067-final narrow-final
	$(MAKE) eco-signoff
	$(MAKE) g1067-signoff
	$(MAKE) narrow-signoff
	$(MAKE) narrow-handoff narrow-ir-patterns
	$(SIGNOFF) run signoff/vlsu_narrow.toml -j $(SIGNOFF_CORES) --release --out build/signoff/release_narrow

# The power revision (tools/vlsu_power.mk), release 1.2's function and footprint at lower power:
#   make power-final          its layout, variant power, from revision/rtl.patch on release 1.2's RTL
#   make power-signoff        signoff/vlsu_power.toml with the record, then the own checks on it
#   make power-handoff        its views, the model checked, the abstract held to release 1.2's
#   make power-ir-patterns    the drop of the other checkerboard and of the row pattern
#   make power-lockstep       release 1.2 and the revision side by side on every bench run
#   make power-measure, power-budget   a step's power and its split by unit, kind and clock feed
#   make release-4.0          the release build of the four designs, as run release-4.0 ran it at commit 63722f4
#   make release-4.1          the release build of the mended revision
#   make mend-tests, mend-tests-bad-input   the mends' tests on the revision, and on it without the mends
#
# Releases 1.3, 2.1 and 3.1 (tools/vlsu_mended.mk): releases 1.2, 2.0 and 3.0 with ECO 2, the mends
# of mends/rtl.patch made in metal on each routed database:
#   make eco2-layout, g1067-eco2-layout, narrow-eco2-layout   ECO 2 on each layout
#   make eco2-signoff, g1067-eco2-signoff, narrow-eco2-signoff   sign-off with the record, own checks, TAP bench
#   make eco2-release, g1067-eco2-release, narrow-eco2-release   the release runs, own checks, TAP bench
#   make mended-handoffs      the three designs' views, models checked, abstracts and masks against their starts
#   make mended-tests, mended-tests-bad-input   the mends' tests on the mended sources and on release 1.2's
#   make release-mended       the release build of the three designs
#
# The release build of the four designs from a clean checkout: release 1.1, 1.2, 2.0, 3.0 and the
# power revision laid out, their routed DEFs' hashes listed, the revision's sign-off with its record
# and own checks, then release 1.2's with its own checks, the revision's release run, and its
# hand-off, drop patterns and lockstep runs
.PHONY: release-4.0
release-4.0:
	$(MAKE) eco-layout g1067-final narrow-final power-final
	sha256sum $(foreach design,base eco1 g1067 narrow power,$(FLOW_BUILD)/results/asap7/vlsu/$(design)/6_final.def)
	$(MAKE) power-signoff
	$(MAKE) eco-signoff
	$(SIGNOFF) run $(POWER_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --release --out build/signoff/release_power
	$(MAKE) -k power-handoff power-ir-patterns power-lockstep

# The release build of the mended revision from a clean checkout: release 1.1 and 1.2 laid out, since
# the revision's frozen check starts from release 1.2's routed DEF, the revision laid out and signed
# off with its record and own checks, its release run, then its hand-off, drop patterns, lockstep
# runs and the mends' tests with their bad input
.PHONY: release-4.1
release-4.1:
	$(MAKE) eco-layout power-final
	sha256sum $(foreach design,base eco1 power,$(FLOW_BUILD)/results/asap7/vlsu/$(design)/6_final.def)
	$(MAKE) power-signoff
	$(SIGNOFF) run $(POWER_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --release --out build/signoff/release_power
	$(MAKE) -k power-handoff power-ir-patterns power-lockstep mend-tests mend-tests-bad-input

# Static drop with the other bump patterns. signoff/vlsu.toml holds the feed points of the
# checkerboard assignment that gives the larger drop. The other assignment and the row pattern each
# take a drop run of their own on the same layout, with a copy of the configuration whose feed
# points scripts/bump_sources.py writes from the final DEF.
IR_SIGNED_PATTERN := even
IR_OTHER_PATTERNS := odd rows

IR_CONFIG ?= signoff/vlsu.toml
IR_DEF ?= $(FLOW_RESULTS)/6_final.def
IR_DIR ?= build/ir

ir-patterns: $(IR_DEF) $(SRAM_VIEWS)
	@mkdir -p $(IR_DIR)
	@failed=0; for pattern in $(IR_OTHER_PATTERNS); do \
	  $(PYTHON) scripts/bump_sources.py --def $< --pattern $$pattern --config $(IR_CONFIG) \
	    --out $(IR_DIR)/vlsu_$$pattern.toml || exit 1; \
	  $(SIGNOFF) run $(IR_DIR)/vlsu_$$pattern.toml -v --only ir --out $(IR_DIR)/$$pattern > $(IR_DIR)/$$pattern.log 2>&1; \
	  grep -E "drop/|^SIGNOFF" $(IR_DIR)/$$pattern.log; \
	  grep -q "^PASS  ir" $(IR_DIR)/$$pattern.log || failed=1; \
	done; exit $$failed

# Setup of one group of paths at each stage from global placement to the final layout, at SS with
# wires estimated from the placement (scripts/stage_timing.tcl, in the open openroad). STAGE_RESULTS
# may name the results folder of another build, so that two flows compare stage by stage.
STAGE_RESULTS ?= $(FLOW_RESULTS)
STAGE_FROM ?= u_regport.counter*/CLK
STAGE_TO ?= u_regport.counter*/D
STAGE_DIR ?= build/stage_timing
STAGES_IDEAL := 3_3_place_gp 3_5_place_dp 3_6_place_repair_timing
STAGES_PROPAGATED := 4_cts 6_final

stage-timing:
	@mkdir -p $(STAGE_DIR)
	@for stage in $(STAGES_IDEAL) $(STAGES_PROPAGATED); do \
	  case " $(STAGES_PROPAGATED) " in *" $$stage "*) sdc=4_cts.sdc; prop=1 ;; *) sdc=3_place.sdc; prop=0 ;; esac; \
	  DEF=$(STAGE_RESULTS)/$$stage.def SDC=$(STAGE_RESULTS)/$$sdc PROPAGATED=$$prop \
	    FROM='$(STAGE_FROM)' TO='$(STAGE_TO)' \
	    openroad -no_init -threads 2 -exit scripts/stage_timing.tcl > $(STAGE_DIR)/$$stage.log 2>&1 \
	    || { tail -5 $(STAGE_DIR)/$$stage.log; exit 1; }; \
	  $(PYTHON) scripts/stage_timing_summary.py $$stage $(STAGE_DIR)/$$stage.log || exit 1; \
	done

# Floorplan picture of the final layout: macros, unit regions, clock trunk and pin sides. Made by
# scripts/floorplan_picture.py, and doc/images/vlsu_floorplan.png is a copy of it.
PYTHON_EXE ?= python3
FLOORPLAN_DEF ?= $(FLOW_RESULTS)/6_final.def
FLOORPLAN_PICTURE ?= $(FLOW_BUILD)/vlsu_floorplan.png

flow-floorplan-picture: $(FLOORPLAN_PICTURE)

$(FLOORPLAN_PICTURE): $(FLOORPLAN_DEF) scripts/floorplan_picture.py
	$(PYTHON_EXE) scripts/floorplan_picture.py --def $(FLOORPLAN_DEF) --out $@

# Power split of both grades' sign-off runs into internal, switching and leakage by cell kind, with
# the specification's macro power: make power-split after both sign-off runs
.PHONY: power-split
power-split:
	python3 scripts/power_split.py build/signoff/vlsu_eco1/power/instances.tsv --macro-mw 2.5 1.5
	python3 scripts/power_split.py build/signoff/vlsu_1067/power/instances.tsv --macro-mw 2.85 1.71

# Cells of each unit by threshold voltage in the routed layouts of both grades, units attributed as
# in the floorplan picture: make vt-by-unit
VT_DIR := $(FLOW_BUILD)/vt_by_unit
.PHONY: vt-by-unit
vt-by-unit: $(FLOW_BUILD)/results/asap7/vlsu/eco1/6_final.def $(FLOW_BUILD)/results/asap7/vlsu/g1067/6_final.def
	@mkdir -p $(VT_DIR)
	@for variant in eco1 g1067; do \
	  $(PYTHON_EXE) scripts/floorplan_picture.py --def $(FLOW_BUILD)/results/asap7/vlsu/$$variant/6_final.def \
	    --out $(VT_DIR)/$$variant.png --vt-table $(VT_DIR)/$$variant.txt > $(VT_DIR)/$$variant.log || exit 1; \
	  cat $(VT_DIR)/$$variant.txt; \
	done

# Bump pads of the signed-off pattern over the M9 and M8 straps of the final layout. Made by
# scripts/bump_map.py, and doc/images/vlsu_bump_map.png is a copy of its output.
BUMP_MAP ?= $(FLOW_BUILD)/vlsu_bump_map.png

bump-map: $(BUMP_MAP)

$(BUMP_MAP): $(FLOW_RESULTS)/6_final.def scripts/bump_map.py scripts/bump_sources.py scripts/floorplan_picture.py
	$(PYTHON_EXE) scripts/bump_map.py --def $< --pattern $(IR_SIGNED_PATTERN) --out $@

# Hand-off views from the final layout of $(FLOW_BUILD), into $(HANDOFF_DIR)
HANDOFF_VIEWS = $(HANDOFF_DIR)/vlsu.gds $(HANDOFF_DIR)/vlsu.v $(HANDOFF_DIR)/vlsu_physical.v $(HANDOFF_DIR)/vlsu.lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/vlsu_$(corner).lib $(HANDOFF_DIR)/vlsu_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/sdc/$(mode).sdc)

# The views alone, for a layout that is not release 1.2's
handoff-views: $(HANDOFF_VIEWS)

handoff: $(HANDOFF_VIEWS) handoff-check-model handoff-pin-order handoff-abstract-release handoff-masks
	@echo "handoff: views of $(HANDOFF_RESULTS) in $(HANDOFF_DIR)"

$(HANDOFF_DIR)/vlsu.gds: $(HANDOFF_STAMPS)/gds.sha256
	cp $(HANDOFF_RESULTS)/6_final.gds $@

# The release ships the ECO layout, whose abstract must be that of release 1.1, and whose masks are
# listed beside the views
HANDOFF_RESULTS = $(ECO_RESULTS)
RELEASE_BASE_HANDOFF := build/handoff_1.1

handoff-abstract-release: $(HANDOFF_DIR)/vlsu.lef
	@$(MAKE) --no-print-directory $(RELEASE_BASE_HANDOFF)/vlsu.lef HANDOFF_DIR=$(RELEASE_BASE_HANDOFF) \
	  HANDOFF_RESULTS=$(FLOW_RESULTS)
	@if cmp -s $(HANDOFF_DIR)/vlsu.lef $(RELEASE_BASE_HANDOFF)/vlsu.lef; then \
	  echo "PASS abstract: $(HANDOFF_DIR)/vlsu.lef equals the release 1.1 abstract"; \
	else \
	  diff $(RELEASE_BASE_HANDOFF)/vlsu.lef $(HANDOFF_DIR)/vlsu.lef | head -10; \
	  echo "FAIL abstract: the ECO layout's abstract differs from release 1.1's"; exit 1; \
	fi

handoff-masks: masks
	@cp $(MASKS_DIR)/masks.txt $(HANDOFF_DIR)/masks.txt
	@grep -E "^(Layers that differ|PASS|FAIL)" $(HANDOFF_DIR)/masks.txt

$(HANDOFF_DIR)/vlsu.lef: $(HANDOFF_DIR)/work/vlsu_abstract.lef $(HANDOFF_DIR)/work/supply_shapes.tsv scripts/finish_abstract.py
	$(PYTHON) scripts/finish_abstract.py --lef $< --shapes $(HANDOFF_DIR)/work/supply_shapes.tsv \
	  --def $(HANDOFF_DEF) --out $@.new
	mv $@.new $@

# The abstract check must reject an abstract whose supplies have no grid shapes
handoff-abstract-bad-input: $(HANDOFF_DIR)/work/vlsu_abstract.lef
	@mkdir -p $(HANDOFF_DIR)/bad
	@$(PYTHON) scripts/finish_abstract.py --lef $< --shapes tests/cases/supply_shapes_empty.tsv \
	  --def $(HANDOFF_DEF) --out $(HANDOFF_DIR)/bad/vlsu_no_grid.lef > $(HANDOFF_DIR)/bad/abstract_no_grid.txt; \
	status=$$?; cat $(HANDOFF_DIR)/bad/abstract_no_grid.txt; \
	if [ $$status -ne 0 ] && grep -q "^FAIL abstract: no VDD shape on M8" $(HANDOFF_DIR)/bad/abstract_no_grid.txt; then \
	  echo "PASS: the abstract check rejects supplies without their grid"; \
	else \
	  echo "FAIL: the abstract check let supplies without their grid through"; exit 1; \
	fi

# Timing models against the flat block's own port timing, each corner
handoff-check-model: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/vlsu_$(corner).lib $(HANDOFF_DIR)/check/ports_$(corner).tsv)
	@failed=0; for corner in $(HANDOFF_CORNERS); do \
	  $(PYTHON) scripts/check_timing_model.py --model $(HANDOFF_DIR)/vlsu_$$corner.lib \
	    --ports $(HANDOFF_DIR)/check/ports_$$corner.tsv --corner $$corner > $(HANDOFF_DIR)/check/model_$$corner.txt \
	    || failed=1; \
	  sed -n '/failing ports/,$$p' $(HANDOFF_DIR)/check/model_$$corner.txt; \
	done; exit $$failed

# Pin order of the final layout, which must match the committed table
HANDOFF_PIN_ORDER ?= doc/pin_order.csv

handoff-pin-order:
	@mkdir -p $(HANDOFF_DIR)
	@$(PYTHON) scripts/pin_order.py --def $(HANDOFF_DEF) --out $(HANDOFF_DIR)/pin_order.csv
	@if cmp -s $(HANDOFF_DIR)/pin_order.csv $(HANDOFF_PIN_ORDER); then \
	  echo "PASS pin order: $(HANDOFF_PIN_ORDER) matches the final layout"; \
	else \
	  diff $(HANDOFF_PIN_ORDER) $(HANDOFF_DIR)/pin_order.csv | head -10; \
	  echo "FAIL pin order: $(HANDOFF_PIN_ORDER) differs from the final layout, run make pin-order"; exit 1; \
	fi

# Write the committed table from the final layout
pin-order:
	$(PYTHON) scripts/pin_order.py --def $(HANDOFF_DEF) --out $(HANDOFF_PIN_ORDER)

# The chain check must lose the serialize register of ECO 1 once its scan mux is cut from chain 0
eco-chains-bad-input: $(ECO_RESULTS)/6_final.def $(ECO_CHAINS)
	@mkdir -p $(ECO_DIR)/bad
	@sed 's/ ( spare_regport_mux_0_ao22 A2 )//' $(ECO_RESULTS)/6_final.def > $(ECO_DIR)/bad/mux_cut.def
	@python3 scripts/check_floorplan.py --def $(ECO_DIR)/bad/mux_cut.def --config flow/config.mk --chains $(ECO_CHAINS) \
	  --only chains > $(ECO_DIR)/bad/chains.txt; status=$$?; grep "^FAIL" $(ECO_DIR)/bad/chains.txt; \
	if [ $$status -ne 0 ] && grep -q "^FAIL lockups and chain ends: chain 0 does not run" $(ECO_DIR)/bad/chains.txt; then \
	  echo "PASS: the chain check loses chain 0 when the scan mux of the serialize register is cut"; \
	else \
	  echo "FAIL: the chain check let a cut scan mux through"; exit 1; \
	fi

# Picture of ECO 1: the nets that it routed and the spares that it used, over the register port and
# the sequencer. doc/images/vlsu_eco1.png is a copy of it.
ECO_PICTURE ?= $(ECO_DIR)/vlsu_eco1.png
ECO_SPARES := spare_regport_dff_2 spare_regport_nor2_2 spare_regport_ao22_0 spare_regport_mux_0_ao22 \
	spare_regport_mux_0_inv spare_regport_inv_2 spare_regport_ao21_0 spare_regport_ao21_1 spare_sequencer_nand2_2 \
	spare_sequencer_ao21_2

eco-picture: $(ECO_PICTURE)

$(ECO_PICTURE): $(ECO_RESULTS)/6_final.def scripts/eco_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ IMAGE_RESOLUTION=0.05 ECO_NETS=$(ECO_REPORTS)/eco1_nets.txt \
	  ECO_CELLS="$(ECO_SPARES)" ECO_AREA="25 0 70 80" openroad -no_init -threads 2 -exit scripts/eco_picture.tcl
