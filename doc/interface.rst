.. ============================================================================
.. interface.rst               Orkney-SVR ports, registers and resets
.. ============================================================================

=======================
Orkney-SVR interface
=======================

1 Overview
==========

The ``orkney`` top has five interfaces: the AXI4 read port to the terrain store,
the head pose input, the AXI4-Lite register port, the compositor stream, and the
clock, reset and test pins. Every handshake follows the AXI rule that a transfer
takes place at a rising ``clk`` edge where valid and ready are both high, and
that valid, once raised, stays high with its data stable until the transfer.

2 Clock, reset and test pins
============================

The pins are listed in the next table.

===================  =====  =======  =========================================================
Port                 Dir    Width    Function
===================  =====  =======  =========================================================
``clk``              in     1        core clock, 117.5 MHz
``rst_n``            in     1        core and AXI4 read reset, active low, asynchronous assert
``lite_rst_n``       in     1        register domain reset, active low
``clk_lite_out``     out    1        register clock, ``clk`` / 2, forwarded to the master
``irq``              out    1        interrupt, level, high while an enabled status bit is set
``scan_en``          in     1        scan shift enable
``test_mode``        in     1        test mode: divider and reset bypass
``scan_in``          in     20       scan chain inputs
``scan_out``         out    20       scan chain outputs
===================  =====  =======  =========================================================

3 Data interfaces
=================

3.1 AXI4 read port
------------------

The read port is a subset of AXI4 on ``clk``. Bursts are INCR of 16-byte beats,
so ARSIZE, ARBURST and ARID are left out and take their AXI4 defaults.

===================  =====  =======  =========================================================
Port                 Dir    Width    Function
===================  =====  =======  =========================================================
``m_axi_arvalid``    out    1        address valid
``m_axi_arready``    in     1        address ready
``m_axi_araddr``     out    32       byte address, a multiple of 16
``m_axi_arlen``      out    8        beats less one, 0 to 7
``m_axi_rvalid``     in     1        read data valid
``m_axi_rready``     out    1        read data ready
``m_axi_rdata``      in     128      read data, lowest address in bits 15 to 0
``m_axi_rresp``      in     2        read response
``m_axi_rlast``      in     1        last beat of a burst
===================  =====  =======  =========================================================

At most one burst is outstanding per window row (the second burst of a row
split at a 4 KB boundary waits for the first), and read data must return in
address order. A burst never crosses a 4 KB boundary. ``m_axi_rlast`` is checked
against the burst length, and a mismatch sets ``IRQ_STATUS.AXI_ERROR``. The
beats of a burst are counted against its ARLEN, so an early or missing RLAST
changes no data.

3.2 Compositor stream
---------------------

The compositor stream is AXI4-Stream on ``clk``, eight pixels per beat.

===================  =====  =======  =========================================================
Port                 Dir    Width    Function
===================  =====  =======  =========================================================
``pix_tvalid``       out    1        beat valid
``pix_tready``       in     1        beat ready
``pix_tdata``        out    64       rows ``8g`` to ``8g + 7``, row ``8g + i`` in bits ``8i + 7`` to ``8i``
``pix_tuser``        out    19       ``{eye, column[10:0], group[6:0]}``
``pix_tlast``        out    1        last beat of the frame
===================  =====  =======  =========================================================

A frame has exactly 327,680 beats, one for each eye, column and group. Their order
is free: the compositor places each beat by ``pix_tuser``. A pixel of 0 means no
terrain, and terrain pixels are 1 to 255. ``pix_tlast`` is high on the frame's
327,680th beat and on no other.

3.3 Head pose
-------------

The pose is a 96-bit valid/ready input on ``clk``, whose fields are listed in
the next table.

===========  ========  =========  ============================================================
Bits         Field     Format     Meaning
===========  ========  =========  ============================================================
15:0         yaw       u16        heading, 65,536 per turn, counter-clockwise from the x axis
31:16        pitch     s16        elevation angle, same unit, positive up
47:32        px        u16.10     eye position along x in posts
63:48        py        u16.10     eye position along y in posts
83:64        height    u20.4      eye height in height units
95:84        id        u12        pose number, reported in ``STATUS``
===========  ========  =========  ============================================================

``pose_ready`` is high while the pose holding register is empty and the core is
out of reset. A pose accepted during a frame is held and starts the next frame.
While one pose is held, ``pose_ready`` is low.

3.4 AXI4-Lite register port
---------------------------

