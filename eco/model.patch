--- a/model/hge_model.py
+++ b/model/hge_model.py
@@ -19,8 +19,8 @@
 REG_MBIST_FAIL0 = 0x014
 REG_MBIST_FAIL1 = 0x018
 REG_LEVEL_CFG = 0x100
-ID_VALUE = 0x48470001
-IDCODE_VALUE = 0x14847001
+ID_VALUE = 0x48470002
+IDCODE_VALUE = 0x24847001
 
 OKAY = 0
 ERROR = 1
@@ -152,8 +152,12 @@
         return None
 
     def read(self, address, size=2):
-        if size != 2 or address & 3:
+        aligned = size == 0 or (size == 1 and not address & 1) or (size == 2 and not address & 3)
+        if not aligned:
             return ERROR, 0
+
+        # Answer a byte or halfword read with the whole word
+        address &= ~3
         if address == REG_ID:
             return OKAY, ID_VALUE
         if address == REG_STATUS:
--- a/model/test_hge_model.py
+++ b/model/test_hge_model.py
@@ -104,7 +104,7 @@
     def test_reset_values(self):
         self.assertEqual(self.registers.read(REG_LEVEL_CFG), (OKAY, 0x0B0100))
         self.assertEqual(self.registers.read(REG_LEVEL_CFG + 4 * 9), (OKAY, 0x0B0009))
-        self.assertEqual(self.registers.read(0x000), (OKAY, 0x48470001))
+        self.assertEqual(self.registers.read(0x000), (OKAY, 0x48470002))
 
     def test_range_checks(self):
         address = REG_LEVEL_CFG + 8
@@ -117,12 +117,24 @@
 
     def test_access_errors(self):
         self.assertEqual(self.registers.read(0x102), (ERROR, 0))
-        self.assertEqual(self.registers.read(0x100, size=1), (ERROR, 0))
+        self.assertEqual(self.registers.read(0x101, size=1), (ERROR, 0))
+        self.assertEqual(self.registers.read(0x100, size=3), (ERROR, 0))
+        self.assertEqual(self.registers.write(0x100, 0x0B0100, size=1), ERROR)
         self.assertEqual(self.registers.write(0x000, 0), ERROR)
         self.assertEqual(self.registers.read(0x200), (ERROR, 0))
         self.registers.core_ready = False
         self.assertEqual(self.registers.read(0x004), (OKAY, 0))
         self.assertEqual(self.registers.read(0x010), (ERROR, 0))
+        self.assertEqual(self.registers.read(0x012, size=1), (ERROR, 0))
+
+    def test_narrow_reads(self):
+        self.registers.mbist_fail = 0x12_3456789A
+        for base, word in ((0x000, 0x48470002), (0x004, 1), (0x014, 0x3456789A), (0x018, 0x12),
+                           (REG_LEVEL_CFG + 4 * 5, 0x0B0005)):
+            for offset in range(4):
+                self.assertEqual(self.registers.read(base + offset, size=0), (OKAY, word))
+            for offset in (0, 2):
+                self.assertEqual(self.registers.read(base + offset, size=1), (OKAY, word))
 
 
 if __name__ == "__main__":
