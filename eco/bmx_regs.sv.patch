--- a/rtl/bmx_regs.sv
+++ b/rtl/bmx_regs.sv
@@ -75,7 +75,7 @@
   output logic                     irq
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h424D_5801;
+  localparam logic [31:0] BLOCK_ID = 32'h424D_5802;
 
   // Word offsets (byte offset divided by 4)
   localparam logic [9:0] WORD_COEF   = 10'h040;
@@ -105,6 +105,7 @@
   localparam int FLAG_LENGTH_ERROR = 2;
   localparam int FLAG_COEF_OVERRUN = 3;
   localparam int FLAG_BIN_OVERFLOW = 4;
+  localparam int FLAG_HELD         = 5;
 
   // --------------------------------------------------------------------------
   // Registers
@@ -112,9 +113,9 @@
 
   logic              auto_solve;
   logic              window_set;
-  logic [4:0]        flags;
+  logic [5:0]        flags;
   logic              coef_valid;
-  logic [4:0]        irq_enable;
+  logic [5:0]        irq_enable;
   logic [4:0]        nterms;
   logic [27:0]       shift;
   logic [4:0]        pivot;
@@ -263,11 +264,11 @@
           control_writable = 1'b0;
         end
         REG_FLAGS: begin
-          control_value[4:0] = flags;
+          control_value[5:0] = flags;
           control_value[8]   = coef_valid;
         end
         REG_IRQ_ENABLE: begin
-          control_value[4:0] = irq_enable;
+          control_value[5:0] = irq_enable;
         end
         REG_NTERMS: begin
           control_value[4:0] = nterms;
@@ -396,7 +397,7 @@
           auto_solve <= req_wdata[0];
           window_set <= req_wdata[4];
         end
-        REG_IRQ_ENABLE: irq_enable <= req_wdata[4:0];
+        REG_IRQ_ENABLE: irq_enable <= req_wdata[5:0];
         REG_NTERMS:     nterms     <= req_wdata[4:0];
         REG_SHIFT:      shift      <= req_wdata[27:0];
         REG_PIVOT:      pivot      <= req_wdata[4:0];
@@ -685,12 +686,18 @@
   // Flags and interrupt
   // --------------------------------------------------------------------------
 
-  logic [4:0] flag_set;
-  logic [4:0] flag_clear;
+  logic [5:0] flag_set;
+  logic [5:0] flag_clear;
   logic       flags_write;
+  logic [1:0] enter_held;
 
   assign flags_write = write_ok & (reg_index == REG_FLAGS);
-  assign flag_clear  = flags_write ? req_wdata[4:0] : 5'd0;
+  assign flag_clear  = flags_write ? req_wdata[5:0] : 6'd0;
+
+  // The same condition as the FULL to HELD step of the record sets
+  for (genvar s = 0; s < 2; s++) begin : g_held
+    assign enter_held[s] = (set_state[s] == SET_FULL) & ~launch[s] & ~auto_solve;
+  end
 
   always_comb begin
     flag_set                    = '0;
@@ -699,6 +706,7 @@
     flag_set[FLAG_LENGTH_ERROR] = length_error;
     flag_set[FLAG_COEF_OVERRUN] = solve_success & coef_valid;
     flag_set[FLAG_BIN_OVERFLOW] = bin_overflow;
+    flag_set[FLAG_HELD]         = |enter_held;
   end
 
   // A flag that sets in the cycle of its clear stays set
