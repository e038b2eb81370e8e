--- a/model/xpic_model.py
+++ b/model/xpic_model.py
@@ -429,6 +429,113 @@
 
 
 # ============================================================================
+# Update boundary and tap-loads
+# ============================================================================
+
+def weight_beats(weights):
+    return [(pack_complex(weights[2 * b], 16) | (pack_complex(weights[2 * b + 1], 16) << 32), b == 15)
+            for b in range(16)]
+
+
+class Loads:
+    OWN  = "own"
+    SEND = "send"
+
+    def __init__(self, engine):
+        self.engine = engine
+        self.stream = []
+        self.ready = True
+        self.init_scale = None
+        self.reset()
+
+    # A core reset abandons the load in progress and clears every request.
+    def reset(self):
+        self.running = None
+        self.weight_due = False
+        self.busy = False
+        self.init_pending = True
+        self.send_request = False
+        self.updated = False
+
+    # ------------------------------------------------------------------------
+    # Requests from a configuration set
+    # ------------------------------------------------------------------------
+
+    def command(self, init_scale, init=False, send=False):
+        self.init_scale = init_scale
+        if init:
+            self.init_pending = True
+        if send:
+            self.send_request = True
+        self.arbitrate()
+
+    # Between updates a pending initialization goes first. A send load needs
+    # a completed update since the core reset, so the first set sent after a
+    # reset is always an update's own.
+    def arbitrate(self):
+        if self.running is not None or self.busy:
+            return
+        if self.init_pending and self.init_scale is not None:
+            self.engine.init(self.init_scale)
+            self.init_pending = False
+        if self.send_request and self.updated and not self.init_pending:
+            self.start_load(self.SEND)
+
+    # ------------------------------------------------------------------------
+    # Updates
+    # ------------------------------------------------------------------------
+
+    def start_update(self, step):
+        if self.running is not None or self.init_pending:
+            raise RuntimeError("update started while another runs or an initialization is pending")
+        self.running = step
+
+    def finish_update(self):
+        if self.busy:
+            self.weight_due = True
+        else:
+            self.weight_step()
+
+    def weight_step(self):
+        step = self.running
+        self.running = None
+        self.weight_due = False
+        step()
+        self.updated = True
+        self.start_load(self.OWN)
+
+    # ------------------------------------------------------------------------
+    # Loads
+    # ------------------------------------------------------------------------
+
+    # Every load serves a pending send request, and carries the weights of the
+    # moment it starts.
+    def start_load(self, kind):
+        self.send_request = False
+        self.stream.append((kind, weight_beats(self.engine.weights)))
+        self.busy = True
+        if self.ready:
+            self.last_beat()
+
+    # A weight step that waits for the load goes first, so its own load
+    # serves a send request.
+    def last_beat(self):
+        self.busy = False
+        if self.weight_due:
+            self.weight_step()
+        else:
+            self.arbitrate()
+
+    def set_ready(self, ready):
+        self.ready = ready
+        if ready and self.busy:
+            self.last_beat()
+
+    def sets(self, kind):
+        return [beats for load, beats in self.stream if load == kind]
+
+
+# ============================================================================
 # Transaction-level block
 # ============================================================================
 
@@ -450,6 +557,7 @@
 
     def __init__(self, rot_cells=2, dither=True, hold_enable=True):
         self.engine = Engine(rot_cells, dither, hold_enable)
+        self.loads = Loads(self.engine)
         self.reset()
 
     def reset(self):
@@ -457,31 +565,30 @@
         self.address = DEPTH - 1
         self.written = 0
         self.config = None
-        self.init_pending = True
         self.skipped = DECIM_MAX
         self.drop_full = 0
         self.drop_late = 0
         self.drop_warmup = 0
         self.updates = 0
         self.regressor = None
