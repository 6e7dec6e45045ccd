# ============================================================================
# Makefile : bmx implementation flow
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

PDK_ROOT    ?= /opt/pdk
KIT         := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SRAM_KIT    := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM        := sky130_sram_1kbyte_1rw1r_32x256_8
TECH_LEF    := $(KIT)/techlef/sky130_fd_sc_hd__nom.tlef
CELL_LEF    := $(KIT)/lef/sky130_fd_sc_hd.lef
KIT_SLOW    := $(KIT)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
KIT_FAST    := $(KIT)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
KIT_TYPICAL := $(KIT)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

# ----------------------------------------------------------------------------
# Build folders and tools
# ----------------------------------------------------------------------------

CELLS    := build/cells
VIEWS    := build/kit
FLOW     := build/flow
REPORTS  := $(FLOW)/reports
LOGS     := $(FLOW)/logs

THREADS  := 6
OPENROAD := openroad -exit -no_splash -threads $(THREADS)
PYROAD   := openroad -python -exit -no_splash -threads $(THREADS)
STAMP    := python3 flow/stamp.py

# ----------------------------------------------------------------------------
# Settings shared by the OpenROAD stages
# ----------------------------------------------------------------------------

export THREADS
export SRAM
export LIB_SLOW      := $(KIT_SLOW)
export LIB_FAST      := $(KIT_FAST)
export SRAM_LIB      := $(VIEWS)/$(SRAM)_TT_1p8V_25C.lib
export SRAM_LEF      := $(VIEWS)/$(SRAM).lef
export LEF_FILES     := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)
export DONT_USE_FILE := $(CELLS)/dont_use.txt
export SDC           := constraints/bmx_func.sdc
export SIGNAL_LAYERS := met1-met4
export CLOCK_LAYERS  := met3-met4
export REPORTS

COMMON_INPUTS   := flow/setup.tcl $(DONT_USE_FILE) $(SRAM_LIB) $(SDC)
COMMON_SETTINGS := SIGNAL_LAYERS=$(SIGNAL_LAYERS) CLOCK_LAYERS=$(CLOCK_LAYERS) LIB_SLOW=$(LIB_SLOW) LIB_FAST=$(LIB_FAST)

# ----------------------------------------------------------------------------
# Settings by stage
# ----------------------------------------------------------------------------

