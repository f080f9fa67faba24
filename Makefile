# ============================================================================
# Makefile
# Build targets of the acq_bank block
# ============================================================================

DESIGN      := acq_bank
BUILD       := build/$(DESIGN)
RTL         ?= $(sort $(wildcard rtl/acq_*.sv))
SDC         := flow/constraints/acq_bank.sdc
NETLIST     := $(BUILD)/synth/acq_bank.v
PLATFORM    := $(FLOW_HOME)/platforms/ihp-sg13g2
SLOW_LIB    := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIB    := $(PLATFORM)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
FLOW_COMMON := flow/settings.tcl flow/read_views.tcl $(SDC)

.PHONY: synth floorplan place timing picture check-floorplan check-floorplan-fails equiv equiv-ci early ci-flow
.DELETE_ON_ERROR:

# ============================================================================
# Stages
# ============================================================================

synth: $(NETLIST)

floorplan: $(BUILD)/power_grid.odb

place: $(BUILD)/placed.odb timing picture check-floorplan

timing: $(BUILD)/reports/timing_func.summary $(BUILD)/reports/timing_shift.summary

$(BUILD)/floorplan.odb:    $(NETLIST) flow/tracks.tcl
$(BUILD)/scan_swap.odb:    $(BUILD)/floorplan.odb
$(BUILD)/power_grid.odb:   $(BUILD)/scan_swap.odb
$(BUILD)/global_place.odb: $(BUILD)/power_grid.odb
$(BUILD)/scan_stitch.odb:  $(BUILD)/global_place.odb
$(BUILD)/placed.odb:       $(BUILD)/scan_stitch.odb

include tools/tools.mk

# ============================================================================
# Views of the placed design
# ============================================================================

picture: doc/images/acq_bank_placed.png

doc/images/acq_bank_placed.png: $(BUILD)/placed.odb scripts/save_picture.tcl
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/placed.def PICTURE_PNG=$@ \
	    openroad -gui -threads $(THREADS) -no_splash -exit scripts/save_picture.tcl > $(BUILD)/logs/picture.log 2>&1

check-floorplan: $(BUILD)/placed.odb scripts/check_floorplan.tcl
	CHECK_DEF=$(BUILD)/placed.def \
	    openroad -threads $(THREADS) -no_splash -exit scripts/check_floorplan.tcl

# The check must refuse a layout whose first R0 SRAM is turned by 180 degrees.
check-floorplan-fails: $(BUILD)/placed.odb scripts/check_floorplan.tcl
	awk '!done && / RM_IHPSG13_1P_64x64_c2_bm_bist .* N ;$$/ { sub(/ N ;$$/, " S ;"); done = 1 } { print }' \
	    $(BUILD)/placed.def > $(BUILD)/rotated.def
	if CHECK_DEF=$(BUILD)/rotated.def \
	    openroad -threads $(THREADS) -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/logs/rotated.log 2>&1; then \
	    echo "check_floorplan: a rotated SRAM passed"; exit 1; \
	fi
	grep FAIL $(BUILD)/logs/rotated.log

# ============================================================================
# Equivalence
# ============================================================================

EQUIV_FROM_synth  := $(abspath $(NETLIST))
EQUIV_FROM_placed := $(abspath $(BUILD)/placed.odb)
EQUIV_FROM_global := $(abspath $(BUILD)/global_place.odb)

equiv: $(EQUIV_DIR)/synth.pass $(EQUIV_DIR)/placed.pass

equiv-ci: $(EQUIV_DIR)/global.pass

$(EQUIV_DIR)/placed.pass: $(BUILD)/placed.odb
$(EQUIV_DIR)/global.pass: $(BUILD)/global_place.odb

# ============================================================================
# Sign-off
# ============================================================================

early: $(BUILD)/placed.odb
	signoff run signoff/acq_bank.toml --early $(BUILD)/placed.def

# ============================================================================
# Continuous integration
# ============================================================================

ci-flow: $(BUILD)/global_place.odb constraint-matches
	CHECK_DEF=$(BUILD)/global_place.def CHECK_STAGE=global \
	    openroad -threads $(THREADS) -no_splash -exit scripts/check_floorplan.tcl