-        self.tap_sets = []
+        self.loads.reset()
+
+    @property
+    def tap_sets(self):
+        return self.loads.sets(Loads.OWN)
 
     # ------------------------------------------------------------------------
     # Configuration transfer
     # ------------------------------------------------------------------------
 
-    def configure(self, config, init=False, clear=False):
+    def configure(self, config, init=False, clear=False, send=False):
         self.config = config
-        if init:
-            self.init_pending = True
         if clear:
             self.drop_full = 0
             self.drop_late = 0
             self.drop_warmup = 0
             self.updates = 0
-        if self.init_pending:
-            self.engine.init(config.init_scale)
-            self.init_pending = False
+        self.loads.command(config.init_scale, init=init, send=send)
 
     # ------------------------------------------------------------------------
     # Samples
@@ -540,15 +647,29 @@
     # Update and tap-load
     # ------------------------------------------------------------------------
 
-    def run_update(self):
+    # The weight step waits for a busy load, so the weights returned are
+    # those of the update only once its own load has started.
+    def start_update(self):
         u, d = self.regressor
         self.regressor = None
-        weights = self.engine.update(u, d, gain_from_forget(self.config.forget))
-        self.updates = (self.updates + 1) & 0xFFFF
-        beats = [(pack_complex(weights[2 * b], 16) | (pack_complex(weights[2 * b + 1], 16) << 32), b == 15)
-                 for b in range(16)]
-        self.tap_sets.append(beats)
-        return weights
+        gain = gain_from_forget(self.config.forget)
+
+        def step():
+            self.engine.update(u, d, gain)
+            self.updates = (self.updates + 1) & 0xFFFF
+
+        self.loads.start_update(step)
+
+    def finish_update(self):
+        self.loads.finish_update()
+        return self.engine.weights
+
+    def run_update(self):
+        self.start_update()
+        return self.finish_update()
+
+    def set_ready(self, ready):
+        self.loads.set_ready(ready)
 
     def status(self):
         held = int(any(self.engine.hold))
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -26,7 +26,7 @@
 
 # Each name below makes one test take a deliberately wrong input, so the
 # test can be seen to fail.
-FAULTS = ("rsqrt", "form", "tracking", "split", "convergence", "outage", "fade", "block")
+FAULTS = ("rsqrt", "form", "tracking", "split", "convergence", "outage", "fade", "block", "send")
 
 RESULTS = []
 
@@ -508,8 +508,127 @@
           "%d beats" % len(beats))
 
 
