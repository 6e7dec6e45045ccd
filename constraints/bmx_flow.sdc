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
