BITTERN-MC testbench
====================

``tb/bittern_mc_tb.sv`` checks ``bittern_mc`` at its ports against the test
cases of the reference model. We wrote it from the interface note alone. It
instantiates the design once as ``dut``, holds ``scan_en`` and ``scan_in``
low, and holds ``test_mode`` low outside a short phase of the ``resets`` run.
The bench reaches only the ports, so sign-off can build it against the RTL,
the flat netlists and the mutants alike. A few signals inside the design are
read for coverage by a separate probe module (see Coverage probes). Each run
reads one case from ``tests/cases/<run>/`` (formats in the verification
note), plays its stimulus, models the AXI memory, takes the prediction beats
and compares every beat with the expected one.

Structure
---------

.. list-table::
   :header-rows: 1

   * - part
     - clock
     - what it does
   * - clock generators
     - both
     - ``clk`` with the period of ``+period_ns`` rounded to 1 ps, ``pclk``
       at 10 ns starting 3.217 ns in, so that the two drift against each
       other
   * - stimulus thread
     - both
     - executes the ops of ``stim.hex`` in order: command beats, APB
       accesses, waits, drains, resets, polls and the figure window
   * - AXI read slave
     - ``clk``
     - accepts bursts, returns their beats in order from the memory image
       with the response of each beat's flags (unlisted beats are zero and
       OKAY), holds a beat while ``axi_rready`` is low, and counts the beats
       of the accepted bursts
   * - prediction sink
     - ``clk``
     - drives ``pred_ready`` (low while a stall op lasts) and compares each
       accepted beat with the next expected one
   * - reset monitors
     - both
     - check the outputs that must be low in reset, and every change of
       ``cmd_ready`` and ``pred_valid`` as it happens
   * - coverage probes (``tb/bittern_mc_probes.sv``, our own runs only)
     - ``clk``
     - count footprints, read holds, fill waits and read runs inside the
       design, and check the targets of the cover op at the end
   * - watchdog
     - ``clk``
     - ends a run after 1,000,000 cycles (at 4 lanes, see Lane count)

The bench drives every input at the falling edge of its clock and samples
every output at a sample point 50 ps (``pclk``: 100 ps) before the rising
edge. We moved to this scheme because Verilator resumed bench threads at a
rising edge after the design's nonblocking updates, so a thread read
``cmd_ready`` one cycle late and a command beat was lost. No thread of the
bench now samples or drives in the time step of a rising edge. The watchers
of ``cmd_ready`` and ``pred_valid`` run there, but they only compare the
time of a change with that of the edge. The sample point assumes
a design without delays (RTL, or a netlist simulated without SDF).

Both resets are low from time zero and are released after 64 ``clk``
cycles and five ``pclk`` rising edges, so the low time covers four whole
``pclk`` periods. Reset ops assert their reset at a falling edge and stretch
it to the same minimums. When both resets are low, the one whose port the
next op uses rises last, at a falling edge of its own clock, so a command
beat or an APB setup phase is presented in the first cycle after release.
A command beat is accepted once ``cmd_ready`` is high at a sample point.
An APB access has a setup and an access phase, and back-to-back accesses
keep ``apb_psel`` high.

A core reset op can also give two fractions of the ``clk`` period, in 256ths
after a rising edge. The bench then waits until ``pred_valid`` is high with
at least two commands queued behind the beat at the port, drops ``rst_n``
at the first fraction, holds it for the same minimums and raises it at the
second fraction. The fractions in the cases keep clear of the edges, the
falling edges and the sample points.

While ``cmd_valid`` is low the bench puts random data on ``cmd_data`` and
``cmd_last``, and while ``axi_rvalid`` is low random data on ``axi_rdata``,
which the design must ignore. The workload run drives zeros there instead,
to keep the power activity realistic.

Backpressure and AXI timing
---------------------------

Every run except workload changes its profiles at random intervals, seeded
by ``+seed``. A stall op holds ``pred_ready`` low for its cycles in any run,
whatever the profile, and can then hold it high for a given number of
beats. The ``resets`` run uses it to keep a beat waiting at the port through
a core reset, and the ``ring`` run to see the beats that piled up during a
stall leave back to back.

A stall op can also give a number of samples. ``pred_ready`` is then held
high from the op until the port has taken that many more samples, and the
stall starts at the falling edge after the beat that completes them, so it
always begins between two beats at the port. Samples are counted rather than
port beats, so that a case means the same at 2 and at 4 lanes.

.. list-table::
   :header-rows: 1

   * - item
     - random runs
     - workload
   * - ``pred_ready``
     - for 100 to 2000 cycles at a time, high with a probability of 100%,
       90%, 50% or 15%, or held low for 20 to 300 cycles (1000 to 6000 in
       the ring run) and then 70%
     - always high
   * - ``axi_arready``
     - for 300 to 3000 cycles at a time, high with a probability of 100%,
       70% or 25%
     - always high
   * - read latency (address accepted to first data beat)
     - 2 to 12, 10 to 80 or 60 to 250 cycles
     - 16 cycles
   * - gaps between read beats
     - none, 10% or 50% of the cycles
     - none

The slave accepts any number of bursts, so several are outstanding whenever
the design issues them back to back. A read stall op holds back every read
beat for the given number of cycles, whatever the profile, while the ops go
on. ``axi_arready`` and ``axi_rvalid`` are
gated by ``rst_n``. At the first sample point in a core reset the slave
drops every outstanding burst, as an AXI slave on the same reset would.

Checks
------

Any failed check prints ``BENCH FAIL at cycle N:`` with the reason and
raises ``$error``. Verilator stops at the first ``$error``. Other simulators
go on and stop after ten errors, and the run ends with ``BENCH FAIL``
instead of ``BENCH PASS``.

Prediction port:

* Each accepted beat is compared with the next expected beat: ``pred_strb``
  exactly, ``pred_data`` in the fields that ``pred_strb`` marks, and zero in
  the fields that it does not mark. With fewer than 4 lanes the expected
  beat is the next part of a beat of the case (see Lane count).
* ``pred_last`` must come exactly on the last beat of each command. The
  message gives the beat count against the expected count.
* ``pred_valid`` must stay high, with ``pred_data``, ``pred_strb`` and
  ``pred_last`` unchanged, until the beat is taken.
* When a stall op gives a number of beats, ``pred_valid`` must be high in
  that many consecutive cycles after the stall, while ``pred_ready`` is
  held high. The beats were launched long before, so by the latency rule of
  the interface note each one loads at the edge that takes the one ahead of
  it.
* A stall op that waits for samples must have started by the end of the
  case.
* ``pred_valid`` must not rise when no beat is outstanding, nor for a
  command whose last beat has not been accepted yet. After the last
  expected beat the bench waits 500 cycles for anything further.
* A beat taken on one of the first three ``clk`` edges after ``rst_n``
  falls has been transferred and is compared as usual. A waiting beat must
  stay at the port through the second edge.
* After a core reset, the expected beats of every command that had a beat
  accepted before the reset and was not fully received are discarded.
  The beats of later commands must follow.

AXI read master:

* A burst must be 32-byte aligned, must not cross a 4 KB boundary and must
  have a known address and length. Since ``axi_arlen`` has eight bits, a
  burst can never exceed 256 beats.
* Once ``axi_arvalid`` is high it must stay high, with ``axi_araddr`` and
  ``axi_arlen`` stable, until the burst is accepted.

Resets and unknown values:

The edges are those of the table in the Resets section of the interface
note. The clock generators count the rising edges since the last change of
``rst_n`` and of ``presetn``.

* ``axi_arvalid`` and ``axi_rready`` must be low at every ``clk`` sample
  point while ``rst_n`` is low and until the fourth edge after it rises, and
  ``apb_pready`` at every ``pclk`` sample point while ``presetn`` is low and
  until the fourth ``pclk`` edge after it rises. The first four ``clk``
  cycles and two ``pclk`` cycles of the run are not judged, so that the
  initial reset can act.
* ``cmd_ready`` and ``pred_valid`` must be low at every sample point from
  the third ``clk`` edge after ``rst_n`` falls until the fourth edge after
  it rises.
