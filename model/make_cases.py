#!/usr/bin/env python3
# ----------------------------------------------------------------------
# make_cases.py    Generator of the testbench cases
# ----------------------------------------------------------------------

import os
import sys
import textwrap
import time
from fractions import Fraction
from math import isqrt

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pir_model as model                                   # noqa: E402

ROOT  = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

# SUN_TAN is Q8.8, and one post of distance is 256 height units, so the
# horizon falls by SUN_TAN height units per post.
SUN_TAN_SCALE = 256

# Sweep read-modify-write distance in beats that needs forwarding
FORWARD_BEATS = 3


# ======================================================================
# Integer helpers
# ======================================================================

class Random:
    def __init__(self, seed):
        self.state = seed

    def below(self, bound):
        self.state = (self.state * 6364136223846793005 + 1442695040888963407) & ((1 << 64) - 1)
        return (self.state >> 33) % bound

    def between(self, low, high):
        return low + self.below(high - low + 1)


def div_round(numerator, denominator):
    quotient = (2 * abs(numerator) + denominator) // (2 * denominator)
    return quotient if numerator >= 0 else -quotient


def unit(a, b):
    """Q1.14 cosine and sine of the angle whose tangent is b/a."""
    norm = isqrt((a * a + b * b) << 40)
    return div_round(a << 34, norm), div_round(b << 34, norm)


# ======================================================================
# Terrain
# ======================================================================

def hills(columns, rows, seed, base, count, radius, amplitude, noise):
    random = Random(seed)
    bumps = []
    for _ in range(count):
        bumps.append((random.between(0, columns - 1), random.between(0, rows - 1),
                      random.between(*radius), random.between(*amplitude)))
    heights = []
    for j in range(rows):
        row = []
        for i in range(columns):
            h = base
            for ci, cj, r, a in bumps:
                d2 = (i - ci) ** 2 + (j - cj) ** 2
                if d2 < r * r:
                    s = r * r - d2
                    h += a * s * s // r ** 4
            h += random.between(-noise, noise)
            row.append(model.clamp(h, 0, 0xFFFF))
        heights.append(row)
    return heights


def steps(columns, rows, seed, base, rise, spread):
    random = Random(seed)
    return [[base + rise * j + random.between(-spread, spread) for _ in range(columns)]
            for j in range(rows)]


