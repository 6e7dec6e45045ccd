# ============================================================================
# cells.lef : two-cell kit whose Liberty is cut short
# ============================================================================

VERSION 5.7 ;
MACRO sky130_fd_sc_hd__inv_1
  CLASS CORE ;
  SIZE 1.38 BY 2.72 ;
END sky130_fd_sc_hd__inv_1
MACRO sky130_fd_sc_hd__buf_4
  CLASS CORE ;
  SIZE 3.22 BY 2.72 ;
END sky130_fd_sc_hd__buf_4
END LIBRARY
