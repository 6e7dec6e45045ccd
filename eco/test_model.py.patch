--- a/model/test_model.py
+++ b/model/test_model.py
@@ -231,7 +231,7 @@
 
 def test_reset_values_and_errors():
     model = bm.Bmx(solver())
-    assert model.read(bm.ID) == (False, 0x424D5801)
+    assert model.read(bm.ID) == (False, 0x424D5802)
     assert model.read(bm.NTERMS) == (False, 16)
     assert model.read(bm.SHIFT) == (False, 0xBBBBBBB)
     assert model.read(bm.TERM0 + 4 * 13) == (False, 0x311)
@@ -249,7 +249,7 @@
     beats.append((bm.pack_beat(32767, 32767, 0, 0), True))
     beats.append((bm.pack_beat(1000, 0, 0, 0), True))
     model.stream(beats)
-    assert model.flags == bm.LENGTH_ERROR
+    assert model.flags == bm.LENGTH_ERROR | bm.FLAG_HELD
     assert [entry.count for entry in model.sets] == [bm.RECORD_MAX, 1]
     assert [entry.state for entry in model.sets] == [bm.HELD, bm.HELD]
     assert model.binner.valid_word(1) == 0
@@ -274,11 +274,28 @@
     assert model.status() == 0x44
     model.write(bm.CMD, bm.CMD_SOLVE | bm.CMD_SET)
     assert model.status() & 0x1377 == 0x1204
-    assert model.flags_value() == bm.SOLVED | bm.COEF_VALID
+    assert model.flags_value() == bm.SOLVED | bm.FLAG_HELD | bm.COEF_VALID
     model.write(bm.CMD, bm.CMD_RELEASE)
     assert model.status() & 0x77 == 0
 
 
+def test_held_flag_and_irq():
+    model = bm.Bmx(solver())
+    model.write(bm.NTERMS, 2)
+    model.write(bm.CTRL, 1)
+    model.stream(pa_beats(30, 9))
+    assert model.flags == bm.SOLVED
+    model.write(bm.CTRL, 0)
+    model.stream(pa_beats(30, 10))
+    assert model.flags == bm.SOLVED | bm.FLAG_HELD
+    model.write(bm.IRQ_ENABLE, 0xFFFFFFFF)
+    assert model.read(bm.IRQ_ENABLE) == (False, bm.FLAG_BITS)
+    model.write(bm.IRQ_ENABLE, bm.FLAG_HELD)
+    assert model.irq
+    model.write(bm.FLAGS, bm.FLAG_HELD)
+    assert model.flags == bm.SOLVED and not model.irq
+
+
 def test_constant_orders_1_and_6_are_singular():
     model = bm.Bmx(solver())
     model.write(bm.CTRL, 1)
