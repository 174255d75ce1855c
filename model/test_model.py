#!/usr/bin/env python3
# ----------------------------------------------------------------------
# test_model.py    Self-checks of the reference model
# ----------------------------------------------------------------------

import os
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pir_model as model                                   # noqa: E402
import make_cases                                           # noqa: E402

# One Newton step squares the table's error of at most 1/64.
RECIP_LIMIT = 3.0e-4

# The 8-bit mantissa of rsqrt truncates by at most 1/64, halved by the root.
RSQRT_LIMIT = 1.0 / 128


# ======================================================================
# Helpers
# ======================================================================

def samples(count, low, high, seed):
    random = make_cases.Random(seed)
    return [low + random.below(high - low) for _ in range(count)]


def recip_worst():
    worst = 0.0
    values = list(range(1, 1 << 17)) + samples(20000, 1 << 17, 1 << 32, seed=1)
    for d in values:
        r, n = model.recip(d)
        worst = max(worst, abs(r * d / 2.0 ** (15 + n) - 1.0))
    return worst


def rsqrt_worst():
    worst = 0.0
    values = list(range(1 << 18, (1 << 18) + 4096)) + samples(20000, 1 << 18, 1 << 36, seed=2)
    for v in values:
        r, e = model.rsqrt(v)
        worst = max(worst, abs(r / 2.0 ** e * v ** 0.5 - 1.0))
    return worst


def point(x, y):
    return dict(valid=True, x=x, y=y, z=1000, nx=0, ny=0, nz=256, q=200)


def coverage(triangle):
    t = model.setup(triangle)
    assert t is not None
    sun = (0, 0, 1 << 14)
    return {(px, py) for px in range(8) for py in range(8)
            if t["box"][0] <= px <= t["box"][1] and t["box"][2] <= py <= t["box"][3]
            and model.fragment(t, px, py, sun) is not None}


# ======================================================================
# Arithmetic
# ======================================================================

def test_rnd_ties_away_from_zero():
    cases = [((3, 1), 2), ((-3, 1), -2), ((2, 2), 1), ((-2, 2), -1), ((6, 2), 2),
             ((-6, 2), -2), ((5, 2), 1), ((-5, 2), -1), ((1, 2), 0), ((-1, 2), 0),
             ((7, 0), 7), ((-7, 0), -7)]
    for (x, s), expected in cases:
        assert model.rnd(x, s) == expected, (x, s, model.rnd(x, s))


def test_recip_accuracy():
    worst = recip_worst()
    assert worst < RECIP_LIMIT, worst


def test_rsqrt_accuracy():
    worst = rsqrt_worst()
    assert worst < RSQRT_LIMIT, worst


def test_recip_check_detects_altered_table():
    original = model.RECIP_TABLE[37]
    model.RECIP_TABLE[37] = original * 103 // 100
    try:
        failed = False
        try:
            test_recip_accuracy()
        except AssertionError:
            failed = True
    finally:
        model.RECIP_TABLE[37] = original
    assert failed, "an altered reciprocal table passed the accuracy check"


# ======================================================================
# Coverage
# ======================================================================

def test_top_left_on_shared_edge():
    # Cell of 4x4 pixels with every corner on a pixel centre. The diagonal
    # b-c passes through the centres of (3,1), (2,2) and (1,3).
    a = point(8, 8)
    b = point(8 + 64, 8)
    c = point(8, 8 + 64)
    d = point(8 + 64, 8 + 64)
    upper = coverage((a, b, c))
    lower = coverage((b, d, c))
    assert upper == {(x, y) for x in range(4) for y in range(4) if x + y <= 3}, sorted(upper)
    assert lower == {(x, y) for x in range(4) for y in range(4) if x + y >= 4}, sorted(lower)
    for pixel in [(3, 1), (2, 2), (1, 3)]:
        assert (pixel in upper) != (pixel in lower), pixel


# ======================================================================
# Streams and sweep
# ======================================================================

def test_region_select_and_flags():
    heights = [[100 * j + i for i in range(6)] for j in range(5)]
    albedos = [[10 + i for i in range(6)] for j in range(5)]
    stream = make_cases.post_stream(heights, albedos, frame_row_start=False, reserved_seed=5)
    values = {name: 0 for name, _, _, _ in model.REGISTERS}
    values.update(REGION_X0=2, REGION_Y0=1, REGION_W=3, REGION_H=2, DEM_ROWS=5)
    posts = model.region_posts(stream, model.Parameters(values), False)
    assert posts == [(i, j, 100 * (j + 1) + i + 2, 12 + i) for j in range(2) for i in range(3)]


