# Netlist simulations on Poppy: scan shift, reset state and MBIST

OWN_DIR ?= build/own_checks
OWN_DEF ?= $(FLOW_RESULTS)/6_final.def
OWN_CHAINS ?= $(FLOW_REPORTS)/scan_chains.rpt
OWN_THREADS ?= 4
NETLIST_FILE ?= $(OWN_DIR)/netlist/vlsu.v
NETLIST_SIM := $(OWN_DIR)/sim
NETLIST_CELLS := $(OWN_DIR)/cells
NETLIST_KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
NETLIST_POPPY_OPTIONS = --top netlist_tb --seed 1 --threads $(OWN_THREADS) --build-threads $(OWN_THREADS) \
	--cache $(NETLIST_SIM)/cache
NETLIST_PLUSARGS ?=
NETLIST_POPPY = poppy sim -f $(NETLIST_SIM)/files.f $(NETLIST_POPPY_OPTIONS) $(NETLIST_PLUSARGS)
NETLIST_BENCH ?= tests/netlist/netlist_tb.sv
NETLIST_SOURCES := $(NETLIST_BENCH) sim/macros/fakeram_256x64.v sim/macros/fakeregfile_64x64.v \
	tools/netlist_sim.mk

.PHONY: netlist-scan netlist-reset netlist-mbist netlist-mbist-fault netlist-sims netlist-record

# Write the netlist of a layout, taps and fill left out
$(OWN_DIR)/netlist/inputs.sha256: FORCE $(OWN_DEF)
	@$(call content_stamp,$@,$(OWN_DEF) tools/write_placed_netlist.tcl,$(shell $(LAYPNR) -version 2>&1 | tail -1))

$(OWN_DIR)/netlist/vlsu.v: $(OWN_DIR)/netlist/inputs.sha256
	@echo "netlist: writing $@ from $(OWN_DEF)"
	@PLACED_DEF=$(OWN_DEF) NETLIST=$@ $(LAYPNR) -exit -threads $(OWN_THREADS) tools/write_placed_netlist.tcl \
	  > $(OWN_DIR)/netlist/write.log 2>&1 || { tail -20 $(OWN_DIR)/netlist/write.log; exit 1; }

# Cell models. The kit models only the RVT cells, and the LVT and SLVT cells behave alike, so
# renamed copies stand in for them, without the primitives, which the RVT files define first.
$(NETLIST_CELLS)/stamp: tools/netlist_sim.mk
	@rm -rf $(NETLIST_CELLS) && mkdir -p $(NETLIST_CELLS)
	@for file in $(NETLIST_KIT_CELLS)/asap7sc7p5t_*_RVT_*.v; do \
	  name=$$(basename $$file); \
	  for vt in L SL; do \
	    sed -E -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" \
	      $$file > $(NETLIST_CELLS)/$${name/_RVT_/_$${vt}VT_}; \
	  done; \
	done
	@touch $@

