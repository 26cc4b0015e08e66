--- a/model/fusion_model.py
+++ b/model/fusion_model.py
@@ -38,6 +38,12 @@
     "FILTER": (0x048, 0x0000FF1F, 0x00001008),
 }
 REGISTER_BY_OFFSET = {offset: (name, bits, reset) for name, (offset, bits, reset) in REGISTERS.items()}
+STATUS_OFFSET = 0x004
+MAP_END = REGISTERS["FILTER"][0]
+
+# Read-only ID from release 1.4: part 0x4642, base layers of release 1.3, metal revision 1
+ID_OFFSET = 0x008
+ID_VALUE = 0x46421301
 
 RowRange = namedtuple("RowRange", "ylo yhi xlo rlo rhi x0")
 Strip = namedtuple("Strip", "index first_owned end_owned first end")
@@ -51,6 +57,15 @@
     pass
 
 
+def error_response(offset, write, size):
+    """True where the slave answers ERROR: outside the map, a write that is not an aligned word, and
+    every write of ID."""
+    word = offset & 0xFFC
+    if word > MAP_END:
+        return True
+    return write and (size != 2 or offset & 3 != 0 or word == ID_OFFSET)
+
+
 def signed32(value):
     value &= MASK32
     return value - (1 << 32) if value & 0x80000000 else value
@@ -385,9 +400,19 @@
             self.live = {offset: reset for offset, (_, _, reset) in REGISTER_BY_OFFSET.items()}
 
     def write(self, offset, value):
+        """A word write; one of ID, which is read-only, or of an unmapped word changes nothing."""
         if offset in REGISTER_BY_OFFSET:
             self.live[offset] = value & REGISTER_BY_OFFSET[offset][1]
 
+    def read(self, offset):
+        """The whole word that a read of any size at offset returns. The model keeps no STATUS flags."""
+        word = offset & 0xFFC
+        if word == STATUS_OFFSET:
+            raise ModelError("STATUS is not modelled")
+        if word == ID_OFFSET:
+            return ID_VALUE
+        return self.live.get(word, 0)
+
     def commit(self):
         """CTRL.COMMIT and the copy to the core. Returns the frames the core will run."""
         candidate = FrameSet(self.live)
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -391,6 +391,37 @@
     assert fusion.FrameSet(model.live).damp == 16 and fusion.FrameSet(model.live).eps == 255
 
 
+def test_id_register():
+    identity = 0x46421301
+    assert fusion.ID_OFFSET == 0x008 and fusion.ID_VALUE == identity
+    assert (identity >> 16, identity >> 8 & 0xFF, identity & 0xFF) == (0x4642, 0x13, 0x01)
+    model = fusion.FusionModel(fusion.FrameStore(0, [0] * 4))
+    model.write(0x024, 0x12345678)
+    live = dict(model.live)
+    for offset in range(0x008, 0x00C):
+        assert model.read(offset) == identity
+        for value in (0, ~identity & fusion.MASK32, fusion.MASK32):
+            model.write(offset, value)
+            assert all(model.read(byte) == identity for byte in range(0x008, 0x00C))
+    assert model.live == live and fusion.ID_OFFSET not in model.live
+    assert model.read(0x026) == 0x12345678 and model.read(0x000) == 0 and model.read(0x04C) == 0
+    raises(fusion.ModelError, model.read, fusion.STATUS_OFFSET)
+    for kind in ("hresetn", "rst_n", "both"):
+        model.reset(kind)
+        assert model.read(fusion.ID_OFFSET) == identity
+
+
+def test_error_responses():
+    for offset in range(0x008, 0x00C):
+        for size in range(8):
+            assert not fusion.error_response(offset, False, size)
+            assert fusion.error_response(offset, True, size)
+    assert not fusion.error_response(0x048, True, 2) and not fusion.error_response(0x000, True, 2)
+    assert fusion.error_response(0x048, True, 0) and fusion.error_response(0x00E, True, 2)
+    assert fusion.error_response(0x04C, False, 2) and fusion.error_response(0xFFF, False, 0)
+    assert not fusion.error_response(0x04B, False, 0)
+
+
 def test_illegal_size_starts_nothing():
     model = fusion.FusionModel(fusion.FrameStore(0, [0] * 4))
     for offset, value in ((0x010, 1296 | 16 << 16), (0x014, 1 | 1 << 16), (0x00C, 3)):
