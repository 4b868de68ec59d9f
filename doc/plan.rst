BITTERN-MC plan
===============

BITTERN-MC fetches compressed reference tiles over AXI, decodes them into a
banked tile buffer, and filters prediction blocks out of that buffer for the
reconstruction stage of a TV SoC's AV1 decoder. Each of the SoC's two decode
cores has one. It runs on one core clock of 1.35 GHz (740.7 ps) in ASAP7 and
is implemented as one flat level, ``bittern_mc``, with 16 ``fakeram_256x128``
macros. The ports, command and tile formats, registers and output order are
specified in the interface note; this plan covers the structure behind them.

Units
-----

A block command enters from the west. The footprint generator turns it into
windows of reference samples, allocates tile-buffer slots for them and asks
the AXI read master for the tiles that cover them. The tile decompressor
writes decoded words into the tile buffer. The window sequencer reads one
column group of one window row per lane cycle, the alignment stage cuts the
lanes' taps out of that row, and the lanes filter horizontally, then
vertically. The OBMC blender finishes each sample, and the output buffer
drives the prediction port on the east edge.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - command intake
     - ``bmc_cmd``
     - assembles 1 to 3 beats, checks framing, queues 8 commands for the
       footprint generator and the window sequencer
   * - footprint generator
     - ``bmc_footprint``
     - windows, footprints and slot allocation, tile-row fetch requests
   * - AXI read master
     - ``bmc_axi_rd``
     - bursts of whole tile slots, split at 4 KB and at 256 beats
   * - tile decompressor
     - ``bmc_tile_dec``
     - header parse, residual reconstruction, two words a tile row
   * - tile buffer
     - ``bmc_tile_buf``
     - 16 SRAMs behind ``bmc_sram``, bank arbiter, row-bank select
   * - window sequencer
     - ``bmc_window_seq``
     - parts, strips, sub-blocks, units and passes; read addresses, credits,
       per-lane control
   * - affine phase unit
     - ``bmc_affine``
     - warp projection once per 8x8 sub-block, phase stepping
   * - alignment
     - ``bmc_align``
     - rotation across column banks, sample shift, column clamp
   * - filter lane (4)
     - ``bmc_lane``
     - 8-tap H filter, V history, 8-tap V filter, coefficient ROMs
   * - OBMC blender
     - ``bmc_obmc``
     - position-addressed hold of one 16x16 unit, mask blend, rounding
   * - output buffer
     - ``bmc_out``
     - 32 beats, credits, ``pred_*`` port, latency assertion
   * - register file
     - ``bmc_apb``
     - APB3 on ``pclk``, configuration and status crossings
   * - resets
     - ``bmc_reset``
     - synchronizer and registered distribution, one per clock

Clock gates, synchronizers and SRAMs stand behind ``bmc_clock_gate``,
``bmc_sync`` and ``bmc_sram``.

Tile buffer
-----------

Tiles are 16x4 samples, and three adjacent tiles form a super-tile of 48x4
samples, which is exactly 16 words of 12 samples. Each of the 16 SRAMs holds
one word of every super-tile:

* row bank ``r = y mod 4``, column bank ``c = (x mod 48) div 12``, SRAM address
  = slot;
* sample ``(x mod 48) mod 12`` of the word in bits ``10p+9:10p``; bits 127:120
  are written as zero and never read. Samples are 10 bits for both depths.

A tile row lies in two words of adjacent column banks (tile 0 of a
super-tile in banks 0 and 1, tile 1 in 1 and 2, tile 2 in 2 and 3), so the
decompressor writes a tile row in one cycle. Words 1 and 2 are shared by
two tiles. A shared word is written once, after both tiles are decoded, from
a carry of 4 rows by 8 samples; a word with only one fetched tile is written
with don't-care data in the other part, which no read of that footprint uses.

Footprints and slots
~~~~~~~~~~~~~~~~~~~~

A window is the set of reference samples that a filter reads for one output
region, clamped to the plane: for a region of ``w`` by ``h`` samples at
integer position ``(ix, iy)`` it is columns ``ix-3`` to ``ix+w+3`` and rows
``iy-3`` to ``iy+h+3``, and for a warped part it is the union of the 15x15
windows of its 8x8 sub-blocks. Since AV1 clamps every sample position, a
window wholly outside the plane becomes one edge column or row.

A footprint is the bounding rectangle of one or more windows in super-tiles
and tile rows. It takes one slot per super-tile, at most 128. Slots are
allocated in order, modulo 256, and released in order after the footprint's
last read has issued. Tiles are not shared between footprints.

* A block with a 128-sample side is processed as 64x64 parts, whatever its
  mode and motion vector, so the output order never depends on the slot
  count. The largest 64x64 part footprint is 3 super-tiles by 19 tile rows
  (57 slots) for a simple window, and 4 by 25 (100) for a warped part at the
  largest shear that AV1 allows.
* An OBMC neighbor window on the block's own reference joins the own
  footprint when the grown footprint is at most 1.5 times the own window's
  and at most 128 slots. Otherwise it gets a footprint of its own.
* All footprints of one part must fit in the 256 slots together, because the
  part's first unit reads from all of them while the own footprint is still
  live. The worst OBMC part (own window 57 slots, four above windows of 22
  and four left windows of 14) needs 201. A part that did not fit would wait
  forever for slots that only its own reads can free.

