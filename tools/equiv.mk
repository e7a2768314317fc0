# Equivalence of the netlists with the RTL

EQUIV_DIR         = build/equiv
EQUIV_THREADS    ?= 4
EQUIV_BUDGET_S   ?= 2400
EQUIV_NETLIST    ?= $(or $(PLACED_NETLIST),build/checks/detail_place.v)
EQUIV_SYNTH      ?= $(BUILD_DIR)/synth.v
EQUIV_STAGES     ?= $(BUILD_DIR)/synth_stages
EQUIV_CLOCKS      = clk pclk tck
EQUIV_SCAN_PORTS  = scan_out
EQUIV_MACRO_MODELS = $(foreach m,$(MACRO_NAMES),tb/models/$(m).v)
EQUIV_LIBS        = $(WC_NLDM_LIB_FILES) $(WC_MACRO_LIB_FILES)
EQUIV_REFERENCE   = $(EQUIV_DIR)/reference/sru.v

comma := ,
empty :=
space := $(empty) $(empty)
yaml_list = [$(subst $(space),$(comma)$(space),$(strip $(foreach w,$(1),'$(w)')))]

.PHONY: equiv equiv-synth

# Reference from the RTL
# The macros are black boxes, so the job compares them at their pins. Their
# simulation models give only the ports. The scan outputs are tied low in
# the RTL and driven by the chains in the layout, so they are left out.
# The job reads the macros' Liberty in place of the boxes file, because the
# synthesis stages name the macros as library cells, and the checker leaves
# the stages out without it.
define reference_recipe
	@mkdir -p $(@D)
	$(SYNTH) ref --top $(DESIGN_NAME) --threads $(EQUIV_THREADS) \
	  $(foreach l,$(WC_NLDM_LIB_FILES),--lib $(l)) \
	  $(foreach m,$(MACRO_NAMES),--blackbox $(m)) \
	  $(foreach p,$(EQUIV_SCAN_PORTS),--remove-port $(p)) \
	  --findings $@.findings -o $@ $(1) $(EQUIV_MACRO_MODELS) \
	  > $(@D)/ref.log 2>&1 || { grep -v "SV-003" $(@D)/ref.log | tail -20; exit 1; }
	@grep -v "^wire\|^module\|^file\|^memory" $@.findings | sed 's/^/reference: /' || true
endef
$(EQUIV_REFERENCE): $(VERILOG_FILES) $(EQUIV_MACRO_MODELS) tools/equiv.mk
	$(call reference_recipe,$(VERILOG_FILES))

# Run one proof in a real folder with the inputs one level below
# The checker refuses paths through the build link and inputs in its own
# folder. The netlist copy loses the scan outputs as the reference does.
# Registers are free with the RTL as the golden, since synthesis gates
# clocks and the layout swaps flops for scan flops. The three clocks are
# asynchronous, so the pulse rule is off. Only exit 0 passes.
define equiv_recipe
	@rm -rf $(EQUIV_DIR)/$(EQUIV_RUN) && mkdir -p $(EQUIV_DIR)/$(EQUIV_RUN)/in
	cp $(EQUIV_REFERENCE) $(EQUIV_DIR)/$(EQUIV_RUN)/in/ref.v
	tclsh tools/remove_ports.tcl $(DESIGN_NAME) $(EQUIV_INPUT) $(EQUIV_DIR)/$(EQUIV_RUN)/in/net.v $(EQUIV_SCAN_PORTS)
	@run=$$(realpath $(EQUIV_DIR)/$(EQUIV_RUN)) && stages=$$(realpath $(EQUIV_STAGES)) && { \
	  echo "input_paths: ['in/ref.v', 'in/net.v']"; \
	  echo "verilog_design1_top: '$(DESIGN_NAME)'"; \
	  echo "verilog_design2_top: '$(DESIGN_NAME)'"; \
	  echo "liberty_files: $(call yaml_list,$(EQUIV_LIBS))"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: $(call yaml_list,$(EQUIV_CLOCKS))"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, scan_mode: 0}"; \
	  echo "hints: ['$$stages']"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	} > $$run/job.yaml
	@echo "equiv: proving $(EQUIV_INPUT) in $(EQUIV_DIR)/$(EQUIV_RUN)"
	@cd $$(realpath $(EQUIV_DIR)/$(EQUIV_RUN)) || exit 1; start=$$(date +%s); \
	  $(EQUIV) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -h "Verdict\|Found difference for\|diagnosis\|NOT VERIFIED" eqcheck.out | cut -c1-300 | head -20; \
	  echo "equiv: $(EQUIV_RUN) ended with exit $$status after $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -ne 0 ]; then echo "FAIL: $(EQUIV_RUN) is not proved equal to the RTL"; exit 1; fi; \
	  echo "PASS: $(EQUIV_RUN) is equal to the RTL"
endef

# Placed and stitched design
equiv: EQUIV_RUN = placed
equiv: EQUIV_INPUT = $(EQUIV_NETLIST)
equiv: $(EQUIV_REFERENCE) $(EQUIV_NETLIST)
	$(equiv_recipe)

# Synthesized netlist alone
equiv-synth: EQUIV_RUN = synth
equiv-synth: EQUIV_INPUT = $(EQUIV_SYNTH)
equiv-synth: $(EQUIV_REFERENCE) $(EQUIV_SYNTH)
	$(equiv_recipe)
