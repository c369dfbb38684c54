# Releases 1.3, 2.1 and 3.1: release 1.2's logic with the mends of mends/rtl.patch, made as ECO 2 in
# metal on the routed databases of releases 1.2, 2.0 and 3.0 by laypnr (flow/eco2.tcl). The mended
# RTL is synthesized by gatesyn with the frozen script, for the equivalence checks; the mends' tests
# run on poppy.
#
#   make eco2-layout, g1067-eco2-layout, narrow-eco2-layout   ECO 2 on each routed database
#   make eco2-signoff, g1067-eco2-signoff, narrow-eco2-signoff
#                             each design's sign-off with its record, its own checks and the TAP bench
#   make mended-tests         regport_reset, store_age and the TAP bench on the mended sources
#   make mended-tests-bad-input   the same tests on release 1.2's sources, where each must fail
#   make release-mended       the release build of the three designs

MEND_DIR := build/mend
MEND_DESIGN := $(MEND_DIR)/design.json
MEND_SYNTH_DIR := $(MEND_DIR)/synth
MEND_NETLIST := $(MEND_SYNTH_DIR)/vlsu.v
MEND_PATCH := mends/rtl.patch
MEND_BENCH := mends/bench.json
MEND_SOURCE_INPUTS = $(ECO_SOURCE_INPUTS) $(MEND_PATCH) $(MEND_BENCH)
MEND_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(MEND_DESIGN)"))["files"]))' 2>/dev/null)

.PHONY: mend-sources mend-synth

# Release 1.2's sources (ECO 1's patches on the frozen RTL and bench), then the mends
$(MEND_DIR)/stamps/sources.sha256: FORCE
	@$(call content_stamp,$@,$(MEND_SOURCE_INPUTS),)

$(MEND_DESIGN): $(MEND_DIR)/stamps/sources.sha256
	python3 scripts/eco_sources.py --out $(MEND_DIR) --patch $(MEND_PATCH) --bench $(MEND_BENCH)

mend-sources: $(MEND_DESIGN)

# Synthesis of the mended RTL with the frozen script, as release 1.2's
$(MEND_DIR)/stamps/synth.sha256: $(MEND_DESIGN) FORCE
	@$(call content_stamp,$@,$(MEND_DESIGN) $(MEND_RTL) tools/synth.tcl constraints/vlsu.sdc constraints/tap.sdc \
	  /opt/signoff/sdc.tcl,$(shell $(GATESYN) --version))

$(MEND_NETLIST): $(MEND_DIR)/stamps/synth.sha256
	@mkdir -p $(MEND_SYNTH_DIR)
	@rm -rf $(MEND_SYNTH_DIR)/stages
	@echo "synthesis of the mended RTL: log in $(MEND_SYNTH_DIR)/synth.log"
	@$(GATESYN) tools/synth.tcl $(MEND_SYNTH_DIR) $(MEND_RTL) \
	  > $(MEND_SYNTH_DIR)/synth.log 2>&1 || { grep -E "ERROR|Error" $(MEND_SYNTH_DIR)/synth.log | head -20; exit 1; }
	@cat $(MEND_SYNTH_DIR)/counts.txt

mend-synth: $(MEND_NETLIST)

# ECO 2 on a routed database: $(1) variant, $(2) the variant it starts from, $(3) the sha256 of that
# variant's routed DEF as released, $(4) its flow settings, $(5) its flow constraints
define mend_eco
$(1)_RESULTS := $(FLOW_BUILD)/results/asap7/vlsu/$(1)
$(1)_REPORTS := $(FLOW_BUILD)/reports/asap7/vlsu/$(1)
$(1)_LOGS := $(FLOW_BUILD)/logs/asap7/vlsu/$(1)
$(1)_START := $(FLOW_BUILD)/results/asap7/vlsu/$(2)
$(1)_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(4) \
	WORK_HOME=$(FLOW_BUILD) FLOW_VARIANT=$(1) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(MEND_NETLIST)) SDC_FILE=$(abspath $(5)) FLOW_SDC_FILE=$(abspath $(5))

