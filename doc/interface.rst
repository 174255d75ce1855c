.. ----------------------------------------------------------------------
.. interface.rst    Ports, registers and visible behaviour
.. ----------------------------------------------------------------------

========================================
Arawana-PIR Interface Specification
========================================

1. Overview
===========

``arawana_pir`` renders the predicted image of one 64x64 landmark window from a
digital elevation model (DEM). Four instances stand in a row. Elevation posts
and finished windows pass through every instance from west to east on two
AXI4-Stream chains, and each instance is configured over its own AXI4-Lite port.

A frame takes a sweep pass, which writes a one-bit shadow mask of the region,
and a render pass, which draws the region into the z-buffer. A readout command
then appends the window to the readout chain. The arithmetic of every result is
defined in the Arawana-PIR Implementation Specification, section 5, and by the
reference model, which is normative where the two disagree.

This edition describes release 1.7.

2. Ports
========

2.1 Clocks and resets
---------------------

The block has two clocks from one source. ``cfg_clk`` runs at half the
frequency of ``clk`` and its rising edges coincide with every other rising
edge of ``clk``.

============  ====  ==========================================================
Port          Dir   Description
============  ====  ==========================================================
clk           in    Core clock, 120 MHz
cfg_clk       in    Configuration clock, 60 MHz, synchronous 2:1 with clk
rst_n         in    Core reset, synchronous to clk, active low
cfg_rst_n     in    Configuration reset, synchronous to cfg_clk, active low
============  ====  ==========================================================

2.2 Chained ports
-----------------

Each chain has a west input and an east output with the same signals. The east
port of one instance abuts the west port of the next.

=================  =====  ====  ==================================================
Port               Width  Dir   Description
=================  =====  ====  ==================================================
dem_in_tdata       32     in    Post word (section 3.1)
dem_in_tvalid      1      in    Post valid
dem_in_tlast       1      in    Last post of the model
dem_in_tready      1      out   Chain ready
dem_out_tdata      32     out   Post word, at least three cycles after dem_in
dem_out_tvalid     1      out   Post valid
dem_out_tlast      1      out   Last post of the model
dem_out_tready     1      in    Ready of the east neighbour
ro_in_tdata        16     in    Readout word (section 3.2)
ro_in_tvalid       1      in    Readout valid
ro_in_tlast        1      in    Last pixel of a window
ro_in_tready       1      out   Chain ready
ro_out_tdata       16     out   Readout word
ro_out_tvalid      1      out   Readout valid
ro_out_tlast       1      out   Last pixel of a window
ro_out_tready      1      in    Ready of the east neighbour
=================  =====  ====  ==================================================

2.3 Configuration port
----------------------

The configuration port is an AXI4-Lite slave on ``cfg_clk`` with a 12-bit byte
address and 32-bit data. It has no protection signals.

=============  =====  ====  ================================================
Port           Width  Dir   Description
=============  =====  ====  ================================================
cfg_awaddr     12     in    Write address
cfg_awvalid    1      in    Write address valid
cfg_awready    1      out   Write address ready
cfg_wdata      32     in    Write data
cfg_wstrb      4      in    Write byte strobes
cfg_wvalid     1      in    Write data valid
cfg_wready     1      out   Write data ready
cfg_bresp      2      out   Write response, always OKAY
cfg_bvalid     1      out   Write response valid
cfg_bready     1      in    Write response ready
cfg_araddr     12     in    Read address
cfg_arvalid    1      in    Read address valid
cfg_arready    1      out   Read address ready
cfg_rdata      32     out   Read data
cfg_rresp      2      out   Read response, always OKAY
cfg_rvalid     1      out   Read data valid
cfg_rready     1      in    Read data ready
cfg_irq        1      out   Interrupt, active high, level
=============  =====  ====  ================================================

2.4 Scan ports
--------------

Scan chains are inserted in the layout. The RTL declares the ports and ties
``scan_out`` low. In the layout each ``scan_out`` is the last flop of its
chain, so outside shift mode it shows that flop and may be unknown after
reset. It is defined only while ``scan_en`` is high.

==========  =====  ====  ====================================================
Port        Width  Dir   Description
==========  =====  ====  ====================================================
scan_en     1      in    Scan shift enable, also the test enable of every clock gate
scan_in     8      in    Chain inputs
scan_out    8      out   Chain outputs
==========  =====  ====  ====================================================

3. Streams
==========

3.1 Post stream
---------------

The processor streams the DEM in model order, one post per beat, row by row
from west to east within a row. The post word is laid out as follows.

