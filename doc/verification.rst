BITTERN-MC verification model and test cases
============================================

The reference model is a bit-exact Python description of BITTERN-MC as seen
at its ports. For a stimulus of command beats, register accesses and resets
it gives every prediction beat the block must deliver (data, ``pred_strb``,
``pred_last`` and order), the register values that software reads back, and
``STATUS``. The test cases that the testbench runs are generated from it, so
the model is the reference for both the samples and their order. It has no
notion of time. Latency, throughput and the AXI traffic are checked by the
RTL latency assertion and by the testbench.

Model
-----

The filtering follows the process texts of the AV1 Bitstream and Decoding
Process Specification, section 7.11.3, step by step. Each function cites its
section. A command is predicted for the whole block as AV1 predicts it, and
only then cut into beats in port order. The 64x64 parts, strips, warp
sub-blocks and OBMC units therefore change the order of the samples, never
their values.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``model/av1_tables.py``
     - ``SUBPEL_FILTERS``, ``WARPED_FILTERS`` and ``OBMC_MASKS``, typed from
       the specification (sections 7.11.3.4, 7.11.3.5 and 7.11.3.9). The
       coefficient ROMs of the RTL are generated from this file.
   * - ``model/tile_code.py``
     - tile encoder and decoder, malformed header rules
   * - ``model/reference.py``
     - configuration set, AXI memory image, reference planes read through
       the tile code with frame-edge clamping, error flags of the tiles read
   * - ``model/inter_pred.py``
     - motion vector scaling without reference scaling (7.11.3.3), block
       inter prediction with the 4-tap choice (7.11.3.4), block warp
       (7.11.3.5), setup shear (7.11.3.6) and resolve divisor (7.11.3.7)
   * - ``model/core.py``
     - the block: simple, compound, warp and OBMC prediction with the
       overlap blending (7.11.3.9, 7.11.3.10), output order and beats
   * - ``model/command.py``
     - command beat fields, packing and parsing, command errors
   * - ``model/session.py``
     - register file, commits, generations, ``STATUS``, stimulus ops and
       expected beats of one case
   * - ``model/frames.py``
     - synthetic reference frames and their memory layout
   * - ``model/gen_cases.py``
     - the runs below
   * - ``model/coef_cover.py``
     - filter rows that the ``coefs`` case meets in each lane, and the
       wrong rows that would change none of its samples
   * - ``model/test_model.py``
     - self-checks of the model and of the generated files

Where the interface note leaves a choice to the model, we made these:

* An OBMC neighbor is predicted over its own region by the block inter
  prediction process, at the region's top-left sample, with the neighbor's
  motion vector, filter types and reference. The region is
  ``4*(length4_m1+1)`` wide and ``1 << above_depth_log2`` tall for an above
  neighbor, and ``1 << left_depth_log2`` wide and ``4*(length4_m1+1)`` tall
  for a left neighbor. The 4-tap choice is made from the region's width and
  height, as AV1 makes it for its overlap prediction. The neighbor's samples
  are clipped before blending, the mask is indexed by the row (above) or the
  column (left) in the block, and the own prediction weighs ``m``.
* Warp blocks are single-reference, so they use ``InterRound1`` = 11 and
  the clip. Phases are taken from ``sx4`` and ``sy4`` as the block warp
  process gives them. Rounding ``sx4`` and ``sy4`` down to a multiple of 64
  first gives the same ``Warped_Filters`` rows, because alpha, beta, gamma
  and delta are multiples of 64.
* ``NEXT_GEN`` is incremented at each ``COMMIT`` write, and the committed set
  carries the incremented value. The first commit after a register file
  reset therefore has generation 1.
* An error response on any of the three beats of a slot makes the tile 64
  zeros, also on a beat past the code. The ``TILE`` flag is not checked
  while an ``AXI`` flag is set, because the two are raised together or not
  depending on which beat failed.
* A ``k`` field above 11 is malformed for raw tiles too.
* Error flags are predicted from the tiles whose samples the filters read.
  The RTL may fetch more tiles of a footprint, so the cases keep damaged
  tiles away from every other window.
* After a reset that hits a commit in flight, ``CFG_PENDING`` and
  ``ACTIVE_GEN`` are not checked until the next commit, or after an APB
  reset until the second one, because the commit in flight may still land
  after the first. The model counts every ``CTRL`` transfer as a commit
  here. The ``resets`` run overrides that for ``ERR_CLEAR`` alone, which
  carries no set, so ``CFG_PENDING`` must stay low when it lands after a
  core reset.