Fill progress is kept per footprint as a count of completed tile rows. The
sequencer reads a window row only after every tile row that it touches is
filled. A read enables only the one or two SRAMs that hold its samples.
Reads have priority over fills on the same SRAM. A fill that has waited 8
cycles takes the SRAM, and the sequencer leaves that cycle empty. The bubble
costs throughput only, never data.

Model checking
~~~~~~~~~~~~~~

The slot protocol and the bank arbiter are checked in two Murphi models
(``make model``, about two minutes; not part of CI). ``model/murphi/slots.m``
models the messages between the footprint generator, the fill and the
sequencer, with a core reset in the same cycle or skewed between the two
sides. It checks ownership, data, order, unexpected messages and deadlock,
on a ring of 4 slots with footprints of 1 or 2 slots and parts of 1 or 2
footprints (4.0 million states, 35 s). ``model/murphi/pipeline.m`` models the
read and fill paths cycle by cycle on 2 by 2 banks: no read of unfilled data,
no lost fill, no read and write on one SRAM in a cycle, bounded fill wait and
no output buffer overflow (389,000 states, 86 s). The pipeline model scales
the 8-cycle fill wait down to 2, the 16-cycle read pipeline to 3 and the
output buffer to 2 beats; it has no reset, reads one footprint at a time and
takes both column banks for every fill. ``slots.m`` has no timing, one part a
command and whole tile rows a read. ``make model-faults`` breaks the models in
20 ways and sees each caught.

The models fixed these rules, which the RTL follows:

* The core reset reaches every unit in the same cycle (every leaf of the
  reset tree is one register from its root). With skew, ``fp_ready`` or
  ``seq_cmd_ready`` high in reset loses a descriptor or a command.
* All footprints of one part fit in the ring and in the sequencer's 16
  footprint entries together; a part of more than the ring deadlocks.
* The sequencer widens the 5-bit fill count by its changes (at most one a
  cycle), since a plain modulo count aliases once 17 or more footprints are
  live.
* A tile row counts as filled only when its last write has been granted in
  every row bank, not when it is decoded.
* A read has priority on its SRAM, a fill takes both of its SRAMs or
  neither, its wait counts cycles valid and not granted, and ``rd_hold``
  comes from registers, which bounds a fill to 9 cycles.
* Footprints are released one pulse each, in allocation order, no earlier
  than the cycle in which their last read issued.
* Output credits reset to the buffer depth, are taken at the read and
  returned as a beat leaves; a return in the same cycle as a read counts.

Each counterexample has a bench case or a reason why it cannot arise:

* A 64x64 OBMC part with four above and four left neighbors on other
  references, nine footprints that nearly fill the ring, with more commands
  queued behind it (``test=ring``).
* ``rd_hold`` arises at 4 lanes too. Window rows above or below the plane
  read the edge row again, so many reads in a row land on one row bank and a
  waiting fill reaches its 8-cycle limit (``test=holds`` needs at least 20
  such cycles). No fill has waited more than 9 cycles in any bench run.
* More than 16 live footprints cannot arise in the built design, because
  the footprint generator stops allocating at 16 and the sequencer holds 16.
  The models check that configuration scaled down (2 live footprints against
  a count modulo 4, as 16 against 32 in the RTL), and ``test=footprints``
  holds 16 live footprints for about 4,900 cycles behind a stalled AXI
  response and a stalled prediction port.
* The credit cases are exercised only by the random ``pred_ready`` of most
  runs, without a targeted stall during the no-beat rows.

Pipeline and latency
--------------------

Windows are processed in units: simple blocks in strips 16 samples wide over
the part's height (compound: reference 0, then reference 1, for each strip),
warped blocks in 8x8 sub-blocks, and OBMC blocks in 16x16 units with up to
three passes (own, above, left). Every lane cycle issues its own read of one
column group of one window row, ``LANES + 7`` samples in at most two words of
one row bank. The lanes take adjacent output columns of that row. Each lane
keeps the last 7 H results of each of its columns, so the V filter for row
``r - 7`` runs in the cycle after the H result of row ``r``.

The latency is counted from the edge that launches a sample's last read
address to the edge that loads it into ``pred_data`` with ``pred_ready`` high.
It is 17 cycles in every mode, pass and unit.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - 0
     - read address and chip enable registers at the SRAM pins
   * - 1
     - SRAM access
   * - 2
     - row-bank select, read data registers beside each column bank
   * - 3
     - rotation across column banks (transport to the centre)
   * - 4
     - sample shift and column clamp into the lane windows, H coefficients
   * - 5 to 7
     - H partial products and counter levels, remaining levels, carry-propagate
       add and InterRound0; low V phase bits decoded one-hot at edge 7
   * - 8
     - V window update, V coefficients
   * - 9 to 11
     - V partial products and counter levels, remaining levels, carry-propagate
       add and InterRound1
   * - 12
     - clip or compound format, hold read
   * - 13 to 14
     - OBMC mask products, add and Round2 by 6
   * - 15
     - output buffer write
   * - 16
     - transport to the east edge
   * - 17
     - ``pred_data`` register

The filter pipeline never stalls. The sequencer issues a read only when the
output buffer has credit for the beat that the read completes, so a low
``pred_ready`` fills the buffer instead of stopping the lanes, and each stall
cycle delays the later beats by one cycle. Mode, rounding and phase fields
travel with the data, one copy per lane per stage, so no pipeline flop needs
a fanout above 24. Where a copy still exceeds 24 sinks it is cloned, and the
clones are named ``*_dup<N>``. Pipeline registers carry their edge in their
name (``*_s07``), which the stage-slack script uses to group endpoints.

