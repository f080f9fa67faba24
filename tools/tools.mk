# ============================================================================
# tools.mk
# Command lines of synthesis, layout and equivalence
# ============================================================================

THREADS ?= 8

# Compile command of the simulator for the bench's own scripts (gap flag
# mutants, trace check). It takes Verilator's options.
SIM_COMPILE := poppy verilate
export SIM_COMPILE

# ============================================================================
# Synthesis
# ============================================================================

$(NETLIST): $(RTL) $(SDC) tools/synth.tcl
	mkdir -p $(BUILD)/logs
	SYNTH_TOP=$(DESIGN) gatesyn tools/synth.tcl $(BUILD)/synth $(RTL) > $(BUILD)/logs/synth.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/synth.log; exit 1; }
	cat $(BUILD)/synth/$(DESIGN).cells.rpt

# ============================================================================
# Layout stages
# ============================================================================

LAYOUT := laypnr -threads $(THREADS) -exit -no_splash

# laypnr's hold repair also pads ends that already meet the margin, up to about
# twice the margin, unless -hold_missed_only is given. The layout scripts pass
# these options to every hold repair.
HOLD_REPAIR_OPTIONS := -hold_missed_only
export HOLD_REPAIR_OPTIONS

$(BUILD)/%.odb: flow/%.tcl $(FLOW_COMMON)
	mkdir -p $(BUILD)/logs
	$(LAYOUT) -log $(BUILD)/logs/$*.log flow/$*.tcl > /dev/null 2>&1 \
	    || { tail -20 $(BUILD)/logs/$*.log; exit 1; }

$(BUILD)/placed.odb: flow/detail_place.tcl $(FLOW_COMMON)
	$(LAYOUT) -log $(BUILD)/logs/detail_place.log flow/detail_place.tcl > /dev/null 2>&1 \
	    || { tail -20 $(BUILD)/logs/detail_place.log; exit 1; }

$(BUILD)/routed.odb: flow/detail_route.tcl $(FLOW_COMMON)
	$(LAYOUT) -log $(BUILD)/logs/detail_route.log flow/detail_route.tcl > /dev/null 2>&1 \
	    || { tail -20 $(BUILD)/logs/detail_route.log; exit 1; }

$(BUILD)/reports/timing_func.summary: $(BUILD)/placed.odb flow/report_timing.tcl $(FLOW_COMMON)
	SIGNOFF_MODE=func $(LAYOUT) -log $(BUILD)/logs/report_timing_func.log flow/report_timing.tcl > /dev/null 2>&1 \
	    || { tail -20 $(BUILD)/logs/report_timing_func.log; exit 1; }
	cat $@

$(BUILD)/reports/timing_shift.summary: $(BUILD)/placed.odb flow/report_timing.tcl $(FLOW_COMMON)
	SIGNOFF_MODE=shift $(LAYOUT) -log $(BUILD)/logs/report_timing_shift.log flow/report_timing.tcl > /dev/null 2>&1 \
	    || { tail -20 $(BUILD)/logs/report_timing_shift.log; exit 1; }
	cat $@

$(BUILD)/reports/timing_routed.summary $(SPEF) &: $(BUILD)/final.odb flow/extract.tcl flow/read_corners.tcl $(FLOW_COMMON)
	$(LAYOUT) -log $(BUILD)/logs/extract.log flow/extract.tcl > /dev/null 2>&1 \
	    || { tail -20 $(BUILD)/logs/extract.log; exit 1; }
	cat $(BUILD)/reports/timing_routed.summary

# ============================================================================
# Hand-off views
# ============================================================================

$(VIEW_DIR)/$(DESIGN).lef $(VIEW_DIR)/$(DESIGN).v &: $(BUILD)/final.odb flow/write_abstract.tcl $(FLOW_COMMON)
	$(LAYOUT) -log $(BUILD)/logs/write_abstract.log flow/write_abstract.tcl > /dev/null 2>&1 \
	    || { tail -20 $(BUILD)/logs/write_abstract.log; exit 1; }

$(VIEW_DIR)/$(DESIGN)_%.lib: $(VIEW_DIR)/$(DESIGN)_%.spef $(VIEW_DIR)/$(DESIGN)_model.sdc flow/timing_view.tcl
	VIEW_CORNER=$* VIEW_SDC=$(VIEW_DIR)/$(DESIGN)_model.sdc \
	    $(LAYOUT) -log $(BUILD)/logs/timing_view_$*.log flow/timing_view.tcl > /dev/null 2>&1 \
	    || { tail -20 $(BUILD)/logs/timing_view_$*.log; exit 1; }

