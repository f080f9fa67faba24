# ============================================================================
# Makefile
# Build targets of the acq_bank block
# ============================================================================

DESIGN      := acq_bank
BUILD       := build/$(DESIGN)
RTL         ?= $(sort $(wildcard rtl/acq_*.sv))
SDC         := flow/constraints/acq_bank.sdc
NETLIST     := $(BUILD)/synth/$(DESIGN).v
PLATFORM    := $(FLOW_HOME)/platforms/ihp-sg13g2
SLOW_LIB    := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIB    := $(PLATFORM)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
FLOW_COMMON := flow/settings.tcl flow/read_views.tcl $(SDC)
PIN_TABLE   ?= flow/pins.txt
VIEW_DIR    := $(BUILD)/views
VIEW_GRADES ?= 160 136
VIEW_SDCS   := $(foreach grade,$(VIEW_GRADES),$(foreach mode,func shift,$(VIEW_DIR)/$(DESIGN)_$(grade)_$(mode).sdc))
SPEF        := $(VIEW_DIR)/$(DESIGN)_slow.spef $(VIEW_DIR)/$(DESIGN)_fast.spef
CELL_GDS    := $(PLATFORM)/gds/sg13g2_stdcell.gds $(PLATFORM)/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds
VIEW_LEFS   := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
               $(PLATFORM)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef

TB          ?= tb

# Every bench takes its defaults of the top and hypothesis count from one
# include file in the testbench's folder.
BENCH_INCLUDE  = -I$(TB)
BENCH_DEFAULTS = $(TB)/acq_bank_defaults.svh

# Bench defines of a derivative: its top's name and hypothesis count
SIM_DEFINES ?=

# The layout is built for the 160 MHz grade, and each grade's sign-off reads
# the same SDC at its own period.
CLK_PERIOD  ?= 6.25
export CLK_PERIOD

.PHONY: synth floorplan place timing picture check-floorplan check-floorplan-fails equiv equiv-ci early early-ci ci-flow
.PHONY: route gds views routed-picture check-routed check-abstract compare-views handoff
.DELETE_ON_ERROR:

# ============================================================================
# Stages
# ============================================================================

synth: $(NETLIST)

floorplan: $(BUILD)/power_grid.odb

place: $(BUILD)/placed.odb timing picture check-floorplan

timing: $(BUILD)/reports/timing_func.summary $(BUILD)/reports/timing_shift.summary

# The release's folder builds every stage. An ECO's folder takes its routed
# database and chains from the ECO stage alone.
RELEASE_BUILD := build/$(DESIGN)

ifeq ($(BUILD),$(RELEASE_BUILD))
$(BUILD)/floorplan.odb:    $(NETLIST) flow/tracks.tcl $(PIN_TABLE)
$(BUILD)/scan_swap.odb:    $(BUILD)/floorplan.odb
$(BUILD)/power_grid.odb:   $(BUILD)/scan_swap.odb
$(BUILD)/global_place.odb: $(BUILD)/power_grid.odb flow/idle_cells.tcl
$(BUILD)/scan_stitch.odb:  $(BUILD)/global_place.odb flow/scan_enable_tree.tcl flow/idle_cells.tcl flow/clock_source.tcl
$(BUILD)/spare_cells.odb:  $(BUILD)/scan_stitch.odb flow/clock_source.tcl
$(BUILD)/placed.odb:       $(BUILD)/spare_cells.odb
$(BUILD)/clock_tree.odb:   $(BUILD)/placed.odb flow/read_corners.tcl flow/scan_enable_tree.tcl flow/clock_trunk.tcl \
                           flow/clock_source.tcl
$(BUILD)/global_route.odb: $(BUILD)/clock_tree.odb flow/read_corners.tcl flow/scan_enable_tree.tcl
$(BUILD)/routed.odb:       $(BUILD)/global_route.odb flow/read_corners.tcl
$(BUILD)/final.odb:        $(BUILD)/routed.odb flow/read_corners.tcl
else
$(BUILD)/final.odb $(BUILD)/scan_chains.txt: ;
endif

route: $(BUILD)/final.odb $(BUILD)/reports/timing_routed.summary routed-picture check-routed

include tools/tools.mk

# ============================================================================
# Views of the placed design
# ============================================================================

PLACED_PICTURE := doc/images/$(DESIGN)_placed.png

picture: $(PLACED_PICTURE)

$(PLACED_PICTURE): $(BUILD)/placed.odb scripts/save_picture.tcl
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/placed.def PICTURE_PNG=$@ \
	    openroad -gui -threads $(THREADS) -no_splash -exit scripts/save_picture.tcl > $(BUILD)/logs/picture.log 2>&1

check-floorplan: $(BUILD)/placed.odb scripts/check_floorplan.tcl flow/clock_source.tcl
	CHECK_DEF=$(BUILD)/placed.def \
	    openroad -threads $(THREADS) -no_splash -exit scripts/check_floorplan.tcl

# The check must refuse a layout whose first R0 SRAM is turned by 180 degrees,
# one whose die is 3.82:1, and one in which a spare gate has lost its name.
check-floorplan-fails: $(BUILD)/placed.odb scripts/check_floorplan.tcl flow/clock_source.tcl
	awk '!done && / RM_IHPSG13_1P_64x64_c2_bm_bist .* N ;$$/ { sub(/ N ;$$/, " S ;"); done = 1 } { print }' \
	    $(BUILD)/placed.def > $(BUILD)/rotated.def
	if CHECK_DEF=$(BUILD)/rotated.def \
	    openroad -threads $(THREADS) -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/logs/rotated.log 2>&1; then \
	    echo "check_floorplan: a rotated SRAM passed"; exit 1; \
	fi
	grep FAIL $(BUILD)/logs/rotated.log
	awk '/^DIEAREA/ { $$7 = int($$8 * 3.82) } { print }' $(BUILD)/placed.def > $(BUILD)/narrow_die.def
	if CHECK_DEF=$(BUILD)/narrow_die.def \
	    openroad -threads $(THREADS) -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/logs/narrow_die.log 2>&1; then \
	    echo "check_floorplan: a 3.82:1 die passed"; exit 1; \
	fi
	grep 'FAIL  aspect' $(BUILD)/logs/narrow_die.log
	spare=$$(awk '/^ *- spare_[a-z0-9]+_nand2_/ { print $$2; exit }' $(BUILD)/placed.def); \
	test -n "$$spare" || { echo "check_floorplan: no spare gate in placed.def"; exit 1; }; \
	sed "s/\b$$spare\b/unlisted_$$spare/g" $(BUILD)/placed.def > $(BUILD)/renamed_spare.def
	if CHECK_DEF=$(BUILD)/renamed_spare.def \
	    openroad -threads $(THREADS) -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/logs/renamed_spare.log 2>&1; then \
	    echo "check_floorplan: a renamed spare gate passed"; exit 1; \
	fi
	grep 'FAIL  spare_cells' $(BUILD)/logs/renamed_spare.log
	grep -o 'FAIL  idle_cells.\{0,80\}' $(BUILD)/logs/renamed_spare.log

check-routed: $(BUILD)/final.odb scripts/check_floorplan.tcl flow/clock_source.tcl
	CHECK_DEF=$(BUILD)/final.def CHECK_STAGE=final \
	    openroad -threads $(THREADS) -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/logs/check_routed.log 2>&1 \
	    || { grep -E 'FAIL|Error' $(BUILD)/logs/check_routed.log; exit 1; }
	tail -1 $(BUILD)/logs/check_routed.log

# Every signal pin must stand at its position in PIN_TABLE (release 2.0's,
# or their scaled copy for another die), checked on the DEF of the stage
# PIN_STAGE.
PIN_STAGE ?= final
PIN_DEF   := $(BUILD)/$(PIN_STAGE).def

.PHONY: check-pins check-pins-fails

check-pins: $(BUILD)/$(PIN_STAGE).odb scripts/pin_table.py $(PIN_TABLE)
	python3 scripts/pin_table.py --def $(PIN_DEF) --compare $(PIN_TABLE)

# The check must refuse a layout whose first west pin is one track higher.
check-pins-fails: $(BUILD)/$(PIN_STAGE).odb scripts/pin_table.py $(PIN_TABLE)
	mkdir -p $(BUILD)/logs
	awk '/^PINS/ { pins = 1 } pins && /USE SIGNAL/ { signal = 1 } signal && !done && /PLACED|FIXED/ { $$5 = $$5 + 420; done = 1 } { print }' \
	    $(PIN_DEF) > $(BUILD)/moved_pin.def
	if python3 scripts/pin_table.py --def $(BUILD)/moved_pin.def --compare $(PIN_TABLE) > $(BUILD)/logs/moved_pin.log; then \
	    echo "check_pins: a moved pin passed"; exit 1; \
	fi
	grep FAIL $(BUILD)/logs/moved_pin.log

# The abstract's cell must be the block's, and its signal pins those of
# PIN_TABLE.
.PHONY: check-lef-pins check-lef-pins-fails

check-lef-pins: $(VIEW_DIR)/$(DESIGN).lef scripts/pin_table.py $(PIN_TABLE)
	python3 scripts/pin_table.py --lef $(VIEW_DIR)/$(DESIGN).lef --cell $(DESIGN) --compare $(PIN_TABLE)

# The check must refuse an abstract whose first signal pin is one track
# higher, and one whose cell has another name.
check-lef-pins-fails: $(VIEW_DIR)/$(DESIGN).lef scripts/pin_table.py $(PIN_TABLE)
	mkdir -p $(BUILD)/logs
	awk '/^  PIN / { pin = $$2 } pin && /USE SIGNAL/ { signal = 1 } \
	     signal && !done && /^ +RECT / { $$3 = $$3 + 0.42; $$5 = $$5 + 0.42; $$0 = "        " $$0; done = 1 } { print }' \
	    $(VIEW_DIR)/$(DESIGN).lef > $(BUILD)/moved_pin.lef
	if python3 scripts/pin_table.py --lef $(BUILD)/moved_pin.lef --cell $(DESIGN) --compare $(PIN_TABLE) \
	    > $(BUILD)/logs/moved_lef_pin.log; then \
	    echo "check_lef_pins: a moved pin passed"; exit 1; \
	fi
	grep FAIL $(BUILD)/logs/moved_lef_pin.log
	sed 's/^MACRO $(DESIGN)$$/MACRO $(DESIGN)_other/' $(VIEW_DIR)/$(DESIGN).lef > $(BUILD)/renamed_cell.lef
	if python3 scripts/pin_table.py --lef $(BUILD)/renamed_cell.lef --cell $(DESIGN) --compare $(PIN_TABLE) \
	    > $(BUILD)/logs/renamed_cell.log; then \
	    echo "check_lef_pins: a renamed cell passed"; exit 1; \
	fi
	grep FAIL $(BUILD)/logs/renamed_cell.log

# ============================================================================
# Frozen outlines
# ============================================================================

# The outline script must give each design's frozen rows, sites and die in
# the floorplan settings from that design's frozen instance area.
OUTLINE_SCRIPT ?= scripts/outline.py
OUTLINE_DIR    := build/outline

.PHONY: outline-table outline-table-fails

outline-table: flow/settings.tcl $(OUTLINE_SCRIPT)
	mkdir -p $(OUTLINE_DIR)
	awk '/^set outlines \{/ { table = 1; next } table && /^\}/ { exit } table && NF { gsub(/[{}]/, ""); print $$1, $$2, $$3, $$4 }' \
	    flow/settings.tcl > $(OUTLINE_DIR)/frozen.txt
	margin_x=$$(awk '$$1 == "set" && $$2 == "margin_x" { print $$3 }' flow/settings.tcl); \
	margin_y=$$(awk '$$1 == "set" && $$2 == "margin_y" { print $$3 }' flow/settings.tcl); \
	test -n "$$margin_x" -a -n "$$margin_y" -a -s $(OUTLINE_DIR)/frozen.txt \
	    || { echo "outline-table: no outlines or insets in flow/settings.tcl"; exit 1; }; \
	failed=0; \
	while read design area rows sites; do \
	    die=$$(awk -v r=$$rows -v s=$$sites -v x=$$margin_x -v y=$$margin_y 'BEGIN { printf "%.2f x %.2f", s * 0.48 + 2 * x, r * 3.78 + 2 * y }'); \
	    line=$$(python3 $(OUTLINE_SCRIPT) --area $$area) || { echo "$$line"; exit 1; }; \
	    case "$$line" in \
	        "rows $$rows sites $$sites margin_x $$margin_x core "*" die $$die um "*) echo "PASS  $$design  $$line";; \
	        *) echo "FAIL  $$design  $$line, frozen $$rows rows by $$sites sites, die $$die um"; failed=1;; \
	    esac; \
	done < $(OUTLINE_DIR)/frozen.txt; \
	test $$failed -eq 0 || { echo "outline-table: the script gives another outline"; exit 1; }

