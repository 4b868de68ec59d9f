BITTERN-MC interface
====================

BITTERN-MC takes block commands from mode decode on the west edge, fetches
compressed reference tiles over a 256-bit AXI4 read master on the north
edge, and delivers prediction samples to reconstruction on the east edge.
Software sets it up over APB3 on its own clock. This note gives what is seen
at the ports and registers, fully enough to build a testbench from.

Filtering, rounding and the filter tables follow the inter prediction process
of the AV1 Bitstream and Decoding Process Specification (section 7.11.3:
the motion vector scaling process without reference scaling, the block inter
prediction process, the block warp process and the overlapped motion
compensation process). Only 8-bit and 10-bit video is supported, and only
4:2:0 chroma.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.35 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core and AXI reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - register file reset, active low
   * - ``cmd_valid``, ``cmd_ready``
     - in, out
     - 1, 1
     - ``clk``
     - command beat handshake
   * - ``cmd_last``
     - in
     - 1
     - ``clk``
     - last beat of a command
   * - ``cmd_data``
     - in
     - 256
     - ``clk``
     - command beat
   * - ``pred_valid``, ``pred_ready``
     - out, in
     - 1, 1
     - ``clk``
     - prediction beat handshake
   * - ``pred_last``
     - out
     - 1
     - ``clk``
     - last beat of a command's prediction
   * - ``pred_strb``
     - out
     - 4
     - ``clk``
     - one bit for each 16-bit field of ``pred_data`` that holds a sample
   * - ``pred_data``
     - out
     - 64
     - ``clk``
     - four 16-bit sample fields
   * - ``axi_araddr``, ``axi_arlen``
     - out
     - 40, 8
     - ``clk``
     - read address and burst length minus one
   * - ``axi_arvalid``, ``axi_arready``
     - out, in
     - 1, 1
     - ``clk``
     - read address handshake
   * - ``axi_rdata``, ``axi_rresp``, ``axi_rlast``
     - in
     - 256, 2, 1
     - ``clk``
     - read data, response, last beat of a burst
   * - ``axi_rvalid``, ``axi_rready``
     - in, out
     - 1, 1
     - ``clk``
     - read data handshake
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1, 1, 1
     - ``pclk``
     - APB3 control
   * - ``apb_paddr``, ``apb_pwdata``
     - in
     - 12, 32
     - ``pclk``
     - byte address and write data
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - ``pclk``
     - read data, ready, error
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - scan shift enable, test mode (reset synchronizers bypassed)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 17, 17
     -
     - scan chains, 0 to 15 on ``clk`` and 16 on ``pclk``

``scan_en`` and ``test_mode`` are held low in functional operation. The AXI
ID, size (32 bytes), burst type (INCR), cache, protection, lock and QoS
fields are constants that integration ties, so they are not ports.

Resets
------

``rst_n`` resets the core and the AXI master. ``presetn`` resets the register
file only. Both are asserted asynchronously and released through a
three-stage synchronizer in their own domain.

* While the core's synchronized reset is asserted, ``cmd_ready`` and
  ``pred_valid`` are low. In functional mode they change only on rising
  ``clk`` edges, also when ``rst_n`` falls or rises between edges. A command
  beat or a prediction beat that meets ready and valid on an edge before the
  port closes is transferred as usual.
* While ``rst_n`` is low, or the core's synchronized reset is still asserted,
  ``axi_arvalid`` and ``axi_rready`` are low. They fall as soon as ``rst_n``
  falls, because the AXI slave shares the pin.
* While ``presetn`` is low, or its synchronized reset is asserted,
  ``apb_pready`` is low.
* A core reset drops every queued command, every outstanding AXI burst and
  every prediction beat not yet transferred. The AXI slave is reset by the
  same ``rst_n``, so no read data from before the reset arrives after it.
  Error flags are cleared. The core's copies of the configuration (pending
  and active) are cleared, so software commits the configuration again
  after a core reset before it sends the first command. The register file
  keeps its contents.
* A register file reset clears all registers of the register file. The core
  keeps running on its active configuration, and keeps any pending copy.
  A commit whose transfer was in flight during either reset may still be
  delivered after it, or may be lost. Software commits again after either
  reset.
* ``rst_n`` must stay low for at least 64 ``clk`` cycles and 7 ``pclk``
  cycles. ``presetn`` must stay low for at least 4 ``pclk`` cycles and 64
  ``clk`` cycles. When both are asserted together, ``rst_n`` rises no earlier
  than 7 ``pclk`` cycles after ``presetn`` fell. The reasons are derived in the
  plan.
