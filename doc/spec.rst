.. ============================================================================
.. spec.rst                    Orkney-SVR design specification
.. ============================================================================

=====================================
Orkney-SVR terrain ray-march engine
=====================================

1 Design
========

Orkney-SVR renders the terrain layer of a monochrome helmet display in IHP
SG13G2 at 117.5 MHz. Each frame starts with a head pose. The top fetches a
64 x 64 window of 16-bit elevation posts from the terrain store over an AXI4
read port, broadcasts the window to four identical march partitions, and deals
one ray descriptor per display column. Each partition marches its rays through
the window at one step per cycle. Its horizon-occlusion unit turns the rising
horizon of each column into shaded pixels, which return to the top and leave on
the compositor stream, eight pixels per beat.

The display is 1,280 columns by 1,024 rows per eye, and a frame is stereo. A
frame has at most 2 x 1,280 x 1,024 = 2,621,440 steps, which is 655,360 cycles
for each partition, or 5.58 ms at 117.5 MHz. Every pixel of a frame is written
exactly once. Rows above a column's final horizon carry the value 0, which means
no terrain. Shaded terrain pixels are never 0.

The ports and registers are specified in the interface document (Orkney-SVR
interface, sections 2 to 6). This document gives the arithmetic, the internal
protocols, the floorplan and the clocking.

2 Levels, clocks and modes
==========================

The design has two levels, listed in the next table.

============  ==========  ============  =================================================
Level         Module      Copies        Instances
============  ==========  ============  =================================================
Top           ``orkney``  1             ``orkney``
Partition     ``march``   4             ``u_march0`` to ``u_march3``, west to east, R0
============  ==========  ============  =================================================

The clocks are listed in the next table.

================  ==============================================  ==========  ======================
Clock             Source                                          Period      Domain
================  ==============================================  ==========  ======================
``clk``           port ``clk``                                    8.51 ns     core, partitions, SRAMs
``clk_lite``      divide-by-2 of ``clk`` behind a clock gate      17.02 ns    AXI4-Lite registers
``clk_lite_out``  generated clock on output ``clk_lite_out``      17.02 ns    register master
================  ==============================================  ==========  ======================

``clk_lite`` is gated from ``clk`` on every second cycle, so the two are
synchronous and every path between them is timed. The gate's enable comes from
a toggle flop. With ``test_mode`` high the enable is forced high, so every flop
shifts on ``clk``.

The two modes are ``func`` and ``shift``. In ``shift`` the clock runs at 25 MHz
(40 ns) with ``scan_en`` and ``test_mode`` high. Clock uncertainty is 0.25 ns
for setup and 50 ps for hold in both modes. Timing is signed off at the slow
corner (1.08 V, 125 C) with 5% OCV, and hold also at the fast corner (1.32 V,
-40 C).

3 Number formats
================

Every quantity of the march has one fixed-point format, listed in the next
table. ``sN.F`` is two's complement with N bits in all and F fraction bits, and
``uN.F`` is unsigned.

======================  ==========  ===========================================================
Quantity                Format      Unit
======================  ==========  ===========================================================
post height             u16.0       height unit (hu)
sample height ``hs``    u20.4       hu
eye height ``he``       u20.4       hu
position ``x``, ``y``   s26.18      post spacing, window origin at post (0, 0)
direction ``dx, dy``    s16.14      posts per unit of depth
depth ``r``             u16.4       posts, counted in minimum steps of 1/16 post
focal scale ``F``       u16.8       rows per (hu per post)
inverse scale ``G``     u16.0       programmed as round(2^20 / F)
horizon slope ``S``     s24.12      hu per post
centre row ``c``        s12.0       rows
horizon ``H``           u11.0       rows filled from the bottom, 0 to 1,024
shade                   u8.0        1 to 255 for terrain, 0 for no terrain
======================  ==========  ===========================================================

Depth is measured along the view axis, not along the ray, because the display is
a plane. Rows are numbered from the bottom of the display, so row 0 is the lowest
and the horizon rises from 0 towards 1,024.

