# Equivalence of the netlists with the RTL

EQCHECK ?= eqcheck
EQ_DIR := build/eqcheck
EQ_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(EQ_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
  $(EQ_LIB_DIR)/fakeram_256x64.lib $(EQ_LIB_DIR)/fakeregfile_64x64.lib
LAYPNR ?= laypnr
PLACED_NETLIST := $(EQ_DIR)/netlist/vlsu.v
EQ_VERSION := $(shell $(EQCHECK) --version) $(shell $(GATESYN) --version)
empty :=
space := $(empty) $(empty)
comma := ,
EQ_LIB_LIST := $(subst $(space),$(comma)$(space),$(foreach lib,$(EQ_LIBS),'$(lib)'))

.PHONY: equiv-synth equiv-place

# Reference: the RTL as word-level cells, with and without the scan outputs
$(EQ_DIR)/reference/inputs.sha256: FORCE
	@$(call content_stamp,$@,design.json $(RTL_FILES) tools/equivalence.mk,$(EQ_VERSION))

$(EQ_DIR)/reference/vlsu.v: $(EQ_DIR)/reference/inputs.sha256
	@echo "equivalence: writing the reference"
	@$(GATESYN) ref --top vlsu $(addprefix --lib ,$(EQ_LIBS)) --ignore-assertions \
	  --findings $(EQ_DIR)/reference/vlsu.findings -o $@ $(RTL_FILES) > $(EQ_DIR)/reference/vlsu.log 2>&1 \
	  || { tail -20 $(EQ_DIR)/reference/vlsu.log; exit 1; }

$(EQ_DIR)/reference/vlsu_functional.v: $(EQ_DIR)/reference/inputs.sha256
	@$(GATESYN) ref --top vlsu $(addprefix --lib ,$(EQ_LIBS)) --ignore-assertions --remove-port scan_out \
	  --findings $(EQ_DIR)/reference/vlsu_functional.findings -o $@ $(RTL_FILES) > $(EQ_DIR)/reference/vlsu_functional.log 2>&1 \
	  || { tail -20 $(EQ_DIR)/reference/vlsu_functional.log; exit 1; }

# Write a job folder: golden, candidate and hints one level down, as the checker wants.
# Where the RTL leaves a value open (an x, a read past an array's end), the netlist may take any value there.
# $(1) folder, $(2) reference, $(3) netlist, $(4) extra job lines
define eq_prepare
	@rm -rf $(1)/golden $(1)/candidate $(1)/hints $(1)/passed
	@mkdir -p $(1)/golden $(1)/candidate
	@cp $(2) $(1)/golden/reference.v
	@cp $(2).boxes $(1)/golden/reference.v.boxes
	@cp $(3) $(1)/candidate/vlsu.v
	@cp -r $(SYNTH_DIR)/stages $(1)/hints
	@{ echo "input_paths:"; \
	   echo "  - ['golden/reference.v', 'golden/reference.v.boxes']"; \
	   echo "  - ['candidate/vlsu.v', 'golden/reference.v.boxes']"; \
	   echo "verilog_design1_top: 'vlsu'"; \
	   echo "verilog_design2_top: 'vlsu'"; \
	   echo "liberty_files: [$(EQ_LIB_LIST)]"; \
	   echo "mode: replace"; \
	   if grep -qE "^(x|undriven|full_case|parallel_case) " $(basename $(2)).findings; \
	   then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['clk', 'rp_clk', 'tck']"; \
	   echo "control_rule: off"; \
	   echo "hints: ['hints']"; \
	   echo "threads: 4"; \
	   echo "budget_wall_s: 1800"; \
	   $(4) \
	 } > $(1)/job.yaml
endef

# Run in the real folder, since the checker refuses paths through the build link
define eq_run
	@echo "equivalence: $(2) against the RTL, log in $(1)/eqcheck.log"
	@cd "$$(readlink -f $(1))" && { $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  grep -o "Verdict: .*" eqcheck.log | tail -1 | cut -c1-300; \
	  if [ $$status -ne 0 ]; then echo "equivalence: $(2) failed (exit $$status)"; exit 1; fi; }
	@touch $(1)/passed
endef

# Synthesis netlist
$(EQ_DIR)/synth/inputs.sha256: FORCE $(EQ_DIR)/reference/vlsu.v $(SYNTH_NETLIST)
	@$(call content_stamp,$@,$(EQ_DIR)/reference/vlsu.v $(SYNTH_NETLIST) tools/equivalence.mk,$(EQ_VERSION))

$(EQ_DIR)/synth/passed: $(EQ_DIR)/synth/inputs.sha256
	$(call eq_prepare,$(EQ_DIR)/synth,$(EQ_DIR)/reference/vlsu.v,$(SYNTH_NETLIST),)
	$(call eq_run,$(EQ_DIR)/synth,the synthesis netlist)

equiv-synth: $(EQ_DIR)/synth/passed

# Placed netlist, written from the placed DEF without taps and fill
$(EQ_DIR)/netlist/inputs.sha256: FORCE $(PLACED_DEF)
	@$(call content_stamp,$@,$(PLACED_DEF) tools/write_placed_netlist.tcl,$(shell $(LAYPNR) -version))

$(PLACED_NETLIST): $(EQ_DIR)/netlist/inputs.sha256
	@PLACED_DEF=$(PLACED_DEF) NETLIST=$@ $(LAYPNR) -exit -threads 4 tools/write_placed_netlist.tcl > $(EQ_DIR)/netlist/write.log 2>&1 \
	  || { tail -20 $(EQ_DIR)/netlist/write.log; exit 1; }

# Check of the placed netlist: scan_en held low, and the stitched scan outputs taken off both sides
$(EQ_DIR)/place/inputs.sha256: FORCE $(EQ_DIR)/reference/vlsu_functional.v $(SYNTH_NETLIST) $(PLACED_NETLIST)
	@$(call content_stamp,$@,$(EQ_DIR)/reference/vlsu_functional.v $(SYNTH_NETLIST) $(PLACED_NETLIST) tools/equivalence.mk,$(EQ_VERSION))

$(EQ_DIR)/place/passed: $(EQ_DIR)/place/inputs.sha256
	$(call eq_prepare,$(EQ_DIR)/place,$(EQ_DIR)/reference/vlsu_functional.v,$(PLACED_NETLIST),echo "constants: {scan_en: 0}";)
	@$(PYTHON) -c 'import re, sys; \
	  path = sys.argv[1]; text = open(path).read(); \
	  head = re.search(r"module\s+vlsu\s*\((.*?)\)\s*;", text, re.S); \
	  ports = [p for p in head.group(1).split(",") if p.strip().lstrip("\\") != "scan_out"]; \
	  text = text[:head.start(1)] + ",".join(ports) + text[head.end(1):]; \
	  text = re.sub(r"\boutput\s+(\[15:0\]\s*)scan_out\s*;", r"wire \1scan_out;", text, count=1); \
	  open(path, "w").write(text)' $(EQ_DIR)/place/candidate/vlsu.v
	$(call eq_run,$(EQ_DIR)/place,the placed netlist)

equiv-place: $(EQ_DIR)/place/passed