* The first command beat after a core reset may be presented in the first
  cycle after ``rst_n`` rises. It is accepted once ``cmd_ready`` rises.
* With ``test_mode`` high, each reset pin bypasses its synchronizer. It
  reaches the port gates at once and the leaf registers on the next edge of
  its own clock, so the ports close as the pin falls, between edges, and open
  at least two cycles of that clock earlier than in functional mode
  (``cmd_ready`` on ``clk``, ``apb_pready`` on ``pclk``).

The table gives the edges on which each port closes and may open again.
Edges are those of the port's own clock, counted from the change of the pin,
so edge 1 is the first rising edge after it. A pin that changes within the
setup time of an edge may be taken one edge later by the synchronizer. A
port that is low after an edge takes no transfer on the next one, whatever
its peer drives, so the last command or prediction beat that can pass in a
core reset is the one on ``clk`` edge 3 after ``rst_n`` falls.

.. list-table::
   :header-rows: 1

   * - port
     - low from
     - may rise again, functional mode
     - may rise again, ``test_mode`` high
   * - ``cmd_ready``, ``pred_valid``
     - ``clk`` edge 3 after ``rst_n`` falls (with ``test_mode`` high, the
       fall of ``rst_n``)
     - ``clk`` edge 4 after ``rst_n`` rises
     - ``clk`` edge 1 after ``rst_n`` rises
   * - ``axi_arvalid``, ``axi_rready``
     - the fall of ``rst_n``
     - ``clk`` edge 4 after ``rst_n`` rises
     - ``clk`` edge 1 after ``rst_n`` rises
   * - ``apb_pready``
     - the fall of ``presetn``
     - ``pclk`` edge 4 after ``presetn`` rises
     - ``pclk`` edge 1 after ``presetn`` rises

In the release RTL, ``cmd_ready`` of an empty queue rises one edge after the
earliest, on ``clk`` edge 5 after ``rst_n`` rises (edge 2 with ``test_mode``
high), because the command unit itself leaves reset with the leaves.
``apb_pready`` rises on ``pclk`` edge 4 (edge 1).

Command port
------------

A command is one to three beats on ``cmd_data``, transferred when
``cmd_valid`` and ``cmd_ready`` are both high. The beat with ``cmd_last``
high ends the command. A simple (translational) command has one beat, a
warp command two and an OBMC command three. ``cmd_ready`` can stay low for
any number of cycles. Up to 8 commands are queued.

Beat 0, every mode:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 1:0
     - ``mode``
     - 0 simple, 1 OBMC, 2 local warp, 3 reserved
   * - 2
     - ``compound``
     - two references, simple mode only
   * - 4:3
     - ``plane``
     - 0 Y, 1 Cb, 2 Cr, 3 reserved
   * - 5
     - ``frame_start``
     - first command of a frame: the committed configuration becomes
       active before this command is processed
   * - 8:6
     - ``ref0``
     - reference slot of the block's motion vector 0
   * - 11:9
     - ``ref1``
     - reference slot of motion vector 1 (compound only)
   * - 14:12
     - ``log2w``
     - block width is ``1 << log2w`` samples of the plane, 1 to 7
   * - 17:15
     - ``log2h``
     - block height, likewise
   * - 19:18
     - ``filter_x``
     - horizontal interpolation filter: 0 EIGHTTAP, 1 EIGHTTAP_SMOOTH,
       2 EIGHTTAP_SHARP, 3 BILINEAR
   * - 21:20
     - ``filter_y``
     - vertical interpolation filter, coded alike
   * - 24:22
     - ``above_depth_log2``
     - OBMC: rows of the above overlap are ``1 << above_depth_log2``, 1 to 5
   * - 27:25
     - ``left_depth_log2``
     - OBMC: columns of the left overlap, likewise
   * - 44:32
     - ``x``
     - column of the block's top-left sample in the plane
   * - 60:48
     - ``y``
     - row of the block's top-left sample in the plane
   * - 79:64
     - ``mv0_row``
     - motion vector 0, vertical, signed, 1/8 luma sample
   * - 95:80
     - ``mv0_col``
     - motion vector 0, horizontal
   * - 111:96
     - ``mv1_row``
     - motion vector 1, vertical (compound only)
   * - 127:112
     - ``mv1_col``
     - motion vector 1, horizontal