* Every change of ``cmd_ready`` and ``pred_valid`` is checked in the time
  step in which it happens. It must come at a rising ``clk`` edge, it must
  not be a rise from the third edge after ``rst_n`` falls, and it must not
  be a rise before the fourth edge after ``rst_n`` rises. The ``clk`` edges
  on which both signals fell are printed for the resets between edges.
* While ``test_mode`` is high the bypass reaches the ports between edges,
  so the counts above give way to these: ``cmd_ready`` and ``pred_valid``
  must be low at every sample point while ``rst_n`` is low and until the
  first edge after it rises, and ``apb_pready`` until the first ``pclk``
  edge after ``presetn`` rises. ``axi_arvalid`` and ``axi_rready`` are
  judged only while ``rst_n`` is low.
* When ``presetn`` changes in the time step of a rising ``pclk`` edge, the
  edge counts after its release are not judged, because the simulator may
  order the two either way. This can only happen when both resets are
  released together, because the bench then changes ``presetn`` at a
  falling edge of ``clk``.
* After the first release, ``pred_valid`` and ``axi_arvalid`` must never be
  unknown, and a beat with ``pred_valid`` high must carry known data.

APB:

* ``apb_pslverr`` must match every write and read op, and ``apb_prdata``
  must match the read op's value under its mask.
* ``apb_pready`` must be high in the first access cycle. Within eight
  ``pclk`` cycles of a ``presetn`` release, wait states are allowed while
  the register file leaves reset, up to 16 cycles.
* A poll must match within 10,000 ``pclk`` cycles (at 4 lanes).

Run limits and coverage targets:

* When the case ends with a limits op, the last expected beat must arrive
  by its cycle (given for 4 lanes), and the accepted AXI bursts must total
  no more than its beats. Both are checked after the quiet spell at the end
  of the case.
* When the case has a cover op, the peak of live footprints and the cycles
  with ``rd_hold`` high must reach its targets. The probe module checks them
  (see Coverage probes), so only ``make sim`` does.
* A run with resets between edges fails unless ``cmd_ready`` was high at
  the fall of at least one of them, so that its fall is seen as well.

Progress:

* A command beat must be accepted within 200,000 cycles, a drain must
  finish within its timeout (200,000 cycles by default), and all expected
  beats must arrive within 200,000 cycles of the END op.
* The watchdog ends a run that exceeds 1,000,000 cycles.
* These counts hold at 4 lanes. With fewer lanes they are multiplied by
  4 / ``LANES`` (see Lane count).
* A case that cannot be read, a stimulus without END, an unknown op or
  nonzero reserved bits in ``expect.hex`` fail the run too.

The bench does not check the 17-cycle latency, which an assertion in the
RTL checks for every sample.

Lane count
----------

The same bench serves the 4-lane block and the 2-lane derivative. It takes
``LANES`` from the design's package (``bmc_pkg::LANES``), which every build
of the bench compiles. Our builds and sign-off's compile the RTL, and
sign-off compiles the RTL beside a netlist for its packages. The cases are
written by the reference model for 4 lanes, so the bench works out from
them what the port must show at the design's lane count, as the two-lane
part of the interface note gives it.

A beat at the port carries one lane cycle. At 2 lanes the bench therefore
takes each beat of ``expect.hex`` as two parts, fields 1:0 and then fields
3:2, and expects only the parts that hold a sample. A full beat of the case
becomes two beats at the port, and a beat with ``pred_strb`` 0011 or 1100
(a block 2 samples wide, or part of an OBMC group) stays one. Each part is
checked as a whole beat is at 4 lanes, with the strobes of the part as the
expected ``pred_strb`` and zero expected in the other two fields.
``pred_last`` is expected on the last part of the last beat of a command.
Messages give the beat number of the case and the fields of the part, for
example ``command 0 beat 1 of 32, fields 3:2: pred_strb 0011, expected
1100``. A beat of a case without any strobe would be expected as one empty
beat, as at 4 lanes. No case has one. A lane count that does not divide 4
has no such split, and the run stops at time zero with ``no beat split for
3 lanes``.

The other lane-dependent parts:

* The beats of a stall op are beats of the case. When ``pred_ready`` rises
  after the stall, the bench turns them into the beats at the port of as
  many beats of the case, starting from the one at the port. The 8 beats of
  the first two stalls of the ``ring`` case become 16 at 2 lanes. The two
  stalls after 2 samples begin once fields 1:0 of a block's first beat have
  been taken, so their 8 beats become 15.
* Beats dropped by a reset are counted at the port.
* The samples of the throughput figure are counted from ``pred_strb``, so
  the figure has the same units at both lane counts. The goal is at least
  2200 at 4 lanes and at least 1106 at 2 lanes, and sign-off judges it.
* The AXI read-beat limits of the cases and the coverage targets of the
  cover ops stay as they are. The fetches do not depend on the lane count,
  and every run with a read-beat limit requested the same AXI beats at 2
  lanes as at 4.

Every timeout and limit that waits on the filter pipeline is set for 4 lanes
and multiplied by 4 / ``LANES``. An H pass over a window ``W`` wide costs
``ceil(W / LANES) (H + 7)`` cycles, which at 2 lanes is exactly twice the
4-lane cost for every width from 4 up and the same for width 2. The fill,
the AXI reads and the register file do not depend on the lane count, so a
run at 2 lanes takes at most about twice the cycles. Only the cycle limit
of the ``workload`` case is a measured figure (the last beat at cycle 35071
at 4 lanes, plus 5%). Its 2-lane limit is derived in the same way.

.. list-table::
   :header-rows: 1

   * - limit
     - 4 lanes
     - 2 lanes
   * - watchdog
     - 1,000,000 cycles
     - 2,000,000 cycles
   * - command beat accepted, drain, expected beats after the END op
     - 200,000 cycles
     - 400,000 cycles
   * - beat at the port with commands behind it, for a reset between edges
     - 20,000 cycles
     - 40,000 cycles
   * - poll (some ``STATUS`` bits wait on earlier commands)
     - 10,000 ``pclk`` cycles
     - 20,000 ``pclk`` cycles
   * - last beat of the ``workload`` case
     - cycle 36,824
     - cycle 73,648

Results at 2 lanes
~~~~~~~~~~~~~~~~~~

We ran the 1.1 set (``rlast`` and the twelve runs of ``make sim``) on the
1.1 RTL with the 2-lane patch applied to a copy, built as ``make sim``
builds it, with the RTL's latency assertion. Every run passed. The
``workload`` run printed ``FIGURE samples_per_kcycle 1240`` against the
goal of 1106, and its last beat came at cycle 64963 of the 73648 allowed.
At 4 lanes the figure is 2331 and the last beat comes at cycle 35071 of
36824.

.. list-table::
   :header-rows: 1

   * - run
     - cycles, 4 lanes
     - cycles, 2 lanes
     - ``rd_hold`` cycles, 2 lanes
     - live footprints peak, 2 lanes
     - time, 2 lanes
   * - basic
     - 32534
     - 53857
     - 70
     - 16
     - 2.3 s
   * - workload
     - 35571
     - 65463
     - 233
     - 15
     - 3.0 s
   * - warp
     - 37231
     - 50375
     - 23
     - 4
     - 2.5 s
   * - obmc
     - 56003
     - 93574
     - 119
     - 12
     - 3.5 s
   * - edges
     - 36408
     - 61630
     - 147
     - 16
     - 2.1 s
   * - ring
     - 46057
     - 80861
     - 91
     - 16
     - 3.5 s
   * - errors
     - 22602
     - 23236
     - 6
     - 6
     - 1.2 s
   * - config
     - 20551
     - 27163
     - 15
     - 8
     - 1.1 s
   * - resets
     - 83884
     - 79997
     - 37
     - 11
     - 2.7 s
   * - random
     - 44748
     - 52534
     - 72
     - 14
     - 2.6 s
   * - footprints
     - 18675
     - 21684
     - 5
     - 16
     - 1.2 s
   * - holds
     - 19700
     - 27352
     - 145
     - 10
     - 1.3 s
   * - rlast
     - 59889
     - 65179
     - 106
     - 16
     - 2.5 s

