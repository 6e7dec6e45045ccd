--- a/rtl/bmx_binner.sv
+++ b/rtl/bmx_binner.sv
@@ -79,6 +79,31 @@
     end
   end
 
+  // Word visibility
+  //
+  // The valid bit of a bin stands for its count word alone once the first
+  // sample's count update has entered. Its magnitude and phase words are
+  // written in place by that sample's next two update entries, and until
+  // each has entered, the macro still holds the word from before the clear,
+  // so an access to it sees a zero. One sample's updates enter at a time and
+  // in_bin holds its bin while they do, since the walk issues the three
+  // updates of the sample before the next sample's bin is taken.
+  logic mag_pending;
+  logic phase_pending;
+  logic word_hidden;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      mag_pending   <= 1'b0;
+      phase_pending <= 1'b0;
+    end else if (in_upd) begin
+      mag_pending   <= in_count && !bin_valid[in_bin];
+      phase_pending <= (in_count && !bin_valid[in_bin]) || mag_pending;
+    end
+  end
+
+  assign word_hidden = in_addr[5:0] == in_bin && ((in_addr[6] && mag_pending) || (in_addr[7] && phase_pending));
+
   // --------------------------------------------------------------------------
   // Macro
   // --------------------------------------------------------------------------
@@ -127,11 +152,11 @@
     end
   end
 
-  // An access sees the valid bits as they stand when it enters, the point at
-  // which it is ordered against the updates.
+  // An access sees the valid bits and the pending words as they stand when
+  // it enters, the point at which it is ordered against the updates.
   always_ff @(posedge clk) begin
     first_q    <= {first_q[1], in_first};
-    visible_q  <= {visible_q[2:1], in_addr < 8'd192 && bin_valid[in_addr[5:0]]};
+    visible_q  <= {visible_q[2:1], in_addr < 8'd192 && bin_valid[in_addr[5:0]] && !word_hidden};
     kind_q[1]  <= in_kind;
     addr_q[1]  <= read_addr;
     value_q[1] <= in_value;
