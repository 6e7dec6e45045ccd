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
export SRAM_LIB_SLOW := $(VIEWS)/$(SRAM)_ss_100C_1v60_flow.lib
export SRAM_LIB_FAST := $(VIEWS)/$(SRAM)_ff_n40C_1v95_flow.lib
export SRAM_LEF      := $(VIEWS)/$(SRAM).lef
export LEF_FILES     := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)
export DONT_USE_FILE := $(CELLS)/dont_use.txt
export SDC           := constraints/bmx_func.sdc
export SIGNAL_LAYERS := met1-met4
export CLOCK_LAYERS  := met3-met4
export REPORTS

COMMON_INPUTS   := flow/setup.tcl $(DONT_USE_FILE) $(SRAM_LIB_SLOW) $(SRAM_LIB_FAST) $(SDC)
COMMON_SETTINGS := SIGNAL_LAYERS=$(SIGNAL_LAYERS) CLOCK_LAYERS=$(CLOCK_LAYERS) LIB_SLOW=$(LIB_SLOW) LIB_FAST=$(LIB_FAST)

# ----------------------------------------------------------------------------
# Settings by stage
# ----------------------------------------------------------------------------

# Synthesis: ABC's delay target in ps
ABC_DELAY := 8000
# Cells that mapping leaves out (flow/synth.tcl gives the reason)
SYNTH_DONT_USE := sky130_fd_sc_hd__a222oi_1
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

# Scan stitching
export SCAN_CHAINS      := 8
export SCAN_BAND_HEIGHT := 40
export SCAN_LOCKUP_CELL   := sky130_fd_sc_hd__dlxtn_1
export SCAN_OUT_GATE_CELL := sky130_fd_sc_hd__and2_2

# Placement and repair. At a target density of 0.60 the placer packed lane
# 1's logic into the hub and global routing detoured nets around the neck
# between them (r09); 0.50 left a third of the overflow after five rip-up
# iterations and placed with better slack (runs/r10_placement_density.rst).
export PLACE_DENSITY       := 0.50
export PLACE_TIMING_DRIVEN ?= 1
export SLEW_MARGIN   := 10
export CAP_MARGIN    := 10
export SETUP_MARGIN  := 0.0
export REPAIR_TNS    := 10
export REPAIR_PASSES := 10
export SRAM_PIN_BUFFER   := sky130_fd_sc_hd__buf_8
export SRAM_PIN_INVERTER := sky130_fd_sc_hd__clkinv_8
export SRAM_PIN_SETBACK  := 10

# Clock tree
export CTS_ROOT_BUFFER      := sky130_fd_sc_hd__clkbuf_16
export CTS_BUFFERS          := sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
export CTS_CLUSTER_SIZE     := 20
export CTS_CLUSTER_DIAMETER := 70
export CTS_LEAF_GROUP       := 4
export SRAM_CLOCK_BUFFER     := sky130_fd_sc_hd__clkbuf_8
export SRAM_CLOCK_REACH      := 300
export CLOCK_DELAY_BUFFER    := sky130_fd_sc_hd__clkbuf_2
export CLOCK_MATCH_TOLERANCE := 0.1

# Clock tree nets are split or their drivers moved until each reads under
# this slew at ss on placement estimates. In r14 two nets read 0.36 and
# 0.26 ns there and 0.549 and 0.504 ns extracted, so the target is 0.5 ns
# scaled by that ratio.
export CLOCK_SLEW_TARGET := 0.33
export CLOCK_SPAN_REACH  := 300

# Repair after the tree, with a wider slew and capacitance margin, since
# extracted wires came out slower than the estimates of global routing
export ROUTE_SLEW_MARGIN := 20
export ROUTE_CAP_MARGIN  := 20

# Hold repair
export HOLD_MARGIN         := 0.05
export HOLD_BUFFER_PERCENT := 20

# Routing
export GRT_ADJUST_MET1 := 0.50
export GRT_ADJUST_MET2 := 0.40
export GRT_ADJUST_MET3 := 0.20
export GRT_ADJUST_MET4 := 0.15
ROUTE_THREADS          := 12
export ANTENNA_ROUNDS  := 3

# ECO on the routed database: extracted parasitics, slew and setup at ss,
# hold at ff, then legalization and routing again. Rerouting only the
# edited nets left 1,873 routing markers in r09 (wires of untouched nets
# over resized cells), so each round routes the whole design again on the
# global routes (ECO_FULL_ROUTE); a round that does not route clean is
# dropped and the stage hands on the last clean database.
export RCX_RULES        := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
export ECO_ROUNDS       := 1
export ECO_SLEW_MARGIN  := 10
export ECO_CAP_MARGIN   := 10
# Repair's estimate of the enable path of the front clock gate was 0.22 ns
# better than the same path routed again (r09's database), so setup is
# repaired to 0.25 ns
export ECO_SETUP_MARGIN := 0.25
export ECO_PIN_BUFFER     := sky130_fd_sc_hd__buf_4
export ECO_PIN_BUFFER_GAP := 3
export ECO_CLEANUP_PASSES := 3
export ECO_ACCESS_CLEARANCE := 1
export ECO_CELL_CLEARANCE   := 0.5
export ECO_MARKER_CLEARANCE := 1
export ECO_FULL_ROUTE       := 1
# Nets that the router detours: those whose extracted slew at ss comes
# within ECO_ROUTE_SLEW_MARGIN percent of the limit are buffered on their
# Steiner trees with a wire length limit. In r10 the 17 nets still over the
# limit after the round ran 1.4 to 3.4 times their pin span as routed, 12 of
# them from a buf_8; 200 um stays under the limit at three times as long.
# The margin is wider than repair's, since the round routes every net again
# (6 of r10's 74 pins over the limit after its round were not over before).
export ECO_ROUTE_SLEW_MARGIN := 20
export ECO_ROUTE_WIRE_LENGTH := 200
# A net within the margin but not over the limit is buffered only with more
# setup slack than two buffers cost (about 0.27 ns each at ss)
export ECO_ROUTE_SLACK       := 1.0
# A net over the limit whose route leaves its pins' box by this much (um)
# is buffered at the route's far point instead (flow/eco.tcl, detours)
export ECO_DETOUR_REACH      := 50
export ECO_DETOUR_BUFFER     := sky130_fd_sc_hd__buf_8
# The touch stage's route is bounded (flow/eco_touch.tcl): in r13 its
# markers stopped falling after the router's fourth iteration
export TOUCH_ROUTE_ITERATIONS := 8
export TOUCH_CLEANUP_PASSES   := 1
export TOUCH_ACCESS_CELLS     := sky130_fd_sc_hd__sdfrbp_1:MX:RESET_B