* Compound samples carry an offset of ``3 << (BitDepth + 3)`` and are
  unsigned 16-bit values. The model checks that every compound sample with
  its offset lies in 0 to 65535, which holds for every input, because the
  10-bit worst case spans -20588 to 36956.

Test-case files
---------------

Each run has a directory ``tests/cases/<run>/`` with ``stim.hex``,
``mem.hex`` and ``expect.hex``. The reference frames shared by all runs are
in ``tests/cases/frames/mem.hex``. The testbench loads the shared frames
first and then the run's own ``mem.hex``, whose beats replace those at the
same address. Every file begins with the line
``// generated by model/gen_cases.py; do not edit``, and each further line is
one word in hexadecimal.

``stim.hex`` holds one 320-bit word a line (80 digits). Bits 319:312 are the
op, bits 311:256 the argument and bits 255:0 the data. The ops are executed
in order by one stimulus thread.

.. list-table::
   :header-rows: 1

   * - op
     - name
     - argument and data
   * - 0x01
     - command beat
     - data is ``cmd_data``, arg[0] ``cmd_last``, arg[31:16] idle cycles
       before the beat is presented, arg[55:40] command index (counting
       every command from 0, dropped ones too). The op ends when the beat is
       accepted.
   * - 0x02
     - APB write
     - arg[11:0] address, data[31:0] write data, arg[12] ``apb_pslverr``
       expected
   * - 0x03
     - APB read check
     - arg[11:0] address, data[31:0] expected value, data[63:32] compare
       mask, arg[12] ``apb_pslverr`` expected
   * - 0x04
     - wait
     - arg[31:0] ``clk`` cycles
   * - 0x05
     - drain
     - wait until every expected beat of the commands issued so far has been
       received, with a timeout of arg[31:0] cycles (0 means 200000)
   * - 0x06
     - core reset
     - ``rst_n`` low for arg[15:0] ``clk`` cycles (at least 64 and 4 ``pclk``
       periods), arg[16] also holds ``presetn`` low. A nonzero arg[31:24]
       makes it a reset between edges: ``rst_n`` falls at arg[31:24] and
       rises at arg[39:32] 256ths of the ``clk`` period after a rising
       edge, and falls only once a beat waits at the prediction port with
       at least two commands queued behind it. arg[16] is ignored then, and
       arg[39:32] must not be zero
   * - 0x07
     - APB reset
     - ``presetn`` low for arg[15:0] ``pclk`` cycles (at least 64 ``clk``
       cycles)
   * - 0x08
     - poll
     - repeat APB reads of arg[11:0] until the value masked by data[63:32]
       equals data[31:0], with a timeout of 10000 ``pclk`` cycles
   * - 0x09, 0x0A
     - figure start, figure stop
     - bracket the throughput window of the workload run
   * - 0x0B
     - stall
     - ``pred_ready`` is held low for arg[31:0] ``clk`` cycles from the op,
       while the next ops go on. Then it is held high until arg[47:32]
       beats have arrived, which must come in consecutive cycles. A nonzero
       data[31:0] holds ``pred_ready`` high from the op until that many more
       samples have been taken at the port, and the stall starts after the
       beat that completes them
   * - 0x0C
     - limits
     - the last expected beat must arrive by ``clk`` cycle arg[31:0] of the
       run, and the accepted AXI bursts must total at most data[31:0] beats
       (0 means no limit). Checked at the end, and always the op before END
   * - 0x0D
     - cover
     - targets that the run must reach by its end: data[15:0] the peak of
       live footprints, data[63:32] the ``clk`` cycles with ``rd_hold``
       high (0 means no target). The testbench's coverage probes check
       them in ``make sim``, and sign-off's runs ignore them
   * - 0x0E
     - read stall
     - every AXI read beat is held back for arg[31:0] ``clk`` cycles from
       the op, while the next ops go on
   * - 0xFF
     - end
     -

After a core reset the testbench discards the expected beats of every
command issued before the reset that had not been fully received.

``mem.hex`` holds one AXI beat a line (76 digits). Bits 303:296 are flags
(bit 0 answers SLVERR, bit 1 DECERR), bits 295:256 the 32-byte aligned byte
address and bits 255:0 the data. A line with flags 0xFF ends the list.
Beats not listed read as zero with OKAY.

``expect.hex`` holds one prediction beat a line (24 digits). Bits 95:80 are
the command index, bits 79:69 zero, bit 68 ``pred_last``, bits 67:64
``pred_strb`` and bits 63:0 ``pred_data``. A line with command index 0xFFFF
ends the list.

