/* ============================================================================
   cells.lib : Liberty that stops inside its second cell
   ============================================================================ */

library ("cells_bad") {
    time_unit : "1ns" ;
    cell ("sky130_fd_sc_hd__inv_1") {
        area : 3.7536 ;
        pin ("A") { direction : "input" ; }
        pin ("Y") { direction : "output" ; function : "(!A)" ; }
    }
    cell ("sky130_fd_sc_hd__buf_4") {
        area : 8.7584 ;
        pin ("A") { direction : "input" ; }
