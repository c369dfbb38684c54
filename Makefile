# VLSU bank slice

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

.DEFAULT_GOAL := all
.PHONY: all synth flow-place equiv early bench mutants model check-floorplan signoff ci flow-floorplan-picture FORCE
FORCE:

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_NETLIST := build/synth/vlsu.v
PLACED_DEF = $(FLOW_RESULTS)/3_place.def

# Rewrite a stamp only when the hash of its inputs changes, so that a stage reruns on content, not dates.
# $(1) stamp, $(2) files, $(3) other words that count, such as tool versions
define content_stamp
mkdir -p $(dir $(1)) && { sha256sum $(2) && echo '$(3)'; } > $(1).new \
  && if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); fi
endef

include tools/synth.mk
include $(filter-out tools/synth.mk tools/equivalence.mk,$(sort $(wildcard tools/*.mk)))
include tools/equivalence.mk

all: synth flow-place equiv

# Have the layout flow hash the netlist only after synthesis has written it
$(FLOW_STAMPS)/synth.sha256: $(SYNTH_NETLIST)

synth: $(SYNTH_NETLIST)

flow-place: synth

equiv: equiv-synth equiv-place

# SRAM views for power, with internal power and leakage removed
SRAM_VIEWS := build/views/fakeram_256x64.lib build/views/fakeregfile_64x64.lib
$(SRAM_VIEWS): scripts/sram_power_views.py
	$(PYTHON) scripts/sram_power_views.py build/views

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
# runs/signoff.csv, then the project's own checks
signoff: all flow-final $(SRAM_VIEWS)
	$(SIGNOFF) run signoff/vlsu.toml -j $(SIGNOFF_CORES) --record --out build/signoff/vlsu
	$(MAKE) own-checks

ci:
	bash .ci/run

# Floorplan picture of the final layout: macros, unit regions, clock trunk and pin sides. Made by
# scripts/floorplan_picture.py, and doc/images/vlsu_floorplan.png is a copy of it.
PYTHON_EXE ?= python3
FLOORPLAN_DEF ?= $(FLOW_RESULTS)/6_final.def
FLOORPLAN_PICTURE ?= $(FLOW_BUILD)/vlsu_floorplan.png

flow-floorplan-picture: $(FLOORPLAN_PICTURE)

$(FLOORPLAN_PICTURE): $(FLOORPLAN_DEF) scripts/floorplan_picture.py
	$(PYTHON_EXE) scripts/floorplan_picture.py --def $(FLOORPLAN_DEF) --out $@