# Synthesis
RTL_FILES := rtl/bmx_pkg.sv $(filter-out rtl/bmx_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Floorplan
export SITE                 := unithd
export CORE_UTILIZATION     := 46
export ASPECT_RATIO         := 1.4
export MACRO_HALO           := 5
export CHANNEL_BLOCK_WIDTH  := 130
export PIN_LAYER_VERTICAL   := met2
export PIN_LAYER_HORIZONTAL := met3

# Power grid
export PDN_MET4_PITCH := 27.14
export PDN_MET5_PITCH := 27.20

# Taps
export TAP_CELL     := sky130_fd_sc_hd__tapvpwrvgnd_1
export TAP_DISTANCE := 14

# Scan
export SCAN_EXCLUDE        := *reset_sync.stage1_reg
export SCAN_ENABLE_BUFFER  := sky130_fd_sc_hd__buf_8
export SCAN_ENABLE_FANOUT  := 200

# Placement and repair
export PLACE_DENSITY := 0.60
export SLEW_MARGIN   := 10
export CAP_MARGIN    := 10
export SETUP_MARGIN  := 0.0
export REPAIR_TNS    := 10
export REPAIR_PASSES := 10

# Floorplan check: utilization tolerance in points, and the share of cells
# in percent that an unlegalized placement may leave in a keep-out
export UTILIZATION_TOLERANCE := 0.5
export FLOORPLAN_ODB         := $(FLOW)/2_3_taps.odb
KEEPOUT_SHARE                ?= 0
export KEEPOUT_SHARE

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: all cells views synth floorplan grid taps scan global repair place picture ci \
        check_floorplan cells_bad clean_flow flow_checks model_test fourstate function early \
        cell_count FORCE
FORCE:

all: place

cells: $(CELLS)/approved.txt
views: $(SRAM_LEF)
synth: $(FLOW)/1_synth.v
floorplan: $(FLOW)/2_1_floorplan.odb
grid: $(FLOW)/2_2_grid.odb
taps: $(FLOW)/2_3_taps.odb
scan: $(FLOW)/2_4_scan.odb
global: $(FLOW)/3_1_global.odb
repair: $(FLOW)/3_2_repair.odb
place: $(FLOW)/3_3_detail.odb

$(FLOW) $(REPORTS) $(LOGS):
	mkdir -p $@

# ----------------------------------------------------------------------------
# Approved cells
# ----------------------------------------------------------------------------

CELL_INPUTS := scripts/approved_cells.py $(CELL_LEF) $(KIT_SLOW) $(KIT_FAST) $(KIT_TYPICAL)

$(CELLS)/approved.hash: FORCE
	@$(STAMP) $@ $(CELL_INPUTS)

$(CELLS)/approved.txt $(CELLS)/dont_use.txt $(CELLS)/approved_ss_100C_1v60.lib &: $(CELLS)/approved.hash
	python3 scripts/approved_cells.py --lef $(CELL_LEF) \
	  --lib $(KIT_SLOW) --lib $(KIT_FAST) --lib $(KIT_TYPICAL) \
	  --synth-lib $(KIT_SLOW) --out $(CELLS)

# The script must refuse a kit whose Liberty is cut short
cells_bad:
	@if python3 scripts/approved_cells.py --lef tests/cases/cells_bad/cells.lef \
	    --lib tests/cases/cells_bad/cells.lib --out build/cells_bad; then \
	  echo "cells_bad: FAIL, the script accepted a truncated Liberty"; exit 1; \
	else \
	  echo "cells_bad: PASS, the script refused the bad kit"; \
	fi

# ----------------------------------------------------------------------------
# SRAM views
# ----------------------------------------------------------------------------

$(VIEWS)/views.hash: FORCE
	@$(STAMP) $@ flow/macro_views.py $(SRAM_KIT)/lef/$(SRAM).lef $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib

$(SRAM_LEF) $(SRAM_LIB) &: $(VIEWS)/views.hash
	python3 flow/macro_views.py --lef $(SRAM_KIT)/lef/$(SRAM).lef \
	  --lib $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib --out $(VIEWS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(FLOW)/rtl.f: FORCE | $(FLOW)
	@printf '%s\n' $(RTL_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW)/1_synth.hash: FORCE $(FLOW)/rtl.f $(CELLS)/approved.txt $(SRAM_LIB) | $(FLOW)
	@$(STAMP) $@ $(FLOW)/rtl.f $(RTL_FILES) flow/synth.ys flow/synth.abc flow/synth_abc.constr \
	  $(CELLS)/approved_ss_100C_1v60.lib $(SRAM_LIB)

$(FLOW)/1_synth.v: $(FLOW)/1_synth.hash | $(LOGS)
	yosys -q -l $(LOGS)/1_synth.log flow/synth.ys
	@grep -i "chip area\|cells$$" $(FLOW)/1_synth.stat

# ----------------------------------------------------------------------------
# Floorplan: outline, macros, pins and blockages
# ----------------------------------------------------------------------------

FLOORPLAN_SETTINGS := SITE=$(SITE) CORE_UTILIZATION=$(CORE_UTILIZATION) ASPECT_RATIO=$(ASPECT_RATIO) \
  MACRO_HALO=$(MACRO_HALO) CHANNEL_BLOCK_WIDTH=$(CHANNEL_BLOCK_WIDTH) TAP_DISTANCE=$(TAP_DISTANCE) \
  PIN_LAYER_VERTICAL=$(PIN_LAYER_VERTICAL) PIN_LAYER_HORIZONTAL=$(PIN_LAYER_HORIZONTAL) $(COMMON_SETTINGS)

$(FLOW)/2_1_floorplan.hash: FORCE $(FLOW)/1_synth.v $(SRAM_LEF) | $(FLOW)
	@$(STAMP) $@ flow/floorplan.py $(FLOW)/1_synth.v $(SRAM_LEF) -- $(FLOORPLAN_SETTINGS)

$(FLOW)/2_1_floorplan.odb: $(FLOW)/2_1_floorplan.hash | $(LOGS)
	NETLIST=$(FLOW)/1_synth.v OUTPUT=$@ $(PYROAD) flow/floorplan.py 2>&1 | tee $(LOGS)/2_1_floorplan.log
	@test -f $@

# ----------------------------------------------------------------------------
# OpenROAD stages: each restarts from the database before it
# ----------------------------------------------------------------------------

# $(call stage,NUMBER_NAME,PREVIOUS,SCRIPT,SETTINGS)
define stage
$(FLOW)/$(1).hash: FORCE $(FLOW)/$(2).odb $(COMMON_INPUTS) | $(FLOW)
	@$(STAMP) $$@ $(3) $(FLOW)/$(2).odb $(COMMON_INPUTS) -- $(4) $(COMMON_SETTINGS)

$(FLOW)/$(1).odb: $(FLOW)/$(1).hash | $(LOGS) $(REPORTS)
	INPUT=$(FLOW)/$(2).odb OUTPUT=$$@ $(OPENROAD) $(3) 2>&1 | tee $(LOGS)/$(1).log
	@test -f $$@
endef

$(eval $(call stage,2_2_grid,2_1_floorplan,flow/grid.tcl,PDN_MET4_PITCH=$(PDN_MET4_PITCH) PDN_MET5_PITCH=$(PDN_MET5_PITCH)))
$(eval $(call stage,2_3_taps,2_2_grid,flow/taps.tcl,TAP_CELL=$(TAP_CELL) TAP_DISTANCE=$(TAP_DISTANCE) MACRO_HALO=$(MACRO_HALO)))
$(eval $(call stage,2_4_scan,2_3_taps,flow/scan.tcl,SCAN_EXCLUDE=$(SCAN_EXCLUDE) SCAN_ENABLE_BUFFER=$(SCAN_ENABLE_BUFFER) SCAN_ENABLE_FANOUT=$(SCAN_ENABLE_FANOUT)))
$(eval $(call stage,3_1_global,2_4_scan,flow/global.tcl,PLACE_DENSITY=$(PLACE_DENSITY)))
$(eval $(call stage,3_2_repair,3_1_global,flow/repair.tcl,SLEW_MARGIN=$(SLEW_MARGIN) CAP_MARGIN=$(CAP_MARGIN) SETUP_MARGIN=$(SETUP_MARGIN) REPAIR_TNS=$(REPAIR_TNS) REPAIR_PASSES=$(REPAIR_PASSES)))
$(eval $(call stage,3_3_detail,3_2_repair,flow/detail.tcl,))

# ----------------------------------------------------------------------------
# Layout picture of the placed design
# ----------------------------------------------------------------------------

picture: $(FLOW)/3_3_detail.png

$(FLOW)/3_3_detail.png: $(FLOW)/3_3_detail.odb flow/picture.tcl flow/layout_image.py
	INPUT=$< OUTPUT=$(FLOW)/3_3_detail_picture.def $(OPENROAD) flow/picture.tcl > $(LOGS)/picture.log 2>&1
	klayout -zz -r flow/layout_image.py -rd def=$(abspath $(FLOW)/3_3_detail_picture.def) \
	  -rd lefs="$(abspath $(LEF_FILES))" -rd out=$(abspath $@)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Floorplan and scan targets on the placed database
CHECK_ODB ?= $(FLOW)/3_3_detail.odb

check_floorplan: $(CHECK_ODB) $(FLOORPLAN_ODB)
	INPUT=$(CHECK_ODB) $(PYROAD) scripts/check_floorplan.py 2>&1 | tee $(LOGS)/check_floorplan.log

# CI: through global placement, then constraints, macros, supplies and floorplan
flow_checks: cells_bad $(FLOW)/3_1_global.odb | $(REPORTS)
	INPUT=$(FLOW)/3_1_global.odb $(OPENROAD) flow/ci_checks.tcl 2>&1 | tee $(LOGS)/ci_checks.log
	$(MAKE) --no-print-directory check_floorplan CHECK_ODB=$(FLOW)/3_1_global.odb KEEPOUT_SHARE=0.5

# ----------------------------------------------------------------------------
# Function and sign-off
# ----------------------------------------------------------------------------

SIGNOFF := signoff run signoff/bmx.toml -j $(THREADS)

model_test:
	python3 -m pytest model -q -p no:cacheprovider

fourstate:
	tests/fourstate/run.sh

function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/function

early: $(FLOW)/3_1_global.odb
	$(SIGNOFF) --early $(FLOW)/3_1_global.odb --out build/signoff/early

ci: model_test fourstate function flow_checks early

# ----------------------------------------------------------------------------
# Cell count that sets LANES
# ----------------------------------------------------------------------------

cell_count: $(FLOW)/rtl.f $(CELLS)/approved.txt | $(LOGS)
	for lanes in 2 3; do \
	  LANES=$$lanes CELL_LIB=$(CELLS)/approved_ss_100C_1v60.lib RTL_LIST=$(FLOW)/rtl.f \
	  OUTPUT=$(FLOW)/cell_count_$$lanes.stat yosys -q -l $(LOGS)/cell_count_$$lanes.log -c flow/count_cells.tcl; \
	  grep -m1 "cells$$" $(FLOW)/cell_count_$$lanes.stat | sed "s/^/LANES $$lanes: /"; \
	done

clean_flow:
	rm -rf $(FLOW)
