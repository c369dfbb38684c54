# Targets that sign-off does not measure, on a layout (by default the final one)

OWN_MODES ?= func mbist tap shift capture
own_comma := ,
OWN_CONFIG ?= flow/config.mk
OWN_SDC_DIR ?= constraints
OWN_SIGNOFF_CONFIG ?= signoff/vlsu.toml
OWN_PLACED_DEF ?= $(FLOW_RESULTS)/3_place.def
OWN_ASPECT ?= 1.5
OWN_BUMP_OFFSET ?= 25 25
OWN_CHECK_STEPS := netlist-scan netlist-reset netlist-mbist netlist-mbist-fault own-slvt own-outline own-chains \
	own-clock-tree own-bump-sources
OWN_BAD_INPUTS := own-slvt-bad-input own-outline-bad-input own-chains-bad-input own-chains-stray-bad-input own-chains-report-bad-input \
	own-clock-tree-bad-input own-clock-arrival-bad-input own-scan-bad-input own-reset-bad-input own-bump-sources-bad-input

.PHONY: own-checks own-bad-inputs own-slvt own-outline own-chains own-clock-tree own-clock-tree-smoke \
	own-slvt-bad-input own-outline-bad-input own-chains-bad-input own-chains-stray-bad-input own-chains-report-bad-input \
	own-clock-tree-bad-input own-clock-arrival-bad-input own-scan-bad-input own-reset-bad-input own-bump-sources \
	own-bump-sources-bad-input

# Run every step, go on after a failure, and sum up
own-checks:
	@passed=0; failed=0; failed_steps=""; \
	for step in $(OWN_CHECK_STEPS); do \
	  echo "--- $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failed_steps="$$failed_steps $$step"; fi; \
	done; \
	echo "own checks on $(OWN_DEF): $$passed passed, $$failed failed$${failed_steps:+ ($$failed_steps )}"; \
	[ $$failed -eq 0 ]

own-bad-inputs:
	@passed=0; failed=0; \
	for step in $(OWN_BAD_INPUTS); do \
	  echo "--- $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "bad inputs: $$passed rejected as expected, $$failed not"; \
	[ $$failed -eq 0 ]

# Floorplan targets, with the checker of the placed design
own-slvt: $(OWN_DEF)
	python3 scripts/check_floorplan.py --def $(OWN_DEF) --config $(OWN_CONFIG) --only slvt

# The outline is sized at 53% of the placed design; the tree and repair buffers come later
own-outline: $(OWN_DEF) $(OWN_PLACED_DEF)
	python3 scripts/check_floorplan.py --def $(OWN_DEF) --config $(OWN_CONFIG) --aspect $(OWN_ASPECT) --only outline
	python3 scripts/check_floorplan.py --def $(OWN_PLACED_DEF) --config $(OWN_CONFIG) --only utilization

own-chains: $(OWN_DEF)
	python3 scripts/check_floorplan.py --def $(OWN_DEF) --config $(OWN_CONFIG) --chains $(OWN_CHAINS) --only chains

# Insertion delay and skew of clk in every mode, one session each, at each corner of
# OWN_CLOCK_CORNERS. OWN_CLOCK_ARRIVAL lists mode:corner:ps references of the mean arrival at the
# registers, which the script then holds within 5 ps.
OWN_CLOCK_CORNERS ?= SS
OWN_CLOCK_ARRIVAL ?=

