--- a/model/mgm_model.py
+++ b/model/mgm_model.py
@@ -120,20 +120,34 @@
     return paths
 
 
-def select(paths, threshold):
+def choose(paths):
+    """Minimum summed cost and the lowest disparity that reaches it."""
     total = sum(paths[name] for name in PATHS)
     if total.max(initial=0) > 252:
         raise ArithmeticError("summed cost above 252")
-    best = total.min(axis=2)
-    disparity = np.where(best > threshold, NO_MATCH, total.argmin(axis=2))
-    return best << 8 | disparity
+    return total.min(axis=2), total.argmin(axis=2)
+
+
+def outside(chosen):
+    """Where a chosen disparity is greater than its column x."""
+    return chosen > np.arange(chosen.shape[-1])
+
+
+def select(best, chosen, threshold):
+    # From release 1.1 a match outside the right image is sent as code 63.
+    rejected = (best > threshold) | outside(chosen)
+    return best << 8 | np.where(rejected, NO_MATCH, chosen)
+
+
+def choose_frame(left, right, config):
+    cost = matching_costs(census(left), census(right))
+    return choose(aggregate(cost, config.p1, config.p2))
 
 
 def disparity_frame(left, right, config):
     """Result words (tdata) of a frame, one per pixel, for H x W arrays."""
-    cost = matching_costs(census(left), census(right))
-    paths = aggregate(cost, config.p1, config.p2)
-    return select(paths, config.threshold)
+    best, chosen = choose_frame(left, right, config)
+    return select(best, chosen, config.threshold)
 
 
 # encode stimulus events
@@ -220,9 +234,27 @@
     tuser: bool
     tlast: bool
     tdata: int
+    x: int = 0
+    y: int = 0
+    chosen: int = 0
+    threshold: int = 255
+
+    @property
+    def outside(self):
+        return self.chosen > self.x
+
+    @property
+    def changed(self):
+        """The outside rule alone sends code 63, where release 1.0 sent the match."""
+        return self.outside and self.tdata >> 8 <= self.threshold
+
+    @property
+    def both(self):
+        return self.outside and self.tdata >> 8 > self.threshold
 
     def encode(self):
         return (self.segment << 56 | self.beat << 36 | self.offset << 20
+                | int(self.both) << 19 | int(self.changed) << 18
                 | int(self.tuser) << 17 | int(self.tlast) << 16 | self.tdata)
 
 
@@ -296,7 +328,8 @@
     image = np.zeros((rows, width, 2), dtype=np.int32)
     for index, pixel in enumerate(frame.pixels[:rows * width]):
         image[index // width, index % width] = pixel
-    tdata = disparity_frame(image[:, :, 0], image[:, :, 1], frame.config)
+    best, chosen = choose_frame(image[:, :, 0], image[:, :, 1], frame.config)
+    tdata = select(best, chosen, frame.config.threshold)
 
     flush = None
     if frame.complete:
@@ -321,7 +354,9 @@
                     offset = distance
                     break
         results.append(Result(segment=frame.segment, beat=beat, offset=offset,
-                              tuser=index == 0, tlast=x == width - 1, tdata=int(tdata[y, x])))
+                              tuser=index == 0, tlast=x == width - 1, tdata=int(tdata[y, x]),
+                              x=x, y=y, chosen=int(chosen[y, x]),
+                              threshold=frame.config.threshold))
     return results
 
 
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -111,6 +111,38 @@
     return pair
 
 
+# make scenes at the west border
+
+def outside_pair(width, height, disparity, rng):
+    """A real match at the disparity from that column eastward, beside a band
+    whose census is the complement of the right image's at every disparity.
+
+    The right image has a falling ramp in the band and the left image a rising
+    one, so every cost in the band is the largest the census allows.
+    """
+    right = [[rng.getrandbits(8) for x in range(width)] for y in range(height)]
+    for y in range(height):
+        for x in range(disparity + 2):
+            right[y][x] = 250 - 3 * x - y
+    left = [[right[y][x - disparity] if x >= disparity else 5 + 3 * x + y for x in range(width)]
+            for y in range(height)]
+    return left, right
+
+
+def edge_pair(width, height, rng, shift=6):
+    """Every left pixel up to column 50 matches the bright right column 0.
+
+    The chosen disparity then equals the column, the largest that the
+    outside rule lets through, at every column from 1 to 47.
+    """
+    right = [[rng.randint(0, 200) for x in range(width)] for y in range(height)]
+    for y in range(height):
+        right[y][0] = 255
+    left = [[250 - 4 * x if x <= 50 else right[y][x - shift] for x in range(width)]
+            for y in range(height)]
+    return left, right
+
+
 # place idle slots, keyed by pixel index
 
 def row_idle(width, height, before_row, before_frame=0):