Each sample's latency is checked by an assertion in ``bmc_out``, because the
testbench cannot reach inside the design. Its bookkeeping drives no output,
so synthesis removes it.

Throughput
----------

One lane produces one sample per cycle. An H pass over a window ``W`` wide
and ``H + 7`` tall costs ``ceil(W / LANES) (H + 7)`` cycles. At 4 lanes the
filter costs, per block type:

.. list-table::
   :header-rows: 1

   * - block
     - filter cycles
     - samples
     - samples per cycle
   * - simple 64x64
     - 4 strips x 4 x 71 = 1136
     - 4096
     - 3.61
   * - simple 32x32
     - 2 x 4 x 39 = 312
     - 1024
     - 3.28
   * - simple 16x16
     - 4 x 23 = 92
     - 256
     - 2.78
   * - simple 8x8
     - 2 x 15 = 30
     - 64
     - 2.13
   * - simple 4x4 (chroma)
     - 1 x 11 = 11
     - 16
     - 1.45
   * - warp, per 8x8 sub-block
     - 2 x 15 = 30
     - 64
     - 2.13
   * - OBMC 16x16 (depth 8)
     - 92 own + 60 above + 46 left = 198
     - 256
     - 1.29
   * - OBMC 32x32 (depth 16)
     - 368 own + 184 above + 184 left = 736
     - 1024
     - 1.39
   * - OBMC 8x8 chroma (depth 4)
     - 30 + 22 + 15 = 67
     - 64
     - 0.96

The workload mix is by output samples, luma with both 4:2:0 chroma planes,
so a third of each type's samples are chroma at half the size: 70%
translational (64x64 25%, 32x32 30%, 16x16 10%, 8x8 5%, a quarter of them
compound), 15% local warp and 15% OBMC (16x16 and 32x32 each). Weighting the
cycles per sample gives 0.426 cycles per sample, or 2.35 samples per cycle at
the filter bound. A compound pass counts its own samples and costs the same
per sample as a single one.

The decompressor decodes one tile row (16 samples) per cycle, at least 12 on
average. A window ``a`` by ``b`` touches on average ``((a-1)/16 + 1)((b-1)/4 +
1)`` tiles, so the fill costs 0.148 cycles per sample for the 64x64 type
(with its chroma), 0.231 for 32x32, 0.45 for 16x16, 1.10 for 8x8, about 0.40
for warp and 0.82 for OBMC with separate neighbor footprints. The mix gives
0.389 cycles per sample, or 2.57 samples per cycle at 12 samples a cycle of
decode. Taken block by block, the larger of the two is 0.462 cycles per
sample (2.16), because small blocks are fill-bound and large ones
filter-bound. The fill runs at least one footprint ahead of the reads, so
the two overlap across blocks and the figure approaches the filter bound.
The target of 2.2 therefore leaves about 6% of the 2.35 for bubbles from
window changes, fill waits and arbitration, and the sequencer prepares each
window while the previous one is read.

.. list-table::
   :header-rows: 1

   * - LANES
     - filter bound, samples per cycle
   * - 2
     - 1.18
   * - 3
     - 1.55
   * - 4
     - 2.35
   * - 5
     - 2.35

Block widths are powers of two, so 3 and 5 lanes leave a lane idle in most
cycles. Only 4 lanes reach 2.2, and 2 lanes carry 8K30. Among the values
that reach the target we take the one nearest 85,000 cells, which is 4.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 740.7 ps
     - everything except the register file
   * - ``pclk``
     - 10 ns
     - ``bmc_apb``, asynchronous to ``clk``

In scan shift both clocks run at 10 ns from the same ports.

* Every register has a synchronous reset or none, because ASAP7 scan flops
  have no asynchronous reset. ``rst_n`` and ``presetn`` each enter a
  three-stage synchronizer in their own domain, and the synchronized reset is
  distributed by a registered tree. Data registers have no reset.
* While either reset is asserted, the ports behind it accept and offer
  nothing. ``cmd_ready`` and ``pred_valid`` are gated by the synchronized core
  reset taken at the root of its tree, ahead of the leaf registers, and by
  the leaf of their own unit. They fall on the ``clk`` edge that raises the
  root, one cycle before the logic behind them enters reset, and rise on the
  edge that releases the leaves. Mode decode and reconstruction do not share
  ``rst_n``, so a change between ``clk`` edges could let their flops disagree
  about a transfer.
* ``axi_arvalid``, ``axi_rready`` and ``apb_pready`` are gated by the raw
  reset pin as well as the synchronized one. Their peers are reset by the
  same pin (ARESETn and PRESETn by protocol), and AXI forbids ARVALID during
  reset. These gates are bounded like other asynchronous inputs.
* Every clock gate is forced on while its domain's synchronized reset is
  asserted, so gated registers with a synchronous reset see clock edges.
* A core reset alone clears the command queue, footprints, fill and read
  state, the output buffer and the core's configuration copies. The AXI slave
  shares ``rst_n``, so no response from before the reset arrives after it. A
  register file reset alone clears the registers; the core keeps its active
  and pending configuration.
* Configuration is double-buffered. The committed set crosses from ``pclk``
  to ``clk`` as held data qualified by a synchronized four-phase request into
  a pending copy, and becomes active at the next command with the frame-start
  flag, once all earlier commands have left. Status crosses back the same
  way as a held snapshot.
