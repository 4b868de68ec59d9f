r08: release 1.1, the AXI last-beat check as a functional ECO
==============================================================

Release 1.0 never reads ``axi_rlast`` (design review finding E1). Release
1.1 adds the check as a functional ECO on the routed and hold-mended 1.0
layout, so that the 1.0 RTL and layout scripts stay as they are. The RTL and
bench changes are patches in ``eco/rlast/``; ``eco/eco.mk`` applies them to
a copy, synthesizes the copy, and ``flow/eco_patch.py`` and
``flow/eco_patch.tcl`` bring the changed cones into the 1.0 database. Every
figure below comes from the build of the commit that adds this record unless
it names another.

The patch
---------

The first version of the check compared ``axi_rlast`` with the stored length
in the cycle of the beat. In the first ECO layout its paths missed setup by
240 ps: the store's read mux, the compare and the pointer update came after
``axi_rvalid``, which arrives 370 ps into the cycle, and behind x1 registers
that drive 14 loads. The check now registers the handshake and the flag and
judges each beat one cycle later, which no port shows. The patched RTL then
synthesizes to 103,915 cells. The cones of the one changed register (the
``AXI`` error flag) and the 45 new ones (16 x 2 length entries, two 4-bit
pointers, the write strobe, the 2-bit beat count and the registered beat and
flag) hold 197 gates and 45 registers, 242 cells in all, which sets the
``cells_added`` goal of at most 484.