@@ -141,10 +173,11 @@
 # build the event list
 
 class Stimulus:
-    def __init__(self, name, timed=True, uniform_offset=None):
+    def __init__(self, name, timed=True, uniform_offset=None, fires=False):
         self.name = name
         self.timed = timed
         self.uniform_offset = uniform_offset
+        self.fires = fires
         self.rng = random.Random(name)
         self.events = []
         self.frames = 0
@@ -166,6 +199,14 @@
         self.frames += 1
         return staircase_pair(width, height, random.Random(f"{self.name}:{self.frames}"))
 
+    def outside_scene(self, width, height, disparity):
+        self.frames += 1
+        return outside_pair(width, height, disparity, random.Random(f"{self.name}:{self.frames}"))
+
+    def edge_scene(self, width, height):
+        self.frames += 1
+        return edge_pair(width, height, random.Random(f"{self.name}:{self.frames}"))
+
     def send(self, pair, sof=True, count=None, idle=None, inserts=None):
         """Send a source image row by row, with tlast at the end of each source row."""
         left, right = pair
@@ -402,8 +443,42 @@
     return case
 
 
+def outside():
+    case = Stimulus("outside")
+
+    # match at disparity 16 beside a band of the highest costs, threshold 255
+    case.ring(p1=4, p2=39, threshold=255, width=64, height=24)
+    case.send(case.outside_scene(64, 24, 16))
+
+    # choose d = x at every column up to 47, then the first scene at threshold 96
+    case.ring(p1=4, p2=39, threshold=255, width=64, height=8)
+    case.send(case.edge_scene(64, 8))
+    case.ring(p1=4, p2=39, threshold=96, width=64, height=24)
+    case.send(case.outside_scene(64, 24, 16))
+
+    # send a natural pair
+    case.ring(p1=8, p2=32, threshold=120, width=64, height=8)
+    case.frame(64, 8)
+
+    # reset the core in mid-row, then abandon a frame in mid-row
+    case.send(case.edge_scene(64, 8), count=5 * 64 + 20)
+    case.core_reset(4)
+    case.send(case.edge_scene(64, 8))
+    case.send(case.edge_scene(64, 8), count=4 * 64 + 30)
+    case.send(case.edge_scene(64, 8))
+
+    # Reset the ring in mid-frame, so that the next frame is 640 x 400 with
+    # the defaults. It is abandoned after six rows, for a 640 x 8 frame of the
+    # first scene at disparity 47.
+    case.send(case.edge_scene(64, 8), inserts={3 * 64: [model.RingReset(3)]})
+    wide_write = case.ring_write(p1=4, p2=39, threshold=255, width=640, height=8)
+    case.send(case.edge_scene(640, 6), inserts={5 * 640 + 100: [wide_write]})
+    case.send(case.outside_scene(640, 8, 47))
+    return case
+
+
 TESTS = [workload, odd_width, wide, blanking, config_change, ring_reset, core_reset,
-         framing, gaps, phase, odd_gap]
+         framing, gaps, phase, odd_gap, outside]
 
 
 # write the case files
@@ -422,6 +497,21 @@
     return cycles + DRAIN_CYCLES
 
 
+def check_outside(case, results):
+    """Refuse a case in which the outside rule acts where it cannot."""
+    outside = [result for result in results if result.outside]
+    wrong = [result for result in outside
+             if result.x == 0 or result.y == 0 or result.tdata >> 8 < 96]
+    wrong += [result for result in results if result.chosen > result.x + result.y]
+    if wrong:
+        first = wrong[0]
+        raise ValueError(f"{case.name}: the outside rule at ({first.x}, {first.y}), d {first.chosen}, "
+                         f"lies where the rule cannot fire")
+    changed = sum(result.changed for result in results)
+    if case.fires and changed == 0:
+        raise ValueError(f"{case.name}: built to fire the outside rule, and it changes no result")
+
+
 def render(case):
     events = case.events + [model.End()]
     results = model.expected_results(events, timed=case.timed)