* Minimum reset lengths are 64 ``clk`` cycles and 7 ``pclk`` cycles for
  ``rst_n``, and 4 ``pclk`` cycles plus 64 ``clk`` cycles for ``presetn``. The
  ``clk`` side needs three cycles to see the reset and a few more for the
  registered tree, and the rest clears the 17-stage read pipeline and the
  credit loop. A core reset alone drops the status request, but the register
  file can still capture the snapshot for up to four ``pclk`` edges, and the
  snapshot reloads in the first cycle after the reset, so ``rst_n`` must last
  more than 4 ``pclk`` plus 2 ``clk`` cycles. At power-up both resets start
  from an unknown state: the register file's request can hold garbage until
  its own synchronized reset lands, up to 6 ``pclk`` edges after ``presetn``
  falls, and the core then needs 4 ``clk`` edges to see the request low. So
  ``rst_n`` stays low for at least 7 ``pclk`` cycles, counted from the fall of
  ``presetn`` when both are asserted together. A register file reset needs
  one ``pclk`` cycle plus 6 ``clk`` cycles for the handshake to return to
  idle; 4 ``pclk`` cycles make sure its synchronizer samples it. These cases
  were worked through in a unit bench that asserts each reset, and both,
  at every ``clk`` offset from 0 to 159 after a commit, and from 1,000 random
  start states.
* Scan is full scan with 17 chains, 0 to 15 on ``clk`` and 16 on ``pclk``.
  ``scan_en`` drives the clock gates' test enable and ``test_mode`` bypasses the
  reset synchronizers. No chain ends on a synchronizer's first stage.

The design is one flat level, so flat timing across a hierarchy does not
apply.

Floorplan
---------

The core is a portrait rectangle, height to width 1.6:1, sized for 66%
starting utilization (synthesized cells with scan flops and clock gates,
plus macros, over the core area).

* From the plan's estimate of about 93,000 cells (18,900 flops at 0.3645 um2
  as scan flops, the rest at about 0.085 um2) the cells take about 13,200
  um2 and the macros 16 x 16.72 x 84 = 22,470 um2. At 66% the core is about
  54,000 um2, 184 um wide and 294 um tall. Trial synthesis corrects these
  figures.
* Two macro tiers of 84 um, north (row banks 0 and 1) and south (row banks 2
  and 3), leave a logic band of about 126 um between them.
* Each tier holds 8 macros as 4 face-to-face pairs, one pair for each column
  bank. The left macro is mirrored so that its pins face the right one's
  across a pin channel of about 10 um. Four pairs take 4 x (2 x 16.72 + 10)
  = 174 um of the 184 um width. Column bank ``c`` sits at the same x in both
  tiers, so its row-bank select lies in the band right below and above its
  channels.
* Macros keep R0 or MY, because their pins are on M4 on one vertical edge.
  M5 to M7 are free over them.
* The address, chip enable and write data registers of each SRAM are placed
  in its channel. Channel rows are shorter than the tap step's minimum, so
  the floorplan script places a tap in every channel row, and the CI
  floorplan check counts taps per row.
* Command pins are on the west edge, prediction pins on the east edge, AXI
  and APB pins on the north edge, and test pins on the south edge. The lanes
  sit in the east half of the band next to the prediction pins, and the
  alignment stage at the band's centre, between the four row-select groups.

Power and layers
----------------

Signals use M1 to M7, and M8 and M9 carry the top grid. Cell rails are on M1
and M2, with straps on M5 and M6 and a macro grid on M5 over each SRAM's M4
supply pins. Static IR drop is limited to 3% per rail, with 4 mW added for
each SRAM macro. Vt is LVT by default, and SLVT is allowed on at most 28% of
cells.

Size estimate
-------------

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
   * - command intake
     - 4,000
     - 1,600
   * - footprint generator, window sequencer, arbiter
     - 7,000
     - 900
   * - affine phase unit
     - 4,000
     - 600
   * - AXI read master
     - 2,000
     - 400
   * - tile decompressor
     - 8,000
     - 1,500
   * - tile buffer wrappers and row select
     - 3,000
     - 900
   * - alignment
     - 4,000
     - 600
   * - filter lanes, 4 x 12,000
     - 48,000
     - 7,200
   * - OBMC blender
     - 5,000
     - 2,900
   * - output buffer
     - 2,500
     - 1,600
   * - register file, synchronizers, resets
     - 1,500
     - 700
   * - total
     - 89,000
     - 18,900

Keeping registers for the equivalence checks adds about 5%, so we expected
about 93,000 cells. The count must stay under 110,000 cells, the sign-off
capacity for one ASAP7 level on this machine.

Trial synthesis corrected the estimate (runs r01 and r03 in runs/). At 4
lanes the block has 97,700 to 107,700 cells, depending on the synthesis
effort and the RTL revision, and 26,000 to 27,200 flops; at 2 lanes it has
82,222 cells. A lane costs about 7,700 cells, well under the 12,000 planned,
but the rest is larger than planned:

* the decompressor holds five tiles of AXI beats (3,840 flops), because four
  gave only 2,180 samples per kilocycle on the workload and five give 2,331;
* each SRAM has its own write data pin register (1,920 flops in all), which
  holds a fill until the arbiter grants it;
* the register file keeps four copies of the 400-bit configuration (next,
  held, pending, active);
* the output buffer, the OBMC hold and the sequencer's footprint ring are
  close to their planned sizes.

The sizing rule still gives 4 lanes: 2 lanes would be nearest 85,000 cells
but reach only 1.18 samples per cycle. With the scan flops at their own size
the cells take about 18,500 um2, so the 66% outline is a core of about 197
by 315 um, 13 um wider and 21 um taller than the first estimate, with a
logic band of about 147 um between the SRAM tiers. The outline follows the
netlist until RTL freeze and is fixed from then on.

