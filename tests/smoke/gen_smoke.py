#!/usr/bin/env python3
# Smoke test data

import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "model"))
import mgm_model as model  # noqa: E402

WIDTH = 64
HEIGHT = 8
FRAMES = 2
CONFIG = model.Config(p1=8, p2=32, threshold=200, width=WIDTH, height=HEIGHT)


def stereo_pair(rng):
    right = rng.integers(0, 256, size=(HEIGHT, WIDTH + 16))
    left = right[:, 16 - 6:16 - 6 + WIDTH].copy()
    right = right[:, 16:16 + WIDTH]

    # add noise so that the costs are not all zero
    noise = rng.integers(-2, 3, size=left.shape)
    left = np.clip(left + noise, 0, 255)
    return left, right


def main():
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(7)

    # Write the pixel words and the expected result words
    pixels = []
    results = []
    for frame in range(FRAMES):
        left, right = stereo_pair(rng)
        pixels += [int(right[y, x]) << 8 | int(left[y, x]) for y in range(HEIGHT) for x in range(WIDTH)]
        tdata = model.disparity_frame(left, right, CONFIG)
        results += [int(value) for value in tdata.flatten()]
        print(f"frame {frame}: {WIDTH} x {HEIGHT}, {int(np.sum(tdata & 63 != 63))} matched pixels")

    (folder / "pixels.hex").write_text("".join(f"{word:04x}\n" for word in pixels))
    (folder / "expect.hex").write_text("".join(f"{word:04x}\n" for word in results))
    (folder / "config.hex").write_text(f"{CONFIG.pack():010x}\n")
    print(f"wrote {len(pixels)} pixels and {len(results)} results to {folder}")


if __name__ == "__main__":
    main()