All other bits are reserved, written as zero and ignored. The 4-tap filter
variants for blocks 4 or fewer samples wide (or tall) are chosen by the
block as AV1 chooses them; ``filter_x`` and ``filter_y`` carry the
interpolation filter type only.

Beat 1 of a warp command carries the local warp model and the shear
parameters as AV1's setup shear process gives them (``warpValid`` is known
to be true):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 32k+31:32k, k = 0 to 5
     - ``LocalWarpParams[k]``, signed
   * - 207:192
     - ``alpha``, signed
   * - 223:208
     - ``beta``, signed
   * - 239:224
     - ``gamma``, signed
   * - 255:240
     - ``delta``, signed

Beats 1 and 2 of an OBMC command carry the above and the left neighbors.
Neighbor ``i`` (0 to 3) of each side takes bits ``64i+63:64i`` of its beat:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 0
     - ``valid``
     - the neighbor takes part
   * - 3:1
     - ``ref``
     - the neighbor's reference slot
   * - 5:4
     - ``filter_x``
     - the neighbor's horizontal filter type
   * - 7:6
     - ``filter_y``
     - the neighbor's vertical filter type
   * - 12:8
     - ``offset4``
     - start of its overlap along the block's edge, in units of 4 samples
   * - 17:13
     - ``length4_m1``
     - length of its overlap along the edge, in units of 4 samples, minus 1
   * - 47:32
     - ``mv_row``
     - the neighbor's motion vector, vertical
   * - 63:48
     - ``mv_col``
     - horizontal

Mode decode works out which neighbors overlap and their extents as AV1's
overlapped motion compensation process does. An above neighbor covers rows
0 to ``(1 << above_depth_log2) - 1`` and columns ``4*offset4`` to
``4*(offset4 + length4_m1) + 3`` of the block; a left neighbor covers the
same range of rows and the first ``1 << left_depth_log2`` columns. Regions
of one side do not overlap.

Command errors
~~~~~~~~~~~~~~

A command is dropped, with no prediction beats, and the ``CMD`` error flag
is set, when any of these holds:

* the number of beats does not match the mode (1, 3 or 2), or the mode is 3;
* the plane is 3, or ``log2w`` or ``log2h`` is 0;
* ``compound`` is set in OBMC or warp mode;
* a warp block is narrower or shorter than 8 samples;
* an OBMC block has a valid neighbor whose region leaves the block, or a
  side with a valid neighbor has a depth of 0 or more than 5, or more than
  the block's size on that axis.

A command with too many beats is dropped at its ``cmd_last`` beat. A
``frame_start`` flag on a dropped command still activates the configuration.

Block order and the prediction port
-----------------------------------

Each ``pred_data`` beat holds samples of one row of one block. Field ``j``
(bits ``16j+15:16j``) holds the sample of column ``4g + j`` of the row, for
column group ``g``, and ``pred_strb[j]`` is high when it does. Fields
without a sample read as zero. A beat never joins two rows.

A sample is the predicted pixel (0 to 255, or 0 to 1023 for 10-bit video,
zero-extended) for a single-reference command. For a compound command it is
one reference's intermediate prediction after the vertical filter's
rounding (``InterRound1`` = 7) plus an offset of ``3 << (BitDepth + 3)``
(6144 for 8-bit and 24576 for 10-bit video), as an unsigned 16-bit value.
Reconstruction subtracts the offset and combines the sample with the other
reference's. Without the offset the 10-bit intermediate spans -20588 to
36956, which does not fit 16 bits signed; with it every value lies in 0 to
65535.

A block with a 128-sample side is processed as 64x64 parts in raster order,
whatever its motion mode and motion vectors. Within a part (or a block of
at most 64x64):

* Simple mode, one reference: strips of ``min(16, w)`` columns, left to
  right. Within a strip, rows top to bottom, and within a row, column
  groups left to right.
* Simple mode, compound: each strip runs for reference 0, then for
  reference 1, before the next strip.
* Warp: 8x8 sub-blocks in raster order, each row by row, two column
  groups a row.
* OBMC: units of ``min(16, w)`` by ``min(16, h)`` in raster order. Each unit
  delivers first the samples that no neighbor overlaps, then the samples
  whose last blend is from an above neighbor (that is, those overlapped
  by an above neighbor and by no left neighbor), then those overlapped by
  a left neighbor. Each of the three groups goes row by row and column
  group by column group, with ``pred_strb`` marking the samples of the
  group; beats with no sample of the group are skipped. A sample overlapped
  by both an above and a left neighbor is blended with the above
  prediction first and the left one second, as in AV1.