We check ``STATUS`` with a poll for the model's value followed by one read,
because flags reach ``STATUS`` a few ``pclk`` cycles after they change in
the core. A poll that never matches fails the run on its timeout.

Reference frames
----------------

The shared memory holds eight frames of 320x192 luma samples with 4:2:0
chroma, one for each reference slot in the default configuration. Frames 0
to 3 hold 8-bit content and frames 4 to 7 10-bit content. The pictures are
synthetic, with smooth areas, flat rectangles, slow gradients, sharp edges
and noisy patches, so that the tiles cover the code widely (627 tiles with
``k`` = 0, 1860 raw tiles and the rest packed with ``k`` from 2 to 9). The
bits of a slot past its code are random, because the decoder must not use
them.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - ``REF_BASE[0..7]``
     - 0x0080000F80, 0x12345670A0, 0x3FFFFFF000, 0x7A5A5A4020,
       0x8000000060, 0xA5C3E12FE0, 0xDEADBEE3C0, 0xFFFFFE8040
   * - ``LUMA_PITCH``, ``CHROMA_PITCH``
     - 1984, 992 bytes
   * - ``CB_OFFSET``, ``CR_OFFSET``
     - 0x178E0, 0x1D620

The pitches do not divide 4 KB, so tile rows start at every 32-byte offset
of a page and many slots straddle a 4 KB boundary. The planes of slot 2 carry
from bit 31 into bit 38 of the address, and those of slot 7 wrap at 40 bits
to address 0. The
edges run adds a second layout of its own (pitches 4064 and 2016, bases
0x5555554FA0 and 0x00FFFFFFE0).

Runs
----

Cycles in the table are the lane cycles at the filter bound with 4 lanes,
from the model's own count of window rows and column groups. They are
estimates for sizing the runs, not measurements.

.. list-table::
   :header-rows: 1

   * - run
     - covers
     - commands
     - samples
     - cycles
   * - ``basic``
     - simple blocks of every side from 2 to 128 in luma and chroma, all 16
       filter pairs, integer, half and other motion vectors, compound, 8-bit
       and 10-bit video, odd frame sizes
     - 82
     - 61,132
     - 19,000
   * - ``workload``
     - sustained mix by samples, luma with both chroma planes: 70%
       translational (64x64, 32x32, 16x16, 8x8, a quarter compound), 15%
       warp and 15% OBMC (16x16 and 32x32), back to back, with the figure
       window
     - 273
     - 79,104
     - 31,500
   * - ``warp``
     - the extremes of alpha, beta, gamma and delta that the validity test
       allows, phases in all three segments of ``Warped_Filters`` including
       rows 0 and 192, sub-blocks at every frame edge, 8x8 to 128x64 blocks
     - 54
     - 44,864
     - 21,000
   * - ``obmc``
     - OBMC blocks from 8x8 to 128x128, one to four neighbors a side of
       different widths, neighbors on the own and on other references,
       unusual depths, chroma 4x4 and 4x16 blocks
     - 43
     - 55,568
     - 28,300
   * - ``edges``
     - windows at every edge and corner reaching 1, 4, half the block and
       the block plus 7 samples beyond the frame, windows wholly outside, for
       simple, warp and OBMC blocks; 128-sample blocks whose motion changes
       the super-tile count; a second memory layout
     - 88
     - 59,072
     - 22,100
   * - ``ring``
     - long streams that wrap the slot ring several times, a 64x64 OBMC
       part with eight neighbors on other references, compound order, idle
       gaps (the testbench holds ``pred_ready`` low for long stretches),
       OBMC blocks whose first beat waits through a stall with no beat
       behind it yet, and two more such blocks stalled once their first 2
       samples are taken
     - 126
     - 45,680
     - 18,100
   * - ``errors``
     - every command error, every malformed tile header, well-formed
       unusual tiles (``k`` = 1, 10 and 11, longer codes than needed, raw
       with a nonzero ``k``), SLVERR and DECERR on each beat of a slot and
       past a 4 KB boundary, ``ERR_CLEAR``, ``COMMIT`` with ``ERR_CLEAR``,
       frame start on a dropped command
     - 72 (22 dropped)
     - 3,584
     - 1,700
   * - ``config``
     - register read-back and masks, unlisted addresses, writes to
       ``STATUS``, commits in mid-frame, writes right after a commit,
       several commits before a frame start, changes of mode, bit depth,
       plane and references
     - 51
     - 7,616
     - 4,400
   * - ``resets``
     - core reset at each ``clk`` offset 0 to 24 after a commit, APB reset
       at each ``pclk`` offset 0 to 6 after a commit, each reset alone and
       both together in mid-traffic, at the minimum lengths, with a command
       beat or an APB access in the first cycle after release, core resets
       while a beat waits at the port and ``pred_ready`` stays low until
       after the release, ``ERR_CLEAR`` alone in flight at core resets of
       110 to 137 cycles, and six core resets in mid-traffic whose
       ``rst_n`` falls and rises between ``clk`` edges (each of 26, 77,
       115, 154, 200 and 243 256ths of the period once for a fall and once
       for a rise), each after 3 to 12 new commands, so that ``cmd_ready``
       is high at some of the falls. After the last op the testbench
       resets the core and the register file once each with every port
       offered a transfer (see the testbench note, Port gates in reset),
       and times a minimum reset of the core and one of the register file,
       each in functional mode, in test mode and in functional mode again
     - 252 (38 dropped)
     - 34,176
     - 13,400
   * - ``random``
     - random modes, sizes, planes, motion vectors, configurations, idle
       gaps and dropped commands
     - 153 (23 dropped)
     - 31,948
     - 16,100
   * - ``footprints``
     - two rounds of 40 compound 4x4 chroma blocks, Cb and Cr in turn,
       each sent while the AXI read beats are held back for 600 cycles and
       ``pred_ready`` is low for 4000, with a cover target of 16 live
       footprints
     - 80
     - 2,560
     - 1,800
   * - ``holds``
     - 16x16 blocks every 32 samples along the top and the bottom edge of
       all three planes, moved 2, 5 and 12 rows of the plane out of it in
       turn (and 3/8 of a luma sample across), with a cover target of 20
       ``rd_hold`` cycles
     - 120
     - 30,720
     - 11,000
   * - ``coefs``
     - every row of every coefficient table in every lane, for 4 and for 2
       lanes, in H and in V, over random 10-bit content (see the testbench
       note)
     - 150
     - 11,136
     - 5,300