No run takes more than 1.84 times its 4-lane cycles. The ``resets`` run
takes fewer, because its core resets find more of the traffic still queued
and drop it (11552 samples delivered against 12144). Its test-mode releases
take 5 and 2 ``clk`` cycles and 4 and 1 ``pclk`` cycles, as at 4 lanes. On a
shared machine the thirteen runs took 26.6 to 29.5 s together at 2 lanes and
28.2 to 32.8 s at 4 lanes, and the twelve of the 1.1 sign-off set about 2 s
less, under the 40 s that sign-off allows. In the sign-off of run r12,
with the ``ring`` case's later stalls, the twelve runs took 30.7 s at 2
lanes and 28.2 s at 4 lanes. A Verilator model of 2 lanes is
smaller, which makes up for the extra cycles.

``rd_hold`` fires more often at 2 lanes, because a 16-wide row takes 8 reads
on one row bank, so a waiting fill reaches its 8 cycles inside the plane as
well. The ``holds`` run has 145 cycles of it against its target of 20. The
four stalls of the ``ring`` case kept the port busy for their 16 and 15
beats. The ``ring`` row is from a later run, after the case gained its two
stalls after 2 samples.

Port gates in reset
-------------------

A port whose gate misses its reset shows itself only when its peer offers a
transfer on the edge where the port should be closed. After the last op of
the ``resets`` case, and before its test-mode releases, the bench therefore
sets up every handshake and gives one core reset and one register file reset
of the minimum lengths:

* The case's last command is sent again with ``pred_ready`` held low, and its
  expected beats are queued once more. Once its first beat waits at the
  port, the slave holds ``axi_arready`` low and the command is sent a third
  time. ``rst_n`` falls at the first falling edge after a sample point with
  ``pred_valid``, ``axi_arvalid`` and ``cmd_ready`` all high. The run fails
  if that takes more than 20,000 cycles.
* ``axi_arready`` and ``axi_rvalid`` are driven high from the fall, and
  ``cmd_valid`` (with random data) and ``pred_ready`` from the falling edge
  after ``clk`` edge 3, where the command and prediction ports must be
  closed. All four stay high until the falling edge after edge 4 from the
  rise of ``rst_n``, where the leaves have left reset. The bench checks that
  all four were high at the sample point before edge 4.
* ``presetn`` falls in the access phase of a read of ``FRAME_SIZE``, which
  stays on the bus until the falling edge after ``pclk`` edge 4 from the rise
  of ``presetn``.

The monitors of the previous section judge the ports at every sample point
of these resets. The commands sent for the check are dropped by the core
reset, as its rules in the Checks section say.

Coverage probes
---------------

Two counterexamples of the protocol models need conditions that the ports
cannot show, so we count a few signals inside the design. The probes live in
``tb/bittern_mc_probes.sv``, whose module ``bittern_mc_probes`` is bound into
``bittern_mc_tb`` by a bind statement in the same file. The bench never names
the module. The probes read the design under ``bittern_mc_tb.dut`` by
absolute hierarchical names, at every ``clk`` sample point of the bench
(``bittern_mc_tb.clk_sample``) while ``rst_n`` is high after its first
release. No check depends on them except the targets of a cover op, which the
bench parses into ``live_target`` and ``hold_target`` and the probes read at
the end of each case.

Sign-off builds only the files of the bench in ``design.json``, which leaves
the probe file out, because the synthesized and routed netlists are flat and
have none of these scopes. Its runs therefore print no ``probes:`` line and
check no coverage target. ``make sim`` compiles the probe file with the bench
and checks the targets in every run, and CI runs ``make sim``.

.. list-table::
   :header-rows: 1

   * - signal
     - what is counted
   * - ``dut.u_footprint.release_count``
     - peak of footprints allocated and not released, and the cycles spent
       at that peak
   * - ``dut.rd_hold``
     - cycles in which a waiting fill took its SRAMs and the read was held
   * - ``dut.u_tile_buf.pend_valid``, ``pend_wait``
     - longest wait of a fill, in cycles
   * - ``dut.rd_req``, ``rd_row_bank``, ``rd_cb_en``
     - longest run of consecutive cycles with a read on one SRAM, and on one
       row bank

The probes report on the last case from a ``final`` block, after the
bench's ``BENCH PASS`` or ``BENCH FAIL`` line. In a run of two cases they
report on the first when the bench resets the design for the second (on the
event ``case_change``), and start their counts again. Every case prints its
counts on a ``probes:`` line. A missed target adds a line such as ``BENCH
FAIL at cycle 19700: rd_hold was high in 85 cycles, the case needs 86``, and
the ``final`` block raises ``$error``, which fails the run in ``make sim``
although it comes after ``BENCH PASS``. The footprint
generator stops allocating at 16 live footprints, and the window sequencer
holds 16 footprints, so the peak cannot pass 16.

.. list-table::
   :header-rows: 1

   * - run
     - live footprints (cycles at the peak)
     - ``rd_hold`` cycles
     - longest fill wait
     - longest read run, one SRAM
     - longest read run, one row bank
   * - basic
     - 16 (676)
     - 15
     - 9
     - 60
     - 64
   * - workload
     - 13 (189)
     - 39
     - 9
     - 72
     - 72
   * - warp
     - 4 (137)
     - 11
     - 9
     - 223
     - 239
   * - obmc
     - 11 (33)
     - 10
     - 9
     - 60
     - 72
   * - edges
     - 10 (26)
     - 66
     - 9
     - 300
     - 306
   * - ring
     - 16 (1646)
     - 24
     - 9
     - 92
     - 184
   * - errors
     - 4 (253)
     - 2
     - 9
     - 30
     - 30
   * - config
     - 7 (13)
     - 9
     - 9
     - 26
     - 26
   * - resets
     - 8 (110)
     - 11
     - 9
     - 52
     - 56
   * - random
     - 11 (6)
     - 12
     - 9
     - 44
     - 56
   * - footprints
     - 16 (4880)
     - 6
     - 9
     - 12
     - 12
   * - holds
     - 10 (6189)
     - 85
     - 9
     - 68
     - 68

``rd_hold`` fires in every run at 4 lanes. A window row above or below the
plane reads the edge row again, so every read of those rows and of the
edge row goes to one row bank, and a fill waiting there reaches its limit
of 8 cycles. Inside the plane the row bank changes with every window row,
and a 16-wide row takes 4 reads. A trial case of back-to-back 16x16 blocks
inside the plane, placed so that the last window row of one block and the
first of the next share a row bank, gave runs of 8 reads on that row bank
but at most 3 on one SRAM, fill waits of at most 4 and no ``rd_hold`` in 8
seeds.

The live footprints reach 16 only while the reads stop and the fill goes
on. With the AXI read beats held back and no prediction stall, compound 4x4
chroma blocks reached 6 or 7 in three runs, because the AXI read master has
room for 5 tiles and 8 tile-row fetches, and the footprint generator waits
on it. The ``footprints`` case therefore stalls the prediction port after
the AXI stall.

Runs
----

The runs are listed in ``design.json``. Each runs from the repository root,
with ``+period_ns=0.7407`` appended. What each case contains is in the
verification note. ``make sim`` runs the same runs and names each after its
cases (``errors+config``).

.. list-table::
   :header-rows: 1

   * - plusargs
     - bench setting
   * - ``+test=basic``
     - random backpressure and AXI timing (also for the runs below unless
       noted)
   * - ``+test=workload``
     - ``pred_ready`` high, fixed 16-cycle AXI latency, figure window
   * - ``+test=warp``
     -
   * - ``+test=obmc``
     -
   * - ``+test=edges``
     -
   * - ``+test=ring``
     - long ``pred_ready`` stalls of 1000 to 6000 cycles. The case's own
       stalls are of 4000 cycles before the first beat of two small OBMC
       blocks, and of 1000 cycles after the first 2 samples of two more
   * - ``+test=errors +then=config``
     - SLVERR and DECERR responses from the case's memory flags, then the
       ``config`` case (see Runs of two cases)
   * - ``+test=resets +verilator+rand+reset+2 +seed=5``
     - random start state of the design and of the bench's variables. The
       case has six core resets in mid-traffic between ``clk`` edges. After
       its last op the bench checks the port gates (see Port gates) and then
       counts the ``clk`` cycles from the release of a minimum core reset to
       ``cmd_ready`` high, once in functional mode and once with
       ``test_mode`` raised during the reset (5 and 2 on the RTL), and then
       gives a normal reset that must bring back the functional count. The
       run fails unless test mode saves at least 2 cycles. The register file
       is timed alike on ``pclk``, from the release of a minimum ``presetn``
       to the end of a read presented from the release (4 and 1 on the RTL).
       The register read after each of these resets (``FRAME_SIZE``) is
       written with a nonzero value first and must then read zero.
   * - ``+test=random +seed=11``
     - another seed for the bench's own randomness
   * - ``+test=footprints``
     - the AXI read beats held back for 600 cycles and ``pred_ready`` low
       for 4000, twice, under compound 4x4 chroma blocks. Needs 16 live
       footprints.
   * - ``+test=holds``
     - 16x16 blocks along the top and bottom edges of all three planes,
       with motion out of the plane. Needs 20 cycles of ``rd_hold``.
   * - ``+test=coefs``
     - every coefficient row through every lane