@@ -430,9 +520,16 @@
         if wrong:
             raise ValueError(f"{case.name}: {len(wrong)} results without offset "
                              f"{case.uniform_offset}")
+    check_outside(case, results)
     stimulus = [HEADER] + [f"{model.encode(event):016x}" for event in events]
     expected = [HEADER] + [f"{result.encode():016x}" for result in results]
-    return "\n".join(stimulus) + "\n", "\n".join(expected) + "\n", results
+
+    # [63] built to fire, [47:24] results where both rules hold, [23:0] results the rule changes
+    changed = sum(result.changed for result in results)
+    both = sum(result.both for result in results)
+    plan = [HEADER, f"{int(case.fires) << 63 | both << 24 | changed:016x}"]
+    return ("\n".join(stimulus) + "\n", "\n".join(expected) + "\n", "\n".join(plan) + "\n",
+            results)
 
 
 def main():
@@ -447,7 +544,7 @@
     stale = 0
     for test in selected:
         case = test()
-        stimulus, expected, results = render(case)
+        stimulus, expected, plan, results = render(case)
         folder = CASES / case.name
         cycles = estimate_cycles(case.events)
         total += cycles
@@ -456,11 +553,16 @@
         pixels = sum(isinstance(event, model.Pixel) for event in case.events)
         timed = sum(result.offset != 0 for result in results)
         unmatched = sum(result.tdata & 63 == model.NO_MATCH for result in results)
+        changed = sum(result.changed for result in results)
+        both = sum(result.both for result in results)
+        limit = sum(result.x > 0 and result.tdata & 63 == result.x for result in results)
         print(f"{case.name:14s} {pixels:6d} pixels {len(results):6d} results "
-              f"{timed:6d} timed {unmatched:5d} code 63  ~{cycles} cycles", flush=True)
+              f"{timed:6d} timed {unmatched:5d} code 63 {changed:4d} outside {both:4d} both "
+              f"{limit:5d} at d = x  ~{cycles} cycles", flush=True)
 
         if arguments.check:
-            for file_name, text in (("stim.hex", stimulus), ("expect.hex", expected)):
+            for file_name, text in (("stim.hex", stimulus), ("expect.hex", expected),
+                                    ("outside.hex", plan)):
                 path = folder / file_name
                 if not path.exists() or path.read_text() != text:
                     print(f"  {path.relative_to(ROOT)} differs", flush=True)
@@ -469,6 +571,7 @@
             folder.mkdir(parents=True, exist_ok=True)
             (folder / "stim.hex").write_text(stimulus)
             (folder / "expect.hex").write_text(expected)
+            (folder / "outside.hex").write_text(plan)
 
     print(f"{len(selected)} tests, about {total} cycles in all")
     return 1 if stale else 0
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -169,7 +169,8 @@
         for x in range(width):
             total = [2 * (straight[x, y][d] + diagonal[x, y][d]) for d in range(48)]
             best = min(total)
-            disparity = total.index(best) if best <= config.threshold else 63
+            chosen = total.index(best)
+            disparity = chosen if best <= config.threshold and chosen <= x else 63
             row.append(best << 8 | disparity)
         words.append(row)
     return words
@@ -186,6 +187,89 @@
         assert words.tolist() == scalar_frame(left, right, config)
 
 