own-clock-tree: $(OWN_DEF)
	@mkdir -p $(OWN_DIR)/clock
	@failed=0; for corner in $(OWN_CLOCK_CORNERS); do for mode in $(OWN_MODES); do \
	  log=$(OWN_DIR)/clock/$$mode$$([ $$corner = SS ] || echo _$$corner).log; \
	  reference=""; for entry in $(OWN_CLOCK_ARRIVAL); do \
	    case $$entry in $$mode:$$corner:*) reference=$${entry##*:} ;; esac; \
	  done; \
	  env CLOCK_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_DESIGN=$(OWN_DEF) CLOCK_SDC=$(OWN_SDC_DIR)/$$mode.sdc \
	    REPORT_DIR=$(OWN_DIR)/clock $${reference:+CLOCK_ARRIVAL_PS=$$reference} \
	    $(LAYPNR) -exit -threads $(OWN_THREADS) scripts/check_clock_tree.tcl > $$log 2>&1 \
	    || failed=1; \
	  grep -E "^(PASS|FAIL|clock tree: [0-9]+ clk sinks|clock tree: (earliest|latest|mean arrival))" $$log \
	    || { echo "FAIL clock tree $$mode $$corner: no result, log in $$log"; tail -5 $$log; failed=1; }; \
	  if [ -n "$(OWN_CLOCK_ARRIVAL)" ] && [ -z "$$reference" ]; then \
	    echo "FAIL mean arrival $$mode $$corner: no reference given"; failed=1; fi; \
	done; done; exit $$failed

# Run the clock script on the placed design with ideal clocks, which tests the script only
own-clock-tree-smoke: $(OWN_PLACED_DEF)
	@mkdir -p $(OWN_DIR)/clock_smoke
	@failed=0; for mode in $(OWN_MODES); do \
	  CLOCK_MODE=$$mode CLOCK_DESIGN=$(OWN_PLACED_DEF) REPORT_DIR=$(OWN_DIR)/clock_smoke IDEAL_CLOCKS=1 \
	    $(LAYPNR) -exit -threads $(OWN_THREADS) scripts/check_clock_tree.tcl > $(OWN_DIR)/clock_smoke/$$mode.log 2>&1 \
	    || failed=1; \
	  grep -E "^(SMOKE|FAIL|clock tree: [0-9]+ clk sinks)" $(OWN_DIR)/clock_smoke/$$mode.log || failed=1; \
	done; exit $$failed

# Each check must reject its small bad input: $(1) name, $(2) command, $(3) expected line
define expect_failure
	@mkdir -p $(OWN_DIR)/bad_inputs
	@$(2) > $(OWN_DIR)/bad_inputs/$(1).log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL|ERROR|NETLIST)" $(OWN_DIR)/bad_inputs/$(1).log | awk '!/^ERROR/ || errors++ < 3' | sed 's/^/  /'; \
	  if [ $$status -ne 0 ] && grep -q "$(3)" $(OWN_DIR)/bad_inputs/$(1).log; then \
	    echo "$(1): rejected as expected"; \
	  else \
	    echo "$(1): FAIL, the check let its bad input through, log in $(OWN_DIR)/bad_inputs/$(1).log"; exit 1; \
	  fi
endef

own-slvt-bad-input:
	$(call expect_failure,slvt,python3 scripts/check_floorplan.py --def tests/cases/slvt_heavy.def \
	  --config $(OWN_CONFIG) --only slvt,^FAIL SLVT share)

own-outline-bad-input:
	$(call expect_failure,outline,python3 scripts/check_floorplan.py --def tests/cases/outline_square.def \
	  --config $(OWN_CONFIG) --only outline$(own_comma)utilization,^FAIL aspect)

own-chains-bad-input:
	$(call expect_failure,chains,python3 scripts/check_floorplan.py --def tests/cases/chains_uneven.def \
	  --config $(OWN_CONFIG) --only chains,^FAIL chain lengths within 1%)

# A flop outside every chain, beside a spare flop that the count leaves out
own-chains-stray-bad-input:
	$(call expect_failure,chains_stray,python3 scripts/check_floorplan.py --def tests/cases/chains_stray_flop.def \
	  --config $(OWN_CONFIG) --only chains,^FAIL 16 chains hold every flop: 16 of 17 flops stitched)

# A chain report that is named but missing
own-chains-report-bad-input:
	$(call expect_failure,chains_report,python3 scripts/check_floorplan.py --def tests/cases/chains_stray_flop.def \
	  --config $(OWN_CONFIG) --chains $(OWN_DIR)/bad_inputs/no_such_chains.rpt --only chains,^FAIL chain report)

own-clock-tree-bad-input:
	$(call expect_failure,clock_tree,env CLOCK_MODE=func CLOCK_DESIGN=tests/cases/clock_skew.def \
	  CLOCK_SDC=tests/cases/clock_skew.sdc REPORT_DIR=$(OWN_DIR)/bad_inputs/clock \
	  $(LAYPNR) -exit -threads $(OWN_THREADS) scripts/check_clock_tree.tcl,^FAIL skew func)

