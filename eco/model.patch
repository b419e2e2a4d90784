diff -ruN a/model/dnr_model.py b/model/dnr_model.py
--- a/model/dnr_model.py
+++ b/model/dnr_model.py
@@ -81,6 +81,10 @@
 EOL_MISSING = 1 << 3
 SOF_MID = 1 << 4
 FRAMING_BITS = EOL_EARLY | EOL_MISSING | SOF_MID
+ACCESS_ERROR = 1 << 5
+
+# ID bits 7:4, 0 in releases 1.0 to 1.2
+METAL_REVISION = 1
 
 RANGE_RESET = tuple(63 - 4 * i for i in range(16))
 SPATIAL_RESET = {
@@ -177,11 +181,19 @@
     return Settings(spatial=SPATIAL_RESET[taps])
 
 
+def register_mapped(address, taps):
+    """True for an address in the register map, CONTROL and STATUS included."""
+    return (ID <= address <= STATUS or WIDTH <= address <= SCALE
+            or RANGE_BASE <= address < SPATIAL_BASE + taps
+            or UNWRAP_BASE <= address < UNWRAP_BASE + 32)
+
+
 class RegisterFile:
     """Shadow registers and STATUS on the ring side, and the core's working settings.
 
     The commit handshake is taken at once here, so pending never reads 1 and
-    commit_error is never set by the model.
+    commit_error is never set by the model. read() and write() are ring
+    accesses: an address outside the map, or a write to ID, sets access_error.
     """
 
     def __init__(self, taps=9):
@@ -196,12 +208,17 @@
         self.shadow = {address: reset for address, (_, reset) in self.fields.items()}
         self.commit_error = False
         self.framing = 0
+        self.access_error = False
 
     def reset_core(self):
         self.working = reset_settings(self.taps)
 
     def write(self, address, data, events=0):
         data &= 0xFFFF
+        if address == ID or not register_mapped(address, self.taps):
+            self.access_error = True
+        elif address == STATUS and data & ACCESS_ERROR:
+            self.access_error = False
         if address in self.fields:
             self.shadow[address] = data & self.fields[address][0]
         elif address == CONTROL and data & 1:
@@ -216,10 +233,12 @@
         self.framing |= events & FRAMING_BITS
 
     def read(self, address):
+        if not register_mapped(address, self.taps):
+            self.access_error = True
         if address == ID:
-            return 0xD500 + self.taps
+            return 0xD500 | METAL_REVISION << 4 | self.taps
         if address == STATUS:
-            return int(self.commit_error) << 1 | self.framing
+            return int(self.access_error) << 5 | int(self.commit_error) << 1 | self.framing
         return self.shadow.get(address, 0)
 
     def settings(self):
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -11,7 +11,7 @@
 from pathlib import Path
 
 from dnr_model import (
-    BORDERS, CONTROL, EOL_EARLY, EOL_MISSING, FRAMING_BITS, HEIGHT, SOF_MID, SPATIAL_BASE, STATUS,
+    ACCESS_ERROR, BORDERS, CONTROL, EOL_EARLY, EOL_MISSING, FRAMING_BITS, HEIGHT, SOF_MID, SPATIAL_BASE, STATUS,
     TAP_OFFSETS, UNWRAP_BASE, WIDTH,
     IncompleteStripe, Pixel, RegisterFile, Settings, cordic_phase, distance_scale, filter_stripe,
     framing_status, generated_stripe, pixel_distance, plan_stripes, reset_settings, result_crc,
@@ -22,6 +22,10 @@
 REPOSITORY = Path(__file__).resolve().parent.parent
 SIZE_LIMIT = 6 * 1000 * 1000
 
+# The vectors carry STATUS bits 4 to 0. The testbench keeps its own mirror of
+# access_error, so the files stay those of release 1.2.
+STATUS_RECORD_MASK = 0xFFFF & ~ACCESS_ERROR
+
 
 # CASE FILE
 
@@ -88,7 +92,7 @@
                 records.append(f"pause {pixels} {left}")
                 point = pixels
             if kind == "read":
-                records.append(f"status {next(reads):04x}")
+                records.append(f"status {next(reads) & STATUS_RECORD_MASK:04x}")
             elif kind == "clear":
                 records.append(f"clear {value:04x}")
             elif kind == "core_reset":
@@ -97,7 +101,7 @@
         if self.status_checks and self.registers.framing:
             records.append(f"clear {FRAMING_BITS:04x}")
             self.registers.write(STATUS, FRAMING_BITS)
-            records.append(f"status {self.registers.read(STATUS):04x}")
+            records.append(f"status {self.registers.read(STATUS) & STATUS_RECORD_MASK:04x}")
 
         self.write_block(offered, run.results, records)
         return run.results
@@ -141,7 +145,7 @@
             if result.y in sample_rows:
                 self.lines.append(f"sample {ordinal} {result.word():012x} {result.tuser} {result.tlast} {result.index}")
         self.lines.append(f"pause {width * height} {len(results)}")
-        self.lines.append(f"status {self.registers.read(STATUS):04x}")
+        self.lines.append(f"status {self.registers.read(STATUS) & STATUS_RECORD_MASK:04x}")
         self.lines.append("end")
         self.blocks += 1
         self.pixels += width * height
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -4,12 +4,12 @@
 import pytest
 
 from dnr_model import (
-    BORDERS, COMMIT_ERROR, EOL_EARLY, EOL_MISSING, HEIGHT, ID, RANGE_BASE, SCALE, SOF_MID, SPATIAL_BASE,
+    ACCESS_ERROR, BORDERS, COMMIT_ERROR, CONTROL, EOL_EARLY, EOL_MISSING, HEIGHT, ID, RANGE_BASE, SCALE, SOF_MID, SPATIAL_BASE,
     STATUS, THRESHOLD, UNWRAP_BASE, WIDTH, WRAP,
     IncompleteStripe, Pixel, RegisterFile, Settings, StripePlan, check_coverage, cordic_phase,
     filter_stripe, framing_status, generated_stripe, pack_result, plan_stripes, result_crc, rounded_mean,
-    run_block, run_frame, run_stream, tap_weight, unpack_result, unwrap_distance, unwrap_table,
-    weighted_mean, xorshift,
+    register_mapped, run_block, run_frame, run_stream, tap_weight, unpack_result, unwrap_distance,
+    unwrap_table, weighted_mean, xorshift,
 )
 
 
@@ -502,7 +502,7 @@
 
 def test_taps5_registers():
     registers = RegisterFile(taps=5)
-    assert registers.read(ID) == 0xD505
+    assert registers.read(ID) == 0xD515
     assert [registers.read(SPATIAL_BASE + t) for t in range(5)] == [32, 32, 63, 32, 32]
     registers.write(SPATIAL_BASE + 5, 9)
     assert registers.read(SPATIAL_BASE + 5) == 0
@@ -514,12 +514,14 @@
 
 def test_register_reset_values_and_masks():
     registers = RegisterFile()
-    assert registers.read(ID) == 0xD509
+    assert registers.read(ID) == 0xD519
     assert [registers.read(address) for address in (WIDTH, HEIGHT, BORDERS, THRESHOLD, WRAP, SCALE)] == [
         511, 959, 3, 0, 0x11, 0xFFFF]
     assert [registers.read(RANGE_BASE + i) for i in (0, 1, 15)] == [63, 59, 3]
     assert registers.read(UNWRAP_BASE + 31) == 0
+    assert registers.read(STATUS) == 0
     assert registers.read(0x03) == 0
+    registers.write(STATUS, ACCESS_ERROR)
 
     registers.write(WIDTH, 0xFFFF)
     registers.write(HEIGHT, 0xFC02)
@@ -527,8 +529,62 @@
     registers.write(0x03, 0xFFFF)
     assert registers.read(WIDTH) == 0x1FF
     assert registers.read(HEIGHT) == 0x002
-    assert registers.read(ID) == 0xD509
+    assert registers.read(ID) == 0xD509 | 1 << 4
     assert registers.read(0x03) == 0
+    assert registers.read(STATUS) == ACCESS_ERROR
+
+
+# ACCESS ERROR
+
+OUTSIDE_MAP = {
+    5: [0x03, *range(0x0B, 0x10), *range(0x25, 0x40), *range(0x60, 0x100)],
+    9: [0x03, *range(0x0B, 0x10), *range(0x29, 0x40), *range(0x60, 0x100)],
+}
+
+
+@pytest.mark.parametrize("taps", [5, 9])
+def test_register_map_ranges(taps):
+    assert [a for a in range(256) if not register_mapped(a, taps)] == OUTSIDE_MAP[taps]
+
+
+@pytest.mark.parametrize("taps", [5, 9])
+def test_access_error_by_address(taps):
+    for address in range(256):
+        for write in (False, True):
+            registers = RegisterFile(taps)
+            if write:
+                registers.write(address, 0)
+            else:
+                registers.read(address)
+            expected = address == ID and write or address in OUTSIDE_MAP[taps]
+            assert registers.read(STATUS) == (ACCESS_ERROR if expected else 0), (hex(address), write)
+
+
+def test_access_error_leaves_the_access_alone():
+    registers = RegisterFile(taps=5)
+    assert registers.read(SPATIAL_BASE + 5) == 0
+    registers.write(SPATIAL_BASE + 5, 0x3F)
+    registers.write(0xFF, 0xFFFF)
+    registers.write(ID, 0)
+    assert registers.read(ID) == 0xD515
+    assert registers.shadow == RegisterFile(taps=5).shadow
+
+
+def test_access_error_clear_and_resets():
+    registers = RegisterFile(taps=5)
+    registers.read(0x60)
+    registers.write(STATUS, 0xFFFF & ~ACCESS_ERROR)
+    registers.write(WIDTH, 0x1FF)
+    registers.write(CONTROL, ACCESS_ERROR)
+    assert registers.read(STATUS) == ACCESS_ERROR
+    registers.raise_events(SOF_MID)
+    registers.write(STATUS, ACCESS_ERROR)
+    assert registers.read(STATUS) == SOF_MID
+
+    registers.write(ID, 0xD515)
+    registers.reset_core()
+    assert registers.read(STATUS) == ACCESS_ERROR | SOF_MID
+    registers.reset_ring()
     assert registers.read(STATUS) == 0
 
 
