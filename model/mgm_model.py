# hussar-mgm reference model

from dataclasses import dataclass

import numpy as np

DISPARITIES = 48
NO_MATCH = 63
PATHS = ("left", "up", "upleft", "upright")


# hold a configuration word

@dataclass(frozen=True)
class Config:
    p1: int
    p2: int
    threshold: int
    width: int
    height: int

    def pack(self):
        return ((self.p1 & 63) << 34 | (self.p2 & 63) << 28 | (self.threshold & 255) << 20
                | (self.width & 1023) << 10 | (self.height & 1023))

    @classmethod
    def unpack(cls, value):
        return cls(p1=value >> 34 & 63, p2=value >> 28 & 63, threshold=value >> 20 & 255,
                   width=value >> 10 & 1023, height=value & 1023)

    def clamped(self):
        return Config(p1=self.p1, p2=min(self.p2, 39), threshold=self.threshold,
                      width=min(max(self.width, 64), 640), height=max(self.height, 8))


DEFAULT = Config(p1=8, p2=32, threshold=200, width=640, height=400)


# compute census codes and costs

def census(image):
    image = np.asarray(image, dtype=np.int32)
    height, width = image.shape

    # Pad with -1 so that a neighbor outside the image is never less than the center.
    padded = np.pad(image, 2, constant_values=-1)
    code = np.zeros((height, width), dtype=np.int64)
    bit = 23
    for dy in range(-2, 3):
        for dx in range(-2, 3):
            if dx == 0 and dy == 0:
                continue
            neighbor = padded[2 + dy:2 + dy + height, 2 + dx:2 + dx + width]
            less = (neighbor >= 0) & (neighbor < image)
            code |= less.astype(np.int64) << bit
            bit -= 1
    return code


_BYTE_WEIGHT = np.array([bin(value).count("1") for value in range(256)], dtype=np.int32)


def popcount24(values):
    return (_BYTE_WEIGHT[values & 255] + _BYTE_WEIGHT[values >> 8 & 255]
            + _BYTE_WEIGHT[values >> 16 & 255])


def matching_costs(left_code, right_code):
    height, width = left_code.shape
    cost = np.full((height, width, DISPARITIES), 24, dtype=np.int32)
    for d in range(min(DISPARITIES, width)):
        cost[:, d:, d] = popcount24(left_code[:, d:] ^ right_code[:, :width - d])
    return cost


# aggregate the four paths

def smooth(previous, p1, p2):
    """T(d) of a predecessor vector, over the last axis."""
    lowest = previous.min(axis=-1, keepdims=True)
    best = np.minimum(previous, lowest + p2)
    best[..., 1:] = np.minimum(best[..., 1:], previous[..., :-1] + p1)
    best[..., :-1] = np.minimum(best[..., :-1], previous[..., 1:] + p1)
    return best - lowest


def aggregate(cost, p1, p2):
    height, width, _ = cost.shape
    paths = {name: np.zeros_like(cost) for name in PATHS}
    outside = np.zeros(DISPARITIES, dtype=np.int32)
    outside_row = np.zeros((width, DISPARITIES), dtype=np.int32)

    for y in range(height):
        row_cost = cost[y]

        # smooth the predecessors in the row above
        above = {}
        for name in PATHS:
            previous = paths[name][y - 1] if y > 0 else outside_row
            above[name] = smooth(previous, p1, p2)
        zero_column = smooth(outside, p1, p2)[np.newaxis]
        above_left = {name: np.concatenate((zero_column, above[name][:-1])) for name in PATHS}
        above_right = {name: np.concatenate((above[name][1:], zero_column)) for name in PATHS}

        # run left and up along the row
        left, up = paths["left"][y], paths["up"][y]
        for x in range(width):
            before_left = smooth(left[x - 1] if x > 0 else outside, p1, p2)
            left[x] = row_cost[x] + (before_left + above["left"][x]) // 2
            before_up = smooth(up[x - 1] if x > 0 else outside, p1, p2)
            up[x] = row_cost[x] + (above["up"][x] + before_up) // 2

        # add the diagonals
        paths["upleft"][y] = row_cost + (above_left["upleft"] + above_right["upleft"]) // 2
        paths["upright"][y] = row_cost + (above_right["upright"] + above_left["upright"]) // 2

    for name in PATHS:
        if paths[name].max(initial=0) > 63:
            raise ArithmeticError(f"{name} path cost above 63")
    return paths