4 View setup
============

4.1 Head pose
-------------

A frame uses one pose, whose fields are given in the interface document
(section 3.3). ``yaw`` is a u16 angle (65,536 is a full turn, counter-clockwise
from the window's x axis), ``pitch`` an s16 angle in the same unit, ``px`` and
``py`` the eye position in posts (u16.10) and ``height`` the eye height (u20.4).

4.2 Sine and cosine
-------------------

The cosine ``cy`` and sine ``sy`` of the yaw are s16.14 values from a 16-step
CORDIC in rotation mode, carried with three guard bits. The yaw is first folded
into a quadrant.

#. ``a = (yaw + 8192) mod 65536``, ``q = a >> 14``,
   ``z = ((a & 16383) - 8192) << 3`` (18-bit signed).
#. ``x = 79594``, ``y = 0`` (19-bit signed registers).
#. For ``i = 0`` to ``15``: ``d = +1`` if ``z >= 0`` else ``-1``;
   ``x' = x - d (y >>> i)``, ``y' = y + d (x >>> i)``, ``z' = z - d T[i]``.
#. ``xr = (x + 4) >>> 3`` and ``yr = (y + 4) >>> 3``.
#. Quadrant: ``q = 0`` gives ``(cy, sy) = (xr, yr)``, 1 gives ``(-yr, xr)``,
   2 gives ``(-xr, -yr)``, 3 gives ``(yr, -xr)``. Each is saturated to s16.

The angle table ``T`` is 65536, 38688, 20442, 10377, 5208, 2607, 1304, 652,
326, 163, 81, 41, 20, 10, 5, 3, which is ``round(atan(2^-i) * 2^19 / 2 pi)``,
and 79594 is ``2^17`` times the inverse gain of the 16 steps. ``>>>`` is an
arithmetic shift, which rounds towards minus infinity. The result is within 2
LSB of the exact cosine and sine at every yaw, where a 14-step CORDIC without
guard bits is off by up to 10 LSB.

4.3 Frame constants
-------------------

The top derives the partition constants from the pose and the registers at frame
start. ``EYE_OFFSET``, ``COLUMN_STEP``, ``PITCH_GAIN``, ``FOCAL``, ``INV_FOCAL``
and the other register fields are defined in the interface document (section 5).

======================  ==============================================================================
Constant                Value
======================  ==============================================================================
``ox``                  ``(sy * EYE_OFFSET) >>> 12`` (s26.18)
``oy``                  ``(-cy * EYE_OFFSET) >>> 12`` (s26.18)
``x0[e]``               ``(px << 8) - ox`` for eye 0 (left), ``(px << 8) + ox`` for eye 1 (right)
``y0[e]``               ``(py << 8) - oy`` for eye 0, ``(py << 8) + oy`` for eye 1
``he``                  ``height``
``c``                   ``sat12(512 - ((pitch * PITCH_GAIN) >>> 16))``
``Khe``                 ``F * he`` (u36.12 in rows x hu / 16, unsigned)
``S0``                  ``sat24(-c * G)``
======================  ==============================================================================

The right-hand vector of the view is ``(sy, -cy)``. ``sat12`` and ``sat24``
saturate to the signed range of that width. A positive pitch looks up, so the
centre row moves down the display.

4.4 Ray directions
------------------

Column ``j`` (0 to 1,279, left to right) of either eye has the direction
``d_j = f + (j - 640) s``, where ``f = (cy, sy)`` and ``s`` is the right-hand
vector scaled by ``COLUMN_STEP``. The top forms it by increments in 32-bit
accumulators with 30 fraction bits.

#. ``sx = sy * COLUMN_STEP``, ``sy' = -cy * COLUMN_STEP`` (s32.30).
#. ``Dx_0 = (cy << 16) - 640 sx``, ``Dy_0 = (sy << 16) - 640 sy'``.
#. ``Dx_{j+1} = Dx_j + sx``, ``Dy_{j+1} = Dy_j + sy'``.
#. ``dx_j = sat16(Dx_j >>> 16)``, ``dy_j = sat16(Dy_j >>> 16)``.

The accumulators wrap in 32 bits, so ``sat16`` never acts. A ``COLUMN_STEP``
above 177 can wrap the outer columns' directions. Both eyes use the same
directions. The descriptor of column ``j`` of eye ``e`` carries ``e``, ``j``,
``dx_j`` and ``dy_j``. Descriptors are sent in the order
eye 0 columns 0 to 1,279, then eye 1 columns 0 to 1,279.

5 March
=======

5.1 Ray start
-------------

A ray of eye ``e`` starts at depth ``r_0 = 1 << RANGE_START_SHIFT`` and position
``x_0 = x0[e] + (dx << RANGE_START_SHIFT)``, ``y_0 = y0[e] + (dy <<
RANGE_START_SHIFT)``, each wrapped to s26.18. Its step count ``k`` starts at 0
and its horizon ``H`` at 0. A position inside the window cannot overflow in
later steps.

5.2 Sample
----------

Step ``k`` samples the terrain at ``(x_k, y_k)``. The integer parts are
``xi = x >>> 18`` and ``yi = y >>> 18``, each clamped to 0 to 62, and the weights
are ``fx = x[17:12]`` and ``fy = y[17:12]`` (6 bits each, taken before the
clamp). The four posts are ``a = P(xi, yi)``, ``b = P(xi + 1, yi)``,
``c = P(xi, yi + 1)`` and ``d = P(xi + 1, yi + 1)``.

#. ``t0 = (a << 6) + (b - a) fx`` and ``t1 = (c << 6) + (d - c) fx``.
#. ``hs = ((t0 << 6) + (t1 - t0) fy) >>> 8`` (u20.4).
#. ``gx = (b - a) + (d - c)`` and ``gy = (c - a) + (d - b)`` (s18).

5.3 Clearance and step
----------------------

The step uses the slope ``S`` that the horizon had after step ``k - 2`` of the
same ray (``S0`` for steps 0 and 1), and the dilated block maximum ``M`` of the
block ``(xi >> 3, yi >> 3)`` (section 6.2).

#. ``ray = he + ((S * r_k) >>> 12)`` (hu / 16).
#. ``far = ray + (min(S, 0) >>> 5)``, the ray height 8 posts further on.
#. If ``far > (M << 4)``, the exponent is the ray's long exponent ``L``: 7 if
   ``max(|dx|, |dy|) <= 14336`` (7/8 of a post per post of depth), 6 if it is
   at most 28,672, and 5 otherwise.
#. Otherwise, with ``cl = ray - hs``: ``e = 0`` if ``cl <= 0`` or
   ``cl >> CLEAR_SHIFT`` is 0, else ``e = min(6, floor(log2(cl >> CLEAR_SHIFT)))``.

``ray``, ``far`` and ``cl`` are held in 29 bits signed, which none of them
overflows. The step is ``2^e`` minimum steps, from 1/16 post to 8 posts. The
update needs no multiplier: ``x_{k+1} = x_k + (dx << e)``,
``y_{k+1} = y_k + (dy << e)``, ``r_{k+1} = r_k + (1 << e)`` and ``k + 1``.

Because ``S`` comes from step ``k - 2``, the horizon projection stays out of the
7-cycle loop and the image does not depend on the number of rays in flight or
on stalls. A stale horizon is lower than the current one, so it can only shorten
steps.

``far`` is the lowest ray height over 8 posts of depth, so a shorter step stays
above it. ``L`` keeps a step past the block maximum within 7 posts along each
axis (``|dx|`` and ``|dy|`` are at most 2.0, so ``L = 5`` always does), and the
block map then bounds every footprint that the step passes over (section 6.2).

5.4 Ray end
-----------

The ray ends after step ``k`` when any of the following holds. Step ``k`` itself
is projected in every case. A ray starts outside the window when the integer
part of ``x_0`` or ``y_0`` lies outside 0 to 62.

#. ``k + 1 = STEP_LIMIT``.
#. ``r_{k+1} >= RANGE_LIMIT``, with ``r_{k+1}`` compared in 17 bits before it
   is stored.
#. The integer part of ``x_{k+1}`` or ``y_{k+1}`` lies outside 0 to 62, so the
   next footprint would leave the window.
#. The horizon after step ``k - 2`` was 1,024 (never for ``k < 2``).

A ray that starts outside the window samples the clamped footprint once and
ends after step 0.

5.5 Projection and horizon
--------------------------

Step ``k`` projects its sample to the row ``p = c + q``.

#. ``N = F * hs - Khe`` (s37) and ``D = r_k << 8``.
#. ``q = sign(N) * min(2047, floor(|N| / D))``, so the quotient is truncated
   towards zero and saturated.
#. ``Hc = min(1024, max(0, p + 1))``.
#. If ``Hc > H``, rows ``H`` to ``Hc - 1`` get the step's shade and
   ``H = Hc``. Otherwise nothing changes.

The slope written back for later steps is ``S = sat24((H - c) * G)``, with the
new ``H``.

5.6 Shade
---------

The shade of step ``k`` is
``clamp(SHADE_BASE + ((gx * LIGHT_X + gy * LIGHT_Y) >>> 8) - (r_k >> FOG_SHIFT), 1, 255)``,
with ``LIGHT_X`` and ``LIGHT_Y`` signed 8-bit.

6 Partition
===========

6.1 Terrain banks
-----------------

The 4,096 posts of the window are held in four 512 x 32 banks. Bank
``b = 2 y[0] + x[0]`` holds the posts of that parity, at word ``{y[5:1],
x[5:2]}``, with ``x[1]`` selecting the upper (1) or lower (0) half-word. Every
2 x 2 footprint therefore touches each bank once. A refill beat (four posts of
one row, ``x`` a multiple of 4) writes one word in each of two banks.

6.2 Block-maximum map
---------------------

The window has 8 x 8 blocks of 8 x 8 posts. During the refill each block's
maximum post is recorded. After the last post the map is dilated, so that each
entry ``M(bx, by)`` holds the maximum over the blocks ``bx - 1`` to ``bx + 1``
and ``by - 1`` to ``by + 1`` that exist. A footprint reaches one post beyond
its point, so every footprint within 7 posts of a sample along each axis lies in
that neighbourhood: posts ``8 bx - 7`` to ``8 bx + 15`` along x for a sample in
block ``bx``. Descriptors are not launched until the dilation has finished.

6.3 Rays in flight
------------------

The ray-context array has ``N`` slots (parameter ``RAYS``, 8 as built, 7 to 12
accepted). A launch queue holds four descriptors. A slot whose ray ends is
refilled from the queue at the end step's E6. A free slot is refilled whenever
the queue has a descriptor.

Issue takes the next occupied slot, in rotation from the last one issued, whose
previous step issued at least 7 cycles earlier. With at least 7 occupied slots
the partition issues one step every cycle. A strict rotation over all ``N``
slots would make the last partial round of a frame cost a whole round, and the
frame time would then depend on ``N``.

6.4 March loop
--------------

The loop from one fetch address to the next dependent one takes 7 cycles with
the registered SRAM read. The SRAM's clock-to-output is 6.6 ns at the slow
corner, so its read data is captured in flops beside the macro pins and nothing
else is done in that cycle. The stages are given in the next table, each named
by the edge that registers its work.

======  ================================================================================
Edge    Work registered
======  ================================================================================
E0      The four bank addresses of the issued slot are sampled by the SRAMs
E1      Bank read data captured beside the macros, with bank weights and half selects
E2      Lerps along x, sums for ``gx`` and ``gy``, ``S * r`` in two halves of ``r``
E3      Row products of the lerp along y, ``gx``, ``gy``, ``ray`` and ``far``
E4      ``hs``, clearance over the sample and over ``M``, exponent ``e``
E5      Position, depth and step count advanced, end conditions
E6      Next bank addresses and weights written to the slot, or the slot refilled
======  ================================================================================

No bank mux lies in front of the lerps. Each bank's post is weighted by
``64 - fx`` or ``fx`` and each row by ``64 - fy`` or ``fy``, as chosen by the
corner parity, which gives section 5.2 exactly because
``(a << 6) + (b - a) fx = a (64 - fx) + b fx``. E4 forms the clearance from the
two row products as ``floor((256 ray - t + 255) / 256)``, where ``t`` is their
sum, and this equals ``ray - hs``. No multiplier lies on the address path.

Each slot keeps two slope registers, one for even and one for odd steps. Step
``k`` reads register ``k mod 2``, which step ``k - 2`` wrote, and the
projection of step ``k - 2`` must therefore reach the slot within 15 cycles of
that step's E0.

6.5 Horizon-occlusion unit
--------------------------

Every step leaves the loop at E4 with its slot, first flag, parity, ``hs``,
``r_k``, ``gx`` and ``gy``. Its last flag, eye and column follow at E5, where
the end conditions are known. The occlusion unit processes steps in issue order
at a fixed latency, keeps each slot's horizon ``H`` and resets it on a first
step. At edge 14 after the step's E0 it writes the slope and the full flag
(``H = 1024``) into the slot's register of the step's parity.

A slot is refilled while its old ray's last two steps are still being
projected, and their write-backs then land in the new ray's registers. They do
no harm, so no generation bit is kept. Steps 0 and 1 take ``S0`` and a clear
full flag from the step count, and step ``k`` of a later ray reads a register
only after its own step ``k - 2`` has rewritten it, which is after every
write-back of an earlier ray. A generation bit alone would not be enough. With
one-step rays and 7 slots, a slot is refilled twice within 13 cycles, and the
first ray's write-back at edge 14 carries the third ray's generation.

6.6 Pixel packer
----------------

The packer keeps one partial group per slot: the pixels of rows ``8g`` to
``H - 1`` of group ``g = H >> 3``. A step that raises the horizon from ``H`` to
``Hn`` with shade ``v`` gives at most three items.

#. If ``H mod 8 != 0`` and ``Hn >> 3 > H >> 3``, a beat for group ``H >> 3``,
   its rows from ``H`` upwards set to ``v``.
#. If whole groups lie between, a run record for groups ``ceil(H / 8)`` to
   ``(Hn >> 3) - 1`` with shade ``v``.
#. On the ray's last step, a column-end record for group ``Hn >> 3`` (128 when
   ``Hn = 1024``), carrying that group's partial pixels with zero rows above
   ``Hn``. It stands for that group and every group above it.

