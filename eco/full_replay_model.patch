--- a/model/crs_model.py
+++ b/model/crs_model.py
@@ -19,6 +19,8 @@
 ERROR_OVERSIZED = 1 << 2
 ERROR_TOPOLOGY = 1 << 3
 
+CONTROL_FULL_REPLAY = 1 << 0
+
 
 def stride(prim_count):
     if prim_count <= 64:
@@ -227,6 +229,7 @@
     segments: list = field(default_factory=list)
     dropped: int = 0
     last_record: bool = False
+    full_replay: bool = False
 
     @property
     def complete(self):
@@ -249,6 +252,10 @@
     caller decides how far the block has got. Word credits are given back in
     ring order, one Credit per retired draw, which is the sum of what the block
     returns for it across its beats.
+
+    A draw enters the window once its descriptor is in and it is fewer than
+    window draws ahead of the retire head. It takes FULL_REPLAY from CONTROL
+    as it enters and keeps it.
     """
 
     def __init__(self, window=WINDOW):
@@ -263,12 +270,29 @@
         self.ring = [0] * RING_WORDS
         self.next_base = 0
         self.error = 0
+        self.control = 0
+        self.entered = 0
         self.retired = 0
         self.primitives = 0
         self.replays = 0
         self.output = []
         self.credits = []
 
+    # registers
+
+    def write_control(self, value):
+        self.control = value & CONTROL_FULL_REPLAY
+
+    def read_control(self):
+        return self.control
+
+    # window
+
+    def enter_window(self):
+        while self.entered < len(self.draws) and self.entered < self.head + self.window:
+            self.draws[self.entered].full_replay = bool(self.control & CONTROL_FULL_REPLAY)
+            self.entered += 1
+
     # draw port
 
     @property
@@ -316,6 +340,7 @@
             state.dropped = early.dropped
             state.last_record = early.last_record
         self.draws.append(state)
+        self.enter_window()
         return True
 
     def owner(self, tag):
@@ -359,6 +384,8 @@
     def replays_in_full(self, state):
         if state.draw.empty:
             return False
+        if state.full_replay:
+            return True
         return any(epoch != state.stamp % 256 for epoch in state.epochs)
 
     def draw_words(self, state):
@@ -377,6 +404,7 @@
             segments = len(state.segments) + state.dropped
             self.credits.append(Credit(words=state.words, tag=1, segments=segments))
             self.head += 1
+            self.enter_window()
         return self.output
 
 
--- a/model/test_crs_model.py
+++ b/model/test_crs_model.py
@@ -293,6 +293,90 @@
     assert [(c.words, c.tag, c.segments) for c in model.credits] == [(5, 1, m.SEG_RECORDS + 1)]
 
 
+def test_control_register():
+    model = m.CrsModel()
+    assert model.read_control() == 0
+    model.write_control(0xFFFF_FFFF)
+    assert model.read_control() == m.CONTROL_FULL_REPLAY
+    model.write_control(0)
+    assert model.read_control() == 0
+    model.write_control(1)
+    model.reset()
+    assert model.read_control() == 0
+
+
+def test_full_replay():
+    # culled, partly culled, stale and empty draws, all entering the window with the bit set
+    model = m.CrsModel()
+    model.write_control(m.CONTROL_FULL_REPLAY)
+    draws = [
+        m.Draw(topology=m.LIST, prim_count=3, inst_count=2, draw_id=1),
+        m.Draw(topology=m.LIST, prim_count=2, inst_count=2, draw_id=2),
+        m.Draw(topology=m.LIST, prim_count=0, inst_count=4, draw_id=3),
+        m.Draw(topology=m.STRIP, prim_count=4, inst_count=1, draw_id=4),
+    ]
+    for draw in draws:
+        model.draw_port(draw.encode())
+    model.survivor(0, 0, 0, 0)
+    model.survivor(1, 1, 0b0100, 5)
+    model.survivor(2, 2, 0, 0)
+    model.survivor(3, 3, 0b0010, 0)
+    model.segment(3, 0, 100, True)
+    model.retire()
+    assert [(p.draw_id, p.instance, p.prim) for p in model.output] == [
+        (1, 0, 0), (1, 0, 1), (1, 0, 2), (1, 1, 0), (1, 1, 1), (1, 1, 2),
+        (2, 0, 0), (2, 0, 1), (2, 1, 0), (2, 1, 1),
+        (4, 0, 0), (4, 0, 1), (4, 0, 2), (4, 0, 3),
+    ]
+    assert all(p.replay for p in model.output)
+    assert model.replays == 3
+    assert [(c.words, c.tag, c.segments) for c in model.credits] == [(1, 1, 0), (1, 1, 0), (1, 1, 0), (1, 1, 1)]
+
+
+def test_full_replay_taken_at_window_entry():
+    # with a window of two, draw 2 is accepted before the write but enters the window after it
+    model = m.CrsModel(window=2)
+    for number in range(3):
+        model.draw_port(m.Draw(topology=m.LIST, prim_count=2, inst_count=1, draw_id=number).encode())
+    model.write_control(m.CONTROL_FULL_REPLAY)
+    model.draw_port(m.Draw(topology=m.LIST, prim_count=2, inst_count=1, draw_id=3).encode())
+    for number in range(2):
+        model.survivor(number, number, 0b01, 0)
+    model.retire()
+    assert [(p.draw_id, p.prim, p.replay) for p in model.output] == [(0, 0, False), (1, 0, False)]
+
+    # cleared with draws 2 and 3 in the window: they keep the bit, draw 4 culls again
+    model.write_control(0)
+    model.draw_port(m.Draw(topology=m.LIST, prim_count=2, inst_count=1, draw_id=4).encode())
+    for number in range(2, 4):
+        model.survivor(number % 2, number, 0b10, 0)
+    model.retire()
+    model.survivor(0, 4, 0b10, 0)
+    model.retire()
+    assert model.error == 0
+    assert [(p.draw_id, p.prim, p.replay) for p in model.output[2:]] == [
+        (2, 0, True), (2, 1, True), (3, 0, True), (3, 1, True), (4, 1, False)]
+    assert model.replays == 2
+
+
+def test_full_replay_and_epochs():
+    # a stale draw replays with the bit clear, and a culled one with the bit set
+    draws = [
+        m.Draw(topology=m.LIST, prim_count=2, inst_count=1, draw_id=1),
+        m.Draw(topology=m.LIST, prim_count=2, inst_count=1, draw_id=2),
+    ]
+    model = m.CrsModel()
+    model.draw_port(draws[0].encode())
+    model.write_control(m.CONTROL_FULL_REPLAY)
+    model.draw_port(draws[1].encode())
+    model.survivor(0, 0, 0, 9)
+    model.survivor(1, 1, 0, 0)
+    model.retire()
+    assert [(p.draw_id, p.prim, p.replay) for p in model.output] == [
+        (1, 0, True), (1, 1, True), (2, 0, True), (2, 1, True)]
+    assert model.replays == 2
+
+
 def test_words_before_descriptor():
     model = m.CrsModel()
     model.survivor(0, 0, 0b1, 0)
