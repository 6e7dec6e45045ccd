--- a/model/bmx_model.py
+++ b/model/bmx_model.py
@@ -8,7 +8,7 @@
 # Constants
 # ----------------------------------------------------------------------------
 
-ID_VALUE      = 0x424D5801
+ID_VALUE      = 0x424D5802
 RECORD_MAX    = 32768
 TERMS_MAX     = 16
 BINS          = 64
@@ -52,7 +52,9 @@
 LENGTH_ERROR = 0x004
 COEF_OVERRUN = 0x008
 BIN_OVERFLOW = 0x010
+FLAG_HELD    = 0x020
 COEF_VALID   = 0x100
+FLAG_BITS    = 0x03F
 
 # CMD bits
 CMD_SOLVE     = 0x01
@@ -443,6 +445,7 @@
             self.run_solve(record["set"])
         else:
             entry.state = HELD
+            self.flags |= FLAG_HELD
 
     # ---------------------------------------------------------------- solver
 
@@ -484,7 +487,7 @@
 
     @property
     def irq(self):
-        return bool(self.flags & self.irq_enable & 0x1F)
+        return bool(self.flags & self.irq_enable & FLAG_BITS)
 
     def status(self):
         value = self.sets[0].state | (self.sets[1].state << 4)
@@ -501,7 +504,7 @@
         return mask
 
     def flags_value(self):
-        return (self.flags & 0x1F) | (COEF_VALID if self.coef_valid else 0)
+        return (self.flags & FLAG_BITS) | (COEF_VALID if self.coef_valid else 0)
 
     def window_set(self):
         return (self.ctrl >> 4) & 1
@@ -565,11 +568,11 @@
         elif addr == CMD:
             return self.command(data)
         elif addr == FLAGS:
-            self.flags &= ~data & 0x1F
+            self.flags &= ~data & FLAG_BITS
             if data & COEF_VALID:
                 self.coef_valid = False
         elif addr == IRQ_ENABLE:
-            self.irq_enable = data & 0x1F
+            self.irq_enable = data & FLAG_BITS
         elif addr == NTERMS:
             if not 2 <= data & 0x1F <= 16:
                 return True
