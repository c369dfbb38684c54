# Checks of the placed design for CI

.PHONY: check-placed

# Unmatched constraints, unconstrained endpoints, illegal macros and open supply pins
check-placed: flow-place
	@echo "placed checks: $(PLACED_DEF)"
	@mkdir -p build/checks
	@PLACED_DEF=$(PLACED_DEF) FLOW_LOGS=$(FLOW_LOGS) REPORT_DIR=build/checks \
	  $(LAYPNR) -exit -threads 4 tools/check_placed.tcl > build/checks/placed.log 2>&1; status=$$?; \
	  grep -E -A10 "^(PASS|FAIL) " build/checks/placed.log | grep -E "^(PASS|FAIL|     )"; \
	  if [ $$status -ne 0 ]; then echo "placed checks: failed, log in build/checks/placed.log"; exit 1; fi

# Installed tools that the flow and sign-off call
.PHONY: tools-check
tools-check:
	@status=0; for tool in gatesyn laypnr eqcheck poppy signoff openroad; do \
	  if command -v $$tool > /dev/null; then echo "found $$tool"; else echo "missing $$tool"; status=1; fi; \
	done; exit $$status