# List the bench's files: $(1) netlist, $(2) list
define netlist_file_list
	@mkdir -p $(dir $(2))
	@{ echo "--timescale 1ns/1ps"; echo "-nospecify"; \
	   for file in $(NETLIST_KIT_CELLS)/asap7sc7p5t_*_RVT_*.v $(NETLIST_CELLS)/*.v; do echo "-v $$file"; done; \
	   echo sim/macros/fakeram_256x64.v; echo sim/macros/fakeregfile_64x64.v; \
	   echo $(1); echo $(NETLIST_BENCH); } > $(2)
endef

$(NETLIST_SIM)/files.f: $(NETLIST_CELLS)/stamp $(NETLIST_FILE) $(NETLIST_SOURCES)
	$(call netlist_file_list,$(NETLIST_FILE),$@)

# Run the netlist bench once: $(1) run name, $(2) plusargs and options
define netlist_run
	@echo "netlist $(1): $(NETLIST_FILE) $(2)"
	@$(NETLIST_POPPY) $(2) > $(NETLIST_SIM)/$(1).log 2>&1; status=$$?; \
	  grep -E "^(chain |reset: |mbist: |scan shift: |ERROR)" $(NETLIST_SIM)/$(1).log | head -40 | sed 's/^/  /'; \
	  if [ $$status -eq 0 ] && grep -q "^NETLIST .* PASS$$" $(NETLIST_SIM)/$(1).log; then \
	    echo "netlist $(1): pass"; \
	  else \
	    echo "netlist $(1): FAIL (exit $$status), log in $(NETLIST_SIM)/$(1).log"; exit 1; \
	  fi
endef

# Shift a pattern through all 16 chains, lengths from the stitch report
netlist-scan: $(NETLIST_SIM)/files.f
	$(call netlist_run,scan,+test=scan +chains=$(OWN_CHAINS))

# Control outputs known after the resets, from unknown, from all registers at 1 and at 0 (every
# flop has only an inverted output, so a start table of 0 holds 1 in each register), and from a
# random start. The two-state starts release rst_n while the TAP reset is under way.
netlist-reset: $(NETLIST_SIM)/files.f
	$(call netlist_run,reset_unknown,+test=reset)
	$(call netlist_run,reset_ones,+test=reset +early_release -initreg 0)
	$(call netlist_run,reset_zeros,+test=reset +early_release -initreg 1)
	$(call netlist_run,reset_random,+test=reset +early_release -initreg random:11)

# March C- started and read through the TAP
netlist-mbist: $(NETLIST_SIM)/files.f
	$(call netlist_run,mbist,+test=mbist)

# A stuck cell planted in return buffer 2 must fail the run and be named
netlist-mbist-fault: $(NETLIST_SIM)/files.f
	@echo "netlist mbist_fault: expecting the run to fail on g_retbuf[2]"
	@$(NETLIST_POPPY) +test=mbist "+fault_macro=g_retbuf[2]" > $(NETLIST_SIM)/mbist_fault.log 2>&1; status=$$?; \
	  grep -E "^(mbist: done|ERROR)" $(NETLIST_SIM)/mbist_fault.log | sed 's/^/  /'; \
	  if [ $$status -ne 0 ] && grep -q "failing macros: g_retbuf\[2\]$$" $(NETLIST_SIM)/mbist_fault.log; then \
	    echo "netlist mbist_fault: pass, the run failed and named g_retbuf[2]"; \
	  else \
	    echo "netlist mbist_fault: FAIL, the planted fault was not reported, log in $(NETLIST_SIM)/mbist_fault.log"; exit 1; \
	  fi

netlist-sims: netlist-scan netlist-reset netlist-mbist

# Excerpts of the scan and BIST runs for their run record, with the hashes of what was run
NETLIST_EXCERPTS ?= runs/excerpts/scan-bist
netlist-record: netlist-sims netlist-mbist-fault
	@inputs="layout sha256 $$(sha256sum < $(OWN_DEF) | cut -c1-16), chain report sha256 $$(sha256sum < $(OWN_CHAINS) | cut -c1-16), netlist sha256 $$(sha256sum < $(NETLIST_FILE) | cut -c1-16)"; \
	{ echo "Scan shift through every chain (make netlist-record, netlist-scan)"; echo "$$inputs"; echo; \
	  grep -E "^(scan shift: [0-9]+ chains|chain +[0-9]+:|NETLIST)" $(NETLIST_SIM)/scan.log; } > $(NETLIST_EXCERPTS)-scan.txt; \
	{ echo "Control outputs after reset from four start states (make netlist-record, netlist-reset)"; echo "$$inputs"; \
	  for run in reset_unknown reset_ones reset_zeros reset_random; do \
	    echo; echo "$$run"; grep -E "^(reset: rst_n|reset: [0-9]+ cycles watched|NETLIST)" $(NETLIST_SIM)/$$run.log; \
	  done; } > $(NETLIST_EXCERPTS)-reset.txt; \
	{ echo "MBIST through the TAP, and with a stuck cell planted in g_retbuf[2] (make netlist-record, netlist-mbist and netlist-mbist-fault)"; \
	  echo "$$inputs"; \
	  for run in mbist mbist_fault; do \
	    echo; echo "$$run"; grep -E "^(mbist: |ERROR|NETLIST)" $(NETLIST_SIM)/$$run.log; \
	  done; } > $(NETLIST_EXCERPTS)-mbist.txt
	@echo "netlist record: excerpts written to $(NETLIST_EXCERPTS)-scan.txt, -reset.txt and -mbist.txt"
