#!/usr/bin/env python3
# Search for a stereo pair that fires the outside rule

import argparse
import math
import random
import sys
import time
from pathlib import Path

import numpy as np


def load_model(source):
    sys.path.insert(0, str(Path(source) / "model"))
    import mgm_model
    return mgm_model


def margin(model, left, right, p1, p2):
    """Lowest sum at d <= x less the lowest sum at d > x, best pixel first."""
    cost = model.matching_costs(model.census(left), model.census(right))
    paths = model.aggregate(cost, p1, p2)
    total = sum(paths[name] for name in model.PATHS)
    height, width, _ = total.shape
    best = None
    for y in range(1, height):
        for x in range(1, min(width, model.DISPARITIES - 1)):
            value = int(total[y, x, :x + 1].min() - total[y, x, x + 1:].min())
            if best is None or value > best[0]:
                best = (value, x, y)
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", default=".", help="project root with the model")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--seconds", type=float, default=600)
    parser.add_argument("--width", type=int, default=12)
    parser.add_argument("--height", type=int, default=10)
    parser.add_argument("--levels", type=int, default=8, help="grey levels of the pixels")
    arguments = parser.parse_args()

    model = load_model(arguments.source)
    rng = random.Random(arguments.seed)
    shape = (arguments.height, arguments.width)

    # Start from random images and penalties
    left = np.array([[rng.randrange(arguments.levels) for _ in range(shape[1])] for _ in range(shape[0])])
    right = np.array([[rng.randrange(arguments.levels) for _ in range(shape[1])] for _ in range(shape[0])])
    p1, p2 = rng.randrange(64), rng.randrange(1, 40)
    score = margin(model, left, right, p1, p2)
    best = score + (p1, p2)
    print(f"search: seed {arguments.seed}, {shape[1]} x {shape[0]} pixels, {arguments.levels} levels")

    # Anneal: change one pixel or one penalty at a time
    temperature = 3.0
    start = time.time()
    steps = 0
    while time.time() - start < arguments.seconds:
        steps += 1
        new_left, new_right, new_p1, new_p2 = left.copy(), right.copy(), p1, p2
        move = rng.random()
        if move < 0.45:
            new_left[rng.randrange(shape[0]), rng.randrange(shape[1])] = rng.randrange(arguments.levels)
        elif move < 0.9:
            new_right[rng.randrange(shape[0]), rng.randrange(shape[1])] = rng.randrange(arguments.levels)
        elif move < 0.95:
            new_p1 = min(63, max(0, p1 + rng.choice((-4, -1, 1, 4))))
        else:
            new_p2 = min(39, max(1, p2 + rng.choice((-4, -1, 1, 4))))
        try:
            new_score = margin(model, new_left, new_right, new_p1, new_p2)
        except ArithmeticError:
            continue
        if new_score[0] >= score[0] or rng.random() < math.exp((new_score[0] - score[0]) / temperature):
            left, right, p1, p2, score = new_left, new_right, new_p1, new_p2, new_score
            if score[0] > best[0]:
                best = score + (p1, p2)
                print(f"search: step {steps}, margin {score[0]} at ({score[1]}, {score[2]}), P1 {p1}, P2 {p2}",
                      flush=True)
                if best[0] > 0:
                    np.save(f"outside_left_{arguments.seed}.npy", left)
                    np.save(f"outside_right_{arguments.seed}.npy", right)
        temperature = max(0.3, temperature * 0.9997)

    print(f"search: {steps} steps, best margin {best[0]} at ({best[1]}, {best[2]}), P1 {best[3]}, P2 {best[4]}")
    if best[0] > 0:
        print(f"search: FOUND a pair that fires the outside rule, saved as outside_*_{arguments.seed}.npy")
    return 0


if __name__ == "__main__":
    sys.exit(main())
