.. ----------------------------------------------------------------------
.. plan.rst    Implementation specification of the renderer
.. ----------------------------------------------------------------------

==========================================
Arawana-PIR Implementation Specification
==========================================

1. Design
=========

``arawana_pir`` renders the predicted terrain image of one 64x64 landmark
window for the lander's navigation processor. It is one flat macro on IHP
SG13G2 with a 120 MHz core clock, a 60 MHz configuration clock and eight SRAM
macros. The processor places four instances in a row and streams the digital
elevation model past all of them. The ports, registers and the behaviour seen
at them are given in the Arawana-PIR Interface Specification.

A frame takes a sweep pass that writes a one-bit shadow mask of the region,
a render pass that draws two triangles per grid cell into a z-buffer, and a
readout that appends the window to the readout chain.

2. Units
========

The units are listed in data-flow order.

=================  ===========================================================  ==================
Module             Function                                                     Rate
=================  ===========================================================  ==================
pir_chain_dem      Three-stage post chain, local tap                            1 beat/cycle
pir_chain_ro       Three-stage readout chain, window count and append           1 beat/cycle
pir_cfg            AXI4-Lite slave and register file on cfg_clk
pir_control        Command acceptance, parameter copies, status, gate enables
pir_post_filter    Post counters, region select, post queue                     1 post/cycle in
pir_sweep          Horizon read-modify-write, shadow bit, mask word packing     1 post/cycle
pir_normal         Two-row height store, central differences, normal            1 post/3 cycles
pir_vertex         Q1.14 rotation, translation, perspective divide, row store   1 post/3 cycles
pir_setup          Edge, depth and attribute planes, culling                    1 triangle/2 cycles
pir_raster         Serpentine bounding-box walk in 2x2 quads, coverage          1 quad/cycle
pir_lane           Attribute interpolation, shading, one per pixel of a quad    1 fragment/cycle
pir_zbuf           Bank interleave, read-modify-write, forwarding, clear        1 quad/cycle
pir_readout        Shade readout in raster order                                1 pixel/cycle
pir_recip_serial   Reciprocal by table and one Newton step, one multiplier      1 divisor/2 cycles
pir_recip_shared   Reciprocal by table and one Newton step, one multiplier      1 divisor/3 cycles
pir_rsqrt          Reciprocal square root by table                              1 lookup/cycle
pir_reset_sync     Reset register at the south edge
pir_clock_gate     Wrapper of the sg13g2_slgcp_1 clock gate
pir_sram_*         Wrappers of the five SRAM kinds
=================  ===========================================================  ==================

``LANES`` (2 to 4) sets the number of shading lanes. With 4 lanes a quad is
shaded in one cycle, with 2 lanes in two.

3. Memories
===========

Every read port feeds a register placed at its pins with no logic between.
The SRAM's read data holds its value until the next read, so the register
loads only in the cycle after a read.

==========================  ==================================  ========================================================
Use                         Macro                               Contents
==========================  ==================================  ========================================================
z-banks 0 to 3              RM_IHPSG13_1P_512x64_c2_bm_bist     Two pixels per word, each depth 20 bits and shade 12 bits
Shadow mask                 RM_IHPSG13_1P_512x32_c2_bm_bist     Bit i%32 of word 4j + i/32 is post (i, j)
Horizon state, post queue   RM_IHPSG13_2P_256x32_c2_bm_bist     Sweep state of column i at word i, or queue entries
Previous-row vertices       RM_IHPSG13_1P_256x64_c2_bm_bist     96-bit vertices, two in three words
Height rows                 RM_IHPSG13_1P_256x32_c2_bm_bist     Two rows of height and albedo, row parity selects half
==========================  ==================================  ========================================================

A pixel (x, y) of the window lies in quad (x/2, y/2). The quad's pair is
``(qx + qy) mod 2``, its top row is in bank ``2*pair`` and its bottom row in
bank ``2*pair + 1``, both at address ``qy*16 + qx/2``. The even pixel of a row
is in word bits 31:0, the odd one in bits 63:32, each as depth in bits 31:12
and shade in bits 11:0.

4. Pipelines
============

4.1 Sweep
---------

The sweep reads the state of column i on the horizon macro's port A, registers
it, decides the shadow bit and writes the new state on port B two cycles after
the read. A read of a column whose write is still in flight takes the pending
value by forwarding, which regions one or two posts wide need. The horizon word
holds the height in bits 15:0 and the distance in bits 23:16.

The post filter ends a pass after ``REGION_W`` x ``REGION_H`` region posts,
counted in arrival order by a column and a row count, and not at the
position of the last region post, which a reverse sweep entering its region
below the last row would reach early. The first ``REGION_W`` region posts
form the sweep's first row, which reads no horizon.

4.2 Render front end
--------------------

The normal unit keeps two rows of heights. When post (i, j) arrives it forms
the vertex of post (i, j-1), whose central differences then have all four
neighbours. After the last region row it runs one more row from the store
alone. Each step reads the height store twice and writes it once, so the unit
takes one post every three cycles, and the first step of a row takes four.

The vertex unit transforms the post, reads the vertex above it from the
previous-row store and writes its own back. A vertex is 96 bits, two vertices
share three 64-bit words, so a step also takes three accesses. The unit pushes
the vertex and the one above it into a two-entry vertex queue, from which setup
forms the two triangles of each cell. A one-entry queue would cut the render
rate to about 400 triangles per 1,000 cycles.

Posts enter the normal and vertex arithmetic at least three cycles apart, so
each multiplier serves one post in three consecutive cycles. The vertex unit
forms the rotation on one multiplier, its reciprocal on one 17 by 17 bit
multiplier and the projection of both axes on three, with one partial-sum and
one full-sum register shared by x and y.

Setup alone sets the render rate at one triangle every two cycles. Each stage
holds a triangle for two cycles: the plane products form the x gradients in
the first and the y gradients in the second, and the area reciprocal takes its
two multiplications on one multiplier. The area is the sum of the three edge
constants, which setup forms as the triangle is issued. The front end runs at
4/3 of the render rate and refills the vertex queue after a rasterizer stall.

4.3 Raster, lanes and z-buffer
------------------------------

The rasterizer walks each bounding box in 2x2 quads, row by row in serpentine
order, so consecutive quads of one triangle are neighbours and use different
bank pairs. A quad with no covered pixel is visited but not sent on. With two
lanes the quad is sent as one beat for each row that has a covered pixel, and
the rasterizer forms the attribute offsets, saturation and rounding for the two
pixels of the beat only. The beat carries the quad's whole coverage and the
pass and last tags that the z-buffer needs. A quad with both rows covered holds
the walker for a second cycle, which is the cycle that the lanes need anyway.
Edge values are held with a bias of one on edges that are not top-left, so that
each pixel's test is the sign bit of its value.

The z-buffer pipeline is read issued (Z0), read data registered (Z1), compare
and merge (Z2) and write (Z3). A read is stalled while it would meet a
reserved write on the same bank. When a read is issued, its quad is compared
with the quads in Z1, Z2 and Z3. On a match the SRAM read is skipped and the
newest merged word is used, held in a capture register for the cases two and
three cycles apart, until the later quad merges. Quads that repeat on a shared triangle edge therefore get the
depths of the model.

5. Arithmetic
=============

This section defines every result bit. The reference model implements it
literally. All values are integers; ``>>`` is an arithmetic shift that rounds
toward minus infinity.

5.1 Rounding
------------

Every rounded result rounds to nearest with ties away from zero.

.. code-block:: python

   def rnd(x, s):                  # x / 2**s, s >= 0
       if s == 0:
           return x
       h = 1 << (s - 1)
       return (x + h) >> s if x >= 0 else -((-x + h) >> s)

   def clamp(x, lo, hi):
       return lo if x < lo else hi if x > hi else x

5.2 Reciprocal
--------------

``recip(d)`` returns ``(r, n)`` with 1/d close to ``r / 2**(15 + n)``. The
table has 64 entries.

