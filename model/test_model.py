# hussar-mgm reference model self-test

import dataclasses
import random
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import mgm_model as model  # noqa: E402

PATCH = [
    [10, 20, 30, 40, 50],
    [60, 70, 80, 90, 15],
    [25, 35, 45, 55, 65],
    [75, 85, 95, 5, 44],
    [45, 46, 44, 43, 42],
]


def test_census_patch():
    code = model.census(PATCH)

    # Center 45, neighbors in raster order give bits 23 down to 0:
    # 1111 0 | 0000 1 | 11 00 | 0001 1 | 0011 1 = 0xf07067
    assert code[2, 2] == 0xF07067

    # Pixel (4, 1) has 15 at its center, and only neighbor (3, 3) = 5 is less.
    # That neighbor is number 20, so bit 3. Padded neighbors give 0.
    assert code[1, 4] == 1 << 3

    # Corner (0, 0) is the smallest of its in-image neighbors.
    assert code[0, 0] == 0


def test_cost_left_of_disparity():
    rng = np.random.default_rng(1)
    left = rng.integers(0, 256, (8, 64))
    right = rng.integers(0, 256, (8, 64))
    cost = model.matching_costs(model.census(left), model.census(right))
    for x in range(48):
        assert (cost[:, x, x + 1:] == 24).all()
    assert cost[:, 47:, :].max() <= 24
    assert (cost[:, 5, 0] == model.popcount24(model.census(left)[:, 5]
                                              ^ model.census(right)[:, 5])).all()


def test_path_step():
    previous = np.full(48, 10)
    previous[5], previous[6] = 2, 4

    # smooth with P1 8 and P2 32 around the minimum 2 at d = 5
    smoothed = model.smooth(previous, 8, 32)
    expected = np.full(48, 8)
    expected[5], expected[6] = 0, 2
    assert (smoothed == expected).all()

    # let P2 3 win over every P1 step
    smoothed = model.smooth(previous, 8, 3)
    expected = np.full(48, 3)
    expected[5], expected[6] = 0, 2
    assert (smoothed == expected).all()

    # check a row of two pixels, where (1, 0) gets C + floor(T / 2)
    cost = np.zeros((1, 2, 48), dtype=np.int32)
    cost[0, 0] = previous
    cost[0, 1] = 5
    paths = model.aggregate(cost, 8, 32)
    step = np.full(48, 9)
    step[5], step[6] = 5, 6
    assert (paths["left"][0, 0] == previous).all()
    assert (paths["left"][0, 1] == step).all()
    assert (paths["upleft"][0] == cost[0]).all()


def test_clamp():
    assert model.DEFAULT.pack() == 0x220C8A0190
    assert model.Config.unpack(0x220C8A0190) == model.DEFAULT

    raw = model.Config(p1=63, p2=40, threshold=255, width=63, height=7)
    assert model.Config.unpack(raw.pack()) == raw
    assert raw.clamped() == model.Config(p1=63, p2=39, threshold=255, width=64, height=8)

    kept = model.Config(p1=0, p2=39, threshold=0, width=640, height=1023)
    assert kept.clamped() == kept
    assert model.Config(8, 63, 200, 641, 8).clamped().width == 640
    assert model.Config(8, 63, 200, 1023, 8).clamped() == model.Config(8, 39, 200, 640, 8)
    assert model.Config(8, 32, 200, 64, 0).clamped().height == 8


def test_paths_pairwise_equal():
    rng = np.random.default_rng(2)
    left = rng.integers(0, 256, (8, 64))
    right = np.roll(left, 7, axis=1)
    cost = model.matching_costs(model.census(left), model.census(right))
    paths = model.aggregate(cost, 8, 32)
    assert (paths["left"] == paths["up"]).all()
    assert (paths["upleft"] == paths["upright"]).all()
    assert not (paths["left"] == paths["upleft"]).all()


def test_sum_bound():
    rng = np.random.default_rng(3)
    largest = 0
    for p1, p2 in ((0, 0), (8, 32), (63, 39), (39, 39), (1, 39)):
        left = rng.integers(0, 256, (8, 64))
        right = rng.integers(0, 256, (8, 64))
        cost = model.matching_costs(model.census(left), model.census(right))
        paths = model.aggregate(cost, p1, p2)
        total = sum(paths[name] for name in model.PATHS)
        assert max(paths[name].max() for name in model.PATHS) <= 63
        largest = max(largest, total.max())
    assert largest <= 252