# Each grade's constraints of each mode
$(VIEW_DIR)/$(DESIGN)_160_%.sdc: $(BUILD)/final.odb flow/write_constraints.tcl $(FLOW_COMMON)
	CLK_PERIOD=6.25 SIGNOFF_MODE=$* CONSTRAINTS_OUT=$@ \
	    $(LAYOUT) -log $(BUILD)/logs/write_constraints_160_$*.log flow/write_constraints.tcl > /dev/null 2>&1 \
	    || { tail -20 $(BUILD)/logs/write_constraints_160_$*.log; exit 1; }

$(VIEW_DIR)/$(DESIGN)_136_%.sdc: $(BUILD)/final.odb flow/write_constraints.tcl $(FLOW_COMMON)
	CLK_PERIOD=7.35 SIGNOFF_MODE=$* CONSTRAINTS_OUT=$@ \
	    $(LAYOUT) -log $(BUILD)/logs/write_constraints_136_$*.log flow/write_constraints.tcl > /dev/null 2>&1 \
	    || { tail -20 $(BUILD)/logs/write_constraints_136_$*.log; exit 1; }

# A constraint that matches nothing is only a warning of the timer, so the
# logs of the stages that read the SDC are searched for those warnings.
UNMATCHED := STA-0351|STA-0363|STA-0364|STA-0365|STA-0366|STA-0367|STA-0471|STA-3399|SDC-002

constraint-matches: $(BUILD)/spare_cells.odb
	@if grep -E '$(UNMATCHED)' $(BUILD)/logs/synth.log $(BUILD)/logs/floorplan.log \
	    $(BUILD)/logs/global_place.log $(BUILD)/logs/scan_stitch.log $(BUILD)/logs/spare_cells.log; then \
	    echo "constraints: some objects match nothing"; exit 1; \
	fi
	@echo "constraints: every object matched"

# ============================================================================
# Equivalence
# ============================================================================

# The checker refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real build folder with its inputs one level down.
# The folder is made first, since a clean checkout has none to resolve.
EQUIV_DIR := $(shell mkdir -p $(BUILD) && cd $(BUILD) && pwd -P)/equiv

# eqcheck searches on one thread unless the job names more. On the netlist
# built at 6.25 ns that took 1,356 s to over an hour; on eight threads the
# same proof took 31 to 35 s in five runs and 1,353 s in a sixth. The time
# of a search is drawn anew in every run, so the proof runs in attempts of
# EQUIV_ATTEMPT_S each. An attempt without an answer (exit 2) starts the
# next one; any other exit ends the target, and only exit 0 passes.
EQUIV_ATTEMPTS  ?= 4
EQUIV_ATTEMPT_S ?= 300

$(EQUIV_DIR)/%.pass: $(NETLIST) flow/equiv_netlist.tcl
	rm -rf $(EQUIV_DIR)/$* && mkdir -p $(EQUIV_DIR)/$*/in
	gatesyn ref --top $(DESIGN) --lib $(SLOW_LIB) --lib $(SRAM_LIB) --remove-port 'scan_out' \
	    -o $(EQUIV_DIR)/$*/in/ref.v --findings $(EQUIV_DIR)/$*/in/findings.txt $(RTL) \
	    > $(EQUIV_DIR)/$*/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/$*/ref.log; exit 1; }
	cp -r $(BUILD)/synth/stages $(EQUIV_DIR)/$*/in/stages
	EQUIV_FROM=$(EQUIV_FROM_$*) EQUIV_TO=$(EQUIV_DIR)/$*/in/net.v \
	    $(LAYOUT) -log $(EQUIV_DIR)/$*/netlist.log flow/equiv_netlist.tcl > /dev/null 2>&1 \
	    || { tail -20 $(EQUIV_DIR)/$*/netlist.log; exit 1; }
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: '$(DESIGN)'" \
	    "verilog_design2_top: '$(DESIGN)'" \
	    "liberty_files: ['$(SLOW_LIB)', '$(SRAM_LIB)']" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: ['clk', 'hclk']" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "hints: ['in/stages']" \
	    "threads: $(THREADS)" \
	    "budget_wall_s: $(EQUIV_ATTEMPT_S)" \
	    "report_json: report.json" \
	    "log_file: eqcheck.log" \
	    > $(EQUIV_DIR)/$*/job.yaml
	cd $(EQUIV_DIR)/$* && attempt=1 && while :; do \
	    start=$$(date +%s); \
	    eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	    seconds=$$(( $$(date +%s) - start )); \
	    cp run.log run.$$attempt.log; \
	    if [ $$status -eq 0 ]; then \
	        echo "equivalence: $* proved in $$seconds s on $(THREADS) threads, attempt $$attempt"; break; \
	    fi; \
	    tail -20 run.log; \
	    echo "equivalence: $* attempt $$attempt ended with exit $$status after $$seconds s"; \
	    if [ $$status -ne 2 ] || [ $$attempt -ge $(EQUIV_ATTEMPTS) ]; then exit 1; fi; \
	    attempt=$$(( attempt + 1 )); \
	done
	tail -3 $(EQUIV_DIR)/$*/run.log
	touch $@

