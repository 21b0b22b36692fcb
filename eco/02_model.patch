--- a/model/README.rst
+++ b/model/README.rst
@@ -13,7 +13,8 @@ The model covers:
 
 * census codes with padding, costs, the four paths, selection with the
   threshold and code 63, and from release 1.1 code 63 for a chosen disparity
-  greater than the result's column
+  greater than the result's column. From release 1.3 a minimum at the
+  threshold gives code 63 as well
 * framing by pixel count, dropped pixels, long frames and abandoned frames
 * the configuration ring with its clamping, taken at a start of frame
 * ring reset (defaults at the next start of frame) and core reset (a new
@@ -35,13 +36,15 @@ files. Run these from the project root::
 A full run takes a few seconds. Each case prints its pixel, result and timed
 result counts, its results with code 63, the results that the outside rule
 changes and those where both rules hold, the results whose disparity equals
-their column, and an estimate of its simulated cycles. Commit the cases
+their column, the results that release 1.3's threshold rule changes, and an
+estimate of its simulated cycles. Commit the cases
 together with the generator that wrote them.
 
 The generator refuses a case in which the outside rule changes a result in
 column 0 or row 0, changes one whose cost is below 96, or in which any chosen
 disparity exceeds x + y. A case built with ``fires=True`` must change at least
-one result.
+one result. It also refuses a case with an odd minimum or one above 212, the
+limits that the threshold rule's documentation relies on.
 
 Case files
 ----------
@@ -85,20 +88,24 @@ Every expected result is one word:
      - Field
    * - [63:56]
      - segment, counted up by each CORE_RESET
-   * - [55:36]
+   * - [55]
+     - the minimum equals the threshold and the chosen disparity does not
+       exceed x, so release 1.3's threshold rule alone gives code 63
+   * - [54:36]
      - index of the PIXEL event of pixel (x, y) itself
    * - [35:20]
      - offset in cycles from that beat to the window time, 0 if not checked
    * - [19]
-     - the chosen disparity exceeds x and the cost exceeds the threshold, so
-       both rules give code 63
+     - the chosen disparity exceeds x and the cost is at or above the
+       threshold, so both rules give code 63
    * - [18]
-     - the chosen disparity exceeds x and the cost is within the threshold, so
+     - the chosen disparity exceeds x and the cost is below the threshold, so
        the outside rule alone gives code 63
    * - [17], [16], [15:0]
      - tuser, tlast, tdata
 
-``outside.hex`` holds one word, the case's plan for the outside rule:
+``outside.hex`` holds two words. The first is the case's plan for the
+outside rule:
 
 .. list-table::
    :header-rows: 1
@@ -113,14 +120,19 @@ Every expected result is one word:
    * - [23:0]
      - results with bit 18 set
 
+The second word holds the number of results with bit 55 set in [23:0], and
+its other bits are 0. The testbench fails when the word is missing, when its
+count differs from the results it sees changed, and when a case planned to
+change results changes none.
+
 In test mode the testbench raises ``scan_mode``, pulses ``rst_n`` low for
 less than a cycle, so that no clock edge samples it, and then holds
 ``scan_mode`` high for the [15:0] cycles, at least two, while the reset
 synchronizers refill. The first ``in_tready`` after such a reset is not timed.
 
 The testbench drops the expected results of earlier segments at a core reset,
-because results in flight are lost. It counts the dropped results with bit 18
-or 19 set, so that its totals match the plan exactly. Where the offset is not 0, the result must
+because results in flight are lost. It counts the dropped results with bit 18,
+19 or 55 set, so that its totals match the plan exactly. Where the offset is not 0, the result must
 appear exactly 20 cycles after the beat's acceptance plus the offset.
 
 Latency offsets
@@ -148,7 +160,7 @@ Tests
 -----
 
 All frames are 64 wide and 8 high unless stated. Together the tests take about
-234,000 simulated cycles.
+239,000 simulated cycles.
 
 .. list-table::
    :header-rows: 1
@@ -171,12 +183,16 @@ All frames are 64 wide and 8 high unless stated. Together the tests take about
      - 2 idle slots before each row and 10 more before each frame (P = 66),
        every result timed.
    * - config_change
-     - 7
+     - 12
      - Ring writes in mid-frame change P1, P2 and threshold for the next frame.
        P2 63, width 20 and height 3 are clamped. P1 0 and P2 0, P1 above P2,
        thresholds 30 and 0 give code 63. A 72 x 9 frame between 64-wide ones
        is held back behind the flush. The last two frames carry a patch that
-       sums to 140, once above and once at the threshold.
+       sums to 140, once above the threshold (139) and once at it (140), where
+       release 1.3 gives code 63. A last pair is sent after a core reset in
+       mid-row and after one in test mode, with the threshold set to the
+       minimum of its pixel (0, 0), so that the first result after each reset
+       lies at the threshold.
    * - ring_reset
      - 5
      - Ring resets in mid-frame after one write and after two more. The frame
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -6,6 +6,8 @@ import random
 import sys
 from pathlib import Path
 
+import numpy as np
+
 sys.path.insert(0, str(Path(__file__).resolve().parent))
 import mgm_model as model  # noqa: E402
 
@@ -143,6 +145,15 @@ def edge_pair(width, height, rng, shift=6):
     return left, right
 
 
+# measure a scene
+
+def corner_minimum(pair, p1, p2):
+    left, right = (np.array(image) for image in pair)
+    config = model.Config(p1=p1, p2=p2, threshold=255, width=left.shape[1], height=left.shape[0])
+    best, _ = model.choose_frame(left, right, config)
+    return int(best[0, 0])
+
+
 # place idle slots, keyed by pixel index
 
 def row_idle(width, height, before_row, before_frame=0):
@@ -299,6 +310,19 @@ def config_change():
     # would leave out.
     case.ring(p1=9, p2=27, threshold=170, width=64, height=136)
     case.frame(64, 10)
+
+    # Set the threshold to the minimum of pixel (0, 0) and send the same pair
+    # after a core reset in mid-row and after one in test mode, so that the
+    # first result after each reset lies exactly at the threshold.
+    pair = case.image(64, 8)
+    threshold = corner_minimum(pair, p1=11, p2=28)
+    case.ring(p1=11, p2=28, threshold=threshold, width=64, height=8)
+    case.send(pair, count=5 * 64 + 33)
+    case.core_reset(5, phase=2)
+    case.send(pair)
+    case.send(pair, count=4 * 64 + 20)
+    case.core_reset(4, test_mode=True)
+    case.send(pair)
     return case
 
 
@@ -512,6 +536,14 @@ def check_outside(case, results):
         raise ValueError(f"{case.name}: built to fire the outside rule, and it changes no result")
 
 
+def check_minimum(case, results):
+    """Refuse a case whose minimum is odd or above 212, which the threshold rule's limits exclude."""
+    wrong = [result for result in results if result.tdata >> 8 & 1 or result.tdata >> 8 > 212]
+    if wrong:
+        first = wrong[0]
+        raise ValueError(f"{case.name}: minimum {first.tdata >> 8} at ({first.x}, {first.y})")
+
+
 def render(case):
     events = case.events + [model.End()]
     results = model.expected_results(events, timed=case.timed)
@@ -521,6 +553,7 @@ def render(case):
             raise ValueError(f"{case.name}: {len(wrong)} results without offset "
                              f"{case.uniform_offset}")
     check_outside(case, results)
+    check_minimum(case, results)
     stimulus = [HEADER] + [f"{model.encode(event):016x}" for event in events]
     expected = [HEADER] + [f"{result.encode():016x}" for result in results]
 
@@ -528,6 +561,9 @@ def render(case):
     changed = sum(result.changed for result in results)
     both = sum(result.both for result in results)
     plan = [HEADER, f"{int(case.fires) << 63 | both << 24 | changed:016x}"]
+
+    # add the results that release 1.3's threshold rule changes
+    plan.append(f"{sum(result.at_threshold for result in results):016x}")
     return ("\n".join(stimulus) + "\n", "\n".join(expected) + "\n", "\n".join(plan) + "\n",
             results)
 
@@ -556,9 +592,10 @@ def main():
         changed = sum(result.changed for result in results)
         both = sum(result.both for result in results)
         limit = sum(result.x > 0 and result.tdata & 63 == result.x for result in results)
+        at_threshold = sum(result.at_threshold for result in results)
         print(f"{case.name:14s} {pixels:6d} pixels {len(results):6d} results "
               f"{timed:6d} timed {unmatched:5d} code 63 {changed:4d} outside {both:4d} both "
-              f"{limit:5d} at d = x  ~{cycles} cycles", flush=True)
+              f"{limit:5d} at d = x {at_threshold:4d} at threshold  ~{cycles} cycles", flush=True)
 
         if arguments.check:
             for file_name, text in (("stim.hex", stimulus), ("expect.hex", expected),
--- a/model/mgm_model.py
+++ b/model/mgm_model.py
@@ -134,8 +134,9 @@ def outside(chosen):
 
 
 def select(best, chosen, threshold):
-    # From release 1.1 a match outside the right image is sent as code 63.
-    rejected = (best > threshold) | outside(chosen)
+    # From release 1.1 a match outside the right image is sent as code 63, and
+    # from release 1.3 a minimum at the threshold is rejected too.
+    rejected = (best >= threshold) | outside(chosen)
     return best << 8 | np.where(rejected, NO_MATCH, chosen)
 
 
@@ -243,18 +244,29 @@ class Result:
     def outside(self):
         return self.chosen > self.x
 
+    @property
+    def threshold_rejects(self):
+        return self.tdata >> 8 >= self.threshold
+
     @property
     def changed(self):
         """The outside rule alone sends code 63, where release 1.0 sent the match."""
-        return self.outside and self.tdata >> 8 <= self.threshold
+        return self.outside and not self.threshold_rejects
 
     @property
     def both(self):
-        return self.outside and self.tdata >> 8 > self.threshold
+        return self.outside and self.threshold_rejects
+
+    @property
+    def at_threshold(self):
+        """Release 1.3's threshold rule alone sends code 63, where release 1.2 sent the match."""
+        return self.tdata >> 8 == self.threshold and not self.outside
 
     def encode(self):
-        return (self.segment << 56 | self.beat << 36 | self.offset << 20
-                | int(self.both) << 19 | int(self.changed) << 18
+        if self.beat >= 1 << 19:
+            raise ValueError(f"beat {self.beat} does not fit the 19-bit field")
+        return (self.segment << 56 | int(self.at_threshold) << 55 | self.beat << 36
+                | self.offset << 20 | int(self.both) << 19 | int(self.changed) << 18
                 | int(self.tuser) << 17 | int(self.tlast) << 16 | self.tdata)
 
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -170,7 +170,7 @@ def scalar_frame(left, right, config):
             total = [2 * (straight[x, y][d] + diagonal[x, y][d]) for d in range(48)]
             best = min(total)
             chosen = total.index(best)
-            disparity = chosen if best <= config.threshold and chosen <= x else 63
+            disparity = chosen if best < config.threshold and chosen <= x else 63
             row.append(best << 8 | disparity)
         words.append(row)
     return words
@@ -182,7 +182,8 @@ def test_scalar_cross_check():
     left = [[right[y][x - 9] if x >= 9 else rng.getrandbits(8) for x in range(64)]
             for y in range(8)]
     left[3][20:30] = [77] * 10
-    for config in (model.Config(8, 32, 200, 64, 8), model.Config(63, 5, 30, 64, 8)):
+    for config in (model.Config(8, 32, 200, 64, 8), model.Config(63, 5, 30, 64, 8),
+                   model.Config(8, 32, 0, 64, 8)):
         words = model.disparity_frame(left, right, config)
         assert words.tolist() == scalar_frame(left, right, config)
 
@@ -213,6 +214,57 @@ def test_outside_select():
     assert model.outside(chosen).tolist() == [[False, True, False, False]]
 
 
+def test_threshold_select():
+    best = np.array([[0, 94, 96, 98, 96]])
+    chosen = np.array([[0, 1, 1, 1, 5]])
+
+    # send a minimum at or above the threshold as code 63, keeping the cost
+    assert model.select(best, chosen, 96).tolist() == [[0, 94 << 8 | 1, 96 << 8 | 63,
+                                                        98 << 8 | 63, 96 << 8 | 63]]
+    assert model.select(best, chosen, 97).tolist() == [[0, 94 << 8 | 1, 96 << 8 | 1,
+                                                        98 << 8 | 63, 96 << 8 | 63]]
+    assert (model.select(best, chosen, 0) & 63 == 63).all()
+
+
+def test_threshold_changes():
+    """A result is marked exactly where release 1.2's rule sends another word."""
+    rng = random.Random(8)
+    marked = 0
+    for threshold in (0, 2, 40, 96, 212):
+        config = model.Config(p1=rng.randrange(64), p2=rng.randrange(40),
+                              threshold=threshold, width=64, height=8)
+        events = [model.Ring(config.pack())] + frame_events(64, 8, seed=threshold) + [model.End()]
+        for result in model.expected_results(events, timed=False):
+            cost, chosen = result.tdata >> 8, result.chosen
+            released = 63 if cost > threshold or chosen > result.x else chosen
+            assert result.at_threshold == (released != result.tdata & 63)
+            assert not (result.at_threshold and result.changed)
+            marked += result.at_threshold
+    assert marked > 0
+    print(f"{marked} marked", end=" ", flush=True)
+
+
+def test_minimum_even_and_bounded():
+    """Every minimum is even and at most 2 x 43 + 2 x 63 = 212."""
+    rng = np.random.default_rng(9)
+    largest = 0
+    for number in range(60):
+        height, width = 10, 64
+        left = rng.integers(0, 256, (height, width))
+        right = rng.integers(0, 256, (height, width))
+        if number % 3 == 1:
+            left = 255 - right
+        elif number % 3 == 2:
+            left = rng.integers(0, 2, (height, width)) * 255
+        p1, p2 = int(rng.integers(0, 64)), int(rng.integers(0, 40))
+        cost = model.matching_costs(model.census(left), model.census(right))
+        best, _ = model.choose(model.aggregate(cost, p1, p2))
+        assert (best % 2 == 0).all()
+        largest = max(largest, int(best.max()))
+    assert largest <= 212
+    print(f"largest minimum {largest}", end=" ", flush=True)
+
+
 def test_outside_on_ideal_costs():
     # The band west of column 16 costs the most the census allows at every
     # disparity, and every column from 16 on has an exact match at d = 16. A