def choose(paths):
    """Minimum summed cost and the lowest disparity that reaches it."""
    total = sum(paths[name] for name in PATHS)
    if total.max(initial=0) > 252:
        raise ArithmeticError("summed cost above 252")
    return total.min(axis=2), total.argmin(axis=2)


def outside(chosen):
    """Where a chosen disparity is greater than its column x."""
    return chosen > np.arange(chosen.shape[-1])


def select(best, chosen, threshold):
    # From release 1.1 a match outside the right image is sent as code 63, and
    # from release 1.3 a minimum at the threshold is rejected too.
    rejected = (best >= threshold) | outside(chosen)
    return best << 8 | np.where(rejected, NO_MATCH, chosen)


def choose_frame(left, right, config):
    cost = matching_costs(census(left), census(right))
    return choose(aggregate(cost, config.p1, config.p2))


def disparity_frame(left, right, config):
    """Result words (tdata) of a frame, one per pixel, for H x W arrays."""
    best, chosen = choose_frame(left, right, config)
    return select(best, chosen, config.threshold)


# encode stimulus events

@dataclass(frozen=True)
class Pixel:
    left: int
    right: int
    tuser: bool = False
    tlast: bool = False
    idle: int = 0


@dataclass(frozen=True)
class Ring:
    value: int


@dataclass(frozen=True)
class CoreReset:
    cycles: int
    phase: int = 3
    test_mode: bool = False


@dataclass(frozen=True)
class RingReset:
    cycles: int


@dataclass(frozen=True)
class Wait:
    cycles: int


@dataclass(frozen=True)
class End:
    pass


def encode(event):
    if isinstance(event, Pixel):
        return (event.idle << 48 | int(event.tuser) << 17 | int(event.tlast) << 16
                | event.right << 8 | event.left)
    if isinstance(event, Ring):
        return 1 << 60 | event.value
    if isinstance(event, CoreReset):
        return 2 << 60 | int(event.test_mode) << 24 | event.phase << 20 | event.cycles
    if isinstance(event, RingReset):
        return 3 << 60 | event.cycles
    if isinstance(event, Wait):
        return 4 << 60 | event.cycles
    if isinstance(event, End):
        return 15 << 60
    raise TypeError(event)


def decode(word):
    opcode = word >> 60
    if opcode == 0:
        return Pixel(left=word & 255, right=word >> 8 & 255, tuser=bool(word >> 17 & 1),
                     tlast=bool(word >> 16 & 1), idle=word >> 48 & 4095)
    if opcode == 1:
        return Ring(word & (1 << 40) - 1)
    if opcode == 2:
        return CoreReset(cycles=word & 65535, phase=word >> 20 & 3,
                         test_mode=bool(word >> 24 & 1))
    if opcode == 3:
        return RingReset(word & 65535)
    if opcode == 4:
        return Wait(word & (1 << 32) - 1)
    if opcode == 15:
        return End()
    raise ValueError(f"unknown opcode {opcode}")


# predict the expected results