``pred_last`` is high on the last beat of each command. ``pred_valid`` stays
high until ``pred_ready`` takes the beat.

Two lanes
~~~~~~~~~

The derivative with ``LANES`` = 2 keeps the ports and the field rule above.
A beat carries the two samples of one lane cycle, which are adjacent columns
of one row, so it holds fields 0 and 1 or fields 2 and 3 and never all four.
The port carries at most two samples a cycle, and a row of 16 samples takes
8 beats instead of 4. Reconstruction must place every sample by its field
and ``pred_strb`` and count samples, not beats, as it already must for the
partial beats of the 4-lane block.

The order of the beats is that of the 4-lane block with each of its beats
split into two: the part in fields 0 and 1 comes first, then the part in
fields 2 and 3, and a part without a sample is not sent.

.. list-table::
   :header-rows: 1

   * - beat at 4 lanes (``pred_strb``)
     - beats at 2 lanes, in order
   * - 1111
     - 0011, then 1100
   * - 0011 (a block 2 samples wide, part of an OBMC group)
     - 0011
   * - 1100 (part of an OBMC group)
     - 1100

``pred_last`` is high on the last beat of each command, which is the part in
fields 2 and 3 of the last 4-lane beat when that part holds samples. The
OBMC groups keep their order, and a beat that holds no sample of its group
is skipped. Every sample keeps the latency below, because no sample waits
for a partner.

Latency
~~~~~~~

A sample is loaded into ``pred_data`` exactly 17 ``clk`` edges after the
edge that launches its last tile-buffer read address, when ``pred_ready``
has been high. Each cycle in which a beat waits on ``pred_ready`` delays
the later beats by one cycle. An assertion inside the design checks this
for every sample.

AXI read master
---------------

Reads use one ID, so data returns in order. Bursts fetch whole 96-byte tile
slots (three beats each) of consecutive tiles in one tile row, and are split
so that no burst crosses a 4 KB boundary or exceeds 256 beats. A slot can
lie across a 4 KB boundary, in which case it is fetched by two bursts.
``axi_rready`` is high whenever the master has room, and the master has
room for every burst that it has issued, so read data is never refused
once the burst's address was accepted.

A beat with ``axi_rresp`` other than OKAY sets the ``AXI`` error flag, and
its tile is decoded as a malformed tile.

From release 1.1 the master also checks ``axi_rlast``. It keeps the length of
every burst that it has issued and not yet received, counts the beats of the
oldest one, and compares ``axi_rlast`` on every read beat with that count. A
beat whose last flag is high before the burst's last beat, or low on it, sets
the ``AXI`` error flag. The beat is still taken where the master's own count
places it, so the beats that follow keep their order and their tiles decode
as usual. Release 1.0 ignores ``axi_rlast``.

Reference frames in memory
--------------------------

Each plane of a reference frame is stored as 16x4 tiles in raster order.
Tile ``(tx, ty)`` of plane ``p`` in reference slot ``s`` has its 96-byte slot
at::

    REF_BASE[s] + PLANE_OFFSET[p] + ty * PITCH[p] + tx * 96

with ``PLANE_OFFSET`` 0, ``CB_OFFSET``, ``CR_OFFSET`` and ``PITCH``
``LUMA_PITCH``, ``CHROMA_PITCH``, ``CHROMA_PITCH`` for Y, Cb and Cr. The sum
wraps at 40 bits. Bases, offsets and pitches are multiples of 32 bytes.
Bit ``i`` of a slot is bit ``i mod 8`` of its byte ``i / 8``, and beat ``k``
of a slot carries slot bits ``256k+255:256k``.

A plane is ``W`` by ``H`` samples (``W = ((WIDTH_M1 + 1 + subX) >> subX)``,
likewise ``H``), and only tiles that hold samples of the plane are read.
Positions beyond ``W - 1`` or ``H - 1`` take the edge sample, as AV1 clamps.

Tile code
~~~~~~~~~

Every tile slot begins with a 32-bit header.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 1:0
     - ``beats``
     - length of the code in 32-byte beats, 1 to 3
   * - 2
     - ``raw``
     - samples stored raw
   * - 7:4
     - ``k``
     - residual width in bits, 0 to 11 (packed tiles)
   * - 17:8
     - ``min``
     - smallest sample of the tile
   * - 31:18
     -
     - zero

The 64 samples ``s[y][x]`` (x 0 to 15, y 0 to 3) are numbered in raster
order ``i = 16y + x``.

