# ============================================================================
# bmx_flow.sdc : implementation constraints for both modes
# ============================================================================

# Once the tree is built, clocks are propagated and port budgets count from
# the mean register arrival
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} {
  set ::clock_tree_built 1
}

source constraints/bmx_func.sdc

# ----------------------------------------------------------------------------
# Mode pins left free
# ----------------------------------------------------------------------------

# The flow times scan paths and open clock gates together with the
# functional paths, so that hold repair covers scan shift too
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

# ----------------------------------------------------------------------------
# Scan shift across the two clocks
# ----------------------------------------------------------------------------

# In scan shift the tester drives clk and apb_pclk in phase, so the paths
# between the bridge and the core are synchronous there and need hold. The
# functional constraints declare hold between the clocks meaningless; the
# flow takes those exceptions back, so that its hold repair covers the
# shift-mode paths. Both clocks have their first edge at 0 in either mode,
# so the hold requirement between them is the same zero-offset one as in
# shift.
unset_path_exceptions -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks apb_pclk]

# ----------------------------------------------------------------------------
# Output load
# ----------------------------------------------------------------------------

# The tester's load on s_axis_tready in scan shift is the larger one
set_load 0.050 [get_ports s_axis_tready]