# Fill
export FILL_CELLS := sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1

# Stream
CELL_GDS  := $(KIT)/gds/sky130_fd_sc_hd.gds
SRAM_GDS  := $(SRAM_KIT)/gds/$(SRAM).gds
LAYOUT_TECH := $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt

# Floorplan check: utilization tolerance in points, and the share of cells
# in percent that an unlegalized placement may leave in a keep-out
export UTILIZATION_TOLERANCE := 0.5
export FLOORPLAN_ODB         := $(FLOW)/2_3_taps.odb
KEEPOUT_SHARE                ?= 0
export KEEPOUT_SHARE

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: all cells macro_views views views_timing synth floorplan grid taps scan global stitch repair place cts cts_repair \
        route_global route_detail eco antenna final gds picture ci \
        check_floorplan cells_bad clean_flow flow_checks model_test fourstate function early \
        audit audit_bad scan_shift scan_shift_bad signoff signoff_base own_checks review_figures ci_parts sram_capture_hold sram_capture_hold_bad sram_read_report sram_read_nets sram_ports clock_report \
        slew_pins slew_pins_bad power_sources power_sources_check antenna_layers antenna_layers_bad \
        cell_count FORCE
FORCE:

all: gds

cells: $(CELLS)/approved.txt
macro_views: $(SRAM_LEF)
synth: $(FLOW)/1_synth.v
floorplan: $(FLOW)/2_1_floorplan.odb
grid: $(FLOW)/2_2_grid.odb
taps: $(FLOW)/2_3_taps.odb
scan: $(FLOW)/2_4_scan.odb
global: $(FLOW)/3_1_global.odb
stitch: $(FLOW)/3_2_stitch.odb
repair: $(FLOW)/3_3_repair.odb
place: $(FLOW)/3_4_detail.odb
cts: $(FLOW)/4_1_cts.odb
cts_repair: $(FLOW)/4_2_cts_repair.odb
route_global: $(FLOW)/5_1_route_global.odb
route_detail: $(FLOW)/5_2_route_detail.odb
eco: $(FLOW)/5_3_eco.odb
antenna: $(FLOW)/5_5_antenna.odb
final: $(FLOW)/6_final.odb
gds: $(FLOW)/6_final.gds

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

# The core clock is high for 3.7 ns, with its falling edge within 0.2 ns
# of that point (constraints/bmx_func.sdc). The read arcs come from the
# decks of scripts/sram_read_access.py with a 4 ns high phase, just past
# the latest falling edge, since the access grows with the high phase.
SRAM_TIMING    := flow/sram_timing.json
SRAM_DECK_HIGH := 4
SRAM_VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
SRAM_VIEW_FILES   := $(foreach corner,$(SRAM_VIEW_CORNERS),$(VIEWS)/$(SRAM)_$(corner).lib $(VIEWS)/$(SRAM)_$(corner)_flow.lib)

$(VIEWS)/views.hash: FORCE
	@$(STAMP) $@ flow/macro_views.py $(SRAM_KIT)/lef/$(SRAM).lef $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib \
	  $(SRAM_TIMING) -- SRAM_DECK_HIGH=$(SRAM_DECK_HIGH)