The whole of ``tests/cases`` takes 6.7 MB, of which the shared frames take
2.7 MB.

Run limits
----------

The model knows neither which tiles the RTL fetches nor how long it takes,
so the limits op of each run carries the figures that the RTL gave, plus 5%
(``MEASURED_READ_BEATS`` and ``MEASURED_LAST_BEAT`` in
``model/gen_cases.py``). A change of the fetch scheme or of the pipeline
must update them.

.. list-table::
   :header-rows: 1

   * - run
     - AXI read beats
     - limit
   * - ``basic``
     - 6,681
     - 7,015
   * - ``workload``
     - 13,605
     - 14,285
   * - ``warp``
     - 4,020
     - 4,221
   * - ``obmc``
     - 8,427
     - 8,848
   * - ``edges``
     - 5,472
     - 5,745
   * - ``ring``
     - 7,206
     - 7,566
   * - ``errors``
     - 1,059
     - 1,111
   * - ``config``
     - 1,998
     - 2,097
   * - ``random``
     - 7,029
     - 7,380

The read beats of a run do not depend on the testbench's random timing. We
saw the same totals with three seeds, so the margin only needs to cover
small changes of the RTL. OBMC neighbors on the own reference that never
join the own footprint raise the totals by 10% (``workload``), 29%
(``obmc``), 16% (``config``) and 9% (``random``), which the limits catch.
The ``resets`` run has no limits, because a reset cuts fetches short at
points that depend on the random timing. The ``footprints`` and ``holds``
runs have no limits op either, and carry their cover op instead.

The cycle limit is set for the ``workload`` run only, whose timing does not
depend on a seed. Its last beat arrived at cycle 35,071, so the limit is
36,824. It guards the throughput figure against a large loss, not against
the 2% that the lost OBMC joins cost.

Self-checks
-----------

``model/test_model.py`` runs with ``python3`` alone and takes an optional
directory of cases. We saw each check fail once on a deliberately broken
copy of the model or of the generated files.

* Every row of both filter tables sums to 128, the subpel phases mirror each
  other, and the segments of ``Warped_Filters`` mirror and shift as they
  should. The masks rise to 64. ``Div_Lut`` matches entries printed in the
  specification.
* The tile code round-trips random, flat, ramp and raw tiles, uses the
  smallest ``k``, and decodes every malformed header as zeros.
* A flat reference gives a flat prediction in every mode, an integer motion
  vector copies the reference (times 16 for compound), and an OBMC block
  whose neighbors carry its own motion equals the simple block.
* The filter functions match a literal transcription of the loops of
  sections 7.11.3.4 and 7.11.3.5 near and beyond the frame edges.
* Every sample of a block is delivered once, with ``pred_last`` on the last
  beat only and zeros in the fields without a sample.
