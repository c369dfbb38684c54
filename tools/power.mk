# Power by workload phase on Poppy and laypnr

POWER_DIR ?= build/integration/power
POWER_LAYOUT ?= $(FLOW_RESULTS)
POWER_DEF ?= $(POWER_LAYOUT)/6_final.def
POWER_THREADS ?= 4
POWER_VIEWS := $(POWER_DIR)/views
POWER_NETLIST := $(POWER_DIR)/netlist/vlsu.v
POWER_SIM := $(POWER_DIR)/sim

.PHONY: power-phases

# SRAM views without internal power and leakage
$(POWER_VIEWS)/fakeram_256x64.lib $(POWER_VIEWS)/fakeregfile_64x64.lib &: scripts/sram_power_views.py
	$(PYTHON) scripts/sram_power_views.py $(POWER_VIEWS)

# Netlist of the routed layout, taps and fill left out
$(POWER_NETLIST): $(POWER_DEF) tools/write_placed_netlist.tcl
	@mkdir -p $(dir $@)
	@echo "power: writing $@ from $(POWER_DEF)"
	@PLACED_DEF=$(POWER_DEF) NETLIST=$@ $(LAYPNR) -exit -threads $(POWER_THREADS) tools/write_placed_netlist.tcl \
	  > $(dir $@)/write.log 2>&1 || { tail -20 $(dir $@)/write.log; exit 1; }

$(POWER_SIM)/files.f: $(NETLIST_CELLS)/stamp $(POWER_NETLIST) $(wildcard tb/*.sv tb/*.svh tests/cases/*.svh) \
		sim/macros/fakeram_256x64.v sim/macros/fakeregfile_64x64.v tools/power.mk
	@mkdir -p $(POWER_SIM)
	@{ echo "--timescale 1ns/1ps"; echo "-nospecify"; echo "-I tb"; \
	   for file in $(NETLIST_KIT_CELLS)/asap7sc7p5t_*_RVT_*.v $(NETLIST_CELLS)/*.v; do echo "-v $$file"; done; \
	   echo sim/macros/fakeram_256x64.v; echo sim/macros/fakeregfile_64x64.v; \
	   echo $(POWER_NETLIST); echo $(BENCH_FILES); } > $@

# The workload run on the routed netlist, dumped whole. The dump of the full run is about 1 GB.
$(POWER_SIM)/workload.vcd: $(POWER_SIM)/files.f
	@echo "power: workload run on $(POWER_NETLIST)"
	@poppy sim -f $(POWER_SIM)/files.f --top vlsu_tb --seed 1 --threads $(POWER_THREADS) \
	  --build-threads $(POWER_THREADS) --cache $(POWER_SIM)/cache +test=workload +period_ns=$(BENCH_PERIOD_NS) \
	  -vcd $@.partial > $(POWER_SIM)/workload.log 2>&1; status=$$?; \
	  grep -E '^(\[cycle|FIGURE|BENCH)' $(POWER_SIM)/workload.log | sed 's/^/  /'; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS$$' $(POWER_SIM)/workload.log; then mv $@.partial $@; \
	  else echo "power: FAIL, the workload run did not pass, log in $(POWER_SIM)/workload.log"; rm -f $@.partial; exit 1; fi

# Power of each phase on the routed layout, at the typical corner
$(POWER_DIR)/power_phases.rst: $(POWER_SIM)/workload.vcd $(POWER_DEF) $(POWER_VIEWS)/fakeram_256x64.lib \
		$(POWER_VIEWS)/fakeregfile_64x64.lib scripts/power_phases.tcl constraints/vlsu.sdc
	@rm -f $@; POWER_DESIGN=$(POWER_DEF) POWER_VCD=$(POWER_SIM)/workload.vcd POWER_LOG=$(POWER_SIM)/workload.log \
	  POWER_VIEWS=$(POWER_VIEWS) POWER_DIR=$(POWER_DIR) POWER_PERIOD_NS=$(BENCH_PERIOD_NS) \
	  $(LAYPNR) -exit -threads $(POWER_THREADS) scripts/power_phases.tcl > $(POWER_DIR)/power.log 2>&1; status=$$?; \
	  grep -E '^(power phases|FAIL)' $(POWER_DIR)/power.log; \
	  if [ $$status -ne 0 ] || grep -q '^FAIL' $(POWER_DIR)/power.log || [ ! -s $@ ]; then \
	    echo "power: FAIL, log in $(POWER_DIR)/power.log"; rm -f $@; exit 1; fi

power-phases: $(POWER_DIR)/power_phases.rst
	@cat $<
