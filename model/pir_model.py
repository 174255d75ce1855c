#!/usr/bin/env python3
# ----------------------------------------------------------------------
# pir_model.py    Bit-exact reference model of arawana_pir
# ----------------------------------------------------------------------

import argparse
import os
import sys
from math import isqrt


# ======================================================================
# Arithmetic
# ======================================================================

# Rounding
def rnd(x, s):                  # x / 2**s, s >= 0
    if s == 0:
        return x
    h = 1 << (s - 1)
    return (x + h) >> s if x >= 0 else -((-x + h) >> s)


def clamp(x, lo, hi):
    return lo if x < lo else hi if x > hi else x


# Reciprocal
RECIP_TABLE = [(1 << 21) // (64 + k) for k in range(64)]


def recip(d):                   # 1 <= d < 2**32
    n  = d.bit_length() - 1
    m  = (d << 15) >> n         # 2**15 <= m < 2**16
    r0 = RECIP_TABLE[(m >> 9) - 64]
    t  = (1 << 31) - m * r0
    r  = (r0 * t) >> 30
    return r, n


# Reciprocal square root
RSQRT_TABLE = [isqrt((1 << 36) // m) if m >= 64 else 0 for m in range(256)]


def rsqrt(v):                   # 2**18 <= v < 2**36
    k  = v.bit_length() - 1
    sh = k - 7 if (k - 7) % 2 == 0 else k - 6
    m  = v >> sh                # 64 <= m < 256
    return RSQRT_TABLE[m], 18 + sh // 2


# Sweep
def sweep_post(state, h, sun_tan):          # state is None or (H, D)
    if state is None:
        shadow = 0
    else:
        H, D = state
        shadow = int(h + sun_tan * D < H)
    if shadow:
        state = (H, min(D + 1, 255))
    else:
        state = (h, 1)
    return shadow, state


# Normal
def normal(h, i, j, W, H):
    gx = h[j][min(i + 1, W - 1)] - h[j][max(i - 1, 0)]
    gy = h[min(j + 1, H - 1)][i] - h[max(j - 1, 0)][i]
    r, e = rsqrt(gx * gx + gy * gy + 512 * 512)
    nx = rnd(-gx * r, e - 8)
    ny = rnd(-gy * r, e - 8)
    nz = rnd(512 * r, e - 8)
    return nx, ny, nz                         # Q1.8, within [-256, 256]


# Vertex
def vertex(i, j, h, albedo, shadow, nx, ny, nz, R, T, F, CX, CY, ZN):
    P  = (256 * i, 256 * j, h)
    pc = [rnd(sum(R[k][c] * P[c] for c in range(3)), 14) + T[k] for k in range(3)]
    valid = pc[2] >= max(ZN, 1)
    sx = sy = 0
    if valid:
        r, n = recip(pc[2])
        sx = CX + rnd(F * pc[0] * r, 15 + n)
        sy = CY + rnd(F * pc[1] * r, 15 + n)
        valid = -4096 <= sx <= 4095 and -4096 <= sy <= 4095
    z = min(pc[2], (1 << 20) - 1) if valid else 0
    q = 0 if shadow else albedo
    return dict(valid=valid, x=sx, y=sy, z=z, nx=nx, ny=ny, nz=nz, q=q)


# Triangle setup
ATTRIBUTES = {"z": (0, (1 << 20) - 1), "nx": (-256, 256), "ny": (-256, 256),
              "nz": (-256, 256), "q": (0, 255)}


def setup(p):                               # p: three vertices
    if not all(v["valid"] for v in p):
        return None
    x = [v["x"] for v in p]
    y = [v["y"] for v in p]
    area = (x[1] - x[0]) * (y[2] - y[0]) - (x[2] - x[0]) * (y[1] - y[0])
    if area <= 0:
        return None
    box = (clamp((min(x) + 7) >> 4, 0, 64), clamp((max(x) - 8) >> 4, -1, 63),
           clamp((min(y) + 7) >> 4, 0, 64), clamp((max(y) - 8) >> 4, -1, 63))
    if box[0] > box[1] or box[2] > box[3]:
        return None
    edges = []
    for k in range(3):
        u, w = p[(k + 1) % 3], p[(k + 2) % 3]
        a = u["y"] - w["y"]
        b = w["x"] - u["x"]
        c = u["x"] * w["y"] - w["x"] * u["y"]
        dx, dy = w["x"] - u["x"], w["y"] - u["y"]
        top_left = dy < 0 or (dy == 0 and dx > 0)
        edges.append((a, b, c, top_left))
    r, n = recip(area)
    planes = {}
    for name in ATTRIBUTES:
        d1 = p[1][name] - p[0][name]
        d2 = p[2][name] - p[0][name]
        gx = d1 * (y[2] - y[0]) - d2 * (y[1] - y[0])
        gy = d2 * (x[1] - x[0]) - d1 * (x[2] - x[0])
        gx = clamp(rnd(gx * r, 3 + n), -(1 << 31), (1 << 31) - 1)
        gy = clamp(rnd(gy * r, 3 + n), -(1 << 31), (1 << 31) - 1)
        planes[name] = (p[0][name], gx, gy)   # gradients in Q.12 per 1/16 pixel
    return dict(x0=x[0], y0=y[0], box=box, edges=edges, planes=planes)


# Fragment
def fragment(t, px, py, sun):
    X, Y = 16 * px + 8, 16 * py + 8
    for a, b, c, top_left in t["edges"]:
        e = a * X + b * Y + c
        if not (e > 0 or (e == 0 and top_left)):
            return None
    v = {}
    for name, (lo, hi) in ATTRIBUTES.items():
        a0, gx, gy = t["planes"][name]
        v[name] = clamp(a0 + rnd(gx * (X - t["x0"]) + gy * (Y - t["y0"]), 12), lo, hi)
    dot = v["nx"] * sun[0] + v["ny"] * sun[1] + v["nz"] * sun[2]
    lambert = clamp(rnd(dot, 14), 0, 256)
    shade = min(rnd(lambert * v["q"], 4), 4095)
    return v["z"], shade


# Quad walk
def quad_walk(box):
    qx_first, qx_last = box[0] // 2, box[1] // 2
    qy_first, qy_last = box[2] // 2, box[3] // 2
    for row, qy in enumerate(range(qy_first, qy_last + 1)):
        if row % 2 == 0:
            columns = range(qx_first, qx_last + 1)
        else:
            columns = range(qx_last, qx_first - 1, -1)
        for qx in columns:
            yield qx, qy


# ======================================================================
# Registers
# ======================================================================

WINDOW       = 64
FAR_DEPTH    = 0xFFFFF
MASK_WORDS   = 512
MASK_COLUMNS = 128
MASK_WORD    = 32

# Name, byte address, field width, signed
REGISTERS = [
    ("CHAIN_POS", 0x014,  2, False),
    ("REGION_X0", 0x020, 12, False),
    ("REGION_Y0", 0x024, 12, False),
    ("REGION_W",  0x028,  8, False),
    ("REGION_H",  0x02C,  8, False),
    ("DEM_ROWS",  0x030, 13, False),
    ("SWEEP_DIR", 0x034,  1, False),
    ("SUN_TAN",   0x038, 16, False),
    ("POSE_R00",  0x040, 16, True),
    ("POSE_R01",  0x044, 16, True),
    ("POSE_R02",  0x048, 16, True),
    ("POSE_R10",  0x04C, 16, True),
    ("POSE_R11",  0x050, 16, True),
    ("POSE_R12",  0x054, 16, True),
    ("POSE_R20",  0x058, 16, True),
    ("POSE_R21",  0x05C, 16, True),
    ("POSE_R22",  0x060, 16, True),
    ("POSE_TX",   0x064, 24, True),
    ("POSE_TY",   0x068, 24, True),
    ("POSE_TZ",   0x06C, 24, True),
    ("FOCAL",     0x070, 16, False),
    ("CENTER_X",  0x074, 16, True),
    ("CENTER_Y",  0x078, 16, True),
    ("ZNEAR",     0x07C, 24, False),
    ("SUN_X",     0x080, 16, True),
    ("SUN_Y",     0x084, 16, True),
    ("SUN_Z",     0x088, 16, True),
]

REGISTER_BY_ADDRESS = {address: (name, width, signed) for name, address, width, signed in REGISTERS}
REGISTER_BY_NAME    = {name: (address, width, signed) for name, address, width, signed in REGISTERS}


def encode_field(name, value):
    address, width, signed = REGISTER_BY_NAME[name]
    low, high = (-(1 << (width - 1)), (1 << (width - 1)) - 1) if signed else (0, (1 << width) - 1)
    if not low <= value <= high:
        raise ValueError(f"{name} = {value} does not fit its field")
    return address, value & ((1 << width) - 1)


def decode_writes(writes, values=None):
    """Register values after the writes, from reset or from the given values."""
    values = dict(values) if values is not None else {name: 0 for name, _, _, _ in REGISTERS}
    for address, data in writes:
        if address not in REGISTER_BY_ADDRESS:
            continue
        name, width, signed = REGISTER_BY_ADDRESS[address]
        field = data & ((1 << width) - 1)
        if signed and field >> (width - 1):
            field -= 1 << width
        values[name] = field
    return values


class Parameters:
    def __init__(self, values):
        self.values = values
        self.x0     = values["REGION_X0"]
        self.y0     = values["REGION_Y0"]
        self.width  = values["REGION_W"]
        self.height = values["REGION_H"]
        self.rows   = values["DEM_ROWS"]
        self.reverse = values["SWEEP_DIR"] == 1
        self.sun_tan = values["SUN_TAN"]
        self.R  = [[values[f"POSE_R{k}{c}"] for c in range(3)] for k in range(3)]
        self.T  = [values["POSE_TX"], values["POSE_TY"], values["POSE_TZ"]]
        self.F  = values["FOCAL"]
        self.CX = values["CENTER_X"]
        self.CY = values["CENTER_Y"]
        self.ZN = values["ZNEAR"]
        self.sun = (values["SUN_X"], values["SUN_Y"], values["SUN_Z"])


# ======================================================================
# Post stream
# ======================================================================

ROW_START   = 1 << 24
FRAME_START = 1 << 25


class RegionError(Exception):
    pass


def region_posts(stream, parameters, reverse):
    """Region posts (i, j, height, albedo) of one pass in arrival order."""
    total   = parameters.width * parameters.height
    started = False
    row = column = 0
    posts = []
    for tdata, tlast in stream:
        if tdata & FRAME_START:
            started = True
            column  = 0
            row     = parameters.rows - 1 if reverse else 0
        elif not started:
            continue
        elif tdata & ROW_START:
            column = 0
            row    = row - 1 if reverse else row + 1
        else:
            column += 1

        i = column - parameters.x0
        j = row - parameters.y0
        if 0 <= i < parameters.width and 0 <= j < parameters.height:
            posts.append((i, j, tdata & 0xFFFF, (tdata >> 16) & 0xFF))
            if len(posts) == total:
                return posts
        if tlast:
            break
    raise RegionError(f"stream ended after {len(posts)} of {total} region posts")


def model_size(stream):
    rows    = 0
    columns = 0
    length  = 0
    for tdata, _ in stream:
        if tdata & (FRAME_START | ROW_START):
            rows  += 1
            length = 0
        length += 1
        columns = max(columns, length)
    return columns, rows


# ======================================================================
# Sweep pass
# ======================================================================

def sweep(posts, parameters, trace=None):
    W, H  = parameters.width, parameters.height
    state = [None] * W
    mask  = [[0] * W for _ in range(H)]
    for i, j, height, _ in posts:
        before = state[i]
        mask[j][i], state[i] = sweep_post(state[i], height, parameters.sun_tan)
        if trace is not None:
            trace["sweep"].append(dict(i=i, j=j, h=height, state=before,
                                       shadow=mask[j][i], next=state[i]))
    return mask


def mask_rows(mask, rows=0):
    """Mask rows as the render applies them, lit (0) outside the given bits."""
    padded = [row + [0] * (MASK_COLUMNS - len(row)) for row in mask]
    return padded + [[0] * MASK_COLUMNS for _ in range(rows - len(padded))]


def mask_words(mask):
    words = [0] * MASK_WORDS
    for j, row in enumerate(mask):
        for i, bit in enumerate(row):
            words[4 * j + i // 32] |= bit << (i % 32)
    return words


# ======================================================================
# Render pass
# ======================================================================

ZERO_VERTEX = dict(valid=False, x=0, y=0, z=0, nx=0, ny=0, nz=0, q=0)


def vertex_word(v):
    fields = [(v["x"], 14), (v["y"], 14), (v["z"], 20), (v["nx"], 10),
              (v["ny"], 10), (v["nz"], 10), (v["q"], 8), (int(v["valid"]), 1)]
    word  = 0
    shift = 0
    for value, width in fields:
        word  |= (value & ((1 << width) - 1)) << shift
        shift += width
    return word


def camera_point(i, j, h, R, T):
    P = (256 * i, 256 * j, h)
    return [rnd(sum(R[k][c] * P[c] for c in range(3)), 14) + T[k] for k in range(3)]


def cull_reason(p):
    if not all(v["valid"] for v in p):
        return "invalid"
    x = [v["x"] for v in p]
    y = [v["y"] for v in p]
    area = (x[1] - x[0]) * (y[2] - y[0]) - (x[2] - x[0]) * (y[1] - y[0])
    return "area" if area <= 0 else "box"


def new_zbuffer():
    return [[(FAR_DEPTH, 0)] * WINDOW for _ in range(WINDOW)]


def new_statistics():
    return dict(region_posts=0, triangles=0, drawn=0, fragments=0, passed=0,
                shadowed=0, quads=0, visited=0, full_quads=0,
                culled_invalid=0, culled_area=0, culled_box=0,
                repeat_1=0, repeat_2=0, repeat_3=0, columns=0, rows=0)


def render(posts, mask, parameters, zbuffer, statistics, trace=None):
    W, H = parameters.width, parameters.height
    pose = parameters
    heights = [[0] * W for _ in range(H)]
    albedos = [[0] * W for _ in range(H)]
    for i, j, height, albedo in posts:
        heights[j][i] = height
        albedos[j][i] = albedo
    statistics["region_posts"] = len(posts)

    # Vertices
    V = [[None] * W for _ in range(H)]
    for j in range(H):
        for i in range(W):
            nx, ny, nz = normal(heights, i, j, W, H)
            v = vertex(i, j, heights[j][i], albedos[j][i], mask[j][i], nx, ny, nz,
                       pose.R, pose.T, pose.F, pose.CX, pose.CY, pose.ZN)

            # Invalid vertices carry zero in every field
            if not v["valid"]:
                v = dict(ZERO_VERTEX)
            V[j][i] = v
            if trace is not None:
                pc = camera_point(i, j, heights[j][i], pose.R, pose.T)
                trace["vertex"].append(dict(i=i, j=j, h=heights[j][i], albedo=albedos[j][i],
                                            shadow=mask[j][i], pc=pc, vertex=v,
                                            word=vertex_word(v)))

    # Triangles in cell order
    last_seen = {}
    sequence  = 0
    index     = 0
    for j in range(1, H):
        for i in range(1, W):
            a, b, c, d = V[j - 1][i - 1], V[j - 1][i], V[j][i - 1], V[j][i]
            for half, p in enumerate(((a, b, c), (b, d, c))):
                statistics["triangles"] += 1
                t = setup(p)
                record = None
                if trace is not None:
                    record = dict(index=index, i=i, j=j, half=half, p=p, setup=t,
                                  reason=None if t else cull_reason(p), visited=0, sent=0)
                    trace["triangle"].append(record)
                index += 1
                if t is None:
                    statistics["culled_" + cull_reason(p)] += 1
                    continue
                statistics["drawn"] += 1

                # Quad walk
                box = t["box"]
                for qx, qy in quad_walk(box):
                    statistics["visited"] += 1
                    if record is not None:
                        record["visited"] += 1
                    covered = []
                    for bit, (dx, dy) in enumerate(((0, 0), (1, 0), (0, 1), (1, 1))):
                        px, py = 2 * qx + dx, 2 * qy + dy
                        if not (box[0] <= px <= box[1] and box[2] <= py <= box[3]):
                            continue
                        result = fragment(t, px, py, pose.sun)
                        if result is not None:
                            covered.append((bit, px, py, result))
                    if not covered:
                        continue

                    # Quad sequence
                    statistics["quads"] += 1
                    if len(covered) == 4:
                        statistics["full_quads"] += 1
                    distance = sequence - last_seen.get((qx, qy), -1 << 30)
                    if 1 <= distance <= 3:
                        statistics[f"repeat_{distance}"] += 1
                    last_seen[(qx, qy)] = sequence
                    if record is not None:
                        record["sent"] += 1
                        trace["quad"].append(dict(sequence=sequence, triangle=index - 1,
                                                  qx=qx, qy=qy, distance=distance,
                                                  coverage=sum(1 << bit for bit, _, _, _ in covered)))
                    sequence += 1

                    # Depth test
                    for bit, px, py, (depth, shade) in covered:
                        statistics["fragments"] += 1
                        passed = depth < zbuffer[py][px][0]
                        if passed:
                            zbuffer[py][px] = (depth, shade)
                            statistics["passed"] += 1
                        if record is not None:
                            trace["fragment"].append(dict(triangle=index - 1, px=px, py=py,
                                                          depth=depth, shade=shade,
                                                          passed=passed))
    return statistics


# ======================================================================
# Frame
# ======================================================================

def render_frame(values, render_stream, mask, statistics, trace=None):
    """ZCLEAR and RENDER with the given mask bits; returns the window."""
    parameters = Parameters(values)

    # The mask holds the bits of the last sweep that ended cleanly, rows 0 to
    # its REGION_H-1 and columns 0 to its REGION_W-1. Every vertex outside
    # them is lit, whatever the macro holds there.
    zbuffer = new_zbuffer()
    render_posts = region_posts(render_stream, parameters, False)
    render(render_posts, mask_rows(mask, parameters.height), parameters, zbuffer, statistics, trace)

    statistics["columns"], statistics["rows"] = model_size(render_stream)
    return [zbuffer[y][x][1] for y in range(WINDOW) for x in range(WINDOW)]


def run_frame(values, sweep_stream, render_stream, trace=None, render_values=None):
    """SWEEP, then the render writes, ZCLEAR, RENDER; returns window, statistics, mask."""
    parameters = Parameters(values)
    statistics = new_statistics()

    sweep_posts = region_posts(sweep_stream, parameters, parameters.reverse)
    mask = sweep(sweep_posts, parameters, trace)
    statistics["shadowed"] = sum(map(sum, mask))

    window = render_frame(values if render_values is None else render_values,
                          render_stream, mask, statistics, trace)
    return window, statistics, mask


def meta_words(statistics):
    keys = ["region_posts", "triangles", "drawn", "fragments", "passed",
            "shadowed", "columns", "rows"]
    return [statistics[key] for key in keys]


# ======================================================================
# Mask macro and event sequences
# ======================================================================

# Events of a case, run in order after the writes of regs.hex and before
# ZCLEAR, RENDER and READOUT. An event word holds the code in bits 47:44,
# a register address in bits 43:32 and a data word or count in bits 31:0.
EVENT_REGS       = 0x0      # every write of regs.hex again
EVENT_WRITE      = 0x1      # one register write
EVENT_SWEEP      = 0x2      # SWEEP on the whole sweep stream, ending cleanly
EVENT_SWEEP_CUT  = 0x3      # SWEEP cut by rst_n once N posts of the stream are taken
EVENT_SWEEP_LAST = 0x4      # SWEEP on the first N posts, tlast on the last one
EVENT_RESET      = 0x5      # rst_n alone for N clk cycles
EVENT_CFG_RESET  = 0x6      # cfg_rst_n alone for N cfg_clk cycles
EVENT_IDLE       = 0x7      # N clk cycles without a command
EVENTS_END       = 0xFFFFFFFFFFFF

EVENT_NAMES = {EVENT_REGS: "regs", EVENT_WRITE: "write", EVENT_SWEEP: "sweep",
               EVENT_SWEEP_CUT: "sweep_cut", EVENT_SWEEP_LAST: "sweep_last",
               EVENT_RESET: "reset", EVENT_CFG_RESET: "cfg_reset", EVENT_IDLE: "idle"}

# Stream posts on either side of an rst_n cut whose mask words may or may
# not have been written. The chain, the post filter and the sweep pipeline
# hold about ten posts, and the bench lowers rst_n a few posts after its
# count.
CUT_MARGIN = 16


class MaskMacro:
    """Mask words as the sweeps of a sequence left them, and the extent of
    the last sweep that ended cleanly since rst_n."""

    def __init__(self):
        self.words  = [None] * MASK_WORDS           # None: no known value
        self.extent = None                          # (REGION_W, REGION_H)

    def write(self, mask, width, completed, low, high):
        """Words of a sweep whose posts before index low were processed,
        and those before index high perhaps. A word that may or may not
        have been written keeps its value only if both give the same."""
        for address, index in completed.items():
            if index >= high:
                continue
            j, k = divmod(address, MASK_COLUMNS // MASK_WORD)
            value = 0
            for i in range(MASK_WORD * k, min(MASK_WORD * (k + 1), width)):
                value |= mask[j][i] << (i % MASK_WORD)
            if index < low:
                self.words[address] = value
            elif self.words[address] != value:
                self.words[address] = None

    def bit(self, i, j):
        address = 4 * j + i // MASK_WORD
        if self.words[address] is None:
            raise ValueError(f"mask word {address} (post {i}, {j}) holds no known value")
        return (self.words[address] >> (i % MASK_WORD)) & 1

    def applied(self, width, height):
        """Bits that a render applies: those inside the extent, lit elsewhere."""
        covered_w, covered_h = self.extent if self.extent else (0, 0)
        return [[self.bit(i, j) if i < covered_w and j < covered_h else 0 for i in range(width)]
                for j in range(height)]

    def read(self, width, height):
        """Bits that a release 1.2 render took: every bit of the region."""
        return [[self.bit(i, j) for i in range(width)] for j in range(height)]


def region_beats(stream, parameters, reverse):
    """Stream index and region post (i, j, height, albedo) of one pass, up to
    its last region post or tlast."""
    total   = parameters.width * parameters.height
    started = False
    row = column = 0
    taken = []
    for index, (tdata, tlast) in enumerate(stream):
        if tdata & FRAME_START:
            started = True
            column  = 0
            row     = parameters.rows - 1 if reverse else 0
        elif not started:
            continue
        elif tdata & ROW_START:
            column = 0
            row    = row - 1 if reverse else row + 1
        else:
            column += 1

        i = column - parameters.x0
        j = row - parameters.y0
        if 0 <= i < parameters.width and 0 <= j < parameters.height:
            taken.append((index, (i, j, tdata & 0xFFFF, (tdata >> 16) & 0xFF)))
            if len(taken) == total:
                break
        if tlast:
            break
    return taken


def completed_words(posts, width):
    """Arrival index of the post that completes each mask word."""
    return {4 * j + i // MASK_WORD: index for index, (i, j, _, _) in enumerate(posts)
            if i % MASK_WORD == MASK_WORD - 1 or i == width - 1}


def sweep_event(macro, values, code, count, sweep_stream, trace=None):
    parameters = Parameters(values)
    total = parameters.width * parameters.height
    macro.extent = None

    if code == EVENT_SWEEP_LAST:
        taken = region_beats(sweep_stream[:count], parameters, parameters.reverse)
        if len(taken) == total:
            raise ValueError(f"a stream of {count} posts holds the whole region")
        low  = sum(1 for beat, _ in taken if beat < count - 1)
        high = len(taken)
    else:
        taken = region_beats(sweep_stream, parameters, parameters.reverse)
        if len(taken) < total:
            raise RegionError(f"stream ended after {len(taken)} of {total} region posts")
        low = high = total
        if code == EVENT_SWEEP_CUT:
            low  = sum(1 for beat, _ in taken if beat < count - CUT_MARGIN)
            high = sum(1 for beat, _ in taken if beat < count + CUT_MARGIN)
            if high == total:
                raise ValueError(f"rst_n after {count} posts may come after the last region post")

    posts = [post for _, post in taken[:high]]
    mask = sweep(posts, parameters, trace)
    macro.write(mask, parameters.width, completed_words(posts, parameters.width), low, high)
    if code == EVENT_SWEEP:
        macro.extent = (parameters.width, parameters.height)
    return mask


def play_events(writes, events, sweep_stream, trace=None):
    """Registers and mask macro after the writes and the events."""
    values = decode_writes(writes)
    macro  = MaskMacro()
    for code, address, data in events:
        if code == EVENT_REGS:
            values = decode_writes(writes, values)
        elif code == EVENT_WRITE:
            values = decode_writes([(address, data)], values)
        elif code in (EVENT_SWEEP, EVENT_SWEEP_CUT, EVENT_SWEEP_LAST):
            sweep_event(macro, values, code, data, sweep_stream, trace)
        elif code == EVENT_RESET:
            macro.extent = None
        elif code == EVENT_CFG_RESET:
            values = decode_writes([])
        elif code != EVENT_IDLE:
            raise ValueError(f"unknown event code {code}")
    return values, macro


def run_sequence(writes, events, sweep_stream, render_stream, trace=None, legacy=False):
    """Writes and events, then ZCLEAR and RENDER; returns window, statistics
    and the mask bits that the render applied. With legacy set, the render
    takes every bit of the macro, as release 1.2 did."""
    values, macro = play_events(writes, events, sweep_stream, trace)
    parameters = Parameters(values)
    statistics = new_statistics()
    if legacy:
        mask = macro.read(parameters.width, parameters.height)
    else:
        mask = macro.applied(parameters.width, parameters.height)
    statistics["shadowed"] = sum(map(sum, mask))
    window = render_frame(values, render_stream, mask, statistics, trace)
    return window, statistics, mask


# ======================================================================
# Case files
# ======================================================================

REGS_END = 0xFFFFFFFFFFF
DEM_END  = 0xFFFFFFFFF


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle.read().split()]


def read_regs(path):
    writes = []
    for word in read_hex(path):
        if word == REGS_END:
            break
        writes.append((word >> 32, word & 0xFFFFFFFF))
    return writes


def read_stream(path):
    stream = []
    for word in read_hex(path):
        if word == DEM_END:
            break
        stream.append((word & 0xFFFFFFFF, word >> 32))
    return stream


def read_events(path):
    events = []
    for word in read_hex(path):
        if word == EVENTS_END:
            break
        events.append((word >> 44, (word >> 32) & 0xFFF, word & 0xFFFFFFFF))
    return events


def run_case(folder, trace=None, legacy=False):
    """Frame of a case folder. regs_render.hex, where present, holds register
    writes made after the sweep has finished and before ZCLEAR and RENDER.
    events.hex, where present, replaces the single sweep by its events."""
    writes = read_regs(os.path.join(folder, "regs.hex"))
    values = decode_writes(writes)
    render_stream = read_stream(os.path.join(folder, "dem.hex"))
    sweep_path = os.path.join(folder, "dem_sweep.hex")
    sweep_stream = read_stream(sweep_path) if os.path.exists(sweep_path) else render_stream
    events_path = os.path.join(folder, "events.hex")
    if os.path.exists(events_path):
        return run_sequence(writes, read_events(events_path), sweep_stream, render_stream,
                            trace, legacy)
    render_path = os.path.join(folder, "regs_render.hex")
    render_values = None
    if os.path.exists(render_path):
        render_values = decode_writes(read_regs(render_path), values)
    return run_frame(values, sweep_stream, render_stream, trace, render_values)


# ======================================================================
# Dump
# ======================================================================

KINDS = ["sweep", "vertex", "triangle", "quad", "fragment"]


def format_record(kind, record):
    if kind == "sweep":
        state = "none" if record["state"] is None else "H=%d D=%d" % record["state"]
        return ("sweep    i=%-3d j=%-3d h=%-5d state=(%s) shadow=%d next=(H=%d D=%d)"
                % (record["i"], record["j"], record["h"], state, record["shadow"], *record["next"]))
    if kind == "vertex":
        v = record["vertex"]
        return ("vertex   i=%-3d j=%-3d h=%-5d albedo=%-3d shadow=%d pc=(%d,%d,%d) valid=%d "
                "x=%d y=%d z=%d nx=%d ny=%d nz=%d q=%d word=%024x"
                % (record["i"], record["j"], record["h"], record["albedo"], record["shadow"],
                   *record["pc"], v["valid"], v["x"], v["y"], v["z"], v["nx"], v["ny"], v["nz"],
                   v["q"], record["word"]))
    if kind == "triangle":
        corners = " ".join("(%d,%d)" % (v["x"], v["y"]) for v in record["p"])
        head = ("triangle %-6d cell=(%d,%d) half=%d xy=%s"
                % (record["index"], record["i"], record["j"], record["half"], corners))
        t = record["setup"]
        if t is None:
            return head + " culled=" + record["reason"]
        x = [v["x"] for v in record["p"]]
        y = [v["y"] for v in record["p"]]
        area = (x[1] - x[0]) * (y[2] - y[0]) - (x[2] - x[0]) * (y[1] - y[0])
        r, n = recip(area)
        edges = " ".join("(%d,%d,%d,%d)" % (a, b, c, tl) for a, b, c, tl in t["edges"])
        planes = " ".join("%s=(%d,%d,%d)" % (name, *t["planes"][name]) for name in ATTRIBUTES)
        return (head + " area=%d recip=(%d,%d) box=(%d,%d,%d,%d) edges=%s %s visited=%d sent=%d"
                % (area, r, n, *t["box"], edges, planes, record["visited"], record["sent"]))
    if kind == "quad":
        distance = record["distance"] if record["distance"] <= 3 else 0
        return ("quad     seq=%-6d triangle=%-6d qx=%-2d qy=%-2d coverage=%x repeat=%d"
                % (record["sequence"], record["triangle"], record["qx"], record["qy"],
                   record["coverage"], distance))
    return ("fragment triangle=%-6d px=%-2d py=%-2d depth=%-7d shade=%-4d passed=%d"
            % (record["triangle"], record["px"], record["py"], record["depth"],
               record["shade"], record["passed"]))


def summary_lines(statistics):
    return [
        "region posts          %d" % statistics["region_posts"],
        "triangles             %d" % statistics["triangles"],
        "triangles drawn       %d" % statistics["drawn"],
        "triangles culled      %d (invalid %d, back-facing %d, no pixel %d)"
        % (statistics["triangles"] - statistics["drawn"], statistics["culled_invalid"],
           statistics["culled_area"], statistics["culled_box"]),
        "quads visited         %d" % statistics["visited"],
        "quads sent            %d" % statistics["quads"],
        "full quads            %d" % statistics["full_quads"],
        "repeats at 1, 2, 3    %d %d %d" % (statistics["repeat_1"], statistics["repeat_2"],
                                            statistics["repeat_3"]),
        "covered fragments     %d" % statistics["fragments"],
        "passed depth test     %d" % statistics["passed"],
        "shadowed posts        %d" % statistics["shadowed"],
        "model columns, rows   %d %d" % (statistics["columns"], statistics["rows"]),
    ]


def main():
    parser = argparse.ArgumentParser(description="Reference model of arawana_pir")
    parser.add_argument("--case", required=True, help="case folder under tests/cases")
    parser.add_argument("--dump", action="store_true", help="print intermediate records")
    parser.add_argument("--first", type=int, default=0, help="records of each kind, 0 for all")
    parser.add_argument("--kinds", default=",".join(KINDS), help="record kinds to print")
    parser.add_argument("--check", action="store_true", help="compare with window.hex and meta.hex")
    arguments = parser.parse_args()

    trace = {kind: [] for kind in KINDS} if arguments.dump else None
    window, statistics, _ = run_case(arguments.case, trace)

    if arguments.dump:
        for kind in arguments.kinds.split(","):
            if kind not in KINDS:
                parser.error(f"unknown kind {kind}")
            records = trace[kind]
            if arguments.first:
                records = records[:arguments.first]
            for record in records:
                print(format_record(kind, record))

    for line in summary_lines(statistics):
        print(line)

    if arguments.check:
        expected_window = read_hex(os.path.join(arguments.case, "window.hex"))
        expected_meta   = read_hex(os.path.join(arguments.case, "meta.hex"))
        mismatches = sum(a != b for a, b in zip(window, expected_window))
        mismatches += abs(len(window) - len(expected_window))
        meta_ok = meta_words(statistics) == expected_meta
        print("window mismatches     %d" % mismatches)
        print("meta                  %s" % ("match" if meta_ok else "MISMATCH"))
        if mismatches or not meta_ok:
            sys.exit(1)


if __name__ == "__main__":
    main()
