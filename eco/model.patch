model.patch : POISON_COUNT in the reference model and the vector generator

The model counts the fields that leave with the poison flag set (0x0028).
The generator reads POISON_COUNT with the other counters, moves the
unmapped-counter probe of the latency run to 0x002C, and adds its cases to
two of the twelve runs: beats with every pattern of poisoned slots, an empty
slot after poisoned fields and gaps that poison a channel on every lane
(backpressure), and a core reset in mid-traffic with POISON_COUNT read in
the first access after it (core_reset).

--- a/ref/fast_model.py
+++ b/ref/fast_model.py
@@ -31,6 +31,7 @@
 SNAP_REJECTED = 0x001C
 ERROR_COUNT = 0x0020
 FIELD_COUNT = 0x0024
+POISON_COUNT = 0x0028
 TEMPLATE_BASE = 0x1000
 CHANNEL_BASE = 0x2000
 
@@ -41,6 +42,7 @@
     SNAP_REJECTED: "rejected",
     ERROR_COUNT: "errors",
     FIELD_COUNT: "fields",
+    POISON_COUNT: "poisoned",
 }
 
 
@@ -497,6 +499,10 @@
             self.errored[channel] = True
             self.counters["errors"] += 1
         self.counters["fields"] += len(fields)
+        # POISON_COUNT: fields that leave with the poison flag set. The block
+        # counts them as their egress beats are taken, and the scenarios read
+        # the counters only once every field so far has left.
+        self.counters["poisoned"] += sum(1 for out in fields if out.poison)
         return fields, error
 
     def decode_payload(self, channel, payload, ended, out):
--- a/ref/make_vectors.py
+++ b/ref/make_vectors.py
@@ -13,7 +13,7 @@
 
 from fast_model import (ABSENT, COPY, DEFAULT, DELTA, DUP_COUNT, ERROR_COUNT,
                         FIELD_COUNT, GAP_COUNT, ID_ADDR, INCREMENT, MASK32, MASK64,
-                        NONE, PRESENCE_OPERATORS, S32, S64, SNAP_ACCEPTED,
+                        NONE, POISON_COUNT, PRESENCE_OPERATORS, S32, S64, SNAP_ACCEPTED,
                         SNAP_REJECTED, U32, U64, Descriptor, FastDecoder,
                         awaited_addr, encode_message, encode_signed,
                         encode_unsigned, expected_addr, state_addr, template_hi,
@@ -312,7 +312,7 @@
 
     def read_counters(self):
         for addr in (GAP_COUNT, DUP_COUNT, SNAP_ACCEPTED, SNAP_REJECTED, ERROR_COUNT,
-                     FIELD_COUNT):
+                     FIELD_COUNT, POISON_COUNT):
             self.read(addr)
 
     def read_row(self, channel):
@@ -617,10 +617,11 @@
     # Register map
     run.read(ID_ADDR)
     run.read(0x0003)