The last step gives the column-end record also when it does not raise the
horizon (``Hn = H``). Any other step that does not raise the horizon gives no
item.

The three kinds go to three queues. The beat queue has eight entries, because
rays in step give their beats in bursts of one per slot, and the run and
column-end queues have four. The loop and the occlusion
pipeline stall together when a step would write to a full queue, and no item is
lost.

6.7 Pixel chain hop
-------------------

Each partition's hop forwards items from the west (upstream) receiver and its
own three queues, one item per cycle. An item in the upstream receiver always
goes first, and the local queues take the remaining cycles in rotation among
themselves. A local item waits only while the partitions to the west keep the
chain busy, and their loops stall once their own queues fill, so it is never
held past the west's items of the frame. Rays in step give a burst of items
at the start of every round, and the partitions drift apart in phase until
their bursts no longer meet. The west then runs ahead, in the order in which
the refill chain deals descriptors, so the last partition does not take an
extra round of rays at the end of the frame. The end token is forwarded
once it is at the head of the upstream receiver, the frame's mark has arrived on
the refill chain, every column launched has had its column-end record sent, and
the three queues and the packer are empty. The token carries the frame's retired
step count, and each partition adds its own count as the token passes.

7 Chains
========

Both chains are valid/ready between flops. Every signal that crosses a partition
boundary leaves a flop and is captured by a flop. The sender copies the
receiver's ready into a flop of its own and launches a beat only in a cycle where
that copy is high. A beat is valid for exactly one cycle, and the receiver takes
every beat whatever its ready shows at the time. Each receiver has four entries
and registers ready low while two or more are full. The sender's copy falls one
edge after ready, so at most two more beats arrive and fill the last two entries.
The round trip of two cycles therefore loses no beat, and a hop carries one beat
per cycle.