# ============================================================================
# Project checks
# ============================================================================

CHECKS         ?= $(BUILD)/checks
KIT_MODELS     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS    := $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                  $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v
SRAM_MODELS    := $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
                  $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
XCHECK_TB      := tests/xcheck/acq_bank_xcheck_tb.sv
SCAN_TB        := tests/scan/acq_bank_scan_tb.sv
SCAN_CHAINS    ?= $(BUILD)/scan_chains.txt
PLACED_NETLIST := $(CHECKS)/placed.v

XCHECK_DESIGN_rtl   = $(RTL)
XCHECK_DESIGN_synth = $(NETLIST)

.PHONY: xcheck scan-sim gate-share

xcheck: $(CHECKS)/rtl.xcheck $(CHECKS)/synth.xcheck

$(CHECKS)/rtl.xcheck:   $(RTL) $(XCHECK_TB)
$(CHECKS)/synth.xcheck: $(NETLIST) $(XCHECK_TB)

scan-sim: $(CHECKS)/placed.scan

$(CHECKS)/placed.scan: $(PLACED_NETLIST) $(SCAN_CHAINS) $(SCAN_TB)

$(BUILD)/scan_chains.txt: $(BUILD)/scan_stitch.odb

$(PLACED_NETLIST): $(BUILD)/placed.odb scripts/write_placed_netlist.tcl
	mkdir -p $(CHECKS)
	NETLIST_DEF=$(BUILD)/placed.def NETLIST_OUT=$@ \
	    openroad -threads 4 -no_splash -exit scripts/write_placed_netlist.tcl > $@.log 2>&1 \
	    || { tail -20 $@.log; exit 1; }

gate-share: $(NETLIST) $(PLACED_NETLIST) scripts/gate_share.py
	python3 scripts/gate_share.py $(NETLIST) $(PLACED_NETLIST)

# ============================================================================
# Power
# ============================================================================

POWER_DIR     := $(BUILD)/power
POWER_NETLIST ?= $(NETLIST)
POWER_TB      := tb/acq_model.sv tb/acq_bank_tb.sv
POWER_RUNS    := workload partial idle
POWER_SCOPE   := acq_bank_tb/dut

# Start of each activity window in ps. Configuration is done by about 1.4 us
# and the 512-sample delay lines are full by about 122 us.
POWER_FROM_workload := 150000000
POWER_FROM_partial  := 150000000
POWER_FROM_idle     := 5000000

POWER_ACTIVITY := $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).activity.saif)
POWER_PINS     := $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).pins.saif)
POWER_REPORTS  := $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).power.json)

.PHONY: power
.SECONDARY: $(POWER_PINS)

power: $(POWER_DIR)/power.pass

$(POWER_ACTIVITY): $(POWER_NETLIST) $(POWER_TB)

$(POWER_DIR)/%.pins.saif: $(POWER_DIR)/%.activity.saif scripts/power_pins.py
	python3 scripts/power_pins.py $(POWER_NETLIST) $< $(POWER_SCOPE) $@

$(POWER_DIR)/%.power.json: $(POWER_DIR)/%.pins.saif scripts/power.tcl $(SDC)
	POWER_NETLIST=$(POWER_NETLIST) POWER_ACTIVITY=$< POWER_SCOPE=$(POWER_SCOPE) \
	POWER_REPORT_DIR=$(POWER_DIR) POWER_RUN=$* \
	    sta -threads 4 -no_splash -exit scripts/power.tcl > $(POWER_DIR)/$*.sta.log 2>&1 \
	    || { tail -20 $(POWER_DIR)/$*.sta.log; exit 1; }

$(POWER_DIR)/power.pass: $(POWER_REPORTS) scripts/power_summary.py
	python3 scripts/power_summary.py --netlist $(POWER_NETLIST) --full $(POWER_DIR)/workload \
	    --partial $(POWER_DIR)/partial --idle $(POWER_DIR)/idle --summary $(POWER_DIR)/summary.txt
	touch $@