* The counter of the ``coefs`` case puts block column c in lane c modulo
  LANES, and its judgement of every wrong row agrees with filtering a few
  blocks again with that row, clipped samples included.
* Commands survive packing and parsing, and each command error is found.
* Register masks and ``apb_pslverr`` follow the register table.
* The generated files have the formats above, every op is one of the table
  and the limits op comes last, the errors, config and edges runs give the
  same beats again when their files are replayed through the model, and the
  committed cases are what the generator writes now.

Regenerating
------------

The generator uses fixed seeds, so the files come out the same on every run.
From the repository root::

    make cases          # python3 model/gen_cases.py --out tests/cases
    make model-check    # python3 model/test_model.py

``make cases`` takes about 10 seconds and ``make model-check`` about 19.
``python3 model/gen_cases.py --only warp obmc`` regenerates some runs only.

Mutation survivors
------------------

Six changes of the RTL survived the sign-off mutation check, which means no
run failed with them in, and a seventh came up in the next check after a
change of ``bmc_out``. We built each one by hand in a copy of ``rtl/``,
with the testbench's own build, and ran the runs against it. Four change
what the ports show, and the ``resets`` and ``ring`` runs and the run
limits now catch them. The other three make no difference at the ports.
The next check proved the ``left_index_q`` change equivalent.

.. list-table::
   :header-rows: 1

   * - change
     - effect at the ports
     - caught by
   * - ``pred_valid`` of ``bmc_out`` not cleared in reset
     - a beat that waits at the port when a core reset comes is offered
       again after it, when ``pred_ready`` stays low through the reset
     - the ``resets`` run (``beat of command 184 before the command was
       sent``)
   * - ``held_commit`` of ``bmc_apb`` read inverted (its hold path too, so
       it toggles every ``pclk`` cycle)
     - a transfer that the core takes after a core reset makes a pending set
       from ``ERR_CLEAR`` alone in every other ``pclk`` period
     - the ``resets`` run (``STATUS`` reads ``00040002``, expected
       ``00040000``)
   * - ``take_if_held`` of ``bmc_out`` ignores an empty s16 register
     - a beat that arrives while the beat at the port waits, with none
       between them, is not moved up. A gap of one cycle follows the
       waiting beat when ``pred_ready`` rises
     - the ``ring`` run (``gap in the beats after a stall``), with the RTL
       latency assertion taken out as the sign-off simulation leaves it out.
       With the assertion in, the ``ring``, ``random`` and ``resets`` runs
       stop on it
   * - ``join_ok`` of ``bmc_footprint`` held low
     - OBMC neighbors on the own reference get footprints of their own. The
       samples are right, with 9% to 29% more AXI reads and up to 14% more
       cycles
     - read-beat limits of ``workload``, ``obmc``, ``config`` and ``random``
   * - reset value of ``valid_s14`` in ``bmc_obmc`` set to 1
     - none. The hold entries are clocked in reset anyway, every unit writes
       its own prediction before it reads one, and ``core_idle`` is not used
       until a command has been taken
     -
   * - ``left_index_q`` of ``bmc_window_seq`` loaded in every cycle
     - none. It is used only in ``E_CALC`` of a left pass, which always
       follows ``E_SEGMENT`` directly, so it holds the same value there
     -
   * - bit 2 of ``bank_rows[0]`` in ``bmc_tile_dec`` inverted in every cycle
     - none in data. A tile row counts as filled while its closing write to
       row bank 0 still waits behind reads, at most three cycles before the
       8-cycle rule forces that write in. The sequencer can issue a read of
       the row two cycles after the count at the earliest, which is the
       forced cycle, where no read issues. Reads could only come sooner, and
       every run gives the same cycle count as without the change
     -

The ``ERR_CLEAR`` case sweeps the reset length over two ``pclk`` periods,
because whether the late transfer lands in a bad ``pclk`` period depends on
the phase of the two clocks. In our runs the fourth or fifth length was the
first to fail, with every seed we tried.

Release 1.1
-----------

Release 1.1 adds the check of ``axi_rlast`` as a patch (``eco/rlast/``),
and the bench, coverage, mutants and equivalence of its configuration judge
the patched RTL. The model and the cases are unchanged, because the check
changes no sample, only the ``AXI`` flag. The ``rlast`` run plays the
``basic`` case with last-flag faults and reads ``STATUS`` around each one
(see the testbench note). It fails on the 1.0 RTL at its first fault
(``make rlast-sim-test``). In the configuration it plays the ``basic`` case
again after its own, because sign-off limits a bench to twelve runs (see
Runs of two cases in the testbench note), and ``make rlast-sim`` runs
``basic`` alone as well.