=======  ===========  ============================================================
Bits     Field        Description
=======  ===========  ============================================================
15:0     HEIGHT       Unsigned height in units of 1/256 of the post spacing
23:16    ALBEDO       Unsigned albedo, 255 is white
24       ROW_START    First post of a model row
25       FRAME_START  First post of the model; implies ROW_START
31:26    (reserved)   Passed on unchanged and otherwise ignored
=======  ===========  ============================================================

``dem_in_tlast`` marks the last post of the model. An instance never changes a
post. Beats leave at ``dem_out`` in order. Each leaves in the first cycle with
``dem_out_tready`` high that is at least three cycles after its acceptance at
``dem_in`` and after the beat ahead of it has left. The readout chain passes
its beats from ``ro_in`` to ``ro_out`` by the same rule.

The post counters of an instance run only while a pass is armed. A FRAME_START
post sets the column counter to 0 and the row counter to 0, or to
``DEM_ROWS - 1`` in a reverse sweep (section 4.4). A ROW_START post without
FRAME_START sets the column counter to 0 and steps the row counter by one, up
in model order and down in a reverse sweep. Every other post steps the column
counter by one. A post is a region post when its row lies in
``[REGION_Y0, REGION_Y0 + REGION_H)`` and its column in
``[REGION_X0, REGION_X0 + REGION_W)``. Region coordinates are
``i = column - REGION_X0`` and ``j = row - REGION_Y0``.

3.2 Readout stream
------------------

A window is 4,096 beats in raster order, row 0 first and column 0 first within
a row. ``ro_out_tlast`` is set on the last beat.

=======  ===========  ============================================================
Bits     Field        Description
=======  ===========  ============================================================
11:0     SHADE        Pixel shade, 0 is black
12       (reserved)   0
13       FRAME_ERR    The last sweep or render ended with an error
15:14    POSITION     The instance's chain position
=======  ===========  ============================================================

FRAME_ERR is set when the last sweep ended with REGION_ERR or the last render
with OVERRUN or REGION_ERR. An accepted SWEEP clears the sweep's part and an
accepted RENDER the render's, ``rst_n`` clears both, and a write to STATUS does
not. The value is taken when READOUT is accepted.

4. Operation
============

4.1 Commands
------------

Software writes the parameters, then one command to ``CONTROL``. A command is
accepted only when no pass, readout or clear is running, and an armed pass or
a waiting readout counts as running. A command written while one runs, or a
write with more than one command bit set, is ignored and sets ``CMD_ERR``.
Only ``rst_n`` ends an armed pass or a waiting readout before it finishes. At
acceptance the ``clk`` side copies the parameters that the command uses (pose,
projection, sun, region, DEM rows, sweep direction, chain position) into its
own registers, so later writes affect only the next command.

======  ==========  ============================================================
Bit     Command     Action
======  ==========  ============================================================
0       SWEEP       Arm the sweep pass for the next frame
1       RENDER      Arm the render pass for the next frame
2       READOUT     Append the window to the readout chain
3       ZCLEAR      Set every pixel to the far depth and shade 0
======  ==========  ============================================================

An armed pass starts at the first post with FRAME_START accepted at its
``dem_in`` 4 or more ``clk`` cycles after the CONTROL write was accepted, and
counts posts from it. Region posts are counted in arrival order, and the pass
ends when its last region post, number ``REGION_W`` x ``REGION_H``, has been
processed. A pass that sees ``dem_in_tlast`` before its last region post ends
at that beat and sets ``REGION_ERR``. Each command ends with its DONE bit in
``IRQ_STATUS``.

4.2 Sweep pass
--------------

The sweep takes region posts at the stream rate of one post per cycle and
never slows the chain. For each region column it keeps the current horizon
height and distance, decides the post's shadow bit and writes the mask by model
row. The first ``REGION_W`` region posts form the sweep's first row, which
reads no horizon. The sweep writes every 32-column mask word of each region
row, with the bits of columns at or above ``REGION_W`` cleared, and no other
word.

A render pass uses the mask only inside the sweep extent. A sweep that ends
cleanly, with SWEEP_DONE and no REGION_ERR, sets the extent to its
``REGION_W`` and ``REGION_H``, and the extent stays valid until the next SWEEP
is accepted or ``rst_n`` is asserted. The vertex of region post (i, j) takes
mask bit (i, j) when the extent is valid, i is less than the extent's width
and j is less than its height. Every other vertex is lit (shadow 0), so a
render with no valid extent is lit everywhere. The extent holds sizes only. Region offsets
are not compared, and a reverse sweep gives the same extent as a forward one.
No register shows the extent.