def test_reverse_sweep_matches_flipped_forward_sweep():
    heights = make_cases.steps(5, 9, seed=3, base=5000, rise=0, spread=2000)
    albedos = [[100] * 5 for _ in range(9)]
    values = {name: 0 for name, _, _, _ in model.REGISTERS}
    values.update(REGION_X0=1, REGION_Y0=2, REGION_W=3, REGION_H=6, DEM_ROWS=9,
                  SWEEP_DIR=1, SUN_TAN=80)
    stream = make_cases.post_stream(heights, albedos, reverse=True)
    parameters = model.Parameters(values)
    mask = model.sweep(model.region_posts(stream, parameters, True), parameters)

    flipped = dict(values, SWEEP_DIR=0, REGION_Y0=9 - 2 - 6)
    forward = model.Parameters(flipped)
    stream = make_cases.post_stream(heights[::-1], albedos[::-1])
    expected = model.sweep(model.region_posts(stream, forward, False), forward)[::-1]
    assert mask == expected
    assert 0 < sum(map(sum, mask)) < 18


def test_render_after_narrower_sweep():
    heights = make_cases.steps(3, 7, seed=4, base=5000, rise=300, spread=1500)
    albedos = [[200] * 3 for _ in range(7)]
    stream = make_cases.post_stream(heights, albedos)
    values = {name: 0 for name, _, _, _ in model.REGISTERS}
    values.update(make_cases.pose_registers(heights, (0, 0, 3, 6), heading=(1, 0), pitch=(1, 8),
                                            roll=(1, 0), distance=20000, span_pixels=40,
                                            znear=256))
    values.update(make_cases.sun_registers(2, 1, toward_north=True))
    values.update(REGION_W=1, REGION_H=6, DEM_ROWS=7)

    # Writes after the sweep apply over the sweep's registers
    render_values = model.decode_writes([(0x028, 3)], values)
    assert render_values == dict(values, REGION_W=3)

    # Columns the sweep did not cover render with mask bits 0
    window, statistics, mask = model.run_frame(values, stream, stream, None, render_values)
    assert [len(row) for row in mask] == [1] * 6 and sum(map(sum, mask)) > 0
    assert statistics["triangles"] == 2 * 2 * 5
    padded = [[row[0], 0, 0] for row in mask]
    assert window == model.render_frame(render_values, stream, padded, model.new_statistics())
    flipped = [[1 - row[0], 0, 0] for row in mask]
    assert window != model.render_frame(render_values, stream, flipped, model.new_statistics())

    # Rows below the sweep's are lit
    taller = dict(render_values, REGION_H=7)
    window, _, _ = model.run_frame(values, stream, stream, None, taller)
    assert window == model.render_frame(taller, stream, padded + [[0, 0, 0]], model.new_statistics())
    assert window != model.render_frame(taller, stream, padded + [[1, 1, 1]], model.new_statistics())

    # So are columns beyond the mask words that the sweep wrote
    wide = make_cases.steps(40, 7, seed=4, base=5000, rise=300, spread=1500)
    wide_stream = make_cases.post_stream(wide, [[200] * 40 for _ in range(7)])
    wider = dict(render_values, REGION_W=33)
    window, _, mask = model.run_frame(values, wide_stream, wide_stream, None, wider)
    assert window == model.render_frame(wider, wide_stream, [row + [0] * 32 for row in mask],
                                        model.new_statistics())
    assert window != model.render_frame(wider, wide_stream, [row + [1] * 32 for row in mask],
                                        model.new_statistics())


# ======================================================================
# Mask extent
# ======================================================================

def sequence_case():
    """Register writes and stream of a 10 x 10 region with shadows."""
    heights = make_cases.hills(12, 12, seed=5, base=3000, count=3, radius=(3, 5),
                               amplitude=(1500, 2500), noise=8)
    albedos = make_cases.albedo_map(12, 12, seed=6, tile=3)
    values = {name: 0 for name, _, _, _ in model.REGISTERS}
    values.update(REGION_X0=1, REGION_Y0=1, REGION_W=10, REGION_H=10, DEM_ROWS=12)
    values.update(make_cases.pose_registers(heights, (1, 1, 10, 10), heading=(10, 1), pitch=(1, 1),
                                            roll=(1, 0), distance=9000, span_pixels=60, znear=0))
    values.update(make_cases.sun_registers(2, 1, toward_north=True))
    writes = [model.encode_field(name, values[name]) for name, _, _, _ in model.REGISTERS]
    return writes, make_cases.post_stream(heights, albedos)