The sign-off of release 1.1 (run r08) caught 86.7% of its mutants (limit
85%) and 95% of the control mutants (limit 70%), with 100% of lines and
branches covered. Its configuration has another name, so sign-off drew
another set of mutants than for 1.0. Five survived, and none is in the
patch. A mutation check of the 1.0 configuration at commit 6903dac left the
same five, with the same figures.

We built each of them by hand in a copy of the patched RTL (``make
rlast-src``, then a copy of ``build/flow/rlast/src/rtl``) and ran the
testbench against it with the build of ``make sim``, pointing ``SIM_RTL`` at
the copy and ``SIM_BENCH`` at the patched bench. The effects below are those
that the runs showed.

.. list-table::
   :header-rows: 1

   * - change
     - effect at the ports
     - answer
   * - ``core_rst_early`` left out of the gate of ``cmd_ready``
     - ``cmd_ready`` falls on ``clk`` edge 4 after ``rst_n`` falls instead of
       edge 3, so a command beat can still pass on edge 4. The ``resets``
       run passed and printed ``cmd_ready fell on clk edge 4`` for four of
       its six resets between edges
     - the interface note gives the exact edges, and the bench judges
       ``cmd_ready`` and ``pred_valid`` from edge 3. The ``resets`` run stops
       at its first core reset with ``cmd_ready is not low in core reset, clk
       edge 3 after rst_n fell``, and so does its port gate check alone
   * - ``test_mode`` held low at the test input of the core reset mux
     - with ``test_mode`` high the mux selects neither input, so the core is
       not reset at all. ``cmd_ready`` stayed high through the test-mode
       reset, and the run counted 0 cycles from the release to ``cmd_ready``
       against 5 in functional mode, which passed the check of at least two
       cycles saved
     - ``cmd_ready`` and ``pred_valid`` must be low while ``rst_n`` is low in
       test mode and until the first edge after it rises. The ``resets`` run
       stops with ``cmd_ready is high with test_mode high, rst_n 0, clk edge
       1 after its change``
   * - the same change in the register file's reset mux (not drawn)
     - the register file is not reset in test mode, and ``apb_pready`` is
       high from the release. The run counted 0 ``pclk`` cycles against 4
       and passed
     - ``apb_pready`` must be low until the first ``pclk`` edge after
       ``presetn`` rises in test mode, and ``FRAME_SIZE`` is written before
       each timed reset and must read zero after it. The ``resets`` run stops
       with ``apb_pready is high after pclk edge 0 from the rise of presetn,
       test_mode 1``
   * - bit 2 of ``bank_rows`` in ``bmc_tile_dec`` inverted in reset
     - none. The counter of row bank 0 then reads 4 more than its closing
       writes, modulo 8, for the whole run, which is what the
       ``bank_rows[0]`` change in the table above gives, and the reasoning
       there holds. Every run of ``make rlast-sim`` passed against the copy,
       each with the same ``FIGURE cycles``, AXI bursts and probe counts as
       on the unchanged RTL
     - none needed
   * - reset value of ``valid_s14`` in ``bmc_obmc`` set to 1
     - none (see the table above). Every run of ``make rlast-sim`` passed
       against the copy, each with the same cycles, AXI bursts and probe
       counts as on the unchanged RTL
     - none needed
   * - bit 0 of the case value 147 of ``warp_code`` inverted in the V
       coefficients of tap 1 of lane 2
     - none. With the low bits of the phase fixed by the one-hot select, the
       item compares the high bits with 9, and the change makes it 8. Phase
       147 then takes the default, zero, and phase 131 still meets its own
       item first. Of the code only the digits of tap 1 are registered in
       that group, and tap 1 of ``Warped_Filters`` rows 131 and 147 is 0, so
       those digits do not change. Our earlier reading, row 146 in place of
       147, was wrong. We built the change in tap 1 of every lane, and every
       run of ``make rlast-sim`` passed, ``coefs`` included, with the same
       cycles, AXI bursts and probe counts as on the unchanged RTL. The same
       change in tap 2, whose coefficient is 4, fails ``coefs`` with
       ``command 66 beat 5 of 16: pred_data 0209011c03300275, expected
       020d012c033f0280``
     - none possible. Sign-off's proof gave up after its minute