The extent after each event is given below.

==================================================  =============================================
Event                                               Extent afterwards
==================================================  =============================================
``rst_n``, alone or with ``cfg_rst_n``              Invalid
SWEEP accepted                                      Invalid
Sweep ends with SWEEP_DONE and no REGION_ERR        Valid, with the ``REGION_W`` and ``REGION_H``
                                                    copied at that sweep's acceptance
Sweep ends with REGION_ERR, or is cut by ``rst_n``  Invalid
``cfg_rst_n`` alone, RENDER, READOUT, ZCLEAR        Unchanged
==================================================  =============================================

After any ``rst_n`` the processor must sweep again before a render that
needs shadows, because a render in between is lit everywhere. A render after a
sweep ended by REGION_ERR is also lit everywhere, and that frame is marked by
FRAME_ERR.

4.3 Render pass
---------------

The render pass writes each region post into a 256-entry post queue and
consumes the queue at up to one post every three cycles. Setup takes one
triangle every two cycles, so the render rate is set by setup, which needs one
post every four cycles. The chain is never slowed.

A render pass's cycle count from the acceptance of RENDER to RENDER_DONE,
and what a register read during the pass shows, depend only on that pass's
inputs: its configuration and the timing of its post stream. Earlier passes
do not enter.

Two shading lanes shade the covered pixels of a quad, two in a cycle, so
``FRAG_PEAK`` reads 2 after a pass in which any two pixels shaded together were
both covered, and never more.

The processor must pace the region posts of a render pass. It sends a region
row only while ``STATUS.ROOM`` is set in every instance that receives that row.
ROOM is set while the queue has at least ``REGION_W`` free entries. Four
windows side by side in a 512-post row of 128x128 regions meet this at one post
per cycle on average. A read of STATUS or ``QUEUE_LEVEL`` shows a post in ROOM
and the level when the read address is accepted 4 or more ``clk`` cycles after
the post was accepted at the instance's ``dem_in``. A region post that finds
the queue full is dropped, sets ``OVERRUN`` and ends the render pass at once.
The pass then reports RENDER_DONE and ERROR, and the frame is invalid until the
next render pass.

Rows of a render pass must arrive in ascending model order. ``SWEEP_DIR`` does
not apply to it.

4.4 Sweep direction
-------------------

The sweep walks the rows away from the sun, so for a sun on the other side the
processor sends the rows in descending order and sets ``SWEEP_DIR``. The row
counter then starts at ``DEM_ROWS - 1`` and counts down, so the mask is always
addressed by model row and matches the render pass. A reverse sweep with
``REGION_Y0 + REGION_H`` greater than ``DEM_ROWS`` meets fewer than
``REGION_H`` region rows. It runs to ``dem_in_tlast``, ends there with
SWEEP_DONE, ERROR and ``REGION_ERR``, and leaves no extent (section 4.2).

4.5 Readout
-----------

The readout chain counts the windows that pass through the instance, by
``ro_in_tlast``. The count runs continuously and is cleared only by ``rst_n``
and after the instance's own last pixel. After a READOUT command the instance
appends its window as soon as the count has reached ``CHAIN_POS``, at once if
it already has. Its beats enter the middle chain stage at up to one pixel per
cycle. A beat from the west always keeps its slot; an own pixel waits for the
next free slot. A beat from the west that arrives while the own window is being
sent is a protocol fault and sets ``CHAIN_ERR``. READOUT_DONE is raised when
the last own pixel enters the chain. That pixel leaves the east edge later
while the east neighbour holds ``ro_out_tready`` low.

The processor starts a new readout round only after the last instance's window
has left. The instance at chain position 0 sends at once. Every instance must
take a READOUT in every round, since its window count clears only after its
own last pixel. An instance that skips a round sends its next window out of
turn.

4.6 Z-buffer clear
------------------

ZCLEAR writes depth 0xFFFFF and shade 0 to every pixel in 512 cycles.

4.7 Requests that meet
----------------------

The table gives the outcome wherever two requests can meet on one register or
resource.