SWEEP      = (model.EVENT_SWEEP, 0, 0)
SWEEP_CUT  = (model.EVENT_SWEEP_CUT, 0, 60)
SWEEP_LAST = (model.EVENT_SWEEP_LAST, 0, 60)
RESET      = (model.EVENT_RESET, 0, 4)
CFG_RESET  = (model.EVENT_CFG_RESET, 0, 2)
REGS       = (model.EVENT_REGS, 0, 0)
IDLE       = (model.EVENT_IDLE, 0, 50)


def test_extent_events():
    writes, stream = sequence_case()

    def window(events, legacy=False):
        return model.run_sequence(writes, events, stream, stream, legacy=legacy)[0]

    # One clean sweep is the single frame
    values = model.decode_writes(writes)
    clean, statistics, _ = model.run_sequence(writes, [SWEEP], stream, stream)
    assert statistics["shadowed"] > 0
    assert clean == model.run_frame(values, stream, stream)[0]
    lit = model.render_frame(values, stream, [], model.new_statistics())
    assert lit != clean

    # rst_n, a sweep cut by rst_n and a sweep ended by tlast leave the extent invalid
    assert window([SWEEP, RESET]) == lit
    assert window([SWEEP, RESET], legacy=True) == clean
    assert window([SWEEP, SWEEP_CUT]) == lit
    assert window([SWEEP, IDLE, SWEEP_LAST]) == lit
    assert window([SWEEP, IDLE, SWEEP_LAST], legacy=True) == clean

    # cfg_rst_n keeps it, and a clean sweep after rst_n sets it again
    assert window([SWEEP, CFG_RESET, REGS]) == clean
    assert window([RESET, SWEEP]) == clean
    assert window([]) == lit


def test_cut_sweep_words():
    writes, stream = sequence_case()

    # Alone, a cut sweep leaves the words near the cut unknown, and a
    # release 1.2 reading of them is refused
    _, macro = model.play_events(writes, [SWEEP_CUT], stream)
    assert macro.extent is None
    assert macro.words[0] is not None and macro.words[4 * 9] is None
    try:
        model.run_sequence(writes, [SWEEP_CUT], stream, stream, legacy=True)
        raised = False
    except ValueError:
        raised = True
    assert raised, "a release 1.2 reading of unwritten words was given"

    # After the same sweep whole, the cut writes the same bits
    _, before = model.play_events(writes, [SWEEP], stream)
    _, after = model.play_events(writes, [SWEEP, SWEEP_CUT], stream)
    assert after.words == before.words and after.extent is None


def test_mask_case_without_its_reset_fails():
    definition = make_cases.mask_reset_core()
    definition["events"] = [event for event in definition["events"] if event[0] != "reset"]
    saved = make_cases.CASES
    with tempfile.TemporaryDirectory() as folder:
        make_cases.CASES = folder
        try:
            statistics, figures, checks = make_cases.generate("mask_reset_core", definition)
            make_cases.check_purpose("mask_reset_core", statistics, figures, checks)
            failed = False
        except SystemExit:
            failed = True
        finally:
            make_cases.CASES = saved
    assert failed, "mask_reset_core without its rst_n kept its purpose"


def test_generated_cases_match():
    names = [function.__name__ for function in make_cases.CASES_LIST]
    for name in names:
        folder = os.path.join(make_cases.CASES, name)
        window, statistics, _ = model.run_case(folder)
        assert window == model.read_hex(os.path.join(folder, "window.hex")), name
        assert model.meta_words(statistics) == model.read_hex(os.path.join(folder, "meta.hex")), name


# ======================================================================
# Runner without pytest
# ======================================================================

def main():
    passes = 0
    failures = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                passes += 1
                print("PASS", name)
            except AssertionError as error:
                failures += 1
                print("FAIL", name, error)
    print("%d passed, %d failed" % (passes, failures))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