.. code-block:: python

   RECIP_TABLE = [(1 << 21) // (64 + k) for k in range(64)]

   def recip(d):                   # 1 <= d < 2**32
       n  = d.bit_length() - 1
       m  = (d << 15) >> n         # 2**15 <= m < 2**16
       r0 = RECIP_TABLE[(m >> 9) - 64]
       t  = (1 << 31) - m * r0
       r  = (r0 * t) >> 30
       return r, n

5.3 Reciprocal square root
--------------------------

``rsqrt(v)`` returns ``(r, e)`` with 1/sqrt(v) close to ``r / 2**e``. The
mantissa keeps 8 bits and the shift is even.

.. code-block:: python

   RSQRT_TABLE = [isqrt((1 << 36) // m) if m >= 64 else 0 for m in range(256)]

   def rsqrt(v):                   # 2**18 <= v < 2**36
       k  = v.bit_length() - 1
       sh = k - 7 if (k - 7) % 2 == 0 else k - 6
       m  = v >> sh                # 64 <= m < 256
       return RSQRT_TABLE[m], 18 + sh // 2

5.4 Sweep
---------

Each column keeps a horizon height ``H`` and distance ``D`` in posts. SUN_TAN
is Q8.8 and a post spacing is 256 height units, so the horizon falls by
SUN_TAN height units per post. Region posts are processed in arrival order.
The first region row that arrives has no horizon.

.. code-block:: python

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

The shadow bit of post (i, j) is stored at mask row j, which is the model row
less ``REGION_Y0`` in either sweep direction. A mask word is written when its
last region post is packed, so in the last word of a row the bits of columns
at or above ``REGION_W`` are written as 0, and words wholly above it are not
written. A sweep cut by ``rst_n`` leaves every word that it had not finished
as it was.

5.5 Normal
----------

Heights and albedo are those of the render pass. Neighbours outside the region
are replaced by the nearest region post.

.. code-block:: python

   def normal(h, i, j, W, H):
       gx = h[j][min(i + 1, W - 1)] - h[j][max(i - 1, 0)]
       gy = h[min(j + 1, H - 1)][i] - h[max(j - 1, 0)][i]
       r, e = rsqrt(gx * gx + gy * gy + 512 * 512)
       nx = rnd(-gx * r, e - 8)
       ny = rnd(-gy * r, e - 8)
       nz = rnd(512 * r, e - 8)
       return nx, ny, nz                         # Q1.8, within [-256, 256]

5.6 Vertex
----------

The post's model point is ``P = (256*i, 256*j, h)`` in height units. ``R`` is
the pose rotation (Q1.14, row order), ``T`` the translation, ``F`` the focal
length, ``CX`` and ``CY`` the principal point (all Q12.4) and ``ZN`` the near
plane (0 acts as 1).

.. code-block:: python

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

Screen coordinates are in 1/16 pixel. The centre of pixel (px, py) is at
``X = 16*px + 8``, ``Y = 16*py + 8``. The fields of an invalid vertex other
than its valid bit are never used. The model axes (i east, j south, h up) are
left-handed, so a pose that views the terrain from above has determinant -1.
``shadow`` is the mask bit of post (i, j) where the sweep extent covers the
post and 0 elsewhere (section 15.1).

5.7 Triangles
-------------

Cells (i, j) for ``1 <= i < W`` and ``1 <= j < H`` are taken row by row, with
corners ``a = V[i-1, j-1]``, ``b = V[i, j-1]``, ``c = V[i-1, j]`` and
``d = V[i, j]``. Each cell gives triangle (a, b, c), then (b, d, c). A region
of W by H posts gives ``2*(W-1)*(H-1)`` triangles, each processed by setup
whether it is culled or not.

.. code-block:: python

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

5.8 Fragments
-------------

The rasterizer visits the quads ``(qx, qy)`` with ``box[0]/2 <= qx <= box[1]/2``
and ``box[2]/2 <= qy <= box[3]/2`` (integer division), row by row from the
top. Rows at an even distance from the first row run left to right and the
others right to left. A pixel inside the quad and inside the box is covered
when every edge gives ``e > 0``, or ``e == 0`` on a top-left edge.

.. code-block:: python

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

A fragment is written when its depth is less than the stored depth. Fragments
are taken in triangle order, and within a triangle in the walk order.

6. Clocks and resets
====================

6.1 Clocks
----------

``clk`` runs at 120 MHz and ``cfg_clk`` at 60 MHz from the same source, with
every rising edge of ``cfg_clk`` on a rising edge of ``clk``. Paths between
them are timed as synchronous paths, so no crossing needs a synchronizer.
Commands cross from ``cfg_clk`` as a pulse one ``cfg_clk`` cycle long, which
the ``clk`` side sees on two edges and takes once by edge detection. Events
cross back as pulses two ``clk`` cycles long, which exactly one ``cfg_clk``
edge samples.

At the pins ``cfg_clk`` may lag ``clk`` by up to 0.5 ns, as a divider and its
wiring delay it, and lead it by up to 0.25 ns. The functional constraints add
that offset to the uncertainty of the paths between the two clocks, so hold
repair covers a lag on the paths into ``cfg_clk`` and a lead on those into
``clk``.

The trees are built for an insertion delay of 2.0 to 2.7 ns and a skew within
0.6 ns at the slow corner over every sink, SRAM clock pins included, so that
four abutted copies balance.

6.2 Clock gating
----------------

Each unit group has its own instantiated clock gate one level below the root,
and the SRAMs of a group sit behind its gate. Each enable includes its
domain's reset, so that a synchronous reset always reaches the flops. The test
enable of every gate is ``scan_en``.

==================  ==========================================  =================================
Group               Units                                       Enabled while
==================  ==========================================  =================================
Sweep               post filter, sweep, horizon and mask SRAMs  sweep or render armed, reset
Render front end    normal, vertex, setup, row stores           render armed, reset
Raster              raster, lanes, z-buffer, z-banks            render, clear or readout, reset
Readout             readout                                     readout, reset
==================  ==========================================  =================================

Synthesis infers further gates for register banks with load enables, the
register file included. It left the control unit's parameter copies and
triangle count on the ungated ``clk``, although they load only at a command's
acceptance or on a counted triangle. From release 1.6 the control unit gives
them four gates of its own, listed below. Each enable is the group's load
condition with the core reset, and each gate moves to the middle of its
sinks before the tree is built (section 13).

==================  ==============================================  ====  ======================================
Gate                Registers                                       Bits  Enabled while
==================  ==============================================  ====  ======================================
region_gate         ``region_x0``, ``region_y0``, ``region_w``,     40    SWEEP or RENDER accepted, reset
                    ``region_h``
sweep_copy_gate     ``dem_rows``, ``sweep_dir``, ``sun_tan``        30    SWEEP accepted, reset
render_copy_gate    ``pose_r``, ``pose_t``, ``focal``,              336   RENDER accepted, reset
                    ``center_x``, ``center_y``, ``znear``, ``sun``
triangle_gate       ``triangles``                                   16    RENDER accepted, a counted triangle
                                                                          of a render, reset
==================  ==============================================  ====  ======================================

The registers that stay on ungated branches are listed below with the
reason for each. The others left there are single flags and counters of
one or two bits.

======================================================  ==============================================
Registers                                               Reason
======================================================  ==============================================
Valid, ready and skid valid flags of both chains        Handshake of the fixed three-cycle latency
Control ``busy``, ``busy_held``, ``events``,            Status and interrupt, which follow the
``event_first``, ``errors``                             ``clk`` side with the bus idle
``command_seen``, ``clear_seen``                        Edge detection of the commands from
                                                        ``cfg_clk``
``render_start``, ``sweep_start``, ``readout_start``,   One-cycle pulses of one flop each
``zclear_start``
Core and configuration reset registers                  Reset registers
``mask_extent_w``, ``mask_extent_h``,                   Must load at a sweep's end (section 15.4)
``mask_extent_valid``
``chain_pos``, ``frame_err`` of the control unit        Three bits in all, too few to pay for a gate
Register file's ``irq``, handshake and held flags on    AXI4-Lite handshake, status and interrupt
``cfg_clk``
======================================================  ==============================================

Spare flops stand behind spare clock gates of their own, which are shut in
function mode (section 16.5).

6.3 Resets
----------

Both resets are synchronous and registered once at the south edge before
distribution. Their minimum lengths and scope are given in the Interface
Specification, section 6.

7. Timing budgets
=================

The chained ports have an outside delay of 2.9 ns at each end of the
8.333 ns period. With 0.25 ns of setup uncertainty, 5.18 ns remain inside the
block for the input register's setup and for the output register's clock to
output and wire. Every chained input is registered at the west edge and every
chained output comes straight from a register at the east edge.

The AXI4-Lite ports have 7.5 ns outside on the 16.666 ns ``cfg_clk`` period,
which leaves 8.92 ns inside.

The SRAMs deliver read data 6.3 to 6.7 ns after the clock on the 512-word
macros and 5.1 to 5.4 ns on the 256-word ones at the slow corner, so every
read port feeds a register at its pins. Hold on data and mask inputs is
1.05 ns at the slow corner and 0.41 ns at the fast one, and 0.85 and 0.34 ns
on the address. SRAM clock pins may be placed early within the skew window to
ease that hold.

8. Sizing
=========

``LANES`` was set from the first synthesis of the whole block at the slow
corner, with registers kept by name and clock gating inferred. Every value
lies far above the estimate of about 32,000 cells, so the smallest, which is
nearest to it, was chosen. The counts below exclude buffers and ties, as the
sign-off size check does, and come from the synthesis of commit b07f14a with
the fixes of section 4 (run record ``runs/002-sizing.rst``).

=======  ===========  ===================  =========================
LANES    Logic cells  Cell area (um2)      Peak fragments per cycle
=======  ===========  ===================  =========================
2        88,565       1,306,968            2
3        91,498       1,348,616            3
4        94,540       1,372,715            4
=======  ===========  ===================  =========================

8.1 Release 1.0 by unit
-----------------------

The release 1.0 netlist (commit 9afddc3) has 88,323 logic cells. The table
charges each gate to the registers that it feeds, in equal shares where it
feeds several, and each clock gate to the registers behind it
(``flow/area_breakdown.py``). Flops are 38% of the cell area.

=================  ===========  =======  ===========
Unit               Logic cells  Flops    Clock gates
=================  ===========  =======  ===========
setup              34,626       2,927    489
pir_raster         18,864       1,446    242
vertex             14,359       2,269    385
z-buffer, lanes    8,485        1,172    205
normal             4,230        598      103
control            1,669        457      0
sweep              1,620        275      47
register file      1,164        514      119
port logic         1,092        0        0
post filter        993          284      46
chains             815          350      59
readout            403          123      20
total              88,323       10,417   1,716
=================  ===========  =======  ===========

The largest groups are listed below with the operators that feed them.

==================================================  ===========
Group (operators)                                   Logic cells
==================================================  ===========
Setup numerators, five pairs of products            9,395
Setup reciprocal products, five                     8,653
Raster attribute walk and start products            9,196
Raster per-pixel offsets, saturation, rounding      4,461
Setup round, shift and clamp, five planes           4,296
Setup area products and area reciprocal             5,559
Setup edge products                                 2,290
Raster edge start products and walk                 3,179
Vertex rotation and projection products             5,195
Vertex reciprocal                                   3,340
Lane dot products, two lanes                        4,130
Setup triangle delay lines                          936
==================================================  ===========

8.2 Changes of release 1.1
--------------------------

The changes below keep every output bit. Each saving was measured by
synthesis of the whole block, one change after the other, on the unit's own
cells, since a change moves untouched units by up to 200 cells.

.. list-table::
   :header-rows: 1
   :widths: 10 40 10 40

   * - Unit
     - Change
     - Saving
     - Why the function is unchanged
   * - setup
     - Rounding bias inside the reciprocal product, 32-bit result with an
       overflow mask, numerators of 34 bits for depth and 22 for albedo
     - 1,297
     - The reciprocal lies in 16,383 to 32,768 for every mantissa, so the
       product has the sign of the numerator and ties away from zero become
       a bias of 2^(n+2), less one for a negative numerator. The numerator
       is a sum of attribute values with coefficients that sum to zero, so
       its size is at most (2^20 - 1) x 8,191 for depth and 255 x 8,191 for
       albedo.
   * - setup
     - Area as the sum of the three edge constants, formed at issue, and its
       reciprocal on one multiplier over the triangle's two cycles
     - 2,574
     - c0 + c1 + c2 equals the area exactly. The divisor is constant for
       both cycles of a triangle, so one 25 by 17 bit multiplier forms m x r0
       and then r0 x e, the two partial products of the Newton step.
   * - setup
     - Only the coordinate operand of each plane's products switches with the
       phase, offsets and box formed in cycles 2 and 3
     - 1,022
     - The y numerator d2 x dx1 - d1 x dx2 equals d1 x (x0 - x2) - d2 x (x0 -
       x1), so both phases multiply d1 and d2 by offsets toward vertex 0.
   * - setup
     - Box from the signs of shared corner differences, clamp as a mask,
       exponent decoded once
     - 320
     - The pairwise differences are exact in 15 bits for every 14-bit input.
   * - raster
     - Two-pixel beats (section 4.3), edge test as a sign bit, saturation to
       21 bits for depth and 9 for albedo, edge values in 27 bits
     - 1,160
     - The beat tags follow the same formulas as before, so the z-buffer
       sees the same sequence. The offsets are the same sums, formed only for
       the beat's pixels. A depth offset beyond 2^20 clamps as 2^20 - 1 does,
       because the base lies in 0 to 2^20 - 1. Every edge value at a window
       pixel is below 2^26.
   * - raster
     - Box position flags and start edge values registered as the triangle
       arrives, third edge from the others, walk on bits 45:5
     - 1,066
     - Setup holds its record until it is taken. The unbiased edge values sum
       to c0 + c1 + c2 at every point, so the third biased value is c0 + c1 +
       c2 less the first two biased values and less the number of edges that
       are not top-left. Every walk step is a multiple of 32.
   * - lanes
     - Second-pass pixels straight from the lanes, dot product in 26 bits
     - 100
     - An uncovered pixel keeps the stored word whatever the lane holds. The
       lanes' last stages and the z-buffer's Z1 to Z3 move in every cycle, and
       a stalled read holds the beat and the lanes' first two stages, so the
       lane outputs stay aligned with Z2. The sun vector is 16-bit signed, so
       the dot product is at most 3 x 256 x 2^15, below 2^25.
   * - vertex
     - Reciprocal on one 17 by 17 bit multiplier over three cycles
     - 1,276
     - Posts are three cycles apart, so its three multiplications never meet.
       The correction and result are formed as before.
   * - vertex
     - One partial-sum and one full-sum register shared by both axes,
       cross products exchanged between positions, plane accumulators on one
       adder, saturation by a sign mask, y screen value unregistered
     - 1,758
     - Each register is read before the next post reloads it. The whole unit
       advances on one enable, so a stall holds every position at once. The
       vertex is assembled at position P0+6, in the cycle after the y
       projection is registered and before the next post can reload it.
   * - vertex
     - Two-entry vertex queue
     - 442
     - Records leave in order and the reserved count, taken when a post
       leaves the arithmetic for the store, bounds the pushes, so setup sees
       the same records. The rate is measured, not derived: the workload run
       (128 posts wide) gives 499 triangles per 1,000 cycles.
   * - normal
     - Sum of squares at position 2, one shared scaled register, rounding of
       the shifted value, six positions in place of nine, repeated table
       entries for mantissas below 64
     - 592
     - The unit rounds the magnitude of each difference and applies the sign
       afterwards, which is rounding with ties away from zero. For a magnitude
       x, floor((x + 2^(s-1)) / 2^s) equals floor((w + 1) / 2) with w =
       floor(x / 2^(s-1)). A mantissa below 64 cannot occur, since v is at
       least 2^18.

8.3 Judged and not taken
------------------------

The normal and albedo planes keep 32-bit gradients and the normals keep their
clamps, because the model fixes them: an interpolated normal component can
round to 257 at a vertex of 256. Folding the three normal planes into one
shade plane would need the clamps to be inactive. Timing does not pay either:
synthesis of release 1.0 with a period of 20 ns gave 81,902 logic cells, 7%
fewer, and fewer register bits behind each clock gate (64 at most) gave
88,514. Bias after the product (+650), a one-entry vertex queue (render rate
396) and a squarer written as adders (4.5 ns late) were tried and dropped.

8.4 Release 1.1
---------------

The recovered RTL has 77,803 logic cells, 88% of release 1.0, against the
target of 64,000. What remains is the exact plane arithmetic of section 5:
about 16,000 cells of numerator and reciprocal products in setup, 9,000 in the
rasterizer's attribute walk and start products, 4,000 in the lanes' dot
products and 5,000 in the vertex products, none of which the model lets narrow.

9. Floorplan
============

9.1 Outline
-----------

The core is sized for 53% utilization of standard cells and macros at the
start of placement, with a height 1.5 times its width. The cell area is the
synthesized area plus the growth of each flop into its scan twin, plus one
scan-enable buffer for every seven sinks. For the RTL of release 1.1
(section 12) this gives a core of 1,678.08 um by 2,517.48 um inside a die of
1,687.68 um by 2,532.60 um (4,274,224 um2, against 4,587,242 um2 in release
1.0), and 53.0% at the start of placement.

The spare cells of section 16 add their area to that start. The core is
held at 1,692.96 um by 2,540.16 um inside a die of 1,702.56 um by
2,555.28 um, the size that the spare cells gave in release 1.4, so that the
outline and every pin offset stay where the chip's floorplan has them. The
floorplan stage fails if the starting area needs more.

9.2 Bands
---------

Every SRAM has its signal pins on one long edge, and macros are placed R0 or
MX only, so they stand in rows whose pin edges face horizontal channels. The
bands from south to north are listed below.

================  ===========  ==================================================================
Band              Height (um)  Contents
================  ===========  ==================================================================
South strip       120          Clock entry at the centre, reset registers, register file, scan ports
Front end         about 490    Horizon and height-row macros, then previous-row and mask macros.
                               The horizon, height-row and mask pin edges face one 160 um channel
                               with sweep and normal, the previous-row pin edge faces north to the
                               vertex unit
Middle            remainder    Chained ports on both edges, chains, post filter, setup, rasterizer
North             about 1,065  The four z-banks against the east edge in mirrored pairs facing
                               two 130 um lane channels, shading logic west of the stack
================  ===========  ==================================================================

Macros carry a 20 um halo. The vertex unit reads and writes the previous-row
macro every cycle and feeds setup, so it is placed north of that macro, on its
pin side. For global placement and legalization a fence holds the unit's cells
and its pose parameter registers there, over the macro's width and 370 um
north of its pin edge, which is about 60% density for them. The cells are
listed from the synthesized netlist by the registers that they feed, and
buffers and ties that mostly meet them join the fence. The fence is released
before the clock tree, so later repair is free to place cells. No cell of the
unit then lies south of the macro. The normal unit's outputs reach the fence
through the gap east of the macro, and in the placed block of release 1.1 one
signal net of the unit has pins on both sides of the macro
(``make check-vertex-side``).

The chained ports stand on Metal3 in the middle
band, every east output at the offset of the west input that it continues.
The south edge holds the clocks, resets, AXI4-Lite and scan ports on Metal2.

9.3 Power grid
--------------

The grid has Metal1 rails along the rows, Metal5 straps 2.2 um wide at a
25.2 um pitch over the SRAMs, which cross every Metal4 supply pin of each
macro, and TopMetal1 straps 8 um wide at a 75.6 um pitch, which are the
block's supply pins. TopMetal2 belongs to the chip and is not used. At the
technology LEF's 15 mA/um, one 8 um TopMetal1 strap carries 120 mA, more
than the whole block draws. The static drop limit is 3% per rail, taken at
the points where the chip's TopMetal2 straps cross the TopMetal1 pins. The
chip's own drop comes on top of the block's, so the chip must hold its share
below the chip budget less 3%.

10. Verification
================

The reference model in ``model/`` implements section 5 literally and writes
each test case's stimulus and expected window. The top-level testbench in
``tb/`` is written from the Interface Specification and checks only the
ports. Its runs and the review findings that each covers are listed in the
design review table. The workload run prints the two throughput figures and
gives the activity for power. Five cases drive the sun vector off the row
axis, with SUN_X at both signs, at its extremes, at 1 and at a value that
puts every odd nx on a rounding tie, over ridged terrain seen from a turned
camera, so that the nx path and every plane's x gradient reach the window.

11. Sign-off
============

The block is one level, ``arawana_pir``, signed off flat by the sign-off
command at the kit's three corners in both modes. Flat timing across a
hierarchy does not apply to a single level. The project's own scripts cover
the scan flush through every chain, the four-state reset simulation, clock
insertion delay and skew, the idle-to-load power ratio, starting utilization
and aspect ratio, pin offsets and layers, strap current density, and the
agreement of the Liberty views with the routed netlist.

The sign-off RTL comparison pairs the netlist's registers with the RTL's by
name, and pairs the rest by their behaviour in proofs with time limits.
Synthesis names each bit of an unpacked array by every index, while the
command's RTL reader names an array that becomes a memory by its first
index and a bit of the whole word, and any other array as one flat vector.
From release 1.4 a step after synthesis gives those 1,419 registers the
reader's names, with the gates and their connections unchanged, so that
every register pairs by name and the check's verdict no longer rests on
proof time (Record 024).

12. RTL freeze
==============

Release 1.0 froze the RTL at commit fa9fea7 with 88,323 logic cells. The
area recovery of section 8 changed setup, the rasterizer, z-buffer and
lanes, and the vertex and normal units, and the RTL of release 1.1 is
frozen at commit c8d744a. Its synthesis at the slow corner gives 77,803
logic cells (79,321 with buffers and ties), 9,471 flops, 1,560 clock gates
and 1,158,866 um2 of cell area, beside 919,065 um2 of macros. From here on
an RTL change needs a reason from a report, a review finding or a failing
test. Release 1.3 kept this RTL and made its change as a patch to a copy
(section 15).

The mask coverage change is the released function of release 1.3, so the
frozen RTL moves to commit 1cf3608, which holds that change in ``rtl/``,
``model/`` and ``tb/`` as plain sources. Each RTL, model and bench file
equals the patched copy that commit 513ebf1 makes, and the RTL's synthesis
at the slow corner gives 77,840 logic cells (79,154 with buffers and ties),
9,488 flops, 1,560 clock gates and 1,158,669 um2 of cell area (Record 021).

Release 1.6 is a new base built from the sources, so the frozen RTL moves
to commit 0a1142a. It holds release 1.5's change of setup's ``phase``
register (section 17) in ``rtl/`` and ``tb/`` as plain sources, each file
equal to the patched copy that commit cc6cbc4 makes. Its synthesis at the
slow corner gives 76,831 logic cells (78,984 with buffers and ties), 9,488
flops, 1,560 clock gates and 1,162,725 um2 of cell area. The later RTL
change of this release is the clock-enable change of section 6.2, made for
the idle power (section 18.3). Its synthesis gives 77,625 logic cells
(79,039 with buffers and ties), 9,488 flops, 1,564 clock gates and
1,157,852 um2 of cell area. Over the twelve bench runs its ports are
identical to those of commit 0a1142a's RTL in every cycle
(``make compare-release``).

13. Clock trees
===============

The four unit-group clock gates are placed in the rows just north of the
clock entry at the south edge centre and fixed there, so that the ungated
trunk stays short. The spare clock gates of section 16.5 stand in the rows
above them, nine to a row at a 9.6 um pitch, and are fixed with them, so
that the running trunk ends at the gates and each spare branch starts at
the root. The tree builder works with clusters of at most eight
sinks, because of the kit's fanout limit, and with its trunks on Metal4 to
TopMetal1, and it uses buffers of size 4 and up, because size 2 buffers on
the long wires behind the synthesized gates made both ends of the routed
spread. The trees are evened out again on their global routes. Buffers in
series behind each clock port, the last two sized for a finer step, centre
the routed insertion delay in its 2.0 to 2.7 ns window. Their targets for
the middle of the spread after the tree, 2.14 ns for ``clk`` and 2.11 ns
for ``cfg_clk``, come from routed trials, which read the spread 0.2 to
0.3 ns later than the estimates there. The builder may hang a unit-group
gate on the clock port itself, beside the first buffer, as it does with the
render gate. Before the tree is built, every clock gate but the
four unit-group gates and the spare clock gates moves to the middle of its
sinks, since placement leaves a gate beside its enable logic and its gated
branch would otherwise run back across the block (release 1.4 found the
latest ``clk`` sinks behind gates 500 to 700 um from their registers). A
spare clock gate moved that way would stand in its region and draw the
running trunk after it. The spare clock gates are marked dont-touch only
after the tree is built, as the spare flops are, because the tree builder
buffers their branches to the fanout limit and cannot do so below a cell
that it may not touch. The builder pads the root sinks to one latency, and
the spare clock gates, which stand by the clock entry, got a chain of
buffers of their own that ran in every cycle (12 buffers, 0.14 mW in the
idle window on the first layout). After the tree, the spare clock gates of
each clock therefore move onto buffers of their own, eight gates to a
buffer, on the net of the tree's first buffer, the padding buffers that
no longer drive anything go, and buffers behind each gate bring its
branch back to the arrival that it had before, within 30 ps, where they
stand still with the branch. After the tree, a tree buffer that the builder left
outside the box of its driver and loads, and beyond the spare cells' placing
reach (section 16), moves to the nearest point of that box, where it saves
wire and a cluster is near. The routed trees keep at least 50 ps inside
every bound of section 6.1. After the tree the constraints are read again,
so that the port budgets follow the tree, and setup and hold are repaired at
both corners with 0.1 ns of hold margin at the SRAM clock pins.

14. Routing and repair
======================

Global routing keeps 65% of Metal2, 50% of Metal3 and 15% of the layers
above in hand for detailed routing, with clock trunks on Metal4 to
TopMetal1. Up to three rounds of repair on the global routes follow, each with its
antenna diodes, so that a round that lengthens a net is seen by the next.
With the vertex unit on the previous-row macro's pin side (section 9.2) the
first round closes the block at global route.
After detailed routing a last repair on the extracted block, an ECO of the
routed database, buffers or reroutes any net that still misses, aiming at
0.4 ns of setup in its own extraction at nominal capacitance. The flow's
own extracted report scales capacitance by 1.12 at the slow corner and 0.88
at the fast one, as sign-off does, and times with the same cell library as
sign-off. On the 1.0 layout that factor held about 60 ps of margin at the
worst endpoint against sign-off's extraction.
Where detailed routing ends with violations, the nets that its report
names are ripped up and routed again first, in up to three rounds, with
the nets that repair may not touch (the scan enable's port net and the spare
ties) freed for the router's antenna cure meanwhile; the stage fails if any
violation is left. Fill cells and the supply connections then complete the block.

15. Mask coverage ECO
=====================

Release 1.3 defines the shadow of every vertex, so that no window depends on
mask bits that the last sweep did not write (Interface Specification, section
4.2). It was made as an ECO on the routed database of release 1.2, with the
RTL, model and bench changes as patches that make applied to a copy. The
change now stands in the sources (section 12). The ECO's patches, scripts,
targets and sign-off configuration have left the mainline, because their
start database is no longer built there. Commit 513ebf1 keeps them and
still rebuilds release 1.3, and sections 15.4 to 15.6 describe the ECO as
built from that commit.

15.1 Function
-------------

The sweep extent is ``None`` after the core reset and after a SWEEP
acceptance, and becomes the sweep's ``(REGION_W, REGION_H)`` when a sweep
finishes with no REGION_ERR. The shadow of the vertex of region post (i, j)
is then as follows.

.. code-block:: python

   def vertex_shadow(mask, extent, i, j):     # extent is None or (W, H)
       if extent is None:
           return 0
       W, H = extent
       return mask[j][i] if i < W and j < H else 0

Region offsets and the sweep direction do not enter, because the mask row is
the model row less ``REGION_Y0`` in either direction. A sweep writes the
bits at or above its ``REGION_W`` in the last word of each row as 0, so
every render that release 1.2 defined keeps its window unless an ``rst_n``
or a sweep cut by REGION_ERR came between.

15.2 Extent registers
---------------------

The extent is held in three registers of the control unit, 17 flops in all.
They are clocked by the ungated ``clk`` and cleared by the synchronous core
reset, as listed below.

===================  ====  ====================================  ================================
Register             Bits  Loaded                                Cleared
===================  ====  ====================================  ================================
mask_extent_w        8     ``region_w`` when the sweep finishes  Core reset
                           with ``sweep_fault`` clear
mask_extent_h        8     ``region_h`` at the same edge         Core reset
mask_extent_valid    1     1 at the same edge                    Core reset, SWEEP acceptance
===================  ====  ====================================  ================================

The load is ``finished[SWEEP]`` with ``sweep_fault`` clear. ``region_err``
reaches the control unit four cycles before ``sweep_done``, so a cut sweep
has set ``sweep_fault`` by the time it finishes. No command is accepted while
a pass runs, so ``region_w`` and ``region_h`` still hold the sweep's copy at
its end, and the extent cannot change during a render.

15.3 Compare
------------

The compare sits in the normal unit at vertex formation. It takes the
vertex's own mask column and row (``form_column``, ``form_row``) and gates
``shadow`` into the carry's albedo field (``carry[0].q``) in the cycle that
loads it. Both sides of the compare are registers, so no delay stage is
added.

The compare must never use the unit's row counter (``row``). The mask read
of a vertex is issued while ``row`` is one ahead of the vertex row, so after
a 128 by 128 sweep a compare on ``row`` gives 128 < 128 for vertex row 127
and lights the sweep's last row.

15.4 Clocking
-------------

The 17 flops are placed beside the control unit's region copies and clocked
from ungated ``clk`` leaves only. A leaf drives at most eight sinks
(section 13), so the flops need at least three leaves. The ECO gives each
flop the nearest ungated leaf with a free slot. Six leaves of the release
1.2 tree serve (``clknet_leaf_28_clk``, 29, 30, 35, 37 and 63, which had
three to seven sinks and have eight at most now), and no leaf buffer is
added. A gated leaf near the sweep or normal unit would fail
the function. Behind the render front-end gate the flops miss the load,
since that gate is shut at a clean sweep's end. Behind the sweep gate a
SWEEP accepted after two idle cycles finds the gate shut, and the
invalidation is lost. The equivalence proof takes clock gates as enables and
shows either case as a mismatch. ``make check-clocks`` holds the tree with
its new sinks to the bounds of section 6.1.

15.5 Scan
---------

The 17 flops are scan flops and join the nearest chain of the ``clk``
domain. They go between the two neighbouring flops of chain 0 that lie
nearest their places, so chain 0 grows from 1,279 to 1,296 flops. Shift
stays at 25 MHz, and the scan flush of the ECO netlist must pass through
all eight chains. Each flop's scan enable comes from the nearest scan
enable buffer with a free slot.

15.6 Layout
-----------

The ECO starts from the routed database of release 1.2, which make rebuilds
from the frozen sources. Its placement, clock tree, pins, pin order and
outline are kept. The steps are listed below in order.

#. The patched RTL is synthesized with the script and constraints of release
   1.2. The fan-in cones of the changed registers (the 17 extent flops and
   the eight albedo bits of ``carry[0]``) are copied from that netlist up
   to registers, macros and ports, which keep their names across synthesis
   runs (``flow/eco_cones.py``). A copied gate whose function and input nets
   equal those of a start gate with room on its output takes that gate's
   output instead.
#. Start nets that the copies would load past the fanout limit of 8, and
   copied nets with more than eight loads, get a buffer.
#. Gates of the start netlist that drive nothing after the change are
   removed.
#. The extent flops are connected to ungated ``clk`` leaves (section 15.4),
   stitched into their scan chain (section 15.5) and tied off at their
   unused reset pins by one tie cell for each leaf.
#. The new cells are placed at the centre of their pins and legalized into
   free sites with every start cell locked (``flow/eco_layout.tcl``).
#. Global and detailed routing run incrementally on the nets that changed,
   followed by antenna checks and repair, fill and the router's check.
   Timing is then extracted at every mode and corner, and repair would act
   on the changed nets only.
#. The ECO netlist is proved equal to the patched RTL in two proofs with
   clock gates taken as enables: the patched synthesis against the patched
   RTL, then the routed ECO netlist against that synthesis
   (``make eco-equivalence``).

The ECO had its own sign-off configuration, ``signoff/arawana_pir_eco.toml``,
with the same locked limits as the block. Its ``[frozen]`` table compared the
result with the start database and keeps ports, pins, pin order, outline,
placement and clock tree. The added and removed cells and the new clock
sinks stand under its ``except`` list, each with its reason. Goals bound the
cells added, the cells moved and the nets rerouted, set from the planner's
counts for the patched synthesis.

15.7 Budgets
------------

The estimates below were made before the first ECO run.

===============================  ==========================================  ==============================
Item                             Estimate                                    Limit
===============================  ==========================================  ==============================
Cells added                      17 flops and 60 to 90 gates (two 8-bit      ECO goal
                                 compares, load selects, the shadow gate)
Utilization after routing        54.9% to about 55.0%                        None once placed
Compare, registers to the gate   Under 2 ns of 8.333 ns                      Setup slack at least 0
Shadow gate to ``carry[0].q``    Under 1 ns (one AND more)                   Setup slack at least 0
Clock tree                       17 sinks on ungated leaves                  Section 6.1
Scan                             One ``clk`` chain 17 flops longer           Every chain flushes at 25 MHz
Idle power                       17 flops on the ungated clock               15% of full load (6.6% at 1.2)
===============================  ==========================================  ==============================

The ECO came out as follows (Record 018). It added 17 flops, 113 gates and
buffers and 6 tie cells, 136 in all, and removed 8 gates, more than the
estimate because the patched synthesis maps the cones with 34 inverters. The
routed utilization is 54.98%. The paths through the changed registers meet
setup by 2.2 ns and more at the slow corner. ``clk`` has 2.085 to 2.531 ns
of insertion and 0.446 ns of skew at the slow corner, chain 0 has 1,296
flops and flushes, and idle power is 6.7% of full load at typical.

The compare path was judged by slack alone in Record 018. On a layout built
from the sources of commit 1cf3608, ``make mask-paths`` gives its delays at
the slow corner, each from the launching register's clock pin (Record 021).
The compare reaches the shadow gate 1.460 ns after the extent registers'
clock and 1.566 ns after that of ``form_row``, inside the 2 ns budget, and
the gating from the shadow gate to ``carry[0].q`` takes 0.876 ns, inside
1 ns.

15.8 Verification
-----------------

The patched model applies section 15.1, and every existing case regenerates
unchanged. The new cases below join existing runs of the patched bench,
which keeps its twelve runs. A case whose window differs from the release 1.2
reading must fail on the release 1.2 RTL, and the ECO's bench target of
commit 513ebf1 ran every new case there to show it (Record 018).

=================  ================================================================  ===================
Case               Sequence                                                          Window against 1.2
=================  ================================================================  ===================
mask_full          128 by 128 sweep and render, shadowed posts in the sweep's last   Equal
                   row and last column
mask_reset_core    Clean sweep, ``rst_n`` alone, render at the same origin           Differs
mask_beyond        Render wider than the last sweep's last mask word and taller      Differs
                   than its rows
mask_region_err    Sweep ended by REGION_ERR, then a render                          Differs
mask_reset_mid     ``rst_n`` cuts a sweep mid-region, then a render                  Differs
mask_reset_cfg     Clean sweep, ``cfg_rst_n`` alone, render                          Equal
mask_idle_err      Clean sweep, idle cycles, a SWEEP accepted and cut by             Differs
                   REGION_ERR, then a render
mask_reverse_tall  Reverse sweep, then a render taller than it                       Differs
=================  ================================================================  ===================

16. Spare cell pool
===================

Release 1.4 rebuilds the block from its sources with the function of release
1.3 and a pool of unused cells in its base layers, so that a fix found after
the base masks can be made in metal and vias only. Spare cells are named
``spare_cNNN_FUNCTION_K``, and the cells of the spare clock gate groups of
section 16.5 ``spare_gNN_FUNCTION_0``. They are not logic cells, since
synthesis does not make them. They count in the starting utilization, in
the cell area and in power, and are reported on a line of their own.

16.1 Cluster mix
----------------

Each cluster holds the cells below, chosen from the kit's standard cells at
drive 1 except the buffer (``flow/spare_mix.txt``). The gates cover the
one- and two-gate fixes of a control path (an inverted or added condition, a
clear, a select), the buffer repeats a long route, the flops serve a fix that
needs a register, and the antenna diode is there because a metal-only change
cannot add one.

========  ====================  =====
Function  Cell                  Count
========  ====================  =====
nand2     ``sg13g2_nand2_1``    2
nor2      ``sg13g2_nor2_1``     2
inv       ``sg13g2_inv_1``      2
and2      ``sg13g2_and2_1``     1
or2       ``sg13g2_or2_1``      1
mux2      ``sg13g2_mux2_1``     1
xor2      ``sg13g2_xor2_1``     1
aoi21     ``sg13g2_a21oi_1``    1
oai21     ``sg13g2_o21ai_1``    1
buf4      ``sg13g2_buf_4``      1
flop      ``sg13g2_sdfrbpq_1``  2
diode     ``sg13g2_antennanp``  1
tielo     ``sg13g2_tielo``      4
tiehi     ``sg13g2_tiehi``      1
========  ====================  =====

A cluster is 21 cells, 292.1 um2, in two rows 39.36 um wide.

16.2 Ties
---------

Every spare input except a flop's clock pin is tied within its cluster. The
flops' ``RESET_B`` and the diode go to the tie-high cell, and the 32 other
inputs to four tie-low cells, eight on each net, the kit's fanout limit.
Every spare output is left open. Spare gates, ties and tie nets are marked
dont-touch when they are created, so repair, buffering, resizing and fill
leave them alone. The spare clock gates and the spare flops are marked only
after the clock tree (section 16.5).

16.3 Places
-----------

The clusters are created by ``flow/spares.tcl`` after the timing-driven
global placement, at places found by query, and locked. Later legalization
places the logic around them. The places come in three passes.

#. A grid of 190 um squares over the core. A square gets a cluster at its
   centre unless the centre lies in a macro's 20 um halo, in the chained
   buses' band (the chained pins' span and 10 um either side, over the whole
   width) or beside the clock entry, or unless logic fills less than a tenth
   of the square.
#. A square where the control, setup, raster and lane logic fills over a
   third of it gets a second cluster at that logic's centre of mass.
#. Coverage. Any logic cell, port pin or flop farther than 135 um from a
   cluster (for a flop, from a cluster with a spare flop of its clock) gets
   a cluster at the middle of the uncovered cells around the farthest one,
   until none is left. A cell that global placement left over a halo is
   taken at the halo's nearest edge.

Each cluster stands in the free rows nearest its target, clear of halos,
the bus band and other clusters, and wholly inside or outside the vertex
unit's fence, whose group it joins when inside.

16.4 Distance rule
------------------

Every logic cell lies within 150 um of the centre of a complete cluster. A
route of that reach, up to 212 um along the routing directions, adds about
37 fF, which costs a drive-1 spare about 0.25 ns at the slow corner, a small
share of the 8.333 ns period. Clusters are placed for 135 um, since the
cells around them still move in repair and legalization, and the clock tree
stage adds port and hold buffers.

16.5 Clocks and scan
--------------------

Spare flops are sinks of the built clock trees, each behind a spare clock
gate of its own clock, so that the pool stands still in every functional
cycle. ``flow/spares.tcl`` halves each clock's spare flops along the longer
side of their spread until no region holds more than 16
(``spare_gate_flops``), so that a region holds 8 to 16 flops, and gives each
region a gate group at the clock entry. The cells of a group are listed
below.

=====================  ==================  ================================================
Cell                   Master              Connections
=====================  ==================  ================================================
``spare_gNN_cgate_0``  ``sg13g2_slgcp_1``  CLK from the clock's root, GCLK to the region's
                                           flops, GATE on ``spare_gNN_lo_0``, SCE on
                                           ``scan_en`` through a buffer
``spare_gNN_tielo_0``  ``sg13g2_tielo``    Drives ``spare_gNN_lo_0``, which loads the
                                           gate's GATE alone
``spare_gNN_tiehi_0``  ``sg13g2_tiehi``    Drives ``spare_gNN_hi_0``, an open net for a
                                           later fix
``spare_gNN_sebuf_0``  ``sg13g2_buf_4``    In every eighth group, from ``scan_en`` to the
                                           SCE pins of its own gate and the next seven
=====================  ==================  ================================================

The functional enable is tied low, so that the gates are shut in function
mode. The test enable is on ``scan_en``, as on every gate, so that scan
shift clocks every spare flop. The clock tree stage places the gates above
the unit-group gates, and the tree builder clusters each region's flops
into leaves of at most eight sinks behind its gate. The spare flops and
gates are locked in place, and marked dont-touch only after the tree is
built (section 13). The spare flops' insertion delay and skew count in
their clock's bounds. The own clock check frees ``scan_en``, as in shift,
so that the flops behind the shut gates count among the sinks.

The first flop of a cluster is on ``cfg_clk`` in the south strip and on
``clk`` elsewhere. The second takes the other clock where at least eight
flops of that clock stand within 150 um, so that the register file, whose
flops stand in the front channel as well as in the strip, and the ``clk``
registers of the strip both have flops of their own clock nearby. Spare
flops join no scan chain. Their data, scan data and scan enable inputs are
tied low, their outputs are open, and the scan stitch skips ``spare_*``.

A fix that puts a spare flop into use opens its region's gate by moving
GATE from the tie-low net to the group's tie-high net in metal, so that the
flop runs on every edge, as on an ungated leaf. A unit's gated enable must
not be used for this. A unit-group gate is shut in the cycles where a
command is accepted and where a pass ends (section 15.4), so a flop behind
it would miss its loads there. Opening a gate restarts its whole region of
8 to 16 flops with their leaves and branch (section 18.5).

16.6 Sizing case
----------------

The pool was sized for the fix of setup's ``phase`` register, which was
not set at the render start. Release 1.5 made that fix from the pool
(section 17), and release 1.6 holds it in its sources, but the case stays
the measure of the pool's reach on each new layout. The fix takes one or
two gates before the flop's data pin and the start pulse from the control
unit, and the cluster nearest the ``phase`` flop holds those gates.
``flow/spare_reach.py`` reports the route from ``control.render_start``
to that cluster along the routing directions. The pulse crosses the block
from the south strip to the middle band, so its route can be repeated by
the drive-4 buffers of the clusters on its way.

In the release 1.4 layout (Record 024) the ``phase`` flop stood 42 um from
cluster ``c070``, and the route from ``control.render_start`` to that
cluster was 2,107 um, with 57 um on to the flop (Record 022's layout:
``c091``, 2,091 um). In the release 1.6 layout (Record 027) the flop
stands 53.8 um from cluster ``c072``, and the route is 2,168 um, with 68 um
on to the flop. The pool also serves a change of up to about ten gates and
two flops in any one unit from clusters within the distance rule.

16.7 Spare check and hand-off list
----------------------------------

``make check-spares`` holds the spare pool of the routed DEF to the items
below with ``checks/check_spares.py``. The DEF is read line by line, so a
routed block of about 110 MB takes a few seconds. Each item prints one line,
PASS or FAIL, with its figures, and a failing line names the cells or nets
at fault. The check fails on an input that it cannot read, such as a DEF
whose component or net count differs from its header, a mix line that is
not a function, a cell and a count, or settings without
``spare_gate_flops`` as a count. Logic cells are every standard cell that
is neither a spare nor a fill or decap cell.

====================  ==============================================================
Item                  Passes when
====================  ==============================================================
spare names           Every ``spare_*`` instance is named
                      ``spare_cNNN_FUNCTION_K`` with a function of the mix or a tie,
                      or ``spare_gNN_FUNCTION_0`` with ``cgate``, ``tielo``,
                      ``tiehi`` or ``sebuf``
cluster complete      Clusters run from ``c000`` without a gap, and each holds every
                      cell of the mix and four tie-low and one tie-high cells, all
                      placed and of their planned masters
distance              Every logic cell's centre lies within 150 um of the centre of
                      a complete cluster's bounding box
spare inputs tied     Every spare input but a flop's CLK is driven by a tie of its
                      own cluster, tie-high for RESET_B and the diode and tie-low
                      for every other pin
tie loads             No tie net has more than eight loads, and every load belongs
                      to the tie's own cluster
spare outputs open    No spare output (Y, X, Q) has a load
spare flop clocks     Each spare flop's clock net leads through buffers and an even
                      number of inverters to the GCLK of a spare clock gate, and
                      that gate's CLK in the same way to a clock port, with no
                      other gate or cell on the way. The first flop of a cluster
                      reaches ``cfg_clk`` where the cluster's centre lies in the
                      south strip and ``clk`` elsewhere
spare flops by clock  Every flop of the design lies within 150 um of a complete
                      cluster with a spare flop of its own clock
clock leaf sinks      No leaf net that carries a spare flop has more than eight sinks
spare gate groups     Gate groups run from ``g00`` without a gap, and each holds a
                      clock gate, a tie-low and a tie-high cell, and any scan enable
                      buffer, all placed and of their planned masters
spare gate enables    Each spare gate's GATE is on its own group's tie-low net, which
                      loads nothing else
spare gate test       Each spare gate's SCE reaches the ``scan_en`` port through
                      buffers alone
spare gate tie-high   No group's tie-high net has a load
flops per spare gate  Each spare gate serves at least one and at most 16 spare flops
                      (``spare_gate_flops``)
spare flops off scan  Each spare flop has SCD and SCE tied and Q open, and no path
                      from a ``scan_in`` port through scan data pins, buffers,
                      inverters or delay cells reaches it
hand-off count        The hand-off list names exactly the spare cells and gate group
                      cells of the DEF, each with its master
====================  ==============================================================

The check also reports the clusters, those in the south strip and those with
a flop on ``cfg_clk``, the spare cells with those of the gate groups and
their area from the library's cell sizes, that area's share of the
standard-cell area without fill, and the largest and mean distance from a
logic cell to a complete cluster.

With the change list of a metal-only change (``make eco-check-spares``,
section 17) the used spares are excepted from ``spare inputs tied``, and
two items join. ``change list`` holds every listed pin on its listed net,
and ``spare changes listed`` holds every spare pin that is off its tie or
drives a load, a spare gate's GATE off its tie-low net included, to a line
of the list. A spare gate counts as opened, and passes ``spare gate
enables`` and ``spare gate tie-high``, only where the list moves its GATE
onto its own group's tie-high net. A gate moved onto any other net fails,
and so does a used spare flop behind a gate that the list leaves shut.

``make check-spares-bad`` must see the check fail. It regenerates the small
DEFs of ``tests/cases/spares`` from ``make_cases.py`` and compares them with
the committed ones. Each case holds ten clusters of the full mix, one of
them in the south strip, three spare gate groups (two on ``clk`` with 8 and
9 flops, one on ``cfg_clk`` with 3) with one scan enable buffer, a ``clk``
tree with a unit clock gate (``render_gate``), a ``cfg_clk`` tree, a scan
chain and logic cells. The cases and the items that must fail are listed
below.

===============  ====================================================  ==============================
Case             Change from the good case                             Failing items
===============  ====================================================  ==============================
good             None                                                  None
cluster_removed  Every cell of cluster ``c001`` removed                cluster complete, distance,
                                                                       spare flops by clock,
                                                                       hand-off count
output_loaded    ``spare_c002_nand2_0/Y`` drives a logic inverter      spare outputs open
gated_leaf       ``spare_c001_flop_1`` clocked behind ``render_gate``  spare flop clocks
running_leaf     ``spare_c002_flop_0`` on a running ``clk`` leaf with  spare flop clocks
                 no spare gate above it
tie_nine         A ninth load on ``spare_c001_lo_0``                   tie loads
gate_tied_high   GATE of ``spare_g01_cgate_0`` on its tie-high net     spare gate enables,
                 with no change list                                   spare gate tie-high
gate_seventeen   The leaf of gate ``g00``'s 8 flops moved to the       flops per spare gate
                 branch of ``g01``, which then serves 17 and ``g00``
                 none
===============  ====================================================  ==============================

``make eco-check-spares-bad`` runs the check with a change list on the
cases below, each with its own list in the same folder.

===============  ====================================================  ==============================
Case             Change from the good case                             Result
===============  ====================================================  ==============================
eco_used         A spare buffer, OR2 and diode of ``c002`` carry a     Passes
                 start pulse to the data pin of ``setup.phase[0]``
eco_unlisted     As ``eco_used``, and a spare inverter used but not    Fails spare inputs tied,
                 listed                                                spare changes listed
eco_opened       ``spare_c001_flop_0`` delays one input of the         Passes
                 output NAND, and ``spare_g00_cgate_0``'s GATE moves
                 onto ``spare_g00_hi_0``
eco_unit_enable  As ``eco_opened``, with the gate's GATE on the        Fails spare gate enables
                 enable net of ``render_gate`` instead
===============  ====================================================  ==============================

``make spare-list`` writes the hand-off file ``arawana_pir.spares.csv`` into
``build/views/`` from the routed DEF with ``flow/spare_list.py``. Its first
line says that it is generated and by which script, and its second how a
fix opens a spare flop's gate and why a unit's gated enable is not used.
The header row and one row for each spare cell and gate group cell follow.
The columns are listed below.

===============  ================================================================
Column           Contents
===============  ================================================================
name             Instance name
cluster          Cluster (``c000`` and up), or gate group (``g00`` and up)
function         Function of the mix, ``tielo`` or ``tiehi``, or ``cgate`` or
                 ``sebuf`` in a gate group
cell             Master cell
x_um, y_um       Origin of the placed cell in um
orientation      DEF orientation
clock_port       Clock port that the tree of a flop or spare gate starts from
clock_net        Leaf net at a flop's CLK pin, or the net at a spare gate's CLK
clock_gate       Spare clock gate above the flop (flops only)
flops            Spare flops behind the gate (spare gates only)
ties             Tie net of each tied input as ``pin=net``, separated by spaces,
                 and a tie's own output net. A spare gate gives its GATE and SCE
                 nets, a scan enable buffer its input net
loads            Loads on the net of a tie or a scan enable buffer
used             Pins that the change list moves, as ``pin=net`` (with a change
                 list only)
===============  ================================================================

17. Setup phase ECO
===================

Release 1.5 sets setup's ``phase`` register at the start of each render, so
that a render's cycle pairing no longer depends on earlier passes
(Interface Specification, section 4.3). It was the first use of the spare
pool of section 16. The change was made in metal and vias on the routed
database of release 1.4, with the RTL and bench changes as patches in
``eco/phase_clear/`` that make applied to a copy in ``build/eco/src``.

Release 1.6 holds this change in its sources (section 12). The ECO's
patches, sign-off configuration and bench comparisons with release 1.4 have
left the mainline, and commit cc6cbc4 keeps them and still rebuilds release
1.5. Sections 17.2 to 17.5 describe the ECO as built from that commit.
``eco/metal.mk`` keeps the metal-only stage of section 17.3, the spare check
with a change list (section 16.7) and the mask comparison for later
metal-only changes of the new base, which start from its routed database.

17.1 Function
-------------

``phase`` toggles on every front clock edge that is not a phase-1 stall, and
setup's reset is ``rst | render_abort``. The front clock runs while a render
is busy and for one cycle after, so in release 1.4 the value that ``phase``
holds when the next RENDER is accepted is the parity of the unstalled front
clock edges since the last reset or abort. A render from reset is accepted
in cycle A, and the latch clock gate blocks the edge at the end of A. The
first front clock edge, at the end of A+1, comes with ``render_start`` and
takes ``phase`` from 0 to 1. Release 1.5 therefore loads 1 with
``render_start``, below the reset:

.. code-block:: systemverilog

   if (rst)               phase <= 1'b0;
   else if (render_start) phase <= 1'b1;
   else if (advance)      phase <= !phase;

Every render from reset, and every render after an even history, keeps the
cycles of release 1.4. A render after an odd history now takes the cycles
of the same render from reset. A clear to 0 would instead have changed
every render from reset.

17.2 Cone and spare mapping
---------------------------

In the routed netlist of release 1.4 the flop's data pin is driven by an
o21ai whose B1 input is ``_024013_``, formed by the nand2b ``_092107_``
from the reset term on B and a copy of ``phase`` (``net13102``) on its
inverted input A_N. The data function is therefore

   D = !rst & (!phase | tri_valid & !tri_ready)

and the term ``!rst & !phase`` lies inside ``_092107_``. A mux placed in
front of A_N passes ``phase`` and gives 0 while ``render_start`` is set,
so that term becomes ``!rst & (!phase | render_start)``. The reset still
wins, because ``_092107_`` gives 1 and the data pin 0 whenever ``rst`` is
set. No new load goes onto ``phase``'s own output net: the mux takes the
A_N load of ``net13102``, four buffers and inverters past the flop.

The mapping is listed below, gate by gate. Each spare keeps its other
inputs on their tie nets.

=======================  ===========  ==========================================================
Spare                    Cluster      Connection
=======================  ===========  ==========================================================
``spare_c009_buf4_0``    c009         A from ``control.render_start``, X drives
                                      ``eco_render_start_near``
``spare_c035_buf4_0``    c035         A from ``eco_render_start_near``, X drives
                                      ``eco_render_start_far``
``spare_c071_mux2_0``    c071         S from ``eco_render_start_far``, A0 from ``net13102``,
                                      A1 on its tie-low net, X drives ``eco_phase_held``
``_092107_`` (logic)     --           A_N moves from ``net13102`` to ``eco_phase_held``
``spare_c035_diode_0``   c035         On ``eco_render_start_near`` at the c035 buffer's input
``spare_c071_diode_0``   c071         On ``eco_render_start_far`` at the mux's select
=======================  ===========  ==========================================================

The pulse is taken at the control register itself, because every other
load of ``control.render_start`` combines it with another signal. The
register stands at (1,052, 295) um and ``_092107_`` at (469, 1,712) um,
2,000 um apart along the routing directions. Cluster c009 lies 171 um from
the register, c035 about half way, and c071 18 um from ``_092107_``, nearer
than c070, the sizing case's cluster of section 16.6.

17.3 Layout
-----------

The change list ``eco/phase_clear/changes.txt`` drives the layout stage
``flow/eco_metal.tcl``, so that a later metal-only fix needs only a new
list. A ``net`` line creates a net, and a ``pin`` line moves one pin of an
instance from its net (a tie net, or the connection that it cuts) onto a
named net. The stage runs the following steps on the release 1.4 routed
database.

#. The master, place, orientation and status of every instance, fill
   included, are recorded.
#. Incremental global routing starts, the list's nets are created and its
   pins moved. A used spare is released from dont_touch for the move and
   held again after it.
#. Every net that gains or loses a pin loses its wires, and the stage
   fails if any of them is left with fewer than two pins.
#. Global routing ends, and the router routes the block with the changed
   nets open.
#. Supplies are connected, the router's check and the antenna check must
   find nothing, and every instance is compared with step 1. Any cell
   added, removed, moved, turned or resized fails the stage.

The router is given the whole block rather than the changed nets alone, as
in release 1.3. It may take up the wires of neighbours, so the rerouted
nets goal leaves room for them (section 17.4). Holding every other net as
special wiring and splicing the changed nets into the DEF would have frozen
the rest exactly, at the cost of a scratch session and a splice that no
release has used yet. No antenna repair runs, since it inserts diodes. The
router's layer changes come first, and the spare diode of the cluster at
each long net's receiving input is connected by the list.

17.4 Sign-off
-------------

``signoff/arawana_pir_eco.toml`` includes the locked limits and the common
settings of every release. ``files.synth`` is release 1.4's synthesized
netlist with the logic of the change, one mux before the inverted input of
``_092107_`` (``eco/phase_clear/synth_changes.txt``, applied by
``flow/eco_netlist.py``). ``equiv`` compares the ECO's routed netlist with
it, and ``rtl`` compares that routed netlist with the patched RTL. A full
synthesis of the patched RTL gives the same function at ``phase``'s data
pin but maps the rest of the flat design differently, and against it the
equivalence check left 27 bits of the vertex rotation product undecided
(Record 025). It is kept (``make eco-resynth``) as the reference for the
cone. The ``[frozen]`` table keeps ports, pins, pin order, outline, base
layers and clock tree against the release 1.4 DEF. The clock tree item
compares cells, places and sinks, not delays, so the ECO's clock figures
are measured again by the own checks.

=================  =====  ==================================================================
Figure             Goal   Reason
=================  =====  ==================================================================
cells_added        0      Metal-only change
cells_removed      0      Metal-only change
cells_moved        0      Metal-only change
cells_resized      0      Metal-only change
nets_rerouted      30     10 nets gain or lose a pin (3 new nets, the ``render_start``
                          branch, ``net13102`` and the 5 tie nets that used spares leave),
                          with room for 20 neighbours that the router takes up
=================  =====  ==================================================================

The goals were committed before the first routed sign-off run.

17.5 Verification
-----------------

The model carries no cycle counts and is unchanged. Two cases join
existing runs of the patched bench, which keeps its twelve runs. Each
render is timed from the AXI acceptance of RENDER to the rise of
``cfg_irq`` for RENDER_DONE, and QUEUE_LEVEL is read throughout it.

=========  =======  ===================================================  =============  =============
Case       Run      Sequence                                             Release 1.4    Release 1.5
=========  =======  ===================================================  =============  =============
history    narrow   ``rst_n``, render of narrow3 from reset, render of   Fails          Passes
                    narrow2 (leaves ``phase`` at 1), narrow3 again
                    compared with the first
abort      overrun  Same reference, narrow2 cut by REGION_ERR, narrow3   Passes         Passes
                    compared with the reference
=========  =======  ===================================================  =============  =============

Whether a render leaves ``phase`` at 1 depends on its content, not on the
gap before the next frame start, because ``phase`` holds during phase-1
stalls. The parity was read from ``setup.phase`` in simulation when the
cases were chosen, and ``make eco-bench-14`` keeps the history case failing
on the release 1.4 RTL, so that it cannot silently stop testing the change.

``make eco-compare`` repeats the twelve runs on both RTLs with the port
recorder. Four renders of the existing runs already follow an odd history:
those of narrow2, narrow3 and clamp_albedo in the narrow run, whose extra
cycle does not reach the ports, and that of sun_max after reverse in the
reverse run, which takes 2,940 cycles instead of 2,941. The paced post
stream of that run then moves, with equal windows and registers. Each of
these is listed with its cause in ``eco/phase_clear/bench.mk``, and every
other run is identical at the ports in every cycle.

``make eco-gate-case`` runs the history case alone on a routed netlist, in
four states with the kit's cell models and no cell delays. It must pass on
the ECO netlist, and ``make eco-gate-case-14`` must see it fail on the
release 1.4 netlist.

18. Idle power recovery
=======================

Release 1.6 rebuilds the block from its sources with the function and the
spare pool of release 1.5, and stops the clock of everything that the idle
stretch does not need. Function, ports, cycle counts and every register
value seen at the ports stay those of release 1.5, and every other target
of the specification is held as in release 1.5. Release 1.5 drew 11.3% of
full load in the bench's idle window at the typical corner, inside the 15%
limit but well above release 1.3's 6.7%. Record 025 traced the rise of
2.71 mW from release 1.3 to 1.4 to the spare flops, the leaf buffers that
serve them and the ungated ``clk`` trunk, which grew from 58 to 137 buffers
to reach them.

18.1 Goals
----------

The goals below are measured from the bench's own activity, with the bench
locked and its load and idle windows unchanged.

=================================  ==========================  ===========================
Figure                             Release 1.5                 Goal of release 1.6
=================================  ==========================  ===========================
Idle share of full load, both      11.3% typical, 11.2% slow,  At most 5% at each corner
from the same run and corner       11.3% fast
Full-load power, typical           56.07 mW                    Not above 56.07 mW
Spare pool in idle, typical        About 2.7 mW                At most 0.1 mW
=================================  ==========================  ===========================

The spare pool counts the spare flops, the spare clock gates, every cell
behind them and the ungated buffers that serve spare flops alone. Full
load falls too once the spare branches stop, so the goal is the share of
the same run's full load, and no fixed idle figure in mW is set.
``make power-ratio`` gives the share at the three corners. ``make
power-groups`` and ``make power-branches`` run with the same windows on
release 1.5's layout (a build of commit cc6cbc4) and on release 1.6's, and
Record 027 gives both by group and by branch. The insertion delay and
skew bounds of section 6.1 hold over every sink, spare flops included.

18.2 Spare clock gates
----------------------

Every spare flop stands behind a spare clock gate at the root, one for each
region of 8 to 16 spare flops of one clock, with its functional enable tied
low and its test enable on ``scan_en`` (section 16.5). The gates stand in
the rows above the four unit-group gates by the clock entry. They are fixed
with the unit-group gates before the tree, left out of the step that moves
the other gates to the middle of their sinks, and marked dont-touch only
after the tree is built (section 13). The running trunk therefore ends at
the gates, and the spare branches stand still in idle and at full load.
The tree builder padded the gates' clock pins to the latency of the other
root sinks with buffers that served them alone, so the gates then move
onto two buffers of their own at the tree's first buffer, and the delay
that the padding gave goes behind each gate (section 13).

``make power-branches`` shows the spare gates (kind ``spare_gate``) and
every cell behind them (branch ``spare``) as rows of their own, and sums
the spare pool on a line of its own. A second table lists the registers on
ungated branches by RTL register, with their share of the leaf buffers.

18.3 Clock-enable change
------------------------

On release 1.5's layout, ``make power-branches`` found 1.30 mW in the
registers on ungated branches in the idle window at the typical corner,
and 0.78 mW more in their share of the leaf buffers. The control unit's
parameter copies and triangle count took 1.71 mW of the two together.
The largest were ``pose_r`` (144 bits, 0.569 mW), ``pose_t`` (72 bits,
0.294 mW), ``sun`` (48 bits, 0.195 mW) and ``znear`` (24 bits, 0.102 mW),
and ``triangles`` (16 bits) took 0.064 mW. These groups get the four gates
of section 6.2, and the other registers stay ungated for the reasons given
there. The gates change no port. Over the twelve bench runs the ports are
identical to those of commit 0a1142a's RTL in every cycle, so the chains
keep their three-cycle latency (section 12).

18.4 Constraint check
---------------------

The flow's timer takes a clock gate with a tied enable as a constant in
function mode, so its constraint check lists the spare flops' clock pins as
unclocked there. ``flow/constraint_check.tcl`` passes exactly those pins,
the ``spare_cNNN_flop_K/CLK`` lines under the unclocked pin warning, in
function mode and in the sessions that write the timing models, and fails
on any other line. In shift mode the gates are open and nothing is passed.
``make constraint-check-bad`` must see it fail on spare pins in shift mode
and on another unclocked pin or an unconstrained endpoint in function mode.

The sign-off command's ``clocks`` and ``constrained`` checks, run on the
routed database with the spare gates, found no register clock pin without
a clock in function mode and no register that is clocked in neither
mode. The planned
fallback was therefore not built. It would have put each spare flop behind
the nearest unit-group gate's branch and kept a few spare flops for the
ungated control and register logic.

18.5 Opening a spare gate
-------------------------

A later metal-only fix that uses a spare flop opens its region's gate by
moving GATE onto the group's tie-high net (section 16.5). From then on the
region's 8 to 16 flops, their leaf buffers and the branch from the gate
run on every edge, in idle and at full load, and count in the idle share.
The other gates stay shut, and a second fix in the same region adds
nothing. The spare pool line of ``make power-branches`` on the changed
layout shows the cost, and Record 027 gives each spare
branch as built.