@dataclass(frozen=True)
class Result:
    segment: int
    beat: int
    offset: int
    tuser: bool
    tlast: bool
    tdata: int
    x: int = 0
    y: int = 0
    chosen: int = 0
    threshold: int = 255

    @property
    def outside(self):
        return self.chosen > self.x

    @property
    def threshold_rejects(self):
        return self.tdata >> 8 >= self.threshold

    @property
    def changed(self):
        """The outside rule alone sends code 63, where release 1.0 sent the match."""
        return self.outside and not self.threshold_rejects

    @property
    def both(self):
        return self.outside and self.threshold_rejects

    @property
    def at_threshold(self):
        """Release 1.3's threshold rule alone sends code 63, where release 1.2 sent the match."""
        return self.tdata >> 8 == self.threshold and not self.outside

    def encode(self):
        if self.beat >= 1 << 19:
            raise ValueError(f"beat {self.beat} does not fit the 19-bit field")
        return (self.segment << 56 | int(self.at_threshold) << 55 | self.beat << 36
                | self.offset << 20 | int(self.both) << 19 | int(self.changed) << 18
                | int(self.tuser) << 17 | int(self.tlast) << 16 | self.tdata)


@dataclass
class Frame:
    config: Config
    segment: int
    pixels: list
    beats: list
    times: list
    complete: bool = False


def result_count(frame):
    width, height = frame.config.width, frame.config.height
    accepted = len(frame.pixels)
    if frame.complete:
        return width * height

    # Row y is whole once (W-1, y+2) is in, else x <= W-3 needs (x+2, y+2).
    count = 0
    y = 0
    while (y + 3) * width - 1 < accepted:
        count += width
        y += 1
    return count + min(max(accepted - (y + 2) * width - 2, 0), width - 2)


def flush_start(frame):
    """Time of the first flush row, or None where the line period is unknown."""
    width, height = frame.config.width, frame.config.height
    first = frame.times[(height - 2) * width]
    last = frame.times[(height - 1) * width]
    if first[0] != last[0]:
        return None
    return last[0], last[1] + (last[1] - first[1]), last[1] - first[1]


def check_last_row(frame):
    width, height = frame.config.width, frame.config.height
    row_start = frame.times[(height - 1) * width]
    row_end = frame.times[height * width - 1]
    period = row_start[1] - frame.times[(height - 2) * width][1]
    if row_start[0] != row_end[0] or row_end[1] - row_start[1] >= period:
        raise ValueError("the last row of a frame must end within the line period of the row "
                         "before it, or the flush slots overtake it")


def window_time(frame, x, y, flush):
    """(epoch, slot) of the window of pixel (x, y), or None where unknown."""
    width, height = frame.config.width, frame.config.height
    if y >= height - 2:
        if flush is None:
            return None
        epoch, start, period = flush
        return epoch, start + (y - height + 2) * period + x + 2
    if x <= width - 3:
        return frame.times[(y + 2) * width + x + 2]
    epoch, slot = frame.times[(y + 2) * width + width - 1]
    return epoch, slot + x - width + 3