RTL freeze
----------

The RTL is frozen at the commit that adds this section (RTL files hashed
``a74f58ecbe93`` in the order of ``design.json``). Its netlist has 107,727
synthesized cells with 27,238 flops and 175 clock gates. The outline that
66% starting utilization at height to width 1.6:1 gives is fixed in
``flow/outline.mk``: die 201.31 by 319.68 um, core 196.99 by 315.36 um,
2.16 um inside the die on every side. After freeze an RTL change needs a
reason from a report, a review or a failing test, written in its commit.

Three changes followed, none of them at the ports' cycle timing or in the
latency:

* ``cmd_ready`` and ``pred_valid`` are gated by the synchronized core reset
  instead of the raw pin (review finding D5).
* The V coefficient table takes the low four phase bits one-hot from s07,
  because the whole table made s08 the worst filter stage in every routed
  layout.
* The AXI master's room count and the beat buffer's gate enables take
  ``axi_arready`` and ``axi_rvalid`` through one selecting gate, because the
  paths from those inputs were the worst of the routed rebuild.

Release 1.1: last-beat check
----------------------------

Release 1.0 counts the beats of each burst and never reads ``axi_rlast``, so a
burst that the interconnect or a memory controller ends early or late is taken
silently. Every later beat then lands in the wrong beat-buffer entry and the
frame decodes to wrong samples with no error flag. Release 1.1 checks the flag
as the interface note describes.

The AXI master keeps a store of burst lengths, written in the cycle after each
burst is issued and read in issue order. An entry holds the burst's beats
minus one in 2 bits, since a burst is one tile slot of three beats or the part
of one that a 4 KB boundary splits off. Every issued burst holds at least one
beat of the master's room until its beats are taken, and the room is 15 beats
(five tiles of three), so at most 15 bursts are outstanding. The store has 16
entries with 4-bit pointers and can never overflow, so it needs no full flag
and no back-pressure on the address channel. With the beat count (2 bits) and
the registered handshake and flag, the check adds 45 flops.

``axi_rlast`` and ``axi_rvalid`` arrive 370 ps into the cycle, too late for
the store's read and compare behind them. The master therefore registers the
handshake and the flag and checks each beat one cycle after taking it. The
check sets the flag one cycle later than an error response does, which no
port or register shows, and the store is written a cycle after the issue,
while read data follows the address handshake by at least one cycle.

Release 1.1 is built as a functional ECO on the routed 1.0 layout, so that the
signed-off 1.0 layout stays as it is. The 1.0 RTL and layout scripts are
unchanged, and ``make`` rebuilds the 1.0 database exactly. The RTL and
testbench changes are patches in ``eco/rlast/``, which the build applies to a
copy. The copy is synthesized as the released RTL was, and
``flow/eco_patch.py`` takes from it the fan-in cones of the registers that
the patch changes (the ``AXI`` error flag, listed in ``eco/rlast/registers``)
or adds (found by name). ``flow/eco_patch.tcl`` brings those cones into the
routed and hold-mended 1.0 database, sweeps the gates that no longer drive
anything, hangs the new registers on clock leaves whose arrival lies within
15 ps of the mean, adds them to a scan chain, places only the new cells with
every cell of 1.0 locked, routes incrementally and mends timing and hold with
only new cells sized. Its own configuration,
``signoff/bittern_mc_rlast.toml``, holds the result to the 1.0 database's
ports, pins, outline, placement and clock tree.

Derivative: BITTERN-MC-2L
-------------------------

The 8K30 SoC takes a smaller block with two filter lanes. It has the
function of release 1.1, the ``axi_rlast`` check included, and the same
ports, registers, clocks, modes, port budgets, pin edges, layers, Vt rule,
IR limit and 16 SRAMs, in an outline of its own. Its configuration is
``signoff/bittern_mc_2l.toml`` with the limits in
``signoff/bittern_mc_2l.limits.toml``.

Release 1.1 is an ECO on the 1.0 database, so the released RTL stays locked.
The derivative's RTL is that RTL with the 1.1 patch and then the 2-lane patch
``variants/2l/rtl.patch``, applied in that order to a copy under
``build/flow_2l/src``. The same testbench and layout scripts build both
products. ``make VARIANT=2l TARGET`` reads the derivative's settings from
``variants/2l/variant.mk`` (build folder, design file, patches, outline and
view names) and builds in ``build/flow_2l``.

Throughput
~~~~~~~~~~

An 8K 4:2:0 frame holds 7680 x 4320 luma and two 3840 x 2160 chroma planes,
49,766,400 samples. At 30 frames a second that is 1,493 million samples a
second, or 1,106 per kcycle at 1.35 GHz. We count samples as the 4-lane goal
does, where 2,200 per kcycle stands for 8K60 (2,212 raw) with compound passes
counted, so the goal at 2 lanes is 1,106. The filter bound at 2 lanes is 1.18
samples per cycle (the table above), which leaves 6% for bubbles from window
changes, fill waits and arbitration, about as much as the 4-lane block has.
The fill bound does not change with the lane count (2.57 samples per cycle),
so at 2 lanes almost every block type is filter-bound.

