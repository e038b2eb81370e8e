--- a/tests/gen_vectors.py
+++ b/tests/gen_vectors.py
@@ -3,6 +3,7 @@
 # gen_vectors.py : expected weight sets for the top-level testbench
 # ============================================================================
 
+import copy
 import os
 import random
 import sys
@@ -59,6 +60,10 @@
 # ("start", forget) and ("finish",) split an update at its weight step,
 # ("stall",) and ("release",) hold tap_ready low and let beat 15 go, and
 # ("reset",) is a core reset.
+#
+# ("alternative", forget) follows an update and takes the next entry for the
+# same decision with another forget, from the state before that update, for
+# a run in which the engine may hold either configuration.
 
 def repeat(count, forget=FORGET_DEFAULT):
     return [("update", forget)] * count
@@ -99,6 +104,52 @@
     return steps
 
 
+# Sweeps of the freeze run, one update a point
+FREEZE_SEND_POINTS  = 49
+FREEZE_PHASE_POINTS = 34
+FREEZE_TRANSFER     = 28
+FREEZE_SETS         = 16
+
+
+# FREEZE decides only which loads go out, so the vectors hold every update's
+# weights in the order in which the freeze run sends the decisions. Loads
+# of the run carry the weights of one of these updates, or zero after INIT.
+def freeze_steps():
+    init = ("init", SCALE_DEFAULT)
+    update = ("update", FORGET_DEFAULT)
+
+    # normal operation, FREEZE with SEND, CLEAR and ENABLE, SEND in each
+    # phase of a frozen update, and FREEZE under stalled loads
+    steps = [init] + repeat(4 + 8 + 1 + FREEZE_SEND_POINTS + 6)
+
+    # FREEZE with INIT: in one set, with SEND too, during two frozen updates,
+    # and with FREEZE cleared
+    steps += [init, update, init, update, update, init, update, init, init, update]
+
+    # FREEZE written in each phase of an update both ways, two updates a
+    # point, then APB resets while frozen
+    steps += repeat(4 * FREEZE_PHASE_POINTS + 8)
+
+    # core resets while frozen
+    for count in (1, 1, 2):
+        steps += [("reset",), init] + repeat(count)
+
+    # APB reset in each cycle of a transfer: after INIT, an update on the set
+    # before the transfer, on the written set or on the reset set, then an
+    # update on the reset set after INIT again
+    for _ in range(FREEZE_TRANSFER):
+        steps += [init, ("update", FORGET_CONFIG), ("alternative", FORGET_APB), ("alternative", FORGET_DEFAULT),
+                  init, update]
+
+    # core reset in each cycle of a transfer
+    for _ in range(FREEZE_TRANSFER):
+        steps += [("reset",), init, update]
+
+    # back-to-back updates: own loads, send loads, then no loads
+    steps += repeat(3 * FREEZE_SETS)
+    return steps
+
+
 SCENARIOS = {
     "workload":  [("init", SCALE_DEFAULT)] + repeat(16),
     "stall":     stall_steps(),
@@ -163,6 +214,7 @@
                  + [("pattern", "regular")] + repeat(OUTAGE_AFTER),
     "saturation": [("init", SCALE_EXTREME), ("pattern", "balanced")] + repeat(BALANCED_SETS, FORGET_EXTREME)
                   + [("pattern", "aligned")] + repeat(ALIGNED_SETS, FORGET_EXTREME),
+    "freeze":    freeze_steps(),
 }
 
 # Tests that use the full-scale pattern, whose fourth input is silent, and
@@ -315,7 +367,8 @@
     cut = []
     sigma = None
     index = 0
-    for step in steps:
+    extra = {}
+    for position, step in enumerate(steps):
         kind = step[0]
         if kind == "init":
             sigma = step[1]
@@ -340,6 +393,17 @@
         if kind == "pattern":
             samples = patterns[step[1]]
             continue
+        if kind == "alternative":
+            other = copy.deepcopy(before)
+            other.update(taps, decided, model.gain_from_forget(step[1]))
+            dec_words.append(dec_words[-1])
+            hold_words.append(other.hold_word())
+            cut.append(False)
+            extra[index] = model.weight_beats(other.weights)
+            index += 1
+            continue
+        if position + 1 < len(steps) and steps[position + 1][0] == "alternative":
+            before = copy.deepcopy(engine)
         residue = FIXED_RESIDUE.get((test, index), rng.randrange(PERIOD))
         taps = regressor(samples, residue)
         if test in FULL_SCALE:
@@ -366,8 +430,11 @@
     # Own loads fill the updates in order, a cut update sends nothing
     own = iter(loads.sets(model.Loads.OWN))
     tap_words = []
-    for abandoned in cut:
-        beats = [(0, False)] * 16 if abandoned else next(own)
+    for slot, abandoned in enumerate(cut):
+        if slot in extra:
+            beats = extra[slot]
+        else:
+            beats = [(0, False)] * 16 if abandoned else next(own)
         tap_words.extend(word for word, _ in beats)
     send_words = [word for beats in loads.sets(model.Loads.SEND) for word, _ in beats]
     write_hex("%s_dec.hex" % test, dec_words, 16, "residue [63:48], dec_data [47:0], one line per update")