-    for addr in (0x0004, 0x0008, 0x000C, 0x0028, 0x0FFC, 0x1400, 0x1FFC, 0x200C, 0x2800,
+    run.read(POISON_COUNT + 2)
+    for addr in (0x0004, 0x0008, 0x000C, 0x002C, 0x0FFC, 0x1400, 0x1FFC, 0x200C, 0x2800,
                  0x3000, 0xFFFC):
         run.read(addr)
-    for addr in (ID_ADDR, GAP_COUNT, FIELD_COUNT, state_addr(3), 0x0004, 0x2800):
+    for addr in (ID_ADDR, GAP_COUNT, FIELD_COUNT, POISON_COUNT, state_addr(3), 0x0004, 0x2800):
         run.write(addr, 0x5A5A5A5A)
     run.read(ID_ADDR)
     run.read_counters()
@@ -784,9 +785,51 @@
     run.read_counters()
     for channel in (0, 6, 12, 13, 21):
         run.read_row(channel)
+    run.barrier()
+    poison_count_reset(run, rng)
     return run
 
 
+def poison_count_reset(run, rng):
+    """A core reset in mid-traffic clears POISON_COUNT. Channels 0 to 5 send
+    poisoned fields (their entries restarted at the gap of packet 20). Egress
+    is held until every lane has queued its fields and then let go, so that
+    poisoned fields have been counted when the reset comes 20 cycles later
+    with most of the packets still in flight. The first access after the
+    reset reads POISON_COUNT, which must be 0, and no packet follows until
+    it has ended."""
+    asserted, released = run.new_sync(), run.new_sync()
+    read_done = run.new_sync()
+    run.egress(EGRESS_LOW)
+    poisoned = 0
+    with run.in_flight():
+        for channel in range(6):
+            result = run.packet(channel, 21, split_peak(rng, 0, 6), expect_verdict="in order")
+            poisoned += sum(1 for out in result.fields if out.poison)
+    assert poisoned > len(result.fields)
+    run.idle(100)
+    run.egress(EGRESS_HIGH)
+    run.idle(20)
+    run.core_reset(10, asserted, released)
+    assert run.model.counters["poisoned"] == 0
+
+    run.apb_wait(asserted)
+    run.apb_idle(4)
+    run.in_reset = True
+    run.read(POISON_COUNT)
+    run.in_reset = False
+    run.apb_wait(released)
+    run.read(POISON_COUNT, RETRY)
+    run.apb_post(read_done)
+
+    run.ing_wait(read_done)
+    for channel in range(6):
+        run.packet(channel, 30, split_peak(rng, 0, 2), expect_verdict="gap")
+    run.drain()
+    assert run.model.counters["poisoned"] > 0
+    run.read_counters()
+
+
 # -----------------------------------------------------------------------------
 # apb_reset
 # -----------------------------------------------------------------------------
@@ -915,9 +958,65 @@
     run.drain()
     run.egress(EGRESS_HIGH)
     run.read_counters()
+    poison_beats(run, rng)
     return run
 
 
+def poison_beats(run, rng):
+    """POISON_COUNT over beats whose slots are poisoned in every pattern.
+    Channels 30 to 32 (lanes 0 to 2) are seeded absolutely, so their fields
+    leave clean; channels 33 to 35 start with a gap, so their entries are
+    poisoned and their delta and absent increment fields leave poisoned.
+    For each pattern egress is held while every lane queues its fields, and
+    then let go in bursts, so that the beats hold a field of each lane and
+    stalled beats are not counted twice."""
+    clean, poisoned = [30, 31, 32], [33, 34, 35]
+    seq = {channel: 101 for channel in clean}
+    seq.update({channel: 1 for channel in poisoned})
+    run.barrier()
+    for channel in clean:
+        run.snapshot(channel, 100, seed_records(rng), "absolute")
+    run.wait_state(clean[-1])
+    run.barrier()
+
+    def send(channel, poison, messages=4):
+        result = run.packet(channel, seq[channel], delta_messages(rng, 3, THREE, messages))
+        seq[channel] += 1
+        assert result.fields and all(out.poison == poison for out in result.fields)
+
+    # Every slot poisoned, one slot, two slots, and none
+    for mask in (0b111, 0b001, 0b010, 0b100, 0b011, 0b101, 0b110, 0b000):
+        run.egress(EGRESS_LOW)
+        for lane in range(LANES):
+            poison = bool(mask >> lane & 1)
+            send((poisoned if poison else clean)[lane], poison)
+        run.idle(80)
+        run.egress(EGRESS_BURSTS, 2, 3)
+        run.drain()
+        run.egress(EGRESS_HIGH)
+        run.read(POISON_COUNT)
+        run.read(FIELD_COUNT)
+        run.barrier()
+
+    # An empty slot whose held user bits are those of a poisoned field: lane
+    # 0 sends only poisoned fields, then lanes 1 and 2 alone send clean ones
+    send(poisoned[0], True, 6)
+    run.drain()
+    for channel in clean[1:]:
+        send(channel, False, 6)
+    run.drain()
+    run.read(POISON_COUNT)
+    run.barrier()
+
+    # A gap poisons each seeded channel's entries, and its fields leave
+    # poisoned on every lane
+    for channel in clean:
+        seq[channel] += 5
+        send(channel, True)
+    run.drain()
+    run.read_counters()
+
+
 # -----------------------------------------------------------------------------
 # values
 # -----------------------------------------------------------------------------
