# ============================================================================
# antenna_bad.def : two routed nets for the bad-input test of antenna_layers
# ============================================================================
#
# Net bad: the driver reaches met4 by a via stack, runs 189 um on met4, and
# the gate hangs on 300 um of met3 below it. When met3 is etched the gate's
# island holds that met3 and no driver: side-area ratio about 2,450 against
# 400. With the driver counted at met3 the limit would be about 2,740 and the
# net would pass. The check must fail this net, on met3 alone.
# Net ok: the same wires in the other order, the driver's 300 um on met3 and
# the gate's 189 um on met4, which the driver joins before met4 is etched;
# every island passes.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN antenna_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 50000 ) ;
COMPONENTS 4 ;
- drv_bad sky130_fd_sc_hd__buf_1 + PLACED ( 10000 10000 ) N ;
- load_bad sky130_fd_sc_hd__buf_1 + PLACED ( 500000 10000 ) N ;
- drv_ok sky130_fd_sc_hd__buf_1 + PLACED ( 10000 30000 ) N ;
- load_ok sky130_fd_sc_hd__buf_1 + PLACED ( 500000 30000 ) N ;
END COMPONENTS
NETS 2 ;
- bad ( drv_bad X ) ( load_bad A )
  + ROUTED li1 ( 11205 11170 ) L1M1_PR
  NEW met1 ( 11205 11170 ) M1M2_PR
  NEW met2 ( 11205 11170 ) M2M3_PR
  NEW met3 ( 11205 11170 ) M3M4_PR
  NEW met4 ( 11205 11170 ) ( 200000 * ) M3M4_PR
  NEW met3 ( 200000 11170 ) ( 500275 * ) M2M3_PR
  NEW met2 ( 500275 11170 ) M1M2_PR
  NEW met1 ( 500275 11170 ) L1M1_PR ;
- ok ( drv_ok X ) ( load_ok A )
  + ROUTED li1 ( 11205 31170 ) L1M1_PR
  NEW met1 ( 11205 31170 ) M1M2_PR
  NEW met2 ( 11205 31170 ) M2M3_PR
  NEW met3 ( 11205 31170 ) ( 311205 * ) M3M4_PR
  NEW met4 ( 311205 31170 ) ( 500275 * ) M3M4_PR
  NEW met3 ( 500275 31170 ) M2M3_PR
  NEW met2 ( 500275 31170 ) M1M2_PR
  NEW met1 ( 500275 31170 ) L1M1_PR ;
END NETS
END DESIGN