.. list-table::
   :header-rows: 1

   * - plusarg
     - default
     - meaning
   * - ``+test=NAME``
     - none, required
     - case directory ``tests/cases/NAME/``. The shared
       ``tests/cases/frames/mem.hex`` is loaded first if it exists, and the
       case's own ``mem.hex`` replaces beats at the same address.
   * - ``+then=NAME``
     - none
     - a second case, played after the first (see Runs of two cases)
   * - ``+seed=N``
     - the simulator's own
     - seed of ``$urandom``
   * - ``+period_ns=P``
     - 0.7407
     - ``clk`` period in ns
   * - ``+max_cycles=N``
     - 1,000,000
     - watchdog limit, for debugging

For each case a run prints a summary of the case, a line for each reset op
and the figures against the run limits when the case has them. Then come
the totals of the run (cycles, commands, beats, samples, beats dropped by
resets, resets, AXI bursts and their beats, and the most bursts
outstanding), ``FIGURE cycles N`` and ``BENCH PASS``. In our own build a
``probes:`` line follows each case. The workload run also prints ``FIGURE
samples_per_kcycle N``, the samples of accepted beats times 1000 over the
cycles between the FIGURE START and FIGURE STOP ops.

Last-beat faults (release 1.1)
------------------------------

From release 1.1 the AXI read master compares ``axi_rlast`` on every read beat
with its own count of the burst, and a mismatch sets the ``AXI`` error flag.
The bench of release 1.1 is this bench with ``eco/rlast/tb.patch`` applied,
which the build does on a copy. Its ``rlast`` run plays the stimulus of the ``basic`` case with random
backpressure and AXI timing. The slave returns the right number of beats for
every burst but gives nine bursts a wrong last flag, in this run only. Each
fault goes to the first burst of a given length in a fixed window of burst
numbers, counted from the last core reset, and the log prints the plan and the
burst that each fault took. Five faults raise ``axi_rlast`` on an earlier beat
as well as on the last one (beat 1 or 0 of a 3-beat burst, beat 0 of a 2-beat
burst). Four leave it low on the last beat of a 3-, 2- or 1-beat burst. The 1-
and 2-beat bursts are those split at a 4 KB boundary. After the case, the
configuration ops and command 12, whose tile rows cross a 4 KB boundary, are
played again with ``frame_start`` set. A core reset cuts this replay in the
middle of a burst, once the bursts accepted and completed since time zero are
both odd. A length-store pointer that the reset misses then cannot land on its
partner in a store of power-of-two depth. A second replay follows, with the
last fault on its first burst.

The slave holds the read data around every fault while a second thread reads
``STATUS`` over APB between the accesses of the stimulus. Before a faulty
burst, and 32 ``pclk`` cycles after the last clean beat, the error flags must
read 000. After its last beat the ``AXI`` flag alone must be set within 32
``pclk`` cycles (the 1.1 RTL showed it after 9 to 15). The thread then writes
``ERR_CLEAR``, waits for ``COMMIT_BUSY`` low with the flags clear, and reads
them clear once more 32 cycles later, before the slave goes on. The flags must
still be clear at the end of the run, and every prediction beat is compared
with the case as in every run. The run also fails when a window passes without
its fault, or when the bursts of the second replay all have the same length.
On the 1.0 RTL it stops at the first fault with ``AXI flag not set 33 pclk
cycles after rlast fault 0 on burst 16``.

The configuration of release 1.1 runs ``rlast`` with the ``basic`` case
after it (see Runs of two cases). ``make rlast-sim`` runs ``basic`` alone as
well.

Runs of two cases
-----------------

Sign-off takes at most twelve runs of a bench, and release 1.0 has thirteen
cases to play, release 1.1 fourteen with ``rlast``. Two runs therefore play a
second case after their own, named by ``+then``:

.. list-table::
   :header-rows: 1

   * - run
     - configurations
     - why these two
   * - ``+test=errors +then=config``
     - 1.0 and 1.1
     - two short cases of register traffic and error flags, neither with a
       seed, a cover op or a bench setting of its own
   * - ``+test=rlast +then=basic``
     - 1.1
     - ``rlast`` plays the ``basic`` case already, with the last-beat faults
       and the ``STATUS`` checks, and the run of two cases brings back
       ``basic`` as release 1.0 runs it

``workload`` stays alone because power and the cycle figure come from it,
and ``resets`` because its random start state can only be had at time zero.
``rlast`` comes first in its run, since its checker thread starts at time
zero and the cutting reset counts bursts from there.

Between the two cases the bench asserts both resets for as long as at time
zero and releases them as at the start of a run, the one whose port the
first op uses last. While they are low it drops the first case (its ops,
expected beats, memory image, command numbers, stalls, limits and cover
targets) and loads the second. Every check of the first case, the quiet
spell and the limits included, is made before that reset, and the probes
judge its cover targets as the reset falls and count afresh. The second
case's cycle limit counts from the fall of that reset, as the first's counts
from time zero, and its AXI read beats from there too. The second case
therefore meets the design and the bench as in a run of its own, except
for the random backpressure and AXI timing, which go on from the first case
instead of starting from the seed.

We checked that no mutant escapes through a merge. For each pair, sign-off's
mutation check ran on two configurations of the same name as the real one,
so with the same draw, one listing the two runs alone and one the run of two
cases. Every mutant that one of the separate runs caught was caught by the
run of two cases as well.

.. list-table::
   :header-rows: 1

   * - configuration and pair
     - caught by the two runs alone
     - caught by the run of two cases
     - caught by the run of two cases only
   * - 1.0, ``errors`` and ``config``
     - 42 of 54
     - 43 of 54
     - ``core_rst_early`` left out of the gate of ``cmd_ready``
   * - 1.1, ``errors`` and ``config``
     - 42 of 54
     - 43 of 54
     - the same
   * - 1.1, ``rlast`` and ``basic``
     - 33 of 54
     - 33 of 54
     -

The run of two cases catches the ``cmd_ready`` mutant because the reset
between its cases is judged like any other, and neither case has a core
reset of its own.

Coefficient case
----------------

The ``coefs`` case puts every row of the coefficient ROMs of
``bmc_coef_pkg`` through every lane, in the H and in the V filter. These are
the 193 rows of ``Warped_Filters`` and the 16 phases of each of the six
subpel types, the two 4-tap types of blocks 4 samples wide or tall included.
Lane j filters the block columns j, j + LANES and so on, counted inside each
8x8 sub-block of a warped block. The generator counts the rows that each lane
meets for the 4 lanes of the released design and for the 2 of the
derivative, and it writes no case while one is missing. ``+test=coefs`` is
one of the twelve runs of both configurations and of ``make sim``.

A row that the case meets must also be seen to matter. For each lane count,
lane, filter and row the generator puts a wrong row in that lane alone and
filters the case again with the model's arithmetic. The wrong rows are every
other row of the same ROM (the six subpel types form one ROM), the row with
one tap 1 higher or 1 lower, and the row with one tap taken from another row,
which is what a wrong case value in one tap's table of the V filter gives.
Each of them must change at least one output sample after InterRound0,
InterRound1 and the clip. Rows that are equal, such as phase 0 of every
subpel type or rows 191 and 192, are not told apart.