Prediction port and latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The beat keeps the 4-lane field rule. A lane cycle produces two adjacent
columns, so each beat carries one lane cycle's samples in fields 0 and 1 or
in fields 2 and 3, and a row of 16 samples takes 8 beats. The patch carries
the field half of each read down the pipeline with the beat and steers the
two lanes' samples and strobes into those fields at the output register.
No sample waits for a partner, so every sample keeps its 17 edges of latency.
Output credits count beats, one for each read that completes a beat, so a
stalled port fills the 32-beat buffer exactly as at 4 lanes.

Size and outline
~~~~~~~~~~~~~~~~

Trial synthesis of the 1.1 RTL at 2 lanes with the released synthesis script
at 8 threads gave 85,449 cells, 24,926 flops and 255 clock gates, 15,500.1
um2 with scan flops (run r10). The outline was fixed from it at 66% starting
utilization and 1.6:1: core 189.648 x 303.480 um, die 193.968 x 307.800 um
(59,703 um2), 2.16 um inside the die.

Floorplan
~~~~~~~~~

The topology is that of the 4-lane block, and the scripts take their sizes
from the outline. Four face-to-face pairs take 4 x (2 x 16.72 + 10) = 173.8
um of the 189.6 um core width, which leaves 4 um between pairs. The two
tiers of 84 um leave a logic band of 135.5 um. The two lanes take half the
lane area of the 4-lane block. The plan puts them in the east of the band
next to the prediction pins, with the alignment stage at the band's centre
between the four row-select groups. No region constraint holds them there,
as none holds the 4-lane block's units: the timing-driven placer puts lane
0, the OBMC blender and the output buffer in the east and lane 1 and the
alignment stage in the middle of the band (run r10). Scan keeps its 17
chains, which are shorter.

The clock tree, the repairs and the ECO round take three settings of their
own at two lanes, all in ``variants/2l/variant.mk``: five delay buffers ahead
of the register tree instead of four, two skew buffers instead of one for the
lane groups that borrow time, and D nets of the s07 registers kept out of
hold repair until the ECO round. Run r10 gives the reasons.

Release 1.2: standard-cell power
--------------------------------

Release 1.2 is the 4-lane block of release 1.1 with less power, in the same
outline, pins and function. It is judged on the standard cells, sign-off's
``power_mw - macro_power_mw`` on the whole ``test=workload`` run at the
typical corner, which must be at most 46.0 mW, 10% below release 1.1. The
SRAM share is left out, because 64 mW of it is the 4 mW a macro that the
limits add for the IR analysis and the rest comes from a typical-only model
that charges every clock edge whatever the chip enable does. The workload
keeps its 35,571 cycles, because gating changes no cycle at the ports, so
both releases are averaged over the same work and time. The configuration is
``signoff/bittern_mc_power.toml`` with the limits in
``signoff/bittern_mc_power.limits.toml``.

Power of release 1.1
~~~~~~~~~~~~~~~~~~~~

``flow/power_groups.py`` sums sign-off's power report (one row a cell, with
its internal, switching and leakage power) by cell kind and by register
group. On release 1.1 (run r13) it gives 51.18 mW of standard-cell power and
61.44 mW for the 16 macros, to which the limits add 64 mW. The macro figures
rest on the SRAM's typical-only model and are estimates.

.. list-table::
   :header-rows: 1

   * - cell kind, release 1.1
     - cells
     - internal mW
     - switching mW
     - total mW
   * - flops
     - 27,682
     - 24.37
     - 2.25
     - 26.70
   * - clock tree buffers (tree builder and our skew and delay buffers)
     - 1,794
     - 5.37
     - 7.59
     - 13.02
   * - combinational cells, repair buffers included
     - 80,620
     - 3.61
     - 7.19
     - 10.98
   * - hold cells
     - 3,015
     - 0.22
     - 0.08
     - 0.30
   * - clock gates
     - 175
     - 0.15
     - 0.01
     - 0.17
   * - standard cells (leakage 0.34 mW included)
     - 113,286
     -
     -
     - 51.18
   * - SRAM macros (estimate)
     - 16
     - 58.16
     - 1.21
     - 61.44

A flop's own internal power follows its clock pin, and falls into two groups
with nothing between 0.45 and 1.9 uW. 15,361 flops sit behind gates that are
closed most of the run and spend 2.28 mW together. The other 12,321 are
clocked on every edge and spend 22.08 mW of internal power, 1.8 uW each. Of
those, 6,407 have outputs that switch less than 0.05 uW, so 10.64 mW goes
into registers that hold their value through an enable multiplexer or a
pipeline that is idle. Leakage and hold cells are too small at the typical
corner to be worth a Vt swap or fewer hold cells.

.. list-table::
   :header-rows: 1

   * - register group, release 1.1
     - flops
     - clocked every edge
     - of those holding
     - mW
   * - V history (``history_s08``)
     - 1,792
     - 1,792
     - 895
     - 3.11
   * - V window and V coefficient selects (``window_s08``, ``vsel_*_s07``)
     - 1,184
     - 1,184
     - 679
     - 2.53
   * - V half of the lanes, stages 9 to 12
     - 980
     - 980
     - 223
     - 2.12
   * - OBMC stages 11 to 14
     - 420
     - 420
     - 165
     - 0.88
   * - tile buffer read data (``rd_word_s02``)
     - 480
     - 480
     - 47
     - 1.11
   * - register memories (footprint release memory, AXI descriptors and
       lengths, sequencer command, decompressor carry)
     - 738
     - 738
     - 737
     - 1.20
   * - decompressor pipeline, beat buffer aside
     - 1,266
     - 1,266
     - 391
     - 2.46
   * - lanes, other (H half, coefficient and control copies)
     - 1,612
     - 1,612
     - 535
     - 3.63
   * - alignment
     - 650
     - 650
     - 121
     - 1.58
   * - window sequencer
     - 2,615
     - 1,209
     - 1,056
     - 2.24
   * - footprint generator
     - 800
     - 800
     - 791
     - 1.34
   * - affine phase unit
     - 487
     - 487
     - 366
     - 0.90
   * - already gated: decompressor beat buffer, OBMC hold, output buffer
       storage, command queue, register file
     - 12,100
     - 69
     - 67
     - 2.01
   * - tile buffer write side, output buffer control, AXI master, resets
       and the rest
     - 2,558
     - 634
     - 334
     - 1.59