def scalar_frame(left, right, config):
    """Plain-loop version of the whole computation, for a cross-check."""
    height, width = len(left), len(left[0])

    def census(image, x, y):
        code = 0
        for dy in range(-2, 3):
            for dx in range(-2, 3):
                if dx == 0 and dy == 0:
                    continue
                u, v = x + dx, y + dy
                inside = 0 <= u < width and 0 <= v < height
                code = code << 1 | (inside and image[v][u] < image[y][x])
        return code

    codes = [[(census(left, x, y), census(right, x, y)) for x in range(width)]
             for y in range(height)]

    def cost(x, y, d):
        if x < d:
            return 24
        return bin(codes[y][x][0] ^ codes[y][x - d][1]).count("1")

    def penalized(vector):
        lowest = min(vector)
        out = []
        for d in range(48):
            options = [vector[d], lowest + config.p2]
            if d > 0:
                options.append(vector[d - 1] + config.p1)
            if d < 47:
                options.append(vector[d + 1] + config.p1)
            out.append(min(options) - lowest)
        return out

    zero = [0] * 48
    straight, diagonal = {}, {}

    def get(table, x, y):
        return table.get((x, y), zero) if 0 <= x < width and y >= 0 else zero

    words = []
    for y in range(height):
        for x in range(width):
            first = penalized(get(straight, x - 1, y))
            second = penalized(get(straight, x, y - 1))
            straight[x, y] = [cost(x, y, d) + (first[d] + second[d]) // 2 for d in range(48)]
            first = penalized(get(diagonal, x - 1, y - 1))
            second = penalized(get(diagonal, x + 1, y - 1))
            diagonal[x, y] = [cost(x, y, d) + (first[d] + second[d]) // 2 for d in range(48)]
    for y in range(height):
        row = []
        for x in range(width):
            total = [2 * (straight[x, y][d] + diagonal[x, y][d]) for d in range(48)]
            best = min(total)
            chosen = total.index(best)
            disparity = chosen if best < config.threshold and chosen <= x else 63
            row.append(best << 8 | disparity)
        words.append(row)
    return words


def test_scalar_cross_check():
    rng = random.Random(4)
    right = [[rng.getrandbits(8) for _ in range(64)] for _ in range(8)]
    left = [[right[y][x - 9] if x >= 9 else rng.getrandbits(8) for x in range(64)]
            for y in range(8)]
    left[3][20:30] = [77] * 10
    for config in (model.Config(8, 32, 200, 64, 8), model.Config(63, 5, 30, 64, 8),
                   model.Config(8, 32, 0, 64, 8)):
        words = model.disparity_frame(left, right, config)
        assert words.tolist() == scalar_frame(left, right, config)


def live_bits(height, width):
    """Census bits that can differ, per pixel. A neighbour in a row outside
    the image, or west of column 0, is 0 in both codes."""
    bits = np.zeros((height, width), dtype=np.int32)
    for dy in range(-2, 3):
        for dx in range(-2, 3):
            if dx == 0 and dy == 0:
                continue
            rows = (np.arange(height) + dy >= 0) & (np.arange(height) + dy < height)
            columns = np.arange(width) + dx >= 0
            bits += rows[:, np.newaxis] & columns[np.newaxis, :]
    return bits


def test_outside_select():
    best = np.array([[20, 30, 96, 150]])
    chosen = np.array([[0, 2, 2, 2]])

    # send d > x as code 63 and keep the cost, whatever the threshold
    assert model.select(best, chosen, 255).tolist() == [[20 << 8, 30 << 8 | 63, 96 << 8 | 2,
                                                         150 << 8 | 2]]
    assert model.select(best, chosen, 100).tolist() == [[20 << 8, 30 << 8 | 63, 96 << 8 | 2,
                                                         150 << 8 | 63]]
    assert model.outside(chosen).tolist() == [[False, True, False, False]]


def test_threshold_select():
    best = np.array([[0, 94, 96, 98, 96]])
    chosen = np.array([[0, 1, 1, 1, 5]])

    # send a minimum at or above the threshold as code 63, keeping the cost
    assert model.select(best, chosen, 96).tolist() == [[0, 94 << 8 | 1, 96 << 8 | 63,
                                                        98 << 8 | 63, 96 << 8 | 63]]
    assert model.select(best, chosen, 97).tolist() == [[0, 94 << 8 | 1, 96 << 8 | 1,
                                                        98 << 8 | 63, 96 << 8 | 63]]
    assert (model.select(best, chosen, 0) & 63 == 63).all()


def test_threshold_changes():
    """A result is marked exactly where release 1.2's rule sends another word."""
    rng = random.Random(8)
    marked = 0
    for threshold in (0, 2, 40, 96, 212):
        config = model.Config(p1=rng.randrange(64), p2=rng.randrange(40),
                              threshold=threshold, width=64, height=8)
        events = [model.Ring(config.pack())] + frame_events(64, 8, seed=threshold) + [model.End()]
        for result in model.expected_results(events, timed=False):
            cost, chosen = result.tdata >> 8, result.chosen
            released = 63 if cost > threshold or chosen > result.x else chosen
            assert result.at_threshold == (released != result.tdata & 63)
            assert not (result.at_threshold and result.changed)
            marked += result.at_threshold
    assert marked > 0
    print(f"{marked} marked", end=" ", flush=True)


def test_minimum_even_and_bounded():
    """Every minimum is even and at most 2 x 43 + 2 x 63 = 212."""
    rng = np.random.default_rng(9)
    largest = 0
    for number in range(60):
        height, width = 10, 64
        left = rng.integers(0, 256, (height, width))
        right = rng.integers(0, 256, (height, width))
        if number % 3 == 1:
            left = 255 - right
        elif number % 3 == 2:
            left = rng.integers(0, 2, (height, width)) * 255
        p1, p2 = int(rng.integers(0, 64)), int(rng.integers(0, 40))
        cost = model.matching_costs(model.census(left), model.census(right))
        best, _ = model.choose(model.aggregate(cost, p1, p2))
        assert (best % 2 == 0).all()
        largest = max(largest, int(best.max()))
    assert largest <= 212
    print(f"largest minimum {largest}", end=" ", flush=True)


def test_outside_on_ideal_costs():
    # The band west of column 16 costs the most the census allows at every
    # disparity, and every column from 16 on has an exact match at d = 16. A
    # stereo pair cannot give both, because a band like this needs one census
    # code across the right image, whose copy then matches at every disparity.
    rng = np.random.default_rng(5)
    height, width, disparity = 40, 64, 16
    inside = np.arange(48)[np.newaxis, np.newaxis, :] <= np.arange(width)[np.newaxis, :, np.newaxis]
    cost = np.where(inside, live_bits(height, width)[:, :, np.newaxis], 24)
    random_cost = rng.binomial(24, 0.5, (height, width, 48))
    cost[:, disparity:] = np.where(inside[:, disparity:], random_cost[:, disparity:], 24)
    cost[:, disparity:, disparity] = 0
    best, chosen = model.choose(model.aggregate(cost.astype(np.int32), 4, 39))
    rows, columns = np.nonzero(model.outside(chosen))
    assert len(rows) > 10
    assert set(columns.tolist()) == {disparity - 1}
    assert (rows >= 1).all() and (chosen[rows, columns] <= columns + rows).all()
    assert (best[rows, columns] >= 96).all()
    assert ((model.select(best, chosen, 255)[rows, columns] & 63) == 63).all()


def test_outside_sweep():
    """Column 0 and row 0 never fire, and the chosen d never exceeds x + y."""
    rng = np.random.default_rng(6)
    frames = results = fired = 0
    for number in range(120):
        height, width = 12, 64
        kind = number % 4
        right = rng.integers(0, 256, (height, width))
        left = rng.integers(0, 256, (height, width))
        disparity = int(rng.integers(1, 48))
        if kind == 1:
            left[:, disparity:] = right[:, :width - disparity]
        elif kind == 2:
            ramp = 3 * np.arange(width)[np.newaxis, :] + np.arange(height)[:, np.newaxis]
            right[:, :disparity + 2] = (250 - ramp)[:, :disparity + 2]
            left[:, disparity:] = right[:, :width - disparity]
            left[:, :disparity] = (5 + ramp)[:, :disparity]
        elif kind == 3:
            levels = 1 << int(rng.integers(1, 4))
            left = rng.integers(0, levels, (height, width)) * (255 // (levels - 1))
            right = rng.integers(0, levels, (height, width)) * (255 // (levels - 1))
        p1, p2 = int(rng.integers(0, 64)), int(rng.integers(0, 40))
        cost = model.matching_costs(model.census(left), model.census(right))
        best, chosen = model.choose(model.aggregate(cost, p1, p2))
        columns = np.arange(width)[np.newaxis, :]
        rows = np.arange(height)[:, np.newaxis]
        outside = model.outside(chosen)
        assert not outside[0].any() and not outside[:, 0].any()
        assert (chosen <= columns + rows).all()
        assert (best[outside] >= 96).all()
        frames += 1
        results += chosen.size
        fired += int(outside.sum())
    print(f"{frames} frames, {results} results, {fired} outside", end=" ", flush=True)


def frame_events(width, height, seed, tuser=True, idle=0):
    rng = random.Random(seed)
    events = []
    for index in range(width * height):
        events.append(model.Pixel(left=rng.getrandbits(8), right=rng.getrandbits(8),
                                  tuser=tuser and index == 0,
                                  idle=idle if index % width == 0 else 0))
    return events


def test_framing():
    ring = model.Ring(model.Config(8, 32, 200, 64, 8).pack())

    # drop the pixels before the frame and after its end
    events = [ring] + frame_events(64, 1, 1, tuser=False) + frame_events(64, 9, 2)
    results = model.expected_results(events + [model.End()])
    assert len(results) == 512
    assert results[0].beat == 64 and results[0].tuser
    assert [result.tlast for result in results[:64]] == [False] * 63 + [True]
    assert {result.offset for result in results} == {3 * (2 * 64 + 2)}

    # abandon a frame after 5 rows and 20 pixels, leaving rows 0 to 2 and 18 more
    events = [ring] + frame_events(64, 8, 3)[:5 * 64 + 20] + frame_events(64, 8, 4)
    results = model.expected_results(events + [model.End()])
    assert len(results) == 3 * 64 + 18 + 512
    assert results[3 * 64 + 18].tuser and results[3 * 64 + 18].beat == 5 * 64 + 20

    # bring back the defaults with a ring reset
    events = ([ring] + frame_events(64, 8, 5)[:300] + [model.RingReset(4)]
              + frame_events(64, 8, 5)[300:] + frame_events(640, 3, 6))
    results = model.expected_results(events + [model.End()])
    assert len(results) == 512 + 640
    assert results[512 + 639].tlast and not results[512 + 63].tlast

    # start a new segment with a core reset, keeping the configuration
    events = ([ring] + frame_events(64, 8, 7)[:400] + [model.CoreReset(5, phase=1)]
              + frame_events(64, 8, 8))
    results = model.expected_results(events + [model.End()])
    assert {result.segment for result in results[:4 * 64]} == {0}
    assert {result.segment for result in results[-512:]} == {1}

    # treat a reset in test mode alike, once the synchronizers can refill
    events = ([ring] + frame_events(64, 8, 7)[:400] + [model.CoreReset(2, test_mode=True)]
              + frame_events(64, 8, 8))
    assert model.expected_results(events + [model.End()]) == results
    events[401] = model.CoreReset(1, test_mode=True)
    try:
        model.expected_results(events + [model.End()])
    except ValueError:
        pass
    else:
        raise AssertionError("a test-mode reset of one cycle was accepted")


def test_blanking_offsets():
    ring = model.Ring(model.Config(8, 32, 200, 64, 8).pack())
    events = [ring] + frame_events(64, 8, 9, idle=2) + frame_events(64, 8, 10, idle=2)
    results = model.expected_results(events + [model.End()])
    assert {result.offset for result in results} == {3 * (2 * 66 + 2)}


def test_long_line_offsets():
    ring = model.Ring(model.Config(8, 32, 200, 64, 8).pack())
    events = frame_events(64, 8, 11)

    # stretch row 6 to a line period of 64 + 5 * 4000 slots
    for column in (8, 16, 24, 32, 40):
        events[6 * 64 + column] = dataclasses.replace(events[6 * 64 + column], idle=4000)
    period = 64 + 5 * 4000
    results = model.expected_results([ring] + events + [model.End()])

    # Row 6 stays timed, from the last beat where its own lies before the
    # long gaps. Row 7 lies beyond the offset's reach.
    row = results[6 * 64:7 * 64]
    assert all(result.offset for result in row)
    assert [result.beat for result in row[:8]] == [511] * 8
    assert [result.offset for result in row[:8]] == [3 * (period - 63 + x + 2) for x in range(8)]
    assert {result.offset for result in results[7 * 64:]} == {0}


def test_encoding():
    events = [model.Pixel(left=1, right=2, tuser=True, tlast=False, idle=4095),
              model.Ring(model.DEFAULT.pack()), model.CoreReset(7, phase=2),
              model.CoreReset(4, phase=3, test_mode=True),
              model.RingReset(9), model.Wait(123456), model.End()]
    for event in events:
        assert model.decode(model.encode(event)) == event


if __name__ == "__main__":
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_")]
    for name, function in tests:
        print(f"{name} ...", end=" ", flush=True)
        function()
        print("ok", flush=True)
    print(f"{len(tests)} checks passed")