.. list-table::
   :header-rows: 1

   * - blocks
     - setting
     - rows met
   * - 32 compound 8x8 Cb blocks
     - two phases a reference
     - every phase of EIGHTTAP, SMOOTH, SHARP and BILINEAR
   * - 16 compound 4x4 Cb blocks
     - two phases a reference, EIGHTTAP and SHARP both for the 4-tap
       EIGHTTAP
     - every phase of the two 4-tap types
   * - 64 8x8 warp blocks
     - beta ±9344, delta ±16320, alpha and gamma 0
     - V rows 0 to 192, each in two blocks or more, H rows 9 apart
   * - 38 8x8 warp blocks, in pairs
     - beta 9344, delta 0 (V row 69), V sums at rounding edges
     - H rows 0 to 18 and 175 to 192 in window rows 0, 1, 13 and 14

The content is random, 64 to 959 at 10 bits, and the case's ``mem.hex``
writes it over slot 4 of the shared frames: 96x64 Cb samples under the
simple blocks and a 16x16 luma patch of its own under each warp block. The
simple blocks are compound because InterRound1 of 7 keeps a coefficient
that is one off visible in most samples.

With alpha and gamma 0, a window row meets the same H row and an output row
the same V row in every column, and so in every lane. 7 beta and 4 delta
stay just below 2^16, the limits of ``warpValid``. The LocalWarpParams of
these blocks go past the clamp of 2^13 that AV1 puts on the non-diagonal
terms of a warp model, which the interface note does not ask for. Under that
clamp, columns 1 to 7 of a sub-block reach H rows 2 to 190 and V rows 7 to
185 at most (a search over the clamped models), so the outer rows reach
lane 0 only.

Outside column 0, H rows 0 to 8 and 184 to 192 are met in window row 0 or
14 only. Such a window row reaches the output only through tap 0 of output
row 0 or tap 7 of output row 7, and no row of ``Warped_Filters`` has more
than 4 there. A coefficient one off then moves the V sum by at most 512,
which InterRound1 (2048) hides in most samples. The tuned blocks therefore
set two samples of each column (under the last taps of window rows 3 and 7,
or 10 and 7) so that the V sum of output row 0 or 7 sits exactly at a
rounding edge. It is 1023 modulo 2048 in
columns 0 to 3, where any rise shows, and 1024 in columns 4 to 7, where any
fall shows. Each block is followed by one with the same content and the
edges swapped, so every lane has both edges at both lane counts. Without
the tuning, 7,619 wrong rows of 212 lane rows changed no sample. With it,
none does.

The generator prints the rows met:

.. list-table::
   :header-rows: 1

   * - lanes
     - filter
     - ``Warped_Filters``
     - each subpel type
   * - 4
     - H, V
     - 772 of 772
     - 64 of 64
   * - 2
     - H, V
     - 386 of 386
     - 32 of 32

The case has 150 commands, 2,784 beats and 11,136 samples, about 5,300
lane cycles at the filter bound. On the RTL the last beat comes at cycle
18,891 and the run takes 1.0 s of Verilator on a quiet machine, 1.6 s on a
loaded one. The generator's check takes about 2.5 s.

``--leave-out [LANES/]LANE:FILTER:TABLE:INDEX`` of ``model/gen_cases.py``
counts one row as not met, for 4 lanes unless given (``2:V:warp:147``,
``2/1:H:smooth4:7``). ``make cases-test`` generates the case into
``build/cases-test`` without lane 2's V row 147 and passes only when the
generator stops with ``coefs: filter rows not reached: 4/2:V:warp:147`` and
nothing else. It is in ``CI_EXTRA``. A copy of the case with flat content
stopped with 550,860 wrong rows that change no sample.

We built copies of the RTL with one wrong coefficient in one lane, with the
lane number as a parameter of ``bmc_lane``:

.. list-table::
   :header-rows: 1

   * - copy of the RTL
     - ``coefs``
     - other run
   * - lane 2, V tap group 2 (of ``g_v_coef``) reads row 146 for row 147,
       tap 2 is 3 instead of 4
     - ``command 66 beat 5 of 16: pred_data 020d0128033f0280, expected
       020d012c033f0280``
     - ``warp`` fails at command 10
   * - the same in tap groups 3, 4, 5 and 6
     - fails at the same beat
     - ``warp`` fails at command 10
   * - the same in tap group 0
     - passes
     - ``warp`` passes
   * - lane 2, row 147 gives the default code in V tap group 0, which drops
       its correction field (the V sum is 16 short)
     - passes
     - ``warp`` fails at command 23
   * - lane 1, H row 2 with tap 5 of row 3 (1 instead of 0), met in window
       row 0 only
     - ``command 116 beat 2 of 16: pred_data 0028003600430067, expected
       0028003600440067``
     - ``warp`` passes
   * - lane 3, V tap group 5 reads 4-tap SMOOTH phase 6 for phase 7 (10
       instead of 12)
     - ``command 39 beat 5 of 8: pred_data 771e888f85f28210, expected
       7791888f85f28210``
     - ``basic`` passes

Rows 146 and 147 agree in taps 0, 1 and 7 and in the correction field, so
the change is equivalent in groups 0, 1 and 7. In the other groups the
``warp`` run fails already, since it filters rows 146 and 147 in lane 2 in
11 and 8 samples.

Limits of the case:

* The check replaces coefficients, not the correction field of a ROM word.
  An error there shifts the whole sum by a multiple of 4, which shows only
  where a sum lies that close to a rounding edge. By the model, a V sum 16
  short shows for 83 of the 1,158 lane rows of ``Warped_Filters``, and the
  copy above with the lost correction field passes.
* The 2-lane counts use the lane map of the model; the case runs at 2 lanes
  in the derivative's sign-off bench.

Building and running
--------------------