The copies run against every run were made as follows, from the repository
root, with ``M`` the copy's folder::

    make sim SIM_DIR=M/tb SIM_RTL="M/rtl/bmc_pkg.sv ... M/rtl/bittern_mc.sv" \
      SIM_BENCH=build/flow/rlast/src/tb/bittern_mc_tb.sv \
      SIM_PROBES=build/flow/rlast/src/tb/bittern_mc_probes.sv \
      SIM_TESTS="basic workload warp obmc edges ring errors resets random footprints holds coefs rlast" \
      SIM_ARGS_rlast=+then=basic

The mutant of ``cmd_ready`` has its like in every gate of the table of the
interface note, so we built those too. Each of them that the ports can show
is caught by the whole ``resets`` run, and by its port gate check on its
own, run on a copy of the case cut after its first two commands:

.. list-table::
   :header-rows: 1

   * - change
     - first failure of the ``resets`` run
   * - ``core_rst_early`` left out of the gate of ``pred_valid``
     - ``pred_valid is not low in core reset, clk edge 3 after rst_n fell``
   * - ``rst_n`` left out of the gate of ``axi_arvalid``
     - ``axi_arvalid is not low in core reset``
   * - ``rst_n`` left out of the gate of ``axi_rready``
     - ``axi_rready is not low in core reset``
   * - ``presetn`` left out of the gate of ``apb_pready``
     - ``apb_pready is not low in register file reset``
   * - the leaf left out of the gate of ``apb_pready``
     - ``apb_pready is high after pclk edge 0 from the rise of presetn,
       test_mode 0``
   * - the leaf left out of the gate of ``axi_arvalid``
     - none, and none can be: the master's own ``axi_arvalid`` register is
       cleared by the same leaf and stays low until the leaf falls

Mutation figures
~~~~~~~~~~~~~~~~

We ran sign-off's mutation check on both configurations at commit 6903dac
and again with the changes above, each with its own output folder
(``signoff run CONFIG --only mutants --out build/so_mut_X``). The draw did
not move.

.. list-table::
   :header-rows: 1

   * - configuration
     - mutants caught (limit 85%)
     - control mutants caught (limit 70%)
     - survivors
   * - 1.0, commit 6903dac
     - 86.7% (26 of 30)
     - 95% (19 of 20)
     - 5
   * - 1.0, now
     - 93.3% (28 of 30)
     - 95% (19 of 20)
     - 3
   * - 1.1, commit 6903dac
     - 86.7% (26 of 30)
     - 95% (19 of 20)
     - 5
   * - 1.1, now
     - 93.3% (28 of 30)
     - 95% (19 of 20)
     - 3

The three that survive in both are the ``valid_s14``, ``bank_rows`` and
``warp_code`` changes of the table above, none of which any port can show.
No new survivor came up.

BITTERN-MC-2L
-------------

The derivative's configuration draws its own mutants from its patched RTL.
Its sign-off in run r11 caught 96.7% of them (29 of 30) and 90% of the
control mutants (18 of 20), with 100% of lines and branches covered. The
survivors were the reset value of ``valid_s14`` in ``bmc_obmc`` and, among
the control mutants, bit 2 of ``bank_rows`` in reset, both without a port
effect as above, and ``valid_s16`` stuck at 1 in ``take_if_held`` of
``bmc_out``. With the ``ring`` stalls below, the sign-off of run r12 caught
96.7% and 95% (19 of 20), and only the first two survive.

We built the ``valid_s16`` mutant by hand at 2 lanes, in a copy of the
patched RTL with the latency assertion taken out, as the mutation check
leaves it out. While a beat waits at the port, the s16 register behind it
is not refilled from the buffer, so when ``pred_ready`` rises a gap of one
cycle follows the waiting beat although beats are queued. The ``ring`` run
passed with it, because all its stalls began before the first beat of a
block, whose two halves arrive back to back and fill s16 in time. The
``ring`` case now also stalls two more such OBMC blocks once their first 2
samples are taken, and the ``ring`` run fails with ``gap in the beats after
a stall, 14 of them still to come`` at 2 lanes. It fails at 4 lanes too.
The mutation check of run r12 caught it in the derivative's draw.

Known gaps
----------

* The model does not say which tiles a footprint fetches, so it cannot
  predict an error flag from a damaged tile that no filter reads.
* The throughput figure, the fetch volume and the 17-cycle latency are not
  predicted here. The run limits are measured figures.

Release 1.2
-----------

The testbench of release 1.1 is locked for release 1.2, and release 1.2's
design file runs exactly its twelve runs on the patched RTL. The gates
change no cycle at the ports, so every run takes release 1.1's cycle count
(the workload 35,571), and every sample keeps its 17 edges under the RTL
latency assertion.

