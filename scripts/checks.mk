# Project checks

PYTHON        ?= python3
CHECK_DIR      = build/checks
CELL_MODELS    = $(CHECK_DIR)/cells.v
CELL_SUMMARY   = $(CHECK_DIR)/cells.json
MACRO_MODELS   = $(foreach m,$(MACRO_NAMES),tb/models/$(m).v)
RTL_MODELS     = $(sort $(wildcard tb/models/*.v))
SYNTH_NETLIST_FILE = build/flow/synth.v
PLACED_NETLIST = $(CHECK_DIR)/detail_place.v
FINAL_NETLIST  = build/final/sru.v

# The layout checks take the final netlist once it exists, else the
# netlist of the placed and stitched design.
LAYOUT_NETLIST ?= $(if $(wildcard $(FINAL_NETLIST)),$(FINAL_NETLIST),$(PLACED_NETLIST))

# Chain that the fault target breaks, and the register whose reset it drops
SCAN_FAULT_CHAIN  ?= 0
RESET_FAULT       ?= sru_csr_output.v:m_csr_tvalid

.PHONY: checks check-scan check-scan-fault check-reset-rtl check-reset-netlist check-reset-fault \
        check-vt-synth check-vt-layout check-perf-clear check-perf-clear-fault \
        check-perf-frozen check-perf-frozen-fault

checks: check-floorplan check-scan check-scan-fault check-reset-rtl check-reset-netlist \
        check-reset-fault check-vt-synth check-vt-layout check-allocator \
        check-perf-clear check-perf-clear-fault check-perf-frozen check-perf-frozen-fault

# Cell models and summary from the slow-corner Liberty
$(CELL_MODELS): scripts/liberty_models.py $(WC_NLDM_LIB_FILES) $(MACRO_LEFS)
	@mkdir -p $(CHECK_DIR)
	$(PYTHON) scripts/liberty_models.py --out $@ --json $(CELL_SUMMARY) \
	  --liberty $(WC_NLDM_LIB_FILES) --lef $(SC_LEF) $(ADDITIONAL_LEFS)
$(CELL_SUMMARY): $(CELL_MODELS)

# Netlist of the placed design
$(PLACED_NETLIST): NUM_THREADS = $(CHECK_THREADS)
$(PLACED_NETLIST): $(BUILD_DIR)/detail_place.def scripts/def_netlist.tcl
	@mkdir -p $(CHECK_DIR) $(CHECK_DIR)/logs
	CHECK_DEF=$(abspath $<) CHECK_NETLIST=$(abspath $@) \
	  $(call viewer_command,scripts/def_netlist.tcl,$(abspath $(CHECK_DIR)/logs/def_netlist.log)) > /dev/null \
	  || { tail -20 $(CHECK_DIR)/logs/def_netlist.log; exit 1; }

# Scan shift through every chain
check-scan: $(LAYOUT_NETLIST) $(CELL_MODELS)
	$(PYTHON) scripts/scan_shift.py --netlist $(LAYOUT_NETLIST) --cells $(CELL_SUMMARY) \
	  --models $(CELL_MODELS) $(MACRO_MODELS) --sim "$(check_sim)" --work $(CHECK_DIR)/scan \
	  --chains $(SCAN_CHAINS) --pclk-chain $(SCAN_PCLK_CHAIN)

# Break one chain in a copy; passes when the simulation catches it
check-scan-fault: $(LAYOUT_NETLIST) $(CELL_MODELS)
	$(PYTHON) scripts/scan_shift.py --netlist $(LAYOUT_NETLIST) --cells $(CELL_SUMMARY) \
	  --models $(CELL_MODELS) $(MACRO_MODELS) --sim "$(check_sim)" --work $(CHECK_DIR)/scan_fault \
	  --chains $(SCAN_CHAINS) --pclk-chain $(SCAN_PCLK_CHAIN) --break-chain $(SCAN_FAULT_CHAIN)

# Four-state reset: RTL, netlist, and a copy without one reset
check-reset-rtl:
	$(PYTHON) scripts/reset_x.py --design $(RTL_MODELS) $(VERILOG_FILES) --sim "$(check_sim)" \
	  --work $(CHECK_DIR)/reset_rtl

check-reset-netlist: $(LAYOUT_NETLIST) $(CELL_MODELS)
	$(PYTHON) scripts/reset_x.py --design $(CELL_MODELS) $(MACRO_MODELS) $(LAYOUT_NETLIST) \
	  --sim "$(check_sim)" --work $(CHECK_DIR)/reset_netlist

check-reset-fault:
	$(PYTHON) scripts/reset_x.py --design $(RTL_MODELS) $(VERILOG_FILES) --sim "$(check_sim)" \
	  --work $(CHECK_DIR)/reset_fault --seeds 1 --drop-reset $(RESET_FAULT)

# Counter clear proof
# The fault copy keeps the carry of a wrap through a clear, and the fault
# target passes only when the proof fails on it.
PERF_CLEAR_FILES = tests/formal/perf_clear.sby tests/formal/perf_clear.sv \
  $(addprefix rtl/,sru_config_link.v sru_sync.v sru_clock_gate.v) \
  tb/models/ICGx1_ASAP7_75t_R.v
PERF_CLEAR_FAULT = s/carry <= 1'b0;/carry <= low_sum[16] \& !core_reset;/

check-perf-clear:
	rm -rf $(CHECK_DIR)/perf_clear && mkdir -p $(CHECK_DIR)/perf_clear
	cp $(PERF_CLEAR_FILES) $(CHECK_DIR)/perf_clear/
	cd $(CHECK_DIR)/perf_clear && sby -f -j $(CHECK_THREADS) perf_clear.sby

check-perf-clear-fault:
	rm -rf $(CHECK_DIR)/perf_clear_fault && mkdir -p $(CHECK_DIR)/perf_clear_fault
	cp $(PERF_CLEAR_FILES) $(CHECK_DIR)/perf_clear_fault/
	sed -i "$(PERF_CLEAR_FAULT)" $(CHECK_DIR)/perf_clear_fault/sru_config_link.v
	! cmp -s rtl/sru_config_link.v $(CHECK_DIR)/perf_clear_fault/sru_config_link.v
	cd $(CHECK_DIR)/perf_clear_fault && sby -f -j $(CHECK_THREADS) perf_clear.sby prove; \
	  test $$? -eq 2 || { echo "FAIL: the proof did not fail on the fault copy"; exit 1; }
	grep "Assert failed" $(CHECK_DIR)/perf_clear_fault/perf_clear_prove/logfile.txt
	@echo "PASS: the proof fails on the fault copy"

# Frozen counter view proof
# The fault copy loads status_frozen on every pclk edge instead of on the
# snapshot copy alone.
PERF_FROZEN_FILES = tests/formal/perf_frozen.sby tests/formal/perf_frozen.sv \
  $(addprefix rtl/,sru_config_link.v sru_sync.v sru_clock_gate.v) \
  tb/models/ICGx1_ASAP7_75t_R.v
PERF_FROZEN_FAULT = /status_frozen <= snap_frozen;/d; s/if (snapshot_copy) begin/status_frozen <= snap_frozen;\n      &/

check-perf-frozen:
	rm -rf $(CHECK_DIR)/perf_frozen && mkdir -p $(CHECK_DIR)/perf_frozen
	cp $(PERF_FROZEN_FILES) $(CHECK_DIR)/perf_frozen/
	cd $(CHECK_DIR)/perf_frozen && sby -f -j $(CHECK_THREADS) perf_frozen.sby prove

check-perf-frozen-fault:
	rm -rf $(CHECK_DIR)/perf_frozen_fault && mkdir -p $(CHECK_DIR)/perf_frozen_fault
	cp $(PERF_FROZEN_FILES) $(CHECK_DIR)/perf_frozen_fault/
	sed -i "$(PERF_FROZEN_FAULT)" $(CHECK_DIR)/perf_frozen_fault/sru_config_link.v
	! cmp -s rtl/sru_config_link.v $(CHECK_DIR)/perf_frozen_fault/sru_config_link.v
	cd $(CHECK_DIR)/perf_frozen_fault && sby -f -j $(CHECK_THREADS) perf_frozen.sby prove; \
	  test $$? -eq 2 || { echo "FAIL: the proof did not fail on the fault copy"; exit 1; }
	grep "Assert failed" $(CHECK_DIR)/perf_frozen_fault/perf_frozen_prove/logfile.txt
	@echo "PASS: the proof fails on the fault copy"

# Threshold voltage share
check-vt-synth: $(SYNTH_NETLIST_FILE)
	$(PYTHON) scripts/vt_share.py --netlist $< --max-slvt $(SYNTH_SLVT_MAX_PCT)

check-vt-layout: $(LAYOUT_NETLIST)
	$(PYTHON) scripts/vt_share.py --netlist $< --max-slvt $(SYNTH_SLVT_MAX_PCT)

# Allocator round trip at SS (DR-12: 100 ps): on the sign-off layout and
# parasitics (part of the checks), and on the synthesized netlist and the
# first placement with ideal clocks (check-allocator-early)
ALLOCATOR_SLACK_MIN_PS ?= 100
.PHONY: check-allocator check-allocator-early check-allocator-synth check-allocator-placed
check-allocator:
	@mkdir -p $(CHECK_DIR)
	ALLOCATOR_STAGE=final CHECK_DEF=build/signoff/sru/layout/final.def CHECK_SPEF=build/signoff/sru/parasitics/SS.spef \
	  ALLOCATOR_SLACK_MIN_PS=$(ALLOCATOR_SLACK_MIN_PS) \
	  $(call viewer_command,scripts/allocator_slack.tcl,$(abspath $(CHECK_DIR))/allocator.log) > /dev/null; \
	  status=$$?; grep -h "^allocator\|^PASS\|^FAIL" $(CHECK_DIR)/allocator.log; exit $$status

check-allocator-early: check-allocator-synth check-allocator-placed

check-allocator-synth: $(SYNTH_NETLIST_FILE)
	@mkdir -p $(CHECK_DIR)
	ALLOCATOR_STAGE=synth CHECK_NETLIST=$(abspath $<) ALLOCATOR_SLACK_MIN_PS=$(ALLOCATOR_SLACK_MIN_PS) \
	  $(call viewer_command,scripts/allocator_slack.tcl,$(abspath $(CHECK_DIR))/allocator_synth.log) > /dev/null; \
	  status=$$?; grep -h "^allocator\|^PASS\|^FAIL" $(CHECK_DIR)/allocator_synth.log; exit $$status

# The placed database is read by the layout tool, whose database it is
check-allocator-placed: $(BUILD_DIR)/detail_place.odb
	@mkdir -p $(CHECK_DIR)
	ALLOCATOR_STAGE=placed CHECK_DB=$(abspath $<) ALLOCATOR_SLACK_MIN_PS=$(ALLOCATOR_SLACK_MIN_PS) \
	  $(call pnr_command,scripts/allocator_slack.tcl,$(abspath $(CHECK_DIR))/allocator_placed.log) > /dev/null; \
	  status=$$?; grep -h "^allocator\|^PASS\|^FAIL" $(CHECK_DIR)/allocator_placed.log; exit $$status

# IR drop maps of a sign-off run, for the documents
# Every map shares one colour scale in mV, so that maps of two runs compare.
IR_RUN    ?= build/signoff/sru
IR_DEF    ?= build/final/sru.def
IR_MAX_MV ?= 24
.PHONY: ir-maps
ir-maps:
	@mkdir -p $(CHECK_DIR)
	$(PYTHON) scripts/ir_map.py $(IR_RUN)/ir/VDD.voltage.csv $(CHECK_DIR)/ir_vdd.png --def $(IR_DEF) --max-mv $(IR_MAX_MV)
	$(PYTHON) scripts/ir_map.py --ground $(IR_RUN)/ir/VSS.voltage.csv $(CHECK_DIR)/ir_vss.png --def $(IR_DEF) --max-mv $(IR_MAX_MV)
	convert $(CHECK_DIR)/ir_vdd.png -colors 64 doc/figures/ir_vdd_$(IR_MAP_NAME).png
	convert $(CHECK_DIR)/ir_vss.png -colors 64 doc/figures/ir_vss_$(IR_MAP_NAME).png

# Cells by kind after each stage
BREAKDOWN_STAGES ?= detail_place cts global_route detail_route final eco
.PHONY: cell-breakdown
cell-breakdown: $(BUILD_DIR)/eco.odb
	@printf "[breakdown] %-14s%10s%10s%10s%10s%10s%10s%10s%10s%10s%10s%10s%10s\n" stage synthesized tap tie clock scan_en port setup hold_scan hold_macro hold_func other fill \
	  > $(REPORTS_DIR)/cell_breakdown.rpt
	for stage in $(BREAKDOWN_STAGES); do \
	  BREAKDOWN_STAGE=$$stage $(call pnr_command,scripts/cell_breakdown.tcl,$(LOG_DIR)/cell_breakdown_$$stage.log) > /dev/null \
	    || { tail -20 $(LOG_DIR)/cell_breakdown_$$stage.log; exit 1; }; \
	  grep -h "^\[breakdown\]" $(LOG_DIR)/cell_breakdown_$$stage.log >> $(REPORTS_DIR)/cell_breakdown.rpt; \
	done
	cat $(REPORTS_DIR)/cell_breakdown.rpt

# Power by kind of cell in a sign-off run
# POWER_RUN_NAME names the run in the table's first line, and the table also
# goes to POWER_BREAKDOWN_OUT when that is set.
POWER_RUN      ?= build/signoff/sru
POWER_RUN_NAME ?= $(POWER_RUN)
POWER_BREAKDOWN_OUT ?=
.PHONY: power-breakdown
power-breakdown:
	$(PYTHON) scripts/power_breakdown.py --run $(POWER_RUN) --limits signoff/sru.limits.toml \
	  --name "$(POWER_RUN_NAME)" $(if $(POWER_BREAKDOWN_OUT),--out $(POWER_BREAKDOWN_OUT))

# Power and IR of a trial layout built in its own folder, such as one with
# another power grid; IR_TRIAL names the folder
IR_TRIAL ?= build/ir_trial
.PHONY: ir-trial
ir-trial:
	$(PYTHON) scripts/trial_config.py signoff/sru.toml $(IR_TRIAL) > $(IR_TRIAL)/sru_trial.toml
	signoff run $(IR_TRIAL)/sru_trial.toml --only power,ir --out build/signoff/$(notdir $(IR_TRIAL)) -j $(NUM_THREADS)

# Placed cells and global-route overflow
.PHONY: congestion-map
congestion-map: $(BUILD_DIR)/final.odb
	@mkdir -p $(CHECK_DIR)
	$(PYTHON) scripts/congestion_map.py --def $(BUILD_DIR)/final.def --congestion $(REPORTS_DIR)/congestion.rpt \
	  --lef '$(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef' --lef '$(MACRO_LEF_DIR)/*.lef' \
	  --out $(CHECK_DIR)/congestion.png --scale 3

# Hold that each input needs against the mean clock arrival, from the hold
# arcs of the timing models and the means in the functional constraints
.PHONY: input-hold
input-hold:
	$(PYTHON) scripts/input_hold.py \
	  --liberty $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN_NAME)_$(corner).lib) \
	  --constraints $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN_NAME)_func_$(corner).sdc)