7.1 Refill chain
----------------

The refill chain runs west to east from the top's refill sequencer through
``u_march0`` to ``u_march3``. A beat has 64 data bits and the kinds listed in
the next table.

======  =============  ==================================================================
Kind    Name           Handling in a partition
======  =============  ==================================================================
0       config         written and forwarded
1       post           written to the banks and the block map, and forwarded
2       descriptor     taken if the launch queue has room, else forwarded
3       mark           recorded and forwarded; closes the frame's descriptors
======  =============  ==================================================================

A partition whose ``chain_last`` input is high (``u_march3``) never forwards a
descriptor and waits for room instead. A partition forwards the beats that it
does not take in the order in which they came. The config beats of a frame form
one run, in which they may come in any order, and the first beat of the run
clears the post count. The config beats are listed in the next table, with the
data field in bits 47 to 0 and the index in bits 63 to 60. Signed fields are
sign-extended to bit 47, and bits 59 to 48 are 0.

======  ===================================================================
Index   Data
======  ===================================================================
0       ``x0[0]`` (s26)
1       ``y0[0]`` (s26)
2       ``x0[1]`` (s26)
3       ``y0[1]`` (s26)
4       ``he`` (u20) in bits 19 to 0, ``c`` (s12) in bits 43 to 32
5       ``F`` (u16) in bits 15 to 0, ``G`` (u16) in bits 31 to 16
6       ``Khe`` (u36)
7       ``S0`` (s24)
8       ``RANGE_START_SHIFT`` (4) in 3 to 0, ``RANGE_LIMIT`` (16) in 19 to 4, ``STEP_LIMIT`` (11, 1 to 1,024) in 30 to 20
9       ``SHADE_BASE`` (u8), ``LIGHT_X`` (s8), ``LIGHT_Y`` (s8), ``FOG_SHIFT`` (4), ``CLEAR_SHIFT`` (4), from bit 0
======  ===================================================================

