--- a/model/fusion_model.py
+++ b/model/fusion_model.py
@@ -41,9 +41,9 @@
 STATUS_OFFSET = 0x004
 MAP_END = REGISTERS["FILTER"][0]
 
-# Read-only ID of release 2.1: part 0x4642, base layers of release 2.0, metal revision 1
+# Read-only ID of release 2.2: part 0x4642, base layers of release 2.0, metal revision 2
 ID_OFFSET = 0x008
-ID_VALUE = 0x46422001
+ID_VALUE = 0x46422002
 
 RowRange = namedtuple("RowRange", "ylo yhi xlo rlo rhi x0")
 Strip = namedtuple("Strip", "index first_owned end_owned first end")
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -392,9 +392,9 @@
 
 
 def test_id_register():
-    identity = 0x46422001
+    identity = 0x46422002
     assert fusion.ID_OFFSET == 0x008 and fusion.ID_VALUE == identity
-    assert (identity >> 16, identity >> 8 & 0xFF, identity & 0xFF) == (0x4642, 0x20, 0x01)
+    assert (identity >> 16, identity >> 8 & 0xFF, identity & 0xFF) == (0x4642, 0x20, 0x02)
     model = fusion.FusionModel(fusion.FrameStore(0, [0] * 4))
     model.write(0x024, 0x12345678)
     live = dict(model.live)
