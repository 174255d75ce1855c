diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -816,6 +816,8 @@
 
 
 def generate(name, definition):
+    if "events" in definition:
+        return generate_sequence(name, definition)
     folder = os.path.join(CASES, name)
     os.makedirs(folder, exist_ok=True)
     values = registers(definition)
@@ -1064,6 +1066,467 @@
     write_lines(os.path.join(folder, "case.txt"), lines)
 
 
+# ======================================================================
+# Mask coverage
+# ======================================================================
+
+# A case with events runs them after the writes of regs.hex, then ZCLEAR,
+# RENDER and READOUT. Each event is (kind, argument, reason).
+EVENT_CODES = {name: code for code, name in model.EVENT_NAMES.items()}
+
+
+def event_word(kind, argument):
+    code = EVENT_CODES[kind]
+    if kind == "write":
+        address, field = model.encode_field(*argument)
+        return code << 44 | address << 32 | field
+    return code << 44 | (argument or 0)
+
+
+def write_events(path, events):
+    write_lines(path, ["%012X" % event_word(kind, argument) for kind, argument, _ in events]
+                + ["%012X" % model.EVENTS_END])
+
+
+EVENT_TEXT = {
+    "regs":       "write every register of regs.hex again",
+    "sweep":      "SWEEP on the whole sweep stream, ending with SWEEP_DONE",
+    "sweep_cut":  "SWEEP cut by rst_n (4 cycles) once {} posts of the stream are taken",
+    "sweep_last": "SWEEP on the first {} posts of the stream, tlast on the last",
+    "reset":      "rst_n alone for {} clk cycles",
+    "cfg_reset":  "cfg_rst_n alone for {} cfg_clk cycles",
+    "idle":       "{} clk cycles without a command",
+}
+
+
+def event_text(kind, argument):
+    if kind == "write":
+        return "write %s = %d" % argument
+    return EVENT_TEXT[kind].format(argument)
+
+
+def stream_index(heights, row, column):
+    """Index of the post at a model row and column in an ascending stream."""
+    return row * len(heights[0]) + column
+
+
+def with_bumps(heights, bumps):
+    """Terrain with round hills added at (column, row, radius, amplitude)."""
+    result = [row[:] for row in heights]
+    for ci, cj, r, a in bumps:
+        for j in range(len(result)):
+            for i in range(len(result[0])):
+                d2 = (i - ci) ** 2 + (j - cj) ** 2
+                if d2 < r * r:
+                    s = r * r - d2
+                    result[j][i] = model.clamp(result[j][i] + a * s * s // r ** 4, 0, 0xFFFF)
+    return result
+
+
+MASK_POSE = dict(heading=(10, 1), pitch=(1, 1), roll=(1, 0), span_pixels=60, znear=0)
+
+MASK_REASONS = {
+    "CHAIN_POS": "position 0, the bench reads the window back at once",
+    "DEM_ROWS":  "rows of the model; a reverse sweep starts its row count here",
+    "SWEEP_DIR": "0, the sun is on the north side (SUN_Y < 0), so the rows arrive in ascending order",
+    "SUN_TAN":   "0.5 in Q8.8, the elevation of the sun vector; a hill of 3000 height units shades about 23 posts behind it",
+    "POSE":      "the camera of the small case, which looks along the model's x axis 45 degrees down, turned by one in ten about the vertical axis, placed for the render region",
+    "FOCAL":     "with CENTER_X and CENTER_Y, fitted so that the render region spans 60 of the 64 pixels",
+    "ZNEAR":     "0, the near plane at the camera; every post is in front of it",
+    "SUN_X":     "0, the sun in the vertical plane along the model's y axis, the direction of the sweep",
+    "SUN_Y":     "with SUN_Z, a unit vector at the elevation of SUN_TAN, from the north",
+    "SUN_Z":     "the vertical component of the sun vector",
+}
+
+
+def mask_case(purpose, heights, albedos, region, values, events, legacy, reasons,
+              shadowed=True, variants=()):
+    """A sequence case: the sweeps and resets of events before the render.
+    legacy says whether the window must differ from the release 1.2 reading
+    ("differs") or equal it ("equal"); shadowed whether the render applies
+    mask bits; variants are other mask readings that must change the window."""
+    return dict(purpose=purpose, heights=heights, albedos=albedos, region=region,
+                values=values, events=events, legacy=legacy, shadowed=shadowed,
+                variants=variants, reasons=dict(MASK_REASONS, **reasons))
+
+
+def forward_values(heights, render_region, distance):
+    values = pose_registers(heights, render_region, distance=distance, **MASK_POSE)
+    values.update(sun_registers(2, 1, toward_north=True))
+    return values
+
+
+@case
+def mask_full():
+    columns = rows = 128
+    heights = hills(columns, rows, seed=141, base=8000, count=18, radius=(6, 22),
+                    amplitude=(-2000, 6000), noise=24)
+
+    # Columns 120 to 127 fall by 200 height units a row toward the last row,
+    # faster than the horizon, and a ridge crosses model row 120.
+    for j in range(rows):
+        for i in range(columns):
+            if i >= 120:
+                heights[j][i] += 200 * (63 - j)
+            if abs(j - 120) < 4:
+                heights[j][i] += 5000 * (4 - abs(j - 120)) // 4
+            heights[j][i] = model.clamp(heights[j][i], 0, 0xFFFF)
+    albedos = albedo_map(columns, rows, seed=142, tile=16)
+    region  = (0, 0, 128, 128)
+    values  = pose_registers(heights, region, heading=(-20, -1), pitch=(2, 5), roll=(1, 0),
+                             distance=70000, span_pixels=63, znear=1024)
+    values.update(sun_registers(2, 1, toward_north=True))
+
+    def last_row(applied, read):
+        return [row if j != 127 else [0] * 128 for j, row in enumerate(applied)]
+
+    def last_column(applied, read):
+        return [row[:127] + [0] for row in applied]
+
+    return mask_case(
+        "Full 128 x 128 sweep and render with shadowed posts in the sweep's last "
+        "row and last column; the window is that of release 1.2.",
+        heights, albedos, region, values,
+        events=[("sweep", None, "a clean sweep of the whole region, which sets the extent to 128 x 128")],
+        legacy="equal", reasons=dict(
+            REGION="the whole 128 x 128 mask, so that the extent compare meets its largest row and column",
+            POSE="the camera of the workload case turned to look along -x, so that column 127 is the nearest and its cells the largest",
+            FOCAL="with CENTER_X and CENTER_Y, fitted so that the region spans 63 of the 64 pixels, about half a pixel a cell",
+            ZNEAR="1024 height units, in front of every post",
+            TERRAIN="hills as in the workload case, from another seed; columns 120 to 127 fall by 200 height units a row toward the last row, more than the horizon's 128, so that column 127 is shadowed below its first row, and a ridge across model row 120 shades the whole last row",
+        ),
+        variants=[("the window changes when row 127 is lit, as a compare on the normal unit's row counter would light it",
+                   last_row),
+                  ("the window changes when column 127 is lit", last_column)])
+
+
+@case
+def mask_reset_core():
+    columns = rows = 34
+    heights = hills(columns, rows, seed=151, base=3000, count=6, radius=(4, 8),
+                    amplitude=(1500, 3000), noise=8)
+    albedos = albedo_map(columns, rows, seed=152, tile=4)
+    region  = (1, 1, 32, 32)
+    return mask_case(
+        "Clean sweep, then rst_n alone for four cycles, then a render at the same "
+        "origin; release 1.2 shades it from the sweep's mask, release 1.3 lights it.",
+        heights, albedos, region, forward_values(heights, region, 28000),
+        events=[("sweep", None, "a clean sweep of the region, which sets the extent to 32 x 32 and writes shadows"),
+                ("reset", 4, "rst_n alone at its minimum length; it keeps the register file and the mask words, and leaves the extent invalid")],
+        legacy="differs", shadowed=False, reasons=dict(
+            REGION="32 x 32 posts inside a 34 x 34 model, the same region for the sweep and the render",
+            TERRAIN="six hills of 1500 to 3000 height units, each shading the posts north of it",
+        ))
+
+
+@case
+def mask_beyond():
+    columns, rows = 42, 30
+    heights = hills(columns, rows, seed=161, base=3000, count=5, radius=(4, 7),
+                    amplitude=(1200, 2400), noise=8)
+    heights = with_bumps(heights, [(36, 4, 4, 3000), (35, 14, 4, 3000), (10, 19, 4, 3000), (24, 20, 4, 3000)])
+    albedos = albedo_map(columns, rows, seed=162, tile=4)
+    region  = (1, 1, 40, 28)
+
+    def beyond_word(applied, read):
+        return [[read[j][i] if i >= 32 and j < 20 else applied[j][i] for i in range(40)]
+                for j in range(28)]
+
+    def beyond_rows(applied, read):
+        return [read[j] if j >= 20 else applied[j] for j in range(28)]
+
+    return mask_case(
+        "Render wider than the last sweep's last mask word and taller than its rows, "
+        "after a larger sweep that left shadows in both parts.",
+        heights, albedos, region, forward_values(heights, region, 30000),
+        events=[("sweep", None, "a clean sweep of the 40 x 28 render region, which writes shadows into mask columns 32 to 39 and rows 20 to 27"),
+                ("write", ("REGION_W", 20), "a narrower region, whose mask words are those of columns 0 to 31"),
+                ("write", ("REGION_H", 20), "a shorter region, rows 0 to 19"),
+                ("sweep", None, "a clean sweep of the 20 x 20 region; its extent is 20 x 20, and it writes columns 20 to 31 as 0"),
+                ("write", ("REGION_W", 40), "back to the render region, eight columns past the sweep's last mask word"),
+                ("write", ("REGION_H", 28), "eight rows past the sweep's last row")],
+        legacy="differs", reasons=dict(
+            REGION="the render region, 40 x 28 posts inside a 42 x 30 model; the first sweep covers it too",
+            TERRAIN="five hills, with four more placed so that mask columns 32 to 39 and rows 20 to 27 hold shadows",
+        ),
+        variants=[("the window changes with the release 1.2 bits of columns 32 to 39 of rows 0 to 19 alone",
+                   beyond_word),
+                  ("the window changes with the release 1.2 bits of rows 20 to 27 alone", beyond_rows)])
+
+
+@case
+def mask_region_err():
+    columns = rows = 34
+    heights = hills(columns, rows, seed=171, base=3000, count=6, radius=(4, 8),
+                    amplitude=(1500, 3000), noise=8)
+    albedos = albedo_map(columns, rows, seed=172, tile=4)
+    region  = (1, 1, 32, 32)
+    render  = (1, 1, 32, 20)
+    cut     = stream_index(heights, 25, 12) + 1
+    return mask_case(
+        "Sweep ended by REGION_ERR in region row 24, then a render of rows 0 to 19, "
+        "which release 1.2 shades from the cut sweep's mask.",
+        heights, albedos, region, forward_values(heights, render, 24000),
+        events=[("sweep_last", cut, "the model ends at column 12 of model row 25, region row 24, before the region's last post, so the pass ends with REGION_ERR and leaves the extent invalid; the mask words of rows 0 to 23 are written"),
+                ("write", ("REGION_H", 20), "the render takes rows 0 to 19, all of them written by the cut sweep")],
+        legacy="differs", shadowed=False, reasons=dict(
+            REGION="32 x 32 posts inside a 34 x 34 model for the sweep; the render keeps its origin and width",
+            TERRAIN="six hills of 1500 to 3000 height units, each shading the posts north of it",
+        ))
+
+
+@case
+def mask_reset_mid():
+    columns = rows = 26
+    heights = hills(columns, rows, seed=181, base=3000, count=5, radius=(4, 7),
+                    amplitude=(1500, 3000), noise=8)
+    albedos = albedo_map(columns, rows, seed=182, tile=4)
+    region  = (1, 1, 24, 24)
+    cut     = stream_index(heights, 13, 9)
+    return mask_case(
+        "Clean sweep, then the same sweep cut by rst_n in region row 12, then a render "
+        "of the region; release 1.2 shades it from the mask words, release 1.3 lights it.",
+        heights, albedos, region, forward_values(heights, region, 21000),
+        events=[("sweep", None, "a clean sweep of the region, which writes every word that the render reads"),
+                ("sweep_cut", cut, "rst_n falls near column 9 of model row 13, region row 12; the cut sweep writes the same bits as the first one, so the words stay defined")],
+        legacy="differs", shadowed=False, reasons=dict(
+            REGION="24 x 24 posts inside a 26 x 26 model, the same region for every pass",
+            TERRAIN="five hills of 1500 to 3000 height units, each shading the posts north of it",
+        ))
+
+
+@case
+def mask_reset_cfg():
+    columns = rows = 26
+    heights = hills(columns, rows, seed=191, base=3000, count=5, radius=(4, 7),
+                    amplitude=(1500, 3000), noise=8)
+    albedos = albedo_map(columns, rows, seed=192, tile=4)
+    region  = (1, 1, 24, 24)
+    return mask_case(
+        "Clean sweep, then cfg_rst_n alone, then the registers again and a render; "
+        "the extent is kept, so the window is that of release 1.2, with shadows. "
+        "An extent cleared by cfg_rst_n would light every vertex.",
+        heights, albedos, region, forward_values(heights, region, 21000),
+        events=[("sweep", None, "a clean sweep of the region, which sets the extent to 24 x 24"),
+                ("cfg_reset", 2, "cfg_rst_n alone at its minimum length; it clears the register file and keeps the extent"),
+                ("regs", None, "the register file was cleared, so the render's registers are written again")],
+        legacy="equal", reasons=dict(
+            REGION="24 x 24 posts inside a 26 x 26 model, the same region for the sweep and the render",
+            TERRAIN="five hills of 1500 to 3000 height units, each shading the posts north of it",
+        ))
+
+
+@case
+def mask_idle_err():
+    columns = rows = 26
+    heights = hills(columns, rows, seed=201, base=3000, count=5, radius=(4, 7),
+                    amplitude=(1500, 3000), noise=8)
+    albedos = albedo_map(columns, rows, seed=202, tile=4)
+    region  = (1, 1, 24, 24)
+    cut     = stream_index(heights, 9, 14) + 1
+
+    def kept_extent(applied, read):
+        return read
+
+    return mask_case(
+        "Clean sweep, idle cycles, then a SWEEP accepted with every clock gate shut "
+        "and cut by REGION_ERR, then a render; the acceptance must invalidate the extent.",
+        heights, albedos, region, forward_values(heights, region, 21000),
+        events=[("sweep", None, "a clean sweep of the region, which sets the extent to 24 x 24"),
+                ("idle", 200, "long enough for the sweep and front-end clock gates to shut"),
+                ("sweep_last", cut, "the model ends at column 14 of model row 9, region row 8; the SWEEP's acceptance invalidated the extent and the REGION_ERR end leaves it so; rows 0 to 7 are written again with the same bits")],
+        legacy="differs", shadowed=False, reasons=dict(
+            REGION="24 x 24 posts inside a 26 x 26 model, the same region for every pass",
+            TERRAIN="five hills of 1500 to 3000 height units, each shading the posts north of it",
+        ),
+        variants=[("the window changes if the acceptance leaves the first sweep's extent valid",
+                   kept_extent)])
+
+
+@case
+def mask_reverse_tall():
+    columns, rows = 20, 30
+    heights = hills(columns, rows, seed=211, base=3000, count=5, radius=(4, 7),
+                    amplitude=(1500, 3000), noise=8)
+    heights = with_bumps(heights, [(5, 26, 4, 3000), (14, 25, 4, 3000)])
+    albedos = albedo_map(columns, rows, seed=212, tile=4)
+    region  = (1, 1, 18, 26)
+    values  = pose_registers(heights, region, distance=23000, **MASK_POSE)
+    values.update(sun_registers(2, 1, toward_north=False))
+    values.update(SWEEP_DIR=1)
+    return mask_case(
+        "Reverse sweep of 16 rows, then a render 26 rows tall, after a reverse sweep "
+        "of the render region that left shadows in rows 16 to 25.",
+        heights, albedos, region, values,
+        events=[("sweep", None, "a clean reverse sweep of the 18 x 26 render region, which writes shadows into mask rows 16 to 25"),
+                ("write", ("REGION_H", 16), "a shorter region, model rows 1 to 16, swept from row 16 down"),
+                ("sweep", None, "a clean reverse sweep of 16 rows; its extent is 18 x 16, counted from REGION_Y0 as in a forward sweep"),
+                ("write", ("REGION_H", 26), "back to the render region, ten rows past the sweep's last row")],
+        legacy="differs", reasons=dict(
+            REGION="the render region, 18 x 26 posts inside a 20 x 30 model",
+            SWEEP_DIR="1, the sun is on the south side (SUN_Y > 0), so the sweep rows arrive in descending order; the render rows always ascend",
+            SUN_Y="with SUN_Z, a unit vector at the elevation of SUN_TAN, from the south",
+            TERRAIN="five hills, with two more near model rows 25 and 26 that shade mask rows 16 to 25 in the reverse direction",
+        ))
+
+
+def generate_sequence(name, definition):
+    folder = os.path.join(CASES, name)
+    os.makedirs(folder, exist_ok=True)
+    values = registers(definition)
+    heights, albedos = definition["heights"], definition["albedos"]
+    events = definition["events"]
+
+    # Stimulus files
+    render_stream = post_stream(heights, albedos)
+    sweep_stream  = post_stream(heights, albedos, reverse=values["SWEEP_DIR"] == 1)
+    write_regs(os.path.join(folder, "regs.hex"), values)
+    write_events(os.path.join(folder, "events.hex"), events)
+    write_stream(os.path.join(folder, "dem.hex"), render_stream)
+    write_stream(os.path.join(folder, "dem_sweep.hex"), sweep_stream)
+
+    # Expected results from the files as written
+    trace = {kind: [] for kind in model.KINDS}
+    window, statistics, mask = model.run_case(folder, trace)
+    write_lines(os.path.join(folder, "window.hex"), ["%03X" % shade for shade in window])
+    write_lines(os.path.join(folder, "meta.hex"),
+                ["%08X" % word for word in model.meta_words(statistics)])
+    write_lines(os.path.join(folder, "mask.hex"),
+                ["%08X" % word for word in model.mask_words(mask)[:4 * len(mask)]])
+
+    # Release 1.2 reading, with every mask bit of the macro
+    writes = model.read_regs(os.path.join(folder, "regs.hex"))
+    coded  = model.read_events(os.path.join(folder, "events.hex"))
+    render_values, macro = model.play_events(writes, coded, sweep_stream)
+    width, height = render_values["REGION_W"], render_values["REGION_H"]
+    checks = []
+    try:
+        legacy, _, read = model.run_case(folder, legacy=True)
+        defined = True
+    except ValueError:
+        legacy, read, defined = window, mask, False
+    legacy_pixels = sum(a != b for a, b in zip(window, legacy))
+    checks.append(("the render reads only mask words that the case's own sweeps wrote", defined))
+    if definition["legacy"] == "differs":
+        checks.append(("the window differs from the release 1.2 reading", legacy_pixels > 0))
+    else:
+        checks.append(("the window equals the release 1.2 reading", legacy_pixels == 0))
+
+    # Mask readings that the case tells apart
+    def changed_pixels(bits):
+        other = model.render_frame(render_values, render_stream, bits, model.new_statistics())
+        return sum(a != b for a, b in zip(window, other))
+
+    lit = [[0] * width for _ in range(height)]
+    lit_pixels = changed_pixels(lit)
+    if definition["shadowed"]:
+        checks.append(("the window changes when every vertex is lit", lit_pixels > 0))
+    else:
+        checks.append(("every vertex of the render is lit", statistics["shadowed"] == 0))
+    variant_pixels = []
+    for text, variant in definition["variants"]:
+        pixels = changed_pixels(variant(mask, read))
+        variant_pixels.append((text, pixels))
+        checks.append((text, pixels > 0))
+
+    figures = dict(extent=macro.extent, legacy=legacy_pixels, lit=lit_pixels,
+                   variants=variant_pixels,
+                   covered=len({(f["px"], f["py"]) for f in trace["fragment"] if f["passed"]}),
+                   render_values=render_values, read_shadowed=sum(map(sum, read)))
+    write_sequence_summary(folder, name, definition, values, statistics, figures, checks)
+    return statistics, figures, checks
+
+
+def write_sequence_summary(folder, name, definition, values, statistics, figures, checks):
+    x0, y0, width, height = definition["region"]
+    render_values = figures["render_values"]
+    lines = [
+        "Generated by model/make_cases.py with eco/mask_coverage/model.patch "
+        "(release 1.3); do not edit.",
+        "",
+        f"Case {name}. {definition['purpose']}",
+        "",
+        "Model                 %d columns x %d rows" % (len(definition["heights"][0]),
+                                                       len(definition["heights"])),
+        "Region                %d x %d posts at (%d, %d)" % (width, height, x0, y0),
+        "Render region         %d x %d posts at (%d, %d)"
+        % (render_values["REGION_W"], render_values["REGION_H"],
+           render_values["REGION_X0"], render_values["REGION_Y0"]),
+        "Sweep direction       %s" % ("descending rows (SWEEP_DIR=1)" if values["SWEEP_DIR"]
+                                      else "ascending rows"),
+        "First post flags      FRAME_START and ROW_START",
+        "Reserved post bits    0",
+        "",
+        "Registers:",
+    ]
+    reasons = definition["reasons"]
+    for index, (register, address, _, _) in enumerate(model.REGISTERS):
+        lines.append("  %-10s 0x%03X  %d" % (register, address, values[register]))
+        group = reason_group(register)
+        following = model.REGISTERS[index + 1][0] if index + 1 < len(model.REGISTERS) else None
+        if following is None or reason_group(following) != group:
+            lines += textwrap.wrap(reasons[group], 72, initial_indent="      ",
+                                   subsequent_indent="      ")
+    lines += [
+        "",
+        "Events, in order after the registers and before ZCLEAR, RENDER and READOUT:",
+    ]
+    for number, (kind, argument, reason) in enumerate(definition["events"], 1):
+        lines.append("  %d. %s" % (number, event_text(kind, argument)))
+        lines += textwrap.wrap(reason, 72, initial_indent="      ", subsequent_indent="      ")
+    extent = figures["extent"]
+    lines += [
+        "",
+        "Results:",
+    ]
+    lines += ["  " + line for line in model.summary_lines(statistics)]
+    lines += [
+        "  pixels written        %d of 4096" % figures["covered"],
+        "  extent at the render  %s" % ("%d x %d" % extent if extent else "invalid"),
+        "  mask bits set         %d in the render region as the macro holds them"
+        % figures["read_shadowed"],
+        "  release 1.2 reading   %d window pixels differ" % figures["legacy"],
+        "  every vertex lit      %d window pixels differ" % figures["lit"],
+    ]
+    for text, pixels in figures["variants"]:
+        lines += textwrap.wrap("variant: %s: %d pixels differ" % (text, pixels), 72,
+                               initial_indent="  ", subsequent_indent="      ")
+    lines += [
+        "",
+    ]
+    lines += textwrap.wrap("Terrain: " + reasons["TERRAIN"] + ".", 72)
+    lines += [
+        "The render takes a vertex's mask bit only inside the extent of the",
+        "last sweep that ended cleanly since rst_n, and lights every other",
+        "vertex. Shadowed posts counts the vertices that the render shades from",
+        "the mask. The release 1.2 reading renders with every mask bit of the",
+        "render region as the case's sweeps left the macro. A word that an",
+        "rst_n cut may or may not have written counts as defined only where",
+        "both give the same bits.",
+    ]
+    if definition["legacy"] == "equal":
+        lines += [
+            "The release 1.2 RTL gives this window too, so the case does not fail",
+            "on it.",
+        ]
+    else:
+        lines.append("The release 1.2 RTL fails this case.")
+    for text, passed in checks:
+        lines.append("Check: %s: %s" % (text, "yes" if passed else "NO"))
+    lines += [
+        "",
+        "Files: regs.hex, events.hex, dem.hex, dem_sweep.hex, window.hex, meta.hex,",
+        "and mask.hex (the mask bits that the render applies, words 0 to",
+        "4*REGION_H-1 of the render region, bit i%32 of word 4j+i/32).",
+        "events.hex holds one event a line: the code in bits 47:44, a register",
+        "address in bits 43:32 and a data word or count in bits 31:0 (0 every",
+        "register of regs.hex again, 1 one register write, 2 SWEEP, 3 SWEEP cut",
+        "by rst_n after the count of posts, 4 SWEEP with tlast on the post of",
+        "the count, 5 rst_n alone, 6 cfg_rst_n alone, 7 idle clk cycles).",
+    ]
+    write_lines(os.path.join(folder, "case.txt"), lines)
+
+
 # ======================================================================
 # Purpose of each case
 # ======================================================================
diff -ruN a/model/pir_model.py b/model/pir_model.py
--- a/model/pir_model.py
+++ b/model/pir_model.py
@@ -317,9 +317,10 @@
     return mask
 
 
-def mask_rows(mask):
-    """Mask rows as a sweep writes them, with the columns at or above REGION_W as 0."""
-    return [row + [0] * (MASK_COLUMNS - len(row)) for row in mask]
+def mask_rows(mask, rows=0):
+    """Mask rows as the render applies them, lit (0) outside the given bits."""
+    padded = [row + [0] * (MASK_COLUMNS - len(row)) for row in mask]
+    return padded + [[0] * MASK_COLUMNS for _ in range(rows - len(padded))]
 
 
 def mask_words(mask):
@@ -473,23 +474,15 @@
 # ======================================================================
 
 def render_frame(values, render_stream, mask, statistics, trace=None):
-    """ZCLEAR and RENDER on the mask of the last sweep; returns the window."""
+    """ZCLEAR and RENDER with the given mask bits; returns the window."""
     parameters = Parameters(values)
 
-    # The render reads mask rows 0 to REGION_H-1 and columns 0 to REGION_W-1
-    # of the last sweep. A row or mask word that the sweep did not write
-    # holds nothing the model can predict. The sweep writes each word that
-    # holds a region column, with zeros above its last column.
-    if parameters.height > len(mask):
-        raise ValueError(f"the render reads {parameters.height} mask rows, "
-                         f"the sweep wrote {len(mask)}")
-    written = -(-len(mask[0]) // MASK_WORD) * MASK_WORD if mask else 0
-    if parameters.width > written:
-        raise ValueError(f"the render reads {parameters.width} mask columns, "
-                         f"the sweep wrote words up to column {written - 1}")
+    # The mask holds the bits of the last sweep that ended cleanly, rows 0 to
+    # its REGION_H-1 and columns 0 to its REGION_W-1. Every vertex outside
+    # them is lit, whatever the macro holds there.
     zbuffer = new_zbuffer()
     render_posts = region_posts(render_stream, parameters, False)
-    render(render_posts, mask_rows(mask), parameters, zbuffer, statistics, trace)
+    render(render_posts, mask_rows(mask, parameters.height), parameters, zbuffer, statistics, trace)
 
     statistics["columns"], statistics["rows"] = model_size(render_stream)
     return [zbuffer[y][x][1] for y in range(WINDOW) for x in range(WINDOW)]
@@ -516,6 +509,178 @@
 
 
 # ======================================================================
+# Mask macro and event sequences
+# ======================================================================
+
+# Events of a case, run in order after the writes of regs.hex and before
+# ZCLEAR, RENDER and READOUT. An event word holds the code in bits 47:44,
+# a register address in bits 43:32 and a data word or count in bits 31:0.
+EVENT_REGS       = 0x0      # every write of regs.hex again
+EVENT_WRITE      = 0x1      # one register write
+EVENT_SWEEP      = 0x2      # SWEEP on the whole sweep stream, ending cleanly
+EVENT_SWEEP_CUT  = 0x3      # SWEEP cut by rst_n once N posts of the stream are taken
+EVENT_SWEEP_LAST = 0x4      # SWEEP on the first N posts, tlast on the last one
+EVENT_RESET      = 0x5      # rst_n alone for N clk cycles
+EVENT_CFG_RESET  = 0x6      # cfg_rst_n alone for N cfg_clk cycles
+EVENT_IDLE       = 0x7      # N clk cycles without a command
+EVENTS_END       = 0xFFFFFFFFFFFF
+
+EVENT_NAMES = {EVENT_REGS: "regs", EVENT_WRITE: "write", EVENT_SWEEP: "sweep",
+               EVENT_SWEEP_CUT: "sweep_cut", EVENT_SWEEP_LAST: "sweep_last",
+               EVENT_RESET: "reset", EVENT_CFG_RESET: "cfg_reset", EVENT_IDLE: "idle"}
+
+# Stream posts on either side of an rst_n cut whose mask words may or may
+# not have been written. The chain, the post filter and the sweep pipeline
+# hold about ten posts, and the bench lowers rst_n a few posts after its
+# count.
+CUT_MARGIN = 16
+
+
+class MaskMacro:
+    """Mask words as the sweeps of a sequence left them, and the extent of
+    the last sweep that ended cleanly since rst_n."""
+
+    def __init__(self):
+        self.words  = [None] * MASK_WORDS           # None: no known value
+        self.extent = None                          # (REGION_W, REGION_H)
+
+    def write(self, mask, width, completed, low, high):
+        """Words of a sweep whose posts before index low were processed,
+        and those before index high perhaps. A word that may or may not
+        have been written keeps its value only if both give the same."""
+        for address, index in completed.items():
+            if index >= high:
+                continue
+            j, k = divmod(address, MASK_COLUMNS // MASK_WORD)
+            value = 0
+            for i in range(MASK_WORD * k, min(MASK_WORD * (k + 1), width)):
+                value |= mask[j][i] << (i % MASK_WORD)
+            if index < low:
+                self.words[address] = value
+            elif self.words[address] != value:
+                self.words[address] = None
+
+    def bit(self, i, j):
+        address = 4 * j + i // MASK_WORD
+        if self.words[address] is None:
+            raise ValueError(f"mask word {address} (post {i}, {j}) holds no known value")
+        return (self.words[address] >> (i % MASK_WORD)) & 1
+
+    def applied(self, width, height):
+        """Bits that a render applies: those inside the extent, lit elsewhere."""
+        covered_w, covered_h = self.extent if self.extent else (0, 0)
+        return [[self.bit(i, j) if i < covered_w and j < covered_h else 0 for i in range(width)]
+                for j in range(height)]
+
+    def read(self, width, height):
+        """Bits that a release 1.2 render took: every bit of the region."""
+        return [[self.bit(i, j) for i in range(width)] for j in range(height)]
+
+
+def region_beats(stream, parameters, reverse):
+    """Stream index and region post (i, j, height, albedo) of one pass, up to
+    its last region post or tlast."""
+    total   = parameters.width * parameters.height
+    started = False
+    row = column = 0
+    taken = []
+    for index, (tdata, tlast) in enumerate(stream):
+        if tdata & FRAME_START:
+            started = True
+            column  = 0
+            row     = parameters.rows - 1 if reverse else 0
+        elif not started:
+            continue
+        elif tdata & ROW_START:
+            column = 0
+            row    = row - 1 if reverse else row + 1
+        else:
+            column += 1
+
+        i = column - parameters.x0
+        j = row - parameters.y0
+        if 0 <= i < parameters.width and 0 <= j < parameters.height:
+            taken.append((index, (i, j, tdata & 0xFFFF, (tdata >> 16) & 0xFF)))
+            if len(taken) == total:
+                break
+        if tlast:
+            break
+    return taken
+
+
+def completed_words(posts, width):
+    """Arrival index of the post that completes each mask word."""
+    return {4 * j + i // MASK_WORD: index for index, (i, j, _, _) in enumerate(posts)
+            if i % MASK_WORD == MASK_WORD - 1 or i == width - 1}
+
+
+def sweep_event(macro, values, code, count, sweep_stream, trace=None):
+    parameters = Parameters(values)
+    total = parameters.width * parameters.height
+    macro.extent = None
+
+    if code == EVENT_SWEEP_LAST:
+        taken = region_beats(sweep_stream[:count], parameters, parameters.reverse)
+        if len(taken) == total:
+            raise ValueError(f"a stream of {count} posts holds the whole region")
+        low  = sum(1 for beat, _ in taken if beat < count - 1)
+        high = len(taken)
+    else:
+        taken = region_beats(sweep_stream, parameters, parameters.reverse)
+        if len(taken) < total:
+            raise RegionError(f"stream ended after {len(taken)} of {total} region posts")
+        low = high = total
+        if code == EVENT_SWEEP_CUT:
+            low  = sum(1 for beat, _ in taken if beat < count - CUT_MARGIN)
+            high = sum(1 for beat, _ in taken if beat < count + CUT_MARGIN)
+            if high == total:
+                raise ValueError(f"rst_n after {count} posts may come after the last region post")
+
+    posts = [post for _, post in taken[:high]]
+    mask = sweep(posts, parameters, trace)
+    macro.write(mask, parameters.width, completed_words(posts, parameters.width), low, high)
+    if code == EVENT_SWEEP:
+        macro.extent = (parameters.width, parameters.height)
+    return mask
+
+
+def play_events(writes, events, sweep_stream, trace=None):
+    """Registers and mask macro after the writes and the events."""
+    values = decode_writes(writes)
+    macro  = MaskMacro()
+    for code, address, data in events:
+        if code == EVENT_REGS:
+            values = decode_writes(writes, values)
+        elif code == EVENT_WRITE:
+            values = decode_writes([(address, data)], values)
+        elif code in (EVENT_SWEEP, EVENT_SWEEP_CUT, EVENT_SWEEP_LAST):
+            sweep_event(macro, values, code, data, sweep_stream, trace)
+        elif code == EVENT_RESET:
+            macro.extent = None
+        elif code == EVENT_CFG_RESET:
+            values = decode_writes([])
+        elif code != EVENT_IDLE:
+            raise ValueError(f"unknown event code {code}")
+    return values, macro
+
+
+def run_sequence(writes, events, sweep_stream, render_stream, trace=None, legacy=False):
+    """Writes and events, then ZCLEAR and RENDER; returns window, statistics
+    and the mask bits that the render applied. With legacy set, the render
+    takes every bit of the macro, as release 1.2 did."""
+    values, macro = play_events(writes, events, sweep_stream, trace)
+    parameters = Parameters(values)
+    statistics = new_statistics()
+    if legacy:
+        mask = macro.read(parameters.width, parameters.height)
+    else:
+        mask = macro.applied(parameters.width, parameters.height)
+    statistics["shadowed"] = sum(map(sum, mask))
+    window = render_frame(values, render_stream, mask, statistics, trace)
+    return window, statistics, mask
+
+
+# ======================================================================
 # Case files
 # ======================================================================
 
@@ -546,13 +711,28 @@
     return stream
 
 
-def run_case(folder, trace=None):
+def read_events(path):
+    events = []
+    for word in read_hex(path):
+        if word == EVENTS_END:
+            break
+        events.append((word >> 44, (word >> 32) & 0xFFF, word & 0xFFFFFFFF))
+    return events
+
+
+def run_case(folder, trace=None, legacy=False):
     """Frame of a case folder. regs_render.hex, where present, holds register
-    writes made after the sweep has finished and before ZCLEAR and RENDER."""
-    values = decode_writes(read_regs(os.path.join(folder, "regs.hex")))
+    writes made after the sweep has finished and before ZCLEAR and RENDER.
+    events.hex, where present, replaces the single sweep by its events."""
+    writes = read_regs(os.path.join(folder, "regs.hex"))
+    values = decode_writes(writes)
     render_stream = read_stream(os.path.join(folder, "dem.hex"))
     sweep_path = os.path.join(folder, "dem_sweep.hex")
     sweep_stream = read_stream(sweep_path) if os.path.exists(sweep_path) else render_stream
+    events_path = os.path.join(folder, "events.hex")
+    if os.path.exists(events_path):
+        return run_sequence(writes, read_events(events_path), sweep_stream, render_stream,
+                            trace, legacy)
     render_path = os.path.join(folder, "regs_render.hex")
     render_values = None
     if os.path.exists(render_path):
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -5,6 +5,7 @@
 
 import os
 import sys
+import tempfile
 
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 import pir_model as model                                   # noqa: E402
@@ -168,24 +169,113 @@
     flipped = [[1 - row[0], 0, 0] for row in mask]
     assert window != model.render_frame(render_values, stream, flipped, model.new_statistics())
 
-    # Rows the sweep did not write are not predicted
-    try:
-        model.run_frame(values, stream, stream, None, dict(render_values, REGION_H=7))
-        raised = False
-    except ValueError:
-        raised = True
-    assert raised, "a render below the swept rows was predicted"
+    # Rows below the sweep's are lit
+    taller = dict(render_values, REGION_H=7)
+    window, _, _ = model.run_frame(values, stream, stream, None, taller)
+    assert window == model.render_frame(taller, stream, padded + [[0, 0, 0]], model.new_statistics())
+    assert window != model.render_frame(taller, stream, padded + [[1, 1, 1]], model.new_statistics())
 
-    # Nor are columns beyond the mask words that the sweep wrote
+    # So are columns beyond the mask words that the sweep wrote
     wide = make_cases.steps(40, 7, seed=4, base=5000, rise=300, spread=1500)
     wide_stream = make_cases.post_stream(wide, [[200] * 40 for _ in range(7)])
+    wider = dict(render_values, REGION_W=33)
+    window, _, mask = model.run_frame(values, wide_stream, wide_stream, None, wider)
+    assert window == model.render_frame(wider, wide_stream, [row + [0] * 32 for row in mask],
+                                        model.new_statistics())
+    assert window != model.render_frame(wider, wide_stream, [row + [1] * 32 for row in mask],
+                                        model.new_statistics())
+
+
+# ======================================================================
+# Mask extent
+# ======================================================================
+
+def sequence_case():
+    """Register writes and stream of a 10 x 10 region with shadows."""
+    heights = make_cases.hills(12, 12, seed=5, base=3000, count=3, radius=(3, 5),
+                               amplitude=(1500, 2500), noise=8)
+    albedos = make_cases.albedo_map(12, 12, seed=6, tile=3)
+    values = {name: 0 for name, _, _, _ in model.REGISTERS}
+    values.update(REGION_X0=1, REGION_Y0=1, REGION_W=10, REGION_H=10, DEM_ROWS=12)
+    values.update(make_cases.pose_registers(heights, (1, 1, 10, 10), heading=(10, 1), pitch=(1, 1),
+                                            roll=(1, 0), distance=9000, span_pixels=60, znear=0))
+    values.update(make_cases.sun_registers(2, 1, toward_north=True))
+    writes = [model.encode_field(name, values[name]) for name, _, _, _ in model.REGISTERS]
+    return writes, make_cases.post_stream(heights, albedos)
+
+
+SWEEP      = (model.EVENT_SWEEP, 0, 0)
+SWEEP_CUT  = (model.EVENT_SWEEP_CUT, 0, 60)
+SWEEP_LAST = (model.EVENT_SWEEP_LAST, 0, 60)
+RESET      = (model.EVENT_RESET, 0, 4)
+CFG_RESET  = (model.EVENT_CFG_RESET, 0, 2)
+REGS       = (model.EVENT_REGS, 0, 0)
+IDLE       = (model.EVENT_IDLE, 0, 50)
+
+
+def test_extent_events():
+    writes, stream = sequence_case()
+
+    def window(events, legacy=False):
+        return model.run_sequence(writes, events, stream, stream, legacy=legacy)[0]
+
+    # One clean sweep is the single frame
+    values = model.decode_writes(writes)
+    clean, statistics, _ = model.run_sequence(writes, [SWEEP], stream, stream)
+    assert statistics["shadowed"] > 0
+    assert clean == model.run_frame(values, stream, stream)[0]
+    lit = model.render_frame(values, stream, [], model.new_statistics())
+    assert lit != clean
+
+    # rst_n, a sweep cut by rst_n and a sweep ended by tlast leave the extent invalid
+    assert window([SWEEP, RESET]) == lit
+    assert window([SWEEP, RESET], legacy=True) == clean
+    assert window([SWEEP, SWEEP_CUT]) == lit
+    assert window([SWEEP, IDLE, SWEEP_LAST]) == lit
+    assert window([SWEEP, IDLE, SWEEP_LAST], legacy=True) == clean
+
+    # cfg_rst_n keeps it, and a clean sweep after rst_n sets it again
+    assert window([SWEEP, CFG_RESET, REGS]) == clean
+    assert window([RESET, SWEEP]) == clean
+    assert window([]) == lit
+
+
+def test_cut_sweep_words():
+    writes, stream = sequence_case()
+
+    # Alone, a cut sweep leaves the words near the cut unknown, and a
+    # release 1.2 reading of them is refused
+    _, macro = model.play_events(writes, [SWEEP_CUT], stream)
+    assert macro.extent is None
+    assert macro.words[0] is not None and macro.words[4 * 9] is None
     try:
-        model.run_frame(values, wide_stream, wide_stream, None,
-                        dict(render_values, REGION_W=33))
+        model.run_sequence(writes, [SWEEP_CUT], stream, stream, legacy=True)
         raised = False
-    except ValueError as error:
-        raised = "mask columns" in str(error)
-    assert raised, "a render beyond the swept mask words was predicted"
+    except ValueError:
+        raised = True
+    assert raised, "a release 1.2 reading of unwritten words was given"
+
+    # After the same sweep whole, the cut writes the same bits
+    _, before = model.play_events(writes, [SWEEP], stream)
+    _, after = model.play_events(writes, [SWEEP, SWEEP_CUT], stream)
+    assert after.words == before.words and after.extent is None
+
+
+def test_mask_case_without_its_reset_fails():
+    definition = make_cases.mask_reset_core()
+    definition["events"] = [event for event in definition["events"] if event[0] != "reset"]
+    saved = make_cases.CASES
+    with tempfile.TemporaryDirectory() as folder:
+        make_cases.CASES = folder
+        try:
+            statistics, figures, checks = make_cases.generate("mask_reset_core", definition)
+            make_cases.check_purpose("mask_reset_core", statistics, figures, checks)
+            failed = False
+        except SystemExit:
+            failed = True
+        finally:
+            make_cases.CASES = saved
+    assert failed, "mask_reset_core without its rst_n kept its purpose"
 
 
 def test_generated_cases_match():
