# The power revision (release 4.0): release 1.2's RTL with ECO 1's patch and the revision's own patch,
# synthesized by gatesyn with inferred clock gates and laid out by laypnr in release 1.2's outline,
# pins and grid, as its own variant

POWER_DIR := build/power
POWER_DESIGN := $(POWER_DIR)/design.json
POWER_PATCH := revision/rtl.patch
POWER_SIGNOFF_CONFIG := signoff/vlsu_power.toml

# Patched copies of the RTL, bench and netlist tests: ECO 1's patches, then the revision's
POWER_SOURCE_INPUTS := design.json $(wildcard eco/*.patch) $(POWER_PATCH) eco/bench.json scripts/eco_sources.py \
	$(shell find rtl tb sim tests/netlist -type f | sort)

$(POWER_DIR)/stamps/sources.sha256: FORCE
	@$(call content_stamp,$@,$(POWER_SOURCE_INPUTS),)

$(POWER_DESIGN): $(POWER_DIR)/stamps/sources.sha256
	python3 scripts/eco_sources.py --out $(POWER_DIR) --patch $(POWER_PATCH)

.PHONY: power-sources power-bench power-early-checks power-mutants

power-sources: $(POWER_DESIGN)

# The bench on the simulator, and the configuration's lock, design and bench checks
power-bench: $(POWER_DESIGN)
	$(MAKE) --no-print-directory bench-poppy BENCH_DESIGN=$(POWER_DESIGN) BENCH_BUILD=$(CURDIR)/$(POWER_DIR)/bench

power-early-checks: $(POWER_DESIGN) $(SRAM_VIEWS)
	$(SIGNOFF) run $(POWER_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff_power_bench

power-mutants: $(POWER_DESIGN) $(SRAM_VIEWS)
	$(SIGNOFF) run $(POWER_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants \
	  --out build/signoff_power_mutants
