--- a/model/ddce_model.py
+++ b/model/ddce_model.py
@@ -10,7 +10,8 @@
     from ddce_model import fft64, bitrev6, cell_power
 
 Complex values are (re, im) tuples of Python integers. Spectra from fft64() are
-in stream order, so position m carries Doppler bin bitrev6(m).
+in stream order, so position m carries Doppler bin bitrev6(m). FrameAdmission
+follows the frame sequencer's pairing and bank allocation cycle by cycle.
 """
 
 import math
@@ -28,6 +29,7 @@
 RECORDS_PER_FRAME = 8
 PATHS_PER_ANTENNA = 4
 OFFSETS           = 16
+PAIR_WINDOW       = 16
 
 DEFAULT_WINDOW_START = 0x00
 DEFAULT_THRESHOLD    = 0x40
@@ -413,6 +415,144 @@
 
 
 # ----------------------------------------------------------------------
+# Frame admission
+# ----------------------------------------------------------------------
+
+class FrameAdmission:
+    """Pairing, bank sets and status counters of the frame sequencer.
+
+    Each step() is one core_clk cycle as the sequencer sees it: the tuser
+    events, the windows completed, whether the engine frees its bank set, and
+    the active constant set. The core is taken to hold valid constants.
+    rule "1.1" keeps release 1.1's choice, in which an opening is judged on
+    the next parity alone and only an incomplete drop on that parity frees it.
+    """
+
+    def __init__(self, rule="1.2"):
+        if rule not in ("1.1", "1.2"):
+            raise ValueError(f"no admission rule {rule}")
+        self.rule = rule
+        self.next_parity = 0
+        self.pending = False
+        self.pair_antenna = 0
+        self.pair_parity = 0
+        self.pair_drop = False
+        self.pair_elapsed = 0
+        self.busy = [False, False]
+        self.complete = [set(), set()]
+        self.live = [None, None]
+        self.constants = [None, None]
+        self.queue = []
+        self.engine = None
+        self.started = []
+        self.counts = {"frames": 0, "overrun": 0, "misalign": 0, "incomplete": 0}
+
+    def step(self, tuser=(0, 0), window_done=(0, 0), release=False, constants=None):
+        """One cycle. Returns the (antenna, parity) of each capture opened in it."""
+        event = [bool(tuser[0]), bool(tuser[1])]
+        done = [bool(window_done[0]), bool(window_done[1])]
+
+        # Pairing
+        retrigger = self.pending and event[self.pair_antenna]
+        partner = self.pending and event[1 - self.pair_antenna] and not retrigger
+        timeout = (self.pending and self.pair_elapsed == PAIR_WINDOW
+                   and not partner and not retrigger)
+        opening = any(event) and (not self.pending or retrigger)
+        pair_release = not self.pair_drop and (timeout or retrigger)
+
+        # Incomplete windows
+        incomplete = [event[a] and self.live[a] is not None and not done[a]
+                      and not (retrigger and self.pair_antenna == a) for a in (0, 1)]
+        incomplete_parity = self.live[0] if incomplete[0] else self.live[1]
+        dropping = [(pair_release and self.pair_parity == p)
+                    or (any(incomplete) and incomplete_parity == p) for p in (0, 1)]
+
+        # Bank set of an opening
+        take = self.next_parity
+        if self.rule == "1.1":
+            freed = any(incomplete) and incomplete_parity == take
+            overrun = opening and self.busy[take] and not freed
+        else:
+            held = [self.busy[p] and not dropping[p] for p in (0, 1)]
+            if held[take] and not held[1 - take]:
+                take = 1 - take
+            overrun = opening and held[0] and held[1]
+        accept = opening and not overrun
+
+        # Captures opened and stopped
+        opened = {}
+        for a in (0, 1):
+            if accept and event[a]:
+                opened[a] = take
+            elif partner and not self.pair_drop and a != self.pair_antenna:
+                opened[a] = self.pair_parity
+        stop = [a not in opened and self.live[a] is not None
+                and ((timeout and self.pair_antenna == a)
+                     or (any(incomplete) and self.live[a] == incomplete_parity))
+                for a in (0, 1)]
+
+        # Windows seen and frames ready
+        seen = [set(self.complete[0]), set(self.complete[1])]
+        for a in (0, 1):
+            if done[a] and self.live[a] is not None:
+                seen[self.live[a]].add(a)
+        ready = [self.busy[p] and not dropping[p] and seen[p] == {0, 1} for p in (0, 1)]
+        assert not all(ready), "both bank sets ready in one cycle"
+        launch = self.engine is None and bool(self.queue)
+
+        # Pair state and next parity
+        if accept:
+            self.next_parity = 1 - take
+            self.constants[take] = constants
+        elif timeout and not self.pair_drop:
+            self.next_parity = self.pair_parity
+        if opening:
+            self.pending = not all(event)
+            self.pair_antenna = 1 if event[1] else 0
+            self.pair_parity = take
+            self.pair_drop = overrun
+            self.pair_elapsed = 1
+        elif partner or timeout:
+            self.pending = False
+        elif self.pending:
+            self.pair_elapsed += 1
+
+        for a in (0, 1):
+            if a in opened:
+                self.live[a] = opened[a]
+            elif event[a] or stop[a] or done[a]:
+                self.live[a] = None
+
+        # Bank sets, queue and engine
+        for p in (0, 1):
+            if accept and take == p:
+                self.busy[p] = True
+                self.complete[p] = set()
+            elif dropping[p] or ready[p]:
+                self.busy[p] = self.busy[p] and not dropping[p]
+                self.complete[p] = set()
+            else:
+                self.complete[p] = seen[p]
+                if release and self.engine == p:
+                    self.busy[p] = False
+
+        if release:
+            self.engine = None
+        if launch:
+            self.engine = self.queue.pop(0)
+            self.started.append((self.engine, self.constants[self.engine]))
+        if any(ready):
+            self.queue.append(ready.index(True))
+
+        # Status counters
+        self.counts["frames"] += any(ready)
+        self.counts["overrun"] += overrun
+        self.counts["misalign"] += timeout or retrigger
+        self.counts["incomplete"] += any(incomplete)
+        return sorted(opened.items())
+
+
+# ----------------------------------------------------------------------
 # Frame synthesis
 # ----------------------------------------------------------------------
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -438,6 +438,156 @@
 
 
 # ----------------------------------------------------------------------
+# Frame admission
+# ----------------------------------------------------------------------
+
+class Scenario:
+    """Inputs of the admission model by cycle."""
+
+    def __init__(self):
+        self.inputs = {}
+        self.sets = {0: None}
+
+    def at(self, cycle):
+        return self.inputs.setdefault(cycle, {"tuser": [0, 0], "window_done": [0, 0],
+                                              "release": False})
+
+    def tuser(self, cycle, *antennas):
+        for antenna in antennas:
+            self.at(cycle)["tuser"][antenna] = 1
+        return self
+
+    def window(self, cycle, *antennas):
+        for antenna in antennas:
+            self.at(cycle)["window_done"][antenna] = 1
+        return self
+
+    def release(self, cycle):
+        self.at(cycle)["release"] = True
+        return self
+
+    def constants(self, cycle, name):
+        self.sets[cycle] = name
+        return self
+
+    def run(self, rule="1.2"):
+        """The model 20 cycles after the last input, its openings and the cycles of ready frames."""
+        admission = model.FrameAdmission(rule)
+        openings = []
+        ready = []
+        active = None
+        for cycle in range(max(self.inputs) + 20):
+            active = self.sets.get(cycle, active)
+            frames = admission.counts["frames"]
+            for antenna, parity in admission.step(**self.inputs.get(cycle, {}), constants=active):
+                openings.append((cycle, antenna, parity))
+            if admission.counts["frames"] != frames:
+                ready.append(cycle)
+        return admission, openings, ready
+
+
+class AdmissionTest(unittest.TestCase):
+
+    @staticmethod
+    def engine_holds_0():
+        # The engine takes this frame at cycle 11 and never frees bank set 0.
+        return Scenario().tuser(0, 0, 1).window(10, 0, 1)
+
+    def restart_in_window(self):
+        return self.engine_holds_0().tuser(100, 0).tuser(108, 0).tuser(111, 1).window(200, 0).window(203, 1)
+
+    def restart_after_partner(self):
+        scenario = self.engine_holds_0().tuser(100, 0).tuser(104, 1).window(350, 1)
+        return scenario.tuser(404, 0).tuser(408, 1).window(600, 0).window(608, 1)
+
+    def assert_counts(self, admission, frames, overrun, misalign, incomplete):
+        self.assertEqual(admission.counts, {"frames": frames, "overrun": overrun,
+                                            "misalign": misalign, "incomplete": incomplete})
+
+    def test_pairs_alternate(self):
+        scenario = self.engine_holds_0().release(50)
+        scenario.tuser(100, 0).tuser(116, 1).window(200, 0).window(216, 1).release(300)
+        scenario.tuser(400, 1).tuser(416, 0).window(500, 0, 1)
+        admission, openings, ready = scenario.run()
+        self.assertEqual([parity for _, _, parity in openings], [0, 0, 1, 1, 0, 0])
+        self.assertEqual(ready, [10, 216, 500])
+        self.assertEqual([parity for parity, _ in admission.started], [0, 1, 0])
+        self.assert_counts(admission, 3, 0, 0, 0)
+
+    def test_skew_17_times_out(self):
+        # Each lone tuser takes bank set 1, times out and gives the parity back.
+        admission, openings, _ = self.engine_holds_0().tuser(100, 0).tuser(117, 1).tuser(200, 0, 1).run()
+        self.assertEqual(openings[2:], [(100, 0, 1), (117, 1, 1), (200, 0, 1), (200, 1, 1)])
+        self.assert_counts(admission, 1, 0, 2, 0)
+
+    def test_overrun_when_both_held(self):
+        scenario = self.engine_holds_0().tuser(100, 0, 1).window(200, 0, 1)
+        scenario.tuser(300, 0).tuser(305, 1).release(400).tuser(500, 0, 1)
+        admission, openings, _ = scenario.run()
+        self.assertEqual(openings[2:], [(100, 0, 1), (100, 1, 1), (500, 0, 0), (500, 1, 0)])
+        self.assert_counts(admission, 2, 1, 0, 0)
+
+    def test_restart_in_window_takes_freed_set(self):
+        admission, openings, ready = self.restart_in_window().run()
+        self.assertEqual(openings[2:], [(100, 0, 1), (108, 0, 1), (111, 1, 1)])
+        self.assertEqual(ready, [10, 203])
+        self.assertEqual(admission.next_parity, 0)
+        self.assert_counts(admission, 2, 0, 1, 0)
+
+    def test_restart_after_partner_takes_freed_set(self):
+        # Antenna 1's window of the dropped frame does not count for the new one.
+        admission, openings, ready = self.restart_after_partner().run()
+        self.assertEqual(openings[2:], [(100, 0, 1), (104, 1, 1), (404, 0, 1), (408, 1, 1)])
+        self.assertEqual(ready, [10, 608])
+        self.assert_counts(admission, 2, 0, 0, 1)
+
+    def test_release_1_1_gives_overrun(self):
+        admission, openings, ready = self.restart_in_window().run("1.1")
+        self.assertEqual((openings[2:], ready), ([(100, 0, 1)], [10]))
+        self.assert_counts(admission, 1, 1, 1, 0)
+
+        admission, openings, ready = self.restart_after_partner().run("1.1")
+        self.assertEqual((openings[2:], ready), ([(100, 0, 1), (104, 1, 1)], [10]))
+        self.assert_counts(admission, 1, 1, 0, 1)
+
+    def test_other_antenna_in_restart_cycle(self):
+        admission, openings, _ = self.engine_holds_0().tuser(100, 0).tuser(108, 0, 1).window(200, 0, 1).run()
+        self.assertEqual(openings[2:], [(100, 0, 1), (108, 0, 1), (108, 1, 1)])
+        self.assert_counts(admission, 2, 0, 1, 0)
+
+    def test_close_and_incomplete_together(self):
+        # Antenna 1 is still capturing on bank set 0 when antenna 0 closes its
+        # pair on bank set 1, so both sets are freed and the next parity is taken.
+        scenario = Scenario().tuser(0, 0, 1).window(10, 0).tuser(100, 0).tuser(108, 0, 1)
+        admission, openings, _ = scenario.window(200, 0, 1).run()
+        self.assertEqual(openings[2:], [(100, 0, 1), (108, 0, 0), (108, 1, 0)])
+        self.assertEqual(admission.busy, [True, False])
+        self.assert_counts(admission, 1, 0, 1, 1)
+
+    def test_second_close_in_a_row(self):
+        scenario = self.engine_holds_0().tuser(100, 0).tuser(105, 0).tuser(110, 0).tuser(112, 1)
+        admission, openings, _ = scenario.window(200, 0).window(212, 1).run()
+        self.assertEqual(openings[2:], [(100, 0, 1), (105, 0, 1), (110, 0, 1), (112, 1, 1)])
+        self.assert_counts(admission, 2, 0, 2, 0)
+
+    def test_closed_overrun_pair_frees_nothing(self):
+        scenario = self.engine_holds_0().tuser(100, 0, 1).window(200, 0, 1)
+        admission, openings, _ = scenario.tuser(300, 0).tuser(305, 0).tuser(307, 1).run()
+        self.assertEqual(len(openings), 4)
+        self.assertEqual(admission.busy, [True, True])
+        self.assert_counts(admission, 2, 2, 1, 0)
+
+    def test_constants_and_queue_of_retaken_set(self):
+        # A copy at the restart's edge applies from the next opening, and the
+        # pair after the retaken one takes the other parity.
+        scenario = self.restart_in_window().constants(0, "A").constants(109, "B")
+        scenario.release(300).tuser(400, 0, 1).window(500, 0, 1).release(600)
+        admission, openings, _ = scenario.run()
+        self.assertEqual(openings[-2:], [(400, 0, 0), (400, 1, 0)])
+        self.assertEqual(admission.started, [(0, "A"), (1, "A"), (0, "B")])
+
+
+# ----------------------------------------------------------------------
 # Vector generator
 # ----------------------------------------------------------------------
 