=================================================  ===============================================================
Case                                               Outcome
=================================================  ===============================================================
AXI write and read of one register in one cycle    The read returns the value before the write
AXI write and read of different registers          Independent, in any order
Command while a pass, readout or clear runs        Ignored, CMD_ERR set
Command written as the running operation ends      Accepted, or ignored with CMD_ERR, either can happen
Two command bits in one write                      Both ignored, CMD_ERR set
Parameter write while a pass runs                  Stored, used by the next command only
READOUT while render runs                          Ignored, CMD_ERR set (render is a pass)
ZCLEAR while render runs                           Ignored, CMD_ERR set
Sticky error cleared in the cycle it is set again  The bit stays set
IRQ_STATUS bit cleared as its event arrives        The bit stays set
Chain beat during rst_n                            Discarded (section 6.2)
cfg_rst_n alone during a pass or readout           The pass or readout finishes on the clk copies
rst_n alone during a pass                          The pass ends without DONE, the register file is kept
rst_n alone during a sweep                         Mask words that the sweep had not finished keep their values
rst_n between a sweep and a render                 The render is lit everywhere (section 4.2)
Render after a sweep ended by REGION_ERR           The render is lit everywhere, and its window carries FRAME_ERR
Render larger than the last clean sweep            Vertices outside that sweep's region are lit
Region post when the post queue is full            Dropped, OVERRUN, render pass ends
Full queue at a tlast before the last region post  Dropped, OVERRUN and REGION_ERR both set, with RENDER_DONE
                                                   and ERROR
Render ended by OVERRUN or REGION_ERR              Post queue flushed (QUEUE_LEVEL 0), TRIANGLES keeps the
                                                   count reached when the pass ended, FRAG_PEAK reads 0
rst_n alone during a clear                         Ends without ZCLEAR_DONE, z-buffer left partly cleared
West beat while the own window is being sent       West beat passed first, CHAIN_ERR set
=================================================  ===============================================================

5. Registers
============

Registers are 32 bits wide at word addresses. Reads of unused addresses return
0, and writes to them are ignored. Bits outside a register's fields read 0 and
ignore writes. Write strobes select the bytes written. Fields marked Q1.14 are
signed with 14 fractional bits, and a signed field reads back without sign
extension. IRQ_STATUS and every RW register reset to 0 on ``cfg_rst_n``.
STATUS, QUEUE_LEVEL, TRIANGLES and FRAG_PEAK show the ``clk`` side, which
``cfg_rst_n`` alone leaves running, and are cleared by ``rst_n`` (section 6.1).

=======  ============  ======  ==============================================================
Offset   Name          Access  Fields
=======  ============  ======  ==============================================================
0x000    ID            RO      0x50495231
0x004    CONTROL       WO      3:0 command bits (section 4.1); reads 0
0x008    STATUS        RO/W1C  see below
0x00C    IRQ_STATUS    W1C     0 SWEEP_DONE, 1 RENDER_DONE, 2 READOUT_DONE, 3 ZCLEAR_DONE, 4 ERROR
0x010    IRQ_ENABLE    RW      4:0, one enable for each IRQ_STATUS bit
0x014    CHAIN_POS     RW      1:0 chain position
0x020    REGION_X0     RW      11:0 first region column of the model
0x024    REGION_Y0     RW      11:0 first region row of the model
0x028    REGION_W      RW      7:0 region width in posts, 1 to 128
0x02C    REGION_H      RW      7:0 region height in posts, 1 to 128
0x030    DEM_ROWS      RW      12:0 rows of the model, used by a reverse sweep
0x034    SWEEP_DIR     RW      0 rows arrive in descending model order
0x038    SUN_TAN       RW      15:0 unsigned Q8.8, tangent of the sun elevation
0x040    POSE_R00      RW      15:0 rotation element, Q1.14; 0x044 to 0x060 hold R01 to R22 in row order
0x064    POSE_TX       RW      23:0 signed translation, height units
0x068    POSE_TY       RW      23:0 signed translation
0x06C    POSE_TZ       RW      23:0 signed translation
0x070    FOCAL         RW      15:0 unsigned focal length in pixels, Q12.4
0x074    CENTER_X      RW      15:0 signed principal point in pixels, Q12.4
0x078    CENTER_Y      RW      15:0 signed principal point in pixels, Q12.4
0x07C    ZNEAR         RW      23:0 unsigned near plane, height units; 0 acts as 1
0x080    SUN_X         RW      15:0 sun vector in model axes, Q1.14
0x084    SUN_Y         RW      15:0 sun vector, Q1.14
0x088    SUN_Z         RW      15:0 sun vector, Q1.14
0x090    QUEUE_LEVEL   RO      8:0 entries in the post queue
0x098    TRIANGLES     RO      15:0 triangles processed by setup in the current or last render pass, culled ones included
0x09C    FRAG_PEAK     RO      2:0 most fragments shaded in one cycle in the current or last render pass
=======  ============  ======  ==============================================================