$$($(1)_RESULTS)/6_0_start.odb: $$($(1)_START)/6_final.odb $$($(1)_START)/6_final.def
	@echo "$(3)  $$($(1)_START)/6_final.def" | sha256sum --check --status \
	  || { echo "FAIL ECO 2 start: $$($(1)_START)/6_final.def is not the released layout (sha256 $(3))"; exit 1; }
	@echo "ECO 2 start: $(2) routed DEF, sha256 $(3)"
	mkdir -p $$($(1)_RESULTS)
	cp $$($(1)_START)/6_final.odb $$@
	for sdc in 6_0_start 5_1_grt 5_route; do \
	  printf 'set ::clock_tree_built 1\nsource %s\n' $(abspath $(5)) > $$($(1)_RESULTS)/$$$$sdc.sdc; done

$(MEND_DIR)/stamps/$(1).sha256: FORCE
	@$$(call content_stamp,$$@,flow/eco2.tcl $(4) $(5),$(3) $$(shell $(LAYPNR) -version 2>/dev/null | head -1))

$$($(1)_RESULTS)/6_1_fill.odb: $$($(1)_RESULTS)/6_0_start.odb $(MEND_DIR)/stamps/$(1).sha256
	$$($(1)_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco2.tcl RUN_LOG_NAME_STEM=6_0_eco2
	printf 'set ::clock_tree_built 1\nsource %s\n' $(abspath $(5)) > $$($(1)_RESULTS)/6_1_fill.sdc
	@grep -E "^ECO 2|Number of violations" $$($(1)_LOGS)/6_0_eco2.log | tail -20

$$($(1)_RESULTS)/6_final.odb: $$($(1)_RESULTS)/6_1_fill.odb
	$$($(1)_ORFS) do-6_final.sdc do-6_report

$$($(1)_RESULTS)/6_final.def: $$($(1)_RESULTS)/6_final.odb ;

$$($(1)_RESULTS)/6_final.gds: $$($(1)_RESULTS)/6_final.def
	$$($(1)_ORFS) do-gds

endef

# Start DEFs: release 1.2 (ECO 1 on release 1.1), release 2.0 (the 1066.7 MHz grade) and release 3.0
# (the narrow outline), each as its release build made it
MEND_START_ECO1 := fb8c88409d5661b52ad51048aa251c218968ef20740ec1ea13befea1347f1489
MEND_START_G1067 := 95a25bbbe10ecc18107d05f3039f462e056e43204d2e8cc13044cfb75f0469a1
MEND_START_NARROW := b50ff1676f7dd40c520037bb906a8c008af710025e99c1afcbc7cf61f55c1d5c

$(eval $(call mend_eco,eco2,eco1,$(MEND_START_ECO1),flow/config.mk,constraints/flow.sdc))
$(eval $(call mend_eco,g1067_eco2,g1067,$(MEND_START_G1067),flow/config_1067.mk,constraints/1067/flow.sdc))
$(eval $(call mend_eco,narrow_eco2,narrow,$(MEND_START_NARROW),flow/config_narrow.mk,constraints/flow.sdc))

.PHONY: eco2-layout g1067-eco2-layout narrow-eco2-layout mended-layouts
eco2-layout: $(eco2_RESULTS)/6_final.gds
g1067-eco2-layout: $(g1067_eco2_RESULTS)/6_final.gds
narrow-eco2-layout: $(narrow_eco2_RESULTS)/6_final.gds
mended-layouts: eco2-layout g1067-eco2-layout narrow-eco2-layout

# Design description of release 2.1: the mended sources with clk at the grade's period
MEND_1067_DESIGN := $(MEND_DIR)/design_1067.json

$(MEND_1067_DESIGN): $(MEND_DESIGN) scripts/grade_design.py
	python3 scripts/grade_design.py --design $(MEND_DESIGN) --period-ns $(G1067_PERIOD_NS) --out $@

# The mends' tests on release 1.2's logic: the register port across rst_n, the store order over 128
# stores, and the TAP's capture of done and busy arriving either side of a tck edge
MENDED_RUNS = $(MENDS_REGPORT_RUN)|$(MENDS_STORE_RUN)|$(MENDS_TAP_RUNS)

.PHONY: mended-tests mended-tests-bad-input mended-tap

mended-tests: $(MEND_DESIGN)
	$(call mends_runs,$(MEND_DESIGN),$(MEND_DIR)/tests/mended,pass,$(MENDED_RUNS))

# Release 1.2's sources, those of releases 1.2, 2.0 and 3.0: each test must fail on its own fault
mended-tests-bad-input: $(ECO_DESIGN)
	$(call mends_runs,$(ECO_DESIGN),$(MEND_DIR)/tests/release_1.2,fail,$(MENDED_RUNS))

# The TAP unit bench alone, which each design's sign-off target runs beside the sign-off command:
# the command's bench takes one top, the slice, and done and busy move on one clk edge there
MENDED_TAP_DIR ?= $(MEND_DIR)/tests/tap
mended-tap: $(MEND_DESIGN)
	$(call mends_runs,$(MEND_DESIGN),$(MENDED_TAP_DIR),pass,$(MENDS_TAP_RUNS))

# Sign-off of each design with its record, then its own checks and the TAP bench

.PHONY: eco2-signoff g1067-eco2-signoff narrow-eco2-signoff eco2-own-checks g1067-eco2-own-checks narrow-eco2-own-checks \
	g1067-eco2-netlist-bench narrow-eco2-netlist-bench mended-signoff

MEND_SIGNOFF_INPUTS = $(MEND_DESIGN) $(MEND_NETLIST) $(SRAM_VIEWS)

eco2-signoff: eco2-layout $(ECO_CHAINS) $(MEND_SIGNOFF_INPUTS)
	$(SIGNOFF) run signoff/vlsu_eco2.toml -j $(SIGNOFF_CORES) --record --out build/signoff/vlsu_eco2
	$(MAKE) --no-print-directory eco2-own-checks
	$(MAKE) --no-print-directory mended-tap MENDED_TAP_DIR=$(MEND_DIR)/tests/tap_eco2

g1067-eco2-signoff: g1067-eco2-layout $(MEND_1067_DESIGN) $(MEND_SIGNOFF_INPUTS)
	$(SIGNOFF) run signoff/vlsu_1067_eco2.toml -j $(SIGNOFF_CORES) --record --out build/signoff/vlsu_1067_eco2
	$(MAKE) --no-print-directory g1067-eco2-own-checks
	$(MAKE) --no-print-directory mended-tap MENDED_TAP_DIR=$(MEND_DIR)/tests/tap_1067_eco2

narrow-eco2-signoff: narrow-eco2-layout $(MEND_SIGNOFF_INPUTS)
	$(SIGNOFF) run signoff/vlsu_narrow_eco2.toml -j $(SIGNOFF_CORES) --record --out build/signoff/vlsu_narrow_eco2
	$(MAKE) --no-print-directory narrow-eco2-own-checks
	$(MAKE) --no-print-directory mended-tap MENDED_TAP_DIR=$(MEND_DIR)/tests/tap_narrow_eco2

# Own checks. ECO 2 adds no register, so each layout's chains are those of the layout it starts from.
ECO2_OWN = $(ECO_OWN) OWN_DIR=build/own_checks_eco2 OWN_DEF=$(eco2_RESULTS)/6_final.def \
	OWN_SIGNOFF_CONFIG=signoff/vlsu_eco2.toml NETLIST_BENCH=$(MEND_DIR)/src/tests/netlist/netlist_tb.sv \
	NETLIST_EXCERPTS=runs/excerpts/eco-2-scan-bist

eco2-own-checks: $(ECO_CHAINS) $(MEND_DESIGN)
	$(MAKE) --no-print-directory own-checks $(ECO2_OWN)

G1067_ECO2_BENCH := $(MEND_DIR)/netlist_tb_1067.sv
G1067_ECO2_OWN = $(G1067_OWN) OWN_DIR=build/own_checks_1067_eco2 OWN_DEF=$(g1067_eco2_RESULTS)/6_final.def \
	OWN_SIGNOFF_CONFIG=signoff/vlsu_1067_eco2.toml NETLIST_BENCH=$(G1067_ECO2_BENCH) \
	NETLIST_EXCERPTS=runs/excerpts/g1067-eco2-scan-bist

g1067-eco2-netlist-bench: $(ECO_DESIGN)
	$(MAKE) --no-print-directory $(G1067_ECO2_OWN) build/own_checks_1067_eco2/netlist/vlsu.v
	$(MAKE) --no-print-directory $(G1067_ECO2_BENCH) G1067_NETLIST_BENCH=$(G1067_ECO2_BENCH) \
	  G1067_BENCH_NETLIST=build/own_checks_1067_eco2/netlist/vlsu.v

g1067-eco2-own-checks: g1067-eco2-netlist-bench
	$(MAKE) --no-print-directory own-checks $(G1067_ECO2_OWN)

NARROW_ECO2_BENCH := $(MEND_DIR)/netlist_tb_narrow.sv
NARROW_ECO2_OWN = $(NARROW_OWN) OWN_DIR=build/own_checks_narrow_eco2 OWN_DEF=$(narrow_eco2_RESULTS)/6_final.def \
	OWN_SIGNOFF_CONFIG=signoff/vlsu_narrow_eco2.toml NETLIST_BENCH=$(NARROW_ECO2_BENCH) \
	NETLIST_EXCERPTS=runs/excerpts/narrow-eco2-scan-bist

narrow-eco2-netlist-bench: $(ECO_DESIGN)
	$(MAKE) --no-print-directory $(NARROW_ECO2_OWN) build/own_checks_narrow_eco2/netlist/vlsu.v
	$(MAKE) --no-print-directory $(NARROW_ECO2_BENCH) G1067_NETLIST_BENCH=$(NARROW_ECO2_BENCH) \
	  G1067_BENCH_NETLIST=build/own_checks_narrow_eco2/netlist/vlsu.v

narrow-eco2-own-checks: narrow-eco2-netlist-bench
	@status=0; $(MAKE) --no-print-directory own-checks $(NARROW_ECO2_OWN) || status=1; \
	echo "--- narrow-pin-check, routed"; \
	$(MAKE) --no-print-directory narrow-pin-check NARROW_PIN_DEF=$(narrow_eco2_RESULTS)/6_final.def || status=1; \
	exit $$status

mended-signoff: eco2-signoff g1067-eco2-signoff narrow-eco2-signoff

# Hand-off views of each design: the timing models checked on every port, the pin order, the
# abstract held equal to that of the layout it starts from, and the masks that ECO 2 changes

.PHONY: eco2-handoff g1067-eco2-handoff narrow-eco2-handoff mended-handoffs

# $(1) variant, $(2) the variant it starts from, $(3) hand-off folder, $(4) mode constraints, $(5) flow
# constraints, $(6) pin order table
define mend_handoff
	$(MAKE) --no-print-directory HANDOFF_DIR=$(3) HANDOFF_RESULTS=$(FLOW_BUILD)/results/asap7/vlsu/$(1) \
	  HANDOFF_SDC_DIR=$(4) FLOW_SDC=$(5) HANDOFF_PIN_ORDER=$(6) handoff-views handoff-check-model handoff-pin-order
	$(MAKE) --no-print-directory HANDOFF_DIR=$(3)_start HANDOFF_RESULTS=$(FLOW_BUILD)/results/asap7/vlsu/$(2) \
	  HANDOFF_SDC_DIR=$(4) FLOW_SDC=$(5) $(3)_start/vlsu.lef
	@if cmp -s $(3)/vlsu.lef $(3)_start/vlsu.lef; then \
	  echo "PASS abstract: $(3)/vlsu.lef equals the abstract of $(2)"; \
	else diff $(3)_start/vlsu.lef $(3)/vlsu.lef | head -10; echo "FAIL abstract: $(1) differs from $(2)"; exit 1; fi
	$(MAKE) --no-print-directory masks MASKS_BEFORE=$(FLOW_BUILD)/results/asap7/vlsu/$(2)/6_final.gds \
	  MASKS_AFTER=$(FLOW_BUILD)/results/asap7/vlsu/$(1)/6_final.gds MASKS_DIR=$(3)/masks
	cp $(3)/masks/masks.txt $(3)/masks.txt
endef

eco2-handoff: eco2-layout
	$(call mend_handoff,eco2,eco1,build/handoff_eco2,constraints,constraints/flow.sdc,doc/pin_order.csv)

g1067-eco2-handoff: g1067-eco2-layout
	$(call mend_handoff,g1067_eco2,g1067,build/handoff_1067_eco2,constraints/1067,constraints/1067/flow.sdc,doc/pin_order.csv)

narrow-eco2-handoff: narrow-eco2-layout
	$(call mend_handoff,narrow_eco2,narrow,build/handoff_narrow_eco2,constraints,constraints/flow.sdc,doc/pin_order_narrow.csv)

mended-handoffs: eco2-handoff g1067-eco2-handoff narrow-eco2-handoff

# Release runs: each design's release bars, its own checks and the TAP bench. The records that they
# compare with are those of the sign-off targets above, committed in runs/signoff.csv.

.PHONY: eco2-release g1067-eco2-release narrow-eco2-release mended-release-runs release-mended

eco2-release: eco2-layout $(ECO_CHAINS) $(MEND_SIGNOFF_INPUTS)
	$(SIGNOFF) run signoff/vlsu_eco2.toml -j $(SIGNOFF_CORES) --release --out build/signoff/release_eco2
	$(MAKE) --no-print-directory eco2-own-checks
	$(MAKE) --no-print-directory mended-tap MENDED_TAP_DIR=$(MEND_DIR)/tests/tap_eco2

g1067-eco2-release: g1067-eco2-layout $(MEND_1067_DESIGN) $(MEND_SIGNOFF_INPUTS)
	$(SIGNOFF) run signoff/vlsu_1067_eco2.toml -j $(SIGNOFF_CORES) --release --out build/signoff/release_1067_eco2
	$(MAKE) --no-print-directory g1067-eco2-own-checks
	$(MAKE) --no-print-directory mended-tap MENDED_TAP_DIR=$(MEND_DIR)/tests/tap_1067_eco2

narrow-eco2-release: narrow-eco2-layout $(MEND_SIGNOFF_INPUTS)
	$(SIGNOFF) run signoff/vlsu_narrow_eco2.toml -j $(SIGNOFF_CORES) --release --out build/signoff/release_narrow_eco2
	$(MAKE) --no-print-directory narrow-eco2-own-checks
	$(MAKE) --no-print-directory mended-tap MENDED_TAP_DIR=$(MEND_DIR)/tests/tap_narrow_eco2

mended-release-runs: eco2-release g1067-eco2-release narrow-eco2-release

# The release build of releases 1.3, 2.1 and 3.1 from a clean checkout: the layouts of releases 1.1,
# 1.2, 2.0 and 3.0 made again and their hashes listed, ECO 2 on the last three, the three release
# runs side by side (SIGNOFF_CORES each), then the hand-offs and the mends' tests with their bad input
release-mended:
	$(MAKE) eco-layout g1067-final narrow-final
	$(MAKE) mended-layouts mend-synth $(MEND_1067_DESIGN) $(ECO_CHAINS) $(SRAM_VIEWS)
	sha256sum $(foreach design,base eco1 g1067 narrow eco2 g1067_eco2 narrow_eco2,$(FLOW_BUILD)/results/asap7/vlsu/$(design)/6_final.def)
	$(MAKE) -j 3 -k mended-release-runs
	$(MAKE) -k mended-handoffs mended-tests mended-tests-bad-input

# Picture of ECO 2 on release 1.3: the nets that it routed and the spares that it used, over the
# register port and the TAP. doc/images/vlsu_eco2.png is a copy of it.
ECO2_PICTURE ?= $(MEND_DIR)/vlsu_eco2.png
.PHONY: eco2-picture
eco2-picture: $(eco2_RESULTS)/6_final.def scripts/eco_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$(ECO2_PICTURE) IMAGE_RESOLUTION=0.05 \
	  ECO_NETS=$(eco2_REPORTS)/eco2_nets.txt ECO_CELLS="$$(cut -d' ' -f1 $(eco2_REPORTS)/eco2_spares.txt | tr '\n' ' ')" \
	  ECO_AREA="30 0 80 50" openroad -no_init -threads 2 -exit scripts/eco_picture.tcl

# CI: the three configurations' lock, design and bench checks on the mended sources
.PHONY: mended-early-checks
mended-early-checks: $(MEND_DESIGN) $(MEND_1067_DESIGN) $(SRAM_VIEWS)
	$(SIGNOFF) run signoff/vlsu_eco2.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff_eco2_bench
	$(SIGNOFF) run signoff/vlsu_1067_eco2.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff_1067_eco2_bench
	$(SIGNOFF) run signoff/vlsu_narrow_eco2.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff_narrow_eco2_bench