* Raw: sample ``i`` is the 10-bit field at slot bits ``32 + 10i + 9 : 32 + 10i``.
* Packed: the values ``v = s - min`` are predicted from the left neighbor
  (``x > 0``), from the sample above for ``x = 0, y > 0``, and from zero for
  the first sample. The residual ``r[i] = v[i] - prediction`` is stored as a
  ``k``-bit two's complement field at slot bits ``32 + k*i + k - 1 : 32 + k*i``.
  The decoder adds modulo 1024: ``v = (prediction + r) mod 1024`` and
  ``s = (min + v) mod 1024``.

An encoder uses the smallest ``k`` that holds every residual, and stores the
tile raw when ``k`` would be 10 or more. ``beats`` is the smallest count that
holds the code. A header with ``beats`` of 0, ``k`` above 11, a packed code
longer than ``beats``, or a raw tile with ``beats`` below 3 is malformed:
the tile is decoded as 64 zero samples and the ``TILE`` error flag is set.
Bytes of the slot past ``beats`` are read but not used.

Registers
---------

Software writes the next configuration, then writes ``CTRL.COMMIT``. The
committed set is carried into the core as a pending copy, and becomes
active at the next command with ``frame_start`` set. Registers are 32 bits;
``apb_pready`` is high in the access phase (no wait states). An access to
an unlisted address, or a write to a read-only register, completes with
``apb_pslverr`` high and changes nothing; such a read returns zero.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x000
     - ``CTRL``
     - W
     - bit 0 ``COMMIT``: commit the next set; bit 1 ``ERR_CLEAR``: clear
       the error flags. Reads as zero.
   * - 0x004
     - ``STATUS``
     - R
     - bit 0 ``COMMIT_BUSY``: a commit or clear is still being carried to
       the core; bit 1 ``CFG_PENDING``: the core holds a pending set not
       yet active; bit 2 ``CFG_ACTIVE``: the core has an active set;
       bits 6:4 error flags ``CMD``, ``AXI``, ``TILE``; bits 15:8
       ``ACTIVE_GEN``; bits 23:16 ``NEXT_GEN``
   * - 0x010 + 8s
     - ``REF_BASE_LO[s]``
     - RW
     - slot ``s`` (0 to 7) base, bits 31:5 (bits 4:0 read as zero)
   * - 0x014 + 8s
     - ``REF_BASE_HI[s]``
     - RW
     - slot ``s`` base, bits 39:32 in bits 7:0
   * - 0x050
     - ``LUMA_PITCH``
     - RW
     - bits 23:5
   * - 0x054
     - ``CHROMA_PITCH``
     - RW
     - bits 23:5
   * - 0x058
     - ``CB_OFFSET``
     - RW
     - bits 31:5
   * - 0x05C
     - ``CR_OFFSET``
     - RW
     - bits 31:5
   * - 0x060
     - ``FRAME_SIZE``
     - RW
     - bits 12:0 ``WIDTH_M1``, bits 28:16 ``HEIGHT_M1`` (luma samples)
   * - 0x064
     - ``FORMAT``
     - RW
     - bit 0 ``BIT_DEPTH_10``

``NEXT_GEN`` counts commits (it is incremented by each write of
``COMMIT``). Each committed set carries its generation, and ``ACTIVE_GEN``
reports the generation of the core's active set. Status flags reach
``STATUS`` a few ``pclk`` cycles after they change in the core.

Where requests meet
-------------------

* APB write during a commit: the next set can be written at any time; the
  set in flight was copied at the ``COMMIT`` write. A ``COMMIT`` written
  while ``COMMIT_BUSY`` is high is held, and its set is copied and sent
  when the earlier transfer ends.
* Two commits before a frame start: the later one replaces the pending
  copy.
* Commit and frame start: a ``frame_start`` command waits in the core until
  all earlier commands have delivered their last beat, then makes the
  pending copy, if any, active. Software that wants a new set for a frame
  waits for ``COMMIT_BUSY`` low (and ``CFG_PENDING`` high) before sending
  the frame's first command.
* ``CTRL`` with both bits set does both.
* Command during reset: ``cmd_ready`` is low, so nothing is accepted.
* A fill and a read on one SRAM: the read goes first; a fill that has
  waited 8 cycles goes first, and the read is issued one cycle later. This
  changes timing only, never data.
* Two footprints on one slot: slots are allocated in order and released in
  order after the last read of their footprint, so a slot holds one
  footprint at a time. Footprints of one part, all together, fit in 256
  slots.