def albedo_map(columns, rows, seed, tile):
    random = Random(seed)
    albedos = []
    for j in range(rows):
        row = []
        for i in range(columns):
            checker = ((i // tile) ^ (j // tile)) & 1
            row.append(model.clamp(150 + 60 * checker + random.between(-40, 40), 1, 255))
        albedos.append(row)
    return albedos


# ======================================================================
# Pose
# ======================================================================

def camera(heading, pitch, roll):
    """Rows right, down and forward in model axes, Q1.14."""
    ux, uy = unit(*heading)
    cp, sp = unit(*pitch)
    cr, sr = unit(*roll)
    forward = [model.rnd(cp * ux, 14), model.rnd(cp * uy, 14), -sp]
    right   = [-uy, ux, 0]
    down    = [-model.rnd(sp * ux, 14), -model.rnd(sp * uy, 14), -cp]
    rolled_right = [model.rnd(cr * right[k] + sr * down[k], 14) for k in range(3)]
    rolled_down  = [model.rnd(cr * down[k] - sr * right[k], 14) for k in range(3)]
    return [rolled_right, rolled_down, forward]


def translation(R, position):
    return [-model.rnd(sum(R[k][c] * position[c] for c in range(3)), 14) for k in range(3)]


def fit(R, T, points, span_pixels):
    """Focal length and centre so the points span span_pixels, centred."""
    ratios = []
    for i, j, h in points:
        pc = model.camera_point(i, j, h, R, T)
        if pc[2] <= 0:
            raise ValueError("a post lies behind the camera")
        ratios.append((Fraction(pc[0], pc[2]), Fraction(pc[1], pc[2])))
    x_low  = min(x for x, _ in ratios)
    x_high = max(x for x, _ in ratios)
    y_low  = min(y for _, y in ratios)
    y_high = max(y for _, y in ratios)
    focal  = Fraction(16 * span_pixels) / max(x_high - x_low, y_high - y_low)
    F  = round(focal)
    CX = round(16 * model.WINDOW // 2 - focal * (x_low + x_high) / 2)
    CY = round(16 * model.WINDOW // 2 - focal * (y_low + y_high) / 2)
    return F, CX, CY


# ======================================================================
# Streams and files
# ======================================================================

def post_stream(heights, albedos, reverse=False, frame_row_start=True, reserved_seed=None):
    rows  = len(heights)
    order = range(rows - 1, -1, -1) if reverse else range(rows)
    random = Random(reserved_seed) if reserved_seed is not None else None
    stream = []
    for count, row in enumerate(order):
        for column, height in enumerate(heights[row]):
            flags = 0
            if column == 0:
                flags = model.ROW_START
                if count == 0:
                    flags = model.FRAME_START | (model.ROW_START if frame_row_start else 0)
            reserved = random.below(64) << 26 if random else 0
            tdata = reserved | flags | albedos[row][column] << 16 | height
            stream.append([tdata, 0])
    stream[-1][1] = 1
    return [tuple(beat) for beat in stream]


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_stream(path, stream):
    words = [tlast << 32 | tdata for tdata, tlast in stream]
    if model.DEM_END in words:
        raise ValueError("a post equals the end marker")
    write_lines(path, ["%09X" % word for word in words] + ["%09X" % model.DEM_END])


def write_regs(path, values, names=None):
    lines = []
    for name, _, _, _ in model.REGISTERS:
        if names is not None and name not in names:
            continue
        address, field = model.encode_field(name, values[name])
        lines.append("%03X%08X" % (address, field))
    write_lines(path, lines + ["%011X" % model.REGS_END])


# ======================================================================
# Purpose checks
# ======================================================================

def unforwarded_sweep(stream, parameters, missed=range(1, FORWARD_BEATS)):
    """Hazards, changed mask bits and the mask if reads miss writes the given beats old."""
    posts = model.region_posts(stream, parameters, parameters.reverse)

    # Beat of each region post at one post per cycle
    beat_of = []
    total = 0
    row = column = 0
    for index, (tdata, _) in enumerate(stream):
        if tdata & model.FRAME_START:
            row, column, total = (parameters.rows - 1 if parameters.reverse else 0), 0, 0
        elif tdata & model.ROW_START:
            row, column = row + (-1 if parameters.reverse else 1), 0
        else:
            column += 1
        i, j = column - parameters.x0, row - parameters.y0
        if 0 <= i < parameters.width and 0 <= j < parameters.height:
            beat_of.append(index)
            total += 1
            if total == len(posts):
                break

    # A read takes the newest state of its column that it does not miss
    history = [[] for _ in range(parameters.width)]
    hazards = 0
    changed = 0
    exact   = model.sweep(posts, parameters)
    mask    = [[0] * parameters.width for _ in range(parameters.height)]
    for (i, j, h, _), beat in zip(posts, beat_of):
        if any(beat - written < FORWARD_BEATS for written, _ in history[i][-FORWARD_BEATS:]):
            hazards += 1
        read = None
        for written, state in reversed(history[i]):
            if beat - written not in missed:
                read = state
                break
        shadow, state = model.sweep_post(read, h, parameters.sun_tan)
        mask[j][i] = shadow
        changed += shadow != exact[j][i]
        history[i].append((beat, state))
    return hazards, changed, mask


# ======================================================================
# Cases
# ======================================================================

def sun_registers(run, rise, toward_north):
    cos_e, sin_e = unit(run, rise)
    return dict(SUN_TAN=div_round(rise * SUN_TAN_SCALE, run),
                SUN_X=0, SUN_Y=-cos_e if toward_north else cos_e, SUN_Z=sin_e)


def pose_registers(heights, region, heading, pitch, roll, distance, span_pixels, znear):
    x0, y0, width, height = region
    points = [(i, j, heights[y0 + j][x0 + i]) for j in range(height) for i in range(width)]
    mean = sum(h for _, _, h in points) // len(points)
    target = (128 * (width - 1), 128 * (height - 1), mean)
    R = camera(heading, pitch, roll)
    position = [target[k] - model.rnd(distance * R[2][k], 14) for k in range(3)]
    T = translation(R, position)
    F, CX, CY = fit(R, T, points, span_pixels)
    values = dict(FOCAL=F, CENTER_X=CX, CENTER_Y=CY, ZNEAR=znear,
                  POSE_TX=T[0], POSE_TY=T[1], POSE_TZ=T[2])
    for k in range(3):
        for c in range(3):
            values[f"POSE_R{k}{c}"] = R[k][c]
    return values


CASES_LIST = []


def case(function):
    CASES_LIST.append(function)
    return function


@case
def workload():
    columns = rows = 128
    heights = hills(columns, rows, seed=11, base=8000, count=18, radius=(6, 22),
                    amplitude=(-2000, 6000), noise=24)
    albedos = albedo_map(columns, rows, seed=12, tile=16)
    region  = (0, 0, 128, 128)
    values  = pose_registers(heights, region, heading=(20, 1), pitch=(2, 5), roll=(1, 0),
                             distance=70000, span_pixels=63, znear=1024)
    values.update(sun_registers(4, 3, toward_north=True))
    return dict(purpose="Sustained workload: full region, hills casting shadows, "
                        "half-pixel cells, posts carry reserved bits.",
                heights=heights, albedos=albedos, region=region, values=values,
                reserved_seed=13)


@case
def small():
    columns = rows = 16
    heights = hills(columns, rows, seed=21, base=3000, count=3, radius=(4, 7),
                    amplitude=(900, 1800), noise=8)
    albedos = albedo_map(columns, rows, seed=22, tile=4)
    region  = (0, 0, 16, 16)
    values  = pose_registers(heights, region, heading=(10, 1), pitch=(1, 1), roll=(1, 0),
                             distance=14000, span_pixels=60, znear=0)
    values.update(sun_registers(2, 1, toward_north=True))
    return dict(purpose="Short frame for the reset and conflict runs, cells of a few pixels.",
                heights=heights, albedos=albedos, region=region, values=values)


def narrow_registers(heights, width):
    region = (0, 2, width, 20)
    values = pose_registers(heights, region, heading=(1, 0), pitch=(1, 8), roll=(1, 0),
                            distance=60000, span_pixels=58, znear=256)
    values.update(sun_registers(2, 1, toward_north=True))
    return region, values


def narrow(width):
    columns, rows = width, 24
    heights = steps(columns, rows, seed=30 + width, base=12000, rise=400, spread=1200)
    albedos = albedo_map(columns, rows, seed=40 + width, tile=2)
    region, values = narrow_registers(heights, width)
    return dict(purpose=f"Sweep of a region {width} post{'s' if width > 1 else ''} wide with a "
                        "horizon that changes on every row.",
                heights=heights, albedos=albedos, region=region, values=values)


@case
def narrow1():
    # A region one post wide forms no cell, so the render that shows its mask
    # is three posts wide at the same origin, on the same terrain with two
    # more columns. The sweep streams column 0 alone, which keeps its region
    # posts back to back.
    definition = narrow(1)
    rows = len(definition["heights"])
    more_heights = steps(2, rows, seed=36, base=12000, rise=400, spread=1200)
    more_albedos = albedo_map(2, rows, seed=46, tile=2)
    heights = [row + more for row, more in zip(definition["heights"], more_heights)]
    albedos = [row + more for row, more in zip(definition["albedos"], more_albedos)]
    region, values = narrow_registers(heights, 3)
    definition["purpose"] += (" The render, three posts wide, shows the sweep's mask"
                              " of column 0.")
    definition["render"] = dict(heights=heights, albedos=albedos, region=region, values=values)
    return definition


@case
def narrow2():
    return narrow(2)


@case
def narrow3():
    return narrow(3)


@case
def quads():
    columns = rows = 8
    heights = hills(columns, rows, seed=51, base=2000, count=2, radius=(3, 5),
                    amplitude=(300, 700), noise=4)
    albedos = albedo_map(columns, rows, seed=52, tile=2)
    region  = (1, 1, 6, 6)
    values  = pose_registers(heights, region, heading=(1, 0), pitch=(1, 2), roll=(2, 3),
                             distance=9000, span_pixels=18, znear=256)
    values.update(sun_registers(3, 2, toward_north=True))
    return dict(purpose="Quads repeated at distances 1, 2 and 3 on shared triangle edges.",
                heights=heights, albedos=albedos, region=region, values=values,
                frame_row_start=False)


@case
def peak():
    columns = rows = 5
    heights = hills(columns, rows, seed=61, base=1500, count=1, radius=(3, 3),
                    amplitude=(300, 300), noise=2)
    albedos = albedo_map(columns, rows, seed=62, tile=1)
    region  = (0, 0, 5, 5)
    values  = pose_registers(heights, region, heading=(1, 0), pitch=(1, 9), roll=(9, 1),
                             distance=6000, span_pixels=76, znear=256)
    values.update(sun_registers(3, 2, toward_north=True))
    return dict(purpose="Large triangles whose quads are fully covered (peak fragment rate).",
                heights=heights, albedos=albedos, region=region, values=values,
                frame_row_start=False)


@case
def reverse():
    columns, rows = 16, 18
    heights = hills(columns, rows, seed=71, base=3000, count=3, radius=(4, 7),
                    amplitude=(900, 1800), noise=8)
    albedos = albedo_map(columns, rows, seed=72, tile=4)
    region  = (0, 1, 16, 16)
    values  = pose_registers(heights, region, heading=(10, 1), pitch=(1, 1), roll=(1, 0),
                             distance=14000, span_pixels=60, znear=0)
    values.update(sun_registers(2, 1, toward_north=False))
    values.update(SWEEP_DIR=1)
    return dict(purpose="Reverse sweep with the sun on the south side, rows sent in "
                        "descending order for the sweep.",
                heights=heights, albedos=albedos, region=region, values=values)


@case
def overrun():
    columns = rows = 64
    heights = hills(columns, rows, seed=81, base=4000, count=8, radius=(5, 12),
                    amplitude=(-800, 2000), noise=16)
    albedos = albedo_map(columns, rows, seed=82, tile=8)
    region  = (0, 0, 64, 64)
    values  = pose_registers(heights, region, heading=(1, 0), pitch=(1, 6), roll=(1, 0),
                             distance=40000, span_pixels=520, znear=256)
    values.update(sun_registers(2, 1, toward_north=True))
    return dict(purpose="Large cells that slow the render below one post per four cycles, "
                        "for the post-queue overrun run.",
                heights=heights, albedos=albedos, region=region, values=values)


# ======================================================================
# Sun off the row axis
# ======================================================================

def ridges(columns, rows, seed, base, amplitude, period, direction, noise):
    """Ridges of triangular profile, rising along a*i + b*j and falling back."""
    random = Random(seed)
    a, b = direction
    heights = []
    for j in range(rows):
        row = []
        for i in range(columns):
            phase = (a * i + b * j) % period
            rise  = min(phase, period - phase)
            h = base + 2 * amplitude * rise // period + random.between(-noise, noise)
            row.append(model.clamp(h, 0, 0xFFFF))
        heights.append(row)
    return heights


def add_terrain(first, second, base):
    return [[model.clamp(a + b - base, 0, 0xFFFF) for a, b in zip(row_a, row_b)]
            for row_a, row_b in zip(first, second)]


def sun_vector(x, y, z):
    """Sun registers: the vector, the tangent of its elevation and the sweep
    direction. The sweep walks away from the sun, so a sun on the south side
    (SUN_Y > 0) takes the reverse sweep."""
    horizontal = isqrt(x * x + y * y)
    tangent = model.clamp(div_round(abs(z) * SUN_TAN_SCALE, max(horizontal, 1)), 0, 0xFFFF)
    return dict(SUN_X=x, SUN_Y=y, SUN_Z=z, SUN_TAN=tangent, SWEEP_DIR=int(y > 0))


def sun_terrain(seed, direction):
    columns = rows = 26
    crests = ridges(columns, rows, seed=seed, base=6000, amplitude=1800, period=14,
                    direction=direction, noise=40)
    bumps = hills(columns, rows, seed=seed + 1, base=6000, count=3, radius=(5, 9),
                  amplitude=(-900, 1500), noise=0)
    return add_terrain(crests, bumps, 6000), albedo_map(columns, rows, seed=seed + 2, tile=3)


SUN_POSE = dict(heading=(-3, 2), pitch=(3, 1), roll=(1, 0), distance=16000, span_pixels=62,
                znear=256)

SUN_REASONS = {
    "REGION":   "24 x 24 posts inside a 26 x 26 model, so that normals at the region's edge read posts outside it",
    "DEM_ROWS": "rows of the model; a reverse sweep starts its row count here",
    "POSE":     "heading (-3, 2) turns the camera about the vertical axis, so the screen's x axis mixes the model's x and y and every plane has an x gradient; pitch (3, 1) looks across the ridges at 18 degrees, so that near ridges hide the slopes behind them and the depth test decides pixels",
    "FOCAL":    "with CENTER_X and CENTER_Y, fitted so that the region spans 62 of the 64 pixels",
    "ZNEAR":    "256 height units, in front of every post",
    "CHAIN_POS": "position 0, the bench reads the window back at once",
}


def sun_case(purpose, terrain_seed, direction, sun, targets, reasons):
    heights, albedos = sun_terrain(terrain_seed, direction)
    region = (1, 1, 24, 24)
    values = pose_registers(heights, region, **SUN_POSE)
    values.update(sun_vector(*sun))
    return dict(purpose=purpose, heights=heights, albedos=albedos, region=region,
                values=values, sun_case=True, targets=targets,
                reasons=dict(SUN_REASONS, **reasons))


@case
def sun_max():
    return sun_case(
        "Sun vector at the largest positive value of every component, over ridges "
        "that rise along x and y.",
        terrain_seed=91, direction=(1, 1), sun=(32767, 32767, 32767), targets=("nx",),
        reasons=dict(
            SUN_X="32767, the largest positive Q1.14 value; the x product reaches 256 x 32767",
            SUN_Y="32767, so that the dot product is largest for a normal of (1, 1, 1)/sqrt(3), a 55 degree slope falling toward +x and +y, where it reaches 256 x 32767 x sqrt(3), 1.7 times the clamp's reach",
            SUN_Z="32767, the third component at its largest; a flat post alone gives 2 x 256 after rounding and clamps",
            SUN_TAN="tangent of the sun's elevation, 32767 over the horizontal length 46339, in Q8.8",
            SWEEP_DIR="1, the sun is on the south side (SUN_Y > 0), so the rows are sent in descending order",
            TERRAIN="ridges along i + j with slopes of 256 height units per post on both faces, so that one face's normal points toward the sun and the other's away",
        ))


@case
def sun_min():
    return sun_case(
        "Sun vector at the most negative value of every component, over ridges "
        "that rise along x and y.",
        terrain_seed=101, direction=(1, 1), sun=(-32768, -32768, -32768), targets=("nx",),
        reasons=dict(
            SUN_X="-32768, the most negative Q1.14 value; the x product reaches -256 x -32768",
            SUN_Y="-32768, so that the dot product is most negative for a normal of (1, 1, 1)/sqrt(3), -256 x 32768 x sqrt(3), the lowest value a unit normal can give",
            SUN_Z="-32768, which the register allows; flat posts then shade 0, and only faces steeper than 45 degrees toward -x and -y get a positive dot product, some of them past the clamp",
            SUN_TAN="tangent of the elevation from the magnitudes, 32768 over 46341, in Q8.8; the sweep reads no sign of SUN_Z",
            SWEEP_DIR="0, SUN_Y is negative, so the rows arrive in ascending order",
            TERRAIN="ridges along i + j as in sun_max, from another seed",
        ))


@case
def sun_small_pos():
    return sun_case(
        "Sun from the north at 45 degrees with SUN_X at +1, over ridges along the rows.",
        terrain_seed=111, direction=(1, 3), sun=(1, -8192, 8192), targets=("z", "nx"),
        reasons=dict(
            SUN_X="+1, the smallest positive value; the x product is nx itself, at most 256, and decides the rounding wherever the rest is an odd multiple of 8192",
            SUN_Y="-8192, so that -8192 x ny + 8192 x nz is a multiple of 8192; where nz - ny is odd the sum without the x term is a rounding tie, which nx breaks, and nx = 0 leaves the tie itself",
            SUN_Z="8192, half of 1.0, so that a lambert factor of 128 or less never clamps and every rounding step shows",
            SUN_TAN="1.0 in Q8.8, the tangent of the 45 degree elevation",
            SWEEP_DIR="0, the sun is on the north side (SUN_Y < 0)",
            TERRAIN="ridges along i + 3j, steep along y and gentle along x, so that nx stays small and often 0",
        ))


@case
def sun_small_neg():
    return sun_case(
        "Sun from the south at 45 degrees with SUN_X at -1, over ridges along the rows.",
        terrain_seed=121, direction=(1, 3), sun=(-1, 8192, 8192), targets=("z", "nx"),
        reasons=dict(
            SUN_X="-1, the smallest negative value; the x product is -nx and decides the rounding wherever the rest is an odd multiple of 8192",
            SUN_Y="8192, so that where ny + nz is odd the sum without the x term is a rounding tie, which -nx breaks, and nx = 0 leaves the tie itself",
            SUN_Z="8192, so that the lambert factor stays at or below 128 and never clamps",
            SUN_TAN="1.0 in Q8.8, the tangent of the 45 degree elevation",
            SWEEP_DIR="1, the sun is on the south side (SUN_Y > 0), so the rows are sent in descending order",
            TERRAIN="ridges along i + 3j as in sun_small_pos, from another seed",
        ))


@case
def sun_tie():
    return sun_case(
        "Sun from the north at 42 degrees with SUN_X at 8192, which puts every odd nx "
        "on a rounding tie, over ridges along the rows.",
        terrain_seed=131, direction=(1, 3), sun=(8192, -16384, 16384), targets=("z", "nx"),
        reasons=dict(
            SUN_X="8192, half of 1.0; the x product is an odd multiple of 8192 for every odd nx, while the y and z products are multiples of 16384, so that every fragment with an odd nx is a rounding tie, rounded away from zero",
            SUN_Y="-16384, a multiple of 16384, so that the y product never moves a tie",
            SUN_Z="16384, 1.0; a flat post gives exactly 256, the clamp's limit, and faces turned toward the sun pass it",
            SUN_TAN="tangent of the elevation, 16384 over the horizontal length 18318, in Q8.8",
            SWEEP_DIR="0, the sun is on the north side (SUN_Y < 0)",
            TERRAIN="ridges along i + 3j as in sun_small_pos, from another seed",
        ))


# ======================================================================
# Attribute clamps of the lanes
# ======================================================================

# Nadir view: pitch of 90 degrees, no roll
NADIR = (0, 1)


def camera_registers(R, position, focal, center, znear):
    T = translation(R, position)
    values = dict(FOCAL=focal, CENTER_X=center[0], CENTER_Y=center[1], ZNEAR=znear,
                  POSE_TX=T[0], POSE_TY=T[1], POSE_TZ=T[2])
    for k in range(3):
        for c in range(3):
            values[f"POSE_R{k}{c}"] = R[k][c]
    return values


def cliff_terrain(columns, rows, seed, cliff):
    """Column 0 at height 0 and column 1 at the cliff's height, so that every
    cell between them lies in one plane, with hills beyond."""
    random = Random(seed)
    heights = [[0, cliff] + [random.between(30000, 58000) for _ in range(columns - 2)]
               for _ in range(rows)]
    albedos = [[random.between(120, 240) for _ in range(columns)] for _ in range(rows)]
    return heights, albedos


@case
def clamp_depth():
    cliff = 60000
    heights, albedos = cliff_terrain(5, 8, seed=7, cliff=cliff)
    x, y = 483, 467
    position = [x, y, cliff * x // 256 + 141]
    values = camera_registers(camera((12, 11), NADIR, (1, 0)), position, focal=43908,
                              center=(543, 619), znear=256)
    values.update(sun_registers(1, 2, toward_north=True))
    return dict(
        purpose="Depth planes past both ends of the depth clamp, from slivers of a cliff "
                "seen edge-on.",
        heights=heights, albedos=albedos, region=(0, 0, 5, 8), values=values,
        clamp="z", reasons=dict(
            REGION="5 x 8 posts, the whole model; the cliff runs along the region's columns 0 and 1",
            DEM_ROWS="rows of the model",
            SWEEP_DIR="0, the sun is on the north side (SUN_Y < 0)",
            SUN_TAN="2.0 in Q8.8, the tangent of the sun's elevation, so that the cliff casts a short shadow",
            POSE="the camera looks straight down with heading (12, 11) and stands 141 height units above the plane of the cliff posts, 1.9 post spacings from column 0 along the rows; every triangle between columns 0 and 1 then projects onto one line, and the rounding of the screen positions leaves slivers with a cross product of 2 to 13 subpixels squared whose depth gradients pass the 32-bit limit of setup",
            FOCAL="43908, with CENTER_X and CENTER_Y, puts the hills beyond the cliff into the window and the centre of pixel (52, 37) inside two of the slivers, which share the post at the cliff's top",
            ZNEAR="256 height units, in front of every post",
            SUN_X="0, the sun lies in the plane of the columns",
            SUN_Y="negative, with SUN_Z, a sun from the north at 63 degrees, so that the hills are lit",
            SUN_Z="positive, with SUN_Y",
            CHAIN_POS="position 0, the bench reads the window back at once",
            TERRAIN="column 0 at height 0 and column 1 at 60000, a cliff whose cells all lie in one plane through the camera, and hills between 30000 and 58000 beyond it",
        ))


@case
def clamp_albedo():
    heights = [[2014, 2016, 2000], [2015, 2019, 1998]]
    albedos = [[1, 0, 254], [0, 255, 255]]
    values = camera_registers(camera((1, 20), (10, 2), (5, -5)), [268, -624, 2150],
                              focal=10750, center=(-87, 222), znear=256)
    values.update(sun_registers(3, 2, toward_north=True))
    return dict(
        purpose="Albedo planes past both ends of the albedo clamp, from nearly flat "
                "planes whose first vertex lies far outside the window.",
        heights=heights, albedos=albedos, region=(0, 0, 3, 2), values=values,
        clamp="q", reasons=dict(
            REGION="3 x 2 posts, two cells whose four triangles cover the window",
            DEM_ROWS="rows of the model",
            SWEEP_DIR="0, the sun is on the north side (SUN_Y < 0)",
            SUN_TAN="the tangent of the sun's elevation in Q8.8; the terrain is nearly flat and no post is shadowed, so that the albedo planes keep their values",
            POSE="heading (1, 20) looks along the rows at a pitch of 11 degrees and a roll of 45 degrees, close to the terrain, so that the cells are long on the screen and lie across its diagonal, and every vertex lies up to 3,500 subpixels from the centre of the window in x and in y",
            FOCAL="10750, with CENTER_X and CENTER_Y, places the window at the middle column, where the plane of albedos (1, 0, 0) in the first cell and the plane of albedos (254, 255, 255) in the second cell end far from their first vertices; a gradient rounded to Q.12 then misses the plane by more than half a unit there",
            ZNEAR="256 height units, in front of every post",
            SUN_X="0, the sun lies in the plane of the columns",
            SUN_Y="negative, with SUN_Z, a sun from the north at 34 degrees",
            SUN_Z="positive, with SUN_Y",
            CHAIN_POS="position 0, the bench reads the window back at once",
            TERRAIN="heights within 20 units of 2000, albedos 1, 0, 254 in the first row and 0, 255, 255 in the second",
        ))


def reason_group(register):
    if register.startswith("REGION_"):
        return "REGION"
    if register.startswith("POSE_"):
        return "POSE"
    if register in ("FOCAL", "CENTER_X", "CENTER_Y"):
        return "FOCAL"
    return register


# Model variants for the sun cases
ATTRIBUTE_NAMES = list(model.ATTRIBUTES)


def gradient_variant(target, source):
    """Setup whose plane target takes the x gradient of plane source."""
    def variant(p):
        t = SETUP(p)
        if t is not None:
            planes = dict(t["planes"])
            planes[target] = (planes[target][0], t["planes"][source][1], planes[target][2])
            t = dict(t, planes=planes)
        return t
    return variant


SETUP = model.setup


def variant_pixels(folder, window, setup=None, values=None):
    """Window pixels that differ when the frame runs with another setup or registers."""
    model.setup = setup if setup is not None else SETUP
    try:
        if values is None:
            other, _, _ = model.run_case(folder)
        else:
            parameters = model.Parameters(values)
            sweep_stream = model.read_stream(os.path.join(folder, "dem_sweep.hex"))
            render_stream = model.read_stream(os.path.join(folder, "dem.hex"))
            other, _, _ = model.run_frame(values, sweep_stream, render_stream)
    finally:
        model.setup = SETUP
    return sum(a != b for a, b in zip(window, other))


def lambert_figures(trace, values):
    """Dot products of the covered fragments, from the interpolated normals."""
    sun = (values["SUN_X"], values["SUN_Y"], values["SUN_Z"])
    triangles = {record["index"]: record for record in trace["triangle"]}
    dots = []
    for fragment in trace["fragment"]:
        t = triangles[fragment["triangle"]]["setup"]
        X, Y = 16 * fragment["px"] + 8, 16 * fragment["py"] + 8
        n = []
        for name in ("nx", "ny", "nz"):
            a0, gx, gy = t["planes"][name]
            lo, hi = model.ATTRIBUTES[name]
            n.append(model.clamp(a0 + model.rnd(gx * (X - t["x0"]) + gy * (Y - t["y0"]), 12), lo, hi))
        dot = sum(n[k] * sun[k] for k in range(3))
        rest = dot - n[0] * sun[0]
        dots.append((dot, rest))
    half = 1 << 13
    return dict(
        low=min(dot for dot, _ in dots),
        high=max(dot for dot, _ in dots),
        negative=sum(1 for dot, _ in dots if model.rnd(dot, 14) < 0),
        clamped=sum(1 for dot, _ in dots if model.rnd(dot, 14) > 256),
        ties=sum(1 for dot, _ in dots if dot % (2 * half) == half),
        decided=sum(1 for dot, rest in dots
                    if model.clamp(model.rnd(dot, 14), 0, 256) != model.clamp(model.rnd(rest, 14), 0, 256)),
        reach=256 * isqrt(sum(s * s for s in sun)))


def sun_figures(folder, values, window, trace):
    figures = lambert_figures(trace, values)
    figures["no_x"] = variant_pixels(folder, window, values=dict(values, SUN_X=0))
    figures["flipped_x"] = variant_pixels(folder, window, values=dict(values, SUN_X=min(-values["SUN_X"], 32767)))
    figures["variants"] = [(target, source, variant_pixels(folder, window, gradient_variant(target, source)))
                           for target in ATTRIBUTE_NAMES for source in ATTRIBUTE_NAMES
                           if target != source]
    return figures


# Model variant and figures for the clamp cases
FRAGMENT = model.fragment

ATTRIBUTE_BITS = {"z": 20, "q": 8}


def unclamped(t, name, px, py):
    a0, gx, gy = t["planes"][name]
    X, Y = 16 * px + 8, 16 * py + 8
    return a0 + model.rnd(gx * (X - t["x0"]) + gy * (Y - t["y0"]), 12)


def wrapping_fragment(name):
    """Fragment whose attribute name keeps its low bits in place of the clamp."""
    low, high = model.ATTRIBUTES[name]
    bits = ATTRIBUTE_BITS[name]

    def variant(t, px, py, sun):
        value = unclamped(t, name, px, py)
        if low <= value <= high:
            return FRAGMENT(t, px, py, sun)
        planes = dict(t["planes"])
        planes[name] = (value & ((1 << bits) - 1), 0, 0)
        return FRAGMENT(dict(t, planes=planes), px, py, sun)
    return variant


def clamp_figures(folder, window, trace, name):
    """Covered fragments whose attribute passes either end of its clamp."""
    low, high = model.ATTRIBUTES[name]
    triangles = {record["index"]: record for record in trace["triangle"]}
    below = above = below_written = above_written = 0
    least, most = low, high
    for fragment in trace["fragment"]:
        value = unclamped(triangles[fragment["triangle"]]["setup"], name, fragment["px"], fragment["py"])
        least = min(least, value)
        most = max(most, value)
        if value < low:
            below += 1
            below_written += fragment["passed"]
        if value > high:
            above += 1
            above_written += fragment["passed"]
    model.fragment = wrapping_fragment(name)
    try:
        other, _, _ = model.run_case(folder)
    finally:
        model.fragment = FRAGMENT
    return dict(name=name, low=low, high=high, below=below, above=above, least=least, most=most,
                below_written=below_written, above_written=above_written,
                wrapped=sum(a != b for a, b in zip(window, other)))


# ======================================================================
# Generation
# ======================================================================

def registers(definition):
    x0, y0, width, height = definition["region"]
    values = {name: 0 for name, _, _, _ in model.REGISTERS}
    values.update(REGION_X0=x0, REGION_Y0=y0, REGION_W=width, REGION_H=height,
                  DEM_ROWS=len(definition["heights"]))
    values.update(definition["values"])
    return values


def estimated_cycles(trace):
    """Setup takes two cycles a triangle, the walk one cycle a visited quad."""
    return sum(max(2, record["visited"]) for record in trace["triangle"])


def reverse_equivalent(definition, values, mask):
    """Forward sweep of the row-flipped terrain with the sun on the same side."""
    heights = definition["heights"][::-1]
    albedos = definition["albedos"][::-1]
    x0, y0, width, height = definition["region"]
    flipped = dict(values, SWEEP_DIR=0, REGION_Y0=len(heights) - y0 - height)
    parameters = model.Parameters(flipped)
    posts = model.region_posts(post_stream(heights, albedos), parameters, False)
    return model.sweep(posts, parameters)[::-1] == mask


def mask_dependence(render_values, render_stream, mask, window, sweep_stream, parameters):
    """Window pixels that change when the render gets a corrupted mask."""
    def changed_pixels(corrupted):
        other = model.render_frame(render_values, render_stream, corrupted,
                                   model.new_statistics())
        return sum(a != b for a, b in zip(window, other))

    # Each bit of column 0 flipped alone
    flips = []
    for j in range(len(mask)):
        corrupted = [row[:] for row in mask]
        corrupted[j][0] ^= 1
        flips.append(changed_pixels(corrupted))

    # Masks of sweeps whose reads miss recent writes
    stale = []
    for missed in ((1,), (1, 2)):
        _, lost, stale_mask = unforwarded_sweep(sweep_stream, parameters, missed)
        stale.append((missed, lost, changed_pixels(stale_mask)))
    return dict(flips=flips, stale=stale)


def generate(name, definition):
    if "events" in definition:
        return generate_sequence(name, definition)
    folder = os.path.join(CASES, name)
    os.makedirs(folder, exist_ok=True)
    values = registers(definition)
    frame_row_start = definition.get("frame_row_start", True)
    reserved_seed   = definition.get("reserved_seed")

    # Render registers and terrain, where they differ from the sweep's
    render = definition.get("render")
    render_definition = render if render else definition
    render_values = registers(render) if render else values
    render_writes = [register for register, _, _, _ in model.REGISTERS
                     if render_values[register] != values[register]]

    # Stimulus files
    render_stream = post_stream(render_definition["heights"], render_definition["albedos"],
                                frame_row_start=frame_row_start, reserved_seed=reserved_seed)
    sweep_stream  = post_stream(definition["heights"], definition["albedos"],
                                reverse=values["SWEEP_DIR"] == 1,
                                frame_row_start=frame_row_start, reserved_seed=reserved_seed)
    write_regs(os.path.join(folder, "regs.hex"), values)
    render_path = os.path.join(folder, "regs_render.hex")
    if render:
        write_regs(render_path, render_values, render_writes)
    elif os.path.exists(render_path):
        os.remove(render_path)
    write_stream(os.path.join(folder, "dem.hex"), render_stream)
    write_stream(os.path.join(folder, "dem_sweep.hex"), sweep_stream)

    # Expected results from the files as written
    trace = {kind: [] for kind in model.KINDS}
    window, statistics, mask = model.run_case(folder, trace)
    write_lines(os.path.join(folder, "window.hex"), ["%03X" % shade for shade in window])
    write_lines(os.path.join(folder, "meta.hex"),
                ["%08X" % word for word in model.meta_words(statistics)])
    height = values["REGION_H"]
    write_lines(os.path.join(folder, "mask.hex"),
                ["%08X" % word for word in model.mask_words(mask)[:4 * height]])

    # Figures for case.txt
    parameters = model.Parameters(values)
    hazards, lost, _ = unforwarded_sweep(sweep_stream, parameters)
    written = {(f["px"], f["py"]) for f in trace["fragment"] if f["passed"]}
    valid = [record["vertex"] for record in trace["vertex"] if record["vertex"]["valid"]]
    xs = [v["x"] for v in valid]
    ys = [v["y"] for v in valid]
    W, H = render_values["REGION_W"], render_values["REGION_H"]
    cell = Fraction(max(max(xs) - min(xs), max(ys) - min(ys)), 16 * max(W - 1, H - 1, 1)) \
        if valid else Fraction(0)
    cycles = estimated_cycles(trace)
    posts  = statistics["region_posts"]
    figures = dict(hazards=hazards, lost=lost, covered=len(written), cell=cell,
                   cycles=cycles, cycles_per_post=Fraction(cycles, posts),
                   invalid=len(trace["vertex"]) - len(valid))

    checks = []
    if name == "reverse":
        checks.append(("reverse sweep equals the forward sweep of the flipped terrain",
                       reverse_equivalent(definition, values, mask)))
    if render:
        dependence = mask_dependence(render_values, render_stream, mask, window,
                                     sweep_stream, parameters)
        figures["dependence"] = dependence
        checks.append(("every mask bit of column 0 changes the window when flipped alone",
                       all(dependence["flips"])))
        checks.append(("the window changes when sweep reads miss the write one beat before",
                       dependence["stale"][0][2] > 0))
        wide_posts = model.region_posts(render_stream, parameters, parameters.reverse)
        checks.append(("a sweep of the render's stream gives the same mask",
                       model.sweep(wide_posts, parameters) == mask))
    if definition.get("sun_case"):
        sun = sun_figures(folder, values, window, trace)
        figures["sun"] = sun
        checks.append(("the window changes with SUN_X set to 0", sun["no_x"] > 0))
        checks.append(("the window changes with SUN_X of the other sign", sun["flipped_x"] > 0))
        checks.append(("some fragments fail the depth test", statistics["fragments"] > statistics["passed"]))
        for target, source, pixels in sun["variants"]:
            if target in definition["targets"]:
                checks.append((f"the window changes when plane {target} takes the x gradient of {source}",
                               pixels > 0))
        cleared = [[0] * values["REGION_W"] for _ in range(values["REGION_H"])]
        shadowless = model.render_frame(values, render_stream, cleared, model.new_statistics())
        checks.append(("the window changes when the mask is cleared",
                       any(a != b for a, b in zip(window, shadowless))))
    if definition.get("clamp"):
        attribute = definition["clamp"]
        clamp = clamp_figures(folder, window, trace, attribute)
        figures["clamp"] = clamp
        checks.append((f"covered fragments take {attribute} below {clamp['low']} before the clamp",
                       clamp["below"] > 0))
        checks.append((f"covered fragments take {attribute} above {clamp['high']} before the clamp",
                       clamp["above"] > 0))
        checks.append((f"the window changes when {attribute} keeps its low bits in place of the clamp",
                       clamp["wrapped"] > 0))
    write_summary(folder, name, definition, values, statistics, figures, checks, frame_row_start,
                  render_values, render_writes)
    return statistics, figures, checks


def write_summary(folder, name, definition, values, statistics, figures, checks, frame_row_start,
                  render_values, render_writes):
    x0, y0, width, height = definition["region"]
    columns, rows = statistics["columns"], statistics["rows"]
    lines = [
        "Generated by model/make_cases.py; do not edit.",
        "",
        f"Case {name}. {definition['purpose']}",
        "",
        "Model                 %d columns x %d rows" % (columns, rows),
    ]
    if render_writes:
        sweep_columns = len(definition["heights"][0])
        lines.append("Sweep model           %d column%s x %d rows (dem_sweep.hex)"
                     % (sweep_columns, "s" if sweep_columns > 1 else "",
                        len(definition["heights"])))
    lines += [
        "Region                %d x %d posts at (%d, %d)" % (width, height, x0, y0),
    ]
    if render_writes:
        lines.append("Render region         %d x %d posts at (%d, %d)"
                     % (render_values["REGION_W"], render_values["REGION_H"],
                        render_values["REGION_X0"], render_values["REGION_Y0"]))
    lines += [
        "Sweep direction       %s" % ("descending rows (SWEEP_DIR=1)" if values["SWEEP_DIR"]
                                      else "ascending rows"),
        "First post flags      %s" % ("FRAME_START and ROW_START" if frame_row_start
                                      else "FRAME_START only"),
        "Reserved post bits    %s" % ("pseudo-random" if definition.get("reserved_seed") is not None
                                      else "0"),
        "",
        "Registers:",
    ]
    reasons = definition.get("reasons")
    for index, (register, address, _, _) in enumerate(model.REGISTERS):
        lines.append("  %-10s 0x%03X  %d" % (register, address, values[register]))
        if reasons is None:
            continue
        group = reason_group(register)
        following = model.REGISTERS[index + 1][0] if index + 1 < len(model.REGISTERS) else None
        if following is None or reason_group(following) != group:
            lines += textwrap.wrap(reasons[group], 72, initial_indent="      ",
                                   subsequent_indent="      ")
    if render_writes:
        lines += [
            "",
            "Registers written after the sweep and before ZCLEAR and RENDER:",
        ]
        for register, address, _, _ in model.REGISTERS:
            if register in render_writes:
                lines.append("  %-10s 0x%03X  %d" % (register, address, render_values[register]))
    lines += [
        "",
        "Results:",
    ]
    lines += ["  " + line for line in model.summary_lines(statistics)]
    lines += [
        "  pixels written        %d of 4096" % figures["covered"],
        "  invalid vertices      %d" % figures["invalid"],
        "  mean cell size        %.2f pixels" % float(figures["cell"]),
        "  sweep hazards         %d posts read a column written fewer than %d beats before"
        % (figures["hazards"], FORWARD_BEATS),
        "  mask without forward  %d bits differ" % figures["lost"],
        "  render estimate       %d cycles, %.2f cycles per region post"
        % (figures["cycles"], float(figures["cycles_per_post"])),
    ]
    if "dependence" in figures:
        flips = figures["dependence"]["flips"]
        lines.append("  mask column 0 flips   %d of %d bits change the window alone, %d to %d pixels"
                     % (sum(1 for count in flips if count), len(flips), min(flips), max(flips)))
        for missed, lost, pixels in figures["dependence"]["stale"]:
            label = "miss at %s beat%s" % (", ".join("%d" % beats for beats in missed),
                                           "s" if missed != (1,) else "")
            lines.append("  %-20s  %d mask bits, %d window pixels differ" % (label, lost, pixels))
    if "sun" in figures:
        sun = figures["sun"]
        lines += [
            "",
            "Sun figures, over the covered fragments:",
            "  dot product           %d to %d, %.2f to %.2f of 256 x |sun|"
            % (sun["low"], sun["high"], sun["low"] / sun["reach"], sun["high"] / sun["reach"]),
            "  lambert below 0       %d fragments" % sun["negative"],
            "  lambert above 256     %d fragments, clamped" % sun["clamped"],
            "  rounding ties         %d fragments" % sun["ties"],
            "  x term decides        %d fragments change their lambert factor without it"
            % sun["decided"],
            "  SUN_X set to 0        %d window pixels differ" % sun["no_x"],
            "  SUN_X of other sign   %d window pixels differ" % sun["flipped_x"],
            "  failed depth tests    %d fragments" % (statistics["fragments"] - statistics["passed"]),
            "",
            "Window pixels that differ when one plane takes another's x gradient:",
            "  %-8s" % "" + "".join("%8s" % name for name in ATTRIBUTE_NAMES),
        ]
        for target in ATTRIBUTE_NAMES:
            row = {source: pixels for t, source, pixels in sun["variants"] if t == target}
            lines.append("  %-8s" % target + "".join("%8s" % (row[name] if name in row else "-")
                                                     for name in ATTRIBUTE_NAMES))
        lines += [
            "",
            "Terrain: " + definition["reasons"]["TERRAIN"] + ".",
            "The sweep reads SUN_TAN and SWEEP_DIR and no component of the sun",
            "vector (Interface Specification, sections 4.2 and 4.4). Its mask",
            "reaches the window through the albedo of shadowed posts, and the",
            "window changes when the mask is cleared.",
        ]
    if "clamp" in figures:
        clamp = figures["clamp"]
        lines += [
            "",
            "Clamp figures, over the covered fragments:",
            "  %-20s  %d to %d before the clamp to %d .. %d"
            % (clamp["name"] + " range", clamp["least"], clamp["most"], clamp["low"], clamp["high"]),
            "  below the clamp       %d fragments, %d of them pass the depth test"
            % (clamp["below"], clamp["below_written"]),
            "  above the clamp       %d fragments, %d of them pass the depth test"
            % (clamp["above"], clamp["above_written"]),
            "  low bits kept         %d window pixels differ" % clamp["wrapped"],
            "",
            "Terrain: " + definition["reasons"]["TERRAIN"] + ".",
        ]
    lines += [
        "",
        "The sweep figures assume posts at one per cycle and a write three beats",
        "after its read. The render estimate counts two cycles per triangle or one",
        "per visited quad, whichever is more, and no z-buffer stalls.",
    ]
    if "dependence" in figures:
        lines += [
            "The sweep streams column 0 alone, a model one post wide, so that its",
            "region posts arrive back to back. The render streams the same terrain",
            "with two more columns. The mask figures render again with column 0's",
            "bits flipped one at a time, and with the masks of sweeps whose reads",
            "miss writes made 1, or 1 and 2, beats before.",
        ]
    for text, passed in checks:
        lines.append("Check: %s: %s" % (text, "yes" if passed else "NO"))
    files = "regs.hex, regs_render.hex" if render_writes else "regs.hex"
    lines += [
        "",
        "Files: %s, dem.hex, dem_sweep.hex, window.hex, meta.hex, and mask.hex" % files,
        "(shadow mask words 0 to 4*REGION_H-1, bit i%32 of word 4j+i/32).",
    ]
    if render_writes:
        lines += [
            "regs_render.hex holds register writes made after SWEEP_DONE and before",
            "ZCLEAR and RENDER, in the format of regs.hex. mask.hex is the sweep's.",
        ]
    write_lines(os.path.join(folder, "case.txt"), lines)


# ======================================================================
# Mask coverage
# ======================================================================

# A case with events runs them after the writes of regs.hex, then ZCLEAR,
# RENDER and READOUT. Each event is (kind, argument, reason).
EVENT_CODES = {name: code for code, name in model.EVENT_NAMES.items()}


def event_word(kind, argument):
    code = EVENT_CODES[kind]
    if kind == "write":
        address, field = model.encode_field(*argument)
        return code << 44 | address << 32 | field
    return code << 44 | (argument or 0)


def write_events(path, events):
    write_lines(path, ["%012X" % event_word(kind, argument) for kind, argument, _ in events]
                + ["%012X" % model.EVENTS_END])


EVENT_TEXT = {
    "regs":       "write every register of regs.hex again",
    "sweep":      "SWEEP on the whole sweep stream, ending with SWEEP_DONE",
    "sweep_cut":  "SWEEP cut by rst_n (4 cycles) once {} posts of the stream are taken",
    "sweep_last": "SWEEP on the first {} posts of the stream, tlast on the last",
    "reset":      "rst_n alone for {} clk cycles",
    "cfg_reset":  "cfg_rst_n alone for {} cfg_clk cycles",
    "idle":       "{} clk cycles without a command",
}


def event_text(kind, argument):
    if kind == "write":
        return "write %s = %d" % argument
    return EVENT_TEXT[kind].format(argument)


def stream_index(heights, row, column):
    """Index of the post at a model row and column in an ascending stream."""
    return row * len(heights[0]) + column


def with_bumps(heights, bumps):
    """Terrain with round hills added at (column, row, radius, amplitude)."""
    result = [row[:] for row in heights]
    for ci, cj, r, a in bumps:
        for j in range(len(result)):
            for i in range(len(result[0])):
                d2 = (i - ci) ** 2 + (j - cj) ** 2
                if d2 < r * r:
                    s = r * r - d2
                    result[j][i] = model.clamp(result[j][i] + a * s * s // r ** 4, 0, 0xFFFF)
    return result


MASK_POSE = dict(heading=(10, 1), pitch=(1, 1), roll=(1, 0), span_pixels=60, znear=0)

MASK_REASONS = {
    "CHAIN_POS": "position 0, the bench reads the window back at once",
    "DEM_ROWS":  "rows of the model; a reverse sweep starts its row count here",
    "SWEEP_DIR": "0, the sun is on the north side (SUN_Y < 0), so the rows arrive in ascending order",
    "SUN_TAN":   "0.5 in Q8.8, the elevation of the sun vector; a hill of 3000 height units shades about 23 posts behind it",
    "POSE":      "the camera of the small case, which looks along the model's x axis 45 degrees down, turned by one in ten about the vertical axis, placed for the render region",
    "FOCAL":     "with CENTER_X and CENTER_Y, fitted so that the render region spans 60 of the 64 pixels",
    "ZNEAR":     "0, the near plane at the camera; every post is in front of it",
    "SUN_X":     "0, the sun in the vertical plane along the model's y axis, the direction of the sweep",
    "SUN_Y":     "with SUN_Z, a unit vector at the elevation of SUN_TAN, from the north",
    "SUN_Z":     "the vertical component of the sun vector",
}


def mask_case(purpose, heights, albedos, region, values, events, legacy, reasons,
              shadowed=True, variants=()):
    """A sequence case: the sweeps and resets of events before the render.
    legacy says whether the window must differ from the release 1.2 reading
    ("differs") or equal it ("equal"); shadowed whether the render applies
    mask bits; variants are other mask readings that must change the window."""
    return dict(purpose=purpose, heights=heights, albedos=albedos, region=region,
                values=values, events=events, legacy=legacy, shadowed=shadowed,
                variants=variants, reasons=dict(MASK_REASONS, **reasons))


def forward_values(heights, render_region, distance):
    values = pose_registers(heights, render_region, distance=distance, **MASK_POSE)
    values.update(sun_registers(2, 1, toward_north=True))
    return values


@case
def mask_full():
    columns = rows = 128
    heights = hills(columns, rows, seed=141, base=8000, count=18, radius=(6, 22),
                    amplitude=(-2000, 6000), noise=24)

    # Columns 120 to 127 fall by 200 height units a row toward the last row,
    # faster than the horizon, and a ridge crosses model row 120.
    for j in range(rows):
        for i in range(columns):
            if i >= 120:
                heights[j][i] += 200 * (63 - j)
            if abs(j - 120) < 4:
                heights[j][i] += 5000 * (4 - abs(j - 120)) // 4
            heights[j][i] = model.clamp(heights[j][i], 0, 0xFFFF)
    albedos = albedo_map(columns, rows, seed=142, tile=16)
    region  = (0, 0, 128, 128)
    values  = pose_registers(heights, region, heading=(-20, -1), pitch=(2, 5), roll=(1, 0),
                             distance=70000, span_pixels=63, znear=1024)
    values.update(sun_registers(2, 1, toward_north=True))

    def last_row(applied, read):
        return [row if j != 127 else [0] * 128 for j, row in enumerate(applied)]

    def last_column(applied, read):
        return [row[:127] + [0] for row in applied]

    return mask_case(
        "Full 128 x 128 sweep and render with shadowed posts in the sweep's last "
        "row and last column; the window is that of release 1.2.",
        heights, albedos, region, values,
        events=[("sweep", None, "a clean sweep of the whole region, which sets the extent to 128 x 128")],
        legacy="equal", reasons=dict(
            REGION="the whole 128 x 128 mask, so that the extent compare meets its largest row and column",
            POSE="the camera of the workload case turned to look along -x, so that column 127 is the nearest and its cells the largest",
            FOCAL="with CENTER_X and CENTER_Y, fitted so that the region spans 63 of the 64 pixels, about half a pixel a cell",
            ZNEAR="1024 height units, in front of every post",
            TERRAIN="hills as in the workload case, from another seed; columns 120 to 127 fall by 200 height units a row toward the last row, more than the horizon's 128, so that column 127 is shadowed below its first row, and a ridge across model row 120 shades the whole last row",
        ),
        variants=[("the window changes when row 127 is lit, as a compare on the normal unit's row counter would light it",
                   last_row),
                  ("the window changes when column 127 is lit", last_column)])


@case
def mask_reset_core():
    columns = rows = 34
    heights = hills(columns, rows, seed=151, base=3000, count=6, radius=(4, 8),
                    amplitude=(1500, 3000), noise=8)
    albedos = albedo_map(columns, rows, seed=152, tile=4)
    region  = (1, 1, 32, 32)
    return mask_case(
        "Clean sweep, then rst_n alone for four cycles, then a render at the same "
        "origin; release 1.2 shades it from the sweep's mask, release 1.3 lights it.",
        heights, albedos, region, forward_values(heights, region, 28000),
        events=[("sweep", None, "a clean sweep of the region, which sets the extent to 32 x 32 and writes shadows"),
                ("reset", 4, "rst_n alone at its minimum length; it keeps the register file and the mask words, and leaves the extent invalid")],
        legacy="differs", shadowed=False, reasons=dict(
            REGION="32 x 32 posts inside a 34 x 34 model, the same region for the sweep and the render",
            TERRAIN="six hills of 1500 to 3000 height units, each shading the posts north of it",
        ))


@case
def mask_beyond():
    columns, rows = 42, 30
    heights = hills(columns, rows, seed=161, base=3000, count=5, radius=(4, 7),
                    amplitude=(1200, 2400), noise=8)
    heights = with_bumps(heights, [(36, 4, 4, 3000), (35, 14, 4, 3000), (10, 19, 4, 3000), (24, 20, 4, 3000)])
    albedos = albedo_map(columns, rows, seed=162, tile=4)
    region  = (1, 1, 40, 28)

    def beyond_word(applied, read):
        return [[read[j][i] if i >= 32 and j < 20 else applied[j][i] for i in range(40)]
                for j in range(28)]

    def beyond_rows(applied, read):
        return [read[j] if j >= 20 else applied[j] for j in range(28)]

    return mask_case(
        "Render wider than the last sweep's last mask word and taller than its rows, "
        "after a larger sweep that left shadows in both parts.",
        heights, albedos, region, forward_values(heights, region, 30000),
        events=[("sweep", None, "a clean sweep of the 40 x 28 render region, which writes shadows into mask columns 32 to 39 and rows 20 to 27"),
                ("write", ("REGION_W", 20), "a narrower region, whose mask words are those of columns 0 to 31"),
                ("write", ("REGION_H", 20), "a shorter region, rows 0 to 19"),
                ("sweep", None, "a clean sweep of the 20 x 20 region; its extent is 20 x 20, and it writes columns 20 to 31 as 0"),
                ("write", ("REGION_W", 40), "back to the render region, eight columns past the sweep's last mask word"),
                ("write", ("REGION_H", 28), "eight rows past the sweep's last row")],
        legacy="differs", reasons=dict(
            REGION="the render region, 40 x 28 posts inside a 42 x 30 model; the first sweep covers it too",
            TERRAIN="five hills, with four more placed so that mask columns 32 to 39 and rows 20 to 27 hold shadows",
        ),
        variants=[("the window changes with the release 1.2 bits of columns 32 to 39 of rows 0 to 19 alone",
                   beyond_word),
                  ("the window changes with the release 1.2 bits of rows 20 to 27 alone", beyond_rows)])


@case
def mask_region_err():
    columns = rows = 34
    heights = hills(columns, rows, seed=171, base=3000, count=6, radius=(4, 8),
                    amplitude=(1500, 3000), noise=8)
    albedos = albedo_map(columns, rows, seed=172, tile=4)
    region  = (1, 1, 32, 32)
    render  = (1, 1, 32, 20)
    cut     = stream_index(heights, 25, 12) + 1
    return mask_case(
        "Sweep ended by REGION_ERR in region row 24, then a render of rows 0 to 19, "
        "which release 1.2 shades from the cut sweep's mask.",
        heights, albedos, region, forward_values(heights, render, 24000),
        events=[("sweep_last", cut, "the model ends at column 12 of model row 25, region row 24, before the region's last post, so the pass ends with REGION_ERR and leaves the extent invalid; the mask words of rows 0 to 23 are written"),
                ("write", ("REGION_H", 20), "the render takes rows 0 to 19, all of them written by the cut sweep")],
        legacy="differs", shadowed=False, reasons=dict(
            REGION="32 x 32 posts inside a 34 x 34 model for the sweep; the render keeps its origin and width",
            TERRAIN="six hills of 1500 to 3000 height units, each shading the posts north of it",
        ))


@case
def mask_reset_mid():
    columns = rows = 26
    heights = hills(columns, rows, seed=181, base=3000, count=5, radius=(4, 7),
                    amplitude=(1500, 3000), noise=8)
    albedos = albedo_map(columns, rows, seed=182, tile=4)
    region  = (1, 1, 24, 24)
    cut     = stream_index(heights, 13, 9)
    return mask_case(
        "Clean sweep, then the same sweep cut by rst_n in region row 12, then a render "
        "of the region; release 1.2 shades it from the mask words, release 1.3 lights it.",
        heights, albedos, region, forward_values(heights, region, 21000),
        events=[("sweep", None, "a clean sweep of the region, which writes every word that the render reads"),
                ("sweep_cut", cut, "rst_n falls near column 9 of model row 13, region row 12; the cut sweep writes the same bits as the first one, so the words stay defined")],
        legacy="differs", shadowed=False, reasons=dict(
            REGION="24 x 24 posts inside a 26 x 26 model, the same region for every pass",
            TERRAIN="five hills of 1500 to 3000 height units, each shading the posts north of it",
        ))


@case
def mask_reset_cfg():
    columns = rows = 26
    heights = hills(columns, rows, seed=191, base=3000, count=5, radius=(4, 7),
                    amplitude=(1500, 3000), noise=8)
    albedos = albedo_map(columns, rows, seed=192, tile=4)
    region  = (1, 1, 24, 24)
    return mask_case(
        "Clean sweep, then cfg_rst_n alone, then the registers again and a render; "
        "the extent is kept, so the window is that of release 1.2, with shadows. "
        "An extent cleared by cfg_rst_n would light every vertex.",
        heights, albedos, region, forward_values(heights, region, 21000),
        events=[("sweep", None, "a clean sweep of the region, which sets the extent to 24 x 24"),
                ("cfg_reset", 2, "cfg_rst_n alone at its minimum length; it clears the register file and keeps the extent"),
                ("regs", None, "the register file was cleared, so the render's registers are written again")],
        legacy="equal", reasons=dict(
            REGION="24 x 24 posts inside a 26 x 26 model, the same region for the sweep and the render",
            TERRAIN="five hills of 1500 to 3000 height units, each shading the posts north of it",
        ))


@case
def mask_idle_err():
    columns = rows = 26
    heights = hills(columns, rows, seed=201, base=3000, count=5, radius=(4, 7),
                    amplitude=(1500, 3000), noise=8)
    albedos = albedo_map(columns, rows, seed=202, tile=4)
    region  = (1, 1, 24, 24)
    cut     = stream_index(heights, 9, 14) + 1

    def kept_extent(applied, read):
        return read

    return mask_case(
        "Clean sweep, idle cycles, then a SWEEP accepted with every clock gate shut "
        "and cut by REGION_ERR, then a render; the acceptance must invalidate the extent.",
        heights, albedos, region, forward_values(heights, region, 21000),
        events=[("sweep", None, "a clean sweep of the region, which sets the extent to 24 x 24"),
                ("idle", 200, "long enough for the sweep and front-end clock gates to shut"),
                ("sweep_last", cut, "the model ends at column 14 of model row 9, region row 8; the SWEEP's acceptance invalidated the extent and the REGION_ERR end leaves it so; rows 0 to 7 are written again with the same bits")],
        legacy="differs", shadowed=False, reasons=dict(
            REGION="24 x 24 posts inside a 26 x 26 model, the same region for every pass",
            TERRAIN="five hills of 1500 to 3000 height units, each shading the posts north of it",
        ),
        variants=[("the window changes if the acceptance leaves the first sweep's extent valid",
                   kept_extent)])


@case
def mask_reverse_tall():
    columns, rows = 20, 30
    heights = hills(columns, rows, seed=211, base=3000, count=5, radius=(4, 7),
                    amplitude=(1500, 3000), noise=8)
    heights = with_bumps(heights, [(5, 26, 4, 3000), (14, 25, 4, 3000)])
    albedos = albedo_map(columns, rows, seed=212, tile=4)
    region  = (1, 1, 18, 26)
    values  = pose_registers(heights, region, distance=23000, **MASK_POSE)
    values.update(sun_registers(2, 1, toward_north=False))
    values.update(SWEEP_DIR=1)
    return mask_case(
        "Reverse sweep of 16 rows, then a render 26 rows tall, after a reverse sweep "
        "of the render region that left shadows in rows 16 to 25.",
        heights, albedos, region, values,
        events=[("sweep", None, "a clean reverse sweep of the 18 x 26 render region, which writes shadows into mask rows 16 to 25"),
                ("write", ("REGION_H", 16), "a shorter region, model rows 1 to 16, swept from row 16 down"),
                ("sweep", None, "a clean reverse sweep of 16 rows; its extent is 18 x 16, counted from REGION_Y0 as in a forward sweep"),
                ("write", ("REGION_H", 26), "back to the render region, ten rows past the sweep's last row")],
        legacy="differs", reasons=dict(
            REGION="the render region, 18 x 26 posts inside a 20 x 30 model",
            SWEEP_DIR="1, the sun is on the south side (SUN_Y > 0), so the sweep rows arrive in descending order; the render rows always ascend",
            SUN_Y="with SUN_Z, a unit vector at the elevation of SUN_TAN, from the south",
            TERRAIN="five hills, with two more near model rows 25 and 26 that shade mask rows 16 to 25 in the reverse direction",
        ))


def generate_sequence(name, definition):
    folder = os.path.join(CASES, name)
    os.makedirs(folder, exist_ok=True)
    values = registers(definition)
    heights, albedos = definition["heights"], definition["albedos"]
    events = definition["events"]

    # Stimulus files
    render_stream = post_stream(heights, albedos)
    sweep_stream  = post_stream(heights, albedos, reverse=values["SWEEP_DIR"] == 1)
    write_regs(os.path.join(folder, "regs.hex"), values)
    write_events(os.path.join(folder, "events.hex"), events)
    write_stream(os.path.join(folder, "dem.hex"), render_stream)
    write_stream(os.path.join(folder, "dem_sweep.hex"), sweep_stream)

    # Expected results from the files as written
    trace = {kind: [] for kind in model.KINDS}
    window, statistics, mask = model.run_case(folder, trace)
    write_lines(os.path.join(folder, "window.hex"), ["%03X" % shade for shade in window])
    write_lines(os.path.join(folder, "meta.hex"),
                ["%08X" % word for word in model.meta_words(statistics)])
    write_lines(os.path.join(folder, "mask.hex"),
                ["%08X" % word for word in model.mask_words(mask)[:4 * len(mask)]])

    # Release 1.2 reading, with every mask bit of the macro
    writes = model.read_regs(os.path.join(folder, "regs.hex"))
    coded  = model.read_events(os.path.join(folder, "events.hex"))
    render_values, macro = model.play_events(writes, coded, sweep_stream)
    width, height = render_values["REGION_W"], render_values["REGION_H"]
    checks = []
    try:
        legacy, _, read = model.run_case(folder, legacy=True)
        defined = True
    except ValueError:
        legacy, read, defined = window, mask, False
    legacy_pixels = sum(a != b for a, b in zip(window, legacy))
    checks.append(("the render reads only mask words that the case's own sweeps wrote", defined))
    if definition["legacy"] == "differs":
        checks.append(("the window differs from the release 1.2 reading", legacy_pixels > 0))
    else:
        checks.append(("the window equals the release 1.2 reading", legacy_pixels == 0))

    # Mask readings that the case tells apart
    def changed_pixels(bits):
        other = model.render_frame(render_values, render_stream, bits, model.new_statistics())
        return sum(a != b for a, b in zip(window, other))

    lit = [[0] * width for _ in range(height)]
    lit_pixels = changed_pixels(lit)
    if definition["shadowed"]:
        checks.append(("the window changes when every vertex is lit", lit_pixels > 0))
    else:
        checks.append(("every vertex of the render is lit", statistics["shadowed"] == 0))
    variant_pixels = []
    for text, variant in definition["variants"]:
        pixels = changed_pixels(variant(mask, read))
        variant_pixels.append((text, pixels))
        checks.append((text, pixels > 0))

    figures = dict(extent=macro.extent, legacy=legacy_pixels, lit=lit_pixels,
                   variants=variant_pixels,
                   covered=len({(f["px"], f["py"]) for f in trace["fragment"] if f["passed"]}),
                   render_values=render_values, read_shadowed=sum(map(sum, read)))
    write_sequence_summary(folder, name, definition, values, statistics, figures, checks)
    return statistics, figures, checks


def write_sequence_summary(folder, name, definition, values, statistics, figures, checks):
    x0, y0, width, height = definition["region"]
    render_values = figures["render_values"]
    lines = [
        "Generated by model/make_cases.py with eco/mask_coverage/model.patch "
        "(release 1.3); do not edit.",
        "",
        f"Case {name}. {definition['purpose']}",
        "",
        "Model                 %d columns x %d rows" % (len(definition["heights"][0]),
                                                       len(definition["heights"])),
        "Region                %d x %d posts at (%d, %d)" % (width, height, x0, y0),
        "Render region         %d x %d posts at (%d, %d)"
        % (render_values["REGION_W"], render_values["REGION_H"],
           render_values["REGION_X0"], render_values["REGION_Y0"]),
        "Sweep direction       %s" % ("descending rows (SWEEP_DIR=1)" if values["SWEEP_DIR"]
                                      else "ascending rows"),
        "First post flags      FRAME_START and ROW_START",
        "Reserved post bits    0",
        "",
        "Registers:",
    ]
    reasons = definition["reasons"]
    for index, (register, address, _, _) in enumerate(model.REGISTERS):
        lines.append("  %-10s 0x%03X  %d" % (register, address, values[register]))
        group = reason_group(register)
        following = model.REGISTERS[index + 1][0] if index + 1 < len(model.REGISTERS) else None
        if following is None or reason_group(following) != group:
            lines += textwrap.wrap(reasons[group], 72, initial_indent="      ",
                                   subsequent_indent="      ")
    lines += [
        "",
        "Events, in order after the registers and before ZCLEAR, RENDER and READOUT:",
    ]
    for number, (kind, argument, reason) in enumerate(definition["events"], 1):
        lines.append("  %d. %s" % (number, event_text(kind, argument)))
        lines += textwrap.wrap(reason, 72, initial_indent="      ", subsequent_indent="      ")
    extent = figures["extent"]
    lines += [
        "",
        "Results:",
    ]
    lines += ["  " + line for line in model.summary_lines(statistics)]
    lines += [
        "  pixels written        %d of 4096" % figures["covered"],
        "  extent at the render  %s" % ("%d x %d" % extent if extent else "invalid"),
        "  mask bits set         %d in the render region as the macro holds them"
        % figures["read_shadowed"],
        "  release 1.2 reading   %d window pixels differ" % figures["legacy"],
        "  every vertex lit      %d window pixels differ" % figures["lit"],
    ]
    for text, pixels in figures["variants"]:
        lines += textwrap.wrap("variant: %s: %d pixels differ" % (text, pixels), 72,
                               initial_indent="  ", subsequent_indent="      ")
    lines += [
        "",
    ]
    lines += textwrap.wrap("Terrain: " + reasons["TERRAIN"] + ".", 72)
    lines += [
        "The render takes a vertex's mask bit only inside the extent of the",
        "last sweep that ended cleanly since rst_n, and lights every other",
        "vertex. Shadowed posts counts the vertices that the render shades from",
        "the mask. The release 1.2 reading renders with every mask bit of the",
        "render region as the case's sweeps left the macro. A word that an",
        "rst_n cut may or may not have written counts as defined only where",
        "both give the same bits.",
    ]
    if definition["legacy"] == "equal":
        lines += [
            "The release 1.2 RTL gives this window too, so the case does not fail",
            "on it.",
        ]
    else:
        lines.append("The release 1.2 RTL fails this case.")
    for text, passed in checks:
        lines.append("Check: %s: %s" % (text, "yes" if passed else "NO"))
    lines += [
        "",
        "Files: regs.hex, events.hex, dem.hex, dem_sweep.hex, window.hex, meta.hex,",
        "and mask.hex (the mask bits that the render applies, words 0 to",
        "4*REGION_H-1 of the render region, bit i%32 of word 4j+i/32).",
        "events.hex holds one event a line: the code in bits 47:44, a register",
        "address in bits 43:32 and a data word or count in bits 31:0 (0 every",
        "register of regs.hex again, 1 one register write, 2 SWEEP, 3 SWEEP cut",
        "by rst_n after the count of posts, 4 SWEEP with tlast on the post of",
        "the count, 5 rst_n alone, 6 cfg_rst_n alone, 7 idle clk cycles).",
    ]
    write_lines(os.path.join(folder, "case.txt"), lines)


# ======================================================================
# Purpose of each case
# ======================================================================

def require(condition, message):
    if not condition:
        raise SystemExit(f"make_cases: {message}")


def check_purpose(name, statistics, figures, checks):
    for text, passed in checks:
        require(passed, f"{name}: {text} fails")
    if name == "workload":
        require(figures["covered"] >= 3 * 4096 // 4, "workload: region covers too little")
        require(figures["cell"] < 1, "workload: cells are not below one pixel")
        require(statistics["shadowed"] > 0, "workload: no shadows")
    if name == "quads":
        for distance in (1, 2, 3):
            require(statistics[f"repeat_{distance}"] > 0, f"quads: no repeat at {distance}")
    if name == "peak":
        require(statistics["full_quads"] > 0, "peak: no full quad")
        require(figures["cell"] >= 12, "peak: cells too small")
    if name == "overrun":
        require(figures["cycles_per_post"] > 4, "overrun: render not slower than 4 cycles a post")
    if "sun" in figures:
        sun = figures["sun"]
        require(figures["invalid"] == 0, f"{name}: a vertex is invalid")
        require(statistics["shadowed"] > 0, f"{name}: no shadows")
        require(sun["negative"] > 0, f"{name}: no negative dot product")
        if name == "sun_max":
            require(sun["high"] >= 0.95 * sun["reach"], "sun_max: dot product short of its reach")
        if name == "sun_min":
            require(sun["low"] <= -0.95 * sun["reach"], "sun_min: dot product short of its reach")
        if name in ("sun_max", "sun_min", "sun_tie"):
            require(sun["clamped"] > 0, f"{name}: no lambert factor clamped")
        if name in ("sun_small_pos", "sun_small_neg", "sun_tie"):
            require(sun["ties"] > 0, f"{name}: no rounding tie")
    if name.startswith("narrow") or name in ("small", "reverse"):
        require(statistics["shadowed"] > 0, f"{name}: no shadows")


def main():
    start = time.time()
    os.makedirs(CASES, exist_ok=True)
    for function in CASES_LIST:
        name = function.__name__
        statistics, figures, checks = generate(name, function())
        check_purpose(name, statistics, figures, checks)
        print("%-9s posts %5d  triangles %5d  culled %5d  fragments %5d  passed %5d  "
              "shadowed %4d  repeats %d/%d/%d  full quads %d"
              % (name, statistics["region_posts"], statistics["triangles"],
                 statistics["triangles"] - statistics["drawn"], statistics["fragments"],
                 statistics["passed"], statistics["shadowed"], statistics["repeat_1"],
                 statistics["repeat_2"], statistics["repeat_3"], statistics["full_quads"]))
    print("generated %d cases in %.1f s" % (len(CASES_LIST), time.time() - start))


if __name__ == "__main__":
    main()