The 2-lane layout has 255 clock gates and release 1.1 has 175, though two
more lanes remove no register. The difference is in two gated memories whose
entry count follows the lane count: the OBMC hold has 16 x 16/LANES entries
of LANES samples, each with its own gate (64 gates at 4 lanes, 128 at 2), and
the window sequencer's held walk state has one entry a column group in each
of two banks, each with an entry gate and a walk gate (16 at 4 lanes, 32 at
2). The flops behind those gates are about as many in both. The split above
comes from each flop's own clock activity in the report, not from the gate
count, so it holds for either layout.

Gating plan
~~~~~~~~~~~

Release 1.2 puts gates on the groups that load in some cycles only. The
savings are estimated from the table at 1.6 uW for each flop-cycle that a
closed gate saves, less 0.8 uW for each new gate.

.. list-table::
   :header-rows: 1

   * - group
     - gate enable (a register of the stage before)
     - loads
     - estimate, mW
   * - V history, one gate a lane, column slot and depth row (112 gates)
     - ``hist_load_s07_dup[k][s]``, the existing load enable
     - in the cycles that bring an H result of its slot, one slot in four
     - 2.1
   * - register memories and held control stores whose load enable is
       already a register
     - the existing write or load enable
     - seldom
     - up to 1.0
   * - V half, stages 9 to 12, one gate a lane and stage
     - the V result's valid of the stage before (``fire_s08`` to
       ``fire_s11``)
     - on a V result of any pass, about 67% of lane cycles
     - 0.6
   * - OBMC stages 11 to 14, one gate a stage
     - the stage valid before it
     - as the V half
     - 0.25
   * - tile buffer read data, one gate a column bank
     - a new flag at s01 for a read of that column bank
     - in about half the cycles (a read takes one or two of four banks)
     - 0.45
   * - clock tree leaves below the new gates
     -
     -
     - 1.0
   * - total
     -
     -
     - 5.4

The V window at stage 8 and the coefficient selects load on every H result,
99% of cycles, and the decompressor runs near its fill bound, so neither is
gated. A V result of every pass runs through stages 9 to 14, not only the
results that leave as samples: an OBMC sample takes two V results on
average, so the workload needs 2.68 V results a cycle from 4 lane slots, and
the running blend of an OBMC position is written on every pass that covers
it.

The gates follow the rules of the existing ones and some of their own:

* Every gate stands behind ``bmc_clock_gate``, is forced on while the core's
  synchronized reset is asserted, and takes ``scan_en`` as its test enable.
* A gate's enable comes straight from a register of the stage before,
  because the gate's clock arrives ahead of its flops' by the tree below it.
  Each gate serves one register group of one lane, slot or bank, and no
  enable register drives more than 24 sinks.
* Valid bits and every register that drives a gate's enable stay on the
  ungated clock with their reset. A valid bit behind its own gate would hold
  1 through a bubble and repeat its sample.
* Registers that a port handshake moves in the same cycle (the output
  buffer's read pointer, the credit counter, the command queue's pointers)
  and the port registers keep their release 1.1 clocking.
* A register that is read in a later cycle is gated by its own write enable,
  never by the validity of the sample passing through.
* Stages, latency (17 edges) and the multiply-add trees are unchanged.

A gate that takes the place of an enable multiplexer loads its registers in
exactly the cycles of release 1.1, so those groups are proved equal to
release 1.1 register by register. A group gated by a valid bit holds another
value in cycles that carry no valid. Each such group has an assertion that
whenever the stage that reads it holds a valid sample, its gate was open in
the cycle that loaded it.

Gates as built
~~~~~~~~~~~~~~

The power patch comes in two parts, ``variants/power/enables.patch`` and
``variants/power/valid.patch``, applied in that order after the release 1.1
patch. Together they add 158 gates and 8 registers.

.. list-table::
   :header-rows: 1

   * - group
     - gates
     - flops
     - gate enable
     - part
   * - V history of each lane, one gate a depth row and slot
     - 112
     - 1,792
     - ``hist_load_s07_dup[k][s]``
     - enables
   * - footprint window stage w1 (``xa_w1`` to ``yb_w1``, ``empty_w1``)
     - 1
     - 69
     - ``valid_w0``
     - enables
   * - footprint window stage w2 (``win_w2``, ``empty_w2``)
     - 1
     - 57
     - ``valid_w1``
     - enables
   * - lanes s09 (``v_rows_s09``, ``format_s09``)
     - 4
     - 648
     - ``fire_s08``
     - valid
   * - lanes s10 (``v_low_s10``, ``v_carry_s10``, ``v_high_s10``,
       ``format_s10``)
     - 4
     - 144
     - ``fire_s09``
     - valid
   * - lanes s11 (``v_middle_s11``, ``v_carry_s11``, ``v_high_s11``,
       ``format_s11``)
     - 4
     - 108
     - ``fire_s10``
     - valid
   * - lanes s12 (``out_sample_s12``)
     - 4
     - 64
     - ``fire_s11``
     - valid
   * - OBMC s11, one gate a lane and one for the beat fields
     - 5
     - 55
     - ``beat_valid_s10``
     - valid
   * - OBMC s12
     - 5
     - 102
     - ``valid_s11``
     - valid
   * - OBMC s13
     - 5
     - 206
     - ``valid_s12``
     - valid
   * - OBMC s14
     - 5
     - 69
     - ``valid_s13``
     - valid
   * - tile buffer read word of each column bank (``rd_word_s02``)
     - 4
     - 480
     - new ``cb_read_s01[c]``, a read without write of that bank at s00
     - valid
   * - decompressor carry of each row bank (``carry``)
     - 4
     - 320
     - new ``carry_row_s4[r]``, a valid row of that bank at s4 that is not
       the tile's last
     - valid