# ============================================================================
# Simulation checks
# ============================================================================

# FUNCTIONAL selects the SRAM model's behavioral core. Netlists start from X
# and run without timing.
SIMULATE := poppy sim --threads 4 -nospecify -DFUNCTIONAL

%.xcheck:
	mkdir -p $(@D)
	$(SIMULATE) $(SIM_DEFINES) $(BENCH_INCLUDE) --top acq_bank_xcheck_tb $(XCHECK_TB) $(XCHECK_DESIGN_$(notdir $*)) \
	    $(SRAM_MODELS) $(CELL_MODELS) > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	grep -q '^xcheck: PASS' $@.log || { tail -20 $@.log; exit 1; }
	tail -2 $@.log
	touch $@

%.scan: %.v
	mkdir -p $(@D)
	$(SIMULATE) $(SIM_DEFINES) $(BENCH_INCLUDE) --top acq_bank_scan_tb $(SCAN_TB) $*.v $(SRAM_MODELS) $(CELL_MODELS) \
	    +chains=$(SCAN_CHAINS) > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	grep -q '^scan: PASS' $@.log || { tail -20 $@.log; exit 1; }
	tail -9 $@.log
	touch $@

# ============================================================================
# Power activity
# ============================================================================

# Activity is written from POWER_FROM_<run> (in ps) to the bench's finish. A
# run that ends any other way (crash, time limit) leaves no activity file.
# The bench's clk period is that of the folder's grade, POWER_PERIOD_<folder>.
%.activity.saif:
	mkdir -p $(@D)
	[ -n "$(POWER_PERIOD_$(notdir $(@D)))" ] || { echo "power: no period for $(@D)"; exit 1; }
	$(SIMULATE) $(SIM_DEFINES) $(BENCH_INCLUDE) --top acq_bank_tb $(CELL_MODELS) $(SRAM_MODELS) $(POWER_NETLIST_$(notdir $(@D))) $(POWER_TB) \
	    +test=$(notdir $*) +period_ns=$(POWER_PERIOD_$(notdir $(@D))) --activity $@.part --activity-scope acq_bank_tb.dut \
	    --activity-from $(POWER_FROM_$(notdir $*)) --status $*.status --status-ended \
	    > $*.sim.log 2>&1 || { tail -20 $*.sim.log; exit 1; }
	grep -q '^finish' $*.status || { cat $*.status; tail -20 $*.sim.log; exit 1; }
	grep -E '^(FIGURE|BENCH)' $*.sim.log
	mv $@.part $@

# ============================================================================
# Unit census
# ============================================================================

# Synthesis with every module kept, counted by unit at the period in
# CLK_PERIOD. The folder is named after the period.
CENSUS_DIR := build/census/$(CLK_PERIOD)

.PHONY: census

census: $(CENSUS_DIR)/census.txt

$(CENSUS_DIR)/census.txt: $(RTL) $(SDC) tools/synth.tcl tools/census.tcl scripts/unit_census.py
	mkdir -p $(CENSUS_DIR)
	SYNTH_TOP=$(DESIGN) gatesyn tools/census.tcl $(CENSUS_DIR)/out $(RTL) > $(CENSUS_DIR)/synth.log 2>&1 \
	    || { tail -20 $(CENSUS_DIR)/synth.log; exit 1; }
	python3 scripts/unit_census.py --top $(DESIGN) --netlist $(CENSUS_DIR)/out/$(DESIGN).v --lib $(SLOW_LIB) > $@.part
	mv $@.part $@
	cat $@