The gates that take the place of an enable multiplexer are proved equal to
release 1.1 register by register (the specification's section on release
1.2). The groups behind a valid gate hold other values than release 1.1 in
cycles without a valid, and each has an assertion in the patched RTL that
the stage that reads it, when it holds a valid sample, was loaded with its
gate open. ``make VARIANT=power power-assert-test`` applies each fault of
``variants/power/faults`` to a copy of the patched RTL, runs one run, and
wants that run to stop on the assertion of the module the fault changes.

.. list-table::
   :header-rows: 1

   * - fault
     - group, and the wrong enable
     - run
     - message
   * - ``lane_s09``
     - lane s09, on ``fire_s09`` instead of ``fire_s08``
     - basic
     - ``V result at s09 without its gate open at the load``
   * - ``lane_s10``
     - lane s10, on ``fire_s08``
     - basic
     - ``V result at s10 without its gate open at the load``
   * - ``lane_s11``
     - lane s11, on ``fire_s11``
     - basic
     - ``V result at s11 without its gate open at the load``
   * - ``lane_s12``
     - lane s12, on ``fire_s10``
     - basic
     - ``V result at s12 without its gate open at the load``
   * - ``obmc_s11``
     - OBMC s11 of lane 0, on ``valid_s11``
     - basic
     - ``V result at s11 with gates 00001 closed at the load``
   * - ``obmc_s12``
     - OBMC s12 beat fields, on ``valid_s12``
     - basic
     - ``V result at s12 with gates 10000 closed at the load``
   * - ``obmc_s13``
     - OBMC s13, on ``valid_s11``
     - basic
     - ``V result at s13 with gates 11111 closed at the load``
   * - ``obmc_s14``
     - OBMC s14, open only for V results that leave as samples
     - obmc
     - ``V result at s14 with gates 11111 closed at the load``
   * - ``tile_word``
     - tile buffer read words, on the next column bank's read
     - basic
     - ``read data of column banks 0010 loaded with the gate closed``
   * - ``tile_carry``
     - decompressor carry, on the next row bank's flag
     - basic
     - ``row 0 assembled from a carry written with its gate closed``

The ``obmc_s14`` fault is the mistake of finding P1, a gate that opens only
for samples that leave. The basic run has no OBMC position that a pass only
updates, so the ``obmc`` run stands for it. Each run stops at the assertion,
so these runs do not show whether the bench's own data checks would also
catch the faults. A first version of the carry's fault wired the gate's pin
past the signal that the assertion samples; the assertion stayed silent and
the bench failed on data, so the gate's enable pin now takes that signal.

In run r15 the mutation check could not model release 1.2, because its
front end read the gated V history and OBMC arrays as memories, and it
caught 25 of 30. With the arrays packed, the check of run r16 catches 27 of
30 mutants (one of them by a hang) and 19 of 20 in control logic, and it
proves three more equivalent and draws others in their place. Two of the
five survivors of run r15 are among the proved ones: bit 1 of the V warp
code in lane 2 and ``beat_count[1]`` stuck at 0 in ``S_BEATS``, so the
reading of the latter that could have reached a port is closed. We built
the four survivors by hand in a copy of the patched RTL and ran the
thirteen runs on each, with the RTL assertions off as the mutation check
has them (Verilator 5 keeps assertions on unless ``--no-assert`` is given).
The first three are the survivors of run r15 with the same results.

.. list-table::
   :header-rows: 1

   * - survivor
     - runs
     - effect at the ports
   * - ``bmc_obmc.sv`` 232, reset value of ``valid_s14`` inverted
     - all pass without assertions; with them the gate assertion of s14
       stops every run
     - none, as in release 1.1
   * - ``bmc_tile_buf.sv`` 126, reset value of ``ce_s00`` set
     - all pass, with one bank or all sixteen
     - none. The SRAM reads in reset, and every real read reloads the word
       before it is used
   * - ``bmc_coef_pkg.sv`` 281, warp row index 147 made 146
     - all pass
     - none for tap 1, whose coefficient in row 147 is 0; row 146 still
       matches its own item first
   * - ``bmc_tile_dec.sv`` 574 (control), reset value of
       ``bank_rows[0]`` made 4
     - all pass
     - none seen. Row bank 0 then holds back the count of complete rows
       only when it has closed four rows more than are complete, in place of
       none, so a row whose bank 0 write still waits behind reads of that
       bank is counted complete early. A probe in the hand-built copy saw
       that happen in twelve of the thirteen runs (3 to 60 cycles a run, none
       in ``coefs``), and every run still passed its check of each sample.
       Whether any order of fills and reads lets a read of bank 0 meet the
       word before that write is not known, and the locked bench has no case
       aimed at it (open)