The ``fire`` bits and the OBMC valids mark a V result of any pass, so the
running blend of an OBMC position is written on every pass that covers it.
``hold_wr_s14`` and ``hold_addr_s14`` stay on the free clock, because they
drive the enables of the hold entries' own gates. The carry keeps its write
multiplexer behind its gate, because the decompressor's advance is known
only in the cycle of the write, so its gate opens for every row that may
write and the carry holds release 1.1's values.

The other held registers were left as they are. Their load enables are
decodes of a state or a handshake of the same cycle (the sequencer's command
and instruction registers, the footprint release memory, the AXI descriptor
and length stores, the affine accumulators), so a gate on them would need a
new register that foresees the load one cycle ahead and keeps the
multiplexer behind it, as the carry does. We counted on the workload run,
in a scratch copy of the RTL with counters that were not kept, how often
such foreseeing registers would open: the footprint generator's warp,
window, allocation and emitter registers in 1% to 19% of cycles, the affine
projection in 10%, the sequencer's command and overlap registers in 3% to
6%, and the decompressor pipeline in 53%, not near its fill bound as we had
assumed. By the estimate above, gates on those 2,472 flops would save about
2.9 mW more. Release 1.2 meets its goal without them, so they stay the
reserve.

The enable gates load their registers in the cycles of release 1.1, except
that every gate is held open while the core's reset is asserted, where
release 1.1 held these registers. None of them has a reset, so their value
after a reset is free in either release. ``make VARIANT=power
power-enables-equiv`` proves a copy with the new gates' reset input tied low
equal to release 1.1 register by register, at the netlists of the two RTLs,
each netlist proved against its own RTL.

A group behind a valid gate holds its last value in cycles without a valid,
where release 1.1 loaded whatever the stage before held. Every one of them
has an assertion in the patched RTL that whenever the stage that reads it
holds a valid sample, its gate was open at the edge that loaded it. ``make VARIANT=power
power-assert-test`` wires each gate's enable wrongly in turn and wants the
assertion of that module to stop the bench (``variants/power/faults``).

RTL freeze of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's RTL is frozen at the commit that adds this section: the
released RTL with the release 1.1 patch and the two parts of the power
patch, hashed ``1676c53b725a`` in the order of ``variants/power/design.json``.
Its netlist has 98,938 cells, 27,690 flops and 333 clock gates, against
103,915, 27,682 and 175 for release 1.1. The enable multiplexers that the
gates replace account for most of the 4,977 fewer cells. On release 1.1's
core it starts at 64.87% (``flow/outline.py``), below the 66% that the
outline was fixed for, because the outline stays that of release 1.1.

One change followed the freeze, after the sign-off of run r15 stopped on it.
The V history and the lanes' entries of eight OBMC stage arrays were
unpacked arrays whose entries sit behind gates of their own. Sign-off's
front end reads such an array as a memory, which can have only one write
clock, so its RTL check stopped and its mutation check could not model the
design. They are packed now, which changes no register and no cycle. The
frozen RTL is hashed ``123437b23fa8``, and its netlist has 98,801 cells,
27,690 flops and 333 clock gates, and starts at 64.86% on release 1.1's
core.

Layout of release 1.2
~~~~~~~~~~~~~~~~~~~~~

Release 1.2 is built by the same scripts from its own netlist, with its
settings in ``variants/power/variant.mk`` and its build in
``build/flow_power``. It keeps release 1.1's die, core and macro places,
which the scripts derive from ``flow/outline.mk``, and its pins: every
signal pin takes the layer and rectangle that release 1.1's committed
abstract gives it, so the pin placer has none left to place. Its
configuration holds the final layout to release 1.1's ports, pins, pin order
and outline with a ``[frozen]`` table, and its abstract must repeat release
1.1's size and signal pins (``flow/check_lef.py --same-as``).

Apart from the pins, one setting differs from release 1.1 (run r14). The
lanes' s10 registers sit
behind their valid gate, so they no longer take the skew buffer that lends
s09 about 20 ps: behind the gate that buffer drove 36 registers with 78 ps
of clock slew at SS, and s10 keeps over 100 ps of setup without the loan.
Two flow changes serve every product and change nothing in the layouts of
release 1.0, 1.1 and the derivative: the ECO round buffers the loads of a
filter register beyond its nearest 16 where it drives more than 24 sinks,
and it times the shift mode in a session of its own and mends that mode's
setup where it is short. A third change is in the route summary only: it
counts the global route's overflow again on the saved database, because the
router's last congestion report can repeat an earlier call's markers (run
r16).