The register port is AXI4-Lite, 32 bits, clocked by ``clk_lite_out``. Inputs
are sampled and outputs launched at the rising edges of ``clk_lite``, which are
every second rising edge of ``clk``.

===================  =====  =======  =========================================================
Port                 Dir    Width    Function
===================  =====  =======  =========================================================
``s_axil_awvalid``   in     1        write address valid
``s_axil_awready``   out    1        write address ready
``s_axil_awaddr``    in     8        byte address
``s_axil_wvalid``    in     1        write data valid
``s_axil_wready``    out    1        write data ready
``s_axil_wdata``     in     32       write data
``s_axil_wstrb``     in     4        byte strobes
``s_axil_bvalid``    out    1        write response valid
``s_axil_bready``    in     1        write response ready
``s_axil_bresp``     out    2        OKAY, or SLVERR for an unmapped, read-only or misaligned address
``s_axil_arvalid``   in     1        read address valid
``s_axil_arready``   out    1        read address ready
``s_axil_araddr``    in     8        byte address
``s_axil_rvalid``    out    1        read data valid
``s_axil_rready``    in     1        read data ready
``s_axil_rdata``     out    32       read data
``s_axil_rresp``     out    2        OKAY, or SLVERR for an unmapped or misaligned address
===================  =====  =======  =========================================================

The slave takes a write when it has both the address and the data, and answers
each write and each read before it takes the next of that kind. A write takes
effect at the ``clk_lite`` edge after the one that takes it, where its response
is raised, and changes only the bytes whose strobe is high. A read and a write
accepted in the same ``clk_lite`` cycle to one address return the old value to
the read.

4 Pose and frame timing
=======================

A frame starts on the conditions of the specification (section 8.1). A pose
written while a frame runs never changes that frame. A register written during a
frame takes effect at the next frame start, because the frame uses the copy
made at its start. A register write in the same ``clk_lite`` cycle as the frame
start copy may or may not reach that frame; the order is free.

5 Registers
===========

5.1 Map
-------

The registers are listed in the next table. Unlisted addresses read 0 with
SLVERR, and writes to them are ignored with SLVERR.

=========  ==================  ======  ====================================================
Address    Name                Access  Reset
=========  ==================  ======  ====================================================
0x00       ID                  RO      0x4F524B31
0x04       CTRL                RW      0
0x08       CMD                 WO      0, reads 0
0x0C       STATUS              RO      0
0x10       IRQ_STATUS          W1C     0
0x14       FRAME_COUNT         RO      0
0x18       STEP_COUNT          RO      0
0x1C       MARCH_CYCLES        RO      0
0x20       TERRAIN_BASE        RW      0
0x24       TERRAIN_PITCH       RW      0x2000
0x28       FOCAL               RW      0x0400
0x2C       INV_FOCAL           RW      0x0400
0x30       PITCH_GAIN          RW      0
0x34       COLUMN_STEP         RW      37
0x38       EYE_OFFSET          RW      0
0x3C       RANGE               RW      0x05A0_0004
0x40       STEP_LIMIT          RW      1024
0x44       SHADE               RW      0x2000_0080
=========  ==================  ======  ====================================================

5.2 Fields
----------

The fields are listed in the next table. Bits not listed read 0 and ignore
writes.

==================  ======  ==================  ====================================================
Register            Bits    Field               Meaning
==================  ======  ==================  ====================================================
CTRL                0       ENABLE              start frames
CTRL                1       IRQ_ENABLE          drive ``irq`` from ``IRQ_STATUS``
CMD                 0       REPEAT              render one more frame with the last pose
STATUS              0       BUSY                a frame is in progress
STATUS              1       POSE_HELD           a pose waits for its frame
STATUS              2       REPEAT_HELD         a repeat waits for its frame
STATUS              27:16   POSE_ID             ``id`` of the pose of the frame last started
IRQ_STATUS          0       FRAME_DONE          a frame has ended
IRQ_STATUS          1       AXI_ERROR           a read response was not OKAY, or RLAST was wrong
FRAME_COUNT         31:0    COUNT               frames completed, wraps
STEP_COUNT          31:0    STEPS               steps retired by all partitions in the last frame
MARCH_CYCLES        31:0    CYCLES              ``clk`` cycles from the last frame's first descriptor to its end token
TERRAIN_BASE        31:4    BASE                byte address of window post (0, 0)
TERRAIN_PITCH       15:4    PITCH               bytes between window rows
FOCAL               15:0    F                   u16.8 rows per (hu per post)
INV_FOCAL           15:0    G                   round(2^20 / F)
PITCH_GAIN          15:0    GAIN                rows per unit of pitch, u0.16 scaled
COLUMN_STEP         15:0    STEP                u16 tan(half horizontal field) / 640, times 2^16
EYE_OFFSET          15:0    OFFSET              u16 half the eye separation, posts times 2^16
RANGE               3:0     START_SHIFT         first depth is ``2^START_SHIFT`` sixteenths of a post
RANGE               31:16   LIMIT               depth limit in sixteenths of a post
STEP_LIMIT          10:0    LIMIT               steps per ray, 1 to 1,024; 0 and values over 1,024 act as 1,024
SHADE               7:0     BASE                u8 shade offset
SHADE               15:8    LIGHT_X             s8 light weight along x
SHADE               23:16   LIGHT_Y             s8 light weight along y
SHADE               27:24   FOG_SHIFT           depth fog shift
SHADE               31:28   CLEAR_SHIFT         clearance shift of the step rule
==================  ======  ==================  ====================================================