# The check must refuse a script whose side insets are four sites narrower.
outline-table-fails: flow/settings.tcl scripts/outline.py
	mkdir -p $(OUTLINE_DIR)
	sed 's/"--margin-x", type=float, default=26.40/"--margin-x", type=float, default=24.48/' \
	    scripts/outline.py > $(OUTLINE_DIR)/narrow_outline.py
	if cmp -s scripts/outline.py $(OUTLINE_DIR)/narrow_outline.py; then echo "outline-table: the copy was not narrowed"; exit 1; fi
	if $(MAKE) --no-print-directory outline-table OUTLINE_SCRIPT=$(OUTLINE_DIR)/narrow_outline.py \
	    > $(OUTLINE_DIR)/narrow.log 2>&1; then \
	    echo "outline-table: a script with narrower insets passed"; exit 1; \
	fi
	grep -E '^FAIL  acq_bank_h7 |another outline' $(OUTLINE_DIR)/narrow.log

# ============================================================================
# Hand-off views
# ============================================================================

gds: $(BUILD)/final.gds

views: $(BUILD)/final.gds $(VIEW_DIR)/$(DESIGN).lef $(VIEW_DIR)/$(DESIGN).v $(VIEW_DIR)/$(DESIGN)_scan.v \
       $(VIEW_DIR)/$(DESIGN)_slow.lib $(VIEW_DIR)/$(DESIGN)_fast.lib $(SPEF) \
       $(VIEW_SDCS)

$(BUILD)/final.gds: $(BUILD)/final.odb scripts/merge_gds.py
	klayout -zz -rd tech_path=$(PLATFORM)/sg13g2.lyt -rd map_path=$(PLATFORM)/sg13g2.map \
	    -rd lef_paths="$(VIEW_LEFS)" -rd gds_paths="$(CELL_GDS)" \
	    -rd def_path=$(BUILD)/final.def -rd out_path=$@ -r scripts/merge_gds.py

# The scan-inserted netlist is that of the stitched layout.
SCAN_VIEW_DEF := $(BUILD)/scan_stitch

$(VIEW_DIR)/$(DESIGN)_scan.v: $(SCAN_VIEW_DEF).odb scripts/write_placed_netlist.tcl
	mkdir -p $(VIEW_DIR)
	NETLIST_DEF=$(SCAN_VIEW_DEF).def NETLIST_OUT=$@ \
	    openroad -threads 4 -no_splash -exit scripts/write_placed_netlist.tcl > $(BUILD)/logs/scan_netlist.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/scan_netlist.log; exit 1; }

# The models are written from a copy of the SDC without its input drivers.
$(VIEW_DIR)/$(DESIGN)_model.sdc: $(SDC)
	mkdir -p $(VIEW_DIR)
	grep -v '^set_driving_cell' $(SDC) > $@

check-abstract: $(VIEW_DIR)/$(DESIGN).lef scripts/check_abstract.py
	python3 scripts/check_abstract.py $(VIEW_DIR)/$(DESIGN).lef $(PLATFORM)/lef/sg13g2_tech.lef

compare-views: $(VIEW_DIR)/$(DESIGN)_slow.lib $(VIEW_DIR)/$(DESIGN)_fast.lib $(VIEW_DIR)/$(DESIGN).v scripts/compare_views.tcl
	mkdir -p $(BUILD)/reports
	for corner in slow fast; do \
	    VIEW_CORNER=$$corner sta -threads 4 -no_splash -exit scripts/compare_views.tcl \
	        > $(BUILD)/reports/compare_views_$$corner.txt 2>&1 \
	        || { tail -20 $(BUILD)/reports/compare_views_$$corner.txt; exit 1; }; \
	    sed -n '/^Corner/,$$p' $(BUILD)/reports/compare_views_$$corner.txt; \
	done

# ============================================================================
# Integration tables and the unit picture
# ============================================================================

PYTHON_EXE  ?= python3
LAYOUT_LEFS := $(PLATFORM)/lef/sg13g2_stdcell.lef $(PLATFORM)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef

.PHONY: integration-tables unit-picture

# Writes the committed include of the integration notes from the routed
# layout, with the figures that the generator's options in
# INTEGRATION_FIGURES name after its tables.
INTEGRATION_INCLUDE ?= doc/integration_tables.inc
INTEGRATION_SECTION ?= 6
INTEGRATION_FIGURES ?=

integration-tables: $(BUILD)/final.odb $(BUILD)/scan_chains.txt scripts/integration_tables.py
	python3 scripts/integration_tables.py --design $(DESIGN) --def $(BUILD)/final.def --chains $(SCAN_CHAINS) \
	    $(addprefix --lef ,$(LAYOUT_LEFS)) --section $(INTEGRATION_SECTION) $(INTEGRATION_FIGURES) \
	    --report $(BUILD)/reports/integration_tables.rst --include $(INTEGRATION_INCLUDE)

unit-picture: doc/images/acq_bank_units.png

doc/images/acq_bank_units.png: $(BUILD)/final.odb scripts/unit_picture.py scripts/integration_tables.py
	$(PYTHON_EXE) scripts/unit_picture.py --def $(BUILD)/final.def $(addprefix --lef ,$(LAYOUT_LEFS)) --png $@

# ============================================================================
# Routed picture
# ============================================================================

ROUTED_PICTURE ?= doc/images/acq_bank_routed.png

routed-picture: $(ROUTED_PICTURE)

$(ROUTED_PICTURE): $(BUILD)/final.odb scripts/save_picture.tcl
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/final.def PICTURE_PNG=$@ PICTURE_RESOLUTION=4.0 \
	    openroad -gui -threads $(THREADS) -no_splash -exit scripts/save_picture.tcl > $(BUILD)/logs/routed_picture.log 2>&1

# ============================================================================
# Equivalence
# ============================================================================

EQUIV_FROM_synth    := $(abspath $(NETLIST))
EQUIV_FROM_placed   := $(abspath $(BUILD)/placed.odb)
EQUIV_FROM_stitched := $(abspath $(BUILD)/scan_stitch.odb)

equiv: $(EQUIV_DIR)/synth.pass $(EQUIV_DIR)/placed.pass

equiv-ci: $(EQUIV_DIR)/stitched.pass

$(EQUIV_DIR)/placed.pass:   $(BUILD)/placed.odb
$(EQUIV_DIR)/stitched.pass: $(BUILD)/scan_stitch.odb

# ============================================================================
# Sign-off
# ============================================================================

early: $(BUILD)/placed.odb
	signoff run signoff/acq_bank.toml --early $(BUILD)/placed.def

early-ci: $(BUILD)/scan_stitch.odb
	signoff run signoff/acq_bank.toml --early $(BUILD)/scan_stitch.def --out build/signoff/acq_bank.early
	signoff run signoff/acq_bank_160.toml --early $(BUILD)/scan_stitch.def --out build/signoff/acq_bank_160.early

# ============================================================================
# Continuous integration
# ============================================================================

ci-flow: $(BUILD)/spare_cells.odb constraint-matches
	CHECK_DEF=$(BUILD)/spare_cells.def CHECK_STAGE=spared \
	    openroad -threads $(THREADS) -no_splash -exit scripts/check_floorplan.tcl
	$(MAKE) check-pins check-pins-fails PIN_STAGE=scan_stitch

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

# The RTL run also checks every control register, by its name in the RTL
XCHECK_REGISTERS    := tests/xcheck/acq_bank_xcheck_registers.sv
XCHECK_DESIGN_rtl   = $(RTL) $(XCHECK_REGISTERS) +control_registers
XCHECK_DESIGN_synth = $(NETLIST)

.PHONY: xcheck scan-sim gate-share

xcheck: $(CHECKS)/rtl.xcheck $(CHECKS)/synth.xcheck

$(CHECKS)/rtl.xcheck:   $(RTL) $(XCHECK_TB) $(XCHECK_REGISTERS) $(BENCH_DEFAULTS)
$(CHECKS)/synth.xcheck: $(NETLIST) $(XCHECK_TB) $(BENCH_DEFAULTS)

# Two copies of rtl/ must fail the four-state check on the RTL. The first
# leaves the sample port's frame counter without its reset, so s_axis_tready
# is unknown. The second leaves the threshold's busy flag without its reset,
# which no output shows: it clears by itself within 14 edges of a lag and
# stays unknown from power-up until the first lag.
XCHECK_FAULTS := xcheck_frame_cycle_reset xcheck_threshold_busy_reset

.PHONY: xcheck-fails

xcheck-fails: $(RTL) $(XCHECK_TB) $(XCHECK_REGISTERS) $(foreach fault,$(XCHECK_FAULTS),tests/faults/$(fault).patch)
	for fault in $(XCHECK_FAULTS); do \
	    rm -rf $(CHECKS)/$$fault; \
	    mkdir -p $(CHECKS)/$$fault; \
	    cp -r rtl $(CHECKS)/$$fault/; \
	    patch -p1 -s -d $(CHECKS)/$$fault < tests/faults/$$fault.patch || exit 1; \
	    if $(MAKE) --no-print-directory $(CHECKS)/$$fault/rtl.xcheck \
	        RTL="$(patsubst rtl/%,$(CHECKS)/$$fault/rtl/%,$(RTL))" > $(CHECKS)/$$fault.log 2>&1; then \
	        echo "xcheck: the $$fault copy passed"; exit 1; \
	    fi; \
	done
	grep -m1 'xcheck: s_axis_tready unknown' $(CHECKS)/xcheck_frame_cycle_reset/rtl.xcheck.log
	grep -m1 'xcheck: u_cfar.threshold_busy unknown' $(CHECKS)/xcheck_threshold_busy_reset/rtl.xcheck.log
	if grep -E 'xcheck: [a-z_]+ unknown' $(CHECKS)/xcheck_threshold_busy_reset/rtl.xcheck.log; then \
	    echo "xcheck: an output is unknown in the busy flag copy"; exit 1; \
	fi

scan-sim: $(CHECKS)/placed.scan

$(CHECKS)/placed.scan: $(PLACED_NETLIST) $(SCAN_CHAINS) $(SCAN_TB) $(BENCH_DEFAULTS)

ifeq ($(BUILD),$(RELEASE_BUILD))
$(BUILD)/scan_chains.txt: $(BUILD)/scan_stitch.odb
endif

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
POWER_TB      := $(TB)/acq_model.sv $(TB)/acq_bank_tb.sv
POWER_RUNS    := workload partial idle
POWER_SCOPE   := acq_bank_tb/dut

# Start of each activity window in ps. Configuration is done by about 1.4 us
# and the 512-sample delay lines are full by about 122 us.
POWER_FROM_workload := 150000000
POWER_FROM_partial  := 150000000
POWER_FROM_idle     := 5000000

# Netlist, parasitics and clk period of each measurement, by the name of
# its folder
POWER_NETLIST_power := $(POWER_NETLIST)
POWER_SPEF_power    :=
POWER_PERIOD_power  := $(CLK_PERIOD)

POWER_ACTIVITY := $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).activity.saif)
POWER_PINS     := $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).pins.saif)
POWER_REPORTS  := $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).power.json)

.PHONY: power
.SECONDARY: $(POWER_PINS)

power: $(POWER_DIR)/power.pass

$(POWER_ACTIVITY): $(POWER_NETLIST) $(POWER_TB) $(BENCH_DEFAULTS)

$(POWER_DIR)/power.pass: $(POWER_REPORTS)

$(BUILD)/%.pins.saif: $(BUILD)/%.activity.saif scripts/power_pins.py
	python3 scripts/power_pins.py $(POWER_NETLIST_$(notdir $(@D))) $< $(POWER_SCOPE) $@

$(BUILD)/%.power.json: $(BUILD)/%.pins.saif scripts/power.tcl $(SDC)
	CLK_PERIOD=$(POWER_PERIOD_$(notdir $(@D))) \
	POWER_NETLIST=$(POWER_NETLIST_$(notdir $(@D))) POWER_SPEF=$(POWER_SPEF_$(notdir $(@D))) \
	POWER_ACTIVITY=$< POWER_SCOPE=$(POWER_SCOPE) POWER_REPORT_DIR=$(@D) POWER_RUN=$(notdir $*) \
	    sta -threads 4 -no_splash -exit scripts/power.tcl > $(BUILD)/$*.sta.log 2>&1 \
	    || { tail -20 $(BUILD)/$*.sta.log; exit 1; }

$(BUILD)/%/power.pass: scripts/power_summary.py
	python3 scripts/power_summary.py --netlist $(POWER_NETLIST_$*) $(if $(POWER_SPEF_$*),--spef $(POWER_SPEF_$*)) \
	    --full $(@D)/workload --partial $(@D)/partial --idle $(@D)/idle --summary $(@D)/summary.txt
	touch $@

# ============================================================================
# Power on the routed layout
# ============================================================================

# The DEF is the layout of record. A copy can be measured instead with
# POWER_ROUTED_DEF=FILE and make -o $(BUILD)/final.odb. power_routed holds
# the grade of POWER_ROUTED_PERIOD (160 MHz for acq_bank, whose layout is
# built for it) and power_routed_136 the 136 MHz grade, from the same netlist
# and parasitics.
POWER_ROUTED_PERIOD        ?= 6.25
POWER_ROUTED_DIR           := $(BUILD)/power_routed
POWER_ROUTED_136_DIR       := $(BUILD)/power_routed_136
POWER_ROUTED_DEF           ?= $(BUILD)/final.def
POWER_NETLIST_power_routed := $(POWER_ROUTED_DIR)/$(DESIGN).v
POWER_SPEF_power_routed    := $(POWER_ROUTED_DIR)/typical.spef
POWER_PERIOD_power_routed  := $(POWER_ROUTED_PERIOD)