Post beat ``n`` (0 to 1,023) carries the posts ``x = 4 (n mod 16)`` to
``x + 3`` of row ``y = n >> 4``, the lowest ``x`` in bits 15 to 0. A descriptor
carries ``dx`` in bits 15 to 0, ``dy`` in 31 to 16, the column in 42 to 32 and
the eye in bit 43.

7.2 Pixel chain
---------------

The pixel chain also runs west to east. The top injects the end token into
``u_march0`` and receives every item from ``u_march3``. An item has 64 data
bits, a 20-bit tag ``{eye, column[10:0], group[7:0]}`` and the kinds listed in
the next table.

======  ================  =========================================================================
Kind    Name              Data
======  ================  =========================================================================
0       beat              pixels of rows ``8g`` to ``8g + 7``, row ``8g + i`` in bits ``8i + 7`` to ``8i``
1       run record        count (1 to 128) in bits 15 to 8, shade in bits 7 to 0; groups ``g`` on
2       column-end        pixels of group ``g`` (zero for ``g = 128``); groups above ``g`` are 0
3       end token         steps retired in the frame, bits 31 to 0
======  ================  =========================================================================

8 Top
=====

8.1 Frame sequence
------------------

A frame starts when ``CTRL.ENABLE`` is set, a pose is held (or ``CMD.REPEAT``
was written), the previous frame has ended, and a ``clk`` copy of the
register domain's synchronized reset state says that domain is out of reset.
When a pose and a repeat are both held, the pose starts the next frame and the
repeat then renders that pose once more. The top then proceeds as follows.

#. The pose and the registers are copied, and the frame constants are computed.
#. The config beats are sent, then the 1,024 post beats as the terrain fetch
   delivers them through the staging FIFO.
#. The 2,560 descriptors are sent, then the mark. The end token is injected into
   ``u_march0`` once the mark has been sent.
#. The frame's cycle count runs from the ``clk`` edge that launches the first
   descriptor to the edge at which the top takes the end token from its
   receiver of ``u_march3``'s pixel chain.
#. The frame ends once its 327,680th beat has been accepted with ``pix_tlast``
   high and the top has taken the end token, in either order. The frame count
   and ``IRQ_STATUS.FRAME_DONE`` then update.

8.2 Terrain fetch
-----------------

Window row ``y`` starts at byte ``(TERRAIN_BASE + y * TERRAIN_PITCH) mod 2^32``
and holds 128 bytes, eight beats of 16 bytes. Each row is one burst, split into
two where it crosses a 4 KB boundary, because AXI4 forbids a burst that does.
The second burst of a split row is issued only after the first has returned, so
a row never has two bursts in flight. A burst is issued only when the staging
FIFO has room for all its data, and at most four bursts are outstanding. The
read data is written to the FIFO 64 bits per cycle, so ``m_axi_rready`` is high
in every second cycle at most. A beat whose ``m_axi_rresp`` is not OKAY is used as it
came, and sets ``IRQ_STATUS.AXI_ERROR``.

8.3 Staging FIFO and record queue
---------------------------------

Two 512 x 32 SRAMs side by side form one 512 x 64 FIFO, which stages posts
between the AXI4 port and the refill chain.

The run and column-end records that arrive from ``u_march3`` wait in a queue
of 96 records held in flops beside the pixel output. The staging SRAMs stand at
the west end of the die, about 7 mm from the pixel output, and top signals do
not cross the partitions, so a queue in the SRAMs would take every record
across the die and back within a cycle. Every entry is a run of zero or shaded
groups, in the fields listed in the next table.

==============  ======  ===========================================================
Field           Bits    Value
==============  ======  ===========================================================
eye, column     12      from the record's tag
first group     7       ``g`` of a run record, ``g + 1`` of a column-end record
groups less 1   7       ``count - 1`` of a run record, ``126 - g`` of a column-end record
shade           8       shade of a run record, 0 for a column-end record
==============  ======  ===========================================================

The 96 records are counted over three stages. A push is registered first and
written to one of 94 entries in the next cycle, so the push decision never meets
the enables of the entries in its own cycle. A pair of output registers is
refilled from the entries whenever it has room, decided from flops alone, and the
expansion pops only from this pair. The count caps the three stages at 96 and the
pair is full whenever the entries could hold more, so 94 entries are enough. A
pushed record can be popped three cycles later at the earliest.

When all partitions' rays end together, each slot gives a column-end record and,
soon after, its next ray's first run record, so 2 x 4 x ``N`` records arrive in
a burst of about 16 cycles. At 12 rays in flight, the largest accepted ``N``,
that is 96 records, so the march loops do not stall on the queue at any
accepted ``N``.

8.4 Pixel output
----------------

The top forwards beats to the compositor stream with priority, and expands the
queued records into beats in the cycles that have no beat waiting. A run record
gives ``count`` beats of its shade. A column-end record's own group (``g <
128``) leaves at once with the priority of a beat, and groups ``g + 1`` to 127
are queued as a run of shade 0. A record that waits for room in the queue does
not hold back expansion, because only expansion frees the queue. ``pix_tlast``
marks the frame's 327,680th beat, counted at the port.

The item at the head of the chain receiver is registered twice before it is
handled, because the receiver stands at the chain end, away from the stream
output. The end token is taken from the receiver in the cycle it leaves it, and
that edge ends the frame's cycle count and sets a flop that records the token.
Beats leave through two output entries that are written in turn and read in
turn. ``pix_tready`` arrives 3.4 ns into the cycle, so it moves only the read
side: the entry select, the entry count and a flop that records the frame's
last beat taken. The frame end follows a cycle after both flops are set, in
either order.

