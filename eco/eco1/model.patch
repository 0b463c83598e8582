diff --git a/model/dtl_model.py b/model/dtl_model.py
index 315c003..3d10e0b 100644
--- a/model/dtl_model.py
+++ b/model/dtl_model.py
@@ -406,6 +406,50 @@ def fetch_stats(memory, config):
     return stats
 
 
+# registers
+
+FETCH_FIELDS = (("outstanding", 0, 6), ("qos_normal", 8, 4), ("qos_urgent", 12, 4), ("qos_lines", 16, 4),
+                ("arcache", 20, 4), ("arprot", 24, 3))
+OUTSTANDING_MAX = 48
+
+
+def pack_fetch(outstanding, qos_normal=0, qos_urgent=0, qos_lines=4, arcache=3, arprot=0):
+    values = dict(outstanding=outstanding, qos_normal=qos_normal, qos_urgent=qos_urgent,
+                  qos_lines=qos_lines, arcache=arcache, arprot=arprot)
+    word = 0
+    for name, low, width in FETCH_FIELDS:
+        if not 0 <= values[name] < 1 << width:
+            raise ValueError(f"FETCH.{name.upper()} of {values[name]} does not fit {width} bits")
+        word |= values[name] << low
+    return word
+
+
+def fetch_fields(word):
+    return {name: (word >> low) & ((1 << width) - 1) for name, low, width in FETCH_FIELDS}
+
+
+def bursts_allowed(outstanding):
+    return min(max(outstanding, 1), OUTSTANDING_MAX)
+
+
+# Values read after core_rst_n, by byte address. STATUS.FLUSHING (bit 2) can
+# still read 1 until the pipe has drained after the reset.
+REGISTER_RESET = {
+    0x000: ("ID", 0x5444_0001),
+    0x004: ("CTRL", 0),
+    0x008: ("STATUS", 0),
+    0x00C: ("IRQ_ENABLE", 0),
+    0x010: ("FRAME_COUNT", 0),
+    0x020: ("SRC_BASE_LO", 0),
+    0x024: ("SRC_BASE_HI", 0),
+    0x028: ("HDR_BASE_LO", 0),
+    0x02C: ("HDR_BASE_HI", 0),
+    0x030: ("SIZE", 0x0001_0001),
+    0x034: ("MODE", 0),
+    0x038: ("FETCH", pack_fetch(OUTSTANDING_MAX)),
+}
+
+
 # line slots and admission
 
 def gray(value):
diff --git a/tests/test_model.py b/tests/test_model.py
index 1a02dbb..945be4c 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -315,6 +315,33 @@ class FetchFigures(ModelCase):
         self.assertAlmostEqual(stats["beats_per_tile"], 3.25)
 
 
+class Registers(ModelCase):
+    def test_fetch_reset(self):
+        name, value = dm.REGISTER_RESET[0x038]
+        self.assertEqual(name, "FETCH")
+        self.assertEqual(value, 0x0034_0030)
+        fields = dm.fetch_fields(value)
+        self.assertEqual(fields["outstanding"], 48)
+        self.assertEqual(fields["outstanding"], dm.OUTSTANDING_MAX)
+        self.assertEqual(dm.bursts_allowed(fields["outstanding"]), 48)
+        self.assertEqual((fields["qos_lines"], fields["arcache"]), (4, 3))
+
+    def test_outstanding_range(self):
+        self.assertEqual(dm.bursts_allowed(0), 1)
+        self.assertEqual(dm.bursts_allowed(32), 32)
+        self.assertEqual(dm.bursts_allowed(63), 48)
+        with self.assertRaises(ValueError):
+            dm.pack_fetch(64)
+
+    def test_reset_table(self):
+        self.assertEqual(sorted(dm.REGISTER_RESET), [4 * i for i in (0, 1, 2, 3, 4, 8, 9, 10, 11, 12, 13, 14)])
+        self.assertEqual(dm.REGISTER_RESET[0x000][1], 0x5444_0001)
+        self.assertEqual(dm.REGISTER_RESET[0x030][1], 0x0001_0001)
+        for address, (name, value) in dm.REGISTER_RESET.items():
+            if name not in ("ID", "SIZE", "FETCH"):
+                self.assertEqual(value, 0, name)
+
+
 class CaseFiles(ModelCase):
     def test_cases_agree_with_source(self):
         for name in gen_cases.CASES:
