# ============================================================================
# layout.mk : ECO 1 on release 2.2's routed database
# ============================================================================

ECO1      ?= build/eco1
ECO1_FLOW := $(ECO1)/flow
ECO1_THREADS := 6
# Filler within this many um of each gate of a net that breaks the antenna
# rule comes out, so that the repair finds sites for its diodes
ECO1_DIODE_REACH := 10
# A scan link longer than this (um) gets a buffer beside its driver
ECO1_SCAN_REACH := 60
# Antenna repair on the detailed routes, with no ratio margin
ECO1_ANTENNA_MARGIN := 0

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL, for equivalence
# ----------------------------------------------------------------------------

ECO1_RTL = $(ECO1)/rtl/bmx_pkg.sv $(filter-out $(ECO1)/rtl/bmx_pkg.sv,$(sort $(wildcard $(ECO1)/rtl/*.sv)))

$(ECO1_FLOW):
	mkdir -p $@

$(ECO1_FLOW)/1_synth.hash: FORCE eco1_sources $(CELLS)/approved.txt $(SRAM_LIB) | $(ECO1_FLOW)
	@printf '%s\n' $(ECO1_RTL) > $(ECO1_FLOW)/rtl.f
	@$(STAMP) $@ $(ECO1_FLOW)/rtl.f $(ECO1_RTL) eco/rename_registers.py flow/synth.tcl flow/synth.abc flow/synth_abc.constr \
	  $(CELLS)/approved_ss_100C_1v60.lib $(SRAM_LIB) -- ABC_DELAY=$(ABC_DELAY) SYNTH_DONT_USE="$(SYNTH_DONT_USE)"

# The new registers take the names that the ECO gives its flops, so that
# equivalence pairs them by name. Without that the proof left the HELD flag
# unmatched, and with it every register whose next state reads it.
ECO1_REGISTERS := u_regs.flags[5]_reg:eco1_flags_held_reg u_regs.irq_enable[5]_reg:eco1_irq_enable_held_reg \
                  u_binner.mag_pending_reg:eco1_binner_mag_pending_reg \
                  u_binner.phase_pending_reg:eco1_binner_phase_pending_reg

$(ECO1_FLOW)/1_synth.v: $(ECO1_FLOW)/1_synth.hash
	mkdir -p $(ECO1_FLOW)/logs
	CELL_LIB=$(CELLS)/approved_ss_100C_1v60.lib RTL_LIST=$(ECO1_FLOW)/rtl.f ABC_DELAY=$(ABC_DELAY) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  OUTPUT=$(ECO1_FLOW)/1_synth_rtl_names.v yosys -q -l $(ECO1_FLOW)/logs/1_synth.log -c flow/synth.tcl
	python3 eco/rename_registers.py $(ECO1_FLOW)/1_synth_rtl_names.v $@ $(ECO1_REGISTERS)

# ----------------------------------------------------------------------------
# ECO stage: new cells in filler sites, incremental route, fill
# ----------------------------------------------------------------------------

ECO1_SETTINGS := GRT_ADJUST_MET1=$(GRT_ADJUST_MET1) GRT_ADJUST_MET2=$(GRT_ADJUST_MET2) GRT_ADJUST_MET3=$(GRT_ADJUST_MET3) \
  GRT_ADJUST_MET4=$(GRT_ADJUST_MET4) ECO_CELL_CLEARANCE=$(ECO_CELL_CLEARANCE) ECO_ACCESS_CLEARANCE=$(ECO_ACCESS_CLEARANCE) \
  ECO_MARKER_CLEARANCE=$(ECO_MARKER_CLEARANCE) ECO_CLEANUP_PASSES=$(ECO_CLEANUP_PASSES) ANTENNA_ROUNDS=$(ANTENNA_ROUNDS) \
  TOUCH_ACCESS_CELLS="$(TOUCH_ACCESS_CELLS)" ECO1_DIODE_REACH=$(ECO1_DIODE_REACH) ECO1_SCAN_REACH=$(ECO1_SCAN_REACH) ECO1_ANTENNA_MARGIN=$(ECO1_ANTENNA_MARGIN) FILL_CELLS="$(FILL_CELLS)" RCX_RULES=$(RCX_RULES) THREADS=$(ECO1_THREADS)

# The base's chain file is named from FLOW, since the ECO's own checks run
# with REPORTS set to the ECO's folder
BASE_CHAINS := $(FLOW)/reports/scan_chains.txt

$(ECO1_FLOW)/6_final.hash: FORCE $(FLOW)/6_final.odb $(LATE_INPUTS) | $(ECO1_FLOW)
	@$(STAMP) $@ eco/eco1.py $(MEND_SCRIPTS) $(FLOW)/6_final.odb $(BASE_CHAINS) $(SRAM_LEF) $(LATE_INPUTS) -- $(ECO1_SETTINGS) $(MEND_SETTINGS) $(COMMON_SETTINGS)

$(ECO1_FLOW)/6_final.odb: $(ECO1_FLOW)/6_final.hash
	mkdir -p $(ECO1_FLOW)/logs $(ECO1_FLOW)/reports
	INPUT=$(FLOW)/6_final.odb OUTPUT=$@ SDC=$(FLOW_SDC) CLOCK_TREE_BUILT=1 BASE_CHAINS=$(BASE_CHAINS) \
	  CHAINS=$(ECO1_FLOW)/reports/scan_chains.txt REPORTS=$(ECO1_FLOW)/reports $(ECO1_SETTINGS) \
	  openroad -python -exit -no_splash -threads $(ECO1_THREADS) eco/eco1.py 2>&1 | tee $(ECO1_FLOW)/logs/6_final.log
	@test -f $@

$(ECO1_FLOW)/6_final.gds: $(ECO1_FLOW)/6_final.odb flow/stream.py
	klayout -zz -r flow/stream.py -rd tech=$(LAYOUT_TECH) -rd lefs="$(abspath $(LEF_FILES))" \
	  -rd def=$(abspath $(ECO1_FLOW)/6_final.def) -rd gds="$(CELL_GDS) $(SRAM_GDS)" -rd top=bmx \
	  -rd out=$(abspath $@) 2>&1 | tee $(ECO1_FLOW)/logs/6_final_gds.log
	@test -f $@

eco1_layout: $(ECO1_FLOW)/6_final.gds $(ECO1_FLOW)/1_synth.v

# ----------------------------------------------------------------------------
# Sign-off of ECO 1 and its own checks
# ----------------------------------------------------------------------------

ECO1_OWN_CHECKS := audit scan_shift eco1_fourstate views_timing sram_capture_hold sram_read_report sram_read_nets \
                   clock_report slew_pins power_sources_check antenna_layers eco1_views_compare

.PHONY: eco1_layout signoff_eco1 own_checks_eco1 eco1_views_compare

# No prerequisite, so that a failed ECO stage is not run again here: the
# sign-off run fails on the missing database
signoff_eco1:
	signoff run signoff/bmx_eco1.toml -j $(SIGNOFF_JOBS) --record --out build/signoff/eco1_full

own_checks_eco1:
	$(MAKE) --no-print-directory own_checks OWN_CHECKS="$(ECO1_OWN_CHECKS)" FINAL=$(ECO1_FLOW)/6_final \
	  SIGNOFF_OUT=build/signoff/eco1_full HANDOFF=$(ECO1)/views LOGS=$(ECO1_FLOW)/logs REPORTS=$(ECO1_FLOW)/reports \
	  SCAN_SHIFT_DIR=$(ECO1)/scan_shift

# The abstract and pin order that integration holds stay as release 2.2's,
# apart from the comment lines that name the database they were written from
eco1_views_compare:
	@status=0; \
	for view in bmx.lef bmx.pins; do \
	  if [[ -s build/views/$$view && -s $(HANDOFF)/$$view ]] \
	      && cmp -s <(grep -v '^#' build/views/$$view) <(grep -v '^#' $(HANDOFF)/$$view); then \
	    echo "eco1_views_compare: $$view equal to release 2.2's"; \
	  else \
	    echo "eco1_views_compare: FAIL, $$view differs from release 2.2's or is missing"; status=1; \
	  fi; \
	done; \
	exit $$status