# The mean arrival against release 1.2's, on a tree whose registers sit far earlier
own-clock-arrival-bad-input:
	$(call expect_failure,clock_arrival,env CLOCK_MODE=func CLOCK_CORNER=SS CLOCK_ARRIVAL_PS=262.9 \
	  CLOCK_DESIGN=tests/cases/clock_skew.def CLOCK_SDC=tests/cases/clock_skew.sdc REPORT_DIR=$(OWN_DIR)/bad_inputs/clock \
	  $(LAYPNR) -exit -threads $(OWN_THREADS) scripts/check_clock_tree.tcl,^FAIL mean arrival func SS)

# Netlist of the bad-input layout, by default the placed one that CI has, with one defect planted
# by a script of tests/cases. The layout is hashed, not made, so that these targets never start the flow.
OWN_BAD_DEF ?= $(OWN_PLACED_DEF)
OWN_BAD_NETLISTS := $(OWN_DIR)/bad_inputs/netlist
.PRECIOUS: $(OWN_BAD_NETLISTS)/%/vlsu.v

$(OWN_BAD_NETLISTS)/inputs.sha256: FORCE
	@$(call content_stamp,$@,$(OWN_BAD_DEF) $(OWN_CHAINS) tools/write_placed_netlist.tcl,$(shell $(LAYPNR) -version 2>&1 | tail -1))

$(OWN_BAD_NETLISTS)/%/vlsu.v: tests/cases/%.tcl $(OWN_BAD_NETLISTS)/inputs.sha256
	@mkdir -p $(dir $@) && rm -f $@
	@echo "netlist: writing $@ from $(OWN_BAD_DEF) with the defect of $<"
	@PLACED_DEF=$(OWN_BAD_DEF) NETLIST=$@ NETLIST_DEFECT=$< CHAIN_REPORT=$(OWN_CHAINS) \
	  $(LAYPNR) -exit -threads $(OWN_THREADS) tools/write_placed_netlist.tcl > $(dir $@)write.log 2>&1 \
	  || { tail -20 $(dir $@)write.log; rm -f $@; exit 1; }
	@grep "^defect: " $(dir $@)write.log | sed 's/^/  /'

$(OWN_BAD_NETLISTS)/%/files.f: $(OWN_BAD_NETLISTS)/%/vlsu.v $(NETLIST_CELLS)/stamp $(NETLIST_SOURCES)
	$(call netlist_file_list,$<,$@)

# Two scan inputs of chain 5 exchanged, which leaves one flop out of the chain
OWN_SCAN_BAD_LINE = ^ERROR: .* chain 5: [0-9]* flops in the report.* the pattern leaves after [0-9]* cycles

own-scan-bad-input: $(OWN_BAD_NETLISTS)/scan_links_swapped/files.f
	$(call expect_failure,scan,poppy sim -f $< $(NETLIST_POPPY_OPTIONS) +test=scan +chains=$(OWN_CHAINS),$(OWN_SCAN_BAD_LINE))

# The refill ready register without its reset, from the unknown start, where rf_ready alone stays unknown
OWN_RESET_BAD_LINE = unknown control output: uop_ready [01] st_ready [01] rf_ready x ev_req_ready [01] \
	wb_valid [01]* uop_done [01] ev_valid [01] rp_ack [01] tdo_en [01]$$

own-reset-bad-input: $(OWN_BAD_NETLISTS)/refill_ready_unreset/files.f
	$(call expect_failure,reset,poppy sim -f $< $(NETLIST_POPPY_OPTIONS) +test=reset,$(OWN_RESET_BAD_LINE))

# The drop analysis must feed the bumps on the grid that the layout has
own-bump-sources: $(OWN_DEF)
	$(PYTHON) scripts/bump_sources.py --def $(OWN_DEF) --pattern $(IR_SIGNED_PATTERN) --offset $(OWN_BUMP_OFFSET) \
	  --config $(OWN_SIGNOFF_CONFIG) --check

# Feed points of another pattern must be rejected. The placed layout has the same grid as the final one.
own-bump-sources-bad-input: $(OWN_PLACED_DEF)
	@$(PYTHON) scripts/bump_sources.py --def $(OWN_PLACED_DEF) --pattern rows --config signoff/vlsu.toml --check \
	  > $(FLOW_BUILD)/bump_sources_bad_input.log; status=$$?; cat $(FLOW_BUILD)/bump_sources_bad_input.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL bump sources" $(FLOW_BUILD)/bump_sources_bad_input.log; then \
	  echo "PASS: the check rejects the feed points of the row pattern"; \
	else \
	  echo "FAIL: the check let the feed points of the row pattern through"; exit 1; \
	fi