The STATUS register holds the busy flags and sticky errors of the ``clk`` side.
Writing 1 to an error bit clears it.

=====  =============  ======  ==============================================================
Bit    Name           Access  Description
=====  =============  ======  ==============================================================
0      SWEEP_BUSY     RO      Sweep armed or running
1      RENDER_BUSY    RO      Render armed or running
2      READOUT_BUSY   RO      Readout waiting or sending
3      ZCLEAR_BUSY    RO      Clear running
4      ROOM           RO      The post queue has room for one region row
8      OVERRUN        W1C     A region post found the post queue full
9      REGION_ERR     W1C     The model ended before the last region post (section 4.1)
10     CMD_ERR        W1C     A command was ignored
11     CHAIN_ERR      W1C     A west beat arrived while the own window was sent
=====  =============  ======  ==============================================================

``cfg_irq`` is high while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is set. The
ERROR event is raised with any DONE event whose command met OVERRUN or
REGION_ERR, and with CMD_ERR. Status and ``cfg_irq`` are clocked by the
ungated ``cfg_clk``, so they follow the ``clk`` side with the bus idle.

6. Resets
=========

6.1 Lengths and scope
---------------------

Both resets are synchronous and active low. Each is registered once at the
south edge before it is distributed. The minimum lengths cover the reset
register, the distribution, the 2:1 clock relation and the command and event
handshakes between the clocks.

==========  ================  =============================================================
Reset       Minimum length    Clears
==========  ================  =============================================================
rst_n       4 clk cycles      Passes, clear, render pipeline, readout, chains, post and
                              window counters, STATUS (ROOM reads 1), QUEUE_LEVEL,
                              TRIANGLES, FRAG_PEAK, mask extent
cfg_rst_n   2 cfg_clk cycles  Register file, IRQ_STATUS, IRQ_ENABLE, AXI4-Lite state
==========  ================  =============================================================

At power-up both resets must be asserted together, overlapping for at least
one ``cfg_clk`` edge, since each domain's reset assumes that the other domain
has a known state. A reset of ``clk`` alone keeps the register file and the
mask contents but invalidates the mask extent, so after any ``rst_n`` the
processor must sweep again before a render that needs shadows. A reset of
``cfg_clk`` alone lets a running pass, readout or clear finish on the ``clk``
copies of its parameters, and its DONE event is lost if it arrives during the
reset.

6.2 Chains in reset
-------------------

``dem_in_tready`` and ``ro_in_tready`` are cleared at the first ``clk`` edge
that samples ``rst_n`` low and rise at the second edge that samples it high. A
beat accepted at the edge that first samples ``rst_n`` low is discarded with
every beat in flight. ``dem_out_tvalid`` and ``ro_out_tvalid`` are low from
that edge until new beats arrive. The west ``tready`` of either chain is low
only in reset or three cycles after a cycle in which the east ``tready`` was
low, so it can still be low after the east ``tready`` has risen.

6.3 Configuration port in reset
-------------------------------

``cfg_awready``, ``cfg_wready`` and ``cfg_arready`` are registered. They are
cleared at the first ``cfg_clk`` edge that samples either reset input low, and
stay low while either reset input is low, while either distributed reset is
asserted, and in the first ``cfg_clk`` cycle after both are released. They are
still high at that first edge, so a request can complete its handshake there.

``cfg_rst_n`` resets the master with the port. A request taken at the first
``cfg_clk`` edge that samples ``cfg_rst_n`` low is discarded. It has no effect
and gets no response, and the half of a write that was taken before that edge
is discarded with it. A write response or read response in progress at that
edge is dropped. A CONTROL write whose two halves were accepted before that
edge still carries out its command, unless ``rst_n`` cancels it, even when its
write response is dropped.

Under ``rst_n`` alone the port and the register file are not in reset. A
request taken at the first ``cfg_clk`` edge that samples ``rst_n`` low is
carried out and answered OKAY, so a register write takes effect and a read
returns the register. A write with only its address or only its data taken by
that edge completes after the port reopens, and is answered. A command that
the ``clk`` side has not yet taken when ``rst_n`` is asserted is cancelled,
including one in a write taken at that edge.

Because ``cfg_clk`` samples ``rst_n`` only on its own edges, a ``clk`` reset
that starts between two ``cfg_clk`` edges is first seen at the next one. The
minimum length of ``rst_n`` covers that edge.

7. Interrupt and status timing
==============================

A DONE event sets its ``IRQ_STATUS`` bit at most two ``cfg_clk`` edges after
the ``clk`` side finished. STATUS reads are at most two ``cfg_clk`` cycles old.