def frame_results(frame, timed):
    width, height = frame.config.width, frame.config.height
    count = result_count(frame)
    if count == 0:
        return []

    # Compute only the rows that hold results, plus the two below them.
    rows = min(height, (count - 1) // width + 3)
    image = np.zeros((rows, width, 2), dtype=np.int32)
    for index, pixel in enumerate(frame.pixels[:rows * width]):
        image[index // width, index % width] = pixel
    best, chosen = choose_frame(image[:, :, 0], image[:, :, 1], frame.config)
    tdata = select(best, chosen, frame.config.threshold)

    flush = None
    if frame.complete:
        check_last_row(frame)
        flush = flush_start(frame)

    # A flush window after a long line lies too far from its own beat for the
    # 16-bit offset, so it is timed from the frame's last beat instead.
    results = []
    for index in range(count):
        y, x = divmod(index, width)
        beat = frame.beats[index]
        offset = 0
        window = window_time(frame, x, y, flush) if timed else None
        if window is not None:
            references = ((frame.times[index], frame.beats[index]),
                          (frame.times[-1], frame.beats[-1]))
            for reference, number in references:
                distance = 3 * (window[1] - reference[1])
                if window[0] == reference[0] and 0 < distance < 65536:
                    beat = number
                    offset = distance
                    break
        results.append(Result(segment=frame.segment, beat=beat, offset=offset,
                              tuser=index == 0, tlast=x == width - 1, tdata=int(tdata[y, x]),
                              x=x, y=y, chosen=int(chosen[y, x]),
                              threshold=frame.config.threshold))
    return results


class Flush:
    """Schedule of the flush of the last complete frame, for the in_tready rules."""

    def __init__(self, frame):
        width, height = frame.config.width, frame.config.height
        self.width = width
        self.row_start = frame.times[(height - 1) * width][1]
        known = flush_start(frame)
        self.period = known[2] if known else None
        self.end = None if known is None else 2 * self.period + width - 1

    def ready_at(self, slot, width, position):
        """Earliest slot at which a beat is surely not held back, or None if unknown."""
        if self.period is None:
            return None
        if width == self.width and position is not None:
            x, y = position
            if y >= 2:
                return slot
            return self.row_start + self.period * (1 + y) + x
        return self.row_start + self.end + 1


def expected_results(events, timed=True):
    """Expected results of a stimulus, in order, as Result records.

    Beat times are kept as (epoch, slot). Slots count from the first beat as if
    every pause took no time, so they are lower bounds. A ring write, a wait, a
    core reset or a possible stall starts a new epoch, and an offset is given
    only where a result's beat and its window lie in the same epoch.
    """
    ring = DEFAULT
    segment = 0
    frame = None
    flush = None
    pending_pause = False
    unknown_rows = False
    epoch = 0
    slot = None
    beat = -1
    ring_reset = None
    results = []

    def close(current):
        if current is not None:
            results.extend(frame_results(current, timed))

    for event in events:
        if isinstance(event, Pixel):
            beat += 1
            if slot is None:
                slot = 0
            else:
                slot += event.idle + 1
            if pending_pause:
                epoch += 1
                pending_pause = False

            # place the beat in its frame
            if event.tuser and ring_reset is not None and slot - ring_reset[0] < 4:
                raise ValueError("a start of frame must come at least 4 slots after a ring reset")
            if event.tuser:
                if frame is not None and not frame.complete:
                    close(frame)
                frame = Frame(config=ring.clamped(), segment=segment, pixels=[], beats=[],
                              times=[])
                unknown_rows = False
            receiving = frame is not None and not frame.complete
            position = None
            width = ring.clamped().width
            if receiving:
                width = frame.config.width
                position = (len(frame.pixels) % width, len(frame.pixels) // width)

            # allow for hold-back behind the previous flush
            if flush is not None:
                earliest = flush.ready_at(slot, width, position)
                if earliest is None:
                    if position is None or position[1] < 2 or unknown_rows:
                        epoch += 1
                        unknown_rows = position is None or position[1] < 2
                elif slot < earliest:
                    epoch += 1
                    slot = earliest
                if flush.end is not None and slot > flush.row_start + flush.end:
                    flush = None

            if receiving:
                frame.pixels.append((event.left, event.right))
                frame.beats.append(beat)
                frame.times.append((epoch, slot))
                if len(frame.pixels) == frame.config.width * frame.config.height:
                    frame.complete = True
                    close(frame)
                    flush = Flush(frame)
        elif isinstance(event, Ring):
            if ring_reset is not None and (slot or 0) - ring_reset[0] < 2 * ring_reset[1] + 10:
                raise ValueError("a ring write must wait until the ring reset has ended")
            ring = Config.unpack(event.value)
            pending_pause = True
        elif isinstance(event, RingReset):
            ring = DEFAULT
            ring_reset = (slot or 0, event.cycles)
        elif isinstance(event, CoreReset):
            if event.test_mode and event.cycles < 2:
                raise ValueError("a reset in test mode must keep scan_mode high for two cycles, "
                                 "until the synchronizers have refilled")
            if frame is not None and not frame.complete:
                close(frame)
            frame = None
            flush = None
            segment += 1
            pending_pause = True
        elif isinstance(event, Wait):
            pending_pause = True
        elif isinstance(event, End):
            break

    if frame is not None and not frame.complete:
        close(frame)
    return results
