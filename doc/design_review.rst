BITTERN-MC design review
========================

The plan was reviewed against the specification's targets by working
concrete cases through it: area and pins against the floorplan, timing
budgets, clocks and resets, and the design's own hazards. Each finding below
was fixed in the plan before the RTL was written, and each names the test or
run that covers it. Findings D1 to D5 come from a second reading of the plan.
D5 was fixed after RTL freeze, and E1 in release 1.1, as a functional ECO.
Findings V1 to V4 come from the review of the two-lane derivative's plan,
and P1 to P8 from the review of release 1.2's gating plan, in two readings:
ordinary operation and the power budget, then limits, errors and mode
changes.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A 16-wide strip that read each window row once and held it for four
       lane cycles delivered columns 4 to 15 at 18 to 20 cycles, and 2 lanes
       up to 24.
     - high
     - Every lane cycle issues its own read of one column group. Latency is
       defined with ``pred_ready`` high, and each stall cycle delays later
       samples by one.
     - RTL latency assertion in every bench run; ``test=workload`` holds
       ``pred_ready`` high over all motion modes.
   * - R2
     - One word write per cycle and a footprint per OBMC neighbor gave a
       fill bound of 1.9 to 2.1 samples per cycle.
     - high
     - A tile row is written as two words in one cycle; OBMC neighbor
       windows on the own reference join its footprint when that adds at
       most half; the fill runs a footprint ahead.
     - ``FIGURE samples_per_kcycle`` of ``test=workload`` (goal 2200) and the
       throughput derivation in the plan.
   * - R3
     - "Nearest 85,000 cells" picked 3 lanes, which reach only 1.55 samples
       per cycle.
     - high
     - The sizing rule picks, among the values that reach the target, the
       one nearest 85,000 cells, which is 4.
     - Trial synthesis record in runs/ (4 and 2 lanes) and the workload run.
   * - R4
     - A 64-phase warp ROM cannot serve AV1's 193-row warp filter table;
       zero shear with ``sx4`` near 65536 already needs row 128.
     - high
     - 193 x 8 warp ROM and an 8-bit phase index through every per-lane
       copy.
     - ``test=warp``: phases in all three table segments and shear extremes,
       bit-exact against the model.
   * - R5
     - In a 16x16 OBMC unit the left pass covered columns 0 to 7 only, so
       columns 8 to 15 had no read to deliver them; a FIFO hold gave the
       wrong order with two above neighbors.
     - high
     - Hold addressed by position for one 16x16 unit; each sample leaves on
       its last pass; credits per read; output order own-only, above-last,
       left-last, each in raster order.
     - ``test=obmc``: 8x8 to 128x128 with one to four neighbors a side, luma
       and chroma, under the latency assertion.
   * - R6
     - A window wholly outside the frame (x = 0, MV.x = -40) fetched no tile,
       so the sequencer waited forever or read don't-care data.
     - high
     - Every window is clamped to the plane before its tiles are chosen.
     - ``test=edges`` at every edge and corner, for simple, warped and OBMC
       blocks.
   * - R7
     - Copying the configuration only when idle never applied with frames
       back to back, and could split a 40-bit base.
     - high
     - Double-buffered registers behind a commit; the committed set becomes
       active at the next frame-start command.
     - ``test=config``: commits at random points in mid-frame, several
       commits before one frame start.
   * - R8
     - After ``rst_n`` the ports stayed live for about seven cycles, and
       registers behind a closed clock gate never reset.
     - high
     - Port valid and ready gated by the raw reset too; clock gates forced on
       in reset.
     - ``test=resets`` (each reset alone and together, minimum length,
       random start state, every cycle of a configuration transfer) and the
       four-state reset simulation.
   * - R9
     - Rows in the 10 um SRAM pin channels are shorter than the tap step, so
       the registers there would fail the tap rule.
     - medium
     - The floorplan script puts a tap in every channel row.
     - CI floorplan check and ``signoff run --early`` on the placed layout.
   * - R10
     - With the whole compression tree in one stage, the H stages had 430,
       40 and 330 ps of slack, a spread far above 80 ps.
     - medium
     - Stages split by logic depth: partial products and first counter
       levels, remaining levels, then carry-propagate add and rounding.
     - Per-stage slack script on the routed database at the slow corner.
   * - D1
     - A 64x128 OBMC block with neighbors on other references needed 281
       slots while only its first quadrant split was by slot count; the
       third left neighbor waited for slots that only the block could free.
     - high
     - Every block with a 128-sample side runs as 64x64 parts; all
       footprints of a part fit in 256 slots together (201 at worst).
     - ``test=obmc`` and ``test=ring`` with 64x128 and 128x128 OBMC blocks.
   * - D2
     - A 128x128 block split into quadrants only when its window needed more
       than 128 slots, so moving the MV by one sample changed the output order.
     - high
     - The split depends on the block size only, and the order is specified
       at the prediction port.
     - ``test=edges``: 128-sample blocks whose MV changes the slot count.
   * - D3
     - A 4x16 chroma OBMC block delivers two samples a row in some passes,
       and the port had no rule for partial beats.
     - medium
     - A beat never joins rows, each sample stays in the field of its column
       modulo 4, and ``pred_strb`` marks the fields that hold samples.
     - ``test=obmc`` chroma 4x4 and 4x16 blocks; 2-wide blocks in ``test=basic``.
   * - D4
     - Compound order could be read as per strip or per block, which changes
       the store that reconstruction needs.
     - medium
     - Both references of each strip are delivered before the next strip.
     - ``test=basic`` and ``test=ring`` compound blocks, compared in order.
   * - D5
     - ``cmd_ready`` and ``pred_valid`` were gated by the raw ``rst_n``. A
       core reset alone dropped them between ``clk`` edges while mode decode
       and reconstruction kept running, so a receiver's flops could disagree
       about a transfer.
     - high
     - Both are gated by the synchronized core reset at the root of its
       tree together with their unit's leaf, so they fall on the edge before
       the logic behind them enters reset and rise with the leaves. AXI and
       APB keep the raw gate, since their peers share the reset pin.
     - ``test=resets``: ``rst_n`` falls and rises between ``clk`` edges in
       mid-traffic, and both signals are watched between edges.
   * - E1
     - The master counted the beats of each burst and never read
       ``axi_rlast``. A burst that the interconnect ended one beat early or
       late was taken silently, every later beat landed in the wrong
       beat-buffer entry, and the frame decoded to wrong samples with the
       ``AXI`` flag of ``STATUS`` clear.
     - high
     - From release 1.1 the master keeps the length of every outstanding
       burst, compares ``axi_rlast`` on every beat with its own count, and
       sets the ``AXI`` flag on a mismatch. The beat is still placed by the
       count. Built as a functional ECO on the 1.0 layout.
     - ``test=rlast`` (release 1.1 bench): last flags one beat early and
       missing in bursts of 1, 2 and 3 beats, clean bursts after each,
       ``STATUS`` read before and after every fault, and a core reset in
       mid-burst. It fails on the 1.0 RTL.
   * - V1
     - A 16x16 block at 2 lanes sends row 0 as 8 beats, the second with
       columns 2 and 3 in fields 2 and 3. A receiver that reads every beat
       as four samples puts them at columns 6 and 7 and expects
       ``pred_last`` on beat 64 instead of 128. Packing two lane cycles into
       one beat would make the first pair wait until edge 18.
     - medium
     - The beat keeps the 4-lane field rule with ``pred_strb``, at most two
       samples a cycle, and 17 edges on every sample. Reconstruction places
       samples by field and strobe and counts samples, as it must for the
       4-lane block's partial beats. Packing was not taken.
     - Every bench run of the derivative's configuration checks the field,
       strobe, data and ``pred_last`` of every beat against the 4-lane rule
       under the RTL latency assertion; the integration notes' prediction
       section.
   * - V2
     - A throughput goal of 1100 samples per kcycle lies below 8K30, which
       needs 1,106 at 1.35 GHz. Counting compound second passes out would
       need 1,212, above the 2-lane filter bound of 1,180.
     - high
     - The goal is 1,106 samples per kcycle, in the units of the 4-lane
       goal (compound passes counted), derived in the plan.
     - ``FIGURE samples_per_kcycle`` of ``test=workload`` at 2 lanes against
       the derivative's locked goal.
   * - V3
     - With credits counted in samples, a 16x16 block with ``pred_ready``
       low could issue 64 lane cycles of two samples into 32 buffer entries.
     - none (not a fault of the design)
     - The credits count beats, one for each read that completes a beat, so
       the buffer fills at 2 lanes as it does at 4. The plan says so.
     - ``test=holds`` at 2 lanes (long stretches of ``pred_ready`` low)
       under the latency assertion.
   * - V4
     - The derivative's beat steering would have been written into the
       frozen RTL behind the lane count, and the outline was fixed from the
       1.1 RTL at 2 lanes before that steering existed.
     - medium
     - The derivative's RTL is the frozen RTL with the 1.1 patch and a
       2-lane patch, applied to a copy, and the released files stay locked.
       The outline stays as fixed, and the derivative's netlist must start
       at 66% within half a percent on it.
     - ``signoff lock`` on the released RTL; the 1.0 and 1.1 stage digests
       in CI (``make rlast-digests``); ``make VARIANT=2l check-outline`` in
       CI and in ``make signoff``.
   * - P1
     - Stages 9 to 14 gated only for samples that leave: a 16x16 OBMC luma
       unit with both neighbors gives 512 V results for 256 samples, and
       position (0,0) takes its above blend as the running blend for the
       left pass. A gate closed for the above result leaves a stale entry,
       and the sample fails the bit-exact check. The idle share was also
       counted from samples (40%) instead of V results (33%).
     - high
     - Stages 9 to 14 are gated by a V result of any pass, the running blend
       is written on every pass that covers its position, and the lever is
       sized at 67% busy. The V window is not a lever.
     - The ``obmc``, ``workload`` and ``random`` runs of the locked bench on
       release 1.2's RTL, bit-exact against the model, under the valid-gate
       assertions; the power report's row for the V half in run r14.
   * - P2
     - The plan's per-flop cost (0.85 uW) disagreed with the units' own
       averages, and the tile buffer lever (1.4 mW) exceeded what the group
       spends.
     - medium
     - The levers are sized group by group from the power report of release
       1.1, split by each flop's own internal power.
     - ``flow/power_groups.py`` on release 1.1 (run r13) and on release 1.2
       (run r14), with its fault test (``make power-groups-test``).
   * - P3
     - On the first figures the levers gave 2.8 to 3.7 mW against the 5.2
       mW needed, and the clock tree had no figure.
     - high
     - The goal stays 46.0 mW. The corrected levers give about 5.4 mW, and
       the other held registers are the reserve.
     - ``cell_power_mw`` in the locked limits, measured by sign-off on the
       release 1.2 layout, with the before-and-after table by register
       group in run r14.
   * - P4
     - Spare cells (600 cells and 60 scan flops that drive nothing) conflict
       with the rule that every cell serves the function, leave full scan,
       and add tied flop inputs as endpoints.
     - medium
     - Spare cells are not part of release 1.2.
     - No test; the plan has none.
   * - P5
     - A valid bit behind its own gate holds 1 through a bubble, so the next
       stage reloads the same V result every cycle and the port offers
       duplicates.
     - high
     - Valid bits and every register that drives a gate's enable stay on
       the ungated clock with their reset. Only data and field registers
       are gated.
     - Every run of the locked bench on release 1.2's RTL (a duplicate
       fails the sample count and the latency assertion), the ``ring`` and
       ``holds`` runs with bubbles and stalls between blocks, and the
       netlist bench runs of sign-off.
   * - P6
     - The power window was bounded on one side only: a release that adds
       bubbles could run 5.9% longer, still meet the throughput goal, and
       show 0.7 mW less combinational power with no energy saved.
     - medium
     - The workload's cycle count is fixed at 35,571, the figure of release
       1.1, and the window covers the whole run.
     - The goals ``bench_cycles`` and ``workload_ns`` in the locked limits.
   * - P7
     - A registered enable on the output read pointer or the credit counter
       moves them one cycle late, so the port offers a beat twice.
     - medium
     - Registers that a port handshake moves in the same cycle keep their
       release 1.1 clocking.
     - The ``holds`` run (long and short stretches of ``pred_ready`` low)
       and the reset checks of the ``resets`` run on release 1.2's RTL.
   * - P8
     - The 2-lane layout has 255 clock gates and release 1.1 175, though
       two more lanes remove no register, which could have inflated the
       count of ungated flops.
     - none (not a fault of the figures)
     - The split comes from each flop's own clock activity in the report.
       The difference is the OBMC hold and the sequencer's walk state, whose
       entry counts follow the lane count, as the plan explains.
     - ``flow/power_groups.py`` on release 1.1 by register group, and the
       gate count by instance name in run r13.