The ECO round
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 layout
     - 1.1 ECO layout
   * - setup WNS func SS, flow's own timing
     - +50.1 ps (``u_footprint.xa_w1[8]`` to ``win_w2[14]``)
     - +33.2 ps (``len_read_ptr[0]`` to ``err_axi``); the 1.0 path +50.3 ps
   * - hold WNS func FF, flow's own timing
     - +5.9 ps
     - +5.9 ps
   * - slew, capacitance and fanout violations
     - 0
     - 0
   * - cells added, removed, resized, moved
     -
     - 254, 2, 0, 0
   * - nets rerouted (sign-off's frozen check)
     -
     - 349
   * - router violations
     - 0
     - 0

The 254 added cells are the 242 of the patch, the port buffer of
``axi_rlast``, six scan enable buffers for the new registers, one slew buffer
and four hold buffers (on the new port register for ``axi_rlast``). The two
removed cells, ``remap16016`` and ``remap16017``, fed only the old next state
of the error flag. 278 filler cells gave way to the new cells and were placed
again around them. The new registers hang on 10 clock leaves whose arrival
lies within 15 ps of the mean at both corners, at most six to a leaf, and
join the scan chain just ahead of ``u_axi_rd.ar_addr[12]``. The legalizer
moved 82 new cells up to 35.7 um from their first places, because the
region of the AXI master has little free room; no cell of 1.0 moved.

Five faults of the first ECO scripts were found on the way and mended
before this run:

* The script took the outputs of the release's buffers behind a register as
  equal nets for new loads, and counted a new buffer of the patch among
  them. A new buffer's input then came from its own output, and the
  equivalence check refused the netlist for a combinational loop. Only the
  release's buffers count now.
* The new registers took the scan enable net of their nearest 1.0 register,
  45 loads on one net, which broke the slew limit on 36 pins. They then
  shared one new buffer, and the first clean sign-off failed its slew check
  on 46 scan enable pins (worst 380 ps at SS against 320 ps)::

      FAIL  electrical   11 of 13 items passed, 558 s
              fail slew/func/SS: 46 pins over; worst u_axi_rd.beat_last$_DFF_P_/SE 0.3802 ns (at most 0.32), ...

  Our own count had read no violation, because the SDC holds ``scan_en``
  constant in func and the timer gives a constant net no slew. The new
  registers now take their scan enable from six buffers, one for each group
  of at most eight neighbours (worst 133 ps), and the script counts and
  repairs slew with the case analysis of ``scan_en`` and ``test_mode``
  lifted. That sign-off run was stopped there and started again on the
  mended layout.
* The new port register for ``axi_rlast`` sat on a leaf 61 ps later than
  the mean at FF, which missed hold by 62.9 ps and would have broken the
  port skew limit. Leaves are now chosen near the mean arrival.
* Setup repair nudged five to eight cells of 1.0 aside for larger new
  cells, and hold repair put 538 buffers on AXI read data paths that met
  the 5 ps floor. Repair now runs with the layout tool's options against
  both (``tools/eco.mk``), and the script puts nudged cells back before it
  legalizes the new ones.

Equivalence
-----------

Sign-off's own equivalence check proved all 27,682 registers' next states,
clocks and resets and all 155 outputs of the ECO netlist equal to the patched
synthesis. Our equivalence script gave no answer on the ECO netlist against
the patched RTL (exit 2 after 17 minutes, with the stages of either
synthesis as hints), while it proved the 1.0 netlist against the 1.0 RTL in
55 seconds. The ECO netlist mixes the structure of two syntheses, so
``make rlast-equiv`` proves it in two steps: the patched synthesis against
the patched RTL (66 s), and the ECO netlist against the patched synthesis
(42 s), both EQUIVALENT. The second step failed as it should on a copy of
the ECO netlist in which two inputs of one patch gate were swapped.

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran in a clean checkout of
commit 850709f, whose layout it built from an empty build folder. Its
sign-off step failed the rebuilt check, because the committed Liberty views
were those of the layout before the scan enable groups. We stopped it,
committed the views that it had built (e23140b), updated the checkout and ran
``make signoff`` again with ``--record`` on the same build, whose layout
stages were all up to date. It ended with every own step passing (66
minutes in all)::

    PASS  frozen       7 of 7 items passed, 359 s
            note: placement: frozen.except allows 2 changes
            note: clock_tree: frozen.except allows 45 changes
    PASS  electrical   13 of 13 items passed, 450 s
    PASS  slack        36 of 36 items passed, 468 s
    PASS  equiv        6 of 6 items passed, 1011 s
    PASS  drc          3 of 3 items passed, 3304 s
    PASS  mutants      2 of 2 items passed, 3612 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bittern_mc-rlast: 30 passed; not applicable: antenna, levels, faults, record
    signoff: every step passed

Its figures against those of release 1.0 (run r07), sign-off's unless
marked:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
   * - setup WNS func SS / shift SS
     - +56.1 / +113.4 ps
     - +47.0 / +112.6 ps
   * - setup WNS func FF / shift FF
     - +167.9 / +249.7 ps
     - +167.8 / +246.6 ps
   * - TNS, every mode and corner
     - 0
     - 0
   * - hold WNS FF (both modes) / SS
     - +3.9 / +10.4 ps
     - +4.7 / +11.5 ps
   * - our reports, func SS setup / FF hold
     - +50.1 / +5.5 ps
     - +33.1 / +5.5 ps
   * - stage slacks s05 to s12 at SS (``make reports``)
     - 143.9, 81.5, 84.2, 74.1, 131.4, 125.4, 116.5, 92.6 ps; spread 69.8
     - 143.9, 81.5, 84.2, 74.0, 131.4, 125.4, 116.5, 92.6 ps; spread 69.9
   * - clock skew, port skew, clock-pin slew
     - 38.9, 13.5, 26.3 ps
     - 38.9, 21.6, 50.9 ps
   * - placed cells, utilization, SLVT share
     - 113,034, 67.3%, 11.7%
     - 113,286, 67.4%, 11.7%
   * - mutants caught, control mutants
     - passed
     - 86.7%, 95.0%
   * - static IR drop, power (estimates)
     - 2.38%, 176.4 mW
     - 2.39%, 176.6 mW
   * - cells added, removed, resized, moved; nets rerouted
     -
     - 254, 2, 0, 0; 349

The new check's path from the length store's read pointer to the error flag
is the worst of our setup reports (+33.1 ps) and is not a filter stage; the
filter stages moved by 0.1 ps at most. Sign-off's worst setup is 9.1 ps lower than
in 1.0 and sign-off's hold 0.7 ps higher. The clock-pin slew rose because
new registers up to 35 um from their leaf's cluster hang on it, and the
port skew because the new port registers' leaves lie up to 15 ps from the
mean; both stay within their limits. Five mutants survived, three of them
with a port effect by our reading and no better test yet
(``doc/verification.rst``).

The stage report of that build, with a row for the 1.1 ECO, is
``runs/r08_stage_report.txt``. It was written by ``flow/stage_report.py`` as
changed after the run, on the same build; the hand-off's own copy has no
1.1 row.

Release run
-----------

With the record committed (c8fd8c9), ``make run-signoff
SIGNOFF_ARGS=--release`` ran on the same build and checkout (59 minutes)::

    PASS  drc          3 of 3 items passed, 3288 s
    PASS  mutants      2 of 2 items passed, 3538 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bittern_mc-rlast: 31 passed; not applicable: antenna, levels, faults

Its figures equal those of the recorded run. The hand-off of that build
(``build/flow/handoff``), its manifest written again by ``make handoff`` once
the checkout held the notes of this record (f65c421, a clean work tree; the
layout, views and SPEF are those of e23140b, and only the stage report
differs, by its 1.1 row)::

    commit f65c421fcd734f4adbf869bd5dd3112fc026f881
    sha256 bytes file
    08cad2f3b4168004c82b3fbf1c68943716ea135a63e6fe3b319cf5b589f73333 170644886 bittern_mc.gds
    d953379cd84b873e5920152ae79f186ab4e725bb625f6007a734d5f40cc29034 122360 bittern_mc.lef
    bc6f5c3297363f5fd638129261bd9b7758061550dc86be745248c989fbde4243 15371125 bittern_mc.v
    cfaf699bdccbe7a80f242b9612d84c829f12e772fa836cc45a47757a17528dbd 28585679 bittern_mc_lvs.v
    4525a8b08582d4101a44913f09f734047f6e4fc0491d772152cf3bceffc1264e 385029 bittern_mc_func.sdc
    46e99a08402a1019f1b392bb5c3733d9f456eb7203fa52b0e7fd1e1e0e722661 385063 bittern_mc_shift.sdc
    d219e2c7629ca9761d83414468beabecb21a8134b17888e9ceb5911b81e2cfb0 181828487 bittern_mc_ss.spef
    1201e78f1db38a0a2b0d8cda475fc52e163b4ea95370e2dcfa6db1487953cf74 181828803 bittern_mc_ff.spef
    0ce0cf9ac0112e113deb48233cee723e3fde0ce679f3dd1f2712534e810fdf74 2120903 bittern_mc_ss.lib
    b51a04dbfa70b7aa897bd69066daf239c58d62ceafbd8a84e9dfb1b20721e55c 2109684 bittern_mc_ff.lib
    5f8d1d4fa25f07e4f8390b9c8b51054a17d32e736742c294fa698a84d13e95be 2043 stage_report.txt

The manifest that ``make signoff`` wrote had flagged the work tree of
e23140b dirty, because ``--record`` had changed ``runs/signoff.csv`` before
its last step drew the views again.

A CI trial of f65c421 from an empty build folder passed in 1,295 s, beside
the release run.

The 1.0 stages of a clean build
-------------------------------

Two builds of commit 850709f from empty build folders at 8 threads (the
sign-off checkout and a CI trial) gave every 1.0 stage result equal to
those of release 1.0 in ``runs/r06_closure.rst`` (``make rlast-digests``,
which compares with ``runs/r06_stage_digests.txt`` and failed as it should
on a damaged digest), and equal 1.1 results, which the incremental build in
the working checkout gave too::

    synthesis       bd5415ec1021695b  synth/bittern_mc.v  as expected
    floorplan       ff9cd79635bf9325  floorplan/bittern_mc.def  as expected
    placement       108cd649e8fd5f5f  place/bittern_mc.def  as expected
    clock tree      b1c3016ff4dec652  cts/bittern_mc.def  as expected
    global route    86099366504bb12e  grt/bittern_mc.def  as expected
    detailed route  6cdbbac93cb10f94  route/bittern_mc.def  as expected
    finish          2ccd69ffd89ba945  final/bittern_mc.def  as expected
    finish GDS      da499f6be0f8c151  final/bittern_mc.gds  as expected
    ECO             60c5cd8ecb2b6736  eco/bittern_mc.def  as expected
    ECO netlist     c0a20e8f559c28c7  eco/bittern_mc.v  as expected
    ECO GDS         eecb420bece71665  eco/bittern_mc.gds  as expected
    1.1 synthesis   a042ea7a02d73171  rlast/synth/bittern_mc.v
    1.1 ECO         5b55b8bdf97b964d  rlast/layout/bittern_mc.def
    1.1 ECO netlist d2726f5e3052ffaa  rlast/layout/bittern_mc.v
    1.1 ECO GDS     f03d407e81f1d635  rlast/layout/bittern_mc.gds

Sign-off's timer against ours on the 1.0 layout
-----------------------------------------------

Run r06 left open why sign-off reads 1.6 ps less hold and 6 ps more setup
than our own reports on the 1.0 layout. We timed the same paths in both
timers and aligned one input at a time: sign-off's SPEF read into a copy of
our report script, our SPEF read into a copy of sign-off's own timing
script, and the layout tool's timing of gate inputs on one net switched off.
Derates, clock reconvergence pessimism and the SRAM model were ruled out:
both sessions read the same derate lines from the SDC, CRPR was 20.23 ps
against 20.30 ps on the setup path and 0 on the port paths, and the cell
delays agreed to 0.1 ps once the SPEF was shared.

* Hold at FF comes from the parasitics alone. Sign-off extracts the layout
  with OpenROAD's extractor, and our reports use the layout tool's own
  extraction with the same rules. Sign-off's SPEF has 6.4% less
  capacitance over all nets, more of it as coupling, 13% less on the clock
  leaf nets and 1.7% more resistance, and puts the clock 2 to 4 ps later.
  With sign-off's SPEF our script reads +3.97 ps (sign-off +3.94 ps), and
  with ours sign-off's script reads +5.68 ps.
* Setup at SS has the same cause and a second one: the layout tool times
  the inputs of a gate that share a net as switching together, which adds
  2 to 4 ps on such cells, and OpenSTA does not. With both aligned our
  script reads +55.83 ps against sign-off's +56.10 ps. The "6 ps" compared
  two different paths: our worst gains 12.55 ps at sign-off, and sign-off's
  worst (a clock gate enable fed from ``axi_rvalid``) reads 4.06 ps less
  there than in our reports.
* The last 0.03 to 0.38 ps is the port reference register. Our session
  counts the 16 SRAM clock pins into the mean clock arrival and sign-off's
  does not, so a different register is chosen. This was shown by sums
  only, not by a run.

The worst hold path at sign-off, in ps:

.. list-table::
   :header-rows: 1

   * - part
     - flow
     - sign-off
     - effect on slack
   * - launch latency (reference, early)
     - 185.24
     - 187.16
     - +1.92
   * - data path, port to D
     - 49.67
     - 48.52
     - -1.15
   * - capture latency (late)
     - 217.22
     - 219.64
     - -2.42
   * - uncertainty, CRPR
     - 8.00, 0
     - 8.00, 0
     - 0
   * - library hold time
     - 4.16
     - 4.10
     - +0.06
   * - slack
     - 5.53
     - 3.94
     - -1.59

The same path in both reports (ours in ps with the clock network on one
line, sign-off's in ns with its clock trees cut out):

.. list-table::
   :header-rows: 1

   * - flow, func FF
     - sign-off, func FF
   * - ::

         Startpoint: axi_rdata[243] (input port clocked by clk)
         Endpoint: u_tile_dec.g_beat[2].g_entry[3].entry[243]$_DFF_P_

           Delay    Time   Description
         ----------------------------------------------
            0.00    0.00   clock clk (rise edge)
          185.24  185.24   clock network delay (propagated)
            0.00  185.24 v input external delay
            4.66  189.91 v axi_rdata[243] (in)
           13.00  202.90 v input496/Y (BUFx2_ASAP7_75t_L)
           13.54  216.44 v hold16792/Y (BUFx4_ASAP7_75t_L)
           12.80  229.24 v rebuffer1978/Y (BUFx3_ASAP7_75t_SL)
            5.67  234.91 v .../D (SDFHx1_ASAP7_75t_L)
                  234.91   data arrival time

          217.22  217.22   clock network delay (propagated)
            8.00  225.22   clock uncertainty
            0.00  225.22   clock reconvergence pessimism
            4.16  229.38   library hold time
                  229.38   data required time
                    5.53   slack (MET)

     - ::

         Startpoint: axi_rdata[243] (input port clocked by clk)
         Endpoint: u_tile_dec.g_beat[2].g_entry[3].entry[243]$_DFF_P_

            Delay      Time   Description
         ----------------------------------------------
           0.0000    0.0000   clock clk (rise edge)
            [launch clock tree, 13 stages, left out]
           0.0008    0.1872 ^ u_tile_dec.g_beat[1]...entry[213]/CLK
           0.0000    0.1872 v input external delay
           0.0054    0.1925 v axi_rdata[243] (in)
           0.0114    0.2039 v input496/Y (BUFx2_ASAP7_75t_L)
           0.0135    0.2174 v hold16792/Y (BUFx4_ASAP7_75t_L)
           0.0127    0.2301 v rebuffer1978/Y (BUFx3_ASAP7_75t_SL)
           0.0056    0.2357 v .../D (SDFHx1_ASAP7_75t_L)
                     0.2357   data arrival time

            [capture clock tree, 13 stages, left out]
           0.0023    0.2196 ^ .../CLK (SDFHx1_ASAP7_75t_L)
           0.0080    0.2276   clock uncertainty
           0.0000    0.2276   clock reconvergence pessimism
           0.0041    0.2317   library hold time
                     0.2317   data required time
                     0.0039   slack (MET)

Worst slacks of the 1.0 layout in ps, func mode, with our script as
released, with sign-off's SPEF, with the gate inputs timed one at a time,
with both, and at sign-off:

.. list-table::
   :header-rows: 1

   * - run
     - FF hold
     - SS setup
   * - flow as released
     - 5.49
     - 50.14
   * - flow, sign-off's SPEF
     - 3.97
     - 51.90
   * - flow, inputs one at a time
     - 5.49
     - 52.77
   * - flow, both
     - 3.97
     - 55.83
   * - sign-off's script with our SPEF
     - 5.68
     - 52.84
   * - sign-off
     - 3.94
     - 56.10

Which extraction is nearer the silicon was not judged; neither has a
reference here. The TT corner was not compared, and shift mode only on its
worst slacks, which agreed as closely. Since repair uses the same extraction
and input timing, the flow closes hold against a model that reads about
1.6 ps more slack at FF than sign-off, and setup against a slower one. The
ECO of this run is therefore judged on sign-off's figures as well as ours.