``tb/sim.mk`` is included by the top-level Makefile. ``make sim`` builds the
bench with the probes and runs every run, and ``make sim-one TEST=resets``
runs one. A run passes when the last line that the bench printed, not
counting the ``probes:`` line, is ``BENCH PASS``, the ``probes:`` line is
there, and no ``BENCH FAIL`` or ``%Error`` appears anywhere in the log. Logs
are in ``build/tb/<run>.log``, or in the folder that ``SIM_DIR`` names.
The 2-lane runs use the same targets, with ``SIM_RTL`` naming the files of
the derivative's patched copy and ``SIM_DIR`` a folder of their own.
The build is::

    verilator --binary --timing -j 4 --assert -Wno-fatal --timescale 1ns/1ps \
      --x-initial unique --x-assign unique --top-module bittern_mc_tb \
      -Irtl/ -Mdir build/tb/obj -o Vbittern_mc_tb \
      <files of design.json> tb/models/*.sv tb/bittern_mc_tb.sv \
      tb/bittern_mc_probes.sv

The unique X options let ``+verilator+rand+reset+2`` randomize the start
state. The RTL file list comes from ``design.json``, or from ``rtl/`` when
that file is missing. As in sign-off, the folders of the RTL files are
searched for modules that the list leaves out. ``tb/models/`` holds behavioural models of the
tile-buffer SRAM (``fakeram_256x128``, a write replaces the word and the read
port returns the old word) and of the clock gate cell
(``ICGx1_ASAP7_75t_L``). They are for our own runs only. Sign-off brings its
own models.

The bench uses no DPI, writes no files and overrides no parameters. It
reads the lane count from the design's package (see Lane count). It is
clean under Verilator's ``-Wall`` apart from two rules that the file waives
with its reason (ZERODLY for the clock delays taken from a plusarg, and
SYNCASYNCNET for the resets read at sample points). ``live_target`` and
``hold_target`` are waived for UNUSEDSIGNAL where they are declared, because
only the probes read them. The bench and the probe file are clean under
``-Wall``, alone or together. The bench also runs in a four-state
simulator, where the unknown-value checks take effect.

Seeing the checks fail
----------------------

Before the RTL existed we ran the bench against a stand-in ``bittern_mc``
with the same ports and a small hand case, neither of which is committed.
The stand-in passed, and one injected fault at a time made each check fire.

.. list-table::
   :header-rows: 1

   * - injected fault
     - first failure reported
   * - one data bit flipped
     - ``pred_data ..., expected ...``
   * - one strobe bit dropped
     - ``pred_strb 1110, expected 1111``
   * - data in an unmarked field
     - ``field 0 is not marked but holds 1111``
   * - ``pred_last`` one beat early, or never
     - ``ended after 37 of 38 beats``, ``did not end on its last beat``
   * - an extra beat after the last command
     - ``pred_valid with no beat outstanding``
   * - output of a two-beat command started after its first beat
     - ``beat of command 1 before the command was sent``
   * - ``pred_valid`` dropped, or data changed, during a stall
     - ``pred_valid fell before the beat was taken``, ``beat changed while
       waiting on pred_ready``
   * - output state kept through a core reset
     - mismatch on the first beat of the first command after the reset
   * - ``cmd_ready``, ``axi_arvalid``, ``axi_rready``, ``pred_valid`` high in
       reset, ``apb_pready`` high in register file reset
     - ``... is not low in core reset``, ``apb_pready is not low in
       register file reset``
   * - unknown ``axi_arvalid`` or ``pred_valid`` after reset (four-state
       simulator)
     - ``axi_arvalid is unknown``, ``pred_valid is unknown``
   * - a burst moved across a 4 KB boundary
     - ``crosses a 4 KB boundary``
   * - address changed, or ``axi_arvalid`` withdrawn, before acceptance
     - ``AXI address or length changed``, ``axi_arvalid fell before the
       burst ... was accepted``
   * - wrong read data, missing ``apb_pslverr``
     - ``prdata cafef10d, expected cafef00d``, ``pslverr 0, expected 1``
   * - two wait states, ``apb_pready`` never high
     - ``took 2 wait states``, ``got no apb_pready in 16 cycles``
   * - status bit never set, engine stalled, last command lost
     - poll, drain and END timeouts
   * - ``cmd_ready`` stuck low
     - ``command 6 beat not accepted in 200000 cycles``, and the watchdog
       with ``+max_cycles=20000``
   * - missing case or ``+test``
     - ``cannot open tests/cases/nothing/stim.hex``, ``no +test=NAME given``

The stand-in also passed with ``+verilator+rand+reset+2`` and
``+verilator+rand+reset+1``. Those runs showed that reading a missing key
of an associative array in Verilator inserts it with a random value, so the
memory model looks a key up only after ``exists()``.

The run limits came later, and we saw them fail on the RTL. With the OBMC
joins of ``bmc_footprint`` disabled, the workload run stops with ``15021 AXI
read beats requested, the limit is 14285``. With a cycle limit of 30000 in a
copy of the workload case, it stops with ``the last beat arrived at cycle
35071, the limit is 30000``. The check of the beats after a stall came with
them. When ``bmc_out`` does not move a beat up behind the waiting one, and
the RTL latency assertion is taken out, the ring run stops with ``gap in the
beats after a stall, 7 of them still to come``.

At 2 lanes the same change passed the ring run while its stalls all started
before the first beat of a block. The two halves of that beat arrive back
to back, so the register behind the port is full when the stall begins and
never has to be refilled while a beat waits. The stalls after the first 2
samples leave the second half waiting at the port with that register empty.
With them the ring run stops at 2 lanes with ``gap in the beats after a
stall, 14 of them still to come``. At 4 lanes the first stall already stops
it as before, and on a copy of the case without the first two stalls the
first stall after 2 samples stops it with ``7 of them still to come``.

The checks that came with the resets between edges, the register file's
test-mode release, the coverage targets and the stalls after a number of
samples were seen to fail on copies of the RTL or of a case in a scratch
folder, with ``rtl/`` left as it is.

.. list-table::
   :header-rows: 1

   * - bad input
     - first failure reported
   * - ``cmd_ready`` gated by the raw ``rst_n`` again (``resets`` run)
     - ``cmd_ready changed to 0 between clk edges, 370 ps after the rising
       edge, rst_n 0`` at the first reset
   * - the same, on a case of only the six resets between edges
     - ``cmd_ready changed to 0 between clk edges, 75 ps after the rising
       edge, rst_n 0``
   * - ``pred_valid`` gated by the raw ``rst_n`` (``resets`` run)
     - ``pred_valid changed to 0 between clk edges, 370 ps after the rising
       edge, rst_n 0``
   * - ``u_reset_apb`` with ``test_mode`` tied low (``resets`` run)
     - ``test_mode gains less than 2 cycles at the register file release:
       4 cycles, functional 4``
   * - a case of compound 4x4 chroma blocks behind an AXI stall only, with
       a target of 16 live footprints
     - ``live footprints peaked at 7, the case needs 16``
   * - the blocks inside the plane described above, with a target of 20
       ``rd_hold`` cycles
     - ``rd_hold was high in 0 cycles, the case needs 20``
   * - the ``holds`` case with its target raised from 20 to 86 ``rd_hold``
       cycles, after the probes moved to their own file
     - ``rd_hold was high in 85 cycles, the case needs 86``, printed after
       ``BENCH PASS``, and ``make sim-one`` fails
   * - the ``footprints`` case with its target raised from 16 to 17 live
       footprints, likewise
     - ``live footprints peaked at 16, the case needs 17``
   * - the ``ring`` case with its last stall waiting for 65535 samples
     - ``a stall op still waits for 65407 samples at the end of the case``

The checks at 2 lanes were seen to fail on copies of the 1.1 RTL in a
scratch folder. Every run of the 1.1 set fails on the first copy, on the
second beat at the port, and the ``basic`` run on the other two. At 4 lanes
the bench prints the same lines as before in every run, and sign-off's
mutants of the 1.1 RTL are caught or survive as before.

.. list-table::
   :header-rows: 1

   * - copy of the 1.1 RTL
     - first failure reported
   * - ``LANES`` set to 2 in ``bmc_pkg.sv`` and nothing else, so that every
       lane cycle leaves in fields 1:0
     - ``command 0 beat 1 of 32, fields 3:2: pred_strb 0011, expected 1100``
       (``workload``)
   * - the 2-lane patch, with the data of every beat steered to fields 1:0
       and the strobes to their own fields
     - ``command 0 beat 1, fields 3:2: field 0 is not marked but holds 0050``
   * - the 2-lane patch, with ``pred_last`` dropped when the last part is
       in fields 3:2
     - ``command 0 did not end on its last beat (4, fields 3:2)``

Known gaps
----------

* The X checks take effect only in a four-state simulator. Verilator is
  two-state.
* ``scan_out`` is not observed, and the scan chains are not exercised.
* The bench does not check that ``axi_rready`` stays high while bursts are
  outstanding, although the interface note promises it. A low
  ``axi_rready`` only slows the slave.
* ``STATUS`` is checked only where the stimulus polls or reads it, and no
  check waits on the exact ``pclk`` delay of a flag.
* The throughput figure depends on the 16-cycle read latency of the workload
  run and counts whole cycles between two ops, not between beats.
* The sample point is 50 ps before the rising edge, so a netlist with
  annotated delays longer than that would need an earlier sample point.
* ``cmd_ready`` can fall at any time, so its fall on the first or second
  edge after ``rst_n`` falls cannot be told from a normal one. Only
  ``pred_valid`` with a waiting beat is checked to stay up until the third
  edge.
* The probes name signals inside the design, so a renamed signal breaks the
  build of ``make sim``. Sign-off's build of the bench is not affected.
* The coverage targets are checked only by ``make sim`` on the RTL. Sign-off's
  runs on the netlists and the mutants do not check them.
* The ``rlast`` run (release 1.1) bounds the time from a faulty beat to the
  ``AXI`` flag in ``STATUS`` by 32 ``pclk`` cycles, our own figure where the
  interface note says only a few cycles.
* At 2 lanes the last beat of the ``workload`` case must come by twice its
  4-lane limit. It came at cycle 64963, 12% inside the limit, where the
  4-lane run is 5% inside its own, so a loss of throughput specific to 2
  lanes is caught first by the goal of 1106 samples per kcycle at sign-off
  (1240 measured).
* The four-state reset check (see Reset X check) still expects the beats of
  the 4-lane block. On the derivative's RTL it fails with ``wrong beat ...
  beat 0: last 0 strb 0011``.
* The ``rlast`` run has no error response in its traffic, so a check that
  skipped the beats of an error response would pass. Its traffic keeps at
  most six bursts outstanding, so a length store shallower than 16 but
  deeper than six would pass too.

Reset X check
-------------

Risk R8 of the design review is also covered by a short four-state
simulation, in which no control output may be unknown after reset.
``tb/reset_xcheck_tb.sv`` (module ``bittern_mc_xcheck_tb``) is that run. It
is a second, small bench that reaches only the ports of ``bittern_mc``, so
the same file runs on the RTL and on a synthesized or placed netlist. Every register of the design starts
unknown, as it does in a four-state simulator. The clocks, the drive at
falling edges and the sample points are those of the main bench.

The run goes through these steps:

* Both resets are low from time zero, with ``cmd_valid``, ``axi_rvalid``,
  ``apb_psel``, ``scan_en``, ``test_mode`` and ``scan_in`` low and
  ``pred_ready`` and ``axi_arready`` high. Each reset is held for exactly
  its minimum low time from the interface note and rises at the next
  falling edge of its own clock, so ``presetn`` rises at 48.2 ns (64
  ``clk`` cycles) and ``rst_n`` at 70.4 ns (7 ``pclk`` cycles).
* After 300 idle ``clk`` cycles the bench replays the configuration
  writes, the ``STATUS`` poll and the first command of the ``basic`` case
  (one beat, four prediction beats), read with ``$readmemh`` together with
  the shared frame memory. The beats are compared with the case's
  ``expect.hex`` and ``STATUS`` is read afterwards.
* A core reset alone and then a register file reset alone follow, each of
  minimum length and each followed by 300 idle cycles, and ``STATUS`` is
  read once more.
* With ``pred_ready`` low, the configuration and the first command are
  replayed again. Once ``pred_valid`` is high, a minimum core reset is
  given with the beat still waiting at the port. ``pred_ready`` rises 300
  cycles after the release, and no beat may be taken in the 300 cycles
  after that. The run ends at ``clk`` cycle 4853.

The AXI slave accepts every address, returns data in order 8 cycles later
and drops its bursts while ``rst_n`` is low.

Each reset falls at a falling edge of its own clock, so sample point n of a
reset comes just before the nth rising edge after the fall.

.. list-table::
   :header-rows: 1

   * - when
     - outputs
     - rule
   * - ``rst_n`` low, every ``clk`` sample point
     - ``axi_arvalid``, ``axi_rready``
     - low
   * - ``rst_n`` low, from the fifth ``clk`` sample point
     - ``cmd_ready``, ``pred_valid``
     - low
   * - ``rst_n`` low, first to fourth ``clk`` sample point, once ``rst_n``
       has risen
     - ``cmd_ready``, ``pred_valid``, and ``pred_data`` with ``pred_valid``
       high
     - known
   * - ``rst_n`` low, from the sixth ``clk`` sample point, or at every one
       once ``rst_n`` has risen
     - ``pred_last``, ``pred_strb``, ``axi_arlen``
     - known
   * - ``presetn`` low, every ``pclk`` sample point
     - ``apb_pready``
     - low
   * - every ``clk`` sample point with ``rst_n`` high, after its first rise
     - ``cmd_ready``, ``pred_valid``, ``pred_last``, ``pred_strb``,
       ``axi_arvalid``, ``axi_arlen``, ``axi_rready``
     - known
   * - the same, with ``pred_valid`` or ``axi_arvalid`` high
     - ``pred_data`` or ``axi_araddr``
     - known
   * - every ``pclk`` sample point with ``presetn`` high, after its first
       rise
     - ``apb_pready``, ``apb_pslverr``, and ``apb_prdata`` once an access
       has completed
     - known
   * - every ``clk`` sample point with ``rst_n`` high
     - prediction beats taken
     - the four beats of the first command, as in ``expect.hex``, and no
       others

``axi_arvalid``, ``axi_rready`` and ``apb_pready`` are gated by the reset
pins, so they must be low from the first sample point. ``cmd_ready`` and
``pred_valid`` are gated by the core's synchronized reset and by the leaves
of their units. The interface note lets them fall on the third or the
fourth ``clk`` edge after ``rst_n`` falls, so they are judged from the fifth
sample point. On the RTL they fall on the third edge, because a simulated
synchronizer never goes metastable. Before that they must still be known
once the design has left its first reset. Whether they change only at
rising edges and open no earlier than the fourth edge after the release is
checked by the main bench (see Checks), not here.

The data outputs wait for the unit registers, which the leaf resets at the
fifth edge of their clock (three synchronizer stages, the leaf register and
the register itself), hence the sixth sample point. A minimum ``presetn``
ends before its fifth ``pclk`` edge, so ``apb_pslverr`` is judged only
after the release.

The last step is there because ``pred_valid`` is low at the fall of every
other reset of the run. Without a waiting beat, a ``pred_valid`` that
ignores the reset would pass.

Each kind of failure is printed once, when first seen, with the time and
both cycle counts, and is counted after that. The run then prints each
kind with its count and last ``clk`` cycle, and ends with ``XCHECK PASS``,
or with ``XCHECK FAIL`` and ``$fatal``.

``make xcheck`` runs it on the files of ``design.json`` with the models of
``tb/models/``. ``make xcheck-netlist NETLIST=<file>`` runs it on a netlist
with the standard-cell models of the ASAP7 kit (copied for the LVT and SLVT
names into ``build/xcheck/``), the SRAM model of ``tb/models`` and no
timing. ``make xcheck-test`` runs it on a copy of the RTL in which
``apb_pslverr`` has lost its reset and passes when that copy fails. Logs are
in ``build/xcheck/``, or in the folder that ``XCHECK_DIR`` names on the make
command line, and the simulator's command is in ``tools/xcheck.mk``.

Results
~~~~~~~

The first run on the RTL failed: ``axi_arlen`` of ``bmc_axi_rd`` and the
last and strobe fields of the ``pred_data`` register of ``bmc_out`` had no
reset, since they are loaded with data, so ``axi_arlen`` stayed unknown
until the first burst (cycle 1501) and ``pred_last`` and ``pred_strb`` until
the first beat (cycle 1552). The synthesized and placed netlists showed the
same. They drive control outputs of the ports, so the RTL now resets these
13 flops. The run, then three steps long, printed ``XCHECK PASS`` at ``clk``
cycle 2996 on the RTL, and it passed on the routed netlist of layout run r04
too (``make xcheck-netlist`` with ``NETLIST=build/flow/eco/bittern_mc.v``).

When ``cmd_ready`` and ``pred_valid`` moved from the raw ``rst_n`` to the
synchronized reset, the run failed with ``cmd_ready not low in core reset
at 1.803 ns``, the third sample point of the power-on reset, before the
synchronized reset had arrived. The bench now judges these two ports as
described above, and the run prints ``XCHECK PASS`` at ``clk`` cycle 4853
in about a second on the RTL. It passes on the synthesized netlist as well
(``make xcheck-netlist`` with ``NETLIST=build/flow/synth/bittern_mc.v``),
in about 3 s.

We saw the check fail on purpose as well:

.. list-table::
   :header-rows: 1

   * - copy of the RTL
     - first failure reported
   * - ``apb_pslverr`` without its reset (``make xcheck-test``)
     - ``apb_pslverr unknown after reset`` at 53.1 ns, in the first ``pclk``
       cycle after ``presetn`` rose, 26 times until the first access
   * - ``pred_valid`` not gated by the reset at all (``assign pred_valid =
       pred_valid_unit;``)
     - ``pred_valid not low in core reset at 3084.363 ns``, the fifth sample
       point of the reset with the waiting beat and the only one
   * - the ``pred_valid`` register of ``bmc_out`` without its reset
     - ``extra beat ... beat 5 of 4``, when ``pred_ready`` rises after the
       reset with the waiting beat

Without the reset gate, ``pred_valid`` stays high until the leaf clears the
register of ``bmc_out`` at the fifth edge, so a check from the sixth sample
point would have missed it. The register without its reset comes out known,
because ``pred_ready`` is high in the power-on reset and clears it. With
``pred_ready`` held low through the power-on reset, an earlier trial of that
copy reported ``pred_valid`` unknown 4 cycles after ``rst_n`` rose, and the
command never completed.

Limits of the X check:

* The RTL takes the else branch of an ``if`` on an unknown condition, so a
  register without reset can still come out known there. The netlist run
  does not have that optimism.
* ``pred_ready`` is high in the power-on reset, so a valid register that its
  ready clears comes out known (``pred_valid`` above). The waiting beat
  catches such a register only as an extra beat.
* The data outputs are judged from the sixth sample point, which holds for
  a reset root that rises on the third edge. A copy of ``bmc_reset`` whose
  synchronizer has a fourth stage, so that the ports close on the fourth
  edge, fails there with ``pred_last unknown in core reset``.
* Each reset rises at a falling edge of its own clock, with ``pclk`` at a
  fixed phase, so other phases of the release against the synchronizers
  are not tried.
* ``test_mode`` stays low, so the bypass of the synchronizers is not tried.
* ``scan_out`` is not checked.

Scan shift simulation
---------------------

The layout flow turns every flop into an ASAP7 scan flop after the floorplan
and stitches 17 chains by location after global placement, 0 to 15 on
``clk`` and 16 on ``pclk``. The scan flop has a QN output only, and each QN
is wired straight to the next SI, so every stage inverts and nothing
compensates for it. Buffers and inverters that placement and repair add on
the scan nets change the inversion again. We check on a netlist that every
chain shifts from ``scan_in[i]`` to ``scan_out[i]`` with the length and the
inversion that the netlist gives it.

``flow/scan_chains.py`` reads the netlist and follows each chain from
``scan_in[i]`` through buffers and inverters to an SI pin, then from that
flop's QN to the next SI, until it reaches ``scan_out[i]``. The clock of
each flop is traced from its CLK pin back to an input port through buffers,
inverters and clock gates. The script prints a table of the chains and
writes two files into the run folder:

* ``chains.tsv``, one row per flop in shift order, with its position from
  ``scan_in``, cell, clock and the inverters ahead of its SI.
* ``chains.hex``, read by the bench with ``$readmemh``.

.. list-table::
   :header-rows: 1

   * - word of ``chains.hex``
     - content
   * - 3i
     - length of chain i
   * - 3i + 1
     - inversion parity of chain i, 1 when ``scan_out`` carries the
       complement of the bit shifted in
   * - 3i + 2
     - clock of chain i (0 ``clk``, 1 ``pclk``, 2 mixed, 3 none)
   * - 51
     - number of scan flops in the netlist

A net that reaches no SI or more than one, a chain that ends at another
chain's port, a flop reached twice, a chain on more than one clock and scan
flops on no chain are printed as problems. The script still writes both
files, so that the bench fails on the result.

The bench
~~~~~~~~~

``tb/scan_shift_tb.sv`` (module ``bittern_mc_scan_tb``) reaches only the
ports of ``bittern_mc``. It holds ``test_mode`` and ``scan_en`` high and
both resets low from time zero, with every other input low. In test mode
the reset pins reach the reset leaves past the synchronizers, but the leaves
are scan flops themselves, so the reset level matters only in capture.
``scan_en`` holds every clock gate open. ``clk`` and ``pclk`` both run at
10 ns on the same edges. ``scan_in`` is driven and ``scan_out`` sampled at
the falling edges.

Each chain is fed, in order:

* zeros, for the longest chain plus 16 cycles, which flushes the unknown
  start state,
* a single one as a marker,
* a pseudo-random pattern of exactly the chain's length (xorshift32, seeded
  from the simulator seed and the chain number),
* the complement of the pattern, so that every flop holds both values,
* zeros until the complement is out.

.. list-table::
   :header-rows: 1

   * - check
     - failure line (examples)
   * - the chain lengths add up to the scan flops of the netlist
     - ``SCAN FAIL total: the chains hold 27032 flops, the netlist has 27238
       scan flops``
   * - every chain has flops, chains 0 to 15 are on ``clk`` and chain 16 on
       ``pclk``
     - ``SCAN FAIL chain 16 is on clk, expected pclk``
   * - ``scan_out`` after the flush is the chain's parity
     - ``SCAN FAIL chain 9: scan_out[9] = 0 after 1668 cycles of zeros,
       expected 1``
   * - the marker comes out after exactly the chain's length
     - ``SCAN FAIL chain 0: the marker came out after 1648 cycles, the
       netlist has 1649 flops in the chain``
   * - from cycle L on, every bit at ``scan_out`` is the bit shifted in L
       cycles before, inverted when the parity is 1
     - ``SCAN FAIL chain 0, bit 4 of the pattern (flop 1644 from scan_in):
       scan_out[0] = 1, expected 0, cycle 3322``

The flop named in a bit failure is the one that held the bit when the chain
was full, counted from ``scan_in`` as in ``chains.tsv``. The first five bit
failures of a chain are printed, and the rest are counted. The run ends with
a row per chain (length, measured length, parity, wrong bits), then
``SCAN PASS``, or ``SCAN FAIL`` and ``$fatal``.

Running it
~~~~~~~~~~

``tools/scan.mk`` holds the targets and the simulator's command. ``make
scan-sim`` runs the script and the bench on the placed netlist
(``build/flow/place/bittern_mc.v``), and ``make scan-sim
NETLIST=<file>`` on another one, such as the routed netlist. The netlist
runs from unknown values without timing, with the kit's cell models copied
for the LVT and SLVT names into ``build/scan/cells`` as for the X check, and
with the SRAM model of ``tb/models``. ``SCAN_SEED`` sets the seed (1 by
default). The files of a run are in ``build/scan/netlist/``. ``make
scan-sim-test`` writes a copy of the netlist with two faults and passes only
when the bench fails the total and chain 9, and no other chain:

* the SI pins of two flops of chain 3, an eighth and a quarter of the way
  along (206 and 412 in the placed netlist), swapped, which closes the flops
  between them into a loop of their own and leaves chain 3 whole but
  shorter,
* the SE pin of the flop a third of the way along chain 9 (549) tied low.

Both targets are in ``CI_EXTRA`` and take about 20 s together.

Results
~~~~~~~

On the placed netlist every chain shifts its full pattern and the run ends
with ``SCAN PASS: 17 chains, 27238 scan flops, 6624 cycles``. The script
takes about 3.5 s and the simulation about 3 s.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each
     - parity
   * - 0, 1, 3, 5, 8, 10, 12, 14
     - ``clk``
     - 1648
     - 0
   * - 2, 4, 9, 11, 13, 15
     - ``clk``
     - 1647
     - 1
   * - 6
     - ``clk``
     - 1652
     - 0
   * - 7
     - ``clk``
     - 1643
     - 1
   * - 16
     - ``pclk``
     - 877
     - 1

The inverters on the scan paths come in pairs, so the parity of each chain
is its length modulo 2. Chains 0 to 15 hold 26361 flops and chain 16 holds
877.

The netlist after clock tree synthesis, whose flops sit 9 or 10 cells behind
``clk`` (buffers and the clock gate) and 5 behind ``pclk``, gives the same
chains in the same order and passes as well. Before that we took the clock of one flop of
chain 5 through 64 extra buffers in a copy of the placed netlist, and the
chain still shifted correctly. A zero-delay clock tree is therefore not
expected to race in the simulator, and the bench needs no delays.

We saw each check fail. ``make scan-sim-test`` reports the total (27032
flops in the chains) and chain 9, which the flop with SE low breaks (3330
of 4978 bits wrong). Three faults in a copy of
the parameter file (chain 0 one flop longer, the parity of chain 2 flipped,
chain 16 on ``clk``) gave the total, the marker, the flush and the clock
failures above. A copy of the netlist with one SI net driving two flops of
chain 6, one flop of chain 2 clocked by ``pclk`` and the outputs of chains 4
and 5 crossed made the script report a fork, a chain on ``clk+pclk``, two
chains ending at the wrong port and 1647 flops on no chain.

Limits:

* Only shift is simulated. Capture with ``scan_en`` low, and the test-mode
  reset path, are not exercised.
* There is no timing, so hold on the scan paths is left to static timing.
* The chains are checked against the netlist itself, not against the order
  that the stitching chose. A chain that is whole but shorter, as chain 3 in
  the test, is caught only by the total.
* The clock trace follows buffers, inverters and clock gates. A flop behind
  any other cell is reported with an unknown clock, and its chain fails.