POWER_NETLIST_power_routed_136 := $(POWER_NETLIST_power_routed)
POWER_SPEF_power_routed_136    := $(POWER_SPEF_power_routed)
POWER_PERIOD_power_routed_136  := 7.35

POWER_ROUTED_ACTIVITY := $(foreach dir,$(POWER_ROUTED_DIR) $(POWER_ROUTED_136_DIR), \
                             $(foreach run,$(POWER_RUNS),$(dir)/$(run).activity.saif))
POWER_ROUTED_PINS     := $(POWER_ROUTED_ACTIVITY:.activity.saif=.pins.saif)
POWER_ROUTED_REPORTS  := $(foreach run,$(POWER_RUNS),$(POWER_ROUTED_DIR)/$(run).power.json)
POWER_136_REPORTS     := $(foreach run,$(POWER_RUNS),$(POWER_ROUTED_136_DIR)/$(run).power.json)

.PHONY: power-routed
.SECONDARY: $(POWER_ROUTED_PINS)

power-routed: $(POWER_ROUTED_DIR)/power.pass $(POWER_ROUTED_136_DIR)/power.pass

$(POWER_NETLIST_power_routed) $(POWER_SPEF_power_routed) &: $(BUILD)/final.odb scripts/power_extract.tcl
	mkdir -p $(POWER_ROUTED_DIR)
	POWER_DEF=$(POWER_ROUTED_DEF) POWER_NETLIST=$(POWER_NETLIST_power_routed) POWER_SPEF=$(POWER_SPEF_power_routed) \
	    openroad -threads 4 -no_splash -exit scripts/power_extract.tcl > $(POWER_ROUTED_DIR)/extract.log 2>&1 \
	    || { tail -20 $(POWER_ROUTED_DIR)/extract.log; exit 1; }

$(POWER_ROUTED_ACTIVITY): $(POWER_NETLIST_power_routed) $(POWER_TB) $(BENCH_DEFAULTS)

$(POWER_ROUTED_REPORTS) $(POWER_136_REPORTS): $(POWER_SPEF_power_routed)

$(POWER_ROUTED_DIR)/power.pass: $(POWER_ROUTED_REPORTS)

$(POWER_ROUTED_136_DIR)/power.pass: $(POWER_136_REPORTS)

# ============================================================================
# Power by unit and group
# ============================================================================

# Full load at the 136 MHz grade, whose folder is power_routed where the
# layout is built at 7.35 ns (acq_bank_h7).
POWER_UNITS_DIR   := $(if $(filter 7.35,$(POWER_ROUTED_PERIOD)),$(POWER_ROUTED_DIR),$(POWER_ROUTED_136_DIR))
POWER_UNITS_LIBS  := $(KIT_MODELS)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                     $(KIT_MODELS)/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib
POWER_UNITS_ARGS  := --netlist $(POWER_NETLIST_power_routed) --spef $(POWER_SPEF_power_routed) \
                     --liberty $(POWER_UNITS_LIBS) --scope $(POWER_SCOPE)
POWER_UNITS_PROBE := $(BUILD)/power_units_probe

.PHONY: power-units power-units-fails

power-units: $(POWER_UNITS_DIR)/units.txt

$(POWER_UNITS_DIR)/units.txt: $(POWER_UNITS_DIR)/power.pass scripts/power_units.py
	python3 scripts/power_units.py $(POWER_UNITS_ARGS) --run $(POWER_UNITS_DIR)/workload --report $@

# The breakdown must refuse an instance report with one garbled number and
# a run without its activity file.
power-units-fails: $(POWER_UNITS_DIR)/power.pass scripts/power_units.py
	rm -rf $(POWER_UNITS_PROBE)
	mkdir -p $(POWER_UNITS_PROBE)
	cp $(addprefix $(POWER_UNITS_DIR)/workload.,sim.log activity.saif power.rpt) $(POWER_UNITS_PROBE)
	sed '100s/e-0/x-0/' $(POWER_UNITS_DIR)/workload.instances.txt > $(POWER_UNITS_PROBE)/workload.instances.txt
	if python3 scripts/power_units.py $(POWER_UNITS_ARGS) --run $(POWER_UNITS_PROBE)/workload \
	    --report $(POWER_UNITS_PROBE)/garbled.txt > $(POWER_UNITS_PROBE)/garbled.log 2>&1; then \
	    echo "power_units: a garbled instance report passed"; exit 1; \
	fi
	grep 'FAIL unparsed line 100 ' $(POWER_UNITS_PROBE)/garbled.log
	cp $(POWER_UNITS_DIR)/workload.instances.txt $(POWER_UNITS_PROBE)
	rm $(POWER_UNITS_PROBE)/workload.activity.saif
	if python3 scripts/power_units.py $(POWER_UNITS_ARGS) --run $(POWER_UNITS_PROBE)/workload \
	    --report $(POWER_UNITS_PROBE)/missing.txt > $(POWER_UNITS_PROBE)/missing.log 2>&1; then \
	    echo "power_units: a run without activity passed"; exit 1; \
	fi
	grep 'FAIL missing activity' $(POWER_UNITS_PROBE)/missing.log

# ============================================================================
# Hold buffer census
# ============================================================================

.PHONY: hold-census hold-census-fails

HOLD_REPORT_DIR := $(BUILD)/reports
HOLD_PROBE      := $(BUILD)/hold_probe
HOLD_STAGES     := $(BUILD)/clock_tree.odb $(BUILD)/global_route.odb $(BUILD)/final.odb

hold-census: $(HOLD_REPORT_DIR)/hold_census.pass

$(HOLD_REPORT_DIR)/hold_census.pass: $(POWER_ROUTED_DIR)/power.pass $(HOLD_STAGES) scripts/hold_census.tcl $(SDC)
	mkdir -p $(BUILD)/logs
	HOLD_BUILD=$(BUILD) HOLD_REPORT_DIR=$(HOLD_REPORT_DIR) \
	    sta -threads 4 -no_splash -exit scripts/hold_census.tcl > $(BUILD)/logs/hold_census.log 2>&1 \
	    || { grep hold_census $(BUILD)/logs/hold_census.log; tail -5 $(BUILD)/logs/hold_census.log; exit 1; }
	grep hold_census: $(BUILD)/logs/hold_census.log
	touch $@

# The probe is a copy of the routed folder in which two buffers take hold
# names: the first leaf of a clock tree, which drives only clock pins, and
# the buffer ahead of a status synchronizer's first stage, whose endpoint is
# captured on hclk from a clk launch.
hold-census-fails: $(POWER_ROUTED_DIR)/power.pass $(HOLD_STAGES) scripts/hold_census.tcl
	rm -rf $(HOLD_PROBE)
	mkdir -p $(HOLD_PROBE)/power_routed
	ln -s $(abspath $(BUILD))/clock_tree.def $(abspath $(BUILD))/global_route.def $(HOLD_PROBE)
	ln -s $(abspath $(POWER_ROUTED_DIR))/$(DESIGN).v $(abspath $(POWER_ROUTED_DIR))/typical.spef $(HOLD_PROBE)/power_routed
	ln -s $(abspath $(BUILD))/final.def $(HOLD_PROBE)
	if HOLD_BUILD=$(HOLD_PROBE) HOLD_REPORT_DIR=$(HOLD_PROBE)/reports \
	    sta -threads 4 -no_splash -exit scripts/hold_census.tcl > $(HOLD_PROBE)/missing.log 2>&1; then \
	    echo "hold_census: a missing activity file passed"; exit 1; \
	fi
	grep FAIL $(HOLD_PROBE)/missing.log
	clock_leaf=$$(awk '/^ *- clkbuf_leaf_/ { print $$2; exit }' $(BUILD)/final.def); \
	crossing=$$(grep -m1 -oE '\( [A-Za-z0-9_]+ X \)( \( [^)]+ \))* \( [^ ]*u_status_sync\.first_stage[^ ]* D \)' $(BUILD)/final.def \
	    | awk '{ print $$2 }'); \
	test -n "$$clock_leaf" -a -n "$$crossing" || { echo "hold_census: no probe buffers found"; exit 1; }; \
	rm $(HOLD_PROBE)/final.def $(HOLD_PROBE)/power_routed/$(DESIGN).v $(HOLD_PROBE)/power_routed/typical.spef; \
	for file in final.def power_routed/$(DESIGN).v power_routed/typical.spef power_routed/workload.pins.saif; do \
	    sed -e "s/\b$$clock_leaf\b/hold_probe_clock/g" -e "s/\b$$crossing\b/hold_probe_crossing/g" \
	        $(BUILD)/$$file > $(HOLD_PROBE)/$$file || exit 1; \
	done
	if HOLD_BUILD=$(HOLD_PROBE) HOLD_REPORT_DIR=$(HOLD_PROBE)/reports \
	    sta -threads 4 -no_splash -exit scripts/hold_census.tcl > $(HOLD_PROBE)/probe.log 2>&1; then \
	    echo "hold_census: a buffer without data endpoints passed"; exit 1; \
	fi
	grep -E 'FAIL [0-9]+ unclassified' $(HOLD_PROBE)/probe.log
	grep '^  hold_probe_clock serves no classified endpoint' $(HOLD_PROBE)/reports/hold_census.txt
	grep -E '^hold_probe_crossing( [^ ]+){3} [^ ]*crossing' $(HOLD_PROBE)/reports/hold_census.list | cut -c1-100

# ============================================================================
# Hand-off folder
# ============================================================================

# The views go to the chip under the block's name, with the routed power
# reports of each grade of VIEW_GRADES in power/160 and power/136. The grade
# of POWER_ROUTED_PERIOD is measured in power_routed, and acq_bank's 136 MHz
# grade in power_routed_136.
HANDOFF_DIR       := $(BUILD)/handoff
HANDOFF_VIEWS     := $(VIEW_DIR)/$(DESIGN).lef $(VIEW_DIR)/$(DESIGN)_slow.lib $(VIEW_DIR)/$(DESIGN)_fast.lib \
                     $(VIEW_DIR)/$(DESIGN)_scan.v $(VIEW_DIR)/$(DESIGN).v $(SPEF) \
                     $(VIEW_SDCS)
GRADE_PERIOD_160  := 6.25
GRADE_PERIOD_136  := 7.35
HANDOFF_POWER_DIR  = $(if $(filter $(GRADE_PERIOD_$(1)),$(POWER_ROUTED_PERIOD)),$(POWER_ROUTED_DIR),$(POWER_ROUTED_$(1)_DIR))
HANDOFF_POWER     := $(foreach grade,$(VIEW_GRADES),$(foreach file,$(addsuffix .power.rpt,$(POWER_RUNS)) summary.txt, \
                         $(call HANDOFF_POWER_DIR,$(grade))/$(file)=power/$(grade)/$(file)))

handoff: $(BUILD)/final.gds $(HANDOFF_VIEWS) $(foreach grade,$(VIEW_GRADES),$(call HANDOFF_POWER_DIR,$(grade))/power.pass) \
         check-abstract scripts/handoff.py
	python3 scripts/handoff.py --design $(DESIGN) --out $(HANDOFF_DIR) $(BUILD)/final.gds=$(DESIGN).gds \
	    $(HANDOFF_VIEWS) $(HANDOFF_POWER)

# ============================================================================
# Test command
# ============================================================================

.PHONY: ci ci-signoff ci-eco2 ci-eco3

ci: ci-signoff ci-eco2 ci-eco3 ci-h7 ci-flow equiv-ci early-ci

ci-signoff:
	signoff run signoff/acq_bank.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	    --out build/signoff/acq_bank.ci
	signoff run signoff/acq_bank_160.toml --only lock,design,bench -j $(THREADS) \
	    --out build/signoff/acq_bank_160.ci

# Release 3.1's patched RTL under the testbench and the project's own benches
ci-eco2: eco2-source
	signoff run signoff/acq_bank_eco2.toml --only lock,design,bench -j $(THREADS) \
	    --out build/signoff/acq_bank_eco2.ci
	signoff run signoff/acq_bank_eco2_160.toml --only lock,design,bench -j $(THREADS) \
	    --out build/signoff/acq_bank_eco2_160.ci

# The patched RTL of releases 3.2 and 4.1 under the testbench and the
# project's own benches, the fabric reset runs among them
ci-eco3: eco3-source h7-eco1-source
	signoff run signoff/acq_bank_eco3.toml --only lock,design,bench -j $(THREADS) \
	    --out build/signoff/acq_bank_eco3.ci
	signoff run signoff/acq_bank_eco3_160.toml --only lock,design,bench -j $(THREADS) \
	    --out build/signoff/acq_bank_eco3_160.ci
	signoff run signoff/acq_bank_h7_eco1.toml --only lock,design,bench -j $(THREADS) \
	    --out build/signoff/acq_bank_h7_eco1.ci

# ============================================================================
# Checks on the routed layout
# ============================================================================

FINAL_NETLIST := $(CHECKS)/final.v

.PHONY: routed-checks clock-report signoff

$(FINAL_NETLIST): $(BUILD)/final.odb scripts/write_placed_netlist.tcl
	mkdir -p $(CHECKS)
	NETLIST_DEF=$(BUILD)/final.def NETLIST_OUT=$@ \
	    openroad -threads 4 -no_splash -exit scripts/write_placed_netlist.tcl > $@.log 2>&1 \
	    || { tail -20 $@.log; exit 1; }