``irq`` is high while ``CTRL.IRQ_ENABLE`` is set and ``IRQ_STATUS`` is not 0.
A write of 1 to an ``IRQ_STATUS`` bit clears it. A status event that lands at
the ``clk_lite`` edge that takes the clear, or at the edge where the clear takes
effect, wins, and the bit stays set. ``CMD.REPEAT`` written while a repeat is
already held is ignored. Until the first pose after both resets, the last pose
is all zero. FRAME_COUNT, STEP_COUNT and MARCH_CYCLES update together when a
frame ends.

6 Resets
========

6.1 Lengths
-----------

Each reset's minimum length is listed in the next table. It covers every
synchronizer, pipeline and handshake that the reset must clear.

==============  ============================  ===================================================
Reset           Minimum length                Reason
==============  ============================  ===================================================
``rst_n``       4 ``clk`` cycles              reaches the partitions' retiming flops and the divider
``lite_rst_n``  8 ``clk`` cycles              2-stage synchronizer, 2-cycle delay, one ``clk_lite`` edge
both            8 ``clk`` cycles              as the longer one
==============  ============================  ===================================================

Both resets are asserted asynchronously at their pins. The core reset is released
through a 2-stage synchronizer in the top and retimed once more in each
partition. No port accepts a transfer while the logic behind it is in reset:
``pose_ready``, ``m_axi_arvalid``, ``m_axi_rready`` and ``pix_tvalid`` are low
while the core is in reset, and the AXI4-Lite ready outputs are low while the
register port is in reset.

6.2 ``rst_n`` alone
-------------------

The frame in progress is abandoned, every queue and chain is emptied, a held pose
or repeat is dropped, and the AXI4 read port returns to idle. A frame whose end
the register domain has not yet counted is abandoned, even when its last beat
has left, and neither FRAME_COUNT nor ``IRQ_STATUS.FRAME_DONE``
records it. A ``CMD.REPEAT`` written while ``rst_n`` is asserted may be dropped.
The memory fabric shares this reset, so no read data of an old burst can arrive
afterwards. The register domain keeps its values, ``clk_lite_out`` keeps
running, and an AXI4-Lite transfer in progress completes. STEP_COUNT and
MARCH_CYCLES are cleared. The STATUS bits, STEP_COUNT, MARCH_CYCLES and the
events behind IRQ_STATUS change only at ``clk`` edges, and clear at the second
or third ``clk`` edge after ``rst_n`` is asserted. A frame can still start in
that interval, and its pose is then the last pose. After release the core waits
for a pose or a repeat command.

6.3 ``lite_rst_n`` alone
------------------------

The AXI4-Lite handshake flops clear at once, and a write not yet answered when
``lite_rst_n`` is asserted is lost. The configuration registers, IRQ_STATUS and
FRAME_COUNT clear two ``clk`` cycles after the core has seen the synchronized
reset. STEP_COUNT and MARCH_CYCLES keep their values. A frame in progress
completes with the constants that it copied at its start, and its frame-done
event is lost if the register domain is still in reset when it ends. A frame
start waits until the register domain is out of reset, so no frame starts with
cleared constants. A held pose or repeat is kept and starts its frame once
``CTRL.ENABLE`` is set again. ``clk_lite_out`` keeps running.

6.4 Both
--------

With both resets asserted the divider also clears, and ``clk_lite_out`` stops
low. The divider's release passes a 2-stage synchronizer on ``clk``, so the
divider restarts at the third ``clk`` edge after the first release, and the
first rising edge of ``clk_lite_out`` is the fourth ``clk`` edge after it.
