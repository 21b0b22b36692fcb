#!/usr/bin/env python3
"""Opposed-ramp scenes built to fire the outside rule, and the margin they reach.

The left and up paths of a result at column x see only columns 0 to x. In
them every d > x costs 24, the census maximum, at every pixel, so they favour
d > x only where every d <= x also costs 24 at every pixel they see. The
scene gives them that: in columns 0 to x + 2 the right image is the ramp
-A*col + row and the left image the opposite ramp A*col - row, so every
census code of the right band is one code K and every left code there is its
complement (A > 2 keeps K free of the bits that the west border clears).
East of the band the right image is random texture and the left image copies
the right one shifted by D = x + 1, so that the diagonal paths, which also
see the rows above and east of the result, carry a real match at D > x.

For each target column x the script prints the best margin over the rows,
the lowest sum at d <= x less the lowest sum at d > x (positive fires the
rule), and for the best case the path costs at the target. With P1 >= P2 it
also checks, on every pixel of every scene, that the left and up paths never
cost less at a d > x than at any smaller d; it fails if one does.
"""

import argparse
import sys
from pathlib import Path

import numpy as np


def load_model(source):
    sys.path.insert(0, str(Path(source) / "model"))
    import mgm_model
    return mgm_model


def scene(width, height, x, shift, seed, slope=3):
    """Left and right images of the opposed-ramp scene for target column x."""
    rng = np.random.default_rng(seed)
    band = x + 2
    columns = np.arange(width)[np.newaxis, :]
    rows = np.arange(height)[:, np.newaxis]
    right_ramp = -slope * columns + rows
    right_ramp -= right_ramp[:, :band + 1].min()
    left_ramp = slope * columns - rows
    left_ramp -= left_ramp[:, :band + 1].min()
    if max(right_ramp[:, :band + 1].max(), left_ramp[:, :band + 1].max()) > 255:
        raise ValueError(f"ramp of {band + 1} columns and {height} rows exceeds 255")
    texture = rng.integers(0, 256, size=(height, width))
    right = np.where(columns <= band, right_ramp, texture)
    left = np.array(left_ramp)
    for column in range(band + 1, width):
        left[:, column] = right[:, column - shift] if column >= shift else texture[:, column]
    return left, right


def straight_paths_hold(paths, names):
    """True when no straight path costs less at any d > x than at a smaller d."""
    for name in names:
        cost = paths[name].astype(np.int64)
        _, width, depth = cost.shape
        for x in range(min(width, depth - 1)):
            running = np.maximum.accumulate(cost[:, x, :], axis=1)
            # for every D > x: cost at D must be >= the largest cost below D
            if (cost[:, x, x + 1:] < running[:, x:depth - 1]).any():
                return False
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--source", default=".", help="project root with the model")
    parser.add_argument("--width", type=int, default=128)
    parser.add_argument("--columns", default="4,6,8,10,12,16,20", help="target columns x")
    parser.add_argument("--p1", type=int, default=63)
    parser.add_argument("--p2", type=int, default=39)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--check", action="store_true",
                        help="check the straight paths at any P1; the claim holds only for P1 >= P2")
    arguments = parser.parse_args()
    model = load_model(arguments.source)

    best = None
    checked = 0
    for x in (int(value) for value in arguments.columns.split(",")):
        height = 256 - 3 * (x + 2)
        left, right = scene(arguments.width, height, x, x + 1, arguments.seed)
        cost = model.matching_costs(model.census(left), model.census(right))
        paths = model.aggregate(cost, arguments.p1, arguments.p2)
        if arguments.check or arguments.p1 >= arguments.p2:
            if not straight_paths_hold(paths, ("left", "up")):
                print(f"ramp: FAIL, a straight path favours d > x in the scene of column {x}")
                return 1
            checked += 1
        total = sum(paths[name] for name in model.PATHS).astype(np.int64)
        margin = total[:, x, :x + 1].min(axis=1) - total[:, x, x + 1:].min(axis=1)
        row = int(margin.argmax())
        winner = int(total[row, x, :x + 1].argmin())
        print(f"ramp: column {x}, {height} rows, D {x + 1}: best margin {int(margin[row])} at row {row}, "
              f"inside winner d = {winner}")
        if best is None or margin[row] > best[0]:
            best = (int(margin[row]), x, row, paths, total)

    value, x, row, paths, total = best
    shown = list(range(x + 1)) + [x + 1]
    print(f"ramp: best margin {value} at ({x}, {row}), P1 {arguments.p1}, P2 {arguments.p2}")
    print("ramp: d         " + " ".join(f"{d:3d}" for d in shown))
    for name in ("left", "upright"):
        print(f"ramp: {name:9s} " + " ".join(f"{int(paths[name][row, x, d]):3d}" for d in shown))
    print("ramp: sum       " + " ".join(f"{int(total[row, x, d]):3d}" for d in shown))
    if checked:
        print(f"ramp: straight paths never favour d > x, checked on {checked} scenes")
    if value > 0:
        print("ramp: FOUND a scene that fires the outside rule")
    return 0


if __name__ == "__main__":
    sys.exit(main())