$(CHECKS)/final.scan: $(FINAL_NETLIST) $(SCAN_CHAINS) $(SCAN_TB) $(BENCH_DEFAULTS)

routed-checks: $(CHECKS)/final.scan check-routed power-routed clock-report
	python3 scripts/gate_share.py $(FINAL_NETLIST)

# The insertion limit holds at the slow corner. The fast corner's figures
# are the chip's balance target there. Each grade of the layout is reported
# at both corners before a miss fails the target, so that a slow-corner miss
# leaves no fast-corner figure unwritten. A run that ends without its verdict
# line counts as a miss.
CLOCK_PERIODS    ?= 6.25 7.35
CLOCK_REPORT_DIR ?= $(CHECKS)
CLOCK_SPEF_DIR   ?= $(VIEW_DIR)

clock-report: $(BUILD)/final.odb $(SPEF) scripts/clock_report.tcl
	mkdir -p $(CLOCK_REPORT_DIR)
	rm -f $(CLOCK_REPORT_DIR)/clock_report_misses.txt
	for period in $(CLOCK_PERIODS); do for corner in slow fast; do \
	    log=$(CLOCK_REPORT_DIR)/clock_report_$${period}_$$corner.log; \
	    CLK_PERIOD=$$period CLOCK_DEF=$(BUILD)/final.def CLOCK_SPEF=$(CLOCK_SPEF_DIR)/$(DESIGN)_$$corner.spef \
	    CLOCK_CORNER=$$corner openroad -threads 4 -no_splash -exit scripts/clock_report.tcl > $$log 2>&1; \
	    status=$$?; \
	    grep -E 'FIGURE|clock_report' $$log; \
	    if [ $$status -ne 0 ] || [ "$$(tail -1 $$log)" != "clock_report: all passed" ]; then \
	        awk -v run="$$period ns, $$corner corner" -v status=$$status \
	            '/^FAIL / { $$1 = ""; sub(/^ +/, ""); print "clock_report: miss at " run ": " $$0; found = 1 } \
	             END { if (!found) print "clock_report: miss at " run ": no verdict, exit " status }' \
	            $$log >> $(CLOCK_REPORT_DIR)/clock_report_misses.txt; \
	    fi; \
	done; done
	if [ -s $(CLOCK_REPORT_DIR)/clock_report_misses.txt ]; then \
	    cat $(CLOCK_REPORT_DIR)/clock_report_misses.txt; \
	    echo "clock_report: $$(wc -l < $(CLOCK_REPORT_DIR)/clock_report_misses.txt) missed"; exit 1; \
	fi

# The check must fail on a slow SPEF whose resistances are scaled by three,
# naming the slow corner's misses at every period, and must still write the
# fast corner's figures from the true SPEF.
CLOCK_PROBE := $(BUILD)/clock_probe

.PHONY: clock-report-fails

clock-report-fails: $(BUILD)/final.odb $(SPEF) scripts/clock_report.tcl
	rm -rf $(CLOCK_PROBE)
	mkdir -p $(CLOCK_PROBE)
	sed '1,20s/^\*R_UNIT 1 OHM$$/*R_UNIT 3 OHM/' $(VIEW_DIR)/$(DESIGN)_slow.spef > $(CLOCK_PROBE)/$(DESIGN)_slow.spef
	grep -q '^\*R_UNIT 3 OHM$$' $(CLOCK_PROBE)/$(DESIGN)_slow.spef || { echo "clock_report: the SPEF copy was not scaled"; exit 1; }
	ln -s $(abspath $(VIEW_DIR))/$(DESIGN)_fast.spef $(CLOCK_PROBE)/$(DESIGN)_fast.spef
	if $(MAKE) --no-print-directory clock-report CLOCK_SPEF_DIR=$(CLOCK_PROBE) CLOCK_REPORT_DIR=$(CLOCK_PROBE) \
	    > $(CLOCK_PROBE)/clock_report.log 2>&1; then \
	    echo "clock_report: a slow SPEF with three times the resistance passed"; exit 1; \
	fi
	for period in $(CLOCK_PERIODS); do \
	    grep "^clock_report: miss at $$period ns, slow corner: clk_insertion" $(CLOCK_PROBE)/clock_report.log || exit 1; \
	    test "$$(tail -1 $(CLOCK_PROBE)/clock_report_$${period}_fast.log)" = "clock_report: all passed" || exit 1; \
	    grep -E '^FIGURE clk_insertion_m(in|ax)_ns' $(CLOCK_PROBE)/clock_report_$${period}_fast.log || exit 1; \
	done
	if grep 'fast corner: ' $(CLOCK_PROBE)/clock_report_misses.txt; then \
	    echo "clock_report: the fast corner missed on its true SPEF"; exit 1; \
	fi
	grep -E '^clock_report: [0-9]+ missed$$' $(CLOCK_PROBE)/clock_report.log

# ============================================================================
# Sign-off
# ============================================================================

# The whole sign-off from a clean checkout: the layout to GDS, its hand-off
# views and folder, the project's own checks and the sign-off command.
# SIGNOFF_ARGS=--record renews runs/signoff.csv from the same run.
SIGNOFF_ARGS ?=

# Both grades are signed off on the one layout, each into its own folder,
# both grades of release 3.1 on the ECO's layout, and acq_bank_h7 on its own.
# They can run side by side (make -j2), also with --record, which writes its
# rows of runs/signoff.csv under a lock of the file.
SIGNOFF_JOBS ?= 6

.PHONY: signoff-136 signoff-160 signoff-checks

# The derivative's checks and its hand-off folder run one after the other:
# each calls its own make of the derivative's layout, and both build the
# routed power reports, which two makes side by side would write at once.
signoff: signoff-136 signoff-160 signoff-eco2-136 signoff-eco2-160 signoff-eco3-136 signoff-eco3-160 signoff-h7 \
         signoff-h7-eco1
	status=0; $(MAKE) -k h7-checks || status=1; $(MAKE) h7-handoff || status=1; exit $$status

signoff-checks: gds views handoff xcheck xcheck-fails routed-checks gap-mutants frames-bench frames-bench-gates-fails \
                check-pins outline-table

signoff-136: signoff-checks
	signoff run signoff/acq_bank.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-160: signoff-checks
	signoff run signoff/acq_bank_160.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# ============================================================================
# Gap flag mutants
# ============================================================================

GAP_MUTANTS     := tests/mutants/gap_flag
GAP_MUTANTS_DIR := $(BUILD)/mutants/gap_flag

.PHONY: gap-mutants gap-mutants-fails

