#!/usr/bin/env python3
# ----------------------------------------------------------------------
# raster_stimulus.py    Triangle passes for the raster comparison
# ----------------------------------------------------------------------

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import pir_model as model  # noqa: E402

# ======================================================================
# Vertices and triangles
# ======================================================================


def attribute(rng, name, extreme):
    low, high = model.ATTRIBUTES[name]
    if extreme:
        return rng.choice([low, high, low + rng.randint(0, 3), high - rng.randint(0, 3)])
    return rng.randint(low, high)


def vertex(rng, x, y, extreme):
    point = dict(valid=True, x=model.clamp(x, -4096, 4095), y=model.clamp(y, -4096, 4095))
    for name in model.ATTRIBUTES:
        point[name] = attribute(rng, name, extreme)
    return point


def candidates(rng):
    while True:
        extreme = rng.random() < 0.3

        # Strip of grid cells, whose triangles share edges
        if rng.random() < 0.45:
            step = rng.choice([6, 10, 16, 24, 40])
            left, top = rng.randint(-64, 1000), rng.randint(-64, 1000)
            columns, rows = rng.randint(1, 6), rng.randint(1, 4)
            grid = [[vertex(rng, left + i * step + rng.randint(-3, 3), top + j * step + rng.randint(-3, 3), extreme)
                     for i in range(columns + 1)] for j in range(rows + 1)]
            for j in range(1, rows + 1):
                for i in range(1, columns + 1):
                    a, b, c, d = grid[j - 1][i - 1], grid[j - 1][i], grid[j][i - 1], grid[j][i]
                    yield (a, b, c)
                    yield (b, d, c)

        # Lone triangle, from a few pixels to far beyond the window
        else:
            size = rng.choice([20, 60, 200, 600, 3000, 8000])
            centre_x, centre_y = rng.randint(-300, 1300), rng.randint(-300, 1300)
            yield tuple(vertex(rng, centre_x + rng.randint(-size, size), centre_y + rng.randint(-size, size), extreme)
                        for _ in range(3))


def signed_area(points):
    x = [point["x"] for point in points]
    y = [point["y"] for point in points]
    return (x[1] - x[0]) * (y[2] - y[0]) - (x[2] - x[0]) * (y[1] - y[0])


# Free planes reach the lanes' clamps and the gradient saturation. Gradients
# that are multiples of 2048 put many offsets on a rounding tie.
def gradient(rng, ties):
    if ties:
        return model.clamp(rng.choice([-1, 1]) * 2048 * rng.randint(0, 1 << rng.randint(0, 19)), -(1 << 31), (1 << 31) - 1)
    magnitude = rng.randint(0, 1 << rng.randint(0, 31))
    return model.clamp(rng.choice([-1, 1]) * magnitude, -(1 << 31), (1 << 31) - 1)


def triangles(rng, count):
    source = candidates(rng)
    kept = []
    while len(kept) < count:
        points = next(source)
        if signed_area(points) < 0 and rng.random() < 0.8:
            points = (points[0], points[2], points[1])
        triangle = model.setup(points)
        if triangle is None:
            continue
        choice = rng.random()
        if choice < 0.35:
            ties = choice < 0.15
            for name, (low, high) in model.ATTRIBUTES.items():
                triangle["planes"][name] = (rng.randint(low, high), gradient(rng, ties), gradient(rng, ties))
        kept.append(triangle)
    return kept


# ======================================================================
# Output
# ======================================================================


def field(value, bits):
    return "%x" % (value & ((1 << bits) - 1))


def triangle_line(triangle, last, empty):
    fields = [field(int(last), 1), field(int(empty), 1)]
    fields += [field(bound, 6) for bound in triangle["box"]]
    for a, b, c, top_left in triangle["edges"]:
        fields += [field(a, 16), field(b, 16), field(c, 32), field(int(top_left), 1)]
    fields += [field(triangle["x0"], 14), field(triangle["y0"], 14)]
    for name in model.ATTRIBUTES:
        a0, gx, gy = triangle["planes"][name]
        fields += [field(a0, 21), field(gx, 32), field(gy, 32)]
    return "triangle " + " ".join(fields)


def sun_vector(rng):
    if rng.random() < 0.5:
        return [rng.randint(-8000, 8000), rng.randint(-8000, 8000), rng.randint(8000, 32767)]
    sun = [rng.randint(-32768, 32767) for _ in range(3)]
    if rng.random() < 0.2:
        sun[0] = rng.choice([-32768, 32767])
    return sun


def main():
    parser = argparse.ArgumentParser(description="Triangle passes for the raster comparison")
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--passes", type=int, default=8)
    parser.add_argument("--triangles", type=int, default=120)
    parser.add_argument("output")
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    lines = []
    for index in range(arguments.passes):
        sun = sun_vector(rng)
        clear = int(index == 0 or rng.random() < 0.5)
        reset = int(index > 0 and rng.random() < 0.25)
        lines.append("pass %s %s %s %d %d" % (field(sun[0], 16), field(sun[1], 16), field(sun[2], 16), clear, reset))
        kept = triangles(rng, rng.randint(1, arguments.triangles))

        # A pass whose last cell is culled ends on an empty record.
        closing = rng.random() < 0.2
        for number, triangle in enumerate(kept):
            lines.append(triangle_line(triangle, not closing and number == len(kept) - 1, False))
        if closing:
            lines.append(triangle_line(kept[-1], True, True))
    lines.append("end")

    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