9 Resets
========

``rst_n`` resets the core domain and the AXI4 read interface, whose other end is
the memory fabric. ``lite_rst_n`` resets the register domain alone. Their effects
and minimum lengths are given in the interface document (section 6). The
``clk_lite`` divider is cleared only while both resets are asserted, so the
register clock keeps running through either reset alone. Its release passes a
2-stage synchronizer on ``clk``.

``lite_rst_n`` is synchronized to ``clk`` before it acts. The core stops copying
frame constants first, and the register block is cleared two cycles later, so a
register reset at frame start cannot give the frame a mixture of old and cleared
constants. The AXI4-Lite handshake flops are cleared at once.

``rst_n`` clears the core at the pin and is released through a 2-stage
synchronizer. The core flops that the register domain reads (the STATUS bits,
the frame-done and AXI4 error events, and the frame counts behind STEP_COUNT
and MARCH_CYCLES) take a second copy of ``rst_n`` whose assertion passes a
2-stage synchronizer too, so they change only at ``clk`` edges. The frame's pose
(the last pose of ``CMD.REPEAT`` and ``STATUS.POSE_ID``) has no asynchronous reset
and clears only while both resets are asserted.

Core events for the register domain (frame done, AXI4 error) are held for two
``clk`` cycles, so ``clk_lite`` samples each exactly once. A command from the
register domain lasts two ``clk`` cycles and is taken once by an edge detector in
the core.

With ``test_mode`` high every internal asynchronous reset is driven from its
pin, past the synchronizers and the partitions' retiming flops, so shifting a 0
through a reset flop cannot clear the chains.

10 Test
=======

Scan has 20 chains. ``scan_in[3:0]`` and ``scan_out[3:0]`` serve the top's own
flops, and chains ``4p + 4`` to ``4p + 7`` serve ``u_march``\ p. Chains do not
cross a partition boundary and SRAMs are not on chains. Clock gates are
``sg13g2_slgcp_1``. The divider's gate stands behind the ``clock_gate``
wrapper, and synthesis adds one gate for each group of 8 or more registers
that share an enable. ``scan_en`` drives the test enable of every gate.
Every chain ends on a flop with an asynchronous reset, so that ``scan_out`` is
known from reset on in functional mode.

11 Throughput
=============

A partition issues one step per cycle while at least 7 slots are occupied, and
a ray that ends is replaced at write-back with no bubble. A frame of ``R`` rays
per partition at ``L`` steps each therefore takes about ``R * L`` cycles after
its refill. For full-length rays (``L = 1,024``, ``R = 640``) that is 655,360
cycles, so the four partitions retire 4,000 steps per 1,000 cycles less the fill
and drain. The specification's limit is 3,950.

12 Size
=======

The partition is estimated at about 17,000 cells and four SRAMs, the top at
about 12,000 cells and two SRAMs, and the unique logic at about 29,000
cells, with 8 rays in flight. The measured cells at ``RAYS = 8`` are given
in the next table, from the synthesis of the current commit. The synthesized
counts include the buffers that the floorplan removes.

================  ========  ============  ===============
Level             Estimate  Synthesized   Without buffers
================  ========  ============  ===============
Partition         17,000    46,361        38,139
Top, own cells    12,000    18,953        17,354
Unique logic      29,000    65,314        55,493
Design as placed  80,000    204,397       169,910
================  ========  ============  ===============

The netlists are those of march run 23 and orkney run 53, whose RTL is that
of the current commit. The unique logic is about 2.3 times the estimate,
because most of it works per step rather than per slot, and ``RAYS`` changes the partition by about 2% of its
compute core per slot. ``RAYS`` stays at 8. The measurements and the
workload at other sizes are recorded in the size record of the Orkney-SVR
runs (Size of both levels at 8 rays in flight).
