--- a/model/rlp_model.py
+++ b/model/rlp_model.py
@@ -19,7 +19,8 @@
 WORDS_PER_PAGE = 8
 COUNTER_MASK = 0xFFFF_FFFF
 
-ID_VALUE = 0x524C_5001
+# the low byte is the layout revision
+ID_VALUE = 0x524C_5002
 
 # register map
 ID = 0x00
@@ -252,6 +253,7 @@
         self.counters = Counters()
         self.page = PageCounters()
         self.batch_error = False
+        self.row_error = False
         self.lut_index = 0
         self.lut_wdata = [0, 0, 0, 0]
         self.lut_rdata = [0, 0, 0, 0]
@@ -311,7 +313,9 @@
                 length = min(key[1], payload[1])
                 target = key[2]
                 if isinstance(target, str):
+                    # rows of a code or partition error, never zero here
                     self.counters.add(target, length)
+                    self.row_error = True
                 else:
                     self.pieces += 1
                     self._issue(target, payload[0].value, length)
@@ -381,7 +385,7 @@
         if address == SCRATCH:
             return self.scratch
         if address == STATUS:
-            return 1 | (int(self.batch_error) << 1)
+            return 1 | (int(self.batch_error) << 1) | (int(self.row_error) << 2)
         if address == LUT_INDEX:
             return self.lut_index
         if address in LUT_WDATA:
@@ -404,6 +408,7 @@
             self.counters = Counters()
             self.page.clear()
             self.batch_error = False
+            self.row_error = False
         elif address == LUT_INDEX:
             self.lut_index = data & 0x3FF
         elif address in LUT_WDATA:
