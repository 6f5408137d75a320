model_test.patch : the model's self-test for release 1.1

The counters now include POISON_COUNT, and a hand-worked case checks what
it counts, its address, its wrap and its core reset. Applied by make
eco-model-test to a copy of tests/test_fast_model.py beside the patched
model under build/eco/src.

--- a/tests/test_fast_model.py
+++ b/tests/test_fast_model.py
@@ -231,7 +231,7 @@
     assert model.apb_read(state_addr(30)) == (1, False)
     assert model.snapshot(30, 45, [(0, 1, False)] * 9) == "rejected"
     assert model.counters == {"gaps": 0, "duplicates": 0, "accepted": 2,
-                              "rejected": 3, "errors": 0, "fields": 0}
+                              "rejected": 3, "errors": 0, "fields": 0, "poisoned": 0}
 
 
 def test_additive_modes_per_entry():
@@ -349,6 +349,29 @@
     assert model.apb_read(template_hi(5)) == (0x22222222, False)
 
 
+def test_poison_count():
+    """POISON_COUNT (0x0028) counts the fields sent with the poison flag, is
+    read-only, wraps at 32 bits and is cleared by a core reset; 0x002C is
+    the first unmapped counter address."""
+    model = FastDecoder()
+    descriptors = [field(DELTA, S64, 0), field(COPY, U64, 1, last=True)]
+    load(model, 0, descriptors)
+    payload = encode_message(0, descriptors, [5, 7]) + encode_message(0, descriptors, [1, ABSENT])
+    result = model.packet(3, 10, payload)
+    assert result.verdict == "gap"
+    assert values(result) == [(5, True, False), (7, False, False), (6, True, False), (7, False, False)]
+    assert model.apb_read(0x0028) == (2, False)
+    assert model.apb_read(0x002A) == (2, False)
+    assert model.apb_read(0x0024) == (4, False)
+    assert model.apb_read(0x002C) == (0, True)
+    assert model.apb_write(0x0028, 1) is True
+    model.counters["poisoned"] = 0xFFFFFFFF
+    model.packet(3, 11, encode_message(0, descriptors, [1, ABSENT]) * 2)
+    assert model.apb_read(0x0028) == (1, False)
+    model.core_reset()
+    assert model.apb_read(0x0028) == (0, False)
+
+
 
 # -----------------------------------------------------------------------------
 # Protocol model counterexamples