+def live_bits(height, width):
+    """Census bits that can differ, per pixel. A neighbour in a row outside
+    the image, or west of column 0, is 0 in both codes."""
+    bits = np.zeros((height, width), dtype=np.int32)
+    for dy in range(-2, 3):
+        for dx in range(-2, 3):
+            if dx == 0 and dy == 0:
+                continue
+            rows = (np.arange(height) + dy >= 0) & (np.arange(height) + dy < height)
+            columns = np.arange(width) + dx >= 0
+            bits += rows[:, np.newaxis] & columns[np.newaxis, :]
+    return bits
+
+
+def test_outside_select():
+    best = np.array([[20, 30, 96, 150]])
+    chosen = np.array([[0, 2, 2, 2]])
+
+    # send d > x as code 63 and keep the cost, whatever the threshold
+    assert model.select(best, chosen, 255).tolist() == [[20 << 8, 30 << 8 | 63, 96 << 8 | 2,
+                                                         150 << 8 | 2]]
+    assert model.select(best, chosen, 100).tolist() == [[20 << 8, 30 << 8 | 63, 96 << 8 | 2,
+                                                         150 << 8 | 63]]
+    assert model.outside(chosen).tolist() == [[False, True, False, False]]
+
+
+def test_outside_on_ideal_costs():
+    # The band west of column 16 costs the most the census allows at every
+    # disparity, and every column from 16 on has an exact match at d = 16. A
+    # stereo pair cannot give both, because a band like this needs one census
+    # code across the right image, whose copy then matches at every disparity.
+    rng = np.random.default_rng(5)
+    height, width, disparity = 40, 64, 16
+    inside = np.arange(48)[np.newaxis, np.newaxis, :] <= np.arange(width)[np.newaxis, :, np.newaxis]
+    cost = np.where(inside, live_bits(height, width)[:, :, np.newaxis], 24)
+    random_cost = rng.binomial(24, 0.5, (height, width, 48))
+    cost[:, disparity:] = np.where(inside[:, disparity:], random_cost[:, disparity:], 24)
+    cost[:, disparity:, disparity] = 0
+    best, chosen = model.choose(model.aggregate(cost.astype(np.int32), 4, 39))
+    rows, columns = np.nonzero(model.outside(chosen))
+    assert len(rows) > 10
+    assert set(columns.tolist()) == {disparity - 1}
+    assert (rows >= 1).all() and (chosen[rows, columns] <= columns + rows).all()
+    assert (best[rows, columns] >= 96).all()
+    assert ((model.select(best, chosen, 255)[rows, columns] & 63) == 63).all()
+
+
+def test_outside_sweep():
+    """Column 0 and row 0 never fire, and the chosen d never exceeds x + y."""
+    rng = np.random.default_rng(6)
+    frames = results = fired = 0
+    for number in range(120):
+        height, width = 12, 64
+        kind = number % 4
+        right = rng.integers(0, 256, (height, width))
+        left = rng.integers(0, 256, (height, width))
+        disparity = int(rng.integers(1, 48))
+        if kind == 1:
+            left[:, disparity:] = right[:, :width - disparity]
+        elif kind == 2:
+            ramp = 3 * np.arange(width)[np.newaxis, :] + np.arange(height)[:, np.newaxis]
+            right[:, :disparity + 2] = (250 - ramp)[:, :disparity + 2]
+            left[:, disparity:] = right[:, :width - disparity]
+            left[:, :disparity] = (5 + ramp)[:, :disparity]
+        elif kind == 3:
+            levels = 1 << int(rng.integers(1, 4))
+            left = rng.integers(0, levels, (height, width)) * (255 // (levels - 1))
+            right = rng.integers(0, levels, (height, width)) * (255 // (levels - 1))
+        p1, p2 = int(rng.integers(0, 64)), int(rng.integers(0, 40))
+        cost = model.matching_costs(model.census(left), model.census(right))
+        best, chosen = model.choose(model.aggregate(cost, p1, p2))
+        columns = np.arange(width)[np.newaxis, :]
+        rows = np.arange(height)[:, np.newaxis]
+        outside = model.outside(chosen)
+        assert not outside[0].any() and not outside[:, 0].any()
+        assert (chosen <= columns + rows).all()
+        assert (best[outside] >= 96).all()
+        frames += 1
+        results += chosen.size
+        fired += int(outside.sum())
+    print(f"{frames} frames, {results} results, {fired} outside", end=" ", flush=True)
+
+
 def frame_events(width, height, seed, tuser=True, idle=0):
     rng = random.Random(seed)
     events = []
--- a/model/README.rst
+++ b/model/README.rst
@@ -12,7 +12,8 @@
 The model covers:
 
 * census codes with padding, costs, the four paths, selection with the
-  threshold and code 63
+  threshold and code 63, and from release 1.1 code 63 for a chosen disparity
+  greater than the result's column
 * framing by pixel count, dropped pixels, long frames and abandoned frames
 * the configuration ring with its clamping, taken at a start of frame
 * ring reset (defaults at the next start of frame) and core reset (a new
@@ -32,15 +33,22 @@
    python3 model/gen_cases.py --check    # compare with the files on disk
 
 A full run takes a few seconds. Each case prints its pixel, result and timed
-result counts and an estimate of its simulated cycles. Commit the cases
+result counts, its results with code 63, the results that the outside rule
+changes and those where both rules hold, the results whose disparity equals
+their column, and an estimate of its simulated cycles. Commit the cases
 together with the generator that wrote them.
 
+The generator refuses a case in which the outside rule changes a result in
+column 0 or row 0, changes one whose cost is below 96, or in which any chosen
+disparity exceeds x + y. A case built with ``fires=True`` must change at least
+one result.
+
 Case files
 ----------
 
-Each test ``NAME`` has ``tests/cases/NAME/stim.hex`` and ``expect.hex``, one
-64-bit word per line in hex. The first line is a ``//`` header. The testbench
-executes the stimulus events in order:
+Each test ``NAME`` has ``tests/cases/NAME/stim.hex``, ``expect.hex`` and
+``outside.hex``, one 64-bit word per line in hex. The first line is a ``//``
+header. The testbench executes the stimulus events in order:
 
 .. list-table::
    :header-rows: 1
@@ -81,16 +89,38 @@
      - index of the PIXEL event of pixel (x, y) itself
    * - [35:20]
      - offset in cycles from that beat to the window time, 0 if not checked
+   * - [19]
+     - the chosen disparity exceeds x and the cost exceeds the threshold, so
+       both rules give code 63
+   * - [18]
+     - the chosen disparity exceeds x and the cost is within the threshold, so
+       the outside rule alone gives code 63
    * - [17], [16], [15:0]
      - tuser, tlast, tdata
 
+``outside.hex`` holds one word, the case's plan for the outside rule:
+
+.. list-table::
+   :header-rows: 1
+
+   * - Bits
+     - Field
+   * - [63]
+     - the case is built to fire the rule, so the testbench fails if no
+       result is changed
+   * - [47:24]
+     - results with bit 19 set
+   * - [23:0]
+     - results with bit 18 set
+
 In test mode the testbench raises ``scan_mode``, pulses ``rst_n`` low for
 less than a cycle, so that no clock edge samples it, and then holds
 ``scan_mode`` high for the [15:0] cycles, at least two, while the reset
 synchronizers refill. The first ``in_tready`` after such a reset is not timed.
 
 The testbench drops the expected results of earlier segments at a core reset,
-because results in flight are lost. Where the offset is not 0, the result must
+because results in flight are lost. It counts the dropped results with bit 18
+or 19 set, so that its totals match the plan exactly. Where the offset is not 0, the result must
 appear exactly 20 cycles after the beat's acceptance plus the offset.
 
 Latency offsets
@@ -118,7 +148,7 @@
 -----
 
 All frames are 64 wide and 8 high unless stated. Together the tests take about
-128,000 simulated cycles.
+234,000 simulated cycles.
 
 .. list-table::
    :header-rows: 1
@@ -178,3 +208,15 @@
      - 4
      - 64 wide with one idle slot between rows (P = 65), then 65 wide with
        random single idle slots, timed from window times.
+   * - outside
+     - 11
+     - The west border under the outside rule. A real match at disparity 16
+       from column 16 eastward beside a band whose census is the complement
+       of the right image's, with P2 39, once at threshold 255 and once at
+       96 (64 x 24). Frames in which every left pixel up to column 50 matches
+       the right image's column 0, so that the chosen disparity equals the
+       column from 1 to 47. A natural pair. A core reset and an abandoned
+       frame, each in mid-row, and a ring reset in mid-frame, each followed by
+       such a frame. The default 640 x 400 frame after the ring reset is
+       abandoned after six rows for a 640 x 8 frame of the first scene at
+       disparity 47.