$(SRAM_LEF) $(SRAM_LIB) $(SRAM_VIEW_FILES) &: $(VIEWS)/views.hash
	python3 flow/macro_views.py --lef $(SRAM_KIT)/lef/$(SRAM).lef \
	  --lib $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib --timing $(SRAM_TIMING) --high $(SRAM_DECK_HIGH) --out $(VIEWS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(FLOW)/rtl.f: FORCE | $(FLOW)
	@printf '%s\n' $(RTL_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW)/1_synth.hash: FORCE $(FLOW)/rtl.f $(CELLS)/approved.txt $(SRAM_LIB) | $(FLOW)
	@$(STAMP) $@ $(FLOW)/rtl.f $(RTL_FILES) flow/synth.tcl flow/synth.abc flow/synth_abc.constr \
	  $(CELLS)/approved_ss_100C_1v60.lib $(SRAM_LIB) -- ABC_DELAY=$(ABC_DELAY) SYNTH_DONT_USE="$(SYNTH_DONT_USE)"

$(FLOW)/1_synth.v: $(FLOW)/1_synth.hash | $(LOGS)
	CELL_LIB=$(CELLS)/approved_ss_100C_1v60.lib RTL_LIST=$(FLOW)/rtl.f ABC_DELAY=$(ABC_DELAY) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" OUTPUT=$@ \
	  yosys -q -l $(LOGS)/1_synth.log -c flow/synth.tcl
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

$(eval $(call stage,2_2_grid,2_1_floorplan,flow/grid.tcl,PDN_MET4_PITCH=$(PDN_MET4_PITCH) PDN_MET5_PITCH=$(PDN_MET5_PITCH) MACRO_HALO=$(MACRO_HALO)))
$(eval $(call stage,2_3_taps,2_2_grid,flow/taps.tcl,TAP_CELL=$(TAP_CELL) TAP_DISTANCE=$(TAP_DISTANCE) MACRO_HALO=$(MACRO_HALO)))
$(eval $(call stage,2_4_scan,2_3_taps,flow/scan.tcl,SCAN_EXCLUDE=$(SCAN_EXCLUDE) SCAN_ENABLE_BUFFER=$(SCAN_ENABLE_BUFFER) SCAN_ENABLE_FANOUT=$(SCAN_ENABLE_FANOUT)))
$(eval $(call stage,3_1_global,2_4_scan,flow/global.tcl,PLACE_DENSITY=$(PLACE_DENSITY) PLACE_TIMING_DRIVEN=$(PLACE_TIMING_DRIVEN) MACRO_HALO=$(MACRO_HALO)))

# From scan stitching on, the flow SDC leaves the mode pins free. After the
# tree, clocks are propagated.
FLOW_SDC    := constraints/bmx_flow.sdc
LATE_INPUTS := flow/setup.tcl $(DONT_USE_FILE) $(SRAM_LIB_SLOW) $(SRAM_LIB_FAST) $(FLOW_SDC) $(SDC)
REPAIR_SETTINGS := SLEW_MARGIN=$(SLEW_MARGIN) CAP_MARGIN=$(CAP_MARGIN) SETUP_MARGIN=$(SETUP_MARGIN) REPAIR_PASSES=$(REPAIR_PASSES)
HOLD_SETTINGS   := HOLD_MARGIN=$(HOLD_MARGIN) HOLD_BUFFER_PERCENT=$(HOLD_BUFFER_PERCENT)
ROUTE_REPAIR_SETTINGS := ROUTE_SLEW_MARGIN=$(ROUTE_SLEW_MARGIN) ROUTE_CAP_MARGIN=$(ROUTE_CAP_MARGIN) SETUP_MARGIN=$(SETUP_MARGIN) REPAIR_PASSES=$(REPAIR_PASSES)

# $(call late_stage,NUMBER_NAME,PREVIOUS,SCRIPT,SETTINGS,CLOCK_TREE_BUILT,THREADS)
define late_stage
$(FLOW)/$(1).hash: FORCE $(FLOW)/$(2).odb $(LATE_INPUTS) | $(FLOW)
	@$(STAMP) $$@ $(3) $(FLOW)/$(2).odb $(LATE_INPUTS) -- $(4) CLOCK_TREE_BUILT=$(5) $(COMMON_SETTINGS)

$(FLOW)/$(1).odb: $(FLOW)/$(1).hash | $(LOGS) $(REPORTS)
	INPUT=$(FLOW)/$(2).odb OUTPUT=$$@ SDC=$(FLOW_SDC) CLOCK_TREE_BUILT=$(5) THREADS=$(6) \
	  openroad -exit -no_splash -threads $(6) $(3) 2>&1 | tee $(LOGS)/$(1).log
	@test -f $$@
endef

$(eval $(call late_stage,3_2_stitch,3_1_global,flow/stitch.tcl,SCAN_CHAINS=$(SCAN_CHAINS) SCAN_BAND_HEIGHT=$(SCAN_BAND_HEIGHT) SCAN_LOCKUP_CELL=$(SCAN_LOCKUP_CELL) SCAN_OUT_GATE_CELL=$(SCAN_OUT_GATE_CELL),0,$(THREADS)))
$(eval $(call late_stage,3_3_repair,3_2_stitch,flow/repair.tcl,$(REPAIR_SETTINGS) REPAIR_TNS=$(REPAIR_TNS) SRAM_PIN_BUFFER=$(SRAM_PIN_BUFFER) SRAM_PIN_INVERTER=$(SRAM_PIN_INVERTER) SRAM_PIN_SETBACK=$(SRAM_PIN_SETBACK),0,$(THREADS)))
$(eval $(call late_stage,3_4_detail,3_3_repair,flow/detail.tcl,,0,$(THREADS)))
$(eval $(call late_stage,4_1_cts,3_4_detail,flow/cts.tcl,CTS_ROOT_BUFFER=$(CTS_ROOT_BUFFER) CTS_BUFFERS="$(CTS_BUFFERS)" CTS_CLUSTER_SIZE=$(CTS_CLUSTER_SIZE) CTS_CLUSTER_DIAMETER=$(CTS_CLUSTER_DIAMETER) CTS_LEAF_GROUP=$(CTS_LEAF_GROUP) SRAM_CLOCK_BUFFER=$(SRAM_CLOCK_BUFFER) SRAM_CLOCK_REACH=$(SRAM_CLOCK_REACH) CLOCK_DELAY_BUFFER=$(CLOCK_DELAY_BUFFER) CLOCK_MATCH_TOLERANCE=$(CLOCK_MATCH_TOLERANCE) CLOCK_SLEW_TARGET=$(CLOCK_SLEW_TARGET) CLOCK_SPAN_REACH=$(CLOCK_SPAN_REACH) MACRO_HALO=$(MACRO_HALO),0,$(THREADS)))
$(eval $(call late_stage,4_2_cts_repair,4_1_cts,flow/cts_repair.tcl,$(ROUTE_REPAIR_SETTINGS) $(HOLD_SETTINGS),1,$(THREADS)))
$(eval $(call late_stage,5_1_route_global,4_2_cts_repair,flow/route_global.tcl,$(ROUTE_REPAIR_SETTINGS) $(HOLD_SETTINGS) GRT_ADJUST_MET1=$(GRT_ADJUST_MET1) GRT_ADJUST_MET2=$(GRT_ADJUST_MET2) GRT_ADJUST_MET3=$(GRT_ADJUST_MET3) GRT_ADJUST_MET4=$(GRT_ADJUST_MET4),1,$(THREADS)))
$(eval $(call late_stage,5_2_route_detail,5_1_route_global,flow/route_detail.tcl,ANTENNA_ROUNDS=$(ANTENNA_ROUNDS),1,$(ROUTE_THREADS)))
# The touch stage runs the ECO stage's script first (flow/eco_touch.tcl), so
# its hash takes that script's content as a setting
ECO_SETTINGS := ECO_ROUNDS=$(ECO_ROUNDS) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_PIN_BUFFER=$(ECO_PIN_BUFFER) ECO_PIN_BUFFER_GAP=$(ECO_PIN_BUFFER_GAP) ECO_CLEANUP_PASSES=$(ECO_CLEANUP_PASSES) ECO_ACCESS_CLEARANCE=$(ECO_ACCESS_CLEARANCE) ECO_CELL_CLEARANCE=$(ECO_CELL_CLEARANCE) ECO_MARKER_CLEARANCE=$(ECO_MARKER_CLEARANCE) ECO_FULL_ROUTE=$(ECO_FULL_ROUTE) ECO_ROUTE_SLEW_MARGIN=$(ECO_ROUTE_SLEW_MARGIN) ECO_ROUTE_WIRE_LENGTH=$(ECO_ROUTE_WIRE_LENGTH) ECO_ROUTE_SLACK=$(ECO_ROUTE_SLACK) ECO_DETOUR_REACH=$(ECO_DETOUR_REACH) ECO_DETOUR_BUFFER=$(ECO_DETOUR_BUFFER) RCX_RULES=$(RCX_RULES) REPAIR_PASSES=$(REPAIR_PASSES) ANTENNA_ROUNDS=$(ANTENNA_ROUNDS) $(HOLD_SETTINGS)
$(eval $(call late_stage,5_3_eco,5_2_route_detail,flow/eco.tcl,$(ECO_SETTINGS),1,$(ROUTE_THREADS)))
$(eval $(call late_stage,5_4_touch,5_3_eco,flow/eco_touch.tcl,$(ECO_SETTINGS) TOUCH_ROUTE_ITERATIONS=$(TOUCH_ROUTE_ITERATIONS) TOUCH_CLEANUP_PASSES=$(TOUCH_CLEANUP_PASSES) TOUCH_ACCESS_CELLS="$(TOUCH_ACCESS_CELLS)" ECO_SCRIPT_HASH=$(shell sha256sum flow/eco.tcl | cut -c1-16),1,$(ROUTE_THREADS)))

# Antennas by the layer order of manufacture (flow/antenna_mend.py): an
# island of a net is judged only with the drivers and diodes that its own
# metal joins. Each island over the limit less the margin takes the diodes
# that raise its limit to its ratio plus the margin, and the stage fails if
# any island is left over the limit.
export ANTENNA_MEND_ROUNDS := 3
export ANTENNA_MEND_MARGIN := 10
export ANTENNA_DIODE       := sky130_fd_sc_hd__diode_2
# A gate whose island needs more diodes than this takes a buffer beside it
# instead: in r21 the 33 diodes of an SRAM data pin put it at 0.532 ns at
# ss, while the 9 of a clock gate's SCE left its net under the limit
export ANTENNA_MEND_DIODE_LIMIT := 12
export ANTENNA_MEND_BUFFER      := sky130_fd_sc_hd__buf_4
MEND_SETTINGS := ANTENNA_MEND_ROUNDS=$(ANTENNA_MEND_ROUNDS) ANTENNA_MEND_MARGIN=$(ANTENNA_MEND_MARGIN) \
  ANTENNA_MEND_DIODE_LIMIT=$(ANTENNA_MEND_DIODE_LIMIT) ANTENNA_MEND_BUFFER=$(ANTENNA_MEND_BUFFER) \
  ANTENNA_DIODE=$(ANTENNA_DIODE) GRT_ADJUST_MET1=$(GRT_ADJUST_MET1) GRT_ADJUST_MET2=$(GRT_ADJUST_MET2) \
  GRT_ADJUST_MET3=$(GRT_ADJUST_MET3) GRT_ADJUST_MET4=$(GRT_ADJUST_MET4) ECO_CLEANUP_PASSES=$(ECO_CLEANUP_PASSES) \
  ECO_MARKER_CLEARANCE=$(ECO_MARKER_CLEARANCE) ECO_ACCESS_CLEARANCE=$(ECO_ACCESS_CLEARANCE)
MEND_SCRIPTS  := flow/antenna_mend.py scripts/antenna_layers.py flow/eco.tcl

$(FLOW)/5_5_antenna.hash: FORCE $(FLOW)/5_4_touch.odb $(SRAM_LEF) $(LATE_INPUTS) | $(FLOW)
	@$(STAMP) $@ $(MEND_SCRIPTS) $(FLOW)/5_4_touch.odb $(SRAM_LEF) $(LATE_INPUTS) -- $(MEND_SETTINGS) $(COMMON_SETTINGS)

$(FLOW)/5_5_antenna.odb: $(FLOW)/5_5_antenna.hash | $(LOGS) $(REPORTS)
	INPUT=$(FLOW)/5_4_touch.odb OUTPUT=$@ SDC=$(FLOW_SDC) CLOCK_TREE_BUILT=1 THREADS=$(ROUTE_THREADS) \
	  openroad -python -exit -no_splash -threads $(ROUTE_THREADS) flow/antenna_mend.py 2>&1 | tee $(LOGS)/5_5_antenna.log
	@test -f $@

$(eval $(call late_stage,6_final,5_5_antenna,flow/final.tcl,FILL_CELLS="$(FILL_CELLS)",1,$(THREADS)))

# ----------------------------------------------------------------------------
# GDS: the routed DEF with the kit's cell and macro layouts
# ----------------------------------------------------------------------------

$(FLOW)/6_final.gds: $(FLOW)/6_final.odb flow/stream.py
	klayout -zz -r flow/stream.py -rd tech=$(LAYOUT_TECH) -rd lefs="$(abspath $(LEF_FILES))" \
	  -rd def=$(abspath $(FLOW)/6_final.def) -rd gds="$(CELL_GDS) $(SRAM_GDS)" -rd top=bmx \
	  -rd out=$(abspath $@) 2>&1 | tee $(LOGS)/6_final_gds.log
	@test -f $@

# ----------------------------------------------------------------------------
# Layout picture of the routed design
# ----------------------------------------------------------------------------

picture: $(FLOW)/6_final.png

$(FLOW)/%.png: $(FLOW)/%.odb flow/picture.tcl flow/layout_image.py
	INPUT=$< OUTPUT=$(FLOW)/$*_picture.def $(OPENROAD) flow/picture.tcl > $(LOGS)/picture.log 2>&1
	klayout -zz -r flow/layout_image.py -rd def=$(abspath $(FLOW)/$*_picture.def) \
	  -rd lefs="$(abspath $(LEF_FILES))" -rd out=$(abspath $@)

# ----------------------------------------------------------------------------
# Hand-off views of the routed block
# ----------------------------------------------------------------------------

# The own checks and views read FINAL, the routed database and its netlist,
# and the whole sign-off run's folder SIGNOFF_OUT. ECO 1 runs them again on
# its own database (eco/layout.mk).
FINAL        ?= $(FLOW)/6_final
SIGNOFF_OUT  ?= build/signoff/full
HANDOFF      ?= build/views
VIEW_CORNERS := ss_100C_1v60:max tt_025C_1v80:nom ff_n40C_1v95:min
VIEW_SCRIPTS := scripts/views_layout.tcl scripts/pin_order.py scripts/views_spef.tcl scripts/views_sdc.tcl \
                scripts/views_liberty.tcl scripts/read_views.tcl

# Every view from the routed database, then the read-back of the layout
# views, which fails on a missing view or pin
views: $(FINAL).odb $(FINAL).gds $(SRAM_VIEW_FILES) $(VIEW_SCRIPTS)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/logs
	cp $(FINAL).gds $(HANDOFF)/bmx.gds
	INPUT=$(FINAL).odb VIEWS_DIR=$(HANDOFF) \
	  $(OPENROAD) scripts/views_layout.tcl 2>&1 | tee $(HANDOFF)/logs/layout.log
	INPUT=$(FINAL).odb OUTPUT=$(HANDOFF)/bmx.pins \
	  $(PYROAD) scripts/pin_order.py 2>&1 | tee $(HANDOFF)/logs/pin_order.log
	for pair in $(VIEW_CORNERS); do corner=$${pair%:*}; \
	  INPUT=$(FINAL).odb VIEWS_DIR=$(HANDOFF) CORNER=$$corner EXTRACTION_RULES=$(RCX_RULES).$${pair#*:}.calibre \
	    $(OPENROAD) scripts/views_spef.tcl 2>&1 | tee $(HANDOFF)/logs/spef_$$corner.log; \
	done
	for mode in func shift; do \
	  INPUT=$(FINAL).odb VIEWS_DIR=$(HANDOFF) MODE=$$mode LIB_DIR=$(KIT)/lib SRAM_VIEW_DIR=$(VIEWS) \
	    $(OPENROAD) scripts/views_sdc.tcl 2>&1 | tee $(HANDOFF)/logs/sdc_$$mode.log; \
	done
	for pair in $(VIEW_CORNERS); do corner=$${pair%:*}; \
	  INPUT=$(FINAL).odb VIEWS_DIR=$(HANDOFF) WORK_DIR=$(HANDOFF)/work CORNER=$$corner SRAM_LIB=$(VIEWS)/$(SRAM)_$$corner.lib \
	    LIBERTY=$(KIT)/lib/sky130_fd_sc_hd__$$corner.lib SDC=$(SDC) \
	    $(OPENROAD) scripts/views_liberty.tcl 2>&1 | tee $(HANDOFF)/logs/liberty_$$corner.log; \
	done
	INPUT=$(FINAL).odb VIEWS_DIR=$(HANDOFF) CHECK=layout \
	  $(OPENROAD) scripts/read_views.tcl 2>&1 | tee $(HANDOFF)/logs/read_layout.log

# The timing models against the layout and the whole sign-off run's own
# port slacks, one corner per session
views_timing: views
	for pair in $(VIEW_CORNERS); do corner=$${pair%:*}; \
	  INPUT=$(FINAL).odb VIEWS_DIR=$(HANDOFF) CHECK=$$corner SRAM_LIB=$(VIEWS)/$(SRAM)_$$corner.lib \
	    LIBERTY=$(KIT)/lib/sky130_fd_sc_hd__$$corner.lib SDC=$(SDC) SIGNOFF_TIMING=$(SIGNOFF_OUT)/timing/func \
	    $(OPENROAD) scripts/read_views.tcl 2>&1 | tee $(HANDOFF)/logs/read_$$corner.log; \
	done

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Floorplan and scan targets on the placed database
CHECK_ODB ?= $(FLOW)/3_4_detail.odb

check_floorplan: $(CHECK_ODB) $(FLOORPLAN_ODB)
	INPUT=$(CHECK_ODB) $(PYROAD) scripts/check_floorplan.py 2>&1 | tee $(LOGS)/check_floorplan.log

# CI: through global placement, then constraints, macros, supplies and floorplan
flow_checks: cells_bad $(FLOW)/3_2_stitch.odb | $(REPORTS)
	INPUT=$(FLOW)/3_2_stitch.odb $(OPENROAD) flow/ci_checks.tcl 2>&1 | tee $(LOGS)/ci_checks.log
	$(MAKE) --no-print-directory check_floorplan CHECK_ODB=$(FLOW)/3_2_stitch.odb KEEPOUT_SHARE=0.5

# Routed database: approved cells, hold buffer area in percent of the
# standard-cell area, and utilization over the L in percent with the taps in
export HOLD_AREA_LIMIT   := 8
export UTILIZATION_LIMIT := 70
AUDIT_ODB ?= $(FINAL).odb
AUDIT_BAD := build/audit_bad

audit: $(AUDIT_ODB) $(CELLS)/approved.txt | $(LOGS)
	INPUT=$(AUDIT_ODB) APPROVED_LIST=$(CELLS)/approved.txt $(PYROAD) scripts/audit_layout.py 2>&1 | tee $(LOGS)/audit.log

# Each run in tests/cases/audit_bad/runs.txt changes one setting of the
# audit and must fail the check that it names
audit_bad: $(AUDIT_ODB) $(CELLS)/approved.txt
	mkdir -p $(AUDIT_BAD)
	grep -v '^#' tests/cases/audit_bad/removed_cells.txt | grep -vxF -f - $(CELLS)/approved.txt > $(AUDIT_BAD)/approved.txt
	@grep -v '^#' tests/cases/audit_bad/runs.txt | { status=0; run=0; while read -r check change; do \
	  [[ -n $$check ]] || continue; \
	  run=$$((run + 1)); \
	  log=$(AUDIT_BAD)/run_$$run.log; \
	  if [[ $$check == ERROR ]]; then expected="^audit_layout: ERROR"; else expected="^audit_layout: FAIL $$check "; fi; \
	  if env INPUT=$(AUDIT_ODB) APPROVED_LIST=$(CELLS)/approved.txt $$change $(PYROAD) scripts/audit_layout.py > $$log 2>&1; then \
	    echo "audit_bad: FAIL, $$change passed"; status=1; \
	  elif grep -q "$$expected" $$log; then \
	    echo "audit_bad: PASS, $$change fails $$check"; grep -m1 "$$expected" $$log; \
	  else \
	    echo "audit_bad: FAIL, $$change did not fail $$check (see $$log)"; status=1; \
	  fi; \
	done; exit $$status; }

# Design review figures on the routed database, with the parasitics that
# the whole sign-off run extracted, one corner per session
review_figures: $(FLOW)/6_final.odb $(SRAM_VIEW_FILES) | $(LOGS)
	for corner in ss_100C_1v60 ff_n40C_1v95; do \
	  CORNER=$$corner LIB_TYPICAL=$(KIT_TYPICAL) SRAM_LIB=$(VIEWS)/$(SRAM)_$$corner.lib INPUT=$(FLOW)/6_final.odb SPEF_DIR=build/signoff/full/parasitics \
	    $(OPENROAD) scripts/review_figures.tcl 2>&1 | grep "^review:\|rror"; \
	done | tee $(LOGS)/review_figures.log

# SRAM read data hold at the capture registers against the macro model's
# output hold, one corner per session, with the parasitics that the whole
# sign-off run extracted
export SRAM_OUTPUT_HOLD := 1.0
export SRAM_HOLD_MARGIN := 0.15
export SRAM_COUNT       := 7
export SRAM_READ_PINS   := dout1*
SIGNOFF_SPEF ?= $(SIGNOFF_OUT)/parasitics
HOLD_ODB     ?= $(FINAL).odb

sram_capture_hold: $(HOLD_ODB) $(SRAM_VIEW_FILES) | $(LOGS)
	@status=0; \
	for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do \
	  CORNER=$$corner LIB_TYPICAL=$(KIT_TYPICAL) SRAM_LIB=$(VIEWS)/$(SRAM)_$$corner.lib INPUT=$(HOLD_ODB) SPEF_DIR=$(SIGNOFF_SPEF) \
	    $(OPENROAD) scripts/sram_capture_hold.tcl > $(LOGS)/sram_capture_hold_$$corner.log 2>&1 || status=1; \
	  grep "^sram_capture_hold:" $(LOGS)/sram_capture_hold_$$corner.log || status=1; \
	done; \
	exit $$status

# Each run in tests/cases/sram_hold_bad/runs.txt changes one setting at the
# slow corner and must end in the verdict that it names
sram_capture_hold_bad: $(HOLD_ODB) $(SRAM_VIEW_FILES) | $(LOGS)
	@grep -v '^#' tests/cases/sram_hold_bad/runs.txt | { status=0; while read -r verdict change; do \
	  [[ -n $$verdict ]] || continue; \
	  if env CORNER=ss_100C_1v60 LIB_TYPICAL=$(KIT_TYPICAL) SRAM_LIB=$(VIEWS)/$(SRAM)_ss_100C_1v60.lib INPUT=$(HOLD_ODB) SPEF_DIR=$(SIGNOFF_SPEF) $$change \
	      $(OPENROAD) scripts/sram_capture_hold.tcl > $(LOGS)/sram_hold_bad.log 2>&1; then \
	    echo "sram_capture_hold_bad: FAIL, $$change passed"; status=1; \
	  elif grep -q "^sram_capture_hold: $$verdict" $(LOGS)/sram_hold_bad.log; then \
	    echo "sram_capture_hold_bad: PASS, $$change gives $$verdict"; \
	  else \
	    echo "sram_capture_hold_bad: FAIL, $$change did not give $$verdict"; status=1; \
	  fi; \
	done; exit $$status; }

# SRAM read setup and hold per macro and the macros' high pulse, with the
# falling edge at each end of its window, one corner per session, with the
# sign-off run's parasitics
# How the bench's runs use the SRAM macros' two ports: reads on port 1 by
# what port 0 does on the same edge (a report, not a pass or fail check)
sram_ports: | $(LOGS)
	@status=0; tb/sram_ports.sh > $(LOGS)/sram_ports.log 2>&1 || status=1; \
	  grep "^sram_ports:" $(LOGS)/sram_ports.log; exit $$status

sram_read_report: $(HOLD_ODB) $(SRAM_VIEW_FILES) | $(LOGS)
	for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do \
	  CORNER=$$corner LIBERTY=$(KIT)/lib/sky130_fd_sc_hd__$$corner.lib SRAM_LIB=$(VIEWS)/$(SRAM)_$$corner.lib \
	    INPUT=$(HOLD_ODB) SPEF_DIR=$(SIGNOFF_SPEF) SDC=$(SDC) \
	    $(OPENROAD) scripts/sram_read_report.tcl 2>&1 | grep "^sram_read_report:"; \
	done | tee $(LOGS)/sram_read_report.log
	@! grep -q "ERROR" $(LOGS)/sram_read_report.log

# SRAM read data nets at ss with the sign-off run's parasitics: load, route,
# diodes and slew per net, and each register's move since global placement
sram_read_nets: $(HOLD_ODB) $(SRAM_VIEW_FILES) | $(LOGS)
	CORNER=ss_100C_1v60 LIBERTY=$(KIT_SLOW) SRAM_LIB=$(VIEWS)/$(SRAM)_ss_100C_1v60.lib \
	  INPUT=$(HOLD_ODB) PLACED_ODB=$(FLOW)/3_1_global.odb SPEF_DIR=$(SIGNOFF_SPEF) SDC=$(SDC) \
	  $(OPENROAD) scripts/sram_read_nets.tcl 2>&1 | grep "^sram_read_nets:" | tee $(LOGS)/sram_read_nets.log
	@! grep -q "ERROR" $(LOGS)/sram_read_nets.log
	@grep -q "antenna diodes" $(LOGS)/sram_read_nets.log

# Insertion delay and skew per clock, mode and corner on the routed
# database, one corner per session, with the sign-off run's parasitics,
# and the same per gated subtree, macro capture and port register group
clock_report: $(HOLD_ODB) $(SRAM_VIEW_FILES) | $(LOGS) $(REPORTS)
	rm -f $(REPORTS)/clock_report*.txt $(REPORTS)/clock_groups*.txt
	for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do \
	  for mode in func shift; do \
	    CORNER=$$corner MODE=$$mode LIB_TYPICAL=$(KIT_TYPICAL) SRAM_LIB=$(VIEWS)/$(SRAM)_$$corner.lib INPUT=$(HOLD_ODB) SPEF_DIR=$(SIGNOFF_SPEF) \
	      $(OPENROAD) scripts/clock_report.tcl 2>&1 | grep "^clock_report:"; \
	  done; \
	done | tee $(LOGS)/clock_report.log
	awk 'NR == 1 || FNR > 1' $(REPORTS)/clock_report_*.txt > $(REPORTS)/clock_report.txt
	awk 'FNR == 1 && NR > 1 {print ""} {print}' $(REPORTS)/clock_groups_*.txt > $(REPORTS)/clock_groups.txt

# Every pin over the SDC's slew limit, at each corner and mode, with the
# sign-off run's parasitics: any pin off the SRAM read data nets (a dout1
# pin, or the D pin of the register that it drives) fails
slew_pins: $(HOLD_ODB) $(SRAM_VIEW_FILES) | $(LOGS) $(REPORTS)
	@rm -f $(REPORTS)/slew_pins_*.txt $(REPORTS)/slew_pins_*.rpt
	@status=0; \
	for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do \
	  for mode in func shift; do \
	    CORNER=$$corner MODE=$$mode LIB_TYPICAL=$(KIT_TYPICAL) SRAM_LIB=$(VIEWS)/$(SRAM)_$$corner.lib INPUT=$(HOLD_ODB) \
	      SPEF_DIR=$(SIGNOFF_SPEF) $(OPENROAD) scripts/slew_pins.tcl > $(LOGS)/slew_pins_$${mode}_$$corner.log 2>&1 || status=1; \
	    grep "^slew_pins:" $(LOGS)/slew_pins_$${mode}_$$corner.log || status=1; \
	  done; \
	done; \
	exit $$status

# A load on an output port and on a clock net must each fail the check
slew_pins_bad: $(HOLD_ODB) $(SRAM_VIEW_FILES) | $(LOGS) $(REPORTS)
	@mkdir -p $(REPORTS)/slew_bad
	@if CORNER=ss_100C_1v60 MODE=func SRAM_LIB=$(VIEWS)/$(SRAM)_ss_100C_1v60.lib INPUT=$(HOLD_ODB) SPEF_DIR=$(SIGNOFF_SPEF) \
	    EXTRA_SDC=tests/cases/slew_bad/loads.sdc REPORTS=$(REPORTS)/slew_bad $(OPENROAD) scripts/slew_pins.tcl \
	    > $(LOGS)/slew_pins_bad.log 2>&1; then \
	  echo "slew_pins_bad: FAIL, the loads of tests/cases/slew_bad/loads.sdc passed"; exit 1; \
	elif grep -q "^slew_pins: FAIL" $(LOGS)/slew_pins_bad.log; then \
	  grep "^slew_pins:" $(LOGS)/slew_pins_bad.log; echo "slew_pins_bad: PASS, the loads fail the check"; \
	else \
	  cat $(LOGS)/slew_pins_bad.log; echo "slew_pins_bad: FAIL, the check did not run to a verdict"; exit 1; \
	fi

# Antenna ratios of the routed database by the layer order of manufacture
# (scripts/antenna_layers.py), which take a driver or diode into an island
# only from the metal that joins it
antenna_layers: $(FINAL).odb $(SRAM_LEF) | $(LOGS) $(REPORTS)
	INPUT=$(FINAL).odb REPORT=$(REPORTS)/antenna_layers.rpt $(PYROAD) scripts/antenna_layers.py 2>&1 \
	  | grep -v "^\[WARNING ORD-0039\]" | tee $(LOGS)/antenna_layers.log

# The gate of net bad of tests/cases/antenna_bad hangs on 300 um of met3
# that its driver joins only through met4: the check must fail that island
# alone, and pass net ok, whose driver joins its met3 first
antenna_layers_bad:
	@mkdir -p build/antenna_bad
	@if INPUT=tests/cases/antenna_bad/antenna_bad.def LEF_FILES="$(TECH_LEF) $(CELL_LEF)" \
	    REPORT=build/antenna_bad/antenna_layers.rpt $(PYROAD) scripts/antenna_layers.py > build/antenna_bad/check.log 2>&1; then \
	  echo "antenna_layers_bad: FAIL, the check passed net bad"; exit 1; \
	elif [[ $$(grep -c "^VIOLATION" build/antenna_bad/antenna_layers.rpt) == 1 ]] \
	    && grep -q "^VIOLATION bad met3: ratio 2450.7 against 400.0 " build/antenna_bad/antenna_layers.rpt; then \
	  grep "^VIOLATION" build/antenna_bad/antenna_layers.rpt; \
	  echo "antenna_layers_bad: PASS, the check fails net bad on met3 alone"; \
	else \
	  cat build/antenna_bad/check.log; echo "antenna_layers_bad: FAIL, the check did not fail net bad on met3 alone"; exit 1; \
	fi

# IR drop feed points of the sign-off configurations, at the ends of the
# met5 straps, written from the routed database and committed
power_sources: $(FINAL).odb
	INPUT=$(FINAL).odb OUTPUT=signoff/bmx_power_sources.toml $(PYROAD) scripts/power_sources.py

# The committed feed points must be those of the database that is signed off
power_sources_check: $(FINAL).odb | $(REPORTS)
	@INPUT=$(FINAL).odb OUTPUT=$(REPORTS)/power_sources.toml $(PYROAD) scripts/power_sources.py
	@if cmp -s $(REPORTS)/power_sources.toml signoff/bmx_power_sources.toml; then \
	  echo "power_sources_check: PASS, signoff/bmx_power_sources.toml holds the strap ends of $(FINAL).odb"; \
	else \
	  echo "power_sources_check: FAIL, signoff/bmx_power_sources.toml differs from the strap ends of $(FINAL).odb"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# Every chain of the final netlist, flushed in shift mode
SCAN_SHIFT_DIR ?= build/scan_shift

scan_shift: $(FINAL).odb | $(LOGS)
	python3 scripts/scan_shift.py $(FINAL).v $(REPORTS)/scan_chains.txt $(SCAN_SHIFT_DIR) 2>&1 \
	  | tee $(LOGS)/scan_shift.log

# The script must find the missing link of the second chain and pass the first
scan_shift_bad:
	@mkdir -p build/scan_shift_bad
	@if python3 scripts/scan_shift.py tests/cases/scan_bad/netlist.v tests/cases/scan_bad/chains.txt \
	    build/scan_shift_bad > build/scan_shift_bad/result.log 2>&1; then \
	  cat build/scan_shift_bad/result.log; \
	  echo "scan_shift_bad: FAIL, the script passed a chain with a missing link"; exit 1; \
	elif grep -q "^chain 0: .*PASS" build/scan_shift_bad/result.log \
	    && grep -q "^chain 1: .*delay *2, FAIL" build/scan_shift_bad/result.log; then \
	  echo "scan_shift_bad: PASS, the script found the missing link of chain 1"; \
	else \
	  cat build/scan_shift_bad/result.log; \
	  echo "scan_shift_bad: FAIL, the script failed for another reason"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Function and sign-off
# ----------------------------------------------------------------------------

SIGNOFF := signoff run signoff/bmx.toml -j $(THREADS)

model_test:
	python3 -m pytest model -q -p no:cacheprovider

fourstate:
	tests/fourstate/run.sh

function: $(SRAM_VIEW_FILES)
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/function

early: $(FLOW)/3_2_stitch.odb
	$(SIGNOFF) --early $(FLOW)/3_2_stitch.odb --out build/signoff/early

# The function checks and the flow to global placement run side by side,
# and placement skips its timing-driven mode (see flow/global.tcl)
ci:
	$(MAKE) --no-print-directory -j 3 --output-sync=target ci_parts PLACE_TIMING_DRIVEN=0

ci_parts: model_test eco1_model_test fourstate scan_shift_bad antenna_layers_bad function eco1_ci flow_checks early

# The whole sign-off of release 2.2 and of ECO 1, each with the project's
# own checks: the base's sign-off run beside the ECO stage, then the base's
# own checks beside the ECO's sign-off run, then the ECO's own checks. Every
# part runs, and the target fails if any of them fails. Both sign-off runs
# write their figures to runs/signoff.csv (--record), so that the record
# holds the release run's figures, against which a later run is judged.
SIGNOFF_JOBS      := 12
SIGNOFF_SIDE_JOBS := 9
OWN_CHECKS        := audit scan_shift fourstate views_timing sram_capture_hold sram_read_report sram_read_nets clock_report \
                     slew_pins slew_pins_bad power_sources_check antenna_layers antenna_layers_bad

signoff: $(FLOW)/6_final.gds $(CELLS)/approved.txt
	@status=0; \
	$(MAKE) --no-print-directory -k -j 2 --output-sync=target signoff_base eco1_layout || status=1; \
	$(MAKE) --no-print-directory -k -j 2 --output-sync=target own_checks signoff_eco1 || status=1; \
	$(MAKE) --no-print-directory own_checks_eco1 || status=1; \
	echo "signoff: sign-off runs and own checks of release 2.2 and ECO 1, status $$status"; \
	exit $$status

signoff_base:
	signoff run signoff/bmx.toml -j $(SIGNOFF_SIDE_JOBS) --record --out build/signoff/full

own_checks:
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "own_checks: $$check failed"; status=1; }; \
	done; \
	exit $$status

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

# ----------------------------------------------------------------------------
# ECO 1 on the routed database
# ----------------------------------------------------------------------------

ECO1 := build/eco1
include eco/function.mk
include eco/layout.mk