+# ============================================================================
+# Tap-loads with SEND
+# ============================================================================
+
+def send_setup():
+    engine = xm.Engine()
+    loads = xm.Loads(engine)
+    loads.command(0x2000)
+    return engine, loads
+
+
+def send_update(engine, loads, n, finish=True):
+    u = [((37 * n + 11 * k) % 1201 - 600, (53 * n + 7 * k) % 1201 - 600) for k in range(xm.TAPS)]
+    d = [(700 if (n + m) % 2 else -700, -700) for m in range(xm.OUTPUTS)]
+    loads.start_update(lambda: engine.update(u, d, xm.gain_from_forget(660)))
+    if finish:
+        loads.finish_update()
+
+
+def stream_kinds(loads, first):
+    return ",".join(kind for kind, _ in loads.stream[first:])
+
+
+def test_send(fault):
+    print("tap-loads with SEND: which sets are sent, with which weights")
+    zero = xm.weight_beats([(0, 0)] * xm.WEIGHTS)
+    engine, loads = send_setup()
+
+    # before any update
+    loads.command(0x2000, send=True)
+    send_update(engine, loads, 0)
+    check("SEND before the first update: its own load serves it", stream_kinds(loads, 0) == "own",
+          stream_kinds(loads, 0))
+
+    # between updates
+    loads.command(0x2000, send=True)
+    own, sent = loads.stream[-2][1], loads.stream[-1][1]
+    check("SEND between updates: one send load, current weights", stream_kinds(loads, 0) == "own,send" and own == sent,
+          stream_kinds(loads, 0))
+
+    # during an update
+    first = len(loads.stream)
+    send_update(engine, loads, 1, finish=False)
+    loads.command(0x2000, send=True)
+    loads.command(0x2000, send=True)
+    loads.finish_update()
+    check("SEND during an update: the own load serves it", stream_kinds(loads, first) == "own",
+          stream_kinds(loads, first))
+
+    # while a load is stalled
+    first = len(loads.stream)
+    loads.set_ready(False)
+    send_update(engine, loads, 2)
+    loads.command(0x2000, send=True)
+    loads.command(0x2000, send=True)
+    loads.command(0x2000, send=True)
+    loads.set_ready(True)
+    check("three SENDs under a stalled load: one send load, same weights",
+          stream_kinds(loads, first) == "own,send" and loads.stream[-1][1] == loads.stream[-2][1],
+          stream_kinds(loads, first))
+
+    # weight step due when beat 15 is taken
+    first = len(loads.stream)
+    loads.set_ready(False)
+    send_update(engine, loads, 3)
+    loads.command(0x2000, send=True)
+    if fault == "send":
+        loads.set_ready(True)
+        loads.set_ready(False)
+    send_update(engine, loads, 4)
+    loads.set_ready(True)
+    check("SEND and a weight step waiting on a stalled load: one own load", stream_kinds(loads, first) == "own,own",
+          stream_kinds(loads, first))
+
+    # INIT and SEND
+    first = len(loads.stream)
+    loads.command(0x3000, init=True, send=True)
+    check("INIT and SEND in one set: the send load carries zero weights",
+          stream_kinds(loads, first) == "send" and loads.stream[-1][1] == zero, stream_kinds(loads, first))
+
+    # INIT under a stalled send load
+    send_update(engine, loads, 5)
+    weights = list(engine.weights)
+    first = len(loads.stream)
+    loads.set_ready(False)
+    loads.command(0x2000, send=True)
+    loads.command(0x2000, init=True)
+    kept = engine.weights == weights
+    loads.set_ready(True)
+    check("INIT waits for a stalled send load", kept and stream_kinds(loads, first) == "send" and
+          loads.stream[-1][1] == xm.weight_beats(weights) and engine.weights == [(0, 0)] * xm.WEIGHTS,
+          "weights kept %s" % kept)
+
+    # core reset
+    send_update(engine, loads, 6)
+    loads.set_ready(False)
+    loads.command(0x2000, send=True)
+    loads.reset()
+    loads.set_ready(True)
+    first = len(loads.stream)
+    loads.command(0x2000, send=True)
+    quiet = len(loads.stream) == first
+    send_update(engine, loads, 7)
+    check("after a core reset no send load before the first update", quiet and stream_kinds(loads, first) == "own",
+          stream_kinds(loads, first))
+
+    # transaction-level block
+    block = xm.Block()
+    block.configure(xm.Config(enable=1))
+    for n in range(xm.WARMUP):
+        block.write_samples([(n % 97, -n % 89), (3, n % 13), (0, 5), (-n % 31, 1)])
+    block.decide(block.address, [(700, 700), (-700, 700)])
+    block.run_update()
+    block.configure(xm.Config(enable=0), send=True)
+    sent = block.loads.sets(xm.Loads.SEND)
+    check("SEND with ENABLE low: a send load after an update", len(sent) == 1 and sent[0] == block.tap_sets[-1] and
+          block.status() >> 16 == 1, "%d send loads" % len(sent))
+
+
 TESTS = (("rsqrt", test_rsqrt), ("form", test_form), ("tracking", test_tracking), ("split", test_split),
-         ("block", test_block), ("convergence", test_convergence), ("outage", test_outage), ("fade", test_fade))
+         ("block", test_block), ("send", test_send), ("convergence", test_convergence), ("outage", test_outage), ("fade", test_fade))
 
 
 def main():