gap-mutants: $(RTL) $(TB)/acq_bank_tb.sv $(TB)/acq_model.sv $(wildcard $(GAP_MUTANTS)/*.patch)
	MUTANT_WORK=$(GAP_MUTANTS_DIR) tests/mutants/run_mutants.sh

# A mutant that changes only a comment must survive, so the run must fail.
gap-mutants-fails: $(RTL) $(TB)/acq_bank_tb.sv $(TB)/acq_model.sv
	rm -rf $(GAP_MUTANTS_DIR)/noop
	mkdir -p $(GAP_MUTANTS_DIR)/noop/a $(GAP_MUTANTS_DIR)/noop/b
	cp -r rtl $(GAP_MUTANTS_DIR)/noop/a/
	cp -r rtl $(GAP_MUTANTS_DIR)/noop/b/
	sed -i 's|// Port arbitration$$|// Port arbitration of the queue|' $(GAP_MUTANTS_DIR)/noop/b/rtl/acq_det_queue.sv
	{ echo '# deliberate test bug: none, only a comment changes'; \
	  cd $(GAP_MUTANTS_DIR)/noop && diff -u --label a/rtl/acq_det_queue.sv --label b/rtl/acq_det_queue.sv \
	      a/rtl/acq_det_queue.sv b/rtl/acq_det_queue.sv; test $$? -eq 1; } > $(GAP_MUTANTS_DIR)/noop_mutant.patch
	if MUTANT_WORK=$(GAP_MUTANTS_DIR)/noop/runs tests/mutants/run_mutants.sh $(GAP_MUTANTS_DIR)/noop_mutant.patch \
	    > $(GAP_MUTANTS_DIR)/noop.log 2>&1; then \
	    echo "run_mutants: a mutant that changes nothing was killed"; exit 1; \
	fi
	grep -E '^unmutated +pass' $(GAP_MUTANTS_DIR)/noop.log

# ============================================================================
# Frame spacing bench
# ============================================================================

# The project's own bench beside the locked testbench. The sign-off runs it
# as an extra bench, with the same runs as FRAMES_RUNS.
FRAMES_DIR   := $(BUILD)/frames
FRAMES_BENCH := $(TB)/acq_model.sv tests/frames/acq_bank_frames_tb.sv
FRAMES_RUNS  ?= word_gap frame_drain clock_gates

.PHONY: frames-bench

frames-bench: $(RTL) $(FRAMES_BENCH)
	rm -rf $(FRAMES_DIR)
	mkdir -p $(FRAMES_DIR)
	$(SIM_COMPILE) --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL $(SIM_DEFINES) $(BENCH_INCLUDE) \
	    --timescale 1ns/1ps -j 4 --top-module acq_bank_frames_tb -Mdir $(FRAMES_DIR)/obj \
	    $(SRAM_MODELS) $(CELL_MODELS) $(RTL) $(FRAMES_BENCH) \
	    > $(FRAMES_DIR)/build.log 2>&1 || { grep -E '%Error' $(FRAMES_DIR)/build.log | head -20; exit 1; }
	status=0; \
	for run in $(FRAMES_RUNS); do \
	    $(FRAMES_DIR)/obj/Vacq_bank_frames_tb +test=$$run +period_ns=$(CLK_PERIOD) > $(FRAMES_DIR)/$$run.log 2>&1; \
	    if [ "$$(grep -v '^- ' $(FRAMES_DIR)/$$run.log | tail -1)" = "BENCH PASS" ] && \
	       ! grep -qE 'BENCH FAIL|%Error' $(FRAMES_DIR)/$$run.log; then \
	        echo "frames: $$run pass"; \
	    else \
	        grep -m5 'MISMATCH' $(FRAMES_DIR)/$$run.log; \
	        echo "frames: $$run FAIL"; \
	        status=1; \
	    fi; \
	done; \
	exit $$status

# Two copies of rtl/ must fail the clock gate run. In the first, slice 1's
# tap gate has its test enable inverted: the slice is enabled in the first
# window, its root is open and the gate passes edges without its enable. The
# second opens every slice's root gate in every frame, so the disabled
# slices show edges.
FRAMES_GATE_COPIES := tap_test_enable root_enable_open

.PHONY: frames-bench-gates-fails

frames-bench-gates-fails: $(RTL) $(FRAMES_BENCH) $(foreach copy,$(FRAMES_GATE_COPIES),tests/frames/$(copy).patch)
	for copy in $(FRAMES_GATE_COPIES); do \
	    rm -rf $(FRAMES_DIR)_$$copy; \
	    mkdir -p $(FRAMES_DIR)_$$copy; \
	    cp -r rtl $(FRAMES_DIR)_$$copy/; \
	    patch -p1 -s -d $(FRAMES_DIR)_$$copy < tests/frames/$$copy.patch || exit 1; \
	    if $(MAKE) --no-print-directory frames-bench FRAMES_RUNS=clock_gates FRAMES_DIR=$(FRAMES_DIR)_$$copy/runs \
	        RTL="$(patsubst rtl/%,$(FRAMES_DIR)_$$copy/rtl/%,$(RTL))" > $(FRAMES_DIR)_$$copy.log 2>&1; then \
	        echo "frames: the $$copy copy passed the clock gate run"; exit 1; \
	    fi; \
	    grep -E '^frames: ' $(FRAMES_DIR)_$$copy.log; \
	done
	grep -m1 'MISMATCH clock gates: [0-9]* gated edges without their enable while scan_en was low, the first at .*g_slice.1.*u_tap_gate' \
	    $(FRAMES_DIR)_tap_test_enable/runs/clock_gates.log
	if grep 'MISMATCH clock gates: disabled slice' $(FRAMES_DIR)_tap_test_enable/runs/clock_gates.log; then \
	    echo "frames: the tap gate copy showed edges in a disabled slice"; exit 1; \
	fi
	grep -m2 'MISMATCH clock gates: disabled slice [0-9] shows [0-9]* gated edges with the first pair enabled' \
	    $(FRAMES_DIR)_root_enable_open/runs/clock_gates.log
	if grep 'without their enable' $(FRAMES_DIR)_root_enable_open/runs/clock_gates.log; then \
	    echo "frames: the open root copy showed stray edges"; exit 1; \
	fi

# ============================================================================
# Idle cell removal
# ============================================================================

IDLE_CELLS_DIR  := $(BUILD)/idle_cells
IDLE_CELLS_TEST := tests/idle_cells/idle_cells_test.tcl tests/idle_cells/idle_chain.v

.PHONY: idle-cells-test idle-cells-test-fails

idle-cells-test: flow/idle_cells.tcl $(IDLE_CELLS_TEST)
	mkdir -p $(IDLE_CELLS_DIR)
	IDLE_CELLS_SCRIPT=flow/idle_cells.tcl $(LAYOUT) -log $(IDLE_CELLS_DIR)/current.log \
	    tests/idle_cells/idle_cells_test.tcl > /dev/null 2>&1 || { tail -5 $(IDLE_CELLS_DIR)/current.log; exit 1; }
	grep '^idle_cells_test: PASS' $(IDLE_CELLS_DIR)/current.log

# The script of commit 849180a queues a driver again once its load is gone,
# removes it and then meets its older entry, which the database refuses. The
# run must stop inside the removal, after its first cells went. The script of
# commit 304d7a4, which knows no spare cells, must remove the spare gate and
# fail the test.
idle-cells-test-fails: $(IDLE_CELLS_TEST)
	mkdir -p $(IDLE_CELLS_DIR)
	git show 849180a:flow/idle_cells.tcl > $(IDLE_CELLS_DIR)/idle_cells_849180a.tcl
	if IDLE_CELLS_SCRIPT=$(IDLE_CELLS_DIR)/idle_cells_849180a.tcl $(LAYOUT) -log $(IDLE_CELLS_DIR)/849180a.log \
	    tests/idle_cells/idle_cells_test.tcl > /dev/null 2>&1; then \
	    echo "idle_cells_test: the script of 849180a passed"; exit 1; \
	fi
	grep '^removed .*, which drives nothing' $(IDLE_CELLS_DIR)/849180a.log
	if grep '^idle_cells_test:' $(IDLE_CELLS_DIR)/849180a.log; then \
	    echo "idle_cells_test: the script of 849180a failed outside the removal"; exit 1; \
	fi
	git show 304d7a4:flow/idle_cells.tcl > $(IDLE_CELLS_DIR)/idle_cells_304d7a4.tcl
	if IDLE_CELLS_SCRIPT=$(IDLE_CELLS_DIR)/idle_cells_304d7a4.tcl $(LAYOUT) -log $(IDLE_CELLS_DIR)/304d7a4.log \
	    tests/idle_cells/idle_cells_test.tcl > /dev/null 2>&1; then \
	    echo "idle_cells_test: the script of 304d7a4 passed"; exit 1; \
	fi
	grep '^removed spare_test_nand2_0' $(IDLE_CELLS_DIR)/304d7a4.log
	grep '^idle_cells_test: FAIL' $(IDLE_CELLS_DIR)/304d7a4.log

# ============================================================================
# Port traces against the reference function
# ============================================================================

TRACE_DIR       := $(BUILD)/trace
TRACE_REFERENCE ?= 9915652
TRACE_SOURCES   := tests/trace/run_trace.sh tests/trace/acq_bank_trace_probe.sv tests/trace/acq_bank_trace_bind.sv \
                   tests/lib/bench_runs.sh $(BENCH_DEFAULTS)

.PHONY: trace-compare trace-compare-fails

trace-compare: $(RTL) $(TB)/acq_bank_tb.sv $(TB)/acq_model.sv $(TRACE_SOURCES)
	TRACE_WORK=$(TRACE_DIR) TRACE_REFERENCE=$(TRACE_REFERENCE) tests/trace/run_trace.sh

# Two copies of rtl/ must fail. The first inverts the gap flag of every
# queued descriptor, which the testbench sees too. The second loads the
# descriptor register while m_axis_tvalid is low, which every bench run
# accepts, so only the traces can fail it.
trace-compare-fails: $(RTL) $(TB)/acq_bank_tb.sv $(TB)/acq_model.sv $(TRACE_SOURCES)
	rm -rf $(TRACE_DIR)/inverted_gap $(TRACE_DIR)/idle_data
	mkdir -p $(TRACE_DIR)/inverted_gap $(TRACE_DIR)/idle_data
	cp -r rtl $(TRACE_DIR)/inverted_gap/
	cp -r rtl $(TRACE_DIR)/idle_data/
	sed -i 's/drop_seen, candidate_record\[38:0\]}/~drop_seen, candidate_record[38:0]}/' \
	    $(TRACE_DIR)/inverted_gap/rtl/acq_det_queue.sv
	sed -i 's/end else if (output_free & push) begin/end else if (output_free) begin/' \
	    $(TRACE_DIR)/idle_data/rtl/acq_estimator.sv
	for copy in inverted_gap idle_data; do \
	    if diff -rq rtl $(TRACE_DIR)/$$copy/rtl > /dev/null; then \
	        echo "run_trace: the $$copy copy does not differ from rtl/"; exit 1; \
	    fi; \
	    if TRACE_WORK=$(TRACE_DIR)/$$copy/runs TRACE_REFERENCE=$(TRACE_REFERENCE) \
	        tests/trace/run_trace.sh $(TRACE_DIR)/$$copy/rtl > $(TRACE_DIR)/$$copy.log 2>&1; then \
	        echo "run_trace: the $$copy copy passed"; exit 1; \
	    fi; \
	    grep -m2 -E '^test_[a-z_]+ .* differs from line' $(TRACE_DIR)/$$copy.log || exit 1; \
	    tail -1 $(TRACE_DIR)/$$copy.log; \
	done
	if grep -E '^test_' $(TRACE_DIR)/idle_data.log | grep -vE '^test_[a-z_]+ +pass +pass '; then \
	    echo "run_trace: a bench run did not pass on the idle_data copy"; exit 1; \
	fi

# ============================================================================
# Metal-only ECO 2: copies held through a compute reset
# ============================================================================

# The change is a patch to a copy of the RTL. Its netlist is synthesized with
# the release's script and is the reference of the ECO's equivalence, while
# the ECO stage rewires the release's routed database in metal alone.
ECO2         := build/acq_bank_eco2
ECO2_SRC     := $(ECO2)/src
ECO2_PATCH   := eco/held_copies/rtl.patch
ECO2_RTL     := $(patsubst rtl/%,$(ECO2_SRC)/rtl/%,$(RTL))
ECO2_NETLIST := $(ECO2)/synth/acq_bank.v
# The ECO's scan-inserted netlist is that of its routed layout, which holds
# the rewired enables.
ECO2_MAKE    := BUILD_DIR=$(ECO2) $(MAKE) BUILD=$(ECO2) RTL="$(ECO2_RTL)" \
                ROUTED_PICTURE=doc/images/acq_bank_eco2_routed.png SCAN_VIEW_DEF=$(ECO2)/final

.PHONY: eco2-source eco2-synth eco2-layout eco2-route eco2-views eco2-handoff eco2-checks eco2-masks
.PHONY: eco2-endpoints eco2-picture eco2-hold-census eco2-resets-gates signoff-eco2-checks signoff-eco2-136 signoff-eco2-160

ifeq ($(BUILD),build/acq_bank)

eco2-source: $(ECO2_SRC)/design.json

$(ECO2_SRC)/design.json: $(RTL) design.json design_160.json $(ECO2_PATCH)
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl design.json design_160.json $(ECO2_SRC)/
	patch -p1 -s -d $(ECO2_SRC) < $(ECO2_PATCH)
	sed -i -e 's|"rtl/|"$(ECO2_SRC)/rtl/|' $(ECO2_SRC)/design.json $(ECO2_SRC)/design_160.json

$(ECO2_RTL): $(ECO2_SRC)/design.json

eco2-synth: $(ECO2_NETLIST)

$(ECO2_NETLIST): $(ECO2_SRC)/design.json $(SDC) tools/synth.tcl
	$(ECO2_MAKE) synth

# The ECO stage rewires the release's routed DEF, whose chains stay as they
# are.
eco2-layout: $(ECO2)/final.odb

$(ECO2)/final.odb: $(BUILD)/final.odb flow/eco_held_copies.tcl flow/eco_wires.tcl flow/read_corners.tcl $(FLOW_COMMON)
	mkdir -p $(ECO2)/logs
	BUILD_DIR=$(ECO2) $(LAYOUT) -log $(ECO2)/logs/eco_held_copies.log flow/eco_held_copies.tcl > /dev/null 2>&1 \
	    || { tail -20 $(ECO2)/logs/eco_held_copies.log; exit 1; }
	grep '^eco:' $(ECO2)/logs/eco_held_copies.log
	cp $(BUILD)/scan_chains.txt $(ECO2)/scan_chains.txt

eco2-route: $(ECO2)/final.odb
	$(ECO2_MAKE) $(ECO2)/reports/timing_routed.summary routed-picture check-routed

eco2-views: $(ECO2)/final.odb
	$(ECO2_MAKE) gds views

# After the ECO's checks, whose make builds the routed power reports that
# the hand-off folder takes
eco2-handoff: eco2-views eco2-checks
	$(ECO2_MAKE) handoff

eco2-checks: $(ECO2)/final.odb $(ECO2_NETLIST)
	$(ECO2_MAKE) xcheck routed-checks check-pins

# Every mask of the ECO's GDS against the release's, by XOR
eco2-masks: eco2-views $(BUILD)/final.gds scripts/mask_diff.py
	mkdir -p $(ECO2)/reports
	$(PYTHON_EXE) scripts/mask_diff.py --before $(BUILD)/final.gds --after $(ECO2)/final.gds --top $(DESIGN) \
	    --report $(ECO2)/reports/mask_diff.txt

# Setup and hold of every endpoint of the rewired nets, before and after
eco2-endpoints: eco2-views views
	for corner in slow fast; do \
	    ENDPOINT_CORNER=$$corner ENDPOINT_LOG=$(ECO2)/logs/eco_held_copies.log \
	    ENDPOINT_BEFORE=$(BUILD) ENDPOINT_AFTER=$(ECO2) \
	        sta -threads 4 -no_splash -exit scripts/eco_endpoints.tcl \
	        > $(ECO2)/reports/endpoints_$$corner.txt 2>&1 \
	        || { tail -20 $(ECO2)/reports/endpoints_$$corner.txt; exit 1; }; \
	    grep -A30 '^Endpoints' $(ECO2)/reports/endpoints_$$corner.txt; \
	done

# The hold census of the ECO's layout. Its cells and their history up to
# routing are the release's, so the census reads the release's tree and
# global-route stages beside the ECO's final layout and power.
eco2-hold-census: $(ECO2)/final.odb eco2-checks $(BUILD)/clock_tree.odb $(BUILD)/global_route.odb scripts/hold_census.tcl
	ln -sf $(abspath $(BUILD))/clock_tree.def $(abspath $(BUILD))/global_route.def $(ECO2)/
	HOLD_BUILD=$(ECO2) HOLD_REPORT_DIR=$(ECO2)/reports \
	    sta -threads 4 -no_splash -exit scripts/hold_census.tcl > $(ECO2)/logs/hold_census.log 2>&1 \
	    || { grep hold_census $(ECO2)/logs/hold_census.log; tail -5 $(ECO2)/logs/hold_census.log; exit 1; }
	grep hold_census: $(ECO2)/logs/hold_census.log

# The rewired nets and their cells, from the ECO's DEF
eco2-picture: doc/images/acq_bank_eco2_change.png

doc/images/acq_bank_eco2_change.png: $(ECO2)/final.odb scripts/eco_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO2)/final.def PICTURE_LOG=$(ECO2)/logs/eco_held_copies.log \
	PICTURE_PNG=$@ openroad -gui -threads 4 -no_splash -exit scripts/eco_picture.tcl > $(ECO2)/logs/eco_picture.log 2>&1 \
	    || { tail -5 $(ECO2)/logs/eco_picture.log; exit 1; }
	grep eco_picture: $(ECO2)/logs/eco_picture.log

# The compute reset bench on the ECO's routed netlist
eco2-resets-gates: eco2-checks
	$(MAKE) resets-bench-gates RESETS_NETLIST=$(ECO2)/checks/final.v

signoff-eco2-checks: eco2-picture eco2-route eco2-handoff eco2-checks eco2-masks eco2-endpoints eco2-hold-census \
                     resets-bench resets-bench-fails resets-bench-edges-fails resets-bench-entry-fails eco2-resets-gates \
                     eco2-mutants

signoff-eco2-136: signoff-eco2-checks
	signoff run signoff/acq_bank_eco2.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-eco2-160: signoff-eco2-checks
	signoff run signoff/acq_bank_eco2_160.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

endif

# ============================================================================
# Metal-only ECO 3: reset hold on a pending snapshot
# ============================================================================

# Release 3.2 is release 3.1 with the patch of eco/dropped_acknowledge on its
# RTL copy. The ECO stage rewires release 3.1's routed database through one
# spare NOR2, so the netlist of the patched RTL is its equivalence reference.
ECO3         := build/acq_bank_eco3
ECO3_SRC     := $(ECO3)/src
ECO3_PATCH   := eco/dropped_acknowledge/rtl.patch
ECO3_RTL     := $(patsubst rtl/%,$(ECO3_SRC)/rtl/%,$(RTL))
ECO3_NETLIST := $(ECO3)/synth/acq_bank.v
ECO3_MAKE    := BUILD_DIR=$(ECO3) $(MAKE) BUILD=$(ECO3) RTL="$(ECO3_RTL)" \
                ROUTED_PICTURE=doc/images/acq_bank_eco3_routed.png SCAN_VIEW_DEF=$(ECO3)/final

.PHONY: eco3-source eco3-synth eco3-layout eco3-route eco3-views eco3-handoff eco3-checks eco3-masks
.PHONY: eco3-picture eco3-resets-bench signoff-eco3-checks signoff-eco3-136 signoff-eco3-160

ifeq ($(BUILD),build/acq_bank)

eco3-source: $(ECO3_SRC)/design.json

$(ECO3_SRC)/design.json: $(RTL) design.json design_160.json $(ECO2_PATCH) $(ECO3_PATCH)
	rm -rf $(ECO3_SRC)
	mkdir -p $(ECO3_SRC)
	cp -r rtl design.json design_160.json $(ECO3_SRC)/
	patch -p1 -s -d $(ECO3_SRC) < $(ECO2_PATCH)
	patch -p1 -s -d $(ECO3_SRC) < $(ECO3_PATCH)
	sed -i -e 's|"rtl/|"$(ECO3_SRC)/rtl/|' $(ECO3_SRC)/design.json $(ECO3_SRC)/design_160.json

$(filter $(ECO3_SRC)/%,$(ECO3_RTL)): $(ECO3_SRC)/design.json

eco3-synth: $(ECO3_NETLIST)

$(ECO3_NETLIST): $(ECO3_SRC)/design.json $(SDC) tools/synth.tcl
	$(ECO3_MAKE) synth

# The ECO stage starts from release 3.1's routed DEF, whose chains stay as
# they are.
eco3-layout: $(ECO3)/final.odb

$(ECO3)/final.odb: $(ECO2)/final.odb flow/eco_dropped_acknowledge.tcl flow/eco_wires.tcl flow/read_corners.tcl \
                   $(FLOW_COMMON)
	mkdir -p $(ECO3)/logs
	ECO_START=$(ECO2)/final.def BUILD_DIR=$(ECO3) $(LAYOUT) -log $(ECO3)/logs/eco_dropped_acknowledge.log \
	    flow/eco_dropped_acknowledge.tcl > /dev/null 2>&1 \
	    || { tail -20 $(ECO3)/logs/eco_dropped_acknowledge.log; exit 1; }
	grep '^eco:' $(ECO3)/logs/eco_dropped_acknowledge.log
	cp $(ECO2)/scan_chains.txt $(ECO3)/scan_chains.txt

eco3-route: $(ECO3)/final.odb
	$(ECO3_MAKE) $(ECO3)/reports/timing_routed.summary routed-picture check-routed

# Views, checks and hand-off one after the other, since their makes share
# the routed reports
eco3-views: eco3-route
	$(ECO3_MAKE) gds views

eco3-handoff: eco3-checks
	$(ECO3_MAKE) handoff

eco3-checks: eco3-views $(ECO3_NETLIST)
	$(ECO3_MAKE) xcheck routed-checks check-pins

# Every mask of the ECO's GDS against release 3.1's, by XOR
eco3-masks: eco3-views eco2-views scripts/mask_diff.py
	mkdir -p $(ECO3)/reports
	$(PYTHON_EXE) scripts/mask_diff.py --before $(ECO2)/final.gds --after $(ECO3)/final.gds --top $(DESIGN) \
	    --report $(ECO3)/reports/mask_diff.txt

# The rewired nets and their cells, from the ECO's DEF
eco3-picture: doc/images/acq_bank_eco3_change.png

doc/images/acq_bank_eco3_change.png: $(ECO3)/final.odb scripts/eco_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO3)/final.def PICTURE_LOG=$(ECO3)/logs/eco_dropped_acknowledge.log \
	PICTURE_PNG=$@ openroad -gui -threads 4 -no_splash -exit scripts/eco_picture.tcl > $(ECO3)/logs/eco_picture.log 2>&1 \
	    || { tail -5 $(ECO3)/logs/eco_picture.log; exit 1; }
	grep eco_picture: $(ECO3)/logs/eco_picture.log

# The compute reset bench on the ECO's RTL copy
eco3-resets-bench: $(ECO3_SRC)/design.json
	$(MAKE) resets-bench RESETS_RTL="$(ECO3_RTL)" RESETS_WORK=eco3

signoff-eco3-checks: eco3-picture eco3-route eco3-handoff eco3-checks eco3-masks eco3-resets-bench \
                     fabric-resets-bench fabric-resets-bench-fails

signoff-eco3-136: signoff-eco3-checks
	signoff run signoff/acq_bank_eco3.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-eco3-160: signoff-eco3-checks
	signoff run signoff/acq_bank_eco3_160.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

endif

# ============================================================================
# Compute reset bench
# ============================================================================

# Two instances of the block run in lock step, one reading STATUS and one the
# register under test in every cycle, while a compute reset is placed at
# every phase of the apply and snapshot handshakes. The bench uses the ports
# alone, so the same runs take a netlist with the kit's models.
RESETS_BENCH   := tests/resets/acq_bank_resets_tb.sv
RESETS_RUNS    := snapshot_reset apply_reset
RESETS_RTL     ?= $(ECO2_RTL)
RESETS_NETLIST ?= $(ECO2_NETLIST)
RESETS_DIR     := $(BUILD)/resets
RESETS_ARGS    ?=
RESETS_WORK    ?= rtl

# $(1) is the work folder, $(2) the design's sources. Each run passes when
# its last bench line is BENCH PASS.
define resets_bench
	rm -rf $(1)
	mkdir -p $(1)
	$(SIM_COMPILE) --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL $(SIM_DEFINES) $(BENCH_INCLUDE) \
	    --timescale 1ns/1ps -j 4 --top-module acq_bank_resets_tb -Mdir $(1)/obj \
	    $(SRAM_MODELS) $(CELL_MODELS) $(2) $(RESETS_BENCH) \
	    > $(1)/build.log 2>&1 || { grep -E '%Error' $(1)/build.log | head -20; exit 1; }
	status=0; \
	for run in $(RESETS_RUNS); do \
	    start=$$(date +%s); \
	    $(1)/obj/Vacq_bank_resets_tb +test=$$run +period_ns=$(CLK_PERIOD) $(RESETS_ARGS) > $(1)/$$run.log 2>&1; \
	    seconds=$$(( $$(date +%s) - start )); \
	    grep -E '^[0-9]+ (placements|polls|completed)' $(1)/$$run.log; \
	    if [ "$$(grep -v '^- ' $(1)/$$run.log | tail -1)" = "BENCH PASS" ] && \
	       ! grep -qE 'BENCH FAIL|%Error' $(1)/$$run.log; then \
	        echo "resets: $$run at $(CLK_PERIOD) ns pass in $$seconds s"; \
	    else \
	        grep -m5 'MISMATCH' $(1)/$$run.log; \
	        echo "resets: $$run at $(CLK_PERIOD) ns FAIL in $$seconds s"; \
	        status=1; \
	    fi; \
	done; \
	exit $$status
endef

.PHONY: resets-bench resets-bench-fails resets-bench-gates resets-bench-edges-fails

resets-bench: $(RESETS_RTL) $(RESETS_BENCH)
	$(call resets_bench,$(RESETS_DIR)/$(RESETS_WORK),$(RESETS_RTL))

# Release 3.0 clears the compute-side copies with the compute reset, so a
# reset in the acknowledge's crossing must show a counter or APPLIED_SAMPLE
# read of 0 in both runs.
resets-bench-fails: $(RTL) $(RESETS_BENCH)
	mkdir -p $(RESETS_DIR)
	if $(MAKE) --no-print-directory resets-bench RESETS_RTL="$(RTL)" RESETS_WORK=release_3_0 \
	    > $(RESETS_DIR)/release_3_0.log 2>&1; then \
	    echo "resets: release 3.0 passed the bench"; exit 1; \
	fi
	grep -m3 'MISMATCH SAMPLES read 0 while counters valid is set' $(RESETS_DIR)/release_3_0/snapshot_reset.log
	grep -m3 'MISMATCH APPLIED_SAMPLE reads 0,' $(RESETS_DIR)/release_3_0/apply_reset.log
	grep -E '^resets: ' $(RESETS_DIR)/release_3_0.log

resets-bench-gates: $(RESETS_NETLIST) $(RESETS_BENCH)
	$(call resets_bench,$(RESETS_DIR)/gates,$(RESETS_NETLIST))

# Two copies of release 3.1's RTL with one more synchronizer stage must fail.
# A late acknowledge is seen only by the check of the hclk edge on which busy
# clears, and a late request moves the take edge and with it the count that a
# snapshot copies.
RESETS_LATE := late_acknowledge late_request

# $(1) names copies of release 3.1's RTL, each with its patch from
# tests/resets/, and $(2) the bench's further arguments. Every copy must fail
# the bench.
define resets_copies
	for copy in $(1); do \
	    rm -rf $(RESETS_DIR)/$$copy; \
	    mkdir -p $(RESETS_DIR)/$$copy; \
	    cp -r $(ECO2_SRC)/rtl $(RESETS_DIR)/$$copy/; \
	    patch -p1 -s -d $(RESETS_DIR)/$$copy < tests/resets/$$copy.patch || exit 1; \
	    if $(MAKE) --no-print-directory resets-bench RESETS_WORK=$$copy/runs RESETS_ARGS=$(2) \
	        RESETS_RTL="$(patsubst $(ECO2_SRC)/%,$(RESETS_DIR)/$$copy/%,$(ECO2_RTL))" > $(RESETS_DIR)/$$copy.log 2>&1; then \
	        echo "resets: the $$copy copy passed the bench"; exit 1; \
	    fi; \
	    grep -E '^resets: ' $(RESETS_DIR)/$$copy.log; \
	done
endef

resets-bench-edges-fails: $(ECO2_RTL) $(RESETS_BENCH) $(foreach copy,$(RESETS_LATE),tests/resets/$(copy).patch)
	$(call resets_copies,$(RESETS_LATE),)
	grep -m2 'MISMATCH snapshot busy cleared on hclk edge 4 after' $(RESETS_DIR)/late_acknowledge/runs/snapshot_reset.log
	grep -m2 'MISMATCH apply busy cleared on hclk edge [0-9]* after' $(RESETS_DIR)/late_acknowledge/runs/apply_reset.log
	grep -m2 'MISMATCH SAMPLES read [0-9]* while counters valid is set' $(RESETS_DIR)/late_request/runs/snapshot_reset.log

# Two copies of release 3.1's RTL with a reset synchronizer of three stages
# and of one must fail the check of the reset edge R, the third clk edge
# after rst_n falls, on s_axis_tready.
RESETS_ENTRY := late_reset early_reset

.PHONY: resets-bench-entry-fails

# Every mismatch is reported, since the idle placements that show the entry
# edge come after many others.
resets-bench-entry-fails: $(ECO2_RTL) $(RESETS_BENCH) $(foreach copy,$(RESETS_ENTRY),tests/resets/$(copy).patch)
	$(call resets_copies,$(RESETS_ENTRY),+report_limit=100000)
	grep -m2 'MISMATCH s_axis_tready 1 after clk edge 3 of the rst_n fall, expected 0 with R on edge 3' \
	    $(RESETS_DIR)/late_reset/runs/apply_reset.log
	grep -m2 'MISMATCH s_axis_tready 0 after clk edge 2 of the rst_n fall, expected 1 with R on edge 3' \
	    $(RESETS_DIR)/early_reset/runs/apply_reset.log

# ============================================================================
# Fabric reset bench
# ============================================================================

# A fabric reset of one to three cycles drops an apply or snapshot one to
# three hclk edges after its request rose, and the same write follows in the
# first address phase after it. These runs of the compute reset bench take
# each clk period in turn.
FABRIC_RUNS    := snapshot_fabric_reset apply_fabric_reset
FABRIC_PERIODS := 6.25 7.35

# $(1) is the make command, $(2) the design's sources and $(3) the name of
# the work folders, one per clk period in $(4).
define fabric_resets
	status=0; \
	for period in $(4); do \
	    $(1) --no-print-directory resets-bench RESETS_RUNS="$(FABRIC_RUNS)" RESETS_RTL="$(2)" \
	        RESETS_WORK=$(3)_$$period CLK_PERIOD=$$period || status=1; \
	done; \
	exit $$status
endef

# The same, on sources that must fail at every period with the snapshot's
# mismatches. $(5) is the folder of the work folders.
define fabric_resets_fail
	for period in $(4); do \
	    if $(1) --no-print-directory resets-bench RESETS_RUNS="$(FABRIC_RUNS)" RESETS_RTL="$(2)" \
	        RESETS_WORK=$(3)_$$period CLK_PERIOD=$$period RESETS_ARGS=+report_limit=100000 \
	        > $(5)/$(3)_$$period.log 2>&1; then \
	        echo "fabric resets: $(3) passed the bench at $$period ns"; exit 1; \
	    fi; \
	    for line in 'SAMPLES read [0-9]*, expected none, as it completed 2 clk edges after its own Q' \
	        'SAMPLES read [0-9]*, expected [0-9]* to [0-9]*,' 'snapshot busy cleared on hclk edge 0 after'; do \
	        grep -m1 "MISMATCH $$line" $(5)/$(3)_$$period/snapshot_fabric_reset.log || exit 1; \
	    done; \
	    grep -E '^([0-9]+ completed after the reset|resets: )' $(5)/$(3)_$$period.log; \
	done
endef

.PHONY: fabric-resets-bench fabric-resets-bench-fails

ifeq ($(BUILD),build/acq_bank)

fabric-resets-bench: $(ECO3_RTL) $(RESETS_BENCH)
	$(call fabric_resets,$(MAKE),$(ECO3_RTL),fabric_release_3_2,$(FABRIC_PERIODS))

# Release 3.1 completes the snapshot written after the reset on the dropped
# request's acknowledge.
fabric-resets-bench-fails: $(ECO2_RTL) $(RESETS_BENCH)
	mkdir -p $(RESETS_DIR)
	$(call fabric_resets_fail,$(MAKE),$(ECO2_RTL),fabric_release_3_1,$(FABRIC_PERIODS),$(RESETS_DIR))

endif

# ============================================================================
# Held copy mutants
# ============================================================================

# Each mutant is applied to a fresh copy of the release's RTL with the ECO's
# patch, and the compute reset bench runs on it at both clk periods. The run
# fails unless the unmutated copy passes and every mutant is killed.
ECO2_MUTANTS     := $(wildcard eco/held_copies/mutants/*.patch)
ECO2_MUTANTS_DIR := $(ECO2)/mutants

.PHONY: eco2-mutants eco2-mutants-fails

eco2-mutants: $(RTL) $(ECO2_PATCH) $(RESETS_BENCH) $(ECO2_MUTANTS) eco/held_copies/run_mutants.sh
	MUTANT_WORK=$(ECO2_MUTANTS_DIR) eco/held_copies/run_mutants.sh

# A mutant that changes only a comment must survive, so the run must fail.
eco2-mutants-fails: $(RTL) $(ECO2_PATCH) $(RESETS_BENCH) eco/held_copies/run_mutants.sh
	rm -rf $(ECO2_MUTANTS_DIR)/noop
	mkdir -p $(ECO2_MUTANTS_DIR)/noop/a $(ECO2_MUTANTS_DIR)/noop/b
	cp -r rtl $(ECO2_MUTANTS_DIR)/noop/a/
	patch -p1 -s -d $(ECO2_MUTANTS_DIR)/noop/a < $(ECO2_PATCH)
	cp -r $(ECO2_MUTANTS_DIR)/noop/a/rtl $(ECO2_MUTANTS_DIR)/noop/b/
	sed -i 's|// Event counters$$|// Event counters of the compute side|' $(ECO2_MUTANTS_DIR)/noop/b/rtl/acq_config_cdc.sv
	{ echo '# deliberate test bug: none, only a comment changes'; \
	  cd $(ECO2_MUTANTS_DIR)/noop && diff -u --label a/rtl/acq_config_cdc.sv --label b/rtl/acq_config_cdc.sv \
	      a/rtl/acq_config_cdc.sv b/rtl/acq_config_cdc.sv; test $$? -eq 1; } > $(ECO2_MUTANTS_DIR)/noop_mutant.patch
	if MUTANT_WORK=$(ECO2_MUTANTS_DIR)/noop/runs eco/held_copies/run_mutants.sh $(ECO2_MUTANTS_DIR)/noop_mutant.patch \
	    > $(ECO2_MUTANTS_DIR)/noop.log 2>&1; then \
	    echo "run_mutants: a mutant that changes nothing was killed"; exit 1; \
	fi
	grep -E '^unmutated +pass' $(ECO2_MUTANTS_DIR)/noop.log
	grep -E '^noop_mutant +SURVIVED' $(ECO2_MUTANTS_DIR)/noop.log

# ============================================================================
# Printed lines of the benches at six hypotheses
# ============================================================================

# The testbench and the frame spacing and compute reset benches take the
# hypothesis count and the top's name by define. Without defines, every run
# of each at both grades' periods must print exactly the lines of the benches
# of BENCH_LINES_REFERENCE, the last commit before that change. The frame
# spacing bench's clock gate run came later and is left out.
BENCH_LINES_DIR       := $(BUILD)/bench_lines
BENCH_LINES_REFERENCE ?= 9836d4d
BENCH_LINES_SOURCES   := $(TB)/acq_bank_tb.sv $(FRAMES_BENCH) $(RESETS_BENCH) $(BENCH_DEFAULTS) tests/lines/run_lines.sh \
                         tests/lib/bench_runs.sh
BENCH_LINES_FRAMES    := word_gap frame_drain
BENCH_LINES_ENV       := LINES_REFERENCE=$(BENCH_LINES_REFERENCE) LINES_RTL="$(RTL)" LINES_RESETS_RTL="$(ECO2_RTL)" \
                         LINES_FRAMES_RUNS="$(BENCH_LINES_FRAMES)" LINES_RESETS_RUNS="$(RESETS_RUNS)"

.PHONY: bench-lines bench-lines-fails

bench-lines: $(RTL) $(ECO2_RTL) $(BENCH_LINES_SOURCES)
	$(BENCH_LINES_ENV) LINES_WORK=$(BENCH_LINES_DIR)/current tests/lines/run_lines.sh

# A copy of the benches in which the partial run's last burst is left out and
# the frame spacing bench words its summary otherwise must fail on those runs
# alone.
BENCH_LINES_CHANGED := $(BENCH_LINES_DIR)/changed

bench-lines-fails: $(RTL) $(ECO2_RTL) $(BENCH_LINES_SOURCES)
	rm -rf $(BENCH_LINES_CHANGED)
	mkdir -p $(BENCH_LINES_CHANGED)/tests
	cp -r $(TB) $(BENCH_LINES_CHANGED)/
	cp -r tests/frames tests/resets $(BENCH_LINES_CHANGED)/tests/
	sed -i 's/add_burst(1700, 2.5,/add_burst(1700, 0.0,/' $(BENCH_LINES_CHANGED)/$(TB)/acq_bank_tb.sv
	sed -i 's/candidates on %0d lags, %0d descriptors received"/candidates on %0d lags, %0d descriptors taken"/' \
	    $(BENCH_LINES_CHANGED)/tests/frames/acq_bank_frames_tb.sv
	for file in $(TB)/acq_bank_tb.sv tests/frames/acq_bank_frames_tb.sv; do \
	    if cmp -s $$file $(BENCH_LINES_CHANGED)/$$file; then echo "run_lines: $$file was not changed"; exit 1; fi; \
	done
	if $(BENCH_LINES_ENV) LINES_WORK=$(BENCH_LINES_CHANGED)/runs tests/lines/run_lines.sh $(BENCH_LINES_CHANGED) \
	    > $(BENCH_LINES_CHANGED).log 2>&1; then \
	    echo "run_lines: the changed benches passed"; exit 1; \
	fi
	grep -A2 -E '^bench,test=partial,7\.35 +pass +pass +differs' $(BENCH_LINES_CHANGED).log
	grep -A2 -E '^frames,test=word_gap,7\.35 +pass +pass +differs' $(BENCH_LINES_CHANGED).log
	if grep -E '^[a-z]+,' $(BENCH_LINES_CHANGED).log | grep -vE '^(bench,test=partial|frames,test=[a-z_]+),' \
	    | grep -v identical; then \
	    echo "run_lines: an unchanged run differs"; exit 1; \
	fi
	tail -1 $(BENCH_LINES_CHANGED).log

# ============================================================================
# Derivative with seven hypotheses
# ============================================================================

# acq_bank_h7 is release 3.1's function at seven hypotheses. Its sources are
# a copy of rtl/ with release 3.1's patch, in which the top is acq_bank.sv
# under the derivative's name and with seven as its hypothesis count.
H7          := build/acq_bank_h7
H7_SRC      := $(H7)/src
H7_RTL      := $(patsubst $(H7_SRC)/rtl/acq_bank.sv,$(H7_SRC)/rtl/acq_bank_h7.sv,$(patsubst rtl/%,$(H7_SRC)/rtl/%,$(RTL)))
H7_DEFINES  := -DACQ_TOP=acq_bank_h7 -DACQ_HYPOTHESES=7
H7_MAKE     := BUILD_DIR=$(H7) FLOW_DESIGN=acq_bank_h7 $(MAKE) DESIGN=acq_bank_h7 BUILD=$(H7) RTL="$(H7_RTL)" \
               SIM_DEFINES="$(H7_DEFINES)" CLK_PERIOD=7.35

.PHONY: h7-source h7-synth h7-census ci-h7

ifeq ($(BUILD),build/acq_bank)

h7-source: $(H7_SRC)/rtl/acq_bank_h7.sv

$(H7_SRC)/rtl/acq_bank_h7.sv: $(RTL) $(ECO2_PATCH)
	rm -rf $(H7_SRC)
	mkdir -p $(H7_SRC)
	cp -r rtl $(H7_SRC)/
	patch -p1 -s -d $(H7_SRC) < $(ECO2_PATCH)
	sed -e '2s/acq_bank\.sv/acq_bank_h7.sv/' -e '3s/top level$$/top level, seven hypotheses/' \
	    -e 's/^module acq_bank #($$/module acq_bank_h7 #(/' \
	    -e 's/^    parameter int HYPOTHESES = 6$$/    parameter int HYPOTHESES = 7/' \
	    $(H7_SRC)/rtl/acq_bank.sv > $@.part
	rm $(H7_SRC)/rtl/acq_bank.sv
	grep -q '^module acq_bank_h7 #($$' $@.part && grep -q '^    parameter int HYPOTHESES = 7$$' $@.part \
	    || { echo "h7-source: the top was not renamed or its hypothesis count not set"; exit 1; }
	mv $@.part $@

$(filter-out $(H7_SRC)/rtl/acq_bank_h7.sv,$(H7_RTL)): $(H7_SRC)/rtl/acq_bank_h7.sv

h7-synth: $(H7_SRC)/rtl/acq_bank_h7.sv
	$(H7_MAKE) synth

# Cells by unit, with every module kept
h7-census: $(H7_SRC)/rtl/acq_bank_h7.sv
	$(H7_MAKE) census CENSUS_DIR=$(H7)/census

# The derivative's lock, design and bench, and its constraints on the
# synthesized netlist
ci-h7: h7-synth
	signoff run signoff/acq_bank_h7.toml --only lock,design,bench -j $(THREADS) \
	    --out build/signoff/acq_bank_h7.ci
	signoff run signoff/acq_bank_h7.toml --early $(H7)/synth/acq_bank_h7.v --out build/signoff/acq_bank_h7.early

# The project's own benches on the derivative's copy, at seven hypotheses and
# its 136 MHz period. The copy holds release 3.1's patch, so the compute
# reset bench runs on it as it does on release 3.1's.
.PHONY: h7-frames-bench h7-resets-bench

h7-frames-bench: $(H7_SRC)/rtl/acq_bank_h7.sv
	$(H7_MAKE) frames-bench

h7-resets-bench: $(H7_SRC)/rtl/acq_bank_h7.sv
	$(H7_MAKE) resets-bench RESETS_RTL="$(H7_RTL)"

# The derivative with the fabric reset patch
H7ECO1     := build/acq_bank_h7_eco1
H7ECO1_SRC := $(H7ECO1)/src
H7ECO1_RTL := $(patsubst $(H7_SRC)/%,$(H7ECO1_SRC)/%,$(H7_RTL))

.PHONY: h7-fabric-resets-bench h7-fabric-resets-bench-fails

h7-fabric-resets-bench: $(H7ECO1_SRC)/design.json
	$(call fabric_resets,$(H7_MAKE),$(H7ECO1_RTL),fabric_release_4_1,7.35)

# Release 4.0 has release 3.1's fault
h7-fabric-resets-bench-fails: $(H7_SRC)/rtl/acq_bank_h7.sv
	mkdir -p $(H7)/resets
	$(call fabric_resets_fail,$(H7_MAKE),$(H7_RTL),fabric_release_4_0,7.35,$(H7)/resets)

endif

# ============================================================================
# Layout of the derivative with seven hypotheses
# ============================================================================

# The derivative runs the release's flow under its own name. Its pin table is
# release 2.0's, scaled from that die to the derivative's outline, and it has
# the 136 MHz grade alone.
H7_PINS     := flow/pins_acq_bank_h7.txt
H7_DIES     := --from-die 2950.56 737.10 --die 3102.24 774.90
H7_LAYOUT   := $(H7_MAKE) PIN_TABLE=$(H7_PINS) VIEW_GRADES=136 CLOCK_PERIODS=7.35 POWER_ROUTED_PERIOD=7.35 \
               ROUTED_PICTURE=doc/images/acq_bank_h7_routed.png

.PHONY: h7-floorplan h7-place h7-timing h7-picture h7-route h7-gds h7-views h7-checks
.PHONY: h7-pin-table h7-pin-table-fails h7-check-floorplan-fails h7-power-units

ifeq ($(BUILD),build/acq_bank)

# Each stage target of the release, run in the derivative's folder
H7_STAGES := floorplan place timing picture route gds views

$(addprefix h7-,$(H7_STAGES)): h7-%: $(H7_SRC)/rtl/acq_bank_h7.sv
	$(H7_LAYOUT) $*

# The scan and four-state benches take the derivative's top and hypothesis
# count from SIM_DEFINES. Power is measured at the 136 MHz grade alone, and
# the hold census reads its workload activity.
h7-checks: $(H7_SRC)/rtl/acq_bank_h7.sv h7-pin-table
	$(H7_LAYOUT) check-routed check-pins check-pins-fails check-abstract clock-report xcheck $(H7)/checks/final.scan \
	    h7-gate-share $(H7)/power_routed/power.pass hold-census

# Power by unit and group at the derivative's one grade
h7-power-units: $(H7_SRC)/rtl/acq_bank_h7.sv
	$(H7_LAYOUT) power-units

# The committed table must be what the generator gives.
PIN_GENERATOR ?= scripts/pin_table.py

h7-pin-table: flow/pins.txt $(PIN_GENERATOR)
	mkdir -p $(H7)
	python3 $(PIN_GENERATOR) --scale flow/pins.txt $(H7_DIES) --out $(H7)/pins_acq_bank_h7.txt
	diff -q $(H7)/pins_acq_bank_h7.txt $(H7_PINS) || { echo "h7-pin-table: $(H7_PINS) is not the generator's"; exit 1; }

# The derivative's views and routed power reports in one folder with its
# manifest, as acq_bank's, after the Liberty views' comparison with the
# block's own timing and the check of the abstract's cell and pins
.PHONY: h7-handoff

h7-handoff: $(H7_SRC)/rtl/acq_bank_h7.sv
	$(H7_LAYOUT) compare-views check-lef-pins handoff

# The sign-off's drc with the kit's density deck on the derivative's GDS. The
# block has no fill, so the run is expected to fail on the minimum densities.
# Its verdict is not judged here but given in the integration tables, and a
# run that leaves no density figures fails.
H7_DENSITY := build/signoff/acq_bank_h7_density

.PHONY: h7-density h7-integration-tables

h7-density: $(H7_DENSITY)/drc/density.log

$(H7_DENSITY)/drc/density.log: $(H7)/final.gds signoff/acq_bank_h7_density.toml
	mkdir -p $(H7)/logs
	signoff run signoff/acq_bank_h7_density.toml --only drc -j $(THREADS) --out $(H7_DENSITY) \
	    > $(H7)/logs/density_signoff.log 2>&1; echo "h7-density: the sign-off ended with exit $$?"
	grep -E '^SIGNOFF ' $(H7)/logs/density_signoff.log
	grep -q 'Density % =' $@ || { echo "h7-density: the deck wrote no density figures"; exit 1; }

# The tables of the derivative's integration notes (section 9) from its
# routed layout, its clock report at both corners, the Liberty views'
# comparison, its routed power and the density run. The clock report's
# misses are listed in the tables rather than stopping them, and a report
# without its figures or verdict fails the generator. H7_LAYOUT_RUN names
# the run that made the layout (H7_LAYOUT_RUN="run 42"), and has no default
# so that a new layout never goes out under an old run's name.
H7_LAYOUT_RUN ?=
H7_FIGURES    := --run "$(H7_LAYOUT_RUN)" \
                 $(foreach corner,slow fast,--clock-report $(H7)/checks/clock_report_7.35_$(corner).log) \
                 $(foreach corner,slow fast,--views $(H7)/reports/compare_views_$(corner).txt) \
                 --power $(H7)/power_routed/summary.txt \
                 --density $(H7_DENSITY)/drc/density.log --density-report $(H7_DENSITY)/report.json

h7-integration-tables: $(H7_SRC)/rtl/acq_bank_h7.sv
	test -n "$(H7_LAYOUT_RUN)" || { echo "h7-integration-tables: name the layout's run in H7_LAYOUT_RUN"; exit 1; }
	$(H7_LAYOUT) gds compare-views $(H7)/power_routed/power.pass
	-$(H7_LAYOUT) clock-report
	$(MAKE) --no-print-directory h7-density
	$(H7_LAYOUT) integration-tables INTEGRATION_INCLUDE=doc/integration_h7_tables.inc INTEGRATION_SECTION=9 \
	    INTEGRATION_FIGURES='$(H7_FIGURES)'

# The check must refuse a generator whose north pins are one track further
# east.
h7-pin-table-fails: flow/pins.txt scripts/pin_table.py
	mkdir -p $(H7)/logs
	sed 's/snap(x \* to_width \/ from_width, TRACK_X), round(to_height/snap(x * to_width \/ from_width + TRACK_X, TRACK_X), round(to_height/' \
	    scripts/pin_table.py > $(H7)/shifted_pin_table.py
	if $(MAKE) --no-print-directory h7-pin-table PIN_GENERATOR=$(H7)/shifted_pin_table.py > $(H7)/logs/shifted_pins.log 2>&1; then \
	    echo "h7-pin-table: a shifted generator passed"; exit 1; \
	fi
	grep 'is not the generator' $(H7)/logs/shifted_pins.log

# The derivative's layout, views and benches, then its sign-off. Its own
# checks on the layout (h7-checks) and its hand-off folder come last in make
# signoff, each of them even where another fails, so that a listed miss
# among them stops no sign-off of either block and hides no other check.
.PHONY: signoff-h7-layout signoff-h7

signoff-h7-layout: h7-route h7-gds h7-views h7-frames-bench h7-resets-bench

signoff-h7: signoff-h7-layout
	signoff run signoff/acq_bank_h7.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# Global routing usage around the west end of the pair of SRAMs in the
# spine, from the layout after global routing (run 46). CONGESTION_DEF names
# another layout's DEF for a map of it.
CONGESTION_DEF  ?= $(H7)/global_route.def
CONGESTION_AREA := 1500 150 2300 600
CONGESTION_MAP  ?= doc/images/acq_bank_h7_congestion.png

.PHONY: h7-congestion-map

h7-congestion-map: $(CONGESTION_DEF) scripts/congestion_map.tcl
	mkdir -p $(H7)/logs
	QT_QPA_PLATFORM=offscreen FLOW_DESIGN=acq_bank_h7 BUILD_DIR=$(H7) MAP_DEF=$(CONGESTION_DEF) \
	    MAP_AREA="$(CONGESTION_AREA)" MAP_RESOLUTION=1.2 MAP_PNG=$(CONGESTION_MAP) \
	    openroad -gui -threads $(THREADS) -no_splash -exit scripts/congestion_map.tcl > $(H7)/logs/congestion_map.log 2>&1 \
	    || { tail -20 $(H7)/logs/congestion_map.log; exit 1; }

# The check must also refuse h6's SRAM turned to R0 in the spine.
h7-check-floorplan-fails: $(H7_SRC)/rtl/acq_bank_h7.sv
	$(H7_LAYOUT) check-floorplan-fails
	awk '/^ *- .*g_slice\\\[6\\\]\.u_slice\.u_sram\.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist .* FS ;$$/ { sub(/ FS ;$$/, " N ;") } { print }' \
	    $(H7)/placed.def > $(H7)/upright_h6.def
	if CHECK_DEF=$(H7)/upright_h6.def FLOW_DESIGN=acq_bank_h7 BUILD_DIR=$(H7) \
	    openroad -threads $(THREADS) -no_splash -exit scripts/check_floorplan.tcl > $(H7)/logs/upright_h6.log 2>&1; then \
	    echo "check_floorplan: an upright h6 SRAM passed"; exit 1; \
	fi
	grep 'FAIL  sram_place.*g_slice..6..\.u_slice.u_sram.u_macro R0' $(H7)/logs/upright_h6.log

endif

# ============================================================================
# Metal-only ECO 1 of the derivative: reset hold on a pending snapshot
# ============================================================================

# Release 4.1 is acq_bank_h7 with the patch of eco/dropped_acknowledge, made
# by the same ECO stage on release 4.0's routed database.
H7ECO1_NETLIST := $(H7ECO1)/synth/acq_bank_h7.v
H7ECO1_LAYOUT  := BUILD_DIR=$(H7ECO1) FLOW_DESIGN=acq_bank_h7 $(MAKE) DESIGN=acq_bank_h7 BUILD=$(H7ECO1) \
                  RTL="$(H7ECO1_RTL)" SIM_DEFINES="$(H7_DEFINES)" CLK_PERIOD=7.35 PIN_TABLE=$(H7_PINS) \
                  VIEW_GRADES=136 CLOCK_PERIODS=7.35 POWER_ROUTED_PERIOD=7.35 \
                  ROUTED_PICTURE=doc/images/acq_bank_h7_eco1_routed.png SCAN_VIEW_DEF=$(H7ECO1)/final

.PHONY: h7-eco1-source h7-eco1-synth h7-eco1-layout h7-eco1-route h7-eco1-views h7-eco1-checks h7-eco1-handoff
.PHONY: h7-eco1-masks h7-eco1-picture h7-eco1-resets-bench h7-eco1-frames-bench signoff-h7-eco1-checks signoff-h7-eco1

ifeq ($(BUILD),build/acq_bank)

h7-eco1-source: $(H7ECO1_SRC)/design.json

$(H7ECO1_SRC)/design.json: $(H7_SRC)/rtl/acq_bank_h7.sv design_h7.json $(ECO3_PATCH)
	rm -rf $(H7ECO1_SRC)
	mkdir -p $(H7ECO1_SRC)
	cp -r $(H7_SRC)/rtl $(H7ECO1_SRC)/
	patch -p1 -s -d $(H7ECO1_SRC) < $(ECO3_PATCH)
	sed -e 's|"$(H7_SRC)/rtl/|"$(H7ECO1_SRC)/rtl/|' design_h7.json > $@

$(filter $(H7ECO1_SRC)/%,$(H7ECO1_RTL)): $(H7ECO1_SRC)/design.json

h7-eco1-synth: $(H7ECO1_NETLIST)

$(H7ECO1_NETLIST): $(H7ECO1_SRC)/design.json $(SDC) tools/synth.tcl
	$(H7ECO1_LAYOUT) synth

h7-eco1-layout: $(H7ECO1)/final.odb

# The release's layout is built by h7-route alone, so that no two makes of
# it run side by side.
$(H7)/final.odb: h7-route ;

$(H7ECO1)/final.odb: $(H7)/final.odb flow/eco_dropped_acknowledge.tcl flow/eco_wires.tcl flow/read_corners.tcl \
                     $(FLOW_COMMON)
	mkdir -p $(H7ECO1)/logs
	ECO_START=$(H7)/final.def FLOW_DESIGN=acq_bank_h7 BUILD_DIR=$(H7ECO1) $(LAYOUT) \
	    -log $(H7ECO1)/logs/eco_dropped_acknowledge.log flow/eco_dropped_acknowledge.tcl > /dev/null 2>&1 \
	    || { tail -20 $(H7ECO1)/logs/eco_dropped_acknowledge.log; exit 1; }
	grep '^eco:' $(H7ECO1)/logs/eco_dropped_acknowledge.log
	cp $(H7)/scan_chains.txt $(H7ECO1)/scan_chains.txt

h7-eco1-route: $(H7ECO1)/final.odb
	$(H7ECO1_LAYOUT) $(H7ECO1)/reports/timing_routed.summary routed-picture check-routed

# Views, checks and hand-off one after the other, since their makes share
# the routed reports
h7-eco1-views: h7-eco1-route
	$(H7ECO1_LAYOUT) gds views

h7-eco1-checks: h7-eco1-views $(H7ECO1_NETLIST)
	$(H7ECO1_LAYOUT) check-pins clock-report xcheck $(H7ECO1)/checks/final.scan $(H7ECO1)/power_routed/power.pass

h7-eco1-handoff: h7-eco1-checks
	$(H7ECO1_LAYOUT) handoff

# Every mask of the ECO's GDS against release 4.0's, by XOR
h7-eco1-masks: h7-eco1-views h7-gds scripts/mask_diff.py
	mkdir -p $(H7ECO1)/reports
	$(PYTHON_EXE) scripts/mask_diff.py --before $(H7)/final.gds --after $(H7ECO1)/final.gds --top acq_bank_h7 \
	    --report $(H7ECO1)/reports/mask_diff.txt

# The rewired nets span about 530 by 320 um, drawn at 0.5 um a pixel
h7-eco1-picture: doc/images/acq_bank_h7_eco1_change.png

doc/images/acq_bank_h7_eco1_change.png: $(H7ECO1)/final.odb scripts/eco_picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DESIGN=acq_bank_h7 PICTURE_DEF=$(H7ECO1)/final.def \
	PICTURE_LOG=$(H7ECO1)/logs/eco_dropped_acknowledge.log PICTURE_PNG=$@ PICTURE_RESOLUTION=0.5 \
	    openroad -gui -threads 4 -no_splash -exit scripts/eco_picture.tcl > $(H7ECO1)/logs/eco_picture.log 2>&1 \
	    || { tail -5 $(H7ECO1)/logs/eco_picture.log; exit 1; }
	grep eco_picture: $(H7ECO1)/logs/eco_picture.log

# The compute reset and frame spacing benches on the ECO's RTL copy, at
# seven hypotheses
h7-eco1-resets-bench: $(H7ECO1_SRC)/design.json
	$(H7ECO1_LAYOUT) resets-bench RESETS_RTL="$(H7ECO1_RTL)"

h7-eco1-frames-bench: $(H7ECO1_SRC)/design.json
	$(H7ECO1_LAYOUT) frames-bench

signoff-h7-eco1-checks: h7-eco1-picture h7-eco1-route h7-eco1-handoff h7-eco1-checks h7-eco1-masks h7-eco1-resets-bench \
                        h7-fabric-resets-bench h7-fabric-resets-bench-fails

signoff-h7-eco1: signoff-h7-eco1-checks
	signoff run signoff/acq_bank_h7_eco1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

endif

ifeq ($(DESIGN),acq_bank_h7)

.PHONY: h7-gate-share

h7-gate-share: $(NETLIST) $(FINAL_NETLIST) scripts/gate_share.py
	python3 scripts/gate_share.py $(NETLIST) $(FINAL_NETLIST)

endif
